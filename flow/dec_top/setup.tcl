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

set band_utilization  0.52
set strip_utilization 0.50
set channel           3.0
set tile_halo         1.08
set signal_layers     M2-M7
set clock_layers      M6-M7
set tap_distance      25
set place_density     0.60
set clamp_rows        3

# Clock tree, repair and routing
set clock_skew        15
set hold_margin       8
set route_adjustment  0.25
set slew_margin       20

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
