# Banned cells in final netlists
#
# tclsh scripts/check_banned.tcl LIST LEVEL:NETLIST...
# Fails when the list is missing or empty, a netlist can't be read or holds no
# cell, or any level instantiates a listed cell.

set keywords {module endmodule input output inout wire assign supply0 supply1}
set failures 0

proc report {item ok text} {
  global failures
  if {$ok} {
    puts "check_banned: $item ok: $text"
  } else {
    puts "check_banned: $item FAILED: $text"
    incr failures
  }
}

set levels [lassign $argv list_file]
if {$list_file eq "" || ![llength $levels]} {
  puts stderr "usage: tclsh scripts/check_banned.tcl LIST LEVEL:NETLIST..."
  exit 2
}

# Read the list
set banned {}
if {[catch {open $list_file} channel]} {
  report list 0 "$list_file can't be read"
} else {
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      dict set banned $line 1
    }
  }
  close $channel
  report list [expr {[dict size $banned] > 0}] "[dict size $banned] banned cells in $list_file"
}

# Count each netlist's instances by cell and find the banned ones
foreach level $levels {
  set name [lindex [split $level :] 0]
  set netlist [join [lrange [split $level :] 1 end] :]
  if {[catch {open $netlist} channel]} {
    report $name 0 "$netlist can't be read"
    continue
  }
  set text [read $channel]
  close $channel
  puts "check_banned: $name: reading $netlist"
  set cells {}
  set instances 0
  foreach {whole cell} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    if {$cell ni $keywords} {
      dict incr cells $cell
      incr instances
    }
  }
  set found {}
  set count 0
  dict for {cell number} $cells {
    if {[dict exists $banned $cell]} {
      lappend found "$cell $number"
      incr count $number
    }
  }
  set kit_cells 0
  dict for {cell number} $cells {
    if {[string match *_ASAP7_75t_* $cell]} {
      incr kit_cells $number
    }
  }
  if {$kit_cells == 0} {
    report $name 0 "$netlist holds no kit cell ($instances instances read)"
  } else {
    report $name [expr {$count == 0 && [dict size $banned] > 0}] \
      "$count banned of $instances instances ($kit_cells kit cells, [dict size $cells] cell types)[expr {$count ? {: } : {}}][join $found {, }]"
  }
}

if {$failures} {
  puts "CHECK BANNED FAIL"
  exit 1
}
puts "CHECK BANNED PASS"
