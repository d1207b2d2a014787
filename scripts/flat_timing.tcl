# Flat timing of the array

# Run from the project's root, one mode and corner a session:
#   FLAT_MODE=func FLAT_CORNER=ss sta -no_init -exit scripts/flat_timing.tcl
# scripts/flat_timing.sh runs every session and takes the slack limits.
source flow/lib/kit.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set setup_limit [expr {[info exists ::env(FLAT_SETUP_LIMIT_PS)] ? $::env(FLAT_SETUP_LIMIT_PS) : 0.0}]
set hold_limit [expr {[info exists ::env(FLAT_HOLD_LIMIT_PS)] ? $::env(FLAT_HOLD_LIMIT_PS) : 0.0}]
set allow_no_spef [expr {[info exists ::env(FLAT_ALLOW_NO_SPEF)] && $::env(FLAT_ALLOW_NO_SPEF) eq "1"}]
set output_dir [expr {[info exists ::env(FLAT_OUTPUT)] ? $::env(FLAT_OUTPUT) : "build/checks_work/flat"}]
file mkdir $output_dir/liberty_${mode}_$corner
sta::set_thread_count 4
set failures 0
set summary [open $output_dir/${mode}_$corner.txt w]
set start [clock seconds]

# Print a step with the time since the start
proc progress {text} {
  puts "flat_timing: [expr {[clock seconds] - $::start}] s, $text"
}

# Report one check
proc verdict {name ok detail} {
  global mode corner summary
  set line "flat_timing: $mode $corner $name [expr {$ok ? "ok" : "FAILED"}]: $detail"
  puts $line
  puts $summary $line
  flush $summary
  incr ::failures [expr {!$ok}]
}

# Run a command, failing on any warning or error that it prints, and stop if it fails
proc clean {name script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
  if {$failed} {
    lappend problems $error
  }
  verdict $name [expr {[llength $problems] == 0}] "[llength $problems] warnings or errors [lrange $problems 0 4]"
  if {$failed} {
    error "flat_timing: $name stopped: $error"
  }
}

# Inputs: the final netlist and parasitics that sign-off writes for each level
set top_dir [expr {[info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "build/signoff/lre_array"}]
set engine_dir [expr {[info exists ::env(FLAT_ENGINE_DIR)] ? $::env(FLAT_ENGINE_DIR) : "build/signoff/lre_engine"}]
set spef_name [string toupper $corner].spef
foreach file [list $top_dir/layout/final.v $engine_dir/layout/final.v] {
  if {![file exists $file]} {
    error "flat_timing: $file is missing"
  }
}
foreach file [list $top_dir/parasitics/$spef_name $engine_dir/parasitics/$spef_name] {
  if {![file exists $file] && !$allow_no_spef} {
    error "flat_timing: parasitics were absent: $file is missing"
  }
}

# Copy the flip-flop Liberty without the enable condition on the clock gates'
# falling arc. With it, a gate whose enable or test enable is held at 1 passes
# no rising edge in OpenSTA, and its registers would go untimed in shift mode.
set libraries {}
foreach file [kit_cell_liberty [string toupper $corner] {LVT RVT SLVT}] {
  if {[string match *_SEQ_* $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    set file $output_dir/liberty_${mode}_$corner/[file tail $file]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    puts "flat_timing: $count clock gate arcs freed in [file tail $file]"
  }
  lappend libraries $file
}

# Read the cells before the memories, whose Liberty is in ns and pF, and keep
# the commands in the SDC's ps and fF
suppress_msg 1212
foreach file [concat $libraries [kit_macro_liberty {fakeram_256x64 fakeram7_64x256}]] {
  read_liberty $file
}
set_cmd_units -time ps -capacitance fF

progress "reading the netlists"

# Link the top with the engine's own netlist, so no engine is a black box
read_verilog $top_dir/layout/final.v
read_verilog $engine_dir/layout/final.v
clean link {link_design lre_array}
set engines [get_cells -filter "ref_name == lre_engine" *]
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $cell]
  }
}
verdict netlist [expr {[llength $engines] == 8 && [llength $unlinked] == 0}] \
  "[llength $engines] engines of the 8 expected, [llength $unlinked] instances without a cell model [lrange $unlinked 0 4]"

# Constraints of the mode, with the clocks as built
progress "reading the constraints"
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
clean constraints {read_sdc constraints/lre_array.sdc}
set_propagated_clock [all_clocks]

# Memories with a typical view only, derated as in the engine's constraints
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Parasitics of the top and of every engine copy. They come after the
# constraints, since port loads set later are timed wrongly until the
# parasitics are read again. The port budgets then refer to the register that
# is nearest the mean clock arrival before wires are counted.
set absent 0
proc read_parasitics {file {path ""}} {
  global absent
  if {![file exists $file]} {
    puts "flat_timing: parasitics were absent: $file"
    incr absent
    return 0
  }
  read_spef {*}[expr {$path eq "" ? "" : [list -path $path]}] $file
  return 1
}
progress "reading the parasitics"
set spef_count [read_parasitics $top_dir/parasitics/$spef_name]
foreach engine $engines {
  incr spef_count [read_parasitics $engine_dir/parasitics/$spef_name [get_full_name $engine]]
}

# Annotation of every driver that has a load
progress "checking the annotation"
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "flat_timing: the annotation report names an unknown pin $name"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net pin_iterator]
  set count 0
  while {[$pins has_next]} {
    $pins next
    incr count
  }
  $pins finish
  return [expr {$count > 1}]
}
if {$spef_count} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set found {}
  set listed {missing 0 partial 0}
  set missing {}
  set unloaded 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section missing
      dict set found missing $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set found partial $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict incr listed $section
      if {$section eq "partial"} {
        continue
      } elseif {[loaded $name]} {
        lappend missing $name
      } else {
        incr unloaded
      }
    } elseif {$section ne "partial" || ![regexp {^  \S+$} $line]} {
      if {[string trim $line] ne ""} {
        error "flat_timing: unparsed annotation line: $line"
      }
    }
  }
  if {[dict size $found] != 2 || $found ne $listed} {
    error "flat_timing: annotation report counts $found drivers but lists $listed"
  }
  set detail "$spef_count parasitics files, [llength $missing] loaded drivers unannotated\
    [lrange $missing 0 4], [dict get $found partial] partially, $unloaded without a load"
  if {$absent} {
    puts "flat_timing: annotation not judged with parasitics absent: $detail"
  } else {
    verdict annotation [expr {[llength $missing] == 0 && [dict get $found partial] == 0}] $detail
  }
}

# Every register clocked
progress "checking the clocks"
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}
verdict clocked [expr {[llength $unclocked] == 0}] "[llength $unclocked] register clock pins without a clock [lrange $unclocked 0 4]"

# Worst slack and TNS per capturing clock, in ps. TNS adds the worst path to
# each endpoint in each path group, at most 100,000 endpoints a group.
proc clock_slacks {side} {
  set worst {}
  set total {}
  foreach {count limit} {1 {} 100000 {-slack_max 0}} {
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 {*}$limit] {
      set clock [expr {[$end target_clk] eq "NULL" ? "unclocked" : [get_name [$end target_clk]]}]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
      set sum [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
      dict set total $clock [expr {$limit eq "" ? $sum : $sum + $slack}]
    }
  }
  return [list $worst $total]
}
foreach {check side limit} [list setup max $setup_limit hold min $hold_limit] {
  progress "timing $check"
  lassign [clock_slacks $side] worst total
  if {![dict size $worst]} {
    verdict $check 0 "no timed path"
  }
  dict for {clock slack} $worst {
    verdict $check/$clock [expr {$slack >= -$limit}] \
      [format "worst %.1f ps, TNS %.1f ps, %.1f ps of negative slack allowed" $slack [dict get $total $clock] $limit]
  }
  # Keep the 10 worst paths of each path group
  report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $output_dir/${mode}_${corner}_$check.txt
}

if {$absent} {
  verdict parasitics 1 "$absent files absent and allowed by FLAT_ALLOW_NO_SPEF, for development only"
}
close $summary
if {$failures} {
  puts "flat_timing: $mode $corner FAIL, $failures checks"
  exit 1
}
puts "flat_timing: $mode $corner PASS"
