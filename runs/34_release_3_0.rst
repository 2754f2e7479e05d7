===========================================
Run 34: release 3.0's hand-off and releases
===========================================

This run takes run 33's layouts and sign-off outputs, in the same clone at
commit 910ca80, through ``make handoff`` and then ``signoff run --release``
on the four configurations, one at a time, each with its own ``--out``.

1 Hand-off
==========

``make handoff`` took 8 min 53 s and wrote 42 files with their manifest,
among them the constraints of each level and mode at each grade
(``sdc/900mhz`` and ``sdc/1ghz``, ten files) and one timing model of the top
for each mode and corner, which serves both grades. The model check held
every arc within 1.0 ps of flat timing, against 4 ps::

    func    SS  2262  setup -0.9 (win_bytes[364])  hold +0.0 (win_bytes[159])  late +0.6 (uop_data[211])  early -0.4 (uop_data[315])  PASS
    func    FF  2262  setup -1.0 (win_bytes[364])  hold +0.0 (win_bytes[313])  late +0.6 (scan_out[6])  early -0.3 (scan_out[6])  PASS
    narrow  SS  2257  setup +0.5 (rp_addr[2])  hold +0.2 (scan_in[4])  late +0.8 (scan_out[1])  early -0.5 (uop_data[108])  PASS
    narrow  FF  2257  setup +0.2 (rp_addr[2])  hold -0.1 (scan_in[4])  late +0.7 (scan_out[3])  early -0.4 (uop_data[108])  PASS
    shift   SS  2268  setup -0.9 (win_bytes[364])  hold +0.2 (scan_iso)  late +0.6 (uop_data[211])  early -0.5 (scan_out[5])  PASS
    shift   FF  2268  setup -1.0 (win_bytes[364])  hold +0.0 (scan_iso)  late +0.5 (scan_out[6])  early -0.2 (scan_out[5])  PASS
    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread
    manifest: 42 files at commit 910ca800a534

Before the check, the anchor step raised the setup of ``win_bytes[414]``
by 1.3 ps and of ``win_end[27]`` by 1.1 ps at SS and FF in func and shift
mode, and that of ``scan_iso`` at FF in shift mode by 6.0 ps. The TT
models are not checked.

2 Release runs
==============

``signoff run --release`` then ran on each configuration in turn. Each
passed, with every fault planted and caught::

    SIGNOFF PASS dec_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS dec_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS dec_lane_1ghz: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS dec_top_1ghz: 32 passed; not applicable: frozen, antenna

=================  =========  ======  =================================
Configuration      Time       Faults  Mutants (all, control)
=================  =========  ======  =================================
``dec_lane``       6 min 3 s  5 of 5  29 of 30, 19 of 20
``dec_top``        17 min     12 of   30 of 30, 19 of 20
                              12
``dec_lane_1ghz``  4 min      2 of 2  29 of 30, 19 of 20
``dec_top_1ghz``   14 min     4 of 4  30 of 30, 19 of 20
=================  =========  ======  =================================

The release draws the tile's mutants without its extra bench, and tile
mutants 9 (the output buffer's clock gate input inverted) and 108 (the
output buffer's ``hold`` stuck at 1 in ``hold && take``) survive there, as
in earlier releases; both are within the bars. The top's mutant 102, the
stack engine's S0 clock gate enable stuck at 1, survives in the control
draw, as 101 did before. The 1.0 GHz configurations plant the faults of the
own checks that depend on the grade (flat timing, IR drop, clock arrival
and the tile's view), on the 1.0 GHz run's kept outputs; the netlist,
spare, clamp, model and wrong-rule faults stand in the 900 MHz
configurations.

3 CI
====

``.ci/run`` in a fresh clone of commit 1cb0739, with an empty home folder,
passed 6 of 6 steps in 7 min 34 s, while the hand-off ran on the same
machine. Its early checks ran at both grades on the tile's placed DEF and on
the top's synthesized netlist.
