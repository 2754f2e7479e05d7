=================================================
Run 40: area plan of release 4.0
=================================================

Release 4.0 lays release 3.1's decoder out in an outline of at most
16,000 um2, 8.0 % under release 3.1's 17,398 um2, at the specification's
utilizations (60 % in each tile and 52 % in the band, within one point, at
the floorplan). The function, the port list, the pin sides and lane order,
the reset behaviour, the latency of 7 cycles and the throughput of 8.0 and
4.0 micro-ops a cycle stay. This record gives the plan: each large cause of
area (run 39), its fix at the cause, the estimated saving, the cost and the
test that covers the function, the causes rejected with their figures, and
the trial layouts that decided. The figures of the final layout are run 41's.
The plan was reviewed before the final layout (design review, section 9).

1 What sizes the outline
========================

The floorplan counts the synthesized netlist with its scan twins, the
spares and one BUFx2 for each port but the window inputs, so only a smaller
netlist, fewer spares or a smaller die split can shrink the outline. Repair,
hold cells, the clock tree and the layout's own port buffers fill rows that
the utilization already leaves free. The tile row sets the die's
width and the band's rows most of its height, and the outline must stay at
3.45 to 3.55 to 1. The tile's cells fill its core to 60.8 %, so the tile has
no room to shrink unless its netlist does, and no fix below shrinks the
tile's netlist by more than 1 % (section 3). The outline therefore shrinks
by a shorter band and a narrower tile row together.

2 Causes and fixes
==================

The accepted fixes are given in the following table. Savings are estimated
before the trials; die figures are at the outline that the fixes allow
together.

=====  =================================  =================================  ======================  ==================================
Cause  Fix at the cause                   Estimated saving                   Cost                    Test of the function
=====  =================================  =================================  ======================  ==================================
A1     ``QUEUE_DEPTH`` 8, within the      864 registers, 349 um2 of the      Under a stalled rename  The locked bench at depth 8 on RTL
       architects' 8 to 16: the waiting   synthesized band and 64 um2 of     the band stops one row  and both netlists, at both grades:
       row goes, and a row that waits     scan twins; 795 um2 of band rows   earlier and             its flow model finds the depth
       for credits holds S2, as the       at 52 %                            ``win_ready`` falls a   from the ports and checks every
       specification has allowed at                                          cycle sooner (section   stall case; the RTL's occupancy
       depth 8                                                               2)                      and credit assertions
A3     The stack engine's long spans      147 registers, 54 um2 routed, 66   S0's long spans take    ``tests/stack_retime``: release
       leave S0 as one word: S0 ends      um2 of the synthesized band with   one 8-bit adder (about  3.1's and 4.0's engines agree on
       each carry-save pair with its      the S1 adders that ended their     60 ps at SS) from 113   every output over 400,000 random
       8-bit prefix adder                 chains                             ps of setup at 1.0      cycles; the bench's ``stack`` and
                                                                             GHz, and S1 gains it    ``random`` runs; equivalence of
                                                                                                     both netlists to the RTL
A2     Channels narrowed to the smallest  12.26 um of the die's width with   Less routing room on    The floorplan check (channels of 1
       tile step that still lets a band   the tile row unchanged (7 x 1.728  M3 and M5 between band  to 10 um, outline 3.45 to 3.55 to
       at 52 +- 1 % give 3.45 to 3.55 to  um and the 0.162 um row end)       and strip; the shared   1, shared pins within the middle
       1 (544 sites, a channel of 1.458                                      pins at the middle      channel); sign-off's grid, LVS,
       um)                                                                   keep within the         DRC and IR
                                                                             channel's width
A6     The north strip closed to the      none in area: the first layout     none                    The floorplan check's strip
       band's cells (found in trial 1,    without it lost 24 % of wire and                           utilization; sign-off's routing
       section 5)                         0.95 mW                                                    and power figures
=====  =================================  =================================  ======================  ==================================

Synthesis of the top fell from 5,121 to 4,098 registers: the waiting row's
864, the 147 carry words and 12 of the queue's control registers. A1 and A3
take the band from 3,245.8 to 2,756.2 um2 at the floorplan,
15.1 % less (estimated 3,245.8 - 413 - 66 = 2,767). At the tile step of 544
sites the band needs 84 rows (52.6 % with its spares), and the die is
234.630 x 67.770 um, 15,901 um2, 3.46 to 1 (specification, section 13): 8.6 %
under release 3.1. With the channels of release 3.1 the same band would
take 80 rows at 52.5 %, in an outline of 246.888 x 66.690 um at 3.70 to 1;
and with the narrower channels alone release 3.1's band would take 99 rows,
in an outline of 234.630 x 71.820 um at 3.27 to 1. Neither fix reaches an
outline of 3.45 to 3.55 to 1 without the other.

Costs of the accepted fixes at the other figures:

* Hold at FF: none expected from A1 and A3 (both remove registers; S0's
  paths grow). Shorter band wires shorten some hold paths; the ECO stage
  repairs hold on extracted wires as before.
* Power: the waiting row was clocked only while a row waited, so A1 saves
  little; a band 10.6 % shorter and 5 % narrower shortens its wires.
* Clock arrival: the band's registers fall by 1,023, in a band 15 % smaller.
* IR: the same bumps at 50 um pitch on a die 5 % narrower and 4 % lower; the
  feed points move with the bumps (section 13's bump map).
* Back-pressure: the locked bench finds the depth from the ports (depth 16
  ruled out at cycle 589 of ``credits``, where ``win_ready`` is 0x00 one
  cycle after the band moved), and every run passes at depth 8. Release
  3.1's RTL (depth 16) and release 4.0's took, in the same runs, the
  following windows (a run of each on the RTL with Verilator):

  ============  ======  ===================  ===================
  Run           Cycles  Windows, depth 16    Windows, depth 8
  ============  ======  ===================  ===================
  ``credits``   5,318   6,408                6,400
  ``workload``  4,094   24,016               24,016
  ``narrow``    15,228  8,657                8,657
  ``flush``     6,092   5,609                5,609
  ``random``    --      8,199 in 3,374       7,418 in 3,239
                        cycles (2.43 a       cycles (2.29 a
                        cycle)               cycle)
  ============  ======  ===================  ===================

  Rename that stalls at random therefore sees about 6 % fewer windows a
  cycle at depth 8. The sustained workload, narrow mode and flushes are
  unchanged, and so is the latency without contention.
* Pin capacity: the tiles, their pins and their pitch are unchanged, so the
  north and south edges keep release 3.1's pitch over each lane; the shared
  pins at the middle share the channel's 1.458 um (section 4).

3 Rejected, with the figure
===========================

* A4, repair cells (297 um2 in the band, 25.5 um2 a tile): they do not size
  the outline. Synthesis at the 1.0 GHz grade, which binds, would need fewer
  of them but grows the synthesized netlist, which does: the top's
  synthesized netlist is 2,387.1 um2 at the 900 MHz budgets and 2,393.2 um2
  at the 1.0 GHz budgets, the tile's 584.5 and 588.8 um2 (a synthesis of
  release 4.0's RTL at each grade).
* A5, window inputs buffered twice (1,305 strip buffers, 93 um2): the strip
  stands at its least of four rows, and half of it would save 0.54 um of
  height (127 um2 of die) with the strip's VDD strap and spares to redraw,
  and the window inputs would reach the tiles' pins unbuffered at the top,
  which the port model and the hand-off's checks assume. Left for a later
  release.
* Micro-op bodies through S0 and S1 (1,600 registers, 635 um2): S2 reads
  every field, the crossbar moves all of them and folds ``disp``, and the
  7-cycle latency needs both stages. No register holds a bit that its reader
  ignores; the upper immediate bytes are gated for power already.
* Decode A's copy of the window (128 registers, 47.9 um2 a tile): decode B
  reads every byte position, bytes 3 to 15 from the ModRM position and any
  11 bytes from the start mark for microcode. A copy aligned to the start
  mark needs 15 bytes and a 16-way byte rotator ahead of decode A's
  registers, which saves one byte and adds the rotator.
* The output buffer's second entry (110 registers, 40.1 um2 a tile): the
  registered ``hold`` needs a skid entry, and the output buffer is the
  pipeline's narrowest point (110 bits against 161 in the input register
  and 224 in decode A).
* One-hot fields of decode A (``a_first_start``, ``a_modrm_at``, 32
  registers) in binary: about 23 registers less and two 4-to-16 decoders in
  decode B, some 5 um2 of a tile's 647.6 (0.8 %), too little to change the
  tile's outline, which moves by whole rows and sites and would move the
  pins of every lane.
* Sharing in the crossbar: slot k can take lane L's micro-op only for
  L >= (k - 1) / 2, which drops at most 12 of the 64 lane inputs of each
  row's data multiplexer. The registered counts' widths already bound the
  early lanes, so synthesis keeps few of those terms; not tried, since two
  band rows (the most it could give) change the outline by 0.8 % at most.
* Registering only the eight deltas in S0 (224 registers, 82 um2): the
  span adders would move into S1, which had 64 ps of setup at 1.0 GHz and
  SS (run 37), against about 120 ps of adders.
* The spare groups: the tile needs six groups for its 15 um reach (a grid
  of two by two reaches 16.2 um), and the top's 23 groups take 43.5 um2, of
  which one strip group could go (1.9 um2).

4 Pins and the middle channel
=============================

Each lane's 162 window pins on the north edge and 108 micro-op pins on the
south edge stay on M5 over their own tile, at release 3.1's pitch, since
the tiles keep their width. ``win_flush`` and its offset (9 pins) and
``crd_return``, ``clk`` and ``rst_n`` (6 pins) stand at the middle. Release
3.1 spread them over 2 um, inside its 3.19 um channel; in the narrower
channel that range reaches into lanes three and four, and trial 1 set
``win_flush`` between lane 3's last start and end marks. The pins now spread
over the channel's own width (1.458 um, 0.162 and 0.243 um apart), and the
floorplan check requires them within it. On trial 1's floorplan it failed:

.. code-block:: text

   FAIL pin crd_return[0] is not in the middle channel's width on the south edge
   FAIL pin crd_return[3] is not in the middle channel's width on the south edge
   FAIL pin win_flush is not in the middle channel's width on the north edge
   FAIL pin win_flush_offset[7] is not in the middle channel's width on the north edge
   5168 checked, 4 failed

5 Trial layouts
===============

Each trial is a full build of the top at 1.0 GHz from the committed RTL of
release 4.0 (809219f), the tile being release 3.1's, which the RTL leaves
unchanged. The figures are the flow's own, on its extracted wires; trial 1
also had a sign-off run of ``dec_top_1ghz``.

=======================  ===========  ===========  ===========  ===========
Figure                   Release 3.1  Trial 1      Trial 2      Final
                         (run 37)                               (run 41)
=======================  ===========  ===========  ===========  ===========
north strip              open         open         region       region
strip routed             57.3 %       97.0 %       --           --
placed setup (ps)        +48.2        +52.6        +73.3        --
global route setup (ps)  -23.0        -66.0        -34.1        --
gcells over capacity     2,177        5,985        2,938        --
HPWL after legalizing    273,274 um   311,991 um   243,211 um   --
routed wire              341,201 um   423,131 um   320,315 um   --
routed setup (ps)        +31.4        +15.2        -0.1         --
routed hold, FF (ps)     +7.2         +7.3         +3.6         --
SLVT                     15.6 %       23.3 %       15.1 %       --
band power (mW, TT)      12.66        13.62        --           --
=======================  ===========  ===========  ===========  ===========

Trial 1 placed 1,056 of the band's cells in the north strip (551 logic
cells, 340 repair buffers, 42 clock buffers and 122 registers), which the
band's density pushed out, and filled it to 97 % (2,484 cells there against
release 3.1's 1,713, of which 1,305 are the window port buffers). The band's nets climbed over the tiles: M7's wire went
from 30,966 to 72,178 um, and the band drew 0.95 mW more than release 3.1,
which would have taken the top over its 27.79 mW goal. Its sign-off run
passed every check but the record, the levels and the rebuilt clamp list
(setup +22.8 ps, hold +5.8 ps, IR, DRC and LVS clean). Trial 2 closes the
strip to the band's cells, which cut the placed wire by 22 % and the routed
wire by 24 %. Its one routed setup miss of 0.1 ps is ``scan_out[7]`` in
func, from the ISO register through lane 7's clamp to the west edge, a path
that the flow times with its own extraction; the final layout is trial 2's
flow, and run 41 gives sign-off's figures.
