=====================================================
Top: clock tree, routing, GDS and the ECO stage
=====================================================

1 Run
=====

The top went on from its repaired placement, with the routed tile's views,
through the clock tree, global and detailed routing, fill, the ECO stage and
the final database, DEF and GDS, into which the tile's own GDS is merged. From
the tree on, every stage holds SS for setup and FF for hold. At 8 threads the
top takes about two minutes after synthesis once the route converges, and a
detailed route that does not converge took seven. Five runs decided something.

2 Repair on global routes
=========================

The first global route's repair put in 20,878 buffers and resized 18,340
cells, after which setup read -2,219 ps and legalization failed::

    [INFO RSZ-0037] Found 7043 long wires.
    [INFO RSZ-9972] Found 5242 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 20878 buffers in 18298 nets.
    [ERROR DPL-0036] Detailed placement failed, 1718 sites short

The router's repair cures every net over or into a tile against its
switching neighbours, which no sign-off limit asks for. With those cures
turned off in the tool's stage hook, the same repair put in 12 buffers, and
the flow now repairs slew and load on the global routes with a 20 % margin.

3 Pin access to the tiles
=========================

Detailed routing then stopped at 1,163 markers, all on M6, V6 and M7 along
the tiles' north and south pin rows (y = 27.0 and 67.7 um)::

    violation type: Cut Short   srcs: net:net9692 net:net10545
        bbox = (102.1440, 67.7120) - (102.1760, 67.7440) on Layer V6

The tile's abstract blocked M5 over the whole tile, its pins too, so the
router reached each of the 162 north pins (0.17 um apart) and 121 south pins
from M6 through a via on the pin. A trial with the M5 obstruction 0.5 um short
of both edges routed with 2 markers. Slots over each pin alone did not serve:
with wide obstructions between them the spacing table asks 72 nm (3,167
markers), and with their design rule width set to the wire's least width the
router still took the via (about 400 markers after 13 passes).

The tile's pins now reach 0.5 um into it, and its abstract leaves M5 open
along both edges to the pins' depth. Wires of the tile's own nets in that
band stay in the abstract as obstructions of their own size (two of them).
The top then routed clean::

    Number of violations = 4171, 1186, 425, 156, 74, 0

4 Slew on long nets and the scan enable
=======================================

Sign-off then failed electrical at SS on 69 pins. The worst were single
buffers driving lane 0's S1 registers across the band::

    fail slew/func/SS: 69 pins over; worst _28450_/A 0.4405 ns (at most 0.32)
    rebuffer2138 (BUFx3) at x = 28.4 um to _28450_ at x = 162.3 um

With repair of slew and load on the global routes, the next run failed on 123
pins of the scan enable's tree, all at SE pins::

    fail slew/func/SS: 123 pins over;
      worst u_uop_delay.g_lane[0].u_s1_gate.u_icg/SE 0.4263 ns (at most 0.32)

The functional constraints hold scan_en at 0, and the router's timer neither
reports nor repairs slew on a net that case analysis holds (0 misses with the
hold, 135 without it on the same layout). Every repair of slew and load now
runs a second time with that hold lifted, and the stage reports and the ECO
count the misses so.

5 ECO stage
===========

The ECO stage reads the routed and filled database and sign-off's
parasitics where a sign-off run on that layout left them, else it extracts
the layout. It repairs what misses (slew and load, setup, hold below half the
hold margin) and the block's own edits in flow/dec_top/eco.tcl, if that file
exists, destroys the wires of every net whose pins changed or moved, routes
those nets again and fills. A sign-off run's parasitics count only where its
report gives the checksum of the ECO's input DEF. On the final top it found
nothing to repair, with its own extraction and with sign-off's parasitics
(80.2 ps of setup and 7.4 ps of hold, against sign-off's 81.0 and 7.3). On a
copy of the flow with a 12 ps hold margin it put in 1,146 hold buffers,
routed 2,452 nets again, and ended with no router marker and 12.1 ps of hold
at FF.

6 Results
=========

The last run raised the hold margin of the top's repair from 5 to 8 ps, since
sign-off had read 2.0 ps of hold at FF with 5, and the tree's skew limit from
20 to 15 ps, which changed nothing. The following table gives it at each
stage, with slack at SS for setup and at FF for hold, and the count of slew
and load misses with the scan enable's hold lifted.

=============  ========  ========  =========  ======  ======  ==========
Stage          WNS (ps)  TNS (ps)  Hold (ps)  Misses  Cells   Area (um2)
=============  ========  ========  =========  ======  ======  ==========
placement      76.6      0         20.8       --      23,039  3,573.7
clock tree     40.1      0         8.6        0       24,373  3,724.4
global route   46.9      0         8.8        2       26,248  3,886.7
routed         70.1      0         7.9        0       26,248  3,886.7
final          70.1      0         7.9        0       26,248  3,886.7
=============  ========  ========  =========  ======  ======  ==========

Hold repair put in 716 buffers after the tree and 1,247 on the global routes,
most of them at the port registers, which the budgets time from the mean
arrival. The band holds 58.5 % of its rows, against 52 % planned and 64 %
allowed. Global routing left no gcell edge over its real capacity, and 4,384
over the capacity less its 25 % adjustment. The following table gives the use
of M6 and M7 by the global routes, as routed gcells over the gcells times the
layer's tracks, supply straps not taken off.

==========  =============  =============  =============  =============
Column      Band M6        Band M7        Tile M6        Tile M7
==========  =============  =============  =============  =============
0           38.1 %         13.6 %         3.7 %          12.4 %
1           68.0 %         13.9 %         15.9 %         18.5 %
2 to 5      72 to 79 %     15 to 22 %     23 to 30 %     21 to 40 %
6, 7        45 to 69 %     13 to 18 %     2 to 15 %      15 to 16 %
==========  =============  =============  =============  =============

The crossbar's east-west buses fill M4 (96 to 109 % by this count in
columns 1 to 6) and M6 in the band, and spill onto M6 over the tiles' southern
rows, as the plan allows. M7, the drops, stays at 40 % or less everywhere.
Detailed routing reached no violation in its sixth pass, and a fresh check of
the final database found no router marker.

The clock reaches the tiles' registers (pin and view) at 250 to 256 ps at SS.
The 1,327 band registers that share a path with a tile, through logic alone,
see it at 249 to 276 ps, so all of these arrive within 27 ps at SS and 26 ps
at FF. Across all registers the spread is 33 ps at SS, from nine S1 registers
of lane 2 behind their gate at 283 ps, which share no path with a tile.

Sign-off's checks on the final DEF and GDS gave the following figures::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    figures: setup_slack_ns=0.080955 hold_slack_ns=0.007345
             clock_latency_ns=0.2611 clock_skew_ns=0.0359
             port_skew_ns=0.0154 clock_slew_ps=28.7
    PASS  placement, grid, routing; N/A antenna
    figures: cell_area_um2=3887.2 wire_length_um=3.6908e+05

With a hold margin of 5 ps the run before had read 50.1 ps of setup and
2.0 ps of hold. The merged GDS, with the tile's own GDS in it, passed the
macros check and the decks::

    PASS  macros       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
        note: the deck ran on 40 of the die's 200 windows
        note: 32951 markers lie in 15 rules that stock blocks break too

7 Not checked
=============

Power and IR drop, flat timing through the tiles, and DRC on the die's
other 160 windows were not run here. Hold at FF is 7.3 ps at sign-off on the
top's own view of the tiles, against the 8 ps that repair keeps in hand.
