========================================================
Run 16: make signoff from a clean checkout, SIGNOFF PASS
========================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_CORES=10`` ran once on commit 9ab4d3c, in a
fresh clone whose ``build`` was an empty folder, and took 19 min 3 s. It built
both levels from the RTL through the ECO stage to GDS, wrote the clamp list,
ran the whole sign-off of the tile and then of the top with ``--record``, and
then the project's own checks. Its ``runs/signoff.csv`` is the one committed.
Sign-off's lock check reads as not applicable in a clone outside the project
folder; ``signoff lock`` in the project gave LOCK PASS on the same limits.

2 Verdicts
==========

Both levels passed in func, narrow and shift::

    SIGNOFF PASS dec_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS dec_top: 30 passed; not applicable: lock, frozen, antenna, record
    signoff: 4 passed, 0 failed

The faults check planted two faults in the tile's configuration and five in
the top's, and each was caught. The flat-timing, combined-IR and model faults
are planted only at a release (run 17).

3 Own checks
============

The project's own checks gave the following lines::

    SCAN PASS: tile chain of 719 flip-flops
    SCAN PASS: 9 chains in 2232 cycles
    RESET PASS: core_first, no control output unknown and every register at its reset value
    RESET PASS: port_first, no control output unknown and every register at its reset value
    POWER-DOWN PASS: no unknown reached an always-on flip-flop or output
    CAPTURE PASS: the always-on chains unload no unknown
    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each,
      holding 0 with iso_enable high, and 4 unread

    mode    corner  setup WNS  setup TNS   hold WNS   hold TNS  tile setup   tile hold  (ps)
    func    SS           44.5        0.0       26.6        0.0       111.1        61.2  PASS
    func    FF          243.6        0.0       10.2        0.0       312.9        15.8  PASS
    narrow  SS           46.3        0.0       26.6        0.0       111.1        61.3  PASS
    narrow  FF          279.4        0.0       10.2        0.0       317.8        15.5  PASS
    shift   SS           57.7        0.0       26.6        0.0      6513.7        61.2  PASS
    shift   FF          521.5        0.0       10.2        0.0      6707.2        15.8  PASS

    rail      tile mV   top mV   sum mV  scaled mV  scaled %  limit %
    VDD          1.20     9.52    10.71      13.39     1.913     3.00
    VDD_SW       1.20     8.85    10.04      12.55     1.793     3.00
    VSS          1.48     7.77     9.26      11.57     1.653     3.00
    PASS ir: every rail within 3 %
    PASS dec_lane: SLVT is 0.7 % of 4827 cells, at most 25 %
    PASS dec_top: SLVT is 18.7 % of 26331 cells, at most 25 %

``make check-floorplan`` and ``make check-floorplan-top`` on the same build
passed 574 and 5,060 checks, at 59.9 % in the tile and 52.4 % in the band.

4 Worst paths
=============

Sign-off's worst setup path at SS and hold path at FF of each level and mode
are listed below, with slack in ns.

dec_lane::

    setup/func/SS      0.07193   input_window[9]$_DFF_P_/QN to a_pp[0]$_DFF_P_/D
    hold/func/FF       0.010216  u_outbuf.head_data[62]$_SDFF_PP0_/QN to a_valid$_SDFF_PP0_/SI
    setup/narrow/SS    0.07193   input_window[9]$_DFF_P_/QN to a_pp[0]$_DFF_P_/D
    hold/narrow/FF     0.010216  u_outbuf.head_data[62]$_SDFF_PP0_/QN to a_valid$_SDFF_PP0_/SI
    setup/shift/SS     6.5547    flush to u_outbuf.head_data[8]$_SDFF_PP0_/D
    hold/shift/FF      0.010216  u_outbuf.head_data[62]$_SDFF_PP0_/QN to a_valid$_SDFF_PP0_/SI

dec_top::

    setup/func/SS      0.046329  u_core_reset.stage2$_DFF_P_/QN to u_reg_port.sync_count[31]$_SDFF_PP0_/D
    hold/func/FF       0.010273  u_uop_delay.g_lane[4].s1_uop_q[33]$_DFF_P_/QN to u_uop_delay.g_lane[4].s1_uop_q[34]$_DFF_P_/SI
    setup/narrow/SS    0.046329  u_core_reset.stage2$_DFF_P_/QN to u_reg_port.sync_count[31]$_SDFF_PP0_/D
    hold/narrow/FF     0.010273  u_uop_delay.g_lane[4].s1_uop_q[33]$_DFF_P_/QN to u_uop_delay.g_lane[4].s1_uop_q[34]$_DFF_P_/SI
    setup/shift/SS     0.057663  u_reg_port.request_addr[1]$_DFF_P_/QN to u_reg_port.sync_count[31]$_SDFF_PP0_/D
    hold/shift/FF      0.010273  u_uop_delay.g_lane[4].s1_uop_q[33]$_DFF_P_/QN to u_uop_delay.g_lane[4].s1_uop_q[34]$_DFF_P_/SI

The top's worst setup path in func and narrow is the bound of one core
period on the core reset's release into the register port's counters, and in
shift the register port's request path under the same bound. Hold binds on
scan links between neighbouring S1 registers at FF.

5 Before and after
==================

The following table compares this run with run 14. Utilization is given at
the floorplan, after placement repair and after routing, as
``make utilization`` takes it (specification, section 13). The run-14 column
of utilization and clock arrival was measured on run 14's commit rebuilt at
the start of this work, which gave the same layout.

=========================================  =====================  =====================
Figure                                     Run 14                 Run 16
=========================================  =====================  =====================
tile setup at SS, hold at FF (ps)          +146.9, +8.9           +71.9, +10.2
top setup at SS, hold at FF (ps)           +72.0, +7.1            +46.3, +10.3
flat timing, worst setup, worst hold (ps)  +71.3, +5.7            +44.5, +10.2
tile cells synthesized, area routed (um2)  4,204, 730.4           4,204, 697.4
top cells synthesized, area routed (um2)   17,944, 3,956.8        18,497, 3,906.1
tile utilization by stage                  59.9 / 65.6 / 68.6 %   59.9 / 63.3 / 65.5 %
band utilization by stage                  51.9 / 53.8 / 59.6 %   52.4 / 53.6 / 58.9 %
tile hold buffers, band hold buffers       341, 2,800             188, 2,445
tile and band clock arrival, one path      30.3 ps SS, 24.1 FF    37.2 ps SS, 22.5 FF
IR at 1.25 times (VDD, VDD_SW, VSS)        1.99, 2.00, 1.79 %     1.91, 1.79, 1.65 %
power at TT, tile and top (mW)             2.04, 28.96            1.91, 28.11
SLVT share, tile and top                   1.3 %, 9.8 %           0.7 %, 18.7 %
die (um)                                   246.888 x 70.470       246.888 x 70.470
=========================================  =====================  =====================

The top's synthesized cells rose by 553 with the register port's new reset
synchronizer, whose two flops and reset gates changed the band's synthesis.
The tile's setup slack went into area recovery. The top's SLVT share rose
from 9.8 to 18.7 %, within the bound of 25 %.

6 Findings of the review of the signed-off layout
=================================================

Each finding's fix and the run or test that shows it is listed below, in the
order of rows LR-1 to LR-8 of the design review (section 4, Review of the
signed-off layout), which gives them in the table's form.

1. Narrow-mode flat timing. The layout tool's joint-input term, on by
   default, timed 19 gates whose inputs all come from lane 4's S1 bits as
   switching together, 185 ps in all, because the clamps hold those bits
   constant in narrow mode. OpenSTA has no such term, and slews, loads,
   Liberty arcs, derates and parasitics were equal arc by arc (tools
   README, section 4). With the term off, every mode is timed in the layout
   tool (section 3 above). The tile's views were optimistic on band-to-tile
   checks by up to 24.6 ps at SS, since the top derates a view's delay arcs
   but not its check arcs. The view constraints now carry the tile's
   derates, and the views then read within -5.2 to +2.9 ps of flat timing
   on those paths. Run 14's +115.4 ps for the narrow path in sign-off could
   not be reproduced, since sign-off's worst narrow path is the same reset
   bound as func.
2. Utilization. The growth from floorplan to routing is 91.7 um2 in the
   tile at run 14 (placement buffering 3.2 points, port buffers 2.3, hold
   2.7, clock 0.8, resizing 0.6) and 58.8 um2 now. Global placement adds no
   cells, port buffers are BUFx2, hold repair may use delay cells, the tile
   recovers area down to 80 ps of slack, and the top's chains are stitched
   clock gate by clock gate (1,443 hold cells on scan links before, 38
   after). The specification now takes utilization at the floorplan over
   the synthesized netlist with scan flops, and the floorplan check holds it
   within one point. The floorplans hold the frozen outline as fixed sizes.
3. Mutants. The tile's own bench (``dec_lane_tb``, an extra bench with hold
   and take driven apart) catches tile mutants 9 and 108, and the tile's
   mutants now pass at 30 of 30 and 20 of 20. Top mutant 101 (the stack
   engine's S0 gate enable stuck at 1) still survives: with it the S0
   registers load only in cycles with no valid lane, and S1 and the running
   offset load only on a valid lane, so no port changes in any cycle. A
   bench check on the gate's enable would reach inside the design, which
   sign-off's design check refuses, and mutants run on a flattened netlist.
   The finding's assertion route is therefore not open, and the survivor
   stands within the bars (19 of 20 in control logic).
4. Faults. Every own check has a fault in its level's configuration:
   ``scan_chain_link``, ``reset_control_flop``, ``power_down_clamp``,
   ``capture_scan_iso`` and ``clamp_second_load`` at the top,
   ``slvt_share`` and ``floorplan_outline`` in the tile, and
   ``flat_tile_parasitics``, ``ir_top_drop`` and ``handoff_model_arc`` at a
   release. The demo targets are gone.
5. Power-on order. The register port's core side is held in reset by
   ``rp_rst_n`` through its own synchronizer into ``clk`` (with its crossing
   entry), and the interface allows either release order. The four-state
   reset check runs both orders with register reads in the first cycle after
   the later reset, and the bench's core_reset and rp_reset runs release
   the resets in each order with a CTRL access in that cycle. This RTL change
   came after freeze, for this finding.
6. North strip. A 0.48 um VDD strap on M8 joins the strip's always-on cells
   to the mesh over the switched half. The strip's worst drop over the
   switched half went from 7.47 to 7.33 mV at workload power, since the drop
   comes from the mesh between the VDD bumps and the east end, not from the
   old channel strap.
7. Run 6's record now speaks of the placer, and the layout tool's option
   names stand in the tools README.
8. The stack run holds nine directed cases of add and sub of RSP that reach
   zero, with and without an RSP read after them, and fails with fewer.

The views were measured against flat timing in OpenSTA on run 14's layout,
with the same netlists, parasitics and constraints, on the worst path
through each tile pin. The following table gives the view's slack less the
flat one, in ps, where a positive figure means the view is optimistic.

=========================  ============  ============  ============  ============
Paths                      SS setup      SS hold       FF setup      FF hold
=========================  ============  ============  ============  ============
tile to band, 896 pins     -6.5 to -1.8  +1.2 to +5.5  -2.7 to -0.9  +0.5 to +2.5
band to tile, old views    +5.8 to 24.6  +7.5 to 21.8  +3.6 to 13.1  +4.5 to 11.1
band to tile, new views    -4.3 to -0.4  -5.2 to +2.9  -1.5 to 0.0   -2.5 to +1.3
=========================  ============  ============  ============  ============

The remaining hold optimism on tile-to-band paths comes from the early
clock-to-output arcs, which take no derate. Flat timing covers those paths and
passes.

7 Misses and limits of this run
===============================

Tile and band registers on one path arrive within 37.2 ps at SS and 22.5 ps
at FF after routing, against the 30 ps of the specification (section 14).
After the clock tree they arrive within 14.9 ps. The long nets that cross
the band to its clock gates route 1.24 to 1.33 times their half-perimeter and
gain 29 to 60 % of capacitance over the placement estimate, and only the
band's registers sit behind them. Run 14's layout already stood at 30.3 ps.
Pricing M6 and M7 30 % higher while the tree is built gave 33.9 ps on this
layout, so it was not adopted. A BUFx4 on each tile's clock pin after the
tree moved the tiles' registers 33 ps later at SS and gave 33.7 ps, with the
band's registers alone spread over 27.5 ps after routing, so a delay on the
tile pins leaves little margin at best. A lasting remedy shortens the band's
gated clock nets, for example by splitting the stack engine's S0 and S1
clock gates, which is an RTL change and was not made. Timing is met with this spread in sign-off and
in flat timing. The top's hold repair after routing pads about 1,000
endpoints whenever it triggers (968 in this run), which keeps the band at
58.9 % routed.

Sign-off's DRC of the top ran on 40 of its 200 windows, as the command draws
them. The IR drop is static, and the power comes from a zero-delay
simulation, so glitch power is left out.
