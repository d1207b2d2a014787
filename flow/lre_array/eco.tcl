# Top kit update ECO: views

# Time every flavor that the database holds, so that a banned cell is timed too
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix]} {
    set vt [dict get {SL SLVT L LVT R RVT} $suffix]
    if {$vt ni $vts} {
      lappend vts $vt
    }
  }
}

# Kit cells at SS and FF
read_views 0

# Engines by their ECO level's models. The database keeps the frozen engine's
# abstract, which the ECO level must not have changed: its size and pins are
# compared with the new abstract first
foreach {block_name views_dir} $block_view_dirs {
  set master [[ord::get_db] findMaster $block_name]
  set channel [open $views_dir/$block_name.lef]
  set abstract [read $channel]
  close $channel
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $abstract -> width height
  set pins [lsort [lmap pin [regexp -all -inline -line {^\s*PIN\s+\S+} $abstract] {lindex $pin 1}]]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set held [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  if {round($width * $units) != [$master getWidth] || round($height * $units) != [$master getHeight] || $pins ne $held} {
    error "eco: $views_dir/$block_name.lef differs from the $block_name abstract of the frozen database in size or pins"
  }
  puts "eco: $block_name abstract of $views_dir matches the database, [llength $pins] pins"
  foreach corner {ss ff} {
    read_liberty -corner $corner $views_dir/${block_name}_[dict get $corner_roles $corner].lib
  }
}
