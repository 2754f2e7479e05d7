# ============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ============================================================================

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# One cell of each kind, largest first, so that the flip-flop takes the
# place nearest the centre and the small gates fill round it.
set spare_cells {
  flop   SDFHx1_ASAP7_75t_R
  xor2   XOR2xp5_ASAP7_75t_R
  xnor2  XNOR2xp5_ASAP7_75t_R
  buf4   BUFx4_ASAP7_75t_R
  and2   AND2x2_ASAP7_75t_R
  and3   AND3x1_ASAP7_75t_R
  or2    OR2x2_ASAP7_75t_R
  or3    OR3x1_ASAP7_75t_R
  aoi22  AOI22xp5_ASAP7_75t_R
  oai22  OAI22xp5_ASAP7_75t_R
  buf    BUFx2_ASAP7_75t_R
  nand3  NAND3xp33_ASAP7_75t_R
  nor3   NOR3xp33_ASAP7_75t_R
  aoi21  AOI21xp5_ASAP7_75t_R
  oai21  OAI21xp5_ASAP7_75t_R
  nand2  NAND2xp5_ASAP7_75t_R
  nor2   NOR2xp33_ASAP7_75t_R
  inv    INVx1_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Spans taken in each row by placed cells and by placement blockages, in
# database units.
proc spare_taken_spans {rows} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach row $rows {
    dict set spans $row {}
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        dict lappend spans $row [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $spans
}

# The free x on the row's site grid nearest to the wanted one, or "" when
# the row has no room for the width.
proc spare_free_x {row spans wanted width} {
  set box    [$row getBBox]
  set origin [lindex [$row getOrigin] 0]
  set step   [$row getSpacing]
  set snap   [expr {$origin + round(double($wanted - $origin) / $step) * $step}]
  set candidates [list $snap]
  foreach span $spans {
    lassign $span low high
    lappend candidates [expr {$origin + int(ceil(double($high - $origin) / $step)) * $step}]
    lappend candidates [expr {$origin + int(floor(double($low - $width - $origin) / $step)) * $step}]
  }
  set best ""
  foreach x $candidates {
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set clear 1
    foreach span $spans {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($x - $wanted) < abs($best - $wanted))} {
      set best $x
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# One group
# ----------------------------------------------------------------------------

# Creates the group NAME round the centre (microns) in the given rows: the
# cells of spare_cells (or the contents given), the extra cells given as
# kind and master pairs, and a tie cell whose output holds every input of
# the group low. Each cell takes
# the free site nearest the centre, and is fixed and closed to repair. The
# flip-flop stays open to the clock tree builder, which stops on a
# dont_touch register, but it is fixed and on the tie net like the rest.
proc place_spare_group {name centre_x centre_y rows {extra {}} {contents {}}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set cx    [ord::microns_to_dbu $centre_x]
  set cy    [ord::microns_to_dbu $centre_y]
  set spans [spare_taken_spans $rows]

  set cells {}
  if {$contents eq ""} {
    set contents $::spare_cells
  }
  foreach {kind master} [concat $contents $extra] {
    lappend cells [list $kind $master]
  }
  lappend cells [list tie $::spare_tie_cell]

  set net [odb::dbNet_create $block ${name}_tielo]
  $net setSigType SIGNAL
  set count [dict create]
  set placed {}
  foreach cell $cells {
    lassign $cell kind master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    dict incr count $kind
    set index [dict get $count $kind]
    set inst_name [expr {$index == 1 ? "${name}_$kind" : "${name}_${kind}_$index"}]
    set width [$master getWidth]

    # Nearest free site over the group's rows
    set best ""
    foreach row $rows {
      set row_y [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2}]
      set x [spare_free_x $row [dict get $spans $row] [expr {$cx - $width / 2}] $width]
      if {$x eq ""} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $cx) + abs($row_y - $cy)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
    if {$best eq ""} {
      error "spares: no room for $inst_name in the rows of $name"
    }
    lassign $best cost row x
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend spans $row [list $x [expr {$x + $width}]]
    lappend placed $inst

    # Inputs to the tie net, the tie's output to it too
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1
  return $placed
}

# The COUNT rows nearest the given point (microns), by the height of their
# middle and the reach to their ends, among those between the heights given
# in microns (no bound where empty).
proc spare_rows_near {centre_x centre_y count {low_y {}} {high_y {}}} {
  set cx    [ord::microns_to_dbu $centre_x]
  set cy    [ord::microns_to_dbu $centre_y]
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {($low_y ne "" && [ord::dbu_to_microns [$box yMin]] < $low_y - 1e-4) ||
        ($high_y ne "" && [ord::dbu_to_microns [$box yMax]] > $high_y + 1e-4)} {
      continue
    }
    set reach [expr {max(0, [$box xMin] - $cx, $cx - [$box xMax])}]
    lappend found [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy) + $reach}] $row]
  }
  lmap entry [lrange [lsort -integer -index 0 $found] 0 $count-1] { lindex $entry 1 }
}

# Area of the spares, in square microns, and their count.
proc spare_report {} {
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr cells
    }
  }
  puts [format "spares: %d cells, %.2f um2" $cells $area]
}

# Area of the spare core cells whose origin lies between two heights
# (microns), as the utilization counts them: tie cells aside.
proc spare_area_between {low_y high_y} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match spare_* [$inst getName]] || [$master getType] ne "CORE"} {
      continue
    }
    set y [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
    if {$y >= $low_y - 1e-4 && $y < $high_y - 1e-4} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}
