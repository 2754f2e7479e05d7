=================================================
Run 44: margin plan of release 4.1
=================================================

Release 4.1 takes release 4.0's outline, pins, bump map, port list and
netlist, and lays out the top's clock tree and routes again to bring the
1.0 GHz grade's margins back: setup at SS at least +30 ps at the top in
sign-off and in flat timing, the tile at least +33.6 ps, hold at FF and SS
at least +6 ps at both levels. This record gives the plan by path class with
each fix at its cause, the trial layouts that decided it, failed ones too,
and the global route's overflow by cause. The causes are run 43's. The plan
went to one review before the final layout (design review, section 10).

Every trial keeps the tile of release 4.0, which its unchanged netlist and
flow rebuild to the same database, and starts the top from release 4.0's
placed database (``3_4_repaired``), since the fixes change the clock stage
and later stages alone. Trials T1 to T14 ran on copies of the working
checkout. The machine's build folders were then lost, and trials V0 to V4
and W1 to W6 ran on commits 4b6411d and f5bbaf9 with the whole flow rebuilt
from the committed files. Release 4.0 was rebuilt from its own commit beside
them, and its top gave run 41's figures again to the 0.1 ps (flow -0.1 and
+3.6 ps, sign-off +6.3 and +3.9 ps at 1.0 GHz, tile and band arrival
28.7 ps at SS).

1 Why the window class binds
============================

The window ports' budgets count from the reference register, at the band's
mean clock arrival: an input arrives 500 ps after it at the latest and at
once at the earliest. A window path ends at a tile's input pair clock gate,
about 51 ps behind the tile's pin, so hold at FF needs delay ahead of the
tile, which the flow puts in the port's cell (``HB2xp67`` in release 4.0,
run 43). That cell is about 1.7 times as slow at SS, and the late derate of
1.05 and the early one of 0.95 fall on it as well as on the capture clock.
Each ps of hold added at FF therefore costs about 1.7 x 1.05 / 0.95 = 1.88
ps of setup at SS on the same path, and a window path meets +30 ps of setup
and +6 ps of hold together only where S + 1.88 H reaches 41.3 ps.

The class's worst setup and worst hold do not lie on the same path. On V2
(section 5), timed with sign-off's own parasitics and constraints at SS and
FF, every one of the 1,297 window ends reaches at least 44.9 ps by that
measure. The worst ends at SS, ``win_start[0]`` of lanes 1 and 4 to 6 at
+24.9 to +29.8 ps, keep 8.0 to 13.3 ps of hold at FF, and the worst ends at
FF, ``win_bytes`` into lane 4 at +6.9 ps, keep about 258 ps of setup. Both
targets can therefore be met by choosing each window port's cell for both
corners at once, which hold repair, choosing for FF alone, does not do.

The clock's insertion cancels against the reference register, whose
arrival moves with it, except through the derates: each ps of insertion at
SS costs 0.05 ps of setup, and each at FF 0.05 ps of hold. A tree with 50 ps
less insertion at SS and 30 ps less at FF would return about 4 ps by the
measure above. Moving the tiles' clock against the band's moves setup and
hold in opposite directions by nearly equal amounts, since the tiles' views
scale between SS and FF as the top's buffers do (120.2 and 70.1 ps, run 43).

2 Fixes by class
================

The following table gives each class of run 43's worst paths with its fix,
the gain estimated before the trials, the cost and the check that covers
it.

======================  ===============================  =====================  ================================  ==================================
Class                   Fix at the cause                 Estimated gain         Cost                              Check
======================  ===============================  =====================  ================================  ==================================
window ports into       A trunk placed from the          About 4 ps of S +      Tiles and band must stay within   Sign-off timing at both grades;
tiles                   floorplan: one tap a tile        1.88 H for 50 ps less  the specification's 30 ps         flat timing; ``make
                        column at the band's centre,     insertion at SS        (R4-1 asks 25); hold at FF on     check-arrival``; ``make
                        the tree builder under it        (section 1)            shorter clock paths; root and     clock-levels``
                        (rejected, trials T1 to T4)                             trunk power
window ports into       Each window port under 34 ps of  5 to 10 ps on the      A resized cell at each such       Sign-off timing at both grades;
tiles                   setup takes, after hold repair,  worst ends             port, 1.5 to 4 ps of hold given   flat timing; the ECO log lists
                        the cell with the most setup                            up on each                        each port's cell, setup and hold
                        that keeps 9 ps of hold
                        (accepted, trials W1 to W6)
scan_out                The ISO bit's clock pin moved    20 to 30 ps            The ISO bit's own ends are        Sign-off's ``clocks`` check
                        up the tree to within 35 ps of                          register writes from the          (registers on port paths within
                        the registers' mean arrival                             register port, with 125 ps to     50 ps of the mean); sign-off
                        (accepted)                                              spare; one clock pin              timing in func and narrow
scan_out                The worst paths' nets of 30 um   about 10 ps on         Nine nets take M6 and M7 tracks   Sign-off timing; the route's
                        or more to ``scan_out[4]`` to    ``scan_out[5]`` to     over the band                     DRC
                        ``[7]`` on M6 and M7 (accepted)  ``[7]``
crossbar long nets      Every top net of 80 um or more   10 ps on the band's    348 nets over the band's middle   Global route's overflow, sign-off
                        on M6 and M7 (rejected, T12)     worst paths            columns                           timing
hold at FF              Hold repair at the ECO to 7.5    1 to 2 ps of hold at   Window setup falls by 1.88 ps     Sign-off hold at FF and SS, flat
                        ps or more, with setup kept      sign-off               for each ps of hold added         timing at FF
                        (trials V0 to V4)
tile to band, band      No change: in release 4.0 the    --                     --                                Sign-off timing, flat timing,
internal, register      flat timer read them at +10.4,                                                            ``make path-shares`` on the final
port                    +24.4 and +125.9 ps at the top                                                            layout (run 45)
                        (run 43), held by the same tree
======================  ===============================  =====================  ================================  ==================================

3 Trials
========

The following table gives each trial, with the top's worst setup and hold
in ps at the stage named: ``grt`` the global route's estimate at 1.0 GHz,
``flow`` the flow's final extraction, ``sign-off`` sign-off's slack check at
1.0 GHz. Release 4.0 (run 41) reads -34.1 and +6.1 at ``grt``, -0.1 and
+3.6 in the flow, +6.3 and +3.9 in sign-off and +0.3 in flat timing.

=====  ============================================  =========================  =========================================
Trial  Change against release 4.0's clock stage      Result                     Verdict
=====  ============================================  =========================  =========================================
T1     Trunk placed by query: root, west and east    grt -123; band registers   Rejected: the builder balances each tap
       halves, eight column taps (BUFx16f) at the    200 ps apart               alone, and the gated nets' own trees
       band's centre, gated nets on trees of their                              came out far from the taps'
       own
T2     Trunk as T1, gated nets built first, then     grt -24.8 (TNS -74), hold  Rejected: column 3 about 16 ps late,
       the taps                                      -1.8                       hold lost
T3     Tiles on the trunk's half buffers             Tiles 55 ps before the     Rejected: tile and band apart
                                                     band; grt -74
T4     T2 with at most four gate copies a column     flow +9.3 / +7.4;          Rejected: the band 14 ps earlier moved
       and the ISO bit two levels up                 sign-off +10.4 / +5.85     the window class into lanes 2 and 3
T5     Stock tree, buffer distance 80 um, clock      grt -46.3 (TNS -94);       Rejected
       wires estimated on M6                         columns 25 ps apart
T6     T5 with leaves on M4 to M7, estimated on M5   grt -30.7, hold -3.3       Rejected
T7     Stock tree with leaves on M4 to M7            grt -50.0, insertion +4    Rejected
T8     The tree evened out on the global routes      0 cells changed            No effect
T9     Stock tree, ISO bit two levels up             flow +15.6 / +6.3;         Best of the first trials: windows
                                                     sign-off +27.4 / +5.0;     (``win_start[80]`` into lane 5), hold
                                                     flat +15.7 (``scan_out``   ``win_bytes[548]`` into lane 4
                                                     ``[5]``), flat FF +8.1
T10    T9 with useful skew of 30 ps in the builder   Same as T9                 No effect
T11    T9 with each window port's cell sized at the  sign-off +24.6 / +4.6      Rejected
       ECO
T12    T9 with every net of 80 um or more on M6      grt -92.8; detailed route  Rejected: the band's middle columns
       and M7 (348 nets)                             15 min against 2; flow     overflowed further
                                                     -0.4
T13    ISO bit three levels up, ``scan_out[4]`` to   sign-off +28.2 / +3.7      Rejected: sign-off's ``clocks`` check
       ``[7]``'s long nets on M6 and M7                                         failed, the ISO bit 83 ps before the
                                                                                mean against 50
T14    T13 with the ISO bit raised to within 35 ps   flow +0.3 / +9.1           Rejected: hold repair took the windows'
       of the mean, hold repaired to 10 ps at the                               setup down to the flow's 0 ps
       ECO
=====  ============================================  =========================  =========================================

Trials T10 and T8 show that the builder's useful skew and the tree's
repair on global routes do nothing here, and T12 that upper metal for the
crossbar's long nets costs the band's routing more than it gains. The trunk
trials (T1 to T4) kept the depth down but could not keep the tiles, the
band's gated registers and its free registers within the 30 ps that the
specification allows, since the builder balances only what hangs from one
net it is given, and its gated branches are not balanced against the
free ones.

4 Global route
==============

Release 4.0's first global route, rebuilt from its commit for this run,
leaves 4,196 gcell edges over the adjusted capacity by 4,561 tracks, each
with free tracks left, and its congestion report lists 2,938 items, as in
run 41. The route use by column shows the cause: M2 to M4 in the band's
middle four columns at 99 to 122 % at the first route and 101 to 140 % at
the last, the outer columns under 90 %, and the tiles' M6 and M7 under
57 %. Of the items' net entries in V0, 81 % are
horizontal, 22 % touch the compaction crossbar's registers, 5 % the
micro-op delay line and 3 % the stack engine, and the rest unnamed logic
between them: the crossbar's traffic from every lane to every slot crosses
the middle columns. Release 4.1 keeps the netlist and the band's height, so
the cause stays. V0's first route uses 0.6 points less to 7.1 points more
than release 4.0's in each band column and layer, most on M3 of column 5,
and its overflow counts came out 41 % higher (5,901 edges by 6,509 tracks,
4,077 items). The ISO bit's move acts in the clock stage, ahead of its hold
repair and legalization, whose results then differ from release 4.0's, and
the nine nets held to M6 and M7 take their tracks from the router's first
pass on. Which of the two moved the load was not traced. Every trial routed without a DRC
fault. The following lines are from both logs' first route, release 4.0
first.

.. code-block:: text

   [INFO GRT-9010] 4196 gcell edges exceed the adjusted capacity by 4561 tracks; all have free tracks.
   column3    M2  99.4 %  M3 121.1 %  M4 117.5 %  M5  69.8 %  M6  82.2 %  M7  36.9 %
   column4    M2 100.8 %  M3 119.2 %  M4 116.0 %  M5  63.6 %  M6  80.4 %  M7  33.8 %

   [INFO GRT-9010] 5901 gcell edges exceed the adjusted capacity by 6509 tracks; all have free tracks.
   column3    M2 103.7 %  M3 124.2 %  M4 118.5 %  M5  69.9 %  M6  84.3 %  M7  37.2 %
   column4    M2 103.7 %  M3 122.5 %  M4 118.5 %  M5  69.2 %  M6  84.9 %  M7  39.4 %

5 Hold repair and the window inputs at the ECO
==============================================

The ECO stage repairs hold on the extracted routes to ``final_hold_margin``.
Its repair pads only the ends below that margin and by default may take
setup down to the flow's 0 ps, which T14 and V1 show on the window paths.
Trials V0 to V4 start from one routed top with the two accepted fixes of
section 2 and change only the ECO stage's hold repair. Trials W1 to W6 add
a choice of each window port's cell (section 1) to V2. The following table
gives the flow's final figures and sign-off's at 1.0 GHz (``--only
slack,clocks``) in ps.

=====  ===============================================  ================  ================  =====
Trial  ECO stage                                        Flow setup, hold  Sign-off setup,   Cells
                                                                          hold
=====  ===============================================  ================  ================  =====
V0     hold repair to 7.5 ps                            +24.6, +6.4       +27.6, +5.2       3
V1     hold repair to 9.0 ps                            +0.1, +8.0        --                9
V2     hold repair to 9.0 ps, keeping 20 ps of setup    +22.4, +7.8       +24.9, +6.8       9
V3     hold repair to 9.0 ps, keeping 30 ps of setup    +30.1, +3.5       --                19
V4     hold repair to 10.0 ps, keeping 25 ps of setup   +24.7, +3.5       --                18
W1     V2, window ports under 32 ps resized before      +22.4, +7.8       --                9, 0
       hold repair, keeping 10.5 ps of hold
W2     W1 keeping 8.5 ps of hold                        +22.4, +7.8       --                9, 0
W3     V2, window ports under 32 ps resized after       +28.1, +7.8       +29.8, +6.6       9, 37
       hold repair among BUFx2, HB1xp67 and HB2xp67,
       keeping 9.0 ps of hold
W4     W3 keeping 8.0 ps of hold                        +28.1, +7.0       --                9, 37
W5     W3 with BUFx3, BUFx4 and BUFx4f added, ports     +32.5, +7.8       +35.1, +6.3       9, 40
       under 34 ps
W6     W5 keeping 8.5 ps of hold                        +32.5, +7.4       --                9, 40
=====  ===============================================  ================  ================  =====

The last column gives hold cells, then window cells resized. Sign-off's
``clocks`` check passed on every trial that sign-off timed. V0 misses the
hold target, and V3 and V4, whose repair stopped short where it would have
taken setup under its floor, miss it further in the flow. W1 and W2 changed
nothing: before hold repair every window end read 34 ps or more, and the
repair then sized the ports' cells from BUFx2 to HB1xp67 and HB2xp67 for FF
(``win_start[96]`` from +19.2 ps of setup and +21.3 ps of hold before the
ECO's edits to HB1xp67 at +22.4 and +12.6). W3 left ``win_start[64]`` into
lane 4 at +29.8 ps, since among its nine cells none faster than HB2xp67 in
SLVT kept 9 ps of hold there. With BUFx4 in the ladder (W5) that port takes
BUFx4 in LVT (+25.9 to +31.4 ps of setup, +10.3 to +10.0 ps of hold as the
ECO reads them). W5's worst window end at FF is ``win_start[79]`` into lane
4 at +6.3 ps in sign-off, and flat timing reads +34.3 ps of setup at SS
and +9.0 ps of hold at FF. The ECO log lists each resized port with its
setup and hold before and after.

6 The plan
==========

Release 4.1 keeps release 4.0's tree builder settings and takes four
changes, all in the top's clock, route and ECO stages:

- The ISO bit's clock pin moves up the tree to the highest net that reaches
  it no more than 35 ps before the registers' mean arrival at SS (240.5 ps
  against 270.4 ps at the clock stage), within sign-off's 50 ps.
- The worst paths to ``scan_out[4]`` to ``[7]`` route their nets of 30 um or
  more on M6 and M7 (nine nets).
- The ECO's hold repair aims at 9.0 ps and keeps 20 ps of setup (V2).
- After that repair, each window port whose end has less than 34 ps of
  setup takes the cell with the most setup that keeps 9 ps of hold (W5).

The tree stays the tree builder's own, with release 4.0's settings (buffer
distance 40 um, cluster diameter 25 um, skew 15 ps) and nine levels, since
no trunk trial kept tiles and band within the specification's 30 ps and
section 1 bounds what a shallower tree could return. The ISO bit's move
passes only through buffers, so its register stays on the same ungated
branch. The insertion delay to the tiles and the band therefore stays
release 4.0's within a few ps, about 50 ps over release 3.1's for the
cause that run 43 gives.

7 Review
========

The plan went to one review with the requirements and the specification
alone (design review, section 10), before trials W1 to W6. It found eleven
faults. Section 1 takes the review's correction of the window measure, and
its per-end reading led to trials W1 to W6. The figures that the review asked
for, the ISO bit's routed arrival at SS and FF, the classes of the final
layout, the tile's own figures and the comparisons with releases 3.1 and
4.0, are run 45's.
