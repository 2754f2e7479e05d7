=================================================
Run 45: clean make signoff of release 4.1
=================================================

``make signoff`` ran on commit b581189 from a clean clone inside the project
folder, with an empty ``build`` linked to a new folder, THREADS=8, on the
15-core machine. It took 42 min 43 s and gave:

.. code-block:: text

   SIGNOFF PASS dec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS dec_top: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS dec_lane_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS dec_top_1ghz: 30 passed; not applicable: frozen, antenna, faults, record
   ARRIVAL PASS: every tile and its band registers within 30 ps
   PASS ir: every rail within 3 %, the tile within 0.5 % and the top within 2.5 %
   PASS dec_top: SLVT is 18.3 % of 21362 cells, at most 25 %
   PASS dec_top: 457 spares in 23 whole groups, tied, open, fixed and on VDD, every logic cell within 25 um of a group
   signoff: 9 passed, 0 failed

The lock passed in each verdict, and so did every goal: ``die_area_um2`` and
``power_mw`` at both levels and grades as in release 4.0, and release 4.1's
``setup_slack_ns`` at 1.0 GHz (top +35.1 ps, tile +33.6 ps, at least 30)
and ``hold_slack_ns`` in all four (top +6.3 ps, tile +10.4 ps, at least 6).
The tile is release 4.0's, which its unchanged netlist and flow rebuild to
the same views (the same checksums as in the trials of run 44). The top is
trial W5 of run 44. An earlier clean run on commit 11fbc93, without the
window cells, passed ``dec_lane``, ``dec_top`` and ``dec_lane_1ghz`` and was
stopped during ``dec_top_1ghz`` once trial W5 had passed. The figures below
are this run's, from its sign-off reports and the project's own checks,
and from ``make area-split power-split hold-classes utilization`` and
``make clock-levels path-shares GRADE=1ghz KEPT=1`` on its build. Release
4.0's are run 41's and run 43's, and where those runs did not give a
figure, that of release 4.0 rebuilt from its commit for run 44.

1 Release 4.0 against release 4.1
=================================

The following table compares the two releases at both grades. Setup is at
SS and hold at FF unless named, in ps; sign-off's figures are the top's with
the tiles' views, flat timing times both levels' netlists and parasitics
together.

=====================================  =====================  =====================  =====================  =====================
Figure                                 4.0, 900 MHz           4.1, 900 MHz           4.0, 1.0 GHz           4.1, 1.0 GHz
=====================================  =====================  =====================  =====================  =====================
setup, sign-off, func                  +117.7                 +146.1                 +6.7                   +35.1
setup, sign-off, narrow                +117.3                 +146.4                 +6.3                   +35.4
setup, sign-off, shift                 +236.9                 +229.1                 +125.9                 +118.1
hold at FF, sign-off, func and shift   +4.1                   +6.6                   +4.1                   +6.6
hold at FF, sign-off, narrow           +3.9                   +6.3                   +3.9                   +6.3
hold at SS, sign-off, every mode       +25.1                  +26.3                  +25.1                  +26.3
setup, flat, func                      +111.3                 +145.3                 +0.3                   +34.3
setup, flat, narrow                    +116.7                 +145.5                 +5.7                   +34.5
setup, flat, shift                     +236.9                 +229.1                 +125.9                 +118.1
hold at FF, flat, every mode           +5.1                   +9.0                   +5.1                   +9.0
tile's own setup, sign-off             +142.1                 +142.1                 +33.6                  +33.6
tile's own hold at FF, sign-off        +10.4                  +10.4                  +10.4                  +10.4
setup through tile pins, flat          +116.0                 +146.0                 +5.0                   +35.0
hold through tile pins at FF, flat     +9.1                   +11.9                  +9.1                   +11.9
arrival, tile and band, SS and FF      28.7, 20.5             24.6, 17.6             28.7, 20.5             24.6, 17.6
power at TT, top (mW)                  24.61                  24.91                  26.66                  26.98
power at TT, band (mW)                 11.23                  11.53                  12.17                  12.49
power at TT, tile (mW)                 1.673                  1.673                  1.811                  1.811
top clock network (mW)                 4.91                   4.91                   5.34                   5.34
IR at 1.25 times, VDD (%)              1.878                  1.903                  2.039                  2.066
IR at 1.25 times, VDD_SW (%)           1.872                  1.872                  2.034                  2.034
IR at 1.25 times, VSS (%)              1.455                  1.463                  1.583                  1.591
IR, top's share at workload (%)        1.31                   1.33                   1.42                   1.44
=====================================  =====================  =====================  =====================  =====================

Flat timing's figures through tile pins are those of the paths that pass a
tile's pin, which neither level's own sign-off sees. Figures that do not
depend on the grade are compared in the following table.

=====================================  ===========================  ===========================
Figure                                 4.0                          4.1
=====================================  ===========================  ===========================
die, outline, pins, bump map           234.630 x 67.770 um          the same (``make
                                                                    abstract-compare``, run 46)
utilization at floorplan               60.8 %, 52.6 %               60.8 %, 52.6 %
routed band and strip rows             58.5 %, 41.8 %               59.9 % (band)
cells routed, tile and top             4,737, 21,295                4,737, 21,362
cell area routed, top (um2)            3,203.3                      3,276.4
repair cells, band (cells, um2)        --, 242.0                    2,823, 300.5
hold cells, tile and top               168, 48                      168, 47
SLVT share, tile and top               1.9 %, 15.1 %                1.9 %, 18.3 %
wire length, tile and top (um)         25,262, 319,991              25,262, 327,914
DRC, tile and top                      0, 0                         0, 0
clock tree levels to band, to tiles    9, 5                         9, 5 (the ISO bit 8)
clock buffers by level 1 to 9          1, 2, 3, 13, 23, 16, 16,     the same
                                       63, 194
clock gates (with copies)              58                           58
trunk wire, share on M6 and M7         1,025.0 um, 58 %             1,049.2 um, 72 %
insertion to tile pins, SS             183.2 to 190.7               179.5 to 186.4
insertion to tile pins, FF             108.4 to 116.3               106.1 to 113.3
band registers, mean at SS and FF      304.7, 176.3                 300.8, 174.1
band clock gates, mean at SS and FF    225.3, 133.0                 221.6, 130.9
ISO bit against the registers' mean    +11.6 ps at SS               -26.5 ps at SS, -14.8 at FF
placed setup at 1.0 ns, tile and top   +45.6, +73.3                 +45.6, +73.3
global route setup, tile and top       +16.2, -34.1                 +16.2, -53.2
global route, edges over adjusted      4,196 by 4,561 tracks,       5,901 by 6,509 tracks,
capacity, first route                  2,938 items                  4,077 items
global route, edges over capacity      0                            0
=====================================  ===========================  ===========================

2 What changed and why
======================

**Window ports.** Sign-off's setup at 1.0 GHz rose by 28.8 ps and hold by
2.4 ps. The ECO stage now resizes the cell of each window port whose end
had less than 34 ps of setup after hold repair (40 ports), and hold repair
keeps 20 ps of setup (run 44, section 5). The worst window end at SS is
``win_start[64]`` into lane 4 at +35.1 ps, on a BUFx4 in LVT where release
4.0 had HB2xp67.

.. code-block:: text

   window input win_start[64]: HB1xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_L, setup 25.9 to 31.4 ps, hold 10.3 to 10.0 ps
   window input win_start[96]: HB1xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, setup 22.3 to 34.5 ps, hold 12.6 to 10.6 ps
   window inputs: 40 cells changed

**scan_out.** The ISO bit launches 26.5 ps before the registers' mean at SS
instead of 11.6 ps after it (sign-off's ``clocks`` check), and the nine long nets of the worst paths to
``scan_out[4]`` to ``[7]`` run on M6 and M7: flat timing reads
``scan_out`` at +34.3 ps, against +0.3 ps, and sign-off's output setup of
``scan_out[7]`` is +74.0 ps. Timed on sign-off's parasitics of the same
layout (trial W5 of run 44, whose DEF this run rebuilt to the same
checksum), every path from the ISO bit meets setup by 70.9 ps at SS and hold
by 40.5 ps at FF in func, and the paths into it by 246.6 and 50.7 ps.

**Arrival.** R4-1's 25 ps is met at 24.6 ps at SS. The latest band register
on lane 0's paths is the same in both releases, the stack engine's
``s0_span[15]``, and arrives 7.7 ps earlier (315.9 against 323.6 ps). No
change aimed at it: its leaf came out so from the clock stage, whose repair
and legalization changed once the ISO bit moved.

**Classes.** ``make path-shares`` at 1.0 GHz gives the window ports at
+34.7 ps at the top and +34.5 ps flat, ``scan_out`` at +33.5 and +34.3 ps,
the register port at +118.1 ps, and hold at FF on the window ports at +6.4
ps at the top and on the band's own paths at +9.0 ps flat. The tile-to-band
and band-internal classes are no longer among each mode's 20 worst paths.

**Costs.** The global route came out worse (-53.2 ps against -34.1 ps,
beyond the 5 % of the period at that stage) and its repair added 153 um2 of
cells against 78 um2 (run 44, section 4). The band's repair cells rose from
242.0 to 300.5 um2 and the SLVT share from 15.1 to 18.3 %, and the band draws
0.32 mW more at 1.0 GHz (repair buffers 1.448 against 1.260 mW, the
compaction crossbar 2.679 against 2.592 mW). The top stays within the power
goal of 27.79 mW at both grades, and the clock network's power is unchanged.
Shift mode's worst setup, a register-port crossing of ``sync_count``, reads
7.8 ps lower than release 4.0's at both grades and keeps +118.1 ps at
1.0 GHz.

3 Hold cells by cause
=====================

``make hold-classes`` sorts the top's 47 hold cells by the paths that they
pad: 25 on ports into the band, 18 on scan links, 2 on tile-to-band paths, 1
on a port into a tile and 1 within the band. Release 4.0 had 48. The window
ports' own cells are port buffers, chosen by hold repair and then by the ECO
stage's window ladder.

4 Clock insertion
=================

The hand-off's func models (run 46) give ``clk``'s insertion delay at a 20
ps input edge, rising, as 253.3 to 311.9 ps at SS, 188.9 to 228.8 ps at TT
and 151.8 to 184.2 ps at FF, against release 4.0's 268.4 to 313.8, 198.3 to
232.6 and 158.2 to 186.5 ps and release 3.1's 220.0 to 276.7 ps at SS. The
early end moved with the ISO bit, and the late end stays about 35 ps over
release 3.1's, since the tree keeps release 4.0's nine levels (run 43,
section 5; run 44, section 1).

5 What was not run
==================

The trials of run 44 were judged by sign-off's ``slack`` and ``clocks``
checks alone; this run is the first whole sign-off of the layout. The clock
trace of run 43 was not repeated at 900 MHz, whose insertion figures equal
the 1.0 GHz run's. Release 4.0's band power by unit at 900 MHz, the routed
strip rows of release 4.1 and the ISO bit's FF arrival in release 4.0 were
not read.
