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

balance_tile_clocks
