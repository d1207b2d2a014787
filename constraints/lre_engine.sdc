# Engine constraints

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# core_clk
set core_period [expr {$mode eq "shift" ? 10000.0 : 1204.7}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
set test_value [expr {$mode eq "shift" ? 1 : 0}]
# Scan enable is static within a mode: off for functional paths, on for shifting
set_case_analysis $test_value [get_ports scan_en]
# Test mode is static within a mode and selects the scan view of the design
set_case_analysis $test_value [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Memories with a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Port drivers and loads
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Every engine port is registered on both sides; the top's share of a path
# across the boundary is 50% of the period, as the specification derives it
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget [expr {0.50 * $core_period}]
# The flow's repair may time input hold against an earlier arrival, as a margin for
# the clock's shift between the global routes and extraction; sign-off never does
set input_min [expr {[info exists ::input_hold_margin] ? -$::input_hold_margin : 0}]

# Range port
set range_inputs [get_ports {range_valid range_data[*]}]
set range_outputs [get_ports {range_credit range_dropped}]
set_input_delay {*}$outside -max $port_budget $range_inputs
set_input_delay {*}$outside -min $input_min $range_inputs
set_output_delay {*}$outside -max $port_budget $range_outputs
set_output_delay {*}$outside -min 0 $range_outputs

# Sent port
set sent_inputs [get_ports {sent_valid sent_data[*]}]
set sent_outputs [get_ports {sent_ready sent_held sent_dropped}]
set_input_delay {*}$outside -max $port_budget $sent_inputs
set_input_delay {*}$outside -min $input_min $sent_inputs
set_output_delay {*}$outside -max $port_budget $sent_outputs
set_output_delay {*}$outside -min 0 $sent_outputs

# Event port
set_input_delay {*}$outside -max $port_budget [get_ports evt_ready]
set_input_delay {*}$outside -min $input_min [get_ports evt_ready]
set_output_delay {*}$outside -max $port_budget [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_data[*]}]

# Configuration and timebase
set static_inputs [get_ports {cfg_* now[*]}]
set_input_delay {*}$outside -max $port_budget $static_inputs
set_input_delay {*}$outside -min $input_min $static_inputs

# Reset and scan
set test_inputs [get_ports {core_rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $test_inputs
set_input_delay {*}$outside -min $input_min $test_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
