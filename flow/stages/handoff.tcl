# Hand-off views stage: a top's abstract, one corner's parasitics and timing
# model, or one mode's constraints

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count
set views_dir build/views/$::env(LEVEL)
file mkdir $views_dir
if {![info exists rcx_rules]} {
  set rcx_rules $kit_dir/rcx_patterns.rules
}
read_db $build_dir/6_final.odb

# Abstract of a top, with each used layer blocked whole; the engine's own, with
# its pin band and supply straps, comes from the views stage
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "handoff: $views_dir/$design.lef"
  return
}

# A mode's constraints are read at the slow corner
if {[info exists ::env(MODE)]} {
  set corner ss
  set ::SIGNOFF_MODE $::env(MODE)
} else {
  set corner $::env(CORNER)
}
set role [dict get $corner_roles $corner]

# Read one corner's views, the blocks' included
read_views 0 $corner
if {[info exists block_view_dirs]} {
  foreach {block_name block_dir} $block_view_dirs {
    read_liberty $block_dir/${block_name}_$role.lib
  }
}
set ::clock_tree_built 1

# Constraints of one mode, with the port drivers that sign-off uses, timed on
# the slow corner's extraction
if {[info exists ::env(MODE)]} {
  read_spef $views_dir/${design}_slow.spef
  prepare_timing
  write_sdc $views_dir/${design}_$::env(MODE).sdc
  puts "handoff: $views_dir/${design}_$::env(MODE).sdc"
  return
}

# Extract with the level's rules. ASAP7 has one set of rules, so the three
# corners' SPEF files hold the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $views_dir/${design}_$role.spef
read_spef $views_dir/${design}_$role.spef

# Timing model of the functional mode, without port drivers or derates: the
# level above drives the ports and derates the arcs itself. The constraints come
# after the parasitics: read before them, as the views stage does, they gave the
# engine's evt_valid a clock-to-output of 588.7 ps at SS in the model against the
# 642.8 ps of its timed path
set sdc_without_drivers 1
prepare_timing
unset_timing_derate
write_timing_model -library_name ${design}_$role -cell_name $design $views_dir/${design}_$role.lib
puts "handoff: $views_dir/${design}_$role.lib and .spef"
