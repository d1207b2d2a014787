# Placement stage

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $place_thread_count

read_db $build_dir/3_pdn.odb
read_views 0
prepare_timing
check_constraints $build_dir/reports/4_place_check_setup.txt

# Give the placer the router's layers and their reserved shares, which
# routability-driven placement reads
router_layers
apply_padding
set padding [expr {[info exists place_padding] ? $place_padding : 0}]

# Place, then let the pins follow the logic and place again where the level asks
set blockages [lift_blockages]
global_placement -skip_io -density $place_density -pad_left $padding -pad_right $padding
if {$replace_after_pins} {
  source flow/$design/pins.tcl
  global_placement -timing_driven {*}$place_options -density $place_density -pad_left $padding -pad_right $padding
}
restore_blockages $blockages
puts "place: [drop_partial_blockages] partial blockages removed after global placement"
if {$place_port_registers} {
  move_port_registers
}

# Fence the level's groups where it has them
if {[info exists place_regions_tcl]} {
  source $place_regions_tcl
}
estimate_parasitics -placement
report_stage 4_place_global

# Buffer the inputs where the level asks, so that no input port meets logic directly,
# and the outputs, so that a port register's wire to its pin is driven at the pin
set port_options {}
if {[info exists port_buffer_cell]} {
  lappend port_options -buffer_cell $port_buffer_cell
}
if {$buffer_inputs} {
  buffer_ports -inputs {*}$port_options
}
if {[info exists buffer_outputs] && $buffer_outputs} {
  buffer_ports -outputs {*}$port_options
}
buffer_block_outputs BUFx4_ASAP7_75t_[kit_vt_suffix [lindex $vts 0]]
global_connect

# Repair slew, capacitance and fanout. The scan enable reaches every flop but is
# constant in the functional mode, and repair_design skips constant nets, so
# free it for this step alone
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize, then repair setup
legalize
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
legalize
check_placement -verbose
check_macros
estimate_parasitics -placement
check_constraints $build_dir/reports/4_place_check_setup.txt
report_stage 4_place
write_db $build_dir/4_place.odb
