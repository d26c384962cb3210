# ============================================================================
# stage_report.tcl : timing and size summary of a stage
# ============================================================================

# Writes STAGE_summary.txt and the endpoint reports of both corners.
proc report_stage {stage} {
  set out   $::env(STAGE_DIR)
  set block [ord::get_db_block]

  # ---------------------------------------------------------------- size
  set core [$block getCoreArea]
  set cell_area  0.0
  set macro_area 0.0
  set cell_count 0
  set buffer_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        incr buffer_count
      }
    }
  }
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]

  set summary [open $out/${stage}_summary.txt w]
  puts $summary [format "%-22s %s" level $::env(LEVEL)]
  puts $summary [format "%-22s %s" stage $stage]
  puts $summary [format "%-22s %d" cells $cell_count]
  puts $summary [format "%-22s %d" buffers $buffer_count]
  puts $summary [format "%-22s %.0f" cell_area_um2 $cell_area]
  puts $summary [format "%-22s %.0f" macro_area_um2 $macro_area]
  puts $summary [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  # ---------------------------------------------------------------- timing by corner
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set wns [sta::format_time [sta::worst_slack_scene $scene $side] 3]
      set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 3]
      puts $summary [format "%-22s %.3f" ${check}_wns_${corner}_ns $wns]
      puts $summary [format "%-22s %.3f" ${check}_tns_${corner}_ns $tns]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack -format end \
      -digits 3 > $out/${stage}_setup_${corner}.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -format end \
      -digits 3 > $out/${stage}_hold_${corner}.rpt
  }
  close $summary

  report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/${stage}_timing.rpt
  report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out/${stage}_timing.rpt
  # A block's registers count with the tree inside it, as its views give it.
  report_clock_skew -include_internal_latency -digits 3 > $out/${stage}_skew.rpt

  # ---------------------------------------------------------------- clock arrival by group
  # Late arrival at the slow corner and early arrival at the fast one, at
  # register clock pins, SRAM clock pins and the clock pins of blocks.
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match RM_* [$master getName]]} {
      set group macros
    } elseif {[$master isBlock]} {
      set group "block pins"
    } else {
      set group registers
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set mterm [[$iterm getMTerm] getName]
      if {[$master isBlock] ? $mterm ni {A_CLK clk_core} : [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      foreach clock [get_property $pin clocks] {
        dict lappend groups [list [get_name $clock] $group] \
          [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      }
    }
  }
  set report [open $out/${stage}_clock.rpt w]
  puts $report [format "%-10s %-10s %6s  %8s %8s %8s  %8s %8s" clock group pins slow_min slow_max spread fast_min fast_max]
  foreach key [lsort [dict keys $groups]] {
    set late  [lsort -real -index 0 [dict get $groups $key]]
    set early [lsort -real -index 1 [dict get $groups $key]]
    set low   [lindex $late 0 0]
    set high  [lindex $late end 0]
    puts $report [format "%-10s %-10s %6d  %8.3f %8.3f %8.3f  %8.3f %8.3f" {*}$key [llength $late] \
      $low $high [expr {$high - $low}] [lindex $early 0 1] [lindex $early end 1]]
  }
  close $report
}
