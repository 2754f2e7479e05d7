# ============================================================================
# setup.tcl : lane tile settings and design load
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The plan's 42 x 80 um tile held 20,000 cells. The first synthesis gave 4,204
# cells and 586 um2, and the top's 3.5 to 1 outline over eight tiles and a
# band at 52 % then needs a tile of about 27 x 39.5 um.
set utilization    0.60
set aspect         [expr {39.5 / 27.0}]
set signal_layers  M2-M5
set clock_layers   M4-M5
set pin_layer      M5
set tap_distance   25
set place_density  0.70

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A stage goes on from the database of the one before. The floorplan starts
# from the netlist and sets the layers once it has made the tracks.
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
