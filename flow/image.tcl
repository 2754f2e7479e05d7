# ============================================================================
# image.tcl : layout picture of a stage's DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Without a window the display controls can't be set, so the picture of the
# cells leaves the grid out of the session unless asked for.
if {![info exists ::env(IMAGE_GRID)]} {
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
save_image -width $width $::env(IMAGE_PNG)
