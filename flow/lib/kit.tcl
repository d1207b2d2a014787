# ASAP7 kit views

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# Cells that no stage may map to: the kit's weak and fractional sizes,
# clock gates outside the RTL wrapper, and DFFHQx4, which has no scan twin
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}
# Delay cells for hold repair, taken back from that list
set kit_hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# Suffix of a threshold flavor in cell names
proc kit_vt_suffix {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

# Standard cell Liberty of one corner (SS, TT or FF)
proc kit_cell_liberty {corner vts} {
  global kit_dir
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Flip-flop Liberty of the first flavor, which sets the registers
proc kit_flop_liberty {corner vts} {
  global kit_dir
  return $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vts 0]_${corner}_nldm_220123.lib
}

# Memory Liberty, typical only
proc kit_macro_liberty {masters} {
  global kit_dir
  set files {}
  foreach master $masters {
    lappend files $kit_dir/lib/NLDM/$master.lib
  }
  return $files
}

# Technology, cell and memory LEF
proc kit_lef {vts masters} {
  global kit_dir
  set files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $kit_dir/lef/asap7sc7p5t_28_[kit_vt_suffix $vt]_1x_220121a.lef
  }
  foreach master $masters {
    lappend files $kit_dir/lef/$master.lef
  }
  return $files
}

# Fill and decap cells of the first flavor, widest first
proc kit_fill_cells {vts} {
  # Fillers of every flavor in use: the detailed placer fills each flavor's gaps
  # with its own (DPL-0050 otherwise)
  set cells {}
  foreach vt $vts {
    set suffix [kit_vt_suffix $vt]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${cell}_ASAP7_75t_$suffix
    }
  }
  return $cells
}
