# Check of the kit update views
#
# tclsh scripts/check_kit_eco.tcl ECO_DIR [KIT_DIR]
# Compares the generated list, Liberty, layer RC and extraction rules with the
# installed kit, by means other than the generator's: the banned cells from the
# cell LEF and the kit's naming of sequential cells, the scale as the ratio of
# each value to the kit's.

set cap_scale 1.12
set scaled_layers {2 3 4 5}
set tolerance 1e-4

lassign $argv eco_dir kit_dir
if {$eco_dir eq ""} {
  puts stderr "usage: tclsh scripts/check_kit_eco.tcl ECO_DIR ?KIT_DIR?"
  exit 2
}
if {$kit_dir eq ""} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
}
set failures 0

proc report {item ok text} {
  global failures
  if {$ok} {
    puts "check_kit_eco: $item ok: $text"
  } else {
    puts "check_kit_eco: $item FAILED: $text"
    incr failures
  }
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# Banned cells expected from the SLVT cell LEF: core cells of drive x1 or a
# fractional xp size, less the flip-flops, latches and clock gates by name
set expected {}
set macro ""
foreach line [read_lines $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef] {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    continue
  }
  if {$macro ne "" && [regexp {^\s*CLASS\s+CORE\s*(\S*)\s*;} $line -> subclass]} {
    if {$subclass ni {SPACER WELLTAP} && [regexp {x(1|p[0-9]+)_ASAP7_75t_SL$} $macro]
        && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} $macro]} {
      lappend expected $macro
    }
    set macro ""
  }
}
set expected [lsort -unique $expected]
set banned_cells $expected

# Listed cells
set list_file $eco_dir/dont_use.txt
set listed {}
if {![file exists $list_file]} {
  report list 0 "$list_file is missing"
} else {
  foreach line [read_lines $list_file] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend listed $line
    }
  }
  set missing {}
  foreach cell $expected {
    if {$cell ni $listed} {
      lappend missing $cell
    }
  }
  set extra {}
  foreach cell $listed {
    if {$cell ni $expected} {
      lappend extra $cell
    }
  }
  report list [expr {[llength $listed] > 0 && ![llength $missing] && ![llength $extra]}] \
    "[llength $listed] cells listed, [llength $expected] expected from the LEF, missing {$missing}, extra {$extra}"
  puts "check_kit_eco: listed [join $listed { }]"
}

# Ratio of each value of the scaled rules to the kit's, by layer
proc ratios {name kit_lines eco_lines pattern value_indices} {
  global scaled_layers cap_scale tolerance
  if {[llength $kit_lines] != [llength $eco_lines]} {
    report $name 0 "[llength $eco_lines] lines against the kit's [llength $kit_lines]"
    return
  }
  set scaled_min 1e9
  set scaled_max 0
  set scaled_count 0
  set other_faults 0
  set layer 0
  set kind ""
  foreach kit_line $kit_lines eco_line $eco_lines {
    if {[regexp {^Metal (\d+) (\S+)} $kit_line -> layer kind]} {
      if {$kit_line ne $eco_line} {
        incr other_faults
      }
      continue
    }
    set kit_values [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $kit_line]
    set eco_values [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $eco_line]
    if {![regexp $pattern $kit_line] || [llength $kit_values] != [llength $eco_values]} {
      if {$kit_line ne $eco_line} {
        incr other_faults
      }
      continue
    }
    set scaled [expr {$layer in $scaled_layers && $kind ne "RESOVER"}]
    for {set i 0} {$i < [llength $kit_values]} {incr i} {
      set kit_value [lindex $kit_values $i]
      set eco_value [lindex $eco_values $i]
      if {$scaled && $i in $value_indices && $kit_value != 0} {
        set ratio [expr {double($eco_value) / $kit_value}]
        set scaled_min [expr {min($scaled_min, $ratio)}]
        set scaled_max [expr {max($scaled_max, $ratio)}]
        incr scaled_count
      } elseif {abs($eco_value - $kit_value) > $tolerance * abs($kit_value)} {
        incr other_faults
      }
    }
  }
  set ok [expr {$scaled_count > 0 && abs($scaled_min - $cap_scale) < $tolerance * $cap_scale
                && abs($scaled_max - $cap_scale) < $tolerance * $cap_scale && $other_faults == 0}]
  report $name $ok [format "%d capacitance values on M%s scaled by %.5f to %.5f, against %.2f; %d other values changed" \
    $scaled_count [join $scaled_layers ,M] $scaled_min $scaled_max $cap_scale $other_faults]
}

# Layer RC: each scaled layer's capacitance and the signal wire estimate
# by the factor, every other value as the kit has it
if {![file exists $eco_dir/setRC.tcl]} {
  report setRC.tcl 0 "$eco_dir/setRC.tcl is missing"
} else {
  set eco_lines [lsearch -all -inline -not -glob [read_lines $eco_dir/setRC.tcl] #*]
  set kit_lines [lsearch -all -inline -not -glob [read_lines $kit_dir/setRC.tcl] #*]
  set layers {}
  set changed 0
  foreach kit_line $kit_lines eco_line $eco_lines {
    if {[regexp {^set_layer_rc -layer M(\d+) -resistance (\S+) -capacitance (\S+)$} $kit_line -> layer resistance capacitance]
        || [regexp {^set_wire_rc -(signal) -resistance (\S+) -capacitance (\S+)$} $kit_line -> layer resistance capacitance]} {
      if {![regexp {^set_\S+ -\S+ \S* ?-resistance (\S+) -capacitance (\S+)$} $eco_line -> eco_resistance eco_capacitance]} {
        incr changed
        continue
      }
      set ratio [expr {$eco_capacitance / $capacitance}]
      set expected [expr {$layer in $scaled_layers || $layer eq "signal" ? $cap_scale : 1.0}]
      if {abs($ratio - $expected) > $tolerance * $expected || $eco_resistance != $resistance} {
        incr changed
      }
      if {$expected != 1.0} {
        lappend layers [format "%s x%.5f" [expr {$layer eq "signal" ? "signal" : "M$layer"}] $ratio]
      }
    } elseif {$kit_line ne $eco_line} {
      incr changed
    }
  }
  report setRC.tcl [expr {[llength $kit_lines] == [llength $eco_lines] && [llength $layers] == [llength $scaled_layers] + 1 && !$changed}] \
    "capacitance [join $layers {, }], against x$cap_scale; $changed other values or lines differ from the kit's"
}

# Extraction rules: a table line is distance, coupling, fringe and resistance
if {![file exists $eco_dir/rcx_patterns.rules]} {
  report rcx_patterns.rules 0 "$eco_dir/rcx_patterns.rules is missing"
} else {
  ratios rcx_patterns.rules [read_lines $kit_dir/rcx_patterns.rules] [read_lines $eco_dir/rcx_patterns.rules] {^\S+ \S+ \S+ \S+$} {1 2}
}

# Liberty without the banned cells: each corner's copy holds the kit's cells
# less the banned ones that the LEF gives
proc liberty_cells {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return [lmap {whole name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $data] {set name}]
}
set copies [glob -nocomplain -directory $eco_dir/lib *_SLVT_*.lib]
set faults {}
set kept 0
foreach corner {SS TT FF} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set kit_file [glob -nocomplain -directory $kit_dir/lib/NLDM asap7sc7p5t_${group}_SLVT_${corner}_nldm_*.lib*]
    set copy $eco_dir/lib/[regsub {\.gz$} [file tail [lindex $kit_file 0]] {}]
    if {[llength $kit_file] != 1 || ![file exists $copy]} {
      lappend faults "$group $corner missing"
      continue
    }
    set want [lsort [lmap cell [liberty_cells [lindex $kit_file 0]] {expr {$cell in $banned_cells ? [continue] : $cell}}]]
    set have [lsort [liberty_cells $copy]]
    if {$want ne $have} {
      lappend faults "[file tail $copy] holds [llength $have] cells against [llength $want]"
    }
    incr kept [llength $have]
  }
}
report lib [expr {[llength $copies] == 15 && ![llength $faults]}] \
  "[llength $copies] Liberty files, $kept cells kept at three corners; faults {$faults}"

if {$failures} {
  puts "CHECK KIT ECO FAIL"
  exit 1
}
puts "CHECK KIT ECO PASS"
