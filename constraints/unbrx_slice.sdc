# ============================================================================
# unbrx_slice.sdc : slice constraints for every mode
# ============================================================================

# ---------------------------------------------------------------- mode
if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# ---------------------------------------------------------------- clocks
if {$mode eq "shift"} {
  set core_period 40.0
  set host_period 40.0
} else {
  set core_period 9.765625
  set host_period 20.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period $host_period [get_ports clk_host]

# 3% of each period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {ceil(30.0 * $host_period) / 1000.0}] [get_clocks clk_host]
set_clock_uncertainty -hold  0.05                           [get_clocks {clk_core clk_host}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------- mode setting
# The flow mode leaves test_mode free, so that placement and routing repair
# the functional paths and the test-mode reset bypass together. scan_en stays
# 0 there, because its tree to every scan flop need not meet the capture
# clock.
switch $mode {
  flow {
    set_case_analysis 0 [get_ports scan_en]
    # Every sign-off mode holds test_mode by case analysis, so its own
    # transitions are never timed. Here it only opens both reset paths.
    set_false_path -from [get_ports test_mode]
    # Either test_mode or pwr_iso_en holds the partition's scan-output clamps
    # in every sign-off mode, so pwr_iso_en never reaches a scan output there.
    set_false_path -from [get_ports pwr_iso_en] -to [get_ports {scan_out[21] scan_out[22] scan_out[23] scan_out[24]}]
    # Edges slower than this grew by more than a tenth at sign-off, whose
    # extraction reads more wire capacitance than the flow's.
    set_max_transition 0.75 [current_design]
  }
  func {
    set_case_analysis 0 [get_ports test_mode]  ;# functional mode, synchronizers in use
    set_case_analysis 0 [get_ports scan_en]    ;# scan muxes pass functional data
  }
  func_swoff {
    set_case_analysis 0 [get_ports test_mode]  ;# functional mode, synchronizers in use
    set_case_analysis 0 [get_ports scan_en]    ;# scan muxes pass functional data
    set_case_analysis 1 [get_ports pwr_iso_en] ;# partition outputs clamped, VDD_SW off
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]  ;# reset ports act directly in test
    set_case_analysis 1 [get_ports scan_en]    ;# scan muxes select the chains
    set_case_analysis 0 [get_ports pwr_iso_en] ;# partition chains pass their clamps
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]  ;# reset ports act directly in test
    set_case_analysis 0 [get_ports scan_en]    ;# scan muxes pass functional data
    set_case_analysis 0 [get_ports pwr_iso_en] ;# partition outputs not clamped
  }
}

# ---------------------------------------------------------------- drivers and loads
# The hand-off views are written without the driving cell, so the chip does
# not count the port buffer into every arc.
if {![info exists views_without_driver]} {
  set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival clk_host]

# ---------------------------------------------------------------- clock-domain crossings
# Crossings pass synchronizers or the Gray-coded FIFO pointers. Each is held to
# one clk_core period and has no hold check.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

# ---------------------------------------------------------------- asynchronous resets
# Both resets are asserted asynchronously and released through synchronizers.
set_max_delay 9.765625 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]

if {$mode eq "shift"} {

  # -------------------------------------------------------------- shift: every port at 50% of 40 ns
  # Chains 0 to 20 and the partition's 21 to 24 shift on clk_core, chain 25 on clk_host.
  set core_scan_in  {}
  set core_scan_out {}
  foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
  set core_inputs  [concat [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser pwr_req pwr_iso_en pwr_sw_rst_n test_mode scan_en mbist_run}] [get_ports $core_scan_in]]
  set core_outputs [concat [get_ports {s_axis_tready pwr_ack mbist_done mbist_fail*}] [get_ports $core_scan_out]]

  set_input_delay  {*}$core_outside -max 20.0 $core_inputs
  set_input_delay  {*}$core_outside -min 0.0  $core_inputs
  set_output_delay {*}$core_outside -max 20.0 $core_outputs
  set_output_delay {*}$core_outside -min 0.0  $core_outputs
  set_input_delay  {*}$host_outside -max 20.0 [get_ports {m_axis_tready scan_in[25]}]
  set_input_delay  {*}$host_outside -min 0.0  [get_ports {m_axis_tready scan_in[25]}]
  set_output_delay {*}$host_outside -max 20.0 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast scan_out[25]}]
  set_output_delay {*}$host_outside -min 0.0  [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast scan_out[25]}]

} else {

  # -------------------------------------------------------------- sample stream, west, 45%
  set_input_delay  {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser}]
  set_input_delay  {*}$core_outside -min 0.0                          [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser}]
  set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports s_axis_tready]
  set_output_delay {*}$core_outside -min 0.0                          [get_ports s_axis_tready]

  # -------------------------------------------------------------- frame stream, east, 40% of clk_host
  set_input_delay  {*}$host_outside -max [expr {0.40 * $host_period}] [get_ports m_axis_tready]
  set_input_delay  {*}$host_outside -min 0.0                          [get_ports m_axis_tready]
  set_output_delay {*}$host_outside -max [expr {0.40 * $host_period}] [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
  set_output_delay {*}$host_outside -min 0.0                          [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]

  # -------------------------------------------------------------- power handshake and test pins, east, 50%
  # pwr_iso_en is timed in func, so every clamp path to the always-on
  # registers is checked while the clamps switch.
  # Chain 25 shifts on clk_host, so its ports count from clk_host.
  set core_scan_in  {}
  set core_scan_out {}
  foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
  set control_inputs  [concat [get_ports {pwr_req pwr_iso_en pwr_sw_rst_n test_mode scan_en mbist_run}] [get_ports $core_scan_in]]
  set control_outputs [concat [get_ports {pwr_ack mbist_done mbist_fail*}] [get_ports $core_scan_out]]
  set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] $control_inputs
  set_input_delay  {*}$core_outside -min 0.0                          $control_inputs
  set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $control_outputs
  set_output_delay {*}$core_outside -min 0.0                          $control_outputs

  # pwr_iso_en crosses 4 mm of the die to the clamps of the partition's
  # ring writes and on to the ring banks, and sign-off read that path 0.59 ns
  # slower than the flow (run r13). The flow therefore times it 0.6 ns later.
  if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max [expr {0.50 * $core_period + 0.6}] [get_ports pwr_iso_en]
  }

  # The flat timing check counts these budgets from the mean clock arrival
  # over the registers of both levels, and its reference register lay 0.59 ns
  # earlier than sign-off's in run r15, where scan_out[2] missed there by
  # 0.233 ns. The flow therefore times the clk_core control outputs 0.6 ns
  # earlier.
  if {$mode eq "flow"} {
    set_output_delay {*}$core_outside -max [expr {0.50 * $core_period + 0.6}] $control_outputs
  }

  set_input_delay  {*}$host_outside -max [expr {0.50 * $host_period}] [get_ports {scan_in[25]}]
  set_input_delay  {*}$host_outside -min 0.0                          [get_ports {scan_in[25]}]
  set_output_delay {*}$host_outside -max [expr {0.50 * $host_period}] [get_ports {scan_out[25]}]
  set_output_delay {*}$host_outside -min 0.0                          [get_ports {scan_out[25]}]
}
