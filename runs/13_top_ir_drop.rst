=====================================================
Top: static IR drop, bump map and M8/M9 mesh
=====================================================

1 Run
=====

The first whole sign-off run of the top (run 12) failed the static drop on
VSS against the top's 2.0 % share of the IR budget::

    drop/VDD     1.7589 % (at most 2), 12.3 mV at u_lane0 (12.372, 47.392)
    drop/VDD_SW  1.7176 % (at most 2), 12 mV at u_lane4 (136.788, 47.392)
    drop/VSS     2.8006 % (at most 2), 19.6 mV at u_lane7 (229.908, 47.378)

The workload's power was 28.68 mW, of which 16.28 mW was in the eight tiles.
The top was rebuilt three times from its floorplan with a new bump map and
mesh, and each layout was judged by sign-off's power and ir checks alone.
The tiles' power in these runs is the 2.035 mW each of the tile's own
sign-off run.

2 Cause
=======

The VSS bumps stood at x of 73 and 173 um over the band and 23 and 123 um
above it, so nothing east of 173 um returned VSS. The voltage map showed the
drop of the tiles rising eastward from lane 4, and the current file gave
9.3 mA crossing x = 185 um on the M8 VSS straps, which were one 1.6 um strap
in every 12.5 um (0.25 ohm/um each). M8 is the only wide horizontal layer,
so it set most of the drop.

The following table gives the VSS drop of each tile in mV.

========  ===  ===  ===  ===  ===  ====  ====  ====
Lane      0    1    2    3    4    5     6     7
========  ===  ===  ===  ===  ===  ====  ====  ====
run 12    8.6  8.9  9.3  8.6  7.6  10.9  15.8  19.6
========  ===  ===  ===  ===  ===  ====  ====  ====

About 4 mV of each figure comes from the tile's pins and not from the mesh.
The solver puts a tile's current at the middle of each M5 pin strap, and the
current reaches the top's M6 straps about 2.7 um away through two V5 cuts
at each crossing. Lane 0 read 8.6 mV with a VSS bump 17 um away, where the
strip's cells near that bump read 1.3 mV. A denser M6 over the tiles would
lower this part, but it would take tracks from the band's buses that run on
M6 over the tiles, so it was left as it is.

3 Fix
=====

VSS carries the current of both domains (about 41 mA, against 29 mA on VDD
and 12 mA on VDD_SW), so it got the ends and the middle of the die. The row
over the band now alternates VSS and VDD starting with VSS, the upper bump
whose pad straddles the west edge of the switched region takes VSS, and the
upper bumps over lanes 0 to 3 take VDD. VDD_SW keeps the two upper bumps
over the east half.

The following table gives the bump map.

======  ========  =======  ========  =======  ========
y (um)  x = 23    x = 73   x = 123   x = 173  x = 223
======  ========  =======  ========  =======  ========
60.2    VDD       VDD      VSS       VDD_SW   VDD_SW
10.2    VSS       VDD      VSS       VDD      VSS
======  ========  =======  ========  =======  ========

With VDD_SW fixed, the other eight sites allow 182 assignments with three
to five VSS bumps. A coarse resistive sheet of the mesh, fitted to the
per-lane drops of run 12, ranked them, and the worst rail of this map came
within 0.4 mV of that of the best one.

The bump map alone brought VSS to 1.79 %, with VDD at the band's east end
(1.72 %) and VDD_SW (1.72 %) close behind, which left no margin. M8 and M9
carry no signals, so the mesh was widened to 1.8 um straps at the 1 um
spacing of wide metal, first with the three nets in turn at 8.4 um. VSS then
read 10.38 % in the north strip::

    drop/VSS     10.38 % (at most 2), 72.7 mV at input3281 (246.051, 69.66)

with a pdngen warning::

    [WARNING PDN-0178] Remaining channel (114.7600, 67.8420) - (246.3480, 69.9390) on M7 for nets: VSS

The last M8 strap had become VDD across the strip, so the strip's M7 VSS
straps over the switched half had no M8 to land on and were dropped, and
the strip's VSS east of 115 um was fed along one 0.288 um M6 strap. The
tiles themselves read 1.07 % (VDD), 1.14 % (VDD_SW) and 1.59 % (VSS).

The final mesh gives VSS every second strap (VDD, VSS, VDD_SW, VSS at
11.2 um) on both layers. The M8 offset puts the last VSS strap across the
strip's lower edge, as in the first mesh, and pdngen adds a 0.224 um VDD
strap above it in the channel, 1.3 um away. The M9 offset puts a strap of
each net under every pad. The layers M1 to M7 are unchanged.

4 Result
========

The following table gives the worst drop of each rail at the workload's
power, against the top's 2.0 % share.

=====================  ==========  ==========  ==========  ==================
Layout                 VDD (%)     VDD_SW (%)  VSS (%)     worst VSS place
=====================  ==========  ==========  ==========  ==================
run 12                 1.7589      1.7176      2.8006      u_lane7
new bumps              1.7191      1.7176      1.7891      u_lane1
and 1.8 um at 8.4 um   1.0730      1.1419      10.38       north strip, east
and VSS twice (final)  1.3407      1.3493      1.1773      u_lane1
=====================  ==========  ==========  ==========  ==================

The final run reported::

    drop/VDD     1.3407 % (at most 2), 9.38 mV at u_lane3 (105.684, 47.392)
    drop/VDD_SW  1.3493 % (at most 2), 9.44 mV at u_lane4 (136.788, 47.392)
    drop/VSS     1.1773 % (at most 2), 8.24 mV at u_lane1 (43.284, 47.378)

The following table gives each tile's drop in the final layout in mV.

======  ===  ===  ===  ===  ===  ===  ===  ===
Lane    0    1    2    3    4    5    6    7
======  ===  ===  ===  ===  ===  ===  ===  ===
VDD     9.3  8.5  7.5  9.4  --   --   --   --
VDD_SW  --   --   --   --   9.4  6.2  5.8  4.4
VSS     8.1  8.2  8.0  6.1  5.3  7.3  7.6  7.1
======  ===  ===  ===  ===  ===  ===  ===  ===

With the tile's own drop (0.292 % worst) added and the sum scaled to 1.25
times the power, the rails come to 1.97 % (VDD), 1.98 % (VDD_SW) and
1.84 % (VSS), within the specification's 3 %.

On the final layout, grid, routing, drc and lvs passed: every supply
connected, 0 router violations, 0 shorts, no signal net above M7, and 0
deck violations outside the stock classes. The signal wire length was
360,495 um with 358,603 vias (run 12, on an earlier netlist: 369,076 um and
360,702 vias).

5 Not checked
=============

Timing was not run again. The signal routing changed only through the
rebuild from the floorplan, since M5 to M7 keep their straps, but slack
must be read in the next whole run. The deck ran on 40 of the die's 200
windows. The VDD connection of the strip over the switched half rests on
the strap that pdngen adds in that channel, which the grid check found
connected.
