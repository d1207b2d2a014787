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
