# ============================================================================
# power.tcl : decode stage grid, VDD_SW region and M8/M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Lanes four to seven take VDD_SW. The band, the strip and lanes zero to three
# stay on VDD.
add_global_connection -net VDD    -inst_pattern {^(?!u_lane[4-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_lane[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# The switched region starts at the middle of the channel between lanes three
# and four.
set switched_west [expr {$margin + 4 * $tile_step - ($tile_step - $tile_width) / 2}]

# ----------------------------------------------------------------------------
# Always-on grid and mesh
# ----------------------------------------------------------------------------

# The M8/M9 mesh carries all three supplies, so that it joins the switched
# tiles' grids to each other and to their bumps. VDD_SW's straps are cut back
# to the switched region once the grid stands.
#
# M8 and M9 carry no signals, so the mesh fills two thirds of each layer
# with 1.8 um straps, under the 1.805 um width that asks for two cuts, at
# the 1 um spacing of wide metal. VSS returns the current of both domains
# and gets every second strap. The M8 offset puts a VSS strap across the
# tiles' north edge, 1.06 um below the strip's own VDD strap, where the
# strip's M7 straps over the switched half meet it. The M9 offset puts a
# strap of its own net under every bump pad.
set strip_strap_width  0.48
set strip_strap_bottom [expr {$tile_top + $tile_halo + 0.35}]
set mesh_offset        [expr {fmod($strip_strap_bottom - 1.06 - 0.9 - $margin - 2.8, 5.6)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 12.5 -offset 1.0   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.0   -pitch 11.2 -offset $mesh_offset -nets {VDD VSS VDD_SW VSS}
add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 1.0   -pitch 11.2 -offset 1.2   -nets {VDD VSS VDD_SW VSS}

# Over the switched half the strip's VDD can reach M8 only within the strip,
# since the tiles below carry VDD_SW. One VDD strap therefore runs the length
# of the strip, 0.35 um above its lower edge, and joins the strip's M7 straps
# to the M9 mesh. pdngen holds its offset and width together within the
# core, which leaves room for 0.48 um.
add_pdn_stripe -grid core -layer M8 -width $strip_strap_width -pitch $core_height -number_of_straps 1 -nets {VDD} \
  -offset [expr {$strip_strap_bottom + $strip_strap_width / 2 - $margin}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Each tile's M5 straps, its supply pins, join the M6 straps above it.
define_pdn_grid -name tiles_on -macro -instances {^u_lane[0-3]$} -voltage_domains CORE
add_pdn_connect -grid tiles_on -layers {M5 M6}

# Over lanes four to seven the grid carries VDD_SW from M6 to M8 and meets
# the east half's VDD_SW straps on M9. Its halo ends it at the middle of
# the channel between lanes three and four.
define_pdn_grid -name tiles_switched -macro -instances {^u_lane[4-7]$} -voltage_domains CORE \
  -halo [list [expr {($tile_step - $tile_width) / 2}] 0 [expr {($tile_step - $tile_width) / 2}] 0]
add_pdn_stripe -grid tiles_switched -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513 -nets {VDD_SW VSS}
add_pdn_stripe -grid tiles_switched -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4  -offset 1.0   -nets {VDD_SW VSS}
add_pdn_connect -grid tiles_switched -layers {M5 M6}
add_pdn_connect -grid tiles_switched -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles_switched -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# VDD_SW mesh over the switched region alone
# ----------------------------------------------------------------------------

# pdngen lays the mesh's straps over the whole core. VDD_SW's M8 and M9
# straps west of the switched region join nothing below, so they and their
# vias are removed, and the M8 straps end at the region's west edge.
set west_edge [ord::microns_to_dbu $switched_west]
foreach swire [[$block findNet VDD_SW] getSWires] {
  foreach box [$swire getWires] {
    if {[$box xMax] <= $west_edge && ([$box isVia] || [[$box getTechLayer] getName] in {M8 M9})} {
      odb::dbSBox_destroy $box
    } elseif {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box xMin] < $west_edge} {
      odb::dbSBox_create $swire [$box getTechLayer] $west_edge [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]
      odb::dbSBox_destroy $box
    }
  }
}
