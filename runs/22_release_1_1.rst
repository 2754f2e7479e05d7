===================
Run 22: release 1.1
===================

1 Run
=====

Release 1.1 was made in the clean checkout of run 21 (commit 60ca1c2), after
its ``make signoff``. The checkout was then moved to the later commits, which
change no design, constraint, flow or check file that ``make signoff`` runs:
they add records, documents and the tools README, and one release fault's
build script. ``make handoff`` built the views from the signed-off databases
in 7 min 20 s on commit a638810, with the model and clamp checks passing.
``signoff run signoff/dec_lane.toml --release`` and then the same for
``dec_top`` ran the release bars with every fault planted, first on commit
a638810 and again on commit 0898545.

2 First release run: the arrival fault did not break
====================================================

On commit a638810 the tile passed (28 checks, 250 s), and the top failed
its faults check on one fault::

    FAIL  faults       9 of 10 items passed, 75 s
            fail arrival_tile_clock: the command exited with 0 and did not print 'ARRIVAL FAIL'
    SIGNOFF FAIL dec_top (not signed off): 30 passed; failed: faults; not applicable: lock, frozen, antenna

The fault multiplied the capacitance of the net into lane 5's clock pin by
ten. In run 21's layout a balance buffer drives that pin on a short net, and
ten times its capacitance moved the tile too little to exceed 30 ps. It now
multiplies by a hundred, and scales only the net whose connections hold the
pin: 29 capacitances, and tile 5 at 93.9 ps on run 21's kept outputs
(ARRIVAL FAIL). Every other fault broke its check. The two new ones gave::

    arrival_tile_clock    (not caught)
    view_early_arcs       'VIEWS FAIL'

3 Second release run
====================

On commit 0898545 both levels passed the release bars, every fault
planted::

    PASS  faults       2 of 2 items passed, 8 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dec_lane: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    PASS  faults       10 of 10 items passed, 77 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dec_top: 31 passed; not applicable: lock, frozen, antenna

The tile's run took 5 min 50 s and the top's 14 min 15 s. The planted
faults and what their checks printed::

    scan_chain_link       'SCAN FAIL'
    reset_control_flop    'RESET FAIL'
    power_down_clamp      'POWER-DOWN FAIL'
    capture_scan_iso      'CAPTURE FAIL'
    clamp_second_load     'FAIL clamps: u_lane4/out_valid reaches 2 cells'
    flat_tile_parasitics  'negative slack'
    ir_top_drop           'FAIL ir: above 3 % on VDD'
    arrival_tile_clock    'ARRIVAL FAIL'
    view_early_arcs       'VIEWS FAIL'
    handoff_model_arc     'FAIL func SS: setup of win_valid[0]'
    slvt_share            'FAIL dec_lane: SLVT is'
    floorplan_outline     'FAIL utilization'

At a release sign-off draws the mutants without the tile's extra bench, so
tile mutants 9 and 108 survive there, as in run 17, and top mutant 101 as
in every run; all within the bars.

4 Hand-off
==========

The model check (after the anchors) and the clamp check gave::

    func    SS       2262  setup -0.5 (scan_in[7])  hold +0.0 (win_bytes[13])  late +0.6 (uop_data[193])  early -0.6 (scan_out[3])  PASS
    func    FF       2262  setup -0.5 (scan_in[7])  hold +0.0 (win_bytes[249])  late +0.6 (scan_out[6])  early -0.5 (scan_out[6])  PASS
    narrow  SS       2257  setup +0.2 (crd_return[0])  hold -0.2 (scan_in[5])  late +0.7 (scan_out[1])  early -0.6 (uop_data[674])  PASS
    narrow  FF       2257  setup +0.1 (scan_in[6])  hold -0.2 (scan_in[5])  late +0.6 (scan_out[3])  early -0.4 (uop_data[692])  PASS
    shift   SS       2268  setup -0.5 (scan_in[7])  hold +0.3 (scan_iso)  late +0.7 (scan_out[6])  early -0.6 (scan_out[3])  PASS
    shift   FF       2268  setup -0.5 (scan_in[7])  hold +0.0 (win_bytes[249])  late +0.5 (scan_out[4])  early -0.2 (scan_out[3])  PASS
    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread
    manifest: 35 files at commit a63881013435

The anchors raised ``win_flush_offset[1]`` and ``[5]``'s setup by 1.2 and
1.5 ps in func and shift at SS and FF, and ``scan_iso``'s setup at FF in
shift mode by 6.1 ps; narrow mode needed none. The hand-off holds the same
35 files as release 1.0's.
