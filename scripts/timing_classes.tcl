# ============================================================================
# timing_classes.tcl : negative setup endpoints by class, and the known risks
# ============================================================================

# The timing plan of the speed grades. CLASS_LEVEL names what is timed:
#   flat  both levels flat, as the flat checks read them (flat_load.tcl)
#   top   the top with the tiles as their timing view (FLAT_TILE_VIEW)
#   tile  the tile alone, with its own constraints (CLASS_TILE_SDC)
# Each endpoint with setup slack below CLASS_BELOW (ps, default 0) is put in
# a class named by its start and end register with bit and lane numbers
# taken out, and the classes are written with their count and worst slack to
# CLASS_PREFIX.classes.txt. The known risks of the speed-grade plan follow,
# negative or not.

set level $::env(CLASS_LEVEL)
set below [expr {[info exists ::env(CLASS_BELOW)] ? $::env(CLASS_BELOW) : 0.0}]
set prefix $::env(CLASS_PREFIX)

if {$level eq "tile"} {
  set mode   $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set library $::env(PLATFORM_DIR)/lib/NLDM
  suppress_msg 1212
  foreach flavour {RVT LVT SLVT} {
    read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  read_verilog $::env(FLAT_TILE_NETLIST)
  link_design dec_lane
  read_spef $::env(FLAT_TILE_SPEF)
  if {[info exists ::env(FLAT_TIMER_SETUP)]} {
    eval $::env(FLAT_TIMER_SETUP)
  }
  set ::clock_tree_built 1
  read_sdc $::env(CLASS_TILE_SDC)
  set_propagated_clock [all_clocks]
} else {
  source [file join [file dirname [info script]] flat_load.tcl]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# A point's class name: the register or port without its bit, lane and cell
# suffix.
proc class_name {point} {
  set name [string map {\\ ""} [get_full_name $point]]
  # A register's pin is named after its cell; a port has no slash.
  regsub {/[^/]+$} $name "" name
  regsub {\$_.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {u_lane[0-9]} $name {u_lane*} name
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $below -sort_by_slack]
set classes [dict create]
foreach path $paths {
  set key "[class_name [get_property $path startpoint]] -> [class_name [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $classes $key]} {
    dict with classes $key {
      incr count
      if {$slack < $worst} { set worst $slack }
    }
  } else {
    dict set classes $key [dict create count 1 worst $slack]
  }
}

set out [open $prefix.classes.txt w]
puts $out [format "# %s, %s at %s: setup endpoints below %s ps by class" $level $::env(FLAT_MODE) $::env(FLAT_CORNER) $below]
puts $out [format "%-96s  %6s  %8s" class count worst]
set rows {}
dict for {key value} $classes {
  lappend rows [list $key [dict get $value count] [dict get $value worst]]
}
foreach row [lsort -real -index 2 $rows] {
  puts $out [format "%-96s  %6d  %8.1f" {*}$row]
}
puts $out [format "%-96s  %6d  %8.1f" "all" [llength $paths] [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]]

# ----------------------------------------------------------------------------
# Known risks
# ----------------------------------------------------------------------------

# Each risk's worst setup path, negative or not. A risk that finds no path
# is written as such; a level that does not hold it says so.
proc risk {out name args} {
  if {[catch {lindex [find_timing_paths -path_delay max -sort_by_slack {*}$args] 0} path]} {
    puts $out [format "risk  %-44s  %s" $name "not at this level"]
    return
  }
  if {$path eq ""} {
    puts $out [format "risk  %-44s  %s" $name "no path"]
    return
  }
  puts $out [format "risk  %-44s  %8.1f  %s -> %s" $name [get_property $path slack] \
    [string map {\\ ""} [get_full_name [get_property $path startpoint]]] \
    [string map {\\ ""} [get_full_name [get_property $path endpoint]]]]
}

puts $out ""
puts $out "# known risks: worst setup slack (ps)"
puts $out [format "risk  %-44s  %8.1f" "worst of all" [worst_slack -max]]
if {$level eq "tile"} {
  risk $out "window decode into a_pp" -to [get_pins -hierarchical a_pp*/D]
  risk $out "tile outputs" -to [get_ports out_*]
  risk $out "window inputs" -from [get_ports win_*]
} else {
  set offset [get_cells -quiet -hierarchical {u_stack_engine.running_offset* u_stack_engine.s1_offset*}]
  risk $out "stack engine running-offset recurrence" -to [get_pins -of_objects $offset -filter "direction == input"]
  set clamps [get_cells -quiet -hierarchical {*u_iso_* *clamp*}]
  risk $out "east tiles' clamps into the crossbar" -through [get_pins -quiet -of_objects $clamps -filter "direction == output"]
  risk $out "credit port (crd_return)" -from [get_ports crd_return*]
  risk $out "core reset release" -from [get_cells -hierarchical u_core_reset.stage2*]
  risk $out "register port crossing into clk" -from [get_clocks rp_clk] -to [get_clocks clk]
  set counters [get_cells -quiet -hierarchical {u_reg_port.sync_count* u_reg_port.elim_count*}]
  risk $out "register port counters" -to [get_pins -of_objects $counters -filter "direction == input"]
  set sides [get_cells -quiet -hierarchical {*b_side*}]
  risk $out "side band into b_side" -to [get_pins -quiet -of_objects $sides -filter "direction == input"]
  risk $out "window decode into a_pp" -to [get_pins -quiet -hierarchical {*a_pp*/D}]
  risk $out "windows from the ports" -from [get_ports win_*]
  risk $out "micro-ops to the ports" -to [get_ports uop_*]
}
close $out
puts "classes: $prefix.classes.txt"
exit 0
