# ============================================================================
# final.tcl : fill cells, supply connections and final database
# ============================================================================
source $::env(SETTINGS)
set_thread_count $thread_count

# The top reads its routed repair, the partition its detailed route.
set routed route
if {[info exists ::env(ROUTED_INPUT)]} {
  set routed $::env(ROUTED_INPUT)
}
read_db $::env(STAGE_DIR)/$routed.odb

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
check_placement -verbose

# ---------------------------------------------------------------- supply connections
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------- save
# The database is written ahead of any extraction, which would drop the
# router's patches.
write_db  $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v
