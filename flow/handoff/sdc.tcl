# ============================================================================
# sdc.tcl : one mode's constraints resolved on the routed layout
# ============================================================================

# The project's constraints set port budgets against the mean arrival of the
# built clock tree, through a procedure of the sign-off environment. The
# hand-off gets them written out as plain SDC, with that reference resolved
# on the routed layout at the slow corner.
source $::env(FLOW_DIR)/kit.tcl
if {$::env(TILE_LIB) ne ""} {
  read_liberty $::env(TILE_LIB)
}
read_db $::env(INPUT_DB)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
puts "sdc: $::env(MODE_SDC) written to $::env(SDC_OUT)"
