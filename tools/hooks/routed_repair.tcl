# ============================================================================
# routed_repair.tcl : layout tool's repair of a routed database
# ============================================================================

# Sourced by the top's routed repair stage, which sets extract_options and
# hold_extract_options (the slow and the fast corner's capacitance),
# route_options, and the margins from the settings. The second pass mends
# hold that the slow corner's capacitance hid, and leaves slew and
# capacitance to the first.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args $extract_options -route_args $route_options -design_args $design_margins
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_design \
  -extract_args $hold_extract_options -route_args $route_options
