# Event link regions

# Each engine's event link stands in a fenced strip just outside the engine's north
# edge, in front of the event pins, with every data register at the x of its own pin.
# Left to the placer, 23 of u_engine0's 125 link registers went east of the keep-out,
# and their wires crossed it (-300.9 ps, runs/top-route-5.rst).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set link_rows 8
set link_halo [expr {round(1.08 * $units)}]
set link_margin [expr {round(2.0 * $units)}]

foreach engine [find_macros lre_engine u_engine*] {
  set index [string range [$engine getName] [string length u_engine] end]
  set box [$engine getBBox]

  # Span of the event pins along the engine's north edge
  set pin_x {}
  foreach iterm [$engine getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^evt_data\[(\d+)\]$} $name -> bit]} {
      lassign [$iterm getAvgXY] found x y
      dict set pin_x $bit $x
    }
  }
  if {[dict size $pin_x] != 125} {
    error "link regions: [$engine getName] has [dict size $pin_x] event data pins"
  }
  set xs [dict values $pin_x]
  set x1 [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $link_margin)}]
  set x2 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $link_margin)}]

  # First full row above the engine's halo
  set y1 [expr {[$core yMin] + $row_height * int(ceil(double([$box yMax] + $link_halo - [$core yMin]) / $row_height))}]
  set y2 [expr {$y1 + $link_rows * $row_height}]
  if {$y2 > [$core yMax]} {
    error "link regions: no room above [$engine getName]"
  }

  set region [odb::dbRegion_create $block event_link_$index]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region event_link_$index]

  # The link's registers and clock gate, each data register at its pin's x
  set prefix "gen_event_link\[$index\].u_event_link."
  set members 0
  set middle [expr {($x1 + $x2) / 2}]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] != 0} {
      continue
    }
    set x $middle
    if {[regexp {out_data\[(\d+)\]_reg$} $name -> bit]} {
      set x [dict get $pin_x $bit]
    }
    set x [expr {min(max($x, $x1), $x2 - [[$inst getMaster] getWidth])}]
    $inst setLocation $x [expr {($y1 + $y2) / 2}]
    $inst setPlacementStatus PLACED
    $group addInst $inst
    incr members
  }
  if {$members < 126} {
    error "link regions: [$engine getName] link has $members cells"
  }
  puts [format "link regions: %s, %d cells in %.2f %.2f %.2f %.2f um" [$engine getName] $members \
    [expr {double($x1) / $units}] [expr {double($y1) / $units}] [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
}
