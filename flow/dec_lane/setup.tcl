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
set pin_depth      0.5
set tap_distance   25
set place_density  0.70

# Clock tree, repair and routing. Hold inside the tile reads 4 to 6 ps worse
# in flat timing than alone, so its repair keeps 10 ps in hand.
set clock_skew        20
set hold_margin       10
set route_adjustment  0.25
set slew_margin       10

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

# The platform prices clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5
