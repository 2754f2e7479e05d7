=====================================================
Top: band laid out by lane
=====================================================

1 Run
=====

The band's cells were given regions found from the netlist's data flow: the
registers that two stages behind tile k's outputs reach, the registers that
drive slot k's pins with the two rows behind them, and the running offset
behind ``win_flush_offset``. The first runs used a stand-in top of the
interface's ports (15,262 cells, 5,419 registers) with the tiles' placed
views, the last the top's RTL (17,952 cells, 5,099 registers).

2 Attempts
==========

Regions under each tile over the band's full height, holding the lane's
registers, left the placer no room for the rest::

    [ERROR GPL-0301] Utilization 575.661 % exceeds 100% in region top-level.

Regions sized by each lane's share of all band cells, logic included, placed
globally, but repair's buffers join no group and the open band between the
regions was too small for them::

    [ERROR DPL-0036] Detailed placement failed, 1277 sites short

3 Fix
=====

Each lane has two regions of registers alone, filled to 70 %: one along the
band's north side for S0 and S1, one along its south side for S2, the queue
rows and the head row. The crossbar's logic and the shared control run in
the open middle of the band, and the running offset has a region 3 um wide at
the middle. New cells that repair puts inside a region join its group before
each legalization.

The following table gives the stages of the top's RTL with these regions.

=============  ========  ========  =========  ======  =====
Stage          WNS (ps)  TNS (ps)  hold (ps)  cells   SLVT
=============  ========  ========  =========  ======  =====
global         -9.9      -12       -6.5       25,925  1,534
resized        -126.1    -246      8.0        28,400  3,790
detailed       -147.0    -433      8.3        28,400  3,790
repaired       86.9      0         20.0       27,711  2,120
=============  ========  ========  =========  ======  =====

On an earlier state of the RTL (18,669 cells) the worst paths before repair
ran from the isolation bit through the clamps to a switched lane's scan
output on the west edge, and from the tiles' outputs into the segment sums of
S0, across the band's width. Repair closed both::

    u_reg_port.ctrl_iso -> clamps -> scan_out[7]          slack -466.4 ps
    buffers 657.9 ps, wire 224.6 ps, detour 5.7
    u_lane3/out_* -> ... -> u_stack_engine.s0_span[86]/D  slack -300.7 ps
    logic 241.8 ps, buffers 584.0 ps, wire 392.8 ps, detour 2.9

On the latest RTL the worst end before repair is the crossbar's slot 7::

    u_uop_delay.g_lane[4].s1_uop_q[48] -> u_compact_xbar.g_slot[7].data_q[63]
    slack -147.0 ps, logic 523.3 ps, buffers 393.0 ps, wire 194.8 ps

The band holds 61.7 % of its rows after repair, against the 52 % that sized
it, and 64 % that the floorplan check allows.

4 Not checked
=============

Legalization moved some cells by up to 48.2 um. Routing congestion of the
band and the M7 drops over its columns have not been judged.
