# ============================================================================
# write_netlist.tcl : laypnr netlist of a stage for equivalence
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
