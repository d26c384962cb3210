# ============================================================================
# final.tcl : fill cells, supply connections and final database
# ============================================================================
source $::env(SETTINGS)
set_thread_count $thread_count

read_db $::env(STAGE_DIR)/route.odb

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
