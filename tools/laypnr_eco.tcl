# ============================================================================
# laypnr_eco.tcl : laypnr's netlist patch for a functional ECO
# ============================================================================

# update_netlist keeps every cell whose signal it proves equal in the patched
# netlist, and adds gates only for the register inputs whose function
# changed. New cells get a place nearby, not a legal one, and the changed
# nets lose their detailed wires.
proc patch_netlist {file} {
  return [update_netlist $file]
}
