# Yosys mapping steps

# Read the cell and memory Liberty as black boxes
proc read_cell_libraries {{masters {}}} {
  global vts macro_masters
  foreach file [concat [kit_cell_liberty SS $vts] [kit_macro_liberty [concat $macro_masters $masters]]] {
    read_liberty -lib -overwrite $file
  }
}

# Elaborate the RTL from the top's file, finding every other module in the
# file of its name under rtl/
proc read_rtl {top args} {
  global rtl_files
  read_slang --threads 4 -D SYNTHESIS --ignore-assertions --top $top -y rtl --libext .sv \
    {*}$args {*}$rtl_files rtl/$top.sv
  setattr -unset init
}

# Map to cells at the slow corner; the unit size report keeps the hierarchy
proc map_to_cells {{flatten -flatten}} {
  global vts kit_dont_use synth_period build_dir design

  synth -top $design {*}$flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  chformal -remove
  delete t:\$print
  opt -purge

  # Name each flop after its register
  yosys rename -wire -suffix _reg t:\$_*DFF*

  # Map flops from the first flavor only; the kit's DFFHQx4 has no scan twin
  set dont_use {}
  foreach pattern [concat $kit_dont_use SDF*] {
    lappend dont_use -dont_use $pattern
  }
  dfflibmap -liberty [kit_flop_liberty SS $vts] {*}$dont_use
  opt
  setundef -zero

  # Map logic without the kit's adder cells; the kit's area script maps for delay
  # with map -B and gave shorter paths than its speed script
  set constraints [open $build_dir/abc.constr w]
  puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[kit_vt_suffix [lindex $vts 0]]"
  puts $constraints "set_load 3.898"
  close $constraints
  set liberty {}
  foreach file [kit_cell_liberty SS $vts] {
    lappend liberty -liberty $file
  }
  abc -script $::env(FLOW_HOME)/scripts/abc_area.script -D $synth_period \
    -constr $build_dir/abc.constr {*}$liberty {*}$dont_use

  splitnets
  opt_clean -purge
  set tie_suffix [kit_vt_suffix [lindex $vts 0]]
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_suffix H -locell TIELOx1_ASAP7_75t_$tie_suffix L
  insbuf -buf BUFx2_ASAP7_75t_$tie_suffix A Y
  check -assert -mapped
}

# Count the cells that a selection matches
proc count_cells {pattern} {
  regexp {(\d+) objects} [tee -q -s result.string select -count $pattern] -> count
  return $count
}

# Write the netlist and the cell counts
proc write_synthesis {} {
  global build_dir design vts macro_masters
  write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
  set liberty {}
  foreach file [concat [kit_cell_liberty SS $vts] [kit_macro_liberty $macro_masters]] {
    lappend liberty -liberty $file
  }
  tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty
  set counts [open $build_dir/reports/synth_cells.txt w]
  set total [count_cells t:*]
  set flops [count_cells t:DFF*]
  set flavors {}
  foreach flavor {L R SL} {
    dict set flavors $flavor [count_cells t:*_ASAP7_75t_$flavor]
  }
  puts $counts "cells $total"
  puts $counts "flops $flops"
  dict for {flavor count} $flavors {
    puts $counts "cells_$flavor $count"
  }
  close $counts
  puts "synthesis: $design has $total cells, $flops flops, by flavor $flavors"
}
