# ============================================================================
# view_paths.tcl : worst hold path through each tile pin
# ============================================================================

# Reads both levels as flat_load.tcl does (with FLAT_TILE_VIEW set, the tiles
# as their timing view, as the top's sign-off reads them) and writes, for each
# pin of each tile but its clock, the slack of the worst hold path through it
# with that path's start and end, one line a pin, to FLAT_PREFIX.tsv.
# scripts/view_compare.py compares a view run with a flat one.

source [file join [file dirname [info script]] flat_load.tcl]

set out [open $::env(FLAT_PREFIX).tsv w]
set count 0
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ni {input output} || $name eq "$instance/clk"} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -through $pin -sort_by_slack] 0]
    if {$path eq ""} {
      continue
    }
    puts $out [join [list $name [get_property $pin direction] [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    incr count
  }
}
close $out
puts "view_paths: $count tile pins with a hold path"
if {!$count} {
  puts "FAIL $mode $corner: no hold path through a tile pin"
  exit 1
}
