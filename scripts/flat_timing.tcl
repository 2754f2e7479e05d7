# ============================================================================
# flat_timing.tcl : flat setup and hold across both levels
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set prefix $::env(FLAT_PREFIX)
report_checks -path_delay max -group_path_count 5 -fields {slew cap input} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input} -digits 1 > $prefix.hold.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
set verdict   [expr {$setup_wns < 0 || $hold_wns < 0 ? "FAIL" : "PASS"}]

# Paths through the tiles' pins, which neither level's own sign-off sees
# whole.
set boundary [get_pins -of_objects [get_cells $instances] -filter "direction != input || name != clk"]
foreach side {max min} {
  set worst [lindex [find_timing_paths -path_delay $side -through $boundary -sort_by_slack] 0]
  set crossing($side) [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
}

set line [format "%-6s  %-6s  %9.1f  %9.1f  %9.1f  %9.1f  %10s  %10s  %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $crossing(max) $crossing(min) $verdict]
set out [open $prefix.txt w]
puts $out $line
close $out
puts $line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
