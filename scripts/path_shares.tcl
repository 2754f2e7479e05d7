# ============================================================================
# path_shares.tcl : worst paths by class and their delay shares
# ============================================================================

# Class order and names, used by both the timing run and the summary
set class_names {
  window  "window ports into tiles"
  tile    "tile to band"
  band    "band internal"
  ports   "band to ports"
  scan    "scan_out"
  regport "register port"
  totile  "band into tiles"
  inports "ports into band"
  reset   "reset bound"
  inside  "tile internal"
  through "port to port"
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# Per-class summary of a list of path rows, each a dict
proc summary {channel title rows} {
  puts $channel $title
  puts $channel [format "%-24s %6s %8s %9s %9s %9s %7s %7s" class paths "worst" "skew ps" "wire ps" "cell ps" "wire %" "cell %"]
  foreach {key name} $::class_names {
    set picked [lmap row $rows { if {[dict get $row class] eq $key} { set row } else continue }]
    if {![llength $picked]} {
      continue
    }
    set skews [lmap row $picked { if {[dict get $row skew] ne "-"} { dict get $row skew } else continue }]
    set wires [lmap row $picked { dict get $row wire }]
    set cells [lmap row $picked { dict get $row cell }]
    set data [expr {[tcl::mathop::+ {*}$wires] + [tcl::mathop::+ {*}$cells]}]
    set worst [tcl::mathfunc::min {*}[lmap row $picked { dict get $row slack }]]
    puts $channel [format "%-24s %6d %8.1f %9s %9.1f %9.1f %7.1f %7.1f" $name [llength $picked] $worst \
      [expr {[llength $skews] ? [format %.1f [mean $skews]] : "-"}] [mean $wires] [mean $cells] \
      [expr {$data > 0 ? 100.0 * [tcl::mathop::+ {*}$wires] / $data : 0.0}] \
      [expr {$data > 0 ? 100.0 * [tcl::mathop::+ {*}$cells] / $data : 0.0}]]
  }
  puts $channel ""
}

# ----------------------------------------------------------------------------
# Summary over the modes of one grade
# ----------------------------------------------------------------------------

# Without a timer session the script only gathers the runs' rows.
if {[info exists ::env(SHARES_SUMMARY)]} {
  set rows {}
  foreach file [lsort $::env(SHARES_SUMMARY)] {
    set channel [open $file]
    gets $channel header
    while {[gets $channel line] >= 0} {
      lappend rows [dict create {*}[concat {*}[lmap name [split $header \t] value [split $line \t] { list $name $value }]]]
    }
    close $channel
  }
  set out [open $::env(SHARES_OUT) w]
  foreach level {top flat} {
    foreach check {setup hold} {
      set picked [lmap row $rows { if {[dict get $row level] eq $level && [dict get $row check] eq $check} { set row } else continue }]
      if {[llength $picked]} {
        set modes [lsort -unique [lmap row $picked { dict get $row mode }]]
        summary $out "# $level, $check at [dict get [lindex $picked 0] corner], modes [join $modes {, }]: the worst paths of each mode by class" $picked
      }
    }
  }
  close $out
  exit 0
}

# ----------------------------------------------------------------------------
# Design, mode and corner
# ----------------------------------------------------------------------------

set level $::env(SHARES_LEVEL)
set count [expr {[info exists ::env(SHARES_COUNT)] ? $::env(SHARES_COUNT) : 20}]
set prefix $::env(SHARES_PREFIX)
if {$level ni {top flat}} {
  puts "FAIL path-shares: SHARES_LEVEL is top or flat, not $level"
  exit 1
}
if {$level eq "top" && ![info exists ::env(FLAT_TILE_VIEW)]} {
  puts "FAIL path-shares: the top level needs the tile's view (FLAT_TILE_VIEW)"
  exit 1
}
source [file join [file dirname [info script]] flat_load.tcl]

# Setup at SS, hold at FF
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]

# ----------------------------------------------------------------------------
# Paths as the timer reports them
# ----------------------------------------------------------------------------

# The full report with the clock paths expanded gives each launch and capture
# arrival, the pessimism credit, the uncertainty and the external delay on
# lines of their own.
with_output_to_variable text {
  report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pin net} -digits 2 -no_line_splits
}
set blocks {}
set start 0
while {[set next [string first "Startpoint:" $text [expr {$start + 1}]]] >= 0} {
  if {$start > 0 || [string match "Startpoint:*" [string range $text $start end]]} {
    lappend blocks [string range $text $start [expr {$next - 1}]]
  }
  set start $next
}
if {[string match "Startpoint:*" [string range $text $start end]]} {
  lappend blocks [string range $text $start end]
}
if {![llength $blocks]} {
  puts "FAIL path-shares: no $check path in $mode at $corner"
  exit 1
}

# A pin's direction, for telling wire from cell delay
set directions [dict create]
proc is_input {name} {
  if {![dict exists $::directions $name]} {
    set pin [get_pins -quiet $name]
    dict set ::directions $name [expr {$pin ne "" && [get_property $pin direction] eq "input"}]
  }
  dict get $::directions $name
}

proc owner {pin} {
  regsub {/[^/]+$} $pin "" name
  return $name
}

proc in_tile {name} {
  regexp {^u_lane[0-9]+(/|$)} $name
}

proc parse {block} {
  set lines [split $block \n]
  regexp {Startpoint: (\S+)[^\n]*\n?\s*\(([^)]*)\)} $block -> start start_text
  regexp {Endpoint: (\S+)[^\n]*\n?\s*\(([^)]*)\)} $block -> end end_text
  regexp {Path Group: ([^\n]+)} $block -> group
  regexp {([-0-9.]+)\s+slack} $block -> slack
  set start_clock [expr {[regexp {clocked by (\S+)} $start_text -> name] ? $name : ""}]
  set end_clock [expr {[regexp {clocked by (\S+)} $end_text -> name] ? $name : ""}]
  set start_port [string match "*port*" $start_text]
  set end_port [string match "*port*" $end_text]

  set row [dict create start $start end $end group $group slack $slack launch - capture - crpr 0.0 \
    uncertainty 0.0 external 0.0 library - wire 0.0 cell 0.0 note ""]
  set part launch
  set edge 0.0
  set in_data 0
  foreach line $lines {
    if {[string match "*data arrival time*" $line]} {
      set part capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> value time]} {
      set edge $time
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v] )?(.*?)\s*$} $line -> value time what]} {
      continue
    }
    if {$part eq "launch"} {
      if {$what eq "input external delay"} {
        dict set row external $value
        dict set row launch [format %.2f [expr {$time - $value - $edge}]]
        set in_data 1
        continue
      }
      if {![regexp {^(\S+) \((.*)\)$} $what -> pin cell]} {
        continue
      }
      if {!$in_data} {
        if {[owner $pin] eq $start && $cell ne "in"} {
          # The startpoint's own clock pin; a latency-free bound starts at 0
          dict set row launch [format %.2f [expr {$time - $edge}]]
          set in_data 1
        }
        continue
      }
      if {$cell eq "out" || ($cell ne "in" && [is_input $pin])} {
        dict set row wire [expr {[dict get $row wire] + $value}]
      } else {
        dict set row cell [expr {[dict get $row cell] + $value}]
      }
    } else {
      switch -- $what {
        "clock uncertainty"             { dict set row uncertainty $value }
        "clock reconvergence pessimism" { dict set row crpr $value }
        "library setup time"            { dict set row library [format %.2f [expr {-$value}]] }
        "library hold time"             { dict set row library [format %.2f $value] }
        "output external delay"         { dict set row external [expr {-$value}] }
        default {
          if {[regexp {^(\S+) \((.*)\)$} $what -> pin cell] && [dict get $row uncertainty] == 0.0} {
            dict set row capture [format %.2f [expr {$time - $edge}]]
          }
        }
      }
    }
  }
  if {$group eq "path delay"} {
    # Bounds set with -ignore_clock_latency take no clock arrival
    dict set row capture -
    dict set row launch -
  }
  if {[dict get $row launch] ne "-" && [dict get $row capture] ne "-"} {
    dict set row skew [format %.2f [expr {[dict get $row capture] - [dict get $row launch]}]]
  } else {
    dict set row skew -
  }

  # Class by where the data starts and ends
  set from [expr {$start_port ? "port" : ([in_tile $start] ? "tile" : "band")}]
  set to [expr {$end_port ? "port" : ([in_tile $end] ? "tile" : "band")}]
  if {[string match scan_out* $end]} {
    set class scan
  } elseif {"rp_clk" in [list $start_clock $end_clock] || [string match rp_* $start] || [string match rp_* $end]} {
    set class regport
  } elseif {$start in {rst_n rp_rst_n}} {
    set class reset
  } elseif {$from eq "port" && $to eq "tile"} {
    set class [expr {[string match win_* $start] ? "window" : "through"}]
  } elseif {$from eq "port" && $to eq "band"} {
    set class inports
  } elseif {$from eq "port"} {
    set class through
  } elseif {$from eq "tile" && $to eq "tile" && [owner $start] eq [owner $end]} {
    set class inside
  } elseif {$from eq "tile" && $to eq "band"} {
    set class tile
  } elseif {$to eq "tile"} {
    set class totile
  } elseif {$to eq "port"} {
    set class ports
  } else {
    set class band
  }
  dict set row class $class

  # A tile pin at the top carries the tile's own insertion inside the view
  set notes {}
  if {$::level eq "top" && $from eq "tile"} {
    lappend notes "launch at tile pin"
  }
  if {$::level eq "top" && $to eq "tile"} {
    lappend notes "capture at tile pin"
  }
  dict set row note [join $notes ", "]
  return $row
}

set rows [lmap block $blocks { parse $block }]
set rows [lrange [lsort -real -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}}}} $rows] 0 [expr {$count - 1}]]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set class_label [dict create {*}$class_names]
set out [open $prefix.txt w]
puts $out [format "# %s, %s, %s at %s: the %d worst %s paths, one per endpoint (ps)" $level $mode $check $corner [llength $rows] $check]
puts $out [format "%3s %-24s %8s %8s %8s %8s %6s %6s %8s %7s %7s %7s  %s" \
  "" class slack launch capture skew crpr uncert external wire cell $check "startpoint -> endpoint"]
set rank 0
foreach row $rows {
  incr rank
  set path "[string map {\\ ""} [dict get $row start]] -> [string map {\\ ""} [dict get $row end]]"
  if {[dict get $row note] ne ""} {
    append path " ([dict get $row note])"
  }
  puts $out [format "%3d %-24s %8.2f %8s %8s %8s %6.2f %6.2f %8.2f %7.2f %7.2f %7s  %s" $rank \
    [dict get $class_label [dict get $row class]] [dict get $row slack] [dict get $row launch] [dict get $row capture] \
    [dict get $row skew] [dict get $row crpr] [dict get $row uncertainty] [dict get $row external] \
    [dict get $row wire] [dict get $row cell] [dict get $row library] $path]
}
puts $out ""
summary $out "# $level, $mode, $check at $corner: by class" $rows
close $out

# Rows for the summary over modes
set fields {level mode check corner rank class slack skew wire cell start end}
set channel [open $prefix.tsv w]
puts $channel [join $fields \t]
set rank 0
foreach row $rows {
  incr rank
  dict set row level $level
  dict set row mode $mode
  dict set row check $check
  dict set row corner $corner
  dict set row rank $rank
  puts $channel [join [lmap field $fields { dict get $row $field }] \t]
}
close $channel
puts "path shares: $prefix.txt"
exit 0
