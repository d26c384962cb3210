# ============================================================================
# unit_delays.tcl : buffered netlist and SDF of a synthesized unit
# ============================================================================
foreach lef $::env(UNIT_LEFS) {
  read_lef $lef
}
foreach library $::env(UNIT_LIBS) {
  read_liberty $library
}
read_verilog $::env(UNIT_NETLIST)
link_design $::env(UNIT_TOP)
read_sdc $::env(UNIT_SDC)

# ---------------------------------------------------------------- buffering
# Synthesis leaves a reset net with hundreds of loads on one gate, which the
# layout would buffer. Unbuffered, its delay runs to several clock periods.
set_dont_use $::env(UNIT_DONT_USE)
repair_design

# ---------------------------------------------------------------- outputs
# No wires are placed, so the delays are those of the cells at their loads.
write_verilog $::env(UNIT_OUT)/buffered.v
write_sdf -no_timestamp {*}$::env(SDF_OPTIONS) $::env(UNIT_OUT)/buffered.sdf
