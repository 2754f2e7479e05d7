========================================================================
Run 24: make signoff for release 1.2, the ECO top's frozen check misread
========================================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_CORES=10`` ran once on commit dbfb09e, in a
fresh clone with an empty ``build``, and took 42 min 51 s on a machine with
15 cores and 47 GB (21:17:37 to 22:00:28). It built release 1.1's layouts,
then ECO 1's from them, signed off the four configurations one at a time and
ran the own checks on both releases' layouts. Release 1.1's layouts equal
run 21's and ECO 1's equal run 23's (the DEF checksums). The commits after
dbfb09e add the fault ``eco_top_moved`` and make
``eco1-check-frozen-top`` read its files alone, and change documents.
Sign-off's lock check reads as not applicable in a clone outside the
project folder; ``signoff lock`` in the project passes. The time is that of
one run on one machine, and varies between machines of the same size.

2 Verdicts
==========

Release 1.1's levels and the ECO's tile passed, and the ECO's top stands
open on its frozen check and the goals on that check's figures::

    SIGNOFF PASS dec_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS dec_top: 30 passed; not applicable: lock, frozen, antenna, record
    SIGNOFF PASS dec_lane_eco1: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dec_top_eco1 (not signed off): 28 passed; open: frozen, goals; not applicable: lock, antenna, faults, record
    signoff: 9 passed, 0 failed

The open items are those of ``signoff/pending``, but the frozen check of
``dec_top_eco1`` did not stop for the reason that its row gives. Its start
named ``build/eco1/dec_top/start_copy.def``, a copy of release 1.1's DEF
made in the project's build to try the check by hand (run 23, section 4),
which a clean build does not have::

    OPEN  frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/eco1/dec_top/start_copy.def [open: tool: ...]

The row held that error open as well, so this run does not sign off the
ECO's top as intended. Commit 9fb80d8 starts the check from release 1.1's
DEF, with which it stops with "frozen.start is the final layout itself",
and run 25 repeats ``make signoff`` on it. The rest of this run stands.
``make eco1-check-frozen-top`` passed::

    FROZEN PASS dec_top: DEF and netlist equal release 1.1's (DEF sha256 766487c8bffbc0746d0dd724e6aac82d7ac926498a5c1419f07b25dbb4e35bf3)

The tile's [frozen] figures and the netlist difference::

    cells_added 4, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 10
    netlist-diff dec_lane: 4828 cells before, 4832 after
      changed cells 4 against a patch cone of 6 (ceiling 12)
    netlist-diff dec_top: 24719 cells before, 24719 after
      changed cells 0 against a patch cone of 0 (ceiling 0)

3 Own checks on the ECO's layouts
=================================

Every own check passed on release 1.1's layouts with run 21's figures, and
on the ECO's with the following::

    SCAN PASS: tile chain of 719 flip-flops
    SCAN PASS: 9 chains in 2232 cycles
    RESET PASS: core_first, no control output unknown and every register at its reset value
    RESET PASS: port_first, no control output unknown and every register at its reset value
    POWER-DOWN PASS: no unknown reached an always-on flip-flop or output
    CAPTURE PASS: the always-on chains unload no unknown
    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each,
      holding 0 with iso_enable high, and 4 unread
    ARRIVAL PASS: every tile and its band registers within 30 ps
    VIEWS PASS: no view optimistic on tile-to-band or port-to-tile hold
    PASS ir: every rail within 3 %
    PASS dec_lane: SLVT is 0.7 % of 4831 cells, at most 25 %
    PASS dec_top: SLVT is 12.8 % of 24701 cells, at most 25 %

The power-down simulation ran the patched bench on the ECO's netlists. Flat
timing of the ECO's layouts::

    mode    corner  setup WNS  setup TNS   hold WNS   hold TNS  tile setup   tile hold  (ps)
    func    SS           71.9        0.0       24.6        0.0       123.7        57.4  PASS
    func    FF          256.1        0.0        9.0        0.0       325.5        13.4  PASS
    narrow  SS           71.9        0.0       24.6        0.0       135.7        57.4  PASS
    narrow  FF          291.4        0.0        9.0        0.0       359.5        13.3  PASS
    shift   SS          104.5        0.0       24.6        0.0      6525.2        57.4  PASS
    shift   FF          548.7        0.0        9.0        0.0      6748.9        13.4  PASS

    rail      tile mV   top mV   sum mV  scaled mV  scaled %  limit %
    VDD          1.19     9.16    10.36      12.95     1.850     3.00
    VDD_SW       1.19     8.84    10.03      12.54     1.792     3.00
    VSS          1.48     7.74     9.23      11.53     1.647     3.00

The view check gave -3.9 to -2.4 ps (SS) and -2.4 to -1.0 ps (FF) on
tile-to-band hold and -4.0 to -3.8 ps (SS) and -4.9 to -4.7 ps (FF) on
port-to-tile hold, view less flat. Arrival stayed at run 21's 23.0 ps (SS)
and 22.0 ps (FF).

4 Before and after
==================

The following table compares ECO 1 with release 1.1 (run 21), from
sign-off's figures and the own checks of this run.

=====================================  ======================  ======================
Figure                                 Run 21 (release 1.1)    Run 24 (ECO 1)
=====================================  ======================  ======================
tile setup at SS, hold at FF           +71.9 ps, +10.2 ps      +71.9 ps, +10.2 ps
top setup at SS, hold at FF            +79.7 ps, +8.2 ps       +79.7 ps, +8.2 ps
flat setup, func at FF                 +258.6 ps               +256.1 ps
flat setup and hold, worst of all      +71.9 ps, +9.0 ps       +71.9 ps, +9.0 ps
``b_side[12]`` setup at SS, hold FF    +102.4 ps, +71.1 ps     +74.6 ps, +79.0 ps
tile cells placed, cell area           4,828, 697.41 um2       4,832, 697.78 um2
tile utilization routed                66.48 %                 66.51 %
tile wire length                       24,942 um               24,974 um
power at TT, tile and top              1.906 mW, 27.56 mW      1.904 mW, 27.54 mW
IR at 1.25 times power, VDD            1.851 %                 1.850 %
arrival, tile and band, SS and FF      23.0 ps, 22.0 ps        23.0 ps, 22.0 ps
SLVT share, tile and top               0.7 %, 12.8 %           0.7 %, 12.8 %
tile mutants, all and control          29 of 30, 19 of 20      30 of 30, 20 of 20
top mutants, all and control           30 of 30, 19 of 20      30 of 30, 19 of 20
=====================================  ======================  ======================

The tile's mutants were drawn anew from the patched RTL. Mutant 101 of the
top survives as in release 1.1.

5 Not checked
=============

Sign-off's frozen check and the goals on its figures at the top (section
2), which read a missing start file in this run. A hand-off of this run's
layouts (``make eco1-handoff``, 8 min 49 s) passed its model and clamp
checks. The tile's release run then passed (SIGNOFF PASS dec_lane_eco1, 28
checks, 4 min 58 s), and the top's was stopped once the start file was
found missing. Run 26 gives both on run 25's build. The TT models and the equivalence target of the top's final netlist
stay as release 1.1 left them (README, section 5).
