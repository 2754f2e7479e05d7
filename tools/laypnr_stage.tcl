# ============================================================================
# laypnr_stage.tcl : laypnr settings and reports for each layout stage
# ============================================================================

# The effort is not kept in the database, so each stage sets it again.
set_effort normal

# Repair goes on where the worst end stays out of reach, and closes the ends
# that it can, since area counts for little in a band sized at 52 %.
set_opt_config -close_reachable 1 -area_per_period 10

# laypnr's cures for nets that neighbours throw buffer every net over or into
# the tiles, which no sign-off limit asks for: on the top's global routes
# repair_design put in 13,598 buffers with them and 12 without.
set_signoff_parts -noise_cures 0

# Late ends of the stage by register, with the share of logic, wire and skew.
proc stage_finish {stage} {
  report_failing_paths -format tsv -max_count 50 -file $::env(BLOCK_DIR)/$stage.failing.tsv
}

# laypnr's hold repair also pads ends that already meet the margin, to keep
# time in hand there. -hold_missed_only pads only the ends below it: release
# 3.0's first layout at 1.0 ns took 925 hold buffers in the top's ECO stage
# for 12 ends under the margin, most on tile-to-band paths that routed with
# 20 ps or more to spare.
set ::hold_repair_options {-hold_missed_only}

# Clock nets route first and near their shortest: each gets a length limit
# of its pins' half perimeter times clock_route_stretch, plus a few microns
# for the ways into pins. Routed at will, the band's leaves in its crowded
# middle detoured and arrived up to 40 ps later than the tree builder had
# estimated, against 16 ps for the median leaf (run 36).
proc limit_clock_routes {stretch} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set box ""
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      if {$box eq ""} {
        set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$pin xMin])}] [expr {min($y1, [$pin yMin])}] [expr {max($x2, [$pin xMax])}] [expr {max($y2, [$pin yMax])}]]
      }
    }
    if {$box eq ""} {
      continue
    }
    lassign $box x1 y1 x2 y2
    set half_perimeter [ord::dbu_to_microns [expr {($x2 - $x1) + ($y2 - $y1)}]]
    set_net_routing -max_length [format %.2f [expr {$half_perimeter * $stretch + 2.0}]] [get_nets [$net getName]]
    incr count
  }
  puts "clock routes: $count clock nets limited to $stretch times their half perimeter"
}

# Nets of the worst path to each of the ports that a block lists in
# upper_layer_ports, where longer than upper_layer_length, route on
# upper_layers; buffers that repair adds take the rule over.
proc route_port_paths {ports length layers} {
  set nets [dict create]
  foreach port [get_ports $ports] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set nets [get_full_name $net] 1
        }
      }
    }
  }
  set count 0
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box ""
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      if {$box eq ""} {
        set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$pin xMin])}] [expr {min($y1, [$pin yMin])}] [expr {max($x2, [$pin xMax])}] [expr {max($y2, [$pin yMax])}]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach rect [$pin getBoxes] {
          lassign $box x1 y1 x2 y2
          set box [list [expr {min($x1, [$rect xMin])}] [expr {min($y1, [$rect yMin])}] [expr {max($x2, [$rect xMax])}] [expr {max($y2, [$rect yMax])}]]
        }
      }
    }
    if {$box eq ""} {
      continue
    }
    lassign $box x1 y1 x2 y2
    if {[ord::dbu_to_microns [expr {($x2 - $x1) + ($y2 - $y1)}]] < $length} {
      continue
    }
    set_net_routing -layers $layers [get_nets $name]
    incr count
  }
  puts "port paths: $count nets of $length um or more on $layers"
}
