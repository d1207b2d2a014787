# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the hub, bands and channels, M7 straps over the whole die close enough
# that every channel holds both supplies, and an M8 and M9 mesh for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 8.64 -offset 2.0
# M8 straps every 6.4 um: with them every 25 um, the engines' current (8 x 41.15 mW)
# dropped 5.6% at the engines in sign-off (top-route-3); a trial of the grid on the
# floorplan read 3.35% at 10 um and 3.05% at 6.4 um (runs/top-route-4.rst). M8 and M9
# carry no signals, so the straps take no routing tracks
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# Wider via pitches than the defaults keep the kit's via spacing rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines: their M6 supply straps meet the M7 straps
define_pdn_grid -name engine -macro -cells lre_engine -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
