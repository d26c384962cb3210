# ============================================================================
# repair.tcl : legal placement and repair before the clock tree
# ============================================================================
source $::env(SETTINGS)
set_thread_count $thread_count

foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DIR)/gplace.odb
read_sdc $::env(SDC)
if {[info exists ::env(SIGNOFF_AIM_HOOK)]} {
  source $::env(SIGNOFF_AIM_HOOK)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use

# ---------------------------------------------------------------- test-mode reset muxes
# Each reset synchronizer's bypass mux stays as synthesis built it. Rebuilt
# into and-or gates, it once left a path from rst_core_n to the partition's
# reset that test_mode no longer cut, which the crossing check reads as an
# unsynchronized reset.
if {[info exists keep_test_muxes] && $keep_test_muxes} {
  set nets [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "S"} {
        set_dont_touch [$inst getName]
        puts "repair: [$inst getName] kept"
      }
    }
  }
}

# ---------------------------------------------------------------- design rules
# repair_design also builds the buffer tree of scan_en, which drives every
# scan flop.
estimate_parasitics -placement
repair_design {*}$design_margins
detailed_placement

# ---------------------------------------------------------------- setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------- save
write_db  $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
write_verilog $::env(STAGE_DIR)/place.v
