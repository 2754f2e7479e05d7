====================================================
Run 31: release 2.1's hand-off, release runs and CI
====================================================

1 Run
=====

This run follows run 30 in the same clean clone and ``build``: ``make
ECO=eco2 eco-handoff``, then ``signoff run --release`` on
``signoff/dec_lane_eco2.toml`` and then on ``signoff/dec_top_eco2.toml``.
The first hand-off, at run 30's commit 931d82f, wrote 37 files and passed
its checks, but left out the two lists of used spares: ``tools/handoff.mk``
builds its file list where it is included, ahead of ``eco/eco.mk``, which
named the ECO's gate list, so the list was still empty there. Commit
5149fb1 names the gate list in the Makefile ahead of the includes, and the
second hand-off at 5149fb1 wrote all 39 files. The commits between run 30's
and 5149fb1 add the spare picture, the changed-slack report, records and
documents, and change no source, constraint, flow script, tool file or
sign-off configuration, so run 30's layouts and verdicts stand for 5149fb1,
which is release 2.1.

2 Hand-off
==========

The hand-off of release 2.1 stands in ``build/eco2/handoff``, with release
2.0's 37 files from the ECO's layouts and sign-off outputs, and the lists
of used spares ``dec_lane_spares_used.txt`` and ``dec_top_spares_used.txt``.
The model check passed in every mode at SS and FF, with every arc within
1.0 ps of flat timing::

    func    SS       2262  setup -1.0 (win_bytes[489])  hold -0.0 (win_bytes[746])  late +0.7 (scan_out[6])  early -0.5 (scan_out[3])  PASS
    func    FF       2262  setup -1.0 (win_bytes[489])  hold +0.0 (win_bytes[61])  late +0.6 (scan_out[6])  early -0.2 (win_ready[4])  PASS
    narrow  SS       2257  setup +0.1 (scan_in[4])  hold -0.2 (crd_return[0])  late +0.6 (uop_data[246])  early -0.5 (uop_data[17])  PASS
    narrow  FF       2257  setup +0.2 (scan_in[6])  hold -0.2 (scan_in[5])  late +0.3 (uop_valid[2])  early -0.5 (uop_data[738])  PASS
    shift   SS       2268  setup -1.0 (win_bytes[489])  hold +0.3 (scan_iso)  late +0.7 (scan_out[7])  early -0.7 (scan_out[6])  PASS
    shift   FF       2268  setup -1.0 (win_bytes[489])  hold +0.1 (scan_iso)  late +0.5 (scan_out[7])  early -0.2 (win_ready[4])  PASS
    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread
    manifest: 39 files at commit 5149fb159f56

The anchor step raised the setup of ``scan_in[4]`` by 1.9 ps (func and
shift, SS and FF) and that of ``scan_iso`` at FF in shift mode by 13.8 ps
(14.4 ps in release 2.0), as in release 2.0. ECO 2 moves no port's
timing: its registers stand inside each level.

3 Release runs
==============

The release runs read the hand-off and the kept sign-off outputs of the
ECO's build, each with an ``--out`` of its own so that the folders that the
top reads stay as run 30 left them. Both passed at 5149fb1 (the tile's in
5 min 15 s, the top's in 13 min 58 s)::

    SIGNOFF PASS dec_lane_eco2: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS dec_top_eco2: 33 passed; not applicable: antenna
    PASS  faults       6 of 6 items passed, 137 s

The tile planted its three wrong rules and the top its six faults: kind 6
lost in lane 5, a used spare's input left on its tie net, and the four of
a release on the ECO's kept outputs (the tile's parasitics, the top's IR
drop, the clock into lane 5's tile and the tile's SS view). Each was caught.
The lock check passed in both. The survivors are release 2.0's: top mutant
101, and tile mutants 9 and 108, which a release run draws without the
tile's own bench (within the bars)::

    note: survivor 101 (control): .../eco2/src/rtl/dec_stack_engine.sv:178: '|lane_valid' stuck at 1, in the logic of u_stack_engine.u_s0_gate.enable
    note: survivor 9 (all): .../eco2/src/rtl/dec_clock_gate.sv:13: u_outbuf.u_head_gate.clk inverted at pin CLK of u_outbuf.u_second_gate.u_icg
    note: survivor 108 (control): .../eco2/src/rtl/dec_lane_outbuf.sv:54: u_outbuf.hold stuck at 1 in 'hold && take', in the logic of u_outbuf.second_valid_next

4 CI
====

CI from a clean clone at 95f0bff, whose CI files are 5149fb1's, with an
empty home folder, passed 6 of 6 steps in 7 min 0 s, while the first
hand-off ran beside it on the same machine. Its function step ran ECO 2's
patched bench on the patched RTL::

    SIGNOFF PARTIAL dec_top_eco2 (not signed off): 2 passed; not run: lock, coverage, mutants, ...
    PASS  bench        16 of 16 items passed, 59 s
    ci: 6 passed, 0 failed

CI at 026d1a9, which adds the difference target and the records, passed 6
of 6 steps in 7 min 38 s, with the machine to itself but for a few short
scratch runs.

A first CI attempt with every variable of the environment cleared, the
platform's folder among them, failed at synthesis. That was the way it was
started, not the project, and it was run again with only the home folder
emptied, as before.

5 Lock
======

``signoff lock`` passes on 5149fb1 in the project folder: ``tb`` equals the
locked bench, and ECO 2's bench stands in the patched copy alone.

6 New checks seen to fail
=========================

Each check that ECO 2 added was run once on a bad input, in a scratch
folder, after this run. The spare check's hold on the list of used spares
fails its planted fault in every sign-off run (``eco2_spare_pin``). The
others::

    def_diff.py, the ECO's top DEF with spare_s5_nand3 moved by one site:
    cells added 0, removed 0, resized 0, moved 1
    FAIL: cells changed                                  (exit 1)

    changed_slack.py, the ECO's func SS endpoints with b_side[11] at -3.0 ps:
    changed slack: FAIL, a negative slack                (exit 1)

    the spare stage on the top with the gate list before the BUFx4 stage:
    Error: map.tcl, 529 eco: the change leaves setup 71.4, hold 10.3 and 7 slew or load misses (exit 1)
