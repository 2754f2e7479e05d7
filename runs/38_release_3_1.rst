=================================================
Run 38: release 3.1's hand-off and release runs
=================================================

After run 37, ``make handoff`` ran in the same clean clone on commit
4d2cb9b (11 min 2 s), then ``signoff run --release`` on each of the four
configurations, the bench's narrow run for power at both grades, and CI in
a fresh clone.

1 Hand-off
==========

The hand-off wrote 44 files, two more than release 3.0's: the TT parasitics
of both levels, which the TT models' check reads. Its last lines:

.. code-block:: text

   PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread
   PASS dec_lane: 114 spares in 6 whole groups, tied, open, fixed and on VDD, every logic cell within 15 um of a group
   PASS dec_top: 457 spares in 23 whole groups, tied, open, fixed and on VDD, every logic cell within 25 um of a group
   manifest: 44 files at commit 4d2cb9b89575

Every model of ``dec_top``, at SS, TT and FF in func, narrow and shift, lies
within 0.8 ps of flat timing of both routed netlists with that corner's
parasitics (bound 4 ps; integration notes, section 10). Before the check,
the anchoring raised one arc: the setup of ``scan_iso`` in shift mode, by
6.0 ps at SS and 4.4 ps at TT. The manifest now fails for a model that has
no passing row of the check.

2 TT models (review finding R3-2)
=================================

Release 3.0's hand-off wrote TT models of the top but checked only SS and
FF, and carried no TT parasitics. The hand-off was changed to copy each
level's TT parasitics, anchor the TT models as the SS and FF ones and check
them with the same bound. Run on release 3.0's layouts and sign-off
folders, without rebuilding them, the check found release 3.0's first
``dec_top_shift_tt.lib`` 6.8 ps optimistic on the setup of ``scan_iso``
(488.2 against 495.0 ps in flat timing), beyond the 4 ps; its func and
narrow TT models lay within 1.3 ps. Anchored, they all passed. A TT model
with one setup arc made 10 ps faster failed the check (``FAIL func TT: setup
of win_valid[6] on clk differs by -10.0 ps``), and without TT parasitics the
check stopped (``FAIL func TT: build/handoff/dec_top_tt.spef is missing``).

Every timing view is written in a session with one corner loaded: the
tile's views one layout-tool session per corner, the top's models one per mode
and corner, as their logs show (each reads only its corner's Liberty and
parasitics), and the tile's FF view carries its own clock-to-output (122
to 139 ps against 220 to 259 ps at SS).

3 Narrow-mode power
===================

The bench's ``narrow`` run gave the narrow-mode power with ``-D
power_test=narrow`` (sign-off's power part alone, each into a folder of its
own). The top's figure is formed as in run 35: the band's narrow figure plus
four tiles at the tile's narrow figure; lanes 4 to 7 are off.

=========  ====================  ====================  ======================
Grade      Tile, 3.0 and 3.1     Band, 3.0 and 3.1     Top VDD, 3.0 and 3.1
=========  ====================  ====================  ======================
900 MHz    0.652, 0.481 mW       2.813, 2.595 mW       5.42, 4.52 mW
1.0 GHz    0.705, 0.515 mW       3.033, 2.797 mW       5.85, 4.86 mW
=========  ====================  ====================  ======================

The narrow run averages the whole test with its power-down sequence, in
which the tiles idle much of the time; the output buffer head, now clocked
only to load or empty, gives most of the tile's saving there.

4 Release runs
==============

``signoff run --release`` on the four configurations, each into its own
folder in the clean clone's ``build``, gave:

.. code-block:: text

   SIGNOFF PASS dec_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS dec_lane_1ghz: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS dec_top_1ghz: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS dec_top: 32 passed; not applicable: frozen, antenna

Every planted fault was caught: five in the tile and twelve in the top at
900 MHz, two and four at 1.0 GHz. The first release run of ``dec_top``
failed its record check alone (``power_mw: 26.182, recorded as 25.075``):
the 1.0 GHz tile's release run had ended just before, and sign-off counts
each tile of the top with the power of the tile's latest run on the same
layout, here the 1.0 GHz tile's 1.811 mW in place of the 900 MHz tile's
1.673 mW. The tile's 900 MHz release run and then the top's were run again
in that order, as ``make signoff`` orders them.

Two release runs of the 1.0 GHz configurations were first started in the
working checkout by mistake, on its older build, and stopped; their folders
were removed, and the runs above are the clean clone's.

5 Mutants
=========

Sign-off's mutant draws at run 37 caught 29 of 30 and 18 of 20 control
mutants in the tile, and 30 of 30 and 19 of 20 in the top, within the bars
(26 of 30 and 14 of 20). The survivors each only open a clock gate more
often, which changes no port:

* tile 24: ``win_valid`` stuck at 1 in ``window_load``, the input register's
  gate enable: the input register loads while no window is valid, and
  ``input_valid`` still follows ``win_valid``;
* tile 90: pair 7's end-mark term stuck at 1, and tile 101: pair 7's
  missing-start term stuck at 0 in the input register's rule: bytes 14 and
  15 load or hold where decode reads neither;
* top 103: the stack engine's S0 gate enable with ``|lane_valid`` stuck at
  1, release 3.0's mutant 102.

A test of a gate's enable would reach inside the design, which sign-off
refuses; the design stays as it is. The RTL assertions catch the mutants that
break what a gate relies on (run 36).

6 CI
====

``.ci/run`` in a fresh clone of commit 4d2cb9b, with an empty home folder,
passed 6 of 6 steps in 11 min 13 s while run 37's ``make signoff`` ran on
the same machine.
