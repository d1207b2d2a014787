# Netlist with one cell moved onto a banned SLVT twin
#
# tclsh tests/faults/banned_cell.tcl LIST NETLIST OUTPUT

lassign $argv list_file netlist output
set channel [open $list_file]
set banned {}
foreach line [split [read $channel] \n] {
  if {[string match *_ASAP7_75t_SL $line]} {
    dict set banned $line 1
  }
}
close $channel
set channel [open $netlist]
set text [read $channel]
close $channel

# Swap the first instance of an xp33 or x1 cell whose SLVT twin is banned
set swapped ""
foreach {whole cell} [regexp -all -inline -line -indices {^\s*([A-Za-z0-9_]+x(?:p33|1)_ASAP7_75t_[LR])\s} $text] {
  set name [string range $text {*}$cell]
  set twin [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL]
  if {[dict exists $banned $twin]} {
    set text [string replace $text {*}$cell $twin]
    set swapped "$name to $twin at character [lindex $cell 0]"
    break
  }
}
if {$swapped eq ""} {
  error "banned_cell: no cell of $netlist has a banned twin"
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "banned_cell: one instance moved from $swapped, in $output"
