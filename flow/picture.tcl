# ============================================================================
# picture.tcl : picture of the placed slice
# ============================================================================
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 4 $::env(IMAGE)
