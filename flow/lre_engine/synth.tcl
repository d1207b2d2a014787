# Engine synthesis

yosys -import
source flow/lib/kit.tcl
source flow/lib/synth.tcl
source flow/lre_engine/setup.tcl
file mkdir $build_dir/reports

read_cell_libraries
read_rtl $design
hierarchy -check -top $design
map_to_cells
write_synthesis
