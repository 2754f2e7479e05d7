# ============================================================================
# bumps.tcl : bump map at 50 um pitch and sign-off feed points
# ============================================================================

set bump_pitch 50.0
set bump_pad   16.0

# The bumps stand on a 50 um grid centred on the die, as many as fit with
# their 16 um pads inside it. The row over the band alternates VDD and VSS
# along its whole length. Above it, bumps whose pads lie wholly over the
# switched region take VDD_SW, and the others alternate VDD and VSS.
proc bump_sites {length pitch pad} {
  set count [expr {int(floor(($length - $pad) / $pitch)) + 1}]
  set first [expr {($length - ($count - 1) * $pitch) / 2}]
  set sites {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sites [expr {$first + $index * $pitch}]
  }
  return $sites
}

# The M9 strap of the net nearest the bump, and the point on it under the
# bump's centre, or as near as the strap reaches.
proc feed_point {net_name x y} {
  set net [[ord::get_db_block] findNet $net_name]
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set low  [ord::dbu_to_microns [$box xMin]]
      set high [ord::dbu_to_microns [$box xMax]]
      set centre [expr {($low + $high) / 2}]
      set bottom [ord::dbu_to_microns [$box yMin]]
      set top    [ord::dbu_to_microns [$box yMax]]
      set distance [expr {abs($centre - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $centre [expr {min(max($y, $bottom), $top)}]]
      }
    }
  }
  lrange $best 1 2
}

set bumps {}
set row 0
foreach y [bump_sites $die_height $bump_pitch $bump_pad] {
  set column 0
  foreach x [bump_sites $die_width $bump_pitch $bump_pad] {
    if {$row > 0 && $x - $bump_pad / 2 >= $switched_west} {
      set net VDD_SW
    } else {
      set net [lindex {VDD VSS} [expr {($column + $row) % 2}]]
    }
    lappend bumps [list $net $x $y]
    incr column
  }
  incr row
}

set channel [open $::env(BLOCK_DIR)/power_sources.toml w]
puts $channel "# Bump map of dec_top at $bump_pitch um pitch: one feed point on M9 under each bump."
puts $channel "\[power\]"
foreach net_name {VDD VDD_SW VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump net x y
    if {$net eq $net_name} {
      lassign [feed_point $net $x $y] feed_x feed_y
      lappend points [format {["M9", %.3f, %.3f]} $feed_x $feed_y]
      puts [format "bump %-6s at %7.2f %6.2f, fed at %7.3f %7.3f" $net $x $y $feed_x $feed_y]
    }
  }
  puts $channel "sources.$net_name = \[[join $points {, }]\]"
}
close $channel
