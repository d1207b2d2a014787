# Engine netlist with one scan chain cut

# Netlist, chain order and output
lassign $argv netlist order output

# Pick the flop in the middle of chain 1
set channel [open $order]
set flops {}
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "1"} {
    lappend flops [lindex $line 2]
  }
}
close $channel
set flop [lindex $flops [expr {[llength $flops] / 2}]]
if {$flop eq ""} {
  error "scan_broken_chain: chain 1 is empty in $order"
}

# Feed the flop's scan input from its own output, as before stitching
set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first " \\$flop " $text]
if {$start < 0} {
  set start [string first " $flop " $text]
}
set end [string first ";" $text $start]
if {$start < 0 || $end < 0} {
  error "scan_broken_chain: $flop not found in $netlist"
}
set instance [string range $text $start $end]
if {![regexp {\.QN\(([^()]+)\)} $instance -> output_net] || ![regexp {\.SI\([^()]+\)} $instance]} {
  error "scan_broken_chain: $flop has no QN or SI connection"
}
regsub {\.SI\([^()]+\)} $instance ".SI([string map {\\ \\\\ & \\&} $output_net])" cut
set channel [open $output w]
puts -nonewline $channel [string replace $text $start $end $cut]
close $channel
puts "scan_broken_chain: $flop now shifts its own output, chain 1 is cut"
