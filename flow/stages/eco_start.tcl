# Kit update ECO start stage: the frozen layout extracted and timed at the new RC

source flow/lib/kit.tcl
source flow/lib/session.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

# Read the frozen database with the level's views
read_db $frozen_dir/6_final.odb
source flow/$design/eco.tcl
set ::clock_tree_built 1
prepare_timing

# Record every frozen cell's master and place, against which the final stage
# writes the ECO's change log
set channel [open $build_dir/reports/eco_start_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel

# Extract with the kit update's rules. Nothing is written back to the database,
# since extraction drops the router's patches from its wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/reports/eco_start.spef
read_spef $build_dir/reports/eco_start.spef

# Timing, slew and capacitance before the ECO
report_stage eco_start
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_start_design_rules.txt
set lines [list \
  "max_slew_violations [sta::max_slew_violation_count]" \
  "max_capacitance_violations [sta::max_capacitance_violation_count]"]
set channel [open $build_dir/reports/eco_start.txt a]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
