=====================================================
Lane tile: clock tree, routing, GDS and views
=====================================================

1 Run
=====

The tile went on from its repaired placement through the clock tree, global
and detailed routing, fill, the ECO stage (which found nothing to repair) and
the final database, DEF and GDS, at 8 threads. The timing views for SS, TT
and FF and the abstract were then written from the routed tile, one corner in
each session, from the view constraints without a driving cell. From the tree
on, every stage holds SS for setup and FF for hold. The whole tile, synthesis
aside, takes under a minute.

2 Clock tree
============

The tree is built from the pin at the middle of the south edge, with a skew
limit of 20 ps, on M4 and M5, and the clock wires are estimated from M5
(19 ohm/um) rather than the platform's 51 ohm/um. The constraints are read
again once the tree stands, so that the port budgets count from the mean
arrival. The buffers were chosen from three trials on the placed tile.

The following table compares the trials at SS, as the tree builder reports
them.

==============================  =================  =========  ======  ========
Buffers                         Latency (ps)       Skew (ps)  Depth   Leaves
==============================  =================  =========  ======  ========
libraries' choice               173.6 to 177.8     4.2        4       34
RVT BUFx4, x8, x12f             189.4 to 195.5     6.2        5 to 6  43
LVT BUFx4, x8, x12f             140.2 to 143.6     3.3        4 to 5  31
==============================  =================  =========  ======  ========

The LVT tree was kept, since the band's leaves at the top have to match the
tile's insertion delay, and a shorter one also shrinks the derated part of
every path between tile and band.

3 Results
=========

The following table gives the last run at each stage, with slack at SS for
setup and at FF for hold, on estimated wires up to global routing and
extracted wires after it.

=============  ========  ========  =========  =====  ==========  ===========
Stage          WNS (ps)  TNS (ps)  Hold (ps)  Cells  Area (um2)  Utilization
=============  ========  ========  =========  =====  ==========  ===========
placement      70.8      0         18.5       4,834  694.9       65.2 %
clock tree     130.3     0         10.2       5,175  728.7       68.4 %
global route   126.2     0         11.7       5,188  731.8       68.7 %
routed         133.2     0         12.8       5,188  731.8       68.7 %
final          133.2     0         12.8       5,188  731.8       68.7 %
=============  ========  ========  =========  =====  ==========  ===========

Global routing left no gcell edge over its capacity, with M3 the fullest
layer (96 % of its tracks over the core, M2 67 %, M4 68 %, M5 31 %). Detailed
routing reached no violation in its sixth pass, and a fresh check of the
final database found no router marker. The kit has no antenna rules, so no
antenna repair was needed. The ECO stage found nothing to repair.

Sign-off's checks on the final DEF and GDS gave the following figures::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       15 of 15 items passed
    figures: setup_slack_ns=0.1460 hold_slack_ns=0.0131
             clock_latency_ns=0.1485 clock_skew_ns=0.0091
             port_skew_ns=0.0063 clock_slew_ps=25.5
    PASS  placement, grid, routing; N/A antenna
    figures: cell_area_um2=731.87 wire_length_um=25662

Hold is 13.1 ps at FF, against the 10 ps that repair keeps in hand for the 4
to 6 ps that flat timing takes off inside a block.

4 Findings
==========

Fill first stopped with ``DPL-0050`` (no fillers for LVTN), since a gap takes
the implant of the cells beside it. Fillers and decaps now come in all three
flavours.

The tile's view gives an insertion delay of 124 to 172 ps at SS and 73 to
95 ps at FF, over the range of input slews and paths.

The abstract that blocks each used layer over the whole tile also covered the
M5 pins, so the top's router reached every edge pin from M6 and crowded the
vias over both pin rows (1,163 markers at the top, all on M6, V6 and M7 along
the tiles' north and south edges). The tile's signal pins now reach 0.5 um
into it, and the abstract leaves M5 open along the north and south edges to
that depth. Wires of the tile's own nets in the band (two, after the deeper
pins) stay in the abstract as obstructions of their own size. The top then
routed clean. The deeper pins also eased the tile's own pin access: setup at
SS went from 95 to 133 ps after routing.

Sign-off's decks on the merged GDS passed too::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
        note: 4535 markers lie in 10 rules that stock blocks break too

The GDS keeps the pins on datatype 251, as the platform's layer map writes
them and the kit's checks read them, so none were copied to another datatype.

5 Not checked
=============

Power, IR drop and flat timing through the top were not run here.
