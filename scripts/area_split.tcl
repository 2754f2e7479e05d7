# ============================================================================
# area_split.tcl : cell area of every instance of one level
# ============================================================================

# AREA_INPUT is a level's database (.odb) or netlist (.v, with AREA_TOP),
# AREA_TSV the table written. AREA_TILE_LEF adds the tile's abstract, and
# AREA_ROWS, for a database, receives the die, core and rows.
proc fail {message} {
  puts "FAIL area-split: $message"
  exit 1
}
foreach name {AREA_INPUT AREA_TSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set input $::env(AREA_INPUT)
if {![file isfile $input]} {
  fail "$input does not exist"
}

# ----------------------------------------------------------------------------
# Kit and tile views
# ----------------------------------------------------------------------------

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(AREA_TILE_LEF)] && $::env(AREA_TILE_LEF) ne ""} {
  lappend lefs $::env(AREA_TILE_LEF)
}
foreach lef $lefs {
  if {![file isfile $lef]} {
    fail "$lef does not exist"
  }
  read_lef $lef
}

# Sizes are taken from the LEFs as read here, before a database brings its
# own copy of the libraries, so that a master that they lack is caught.
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set sizes [$master getName] [list [$master getWidth] [$master getHeight]]
  }
}

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

set is_database 0
switch -- [file extension $input] {
  .odb {
    if {[catch {read_db $input} message]} {
      fail "$input could not be read: $message"
    }
    set is_database 1
  }
  .v {
    if {![info exists ::env(AREA_TOP)] || $::env(AREA_TOP) eq ""} {
      fail "AREA_TOP is not set for the netlist $input"
    }
    suppress_message ORD 2011
    read_verilog $input
    if {[catch {link_design $::env(AREA_TOP)} message]} {
      fail "$input does not link as $::env(AREA_TOP): $message"
    }
  }
  default {
    fail "$input is neither a database (.odb) nor a netlist (.v)"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
  fail "$input holds no instances"
}

proc microns {value} {
  format %.4f [ord::dbu_to_microns $value]
}
proc plain {name} {
  string map {\\ {}} $name
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

# Registers and clock gates go by the kit's names, since no Liberty is read.
# Well taps, end caps, fill and decap carry no signal.
set rows {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $sizes $master_name]} {
    lappend unknown "[plain [$inst getName]] ($master_name)"
    continue
  }
  lassign [dict get $sizes $master_name] width height
  if {$width != [$master getWidth] || $height != [$master getHeight]} {
    fail "$master_name is [microns [$master getWidth]] x [microns [$master getHeight]] um in $input, not as in the LEF"
  }
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set kind macro
  } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    set kind physical
  } elseif {![string match CORE* $type]} {
    fail "[plain [$inst getName]] is of master $master_name, of class $type"
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]} {
    set kind register
  } elseif {[string match ICG* $master_name]} {
    set kind clock_gate
  } else {
    set kind cell
  }
  set area [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]

  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set place [list yes [microns [$box xMin]] [microns [$box yMin]] [microns [$box dx]] [microns [$box dy]]]
  } else {
    set place [list no - - [microns $width] [microns $height]]
  }

  set fanout {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        lappend fanout [plain [[$load getInst] getName]]/[[$load getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        lappend fanout [plain [$bterm getName]]
      }
    }
  }
  lappend rows [list [plain [$inst getName]] $master_name $kind [format %.6f $area] {*}$place [join $fanout " "]]
}
if {[llength $unknown]} {
  fail "[llength $unknown] instances of $input have a master that the LEFs lack, first [lindex $unknown 0]"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set table [open $::env(AREA_TSV) w]
puts $table [join {instance master kind area_um2 placed x_um y_um width_um height_um fanout} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
puts "area-split: [llength $rows] instances of $input written to $::env(AREA_TSV)"

# ----------------------------------------------------------------------------
# Die, core and rows
# ----------------------------------------------------------------------------

if {$is_database && [info exists ::env(AREA_ROWS)] && $::env(AREA_ROWS) ne ""} {
  set floor [open $::env(AREA_ROWS) w]
  puts $floor [join {record name x_um y_um width_um height_um} \t]
  foreach {record box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $floor [join [list $record [$block getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box dx]] [microns [$box dy]]] \t]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    puts $floor [join [list row [$row getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box dx]] [microns [$box dy]]] \t]
  }
  close $floor
  puts "area-split: [llength [$block getRows]] rows of $input written to $::env(AREA_ROWS)"
}
