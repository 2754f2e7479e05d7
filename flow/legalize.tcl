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

# The functional constraints hold the scan enable by case analysis, which
# repair passes by, so slew and load are repaired a second time with that
# hold lifted. That builds the enable's buffer tree and keeps it sharp.
proc repair_limits {args} {
  repair_design {*}$args
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}

# Slew and load misses at each scene, the scan enable's tree included.
proc limit_misses {} {
  unset_case_analysis [get_ports scan_en]
  set count 0
  foreach scene [dict keys $::scenes] {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -scenes $scene }
    incr count [regexp -all -line {VIOLATED} $text]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $count
}
