# ============================================================================
# routed_repair.tcl : layout tool's repair of a routed database
# ============================================================================

# Sourced by the top's routed repair stage, which sets extract_options,
# route_options, and the margins from the settings.

repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args $extract_options -route_args $route_options -design_args $design_margins
