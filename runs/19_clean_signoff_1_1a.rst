=======================================================
Run 19: make signoff on run 18's fixes, hand-off failed
=======================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_CORES=10`` ran once on commit 23db321, in a
fresh clone with an empty ``build``, and took 24 min 33 s. Its layout equals
run 18e's, file for file (the DEFs and the tile's views have the same
checksums). Both levels passed, and every own check passed::

    SIGNOFF PASS dec_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS dec_top: 30 passed; not applicable: lock, frozen, antenna, record
    ARRIVAL PASS: every tile and its band registers within 30 ps
    VIEWS PASS: no view optimistic on tile-to-band or port-to-tile hold
    signoff: 4 passed, 0 failed

Sign-off's figures: top setup +92.0 ps at SS, hold +9.5 ps at FF, cell area
3,822.7 um2, 27.60 mW at TT; the tile's equal run 16's. Flat timing: setup
+71.9 ps, hold +9.7 ps. Arrival within 23.4 ps at SS and 22.6 ps at FF.
``runs/signoff.csv`` was recorded from this run.

2 Hand-off
==========

``make handoff`` then failed its model check in one mode and corner::

    FAIL shift FF: setup of scan_iso on clk differs by -10.3 ps
    shift   FF       2268  setup -10.3 (scan_iso)  hold +0.0 (win_bytes[338])  late +0.6 (scan_out[6])  early -0.2 (uop_data[306])  FAIL

Every other mode and corner passed (worst 3.0 ps). Release 1.1 was not
made on this run.

3 What it decided
=================

* The top's hold cells (1,395) were counted by class on this layout:
  56 on scan links, 849 tile to band, 137 port to tile, 27 port to band and
  303 within the band, against 56, 958, 0, 16 and 1,450 in run 16. Lane 3's
  ``out_uop[32]`` to ``u_uop_delay.g_lane[3].s0_uop[32]`` carried two delay
  cells and still routed with 47.6 ps of hold at FF (22.9 ps without them):
  the cells came from hold repair on the global route, whose parasitics put
  the band registers' clock about 20 ps later against the tiles than
  extraction does. Run 20 moves the top's hold repair to its ECO stage.
* The model check's failure is the model writer's: the model session's own
  timing read ``scan_iso``'s setup at 318 ps as flat timing did, and the
  written table gave 311.9 ps at the check's 20 ps edges (run 20).
