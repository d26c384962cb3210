# ============================================================================
# route.tcl : detailed route
# ============================================================================
source $::env(SETTINGS)
set_thread_count $thread_count
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(STAGE_DIR)/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set layer_options [list -signal [join $signal_layers -]]
if {[info exists clock_layers]} {
  lappend layer_options -clock [join $clock_layers -]
}
set_routing_layers {*}$layer_options

# ---------------------------------------------------------------- detailed route
# The grid owns TopMetal1, so signals stay on Metal5 and below.
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1

check_antennas -report_file $::env(STAGE_DIR)/route_antenna.rpt

# ---------------------------------------------------------------- save
write_db  $::env(STAGE_DIR)/route.odb
write_def $::env(STAGE_DIR)/route.def
