# ============================================================================
# groute.tcl : global route, repair and antenna diodes
# ============================================================================
source $::env(SETTINGS)
set_thread_count $thread_count
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl

read_db $::env(STAGE_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use

# ---------------------------------------------------------------- global route
# Metal2 is kept sparse, because crowding it slows detailed routing most.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(STAGE_DIR)/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage groute_first

# ---------------------------------------------------------------- repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------- antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $::env(STAGE_DIR)/groute_antenna.rpt

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
report_stage groute

# ---------------------------------------------------------------- save
write_db  $::env(STAGE_DIR)/groute.odb
write_def $::env(STAGE_DIR)/groute.def
write_verilog $::env(STAGE_DIR)/groute.v
