# Placement dump for layout maps

read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
proc microns {box} {
  global units
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

set channel [open $::env(OUT) w]
puts $channel "die [microns [$block getDieArea]]"

# Instances, without taps and fill
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $channel "macro [$inst getName] [microns [$inst getBBox]]"
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    puts $channel "cell [$inst getName] [microns [$inst getBBox]]"
    incr count
  }
}

# Keep-outs drawn on M1
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    puts $channel "keepout [microns $box]"
  }
}
close $channel
puts "layout map: $count cells written to $::env(OUT)"
