=================================================
Run 46: release 4.1's hand-off and release runs
=================================================

After run 45, ``make handoff`` ran in the same clean clone on commit
87085b5, whose design files are b581189's (10 min 33 s), then ``make
abstract-compare`` against release 4.0's abstract, then ``signoff run
--release`` on each of the four configurations in ``make signoff``'s order,
each into a folder of its own.

1 Hand-off
==========

A first ``make handoff`` found sign-off's parasitics of the tile newer than
the tile's ECO stage, which reads them where they match its layout, and ran
that stage again: it came out unchanged (``6_final.odb unchanged``), but
the rule of the tile's views then began to write them again, and the run
was stopped. The stop removed ``dec_lane.lef`` and cut ``dec_lane_ss.lib``
short. Both were put back from the tile of the earlier clean run on
11fbc93, whose views carry the checksums that run 45's sign-off reports
name (``dec_lane.lef`` 607ddb86, ``dec_lane_ss.lib`` b565c273), with their
content keys, and ``make handoff`` then ran through without a layout stage.
The README lists the hazard (section 5).

The hand-off wrote 44 files, as release 4.0's did. Its last lines:

.. code-block:: text

   PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread
   PASS dec_lane: 114 spares in 6 whole groups, tied, open, fixed and on VDD, every logic cell within 15 um of a group
   PASS dec_top: 457 spares in 23 whole groups, tied, open, fixed and on VDD, every logic cell within 25 um of a group
   manifest: 44 files at commit 87085b5ef173

Every model of ``dec_top``, at SS, TT and FF in func, narrow and shift, lies
within 0.7 ps of flat timing of both routed netlists with that corner's
parasitics (bound 4 ps; integration notes, section 10). The anchoring raised
the setup of ``scan_iso`` in shift mode by 4.4 ps at SS, 11.9 ps at TT and
11.1 ps at FF, where the model writer read it low, and raised no other arc.
The models' clock tree paths of ``clk`` at a 20 ps edge are 253.3 to
311.9 ps at SS and 151.8 to 184.2 ps at FF, against release 4.0's 268.4 to
313.8 and 158.2 to 186.5 ps (integration notes, sections 7, 8 and 15).

2 Abstract against release 4.0
==============================

``make abstract-compare`` held both hand-off LEFs, the top's DEF pins and
the bump map to release 4.0's, committed in ``releases/4.0``:

.. code-block:: text

   ABSTRACT SAME: LEF dec_top (2272 pins), LEF dec_lane (285 pins), DEF dec_top (2269 pins), 55 bump feed points

``make abstract-test`` compares the reference with itself and fails on a
pin moved by 1 nm in the LEF, a pin moved by one unit in the DEF, a bump
feed point given the other supply and an unread LEF statement (exit 1, 1,
1 and 2).

3 Release runs
==============

``signoff run --release`` on the four configurations gave:

.. code-block:: text

   SIGNOFF PASS dec_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS dec_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS dec_lane_1ghz: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS dec_top_1ghz: 32 passed; not applicable: frozen, antenna

Every planted fault was caught: five in the tile and twelve in the top at
900 MHz, two and four at 1.0 GHz. The runs took 426, 1,089, 268 and 786 s in
that order, which is ``make signoff``'s, so that each top counted its own
grade's tile. The mutants that survive are release 4.0's: top
mutants 21 and 103 and tile mutants 24, 90 and 101 (README, section 5).

4 CI
====

``.ci/run`` ran in a fresh clone of 17618fa outside the project folder,
with an empty ``HOME``, after the release runs, and took 8 min 40 s:

.. code-block:: text

   ABSTRACT TEST PASS: the release matches itself and every planted fault is named
   ci: 7 passed, 0 failed

Its lock step reads N/A there, since the clone has no lock beside it; the
lock passed in each of run 45's verdicts.
