# ============================================================================
# unbrx_cancel.sdc : partition constraints for every mode
# ============================================================================

# ---------------------------------------------------------------- mode
if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# ---------------------------------------------------------------- clock
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 9.765625
}

create_clock -name clk_core -period $core_period [get_ports clk_core]

# 3% of the period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -hold  0.05                           [get_clocks clk_core]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------- mode setting
# The flow mode leaves scan_en and test_mode free, so that placement repairs
# shift and capture paths as well; sign-off modes fix them below.
switch $mode {
  func {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ---------------------------------------------------------------- drivers and loads
# The views for the top level are written without the driving cell, so the
# top does not count the port buffer into every arc.
if {![info exists views_without_driver]} {
  set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_core]

# ---------------------------------------------------------------- ports
# Every input comes from an always-on register and every output goes through
# a clamp to one, across up to 3 mm of channel. Half the period is left
# outside the partition on each side.
set partition_inputs  [all_inputs -no_clocks]
set partition_outputs [all_outputs]

if {$mode eq "shift"} {
  set budget 20.0
} else {
  set budget [expr {0.50 * $core_period}]
}

set_input_delay  {*}$outside -max $budget $partition_inputs
set_input_delay  {*}$outside -min 0.0     $partition_inputs
set_output_delay {*}$outside -max $budget $partition_outputs
set_output_delay {*}$outside -min 0.0     $partition_outputs
