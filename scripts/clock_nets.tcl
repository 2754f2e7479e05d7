# ============================================================================
# clock_nets.tcl : the top's routed clock gates, their nets and registers
# ============================================================================

# Reads a routed top as the flow's stage reports do and writes, for each
# clock gate, where it stands, how long its clock input's net is routed
# against that net's half-perimeter, how many registers it clocks and over
# what span of the band, and the clock arrival (midway between early and
# late) of those of its registers that share a path with a tile, at SS and
# FF. Registers behind no gate that share a path with a tile close the
# table, and the tiles' own arrivals follow. Output: CLOCK_NETS_OUT.

set two_corners 1
set clock_tree_built 1
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc routed_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}
}
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {![llength $xs]} {
    return 0.0
  }
  um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
# Registers behind a clock net, through the tree's buffers
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {$pin eq "CLK" && [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}
proc range_text {values} {
  if {![llength $values]} {
    return "-"
  }
  format "%.1f-%.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set related [dict create]
foreach inst [tile_path_registers] {
  dict set related $inst 1
}
set gated [dict create]
set out [open $::env(CLOCK_NETS_OUT) w]
puts $out [format "%-46s %7s %5s %7s %7s %5s %13s %5s %13s %13s" gate x y "in um" "in hpwl" regs "span um" tile "SS ps" "FF ps"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm CLK] getNet]
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  set xs {}
  set slow {}
  set fast {}
  foreach register $registers {
    dict set gated $register 1
    lappend xs [um [lindex [$register getLocation] 0]]
    if {[dict exists $related $register]} {
      lappend slow [clock_arrival [get_pins [$register getName]/CLK] slow]
      lappend fast [clock_arrival [get_pins [$register getName]/CLK] fast]
    }
  }
  lassign [$inst getLocation] x y
  puts $out [format "%-46s %7.1f %5.1f %7.1f %7.1f %5d %13s %5d %13s %13s" [string map {\\ {}} [$inst getName]] [um $x] [um $y] \
    [routed_length $input] [half_perimeter $input] [llength $registers] [range_text $xs] [llength $slow] [range_text $slow] [range_text $fast]]
}
set slow {}
set fast {}
foreach register [dict keys $related] {
  if {![dict exists $gated $register]} {
    lappend slow [clock_arrival [get_pins [$register getName]/CLK] slow]
    lappend fast [clock_arrival [get_pins [$register getName]/CLK] fast]
  }
}
puts $out [format "%-46s %7s %5s %7s %7s %5s %13s %5d %13s %13s" "(no gate)" - - - - - - [llength $slow] [range_text $slow] [range_text $fast]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set pin [get_pins [$inst getName]/clk]
    puts $out [format "%-46s %7.1f %5.1f %7.1f %7.1f %5s %13s %5s %13s %13s" "tile [$inst getName] (pin, view insertion added)" \
      [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] [routed_length [[$inst findITerm clk] getNet]] [half_perimeter [[$inst findITerm clk] getNet]] - - - \
      [format %.1f [expr {[clock_arrival $pin slow] + [view_insertion [dict get $::tile_views slow]]}]] \
      [format %.1f [expr {[clock_arrival $pin fast] + [view_insertion [dict get $::tile_views fast]]}]]]
  }
}
close $out
puts "clock nets: written to $::env(CLOCK_NETS_OUT)"
