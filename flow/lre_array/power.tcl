# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the hub, bands and channels, M7 straps over the channels and bands close
# enough that every channel holds both supplies, and an M8 and M9 mesh for the bumps.
# The M2 to M7 stacks and the M6 to M7 vias keep the deck's V6 spacing by their cut
# pitch; pdngen's default places V6 cuts 34 nm apart
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 8.64 -offset 2.0
# M8 and M9 straps of 1.6 um, a pair every 6.4 um on each: the drop along M9 between
# bumps 50 um apart was the largest share left once the engines' straps were centred
# (runs/top-grid-1.rst), and a bump's pad spans two or three straps of its rail. The
# kit allows M9 2.0 um at most: 6.4 um straps every 25 um broke M9.W.5 (top-route-8).
# M8 and M9 carry no signals, so the straps take no tracks
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines: M7 pairs laid out from each engine's vertical centre line, a VDD strap
# just west of it and a VSS strap just east, then every 8.64 um. Sign-off's drop
# analysis draws an engine's current from the middle of each of its M6 straps, and
# with the die-wide M7 pitch that point lay up to 4.3 um along M6 from the nearest
# via: 3.05% against 1.81% with the straps centred (runs/top-grid-1.rst). The kit
# allows M7 0.64 um at most, so the straps are 0.544 um, as over the channels, every
# 5.76 um, which keeps the copper of 0.8 um straps every 8.64 um: those broke M7.W.2
# (top-route-8)
define_pdn_grid -name engine -macro -cells lre_engine -voltage_domains CORE -grid_over_boundary
set engine_master [[ord::get_db] findMaster lre_engine]
set engine_half_width [expr {[$engine_master getWidth] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set engine_strap_width 0.544
set engine_strap_spacing 0.2
set engine_strap_pitch 5.76
set engine_strap_offset [expr {fmod($engine_half_width - $engine_strap_width - $engine_strap_spacing / 2, \
  $engine_strap_pitch)}]
add_pdn_stripe -grid engine -layer M7 -width $engine_strap_width -spacing $engine_strap_spacing \
  -pitch $engine_strap_pitch -offset $engine_strap_offset
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid engine -layers {M7 M8}

pdngen
