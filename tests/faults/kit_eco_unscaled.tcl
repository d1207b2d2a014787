# Kit update views with one banned cell left off, the kit's own SLVT inverters
# at SS and M4 unscaled
#
# tclsh tests/faults/kit_eco_unscaled.tcl ECO_DIR OUTPUT_DIR

lassign $argv eco_dir output_dir
set kit_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $output_dir
file copy -force $eco_dir/setRC.tcl $output_dir/setRC.tcl

# Copy the Liberty, with the kit's inverters and buffers at SS in place of the copy
file delete -force $output_dir/lib
file copy -force $eco_dir/lib $output_dir/lib
set library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_*.lib.gz]
set channel [open $library rb]
set data [zlib gunzip [read $channel]]
close $channel
set channel [open $output_dir/lib/[file rootname [file tail $library]] wb]
puts -nonewline $channel $data
close $channel
puts "kit_eco_unscaled: [file tail $library] as the kit has it"

# Drop the first fractional inverter from the list
set channel [open $eco_dir/dont_use.txt]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set dropped [lsearch -glob $lines INVxp*]
puts "kit_eco_unscaled: [lindex $lines $dropped] left off the list"
set channel [open $output_dir/dont_use.txt w]
puts $channel [join [lreplace $lines $dropped $dropped] \n]
close $channel

# Take M4's tables back from the kit's rules
set channel [open $eco_dir/rcx_patterns.rules]
set eco_lines [split [read $channel] \n]
close $channel
set channel [open $kit_dir/rcx_patterns.rules]
set kit_lines [split [read $channel] \n]
close $channel
set layer 0
set restored 0
set lines {}
foreach kit_line $kit_lines eco_line $eco_lines {
  regexp {^Metal (\d+) } $kit_line -> layer
  if {$layer == 4 && $kit_line ne $eco_line} {
    set eco_line $kit_line
    incr restored
  }
  lappend lines $eco_line
}
puts "kit_eco_unscaled: $restored lines of M4 as the kit has them"
set channel [open $output_dir/rcx_patterns.rules w]
puts -nonewline $channel [join $lines \n]
close $channel
