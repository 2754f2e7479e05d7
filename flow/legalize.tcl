# ============================================================================
# legalize.tcl : repair and legal placement in the band's regions
# ============================================================================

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

proc legalize {} {
  adopt_region_cells
  detailed_placement
  check_placement -verbose
}

# The functional constraints hold the scan enable and the test mode at 0 by
# case analysis, which repair passes by, so slew and load are repaired a
# second time with that hold lifted. That builds the enable's buffer tree
# and keeps it sharp, and buffers the test mode's long nets, which sign-off
# holds to the slew limit like any other.
proc repair_limits {args} {
  repair_design {*}$args
  set held [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $held
  repair_design {*}$args
  set_case_analysis 0 $held
}

# Slew and load misses at each scene, the nets of the test controls included.
proc limit_misses {} {
  set held [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $held
  set count 0
  foreach scene [dict keys $::scenes] {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scenes $scene }
    incr count [regexp -all -line {VIOLATED} $text]
  }
  set_case_analysis 0 $held
  return $count
}

# The layout tool's own hold options, if its stage hook sets any
proc repair_hold {margin args} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin {*}$args {*}[expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
  set_dont_use $::hold_cells
}
