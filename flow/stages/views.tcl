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
# VIEWS_SOURCE names an earlier stage's database (4_place, 5_cts, 5_grt) for views
# that let the top start before the block is routed; their parasitics are estimated
# from placement, so their delays are not the final layout's
set source [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "6_final"}]
read_db $build_dir/$source.odb
read_views 0 $corner
set sdc_without_drivers 1
set ::clock_tree_built [expr {$source ne "4_place"}]
prepare_timing
if {$source eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  puts "views: early views from $source.odb, parasitics estimated from placement"
  estimate_parasitics -placement
}

# The top derates the model's arcs itself, so they are written without derates;
# every port is registered, so no memory lies on them
unset_timing_derate
set role [dict get $corner_roles $corner]
write_timing_model -library_name ${design}_$role -cell_name $design $views_dir/${design}_$role.lib

# Clock arrival at the port registers from the block's clock pin, for the top's
# clock plan and its own skew check. The view's clock tree paths span every
# register (the earliest and the latest), not the ones at the ports
source flow/lib/balance.tcl
set_propagated_clock [all_clocks]
set port_arrivals [lmap pin [port_register_clock_pins] {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}]
if {![llength $port_arrivals]} {
  error "views: no port register found"
}
set channel [open $views_dir/${design}_${role}_port_clock.txt w]
puts $channel "# Clock arrival at the port registers in ps from the clock pin, $role corner, $source"
puts $channel [format "registers %d" [llength $port_arrivals]]
puts $channel [format "mean %.1f" [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]]
puts $channel [format "min %.1f" [tcl::mathfunc::min {*}$port_arrivals]]
puts $channel [format "max %.1f" [tcl::mathfunc::max {*}$port_arrivals]]
close $channel
puts "views: port registers' clock arrival written to ${design}_${role}_port_clock.txt"

# Abstract: M1 to M5 blocked except the pin band on the north edge, M6 the supply straps alone,
# as pins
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

  # The abstract writer repeats the M6 supply straps, which are the supply pins'
  # shapes, as obstructions. The top's global router then gave M7 no capacity over
  # every strap row of every engine, and overflowed by 23,085 on M7; with the M6
  # obstructions left out, by 4 (runs/top-route-2.rst). The pins keep the metal.
  set channel [open $views_dir/$design.lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obs 0
  set skip 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "M6"}]
    }
    if {$skip} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  if {$dropped == 0} {
    error "views: no M6 obstruction found in the abstract"
  }
  set channel [open $views_dir/$design.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "views: [expr {$dropped - 1}] M6 obstruction shapes left out of the abstract"
}
