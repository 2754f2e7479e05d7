# ============================================================================
# scan_chains.tcl : scan chain and flop sizes of the routed tile
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sources through buffers
# ----------------------------------------------------------------------------

# Repair puts buffers, delay cells and inverter pairs on the chain's links.
# Each link is followed back to the flop or port that starts it.
proc link_source {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port:[$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      return [list [$inst getName] $inversions]
    }
    if {![regexp {^(BUF|HB|INV)} $master kind]} {
      error "[$inst getName] ($master) on a scan link"
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

set out [open $::env(CHAIN_FILE) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lassign [link_source [[$inst findITerm SI] getNet]] source inversions
    puts $out "flop [$inst getName] $master $source $inversions"
  } elseif {[string match DFF* $master] || [string match ICG* $master]} {
    puts $out "cell [$inst getName] $master"
  }
}
lassign [link_source [[$block findBTerm scan_out] getNet]] source inversions
puts $out "port scan_out $source $inversions"
close $out
