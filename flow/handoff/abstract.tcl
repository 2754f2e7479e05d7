# ============================================================================
# abstract.tcl : dec_top abstract and netlist with supply pins
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_lef $::env(TILE_LEF)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply pins on the mesh
# ----------------------------------------------------------------------------

# The bumps land on the M8 and M9 mesh, so each supply gets one pin whose
# shapes are its mesh straps there. The grid below stays inside the block.
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "abstract: no supply net $name"
  }
  if {[llength [$net getBTerms]]} {
    error "abstract: $name already has a pin"
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set pin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  if {!$straps} {
    error "abstract: $name has no strap on M8 or M9"
  }
  $pin setPlacementStatus FIRM
  puts "abstract: $name pin of $straps straps on M8 and M9"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked whole, and the supply pins
# then take M8 and M9 from that obstruction, since the mesh's gaps carry
# nothing the level above may use.
set lef $::env(ABSTRACT_LEF)
write_abstract_lef -bloat_occupied_layers $lef

set channel [open $lef]
set text [read $channel]
close $channel
foreach layer {M8 M9} {
  if {![regsub "    LAYER $layer ;\n     RECT  0 0 \[0-9.\]+ \[0-9.\]+ ;\n" $text "" text]} {
    error "abstract: no whole-block $layer obstruction in $lef"
  }
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------

write_verilog -include_pwr_gnd -remove_cells $netlist_skip $::env(SUPPLY_NETLIST)
