# ============================================================================
# map.tcl : metal-only ECO onto the spare cells
# ============================================================================

set two_corners 1
set clock_tree_built 1
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/legalize.tcl

set stage $::env(STAGE)
foreach hook {STAGE_HOOK ECO_HOOK} {
  if {[info exists ::env($hook)]} {
    source $::env($hook)
  }
}
set folder $::env(BLOCK_DIR)
set block  [ord::get_db_block]
set design $::env(DESIGN)

# ----------------------------------------------------------------------------
# Spare forms
# ----------------------------------------------------------------------------

# Each function maps onto these spare kinds, with the gate's inputs on the
# pins named in order. Pins left out stay on the group's tie net, which is
# low, so only forms that a low input leaves intact are listed.
set spare_forms {
  INV   {{inv {A}} {xnor2 {A}} {nor2 {A}} {nor3 {A}} {aoi21 {B}}}
  BUF   {{buf {A}} {buf4 {A}} {or2 {A}} {or3 {A}} {xor2 {A}}}
  NAND2 {{nand2 {A B}} {oai21 {A1 B}} {aoi21 {A1 A2}} {aoi22 {A1 A2}} {oai22 {A1 B1}}}
  NAND3 {{nand3 {A B C}}}
  NOR2  {{nor2 {A B}} {nor3 {A B}}}
  NOR3  {{nor3 {A B C}}}
  AND2  {{and2 {A B}}}
  AND3  {{and3 {A B C}}}
  OR2   {{or2 {A B}} {or3 {A B}}}
  OR3   {{or3 {A B C}}}
  AOI21 {{aoi21 {A1 A2 B}}}
  OAI21 {{oai21 {A1 A2 B}} {oai22 {A1 A2 B1}}}
  BUF4  {{buf4 {A}}}
}

# Where no single spare lies within reach, the function is built from its
# complement and an inverter.
set spare_pairs {
  AND2 NAND2  AND3 NAND3  OR2 NOR2  OR3 NOR3  NAND3 AND3  NOR2 OR2  NOR3 OR3
}
set spare_reach [expr {$design eq "dec_lane" ? 15.0 : 25.0}]

# ----------------------------------------------------------------------------
# Gate list and the release's nets
# ----------------------------------------------------------------------------

set gates {}
set handle [open $::env(GATE_LIST)]
foreach line [split [read $handle] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq $design} {
    lappend gates [lrange $fields 1 end]
  }
}
close $handle
if {$gates eq ""} {
  error "eco: the gate list holds no gate of $design"
}

# Registers by their netlist name, without the escapes and the $_ suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$_.*$} $name "" name
  dict set registers $name $inst
}

proc spare_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# An existing net: a net name, or REGISTER/PIN
proc spare_existing_net {reference} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)/([A-Z]+)$} $reference -> register pin]} {
    if {![dict exists $::registers $register]} {
      error "eco: no register $register"
    }
    set net [[spare_iterm [dict get $::registers $register] $pin] getNet]
    if {$net eq "NULL"} {
      error "eco: $reference is on no net"
    }
    return $net
  }
  set net [$block findNet $reference]
  if {$net eq "NULL"} {
    error "eco: no net $reference in the release's layout"
  }
  return $net
}

# The tie nets are dont_touch, so each move lifts that for its moment.
proc spare_move_pin {iterm net} {
  set held {}
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held $other
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach other $held {
    $other setDoNotTouch 1
  }
}

# Of copies of one signal (a|b in the list), the one driven nearest
proc spare_nearest_copy {copies point} {
  set best {}
  foreach net $copies {
    lassign [spare_net_place $net] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The driver's place stands for a net, or its loads' mean when a port drives
proc spare_net_place {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [spare_centre [$iterm getInst]]
    }
    lappend points [spare_centre [$iterm getInst]]
  }
  if {$points eq ""} {
    return {}
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Each net's pins, to find the nets that the change touches
proc spare_net_pins {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Spares of the level
# ----------------------------------------------------------------------------

set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+[0-9]+)_([a-z][a-z0-9]*?)(_[0-9]+)?$} [$inst getName] -> group kind]} {
    if {$kind in {tie flop clamp}} {
      continue
    }
    dict set free [$inst getName] [list $group $kind]
  }
}
puts "eco: [dict size $free] spare gates of $design"

proc spare_choose {function anchor} {
  set best {}
  foreach form [dict get $::spare_forms $function] {
    lassign $form kind pins
    dict for {name info} $::free {
      lassign $info group spare_kind
      if {$spare_kind ne $kind} {
        continue
      }
      lassign [spare_centre [[ord::get_db_block] findInst $name]] x y
      set distance [expr {([lindex $anchor 0] eq "" ? 0 : abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])) \
        / [[ord::get_db_tech] getDbUnitsPerMicron]}]
      if {$best eq "" || $distance < [lindex $best 0] - 1e-6 \
          || (abs($distance - [lindex $best 0]) <= 1e-6 && $name < [lindex $best 1])} {
        set best [list $distance $name $pins]
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set before [spare_net_pins]
global_route -start_incremental

# Every input is found on the release's layout before any pin moves, so that
# REGISTER/D names the register's old data net.
set source [dict create]
foreach gate $gates {
  lassign $gate name function output
  foreach input [lsearch -all -inline -not [lrange $gate 3 end] near=*] {
    if {![dict exists $source $input] && [lsearch -exact -index 0 $gates $input] < 0} {
      set copies {}
      foreach copy [split $input |] {
        lappend copies [spare_existing_net $copy]
      }
      dict set source $input $copies
    }
  }
  if {[regexp {/D$} $output]} {
    spare_existing_net $output
  }
}

set tie_low   [dict create]
set used_rows {}
set new_net   [dict create]
set place     [dict create]
foreach gate $gates {
  lassign $gate name function output
  set inputs [lsearch -all -inline -not [lrange $gate 3 end] near=*]
  set near   [lsearch -inline [lrange $gate 3 end] near=*]
  if {![dict exists $spare_forms $function]} {
    error "eco: $name: no spare form for $function"
  }

  # Anchor: the place that the list names, else the mean of the drivers of
  # its inputs and of the pin it drives
  set points {}
  if {$near ne ""} {
    set reference [string range $near 5 end]
    if {[dict exists $registers $reference]} {
      lappend points [spare_centre [dict get $registers $reference]]
    } else {
      lappend points [spare_net_place [spare_existing_net $reference]]
    }
    set inputs_for_anchor {}
  } else {
    set inputs_for_anchor $inputs
  }
  foreach input $inputs_for_anchor {
    if {[dict exists $place $input]} {
      lappend points [dict get $place $input]
    } else {
      set point [spare_net_place [lindex [dict get $source $input] 0]]
      if {$point ne ""} {
        lappend points $point
      }
    }
  }
  if {$near eq "" && [regexp {^(.+)/D$} $output -> register]} {
    lappend points [spare_centre [dict get $registers $register]]
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set anchor [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]

  # Nearest single spare, or a complement and an inverter where none is in
  # reach
  set choice [spare_choose $function $anchor]
  set cells {}
  if {$choice ne "" && [lindex $choice 0] <= $spare_reach} {
    lappend cells [list $name $choice $inputs]
  } elseif {[dict exists $spare_pairs $function]} {
    set first  [spare_choose [dict get $spare_pairs $function] $anchor]
    set second ""
    if {$first ne ""} {
      set held [dict get $free [lindex $first 1]]
      dict unset free [lindex $first 1]
      set second [spare_choose INV $anchor]
      dict set free [lindex $first 1] $held
    }
    if {$first eq "" || $second eq ""} {
      error "eco: $name: no spare for $function or its complement"
    }
    if {$choice ne "" && ($second eq "" || [lindex $choice 0] <= max([lindex $first 0], [lindex $second 0]))} {
      lappend cells [list $name $choice $inputs]
    } else {
      lappend cells [list ${name}_n $first $inputs] [list $name $second [list ${name}_n]]
    }
  } elseif {$choice ne ""} {
    lappend cells [list $name $choice $inputs]
  } else {
    error "eco: $name: no spare for $function"
  }

  foreach cell $cells {
    lassign $cell cell_name chosen cell_inputs
    lassign $chosen distance spare pins
    set inst [$block findInst $spare]
    lassign [dict get $free $spare] group kind
    dict unset free $spare
    $inst setDoNotTouch 0

    set connections {}
    foreach input $cell_inputs pin $pins {
      if {[dict exists $new_net $input]} {
        set net [dict get $new_net $input]
      } else {
        set net [spare_nearest_copy [dict get $source $input] [spare_centre $inst]]
      }
      spare_move_pin [spare_iterm $inst $pin] $net
      lappend connections "$pin=[$net getName]"
    }
    set tied {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $pins} {
        lappend tied [[$iterm getMTerm] getName]
      }
    }

    set net [odb::dbNet_create $block eco_$cell_name]
    $net setSigType SIGNAL
    spare_move_pin [spare_iterm $inst Y] $net
    dict set new_net $cell_name $net
    dict set place $cell_name [spare_centre $inst]
    lappend connections "Y=[$net getName]"
    $inst setDoNotTouch 1

    lappend used_rows [list $spare [[$inst getMaster] getName] $group $cell_name $function \
      [format %.2f $distance] [join $connections " "] [join $tied " "]]
    puts [format "eco: %-10s %-6s on %-18s %5.2f um from its pins  %s" $cell_name $function $spare $distance [join $connections " "]]
  }

  # A register's data pin moves to the gate
  if {[regexp {^(.+)/D$} $output -> register]} {
    spare_move_pin [spare_iterm [dict get $registers $register] D] [dict get $new_net $name]
    puts "eco: $register/D now on [[dict get $new_net $name] getName]"
  }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. Wires of every other net,
# fill and cells stay as the release has them.
set changed {}
dict for {name pins} [spare_net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
}
puts "eco: [llength $changed] nets with changed pins: [join $changed { }]"
global_route -end_incremental -congestion_report_file $folder/$stage.congestion

# The router moves neighbours, clock nets too, to make way, and neither
# dont_touch nor a wire's type stops it. So every other routed net is held as
# a special net for the route: its wire is detached and its shapes copied to
# a special wire, and afterwards the copy goes and the wire comes back.
proc spare_hold {net} {
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return [list $net $wire $swire]
}

# Where the route leaves violations with every net held, signal nets with a
# pin on a cell beside a used spare (within a margin) are let go and the
# router runs again, since the spares' pins may need room. Clock nets are
# never let go.
proc spare_is_clock {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set margin [ord::microns_to_dbu 1.0]
set zones {}
foreach row $used_rows {
  set box [[$block findInst [lindex $row 0]] getBBox]
  lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc spare_near_zone {net zones} {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        return 1
      }
    }
  }
  return 0
}

set changed_nets {}
foreach name $changed {
  lappend changed_nets [$block findNet $name]
}
# The layout tool's hook may give a route that mends antennas without cells.
if {[info procs spare_route] eq ""} {
  proc spare_route {report} {
    detailed_route -output_drc $report -verbose 1
  }
}

proc spare_release {entry} {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

proc spare_violations {file} {
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && $net ni $changed_nets} {
    lappend held [spare_hold $net]
  }
}
puts "eco: [llength $held] routed nets held for the route"
spare_route $folder/$stage.drc
set violations [spare_violations $folder/$stage.drc]
if {$violations} {
  set kept {}
  set released 0
  foreach entry $held {
    set net [lindex $entry 0]
    if {![spare_is_clock $net] && [spare_near_zone $net $zones]} {
      spare_release $entry
      incr released
    } else {
      lappend kept $entry
    }
  }
  set held $kept
  puts "eco: $violations violations with every net held; $released nets beside the used spares let go, and the route again"
  spare_route $folder/$stage.drc
  set violations [spare_violations $folder/$stage.drc]
}
foreach entry $held {
  spare_release $entry
}
if {$violations} {
  error "eco: $violations routing violations left (see $folder/$stage.drc)"
}
set antennas [check_antennas]
if {$antennas} {
  puts "eco: $antennas antenna violations after the route, which a metal-only change may not mend with diodes"
}

set handle [open $folder/spares_used.txt w]
puts $handle "# spare  cell  group  gate  function  distance_um  connections  tied_inputs"
foreach row $used_rows {
  lassign $row spare master group gate function distance connections tied
  puts $handle "$spare $master $group $gate $function $distance $connections tied=[join $tied ,]"
}
close $handle
set handle [open $folder/changed_nets.txt w]
puts $handle [join $changed "\n"]
close $handle

write_verilog -remove_cells $netlist_skip $folder/$stage.v
write_stage $stage
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
report_timing_stage $folder/$stage.timing
report_route_stage $folder/$stage.route

# No repair may follow, so the change must meet timing and the slew and load
# limits as it stands.
set misses [expr {[info procs limit_misses] ne "" && [dict size $::scenes] ? [limit_misses] : 0}]
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || $misses} {
  error "eco: the change leaves setup [format %.1f [sta::worst_slack -max]], hold [format %.1f [sta::worst_slack -min]] and $misses slew or load misses (see $folder/$stage.timing)"
}
