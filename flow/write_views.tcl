# ============================================================================
# write_views.tcl : abstract and timing view of the partition
# ============================================================================
source $::env(SETTINGS)
set_thread_count $thread_count

# One corner a session, because with several loaded every view takes the
# slow clock-to-output and hides hold misses at the top.
set role $::env(VIEW_ROLE)
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# Views are written without the port driver, so the top does not count the
# driving cell into every arc.
set views_without_driver 1
if {$::env(VIEW_STAGE) eq "place"} {
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

write_timing_model -library_name unbrx_cancel_$role $::env(VIEW_DIR)/unbrx_cancel_$role.lib

# ---------------------------------------------------------------- clock latency of the registers
# The top aligns its clock pin to the mean arrival at the registers. The
# latency counts from the pin, so it is measured without a driving cell,
# whose own delay the top's tree already holds, but with the edge that the
# top's last clock buffer gives the pin.
if {$::env(VIEW_STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}
set_input_transition $block_clock_transition [get_ports clk_core]
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock==1"] {
  if {[string match sg13g2_* [get_property [get_property $pin instance] ref_name]]} {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set channel [open $::env(VIEW_DIR)/unbrx_cancel_${role}_latency.txt w]
puts $channel [format "unbrx_cancel clk_core clk_core %.4f" [expr {$sum / $count}]]
close $channel
puts "clock latency: $count registers, mean [expr {$sum / $count}] ns"

# The partition's TopMetal1 holds only its supply straps, which the slice's
# straps of the same net overlay. The abstract therefore keeps no TopMetal1
# obstruction, so the slice's straps may cross the partition.
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/unbrx_cancel.lef
  set lef_file $::env(VIEW_DIR)/unbrx_cancel.lef
  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  regsub {\n    LAYER TopMetal1 ;\n(     RECT[^\n]*\n)+} $text "\n" text
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
}
