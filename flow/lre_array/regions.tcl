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

  # The link's registers and clock gate, each data register at its pin's x. The
  # flat netlist names a register after the net it drives, so the pair stage's grant
  # (the link's out_ready) carries the link's name, and the link's full flag, which
  # the pair stage reads, belongs beside the pair stage too; both stay out
  set prefix "gen_event_link\[$index\].u_event_link."
  set members 0
  set middle [expr {($x1 + $x2) / 2}]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] != 0 || [regexp {\.(out_ready|full)_reg$} $name]} {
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
  if {$members < 125} {
    error "link regions: [$engine getName] link has $members cells"
  }
  puts [format "link regions: %s, %d cells in %.2f %.2f %.2f %.2f um" [$engine getName] $members \
    [expr {double($x1) / $units}] [expr {double($y1) / $units}] [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
}

# Merge tree, where the RTL has one: each pair stage in the channel crossing nearest
# its two engines' links, the last stage in the hub between the north crossings, so
# that the hub takes four 128-bit buses instead of eight 125-bit ones
set final_cells [lmap inst [$block getInsts] {
  if {[string first "u_merge.u_final." [string map {\\ {}} [$inst getName]]] != 0} continue
  set inst
}]
if {[llength $final_cells]} {
  # Channel centres between the engine columns and rows
  set column_edges {}
  set row_edges {}
  foreach engine [find_macros lre_engine u_engine*] {
    set box [$engine getBBox]
    dict set column_edges [$box xMin] [$box xMax]
    dict set row_edges [$box yMin] [$box yMax]
  }
  proc channel_centres {edges} {
    set starts [lsort -integer [dict keys $edges]]
    set centres {}
    foreach low [lrange $starts 0 end-1] high [lrange $starts 1 end] {
      lappend centres [expr {([dict get $edges $low] + $high) / 2}]
    }
    return $centres
  }
  proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
      if {abs($value - $target) < abs($best - $target)} {
        set best $value
      }
    }
    return $best
  }
  set channel_x [channel_centres $column_edges]
  set channel_y [channel_centres $row_edges]
  set channel_height [expr {[lindex [lsort -integer [dict keys $row_edges]] 1] - \
    [dict get $row_edges [lindex [lsort -integer [dict keys $row_edges]] 0]]}]
  set channel_width [expr {[lindex [lsort -integer [dict keys $column_edges]] 1] - \
    [dict get $column_edges [lindex [lsort -integer [dict keys $column_edges]] 0]]}]

  # Each pair stage's engines, by the link registers that feed it
  set pair_cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_merge\.gen_pair\[(\d+)\]\.u_pair\.} [string map {\\ {}} [$inst getName]] -> pair]} {
      dict lappend pair_cells $pair $inst
    }
  }
  set pair_links {}
  foreach engine [find_macros lre_engine u_engine*] {
    set index [string range [$engine getName] [string length u_engine] end]
    set register [$block findInst "gen_event_link\\\[$index\\\].u_event_link.out_data\\\[0\\\]_reg"]
    if {$register eq "NULL"} {
      error "link regions: no first data register in link $index"
    }
    set frontier [list [[$register findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 6 && $found eq "" && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[regexp {^u_merge\.gen_pair\[(\d+)\]\.u_pair\.} [string map {\\ {}} [$load getName]] -> pair]
              && [[$load getMaster] isSequential]} {
            set found $pair
            break
          }
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
        if {$found ne ""} break
      }
      set frontier $next
    }
    if {$found eq ""} {
      error "link regions: link $index reaches no pair stage"
    }
    dict lappend pair_links $found $index
  }

  # The grant to each link and the link's full flag go with the pair stage that
  # reads them, and the last stage's grant to each pair (named after the pair's
  # out_ready) and its output registers (named after merged_valid and merged_data)
  # with the last stage
  dict for {pair links} $pair_links {
    foreach index $links {
      foreach role {out_ready full} {
        set inst [$block findInst "gen_event_link\\\[$index\\\].u_event_link.${role}_reg"]
        if {$inst eq "NULL"} {
          error "link regions: no ${role}_reg in link $index"
        }
        dict lappend pair_cells $pair $inst
      }
    }
  }
  set final_grants 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_merge\.gen_pair\[\d+\]\.u_pair\.out_ready_reg$} $name]} {
      lappend final_cells $inst
      incr final_grants
    } elseif {[regexp {^merged_(valid|data\[\d+\])_reg$} $name]} {
      lappend final_cells $inst
    }
  }
  if {$final_grants != [dict size $pair_cells]} {
    error "link regions: $final_grants grants of the last stage for [dict size $pair_cells] pair stages"
  }
  foreach pair [dict keys $pair_cells] {
    dict set pair_cells $pair [lmap inst [dict get $pair_cells $pair] {
      if {[regexp {\.u_pair\.out_ready_reg$} [string map {\\ {}} [$inst getName]]]} continue
      set inst
    }]
  }

  # Each pair stage in the row of its links that holds fewer links, the lower row on a
  # tie, in the rows above that link, from the link to the column channel nearest the
  # other link, or to the other link where both share the row, and never into the
  # keep-out. Strips of 30 um at the crossings packed 250 input and 128 output wires into
  # 12 by 8.6 um, and the global router overflowed by 5,152 there (top-grt-18); in the
  # channel below the hub, beside three links, the two north pairs raised its overflow
  # from 7,919 to 20,095 (top-grt-19).
  # A link west of the keep-out and level with it is no home: the strip between them is
  # closed, so the pair's output reaches the last stage only over the engine below, and
  # repair's buffers on its straight line stood over the keep-out and were shed in one
  # row under its south edge; 126 of them, with 23 on the other link's bus up to the
  # pair, sat in that row, and the route piled up where the strip meets the channel
  # (top-route-8). The pair stands by its other link instead
  set row_links {}
  foreach engine [find_macros lre_engine u_engine*] {
    set index [string range [$engine getName] [string length u_engine] end]
    dict incr row_links [[lindex [[$block findRegion event_link_$index] getBoundaries] 0] yMin]
  }
  set keepouts [lmap obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne "M1"} continue
    $obstruction getBBox
  }]
  set output_x {}
  dict for {pair links} $pair_links {
    set boxes [lmap index $links {lindex [[$block findRegion event_link_$index] getBoundaries] 0}]
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
    lassign $boxes lower upper
    set home $lower
    set other $upper
    if {[dict get $row_links [$upper yMin]] < [dict get $row_links [$lower yMin]]} {
      set home $upper
      set other $lower
    }
    foreach keepout $keepouts {
      if {[$home xMax] <= [$keepout xMin] && [$home yMax] > [$keepout yMin] && [$home yMin] < [$keepout yMax]} {
        lassign [list $other $home] home other
        puts "link regions: pair stage $pair leaves the row west of the keep-out"
      }
    }
    set y1 [$home yMax]
    set rows_above [lsort -integer [lmap y [dict keys $row_edges] {expr {$y > [$home yMin] ? $y : [continue]}}]]
    if {[llength $rows_above]} {
      set top [expr {[lindex $rows_above 0] - $link_halo}]
    } else {
      set top [$core yMax]
    }
    set y2 [expr {[$core yMin] + $row_height * int(floor(double($top - [$core yMin]) / $row_height))}]
    if {[$other yMin] == [$home yMin]} {
      set x1 [expr {min([$home xMin], [$other xMin])}]
      set x2 [expr {max([$home xMax], [$other xMax])}]
    } else {
      set other_x [expr {([$other xMin] + [$other xMax]) / 2}]
      set home_x [expr {([$home xMin] + [$home xMax]) / 2}]
      set cx [nearest $channel_x [expr {($other_x + $home_x) / 2}]]
      set x1 [expr {min([$home xMin], $cx - $channel_width / 2)}]
      set x2 [expr {max([$home xMax], $cx + $channel_width / 2)}]
    }
    foreach keepout $keepouts {
      if {[$keepout yMin] >= $y2 || [$keepout yMax] <= $y1 || [$keepout xMin] >= $x2 || [$keepout xMax] <= $x1} {
        continue
      }
      if {[$keepout xMin] >= [$home xMax]} {
        set x2 [expr {[$keepout xMin] - $link_halo}]
      } else {
        set x1 [expr {[$keepout xMax] + $link_halo}]
      }
    }
    set region [odb::dbRegion_create $block event_pair_$pair]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region event_pair_$pair]

    # Put each output bit midway between the link registers of that bit
    foreach inst [dict get $pair_cells $pair] {
      set x [expr {($x1 + $x2) / 2}]
      if {[regexp {\.out_data\[(\d+)\]_reg$} [string map {\\ {}} [$inst getName]] -> bit] && $bit < 125} {
        set x 0
        foreach index $links {
          set source [$block findInst "gen_event_link\\\[$index\\\].u_event_link.out_data\\\[$bit\\\]_reg"]
          set x [expr {$x + [lindex [$source getLocation] 0] / [llength $links]}]
        }
      }
      set x [expr {min(max($x, $x1), $x2 - [[$inst getMaster] getWidth])}]
      $inst setLocation $x [expr {($y1 + $y2) / 2}]
      $inst setPlacementStatus PLACED
      $group addInst $inst
      if {[info exists bit]} {
        dict lappend output_x $bit $x
        unset bit
      }
    }
    puts [format "link regions: pair stage %s (engines %s), %d cells in %.2f %.2f %.2f %.2f um" $pair [join $links ,] \
      [llength [dict get $pair_cells $pair]] [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
      [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
  }

  # Last stage: along the hub's south edge, from the middle of the middle column to
  # its east end, each bit at the mean of its pair stages' bits. At the pins the
  # south-west pair was 520 um away, and its valid and the last stage's grant each
  # cross that wire into a round robin in one cycle; in the 11.7 um channel between the
  # east crossings its 640 wires overflowed the global router by 12,865 in one tile
  # (top-grt-17); in 60 um at the hub's middle its registers piled up at one point
  # (top-grt-18)
  set middle_x [expr {([lindex $channel_x 0] + [lindex $channel_x end]) / 2}]
  set hub_y [expr {[lindex $channel_y end] + $channel_height / 2 + $link_halo}]
  set half_width [expr {round(60.0 * $units)}]
  set x1 [expr {$middle_x - $half_width}]
  set x2 [expr {[dict get $column_edges [lindex [lsort -integer [dict keys $column_edges]] 1]] - $link_halo}]
  set y1 [expr {[$core yMin] + $row_height * int(ceil(double($hub_y - [$core yMin]) / $row_height))}]
  set y2 [expr {$y1 + 44 * $row_height}]
  set region [odb::dbRegion_create $block event_final]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region event_final]

  # Put each bit's output and spare registers at the mean of the pair stages' bit
  foreach inst $final_cells {
    set x [expr {($x1 + $x2) / 2}]
    if {[regexp {(?:merged_data|\.entry)\[(\d+)\]_reg$} [string map {\\ {}} [$inst getName]] -> bit]
        && [dict exists $output_x $bit]} {
      set sources [dict get $output_x $bit]
      set x [expr {[tcl::mathop::+ {*}$sources] / [llength $sources]}]
    }
    set x [expr {min(max($x, $x1), $x2 - [[$inst getMaster] getWidth])}]
    $inst setLocation $x [expr {($y1 + $y2) / 2}]
    $inst setPlacementStatus PLACED
    $group addInst $inst
  }
  puts [format "link regions: last stage, %d cells in %.2f %.2f %.2f %.2f um" [llength $final_cells] \
    [expr {double($x1) / $units}] [expr {double($y1) / $units}] [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
}

# Move the combinational cells in front of the pair and last stages' registers to the
# mean of the registers they feed. Global placement put the multiplexers beside the
# registers' first places, which these regions then moved by up to 200 um.
set cone_members {}
foreach region [$block getRegions] {
  if {![string match event_pair_* [$region getName]] && [$region getName] ne "event_final"} {
    continue
  }
  foreach group [$region getGroups] {
    foreach register [$group getInsts] {
      set frontier [lmap iterm [$register getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
      }]
      lassign [$register getLocation] x y
      for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
          foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isSequential] || [$master isBlock] || [$driver getGroup] ne "NULL"
                || [$driver isFixed] || [$master getType] ne "CORE"} {
              continue
            }
            dict lappend cone_members [$driver getName] [list $x $y]
            foreach input [$driver getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
              }
            }
          }
        }
        set frontier $next
      }
    }
  }
}
dict for {name points} $cone_members {
  set inst [$block findInst $name]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}
puts "link regions: [dict size $cone_members] cells moved to the stage registers they feed"
