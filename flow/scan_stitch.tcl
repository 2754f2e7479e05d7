# ============================================================================
# scan_stitch.tcl : order scan chains by location and connect them
# ============================================================================

# The port's net, made if the netlist left the port open.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The net on an instance pin, made if the pin is open.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order: bands of a few rows from south to north, west to east in
# even bands and back in odd ones, so that each link is short.
proc serpentine {insts band_height} {
  set bands [dict create]
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    dict lappend bands [expr {int($y / $band_height)}] [list $x $inst]
  }
  set order {}
  set turn 0
  foreach band [lsort -integer [dict keys $bands]] {
    set sorted [lsort -integer -index 0 [dict get $bands $band]]
    if {$turn % 2} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    incr turn
  }
  return $order
}

# Serpentine order clock net by clock net, the nets west to east by the mean
# place of their flip-flops. Each clock gate's flip-flops get a branch of the
# tree of their own, which may arrive up to 30 ps apart from the next one, so
# a link between two branches needs hold buffers and one within a branch none.
proc serpentine_by_clock {insts band_height} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set placed {}
  dict for {clock members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [inst_centre $inst] 0]
    }
    lappend placed [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $placed] {
    lappend order {*}[serpentine [lindex $entry 1] $band_height]
  }
  return $order
}

# A synchronizer's first stage may sit inside a chain but never at its end,
# where the chain's output would carry its unsettled value to a port.
proc end_off_synchronizers {chain} {
  set last [llength $chain]
  while {$last > 1 && [string match *stage1* [[lindex $chain $last-1] getName]]} {
    incr last -1
  }
  if {$last == [llength $chain]} {
    return $chain
  }
  set tail [lrange $chain $last end]
  set head [lrange $chain 0 $last-2]
  concat $head $tail [list [lindex $chain $last-1]]
}

# The chain runs so that it ends nearer its output port, whose path has a
# port budget, while its start only meets the clock.
proc toward_port {flops port} {
  set pin [[[ord::get_db_block] findBTerm $port] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [inst_centre [lindex $flops 0]] first_x first_y
  lassign [inst_centre [lindex $flops end]] last_x last_y
  if {abs($first_x - $x) + abs($first_y - $y) < abs($last_x - $x) + abs($last_y - $y)} {
    return [lreverse $flops]
  }
  return $flops
}

# Connects SI of each flip-flop to the QN of the one before, the first to
# the given net, and the last to the given output net or port.
proc stitch_chain {name flops in_net out_port} {
  set flops [end_off_synchronizers [toward_port $flops $out_port]]
  set net $in_net
  foreach flop $flops {
    set iterm [$flop findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set net [pin_net $flop QN]
  }
  drive_port $out_port $net
  puts "scan chain $name: [llength $flops] flip-flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Moves an output port onto the chain's last net, and lets go of its old net.
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
  if {$old ne "NULL"} {
    release_net $old
  }
}

# A net that no port uses any more. Without loads it goes, with the ties,
# buffers and inverters that drove only it. With loads it keeps them under
# its driver's name, since a net that keeps a port's name reads as the port's
# own in the netlist and the parasitics, and gives the port a second driver.
proc release_net {net} {
  set block   [ord::get_db_block]
  set loads   [llength [$net getBTerms]]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  set spare [expr {$loads == 0}]
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      set spare 0
    }
  }

  if {$spare} {
    odb::dbNet_destroy $net
    foreach driver $drivers {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      puts "scan stitch: [$driver getName] drove only the port's old net, removed"
      odb::dbInst_destroy $driver
      foreach input $inputs {
        release_net $input
      }
    }
    return
  }

  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq $net} {
    return
  }
  set base $name
  if {[llength $drivers] == 1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set base "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
      }
    }
  }
  set base  [regsub -all {\W} $base _]
  set fresh $base
  for {set index 1} {[$block findNet $fresh] ne "NULL"} {incr index} {
    set fresh ${base}_$index
  }
  $net rename $fresh
  puts "scan stitch: net $name renamed $fresh"
}

# The scan flip-flops of the block that the filter accepts. Spare
# flip-flops stay off the chains.
proc scan_flops {{filter {}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {$filter eq "" || [{*}$filter $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# The clock port that reaches a flip-flop, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}
