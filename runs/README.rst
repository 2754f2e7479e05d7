===============================
toadfish-dec decode stage: runs
===============================

The RTL was frozen at run 14, and the specification's limits hold its outline
as die-area goals (246.888 x 70.470 um for the top, 27.918 x 40.770 um for
the tile). Runs 16 and 17 are release 1.0's ``make signoff`` from a clean
checkout and its release run; runs 21 and 22 are release 1.1's. Release
1.2 is release 1.1 with ECO 1, made on release 1.1's layouts (run 23); runs
25 and 26 are its ``make signoff`` from a clean checkout, which signs off
release 1.1 and the ECO, and its hand-off and release runs, and
``runs/signoff.csv`` recorded run 25's figures of all four configurations.
Run 24 was a first such ``make signoff`` whose ECO top read a wrong start
file. Release 2.0 folds ECO 1 into the sources and adds spare cells: run 27
is its working build, and runs 28 and 29 are its ``make signoff`` from a
clean checkout and its hand-off and release runs, whose figures
``runs/signoff.csv`` now holds. Release 2.1 is release 2.0 with ECO 2, made
in metal alone on release 2.0's spare cells: run 30 is its ``make
signoff`` from a clean checkout, which signs off release 2.0 and the ECO,
with the trials of the working build in its record, and run 31 its hand-off
and release runs. Release 3.0 lays release 2.1's function out anew and signs
it off at 900 MHz and at 1.0 GHz: run 32 is its timing plan with the working
builds, run 33 its ``make signoff`` from a clean checkout at both grades and
run 34 its hand-off and release runs. Release 3.1 cuts the 1.0 GHz grade's
power: run 35 splits release 3.0's power, run 36 is the power plan with its
trial layouts, run 37 release 3.1's ``make signoff`` from a clean checkout
and run 38 its hand-off, narrow-mode power and release runs. Release 4.0
lays the same decoder out in an outline 8.6 % smaller: run 39 splits release
3.1's area, run 40 is the area plan with its trial layouts, run 41 release
4.0's ``make signoff`` from a clean checkout and run 42 its hand-off and
release runs. Release 4.1 brings the 1.0 GHz grade's margins back on
release 4.0's outline, as a drop-in: run 43 traces release 4.0's clock tree
and worst paths against release 3.1's, run 44 is the margin plan with its
trial layouts, run 45 release 4.1's ``make signoff`` from a clean checkout
and run 46 its hand-off and release runs. Release 4.2 times the scan
enable in shift on release 4.1's layouts: run 47 gives the check that
failed before and the constraint trials, run 48 is release 4.2's ``make
signoff`` from a clean checkout and run 49 its hand-off and release runs.
``runs/signoff.csv`` now holds run 48's figures of the four
configurations. From run 32 on, the table's WNS is at the 1.0 GHz grade (1000 ps),
the grade that binds. Rows 18 and 20 are series of layouts with partial sign-off runs, each
described in its record.

1 Run table
===========

Each run that decided something has a record in this folder, named by its
number. The following table gives the figures of each run at the stage it
reached. Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty. Placement runs use estimated parasitics and ideal clocks, so
their hold figures are not sign-off figures. From run 07 on, hold is at FF
and the routed figures are sign-off's own, on its extracted parasitics. A dash
marks a figure that the stage does not give.

====  ========  ==========================  ========  ========  =========  ========  =====  ==========
Run   Level     Stage reached               WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
====  ========  ==========================  ========  ========  =========  ========  =====  ==========
01    dec_lane  floorplan, outline study    --        --        --         --        --     586.2
02    dec_lane  repaired placement          75.9      0         18.4       --        --     689.8
03    dec_top   synthesis, reset budgets    --        --        --         --        --     --
04    dec_top   floorplan, power grid       --        --        --         --        --     --
05    dec_top   band regions, placement     86.9      0         20.0       --        --     --
06    dec_top   repaired placement          86.9      0         20.0       --        --     4027.9
07    dec_lane  routed, GDS, views          146.0     0         13.1       0         0      731.9
08    dec_top   clock tree                  40.1      0         8.6        --        --     3724.4
09    dec_top   routed, GDS                 81.0      0         7.3        0         0      3886.7
10    dec_top   power mesh and bumps        --        --        --         --        --     --
11    dec_lane  whole sign-off, first       146.0     0         13.1       0         0      731.9
12    dec_top   whole sign-off, first       81.0      0         7.3        0         0      3887.2
13    dec_top   IR drop, bump map           --        --        --         --        --     --
14    both      whole sign-off, PASS        146.9     0         8.9        0         0      730.4
                (dec_lane)
14    both      whole sign-off, PASS        72.0      0         7.1        0         0      3956.8
                (dec_top)
15    both      clean make signoff, top     46.3      0         10.3       0         0      3906.1
                FAIL on narrow budgets
16    both      clean make signoff, PASS    71.9      0         10.2       0         0      697.4
                (dec_lane)
16    both      clean make signoff, PASS    46.3      0         10.3       0         0      3906.1
                (dec_top)
17    both      release 1.0, PASS           71.9      0         10.2       0         0      697.4
                (dec_lane)
17    both      release 1.0, PASS           46.3      0         10.3       0         0      3906.1
                (dec_top)
18    dec_top   clock gates by column,      92.0      0         9.5        0         0      3822.7
                views, tile balance
19    both      clean make signoff, PASS;   71.9      0         10.2       0         0      697.4
                hand-off FAIL (dec_lane)
19    both      clean make signoff, PASS;   92.0      0         9.5        0         0      3822.7
                hand-off FAIL (dec_top)
20    dec_top   hold on extracted wires,    79.7      0         8.2        0         0      3804.9
                model anchors
21    both      clean make signoff, PASS    71.9      0         10.2       0         0      697.4
                (dec_lane)
21    both      clean make signoff, PASS    79.7      0         8.2        0         0      3804.9
                (dec_top)
22    both      release 1.1, PASS           71.9      0         10.2       0         0      697.4
                (dec_lane)
22    both      release 1.1, PASS           79.7      0         8.2        0         0      3804.9
                (dec_top)
23    dec_lane  ECO 1 on release 1.1's      71.9      0         10.2       0         0      697.8
                tile, PASS
23    dec_top   ECO 1 tile views, top       79.7      0         8.2        0         0      3804.9
                unchanged, OPEN
24    both      clean make signoff, ECO     79.7      0         8.2        0         0      3804.9
                top frozen start missing
25    both      clean make signoff,         71.9      0         10.2       0         0      697.8
                ECO tile PASS, top OPEN
26    both      release 1.2 hand-off and    79.7      0         8.2        0         0      3804.9
                release runs
27    both      release 2.0 with spares,    79.0      0         11.3       0         0      703.0
                working build (dec_lane)
27    both      release 2.0 with spares,    80.8      0         9.9        0         0      3853.9
                top FAIL on record only
28    both      clean make signoff, PASS    79.0      0         11.3       0         0      703.0
                (dec_lane)
28    both      clean make signoff, PASS    80.8      0         9.9        0         0      3853.9
                (dec_top)
29    both      release 2.0 hand-off and    80.8      0         9.9        0         0      3853.9
                release runs, PASS
30    both      ECO 2 on release 2.0's      44.5      0         11.1       0         0      703.0
                spares, clean make
                signoff, PASS (dec_lane)
30    both      ECO 2 on release 2.0's      80.2      0         9.9        0         0      3853.9
                spares, clean make
                signoff, PASS (dec_top)
31    both      release 2.1 hand-off and    80.2      0         9.9        0         0      3853.9
                release runs
32    both      1.0 GHz timing plan,        45.0      0         10.3       0         0      --
                working builds (dec_lane)
32    both      1.0 GHz timing plan,        42.7      0         10.3       0         0      --
                working builds (dec_top)
33    both      clean make signoff at       65.3      0         9.7        0         0      702.8
                both grades, PASS
                (dec_lane_1ghz)
33    both      clean make signoff at       39.0      0         6.3        0         0      3842.2
                both grades, PASS
                (dec_top_1ghz)
35    both      power split of release      --        --        --         --        --     --
                3.0, both grades
36    both      power plan, trial layouts   26.2      0         9.9        0         0      --
                (trial M, dec_lane)
36    both      power plan, trial layouts   31.4      0         7.2        0         0      --
                (trial R, dec_top)
37    both      clean make signoff of       33.6      0         10.4       0         0      709.1
                release 3.1, PASS
                (dec_lane_1ghz)
37    both      clean make signoff of       34.2      0         6.4        0         0      3762.5
                release 3.1, PASS
                (dec_top_1ghz)
39    both      area split of release 3.1   --        --        --         --        --     --
40    dec_top   area plan, trial 1          15.2      0         7.3        0         0      3426.3
40    dec_top   area plan, trial 2          -0.1      -0.1      3.6        0         0      3202.1
41    both      clean make signoff of       33.6      0         10.4       0         0      709.1
                release 4.0, PASS
                (dec_lane_1ghz)
41    both      clean make signoff of       6.3       0         3.9        0         0      3203.3
                release 4.0, PASS
                (dec_top_1ghz)
43    both      clock tree and worst        --        --        --         --        --     --
                paths, 3.1 and 4.0
44    dec_top   margin plan, trial V2       24.9      0         6.8        0         0      3274.4
44    dec_top   margin plan, trial W5       35.1      0         6.3        0         0      3275.2
45    both      clean make signoff of       33.6      0         10.4       0         0      709.1
                release 4.1, PASS
                (dec_lane_1ghz)
45    both      clean make signoff of       35.1      0         6.3        0         0      3276.4
                release 4.1, PASS
                (dec_top_1ghz)
46    both      release 4.1 hand-off and    35.1      0         6.3        0         0      3276.4
                release runs
47    both      scan enable timing, trial   35.1      0         6.3        0         0      3276.4
                B (dec_top)
48    both      clean make signoff of       33.6      0         10.4       0         0      709.1
                release 4.2, PASS
                (dec_lane_1ghz)
48    both      clean make signoff of       35.1      0         6.3        0         0      3276.4
                release 4.2, PASS
                (dec_top_1ghz)
49    both      release 4.2 hand-off and    35.1      0         6.3        0         0      3276.4
                release runs
====  ========  ==========================  ========  ========  =========  ========  =====  ==========

From run 16 on, the overflow column counts gcell edges over their real
capacity. Global routing leaves 3,284 edges of the tile and 2,332 of the top
over the capacity less its adjustment, each with free tracks.

2 Cell counts at first synthesis
================================

The first synthesis of each level at SS gave the counts below, against the
plan's estimates. The tile came out at about a quarter of its estimate. Its
function is complete (specification section 4), so the planned size was
corrected and neither padded nor cut. ``QUEUE_DEPTH`` was set to 16, which
comes nearest the band's estimate of 18,000 cells.

===========================  ========  ======  ==========  ===============
Level                        Cells     Flops   Area (um2)  Plan's estimate
===========================  ========  ======  ==========  ===============
dec_lane                     4,204     719     586.2       20,000
dec_top band, depth 16       17,206    4,883   2,649       18,000
dec_top band, depth 8        14,714    4,007   2,252       18,000
===========================  ========  ======  ==========  ===============

The band figures come from the band's first synthesis with the tile as a
black box. The tile figure is that of run 01.

3 Utilization
=============

The following table gives the utilization of the tile over its core and of
the band over its rows at the floorplan, after placement repair and after
routing, as ``make utilization`` takes it (specification, section 13). Run
14's figures were measured on its commit rebuilt, which gave the same layout.

=====  ========  =========  ======  ======
Run    Level     Floorplan  Placed  Routed
=====  ========  =========  ======  ======
14     dec_lane  59.9 %     65.6 %  68.6 %
14     band      51.9 %     53.8 %  59.6 %
16     dec_lane  59.9 %     63.3 %  65.5 %
16     band      52.4 %     53.6 %  58.9 %
19     band      52.4 %     53.3 %  57.5 %
21     dec_lane  59.9 %     63.3 %  65.5 %
21     band      52.4 %     53.3 %  57.2 %
25     dec_lane  59.9 %     63.3 %  65.5 %
25     band      52.4 %     53.3 %  57.2 %
28     dec_lane  60.4 %     63.7 %  66.0 %
28     band      52.9 %     53.9 %  57.7 %
=====  ========  =========  ======  ======

Run 25's ECO tile is release 1.1's with four cells of 0.38 um2 added, which
leaves its routed figure at 65.5 %; its floorplan and placed figures are
release 1.1's, from which it starts, and its band is release 1.1's. From
run 28 on every figure counts the spare cells, which take 1.0 point of the
tile's floorplan figure (59.4 % without them) and 0.5 of the band's
(52.4 %).

The routed cells of runs 16 and 21 fall into the following classes, by the
names that the layout tool gives the cells it adds. The tile's did not
change. In run 21 the band's clock gate copies count as synthesized and its
tile balance buffers as clock buffers.

====================  ================  ================  ================
Class                 dec_lane          band, run 16      band, run 21
====================  ================  ================  ================
synthesized           3,901 / 613.6     17,467 / 3,076.2  17,529 / 3,085.8
port buffers          280 / 19.5        960 / 70.3        961 / 70.6
repair buffering      128 / 12.1        2,139 / 188.6     2,153 / 212.8
rebuilt logic         289 / 28.1        1,025 / 111.7     802 / 79.5
hold buffers          188 / 15.5        2,445 / 154.7     578 / 34.0
clock buffers         41 / 8.6          318 / 74.3        537 / 84.5
tie cells             1 / 0.0           10 / 0.4          10 / 0.4
====================  ================  ================  ================

Each entry gives cells and area in um2, over the band's rows; the north
strip's cells are left out, so the band's hold buffers are fewer than the
top's hold cells in ``make hold-classes`` (2,480 and 673).

