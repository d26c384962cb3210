# ============================================================================
# clock_balance.tcl : register clock arrivals evened out on routed wires
# ============================================================================

# The tree builder balances clk_core on placement estimates, where its
# registers spread about 0.13 ns. The routes round the partition and the
# SRAM strips then spread the leaves to about 0.35 ns. Its own repair judges
# skew over every clock pin, and the SRAMs and the partition's pin are
# clocked early on purpose, so it cannot see the registers' spread. Here
# each leaf buffer is judged by the late arrival at its registers, and the
# partition by its pin plus the latency of its view.

# ---------------------------------------------------------------- leaves
# Returns a dict from leaf buffer to the clock pins of its registers and the
# latency behind them, which is 0 but for a partition's pin.
proc clock_leaves {clock_name latencies} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      if {[lsearch -exact [get_name [get_property $pin clocks]] $clock_name] < 0} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      dict lappend leaves [[$driver getInst] getName] $pin
    }
  }
  dict for {name pins} $leaves {
    dict set leaves $name [list $pins 0.0]
  }
  foreach {pin_name latency} $latencies {
    set driver [[[[ord::get_db_block] findITerm $pin_name] getNet] getFirstOutput]
    dict set leaves [[$driver getInst] getName] [list [list [get_pins $pin_name]] $latency]
  }
  return $leaves
}

proc leaf_arrival {leaf} {
  lassign $leaf pins latency
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return [expr {$latest + $latency}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# ---------------------------------------------------------------- spread
proc leaf_slew {leaf} {
  set largest 0.0
  foreach pin [lindex $leaf 0] {
    set largest [expr {max($largest, [get_property $pin slew_max_rise])}]
  }
  return $largest
}

proc group_arrival {leaves names} {
  set latest 0.0
  foreach name $names {
    set latest [expr {max($latest, [leaf_arrival [dict get $leaves $name]])}]
  }
  return $latest
}

# Late arrival of every leaf.
proc register_arrivals {leaves} {
  set arrivals {}
  dict for {name leaf} $leaves {
    lappend arrivals [list $name [leaf_arrival $leaf]]
  }
  return [lsort -real -index 1 $arrivals]
}

proc report_spread {label arrivals} {
  set low  [lindex $arrivals 0 1]
  set high [lindex $arrivals end 1]
  puts [format "clock balance: %s, %d leaves, late arrival %.3f to %.3f ns, spread %.3f ns" \
    $label [llength $arrivals] $low $high [expr {$high - $low}]]
}

# ---------------------------------------------------------------- balance
# The leaf buffer and the buffers that drive it alone, from the leaf up.
proc leaf_chain {name} {
  set block [ord::get_db_block]
  set chain [list $name]
  set inst [$block findInst $name]
  while {true} {
    set net [[input_iterm $inst] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2
        || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend chain [$inst getName]
  }
  return $chain
}

# Gives each cell in turn the size that lands the leaf nearest aim without
# passing high, and returns the leaf's arrival. The cell on the parent's net
# stays at most as large as the tree's own buffer, because a larger input
# would delay the leaf's siblings, and the leaf buffer keeps the edge at its
# registers within the slew limit.
proc size_for_leaf {cells leaf aim high} {
  global clock_buffer clock_balance_slew clock_balance_block_slew
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set slew_limit [expr {[lindex $leaf 1] > 0.0 ? $clock_balance_block_slew : $clock_balance_slew}]
  set best_arrival [leaf_arrival $leaf]
  foreach cell_name $cells {
    set best [[[ord::get_db_block] findInst $cell_name] getMaster]
    set best [$best getName]
    set choices $sizes
    if {$cell_name eq [lindex $cells end]} {
      set choices [lrange $sizes 0 [lsearch $sizes $clock_buffer]]
    }
    foreach size $choices {
      replace_cell $cell_name $size
      set trial [leaf_arrival $leaf]
      if {$cell_name eq [lindex $cells 0] && [leaf_slew $leaf] > $slew_limit} {
        continue
      }
      if {$trial <= $high && abs($trial - $aim) < abs($best_arrival - $aim)} {
        set best $size
        set best_arrival $trial
      }
    }
    replace_cell $cell_name $best
  }
  return [leaf_arrival $leaf]
}

# A leaf that arrives late gets a stronger buffer. A leaf that arrives early
# gets a weaker one, and where that is not enough, a buffer ahead of it,
# whose size is then picked the same way. Every trial is timed. Returns the
# cells that changed.
proc balance_clock_leaves {clock_name window latencies {high 0.0}} {
  global clock_buffer
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set leaves [clock_leaves $clock_name $latencies]
  set arrivals [register_arrivals $leaves]
  report_spread before $arrivals

  # Late leaves get stronger buffers, as far as that brings in the latest
  # of them and of their siblings, whose parent it loads more.
  set siblings [dict create]
  dict for {name leaf} $leaves {
    dict lappend siblings [[input_iterm [$block findInst $name]] getNet] $name
  }
  set first_high $high
  set high [lindex $arrivals end 1]
  set changed {}
  foreach entry [lreverse $arrivals] {
    lassign $entry name arrival
    if {$arrival < $high - 0.02} {
      break
    }
    set inst [$block findInst $name]
    set group [dict get $siblings [[input_iterm $inst] getNet]]
    set best [[$inst getMaster] getName]
    set best_arrival [group_arrival $leaves $group]
    set start $best
    foreach size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      replace_cell $name $size
      set trial [group_arrival $leaves $group]
      if {$trial < $best_arrival - 0.002} {
        set best $size
        set best_arrival $trial
      }
    }
    replace_cell $name $best
    if {$best ne $start} {
      lappend changed $name
    }
  }
  set arrivals [register_arrivals $leaves]
  set high [expr {$first_high > 0.0 ? $first_high : [lindex $arrivals end 1]}]
  set low  [expr {$high - $window}]
  set aim  [expr {$high - $window / 2.0}]
  puts [format "clock balance: window %.3f to %.3f ns" $low $high]

  # The partition counts with its view's latency, which the flat clock
  # report reads about 0.06 ns shorter against the top's derated tree, so
  # its pin aims at the top of the window.
  set block_aim $high

  # A leaf's new size changes the load on its parent, which moves the
  # leaf's siblings, so the leaves outside the window are taken again until
  # none is left.
  set inserted 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set early {}
    foreach entry $arrivals {
      lassign $entry name arrival
      if {$arrival < $low || $arrival > $high || ([lindex [dict get $leaves $name] 1] > 0.0 && $arrival < $block_aim - 0.02)} {
        lappend early $name
      }
    }
    puts "clock balance: pass $pass, [llength $early] leaves outside the window"
    if {$early eq {}} {
      break
    }
    foreach name $early {
      set leaf [dict get $leaves $name]
      set inst [$block findInst $name]
      set target [expr {[lindex $leaf 1] > 0.0 ? $block_aim : $aim}]
      set arrival [size_for_leaf [leaf_chain $name] $leaf $target $high]
      set added 0
      set floor [expr {[lindex $leaf 1] > 0.0 ? $block_aim - 0.02 : $low}]
      while {$arrival < $floor && $added < 3} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set buffer_name ${name}_balance_$inserted
        set buffer [insert_buffer -load_pins [list [[input_iterm $inst] getName]] -buffer_cell $clock_buffer \
          -location [list $x $y] -buffer_name $buffer_name -net_name $buffer_name]
        incr inserted
        incr added
        set arrival [size_for_leaf [leaf_chain $name] $leaf $target $high]
        lappend changed [$buffer getName]
      }
      lappend changed $name
    }
    set arrivals [register_arrivals $leaves]
  }

  foreach entry $arrivals {
    lassign $entry name arrival
    if {$arrival < $low || $arrival > $high} {
      puts [format "clock balance: %s stays at %.3f ns as %s" $name $arrival [[[$block findInst $name] getMaster] getName]]
    }
  }
  report_spread "after [llength [lsort -unique $changed]] changed cells, $inserted inserted" $arrivals
  return [list [lsort -unique $changed] $high]
}

# Nets on the pins of the changed cells, whose wires are routed again.
proc balance_nets {cells} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [lsort -unique $nets]
}

# ---------------------------------------------------------------- routed rounds
# Each round balances on the extracted wires, places the new buffers,
# routes the changed nets again and extracts once more. New nets have no
# wires while their sizes are picked, so later rounds take what routing
# moved, within the window of the first.
proc balance_routed_clock {clock_name window rounds latencies extract_options route_options} {
  set high 0.0
  for {set round 1} {$round <= $rounds} {incr round} {
    global_route -start_incremental
    lassign [balance_clock_leaves $clock_name $window $latencies $high] changed high
    detailed_placement
    foreach net [balance_nets $changed] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_options
    extract_parasitics {*}$extract_options -for_timing
    report_spread "round $round routed" [register_arrivals [clock_leaves $clock_name $latencies]]
  }
}
