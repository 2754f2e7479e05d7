# ============================================================================
# top.tcl : ECO 1 stage of the top, on the ECO tile's views
# ============================================================================

set two_corners 1
set clock_tree_built 1
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set stage $::env(STAGE)
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
set folder $::env(BLOCK_DIR)

# Release 1.1's top stands unchanged: no sign-off report has called for an
# edit of the top with the ECO tile.

write_verilog -remove_cells $netlist_skip $folder/6_final.v
write_stage $stage
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
report_timing_stage $folder/$stage.timing
report_clock_stage $folder/$stage.clock
