# ============================================================================
# clock_tree_groute.tcl : even out the clock tree on global routes
# ============================================================================

# Sourced by the global route stage of the top, inside its incremental
# session. The tree was balanced on placement estimates, and the routes
# round the partition's ends spread it again.
repair_clock_tree -max_skew $cts_max_skew
detailed_placement
