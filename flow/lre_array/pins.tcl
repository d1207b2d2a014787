# Top ports

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Bus ports in order, valid and ready ahead of the data
proc stream_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lmap port [get_ports $pattern] {get_name $port}]
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread ports evenly over a span of one vertical die edge, on M4 tracks
proc spread_ports {names x low_um high_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set tracks [$grid getGridY]
  set step [expr {($high_um - $low_um) / [llength $names]}]
  set index 0
  foreach name $names {
    set target [expr {round(($high_um - ($index + 0.5) * $step) * $units)}]
    set track [lindex $tracks [expr {max(0, min([llength $tracks] - 1, round(($target - [lindex $tracks 0]) / double([lindex $tracks 1] - [lindex $tracks 0]))))}]]
    place_pin -pin_name $name -layer M4 -location [list [expr {double($x) / $units}] [expr {double($track) / $units}]] \
      -pin_size {0.084 0.024} -force_to_die_boundary
    incr index
  }
}

# Rows of engine slots, as spans of the die's height
proc engine_row {engines} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach engine $engines {
    set box [[$block findInst $engine] getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  return [list [expr {double($low) / $units}] [expr {double($high) / $units}]]
}

# Sent streams and the ACK stream on the west edge, each in the row of its engine,
# top down. Left to the pin placer, the ACK stream's 86 pins stood within 8 um and
# every sent stream was interleaved with the others over 260 um, and global routing
# overflowed by 13,800 in the west band at the ACK pins (runs/top-route-2.rst).
# Each row's span is shared evenly. In the north row, the streams bound for the hub
# and beyond it (u_engine1's sent stream, then the ACK stream) stand level with the
# hub, below the keep-out's south edge, and u_engine0's sent stream above it: from
# above that edge, u_engine1's stream turned down over u_engine0 to pass under the
# keep-out, and its repeaters and wires piled up where the strip beside the keep-out
# meets the channel (top-route-8).
proc sent_stream {k} {
  set bits {}
  for {set bit [expr {96 * $k}]} {$bit < 96 * ($k + 1)} {incr bit} {
    lappend bits "sent_data\[$bit\]"
  }
  return [concat [list "sent_valid\[$k\]" "sent_ready\[$k\]"] $bits]
}
set ack [stream_ports {ack_valid ack_ready ack_last ack_space* ack_cid* ack_keep* ack_data*}]
set keepout_south [expr {[tcl::mathfunc::min {*}[lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M1" || [$box yMax] != [$die yMax]} continue
  $box yMin
}]] / double($units)}]
lassign [engine_row {u_engine0 u_engine1}] north_low north_high
if {$keepout_south <= $north_low || $keepout_south >= $north_high} {
  error "pins: keep-out's south edge $keepout_south um outside the north row"
}
set west_rows [list \
  [list $keepout_south $north_high] [sent_stream 0] \
  [list $north_low $keepout_south] [concat [sent_stream 1] $ack] \
  [engine_row {u_engine2 u_engine3 u_engine4}] [concat [sent_stream 2] [sent_stream 3] [sent_stream 4]] \
  [engine_row {u_engine5 u_engine6 u_engine7}] [concat [sent_stream 5] [sent_stream 6] [sent_stream 7]]]
foreach {span names} $west_rows {
  lassign $span low high
  spread_ports $names [$die xMin] $low $high
}

# Event stream on the east edge, over 110 um level with the hub's row. Spread over
# the whole edge, the output stage's select reached registers 500 um apart (-400 ps
# at placement); left to the pin placer within the span, its 130 pins stood
# within 12 um.
spread_ports [stream_ports {evt_valid evt_ready evt_data*}] [$die xMax] 290.0 400.0

# Clock pin under the middle of the centre engine, where the trunk starts
set centre [[$block findInst u_engine3] getBBox]
set clock_x [expr {([$centre xMin] + [$centre xMax]) / 2}]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set tracks [$grid getGridX]
set track [lindex $tracks [expr {round(($clock_x - [lindex $tracks 0]) / double([lindex $tracks 1] - [lindex $tracks 0]))}]]
place_pin -pin_name core_clk -layer M7 -location [list [expr {double($track) / $units}] 0] \
  -pin_size {0.032 0.069} -force_to_die_boundary

# The rest on the south edge
set_io_pin_constraint -pin_names [get_ports {cfg_clk time_clk *rst_n s_axi_* scan_* test_mode}] -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
