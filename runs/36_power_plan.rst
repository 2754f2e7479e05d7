=================================================
Run 36: power plan of release 3.1
=================================================

Release 3.1 is a drop-in replacement for release 3.0 whose top draws at most
27.79 mW at TT on the bench's sustained eight-wide workload at 1.0 GHz, the
900 MHz figure of release 3.0 (run 33). Release 3.0 draws 30.12 mW there:
eight tiles of 2.078 mW and a band of 13.49 mW. The cut is 2.33 mW, 7.7 %.
This record gives the plan: each large cause of power in release 3.0 (run 35),
its fix at the cause, the estimated saving, the cost and the test that covers
the function, and the trial layouts that decided between the fixes. The
figures of the final layout are run 37's. The plan was reviewed before the
final layout (design review, section 8), and its text below carries the
fixes of that review.

1 What does not scale with the clock
====================================

Release 3.0's power rose 8.4 % for 11.1 % more clock, which reads as about
6.8 mW that does not scale with frequency. It is not leakage. Leakage at TT
is 0.068 mW in the band and 0.0027 mW in each tile, 0.090 mW in all (0.3 %),
of which 0.060 mW is the band's SLVT cells; returning every SLVT cell to LVT
would save at most that. The cause lies in the workload itself. Its
register-port phases run on ``rp_clk`` (10 ns) and take the same time at
both grades, so the run takes 4,094 cycles at 1.111 ns and 4,219 cycles at
1.0 ns, and ends at 4,548.7 and 4,218.7 ns by the bench's own report. The
data toggles are the same in both runs, so their rate rises by 4,548.7 /
4,218.7 = 1.078, while the clock's rises by 1.111: over the 101,219 pins
that the workload annotates, the median ratio of toggle rates is 1.078.
This is a property of the locked workload and the same method at both
grades, not a saving.

2 Causes and fixes
==================

The split of run 35 names five large causes. The following table gives each
with its fix, the saving estimated before the trials, and the cost. Savings
are at TT and 1.0 GHz for the whole top (eight tiles and the band).

=====  ==================================  ==================================  ========  ==================================
Cause  Where the power goes                Fix at the cause                    Estimate  Cost
=====  ==================================  ==================================  ========  ==================================
C1     The tile's window registers: the    Each pair of window bytes has its   1.7 mW    16 clock gates a tile and their
       input register and decode A's copy  own gate, open only for the bytes             mark terms (decode A's alone
       load all 16 bytes (0.58 mW a tile,  that decode can read (section 14.1            took the tile to 61.1 %, trial
       4.6 mW in all). Decode reads no     of the specification)                         A); decode A's paths start
       byte ahead of the start mark, and                                                 behind the new gates
       past byte start + 10 none beyond
       the last end mark.
C2     The tile's output buffer head is    The head's gate opens to load an    0.3 mW    two gates
       clocked in every cycle that the     entry, to empty the head, and on a
       band takes, loading zeros while     flush or reset, which load zeros;
       empty (29 % of the run)             an empty head already holds zeros
C3     Register clock pins of micro-op     Bits [95:72] of S0 and S1 (the      0.25 mW   16 clock gates, 16 flag
       data that does not change: the      upper immediate bytes, zero in                registers, 8 zero detectors
       upper immediate bytes are zero in   most micro-ops) have their own                (about 20 um2 in the band)
       most micro-ops                      gates, open while the value held
                                           or taken is not zero
C4     The band's clock tree: gated        S1 registers stay in their lane's   0.3 mW    none in area; placement of
       subtrees over scattered registers;  region, so that each S1 gate                  S1 changes
       S1 registers were placed as far as  drives one compact cluster
       the north strip
C5     Leakage by SLVT (0.060 mW)          none: the saving is below 0.1 mW    --        --
=====  ==================================  ==================================  ========  ==================================

A sixth fix came out of the trials (section 5): C6, clock nets routed first
and near their shortest, which the repair after the tree had assumed, gave
the band 0.76 mW back in repair and clock power and made its clock arrivals
follow the tree's estimate more closely.

C1 and C3 add cells, and release 3.0's tile stood at 60.4 % and its band at
52.9 %, against 61 % and 53 %. Synthesis at its high effort, which keeps the
better of two builds, gives back the area: the tile's cells fall from 587.8
to 580.3 um2 and the band's from 2,827.9 to 2,781.5 um2 on release 3.0's
RTL, at the same 900 MHz budgets.

Rejected, with the trial or reason:

* Clock trees of BUFx4 and BUFx8 only, with a BUFx4 root (trial B): the
  band's clock power fell from 3.58 to 2.69 mW, but its registers arrived
  about 100 ps later than the tiles', which the 30 ps arrival limit does not
  allow, and the tile's power rose, since the tree added a level under each
  small gate.
* A BUFx8 root with the stock buffer list (trial F): 0.1 mW less in the band
  than trial E, but the top's setup at the flow fell from +18.1 to +0.3 ps and
  SLVT rose to 23.4 %.
* Gating each S2 slot by its own valid: the slot's valid comes out of the
  crossbar's select, the top's critical path (the synthesis estimate's
  latest path), and a gate enable must settle before the gate's earlier
  clock.
* Gating the tile's decode B register and output buffer by zero fields: no
  area is left in the tile (60.9 % with C1).
* Gating the queue head's upper immediate bytes: it added 75 um2 with its
  zero detectors (band 53.4 %), over the limit.
* A shorter queue: it changes when ``win_ready`` and credits act, so the
  macro would no longer be cycle-compatible.

3 Function and tests
====================

Every fix keeps each register's value, cycle by cycle, equal to release
3.0's wherever the value is read. C2 and C3 keep it equal everywhere: a gate
stays closed only where the register already holds what it would load
(zeros into an empty head; zero upper bytes over zero upper bytes). C1 keeps
old bytes only where decode reads no byte, so ports and every read register
see release 3.0's values. The tests are:

* the locked bench at both grades, unchanged, on RTL and on both netlists
  (sign-off's bench and gatesim), which compares every micro-op and side
  band with the reference model on random windows with start marks at every
  position;
* assertions in the RTL, which the bench runs: an empty head holds zeros; a
  clear upper-byte flag stands for zero upper bytes at S0 and S1;
* equivalence of RTL and netlists, and the scan shift simulation through
  every chain (the new gates take ``scan_en`` on their test enable, so they
  are open in shift and follow their enable in capture, as the others do).

A gate enable held at 1 changes no port, so mutants of the new enables may
survive the locked bench; each survivor is listed in run 38.

4 Trial layouts
===============

Each trial was built from synthesis to the routed and filled layout in a
folder of its own, and sign-off's power part (with its extraction) timed it
at TT on the locked workload at 1.0 ns; the top's band figure is sign-off's
``power_mw`` without the tiles, and the top adds eight tiles at the tile's
figure. Setup is the layout tool's own figure on its extraction after the
ECO stage, which read release 3.0's top 11.8 ps below sign-off (run 33).
Trials A to F ran with 4 threads, the others with 8, as ``make signoff``
does. Arrival is ``make check-arrival GRADE=1ghz`` on the trial's sign-off
parasitics, where it was run.

=====  ============================================  ======  ======  ======  ==========  ============  ========
Trial  Change                                        Tile    Band    Top     Tile, top   Utilization   Arrival
                                                     mW      mW      mW      setup ps    tile, band %  SS ps
=====  ============================================  ======  ======  ======  ==========  ============  ========
3.0    release 3.0 (run 33)                          2.078   13.491  30.12   +53.6,      60.4, 52.9    29.1
                                                                             +27.2
A      C1 in decode A only, C2                       1.975   13.947  29.75   +65.5,      61.1, 52.9    --
                                                                             +6.5
B      A with a tree of BUFx4 and BUFx8 only         2.002   12.941  28.96   +58.9,      61.1, 52.9    --
                                                                             +22.7
C      A with C4 (S1 in its lane's region)           1.975   13.267  29.07   +65.5,      61.1, 52.9    38.7
                                                                             +3.5
E      C1 in full, C4, synthesis at high effort      1.861   12.975  27.86   +8.7,       60.9, 52.2    --
                                                                             +18.1
F      E with a BUFx8 root in the top                1.861   12.876  27.76   +8.7,       60.9, 52.2    --
                                                                             +0.3
H      E with C3                                     1.867   12.864  27.80   +11.2,      60.9, 52.6    31.8
                                                                             -2.7
I      H with a flat term for each pair (PR-1)       1.812   13.409  27.90   +26.7,      61.1, 52.6    --
                                                                             +10.6
J      K with leaf clusters driven by BUFx8          1.833   13.406  28.07   +10.6,      60.8, 52.6    --
                                                                             +9.2
K      I with the best of four synthesis builds      1.811   13.425  27.91   +26.5,      60.8, 52.5    38.6
                                                                             +22.8
M      K with clock routes limited (C6)              1.811   12.661  27.15   +26.2,      60.8, 52.5    34.4
                                                                             +31.3
R      M with late ungated registers moved (C7)      1.811   --      --      +26.2,      60.8, 52.5    25.2
                                                                             +31.4
=====  ============================================  ======  ======  ======  ==========  ============  ========

B's band registers arrived about 40 ps later than trial A's after the tree,
too late for the tiles. F's BUFx8 root cost the top's setup and took SLVT to
23.4 %. J's BUFx8 leaf drivers drew more power than the tree builder's own
choice. Three more trials changed nothing that was kept:

* L: giving back setup slack above 15 ps for power on K's routed top
  (``repair_timing -recover_power``) found nothing to give: its only changes
  were hold repairs.
* N: no setup repair on the global routes of M. The crossbar's paths read
  -143 ps there on K, and that repair resized 9,885 cells and put in 727;
  without it the routed top read -52.5 ps, and the ECO stage's repair on
  the extracted wires left -11.9 ps. The repair on the global routes stays.
* O and P: M with the band's early clock leaves weakened after routing, and
  with the north strip closed to all but the window-ready registers during
  global placement. Neither narrowed the band's registers on tile paths
  (flow's extraction 243.9 to 281.6 ps and 269.5 to 302.6 ps at SS), since a
  weaker leaf sped up its neighbours and the late leaves were not in the
  strip.

K and M differ only in the routes of the clock nets (C6, below), yet the
band drew 0.76 mW less, 0.43 mW of it in repair buffers and 0.24 mW in the
clock network.

5 Clock routes (C6)
===================

The trials' routed clock arrivals were compared with the tree builder's
estimate register by register. On trial K the band's registers arrived
255.3 to 273.8 ps at SS after the tree and 268.4 to 308.7 ps after routing:
the median leaf gained 16 to 21 ps, but the ungated control registers at the
band's middle (the valid bits, the flush, the running offset) gained up to
40 ps, and the repair after the tree, which reads the estimate, had sized
cells against it. The route and ECO stages now give each clock net a length
limit of 1.3 times its pins' half perimeter, so that the routers take clock
nets first and keep them near their shortest (``clock_route_stretch``).
On trial M the latest registers gained 34 ps and the median 18 ps, and the
band's power fell by 0.76 mW.

6 Clock arrival (C7)
====================

Review finding R3-1 asks for tile and band registers on one path within
25 ps at SS, at the cause of release 3.0's 29.1 ps. On trial M, timed flat on
its sign-off parasitics, every tile missed the specification's 30 ps (32.8
to 34.4 ps at SS, 21.7 to 22.3 ps at FF): the band's registers on tile
paths lay within 244.6 to 268.3 ps at SS but for the S1 and S0 valid bits
of lanes 2 and 3, at 276.7 and 277.5 ps. These are ungated registers, which
the tree builder balanced against the gated rows by strings of small
buffers (two BUFx4 of 34 to 45 ps each behind the valid bits' leaf), and
those strings came out of routing slower than estimated. The strip's S1
registers of release 3.0 were gone (C4), and the clock routes' limit (C6)
had already taken the latest leaves from 40 to 34 ps over the estimate.

The top's ECO stage now moves each ungated band register on a tile path
that arrives more than 22 ps after the earliest of them to the nearest net
of the ungated tree, within 20 um, whose loads see the clock inside that
window; the nets carry the same clock, so only the arrival changes. On
trial R it moved five registers (the valid bits of lanes 2 and 3 from 281.6
to 250.6 ps at SS on the flow's extraction) and left two at 268.8 ps for
want of a net within reach. ``make check-arrival GRADE=1ghz`` on R's
sign-off parasitics then read 23.5 to 25.2 ps at SS and 17.6 to 19.9 ps at
FF, with setup unchanged (+31.4 ps at the flow). The tile-balance cells
that release 3.0's ECO stage puts ahead of early tiles stay as they were.

Tried and dropped: trial O weakened the early leaves' buffers after
routing instead, which sped up their neighbours (the early end moved from
243.9 to 239.8 ps); trial P closed the north strip to all but the
window-ready registers during global placement, which left the range at
33 ps and the setup at +9.7 ps; trial Q tightened the clock routes' limit
to 1.15 times the half perimeter, which left the top at +2.7 ps and one
tile 44 ps from its band.

7 Tile metal at the tile's edges
================================

The first ``make signoff`` of these sources (trial M's layout) failed the
top's LVS on one short, ``net15919`` to ``u_lane2_scan_out``, and its DRC on
two M5 markers at (74.14, 27.18) and (74.12, 27.31). A top net had dropped a
via 0.28 um inside lane 2's south edge, where the tile's abstract leaves M5
open for its pins, onto a jog of the tile's own ``scan_out`` route. The ECO
stage now finds the tile's M5 metal in its edge bands away from its pins
(``flow/tile_bands.py``, from both levels' DEFs), closes it to the top's
routes and routes again each top net that touches it: on the layout of
trial R one net, which sign-off's routing and LVS checks then passed (trial
R6). Utilization, power and arrival do not depend on it. The script reads
only DEF text, and stops on a DEF without nets, pins or a placed tile.

