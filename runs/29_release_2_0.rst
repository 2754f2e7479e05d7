=========================================================
Run 29: release 2.0's hand-off, release runs and CI
=========================================================

1 Run
=====

This run follows run 28 in the same clean clone and ``build``: ``make
handoff``, then ``signoff run signoff/dec_lane.toml --release`` and the same
for ``dec_top``. The first hand-off failed, and the fixes took the clone to
commit 5ebb7fc, whose layout, constraint and sign-off files are run 28's
(87fa3fb). The later commits change the flow's constraint check in CI, the
hand-off's model scripts and make rules, and its manifest, so run 28's
layouts and verdicts stand for 5ebb7fc, which is release 2.0.

2 Hand-off
==========

The first ``make handoff`` failed its model check in narrow mode: every
``win_valid`` port read its setup 8.0 ps and its hold 20.4 ps above flat
timing at SS (10.3 ps of hold at FF), against the specification's 4 ps::

    narrow  SS       2257  setup +8.0 (win_valid[2])  hold +20.4 (win_valid[6])  late +0.6 (uop_data[246])  early -0.5 (uop_data[17])  FAIL
    narrow  FF       2257  setup +0.2 (scan_in[6])  hold +10.3 (win_valid[3])  late +0.3 (uop_valid[2])  early -0.5 (uop_data[738])  FAIL

Flat timing in narrow mode at SS puts the hold of ``win_valid[0]`` on the
tile's ``input_valid`` register, through two port buffers and three gates of
the tile (52.2 ps of hold at a zero input delay). The layout tool writes
the models, and its joint-input term, which flat timing and the other
timing runs turn off (tools README, section 4), was still on in the model
sessions. A narrow SS model written again with it off read every
``win_valid`` within 0.2 ps of flat timing. Release 1.1's models had passed
with the term on, since that tile's netlist gave it nothing to act on in
these paths. Commit 30cb199 writes every model with the term off.

A release run had been chained behind the first hand-off, and it started
when the hand-off failed. It was stopped within minutes, but it had already
emptied ``build/signoff/dec_lane``, which the hand-off copies from, so the
tile's whole sign-off was run once more before the second hand-off::

    SIGNOFF PASS dec_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

It read the same layout and gave the same figures, and its record check
passed against those that run 28 wrote. The second hand-off then stopped on
the manifest, which had no rule for the spare inventories (commit bc4e4f8
adds it). The third wrote all 37 files, and its model check passed, but its
anchor step had raised the func and shift models' ``win_valid`` tables by
the same 8.0 ps (setup) and 20.4 ps (hold) at SS, and 10.2 ps of hold at
FF. The flat side of the check for those modes runs in the layout tool,
which still had its joint-input term on, so the check held the models to
the term's figures rather than to flat timing. Commit 5ebb7fc turns the
term off there too. The fourth hand-off wrote all 37 files at 5ebb7fc, with
every check passing and no ``win_valid`` table raised::

    func    SS       2262  setup -1.0 (win_bytes[489])  hold -0.0 (win_bytes[484])  late +0.7 (scan_out[6])  early -0.5 (scan_out[3])  PASS
    func    FF       2262  setup -1.0 (win_bytes[489])  hold -0.0 (win_bytes[609])  late +0.6 (scan_out[6])  early -0.2 (win_ready[4])  PASS
    narrow  SS       2257  setup -0.1 (scan_in[7])  hold -0.2 (crd_return[0])  late +0.6 (uop_data[246])  early -0.5 (uop_data[17])  PASS
    narrow  FF       2257  setup +0.2 (scan_in[6])  hold -0.2 (scan_in[6])  late +0.3 (uop_valid[2])  early -0.5 (uop_data[738])  PASS
    shift   SS       2268  setup -1.0 (win_bytes[489])  hold +0.3 (scan_iso)  late +0.7 (scan_out[7])  early -0.7 (scan_out[6])  PASS
    shift   FF       2268  setup -1.0 (win_bytes[489])  hold +0.1 (scan_iso)  late +0.5 (scan_out[7])  early -0.2 (win_ready[4])  PASS
    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread
    manifest: 37 files at commit 5ebb7fc4ee82

The anchor step raised only the setup of ``scan_in[4]`` by 1.9 ps (func and
shift, SS and FF) and that of ``scan_iso`` at FF in shift mode by 14.4 ps
(6.1 ps in release 1.1). The worst model arc differs from flat timing by
1.0 ps. The hand-off holds release 1.2's 35 files and the two spare
inventories, ``dec_lane_spares.txt`` and ``dec_top_spares.txt``. Its figures
are given in the integration notes.

3 Release runs
==============

The release runs read the hand-off and the kept sign-off outputs. They
passed on the third hand-off (the tile's in 3 min 23 s, the top's in 13 min
17 s), and again on the fourth, at 5ebb7fc, which is the release (3 min
46 s and 15 min 47 s, beside a CI run)::

    SIGNOFF PASS dec_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS dec_top: 32 passed; not applicable: frozen, antenna
    PASS  faults       11 of 11 items passed, 138 s

The top planted its six faults and the five of a release, and each was
caught. The survivors are release 1.2's: top mutant 101, and tile mutants 9
and 108, which only the tile's own bench catches and which a release run
draws without it (within the bars)::

    note: survivor 101 (control): rtl/dec_stack_engine.sv:178: '|lane_valid' stuck at 1, in the logic of u_stack_engine.u_s0_gate.enable
    note: survivor 9 (all): rtl/dec_clock_gate.sv:13: u_outbuf.u_head_gate.clk inverted at pin CLK of u_outbuf.u_second_gate.u_icg
    note: survivor 108 (control): rtl/dec_lane_outbuf.sv:54: u_outbuf.hold stuck at 1 in 'hold && take', in the logic of u_outbuf.second_valid_next

4 CI
====

The first CI run from a clean clone, at a5b2b3c, failed one step of six:
the flow's own constraint check on the placed tile listed the six spare
flip-flops' clock pins as registers without a clock. The check now lets
spare flip-flops alone stand without a clock, and still fails when the
clock of a plain flip-flop is cut (tried by hand on the placed tile)::

    check: registers without a clock: {a_early_ucode$_DFF_P_/CLK} {Warning: There are 7 unclocked register/latch pins.}

CI from a clean clone at 30cb199, with an empty home folder, then passed 6
of 6 steps in 6 min 12 s, while the second hand-off ran beside it on the
same machine, and at b397b0b in 7 min 37 s, beside the last release run of
the top.

5 Lock of the earlier releases
==============================

``signoff lock`` was run on a checkout of each earlier release beside the
project folder. Each fails on the three bench files alone, since the lock
now holds release 1.2's bench::

    fail files: 3 of 5 locked files are missing or changed: tb/dec_lane_tb.sv, tb/dec_tb.sv, tb/dec_tb_pkg.sv
    pass pending: 0 pending rows are not on the locked list

Release 1.2's patched copy of the bench (its ``tb`` with ECO 1's bench
patch applied) equals the locked bench file for file.
