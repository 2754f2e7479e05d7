# ============================================================================
# route.tcl : global route with repair, then detailed route
# ============================================================================

set two_corners 1
set clock_tree_built 1
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/legalize.tcl

set stage $::env(STAGE)
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
set folder $::env(BLOCK_DIR)

# Clock nets route first and near their shortest, where the layout tool can
# be told so (its stage hook).
if {[info procs limit_clock_routes] ne ""} {
  limit_clock_routes $clock_route_stretch
}

# Long nets of the block's listed port paths on upper metal
if {[info exists upper_layer_ports] && [info procs route_port_paths] ne ""} {
  route_port_paths $upper_layer_ports $upper_layer_length $upper_layers
}

# ----------------------------------------------------------------------------
# Global route, repair on its wires, and the route again
# ----------------------------------------------------------------------------

# Overflow stops the stage: the route is judged before any detailed route.
if {$stage eq "5_1_grt"} {
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -congestion_report_file $folder/5_1_grt.congestion
  report_route_use $folder/5_1_grt.use first

  # The port budgets count from the registers' mean clock arrival, which the
  # constraints take from the parasitics at hand when they are read. They are
  # read again on the routes' parasitics, as after each later extraction, or
  # hold on the input ports reads up to 6 ps better here than at sign-off.
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FILE)

  # Slew and load are repaired again on the routes, with a margin for what
  # extraction adds to long nets across the band.
  # Hold is repaired here unless the block leaves it to its ECO stage on the
  # extracted wires (route_hold_repair 0 in its setup.tcl).
  global_route -start_incremental
  repair_limits -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup
  if {![info exists route_hold_repair] || $route_hold_repair} {
    repair_hold $hold_margin
  }
  legalize
  global_route -end_incremental -congestion_report_file $folder/5_1_grt.congestion
  report_route_use $folder/5_1_grt.use last

  if {[check_antennas]} {
    repair_antennas
  }
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A second route follows only if the first left antenna violations.
if {$stage eq "5_2_route"} {
  detailed_route -output_drc $folder/5_2_route.drc -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $folder/5_2_route.drc -verbose 1
  }
}

# The database is written before extraction, which drops the router's
# patches.
write_stage $stage
if {$stage eq "5_2_route"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_sdc $::env(SDC_FILE)
  report_route_stage $folder/$stage.route
}
report_timing_stage $folder/$stage.timing
report_clock_stage $folder/$stage.clock
if {[info procs stage_finish] ne ""} {
  stage_finish $stage
}
