# ============================================================================
# slice_ir.tcl : supply networks of the slice at sign-off's powers
# ============================================================================
set_thread_count $::env(THREADS)

read_db $::env(IR_DB)
foreach library $::env(IR_LIBS) {
  read_liberty $library
}
read_sdc $::env(IR_SDC)

# ---------------------------------------------------------------- powers
source $::env(IR_POWERS)

# ---------------------------------------------------------------- networks
set out $::env(IR_OUT)
foreach net $::env(IR_NETS) {
  set sources $::env(IR_SOURCES)/power_sources_$net.csv
  analyze_power_grid -net $net -vsrc $sources -enable_em \
    -em_outfile $out/$net.current.csv -voltage_file $out/$net.voltage.csv
  write_pg_spice -net $net -vsrc $sources $out/$net.sp
}

# ---------------------------------------------------------------- partition placement and VSS straps
set block  [ord::get_db_block]
set inst   [$block findInst $::env(IR_INSTANCE)]
set master [$inst getMaster]
set channel [open $out/partition.txt w]
puts $channel "instance [$inst getName] [$master getName] [$inst getOrient]"
puts $channel "dbu [$block getDbUnitsPerMicron]"
puts $channel "origin [join [$inst getOrigin]]"
puts $channel "size [$master getWidth] [$master getHeight]"
foreach mpin [[$master findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    puts $channel "pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel
