# ============================================================================
# clock_levels.tcl : the top's clock trees by level, with insertion delays
# ============================================================================

set out_file $::env(CLOCK_LEVELS_OUT)
set tile dec_lane

# Inputs
set inputs [dict create \
  database $::env(CLOCK_LEVELS_DB) \
  "SS parasitics" $::env(CLOCK_LEVELS_SPEF_SS) \
  "FF parasitics" $::env(CLOCK_LEVELS_SPEF_FF) \
  "SS tile view" $::env(CLOCK_LEVELS_VIEW_SS) \
  "FF tile view" $::env(CLOCK_LEVELS_VIEW_FF) \
  constraints $::env(CLOCK_LEVELS_SDC)]
dict for {name path} $inputs {
  if {![file readable $path]} {
    puts "FAIL clock-levels: $path ($name) is missing"
    exit 1
  }
}

read_db [dict get $inputs database]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing at SS and FF on sign-off's parasitics
# ----------------------------------------------------------------------------

set scenes [dict create slow SS fast FF]
define_corners {*}[dict keys $scenes]
suppress_msg 1212
set library $::env(PLATFORM_DIR)/lib/NLDM
dict for {scene corner} $scenes {
  foreach flavour {RVT LVT SLVT} {
    read_liberty -corner $scene $library/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $scene $library/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $scene $library/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $scene $library/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $scene $library/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  read_liberty -corner $scene [dict get $inputs "$corner tile view"]
}

dict for {scene corner} $scenes {
  if {[catch {read_spef -corner $scene [dict get $inputs "$corner parasitics"]} message]} {
    puts "FAIL clock-levels: the $corner parasitics cannot be read: $message"
    exit 1
  }
}

set clock_tree_built 1
read_sdc [dict get $inputs constraints]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc um {value} {
  expr {$value / double($::units)}
}

proc stats {values {digits 1}} {
  if {![llength $values]} {
    return [list - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  lmap value [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]] { format %.${digits}f $value }
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The largest distance between two loads of a net
proc diameter {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  set widest 0.0
  foreach a $points {
    foreach b $points {
      set distance [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
      if {$distance > $widest} {
        set widest $distance
      }
    }
  }
  um $widest
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {master} {
  regexp {^(SDFH|DFFH|DFFL|SDFL|ASYNC_DFF)} $master
}

# A clock pin's arrival at a scene, midway between early and late
proc arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# The insertion that the tile's view gives its clock pin at a 20 ps edge,
# midway between its shortest and longest path
proc view_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(\\S+\\) \\x7b\\s*values\\(\"(\[^\"\]*)\""
    if {[regexp $pattern $text -> row]} {
      lappend values [lindex [split $row ,] 3]
    }
  }
  if {![llength $values]} {
    return ""
  }
  expr {([lindex $values 0] + [lindex $values end]) / 2.0}
}

# Routed length of a net by layer, in um
proc layer_lengths {net} {
  set wire [$net getWire]
  set lengths [dict create]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    dict incr lengths [[$shape getTechLayer] getName] $length
  }
  return $lengths
}

# ----------------------------------------------------------------------------
# Walk a tree from its port
# ----------------------------------------------------------------------------

# Every buffer and gate gets its level: the buffers and gates passed from the
# port to its output, its own included. Sinks keep the level of their net.
proc walk {port} {
  set tree [dict create cells {} nets {} registers {} tiles {} others {}]
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0 ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level gate
    set queue [lrange $queue 1 end]
    dict lappend tree nets [list $net $level $gate]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict lappend tree tiles [list $inst $level $net]
      } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
        dict lappend tree cells [list $inst [expr {$level + 1}] buffer]
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$level + 1}] $gate]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        dict lappend tree cells [list $inst [expr {$level + 1}] gate]
        lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}] $inst]
      } elseif {[is_register $master] && $pin eq "CLK"} {
        dict lappend tree registers [list $inst $level $net $gate]
      } else {
        dict lappend tree others [list $inst $level $pin]
      }
    }
  }
  return $tree
}

proc loads {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

proc output_net {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  [$inst findITerm $pin] getNet
}

set out [open $out_file w]
proc say {text} {
  puts $::out $text
}

set design [file normalize [dict get $inputs database]]
say "clock trees of [$block getName] in $design"
say [format "die %.3f x %.3f um, sign-off parasitics %s and %s" \
  [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]] [dict get $inputs "SS parasitics"] [dict get $inputs "FF parasitics"]]

# ----------------------------------------------------------------------------
# Levels of each tree
# ----------------------------------------------------------------------------

proc level_table {port tree} {
  say ""
  say "# $port: buffers and gates by level from the port"
  say [format "%5s %7s %5s %16s %8s  %s" level buffers gates "fanout min/mean/max" "hpwl um" masters]
  set by_level [dict create]
  foreach entry [dict get $tree cells] {
    lassign $entry inst level kind
    dict lappend by_level $level [list $inst $kind]
  }
  foreach level [lsort -integer [dict keys $by_level]] {
    set buffers 0
    set gates 0
    set fanouts {}
    set longest 0.0
    set masters [dict create]
    foreach entry [dict get $by_level $level] {
      lassign $entry inst kind
      incr [expr {$kind eq "gate" ? "gates" : "buffers"}]
      set net [output_net $inst]
      lappend fanouts [loads $net]
      set longest [expr {max($longest, [half_perimeter $net])}]
      regsub {_ASAP7_75t_} [[$inst getMaster] getName] {_} master
      dict incr masters $master
    }
    lassign [stats $fanouts] low mean high
    set names [lmap {name count} [lsort -stride 2 -index 0 $masters] { format "%s %d" $name $count }]
    say [format "%5d %7d %5d %16s %8.1f  %s" $level $buffers $gates "$low/$mean/$high" $longest [join $names ", "]]
  }

  set depths [dict create]
  foreach entry [dict get $tree registers] {
    dict incr depths [lindex $entry 1]
  }
  say [format "registers by levels passed: %s" [join [lmap {depth count} [lsort -integer -stride 2 -index 0 $depths] { format "%d: %d" $depth $count }] ", "]]
  if {[llength [dict get $tree tiles]]} {
    say [format "tile clock pins by levels passed: %s" [join [lmap entry [dict get $tree tiles] { format "%s %d" [[lindex $entry 0] getName] [lindex $entry 1] }] ", "]]
  }
  if {[llength [dict get $tree others]]} {
    say [format "other loads: %s" [join [lmap entry [dict get $tree others] { format "%s/%s" [[lindex $entry 0] getName] [lindex $entry 2] }] ", "]]
  }

  set roots [lmap entry [dict get $tree cells] { if {[lindex $entry 1] == 1} { lindex $entry 0 } else continue }]
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  say [format "port %s at x %.2f y %.2f um" $port [um [$box xMin]] [um [$box yMin]]]
  foreach root $roots {
    lassign [center $root] x y
    say [format "root %s (%s) at x %.2f y %.2f um, %.1f um of net from the port" [$root getName] [[$root getMaster] getName] $x $y \
      [half_perimeter [[$root findITerm A] getNet]]]
  }
}

set clk_tree [walk clk]
set port_tree [walk rp_clk]
level_table clk $clk_tree
level_table rp_clk $port_tree

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------

# A leaf net drives registers or a tile's clock pin.
set leaves [dict create]
foreach kind {registers tiles} {
  foreach entry [dict get $clk_tree $kind] {
    dict incr leaves [lindex $entry 2]
  }
}
say ""
say "# clk: leaf nets (nets that drive registers or a tile's clock pin)"
say [format "%-8s %6s %18s %22s %8s" driver nets "sinks min/mean/max" "diameter um min/mean/max" "levels"]
set groups [dict create]
foreach {net count} $leaves {
  set driver [[[lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getInst] getMaster]
  set kind [expr {[string match ICG* [$driver getName]] ? "gate" : "buffer"}]
  dict lappend groups $kind [list $net $count]
  dict lappend groups all [list $net $count]
}
set net_levels [dict create]
foreach entry [dict get $clk_tree nets] {
  dict set net_levels [lindex $entry 0] [lindex $entry 1]
}
foreach kind {buffer gate all} {
  if {![dict exists $groups $kind]} {
    continue
  }
  set sinks {}
  set sizes {}
  set depths {}
  foreach entry [dict get $groups $kind] {
    lassign $entry net count
    lappend sinks $count
    lappend sizes [diameter $net]
    lappend depths [dict get $net_levels $net]
  }
  lassign [stats $sinks] low mean high
  lassign [stats $sizes] small middle large
  lassign [stats $depths] shallow - deep
  say [format "%-8s %6d %18s %22s %8s" $kind [llength $sinks] "$low/$mean/$high" "$small/$middle/$large" "[expr {int($shallow)}]-[expr {int($deep)}]"]
}
say [format "%-10s %-34s %6s %6s %10s" tile "net" level sinks "hpwl um"]
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clk_tree tiles]] {
  lassign $entry inst level net
  say [format "%-10s %-34s %6d %6d %10.1f" [$inst getName] [$net getName] $level [loads $net] [half_perimeter $net]]
}

# ----------------------------------------------------------------------------
# Clock gates and their copies by tile column
# ----------------------------------------------------------------------------

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set edges [lmap entry [lrange $tiles 1 end] { lindex $entry 0 }]
set core [$block getCoreArea]
set band_height [um [expr {[lindex $tiles 0 0] eq "" ? 0 : [[[lindex $tiles 0 2] getBBox] yMin] - [$core yMin]}]]
set pitch [expr {[llength $tiles] > 1 ? [um [expr {[lindex $tiles 1 0] - [lindex $tiles 0 0]}]] : 0.0}]
say ""
say [format "# clk: clock gates by tile column (column pitch %.3f um, tiles %.3f um above the core's south edge)" $pitch $band_height]
say [format "%6s %12s %6s %6s %10s" column "x um" gates copies registers]
set gated [dict create]
foreach entry [dict get $clk_tree registers] {
  dict incr gated [lindex $entry 3]
}
set columns [dict create]
foreach entry [dict get $clk_tree cells] {
  lassign $entry inst level kind
  if {$kind ne "gate"} {
    continue
  }
  set x [lindex [center $inst] 0]
  set column 0
  foreach edge $edges {
    if {$x >= [um $edge]} {
      incr column
    }
  }
  set copy [regexp {_col[0-9]+$} [$inst getName]]
  dict incr columns "$column [expr {$copy ? "copies" : "gates"}]"
  dict incr columns "$column registers" [expr {[dict exists $gated $inst] ? [dict get $gated $inst] : 0}]
}
set totals [dict create gates 0 copies 0 registers 0]
foreach entry $tiles {
  set column [lsearch -exact $tiles $entry]
  set values {}
  foreach key {gates copies registers} {
    set value [expr {[dict exists $columns "$column $key"] ? [dict get $columns "$column $key"] : 0}]
    lappend values $value
    dict incr totals $key $value
  }
  say [format "%6d %12s %6d %6d %10d" $column [format "%.1f-%.1f" [um [lindex $entry 0]] [um [lindex $entry 1]]] {*}$values]
}
say [format "%6s %12s %6d %6d %10d" all "" {*}[dict values $totals]]

# ----------------------------------------------------------------------------
# Trunk nets and their layers
# ----------------------------------------------------------------------------

# A trunk net is reached from the port through buffers alone and drives
# buffers only, as the clock stage gives its rule.
say ""
say "# clk: trunk nets (nets that drive only buffers), routed length by layer"
say [format "%5s %5s %6s  %s" level nets "rule" "layers (um)"]
set by_level [dict create]
foreach entry [dict get $clk_tree nets] {
  lassign $entry net level gate
  if {$gate ne ""} {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr count
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set count -1
      break
    }
  }
  if {$count > 0} {
    dict lappend by_level $level $net
  }
}
set trunk 0
set ruled 0
set layer_totals [dict create]
foreach level [lsort -integer [dict keys $by_level]] {
  set lengths [dict create]
  set with_rule 0
  foreach net [dict get $by_level $level] {
    incr trunk
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr with_rule
      incr ruled
    }
    dict for {layer length} [layer_lengths $net] {
      dict incr lengths $layer $length
      dict incr layer_totals $layer $length
    }
  }
  say [format "%5d %5d %6d  %s" $level [llength [dict get $by_level $level]] $with_rule \
    [join [lmap {layer length} [lsort -stride 2 -index 0 $lengths] { format "%s %.1f" $layer [um $length] }] ", "]]
}
set rules [lsort -unique [lmap net [concat {*}[dict values $by_level]] { set rule [$net getNonDefaultRule]; expr {$rule eq "NULL" ? "none" : [$rule getName]} }]]
say [format "%d trunk nets, %d with a non-default rule (%s); all trunk wire: %s" $trunk $ruled [join $rules ", "] \
  [join [lmap {layer length} [lsort -stride 2 -index 0 $layer_totals] { format "%s %.1f" $layer [um $length] }] ", "]]

# ----------------------------------------------------------------------------
# Insertion delay at SS and FF
# ----------------------------------------------------------------------------

# Band registers on the data ports' paths, which the port budgets concern
proc port_registers {} {
  set found [dict create]
  set pins [concat \
    [get_fanout -from [get_ports {win_* crd_*}] -endpoints_only] \
    [get_fanin -to [get_ports {uop_* win_ready*}] -startpoints_only]]
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [is_register [get_property $cell ref_name]]} {
      dict set found [get_full_name $cell] 1
    }
  }
  dict keys $found
}
set port_side [port_registers]

say ""
say "# insertion delay from the clock port (ps, midway between early and late)"
foreach {scene corner} $scenes {
  set insertion [view_insertion [dict get $inputs "$corner tile view"]]
  say ""
  say [format "%s: the tile's view gives its own insertion of %.1f ps" $corner $insertion]
  say [format "%-10s %10s %10s %10s" tile "pin" "view" "registers"]
  foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clk_tree tiles]] {
    set inst [lindex $entry 0]
    set time [arrival [get_pins [$inst getName]/clk] $scene clk]
    say [format "%-10s %10.1f %10.1f %10.1f" [$inst getName] $time $insertion [expr {$time + $insertion}]]
  }
  set times {}
  foreach name $port_side {
    set time [arrival [get_pins $name/CLK] $scene clk]
    if {$time ne ""} {
      lappend times $time
    }
  }
  lassign [stats $times] low mean high
  say [format "%-18s %6d  min %8s  mean %8s  max %8s" "port registers" [llength $times] $low $mean $high]
  foreach {label port kinds} {"clk gates" clk gate "clk registers" clk register "rp_clk registers" rp_clk register} {
    set tree [expr {$port eq "clk" ? $clk_tree : $port_tree}]
    set times {}
    if {$kinds eq "gate"} {
      foreach entry [dict get $tree cells] {
        if {[lindex $entry 2] eq "gate"} {
          lappend times [arrival [get_pins [[lindex $entry 0] getName]/CLK] $scene $port]
        }
      }
    } else {
      set named {}
      foreach entry [dict get $tree registers] {
        set time [arrival [get_pins [[lindex $entry 0] getName]/CLK] $scene $port]
        if {$time ne ""} {
          lappend times $time
          lappend named [list [[lindex $entry 0] getName] $time]
        }
      }
    }
    lassign [stats $times] low mean high
    say [format "%-18s %6d  min %8s  mean %8s  max %8s" $label [llength $times] $low $mean $high]
    if {$label eq "clk registers"} {
      set nearest ""
      foreach entry $named {
        if {$nearest eq "" || abs([lindex $entry 1] - $mean) < abs([lindex $nearest 1] - $mean)} {
          set nearest $entry
        }
      }
      say [format "%-18s %s at %.1f" "nearest the mean" {*}$nearest]
    }
  }
}
close $out
puts "clock levels: written to $out_file"
