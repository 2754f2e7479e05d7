=================================================
Run 47: scan enable timing in shift
=================================================

Shift mode held ``scan_en`` at 1 by case analysis at both levels, and the
functional modes hold it at 0. A port held by case analysis launches no
path, so the net from ``scan_en`` to the SE pin of every scan flip-flop and
to the test enable of every clock gate had no setup or hold check in any
mode, at either grade, in sign-off, in flat timing or in the hand-off's
models. Nothing reported it, since a held pin is not an unconstrained
endpoint. This run times ``scan_en`` in shift and decides how the paths
between ``clk`` and ``rp_clk`` are bounded there.

The layouts are release 4.1's, rebuilt on this run's machine from commit
fb12c11, whose design files are those of b581189. Only constraints and
checks changed, so no layout stage ran again for them.

1 The check before the change
=============================

Flat timing now reports, for each input that a mode must time, the worst
setup and hold paths that start there, and fails the mode where none
starts. The mode list names ``scan_en`` in shift. On commit fb12c11's
constraints, with that check added, it gave:

.. code-block:: text

   FAIL shift SS: no setup path starts at scan_en
   FAIL shift SS: no hold path starts at scan_en
   input  shift   SS      scan_en   setup      none  none   hold      none  none
   shift   SS          229.1        0.0       26.3        0.0      6535.0        46.4  FAIL
   FAIL shift FF: no setup path starts at scan_en
   FAIL shift FF: no hold path starts at scan_en
   input  shift   FF      scan_en   setup      none  none   hold      none  none
   shift   FF          620.5        0.0        9.0        0.0      6740.4        11.9  FAIL

The hand-off's model check now takes, for each mode, the inputs that both
the model and flat timing must carry, ``scan_en`` in shift. On the same
constraints, with a shift model written from them at SS, it gave the line
of run 46 and failed:

.. code-block:: text

   FAIL shift SS: scan_en has no arc in flat timing
   shift   SS       2268  setup +0.5 (rp_addr[2])  hold +0.3 (scan_iso)  late +0.6 (scan_out[3])  early -0.5 (scan_out[7])  FAIL

2 Trials
========

Both trials hold only ``test_mode`` in shift and give ``scan_en`` the mode's
budget, 3 ns of input delay and 0 ns minimum, against the mean arrival of
``clk`` at the registers. The tile has one clock, and its shift file only
lost the case analysis. At the top, ``scan_en`` also reaches the SE pins of
chain 8, whose 78 flip-flops run on ``rp_clk``. Against ``clk`` alone, those
paths are crossings, bounded to one core period, which the 3 ns of input
delay alone exceeds. Both trials therefore give ``scan_en`` the same budget
against ``rp_clk`` as well, and differ in what bounds each clock's launch
of it at the other clock's flip-flops.

Trial A cut those launches with ``set_false_path -from`` one clock ``-through
scan_en -to`` the other, and kept the shift mode's crossing bounds of one
core period. Sign-off's constrained and exceptions checks failed at both
grades (``--only slack,clocks,sdc,constrained,exceptions,crossings``):

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 1437 s
           fail paths: 2 of 19 exceptions match no path in any mode: set_false_path at constraints/dec_top_shift.sdc:102, set_false_path at constraints/dec_top_shift.sdc:103
   FAIL  constrained  25 of 26 items passed, 1438 s
           fail crossings/shift: clk to rp_clk: no bound on the paths to u_port_reset.stage1$_DFF_P_/SE, u_port_reset.stage2$_DFF_P_/SE and 76 more; rp_clk to clk: no bound on the paths to u_compact_xbar.full_group[0]$_SDFFE_PP0P_/SE, u_compact_xbar.full_group[1]$_SDFFE_PP0P_/SE and 4083 more
           note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups without -allow_paths override it

A bound of one core period cannot serve instead: the limits cap every
``set_max_delay`` at one core period, and the 3 ns input delay counts in it.

Trial B, the one kept, times every path between ``clk`` and ``rp_clk`` in
shift for setup on the common 10 ns period and drops their hold checks, as
before. No shift path crosses between the clocks: each chain stays in its
domain, and ``scan_en`` is timed against each clock on its own, hold
included. The functional crossings keep their bound of one core period in
func and narrow, and the resets keep theirs in every mode. Sign-off passed
every timing check at 900 MHz:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 190 s
   PASS  slack        54 of 54 items passed, 257 s
   PASS  exceptions   3 of 3 items passed, 1178 s
   PASS  clocks       24 of 24 items passed, 1178 s
   PASS  constrained  26 of 26 items passed, 1179 s
   PASS  sdc          33 of 33 items passed, 1184 s
   figures: period_ns=1.111 setup_slack_ns=0.14611 hold_slack_ns=0.006339 timed_endpoints=34568 exceptions=15 excepted_endpoints=4866 max_delays_ns=1.111

The tile passed slack, clocks, sdc, constrained and exceptions with its new
shift file (setup +142.1 ps, hold +10.4 ps, as before). Flat timing of both
levels gave:

.. code-block:: text

   input  shift   SS      scan_en   setup    5475.8  u_compact_xbar.g_slot[5].u_slot_gate.u_icg/SE  hold      37.9  u_uop_delay.g_lane[0].s1_low[18]$_DFF_P_/SE
   shift   SS          727.2        0.0       26.3        0.0      5487.4        46.4  PASS
   input  shift   FF      scan_en   setup    6233.6  u_compact_xbar.g_slot[5].u_slot_gate.u_icg/SE  hold      13.0  u_uop_delay.g_lane[0].s1_low[18]$_DFF_P_/SE
   shift   FF          892.4        0.0        9.0        0.0      6249.6        11.9  PASS

The worst hold from ``scan_en`` is a band flip-flop that the port reaches
through one BUFx8 of the enable's tree, 45.6 ps after the reference
register's clock; its own clock arrives 19.5 ps after the reference:

.. code-block:: text

                 0.0    0.0   clock clk (rise edge)
               162.5  162.5   clock network delay (propagated)
                 0.0  162.5 v input external delay
  16.5   30.3    7.1  169.7 v scan_en (in)
         30.4    1.2  170.9 v rebuffer13691/A (BUFx8_ASAP7_75t_R)
  39.5   34.2   35.8  206.7 v rebuffer13691/Y (BUFx8_ASAP7_75t_R)
         34.4    1.4  208.1 v u_uop_delay.g_lane[0].s1_low[18]$_DFF_P_/SE (SDFHx3_ASAP7_75t_L)
                      208.1   data arrival time
               182.0  182.0   clock network delay (propagated)
                 8.0  190.0   clock uncertainty
                 5.1  195.1   library hold time
                       13.0   slack (MET)

The worst setup ends at a clock gate's test enable after ten buffers of the
enable's tree, 1,276.6 ps at SS, well inside the budget. Every ``scan_en``
path met its setup and hold at both levels, so no layout or ECO stage
changed.

3 Figures
=========

The following table compares the two constraint sets on the same layouts,
at 900 MHz (ps). The shift figures do not depend on the grade except the
resets' bound.

====================================  ===========  ===========
Figure                                fb12c11      trial B
====================================  ===========  ===========
``scan_en`` setup, flat, SS           none         +5475.8
``scan_en`` hold, flat, SS            none         +37.9
``scan_en`` hold, flat, FF            none         +13.0
setup, sign-off, shift, SS            +229.1       +727.2
hold, sign-off, shift, FF             +6.6         +6.6
exceptions, sign-off                  19           15
excepted endpoints, sign-off          9,166        4,866
====================================  ===========  ===========

Shift's worst setup was the crossing of ``sync_count`` under the bound of
one core period; it is now the core reset's bound into its synchronizer.

4 Not checked
=============

The trials ran only sign-off's timing checks: trial A on the top at both
grades, trial B on the top and the tile at 900 MHz. The whole sign-off of
all four configurations is run 48. Whether the tester can meet 3 ns against both shift clocks at once is
for the chip's test plan; the models state the figures (integration notes,
section 8).
