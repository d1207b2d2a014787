# Top kit update ECO sign-off configuration

include = ["signoff/lre_array_eco.limits.toml", "signoff/lre_array.bumps.toml"]
design = "design.json"
patience = 4
related_clocks = [["core_clk", "cfg_clk"]]

# The ECO changes no RTL, so the frozen level's synthesis stands
[files]
synth = "build/lre_array/synth.v"
odb = "build/lre_array_eco/6_final.odb"
gds = "build/lre_array_eco/6_final.gds"

# What the ECO keeps of the frozen top
[frozen]
start = "build/lre_array/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]

# Corners at the kit update's RC. The top's repair places SLVT cells, so each corner
# reads the kit's LVT and RVT Liberty and the build's SLVT Liberty without the
# banned cells, which sign-off then cannot time. make check-banned reads every
# final netlist against the list too.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_eco/rcx_patterns.rules"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*", "build/kit_eco/lib/asap7sc7p5t_*_SLVT_SS_nldm_*.lib"]

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_eco/rcx_patterns.rules"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*", "build/kit_eco/lib/asap7sc7p5t_*_SLVT_TT_nldm_*.lib"]

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_eco/rcx_patterns.rules"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_2*.lib*", "build/kit_eco/lib/asap7sc7p5t_*_SLVT_FF_nldm_*.lib"]

# Hardened engine, from its own ECO level
[[macro]]
name = "lre_engine"
lef = "build/lre_engine_eco/views/lre_engine.lef"
gds = "build/lre_engine_eco/6_final.gds"
lib = { slow = "build/lre_engine_eco/views/lre_engine_slow.lib", fast = "build/lre_engine_eco/views/lre_engine_fast.lib", typical = "build/lre_engine_eco/views/lre_engine_typical.lib" }
report = "build/signoff/lre_engine_eco/report.json"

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

# Own check of banned cells, on the ECO's netlist with one cell moved onto a banned twin
[[fault]]
name = "banned_cell"
build = "tclsh tests/faults/banned_cell.tcl build/kit_eco/dont_use.txt build/lre_array_eco/6_final.v build/lre_array_eco/6_final.v"
command = "make check-banned BANNED_NETLISTS=lre_array_eco:build/lre_array_eco/6_final.v"
says = "check_banned: lre_array_eco FAILED"
needs = ["build/lre_array_eco/6_final.v", "build/kit_eco/dont_use.txt"]

# The timebase test must catch a stuck bit of one engine's copy of now, which the top bench
# cannot reach in its run time
[[fault]]
patch = "tests/faults/timebase_copy_bit23.patch"
command = "make test-timebase"
says = "TEST FAIL"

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

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot[*]", "s_axi_arprot[*]"]
reason = "the slave decodes address bits 11:2 and ignores bits 1:0 and the protection bits (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the widest register, INIT_RTT, holds 28 bits, and bits of a register above its width ignore writes (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["sent_data[57]", "sent_data[58]", "sent_data[59]", "sent_data[60]", "sent_data[61]", "sent_data[62]", "sent_data[63]", "sent_data[64]", "sent_data[65]", "sent_data[66]", "sent_data[67]", "sent_data[68]", "sent_data[69]", "sent_data[70]", "sent_data[71]", "sent_data[72]", "sent_data[73]", "sent_data[74]", "sent_data[75]", "sent_data[76]", "sent_data[77]", "sent_data[78]", "sent_data[79]", "sent_data[80]", "sent_data[81]", "sent_data[82]", "sent_data[83]", "sent_data[84]", "sent_data[85]", "sent_data[86]", "sent_data[87]", "sent_data[88]", "sent_data[89]", "sent_data[90]", "sent_data[91]", "sent_data[92]", "sent_data[93]", "sent_data[94]", "sent_data[95]", "sent_data[153]", "sent_data[154]", "sent_data[155]", "sent_data[156]", "sent_data[157]", "sent_data[158]", "sent_data[159]", "sent_data[160]", "sent_data[161]", "sent_data[162]", "sent_data[163]", "sent_data[164]", "sent_data[165]", "sent_data[166]", "sent_data[167]", "sent_data[168]", "sent_data[169]", "sent_data[170]", "sent_data[171]", "sent_data[172]", "sent_data[173]", "sent_data[174]", "sent_data[175]", "sent_data[176]", "sent_data[177]", "sent_data[178]", "sent_data[179]", "sent_data[180]", "sent_data[181]", "sent_data[182]", "sent_data[183]", "sent_data[184]", "sent_data[185]", "sent_data[186]", "sent_data[187]", "sent_data[188]", "sent_data[189]", "sent_data[190]", "sent_data[191]", "sent_data[249]", "sent_data[250]", "sent_data[251]", "sent_data[252]", "sent_data[253]", "sent_data[254]", "sent_data[255]", "sent_data[256]", "sent_data[257]", "sent_data[258]", "sent_data[259]", "sent_data[260]", "sent_data[261]", "sent_data[262]", "sent_data[263]", "sent_data[264]", "sent_data[265]", "sent_data[266]", "sent_data[267]", "sent_data[268]", "sent_data[269]", "sent_data[270]", "sent_data[271]", "sent_data[272]", "sent_data[273]", "sent_data[274]", "sent_data[275]", "sent_data[276]", "sent_data[277]", "sent_data[278]", "sent_data[279]", "sent_data[280]", "sent_data[281]", "sent_data[282]", "sent_data[283]", "sent_data[284]", "sent_data[285]", "sent_data[286]", "sent_data[287]", "sent_data[345]", "sent_data[346]", "sent_data[347]", "sent_data[348]", "sent_data[349]", "sent_data[350]", "sent_data[351]", "sent_data[352]", "sent_data[353]", "sent_data[354]", "sent_data[355]", "sent_data[356]", "sent_data[357]", "sent_data[358]", "sent_data[359]", "sent_data[360]", "sent_data[361]", "sent_data[362]", "sent_data[363]", "sent_data[364]", "sent_data[365]", "sent_data[366]", "sent_data[367]", "sent_data[368]", "sent_data[369]", "sent_data[370]", "sent_data[371]", "sent_data[372]", "sent_data[373]", "sent_data[374]", "sent_data[375]", "sent_data[376]", "sent_data[377]", "sent_data[378]", "sent_data[379]", "sent_data[380]", "sent_data[381]", "sent_data[382]", "sent_data[383]", "sent_data[441]", "sent_data[442]", "sent_data[443]", "sent_data[444]", "sent_data[445]", "sent_data[446]", "sent_data[447]", "sent_data[448]", "sent_data[449]", "sent_data[450]", "sent_data[451]", "sent_data[452]", "sent_data[453]", "sent_data[454]", "sent_data[455]", "sent_data[456]", "sent_data[457]", "sent_data[458]", "sent_data[459]", "sent_data[460]", "sent_data[461]", "sent_data[462]", "sent_data[463]", "sent_data[464]", "sent_data[465]", "sent_data[466]", "sent_data[467]", "sent_data[468]", "sent_data[469]", "sent_data[470]", "sent_data[471]", "sent_data[472]", "sent_data[473]", "sent_data[474]", "sent_data[475]", "sent_data[476]", "sent_data[477]", "sent_data[478]", "sent_data[479]", "sent_data[537]", "sent_data[538]", "sent_data[539]", "sent_data[540]", "sent_data[541]", "sent_data[542]", "sent_data[543]", "sent_data[544]", "sent_data[545]", "sent_data[546]", "sent_data[547]", "sent_data[548]", "sent_data[549]", "sent_data[550]", "sent_data[551]", "sent_data[552]", "sent_data[553]", "sent_data[554]", "sent_data[555]", "sent_data[556]", "sent_data[557]", "sent_data[558]", "sent_data[559]", "sent_data[560]", "sent_data[561]", "sent_data[562]", "sent_data[563]", "sent_data[564]", "sent_data[565]", "sent_data[566]", "sent_data[567]", "sent_data[568]", "sent_data[569]", "sent_data[570]", "sent_data[571]", "sent_data[572]", "sent_data[573]", "sent_data[574]", "sent_data[575]", "sent_data[633]", "sent_data[634]", "sent_data[635]", "sent_data[636]", "sent_data[637]", "sent_data[638]", "sent_data[639]", "sent_data[640]", "sent_data[641]", "sent_data[642]", "sent_data[643]", "sent_data[644]", "sent_data[645]", "sent_data[646]", "sent_data[647]", "sent_data[648]", "sent_data[649]", "sent_data[650]", "sent_data[651]", "sent_data[652]", "sent_data[653]", "sent_data[654]", "sent_data[655]", "sent_data[656]", "sent_data[657]", "sent_data[658]", "sent_data[659]", "sent_data[660]", "sent_data[661]", "sent_data[662]", "sent_data[663]", "sent_data[664]", "sent_data[665]", "sent_data[666]", "sent_data[667]", "sent_data[668]", "sent_data[669]", "sent_data[670]", "sent_data[671]", "sent_data[729]", "sent_data[730]", "sent_data[731]", "sent_data[732]", "sent_data[733]", "sent_data[734]", "sent_data[735]", "sent_data[736]", "sent_data[737]", "sent_data[738]", "sent_data[739]", "sent_data[740]", "sent_data[741]", "sent_data[742]", "sent_data[743]", "sent_data[744]", "sent_data[745]", "sent_data[746]", "sent_data[747]", "sent_data[748]", "sent_data[749]", "sent_data[750]", "sent_data[751]", "sent_data[752]", "sent_data[753]", "sent_data[754]", "sent_data[755]", "sent_data[756]", "sent_data[757]", "sent_data[758]", "sent_data[759]", "sent_data[760]", "sent_data[761]", "sent_data[762]", "sent_data[763]", "sent_data[764]", "sent_data[765]", "sent_data[766]", "sent_data[767]"]
reason = "bits 95:57 of each sent-port command are reserved and ignored, so the top passes only bits 56:0 to its engine (interface specification, Sent port)"

# Outputs held at one value
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0 (interface specification, Registers)"

# Clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "time_rst_n"]
modes = ["func"]
reason = "each reset is asserted at any time and enters its own domain through the two-stage synchronizer of its lre_reset_sync (interface specification, Clocks and resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.gray[*]_reg", "u_timebase.count[31]_reg"]
to = ["u_timebase.u_gray_sync.stage1[*]_reg"]
reason = "the Gray-coded time count enters core_clk through a two-stage synchronizer and changes one bit per time_clk edge; the top bit of the Gray code is the count's own, which synthesis shares"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_reset_sync.synced_reg"]
to = ["u_timebase.u_reset_sync.stage1_reg"]
reason = "the synchronized time reset enters core_clk through a second two-stage synchronizer, and now holds while the core sees it (interface specification, now)"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "outside the shift mode scan_en holds every scan flip-flop on its D input, so scan_in reaches no register, and its setup is checked only in the shift mode"
