# ============================================================================
# hold_classes.tcl : the top's hold buffers by the paths that they pad
# ============================================================================

# Reads a routed top as the flow's stage reports do (both scenes, the tiles'
# views, the layout extracted here) and sorts the cells that hold repair
# added (named hold<N>) into classes:
#   scan links     the cell leads, through buffers alone, to a scan input:
#                  a flip-flop's SI, a tile's scan_in, or a scan output port
#   tile to band, band to tile, port to tile, tile to port, port to band,
#   band to port, within the band
#                  by the start and end of the worst hold path through the
#                  cell at FF in func mode
# A cell that no path passes stands as unclassified. The table goes to
# HOLD_CLASSES_OUT, with each class's cells and area.

set two_corners 1
set clock_tree_built 1
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tile_name {name} {
  regexp {^u_lane[0-9]+/} $name
}

# Where a cell's output leads through buffers alone
proc reaches_scan {inst} {
  set queue [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$load getMaster]
      if {$pin eq "SI" || ([$master getType] eq "BLOCK" && [string match scan_in* $pin])} {
        return 1
      }
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc end_kind {name} {
  if {[string first / $name] < 0} {
    return port
  }
  if {[is_tile_name $name]} {
    return tile
  }
  return band
}

set classes {"scan links" "tile to band" "band to tile" "port to tile" "tile to port" "port to band" "band to port" "within the band" "unclassified"}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[reaches_scan $inst]} {
    set class "scan links"
  } else {
    set path [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A] -scene fast -sort_by_slack] 0]
    if {$path eq ""} {
      set class unclassified
    } else {
      set from [end_kind [get_full_name [get_property $path startpoint]]]
      set to   [end_kind [get_full_name [get_property $path endpoint]]]
      switch -- "$from $to" {
        "band band" { set class "within the band" }
        default     { set class "$from to $to" }
      }
      if {$class ni $classes} {
        set class unclassified
      }
    }
  }
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
}

set out [open $::env(HOLD_CLASSES_OUT) w]
puts $out [format "%-16s %6s %10s" class cells "area um2"]
foreach class $classes {
  puts $out [format "%-16s %6d %10.1f" $class $count($class) $area($class)]
}
puts $out [format "%-16s %6d" all $total]
close $out
puts "hold classes: $total hold cells sorted into $::env(HOLD_CLASSES_OUT)"
