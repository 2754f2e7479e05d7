=================================================
Run 41: clean make signoff of release 4.0
=================================================

``make signoff`` ran on commit c21723c from a clean clone inside the project
folder, with an empty ``build`` linked to a new folder, THREADS=8, on the
15-core machine. It took 60 min 59 s and gave:

.. code-block:: text

   SIGNOFF PASS dec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS dec_top: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS dec_lane_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS dec_top_1ghz: 30 passed; not applicable: frozen, antenna, faults, record
   ARRIVAL PASS: every tile and its band registers within 30 ps
   PASS ir: every rail within 3 %, the tile within 0.5 % and the top within 2.5 %
   PASS dec_top: SLVT is 15.1 % of 21295 cells, at most 25 %
   PASS dec_top: 457 spares in 23 whole groups, tied, open, fixed and on VDD, every logic cell within 25 um of a group
   signoff: 9 passed, 0 failed

The lock passed in each verdict, and so did the goals: ``die_area_um2`` at
most 16,000 um2 for the top (15,900.9 um2) and 1,138.3 um2 for the tile
(1,138.2 um2), and ``power_mw`` at most 27.79 mW for the top and 1.916 mW for
the tile, at both grades. Scan shift through all nine chains, the
four-state reset in both orders, the power-down and capture checks, flat
timing, clock arrival within the specification's 30 ps, the tile views
against flat timing at SS, TT and FF, the combined IR drop, the SLVT share
and the spare checks passed at both grades. The layout is trial 2's of run
40, with the final database's placement regions dropped; the tile is
release 3.1's, which its unchanged netlist rebuilds to the same database.

A first clean run on commit 3f5cb44 (60 min 43 s) passed every check of
all four configurations but one: sign-off's placement check of
``dec_top`` and ``dec_top_1ghz`` gave no verdict.

.. code-block:: text

   ERROR placement    3 of 4 items passed, 12 s
           error legal: check_placement gave no verdict; see .../placement/legal.log
   RESULT 1 vector::_M_range_check: __n (which is 244) >= this->size() (which is 90)

The check stops on the north strip's placement region, which stands over
rows above the gap that the tiles leave in the rows: on a copy of the final
database without that region it passed, and with it the same error came
back, while the flow's own placement check at the fill stage had passed with
it. Commit c21723c drops the placement regions from the final database,
since they guided placement alone; no cell moved. That run's own checks all
passed, and its figures equal this run's.

1 Release 3.1 against release 4.0
=================================

The following table compares run 37 (release 3.1) with this run at both
grades. Power is at TT on the locked workload at each grade's period, the
top's including eight tiles at the tile's figure. Setup and hold are
sign-off's; flat timing, arrival and IR are the project's own checks on
sign-off's outputs.

==================================  ===============  ===============  ===============  ===============
Figure                              3.1, 900 MHz     4.0, 900 MHz     3.1, 1.0 GHz     4.0, 1.0 GHz
==================================  ===============  ===============  ===============  ===============
top power (mW)                      25.08            24.61            27.15            26.66
band power (mW)                     11.69            11.23            12.66            12.17
tile power (mW)                     1.673            1.673            1.811            1.811
top clock network (mW)              4.85             4.91             5.27             5.34
top register clock pins (mW)        6.34             6.19             6.85             6.70
top register data (mW)              4.80             4.69             5.20             5.08
top combinational (mW)              9.00             8.75             9.75             9.48
VDD, VDD_SW (mW)                    18.39, 6.69      17.92, 6.69      19.90, 7.24      19.41, 7.24
setup, tile and top (ps)            +142.1, +145.2   +142.1, +117.3   +33.6, +34.2     +33.6, +6.3
hold, tile and top (ps)             +10.4, +6.4      +10.4, +3.9      +10.4, +6.4      +10.4, +3.9
flat setup, flat hold (ps)          +144.4, +7.6     +111.3, +5.1     +33.4, +7.6      +0.3, +5.1
arrival, SS and FF (ps)             25.2, 20.0       28.7, 20.5       25.2, 20.0       28.7, 20.5
IR at 1.25 times, VDD (%)           1.636            1.878            1.778            2.039
IR at 1.25 times, VDD_SW (%)        1.623            1.872            1.764            2.034
IR at 1.25 times, VSS (%)           1.450            1.455            1.578            1.583
IR, top's share at workload (%)     1.12             1.31             1.21             1.42
IR, tile's share at workload (%)    0.19             0.19             0.21             0.21
==================================  ===============  ===============  ===============  ===============

Figures that do not depend on the grade:

==================================  ==================  ==================
Figure                              3.1                 4.0
==================================  ==================  ==================
die (um)                            246.888 x 70.470    234.630 x 67.770
die area (um2)                      17,398.2            15,900.9
outline                             3.50 to 1           3.46 to 1
tile die (um)                       27.918 x 40.770     27.918 x 40.770
tiles, 8 (um2)                      9,105.7             9,105.7
band rows (um2)                     6,238.6 (94 rows)   5,296.9 (84 rows)
channels, 7 (um2)                   909.3 (3.186 um)    416.1 (1.458 um)
halos, strip, margins (um2)         1,144.6             1,082.0
utilization at floorplan            60.8 %, 52.5 %      60.8 %, 52.6 %
routed band and strip rows          57.9 %, 57.3 %      58.5 %, 41.8 %
cells synthesized, tile and top     4,021, 18,085       4,021, 15,991
cells placed, tile and top          4,744, 23,661       4,744, 20,364
cells routed, tile and top          4,737, 23,624       4,737, 21,295
registers, tile and top             719, 5,121          719, 4,098
clock gate cells, tile and top      21, 66              21, 58
cell area synthesized (um2)         584.5, 2,802.1      584.5, 2,387.1
cell area routed (um2)              709.1, 3,762.5      709.1, 3,203.3
SLVT share, tile and top            1.9 %, 15.6 %       1.9 %, 15.1 %
wire length, tile and top (um)      25,262, 341,240     25,262, 319,991
hold cells, tile and top            168, 57             168, 48
bumps, VDD / VDD_SW / VSS           4 / 2 / 4           4 / 2 / 4
pins, north / south / west          1,305 / 870 / 94    1,305 / 870 / 94
least pin pitch, north / south      0.144 / 0.240 um    0.144 / 0.240 um
west edge pins (M4), span           y 0.7 to 25.8 um    y 0.7 to 23.1 um
latency (cycles)                    7                   7
throughput, wide and narrow         8.000, 4.000        8.000, 4.000
placed setup at 1.0 ns, top (ps)    +48.2               +73.3
global route setup, top (ps)        -23.0               -34.1
==================================  ==================  ==================

2 Area and power by unit
========================

``make area-split`` and ``make power-split`` on this run's build and
sign-off folders give the band's units as follows, against release 3.1's
(run 39 and run 37's power split). Area is the routed cell area in um2,
power is at TT at 1.0 GHz in mW.

=====================  ==========  ==========  ========  ========
Band unit              Area 3.1    Area 4.0    mW 3.1    mW 4.0
=====================  ==========  ==========  ========  ========
compaction crossbar    1,031.0     1,025.2     2.647     2.592
micro-op queue         821.3       410.1       1.389     1.194
micro-op delay         635.3       634.0       2.022     2.019
stack engine           426.7       351.0       1.206     1.021
repair buffers         297.3       242.0       1.374     1.260
port buffers           163.6       164.5       0.903     0.907
register port          117.4       118.1       0.144     0.143
clock network          103.3       92.4        2.708     2.776
spares                 43.5        43.5        0.000     0.000
clamps                 39.8        39.9        0.075     0.073
lane and flow control  26.4        26.0        0.077     0.069
idiom unit             15.7        15.3        0.047     0.047
shared and port-only   41.1        41.3        0.068     0.066
total                  3,762.5     3,203.3     12.660    12.168
=====================  ==========  ==========  ========  ========

By kind of cell the band's routed area splits as follows (um2; taps and fill
aside).

=====================  ========  ========
Kind                   3.1       4.0
=====================  ========  ========
registers              1,877.9   1,503.9
combinational logic    1,061.8   990.6
buffers and inverters  211.1     163.3
clock gates            17.3      15.2
repair cells           297.3     242.0
hold cells             3.6       3.1
clock buffers          85.9      77.2
port buffers           163.6     164.5
spares                 43.5      43.5
total                  3,762.5   3,203.3
=====================  ========  ========

The tile is release 3.1's in every figure. After synthesis the layout added
to the band 298.7 um2 of scan twins (373.2 in release 3.1), 242.0 um2 of
repair cells (297.3), 79.3 um2 of clock tree (89.9), 164.5 um2 of port
buffers, 43.5 um2 of spares and 3.1 um2 of hold cells (3.6).

3 Each cause, estimated and measured
====================================

The following table gives each accepted fix of run 40 with its estimate and
what this run measured.

=====  ====================================  ====================================
Cause  Estimate                              Measured
=====  ====================================  ====================================
A1     864 registers; 349 um2 synthesized,   864 registers; 349 um2 synthesized;
       about 413 um2 at the floorplan        the queue 821.3 to 410.1 um2 routed
                                             and 1.389 to 1.194 mW
A3     147 registers; 66 um2 synthesized     147 registers; 66 um2 synthesized;
                                             the stack engine 426.7 to 351.0 um2
                                             routed and 1.206 to 1.021 mW; S0's
                                             spans at +10.5 ps at 1.0 GHz
A2     12.26 um of width                     12.258 um; channels 909.3 to 416.1
                                             um2 of die
A6     the band's wire back to its size      the top's wire 341,240 to 319,991 um;
                                             strip rows 41.8 % routed
all    about 2,767 um2 of band cells, 84     2,756.2 um2, 84 rows, 15,900.9 um2,
       rows, 15,901 um2                      8.6 % under release 3.1
=====  ====================================  ====================================

4 What the smaller outline cost
===============================

Top setup at 1.0 GHz fell from +34.2 to +6.3 ps in sign-off and from +33.4
to +0.3 ps in flat timing, and hold from +6.4 to +3.9 ps. Three causes
stand out in the reports.

* The top's clock tree came out two buffer levels deeper (six buffers from
  ``clk`` to a band gate against four), so the band's registers arrive about
  43 ps later and the tiles' clock pins about 57 ps later at SS (the flow's
  extraction). The window ports' paths into the tiles, timed from the mean
  arrival of the port registers, now bind: ``win_start[64]`` into lane 4 at
  +6.7 ps (release 3.1's worst such path, into lane 7, had +34.9 ps), with
  the tile's own setup of 255.8 ps at that pin. Their hold at FF is +4.1 ps.
* Flat timing's worst path is ``scan_out[7]`` in func: from the ISO bit of
  ``CTRL`` at the band's west end through lane 7's clamp and back to the
  west edge, 367 ps of data path, most of it the clamp's output wire across
  the band with slews up to 100 ps (release 3.1's sign-off read +69.6 ps on
  the same path).
* The band is 10.6 % lower for the same crossbar traffic, so global routing
  found 2,938 gcells over capacity against 2,177, and the global route's
  setup read -34.1 ps against -23.0 ps.

Tile and band arrival at SS rose from 25.2 to 28.7 ps (lane 0): the band's
own registers on lane 0's paths arrive from 294.9 to 323.6 ps, while the
tile's stand between 302.4 and 309.9 ps. The specification's 30 ps holds;
R4-1's 25 ps is not reached (design review, section 9).

IR drop rose with the smaller die at the same bump count: VDD 2.04 % and
VDD_SW 2.03 % at 1.25 times the 1.0 GHz power, within 3 %, the top's share
at 1.42 % of its 2.0 % and the tile's at 0.21 % of its 0.4 %.
