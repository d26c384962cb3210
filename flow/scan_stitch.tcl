# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# ---------------------------------------------------------------- flops by clock
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

set clock_of [dict create]
foreach group $scan_groups {
  lassign $group clock first count
  foreach register [all_registers -cells -clock [get_clocks $clock]] {
    dict set clock_of [string map {\\ ""} [get_full_name $register]] $clock
  }
}

# ---------------------------------------------------------------- fixed successors
# A flop whose output feeds only the data pin of another flop of its clock
# (a synchronizer's first stage, for one) is followed by that flop, so no
# chain ends on it and it feeds nothing else.
set successor [dict create]
set has_predecessor [dict create]

foreach inst $scan_flops {
  set name [plain_name $inst]
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL" || ![dict exists $clock_of $name]} {
    continue
  }
  set sinks {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1 || [llength [$q_net getBTerms]] != 0} {
    continue
  }
  set sink [lindex $sinks 0]
  set next [$sink getInst]
  set next_name [plain_name $next]
  if {[[$sink getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$next getMaster] getName]]
      && [dict exists $clock_of $next_name] && [dict get $clock_of $next_name] eq [dict get $clock_of $name]
      && ![dict exists $has_predecessor $next_name]} {
    dict set successor $name $next
    dict set has_predecessor $next_name 1
  }
}

# ---------------------------------------------------------------- chains
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
set scan_en_net [[$block findBTerm scan_en] getNet]

foreach group $scan_groups {
  lassign $group clock first count

  # units: a flop with its fixed successors, placed at the first flop
  # Flops that only follow each other in a ring start where the list
  # meets them first.
  set units {}
  set visited [dict create]
  foreach pass {starts rings} {
    foreach inst $scan_flops {
      set name [plain_name $inst]
      if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock || [dict exists $visited $name]} {
        continue
      }
      if {$pass eq "starts" && [dict exists $has_predecessor $name]} {
        continue
      }
      set members [list $inst]
      dict set visited $name 1
      set current $name
      while {[dict exists $successor $current]} {
        set next [dict get $successor $current]
        set current [plain_name $next]
        if {[dict exists $visited $current]} {
          break
        }
        lappend members $next
        dict set visited $current 1
      }
      lassign [$inst getLocation] x y
      lappend units [list $x $y $members]
    }
  }

  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  # Chains over the limit are still stitched, so that the layout stays
  # testable, and the placed-design check fails on them.
  if {$total > $count * $scan_chain_limit} {
    puts "scan_stitch: $total flops on $clock exceed $count chains of $scan_chain_limit"
  }

  # Each chain takes a band of the core in x and runs through it in a
  # serpentine of rows, so its wires stay short. Folded chains take a band
  # in y instead, run out along its lower half and back along its upper
  # half, so both ends lie at the east edge, where the scan ports are.
  set folded [expr {[info exists scan_folded] && $scan_folded}]
  set units [lsort -integer -index [expr {$folded ? 1 : 0}] $units]
  set per_chain [expr {int(ceil(double($total) / $count))}]
  set band_height 40000
  set chains {}
  set chain {}
  set length 0
  foreach unit $units {
    lappend chain $unit
    incr length [llength [lindex $unit 2]]
    if {$length >= $per_chain && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
      set length 0
    }
  }
  lappend chains $chain

  set index $first
  foreach chain $chains {
    set keyed {}
    if {$folded} {
      set half [expr {[llength $chain] / 2}]
      set position 0
      foreach unit $chain {
        lassign $unit x y members
        set band [expr {$position < $half ? 0 : 1}]
        lappend keyed [list $band [expr {$band == 0 ? -$x : $x}] $members]
        incr position
      }
    } else {
      foreach unit $chain {
        lassign $unit x y members
        set band [expr {$y / $band_height}]
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $key $members]
      }
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set flops {}
    foreach unit $keyed {
      lappend flops {*}[lindex $unit 2]
    }

    # stitch scan_in, flop to flop, scan_out
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $in_term connect $net
    }
    foreach inst $flops {
      [$inst findITerm SCD] connect $net
      [$inst findITerm SCE] connect $scan_en_net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $q connect $net
      }
    }

    # The RTL holds the scan outputs low, so the tie is taken off first.
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }
    $out_term connect $net

    puts $report "chain $index clock $clock flops [llength $flops]"
    foreach inst $flops {
      puts $report "  [$inst getName]"
    }
    puts "scan_stitch: chain $index on $clock, [llength $flops] flops"
    incr index
  }
}
close $report
