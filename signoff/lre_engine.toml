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

# Port budgets of the partition, from the plan's boundary budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.361]
output_ns = [0.0, 0.361]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.361]
output_ns = [0.0, 0.361]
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
