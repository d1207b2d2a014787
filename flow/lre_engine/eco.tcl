# Engine kit update ECO: views

# Time every flavor that the database holds, so that a banned cell is timed too
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix]} {
    set vt [dict get {SL SLVT L LVT R RVT} $suffix]
    if {$vt ni $vts} {
      lappend vts $vt
    }
  }
}

# Kit cells and memories at SS and FF; the database holds their abstracts
read_views 0
