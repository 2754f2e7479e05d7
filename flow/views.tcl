# ============================================================================
# views.tcl : abstract and one corner's timing view of a hardened block
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_DB)

# The view's clock and derates, with no driver, since the driver's delay
# would count in every arc. Each corner is written in a session of its own,
# so that the view holds that corner's delays alone.
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# The routed block's own wires and clock tree go into the view, from the
# parasitics that flow/extract.tcl wrote for all corners.
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Pin band in the abstract
# ----------------------------------------------------------------------------

# The abstract blocks the pin layer over the whole block, its edge pins too,
# and the top's router then reached each pin from the layer above, which
# crowded the vias over the pin rows. The pin layer's obstruction therefore
# leaves open a band along the north and south edges, as deep as the pins
# there, so that the top's wires come in on that layer from outside. Any
# other wire of the block on that layer in the band stays in the abstract as
# an obstruction of its own size.
proc open_pin_band {file layer_name} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set depth 0
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer && ([$box yMin] == [$die yMin] || [$box yMax] == [$die yMax])} {
          set depth [expr {max($depth, [$box dy])}]
        }
      }
    }
  }
  set low  [expr {[$die yMin] + $depth}]
  set high [expr {[$die yMax] - $depth}]

  # Wires in the band that belong to no port
  set kept {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set on_layer [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
      } else {
        set on_layer [expr {[$shape getTechLayer] eq $layer}]
      }
      if {$on_layer && ([$shape yMin] < $low || [$shape yMax] > $high)} {
        lappend kept [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] { ord::dbu_to_microns $value }]
      }
    }
  }

  set band [format "    LAYER %s ;\n     RECT  0 %.3f %.3f %.3f ;\n" $layer_name \
    [ord::dbu_to_microns $depth] [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns $high]]
  foreach rect [lsort -unique $kept] {
    append band [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set whole "    LAYER $layer_name ;\n     RECT  0 0 \[0-9.\]+ \[0-9.\]+ ;\n"
  if {![regsub $whole $text $band text]} {
    error "open_pin_band: no whole-block $layer_name obstruction in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: $layer_name open [ord::dbu_to_microns $depth] um deep along the north and south edges, [llength [lsort -unique $kept]] wires of the block kept there"
}

set folder $::env(BLOCK_DIR)
set view   $::env(DESIGN)_[string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN).lef
  open_pin_band $folder/$::env(DESIGN).lef M5
}
write_timing_model -library_name $view $folder/$view.lib
