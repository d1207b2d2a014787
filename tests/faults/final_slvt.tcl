# SLVT-heavy engine for the final check

# Move two cells in every five onto their SLVT twins, 40% against the limit of 35%
source flow/lib/kit.tcl
set source build/lre_engine/6_final.odb
if {[info exists ::env(FINAL_DB)]} {
  set source $::env(FINAL_DB)
}
read_db $source
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set block [ord::get_db_block]
set cells 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set twin [[ord::get_db] findMaster [regsub {_(R|L)$} [$master getName] _SL]]
  if {$cells % 5 < 2 && $twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "final_slvt: $swapped of $cells cells moved to SLVT"
file mkdir build/checks_work
write_db build/checks_work/final_slvt.odb
