# ============================================================================
# clock.tcl : decode stage clock trees and the trunk's routing rule
# ============================================================================

# clk enters at the middle of the south edge, and its tree is balanced
# against each tile's insertion delay, which the tree builder takes from the
# tile's timing view, so that the tiles' registers and the band's arrive
# together. rp_clk gets its own small tree at the band's west end.

# ----------------------------------------------------------------------------
# Clock gates by column
# ----------------------------------------------------------------------------

# Run 16's routed clock nets showed the cause of the spread between tile and
# band registers: a single clock gate drove registers across the band, the
# stack engine's S0 gate 459 of them over 221 um, and the subtree below it,
# 25 buffers on long low-metal nets, arrived 19.4 ps apart at SS after
# routing, where the tree builder had estimated them together. Each gate
# whose registers lie under more than one tile is therefore cloned, one gate
# for each tile column that holds its registers, each placed among them, so
# that every gated clock net stays within a column. A clone has the gate's
# clock, enable and test enable; a column with fewer than clone_minimum of
# the gate's registers joins its neighbour, since the tree builder may leave
# a very small clock without a tree.
set clone_minimum 12
set clock_cluster_diameter 25
set clock_buffer_distance 40

proc tile_column_edges {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend tiles [[$inst getBBox] xMin]
    }
  }
  lrange [lsort -integer $tiles] 1 end
}

proc column_of {x edges} {
  set column 0
  foreach edge $edges {
    if {$x >= $edge} {
      incr column
    }
  }
  return $column
}

proc clone_clock_gates {minimum} {
  set block [ord::get_db_block]
  set edges [tile_column_edges]
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    # The gate's registers by column
    set groups [dict create]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      dict lappend groups [column_of [expr {([$box xMin] + [$box xMax]) / 2}] $edges] $iterm
    }
    if {[dict size $groups] < 2} {
      continue
    }
    # Small columns join the nearest column that holds more
    set columns [lsort -integer [dict keys $groups]]
    foreach column $columns {
      set sinks [dict get $groups $column]
      if {[llength $sinks] >= $minimum || [dict size $groups] < 2} {
        continue
      }
      set nearest ""
      foreach other [dict keys $groups] {
        if {$other != $column && ($nearest eq "" || abs($other - $column) < abs($nearest - $column))} {
          set nearest $other
        }
      }
      dict lappend groups $nearest {*}$sinks
      dict unset groups $column
    }
    if {[dict size $groups] < 2} {
      continue
    }
    # The gate keeps its largest column; each other column gets a clone
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
      [concat {*}[lmap {column sinks} $groups { list $column [llength $sinks] }]]] 0]
    incr gates
    dict for {column sinks} $groups {
      set x 0
      set y 0
      foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$x / [llength $sinks]}]
      set y [expr {$y / [llength $sinks]}]
      if {$column == $largest} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_col$column"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_col$column"]
        $net setSigType [$output getSigType]
        [$gate findITerm GCLK] connect $net
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    }
  }
  puts "clock gates by column: $gates gates cloned into $clones more"
}

clone_clock_gates $clone_minimum
legalize

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -max_skew $clock_skew -apply_ndr none \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Isolation bit
# ----------------------------------------------------------------------------

# The ISO bit of CTRL launches the clamps of the switched lanes, whose
# outputs cross the band twice on the way to scan_out. Balanced with the
# band, it was clocked 58.6 ps after the reference register of the ports'
# budgets (run 43). Its clock pin moves up the tree to the highest net whose
# arrival at SS stays within iso_clock_lead of the registers' mean arrival,
# which keeps it inside sign-off's limit of 50 ps for registers on port
# paths with room for the routes to come. Only register writes from the
# register port, with some 125 ps to spare, end at it.
set iso_clock_lead 35.0

proc raise_clock_pin {inst lead} {
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} {
      set time [clock_arrival $pin slow]
      if {$time ne ""} {
        lappend sinks $time
      }
    }
  }
  set mean [expr {[::tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set best $net
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set time [clock_arrival [get_pins [$driver getName]/A] slow]
    if {$time eq "" || $time < $mean - $lead} {
      break
    }
    set best $net
  }
  $iterm disconnect
  $iterm connect $best
  puts [format "clock pin of %s on %s, %.1f ps at SS against a mean of %.1f ps" [$inst getName] [$best getName] \
    [clock_arrival [get_pins [$inst getName]/CLK] slow] $mean]
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_reg_port.ctrl_iso*} [$inst getName]]} {
    raise_clock_pin $inst $iso_clock_lead
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The levels of the tree above its leaves drive only clock buffers. Such nets
# reach no register or tile, so they route on M6 and M7, the clock layers of
# this level, and form the trunk along the band. They get twice the width and
# spacing of those layers.
create_ndr -name clock_trunk -width {M6 *2 M7 *2} -spacing {M6 *2 M7 *2}

# The nets of a clock's tree from its port, through the tree's buffers.
proc tree_nets {port} {
  set found {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc drives_buffers_only {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr loads
  }
  expr {$loads > 0}
}

set trunk 0
foreach net [tree_nets clk] {
  if {[drives_buffers_only $net]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "clock trunk: $trunk nets with double width and spacing"
