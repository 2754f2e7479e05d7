# ============================================================================
# tile.tcl : functional ECO on the routed lane tile
# ============================================================================

set two_corners 1
set clock_tree_built 1
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set stage $::env(STAGE)
foreach hook {STAGE_HOOK ECO_HOOK} {
  if {[info exists ::env($hook)]} {
    source $::env($hook)
  }
}
set folder $::env(BLOCK_DIR)
set block  [ord::get_db_block]

# Each net's pins and places, to find the nets that the patch touches.
proc net_signatures {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc is_filler {inst} {
  return [expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

if {$stage eq "7_1_patch"} {
  if {[info procs patch_netlist] eq ""} {
    error "eco: the layout tool gives no netlist patch step"
  }
  set before [net_signatures]
  set start  [dict create]
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [$inst getPlacementStatus]
  }

  # Fillers give way to the new cells: each is noted and taken out, and put
  # back where no new cell landed.
  set fillers {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }

  global_route -start_incremental
  set changed [patch_netlist $::env(PATCH_NETLIST)]
  puts "eco: the patch changes $changed nets"

  # Every start cell stays where it is, so that only the new cells move to
  # free sites next to where the patch put them.
  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend added $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      $inst setPlacementStatus [dict get $start [$inst getName]]
    }
  }
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: new %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # Fillers back, but where a new cell stands
  set db [ord::get_db]
  set restored 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set low_x  $x
    set high_x [expr {$x + [$master getWidth]}]
    set clear 1
    foreach inst $added {
      set box [$inst getBBox]
      if {[$box yMin] == $y && [$box xMin] < $high_x && [$box xMax] > $low_x} {
        set clear 0
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus [dict get $start $name]
      incr restored
    }
  }
  puts "eco: [llength $fillers] fillers, $restored put back"
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # The nets whose pins changed or moved lose their wires, and are routed
  # again.
  set touched {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend touched $name
    }
  }
  puts "eco: [llength $touched] nets routed again: [join $touched { }]"
  global_route -end_incremental -congestion_report_file $folder/7_1_patch.congestion
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {$stage eq "7_2_route"} {
  detailed_route -output_drc $folder/7_2_route.drc -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $folder/7_2_route.drc -verbose 1
  }
}

write_stage $stage
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
report_timing_stage $folder/$stage.timing
if {$stage eq "7_2_route"} {
  report_route_stage $folder/$stage.route
}
