# ============================================================================
# sram_regions.tcl : SRAM port registers fenced at the macro pins
# ============================================================================
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_pitch  [expr {round(3.78 * $units)}]
set site_pitch [expr {round(0.48 * $units)}]

# ---------------------------------------------------------------- netlist traversal
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Flops whose D is the net, through repeaters.
proc capture_flops {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend found {*}[capture_flops [repeater_output $inst] [expr {$depth + 1}]]
    } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

# The flop that drives the net, through repeaters, or nothing.
proc request_flop {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      return [request_flop [repeater_input $inst] [expr {$depth + 1}]]
    } elseif {[is_flop $inst]} {
      return [list $inst]
    }
  }
  return {}
}

# ---------------------------------------------------------------- members of each macro
set macros {}
set owners [dict create]
set pin_centres [dict create]
set captures [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}} {
    continue
  }
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match A_DOUT* $pin]} {
      set flops [capture_flops [$iterm getNet] 0]
      foreach flop $flops {
        dict lappend captures $inst $flop
      }
    } elseif {[regexp {^A_(ADDR|DIN|MEN|WEN|REN|BIST_)} $pin] && $pin ne "A_BIST_CLK"} {
      set flops [request_flop [$iterm getNet] 0]
    } else {
      continue
    }
    set pin_box [$iterm getBBox]
    foreach flop $flops {
      dict lappend owners $flop $inst
      dict lappend pin_centres $flop [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
  }
}

# ---------------------------------------------------------------- BIST fail flags
# A flop whose logic reads at least half of one macro's capture flops and
# none of another macro's is that macro's BIST fail flag. It joins the
# macro's fence, so its compare tree is placed at the capture flops instead
# of being pulled toward the BIST controller.
proc cone_flops {net depth seen_name} {
  upvar 1 $seen_name seen
  set found {}
  if {$net eq "NULL" || $depth > 12} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    set name [$inst getName]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend found {*}[cone_flops [$output getNet] [expr {$depth + 1}] seen]
      }
    }
  }
  return $found
}

set fail_flags 0
if {[info exists fence_fail_flags] && $fence_fail_flags} {
  set readers [dict create]
  dict for {macro flops} $captures {
    foreach flop [lsort -unique $flops] {
      set q_net NULL
      foreach iterm [$flop getITerms] {
        if {[[$iterm getMTerm] getName] eq "Q"} {
          set q_net [$iterm getNet]
        }
      }
      array unset seen
      foreach reader [lsort -unique [cone_flops $q_net 0 seen]] {
        dict lappend readers $reader $macro
      }
    }
  }
  dict for {reader reads} $readers {
    set read_macros [lsort -unique $reads]
    if {[dict exists $owners $reader] || [llength $read_macros] != 1} {
      continue
    }
    set macro [lindex $read_macros 0]
    if {[llength $reads] * 2 < [llength [lsort -unique [dict get $captures $macro]]]} {
      continue
    }
    dict set owners $reader [list $macro]
    set macro_box [$macro getBBox]
    dict set pin_centres $reader [list [list [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}] \
      [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]]]
    incr fail_flags
    puts "sram_regions: [$reader getName] reads [llength $reads] capture flops of [$macro getName]"
  }
}
puts "sram_regions: $fail_flags BIST fail flags join their macro's fence"

# ---------------------------------------------------------------- regions
# A flop that serves several macros (a shared BIST register, for one) stays
# free, because no single pin edge is near all of its loads.
set report [open $::env(STAGE_DIR)/sram_regions.txt w]
puts $report [format "%-48s %-6s %6s %10s  %s" macro edge flops area_um2 region_um]
foreach flop [dict keys $owners] {
  dict set owners $flop [lsort -unique [dict get $owners $flop]]
}
set shared 0
dict for {flop served} $owners {
  if {[llength $served] > 1} {
    incr shared
  }
}

# port_registers holds each member's pin edge, pin centre along that edge
# and region, so that the placement can line the registers up with their
# pins.
set port_registers [dict create]
set index 0
foreach macro $macros {
  set members {}
  set area 0.0
  dict for {flop served} $owners {
    if {[llength $served] == 1 && [lindex $served 0] eq $macro} {
      lappend members $flop
      set master [$flop getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
  }
  if {$members eq {}} {
    continue
  }

  # pin edge: the macro edge nearest the centre of its signal pins
  set box [$macro getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set distances [dict create \
    south [expr {$centre_y - [$box yMin]}] north [expr {[$box yMax] - $centre_y}] \
    west  [expr {$centre_x - [$box xMin]}] east  [expr {[$box xMax] - $centre_x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]

  # Rows in front of the halo, along the pin edge and no wider than the
  # macro, so the gaps between macros stay clear.
  set halo [expr {round($macro_halo * $units)}]
  if {$edge in {north south}} {
    set length [$box dx]
  } else {
    set length [$box dy]
  }
  set depth [expr {$area * $units * $units / ($region_density * $length)}]
  set pitch [expr {$edge in {north south} ? $row_pitch : $site_pitch}]
  set depth [expr {max(2, int(ceil($depth / $pitch))) * $pitch}]
  switch $edge {
    south {
      set y1 [expr {[$core yMin] + ([$box yMin] - $halo - [$core yMin]) / $row_pitch * $row_pitch}]
      set region_box [list [$box xMin] [expr {$y1 - $depth}] [$box xMax] $y1]
    }
    north {
      set y0 [expr {[$core yMin] + ([$box yMax] + $halo - [$core yMin] + $row_pitch - 1) / $row_pitch * $row_pitch}]
      set region_box [list [$box xMin] $y0 [$box xMax] [expr {$y0 + $depth}]]
    }
    west {
      set x1 [expr {[$core xMin] + ([$box xMin] - $halo - [$core xMin]) / $site_pitch * $site_pitch}]
      set region_box [list [expr {$x1 - $depth}] [$box yMin] $x1 [$box yMax]]
    }
    east {
      set x0 [expr {[$core xMin] + ([$box xMax] + $halo - [$core xMin] + $site_pitch - 1) / $site_pitch * $site_pitch}]
      set region_box [list $x0 [$box yMin] [expr {$x0 + $depth}] [$box yMax]]
    }
  }

  set name "sram_port_$index"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$region_box
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  foreach flop $members {
    $group addInst $flop
    set axis [expr {$edge in {north south} ? 0 : 1}]
    set centres {}
    foreach centre [dict get $pin_centres $flop] {
      lappend centres [lindex $centre $axis]
    }
    dict set port_registers $flop [list $edge [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}] $region_box]
  }

  set microns {}
  foreach value $region_box {
    lappend microns [format %.2f [expr {double($value) / $units}]]
  }
  puts $report [format "%-48s %-6s %6d %10.0f  %s" [$macro getName] $edge [llength $members] $area $microns]
  puts "sram_regions: [$macro getName] $edge, [llength $members] flops in {$microns}"
  incr index
}
puts $report "flops shared by several macros, left free: $shared"
close $report
