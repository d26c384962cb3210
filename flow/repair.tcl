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
