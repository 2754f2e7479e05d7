# ============================================================================
# eco.tcl : timing repair on the routed and filled database
# ============================================================================

set two_corners 1
set clock_tree_built 1
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/legalize.tcl

set stage 6_1_eco
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
set folder $::env(BLOCK_DIR)
set block  [ord::get_db_block]

# Clock nets route first and near their shortest, as in the route stages
if {[info procs limit_clock_routes] ne ""} {
  limit_clock_routes $clock_route_stretch
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's own parasitics count where a run on this very layout left them,
# one file for each corner: the run's report names the DEF that it read with
# its checksum, which must be that of this stage's input. Otherwise the layout
# is extracted here.
set spef_dir [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
set input_def [file rootname $::env(INPUT_DB)].def
set signoff_report [file join [file dirname $spef_dir] report.json]
set same_layout 0
if {$spef_dir ne "" && [file exists $signoff_report] && [file exists $input_def]} {
  set channel [open $signoff_report]
  set text [read $channel]
  close $channel
  set checksum [lindex [exec sha256sum $input_def] 0]
  set same_layout [regexp "\"\[^\"\]*\\.def\": \"$checksum\"" $text]
}
set signoff_spefs {}
dict for {scene kit_corner} $scenes {
  set spef $spef_dir/$kit_corner.spef
  if {$same_layout && [file exists $spef]} {
    dict set signoff_spefs $scene $spef
  }
}
if {[dict size $signoff_spefs] == [dict size $scenes]} {
  dict for {scene spef} $signoff_spefs {
    read_spef -corner $scene $spef
  }
  puts "eco: parasitics of sign-off from $spef_dir"
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts "eco: parasitics extracted here"
}
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# What needs repair
# ----------------------------------------------------------------------------

# The block's own edits stand in its eco.tcl, and come first, since they may
# move clock arrivals. Without them, and with setup, slew and load met and
# hold at its final margin, the database goes on unchanged. The detailed
# route takes a few ps of hold off paths that repair on the global route left
# at the margin, so hold is repaired again here, to a margin a little under
# that one, which pads only the paths that fell.
set own_edits  [file join $::env(FLOW_DIR) $::env(DESIGN) eco.tcl]
proc eco_misses {} {
  set ::setup_miss [expr {[sta::worst_slack -max] < 0}]
  set ::hold_miss  [expr {[sta::worst_slack -min] < $::final_hold_margin}]
  set ::limit_miss [limit_misses]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and load misses" [sta::worst_slack -max] [sta::worst_slack -min] $::limit_miss]
}
eco_misses

# Each net's pins and places, to find the nets that the edits touch.
proc net_signatures {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

if {$setup_miss || $hold_miss || $limit_miss || [file exists $own_edits]} {
  set before [net_signatures]

  # --------------------------------------------------------------------------
  # Edits
  # --------------------------------------------------------------------------

  remove_fillers
  global_route -start_incremental
  if {[file exists $own_edits]} {
    source $own_edits
    eco_misses
  }
  if {$limit_miss} {
    repair_limits
  }
  if {$setup_miss} {
    repair_timing -setup
  }
  if {$hold_miss} {
    if {[info exists final_hold_setup_margin]} {
      repair_hold $final_hold_margin -setup_margin $final_hold_setup_margin
    } else {
      repair_hold $final_hold_margin
    }
  }

  # The block's own edits that follow hold repair
  if {[info procs after_hold_repair] ne ""} {
    after_hold_repair
  }
  legalize

  # --------------------------------------------------------------------------
  # Route the touched nets again
  # --------------------------------------------------------------------------

  set touched 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $touched nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $folder/6_1_eco.drc -verbose 1

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

write_stage $stage
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
report_timing_stage $folder/$stage.timing
if {[info procs stage_finish] ne ""} {
  stage_finish $stage
}
