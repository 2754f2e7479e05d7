# ============================================================================
# clock_arrival.tcl : tile and band registers on one path arrive within 30 ps
# ============================================================================

# The specification (section 14, Clocks) asks that tile and band registers
# on one path see the clock within 30 ps of each other. For each tile that
# the mode keeps powered, this takes the registers that launch into its
# input pins or capture from its output pins through logic alone, inside the
# tile and outside it, and reads each one's clock arrival, midway between
# early and late, from both levels' routed netlists and extracted
# parasitics, timed flat. The tile's figure is the spread of those arrivals:
# latest less earliest. Any figure above the limit fails.

source [file join [file dirname [info script]] flat_load.tcl]

set limit 30.0
set lanes [expr {$mode eq "narrow" ? {0 1 2 3} : {0 1 2 3 4 5 6 7}}]

# A register's clock arrival, midway between early and late. A register that
# the mode's case analysis stops has none.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# The clock pins of the flops among a list of pins: clock pins as they are,
# and each data pin's own register's clock pin. Clock gates, ports and
# anything else are left out.
proc flop_clock_pins {pins} {
  set found [dict create]
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![regexp {^(SDFH|DFFH|DFFL|SDFL|ASYNC_DFF)} [get_property $cell ref_name]]} {
      continue
    }
    dict set found [get_full_name $cell]/CLK 1
  }
  dict keys $found
}

set out [open $::env(FLAT_PREFIX).txt w]
set header [format "%-6s %-6s %-8s %6s %8s %8s %6s %8s %8s %8s  %s" mode corner tile "tile" "earliest" "latest" "band" "earliest" "latest" "spread" verdict]
puts $header
puts $out $header
set failed 0
set unread 0
foreach lane $lanes {
  set tile u_lane$lane
  set outputs [get_pins -of_objects [get_cells $tile] -filter "direction == output"]
  set inputs  [get_pins -of_objects [get_cells $tile] -filter "direction == input && name != clk"]
  set pins [concat \
    [flop_clock_pins [get_fanin -to $outputs -startpoints_only]] \
    [flop_clock_pins [get_fanout -from $outputs -endpoints_only]] \
    [flop_clock_pins [get_fanin -to $inputs -startpoints_only]] \
    [flop_clock_pins [get_fanout -from $inputs -endpoints_only]]]
  set inside {}
  set outside {}
  foreach name [lsort -unique $pins] {
    set time [arrival [get_pins $name]]
    if {$time eq ""} {
      if {$mode ne "narrow"} {
        incr unread
        puts "no clock arrival at $name"
      }
      continue
    }
    if {[string match $tile/* $name]} {
      lappend inside $time
    } else {
      lappend outside $time
    }
  }
  if {![llength $inside] || ![llength $outside]} {
    puts "FAIL $mode $corner: $tile has no registers on a path with the band"
    incr failed
    continue
  }
  set all [concat $inside $outside]
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  set verdict [expr {$spread > $limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set line [format "%-6s %-6s %-8s %6d %8.1f %8.1f %6d %8.1f %8.1f %8.1f  %s" $mode $corner $tile \
    [llength $inside] [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside] \
    [llength $outside] [tcl::mathfunc::min {*}$outside] [tcl::mathfunc::max {*}$outside] $spread $verdict]
  puts $line
  puts $out $line
}
close $out
if {$unread} {
  puts "FAIL $mode $corner: $unread registers without a clock arrival"
  exit 1
}
if {$failed} {
  puts "FAIL $mode $corner: $failed tiles above $limit ps"
  exit 1
}
puts "PASS $mode $corner: every tile within $limit ps"
