# Top synthesis

yosys -import
source flow/lib/kit.tcl
source flow/lib/synth.tcl
source flow/lre_array/setup.tcl
file mkdir $build_dir/reports

# Keep the engine a black box with the ports of its RTL; its memories must
# still be known for the engine's RTL to be read
read_cell_libraries {fakeram_256x64 fakeram7_64x256}
read_rtl $design --blackboxed-module lre_engine
hierarchy -check -top $design

# Drop the engine's internal parameters, which the reader copies onto each instance
set parameters [regexp -all -inline {parameter \\(\w+)} [tee -q -s result.string dump t:lre_engine]]
foreach {match name} $parameters {
  setparam -unset $name t:lre_engine
}
map_to_cells
write_synthesis
