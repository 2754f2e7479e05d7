===========================
Run 17: release 1.0
===========================

1 Run
=====

Release 1.0 was made in the clean checkout of run 16, on commit 9ab4d3c,
after its ``make signoff``. ``make handoff`` built the views from the
signed-off databases in 4 min 19 s, and ``signoff run signoff/dec_lane.toml
--release`` and then the same for ``dec_top`` ran the release bars with
every fault planted. The repository is tagged ``v1.0`` at the commit that
holds this record, whose design, constraint and flow files equal those of
9ab4d3c. The later commits change only documents, records and the
manifest's label for the SDC files.

2 Verdicts
==========

Both levels passed the release bars::

    PASS  faults       2 of 2 items passed, 6 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dec_lane: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    PASS  faults       8 of 8 items passed, 63 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dec_top: 31 passed; not applicable: lock, frozen, antenna

The planted faults and what their checks printed are listed below::

    scan_chain_link       'SCAN FAIL'
    reset_control_flop    'RESET FAIL'
    power_down_clamp      'POWER-DOWN FAIL'
    capture_scan_iso      'CAPTURE FAIL'
    clamp_second_load     'FAIL clamps: u_lane4/out_valid reaches 2 cells'
    flat_tile_parasitics  'negative slack'
    ir_top_drop           'FAIL ir: above 3 % on VDD'
    handoff_model_arc     'FAIL func SS: setup of win_valid[0]'
    slvt_share            'FAIL dec_lane: SLVT is'
    floorplan_outline     'FAIL utilization'

A release counts the design's own bench alone, not the tile's extra bench, so
the tile's mutants stood at 29 of 30 and 19 of 20 (bars 85 % and 70 %), with
9 and 108 surviving as before that bench. The top's stood at 30 of 30 and 19
of 20, with 101 surviving.

3 Own checks
============

The project's own checks ran in run 16, within its ``make signoff``, on the
same layouts, and gave the following lines::

    SCAN PASS: tile chain of 719 flip-flops
    SCAN PASS: 9 chains in 2232 cycles
    RESET PASS: core_first, no control output unknown and every register at its reset value
    RESET PASS: port_first, no control output unknown and every register at its reset value
    POWER-DOWN PASS: no unknown reached an always-on flip-flop or output
    CAPTURE PASS: the always-on chains unload no unknown
    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each,
      holding 0 with iso_enable high, and 4 unread
    func    SS   setup 44.5   hold 26.6   PASS
    func    FF   setup 243.6  hold 10.2   PASS
    narrow  SS   setup 46.3   hold 26.6   PASS
    narrow  FF   setup 279.4  hold 10.2   PASS
    shift   SS   setup 57.7   hold 26.6   PASS
    shift   FF   setup 521.5  hold 10.2   PASS
    PASS ir: every rail within 3 %   (VDD 1.913, VDD_SW 1.793, VSS 1.653 % at 1.25 times)
    PASS dec_lane: SLVT is 0.7 % of 4827 cells, at most 25 %
    PASS dec_top: SLVT is 18.7 % of 26331 cells, at most 25 %

The flat timing lines are shortened here to the worst setup and hold slack
in ps. Each check's fault was planted by the release run (section 2).

4 Hand-off
==========

The model check and the clamp check of the hand-off gave the following
lines, with differences in ps, model less flat::

    mode    corner  ports  largest difference of each arc in ps, model less flat, and its port
    func    SS       2262  setup -0.1 (win_bytes[619])  hold -0.0 (win_bytes[666])  late +0.6 (scan_out[1])  early -0.4 (uop_valid[3])  PASS
    func    FF       2262  setup -0.1 (win_bytes[619])  hold -0.0 (win_bytes[544])  late +0.6 (scan_out[3])  early -0.2 (scan_out[1])  PASS
    narrow  SS       2257  setup -0.2 (crd_return[0])  hold +0.2 (win_flush_offset[6])  late +0.7 (uop_data[192])  early -0.4 (uop_data[71])  PASS
    narrow  FF       2257  setup +0.1 (scan_in[2])  hold -0.2 (crd_return[0])  late +0.4 (scan_out[3])  early -0.6 (uop_data[37])  PASS
    shift   SS       2268  setup +0.5 (scan_iso)  hold +0.2 (scan_iso)  late +0.6 (scan_out[1])  early -0.5 (scan_out[4])  PASS
    shift   FF       2268  setup +0.1 (scan_iso)  hold +0.1 (scan_iso)  late +0.6 (scan_out[3])  early -0.2 (scan_out[1])  PASS
    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread

The manifest named 35 files at commit 9ab4d3c, among them::

    file                    level     mode    corner  sha256            run
    dec_top.gds             dec_top   all     none    f0971c8606131800  layout build/dec_top/6_final.odb 24b1fdf06370
    dec_top.lef             dec_top   all     none    a820dc7e2a005c01  layout build/dec_top/6_final.odb 24b1fdf06370
    dec_top.v               dec_top   all     none    c92b617236203520  signoff build/signoff/dec_top PASS
    dec_top_func_ss.lib     dec_top   func    SS      a184bc3bf47c1afb  signoff build/signoff/dec_top PASS
    dec_top_narrow_ff.lib   dec_top   narrow  FF      dbca87720c124b4a  signoff build/signoff/dec_top PASS
    dec_top_shift_tt.lib    dec_top   shift   TT      257027ff595bad57  signoff build/signoff/dec_top PASS
    dec_top_ss.spef         dec_top   all     SS      e4f2ac4dd4d1c1ae  signoff build/signoff/dec_top PASS
    dec_lane.gds            dec_lane  all     none    e7becfecbeeb7f9e  layout build/dec_lane/6_final.odb c422fbfe68f3
    dec_lane_ss.lib         dec_lane  all     SS      70d8211e08802038  layout build/dec_lane/6_final.odb c422fbfe68f3
    dec_top_clamps.txt      dec_top   all     none    952c654e832338ff  signoff build/signoff/dec_top PASS
    dec_top.upf             dec_top   all     none    21cc390276ac165e  committed

That manifest listed the SDC files as committed, although they are written
out from the routed layout, and its run table predates runs 16 and 17. The
manifest script now names the layout as the SDC files' source. The
hand-off is built again from the same databases at the tagged commit, so
that it carries the run table with this record.

5 Hand-off at the tag
=====================

``make handoff`` ran again in the same checkout at commit 5667359, from the
same databases and the release run's outputs, in 5 min 36 s. The model and
clamp checks gave the same lines as in section 4, and the manifest named 35
files at that commit, each view with the digest of the first build. Only the
SPEF files' digests differ, by their date line, and the run table and the SDC
files' source::

    # toadfish-dec hand-off, commit 5667359d9412e5133781a3f6a1ce684dcd30b8a0
    sdc/dec_top_func.sdc    dec_top   func    SS      0bfa32adda954b94  layout build/dec_top/6_final.odb 24b1fdf06370
    runs.rst                both      all     none    96fd594be5da34c9  committed

6 Open
======

Tile and band registers on one path arrive within 37.2 ps at SS after
routing, against the specification's 30 ps. Sign-off's DRC of the top ran on
40 of its 200 windows. Top mutant 101 survives and tile mutants 9 and 108
survive without the tile's bench, as section 2 gives.
