# ============================================================================
# floorplan.tcl : lane tile outline, scan swap, taps, grid and pins
# ============================================================================

source $::env(FLOW_DIR)/dec_lane/setup.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/pins.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze. Its core held the cells of the frozen
# netlist with their scan twins at 60 %, in the shape that the top's 3.5 to 1
# asks of a tile, and the margin of two rows leaves room for the edge pins. A
# later netlist shows as utilization and leaves the outline as it is.
set site        [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set row_height  [ord::dbu_to_microns [$site getHeight]]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set margin      [expr {2 * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set cell_area   [scan_cell_area {}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2 with scan, utilization %.1f %%" \
  $die_width $die_height $core_width $core_height $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

swap_scan_flops scan_en {}

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
source $::env(FLOW_DIR)/dec_lane/power.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Six groups on a grid of two columns by three rows, at the quarters of the
# core's width and the sixths of its height, which puts a whole group within
# 15 um of every cell.
source $::env(FLOW_DIR)/spares.tcl
foreach {column fraction_x} {w 0.25 e 0.75} {
  foreach {row fraction_y} {0 0.1667 1 0.5 2 0.8333} {
    set x [expr {$margin + $fraction_x * $core_width}]
    set y [expr {$margin + $fraction_y * $core_height}]
    place_spare_group spare_$column$row $x $y [spare_rows_near $x $y 4]
  }
}
global_connect
spare_report
set spare_area [spare_area_between $margin [expr {$margin + $core_height}]]
puts [format "utilization with spares: %.1f um2 of spares, %.1f %%" $spare_area \
  [expr {100.0 * ($cell_area + $spare_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Windows enter on the north edge in byte order west to east, each byte beside
# its marks, so that the rotation of decode A starts under its own bytes.
set north {}
for {set byte 0} {$byte < 16} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend north "win_bytes\[[expr {8 * $byte + $bit}]\]"
  }
  lappend north "win_start\[$byte\]" "win_end\[$byte\]"
  if {$byte == 7} {
    lappend north win_valid win_ready
  }
}

# Results leave on the south edge over the width, with the clock and the band
# controls at its middle.
set south [concat \
  [bus_bits out_uop 0 55] \
  {out_valid hold take rst_n clk flush scan_en scan_in scan_out busy} \
  [bus_bits out_uop 56 95] \
  [bus_bits out_side 0 14]]

# The pins reach 0.5 um into the tile, as deep as the band along each edge
# that the abstract leaves open, so that the top's wires meet them on M5 from
# outside and no part of a pin's own wire in that band is hidden from the top.
spread_pins $north north $pin_layer $margin [expr {$margin + $core_width}] $pin_depth
spread_pins $south south $pin_layer $margin [expr {$margin + $core_width}] $pin_depth

write_stage 2_floorplan
