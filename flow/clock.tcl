# ============================================================================
# clock.tcl : clock tree and repair at both corners
# ============================================================================

set two_corners 1
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/legalize.tcl

set stage 4_1_cts
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
legalize

# The port budgets count from the tree's mean arrival, so the constraints are
# read again now that it stands.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Setup at SS, then hold at SS and FF
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
repair_hold $hold_margin
legalize

estimate_parasitics -placement
write_stage $stage
report_timing_stage $::env(BLOCK_DIR)/$stage.timing
report_clock_stage $::env(BLOCK_DIR)/$stage.clock
if {[info procs stage_finish] ne ""} {
  stage_finish $stage
}
