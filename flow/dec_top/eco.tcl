# ============================================================================
# eco.tcl : the top's own edits on the routed database
# ============================================================================

# Sourced by flow/eco.tcl on the routed and filled top, with the routed
# parasitics read, before timing repair.

# ----------------------------------------------------------------------------
# Tile clocks balanced on the routed wires
# ----------------------------------------------------------------------------

# The tree builder balances the band's registers against each tile's insertion
# delay from its view on estimated wires. After routing, the tree's long
# upper-metal nets come out faster than estimated and its low-metal leaves
# slower, so that some tiles see the clock well before the band registers
# that share their paths (run 18: tiles 5 to 7 at 258.8 to 259.8 ps at SS,
# their band registers at 266.1 to 288.0). Each tile whose arrival lies more
# than clock_balance_slack before the middle of its band registers' range at
# SS gets one buffer or delay cell ahead of its clock pin: of the cells
# below, the one that leaves the least spread between the tile and those
# registers, the larger of SS and FF, if it leaves less than none does. The
# arrivals are read as flow/report.tcl reads them, the tile's as its pin's
# arrival with its view's insertion delay.
set clock_balance_slack 5.0
set clock_balance_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}

proc tile_time {tile scene} {
  expr {[clock_arrival [get_pins [$tile getName]/clk] $scene] + [view_insertion [dict get $::tile_views $scene]]}
}

proc balance_tile_clocks {} {
  set block [ord::get_db_block]
  unset_dont_use $::hold_cells
  set added 0
  foreach tile [$block getInsts] {
    if {[[$tile getMaster] getType] ne "BLOCK"} {
      continue
    }
    set times {}
    foreach inst [tile_path_registers [list $tile]] {
      set time [clock_arrival [get_pins [$inst getName]/CLK] slow]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      continue
    }
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    set before [tile_time $tile slow]
    set ranges [dict create slow [band_range $tile slow] fast [band_range $tile fast]]
    set spread_before [tile_spread $tile $ranges]
    if {$middle - $before <= $::clock_balance_slack} {
      puts [format "clock balance: %s at %.1f ps, its band registers %.1f to %.1f: kept" [$tile getName] $before \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      continue
    }
    set pin [$tile findITerm clk]
    set box [$pin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {[[$tile getBBox] yMin] - 2000}]]
    set cell [insert_buffer -buffer_cell [lindex $::clock_balance_cells 0] -load_pins [get_pins [$tile getName]/clk] \
      -location [list $x $y] -buffer_name clock_balance -net_name clock_balance]
    set best ""
    set best_spread $spread_before
    foreach master $::clock_balance_cells {
      replace_cell $cell $master
      set spread [tile_spread $tile $ranges]
      if {$spread < $best_spread} {
        set best $master
        set best_spread $spread
      }
    }
    if {$best eq ""} {
      remove_buffers [list [get_full_name $cell]]
      puts [format "clock balance: %s at %.1f ps: no cell leaves less than %.1f ps" [$tile getName] $before $spread_before]
      continue
    }
    replace_cell $cell $best
    incr added
    puts [format "clock balance: %s from %.1f to %.1f ps by %s, its band registers %.1f to %.1f; spread %.1f ps before, %.1f after (FF %.1f, band %.1f to %.1f)" \
      [$tile getName] $before [tile_time $tile slow] $best [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      $spread_before $best_spread [tile_time $tile fast] {*}[dict get $ranges fast]]
  }
  set_dont_use $::hold_cells
  puts "clock balance: $added tiles delayed"
}

proc band_range {tile scene} {
  set times {}
  foreach inst [tile_path_registers [list $tile]] {
    set time [clock_arrival [get_pins [$inst getName]/CLK] $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# The larger spread, of SS and FF, between a tile and its band registers
proc tile_spread {tile ranges} {
  set worst 0.0
  dict for {scene range} $ranges {
    set time [tile_time $tile $scene]
    lassign $range low high
    set worst [expr {max($worst, max($high, $time) - min($low, $time))}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Late ungated registers on tile paths
# ----------------------------------------------------------------------------

# The tree builder balances the band's ungated registers against the gated
# ones by strings of small buffers, and after routing a few of them come out
# well after the rest: in run 36's trial M two valid bits of S1 arrived at
# 276.7 and 277.5 ps at SS, where the other band registers on tile paths lay
# within 244.6 to 268.3 ps. A register on a tile path that arrives more than
# band_arrival_window after the earliest of them, and stands behind no clock
# gate, moves to the nearest net of the ungated tree, a leaf or a level
# above, whose driver stands within band_leaf_reach and whose loads see the
# clock inside that window. These nets carry the same clock, so nothing but
# the arrival changes.
set band_arrival_window 22.0
set band_leaf_reach     20.0

proc behind_gate {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rejoin_late_registers {} {
  set arrival [dict create]
  foreach inst [tile_path_registers] {
    set time [clock_arrival [get_pins [$inst getName]/CLK] slow]
    if {$time ne ""} {
      dict set arrival $inst $time
    }
  }
  set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
  set bound [expr {$earliest + $::band_arrival_window}]

  # Nets of the ungated tree, at any level, and the arrival at their loads
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        break
      }
    }
    if {$load eq "" || [behind_gate $net]} {
      continue
    }
    set time [clock_arrival [get_pins $load] slow]
    if {$time ne "" && $time >= $earliest && $time <= $bound - 2.0} {
      dict set leaves $net [inst_center $inst]
    }
  }

  set moved 0
  dict for {inst time} $arrival {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$time <= $bound || [behind_gate $net]} {
      continue
    }
    lassign [inst_center $inst] x y
    set best ""
    set best_distance $::band_leaf_reach
    dict for {leaf place} $leaves {
      lassign $place leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$leaf ne $net && $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "late register: %s at %.1f ps, no ungated net within %.0f um" [$inst getName] $time $::band_leaf_reach]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "late register: %s from %.1f to %.1f ps at SS, on %s %.1f um away" [$inst getName] $time \
      [clock_arrival [get_pins [$inst getName]/CLK] slow] [$best getName] $best_distance]
  }
  puts "late registers: $moved moved, bound [format %.1f $bound] ps"
}

# ----------------------------------------------------------------------------
# Tile metal at the tile's edges
# ----------------------------------------------------------------------------

# The tile's abstract leaves M5 open along its north and south edges, where
# its pins stand, but the tile's own routes also run there now and then: in
# release 3.1's first layout a via of a top net landed 0.28 um inside lane
# 2's south edge, on the tile's scan_out route, which only the merged GDS
# showed (a short at sign-off's LVS and an M5 marker at its DRC).
# flow/tile_bands.py finds the tile's metal in those bands, away from its
# pins, and the top's nets that touch it. That metal is closed to the top's
# routes here, and those nets are routed again by the ECO's route.
proc clear_tile_band_metal {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  set tile_def [file join [file dirname $::env(TILE_LEF)] 6_final.def]
  set lines [split [exec python3 $::env(FLOW_DIR)/tile_bands.py --tile-def $tile_def --top-def $::input_def] \n]
  set closed 0
  set routed 0
  foreach line $lines {
    switch -- [lindex $line 0] {
      OBS {
        odb::dbObstruction_create $block $layer {*}[lrange $line 1 4]
        incr closed
      }
      NET {
        set wire [[$block findNet [lindex $line 1]] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        lappend ::band_nets [lindex $line 1]
        incr routed
      }
      "" {}
      default {
        error "tile bands: unread line '$line'"
      }
    }
  }
  puts "tile bands: $closed pieces of tile metal closed, $routed top nets to route again"
}

# ----------------------------------------------------------------------------
# Window inputs under the setup target
# ----------------------------------------------------------------------------

# Each window port drives its tile pin through one cell, which hold repair
# sizes for FF alone. After that repair the worst window ends at SS
# (win_start[0] of lanes 1 and 4 to 6) kept 8 to 13 ps of hold at FF in
# sign-off, more than they need (run 44). A window port whose end has less
# than window_setup_target of setup gets, from buffers and delay cells in
# every flavour, the cell with the most setup that keeps the final hold
# margin, both as the flow reads them here.
set window_setup_target 34.0
set window_cells {}
foreach base {BUFx2 BUFx3 BUFx4 BUFx4f HB1xp67 HB2xp67} {
  foreach flavour {SL L R} {
    lappend window_cells ${base}_ASAP7_75t_$flavour
  }
}

proc size_window_inputs {} {
  unset_dont_use $::hold_cells
  set changed 0
  foreach port [get_ports {win_valid[*] win_bytes[*] win_start[*] win_end[*] win_flush win_flush_offset[*]}] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [get_cells -of_objects $loads]
    set master [get_property $inst ref_name]
    if {[lsearch -exact $::window_cells $master] < 0} {
      continue
    }
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set setup_before [get_property $output slack_max]
    set hold_before  [get_property $output slack_min]
    if {$setup_before >= $::window_setup_target} {
      continue
    }
    set best $master
    set best_setup $setup_before
    set best_hold $hold_before
    foreach cell $::window_cells {
      replace_cell $inst $cell
      set setup [get_property $output slack_max]
      set hold  [get_property $output slack_min]
      if {$hold >= $::final_hold_margin && $setup > $best_setup} {
        set best $cell
        set best_setup $setup
        set best_hold $hold
      }
    }
    replace_cell $inst $best
    if {$best ne $master} {
      incr changed
    }
    puts [format "window input %s: %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" [get_full_name $port] \
      $master $best $setup_before $best_setup $hold_before $best_hold]
  }
  set_dont_use $::hold_cells
  puts "window inputs: $changed cells changed"
}

set band_nets {}
clear_tile_band_metal
rejoin_late_registers
balance_tile_clocks

# The window inputs follow hold repair, which flow/eco.tcl runs after these
# edits.
proc after_hold_repair {} {
  size_window_inputs
}
