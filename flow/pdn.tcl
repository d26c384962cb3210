# ============================================================================
# pdn.tcl : supply nets and power grid
# ============================================================================
source $::env(SETTINGS)
set_thread_count $thread_count

read_db $::env(STAGE_DIR)/floorplan.odb
source $::env(STAGE_DIR)/floorplan_objects.tcl

# ---------------------------------------------------------------- supply connections
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net  -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
if {[info exists switched_net]} {
  add_global_connection -net $switched_net -inst_pattern {^u_cancel$} -pin_pattern {^VDD_SW$} -power
  add_global_connection -net $ground_net   -inst_pattern {^u_cancel$} -pin_pattern {^VSS$}
  set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $switched_net
} else {
  set_voltage_domain -name CORE -power $power_net -ground $ground_net
}
global_connect

# ---------------------------------------------------------------- core grid
set core_x [lindex $core_area 0]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Each TopMetal1 strap stands at its own place, under the chip's TopMetal2
# straps or in line with the other level's straps of the same net. The
# offset gives the strap's centre line.
set die_width [lindex $die_area 2]
foreach strap $supply_straps {
  lassign $strap net x
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $die_width \
    -offset [expr {$x - $core_x}] -number_of_straps 1 -nets $net
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------- SRAM supply pins
# The SRAMs' supply pins run upright on Metal4. Metal5 stripes cross them
# and carry the supply to the TopMetal1 straps above.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && [lsearch $sram_masters $master] < 0} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $stripe_width -pitch $stripe_pitch \
  -spacing [expr {$stripe_pitch / 2.0 - $stripe_width}] -offset [expr {$stripe_pitch / 4.0}] \
  -nets [list $power_net $ground_net]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

if {[catch {pdngen} message]} {
  puts "pdngen: $message"
  write_def $::env(STAGE_DIR)/pdn_failed.def
  exit 1
}

# ---------------------------------------------------------------- joins over the partition
# The grid builder stops the slice's VSS straps where they meet the
# partition's VSS pins. Those straps are drawn through in full, so that the
# partition's ground joins the slice's in metal.
if {[info exists switched_net]} {
  set block [ord::get_db_block]
  set partition [$block findInst u_cancel]
  set box [$partition getBBox]
  set ground [$block findNet $ground_net]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set half [expr {int($strap_width * 500)}]
  set core [$block getCoreArea]
  set joins [odb::dbSWire_create $ground ROUTED]
  foreach strap $supply_straps {
    lassign $strap net x
    set centre [expr {int(round($x * 1000))}]
    if {$net eq $ground_net && $centre > [$box xMin] && $centre < [$box xMax]} {
      odb::dbSBox_create $joins $layer [expr {$centre - $half}] [$core yMin] \
        [expr {$centre + $half}] [$core yMax] STRIPE
    }
  }
}

# ---------------------------------------------------------------- VDD_SW pins of the slice
# The chip feeds VDD_SW straight onto the partition's straps, so the slice's
# VDD_SW pins are those straps, drawn at the partition's place.
if {[info exists switched_net]} {
  lassign [$partition getLocation] origin_x origin_y
  set switched [$block findNet $switched_net]
  $switched setSpecial
  set term [odb::dbBTerm_create $switched $switched_net]
  $term setSigType POWER
  $term setIoType INOUT
  foreach mpin [[[$partition getMaster] findMTerm $switched_net] getMPins] {
    foreach box [$mpin getGeometry] {
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin [$box getTechLayer] \
        [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
        [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]
      $pin setPlacementStatus FIRM
    }
  }
}

# ---------------------------------------------------------------- checks
set supply_nets [list $power_net $ground_net]
if {[info exists switched_net]} {
  lappend supply_nets $switched_net
}
foreach net $supply_nets {
  check_power_grid -net $net -floorplanning -error_file $::env(STAGE_DIR)/grid_$net.rpt
}

write_db  $::env(STAGE_DIR)/pdn.odb
write_def $::env(STAGE_DIR)/pdn.def
