# ============================================================================
# bumps.tcl : bump map at 50 um pitch and sign-off feed points
# ============================================================================

set bump_pitch 50.0
set bump_pad   16.0

# The bumps stand on a 50 um grid centred on the die, as many as fit with
# their 16 um pads inside it. VSS returns the current of both domains, so
# the row over the band alternates VSS and VDD starting with VSS, which puts
# VSS at both ends and the middle of the die. Above it, bumps whose pads lie
# wholly over the switched region take VDD_SW, a pad across the region's
# west edge takes VSS, the one supply of the tiles on both sides, and the
# bumps over the always-on tiles take VDD.
proc bump_sites {length pitch pad} {
  set count [expr {int(floor(($length - $pad) / $pitch)) + 1}]
  set first [expr {($length - ($count - 1) * $pitch) / 2}]
  set sites {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sites [expr {$first + $index * $pitch}]
  }
  return $sites
}

# M9 is thin, so a bump feeds the mesh over its whole pad: each M9 strap of
# the bump's net under the pad gets a feed point at the pad's middle and at
# both its edges. A pad over no strap of its net feeds the nearest one.
proc feed_points {net_name x y pad} {
  set net    [[ord::get_db_block] findNet $net_name]
  set points {}
  set nearest {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set bottom [ord::dbu_to_microns [$box yMin]]
      set top    [ord::dbu_to_microns [$box yMax]]
      if {abs($centre - $x) <= $pad / 2} {
        foreach along [list [expr {$y - $pad / 2}] $y [expr {$y + $pad / 2}]] {
          lappend points [list $centre [expr {min(max($along, $bottom), $top)}]]
        }
      }
      if {$nearest eq "" || abs($centre - $x) < [lindex $nearest 0]} {
        set nearest [list [expr {abs($centre - $x)}] $centre [expr {min(max($y, $bottom), $top)}]]
      }
    }
  }
  if {![llength $points]} {
    set points [list [lrange $nearest 1 2]]
  }
  lsort -unique $points
}

set bumps {}
set row 0
foreach y [bump_sites $die_height $bump_pitch $bump_pad] {
  set column 0
  foreach x [bump_sites $die_width $bump_pitch $bump_pad] {
    if {$row == 0} {
      set net [lindex {VSS VDD} [expr {$column % 2}]]
    } elseif {$x - $bump_pad / 2 >= $switched_west} {
      set net VDD_SW
    } elseif {$x + $bump_pad / 2 > $switched_west} {
      set net VSS
    } else {
      set net VDD
    }
    lappend bumps [list $net $x $y]
    incr column
  }
  incr row
}

# The sources are written for sign-off as a configuration of their own.
set channel [open $::env(BLOCK_DIR)/dec_top_power.toml w]
puts $channel "# [string repeat = 76]"
puts $channel "# dec_top_power.toml : bump feed points, written by flow/dec_top/bumps.tcl"
puts $channel "# [string repeat = 76]"
puts $channel ""
puts $channel "\[power\]"
foreach net_name {VDD VDD_SW VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump net x y
    if {$net eq $net_name} {
      set feeds [feed_points $net $x $y $bump_pad]
      foreach feed $feeds {
        lappend points [format {["M9", %.3f, %.3f]} {*}$feed]
      }
      puts [format "bump %-6s at %7.2f %6.2f, %d feed points" $net $x $y [llength $feeds]]
    }
  }
  puts $channel "sources.$net_name = \[[join $points {, }]\]"
}
close $channel
