# ============================================================================
# place.tcl : global placement and scan stitching
# ============================================================================
source $::env(SETTINGS)
set_thread_count $thread_count

foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DIR)/pdn.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use

# ---------------------------------------------------------------- global placement
global_placement -density $place_density -random_seed 1

# ---------------------------------------------------------------- scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# ---------------------------------------------------------------- save
write_db  $::env(STAGE_DIR)/gplace.odb
write_def $::env(STAGE_DIR)/gplace.def
write_verilog $::env(STAGE_DIR)/gplace.v
