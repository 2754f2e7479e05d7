# ============================================================================
# clock.tcl : decode stage clock trees and the trunk's routing rule
# ============================================================================

# clk enters at the middle of the south edge, and its tree is balanced
# against each tile's insertion delay, which the tree builder takes from the
# tile's timing view, so that the tiles' registers and the band's arrive
# together. rp_clk gets its own small tree at the band's west end.

clock_tree_synthesis -max_skew $clock_skew -apply_ndr none \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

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
