# ============================================================================
# setup.tcl : decode stage top settings and design load
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_lef $::env(TILE_LEF)

# The tile's view of each corner stands beside the SS view.
set tile_views [dict create]
if {[dict size $scenes]} {
  dict for {scene kit_corner} $scenes {
    dict set tile_views $scene [file join [file dirname $::env(TILE_LIB)] dec_lane_[string tolower $kit_corner].lib]
    read_liberty -corner $scene [dict get $tile_views $scene]
  }
} else {
  read_liberty $::env(TILE_LIB)
}
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The outline of release 4.0, derived from its netlist (specification,
# section 13): a core of 4,325 sites (233.550 um) by 84 band rows, two halos
# of 1.08 um around the tiles and 4 strip rows (66.690 um), in a die of
# 234.630 x 67.770 um. Tiles of 27.918 x 40.770 um stand at a step of 544
# sites (29.376 um), which leaves channels of 1.458 um.
set core_sites        4325
set band_rows         84
set strip_rows        4
set tile_halo         1.08
set tile_size_x       27.918
set tile_size_y       40.770
set tile_step_sites   544
set signal_layers     M2-M7
set clock_layers      M6-M7
set tap_distance      25
set place_density     0.60
set clamp_rows        3

# Clock tree, repair and routing. The detailed route took up to 3.6 ps of
# hold off the paths that repair on the global routes had left at 8 ps, so
# that repair keeps 10 ps in hand. The ECO stage pads hold to 9 ps, which
# leaves sign-off at +6.8 ps, and keeps 20 ps of setup while it does: left
# free, it took the window ports' setup down to the flow's 0 ps (run 44).
set clock_skew              15
set hold_margin             10
set final_hold_margin       9.0
set final_hold_setup_margin 20

# Hold is not repaired on the global routes: their parasitics put the band's
# registers' clock about 20 ps later, against the tiles, than extraction after
# the detailed route does. In run 19 repair there had padded 849 tile-to-band
# paths, such as lane 3's out_uop[32], which routed with 45 ps of hold to
# spare. The ECO stage repairs hold on the extracted wires alone (run 20).
set route_hold_repair 0
set route_adjustment  0.25
set slew_margin       20

# The worst paths to scan_out[4] to [7] run from the ISO bit through the
# switched lanes' clamps and back across the band, with a quarter of their
# delay in wire (run 43). Their nets of 30 um or more route on M6 and M7.
set upper_layer_ports  {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set upper_layer_length 30
set upper_layers       M6-M7

# Clock nets route first, each within this many times its pins' half
# perimeter where the layout tool takes such a limit, so that the routed
# leaves keep the tree builder's estimate (run 36).
set clock_route_stretch 1.3

# Ports get the smallest buffer of the regular flavour. The top keeps its
# setup slack, which the global route takes most of.
set port_buffer       BUFx2_ASAP7_75t_R
set recover_margin    {}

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
