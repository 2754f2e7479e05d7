=====================================================
Top: first placement of the RTL at 1111 ps
=====================================================

1 Run
=====

The top's RTL (17,263 cells, 4,952 registers at the time) was placed with the
tile's placed views, through the same stages as the tile.

2 Before
========

Timing repair stopped at the first steps, since it took the target to be out
of reach::

    [INFO RSZ-9960] The target was taken to be out of reach: at the pace of
    the first steps over 10 % of the period would stay missed.
    final | ... | -363.133 | -17707.9 | 332 | u_stack_engine.s0_span[231]/D

The worst ends were these:

* ``u_lane1/out_valid`` to ``u_stack_engine.s0_span[230]``, -328.7 ps:
  logic 288.1 ps, 21 buffers with 859.1 ps, over 433.6 um of wire for
  174.9 um between the ends. Each lane's valid and delta fan out to every
  segment sum that holds the lane.
* ``scan_en`` to the SE pins of ``u_uop_delay``, -115.9 ps: 500 ps of port
  budget and a tree of 12 buffers over 206 um.
* ``u_flow_ctrl.win_ready[7]`` in the north strip to ``scan_out[3]`` on the
  west edge, -72.7 ps over 268 um.

3 Fix
=====

The functional modes hold ``scan_en`` at 0 by case analysis, as the plan's
static test inputs allow; the enable's tree is timed in shift, at 10 ns.
The chains now end at their flip-flop nearest the scan output, and start at
the far end, where only the clock bounds the path. Repair goes on past the
worst end and closes those within reach, at a price of 10 % area per 1 % of
period (the placer's repair options, in the layout tool's stage hook).

The following table gives the figures before and after.

=========  ===========  ==========  ===========  ==========
Run        WNS (ps)     TNS (ps)    hold (ps)    cells
=========  ===========  ==========  ===========  ==========
before     -328.7       -8,086.6    7.4          26,567
after      85.3         0           20.9         27,623
=========  ===========  ==========  ===========  ==========

The latest run, on the RTL of 17,952 cells, ended at 86.9 ps with no
negative slack, a hold slack of 20.0 ps under ideal clocks and 2,120 SLVT
cells of 27,711 (7.7 %).

4 Not checked
=============

Clock tree, hold at FF, extracted parasitics, flat timing through the tiles
and routing are not in this run.
