# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================
source $::env(SETTINGS)
set_thread_count $thread_count
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl

read_db $::env(STAGE_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set layer_options [list -signal [join $signal_layers -]]
if {[info exists clock_layers]} {
  lappend layer_options -clock [join $clock_layers -]
}
set_routing_layers {*}$layer_options
set_dont_use $dont_use

# ---------------------------------------------------------------- routed repair
# Detailed routing moved slack by up to 0.4 ns against the global routes.
# The clock tree is evened out first. The repair then works on extracted
# parasitics, reroutes only the nets it touched, and keeps a round only
# where it gains. Its first pass reads the slow corner's capacitance, for
# setup, and its second the fast corner's, for hold.
source $::env(FLOW_DIR)/parasitics.tcl
set extract_options      [list -ext_model_file [scaled_rules slow]]
set hold_extract_options [list -ext_model_file [scaled_rules fast]]
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
extract_parasitics {*}$extract_options -for_timing

# ---------------------------------------------------------------- register clocks
# The partition counts with the latency of its view behind its clock pin.
source $::env(FLOW_DIR)/clock_balance.tcl
set latencies {}
set channel [open $::env(BLOCK_LATENCY)]
foreach entry [split [string trim [read $channel]] "\n"] {
  lassign $entry master_name pin_name clock_name latency
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend latencies [$inst getName]/$pin_name $latency
    }
  }
}
close $channel
balance_routed_clock clk_core $clock_balance_window $clock_balance_rounds $latencies $extract_options $route_options

# ---------------------------------------------------------------- timing
source $::env(ROUTED_REPAIR_HOOK)

check_antennas -report_file $::env(STAGE_DIR)/eco_antenna.rpt
read_corner_parasitics
report_stage eco

# ---------------------------------------------------------------- save
write_db  $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
