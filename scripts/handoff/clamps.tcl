# ============================================================================
# clamps.tcl : clamp list from the final netlist, checked against the UPF
# ============================================================================

set failures 0
proc fail {message} {
  puts "FAIL clamps: $message"
  incr ::failures
}

foreach path [list $::env(CLAMP_UPF) $::env(CLAMP_NETLIST) $::env(CLAMP_TILE_LIB)] {
  if {![file readable $path]} {
    puts "FAIL clamps: $path is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Isolation strategy from the UPF
# ----------------------------------------------------------------------------

set channel [open $::env(CLAMP_UPF)]
set upf [regsub -all {\\\n} [read $channel] " "]
close $channel

set strategies [regexp -all -inline -line {^\s*set_isolation\s+.*$} $upf]
if {[llength $strategies] != 1} {
  puts "FAIL clamps: the UPF holds [llength $strategies] isolation strategies, not one"
  exit 1
}
set strategy [lrange [lindex $strategies 0] 1 end]
set name [lindex $strategy 0]
set options [dict create -applies_to outputs -isolation_sense high -location self]
dict for {key value} [lrange $strategy 1 end] {
  dict set options $key $value
}
foreach key {-domain -clamp_value -isolation_signal} {
  if {![dict exists $options $key]} {
    puts "FAIL clamps: $name has no $key"
    exit 1
  }
}
set domain [dict get $options -domain]
set value  [dict get $options -clamp_value]
set signal [dict get $options -isolation_signal]
set sense  [dict get $options -isolation_sense]
if {[dict get $options -applies_to] ne "outputs" || [dict get $options -location] ne "parent" || $value ni {0 1}} {
  puts "FAIL clamps: $name must clamp outputs to 0 or 1 in the parent"
  exit 1
}
set asserted [expr {$sense eq "high" ? 1 : 0}]

set elements {}
foreach line [regexp -all -inline -line {^\s*create_power_domain\s+.*$} $upf] {
  if {[lindex $line 1] eq $domain && [set at [lsearch $line -elements]] >= 0} {
    set elements [lindex $line $at+1]
  }
}
if {![llength $elements]} {
  puts "FAIL clamps: the UPF gives domain $domain no elements"
  exit 1
}

# ----------------------------------------------------------------------------
# Final netlist
# ----------------------------------------------------------------------------

suppress_msg 1212
set library $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $::env(CLAMP_TILE_LIB)
read_verilog $::env(CLAMP_NETLIST)
link_design $::env(CLAMP_TOP)

set enable_net [get_nets -quiet $signal]
set enable_driver [get_pins -quiet -of_objects $enable_net -filter "direction == output"]
if {[llength $enable_driver] != 1} {
  puts "FAIL clamps: isolation signal $signal has no single driver in the netlist"
  exit 1
}

# ----------------------------------------------------------------------------
# One clamp on each output of the switched elements
# ----------------------------------------------------------------------------

# Each output's net must load exactly one cell, outside the switched
# elements and not at a port. An output that nothing reads (the side band's
# spare bit) needs no clamp and is listed as unread.
set entries {}
set unread {}
foreach element $elements {
  set instance [get_cells -quiet $element]
  if {![llength $instance]} {
    fail "element $element of $domain is not in the netlist"
    continue
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    set pin_name [get_property $pin lib_pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      fail "$element/$pin_name is unconnected"
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {![llength $loads] && ![llength $ports]} {
      lappend unread [list $element $pin_name]
      continue
    }
    if {[llength $loads] != 1 || [llength $ports]} {
      fail "$element/$pin_name reaches [llength $loads] cells and [llength $ports] ports, not one clamp"
      continue
    }
    set clamp [get_cells -of_objects $loads]
    set clamp_name [get_full_name $clamp]
    foreach other $elements {
      if {[string match $other/* $clamp_name]} {
        fail "$element/$pin_name is clamped inside $other"
      }
    }
    lappend entries [list $element $pin_name $clamp_name [get_property $clamp ref_name] [get_property $loads lib_pin_name]]
  }
}
if {![llength $entries]} {
  puts "FAIL clamps: no output of $domain found"
  exit 1
}

# ----------------------------------------------------------------------------
# Clamp value with the enable asserted and released
# ----------------------------------------------------------------------------

# Asserted, every clamp output holds the strategy's value whatever the tile
# drives. Released, none may stay constant, or the clamp never passes data.
proc clamp_outputs {entries} {
  lmap entry $entries {
    set output [get_pins -of_objects [get_cells [lindex $entry 2]] -filter "direction == output"]
    sta::pin_sim_logic_value $output
  }
}

set_case_analysis $asserted $enable_driver
set held [clamp_outputs $entries]
unset_case_analysis $enable_driver
set_case_analysis [expr {1 - $asserted}] $enable_driver
set released [clamp_outputs $entries]
unset_case_analysis $enable_driver

foreach entry $entries on $held off $released {
  lassign $entry element pin_name clamp_name
  if {$on ne $value} {
    fail "$element/$pin_name: $clamp_name gives $on with $signal at $asserted, not $value"
  }
  if {$off in {0 1}} {
    fail "$element/$pin_name: $clamp_name stays at $off with $signal at [expr {1 - $asserted}]"
  }
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

# The list is compared with the committed one under that one's name.
set committed_list [expr {[info exists ::env(CLAMP_COMMITTED)] ? $::env(CLAMP_COMMITTED) : ""}]
set list_name [file tail [expr {$committed_list ne "" ? $committed_list : $::env(CLAMP_OUT)}]]
set columns {%-8s %-14s %-20s %-20s %-5s %-5s %s}
set lines [list \
  "# [string repeat = 76]" \
  "# $list_name : isolation clamps of $domain, generated" \
  "# [string repeat = 76]" \
  "" \
  "# Written by scripts/handoff/clamps.tcl from the final netlist and the UPF" \
  "# strategy $name. Do not edit: make clamp-list writes it anew." \
  "" \
  [format "# $columns" element pin clamp cell input value enable] \
]
foreach entry [lsort -dictionary -index 0 [lsort -dictionary -index 1 [concat $entries $unread]]] {
  if {[llength $entry] == 2} {
    lappend lines [format "  $columns" {*}$entry unread - - - -]
  } else {
    lappend lines [format "  $columns" {*}$entry $value "$signal $sense"]
  }
}
set channel [open $::env(CLAMP_OUT) w]
puts $channel [join $lines \n]
close $channel

if {$committed_list ne ""} {
  if {![file readable $committed_list]} {
    fail "$committed_list is missing"
  } else {
    set channel [open $committed_list]
    set committed [split [string trimright [read $channel] \n] \n]
    close $channel
    set built [split [join $lines \n] \n]
    if {$committed ne $built} {
      set differing [lmap line $built { if {$line in $committed} continue; set line }]
      fail "$committed_list differs from the netlist's list, first [lindex $differing 0]"
    }
  }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "%s clamps: %d outputs of %s (%s) at one clamp each, holding %s with %s %s, and %d unread" \
  $verdict [llength $entries] $domain [join $elements { }] $value $signal $sense [llength $unread]]
exit [expr {$failures ? 1 : 0}]
