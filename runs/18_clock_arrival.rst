=======================================================================
Run 18: tile and band clock arrival, and the tile views, at their cause
=======================================================================

Run 18 is the series of layouts and partial sign-off runs that chose the
fixes of release 1.1, in five steps (18a to 18e). Each layout was built with
``make final THREADS=8`` on the commit named, and each partial sign-off ran
alone with its own ``--out``. The project's own checks ran on those
outputs: ``make check-arrival`` and ``make check-views`` (both new in this
series), with the tile's sign-off outputs of run 16, since the tile's layout
did not change. "View-based" figures are the flow's own stage report
(``6_final.columns``, tile pin arrival plus the view's insertion delay, on
the layout tool's extraction); "flat" figures are ``make check-arrival``'s,
on sign-off's netlists and parasitics of both levels.

18a Release 1.0 measured
========================

On run 16's kept sign-off outputs (commit b73eb62 for the checks), both new
checks fail. ``make check-arrival`` gives, at SS, 27.3 to 28.0 ps on tiles
0 to 3 and 32.1, 32.7, 37.9 and 38.1 ps on tiles 4 to 7; at FF 16.8 to
24.1 ps. In narrow mode lanes 0 to 3 pass (at most 28.0 ps)::

    FAIL func SS: 4 tiles above 30.0 ps
    PASS func FF: every tile within 30.0 ps
    PASS narrow SS: every tile within 30.0 ps
    PASS narrow FF: every tile within 30.0 ps
    ARRIVAL FAIL: see build/checks_sta/arrival

``make check-views`` (hold through every tile pin, view less flat, in ps;
positive means the view is optimistic)::

    func SS    tile to band    896 pins, view less flat   +1.0 to   +6.4 ps (worst u_lane0/out_side[8]) FAIL
    func SS    band to tile     40 pins, view less flat   -5.4 to   +4.9 ps (worst u_lane4/win_ready)
    func SS    port to tile   1296 pins, view less flat   +7.8 to  +14.1 ps (worst u_lane5/win_valid) FAIL
    func FF    tile to band    896 pins, view less flat   +0.5 to   +3.1 ps (worst u_lane0/out_side[8]) FAIL
    func FF    port to tile   1296 pins, view less flat   +2.8 to   +5.7 ps (worst u_lane2/win_valid) FAIL

Two causes were found for the views. First, the tile's early path from
``clk`` to ``out_side[8]``, timed alone with derates off, arrives at
315.06 ps on the layout tool's extraction and at 310.49 ps on sign-off's
(the same rules, OpenROAD's extractor): the views were characterized on
wires about 1.5 % slower than sign-off reads, so their early arcs were late.
Second, for port-to-tile paths the input delay counts from the register
whose clock arrival is nearest the mean of the mode's registers. With the
tiles as views that mean is taken over the band alone (273.9 ps at SS), and
flat over the band and the tiles' registers (266.0 ps), since the tiles saw
the clock earlier than the band; 9.1 of the 14.1 ps came from that.

18b Run 16's routed clock nets
==============================

``make clock-nets`` on run 16's routed top (abridged; input net routed
length and half-perimeter in um, arrivals of the gate's tile-path registers
in ps)::

    gate                                  x     y   in um in hpwl  regs       span um  tile     SS ps         FF ps
    u_stack_engine.u_s0_gate.u_icg    178.0  21.9     0.8     0.7   459    23.7-244.9   449  271.6-291.0   154.5-170.9
    u_stack_engine.u_s1_gate.u_icg    122.2  15.4     0.7     0.6   144    23.5-202.4     8  284.5-291.2   161.8-169.3
    u_uop_queue.g_wait.u_wait_gate    121.4   4.6   181.1   136.4   868     0.6-244.8     4  282.1-283.5   159.2-160.3
    u_uop_delay.g_lane[2].u_s1_gate    87.0  25.1   147.6    89.6    96    15.7-184.5     0  -             -
    u_uop_delay.g_lane[0..7].u_s0_gate (one a column, 100 registers each)          800  271.0-281.6   148.4-164.9
    (no gate)                                                                         62  265.8-282.4   154.0-166.3
    tiles 0 to 7 (pin plus view insertion)                                               254.0-265.1   149.1-158.0

One clock gate, the stack engine's S0 gate, clocked 459 registers over
221 um of the band, 449 of them on tile paths, through a subtree of 25
buffers on low-metal nets; after routing they arrived 19.4 ps apart at SS,
where the tree builder had estimated them together. The wait gate clocked
868 registers over the whole band, and the S1 gates of the micro-op delay
96 each over up to 200 um. The per-lane S0 gates of the micro-op delay,
whose registers stand in one column, arrived within 1.4 ps each. Across the
band, the columns in the middle came out 29 to 33 ps later than the tree's
estimate and the ends 17 to 22 ps later, while the tile pins, fed from the
upper-metal trunk, came out 10 to 20 ps later: the tiles ended up 11 ps
apart from west to east and up to 37 ps before the latest band register on
their paths. The fix chosen from this is to make each gated clock stay in
one column, by cloning the gates by location before the tree (the RTL's
gates stay as they are, so no change after freeze is needed), and to take
the tiles' remaining offset from routed wire.

18c Clock gates by column (commit 8435138)
==========================================

Each clock gate whose registers lie under more than one tile got one copy a
column (11 gates, 29 copies), and the tree builder kept sink clusters within
25 um. Sign-off's timer (``--only parasitics,slack``) read the top at
setup +83.7 ps and hold +9.0 ps. Flat arrival: 22.6 ps at SS (tile 4) and
15.1 ps at FF; view-based 27.3 ps at SS. The views were still those of
18a.

18d Views on sign-off's extraction, and the tile balance
========================================================

With the views characterized on sign-off's extractor (commit e09a31e
without its guard bands), the top was laid out again from its floorplan,
and the same clone step gave a different tree: view-based, tiles 5 to 7 at
258.8 to 259.8 ps against band registers at 266.1 to 288.0 ps, up to 29.2 ps
for one tile at SS (32.3 ps over all tiles), so the clones alone do not hold
the target on every placement. The top's ECO stage then got its own edit,
a buffer ahead of each early tile's clock pin chosen on the routed and
extracted wires. Three versions were run:

* one BUFx2 for each tile more than 5 ps early: tiles 6 and 7 moved from
  259 to 291 and 296 ps, past the band's latest register, since a small
  buffer driving the tile's clock pin adds 32 to 36 ps;
* the cell from a list of buffers (BUFx12f down to a delay cell) that
  brings the tile nearest the middle of its band registers at SS: seven
  tiles moved, 25.3 ps at SS, but tile 0 overshot at FF (173.6 ps against
  a band up to 168.8);
* the cell that leaves the least spread, the larger of SS and FF: four
  tiles moved, view-based 24.9 ps at SS and 22.3 ps at FF.

On the last, sign-off's timer read setup +71.3 ps and hold +10.1 ps, and
flat arrival was 23.9 ps at SS (tile 0) and 22.3 ps at FF. The view check
still failed, by less::

    func SS    tile to band    896 pins, view less flat   -0.1 to   +2.3 ps (worst u_lane2/out_side[6]) FAIL
    func SS    port to tile   1296 pins, view less flat   +0.8 to   +1.0 ps (worst u_lane0/win_start[10]) FAIL
    func FF    tile to band    896 pins, view less flat   -0.4 to   +1.1 ps (worst u_lane1/out_side[7]) FAIL
    func FF    port to tile   1296 pins, view less flat   -0.8 to   -0.6 ps (worst u_lane0/win_end[8]) PASS

What is left comes from the view's one table for a path that flat timing
sees as the tile's wires and the top's together. Each view now gets an
early copy of every clock-to-output arc at -1.5 % and 2 ps more on every
hold check (``flow/view_guard.py``), about twice the largest optimism seen.

18e Guarded views (commit 9fbfb2c)
==================================

The guarded views laid the top out again. View-based, every tile lies
within 19.3 ps of its band registers at SS and 18.8 ps at FF; five tiles
got a balance buffer (BUFx12f). Sign-off (``--only
parasitics,slack,electrical,clocks``): setup +92.0 ps, hold +9.5 ps, all
four checks passed. Flat arrival 23.4 ps at SS and 22.6 ps at FF (tile 0,
whose own registers now stand at the top of the band's range), and the view
check passed::

    func SS    tile to band    896 pins, view less flat   -3.9 to   -2.8 ps (worst u_lane1/out_side[5]) PASS
    func SS    port to tile   1296 pins, view less flat   -3.0 to   -2.9 ps (worst u_lane2/win_bytes[101]) PASS
    func FF    tile to band    896 pins, view less flat   -2.2 to   -1.1 ps (worst u_lane1/out_side[7]) PASS
    func FF    port to tile   1296 pins, view less flat   -4.2 to   -4.1 ps (worst u_lane1/win_bytes[98]) PASS

``make clock-nets`` on this layout (abridged)::

    gate                                        x     y   in um in hpwl  regs       span um  tile     SS ps         FF ps
    u_stack_engine.u_s0_gate.u_icg          229.8  22.1     1.2     1.1   282   218.2-244.9   276  266.6-272.8   149.4-153.3
    u_stack_engine.u_s0_gate.u_icg_col1      57.7  23.5    66.3    63.8    33     24.1-89.3    33  278.7-282.6   157.5-161.3
    u_stack_engine.u_s0_gate.u_icg_col4     136.8  23.2    89.3    53.8    26   117.7-162.4    26  277.5-281.3   156.0-158.2
    u_stack_engine.u_s0_gate.u_icg_col6     207.5  17.3    78.0    55.1   118   180.4-227.6   114  269.4-272.4   151.0-153.7
    u_uop_queue.g_wait.u_wait_gate.u_icg     15.0   4.9    96.5    57.0   119      0.9-29.2     4  274.7-274.7   157.0-157.1
    u_uop_queue.g_wait.u_wait_gate.u_icg_col1..7 (107 registers each, one column each)
    u_uop_delay.g_lane[0..7].u_s0_gate (one a column, 100 registers each)          800  269.0-278.5   150.4-157.9

Every gate's registers now lie within one or two columns. The gates' own
input nets are longer than in run 16 (37 to 130 um routed, where the tree
builder could not keep its 40 um buffer distance), but the arrivals of the
gated registers on tile paths lie within 266.6 to 282.6 ps at SS, against
271.0 to 291.2 ps in run 16. This layout went into the release run (run
19).

Weaknesses found here
=====================

* The layout is sensitive to its inputs: the same flow on the views of 18c
  and of 18d gave trees 5 ps apart in this figure, which is why the tile
  balance reads the routed wires instead of trusting the clones alone.
* The balance moves tiles only. The band's own spread on tile paths, 19.1
  ps at SS in 18e, is left to the tree builder.
* The balance judges tiles by their view's insertion delay; flat timing
  puts tile 0's own registers at the top of the band's range (23.4 ps where
  the view-based figure was 19.3).
* Some clones of the micro-op delay's S1 gates, whose registers are not on
  tile paths, were legalized in the north strip above the tiles.
