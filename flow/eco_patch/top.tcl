# ============================================================================
# top.tcl : ECO stage of the top, on the ECO tile's views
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

# The release's top stands unchanged: an edit goes here only where a
# sign-off report of the top with the ECO tile calls for it.

write_verilog -remove_cells $netlist_skip $folder/6_final.v
write_stage $stage
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
report_timing_stage $folder/$stage.timing
report_clock_stage $folder/$stage.clock
