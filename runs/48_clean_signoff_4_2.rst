=================================================
Run 48: clean make signoff of release 4.2
=================================================

``make signoff`` ran on commit 9fdeaa1 from a clean clone inside the project
folder, with an empty ``build`` linked to a new folder, THREADS=8 and
SIGNOFF_CORES=8, on the 15-core machine. For its first few minutes another
build shared its cores. It took 5,831 s (97 min 11 s) and gave:

.. code-block:: text

   SIGNOFF PASS dec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS dec_top: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS dec_lane_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS dec_top_1ghz: 30 passed; not applicable: frozen, antenna, faults, record
   ARRIVAL PASS: every tile and its band registers within 30 ps
   PASS ir: every rail within 3 %, the tile within 0.5 % and the top within 2.5 %
   PASS dec_top: SLVT is 18.3 % of 21362 cells, at most 25 %
   signoff: 9 passed, 0 failed

The lock passed in each verdict, and so did every goal. Both levels' final
DEF and netlist and the tile's views have the checksums of release 4.1's
rebuild from fb12c11 in run 47 (``dec_top`` DEF 65fd48d7, netlist fb3ba88b;
``dec_lane`` DEF 47ff293c, ``dec_lane_ss.lib`` b565c273, the checksum that
run 45 gives too). The top's GDS differs only in the date records. The
constraint files changed only in comments for the functional modes, which
synthesis and the layout read, so every layout stage gave release 4.1's
database again.

1 Figures
=========

Every figure of sign-off, flat timing, arrival, IR drop, power and the Vt
share equals run 45's except those of shift mode, given in the following
table (ps, sign-off's figures with the tile's views, flat timing of both
levels' netlists and parasitics).

====================================  =================  =================
Figure                                run 45 (4.1)       run 48 (4.2)
====================================  =================  =================
``scan_en`` setup, flat, SS           not timed          +5475.8
``scan_en`` hold, flat, SS            not timed          +37.9
``scan_en`` hold, flat, FF            not timed          +13.0
setup, sign-off, shift, 900 MHz       +229.1             +727.2
setup, sign-off, shift, 1.0 GHz       +118.1             +616.2
hold, sign-off, shift, FF             +6.6               +6.6
setup, flat, shift, 900 MHz           +229.1             +727.2
hold, flat, shift, FF                 +9.0               +9.0
timed endpoints, top                  30,405             34,568
exceptions, top                       18                 15
excepted endpoints, top               840                4,866
timed endpoints, tile                 4,716              5,456
====================================  =================  =================

Shift's worst setup is now the core reset's bound of one core period into
its synchronizer, and the paths between ``clk`` and ``rp_clk`` are timed on
the 10 ns period (run 47). The top's timed endpoints rise by the SE pins
and clock-gate test enables that ``scan_en`` now reaches. The flat lines
of shift at 1.0 GHz:

.. code-block:: text

   input  shift   SS      scan_en   setup    5475.8  u_compact_xbar.g_slot[5].u_slot_gate.u_icg/SE  hold      37.9  u_uop_delay.g_lane[0].s1_low[18]$_DFF_P_/SE
   shift   SS          616.2        0.0       26.3        0.0      5487.4        46.4  PASS
   input  shift   FF      scan_en   setup    6233.6  u_compact_xbar.g_slot[5].u_slot_gate.u_icg/SE  hold      13.0  u_uop_delay.g_lane[0].s1_low[18]$_DFF_P_/SE
   shift   FF          781.4        0.0        9.0        0.0      6249.6        11.9  PASS

2 Time
======

The run took 97 min against run 45's 43 min. In run 47's trials sign-off's
audit of the constraints, which runs in one thread for each mode and
corner, took about 20 min at the top for shift at SS against 13 min for
func, and the top's timing checks together 1,178 s. Shift now has 4,163
more timed endpoints and no bound between its clocks; which of the two
costs the time was not traced. Each time is that of one run on one
machine.

3 Not checked
=============

Hand-off and release runs are run 49.
