# ============================================================================
# check_models.tcl : dec_top timing model against flat timing
# ============================================================================

set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set side    $::env(CHECK_SIDE)
set table   $::env(CHECK_TABLE)

# Both sides see the same ports: a 20 ps edge on every input and the
# specification's 10 fF on every output, with delays of 0 from the clock port.
set edge_ps 20
set load_ff 10

proc fail {message} {
  puts "FAIL $::mode $::corner: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# ----------------------------------------------------------------------------
# Port timing: setup and hold of inputs, clock to output of outputs
# ----------------------------------------------------------------------------

# Every port is timed against each clock in turn, with a delay of 0 from
# the clock port, and the paths between clocks are cut, so that a port's
# slack counts only paths that one clock launches and captures. The figures
# are keyed by port and clock.
proc port_slack {name side} {
  set slack [get_property [get_ports $name] slack_$side]
  expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : ""}
}

proc port_timing {clocks {held {}}} {
  foreach from $clocks {
    foreach to $clocks {
      if {$from ne $to} {
        set_false_path -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
  set clock_ports [get_ports $clocks]
  set inputs  [lsort [lmap port [all_inputs] { if {$port in $clock_ports || [get_full_name $port] in $held} continue; get_full_name $port }]]
  set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
  set_input_transition $::edge_ps [all_inputs]
  set_load $::load_ff [all_outputs]

  set found {}
  foreach clock $clocks {
    set_input_delay  0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    set period [get_property [get_clocks $clock] period]
    foreach name $inputs {
      set late  [port_slack $name max]
      set early [port_slack $name min]
      if {$late ne "" && $early ne ""} {
        dict set found [list $name $clock] [list setup [expr {$period - $late}] hold [expr {-$early}]]
      }
    }
    foreach name $outputs {
      set late  [port_slack $name max]
      set early [port_slack $name min]
      if {$late ne "" && $early ne ""} {
        dict set found [list $name $clock] [list late [expr {$period - $late}] early $early]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Flat side: both routed netlists with their parasitics
# ----------------------------------------------------------------------------

if {$side eq "flat"} {
  suppress_msg 1212
  set library $::env(PLATFORM_DIR)/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    need $::env(CHECK_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $::env(CHECK_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }

  foreach path [list $::env(CHECK_TOP_NETLIST) $::env(CHECK_TILE_NETLIST) $::env(CHECK_TOP_SPEF) $::env(CHECK_TILE_SPEF) $::env(CHECK_SDC)] {
    need $path
  }
  read_verilog $::env(CHECK_TILE_NETLIST)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design dec_top
  read_spef $::env(CHECK_TOP_SPEF)
  foreach instance [lsort [lmap cell [get_cells -filter "ref_name == dec_lane" *] { get_full_name $cell }]] {
    read_spef -path $instance $::env(CHECK_TILE_SPEF)
  }

  # The mode's clocks and case analysis as the model was written, without
  # drivers, derates and uncertainty. The mode's port delays are skipped
  # too, since the check sets its own and OpenSTA can't replace a delay
  # that has a reference pin.
  set skipped {set_driving_cell set_input_delay set_output_delay}
  foreach command $skipped {
    rename $command mode_$command
    proc $command {args} {}
  }
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  foreach command $skipped {
    rename $command {}
    rename mode_$command $command
  }
  if {[info exists ::env(FLAT_TIMER_SETUP)]} {
    eval $::env(FLAT_TIMER_SETUP)
  }
  unset_timing_derate
  set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
  foreach clock $clocks {
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold  0 [get_clocks $clock]
  }
  set_propagated_clock [all_clocks]

  # Inputs that the mode's case analysis holds carry no arc in the model,
  # while OpenSTA gives them a slack of 0.
  set held {}
  foreach port [all_inputs] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]
    if {[llength $loads] && [sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}} {
      lappend held [get_full_name $port]
    }
  }

  set channel [open $table w]
  foreach clock $clocks {
    puts $channel [list clock $clock [get_property [get_clocks $clock] period] [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  }
  dict for {key figures} [port_timing $clocks $held] {
    puts $channel [list port {*}$key {*}$figures]
  }
  close $channel
  puts "flat: $mode $corner, [llength $clocks] clocks, ports written to $table"
  exit 0
}

# ----------------------------------------------------------------------------
# Model side: the model in a shell of its own ports
# ----------------------------------------------------------------------------

set model $::env(CHECK_MODEL)
need $model
need $table
read_liberty $model

# The shell's ports follow the model's pins and buses.
set channel [open $model]
set text [read $channel]
close $channel
set widths {}
foreach {- name from to} [regexp -all -inline {type \("([^"]+)"\) \{[^\}]*?bit_from : (\d+);[^\}]*?bit_to : (\d+);} $text] {
  dict set widths $name [list $from $to]
}
set declarations {}
set connections {}
foreach {- kind name direction} [regexp -all -inline -line {^    (pin|bus)\("([^"\[]+)"\) \{\n\s+(?:bus_type : \S+;\n\s+)?direction : (\w+);} $text] {
  set range [expr {$kind eq "bus" ? "\[[join [dict get $widths $name] :]\] " : ""}]
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
if {![llength $declarations]} {
  fail "no pins read from $model"
}
set cell [lindex [regexp -inline {cell \("([^"]+)"\)} $text] 1]
set shell [file rootname $table].shell.v
set channel [open $shell w]
puts $channel "module model_shell ([join [lmap connection $connections { string range [lindex [split $connection (] 0] 1 end }] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $cell model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $shell
link_design model_shell

# The flat side's clocks
set channel [open $table]
set flat {}
set clocks {}
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    clock {
      lassign $line - clock period source
      create_clock -name $clock -period $period [get_ports $source]
      lappend clocks $clock
    }
    port {
      dict set flat [lrange $line 1 2] [lrange $line 3 end]
    }
  }
}
close $channel
set_propagated_clock [all_clocks]
set timed [port_timing $clocks]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set tolerance $::env(CHECK_TOLERANCE_PS)
set worst {}
set report [open [file rootname $table].diff w]
set missing {}
set beyond 0
dict for {key figures} $flat {
  if {![dict exists $timed $key]} {
    lappend missing $key
    continue
  }
  set modelled [dict get $timed $key]
  foreach {arc value} $figures {
    set difference [expr {[dict get $modelled $arc] - $value}]
    puts $report [format "%-24s %-6s %-5s %9.1f %9.1f %7.1f" {*}$key $arc $value [expr {$value + $difference}] $difference]
    if {abs($difference) > $tolerance && [incr beyond] <= 20} {
      puts [format "FAIL %s %s: %s of %s on %s differs by %+.1f ps" $mode $corner $arc {*}$key $difference]
    }
    if {![dict exists $worst $arc] || abs($difference) > abs([lindex [dict get $worst $arc] 1])} {
      dict set worst $arc [list [lindex $key 0] $difference]
    }
  }
}
set extra [lmap name [dict keys $timed] { if {[dict exists $flat $name]} continue; set name }]
close $report

set verdict PASS
set summary {}
foreach arc {setup hold late early} {
  if {![dict exists $worst $arc]} {
    fail "no $arc arc compared"
  }
  lassign [dict get $worst $arc] name difference
  lappend summary [format "%s %+.1f (%s)" $arc $difference $name]
  if {abs($difference) > $tolerance} {
    set verdict FAIL
  }
}
# Inputs that the mode must time, which a case analysis would have dropped
# from both sides alike
foreach name [expr {[info exists ::env(CHECK_REQUIRED)] ? $::env(CHECK_REQUIRED) : ""}] {
  set keys [lmap key [dict keys $flat] { if {[lindex $key 0] ne $name} continue; set key }]
  if {![llength $keys]} {
    puts "FAIL $mode $corner: $name has no arc in flat timing"
    set verdict FAIL
  }
  foreach key $keys {
    if {![dict exists $timed $key]} {
      puts "FAIL $mode $corner: $name has no arc against [lindex $key 1] in the model"
      set verdict FAIL
    }
  }
}
if {[llength $missing] || [llength $extra]} {
  puts "FAIL $mode $corner: ports timed on one side only: [lrange [concat $missing $extra] 0 9]"
  set verdict FAIL
}
puts [format "%-6s  %-6s  %5d  %s  %s" $mode $corner [dict size $flat] [join $summary "  "] $verdict]
if {$beyond} {
  puts "$beyond arcs beyond $tolerance ps"
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
