# Top constraints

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
set shift [expr {$mode eq "shift"}]

# core_clk
set core_period [expr {$shift ? 10000.0 : 1204.7}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk, core_clk divided by two outside the block with rising edges aligned
set cfg_period [expr {$shift ? 10000.0 : 2409.4}]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]

# time_clk, asynchronous to both
set time_period [expr {$shift ? 10000.0 : 6400.0}]
create_clock -name time_clk -period $time_period [get_ports time_clk]

# Uncertainty
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
set test_value [expr {$shift ? 1 : 0}]
# Scan enable is static within a mode: off for functional paths, on for shifting
set_case_analysis $test_value [get_ports scan_en]
# Test mode is static within a mode; it bypasses the reset synchronizers for scan
set_case_analysis $test_value [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set time_outside [at_mean_arrival time_clk]

# ACK stream
set_input_delay {*}$core_outside -max 540 [get_ports {ack_valid ack_data[*] ack_keep[*] ack_last ack_cid[*] ack_space[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ack_valid ack_data[*] ack_keep[*] ack_last ack_cid[*] ack_space[*]}]
set_output_delay {*}$core_outside -max 540 [get_ports ack_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ack_ready]

# Sent records
set_input_delay {*}$core_outside -max 480 [get_ports {sent_valid[*] sent_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {sent_valid[*] sent_data[*]}]
set_output_delay {*}$core_outside -max 480 [get_ports {sent_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {sent_ready[*]}]

# Events
set_input_delay {*}$core_outside -max 600 [get_ports evt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports evt_ready]
set_output_delay {*}$core_outside -max 600 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {evt_valid evt_data[*]}]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max 1325 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1325 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Scan ports: chains 34 and 35 run on cfg_clk and time_clk, every other chain on
# core_clk; 45% of the period each way, no less than the ACK stream's
set chains [llength [get_ports {scan_in[*]}]]
set cfg_chain 34
set time_chain 35
set core_chain_ports {scan_en test_mode}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain ni [list $cfg_chain $time_chain]} {
    lappend core_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set core_chain_inputs [get_ports -filter "direction == input" $core_chain_ports]
set core_chain_outputs [get_ports -filter "direction == output" $core_chain_ports]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_chain_inputs
set_input_delay {*}$core_outside -min 0 $core_chain_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$cfg_outside -max [expr {0.45 * $cfg_period}] [get_ports "scan_in\[$cfg_chain\]"]
set_input_delay {*}$cfg_outside -min 0 [get_ports "scan_in\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -max [expr {0.45 * $cfg_period}] [get_ports "scan_out\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -min 0 [get_ports "scan_out\[$cfg_chain\]"]
set_input_delay {*}$time_outside -max [expr {0.45 * $time_period}] [get_ports "scan_in\[$time_chain\]"]
set_input_delay {*}$time_outside -min 0 [get_ports "scan_in\[$time_chain\]"]
set_output_delay {*}$time_outside -max [expr {0.45 * $time_period}] [get_ports "scan_out\[$time_chain\]"]
set_output_delay {*}$time_outside -min 0 [get_ports "scan_out\[$time_chain\]"]
if {!$shift} {
  # Scan data is set up only in shift mode. With scan_en held at 0 every SDFH
  # selects D (its function is SE ? SI : D), so no scan_in value reaches a
  # register, and the interface specification gives scan_out no meaning
  # outside shift; the hold checks stay
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Resets, each referred to its own domain's clock
if {$shift} {
  # In shift mode test_mode bypasses the synchronizers, so scan drives the
  # resets and they get the scan ports' budget
  set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports core_rst_n]
  set_input_delay {*}$cfg_outside -max [expr {0.45 * $cfg_period}] [get_ports cfg_rst_n]
  set_input_delay {*}$time_outside -max [expr {0.45 * $time_period}] [get_ports time_rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
  set_input_delay {*}$time_outside -min 0 [get_ports time_rst_n]
} else {
  set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
  set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
  set_input_delay {*}$time_outside 0 [get_ports time_rst_n]
  # Each reset is asserted at any time and reaches its domain through a two-stage
  # synchronizer, so only the wire to the first stage is bounded, to one core period
  # counted from the port's input delay (the mean clock arrival). With test_mode at 0
  # the pin's other load, the synchronizer's test bypass, passes nothing on; bounded
  # without -to, that bypass input ended a path of its own, far from the port, at
  # -279 ps after the tree (runs/top-route-3.rst)
  set reset_first_stages [get_pins {u_core_reset_sync.u_sync.stage1*_reg/D
    u_cfg_reset_sync.u_sync.stage1*_reg/D u_time_reset_sync.u_sync.stage1*_reg/D}]
  set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n cfg_rst_n time_rst_n}] \
    -to $reset_first_stages
  # The hold check of an asynchronous input has no meaning; the synchronizer resolves it
  set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n time_rst_n}]
}

# Time to core crossing
set time_synchronizers [get_pins {u_timebase.u_gray_sync.stage1*_reg/D u_timebase.u_reset_sync.stage1*_reg/D}]
# The Gray count and the time reset cross into core_clk through two-stage synchronizers;
# one core period bounds the skew between the bits of a Gray step well under a time_clk period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks time_clk] -to $time_synchronizers
# The hold check across the asynchronous crossing has no meaning; the synchronizer resolves it
set_false_path -hold -from [get_clocks time_clk] -to $time_synchronizers
