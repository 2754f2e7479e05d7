# ============================================================================
# pins.tcl : ports at even steps along one edge
# ============================================================================

# Places ports in the given order at even steps from low to high along an
# edge: x for north and south, y for west. place_pin takes each to the
# nearest track of the layer. A depth gives the pins that length into the
# block, at the layer's least width.
proc spread_pins {ports edge layer_name low high {depth 0}} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set count [llength $ports]
  set step  [expr {($high - $low) / $count}]
  set index 0
  foreach port $ports {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
    }
    set size {}
    if {$depth > 0} {
      set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
      set size [list -pin_size [list $width $depth]]
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary {*}$size
    incr index
  }
}

# The bits of a bus from low to high, as port names.
proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
