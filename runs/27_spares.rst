=====================================================
Run 27: release 2.0's sources and spare cells, build
=====================================================

1 Run
=====

Release 2.0 is implemented again from its sources. ECO 1's three patches
were folded into ``rtl``, ``model`` and ``tb`` (commit 5ca7704), which is
the only RTL change: the amended rule of the specification's section 5. The
bench now equals the specification's locked bench, and ``signoff lock``
passes. Spare cell groups were then added to both floorplans (specification,
section 17), and the plan was reviewed before the layout (design review,
section 5). This run is the working build of commits 997ff3d to 87fa3fb in
the project's own ``build``: ``make final`` with THREADS=8, then a whole
sign-off of each level without ``--record``, ``make netlist-checks``,
``make check-spares``, ``make utilization``, ``make hold-classes`` and
``make spare-leakage``. ``make final`` took 2 min 45 s for the top once the
tile was built (the tile takes about 30 s). Run 28 is the ``make signoff``
of the same commits from a clean checkout, which also runs the layout
checks.

The tile's synthesis gave 4,144 cells and 632.8 um2 with scan flip-flops,
against release 1.2's 4,204 and 638.6 um2: the folded RTL synthesizes anew,
where ECO 1 had patched release 1.1's netlist. The band's netlist is
unchanged (18,497 cells).

2 Spare placement
=================

The floorplans place the groups after the taps, the clamps and the band's
regions, and print the utilization with them::

    outline: die 27.918 x 40.770 um, core 26.838 x 39.690 um, cells 632.8 um2 with scan, utilization 59.4 %
    spares: 114 cells, 10.93 um2
    utilization with spares: 10.7 um2 of spares, 60.4 %

    utilization: band 94 rows, 3266.3 um2, 52.4 %; strip 4 rows, 94.9 um2, 35.7 %
    spares: spare_c40 under u_lane4/out_side[14], 1.84 um from the pin
    spares: 457 cells, 43.49 um2
    utilization with spares: band 31.6 um2 of spares, 52.9 %; strip 10.7 um2, 39.8 %

Utilization leaves tie cells out, as it always has, so the spares count
10.7 um2 in the tile and 31.6 um2 in the band. The first build had no lone
clamps; the review's finding SC-3 added one under ``out_side[14]`` of each
switched tile, its only unloaded output. The spare check on the routed
layouts::

    dec_lane: 114 spare cells in 6 groups, 10.93 um2
    dec_lane: largest distance 14.18 um (bound 15), at input_window[72]$_DFF_P_, served by spare_w2
    PASS dec_lane: 114 spares in 6 whole groups, tied, open, fixed and on VDD, every logic cell within 15 um of a group
    dec_top: 457 spare cells in 27 groups, 43.49 um2
    dec_top: largest distance 22.95 um (bound 25), at _19427_, served by spare_s4
    dec_top: u_stack_engine      628             21                21.14
    dec_top: u_idiom_unit         24             13                18.49
    dec_top: u_compact_xbar      901             15                19.28
    dec_top: u_uop_queue        1774              7                22.25
    dec_top: u_reg_port          178              9                20.63
    PASS dec_top: 457 spares in 23 whole groups, tied, open, fixed and on VDD, every logic cell within 25 um of a group

The unit lines give each band unit's placed cells (its registers and clock
gates, by instance name), the whole groups inside the box of those cells,
and the largest distance from one of them to a whole group. The top's 27
groups are its 23 whole groups and the four lone clamps.

3 Review and check faults
=========================

The reviewer ran the placement procedure on both outlines and reported
SC-1 to SC-8 (design review, section 5). Each was fixed or answered before
this build's layout. For SC-5, the check's list of spares in use was tried
on a copy of the top's DEF with the fault ``spare_output`` planted (the
output of ``spare_s3_nand2`` joined to a logic net). Without the list the
check fails, and with ``spare_s3_nand2`` listed it passes and no longer
holds the distance::

    FAIL dec_top: spare output spare_s3_nand2 Y is connected (net _00001_ with u_flow_ctrl.win_ready[0]$_SDFF_PP0_ QN, _18982_ A, u_reg_port.elim_count[30]$_SDFF_PP0_ SI)
    dec_top: largest distance 37.93 um (bound 25), at rebuffer16504, served by spare_s2
    PASS dec_top: 457 spares in 22 whole groups, tied, open, fixed and on VDD, the spares of .../used.txt in use, so the distance is not held to 25 um

The check was also seen to fail on copies with a moved spare, an input
taken off its tie net, a spare flip-flop's SI on a scan net, its CLK on a
clock net, a spare on VDD_SW, a spare left PLACED, a group missing a cell,
a foreign pin on a tie net, a DEF without spares and a cut-short DEF.

4 Sign-off
==========

Both levels were signed off once each on this build, without ``--record``::

    SIGNOFF PASS dec_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF FAIL dec_top (not signed off): 31 passed; failed: record; not applicable: frozen, antenna
    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 3.6891e+05, recorded as 3.6064e+05 (within 7.21e+03)

The top's only miss is the record of release 1.2's figures, which the new
layout's wire length left by 2.3 %. ``make signoff`` records each level's
figures anew (run 28). Sign-off needed no entry for the spares: its
structure, equiv, rtl, gatesim and power checks passed with them, and
its equiv check proved the final netlists with the spares equal to the
synthesized ones. The placed tile's netlist, with its spares, is proved
equal to the RTL by ``make equivalence`` (EQUIVALENT).

5 Own checks
============

``make netlist-checks`` passed on the final netlists with the spares (scan
shift through the nine chains and the tile's, reset in both orders,
power-down, capture), each in the same figures as run 25. The spare
flip-flops stand on no chain, and the chain checks count the chains without
them. A spare flip-flop holds an unknown value for ever, since it is never
clocked, but its output is open and the power-down and capture checks
watch no such flop change.

The spares' leakage at TT, from ``make spare-leakage`` with no activity::

    dec_lane: 114 spares leak 11.52 nW at TT, 1.41 % of the level's 818.5 nW
    dec_top: 457 spares leak 46.16 nW at TT, 0.11 % of the level's 40913.2 nW

The top's figure holds the eight tiles' leakage through their TT view.
Against sign-off's power at the bench's workload (1.89 mW and 27.67 mW at
TT), the spares add 0.0006 % in the tile and 0.0005 % in the top, whose
138 nW count its own spares and the eight tiles'.

6 Not checked here
==================

``make layout-checks`` (flat timing, arrival, views, combined IR drop and
the Vt share) was not run on this build. Run 28 runs every check from a
clean checkout.
