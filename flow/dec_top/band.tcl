# ============================================================================
# band.tcl : band regions by lane, found from the netlist's data flow
# ============================================================================

# The band is laid out by lane. Under tile k, the registers of the two stages
# that take lane k's outputs stand in a region along the band's north side,
# and those that drive slot k's pins, with the queue rows and S2 behind them,
# in a region along its south side. The crossbar's logic runs between them,
# and the running offset stands at the middle. Registers that serve several
# lanes (segment sums, counters, control) and all logic are left to the
# placer, which finds room for them outside the regions.

proc is_register {inst} {
  regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}

proc is_tile {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK"}
}

proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}
}

# Registers whose D input the given nets reach through logic alone.
proc registers_after {nets} {
  set found [dict create]
  set seen  [dict create]
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net] || ![signal_net $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tile $inst]} {
        continue
      }
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found $inst 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  dict keys $found
}

# Registers that reach the given nets through logic alone.
proc registers_before {nets} {
  set found [dict create]
  set seen  [dict create]
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net] || ![signal_net $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tile $inst]} {
        continue
      }
      if {[is_register $inst]} {
        dict set found $inst 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  dict keys $found
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc d_nets {registers} {
  lmap register $registers { [$register findITerm D] getNet }
}

proc port_nets {names} {
  set nets {}
  foreach name $names {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Each register goes to the one lane that claims it, and one that two lanes
# claim stays free. A register that a lane's outputs reach is that lane's,
# whatever the slots behind the crossbar claim: the S1 registers feed every
# slot, and left free they were placed as far off as the north strip.
proc claim {owners registers lane} {
  upvar $owners owner
  foreach register $registers {
    if {[info exists owner($register)] && [string match "* north" $owner($register)] && [string match "* south" $lane]} {
      continue
    }
    if {[info exists owner($register)] && $owner($register) ne $lane} {
      set owner($register) -1
    } elseif {![info exists owner($register)]} {
      set owner($register) $lane
    }
  }
}

proc make_region {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [llength $members] registers"
}

array set owner {}

# S0 and S1 registers of each lane, behind its clamps where it has them
for {set lane 0} {$lane < 8} {incr lane} {
  set tile [$block findInst u_lane$lane]
  set stages [registers_after [output_nets $tile]]
  set stages [concat $stages [registers_after [concat {*}[lmap register $stages { output_nets $register }]]]]
  claim owner $stages "$lane north"
}

for {set lane 0} {$lane < 8} {incr lane} {
  # the head row's slot, then the queue rows and S2 behind it
  set slot [port_nets [concat \
    [bus_bits uop_valid $lane $lane] \
    [bus_bits uop_kind [expr {3 * $lane}] [expr {3 * $lane + 2}]] \
    [bus_bits uop_data [expr {96 * $lane}] [expr {96 * $lane + 95}]] \
    [bus_bits uop_offset [expr {8 * $lane}] [expr {8 * $lane + 7}]]]]
  set column [registers_before $slot]
  for {set depth 0} {$depth < 2} {incr depth} {
    set column [concat $column [registers_before [d_nets $column]]]
  }
  claim owner $column "$lane south"
}

# The running offset loads the registered flush offset, so both stand at the
# middle, between the lanes whose sums they take.
set flush_registers [registers_after [port_nets [bus_bits win_flush_offset 0 7]]]
set offset_registers [concat $flush_registers [registers_after [lmap register $flush_registers { lindex [output_nets $register] 0 }]]]
foreach register $offset_registers {
  set owner($register) offset
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

set members [dict create]
foreach {inst who} [array get owner] {
  if {$who ne "-1"} {
    dict lappend members $who $inst
  }
}
proc members_of {key} {
  upvar members members
  expr {[dict exists $members $key] ? [dict get $members $key] : {}}
}

# The registers fill their regions at this density, which leaves room for the
# buffers that repair adds there and keeps the logic between the regions near
# the band's own density. The north regions end below the clamps' rows.
set register_density 0.60
set register_top     [expr {$margin + $band_height - $clamp_rows * $row_height}]

set offset_cells [members_of offset]
set offset_width 4.0
set offset_height [expr {max(1.0, [cell_area $offset_cells] / $register_density / $offset_width)}]
set offset_box [list [expr {$middle - $offset_width / 2}] [expr {$register_top - $offset_height}] \
  [expr {$middle + $offset_width / 2}] $register_top]
make_region band_offset $offset_box $offset_cells

for {set lane 0} {$lane < 8} {incr lane} {
  set west [expr {$margin + $lane * $tile_step}]
  set east [expr {$west + $tile_width}]
  if {$lane == 3} {
    set east [expr {min($east, [lindex $offset_box 0])}]
  } elseif {$lane == 4} {
    set west [expr {max($west, [lindex $offset_box 2])}]
  }
  set north_cells [members_of "$lane north"]
  set south_cells [members_of "$lane south"]
  set north_height [expr {[cell_area $north_cells] / $register_density / ($east - $west)}]
  set south_height [expr {[cell_area $south_cells] / $register_density / ($east - $west)}]
  make_region band_lane${lane}_north [list $west [expr {$register_top - $north_height}] $east $register_top] $north_cells
  make_region band_lane${lane}_south [list $west $margin $east [expr {$margin + $south_height}]] $south_cells
}
