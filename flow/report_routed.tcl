# ============================================================================
# report_routed.tcl : extracted timing and checks of the final layout
# ============================================================================
source $::env(SETTINGS)
set_thread_count $thread_count
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl

set out $::env(STAGE_DIR)
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set faults 0

# ---------------------------------------------------------------- layout checks
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
  incr faults
}
set antennas [check_antennas -report_file $out/final_antenna.rpt]
set wiring [check_wiring]
detailed_route -check_only -output_drc $out/final_drc.rpt
set markers [drt::detailed_route_num_drvs]
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_power_grid $net: $message"
    incr faults
  }
}

# ---------------------------------------------------------------- extracted timing
source $::env(FLOW_DIR)/parasitics.tcl
read_corner_parasitics
report_stage final

set summary [open $out/final_summary.txt a]
puts $summary [format "%-22s %d" antenna_violations $antennas]
puts $summary [format "%-22s %d" wiring_faults $wiring]
puts $summary [format "%-22s %d" router_violations $markers]
close $summary

if {$faults > 0 || $antennas > 0 || $markers > 0} {
  puts "report_routed: $faults faults, $antennas antenna violations, $markers router violations"
  exit 1
}
set done [open $out/final_checks.rpt w]
puts $done "checks passed"
close $done
