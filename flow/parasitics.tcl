# ============================================================================
# parasitics.tcl : extraction scaled to sign-off's corners
# ============================================================================

# Sign-off reads the kit's nominal rules with every capacitance scaled by
# 1.12 at the slow corner and by 0.88 at the fast one, and resistance left
# nominal. A long wire's delay is mostly its driver's load, so timing on
# nominal capacitance passes paths that sign-off fails.
set rc_scale      {slow 1.12 fast 0.88}
set nominal_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Rules of one corner, for the extractions inside the routed repair, which
# take one rules file for both corners. The resistance sections keep their
# columns, which hold distances rather than capacitance.
proc scaled_rules {corner} {
  set scale  [dict get $::rc_scale $corner]
  set target $::env(STAGE_DIR)/rcx_$corner.rules
  set source [open $::nominal_rules]
  set copy   [open $target w]
  set kind   ""
  while {[gets $source line] >= 0} {
    if {[regexp {^Metal [0-9]+ ([A-Z]+)} $line -> kind]} {
    } elseif {$kind ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
    }
    puts $copy $line
  }
  close $source
  close $copy
  return $target
}

# Both corners from one nominal extraction, each with its capacitance unit
# scaled, as the reports compare with sign-off.
proc read_corner_parasitics {} {
  set nominal $::env(STAGE_DIR)/nominal.spef
  extract_parasitics -ext_model_file $::nominal_rules
  write_spef $nominal
  foreach corner {slow fast} {
    set scale  [dict get $::rc_scale $corner]
    set target $::env(STAGE_DIR)/$corner.spef
    set source [open $nominal]
    set copy   [open $target w]
    set found  0
    while {!$found && [gets $source line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        set line  "*C_UNIT $scale PF"
        set found 1
      }
      puts $copy $line
    }
    fcopy $source $copy
    close $source
    close $copy
    if {!$found} {
      error "no capacitance unit line in $nominal"
    }
    read_spef -corner $corner $target
  }
  file delete $nominal
}
