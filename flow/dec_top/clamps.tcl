# ============================================================================
# clamps.tcl : isolation clamps under their tiles, closed to repair
# ============================================================================

# An output of lanes four to seven floats while VDD_SW is off, so its net
# must reach its clamp and no other cell. Repair buffered such nets and
# rebuilt clamps together with the logic behind them, so these nets and
# every cell of the clamps are marked dont_touch before the first repair.
# Each clamp is fixed in the band's top rows under its own pin, which keeps
# the unbuffered net about 2 um long.

set band_top [ord::microns_to_dbu [expr {$margin + $band_height}]]

# The band's top rows, from the tiles down
set clamp_row_list {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $band_top} {
    lappend clamp_row_list [list [[$row getBBox] yMin] $row]
  }
}
set clamp_row_list [lmap entry [lrange [lsort -integer -decreasing -index 0 $clamp_row_list] 0 $clamp_rows-1] { lindex $entry 1 }]

# Cells that stand in those rows already: taps and end caps
array set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $clamp_row_list {
    if {[$box yMin] < [[$row getBBox] yMax] && [$box yMax] > [[$row getBBox] yMin]} {
      lappend taken($row) [list [$box xMin] [$box xMax]]
    }
  }
}

# The first free x at or past the given one in a row, on the site grid.
proc free_site {row x width} {
  upvar #0 taken taken
  set origin [lindex [$row getOrigin] 0]
  set step   [$row getSpacing]
  set x [expr {$origin + max(0, round(double($x - $origin) / $step)) * $step}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken($row) {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$origin + int(ceil(double($high - $origin) / $step)) * $step}]
        set moved 1
      }
    }
  }
  return $x
}

set kept 0
for {set lane 4} {$lane < 8} {incr lane} {
  set tile [$block findInst u_lane$lane]

  # Each output's net holds its clamp alone
  set clamps {}
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set clamp [lindex $loads 0]
    if {[llength $loads] > 1 || [llength [$net getBTerms]] || ![string match u_iso_lane$lane/* [$clamp getName]]} {
      error "clamps: [$tile getName]/[[$iterm getMTerm] getName] drives [lmap load $loads { $load getName }] beside its clamp"
    }
    $net setDoNotTouch 1
    set pin [$iterm getBBox]
    lappend clamps [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $clamp]
  }

  # Round robin over the rows in pin order, each clamp centred under its pin
  # or pushed east of its neighbour
  set index 0
  foreach entry [lsort -integer -index 0 $clamps] {
    lassign $entry pin_x clamp
    set row   [lindex $clamp_row_list [expr {$index % $clamp_rows}]]
    set width [[$clamp getMaster] getWidth]
    set x     [free_site $row [expr {$pin_x - $width / 2}] $width]
    $clamp setOrient [$row getOrient]
    $clamp setLocation $x [[$row getBBox] yMin]
    $clamp setPlacementStatus FIRM
    lappend taken($row) [list $x [expr {$x + $width}]]
    incr index
  }
  puts "clamps: lane $lane, [llength $clamps] clamps in the top $clamp_rows rows under their pins"
}

# Every cell of the clamps, the enable's inverter too
foreach inst [$block getInsts] {
  if {[string match u_iso_lane*/* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "clamps: $kept cells and their tiles' output nets are dont_touch"
