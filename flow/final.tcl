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

# ---------------------------------------------------------------- decap cells
# Decap cells go in after the routed repair, which needs the free sites
# beside the critical cells. Inserted ahead of routing they filled those
# sites round the drop's hot spots, and the repair's legalization failed.
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
analyze_power_grid -net $power_net -vsrc $::env(STAGE_DIR)/power_sources_$power_net.csv
insert_decap -target_cap $decap_target -cells $decap_cells -net $power_net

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
