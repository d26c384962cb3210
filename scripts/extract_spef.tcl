# ============================================================================
# extract_spef.tcl : nominal parasitics of a final database
# ============================================================================
set_thread_count $::env(THREADS)

read_db $::env(SPEF_DB)

# The database is only read here, never written, so the extraction cannot
# drop the router's patches from it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(SPEF_OUT)
