# ============================================================================
# report_placed.tcl : checks and timing of a placed level
# ============================================================================
source $::env(SETTINGS)
set_thread_count $thread_count

set stage $::env(REPORT_STAGE)
set out   $::env(STAGE_DIR)
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $out/$stage.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block  [ord::get_db_block]
set faults 0

# ---------------------------------------------------------------- constraints
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

# ---------------------------------------------------------------- macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$inst getName] lies outside the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro [$inst getName] overlaps [$other getName]"
      incr faults
    }
  }
  lappend macros $inst
}
puts "macros: [llength $macros] placed"

if {$stage eq "place" && [catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
  incr faults
}

# ---------------------------------------------------------------- supplies
# Cells of a global placement are not on their rows yet, so there the grid
# is checked alone.
set grid_options [expr {$stage eq "place" ? "" : "-floorplanning"}]
set supply_nets [list $power_net $ground_net]
if {[info exists switched_net]} {
  lappend supply_nets $switched_net
}
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    puts "check_power_grid $net: $message"
    incr faults
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr faults
    }
  }
}

# ---------------------------------------------------------------- size
set cell_area  0.0
set macro_area 0.0
set cell_count 0
set buffer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match sg13g2_buf* [$master getName]]} {
      incr buffer_count
    }
  }
}
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ---------------------------------------------------------------- timing at the slow corner
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $out/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 \
  > $out/${stage}_endpoints.rpt
report_checks -path_delay max -sort_by_slack -digits 3
set wns [sta::format_time [sta::worst_slack_cmd max] 3]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]

set summary [open $out/${stage}_summary.txt w]
puts $summary [format "%-22s %s" level $::env(LEVEL)]
puts $summary [format "%-22s %s" stage $stage]
puts $summary [format "%-22s %d" cells $cell_count]
puts $summary [format "%-22s %d" buffers $buffer_count]
puts $summary [format "%-22s %.0f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.0f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %.0f" core_area_um2 $core_area]
puts $summary [format "%-22s %.1f" utilization_pct $utilization]
puts $summary [format "%-22s %.3f" setup_wns_ns $wns]
puts $summary [format "%-22s %.3f" setup_tns_ns $tns]
close $summary

if {$faults > 0} {
  puts "report_placed: $faults faults"
  exit 1
}
set done [open $out/${stage}_checks.rpt w]
puts $done "checks passed"
close $done
