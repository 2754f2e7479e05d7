=================================================
Run 35: where release 3.0's power goes
=================================================

Release 3.0's top draws 30.12 mW at TT on the bench's sustained eight-wide
workload at 1.0 GHz and 27.79 mW at 900 MHz (run 33). Release 3.1 must bring
the 1.0 GHz figure to 27.79 mW. This record splits release 3.0's power by
level, unit, kind of cell and supply, and gives the clock-gating picture, as
the ground for the power plan (run 36).

1 Method
========

``make power-split`` (``scripts/power_split.tcl`` and
``scripts/power_split.py``) reads, for each configuration, the sign-off
folder's routed database, TT parasitics, port constraints and the
workload's recorded activity, and times every leaf cell's power at TT in one
session of the timer. Each register's clock pin power is taken in a second
evaluation with every other pin of the register held still at its recorded
level. It was run on run 33's four sign-off folders, unchanged. Each
level's total equals sign-off's ``power_mw`` (tile) or ``power_mw`` less the
tiles' macro power (band) to within 0.001 %, and each instance to within
1.5 pW. Registers belong to their unit by name. Other cells take the unit of
the registers or clock-gate enables that their fan-out reaches first; clock
buffers and gates, port buffers, repair buffers, clamps and spares go by
name. Glitch power is not counted, as in sign-off.

The script fails on a missing input, an unparsed line of the activity file,
a pin without activity or a total off by more than 0.5 %; on a copy of the
tile's folder without its SPEF it stopped with ``FAIL power-split: ...
parasitics/TT.spef does not exist``.

2 By level and kind of cell
===========================

The following table gives each level at both grades (900 MHz | 1.0 GHz, mW).

=======  ================  ================  ==============  ================
Level    Internal          Switching         Leakage         Total
=======  ================  ================  ==============  ================
tile     1.095 | 1.190     0.819 | 0.886     0.003 | 0.003   1.916 | 2.078
8 tiles  8.757 | 9.516     6.552 | 7.087     0.022 | 0.022   15.331 | 16.625
band     7.063 | 7.655     5.332 | 5.768     0.068 | 0.068   12.464 | 13.491
top      15.820 | 17.172   11.884 | 12.854   0.090 | 0.090   27.795 | 30.116
=======  ================  ================  ==============  ================

By kind of cell at 1.0 GHz (mW):

===================  =====  =====  ======  =======
Group                Tile   Band   Top     Share %
===================  =====  =====  ======  =======
clock network        0.295  3.207  5.564   18.5
register clock pins  0.539  3.632  7.942   26.4
register data        0.541  2.003  6.330   21.0
combinational        0.701  4.581  10.190  33.8
leakage RVT          0.000  0.002  0.006   0.0
leakage LVT          0.001  0.006  0.014   0.0
leakage SLVT         0.001  0.060  0.070   0.2
===================  =====  =====  ======  =======

By supply at 1.0 GHz, with each tile at the tile's figure: VDD (band and
tiles 0 to 3) 21.80 mW, VDD_SW (tiles 4 to 7) 8.31 mW. At 900 MHz: 20.13 and
7.67 mW.

3 By unit
=========

The tile's units at 1.0 GHz (mW, one tile):

==================  =========  =====  =====  =======
Unit                Registers  Cells  Power  Share %
==================  =========  =====  =====  =======
input register      161        165    0.365  17.6
decode A            224        1508   0.674  32.4
decode B            111        1677   0.424  20.4
output buffer       222        245    0.193  9.3
clock network       --         46     0.295  14.2
port buffers        --         280    0.122  5.9
other               7          238    0.006  0.3
==================  =========  =====  =====  =======

The band's units at 1.0 GHz (mW):

=====================  =========  =====  =====  =======
Unit                   Registers  Cells  Power  Share %
=====================  =========  =====  =====  =======
stack engine           611        2009   1.186  8.8
idiom unit             24         86     0.051  0.4
compaction crossbar    893        6270   2.419  17.9
micro-op queue         1758       2156   1.402  10.4
micro-op delay         1584       837    2.400  17.8
register port          186        533    0.145  1.1
lane and flow control  49         100    0.070  0.5
clamps                 --         456    0.076  0.6
spares                 23         434    0.000  0.0
clock network          --         718    3.209  23.8
port buffers           --         2265   0.933  6.9
repair buffers         --         3084   1.546  11.5
other                  --         899    0.054  0.4
=====================  =========  =====  =====  =======

4 Clock gating
==============

Of the clocked registers, 99.2 % of the tile's (713 of 719) and 93.1 % of
the band's (4,751 of 5,105) stand behind a clock gate. Every gate in use is
enabled in 71.2 % of the cycles at 1.0 GHz, the share in which the pipeline
moves, except the tile's output buffer head (100 %) and the queue row
behind the head and the tile's second entry (0 %, never used without
stalls). Of the 7.94 mW of register clock pin power, 5.68 mW falls on
clocked cycles that leave the register as it was. The largest such groups
at 1.0 GHz:

==================================  ====  ======  ======  ===============
Register group                      Bits  Idle %  High %  Idle pins mW
==================================  ====  ======  ======  ===============
queue head row data                 768   72.3    14.9    0.474
micro-op delay S1                   768   71.7    18.4    0.461
micro-op delay S0                   768   71.7    18.4    0.456
crossbar S2 row data                768   71.4    18.2    0.453
stack engine S0 segment sums        288   75.5    15.8    0.188
stack engine S0 long carries        147   96.6    1.3     0.125
tile output buffer head (x8)        110   81.4    13.3    0.105 a tile
tile decode B (x8)                  96    72.2    17.6    0.057 a tile
tile input window (x8)              128   50.1    42.4    0.051 a tile
tile decode A window (x8)           128   50.1    42.4    0.051 a tile
==================================  ====  ======  ======  ===============

Idle is the share of clocked cycles that change nothing, and high the share
of time that a bit holds a 1. The tile's output buffer head loads zeros in
every cycle in which the band takes and no entry comes, including the whole
register-port phase, so its gate is open in 100 % of the cycles. The micro-op
delay's S1 gate stands as 22 copies, since its registers were placed over
several columns and into the north strip, and its tree costs 0.79 mW against
0.36 mW for S0 over as many registers. The band's clock network by cell:
193 BUFx12f 1.443 mW, 368 BUFx4 1.195 mW, 93 BUFx8 0.457 mW and 64 gates
0.112 mW.

5 Causes
========

The five largest causes, which overlap, are:

1. Register clock pins on cycles that change nothing, 5.68 mW (18.9 %),
   1.84 mW of it in the band's four 768-bit micro-op rows.
2. The clock trees' buffers, 5.56 mW (18.5 %), BUFx12f 2.55 mW of it.
3. The 16-byte window held twice in every tile, 4.65 mW (15.4 %), although
   decode reads no byte ahead of the start mark.
4. The compaction crossbar with its repair buffers, 3.62 mW (12.0 %).
5. The micro-op delay's two stages with their gated trees, 3.60 mW (12.0 %).

Leakage is 0.090 mW (0.3 %), 0.060 mW of it the band's SLVT cells, so
returning SLVT cells to LVT or RVT cannot give a saving worth its cost.

6 Narrow mode
=============

The bench's ``narrow`` run gave the narrow-mode power of each level with
``-D power_test=narrow`` (sign-off's power part alone, each into a folder of
its own). Sign-off counts every tile of the top at the tile's own run, which
does not hold in narrow mode, so the top's figure is formed here as the
band's narrow figure plus four tiles at the tile's narrow figure (lane 0's,
which runs in narrow mode); lanes 4 to 7 are off.

=========  ==========  ==========  ===============
Grade      Tile        Band        Top (VDD only)
=========  ==========  ==========  ===============
900 MHz    0.652 mW    2.813 mW    5.42 mW
1.0 GHz    0.705 mW    3.033 mW    5.85 mW
=========  ==========  ==========  ===============

The narrow run is no sustained stream: it averages the whole test with its
power-down sequence (8,657 instructions in 15,228 cycles at 900 MHz and
8,929 in 16,729 at 1.0 GHz), so its figures compare with neither each other
nor the eight-wide ones.

Not checked here: glitch power, the leakage of fill, decap and tap cells,
and the routed tile-pin nets at the top, whose 0.05 mW neither level
counts, since the tile's run loads each output with 10 fF.
