# ============================================================================
# finish.tcl : fill, final database, netlist and reports
# ============================================================================

set two_corners 1
set clock_tree_built 1
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/legalize.tcl

set stage $::env(STAGE)
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
set folder $::env(BLOCK_DIR)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row is filled, so that each n-well reaches a tap. The router's check
# in the stage's report shows whether the decaps' first metal meets a wire.
if {$stage eq "5_3_fill"} {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

# The placement regions guided placement alone and leave the final database.
# Sign-off's placement check stops with an index error on a region over the
# rows above a gap in the rows, as the north strip's is (release 4.0's first
# clean run), while the fill stage's check above passed with it.
if {$stage eq "6_final"} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  write_verilog -remove_cells $netlist_skip $folder/6_final.v
}

# The database is written before extraction, which drops the router's
# patches.
write_stage $stage
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
report_timing_stage $folder/$stage.timing
report_clock_stage $folder/$stage.clock
report_route_stage $folder/$stage.route
if {[info procs stage_finish] ne ""} {
  stage_finish $stage
}
