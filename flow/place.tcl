# ============================================================================
# place.tcl : placement stages from global placement to timing repair
# ============================================================================

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# Buffers that repair adds join no region, and a region's box is closed to
# cells outside its group. Each new cell in a box therefore joins that box's
# group.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} {
      continue
    }
    set group [lindex $groups 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
}

set stage $::env(STAGE)
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# ----------------------------------------------------------------------------
# Global placement and scan stitching
# ----------------------------------------------------------------------------

if {$stage eq "3_1_global"} {
  global_placement -timing_driven -density $place_density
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
  buffer_ports
  repair_design
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

if {$stage eq "3_3_detailed"} {
  adopt_region_cells
  detailed_placement
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Setup repair on estimated wires
# ----------------------------------------------------------------------------

if {$stage eq "3_4_repaired"} {
  estimate_parasitics -placement
  repair_timing -setup
  adopt_region_cells
  detailed_placement
  check_placement -verbose
}

estimate_parasitics -placement
write_stage $stage
report_timing_stage $::env(BLOCK_DIR)/$stage.timing
if {[info procs stage_finish] ne ""} {
  stage_finish $stage
}
