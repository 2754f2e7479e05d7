===============================
toadfish-dec decode stage: runs
===============================

The RTL is frozen as of run 14, whose figures ``runs/signoff.csv`` records.
The outline that 60% in each tile and 52% in the band give is a die of
246.888 x 70.470 um (17,398 um2).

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
====  ========  ==========================  ========  ========  =========  ========  =====  ==========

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
