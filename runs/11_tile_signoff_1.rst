=====================================================
Lane tile: first whole sign-off run
=====================================================

1 Run
=====

The routed tile of run 07 went through a whole sign-off run in all three
modes, with 6 cores, in about 10 minutes.

2 Result
========

Twenty-four checks passed, among them slack, clocks, electrical, routing,
drc, lvs, equivalence with the synthesized netlist and with the RTL, bench,
coverage and mutants. Three failed::

    FAIL  structure    fail constant_output: 1 constant outputs not listed
                       under [[allow]] what = "constant_output": out_side[14]
    FAIL  gatesim      fail synth/test=workload: fails from seed1, ones:
                       %Error: dec_uop_queue.sv:181: Assertion failed
    ERROR record       runs/signoff.csv has no row for dec_lane

The figures were setup_slack_ns=0.14604, hold_slack_ns=0.013146,
cell_area_um2=731.87, power_mw=2.0346 and 4,201 cells of the 40,000 planned.

3 Diagnosis and fix
===================

The spare bit of the side band is constant by the specification, so it is now
listed under [[allow]] with that reason.

Gate simulation runs the tile's netlist inside the rest of the RTL from random
starts. The queue's credit assertion fired at the first clock edge, where the
credit counter still held its random start and the core reset had not yet
reached it. The queue's assertions now start once the core reset has acted,
under a simulation-only guard, which adds no logic to the netlist.

The record check needs a run with ``--record``, which is made once the whole
runs pass.

4 Not checked
=============

The tile's power figure comes from the top's workload run through the level
above. Flat timing with the top is the project's own check.
