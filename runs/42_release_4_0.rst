=================================================
Run 42: release 4.0's hand-off and release runs
=================================================

After run 41, ``make handoff`` ran in the same clean clone on commit
c21723c (10 min 42 s), then ``signoff run --release`` on each of the four
configurations in ``make signoff``'s order, each into a folder of its own.

1 Hand-off
==========

The hand-off wrote 44 files, as release 3.1's did, with the new outline in
the LEF and GDS. Its last lines:

.. code-block:: text

   PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread
   PASS dec_lane: 114 spares in 6 whole groups, tied, open, fixed and on VDD, every logic cell within 15 um of a group
   PASS dec_top: 457 spares in 23 whole groups, tied, open, fixed and on VDD, every logic cell within 25 um of a group
   manifest: 44 files at commit c21723c2e996

Every model of ``dec_top``, at SS, TT and FF in func, narrow and shift, lies
within 0.8 ps of flat timing of both routed netlists with that corner's
parasitics (bound 4 ps; integration notes, section 10). No arc read more
than 1 ps below flat timing, so the anchoring raised none; release 3.1's
raised the setup of ``scan_iso`` in shift mode. The port registers sit
later behind the clock pin than in release 3.1 (run 41, section 4), so the
models' clock tree paths at SS are 268.4 to 313.8 ps against 220.0 to
276.7 ps, and ``win_*`` needs 126.2 ps of setup and 202.1 ps of hold at the
pin at SS (integration notes, sections 7 and 8).

Every timing view is written in a session with one corner loaded: the
tile's views one layout-tool session per corner, the top's models one per
mode and corner.

2 Release runs
==============

``signoff run --release`` on the four configurations gave:

.. code-block:: text

   SIGNOFF PASS dec_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS dec_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS dec_lane_1ghz: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS dec_top_1ghz: 32 passed; not applicable: frozen, antenna

Every planted fault was caught: five in the tile and twelve in the top at
900 MHz, two and four at 1.0 GHz. The runs took 605, 992, 346 and 835 s in
that order, which is ``make signoff``'s, so that each top counted its own
grade's tile.

3 Narrow-mode power
===================

The bench's ``narrow`` run gave the narrow-mode power with ``-D
power_test=narrow`` (sign-off's power part alone, each into a folder of its
own, after the release runs). The top's figure is formed as in run 38: the
band's narrow figure plus four tiles at the tile's narrow figure; lanes 4 to
7 are off.

=========  ====================  ====================  ======================
Grade      Tile, 3.1 and 4.0     Band, 3.1 and 4.0     Top VDD, 3.1 and 4.0
=========  ====================  ====================  ======================
900 MHz    0.481, 0.480 mW       2.595, 2.677 mW       4.52, 4.60 mW
1.0 GHz    0.515, 0.515 mW       2.797, 2.894 mW       4.86, 4.95 mW
=========  ====================  ====================  ======================

The band draws 3 % more in narrow mode than release 3.1's, while it draws
4 % less on the sustained workload; the narrow runs were not split by unit,
so the cause is not known.

4 Mutants
=========

Sign-off's mutant draws at run 41 caught every mutant but those listed
below, within the bars. Tile mutants 24, 90 and 101 and top mutant 103 are
release 3.1's survivors, each of which only opens a clock gate more often
(run 38, section 5). Top mutant 21 is new:

* top 21: bit 2 of S2's valid row inverted in the flow control's
  ``s2_any``. At depth 8 ``s2_moves`` is ``~s2_any | s2_covered``, and an
  empty S2 row is always covered by the credits, so ``s2_any`` decides
  nothing that the covered term does not. Since valid slots are always the
  lowest ones, the mutant changes ``s2_any`` only while S2 is empty, where
  it reads 1 for the design's 0; the empty row's count of zero is covered,
  so ``s2_moves`` is 1 either way. No port can tell the mutant from the
  design, so no test can catch it; at depth 16 the waiting row's terms made
  it visible.

5 CI
====

``.ci/run`` in a fresh clone with an empty home folder passed 6 of 6 steps
in 9 min 32 s on commit c827d82, while run 41's first ``make signoff`` ran
on the same machine, and in 10 min 40 s on commit 9b1806a, which holds run
41's records, while the release runs above ran.
