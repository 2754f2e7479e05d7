# ============================================================================
# report.tcl : stage outputs and figures
# ============================================================================

# Each stage leaves its database, its DEF and a report of its figures in the
# block's build folder.
proc write_stage {name} {
  set folder $::env(BLOCK_DIR)
  write_db  $folder/$name.odb
  write_def $folder/$name.def
  report_stage $folder/$name.rpt
}

proc report_stage {file} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set area 0.0
  set cells 0
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set channel [open $file w]
  puts $channel [format "die_um          %.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $channel [format "core_um         %.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $channel [format "cells           %d" $cells]
  puts $channel [format "cell_area_um2   %.1f" $area]
  puts $channel [format "utilization     %.1f %%" [expr {100.0 * $area / $core_area}]]
  dict for {flavour count} $flavours {
    puts $channel [format "flavour_%-7s %d (%.1f %%)" $flavour $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  close $channel
}

# Worst setup and hold, negative totals and the worst paths at this stage,
# and each scene's worst slacks where the session holds two corners.
proc report_timing_stage {file} {
  set channel [open $file w]
  puts $channel [format "setup_wns_ps    %.1f" [sta::worst_slack -max]]
  puts $channel [format "setup_tns_ps    %.1f" [sta::total_negative_slack -max]]
  puts $channel [format "hold_wns_ps     %.1f" [sta::worst_slack -min]]
  puts $channel [format "hold_tns_ps     %.1f" [sta::total_negative_slack -min]]
  if {[info procs limit_misses] ne "" && [dict size $::scenes]} {
    puts $channel [format "limit_misses    %d" [limit_misses]]
  }
  foreach scene [dict keys $::scenes] {
    set found [sta::find_scene $scene]
    puts $channel [format "setup_%-9s %.1f" ${scene}_ps [sta::time_sta_ui [sta::worst_slack_scene $found max]]]
    puts $channel [format "hold_%-10s %.1f" ${scene}_ps [sta::time_sta_ui [sta::worst_slack_scene $found min]]]
  }
  close $channel
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay min -format end >> $file
  foreach scene [dict keys $::scenes] {
    report_check_types -max_slew -max_capacitance -violators -scenes $scene >> $file
  }
  if {![dict size $::scenes]} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  }
}

# Skew and latency of each clock at each scene.
proc report_clock_stage {file} {
  set channel [open $file w]
  foreach scene [dict keys $::scenes] {
    puts $channel "scene $scene"
    with_output_to_variable text {
      report_clock_skew -scenes $scene -include_internal_latency
      report_clock_skew -hold -scenes $scene -include_internal_latency
      report_clock_latency -scenes $scene -include_internal_latency
    }
    puts $channel $text
  }
  close $channel
  if {[info exists ::tile_views] && [dict size $::tile_views]} {
    report_clock_columns [file rootname $file].columns
  }
}

# The windows that route use is told for: at the top each column of the band
# and the tile above it, in a block without tiles its core.
proc route_windows {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  if {![llength $tiles]} {
    return [list [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  }
  set windows {}
  set column 0
  foreach entry [lsort -integer -index 0 $tiles] {
    set box [[lindex $entry 1] getBBox]
    lappend windows [list column$column [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
    lappend windows [list tile$column [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr column
  }
  return $windows
}

# Use of each layer over each window by the global routes: routed gcells
# over the gcells times the layer's tracks in them, supply straps not taken
# off. A net counts once in each gcell that its guides cover.
proc report_route_use {file label} {
  set block   [ord::get_db_block]
  set tech    [[ord::get_db] getTech]
  set windows [route_windows]
  set gcell   0
  array set covered {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set size [expr {min([$box dx], [$box dy])}]
      if {$gcell == 0 || $size < $gcell} {
        set gcell $size
      }
      set layer [[$guide getLayer] getName]
      foreach window $windows {
        lassign $window name x1 y1 x2 y2
        set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
        set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
          set key $name,$layer
          set covered($key) [expr {([info exists covered($key)] ? $covered($key) : 0.0) + double($dx) * $dy}]
        }
      }
    }
  }
  set channel [open $file [expr {$label eq "first" ? "w" : "a"}]]
  puts $channel "route use, $label global route, gcell [ord::dbu_to_microns $gcell] um"
  foreach window $windows {
    lassign $window name x1 y1 x2 y2
    set line [format "%-9s" $name]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
        continue
      }
      set key $name,[$layer getName]
      if {![info exists covered($key)]} {
        continue
      }
      set pitch [$layer getPitch]
      set share [expr {100.0 * $covered($key) * $pitch / ($gcell * double($x2 - $x1) * ($y2 - $y1))}]
      append line [format "  %s %5.1f %%" [$layer getName] $share]
    }
    puts $channel $line
  }
  close $channel
}

# Router markers on a fresh check, and antenna violations.
proc report_route_stage {file} {
  set drc [file rootname $file].drc
  detailed_route -check_only -output_drc $drc
  set markers 0
  if {[file exists $drc]} {
    set channel [open $drc]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  set channel [open $file w]
  puts $channel [format "router_markers     %d" $markers]
  puts $channel [format "antenna_violations %d" [check_antennas]]
  close $channel
}

# A clock pin's arrival at a scene, midway between early and late.
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# The insertion delay that a block's timing view gives its clock pin, at an
# input slew of 20 ps, midway between the rise values of its shortest and
# longest path.
proc view_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(\\S+\\) \\x7b\\s*values\\(\"(\[^\"\]*)\""
    if {[regexp $pattern $text -> row]} {
      lappend values [lindex [split $row ,] 3]
    }
  }
  if {![llength $values]} {
    return 0.0
  }
  expr {([lindex $values 0] + [lindex $values end]) / 2.0}
}

# The registers that a path from the tiles' outputs or to their inputs
# reaches through logic alone.
proc tile_path_registers {{only {}}} {
  set block [ord::get_db_block]
  set forward {}
  set backward {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ([llength $only] && $inst ni $only)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend forward [$iterm getNet]
      } else {
        lappend backward [$iterm getNet]
      }
    }
  }
  set found [dict create]
  foreach {direction queue} [list forward $forward backward $backward] {
    set seen [dict create]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set type [[$inst getMaster] getType]
        if {$type eq "BLOCK" || [$iterm isOutputSignal] != ($direction eq "backward")} {
          continue
        }
        if {[regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
          dict set found $inst 1
          continue
        }
        foreach next [$inst getITerms] {
          if {($direction eq "forward" && [$next isOutputSignal]) || ($direction eq "backward" && [$next isInputSignal])} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
  dict keys $found
}

# Clock arrival at the band's registers under each tile and at each tile's
# own registers, at each scene: the tile's is its pin's arrival with the
# insertion delay of its view. The last line compares the tiles with the
# band's registers that share a path with them.
proc report_clock_columns {file} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
  set edges {}
  foreach tile [lrange $tiles 1 end] {
    lappend edges [[$tile getBBox] xMin]
  }
  set related [tile_path_registers]
  set related_by_tile [dict create]
  foreach tile $tiles {
    dict set related_by_tile $tile [tile_path_registers [list $tile]]
  }
  set channel [open $file w]
  foreach scene [dict keys $::scenes] {
    set insertion [view_insertion [dict get $::tile_views $scene]]
    set tile_times {}
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      set time [clock_arrival $pin $scene]
      if {$time eq ""} {
        continue
      }
      set column 0
      foreach edge $edges {
        if {[lindex [$inst getLocation] 0] >= $edge} {
          incr column
        }
      }
      dict lappend arrivals $column $time
    }
    puts $channel "scene $scene, tile view insertion [format %.1f $insertion] ps"
    puts $channel [format "%-7s %8s %8s %8s %8s %10s %8s" column registers min mean max "tile pin" tile]
    set lane 0
    foreach tile $tiles {
      set times [expr {[dict exists $arrivals $lane] ? [dict get $arrivals $lane] : {0}}]
      set pin [clock_arrival [get_pins [$tile getName]/clk] $scene]
      puts $channel [format "%-7d %8d %8.1f %8.1f %8.1f %10.1f %8.1f" $lane [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] \
        $pin [expr {$pin + $insertion}]]
      lappend tile_times [expr {$pin + $insertion}]
      incr lane
    }
    set shared {}
    foreach inst $related {
      set time [clock_arrival [get_pins [$inst getName]/CLK] $scene]
      if {$time ne ""} {
        lappend shared $time
      }
    }
    # Each tile against the band registers that share a path with it
    foreach tile $tiles time $tile_times {
      set own {}
      foreach inst [dict get $related_by_tile $tile] {
        set value [clock_arrival [get_pins [$inst getName]/CLK] $scene]
        if {$value ne ""} {
          lappend own $value
        }
      }
      if {![llength $own]} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$own $time]
      set high [tcl::mathfunc::max {*}$own $time]
      puts $channel [format "tile %s: %d band registers %.1f to %.1f, tile %.1f, within %.1f ps" [$tile getName] [llength $own] \
        [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] $time [expr {$high - $low}]]
    }
    set low  [tcl::mathfunc::min {*}$shared {*}$tile_times]
    set high [tcl::mathfunc::max {*}$shared {*}$tile_times]
    puts $channel [format "tile paths: %d band registers %.1f to %.1f, tiles %.1f to %.1f, all within %.1f ps" [llength $shared] \
      [tcl::mathfunc::min {*}$shared] [tcl::mathfunc::max {*}$shared] [tcl::mathfunc::min {*}$tile_times] [tcl::mathfunc::max {*}$tile_times] [expr {$high - $low}]]
  }
  close $channel
}
