# ============================================================================
# flat_timing.tcl : slack of one mode and corner across both levels
# ============================================================================
source [file join [file dirname [info script]] flat_load.tcl]

set mode   $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
set block  $::env(FLAT_INSTANCE)
set name   ${corner}_$mode

# ---------------------------------------------------------------- worst path of every endpoint
# Checks at set and clear pins count as recovery and removal.
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}

proc endpoint_slacks {side args} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $end] || $slack < [lindex [dict get $found $end] 0]} {
      dict set found $end [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  return $found
}

# {worst slack, failing endpoints, start, end}, or none where nothing is checked
proc summarize {slacks} {
  if {![dict size $slacks]} {
    return {none 0 - -}
  }
  set failing 0
  set worst {}
  dict for {end entry} $slacks {
    lassign $entry slack start
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }
  lassign $worst slack start end
  list [format %.3f $slack] $failing $start $end
}

set boundary_pins [get_pins $block/*]
set failures [open $out/$name.failing w]
set report   [open $out/$name.rpt w]
set row [list $mode $corner]

foreach {side data_check async_check} {max setup recovery min hold removal} {
  set data  [dict create]
  set async [dict create]
  dict for {end entry} [endpoint_slacks $side] {
    if {[dict exists $async_pins $end]} {
      dict set async $end $entry
    } else {
      dict set data $end $entry
    }
  }
  set boundary [dict filter [endpoint_slacks $side -through $boundary_pins] script {end entry} {
    expr {![dict exists $async_pins $end]}
  }]

  foreach {check slacks} [list $data_check $data $async_check $async boundary_$data_check $boundary] {
    lassign [summarize $slacks] worst failing start end
    lappend row $worst $failing $start $end
    dict for {pin entry} $slacks {
      if {[lindex $entry 0] < 0} {
        puts $failures [format "%-18s %9.3f  %s  from %s" $check [lindex $entry 0] $pin [lindex $entry 1]]
      }
    }
    if {$worst ne "none"} {
      set endpoint [get_pins -quiet $end]
      if {$endpoint eq ""} {
        set endpoint [get_ports $end]
      }
      set through [expr {[string match boundary_* $check] ? [list -through $boundary_pins] : {}}]
      puts $report "==== $check, $mode, $corner"
      with_output_to_variable text { report_checks -path_delay $side {*}$through -to $endpoint \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 }
      puts $report $text
    }
  }
}
close $failures
close $report

# ---------------------------------------------------------------- row
# The row is written last, so a session that stops early leaves none.
set rows [open $out/$name.row w]
puts $rows [join $row \t]
close $rows
puts "flat timing $mode $corner: [join $row { }]"
