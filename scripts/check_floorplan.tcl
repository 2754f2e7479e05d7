# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set design   $::env(CHECK_DESIGN)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set faults 0
set checked 0

proc expect {condition text} {
  upvar #0 faults faults checked checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL $text"
    incr faults
  }
}

proc um {value} { ord::dbu_to_microns $value }

proc area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc is_flop {inst} { regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName] }
proc is_tile {inst} { expr {[[$inst getMaster] getType] eq "BLOCK"} }
proc is_cell {inst} { expr {[[$inst getMaster] getType] eq "CORE"} }

set die  [$block getDieArea]
set core [$block getCoreArea]

# Port side and layer: the edge that the pin touches.
proc pin_place {name} {
  upvar #0 die die
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] >= [$die yMax]} { return [list north $layer [um $x]] }
      if {[$box yMin] <= [$die yMin]} { return [list south $layer [um $x]] }
      if {[$box xMin] <= [$die xMin]} { return [list west $layer [um $y]] }
      return [list east $layer [um $y]]
    }
  }
  return {none none 0}
}

# The flip-flop or tile whose SI or scan_in pin the net feeds, also through
# the buffers that repair puts on the way.
proc chain_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {SI scan_in}} {
          return $iterm
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB[1-4]xp67)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# The scan output port that a chain's last net reaches through buffers and
# clamps, which synthesis may build as any gate of two inputs.
proc scan_port_after {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB[1-4]xp67|AND2|NAND2|OR2|NOR2)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Follows a chain from a scan input port to its output port, through
# flip-flops (SI to QN) and tiles (scan_in to scan_out), and through the
# clamps of the switched lanes, and through the port buffers at both ends.
proc trace_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set members {}
  while {$net ne "NULL" && [llength $members] < 100000} {
    set iterm [chain_next $net]
    if {$iterm eq ""} {
      return [list $members [scan_port_after $net]]
    }
    set inst [$iterm getInst]
    lappend members $inst
    set net [[$inst findITerm [expr {[is_tile $inst] ? "scan_out" : "QN"}]] getNet]
  }
  return [list $members ""]
}

# The cell that drives a net, behind the buffers that the layout tool puts
# on ports and long nets, and behind the inverter pairs that its timing
# repair may put there (cells named rebuffer<N>).
proc driver_behind_buffers {net} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !([string match BUF* [[$driver getMaster] getName]] ||
        ([string match INV* [[$driver getMaster] getName]] && [string match rebuffer* [$driver getName]]))} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return $driver
}

# The clock port that reaches a flip-flop, through gates and buffers.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          if {[$driver findITerm $pin] ne "NULL"} {
            set next [[$driver findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# The highest routing layer allowed, from the level's locked limits.
set limits [open signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(M[0-9])"} [read $limits] -> top_layer
close $limits
set top_level [string range $top_layer 1 end]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set setup [open flow/$design/setup.tcl]
regexp {set signal_layers\s+M([0-9])-M([0-9])} [read $setup] -> low high
close $setup
expect {$high <= $top_level} "signal layers reach M$high, above $top_layer"
foreach bterm [$block getBTerms] {
  lassign [pin_place [$bterm getName]] side layer
  expect {[string range $layer 1 end] <= $top_level} "pin [$bterm getName] on $layer, above $top_layer"
}

# ----------------------------------------------------------------------------
# Cells inside the core and clear of the keep-outs
# ----------------------------------------------------------------------------

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set outside 0
set kept_out 0
foreach inst [$block getInsts] {
  if {![is_cell $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < [$core xMin] || $y < [$core yMin] || $x >= [$core xMax] || $y >= [$core yMax]} {
    incr outside
  }
  foreach box $blockages {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      incr kept_out
    }
  }
}
expect {$outside == 0} "$outside cells outside the core"
expect {$kept_out == 0} "$kept_out cells in placement blockages"

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------

# Utilization is read on the floorplan's database of the same build, where
# the synthesized netlist with its scan flip-flops meets the fixed outline
# before the layout tool adds or sizes any cell: the tile's cells over its
# core, and the band's cells with a buffer for each of its ports over the
# band's rows. The cells come from that DEF's components.
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : \
  [file join [file dirname $::env(CHECK_DEF)] 2_floorplan.def]}]
set channel [open $floorplan_def]
set text [read $channel]
close $channel
set floorplan_cells [dict create]
set components [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]
foreach {match name master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} $components] {
  set cell [[ord::get_db] findMaster $master]
  if {$cell ne "NULL" && [$cell getType] eq "CORE"} {
    dict set floorplan_cells [string map {\\ {}} $name] [expr {[um [$cell getWidth]] * [um [$cell getHeight]]}]
  }
}
expect {[dict size $floorplan_cells] > 0} "no cells in the floorplan $floorplan_def"
set utilization_tolerance 1.0

# Spare flip-flops stay off the chains, and spares count in utilization
# where their rows are.
proc is_spare {inst} { string match spare_* [$inst getName] }
set flops [lmap inst [$block getInsts] { expr {[is_flop $inst] && ![is_spare $inst] ? $inst : [continue]} }]
set tiles [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
  [lmap inst [$block getInsts] { expr {[is_tile $inst] ? $inst : [continue]} }]]

if {$design eq "dec_lane"} {
  set cells [tcl::mathop::+ 0.0 {*}[dict values $floorplan_cells]]
  set utilization [expr {100.0 * $cells / ([um [$core dx]] * [um [$core dy]])}]
  puts [format "utilization %.1f %%" $utilization]
  expect {abs($utilization - 60.0) <= $utilization_tolerance} [format "utilization %.1f %%, not 60 %%" $utilization]

  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_place $name] side layer
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set wanted [expr {[string match win_* $name] ? "north" : "south"}]
    expect {$side eq $wanted && $layer eq "M5"} "pin $name on $side $layer, not $wanted M5"
  }

  lassign [trace_chain scan_in] chain end
  puts "chain lane: [llength $chain] flip-flops of [llength $flops], to $end"
  expect {$end eq "scan_out" && [llength $chain] == [llength $flops]} "the chain from scan_in misses flip-flops or scan_out"
}

if {$design eq "dec_top"} {
  set names [lmap tile $tiles { $tile getName }]
  expect {$names eq {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}} "tiles west to east are $names"
  foreach tile $tiles {
    expect {[$tile getOrient] eq "R0"} "[$tile getName] is turned to [$tile getOrient]"
  }
  for {set lane 1} {$lane < [llength $tiles]} {incr lane} {
    set gap [um [expr {[[[lindex $tiles $lane] getBBox] xMin] - [[[lindex $tiles $lane-1] getBBox] xMax]}]]
    expect {$gap >= 1.0 && $gap <= 10.0} [format "channel %d is %.2f um, not 1 to 10 um" $lane $gap]
  }
  set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
  puts [format "outline %.1f x %.1f um, %.2f to 1" [um [$die dx]] [um [$die dy]] $aspect]
  expect {$aspect >= 3.45 && $aspect <= 3.55} [format "outline %.2f to 1, not 3.45 to 3.55" $aspect]

  # Band: every cell of the floorplan but the north strip's win_ready
  # registers and spares, and a buffer for each port but the window inputs,
  # over the rows below the tiles.
  set band_top [[[lindex $tiles 0] getBBox] yMin]
  set strip_cells {}
  set band_ports 0
  foreach bterm [$block getBTerms] {
    if {[string match win_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
      continue
    }
    incr band_ports
    if {[string match win_ready* [$bterm getName]]} {
      lappend strip_cells [driver_behind_buffers [$bterm getNet]]
    }
  }
  set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set cells [expr {$band_ports * [um [$port_buffer getWidth]] * [um [$port_buffer getHeight]]}]
  set cells [expr {$cells + [tcl::mathop::+ 0.0 {*}[dict values $floorplan_cells]]}]
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [[$inst getBBox] yMin] >= $band_top} {
      lappend strip_cells $inst
    }
  }
  foreach inst $strip_cells {
    set name [string map {\\ {}} [$inst getName]]
    if {[is_spare $inst] && ![dict exists $floorplan_cells $name]} {
      continue
    }
    expect {[dict exists $floorplan_cells $name]} "win_ready register $name is not in the floorplan"
    if {[dict exists $floorplan_cells $name]} {
      set cells [expr {$cells - [dict get $floorplan_cells $name]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $band_top} {
      set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
    }
  }
  set utilization [expr {100.0 * $cells / $rows}]
  puts [format "band utilization %.1f %%" $utilization]
  expect {abs($utilization - 52.0) <= $utilization_tolerance} [format "band utilization %.1f %%, not 52 %%" $utilization]

  # Clamps: each output of lanes four to seven on a net with its clamp alone,
  # which stands under the tile within reach of the pin.
  set clamped     0
  set farthest    0.0
  set clamp_reach 3.0
  foreach tile [lrange $tiles 4 7] {
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads [lmap load [$net getITerms] { expr {$load eq $iterm ? [continue] : [$load getInst]} }]
      if {![llength $loads]} {
        continue
      }
      set pin "[$tile getName]/[[$iterm getMTerm] getName]"
      set clamp [lindex $loads 0]
      expect {[llength $loads] == 1 && ![llength [$net getBTerms]] && [string match u_iso_lane*/* [$clamp getName]] && [string match AND2* [[$clamp getMaster] getName]]} \
        "$pin drives [lmap load $loads { $load getName }] beside its clamp"
      set box [$iterm getBBox]
      set cell [$clamp getBBox]
      set reach [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2) + abs(([$box yMin] + [$box yMax]) / 2 - ([$cell yMin] + [$cell yMax]) / 2)}]]
      set farthest [expr {max($farthest, $reach)}]
      incr clamped
    }
  }
  puts [format "clamps: %d, the farthest %.2f um from its pin" $clamped $farthest]
  set clamp_cells [llength [lmap inst [$block getInsts] { expr {[string match u_iso_lane*/* [$inst getName]] && [string match AND2* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
  expect {$clamped == $clamp_cells} "$clamped outputs of the switched lanes reach $clamp_cells clamps"
  expect {$farthest <= $clamp_reach} [format "a clamp stands %.2f um from its pin" $farthest]

  # Pins: windows above their lane, slots below it, shared core ports within
  # the middle channel's width, register port and test on the west edge.
  set middle_west [um [[[lindex $tiles 3] getBBox] xMax]]
  set middle_east [um [[[lindex $tiles 4] getBBox] xMin]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_place $name] side layer along
    set lane -1
    if {[regexp {^win_(valid|ready)\[([0-9]+)\]} $name -> field bit]} { set lane $bit }
    if {[regexp {^win_bytes\[([0-9]+)\]} $name -> bit]} { set lane [expr {$bit / 128}] }
    if {[regexp {^win_(start|end)\[([0-9]+)\]} $name -> field bit]} { set lane [expr {$bit / 16}] }
    if {[regexp {^uop_(valid)\[([0-9]+)\]} $name -> field bit]} { set lane $bit }
    if {[regexp {^uop_kind\[([0-9]+)\]} $name -> bit]} { set lane [expr {$bit / 3}] }
    if {[regexp {^uop_data\[([0-9]+)\]} $name -> bit]} { set lane [expr {$bit / 96}] }
    if {[regexp {^uop_offset\[([0-9]+)\]} $name -> bit]} { set lane [expr {$bit / 8}] }
    if {$lane >= 0} {
      set box [[lindex $tiles $lane] getBBox]
      set wanted [expr {[string match win_* $name] ? "north" : "south"}]
      expect {$side eq $wanted && $along >= [um [$box xMin]] && $along <= [um [$box xMax]]} "pin $name is not on the $wanted edge over lane $lane"
    } elseif {[regexp {^(crd_|clk$|rst_n$)} $name]} {
      expect {$side eq "south" && $along > $middle_west && $along < $middle_east} "pin $name is not in the middle channel's width on the south edge"
    } elseif {[regexp {^win_flush} $name]} {
      expect {$side eq "north" && $along > $middle_west && $along < $middle_east} "pin $name is not in the middle channel's width on the north edge"
    } elseif {[regexp {^(rp_|scan_|test_mode)} $name]} {
      expect {$side eq "west"} "pin $name is not on the west edge"
    }
  }

  # Chains: nine, each within one clock and one supply, none ending on a
  # synchronizer's first stage, and the ISO bit of CTRL in none.
  set chained 0
  for {set chain 0} {$chain < 9} {incr chain} {
    lassign [trace_chain "scan_in\[$chain\]"] members end
    set clocks [lsort -unique [lmap inst $members { expr {[is_tile $inst] ? "clk" : [clock_of $inst]} }]]
    set chain_tiles [lmap inst $members { expr {[is_tile $inst] ? [$inst getName] : [continue]} }]
    set band [llength [lmap inst $members { expr {[is_tile $inst] ? [continue] : $inst} }]]
    incr chained $band
    puts "chain $chain: tiles {$chain_tiles}, $band flip-flops, clocks {$clocks}, to $end"
    expect {$end eq "scan_out\[$chain\]"} "chain $chain ends at '$end'"
    expect {[llength $clocks] == 1} "chain $chain crosses clocks $clocks"
    if {$chain < 4} {
      expect {$chain_tiles eq "u_lane$chain" && $clocks eq "clk"} "chain $chain is not lane $chain and clk flip-flops"
    } elseif {$chain < 8} {
      expect {$chain_tiles eq "u_lane$chain" && $band == 0} "chain $chain is not lane $chain alone"
    } else {
      expect {$chain_tiles eq "" && $clocks eq "rp_clk"} "chain 8 is not the rp_clk flip-flops"
    }
    if {[llength $members]} {
      expect {![string match *stage1* [[lindex $members end] getName]]} "chain $chain ends on a synchronizer's first stage"
    }
  }
  set plain [lmap inst $flops { expr {[string match DFFHQN* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
  expect {[llength $plain] == 1 && [string match *ctrl_iso* [lindex $plain 0]]} "flip-flops without scan: $plain"
  expect {$chained == [llength $flops] - [llength $plain]} "$chained of [expr {[llength $flops] - [llength $plain]}] scan flip-flops are chained"
}

puts "$checked checked, $faults failed"
exit [expr {$faults ? 1 : 0}]
