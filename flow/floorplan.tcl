# ============================================================================
# floorplan.tcl : outline, tracks, macros, pins and scan flops
# ============================================================================
source $::env(SETTINGS)
set_thread_count $thread_count

# ---------------------------------------------------------------- design
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)

# ---------------------------------------------------------------- outline
source $::env(STAGE_DIR)/floorplan_objects.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# ---------------------------------------------------------------- tracks
# Tracks on the cells' own pitches route in a third of the time of the
# platform's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ---------------------------------------------------------------- macros, blockages and pins
place_objects

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# ---------------------------------------------------------------- buffers of synthesis
# Synthesis buffered nets before any cell had a place, so repair after
# global placement buffers them again.
remove_buffers

# ---------------------------------------------------------------- scan flops
# Scan flops go in before the grid, because the swap fails on IHP once the
# grid exists.
source $::env(FLOW_DIR)/scan_replace.tcl

# ---------------------------------------------------------------- save
write_db  $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
