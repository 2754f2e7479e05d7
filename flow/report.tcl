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

# Worst setup and hold, negative totals and the worst paths at this stage.
proc report_timing_stage {file} {
  set channel [open $file w]
  puts $channel [format "setup_wns_ps    %.1f" [sta::worst_slack -max]]
  puts $channel [format "setup_tns_ps    %.1f" [sta::total_negative_slack -max]]
  puts $channel [format "hold_wns_ps     %.1f" [sta::worst_slack -min]]
  close $channel
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay min -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
