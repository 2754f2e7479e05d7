# ============================================================================
# scan_target.tcl : patched netlist with the routed tile's scan chain
# ============================================================================

# The patched RTL's netlist gets the flop and clock gate cells of the routed
# tile and its chain, link by link, so that the two differ only in the
# patched logic.
source $::env(FLOW_DIR)/kit.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]
set db    [ord::get_db]

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the patched netlist"
  }
  return [[$inst findITerm $pin] getNet]
}

# A cell of other pins is replaced by a new instance under the old name.
proc set_master {inst_name master_name} {
  set block  [ord::get_db_block]
  set inst   [$block findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "no instance $inst_name or cell $master_name"
  }
  if {[[$inst getMaster] getName] eq $master_name} {
    return $inst
  }
  set new [odb::dbInst_create $block $master "${inst_name}_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $new rename $inst_name
  return $new
}

# ----------------------------------------------------------------------------
# Cells and links
# ----------------------------------------------------------------------------

set links {}
set chain_end ""
set channel [open $::env(CHAIN_FILE)]
while {[gets $channel line] >= 0} {
  set kind [lindex $line 0]
  if {$kind eq "flop" || $kind eq "cell"} {
    set_master [lindex $line 1] [lindex $line 2]
  }
  if {$kind eq "flop"} {
    lappend links [lindex $line 1] [lindex $line 3]
  } elseif {$kind eq "port"} {
    set chain_end [lindex $line 2]
  }
  if {$kind ne "cell" && [lindex $line end] != 0} {
    error "an inverted scan link: $line"
  }
}
close $channel

set scan_en [net_of scan_en]
foreach {flop source} $links {
  set inst [$block findInst $flop]
  [$inst findITerm SE] connect $scan_en
  if {[string match port:* $source]} {
    set net [net_of [string range $source 5 end]]
  } else {
    set net [pin_net $source QN]
  }
  [$inst findITerm SI] connect $net
}

# The chain's end drives scan_out through a buffer, in place of the tie.
set out_net [net_of scan_out]
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    odb::dbInst_destroy [$iterm getInst]
  }
}
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer]
[$buffer findITerm A] connect [pin_net $chain_end QN]
[$buffer findITerm Y] connect $out_net

puts "scan target: [expr {[llength $links] / 2}] links, end $chain_end"
write_verilog $::env(NETLIST_OUT)
