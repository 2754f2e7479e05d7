=================================================
Run 49: release 4.2's hand-off and release runs
=================================================

The machine of run 48 was replaced before the hand-off, and its build
folder went with it. ``make signoff`` therefore ran again on commit 9fdeaa1
in a clean clone inside the project folder, with an empty ``build`` linked
to a new folder, THREADS=8 and SIGNOFF_CORES=8, on a 15-core machine with
47 GB and nothing else running. Then ``make handoff`` ran in the same clone,
then ``make abstract-compare`` against release 4.0's abstract, then
``signoff run --release`` on each of the four configurations in ``make
signoff``'s order, each into a folder of its own.

1 Rebuild
=========

The rebuild took 2,562 s (42 min 42 s) and gave run 48's verdicts:

.. code-block:: text

   SIGNOFF PASS dec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS dec_top: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS dec_lane_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS dec_top_1ghz: 30 passed; not applicable: frozen, antenna, faults, record
   ARRIVAL PASS: every tile and its band registers within 30 ps
   PASS ir: every rail within 3 %, the tile within 0.5 % and the top within 2.5 %
   PASS dec_top: SLVT is 18.3 % of 21362 cells, at most 25 %
   signoff: 9 passed, 0 failed

Both levels' final DEF and netlist and the tile's slow view have run 48's
SHA-256 checksums (``dec_top`` DEF 65fd48d7, netlist fb3ba88b;
``dec_lane`` DEF 47ff293c, ``dec_lane_ss.lib`` b565c273), and the
``runs/signoff.csv`` that ``--record`` wrote equals the committed one,
which holds run 48's figures. The flat lines of shift equal run 48's:

.. code-block:: text

   input  shift   SS      scan_en   setup    5475.8  u_compact_xbar.g_slot[5].u_slot_gate.u_icg/SE  hold      37.9  u_uop_delay.g_lane[0].s1_low[18]$_DFF_P_/SE
   shift   SS          727.2        0.0       26.3        0.0      5487.4        46.4  PASS
   input  shift   FF      scan_en   setup    6233.6  u_compact_xbar.g_slot[5].u_slot_gate.u_icg/SE  hold      13.0  u_uop_delay.g_lane[0].s1_low[18]$_DFF_P_/SE
   shift   FF          892.4        0.0        9.0        0.0      6249.6        11.9  PASS

Run 48 took 97 min on its machine, where another build shared its cores
for its first few minutes; this run, of the same commit with the same
checks, took 42 min 42 s, as run 45 of release 4.1 did (42 min 43 s).
Timing ``scan_en`` in shift therefore costs no time that this run shows.
What made run 48 slower was not traced; its folder went with its machine.

2 Hand-off
==========

``make handoff`` was given ``-o`` with the full paths of both levels' ECO
stage, final database and GDS and of the tile's LEF and views, so that
sign-off's parasitics, which the ECO stages read, started no layout stage
(README, section 5). It wrote 44 files in 564 s, as release 4.1's
hand-off did. Its last lines:

.. code-block:: text

   PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread
   PASS dec_lane: 114 spares in 6 whole groups, tied, open, fixed and on VDD, every logic cell within 15 um of a group
   PASS dec_top: 457 spares in 23 whole groups, tied, open, fixed and on VDD, every logic cell within 25 um of a group
   manifest: 44 files at commit 9fdeaa15e935

The model check of every ``dec_top`` model against flat timing of both
routed netlists, bound 4 ps (integration notes, section 10):

.. code-block:: text

   func    SS       2262  setup +0.5 (rp_addr[2])  hold -0.0 (win_bytes[76])  late +0.6 (scan_out[4])  early -0.3 (uop_data[397])  PASS
   func    TT       2262  setup +0.3 (rp_addr[2])  hold +0.0 (win_bytes[358])  late +0.6 (scan_out[3])  early -0.4 (uop_offset[2])  PASS
   func    FF       2262  setup +0.2 (rp_addr[2])  hold -0.0 (win_bytes[1018])  late +0.5 (scan_out[5])  early -0.3 (uop_valid[2])  PASS
   narrow  SS       2258  setup +0.5 (rp_addr[2])  hold -0.2 (crd_return[3])  late +0.7 (scan_out[3])  early -0.7 (uop_data[629])  PASS
   narrow  TT       2258  setup +0.3 (rp_addr[2])  hold +0.1 (crd_return[3])  late +0.6 (uop_data[452])  early -0.7 (uop_data[84])  PASS
   narrow  FF       2258  setup +0.3 (rp_addr[2])  hold +0.1 (win_flush_offset[7])  late +0.5 (scan_out[3])  early -0.6 (uop_data[672])  PASS
   shift   SS       2270  setup +0.5 (rp_addr[2])  hold +0.3 (scan_iso)  late +0.6 (scan_out[3])  early -0.5 (scan_out[7])  PASS
   shift   TT       2270  setup +0.3 (rp_addr[2])  hold +0.2 (scan_iso)  late +0.6 (scan_out[3])  early -0.4 (uop_offset[2])  PASS
   shift   FF       2270  setup +0.2 (rp_addr[2])  hold +0.1 (scan_iso)  late +0.5 (scan_out[5])  early -0.3 (uop_valid[2])  PASS

The shift models now time 2,270 ports where release 4.1's timed 2,262:
``scan_en`` against ``clk`` and ``rp_clk``, for setup and hold each,
besides the others. Before the check, the anchoring raised these shift
arcs, where the model writer read them more than 1 ps below flat timing,
and no arc of func or narrow:

.. code-block:: text

   shift SS setup of scan_en on clk raised by 1.6 ps
   shift SS setup of scan_iso on clk raised by 4.4 ps
   shift SS setup of scan_en on rp_clk raised by 1.6 ps
   shift TT setup of scan_en on clk raised by 1.6 ps
   shift TT setup of scan_iso on clk raised by 11.9 ps
   shift TT setup of scan_en on rp_clk raised by 1.6 ps
   shift FF setup of scan_en on clk raised by 1.6 ps
   shift FF setup of scan_iso on clk raised by 11.1 ps
   shift FF setup of scan_en on rp_clk raised by 1.7 ps

``scan_en``'s lines of the check (model, flat, difference; ps), which the
integration notes give in section 8:

.. code-block:: text

   shift_SS.diff:scan_en                  clk    setup    1078.4    1078.4     0.0
   shift_SS.diff:scan_en                  clk    hold      228.9     228.9    -0.0
   shift_SS.diff:scan_en                  rp_clk setup     498.8     498.8    -0.0
   shift_SS.diff:scan_en                  rp_clk hold      -14.5     -14.5     0.0
   shift_FF.diff:scan_en                  clk    setup     508.0     508.0     0.0
   shift_FF.diff:scan_en                  clk    hold      135.6     135.6    -0.0
   shift_FF.diff:scan_en                  rp_clk setup     247.8     247.8     0.0
   shift_FF.diff:scan_en                  rp_clk hold       -4.4      -4.4    -0.0

3 Abstract against release 4.0
==============================

.. code-block:: text

   ABSTRACT SAME: LEF dec_top (2272 pins), LEF dec_lane (285 pins), DEF dec_top (2269 pins), 55 bump feed points

Release 4.2 therefore keeps release 4.1's outline, pins and bump map, which
are release 4.0's.

4 Release runs
==============

``signoff run --release -j 8`` on the four configurations gave:

.. code-block:: text

   SIGNOFF PASS dec_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS dec_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS dec_lane_1ghz: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS dec_top_1ghz: 32 passed; not applicable: frozen, antenna

Every planted fault was caught: five in the tile and twelve in the top at
900 MHz, two and four at 1.0 GHz. The runs took 328, 804, 263 and 675 s in
that order, which is ``make signoff``'s, so that each top counted its own
grade's tile. The mutants that survive are release 4.1's: top mutants 21
and 103 and tile mutants 24, 90 and 101 (README, section 5).

5 CI
====

``.ci/run`` ran in a fresh clone of 7c93fd9 outside the project folder,
with an empty ``HOME``, after the release runs, and took 6 min 42 s:

.. code-block:: text

   ABSTRACT TEST PASS: the release matches itself and every planted fault is named
   ci: 7 passed, 0 failed

Its lock step reads N/A there, since the clone has no lock beside it; the
lock passed in each of the rebuild's verdicts.
