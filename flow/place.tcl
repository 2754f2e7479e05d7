# ============================================================================
# place.tcl : placement stages from global placement to timing repair
# ============================================================================

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/legalize.tcl

set stage $::env(STAGE)
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# ----------------------------------------------------------------------------
# Global placement and scan stitching
# ----------------------------------------------------------------------------

# The placer weights nets by timing but adds and sizes no cells. Its own
# repair kept 400 buffers in the tile, where no path missed, while the stages
# below buffer and size only for slew, load and setup.
if {$stage eq "3_1_global"} {
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
  source $::env(FLOW_DIR)/scan_stitch.tcl
  source $::env(FLOW_DIR)/$::env(DESIGN)/scan.tcl
  stitch_block_chains
}

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

# The repair also builds the scan enable's buffer tree, which the enable's
# load on every flip-flop needs.
if {$stage eq "3_2_resized"} {
  estimate_parasitics -placement

  # buffer_ports passes by a port whose driver is dont_touch, as the clamps
  # on the switched lanes' scan outputs are, so those drivers are released
  # while it runs. The buffer stands between the clamp and the port.
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
        lappend held [$iterm getInst]
      }
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  buffer_ports -buffer_cell $port_buffer
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  repair_limits
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

if {$stage eq "3_3_detailed"} {
  legalize
}

# ----------------------------------------------------------------------------
# Setup repair on estimated wires
# ----------------------------------------------------------------------------

if {$stage eq "3_4_repaired"} {
  estimate_parasitics -placement
  repair_timing -setup

  # A block with slack to spare gives it back as area down to its recovery
  # margin, which leaves room for what the tree and the routes take.
  if {$recover_margin ne ""} {
    repair_timing -recover_power 100 -setup_margin $recover_margin
  }
  legalize
}

estimate_parasitics -placement
write_stage $stage
report_timing_stage $::env(BLOCK_DIR)/$stage.timing
if {[info procs stage_finish] ne ""} {
  stage_finish $stage
}
