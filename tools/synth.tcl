# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# ---------------------------------------------------------------- settings
set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set sdc       $::env(SYNTH_SDC)
set sources   $::env(SYNTH_SOURCES)
set libraries $::env(SYNTH_LIBS)
set boxes     [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]

file mkdir $out

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
# The slow standard cells come first because the first file sets the units.
foreach library $libraries {
  read_liberty $library
}
read_lef -tech $::env(TECH_LEF)

set_dont_use $::env(SYNTH_DONT_USE)

# ---------------------------------------------------------------- registers
# Registers keep their RTL names and are never joined, because sign-off
# compares them one by one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- design
set rtl_options [list -top $top]
foreach box $boxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources
link_design $top

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

# ---------------------------------------------------------------- build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/synth.v

# ---------------------------------------------------------------- reports
report_cell_usage
report_design_area
report_wns -max
report_tns -max
report_checks -path_count 3 -format end
