# ============================================================================
# power_split.tcl : power of every leaf instance of one sign-off run
# ============================================================================

# POWER_RUN is one level's sign-off folder and POWER_TSV the table written.
# Rates are toggles per second, power is in watts.
proc fail {message} {
  puts "FAIL power-split: $message"
  exit 1
}
foreach name {POWER_RUN POWER_TSV} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set run $::env(POWER_RUN)
set inputs [dict create \
  odb      $run/layout/final.odb \
  spef     $run/parasitics/TT.spef \
  activity $run/activity/activity.tcl \
  ports    $run/power/ports.sdc \
  script   $run/power/power.tcl]
dict for {key path} $inputs {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
}

# ----------------------------------------------------------------------------
# Liberty at TT
# ----------------------------------------------------------------------------

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set cell_libs [lsort [concat \
  [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_2*.lib.gz] \
  [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib]]]
if {[llength $cell_libs] != 15} {
  fail "found [llength $cell_libs] TT libraries in $platform/lib/NLDM, not five families in three flavours"
}

# A hardened tile is a macro at the top, and sign-off's power script names
# its typical view. Every other library in that list is the kit's.
set script [open [dict get $inputs script]]
set library_line ""
while {[gets $script line] >= 0} {
  if {[string match "set ::so::libs *" $line]} {
    set library_line $line
  }
}
close $script
if {$library_line eq ""} {
  fail "[dict get $inputs script] has no library list"
}
set macro_libs {}
foreach path [regexp -all -inline {"[^"]+"} $library_line] {
  set path [string trim $path \"]
  if {![string match asap7sc7p5t_* [file tail $path]]} {
    if {![file isfile $path]} {
      fail "$path, a macro library of [dict get $inputs script], does not exist"
    }
    lappend macro_libs $path
  }
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Routed database and parasitics
# ----------------------------------------------------------------------------

read_db [dict get $inputs odb]

# The divider is taken from the header. The top's is |, since the flat names
# of its kept clamp modules hold a slash.
set spef [open [dict get $inputs spef]]
set divider ""
for {set count 0} {$count < 40 && [gets $spef line] >= 0} {incr count} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $spef
if {$divider eq ""} {
  fail "[dict get $inputs spef] gives no *DIVIDER in its header"
}
sta::set_path_divider $divider
read_spef [dict get $inputs spef]
sta::set_path_divider /

# ----------------------------------------------------------------------------
# Port loads and workload activity
# ----------------------------------------------------------------------------

# Both files are sourced at global level, and an error names the file and
# line that gave it.
proc read_input {path} {
  if {[catch {uplevel #0 [list source $path]} message]} {
    set line ?
    foreach {match file number} [regexp -all -inline {\(file "([^"]*)" line (\d+)\)} $::errorInfo] {
      if {$file eq $path} {
        set line $number
      }
    }
    fail "$path:$line: $message"
  }
}

# The port loads are written in pF and ns, the kit's units are fF and ps.
set_cmd_units -time ns -capacitance pF
read_input [dict get $inputs ports]

# The activity file fills ::so::activity and then applies it.
namespace eval ::so {}
read_input [dict get $inputs activity]
if {![array exists ::so::activity] || ![array size ::so::activity]} {
  fail "[dict get $inputs activity] sets no activity"
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}
proc signal_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] in {input output inout} && [$pin net] ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Fill, decap and tap cells have no Liberty model and no power.
set leaves {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    lappend leaves $inst
  }
}

# Every pin must carry the simulated activity, since a default rate would
# pass unseen into the totals.
set missing {}
foreach inst $leaves {
  foreach pin [signal_pins $inst] {
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend missing [plain $pin]
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] pins have no activity from [dict get $inputs activity], first [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Power and rates as simulated
# ----------------------------------------------------------------------------

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [plain $inst] 1
}

# A register's output is QN, whose duty is that of the inverted bit. A
# spare's output is left open.
set scene [sta::cmd_scene]
set rows {}
set held {}
foreach inst $leaves {
  set name [plain $inst]
  set master [get_property $inst ref_name]
  if {[dict exists $registers $name]} {
    if {![regexp {^(DFFHQN|SDFH)} $master]} {
      fail "$name is a register of unknown master $master"
    }
    set kind register
  } elseif {[string match ICG* $master]} {
    set kind clock_gate
  } elseif {[string match *_ASAP7_75t_* $master]} {
    set kind cell
  } else {
    set kind macro
  }
  lassign {- - - -} clock_rate output_rate output_high enable_duty
  if {$kind eq "register"} {
    lassign {0.0 0.0} output_rate output_high
  }
  set fanout {}
  foreach pin [signal_pins $inst] {
    lassign [get_property $pin activity] density duty
    set pin_name [get_property $pin lib_pin_name]
    switch -- $kind:$pin_name {
      register:CLK   { set clock_rate $density }
      register:QN    { set output_rate $density; set output_high [expr {1.0 - $duty}] }
      register:Q     { set output_rate $density; set output_high $duty }
      clock_gate:CLK { set clock_rate $density }
      clock_gate:ENA { set enable_duty $duty }
      clock_gate:GCLK { set output_rate $density }
    }
    if {$kind eq "register" && $pin_name ne "CLK"} {
      lappend held $pin $duty
    }
    if {[get_property $pin direction] ni {output inout}} {
      continue
    }
    set net [$pin net]
    foreach load [get_pins -of_objects $net] {
      if {[get_property $load direction] in {input inout} && $load ne $pin} {
        lappend fanout [plain $load]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] in {output inout}} {
        lappend fanout [plain $port]
      }
    }
  }
  if {$kind eq "register" && $clock_rate eq "-"} {
    fail "register $name has no connected clock pin"
  }
  if {$kind eq "clock_gate" && ($enable_duty eq "-" || $output_rate eq "-")} {
    fail "clock gate $name has no connected enable or gated clock"
  }
  lappend rows [list $inst $name $master $kind [lrange [sta::instance_power $inst $scene] 0 2] \
    $clock_rate $output_rate $output_high $enable_duty [join $fanout " "]]
}

# ----------------------------------------------------------------------------
# Clock pin alone
# ----------------------------------------------------------------------------

# Each register is evaluated again with every pin but its clock held still
# at its simulated duty, so that what is left of its internal power is what
# the clock edges cost on their own. Every pin is set before the first
# evaluation, since each change of activity starts the propagation again.
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_pin [dict create]
foreach row $rows {
  lassign $row inst name master kind
  if {$kind eq "register"} {
    dict set clock_pin $name [lindex [sta::instance_power $inst $scene] 0]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# The fan-out column lists the input pins and output ports that each
# instance drives, for the attribution of logic to units.
set table [open $::env(POWER_TSV) w]
puts $table [join {instance master kind internal_w switching_w leakage_w clock_pin_internal_w \
  clock_rate output_rate output_high enable_duty fanout} \t]
foreach row $rows {
  lassign $row inst name master kind power clock_rate output_rate output_high enable_duty fanout
  set clock_internal [expr {$kind eq "register" ? [dict get $clock_pin $name] : "-"}]
  puts $table [join [list $name $master $kind {*}$power $clock_internal \
    $clock_rate $output_rate $output_high $enable_duty $fanout] \t]
}
close $table
puts "power-split: [llength $rows] instances of $run written to $::env(POWER_TSV)"
