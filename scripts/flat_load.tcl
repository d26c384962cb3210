# ============================================================================
# flat_load.tcl : both levels' final netlists with their parasitics
# ============================================================================
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- netlists
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# ---------------------------------------------------------------- parasitics
read_spef $::env(FLAT_TOP_SPEF)
read_spef -path $::env(FLAT_INSTANCE) $::env(FLAT_BLOCK_SPEF)

# A driver without parasitics stops the run. The clock tree keeps a few leaf
# buffers with no load and so no wire, and those are let pass.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports $name]
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] > 0} {
      lappend unannotated $name
    }
  }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  error "flat_load: parasitic annotation report not understood"
}
if {[llength $unannotated] > 0 || $partial > 0} {
  error "flat_load: [llength $unannotated] loaded drivers without parasitics ([lrange $unannotated 0 4]),\
    $partial only in part"
}

# ---------------------------------------------------------------- constraints
# The SDC's port budgets count from the tree's mean arrival only once it is
# told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
