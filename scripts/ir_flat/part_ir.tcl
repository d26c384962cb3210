# ============================================================================
# part_ir.tcl : VSS network of the partition at sign-off's powers
# ============================================================================
set_thread_count $::env(THREADS)

read_db $::env(IR_DB)
foreach library $::env(IR_LIBS) {
  read_liberty $library
}
read_sdc $::env(IR_SDC)

# ---------------------------------------------------------------- powers
# The power report names instances without escapes, so the names of the
# database are matched with their backslashes removed.
source $::env(IR_POWERS)
set matched 0
set unmatched 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists power($name)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $power($name)
    incr matched
  } else {
    incr unmatched
  }
}
puts "instances matched $matched, without a power $unmatched"

# ---------------------------------------------------------------- networks
set out $::env(IR_OUT)
foreach net $::env(IR_NETS) {
  set sources $::env(IR_SOURCES)/power_sources_$net.csv
  analyze_power_grid -net $net -vsrc $sources -enable_em \
    -em_outfile $out/$net.current.csv -voltage_file $out/$net.voltage.csv
  write_pg_spice -net $net -vsrc $sources $out/$net.sp
}
