# Cell count of each unit

# Synthesize a level with its hierarchy kept, mapped as the flow maps it, and write
# the netlist as JSON for scripts/unit_sizes.py. Cross-boundary optimization is lost,
# so the sum differs a little from the flat synthesis that the flow uses.
yosys -import
source flow/lib/kit.tcl
source flow/lib/synth.tcl
source flow/$::env(LEVEL)/setup.tcl
set build_dir $build_dir/unit_sizes
file mkdir $build_dir

if {$design eq "lre_array"} {
  read_cell_libraries {fakeram_256x64 fakeram7_64x256}
  read_rtl $design --keep-hierarchy --blackboxed-module lre_engine
} else {
  read_cell_libraries
  read_rtl $design --keep-hierarchy
}
hierarchy -check -top $design
map_to_cells {}
write_json $build_dir/$design.json
