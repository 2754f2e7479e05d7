# ============================================================================
# laypnr_eco.tcl : laypnr hooks of the ECO stages
# ============================================================================

# update_netlist keeps every cell whose signal it proves equal in the patched
# netlist, and adds gates only for the register inputs whose function
# changed. New cells get a place nearby, not a legal one, and the changed
# nets lose their detailed wires.
proc patch_netlist {file} {
  return [update_netlist $file]
}

# A metal-only change may add no cell, so the route mends antennas with metal
# bridges alone rather than with repeaters.
proc spare_route {report} {
  detailed_route -output_drc $report -verbose 1 -bridge_antennas
}
