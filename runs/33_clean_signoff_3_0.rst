==========================================================
Run 33: release 3.0's make signoff at both speed grades
==========================================================

Release 3.0 folds ECO 2 into the sources and lays both levels out anew at
1.0 GHz, from a synthesis for the 900 MHz budgets (run 32). This run is one
``make signoff`` from a clean clone with an empty ``build``, inside the
project folder so that the lock takes part in each verdict. It builds both
levels, runs the whole sign-off of ``dec_lane``, ``dec_top``,
``dec_lane_1ghz`` and ``dec_top_1ghz`` on the same layouts, one at a time,
and the project's own checks at each grade.

1 First attempt
===============

The first clean run, at commit b0b5fdf, was stopped in its fourth sign-off.
It gave SIGNOFF PASS for ``dec_lane`` (setup +152.5 ps at SS, hold +9.7 ps
at FF). Two configurations failed on the project's own side, not on the
layout:

* ``dec_top`` failed one fault, ``reset_control_flop``: its build traced the
  core reset from ``u_core_reset.stage2`` to the gate ahead of
  ``u_reg_port.ctrl_iso`` and found none, since the ISO bit now takes the
  register port's local copy of the reset. The fault now starts from
  ``u_reg_port.local_rst_n`` (commit ce9fdeb). Every other check of
  ``dec_top`` passed (setup +150.0 ps, hold +6.3 ps, IR 1.35 %).
* ``dec_lane_1ghz`` failed power and ir: the workload ran the clock at the
  design's 1.111 ns, and sign-off takes power only at the signed-off period.
  The 1.0 GHz configurations now pass ``+period_ns=1.0`` to the workload
  (commit 910ca80); the tile's power is then 2.078 mW, against 1.916 mW at
  900 MHz. Its setup at 1.0 GHz was +65.3 ps.

The run was then started again from a new clone and an empty ``build``.

2 The run
=========

The second clean run, at commit 910ca80 in a new clone with an empty
``build``, took 53 min 11 s with THREADS=8 and SIGNOFF_CORES=8 on a machine
with 15 cores, and ended::

    SIGNOFF PASS dec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS dec_top: 31 passed; not applicable: frozen, antenna, record
    SIGNOFF PASS dec_lane_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS dec_top_1ghz: 30 passed; not applicable: frozen, antenna, faults, record
    signoff: 9 passed, 0 failed

The lock took part in each verdict. ``dec_top_1ghz``'s faults are release
faults, which run with ``--release`` (run 34). The run's layouts equal the
working build's of run 32 (the same DEF at both levels).

The sign-off figures of the four configurations follow (ps; setup at SS,
hold at FF, worst of the modes).

==================  ========  =============  ===========  ==========  =========
Configuration       Period    Setup func     Setup shift  Hold        IR drop
==================  ========  =============  ===========  ==========  =========
``dec_lane``        1111 ps   +152.5         +6554.0      +9.7        0.216 %
``dec_top``         1111 ps   +150.0         +224.2       +6.3        1.353 %
``dec_lane_1ghz``   1000 ps   +65.3          +6554.0      +9.7        0.235 %
``dec_top_1ghz``    1000 ps   +39.0          +113.2       +6.3        1.462 %
==================  ========  =============  ===========  ==========  =========

Placed timing at SS at 1.0 ns, with scan flip-flops, clock gates, 5 % OCV
and 30 ps of uncertainty, before any route: tile +98.1 ps, top +55.6 ps (the
layout tool's timing, ideal clocks), both inside the 5 % (50 ps) that the
plan allows. Flat timing at placement was not run; the top's placement is
timed against the routed tile's views.

3 Own checks at both grades
===========================

``make netlist-checks`` and ``make layout-checks`` ran once at each grade.
Scan (nine chains in 2,232 cycles, the tile's chain of 719), reset in both
orders, the power-down run and capture passed at both, at each grade's
period. Flat timing of both levels, in ps:

=======  ======  ==================  ==================  ===========
Mode     Corner  Setup at 900 MHz    Setup at 1.0 GHz    Hold
=======  ======  ==================  ==================  ===========
func     SS      +139.0              +28.0               +22.7
func     FF      +297.5              +186.5              +8.8
narrow   SS      +150.0              +39.0               +22.7
narrow   FF      +326.7              +215.7              +8.8
shift    SS      +224.2              +113.2              +22.7
shift    FF      +607.8              +496.8              +8.8
=======  ======  ==================  ==================  ===========

Tile and band registers on one path arrive within 29.1 ps at SS (lanes 0
and 1) and 19.8 ps at FF, against 30 ps. The tile's views are no more
optimistic than flat timing on tile-to-band and port-to-tile hold at SS,
TT and FF (TT checked for the first time). The SLVT share is 1.7 % in the
tile and 16.5 % in the top. Combined IR drop at 1.25 times the bench's
power:

======  ======================  ======================
Rail    900 MHz                 1.0 GHz
======  ======================  ======================
VDD     1.921 % (tile 0.230,    2.076 % (tile 0.249,
        top 1.691)              top 1.827)
VDD_SW  1.819 %                 1.972 %
VSS     1.663 %                 1.805 %
======  ======================  ======================

Each level stays within 1.25 times its share at both grades (tile 0.5 %,
top 2.5 %). ``make check-spares`` passed: 75 groups, 457 spares in the top
and 114 in each tile, none in use, every logic cell within reach.

4 Classes at 1.0 ns after the fixes
===================================

``make timing-classes GRADE=1ghz KEPT=1 CLASS_BELOW=50`` on this run's
sign-off outputs gives no negative class and these within 50 ps:

==============================================================  =====  ======
Class                                                           Count  Worst
==============================================================  =====  ======
flat and top: ``u_reg_port.ctrl_iso`` to ``scan_out[*]``         3      +28.0
flat and top: ``u_reg_port.local_rst_n`` to ``elim_count[*]``     2      +39.0
tile: none below 50 ps (worst +65.2, window decode into a_pp)   0      --
==============================================================  =====  ======

The known risks, worst setup at 1.0 GHz, flat:

=================================================  ============  ============
Risk                                               Release 2.0   Release 3.0
=================================================  ============  ============
stack engine running offset                        +4.7          +69.1
east tiles' clamps (ISO to ``scan_out``)            -34.1         +28.0
credit port                                        +82.0         +235.6
core reset release                                 -30.2         +208.8
register port crossing into ``clk``                 -21.4         +113.2
window decode into ``a_pp``                         -32.1         +65.2
stack class into ``b_side`` (ECO 2's path)          -66.8 (2.1)   +101.2
=================================================  ============  ============

5 Releases against release 3.0
==============================

Releases 2.0 and 2.1 at 1.0 GHz are their signed-off layouts timed with the
1.0 GHz constraints (run 32); their power and IR drop were not taken at
1.0 GHz. Setup and flat are at SS, hold at FF, power at TT.

=========================  ================  ================  ======================  ======================
Figure                     Release 2.0       Release 2.1       Release 3.0, 900 MHz    Release 3.0, 1.0 GHz
=========================  ================  ================  ======================  ======================
setup, tile                +79.0 (-32.2 at   +44.5 (-66.9 at   +152.5                  +65.3
                           1.0 GHz)          1.0 GHz)
setup, top                 +80.8 (-33.0)     +80.2 (-36.2)     +150.0                  +39.0
hold, tile and top         +11.3, +9.9       +11.1, +9.9       +9.7, +6.3              +9.7, +6.3
flat setup, hold           +76.9 (-34.1),    +44.2 (-66.8),    +139.0, +8.8            +28.0, +8.8
                           +10.0             +10.0
arrival, SS and FF         20.9, 14.6 ps     21.0, 14.7 ps     29.1, 19.8 ps           29.1, 19.8 ps
IR at 1.25 times, VDD,     2.03, 1.87,       2.03, 1.87,       1.92, 1.82, 1.66 %      2.08, 1.97, 1.81 %
VDD_SW, VSS                1.69 %            1.70 %
power at TT, tile, top     1.89, 27.66 mW    1.89, 27.69 mW    1.92, 27.79 mW          2.08, 30.12 mW
SLVT, tile and top         0.2 %, 14.9 %     0.2 %, 14.9 %     1.7 %, 16.5 %           the same layout
utilization at floorplan   60.4 %, 52.9 %    the same          60.4 %, 52.9 %          the same layout
(routed)                   (66.0, 57.7 %)                      (66.0, 57.7 %)
cells, tile and top        4,144, 18,497     4,148, 18,112     4,148, 18,797           the same layout
(synthesized)
wire length, tile and top  24,452, 368,914   24,593, 370,094   25,984, 359,881 um      the same layout
                           um                um
top hold cells: tile to    480, 121, 65,     as 2.0            0, 2, 43, 22, 1; 68     the same layout
band, band, scan, port to  33, 20; 719
band, port to tile; all
latency                    7 cycles          7 cycles          7 cycles                7 cycles
throughput, wide and       8.000, 4.000      8.000, 4.000      8.000, 4.000            8.000, 4.000
narrow
=========================  ================  ================  ======================  ======================

The arrival spread rose from about 21 ps to 29.1 ps at SS, within the 30 ps
target by 0.9 ps; the layout tool's own extraction read 31.9 ps (run 32,
section 6). The tile's SLVT share rose from 0.2 to 1.7 % and the top's from
14.9 to 16.5 %, from repair at 1.0 ns. Release 2.1's top cells are those of
its patched synthesis; its layout kept release 2.0's.

``runs/signoff.csv`` holds this run's recorded figures of the four
configurations; the rows of ECO 2's configurations left with them.
