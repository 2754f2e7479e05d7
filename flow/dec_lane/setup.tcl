# ============================================================================
# setup.tcl : lane tile settings and design load
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The outline, fixed at RTL freeze: a die of 27.918 x 40.770 um around a core
# of 497 sites by 147 rows (26.838 x 39.690 um).
set core_sites     497
set core_rows      147
set signal_layers  M2-M5
set clock_layers   M4-M5
set pin_layer      M5
set pin_depth      0.5
set tap_distance   25
set place_density  0.70

# Clock tree, repair and routing. Hold inside the tile reads 4 to 6 ps worse
# in flat timing than alone, so its repair keeps 10 ps in hand, and at least
# 9.5 ps after the detailed route.
set clock_skew        20
set hold_margin       10
set final_hold_margin 9.5
set route_adjustment  0.25
set slew_margin       10

# Clock nets route first, each within this many times its pins' half
# perimeter where the layout tool takes such a limit, so that the routed
# leaves keep the tree builder's estimate (run 36).
set clock_route_stretch 1.3

# Ports get the smallest buffer of the regular flavour. Setup slack beyond
# 80 ps at placement goes back as area, which leaves about 60 ps routed.
set port_buffer       BUFx2_ASAP7_75t_R
set recover_margin    80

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
