========================================================
Run 25: make signoff for release 1.2, from a clean clone
========================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_CORES=10`` ran once on commit 9fb80d8, in a
fresh clone with an empty ``build``, and took 42 min 9 s on a machine with
15 cores and 47 GB (22:20:35 to 23:02:44). The commit starts the ECO top's
frozen check from release 1.1's DEF, which run 24 missed. Every layout
equals run 24's, and so run 21's for release 1.1 and run 23's for the ECO
(the DEF checksums), and ``runs/signoff.csv`` came out unchanged. The time
is that of one run on one machine, and varies between machines of the same
size. Sign-off's lock check reads as not applicable in a clone outside the
project folder; ``signoff lock`` in the project passes.

2 Verdicts
==========

All four configurations were signed off one at a time, and every own check
passed on both releases' layouts::

    SIGNOFF PASS dec_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS dec_top: 30 passed; not applicable: lock, frozen, antenna, record
    SIGNOFF PASS dec_lane_eco1: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dec_top_eco1 (not signed off): 29 passed; open: frozen, goals; not applicable: lock, antenna, record
    signoff: 9 passed, 0 failed

The ECO's top is open on the rows of ``signoff/pending``, now for the reason
that they give::

    OPEN  frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself [open: tool: ...]
    OPEN  goals        3 of 8 items passed

The goals left open are the five on the frozen check's figures. The three
others (bench throughput wide and narrow, and die area) passed. The check
that stands in passed, and its fault was caught::

    FROZEN PASS dec_top: DEF and netlist equal release 1.1's (DEF sha256 766487c8bffbc0746d0dd724e6aac82d7ac926498a5c1419f07b25dbb4e35bf3)
    PASS  faults       1 of 1 items passed, 3 s

The tile's [frozen] figures, the netlist difference, the own checks' figures
and the before-and-after table equal run 24's (its sections 2 to 4): 4 cells
added, none removed, resized or moved, 10 nets routed again; flat timing
+71.9 ps setup and +9.0 ps hold; arrival 23.0 ps at SS and 22.0 ps at FF;
combined IR 1.850 %, 1.792 % and 1.647 %; SLVT 0.7 % and 12.8 %.

3 Not checked
=============

Sign-off's frozen check and the goals on its figures at the ECO's top, for
the reason in ``signoff/pending``.
