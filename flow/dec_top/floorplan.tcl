# ============================================================================
# floorplan.tcl : decode stage outline, tiles, band, grid and pins
# ============================================================================

source $::env(FLOW_DIR)/dec_top/setup.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/pins.tcl

set block       [ord::get_db_block]
set site        [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set row_height  [ord::dbu_to_microns [$site getHeight]]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set margin      [expr {2 * $row_height}]

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze, from the tile's outline and from the
# frozen netlist at 52 % in the band and 50 % in the strip. A later netlist
# shows as utilization and leaves the outline as it is, so a tile of another
# size stops the floorplan.
set tile        [[ord::get_db] findMaster dec_lane]
set tile_width  [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
if {abs($tile_width - $tile_size_x) > 0.0005 || abs($tile_height - $tile_size_y) > 0.0005} {
  error [format "floorplan: the tile is %.3f x %.3f um, not the fixed %.3f x %.3f um" $tile_width $tile_height $tile_size_x $tile_size_y]
}
set tiles       {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile} {
    lappend tiles [$inst getName]
  }
}
set tiles       [lsort $tiles]

# Tile origins step by a multiple of both the site and the M5 pitch, so that
# every tile's pins lie on the top's tracks. The channels come out at 1.458 um.
set tile_step    [expr {$tile_step_sites * $site_width}]
set core_width   [expr {$core_sites * $site_width}]
set band_height  [expr {$band_rows * $row_height}]
set strip_height [expr {$strip_rows * $row_height}]
set tile_bottom  [expr {$margin + $band_height + $tile_halo}]
set tile_top     [expr {$tile_bottom + $tile_height}]
set core_height  [expr {$band_height + 2 * $tile_halo + $tile_height + $strip_height}]
set die_width    [expr {$core_width + 2 * $margin}]
set die_height   [expr {$core_height + 2 * $margin}]
set middle       [expr {$margin + 3 * $tile_step + $tile_width + ($tile_step - $tile_width) / 2}]

# Utilization of the band and the strip. The strip holds a buffer for each
# window input and the win_ready registers, the band every other cell and a
# buffer for each other port.
set buffer      [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set window_bits 0
set other_bits  0
foreach bterm [$block getBTerms] {
  if {[string match win_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    incr window_bits
  } else {
    incr other_bits
  }
}
set ready_area 0.0
foreach bterm [$block getBTerms] {
  if {[string match win_ready* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[$iterm getInst] getMaster]
        set twin [scan_twin $master]
        set ready_area [expr {$ready_area + [master_area [expr {$twin ne "" ? $twin : $master}]]}]
      }
    }
  }
}
set scan_keep_out {*ctrl_iso*}
set strip_cells [expr {$window_bits * [master_area $buffer] + $ready_area}]
set band_cells  [expr {[scan_cell_area $scan_keep_out] - [llength $tiles] * [master_area $tile] - $ready_area + $other_bits * [master_area $buffer]}]
puts [format "outline: die %.3f x %.3f um (%.2f to 1), tiles %.3f x %.3f um at a step of %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height $tile_step]
puts [format "utilization: band %d rows, %.1f um2, %.1f %%; strip %d rows, %.1f um2, %.1f %%" \
  $band_rows $band_cells [expr {100.0 * $band_cells / ($core_width * $band_height)}] \
  $strip_rows $strip_cells [expr {100.0 * $strip_cells / ($core_width * $strip_height)}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# One row, lane order west to east, all in the same orientation. The channels
# between them carry the domain boundary and hold no cells.
set lane 0
foreach name $tiles {
  set x [expr {$margin + $lane * $tile_step}]
  place_macro -macro_name $name -location [list $x $tile_bottom] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  if {$lane > 0} {
    create_blockage -region [list [expr {$x - $tile_step + $tile_width}] [expr {$tile_bottom - $tile_halo}] $x [expr {$tile_top + $tile_halo}]]
  }
  incr lane
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

# The ISO bit of CTRL stays a plain flip-flop, so that isolation holds
# through test while VDD_SW is off.
swap_scan_flops scan_en $scan_keep_out

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

# The rows stop at the tiles' halos and leave the channels empty.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$tile_step - $tile_width}] -halo_width_y $tile_halo
source $::env(FLOW_DIR)/dec_top/power.tcl
source $::env(FLOW_DIR)/dec_top/bumps.tcl

# ----------------------------------------------------------------------------
# Band by lane
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/dec_top/clamps.tcl
source $::env(FLOW_DIR)/dec_top/band.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The band holds a group under each tile in its top rows, beside the clamps
# where the tile has them, and a group under each channel and at each end,
# 6.5 um above the band's south edge. The two rows are staggered by half a
# tile step, which puts a whole group within 25 um of every band cell. Under
# the switched tiles the top group carries three more clamp gates. The north
# strip holds six groups along its length.
source $::env(FLOW_DIR)/spares.tcl
set band_top    [expr {$margin + $band_height}]
set clamp_gate  AND2x2_ASAP7_75t_R
for {set lane 0} {$lane < 8} {incr lane} {
  set x [expr {$margin + $lane * $tile_step + $tile_width / 2}]
  set extra [expr {$lane >= 4 ? [list clamp $clamp_gate clamp $clamp_gate clamp $clamp_gate] : {}}]
  place_spare_group spare_n$lane $x [expr {$band_top - 0.4}] [spare_rows_near $x $band_top $clamp_rows $margin $band_top] $extra
}
for {set channel 0} {$channel <= 8} {incr channel} {
  set x [expr {$margin + $channel * $tile_step - ($tile_step - $tile_width) / 2}]
  set x [expr {min(max($x, $margin + 1.0), $margin + $core_width - 1.0)}]
  set y [expr {$margin + 6.5}]
  place_spare_group spare_s$channel $x $y [spare_rows_near $x $y 4 $margin $band_top]
}
set strip_bottom [expr {$tile_top + $tile_halo}]
for {set index 0} {$index < 6} {incr index} {
  set x [expr {$margin + ($index + 0.5) * $core_width / 6}]
  place_spare_group spare_t$index $x [expr {$strip_bottom + $strip_height / 2}] \
    [spare_rows_near $x [expr {$strip_bottom + $strip_height / 2}] $strip_rows $strip_bottom]
}

# The strip is a region of its own, closed to the band's cells. Left open,
# it took band logic and repair buffers that the band's density pushed out
# (release 4.0's first layout: the strip 97 % full, 894 band cells in it,
# and the band's wire 24 % longer over the tiles). The win_ready registers
# and the strip's spares are its group, and the port buffers join it as
# they are placed.
set strip_members [lmap inst [$block getInsts] { expr {[string match spare_t* [$inst getName]] ? $inst : [continue]} }]
foreach bterm [$block getBTerms] {
  if {[string match win_ready* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend strip_members [$iterm getInst]
      }
    }
  }
}
make_region north_strip [list $margin $strip_bottom [expr {$margin + $core_width}] [expr {$strip_bottom + $strip_height}]] $strip_members

# Lone clamp gates under the outputs of lanes four to seven that have no
# load, within reach of their pins, so that such an output can be put to use
# in metal.
for {set lane 4} {$lane < 8} {incr lane} {
  set tile [$block findInst u_lane$lane]
  set index 0
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
      continue
    }
    set pin [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set name spare_c$lane$index
    incr index
    set cells [place_spare_group $name $x [expr {$band_top - 0.4}] \
      [spare_rows_near $x $band_top $clamp_rows $margin $band_top] {} [list clamp $clamp_gate]]
    set box [[lindex $cells 0] getBBox]
    puts [format "spares: %s under u_lane%d/%s, %.2f um from the pin" $name $lane [[$iterm getMTerm] getName] \
      [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) + \
        abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]]
  }
}
global_connect
spare_report
set band_spares  [spare_area_between $margin $band_top]
set strip_spares [spare_area_between $strip_bottom [expr {$strip_bottom + $strip_height}]]
puts [format "utilization with spares: band %.1f um2 of spares, %.1f %%; strip %.1f um2, %.1f %%" \
  $band_spares [expr {100.0 * ($band_cells + $band_spares) / ($core_width * $band_height)}] \
  $strip_spares [expr {100.0 * ($strip_cells + $strip_spares) / ($core_width * $strip_height)}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each lane's window enters on the north edge above its own tile, in byte
# order, and each slot's micro-op leaves on the south edge under its tile.
for {set lane 0} {$lane < 8} {incr lane} {
  set west [expr {$margin + $lane * $tile_step}]
  set east [expr {$west + $tile_width}]
  set north [list "win_valid\[$lane\]" "win_ready\[$lane\]"]
  for {set byte 0} {$byte < 16} {incr byte} {
    set bit [expr {128 * $lane + 8 * $byte}]
    set mark [expr {16 * $lane + $byte}]
    lappend north {*}[bus_bits win_bytes $bit [expr {$bit + 7}]] "win_start\[$mark\]" "win_end\[$mark\]"
  }
  spread_pins $north north M5 $west $east
  set south [concat [list "uop_valid\[$lane\]"] \
    [bus_bits uop_kind [expr {3 * $lane}] [expr {3 * $lane + 2}]] \
    [bus_bits uop_data [expr {96 * $lane}] [expr {96 * $lane + 95}]] \
    [bus_bits uop_offset [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
  spread_pins $south south M5 $west $east
}

# The flush and its offset reach the running offset at the band's middle,
# and the clock, reset and credits enter at the middle of the south edge.
# Both groups stay within the channel's width between lanes three and four,
# so that they keep clear of those lanes' own pins.
set channel_width [expr {$tile_step - $tile_width}]
spread_pins [concat win_flush [bus_bits win_flush_offset 0 7]] north M5 [expr {$middle - $channel_width / 2}] [expr {$middle + $channel_width / 2}]
spread_pins [concat crd_return[0] crd_return[1] clk rst_n crd_return[2] crd_return[3]] south M5 [expr {$middle - $channel_width / 2}] [expr {$middle + $channel_width / 2}]

# The register port and the test ports enter on the west edge beside the
# band's west end.
set west_pins [concat rp_clk rp_rst_n rp_req rp_write [bus_bits rp_addr 0 3] [bus_bits rp_wdata 0 31] \
  rp_ack [bus_bits rp_rdata 0 31] test_mode scan_en scan_iso [bus_bits scan_in 0 8] [bus_bits scan_out 0 8]]
spread_pins $west_pins west M4 $margin [expr {$margin + $band_height}]

write_stage 2_floorplan
