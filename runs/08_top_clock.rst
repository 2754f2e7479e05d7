=====================================================
Top: clock tree against the tiles' insertion delay
=====================================================

1 Run
=====

The top's clock was built twice on the same repaired placement, with the
tiles' timing views from the routed tile (insertion delay 142.7 ps at SS and
83.8 ps at FF at a 20 ps input slew), LVT buffers and a skew limit of 30 ps.
Each was judged by the clock's arrival, midway between early and late, at the
band's registers under each tile and at each tile's own registers (its pin's
arrival and its view's insertion delay), on placement estimates.

2 Trunk and taps
================

The first tree was a script of its own. A root at the middle of the band fed
a trunk of equal branches on M6 and M7 with twice the width and spacing,
which halved the band, then each half and each quarter, and ended in a tap
under the middle of each tile. Each tap drove its tile's clock pin and, by
location, the band's gates and free registers under that tile. Gates whose
registers lay under several tiles were copied into each of those columns (49
copies of 35 gates), and the tree builder then built the trees under the taps
and the gates.

Built in one call, the taps' trees took the gates for registers and delayed
them to the tiles' insertion delay, so the gated registers came about 90 ps
late. With the gates' trees built first, the taps' trees counted the time
behind each gate, but they still left the band's registers spread widely::

    column  registers      min     mean      max   tile pin     tile
    2            490    273.2    299.1    362.8      142.2    284.9
    4            529    273.8    278.0    291.5      140.0    282.7

3 Tree builder alone
====================

The tree builder, with the tiles' clock pins as sinks whose insertion delay it
takes from their views, balanced the gated and free registers and the tiles
together::

    column  registers      min     mean      max   tile pin     tile
    2            492    239.4    247.6    256.3      102.3    245.0
    4            531    239.3    247.5    257.4      101.8    244.5

The following table compares the two at SS.

================  =============  ==============  ================  ==========
Tree              Band (ps)      Tiles (ps)      Spread (ps)       Latency
================  =============  ==============  ================  ==========
trunk and taps    273 to 363     283 to 285      90                285 mean
tree builder      234 to 258     244 to 249      24                248 mean
================  =============  ==============  ================  ==========

4 Decision
==========

The tree builder's tree is kept, since it does better on every count. The
design of the plan survives in it: the levels of the tree that drive only its
own buffers reach no register or tile, so they route on M6 and M7 (the top's
clock layers are set to M6 to M7), and they get a rule of twice the width and
spacing (19 nets), which the script finds by tracing the tree from the clk
port. In the routed top these nets carry 529 um of wire on M6 and 389 um on
M7, and 30 um below M6 on the way into their buffers' pins. rp_clk gets its
own tree of 75 registers at the band's west end.

On the routed top the tiles' registers see the clock at 250 to 256 ps at SS
(pin and view), and the 1,327 band registers that share a path with a tile
at 249 to 276 ps, so that all of them arrive within 27 ps at SS and 26 ps at
FF. Across all the band's registers the spread is 33 ps at SS: nine S1
registers of lane 2, behind their gate, come at 283 ps, and share no path
with a tile. The stage reports give these figures in each stage's
``.columns`` file.

5 Not checked
=============

Flat timing through the tiles, which would show the arrival at the tiles'
registers directly, was not run.
