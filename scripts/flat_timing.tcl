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

# Paths through the tiles' pins, which neither level's own sign-off sees
# whole.
set boundary [get_pins -of_objects [get_cells $instances] -filter "direction != input || name != clk"]
foreach side {max min} {
  set worst [lindex [find_timing_paths -path_delay $side -through $boundary -sort_by_slack] 0]
  set crossing($side) [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
}

# Inputs that a mode must time, each with its worst setup and hold. A held
# input launches no path, so one that starts none fails the mode.
set timed_inputs [dict create shift {scan_en}]
set input_lines {}
set input_failed 0
if {[dict exists $timed_inputs $mode]} {
  foreach name [dict get $timed_inputs $mode] {
    set port [get_ports $name]
    report_checks -from $port -path_delay max -group_path_count 3 -fields {slew cap input} -digits 1 > $prefix.$name.setup.rpt
    report_checks -from $port -path_delay min -group_path_count 3 -fields {slew cap input} -digits 1 > $prefix.$name.hold.rpt
    set figures {}
    foreach side {max min} {
      set worst [lindex [find_timing_paths -from $port -path_delay $side -sort_by_slack] 0]
      if {$worst eq ""} {
        lappend input_lines "FAIL $mode $corner: no [expr {$side eq "max" ? "setup" : "hold"}] path starts at $name"
        set input_failed 1
        lappend figures none none
        continue
      }
      set slack [get_property $worst slack]
      if {$slack < 0} {
        set input_failed 1
      }
      lappend figures [format %.1f $slack] [string map {\\ ""} [get_full_name [get_property $worst endpoint]]]
    }
    lappend input_lines [format "input  %-6s  %-6s  %-8s  setup %9s  %-40s  hold %9s  %s" $mode $corner $name {*}$figures]
  }
}

# Registers that an ECO changes, by name in either level (FLAT_ENDPOINTS,
# netlist names without the $_ suffix): the worst setup and hold slack at
# each data pin, for the run record.
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne ""} {
  set wanted {}
  foreach name $::env(FLAT_ENDPOINTS) {
    dict set wanted $name 1
  }
  set out [open $prefix.endpoints.txt w]
  set found 0
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set full [get_full_name $pin]
    set register [string map {\\ ""} [get_property [get_cells -of_objects $pin] name]]
    regsub {\$_.*$} $register "" register
    if {![dict exists $wanted $register]} {
      continue
    }
    set slacks {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -to $pin] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts $out [format "%-6s  %-6s  %-48s  %8s  %8s" $mode $corner [string map {\\ ""} $full] {*}$slacks]
    incr found
  }
  close $out
  if {!$found} {
    puts "FAIL $mode $corner: no register of FLAT_ENDPOINTS found"
    exit 1
  }
}

if {$setup_wns < 0 || $hold_wns < 0} {
  lappend input_lines "FAIL $mode $corner: negative slack"
}
set verdict [expr {$setup_wns < 0 || $hold_wns < 0 || $input_failed ? "FAIL" : "PASS"}]
set line [format "%-6s  %-6s  %9.1f  %9.1f  %9.1f  %9.1f  %10s  %10s  %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $crossing(max) $crossing(min) $verdict]
set out [open $prefix.txt w]
puts $out [join [concat $input_lines [list $line]] \n]
close $out
foreach input_line $input_lines {
  puts $input_line
}
puts $line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
