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

# ---------------------------------------------------------------- SRAM port registers
source $::env(FLOW_DIR)/sram_regions.tcl

# ---------------------------------------------------------------- global placement
# Timing weights keep the paths into the fenced port registers short, since
# those registers can no longer drift toward their logic.
global_placement -timing_driven -density $place_density -random_seed 1

# ---------------------------------------------------------------- port registers at their pins
# The placer spreads the fenced registers along the whole macro edge. Each
# is moved along the edge to the pin it serves and keeps its distance from
# the edge, so the wire from the macro stays a few tracks long, and
# legalization later settles them.
dict for {register target} $port_registers {
  lassign $target edge centre region_box
  lassign $region_box x0 y0 x1 y1
  lassign [$register getLocation] x y
  set master [$register getMaster]
  if {$edge in {north south}} {
    set x [expr {[$core xMin] + ($centre - [$master getWidth] / 2 - [$core xMin]) / $site_pitch * $site_pitch}]
    set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
  } else {
    set y [expr {[$core yMin] + ($centre - [$core yMin]) / $row_pitch * $row_pitch}]
    set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
  }
  $register setLocation $x $y
}

# ---------------------------------------------------------------- scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# ---------------------------------------------------------------- save
write_db  $::env(STAGE_DIR)/gplace.odb
write_def $::env(STAGE_DIR)/gplace.def
write_verilog $::env(STAGE_DIR)/gplace.v
