# ============================================================================
# scan.tcl : decode stage scan chains by domain
# ============================================================================

# Chains 0 to 3 run through lane k's own chain and then a quarter of the
# band's clk flip-flops, west to east and clock gate by clock gate. Chains 4
# to 7 are the switched lanes' own chains behind their clamps, as the RTL
# wires them, and chain 8 holds the rp_clk flip-flops. No chain crosses a
# clock or a supply.
proc stitch_block_chains {} {
  set block [ord::get_db_block]
  set band  [expr {4 * 0.27 * [$block getDbUnitsPerMicron]}]

  set core {}
  set port {}
  foreach flop [scan_flops] {
    switch [clock_port $flop] {
      clk     { lappend core [list [lindex [inst_centre $flop] 0] $flop] }
      rp_clk  { lappend port $flop }
      default { error "scan: [$flop getName] has no clock port" }
    }
  }

  set core  [lmap entry [lsort -integer -index 0 $core] { lindex $entry 1 }]
  set count [llength $core]
  for {set lane 0} {$lane < 4} {incr lane} {
    set tile [$block findInst u_lane$lane]
    set scan_in [$tile findITerm scan_in]
    if {[$scan_in getNet] ne [port_net "scan_in\[$lane\]"]} {
      $scan_in disconnect
      $scan_in connect [port_net "scan_in\[$lane\]"]
    }
    set quarter [lrange $core [expr {$lane * $count / 4}] [expr {($lane + 1) * $count / 4 - 1}]]
    stitch_chain $lane [serpentine_by_clock $quarter $band] [pin_net $tile scan_out] "scan_out\[$lane\]"
  }

  stitch_chain 8 [serpentine $port $band] [port_net "scan_in\[8\]"] "scan_out\[8\]"
}
