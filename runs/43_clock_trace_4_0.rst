=================================================
Run 43: clock tree and worst paths, 3.1 and 4.0
=================================================

Release 4.0 lays release 3.1's decoder out in an outline 8.6 % smaller, and
its 1.0 GHz grade kept little margin: top setup at SS fell from +34.2 to
+6.3 ps in sign-off and from +33.4 to +0.3 ps in flat timing, hold at FF
from +6.4 to +3.9 ps, and tile and band arrival rose from 25.2 to 28.7 ps
(run 41). Run 41 named a clock tree two buffer levels deeper as the main
cause. This run traces the top's ``clk`` tree and the worst paths of both
releases from their own builds, with two new targets: ``make clock-levels``
(``scripts/clock_levels.tcl``) and ``make path-shares``
(``scripts/path_shares.tcl``). No layout was changed.

1 What was run
==============

Both targets ran on each release's build, on the kept copies of its 1.0 GHz
sign-off outputs, with the checkout's 1.0 GHz constraints:

.. code-block:: text

   make clock-levels path-shares GRADE=1ghz KEPT=1 LAYOUT_CORES=8-11 THREADS=4 \
     BUILD=/var/cache/toadfish-dec/rel31_build
   make clock-levels path-shares GRADE=1ghz KEPT=1 LAYOUT_CORES=8-11 THREADS=4 \
     BUILD=/var/cache/toadfish-dec/rel40b_build

Each took about 36 s. ``clock-levels`` reads the routed top
(``dec_top/6_final.odb``), sign-off's SS and FF parasitics of the top and
the tile's view of each corner, and writes ``checks_sta_1ghz/clock_levels.txt``.
Insertion delays are taken with propagated clocks, midway between early and
late arrival, as the flow's clock reports take them. ``path-shares`` times
the 20 worst setup paths at SS and hold paths at FF of each mode, one per
endpoint, once at the top with the tiles' views (``top``) and once with both
levels flat (``flat``), in the flat timer, and writes
``checks_sta_1ghz/shares``. ``clock-levels`` fails on a missing input:

.. code-block:: text

   FAIL clock-levels: .../trace/fail/nowhere/SS.spef (SS parasitics) is missing
   make: *** [scripts/checks.mk:398: clock-levels] Error 1

Given an FF file whose net records were damaged, it stopped with ``FAIL
clock-levels: the FF parasitics cannot be read``, followed by the reader's
own error, and make failed in the same way.

2 The clk tree
==============

The following table compares the two trees as routed (run 43). A level is
the number of buffers and clock gates passed from the ``clk`` port. A leaf
net drives registers or a tile's clock pin, and its diameter is the largest
distance between two of its loads.

====================================  ===========================  ===========================
Figure                                3.1                          4.0
====================================  ===========================  ===========================
band rows, tiles above core edge      94 rows, 26.460 um           84 rows, 23.760 um
tile column pitch                     31.104 um                    29.376 um
levels to band registers              6 (382), 7 (4,661)           9 (all 4,020)
levels to tile clock pins             3 (lanes 1, 3), 4            5 (every lane)
buffers by level 1 to 9               1, 2, 12, 18, 13, 89, 248    1, 2, 3, 13, 23, 16, 16,
                                                                   63, 194
clock gates by level                  3 at 4, 47 at 5, 16 at 6     1 at 6, 39 at 7, 18 at 8
buffers, clock gates                  383, 66                      331, 58
mean fanout at levels 2, 3, 5         6.0, 1.9, 1.8                1.5, 4.3, 1.1
longest net at levels 1 to 3          111.5, 69.7, 47.8 um         79.2, 70.3, 64.3 um
leaf nets                             288                          202
sinks per leaf net, mean and most     17.5, 28                     19.9, 33
leaf diameter, mean and most          6.5, 23.8 um                 7.7, 22.2 um
``clk`` port                          x 123.17 um                  x 117.17 um
root buffer (BUFx12f)                 x 121.28, y 18.23 um         x 106.16, y 17.14 um
net from port to root                 20.6 um                      28.6 um
trunk nets, with ``clock_trunk``      21, 15                       62, 54
trunk wire, on M6 and M7              932.8 um, 83 %               1,025.0 um, 58 %
port and root nets' layers            M6, M7 (root net 110.9 um    M4, M5 (root net 75.3 um
                                      on M6)                       on M4)
====================================  ===========================  ===========================

The clock gates and their copies stand by tile column as follows (gates,
copies, registers behind them).

======  ==================  ==================
Column  3.1                 4.0
======  ==================  ==================
0       6, 1, 519           6, 2, 451
1       7, 2, 591           6, 1, 434
2       6, 1, 519           6, 1, 438
3       6, 2, 539           6, 0, 412
4       6, 3, 570           6, 2, 452
5       7, 2, 603           6, 1, 424
6       7, 2, 792           7, 1, 575
7       6, 2, 634           7, 0, 566
all     51, 15, 4,767       50, 8, 3,752
======  ==================  ==================

``rp_clk`` is the same in both: one root buffer at the west end and four
leaf buffers, two levels, 78 registers, 58.9 ps of insertion at SS in 4.0
against 60.4 ps.

3 Insertion delay
=================

The insertion delay from ``clk`` is given in the following table, in ps, on
sign-off's parasitics (run 43). A tile's registers are its pin's arrival plus
its view's own insertion, 120.2 ps at SS and 70.1 ps at FF in both releases.
Port registers are the band's 885 registers on the paths of ``win_*``,
``crd_*``, ``uop_*`` and ``win_ready``.

================================  ===================  ===================  ===================  ===================
Point                             3.1 SS               4.0 SS               3.1 FF               4.0 FF
================================  ===================  ===================  ===================  ===================
tile pins, least to most          127.5 to 143.8       183.2 to 190.7       77.3 to 88.0         108.4 to 116.3
tile registers                    247.7 to 264.1       303.4 to 310.9       147.4 to 158.1       178.5 to 186.4
band clock gates, min/mean/max    128.4, 168.6, 198.8  197.1, 225.3, 252.9  76.3, 100.6, 118.5   113.6, 133.0, 151.5
band registers, min/mean/max      241.1, 254.3, 284.0  294.7, 304.7, 323.9  138.6, 147.2, 165.2  167.9, 176.3, 189.0
port registers, min/mean/max      245.4, 254.7, 284.0  294.7, 303.8, 315.7  139.4, 147.8, 165.2  167.9, 175.6, 183.6
================================  ===================  ===================  ===================  ===================

At SS the band's mean rose by 50.4 ps and the tiles' pins by 49.9 ps on
average, so the tree moved both sides together and the spread between them
changed little.

4 Worst paths by class
======================

The following tables give, for each class, the paths among the 20 worst of
each of the three modes (60 in all), the worst slack, the mean clock skew
and the wire share of the data path (run 43). The cell share is the rest.
Skew is the capture clock's arrival at the endpoint's clock pin less the
launch clock's at the startpoint's, and at a port the clock pin is the
constraint's reference register. At ``top`` a window path ends at the tile's
clock pin, and the tile's insertion stands inside the view's setup or hold
time, so its skew reads about 120 ps lower than flat. Bounds set with
``set_max_delay -ignore_clock_latency`` have no skew. In shift the 20 worst
setup paths are the register port's bounds.

Setup at SS:

========================  ====================================  ====================================
Class                     3.1 top (paths, worst, skew, wire)    4.0 top (paths, worst, skew, wire)
========================  ====================================  ====================================
window ports into tiles   40, +34.3, -146.9, 0.3 %              28, +6.3, -152.9, 0.3 %
tile to band              --                                    4, +10.4, +76.5, 3.6 %
band internal             --                                    4, +24.4, -58.1, 8.3 %
scan_out                  --                                    4, +1.6, -57.4, 16.5 %
register port             20, +150.3, --, 1.6 %                 20, +125.9, --, 1.4 %
========================  ====================================  ====================================

========================  ====================================  ====================================
Class                     3.1 flat (paths, worst, skew, wire)   4.0 flat (paths, worst, skew, wire)
========================  ====================================  ====================================
window ports into tiles   24, +33.4, -98.6, 0.9 %               24, +5.0, -102.8, 0.7 %
tile to band              --                                    4, +12.1, -54.5, 4.3 %
band internal             --                                    4, +24.4, -58.1, 8.3 %
scan_out                  --                                    4, +0.3, -58.6, 16.5 %
register port             20, +150.3, --, 1.6 %                 20, +125.9, --, 1.4 %
tile internal             16, +34.7, -50.3, 0.4 %               4, +34.7, -55.9, 0.4 %
========================  ====================================  ====================================

Hold at FF:

========================  ====================================  ====================================
Class                     3.1 (paths, worst, skew, wire)        4.0 (paths, worst, skew, wire)
========================  ====================================  ====================================
top: window into tiles    60, +6.4, -43.8, 1.2 %                54, +3.7, -45.8, 1.2 %
top: ports into band      --                                    6, +4.0, +30.5, 13.4 %
flat: window into tiles   --                                    13, +9.1, +28.7, 2.2 %
flat: band internal       26, +7.6, +27.1, 3.1 %                20, +7.4, +30.8, 0.9 %
flat: register port       34, +8.3, +5.9, 1.9 %                 15, +9.5, +5.8, 1.5 %
flat: ports into band     --                                    12, +5.1, +29.8, 13.6 %
========================  ====================================  ====================================

Flat timing gives run 41's figures for both releases (+33.4 and +0.3 ps
setup, +7.6 and +5.1 ps hold), and ``top`` gives sign-off's window
figures (+34.3 against +34.2 ps, +6.3 ps, hold +6.4 and +3.7 against
+3.9 ps). At ``top`` the flat timer reads ``scan_out[7]`` at +1.6 ps,
below sign-off's +6.3 ps worst, because it counts an output delay from the
reference register's early arrival, as the tools' README records (section 4).

5 Causes
========

**Two more levels.** Both trees come from the same clock stage (buffer
distance 40 um, cluster diameter 25 um, skew 15 ps). In release 3.1 the tree
builder reported that it could not keep the buffer distance and left cells
up to 59 um apart: its second level fans out six ways and its root net
spans 111.5 um. In release 4.0 it kept the distance and made no such
report, and the extra levels are repeaters: the level-2 buffers drive 1.5
loads on average and the 23 level-5 buffers 1.1, on nets of at most 21.4 um.
The builder gave a largest level of 7 in 3.1 and 9 in 4.0. The band of 84
rows (22.68 um) is now lower than the 25 um cluster diameter, where 94 rows
(25.38 um) were not, so a cluster reaches across the whole band height. The
leaves came out fewer and fuller (202 nets of 19.9 sinks on average, up to
33, against 288 of 17.5). The narrower column pitch (29.376 against
31.104 um) and the smaller band (3,752 gated registers against 4,767) left 8
gate copies where 3.1 had 15. The root buffer stands 11.0 um west of the
port where 3.1's stood 1.9 um from it, and the port and root nets run on M4
and M5 although they carry the trunk rule, so only 58 % of the trunk is on
M6 and M7 against 83 %. The added depth costs 50.4 ps of insertion at the
band's mean at SS and 29.1 ps at FF.

**Window ports into lane 4.** The port budgets count from the reference
register, the band register nearest the clock's mean arrival, and sign-off
leaves the tiles out of that mean. The tiles' own registers do not arrive
earlier than the port registers in this run (303.4 to 310.9 ps against a
mean of 303.8 ps at SS), but the window paths end earlier in the tile's tree,
at the input pair clock gates, which flat timing clocks about 51 ps after the
tile's pin. That gives the window class a skew of about -100 ps flat in both
releases. The path from ``win_start[64]`` to lane 4 lost 45.8 ps between the
releases (+52.5 to +6.7 ps at ``top``, func). The launch at the reference
register came 52.9 ps later and lane 4's pin 44.2 ps later (8.7 ps), the
pin's setup time rose from 250.6 to 255.8 ps (5.2 ps), and the port's buffer
is now a delay cell (31.9 ps), which the flow lets hold repair alone use, so
it stands there for the window's hold at FF.

.. code-block:: text

   3.1   23.68  800.58 v input12484/Y (BUFx2_ASAP7_75t_L)
   4.0   55.61  885.35 v input11598/Y (HB2xp67_ASAP7_75t_R)

**scan_out[7] in flat timing.** The path runs from the ISO bit of ``CTRL``
(``u_reg_port.ctrl_iso``) at the band's west end through lane 7's clamp and
back to ``scan_out[7]`` on the west edge, at +0.3 ps. The ISO bit is
clocked at 338.2 ps late at SS, behind nine levels, and the reference
register at 279.6 ps early, a skew of -58.6 ps. Of its 367.4 ps data path,
84.8 ps (23 %) is net delay, mostly on the three nets that carry the
clamp's output back across the band (21.4, 29.2 and 15.8 ps), and 282.5 ps
is cell delay, which the long wires load as well. Against release 3.1 at
``top`` (+50.0 ps) the launch came 57.9 ps later, the reference 43.1 ps
later and the data path 33.6 ps longer. Release 3.1's flat run does not list
the path among its 20 worst (the 20th reads +39.3 ps).

6 What was read and what was not
================================

This run read both releases' routed tops, their kept 1.0 GHz netlists and
SS and FF parasitics, the tile's SS and FF views, the flow's clock reports
and the clock stage's log. It did not read the clock stage's database
(``4_1_cts.odb``), sign-off's own timing reports or its extraction of the
run, and it did not time the 900 MHz grade. Setup and hold were timed in the
flat timer at both levels, not in sign-off's timer. Why the tree builder
kept the buffer distance in 4.0 and not in 3.1, and why it placed the root
buffer west of the port, rests on its reports and the tree's shape, and was
not tried with other settings. The global route's overflow (run 41) was
not traced again.

