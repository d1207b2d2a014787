# Final stage: fill, supplies, extraction and the outputs

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count

read_db $build_dir/5_route.odb
read_views 0
restore_moved_obstructions
set ::clock_tree_built 1
prepare_timing

# Fill the rows, then tie every new supply pin to its net. global_connect skips
# cells held with dont_touch, such as the top's clock trunk, its delay chains and
# repair's copies of its roots (572 supply pins left open on top-route-2), and
# nothing changes cells after this stage, so the hold is taken off first
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
filler_placement [kit_fill_cells [layout_flavors]]

set block [ord::get_db_block]

# Rename any inner net that carries a port's name without being on that port, and
# the output buffers' cells and nets named with a port's brackets. The netlist writer
# joins the first to the port, which looped 32 output buffers on themselves, and
# extraction and power read the second as bus bits (runs/top-route-3.rst)
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename [string map {[ _ ] {}} [$bterm getName]]_inner
  }
}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {^output_.*\[} [$object getName]]} {
    $object rename [string map {[ _ ] {}} [$object getName]]
  }
}
global_connect
check_placement -verbose
check_supplies

# Outputs for sign-off and for the level above; the database and DEF come before
# extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [kit_fill_cells [layout_flavors]] $build_dir/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_stage 6_final
report_clock_skew > $build_dir/reports/6_final_skew.txt
