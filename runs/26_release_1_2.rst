====================================================
Run 26: release 1.2, the ECO's hand-off and releases
====================================================

1 Run
=====

On run 25's build, in its clone at commit 891ed48 (whose design,
constraint, flow and check files equal 9fb80d8's), ``make eco1-handoff
THREADS=8`` ran and then ``signoff run signoff/dec_lane_eco1.toml -j 10
--release`` and ``signoff run signoff/dec_top_eco1.toml -j 10 --release``,
from 23:19 to 23:45. CI ran before them in a fresh clone of 9fb80d8 with an
empty home folder: ``ci: 6 passed, 0 failed`` in 9 min 22 s.

2 Hand-off
==========

``make eco1-handoff`` took 7 min 27 s and wrote the 35 files of release
1.1's hand-off into ``build/eco1/handoff``, with the manifest naming the
ECO's layouts and sign-off runs. The top's LEF and its netlists with and
without supply pins equal release 1.1's file for file. The tile's GDS,
netlists and models, and the top's GDS and models, differ. The model and
clamp checks passed::

    mode    corner  ports  largest difference of each arc in ps, model less flat, and its port
    func    SS       2262  setup -0.5 (scan_in[7])  hold +0.0 (win_end[110])  late +0.6 (uop_data[193])  early -0.6 (scan_out[3])  PASS
    func    FF       2262  setup -0.5 (scan_in[7])  hold -0.0 (win_bytes[708])  late +0.6 (scan_out[6])  early -0.5 (scan_out[6])  PASS
    narrow  SS       2257  setup +0.2 (crd_return[0])  hold -0.2 (scan_in[5])  late +0.7 (scan_out[1])  early -0.6 (uop_data[674])  PASS
    narrow  FF       2257  setup +0.1 (scan_in[6])  hold -0.2 (scan_in[5])  late +0.6 (scan_out[3])  early -0.4 (uop_data[692])  PASS
    shift   SS       2268  setup -0.5 (scan_in[7])  hold +0.3 (scan_iso)  late +0.7 (scan_out[6])  early -0.6 (scan_out[3])  PASS
    shift   FF       2268  setup -0.5 (scan_in[7])  hold -0.0 (win_bytes[708])  late +0.5 (scan_out[4])  early -0.2 (scan_out[3])  PASS
    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread
    manifest: 35 files at commit 891ed4886287

3 Release runs
==============

The tile passed its release bars, and the top failed only on the items that
``signoff/pending`` holds open, which a release run does not admit::

    SIGNOFF PASS dec_lane_eco1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dec_top_eco1 (not signed off): 30 passed; failed: frozen, goals; not applicable: lock, antenna

The top's frozen check stopped with "frozen.start is the final layout
itself", and the goals on its five figures went unmeasured, as in run 25.
Its five faults were each caught (``PASS faults 5 of 5``): flat timing,
IR, arrival and views on the ECO's kept sign-off outputs, and the moved cell
under ``make eco1-check-frozen-top``. Its record check passed against
``runs/signoff.csv`` (19 figures).

At a release, sign-off draws the tile's mutants without its extra bench, so
tile mutants 9 and 108 survive again, as in release 1.1 (run 22), within the
bars. Top mutant 101 survives as before.

4 Not checked
=============

The ECO's top is not signed off by the release bars: sign-off's frozen check
can't judge a level that the ECO leaves equal to its start (README, section
5). Release 1.2 goes out with that item open and ``make
eco1-check-frozen-top`` in its place.
