=================================================
Run 37: clean make signoff of release 3.1
=================================================

``make signoff`` ran on commit 4d2cb9b from a clean clone inside the project
folder, with an empty ``build`` linked to a new folder, THREADS=8, on the
15-core machine. It took 56 min 9 s and gave:

.. code-block:: text

   SIGNOFF PASS dec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS dec_top: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS dec_lane_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS dec_top_1ghz: 30 passed; not applicable: frozen, antenna, faults, record
   ARRIVAL PASS: every tile and its band registers within 30 ps
   PASS ir: every rail within 3 %, the tile within 0.5 % and the top within 2.5 %
   PASS dec_top: SLVT is 15.6 % of 23624 cells, at most 25 %
   PASS dec_top: 457 spares in 23 whole groups, tied, open, fixed and on VDD, every logic cell within 25 um of a group

The lock passed in each verdict, and the power goals (``power_mw`` at most
27.79 mW for the top and 1.916 mW for the tile, at both grades) passed.
Scan shift through all nine chains, the four-state reset in both orders,
the power-down and capture checks, flat timing, clock arrival, the tile
views against flat timing at SS, TT and FF, the combined IR drop, the SLVT
share and the spare checks passed at both grades. The layout is that of
trial R6 of run 36 (trial M with the ECO stage's moves and tile-metal
routes), and its power and arrival figures equal the trial's.

A first clean run on commit e5c1517 (trial M's layout, without the two ECO
steps) failed ``dec_top``: ``rebuilt`` (the committed clamp list named
release 3.0's clamp cells), ``faults`` (the clamp fault's command failed
without its fault, for the same reason), ``lvs`` (one short, ``net15919`` to
``u_lane2_scan_out``) and ``drc`` (two M5 markers at (74.14, 27.18) and
(74.12, 27.31)), and trial M had missed the arrival limit. It was stopped
after ``dec_top``; commit 4d2cb9b regenerated the clamp list and added the
ECO steps (run 36, sections 6 and 7).

1 Release 3.0 against release 3.1
=================================

The following table compares run 33 (release 3.0) with this run at both
grades. Power is at TT on the locked workload at each grade's period,
the top's including eight tiles at the tile's figure. Setup and hold are
sign-off's; flat timing, arrival and IR are the project's own checks on
sign-off's outputs.

==================================  ===============  ===============  ===============  ===============
Figure                              3.0, 900 MHz     3.1, 900 MHz     3.0, 1.0 GHz     3.1, 1.0 GHz
==================================  ===============  ===============  ===============  ===============
top power (mW)                      27.79            25.08            30.12            27.15
band power (mW)                     12.46            11.69            13.49            12.66
tile power (mW)                     1.916            1.673            2.078            1.811
top clock network (mW)              5.11             4.85             5.56             5.27
top register clock pins (mW)        7.32             6.34             7.94             6.85
top register data (mW)              5.86             4.80             6.33             5.20
top combinational (mW)              9.42             9.00             10.19            9.75
leakage, top (mW)                   0.090            0.080            0.090            0.080
VDD, VDD_SW (mW)                    20.13, 7.67      18.39, 6.69      21.80, 8.31      19.90, 7.24
setup, tile and top (ps)            +152.5, +150.0   +142.1, +145.2   +65.3, +39.0     +33.6, +34.2
hold, tile and top (ps)             +9.7, +6.3       +10.4, +6.4      +9.7, +6.3       +10.4, +6.4
flat setup, flat hold (ps)          +139.0, +8.8     +144.4, +7.6     +28.0, +8.8      +33.4, +7.6
arrival, SS and FF (ps)             29.1, 19.8       25.2, 20.0       29.1, 19.8       25.2, 20.0
IR at 1.25 times, VDD (%)           1.921            1.636            2.076            1.778
IR at 1.25 times, VDD_SW (%)        1.819            1.623            1.972            1.764
IR at 1.25 times, VSS (%)           1.663            1.450            1.805            1.578
workload energy, top (nJ)           126.43           114.06           127.05           114.52
==================================  ===============  ===============  ===============  ===============

Figures that do not depend on the grade:

==================================  ===============  ===============
Figure                              3.0              3.1
==================================  ===============  ===============
SLVT share, tile and top            1.7 %, 16.5 %    1.9 %, 15.6 %
utilization at floorplan            60.4 %, 52.9 %   60.8 %, 52.5 %
cells synthesized, tile and top     4,148, 18,797    4,021, 18,085
cells placed, tile and top          4,884, 24,975    4,744, 23,661
registers, tile and top             719, 5,105       719, 5,121
clock gate cells, tile and top      5, 64            21, 66
wire length, tile and top (um)      25,984, 359,881  25,262, 341,240
hold cells, tile and top            161, 68          168, 57
latency (cycles)                    7                7
throughput, wide and narrow         8.000, 4.000     8.000, 4.000
mean clock arrival at port          277.6, 160.6     254.3, 147.2
registers, SS and FF (ps)
==================================  ===============  ===============

The top's clock gate cells count the RTL's gates with the clock stage's
copies by column: release 3.1 adds 16 gates to the tile and 16 to the band,
and the micro-op delay's eight S1 gates, whose registers now stay in their
lanes' regions, need no copy (22 gate cells in release 3.0). The tile's
output buffer head is clocked in 73.4 % of the cycles, against 100 %, and
the window pairs in 13 to 65 %, against 71 %. The top's clock arrival at its port registers moved 23 ps
earlier, which the port budgets, counted from that arrival, follow.

2 Power by unit and kind of cell
================================

``make power-split`` on this run's four sign-off folders, side by side
with release 3.0's (run 35), gives the following units at 1.0 GHz (mW; the
900 MHz figures differ by the same shares). Every total equals sign-off's
within 0.001 %.

=====================  ========  ========  =====================  ========  ========
Tile unit              3.0       3.1       Band unit              3.0       3.1
=====================  ========  ========  =====================  ========  ========
input register         0.365     0.259     stack engine           1.186     1.206
decode A               0.674     0.523     idiom unit             0.051     0.047
decode B               0.424     0.421     compaction crossbar    2.419     2.647
output buffer          0.193     0.160     micro-op queue         1.402     1.389
clock network          0.295     0.321     micro-op delay         2.400     2.022
port buffers           0.122     0.121     register port          0.145     0.144
other                  0.006     0.006     lane and flow control  0.070     0.077
                                           clamps                 0.076     0.075
                                           clock network          3.209     2.708
                                           port buffers           0.933     0.903
                                           repair buffers         1.546     1.374
                                           other                  0.054     0.068
=====================  ========  ========  =====================  ========  ========

By kind of cell, at 900 MHz | 1.0 GHz (mW, tile and band):

===================  ===============  ===============  ===============  ===============
Group                tile 3.0         tile 3.1         band 3.0         band 3.1
===================  ===============  ===============  ===============  ===============
clock network        0.270 | 0.295    0.295 | 0.321    2.950 | 3.207    2.488 | 2.707
register clock pins  0.496 | 0.539    0.393 | 0.425    3.355 | 3.632    3.192 | 3.456
register data        0.500 | 0.541    0.377 | 0.408    1.854 | 2.003    1.788 | 1.932
combinational        0.647 | 0.701    0.605 | 0.655    4.236 | 4.581    4.167 | 4.505
leakage              0.003 | 0.003    0.003 | 0.003    0.068 | 0.068    0.059 | 0.059
===================  ===============  ===============  ===============  ===============

The crossbar rose by 0.23 mW: its S1 inputs now come from the lanes'
regions rather than from registers that the placer had put beside it, so its
nets are longer, and the repair buffers fell by 0.17 mW. The tile's clock
network rose by 0.026 mW with its 16 new gates, each with its own root
buffer.

3 Each cause, estimated and measured
====================================

The plan's estimates (run 36) against the savings at 1.0 GHz for the whole
top. The measured savings come from the trials, one change at a time, so
they carry the trials' layout spread of some 0.3 mW in the band.

=====  ========================================  =========  ====================================
Fix    Change                                    Estimate   Measured
=====  ========================================  =========  ====================================
C1     window byte pairs, input and decode A     1.7 mW     2.12 mW with C2 (tiles 2.078 to
                                                            1.811 mW)
C2     output buffer head                        0.3 mW     (with C1)
C3     upper immediate bytes of S0 and S1        0.25 mW    0.11 mW (trial E to H), the split
                                                            gives 0.17 mW of clock pins
C4     S1 registers in their lanes' regions      0.3 mW     0.68 mW (trial A to C), the S1
                                                            gates' trees 0.79 to 0.29 mW
C5     SLVT to LVT                               --         not done: leakage is 0.08 mW
C6     clock nets routed first                   --         0.76 mW (trial K to M)
C7     late ungated registers moved              --         none; for arrival
=====  ========================================  =========  ====================================

The top's power fell by 2.97 mW (9.9 %) at 1.0 GHz and by 2.72 mW (9.8 %)
at 900 MHz.

4 Placement and routing
=======================

The flow's own timing at 1.0 ns, on its estimated and extracted wires:

==============  ==========  ==========
Stage           Tile (ps)   Top (ps)
==============  ==========  ==========
placed          +45.6       +48.2
clock tree      +27.1       +40.4
global route    +16.2       -23.0
final           +26.2       +31.4
==============  ==========  ==========

Both levels' placed timing lies within 5 % of the period (50 ps) before the
detailed route. The top's ECO stage moved five ungated registers to
earlier nets of the ungated tree, closed 56 pieces of tile metal at the
tiles' edges and routed one top net again, and delayed six tiles by one
buffer each. Neither level has a routing or DRC marker in sign-off's runs
(the top's DRC on its 40 drawn windows).

Not checked here: the DRC of the top's other 160 windows, glitch power, and
narrow-mode power, which run 38 gives.
