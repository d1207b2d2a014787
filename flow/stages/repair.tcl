# Repair stage on the routed database: slew, capacitance and timing repaired on the
# extracted wires, then only the changed nets routed again

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $route_thread_count

read_db $build_dir/5_route.odb
read_views 0
set ::clock_tree_built 1
prepare_timing
if {![info exists route_layers]} {
  set route_layers $signal_layers
}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

# Parasitics of the routed wires, by the kit's extraction rules
proc extract_routed {name} {
  global build_dir kit_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}
extract_routed 5_route_extracted
report_stage 5_route

# Every cell and its master before repair, and every cell held in place, so that
# the detailed placer moves only the cells that repair adds or resizes
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] $nets]
}

# Repair on the extracted wires. The scan enable is constant in the functional mode,
# and repair_design skips constant nets, so it is freed for that step alone
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Cells added or resized, and the nets on their pins
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set removed 0
set removed_nets {}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    lappend removed_nets {*}[lindex $entry 1]
  }
}
puts "repair: [llength $changed] cells added or resized, $removed removed"

if {[llength $changed] || $removed} {
  # Hold the unchanged cells, and legalize the changed ones; the routed database
  # has no fill yet
  set changed_names {}
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  apply_padding
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net on a changed cell, and of nets that lost a cell, are rebuilt
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach name $removed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set rerouted $name $net
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "repair: [dict size $rerouted] nets routed again"
  global_route -end_incremental -allow_congestion
  set options {}
  if {[info exists droute_end_iter]} {
    lappend options -droute_end_iter $droute_end_iter
  }
  detailed_route -output_drc $build_dir/reports/5_repair_drc.rpt -verbose 1 {*}$options
  global_connect
}

extract_routed 5_repair_extracted
report_stage 5_repair
write_db $build_dir/5_repair.odb
