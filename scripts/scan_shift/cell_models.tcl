# Kit cell models for gate-level simulation

yosys -import
source flow/lib/kit.tcl
set output $::env(CELL_MODELS)

# Read the logic function of every cell of each flavor
set vts {LVT RVT SLVT}
foreach file [kit_cell_liberty TT $vts] {
  read_liberty -ignore_miss_func -overwrite $file
}

# Write them, leaving out the clock gates, whose Liberty has no function
write_verilog -noattr $output

# Add empty modules for the cells that carry only supply pins (taps, fillers, decaps)
set channel [open $output a]
foreach vt $vts {
  set lef [open [lindex [kit_lef [list $vt] {}] 1]]
  foreach {- name} [regexp -all -inline -line {^MACRO\s+((?:TAPCELL|FILLER|DECAP)\S*)} [read $lef]] {
    puts $channel "module $name ();\nendmodule"
  }
  close $lef
}
close $channel
puts "cell models: [exec grep -c {^module} $output] modules in $output"
