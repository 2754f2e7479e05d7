# ============================================================================
# scan.tcl : lane tile scan chain
# ============================================================================

# One chain through every flip-flop, from scan_in to scan_out.
proc stitch_block_chains {} {
  set band [expr {4 * 0.27 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set chain [serpentine [scan_flops] $band]
  stitch_chain lane $chain [port_net scan_in] scan_out
}
