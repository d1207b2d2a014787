# Engine partition sign-off configuration

include = "signoff/lre_engine.limits.toml"
design = "designs/lre_engine.json"
patience = 4

[files]
synth = "build/lre_engine/synth.v"
odb = "build/lre_engine/6_final.odb"
gds = "build/lre_engine/6_final.gds"

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lre_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lre_engine.sdc"]

# Port budgets of the partition, from the design specification's boundary budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.602]
output_ns = [0.0, 0.602]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.602]
output_ns = [0.0, 0.602]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Own engine test of recovery-period ageing
[[fault]]
patch = "tests/faults/no_recovery_ageing.patch"
command = "make test-engine"
says = "TEST FAIL"

# A reset of one cycle at the engine's port must leave the S2 valid flag clear
[[fault]]
patch = "tests/faults/lane_setup_valid_reset.patch"
command = "make test-engine-ports"
says = "BENCH FAIL"

# Engine bench that drives now directly, for recovery ageing, long RTT samples and
# recovery-start compares across every bit from 11 to 31; the sent port's waits beside a
# probe, the timer under unbroken command streams, and a reset of one cycle in mid-traffic;
# the walk floor's replacement order, timer walks below a largest of 0 or 1, a peer that
# acknowledges a packet never sent, a timer walk that must leave the walk floor alone, and RTT
# samples whose largest is not ack-eliciting; commands under unbroken streams of ACK frames of
# their own and of other connections, the bound on the head command's wait under random traffic,
# and commands right behind a SEND that holds a frame's first step
[[extra_bench]]
top = "lre_engine_long_time_tb"
files = ["model/lre_ref_model.sv", "tb/lre_array_bench_pkg.sv", "tests/coverage/lre_engine_long_time_tb.sv"]
plusargs = ["+test=ageing", "+test=ack_delay", "+test=recovery_bits", "+test=probe_wait", "+test=command_stream",
            "+test=short_reset", "+test=floor_order", "+test=wrap", "+test=unsent", "+test=timer_floor",
            "+test=rtt_sample", "+test=own_frames", "+test=other_frames", "+test=port_stress",
            "+test=behind_send"]
timescale = "1ns/1ps"

# Code that no input reaches
[[coverage.exclude]]
module = "lre_frame_update"
text = ["s5_ca_bytes = (count[33:32] != 2'd0)"]
reason = "this arm runs only while the byte count is below cwnd, which is below 2^32, so the sum never needs saturating"

[[coverage.exclude]]
module = "lre_step_accumulate"
text = ["assign step_acked = info.offset[6:5] == 2'd0", "assign step_lost = info.offset[6:5] == 2'd0"]
reason = "descriptors tile the 32 packet numbers below the frame's largest and a timer walk starts at 0, so no step begins 32 or more below the largest"

[[coverage.exclude]]
module = "lre_walk"
text = ["current_offset <= current_offset[6] ? current_offset"]
reason = "a descriptor starts at most 31 below the frame's largest and covers at most the rest of the 32-number window, so the step offset stays below 64"

# Inputs that the engine does not read
[[allow]]
what = "unread_input"
names = ["sent_data[57]", "sent_data[58]", "sent_data[59]", "sent_data[60]", "sent_data[61]", "sent_data[62]", "sent_data[63]", "sent_data[64]", "sent_data[65]", "sent_data[66]", "sent_data[67]", "sent_data[68]", "sent_data[69]", "sent_data[70]", "sent_data[71]", "sent_data[72]", "sent_data[73]", "sent_data[74]", "sent_data[75]", "sent_data[76]", "sent_data[77]", "sent_data[78]", "sent_data[79]", "sent_data[80]", "sent_data[81]", "sent_data[82]", "sent_data[83]", "sent_data[84]", "sent_data[85]", "sent_data[86]", "sent_data[87]", "sent_data[88]", "sent_data[89]", "sent_data[90]", "sent_data[91]", "sent_data[92]", "sent_data[93]", "sent_data[94]", "sent_data[95]"]
reason = "bits 95:57 of a sent-port command are reserved and ignored (interface specification, Sent port)"

[[allow]]
what = "unread_input"
names = ["sent_data[30]", "sent_data[31]", "sent_data[32]", "sent_data[33]", "sent_data[34]", "sent_data[35]", "sent_data[36]", "sent_data[37]", "sent_data[38]", "sent_data[39]", "sent_data[40]", "sent_data[41]"]
reason = "packet-number bits 31:20 of a SEND: a slot's record keeps bits 19 to 5 as its tag, and the decoder drops every frame whose Largest Acknowledged is 2^19 or more from the stored largest (interface specification, Sent port and ACK frames)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine's reset is registered at its port with no synchronizer, so it has nothing for test mode to bypass; the port stays so that every level has the same test ports"
