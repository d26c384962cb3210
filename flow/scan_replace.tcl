# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

# The scan inputs stay open until the chains are stitched after global
# placement, so that neither scan net pulls the placement together.
set block [ord::get_db_block]
set db    [ord::get_db]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_[12])$} $master_name -> twin]} {
    continue
  }
  set scan_master [$db findMaster sg13g2_s$twin]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

puts "scan_replace: $swapped flops swapped for scan flops"
