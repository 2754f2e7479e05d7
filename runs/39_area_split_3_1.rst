=================================================
Run 39: where release 3.1's area goes
=================================================

Release 3.1's top is 246.888 x 70.470 um (17,398 um2), with tiles of
27.918 x 40.770 um. Release 4.0 must lay the same decoder out in at most
16,000 um2, 8.0 % less. This record splits release 3.1's cell area by level,
unit and kind of cell, from its synthesized netlists and routed databases
(run 37's build), and splits its die, as the ground for the area plan
(run 40).

1 Method
========

``make area-split`` (``scripts/area_split.tcl`` and
``scripts/area_split.py``) reads each level's synthesized netlist and routed
database with the kit's LEFs and, for the top, the tile's abstract, and
writes every instance with its master, area, place and fan-out. Registers
belong to their unit by name, and other cells take the unit of the registers
or clock-gate enables that their fan-out reaches first, as in the power split
(run 35). Cells that the layout adds are known by the names that it gives
them. The synthesized totals equal ``1_synth_results.txt`` (584.512 and
2,802.086 um2) and the routed ones the layout reports (708.8 and
3,760.8 um2, tie cells aside). The target fails on a missing input: with
the top's routed database taken away it stopped with ``FAIL area-split:
.../dec_top/6_final.odb does not exist``, and without the tile's LEF with
``8 instances of .../6_final.odb have a master that the LEFs lack``.

The outline is sized on the floorplan's utilization (specification, section
13): the synthesized netlist with its scan twins and the spares, at 60 % in
the tile and 52 % in the band, with one BUFx2 for each port but the window
inputs. Repair, hold cells, the clock tree and port buffers come later and do
not size the outline, so a saving there fills rows but shrinks no die.

2 Tile
======

The tile's cell area by unit is given in the following table, in um2.

=========================  =========  ===========  ============  ======  =======
Unit                       Registers  Synthesized  Routed cells  Routed  Share %
=========================  =========  ===========  ============  ======  =======
input register                   161         49.0           192    75.2     10.6
decode A                         224        211.4         1,407   232.6     32.8
decode B                         111        225.7         1,577   241.2     34.0
output buffer                    222         86.9           246   104.2     14.7
clock network                      -          5.5            65    16.3      2.3
port buffers                       -            -           280    20.3      2.9
spares                             6            -           108    10.9      1.5
busy flag, shared, ports           1          6.0           144     8.5      1.2
total                            725        584.5         4,019   709.1    100.0
=========================  =========  ===========  ============  ======  =======

Registers take 265 um2 of the routed 709 um2: 585 SDFHx1 (213.2 um2), 100
SDFHx2, 30 SDFHx3 and 4 SDFHx4. The largest groups are decode A's and the
input register's window bytes (128 each, 47.9 and 47.3 um2), the output
buffer's two entries (110 each, 40.1 um2 each) and decode B's micro-op (96,
35.0 um2). After synthesis the layout adds the scan swap (52.4 um2), repair
(25.5 um2 added, 12.4 removed, 3.7 by resizing), hold cells (13.4), the
clock tree (10.8), port buffers (20.3) and spares (10.9). Its core of
1,065.2 um2 holds 709.1 um2 of cells (66.6 %) and 345.3 um2 of fill and
decap.

3 Band
======

The band's cell area by unit, the north strip's cells included, is given in
the following table, in um2.

=====================  =========  ===========  ============  =======  =======
Unit                   Registers  Synthesized  Routed cells  Routed   Share %
=====================  =========  ===========  ============  =======  =======
compaction crossbar          893        970.3         5,852  1,031.0     27.4
micro-op queue             1,758        696.5         1,894    821.3     21.8
micro-op delay             1,600        515.2           918    635.3     16.9
stack engine                 611        387.4         1,673    426.7     11.3
repair buffers                 -            -         2,962    297.3      7.9
port buffers                   -            -         2,265    163.6      4.3
register port                186        102.8           520    117.4      3.1
clock network                  -         13.4           454    103.3      2.7
spares                        23            -           434     43.5      1.2
clamps                         -         39.8           456     39.8      1.1
logic to ports only            -         38.1           876     38.5      1.0
lane and flow control         49         21.9            94     26.4      0.7
idiom unit                    24         13.8            87     15.7      0.4
logic shared by units          -          2.9            32      2.6      0.1
total                      5,144      2,802.1        18,517  3,762.5    100.0
=====================  =========  ===========  ============  =======  =======

Registers take 1,878 um2 of the routed 3,763 um2. The largest groups are
given in the following table.

==================================  ====  ==========
Register group                      Bits  Routed um2
==================================  ====  ==========
``u_compact_xbar.g_slot[].data_q``   768       280.2
``u_uop_queue.g_slot[].data_q``      768       279.9
``u_uop_queue.g_wait.wait_data``     768       279.9
``u_uop_delay.g_lane[].s1_low``      576       212.3
``u_uop_delay.g_lane[].s0_low``      576       210.0
``u_stack_engine.s0_span``           288       108.0
``u_uop_delay.g_lane[].s1_top``      192        70.3
``u_uop_delay.g_lane[].s0_top``      192        70.0
``u_stack_engine.s0_long_carry``     147        54.3
==================================  ====  ==========

After synthesis the layout adds the scan swap (373.2 um2), repair (297.3 um2
added, 55.4 removed, 44.3 by resizing), the clock tree (89.9), port buffers
(163.6), spares (43.5) and hold cells (3.6). Ten of the stack engine's
carry-word registers (``s0_long_carry`` bits 21, 42, 49, 70, 77, 84, 105,
112, 119 and 126) have their D input tied low in the synthesized netlist and
hold a constant, and the layout gave them nine more tie cells.

4 Die
=====

The split of the top's die is given in the following table.

======================  =====  ========  =======
Part                    Count       um2  Share %
======================  =====  ========  =======
tiles                       8   9,105.7     52.3
band rows                  94   6,238.6     35.9
channels between tiles      7     909.3      5.2
edge margins                4     341.6      2.0
halo below the tiles        1     265.5      1.5
halo above the tiles        1     265.5      1.5
north strip rows            4     265.5      1.5
tile row ends               2       6.6      0.0
die                            17,398.2    100.0
======================  =====  ========  =======

The tile row sets the die's width (eight tiles and seven channels of 3.186 um)
and the band, the halos, the tiles and the strip its height. An outline kept
at 3.45 to 3.55 to 1 therefore shrinks only where both the row and the
band's height shrink: fewer band rows alone give a flatter outline, and the
tiles' cells (647.6 um2 at 60.8 %) leave no room in the tile.

5 Causes of area that the function does not need
================================================

The five largest are given in the following table, by their effect on the
outline.

====  ==========================================  ==================================
#     Cause                                       Figure
====  ==========================================  ==================================
A1    The queue's waiting row at depth 16         884 registers and their muxes,
      (``g_wait``): the architects allow 8 to     321 um2 routed, 349 um2 of the
      16, and at depth 8 a row that waits for     synthesized band
      credits waits in S2
A2    Channels of 3.186 um between the tiles:     909 um2 of die, 12.1 um of the
      they hold no cells, and the top's signals   die's width
      cross the tiles on M6 and M7
A3    The stack engine's long spans leave S0 in   147 registers, 54 um2 routed;
      carry-save form for S1 to end, for a        their spans had 113 ps of setup
      timing margin that the 1.0 GHz layout no    at 1.0 GHz and SS (run 37)
      longer needs
A4    Repair cells after synthesis, at the        297 um2 of the band and 25.5 um2
      1.0 GHz grade on a 900 MHz netlist          of each tile, routed; they do not
                                                  size the outline
A5    Window inputs buffered twice: a top port    1,305 buffers, 93 um2 in the
      buffer in the north strip drives each tile  strip; the strip stands at four
      pin, and the tile buffers it again          rows, at 37.6 % at the floorplan
====  ==========================================  ==================================

The micro-op bodies that S0 and S1 carry (1,600 registers, 635 um2), decode
A's copy of the window (128 registers, 47.9 um2 a tile) and the output
buffer's second entry (110 registers, 40.1 um2 a tile) are the next largest
register groups. Each is read in full by the stage after it, so none is area
that the function does not need; run 40 gives the figures.
