# ============================================================================
# scan_swap.tcl : swap flip-flops for their scan twins by odb
# ============================================================================

# DFFHQNx1 to x3 have the twins SDFHx1 to x3 of the same flavour, with the
# same CLK, D and QN pins and the scan pins SE and SI.
proc scan_twin {master} {
  set name [$master getName]
  if {![regsub {^DFFHQN(x[123])_} $name {SDFH\1_} twin]} {
    return ""
  }
  return [[ord::get_db] findMaster $twin]
}

# Area of the cells once every flip-flop but those kept out has its twin.
proc scan_cell_area {keep_out} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "" && ![scan_kept_out $inst $keep_out]} {
      set master $twin
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc scan_kept_out {inst keep_out} {
  foreach pattern $keep_out {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The twin has two pins more, which odb's swapMaster refuses: a new instance
# takes the old one's nets and then its name.
proc replace_by_twin {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set new [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $new rename $name
  return $new
}

# Swaps each flip-flop and joins its SE pin to the enable. SI stays open until
# the chains are stitched by location.
proc swap_scan_flops {enable_port keep_out} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    if {[scan_kept_out $inst $keep_out]} {
      lappend kept [$inst getName]
      continue
    }
    set inst [replace_by_twin $inst $twin]
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan swap: $swapped flip-flops, [llength $kept] kept out: $kept"
  return $swapped
}
