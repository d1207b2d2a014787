# Top-level sign-off configuration

include = "signoff/lre_array.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/lre_array/synth.v"
odb = "build/lre_array/6_final.odb"
gds = "build/lre_array/6_final.gds"

# Hardened engine
[[macro]]
name = "lre_engine"
lef = "build/lre_engine/views/lre_engine.lef"
gds = "build/lre_engine/6_final.gds"
lib = { slow = "build/lre_engine/views/lre_engine_slow.lib", fast = "build/lre_engine/views/lre_engine_fast.lib", typical = "build/lre_engine/views/lre_engine_typical.lib" }

# Memories inside the engine
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lre_array.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lre_array.sdc"]

# Drivers and loads of every port; the budgets are the specification's, by interface
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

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

[[coverage.exclude]]
module = "lre_counters"
text = ["assign selected = (read_index < 6'(COUNTERS))"]
reason = "the register decoder gives only counter numbers 0 to 33, all below COUNTERS"
