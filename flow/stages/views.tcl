# Block views stage

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Time one corner alone, so that the model gets that corner's delays, and
# leave the port drivers out, since the top drives the ports
read_db $build_dir/6_final.odb
read_views 0 $corner
set sdc_without_drivers 1
set ::clock_tree_built 1
prepare_timing
read_spef $build_dir/6_final.spef

# The top derates the model's arcs itself, so they are written without derates;
# every port is registered, so no memory lies on them
unset_timing_derate
set role [dict get $corner_roles $corner]
write_timing_model -library_name ${design}_$role -cell_name $design $views_dir/${design}_$role.lib

# Abstract: M1 to M5 blocked except the pin band on the north edge, M6 the supply straps alone
if {$corner eq "ss"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pin_band [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - $pin_band}]
  write_abstract_lef $views_dir/$design.lef
}
