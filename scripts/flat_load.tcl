# ============================================================================
# flat_load.tcl : both levels read flat in one timer, with a mode's constraints
# ============================================================================

# Sourced by the flat checks. FLAT_MODE and FLAT_CORNER name the mode and
# corner; the netlists and parasitics are those of the sign-off runs. With
# FLAT_TILE_VIEW set, the tiles are read as that timing view instead, as the
# top's own sign-off reads them, and only the top's parasitics count.

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set tile    dec_lane
set inputs  [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)]
set sdc     [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/900mhz/dec_top_$mode.sdc"}]

foreach path [concat $inputs [list $sdc]] {
  if {![file readable $path]} {
    puts "FAIL $mode $corner: $path is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Cells of the corner, every Vt
# ----------------------------------------------------------------------------

# The sequential views come from FLAT_LIBERTY, whose clock gates carry no
# enable condition on their clock arc. With the kit's own, OpenSTA leaves
# untimed the registers behind a gate whose enable is held at 1.
suppress_msg 1212
set library $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}

# ----------------------------------------------------------------------------
# Both netlists, linked through the tile instances
# ----------------------------------------------------------------------------

set tile_view [expr {[info exists ::env(FLAT_TILE_VIEW)] ? $::env(FLAT_TILE_VIEW) : ""}]
if {$tile_view ne ""} {
  if {![file readable $tile_view]} {
    puts "FAIL $mode $corner: $tile_view is missing"
    exit 1
  }
  read_liberty $tile_view
} else {
  read_verilog $::env(FLAT_TILE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dec_top

set instances [lsort [lmap cell [get_cells -filter "ref_name == $tile" *] { get_full_name $cell }]]
if {![llength $instances]} {
  puts "FAIL $mode $corner: the top holds no $tile instance"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics of each level
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
if {$tile_view eq ""} {
  foreach instance $instances {
    read_spef -path $instance $::env(FLAT_TILE_SPEF)
  }
}

# A net that no SPEF annotates would be timed as a bare pin load. Drivers of
# unused outputs (a full adder's CON) have no net in the SPEF and are skipped.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers.\n(.*?)Found} $annotation -> listed]} {
  puts $annotation
  puts "FAIL $mode $corner: the parasitic annotation cannot be read"
  exit 1
}
set bare {}
foreach name $listed {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts "nets without parasitics, by driver: $bare"
  puts "FAIL $mode $corner: [llength $bare] nets carry no parasitics"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# Settings of the timer in use, from the make include
if {[info exists ::env(FLAT_TIMER_SETUP)]} {
  eval $::env(FLAT_TIMER_SETUP)
}

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every register of both levels must see a clock, unless the mode's case
# analysis stops it (the S0 registers of lanes four to seven in narrow mode).
set stopped 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr stopped
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
puts "$stopped register clock pins stopped by case analysis"
if {[llength $unclocked]} {
  puts "registers without a clock: [lrange $unclocked 0 19]"
  puts "FAIL $mode $corner: [llength $unclocked] registers see no clock"
  exit 1
}

