# Port-register clock arrivals of core_clk at SS on a top database, grouped by the clock
# gate above each register (a probe, not a check: it judges nothing)
#   DB=build/lre_array/5_cts.odb OUT=file openroad -no_init -exit scripts/port_clocks.tcl
# GRT=1 reads the parasitics from the global routes instead of the placement
source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/lib/balance.tcl
source flow/lre_array/setup.tcl
set_thread_count 4
read_db $::env(DB)
read_views 0 ss
set ::clock_tree_built 1
prepare_timing
if {[info exists ::env(GRT)]} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set block [ord::get_db_block]
# the gate (ICG) above each register, by walking the clock net drivers up
proc gate_of {inst} {
  set it [$inst findITerm CLK]
  set net [$it getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} { return "open" }
    set d [$net getFirstOutput]
    if {$d eq "NULL"} { return "port/root" }
    set i [$d getInst]
    set m [[$i getMaster] getName]
    if {[string match ICG* $m]} { return [$i getName] }
    if {[string match clock_registers_* [$i getName]]} { return "ungated" }
    set a [$i findITerm A]
    if {$a eq "NULL"} { set a [$i findITerm CLK] }
    if {$a eq "NULL"} { return "?$m" }
    set net [$a getNet]
  }
  return "deep"
}
set rows {}
set skipped 0
foreach pin [port_register_clock_pins] {
  set clocks [get_property $pin clocks]
  if {[lsearch [lmap c $clocks {get_name $c}] core_clk] < 0} continue
  set arr [get_property $pin arrival_max_rise]
  if {[catch {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    lappend rows [list $arr [get_full_name [$pin instance]] [gate_of $inst] [expr {$x/1000.0}] [expr {$y/1000.0}]]
  } err]} { puts "skip [get_full_name $pin]: $err"; incr skipped }
}
set rows [lsort -real -index 0 $rows]
puts "port registers on core_clk: [llength $rows], min [lindex $rows 0 0] max [lindex $rows end 0]"
array set g {}
foreach r $rows {
  lassign $r a n gate
  regsub -all {\[\d+\]} $gate {[k]} key
  lappend g($key) $a
}
foreach k [lsort [array names g]] {
  set v [lsort -real $g($k)]
  puts [format "%-60s %4d  %7.1f %7.1f %7.1f" $k [llength $v] [lindex $v 0] [lindex $v [expr {[llength $v]/2}]] [lindex $v end]]
}
set f [open $::env(OUT) w]
foreach r $rows { puts $f $r }
close $f
