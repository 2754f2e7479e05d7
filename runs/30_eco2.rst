======================================================================
Run 30: ECO 2 on release 2.0's spare cells, and its clean make signoff
======================================================================

1 Change
========

ECO 2 (release 2.1) marks no-op instructions for rename (specification,
sections 5 and 7). In the tile, 90 without F3 as its last repeat prefix and
0F 1F /0 in the legacy 0F map, with stack class none, get idiom class 3. In
the band's idiom unit, idiom 3 of a micro-op that is neither microcode nor a
tracked update gets kind 6. Release 2.0's sources stay as they are. The
patches in ``eco/eco2`` (RTL, model, bench) are applied by make to a copy in
``build/eco2/src``. The change is made on release 2.0's routed databases in
metal alone, on the spare cells, by the spare stage of ``flow/eco_spare``.

2 Difference and gate list
==========================

Equivalence with registers paired by name, between release 2.0's routed
netlist and the patched RTL, gave the points that differ (run by hand in
the working build, and since then ``make ECO=eco2 eco-difference``, which
gives the same points). In the tile they
are the data of ``b_side[11]`` and ``b_side[12]``, the side band's idiom
field. In the top they are bits 1 and 2 of ``s1_kind`` of every lane (16
points). The top's run ended with no answer on the clock gates that the
clock stage copied by column, and its report listed the 16 points.

The gate list (``eco/eco2/gates.txt``) builds the new terms from the
registers that the RTL reads and from nets of release 2.0's netlist that
already carry part of them. Those nets were found by their function on
release 2.0's netlists with ``scripts/eco/signatures.py``, which simulates
the netlist on random register states, with the sixteen A-stage bits that
the tile's rule reads taken through all 65,536 combinations. Each band
lane's load enable of ``s1_kind`` was found as the net that selects between
the kind logic and the register's own output, and checked to do so on every
pattern. Its buffered copies carry the same signature, and the stage takes
the copy driven nearest to the gate.

3 Estimate and targets
======================

The following estimate was set as goals in ``signoff/dec_lane_eco2.toml``
and ``signoff/dec_top_eco2.toml`` before their first sign-off run, from the
trial mapping of section 5.

* No cell added, removed, resized or moved at either level, and fill,
  pins, ports, outline and clock tree unchanged. The top also keeps V7, M8,
  V8 and M9 as they are. Sign-off's ``layers`` key freezes the layers that
  it lists (one item for each, run 30's report).
* Nets routed again: in the tile the 27 whose pins change and a few
  neighbours beside the used spares, estimated at 30 (goal at most 60); in
  the top the 108 whose pins change and up to about 20 neighbours,
  estimated at 125 (goal at most 250). With the BUFx4 stage of section 5,
  the top's changed nets became 116.

4 Spare stage
=============

``make ECO=eco2 eco-eco-layouts`` ran the spare stage on release 2.0's
``6_final.odb`` of each level, the tile's first, then the top's with the ECO
tile's views, and wrote the final databases, netlists, GDS and the tile's
views (each corner in a session of its own) from them. In the working
build the stage took about 2 s for the tile and 35 s for the top. The
tile's nine gates use the following spares. The distance is from the point
that the gate list sets for the gate.

==================  =========  ============  ============  ========  ============
Spare               Cell       Group         Gate          Function  um from pins
==================  =========  ============  ============  ========  ============
``spare_w2_nor2``   NOR2xp33   ``spare_w2``  ``pp1``       INV       7.70
``spare_e0_nand3``  NAND3xp33  ``spare_e0``  ``not_op90``  NAND3     4.76
``spare_w1_aoi21``  AOI21xp5   ``spare_w1``  ``nop90``     AOI21     8.36
``spare_e0_and3``   AND3x1     ``spare_e0``  ``op1f``      AND3      5.81
``spare_w0_and3``   AND3x1     ``spare_w0``  ``nop1f``     AND3      12.38
``spare_w0_nor2``   NOR2xp33   ``spare_w0``  ``not_nop``   NOR2      6.09
``spare_e0_nor3``   NOR3xp33   ``spare_e0``  ``nop``       NOR3      7.35
``spare_e0_or2``    OR2x2      ``spare_e0``  ``idiom0``    OR2       1.49
``spare_e0_or3``    OR3x1      ``spare_e0``  ``idiom1``    OR2       0.32
==================  =========  ============  ============  ========  ============

The tile's AOI21 stands for ``90`` without F3, the two AND3 gates for
``0F 1F /0``, the NOR3 gates it with stack class none, and the two OR2 gates
set the idiom bits. The INV for ``a_pp[1]`` took a NOR2 with one input tied,
the nearest spare of that function. The top's 48 gates, six for each lane,
use the following spares.

==================  ========  ============  ==============  ========  ============
Spare               Cell      Group         Gate            Function  um from pins
==================  ========  ============  ==============  ========  ============
``spare_n0_nand2``  NAND2xp5  ``spare_n0``  ``other0``      NAND2     10.49
``spare_n0_nor3``   NOR3xp33  ``spare_n0``  ``marked0``     NOR3      7.79
``spare_n0_buf4``   BUFx4     ``spare_n0``  ``marked0_x4``  BUF4      0.32
``spare_s1_and2``   AND2x2    ``spare_s1``  ``nop0``        AND2      15.77
``spare_s1_or3``    OR3x1     ``spare_s1``  ``kind0_1``     OR2       15.28
``spare_s1_or2``    OR2x2     ``spare_s1``  ``kind0_2``     OR2       15.98
``spare_n1_nand2``  NAND2xp5  ``spare_n1``  ``other1``      NAND2     10.26
``spare_n1_nor3``   NOR3xp33  ``spare_n1``  ``marked1``     NOR3      5.55
``spare_n1_buf4``   BUFx4     ``spare_n1``  ``marked1_x4``  BUF4      0.32
``spare_s2_and2``   AND2x2    ``spare_s2``  ``nop1``        AND2      17.04
``spare_s2_or3``    OR3x1     ``spare_s2``  ``kind1_1``     OR2       16.55
``spare_n1_or3``    OR3x1     ``spare_n1``  ``kind1_2``     OR2       16.71
``spare_n2_oai21``  OAI21xp5  ``spare_n2``  ``other2``      NAND2     6.40
``spare_n2_nor3``   NOR3xp33  ``spare_n2``  ``marked2``     NOR3      1.06
``spare_n2_buf4``   BUFx4     ``spare_n2``  ``marked2_x4``  BUF4      0.32
``spare_n2_and2``   AND2x2    ``spare_n2``  ``nop2``        AND2      17.85
``spare_n2_or2``    OR2x2     ``spare_n2``  ``kind2_1``     OR2       17.31
``spare_s2_or2``    OR2x2     ``spare_s2``  ``kind2_2``     OR2       17.36
``spare_n5_oai21``  OAI21xp5  ``spare_n5``  ``other5``      NAND2     6.98
``spare_n5_nor3``   NOR3xp33  ``spare_n5``  ``marked5``     NOR3      4.43
``spare_n5_buf4``   BUFx4     ``spare_n5``  ``marked5_x4``  BUF4      1.46
``spare_n3_and2``   AND2x2    ``spare_n3``  ``nop5``        AND2      5.16
``spare_n3_or2``    OR2x2     ``spare_n3``  ``kind5_1``     OR2       4.62
``spare_n3_or3``    OR3x1     ``spare_n3``  ``kind5_2``     OR2       6.08
``spare_n3_nand2``  NAND2xp5  ``spare_n3``  ``other3``      NAND2     9.80
``spare_n3_nor3``   NOR3xp33  ``spare_n3``  ``marked3``     NOR3      8.96
``spare_n3_buf4``   BUFx4     ``spare_n3``  ``marked3_x4``  BUF4      0.32
``spare_s3_and2``   AND2x2    ``spare_s3``  ``nop3``        AND2      22.60
``spare_s3_or2``    OR2x2     ``spare_s3``  ``kind3_1``     OR2       22.92
``spare_s3_or3``    OR3x1     ``spare_s3``  ``kind3_2``     OR2       23.62
``spare_n4_oai21``  OAI21xp5  ``spare_n4``  ``other4``      NAND2     9.38
``spare_n4_nor3``   NOR3xp33  ``spare_n4``  ``marked4``     NOR3      8.96
``spare_n4_buf4``   BUFx4     ``spare_n4``  ``marked4_x4``  BUF4      1.46
``spare_n4_and2``   AND2x2    ``spare_n4``  ``nop4``        AND2      16.71
``spare_n4_or2``    OR2x2     ``spare_n4``  ``kind4_1``     OR2       16.17
``spare_n4_or3``    OR3x1     ``spare_n4``  ``kind4_2``     OR2       17.04
``spare_n6_aoi21``  AOI21xp5  ``spare_n6``  ``other6``      NAND2     10.42
``spare_n6_nor3``   NOR3xp33  ``spare_n6``  ``marked6``     NOR3      6.01
``spare_n6_buf4``   BUFx4     ``spare_n6``  ``marked6_x4``  BUF4      1.13
``spare_t5_and2``   AND2x2    ``spare_t5``  ``nop6``        AND2      7.75
``spare_t5_or3``    OR3x1     ``spare_t5``  ``kind6_1``     OR2       7.26
``spare_t5_or2``    OR2x2     ``spare_t5``  ``kind6_2``     OR2       7.96
``spare_n7_oai21``  OAI21xp5  ``spare_n7``  ``other7``      NAND2     13.19
``spare_n7_nor3``   NOR3xp33  ``spare_n7``  ``marked7``     NOR3      11.25
``spare_n7_buf4``   BUFx4     ``spare_n7``  ``marked7_x4``  BUF4      1.46
``spare_n7_and2``   AND2x2    ``spare_n7``  ``nop7``        AND2      10.83
``spare_n7_or2``    OR2x2     ``spare_n7``  ``kind7_1``     OR2       10.29
``spare_n7_or3``    OR3x1     ``spare_n7``  ``kind7_2``     OR2       11.15
==================  ========  ============  ==============  ========  ============

The gates of lanes 0 to 2 and 6 that stand beside ``s1_kind`` took south or
strip groups, since those registers stand 15 to 20 um from the north
groups. Every other input of a used spare stays on its group's tie net. No
flip-flop and no clamp was used, no clock net changed, and no new tile
output was needed, so the lone clamps stay unused.

The nets whose pins changed, each with its routed length and layers, are
given in ``runs/30_eco2_nets.txt``, written by ``make ECO=eco2
eco-layout-diff``. The tile's are 27: the 9 new nets (88 um of wire in
all), 14 existing nets that gained a load or lost a register pin, and the
tie nets of its four used groups. The router moved no other net there. The
top's are 116: 48 new nets (590 um), 56 existing nets and 12 tie nets, and
the router moved 15 signal nets beside the used spares, none of them a
clock net. Every route stayed on M2 to M5 in the tile and M2 to M7 in the
top. The spare check passed on both levels with the lists of used spares::

    PASS dec_lane: 114 spares in 2 whole groups, tied, open, fixed and on VDD, the spares of build/eco2/dec_lane/spares_used.txt in use, so the distance is not held to 15 um
    PASS dec_top: 457 spares in 11 whole groups, tied, open, fixed and on VDD, the spares of build/eco2/dec_top/spares_used.txt in use, so the distance is not held to 25 um

Four of the tile's six groups and 12 of the top's 23 are now in part used.
From the whole groups alone the farthest logic cell lies 40.69 um away in
the tile and 68.28 um in the top. The groups in part used still hold their
other cells (the tile's ``spare_e0`` keeps 13 of its 18 gates), so a later
change finds most kinds within the old bounds, but not every kind.

5 On the way
============

The following failed or was changed on the way, each in the working build,
before this run.

* Spares nearest to the mean of the input drivers put each band lane's
  gates partly in the south groups and partly in the north, joined by
  about 50 um of wire from XP33 gates, and the top missed setup by 358.9 ps
  at SS on ``s1_kind[16]``. The load enable arrives late (950 ps at SS), so
  the gate list now forms each lane's term from its S0 registers and ANDs
  the enable in last, beside the ``s1_kind`` registers that the list names
  (``near=``), from the copy of the enable driven nearest. Lanes 3 and 5
  both load ``s1_kind`` under tile 3, and lane 5's later enable takes group
  ``spare_n3`` first. The top's layout-tool setup then read +71.9 ps,
  release 2.0's figure.
* The detailed router moved 37 neighbouring nets, one clock net among them
  (``clknet_0__06041_``, a via moved by 0.07 um), although only the changed
  nets had lost their wires. Neither dont_touch nor the wire type held
  them. The stage now holds every other routed net as a special net for
  the route (its wire detached and its shapes copied), which left 10
  violations in the top, all between changed nets at the spares' pins. The
  signal nets of cells within 1 um of a used spare are then let go and the
  router runs again; clock nets never are. The tile routes with every net
  held and moves no neighbour; the top moves 15 nets beside its spares.
* Sign-off's first run of the ECO top failed electrical on five pins: the
  XP33 NOR3 of each band lane drove up to 67 um to its AND2, with 0.78 ns
  of slew at SS on ``spare_n3_and2/B``. Each lane's term now passes a spare
  BUFx4 beside the NOR3, and the spare stage stops on any slew or load miss
  and on negative setup or hold, since no repair may follow it. The layout
  tool's own report of that layout had shown 7 slew misses, which no step
  read.
* That first run also failed power, IR and levels, because the tile's
  report was written to another folder (``--out``), and rebuilt and record,
  since the clamp list had not been built and the ECO's rows were not yet
  in ``runs/signoff.csv``. The tile's first run failed record alone.

6 make signoff
==============

``make signoff THREADS=8 SIGNOFF_CORES=10`` ran once on commit 931d82f, in
a fresh clone beside the project folder with an empty ``build``, and took
48 min 54 s on a machine with 15 cores and 47 GB (03:57 to 04:46). It
built release 2.0 from its sources, then ECO 2's layouts from release
2.0's, and signed off all four configurations one at a time with
``--record``, with the lock in each verdict. Release 2.0's layouts equal
run 28's, and ECO 2's equal the working build's (the DEF checksums). Every
part passed::

    SIGNOFF PASS dec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS dec_top: 31 passed; not applicable: frozen, antenna, record
    SIGNOFF PASS dec_lane_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    SIGNOFF PASS dec_top_eco2: 32 passed; not applicable: antenna, record
    signoff: 11 passed, 0 failed

The eleven parts are the ECO's layouts (with the layout difference), the
four sign-off runs, and ``netlist-checks``, ``layout-checks`` and
``check-spares`` on each build. The ECO's scan, reset, power-down and
capture checks ran on its netlists with the patched bench. The frozen
checks gave the following figures, within their goals.

==============  ========  ========
Figure          dec_lane  dec_top
==============  ========  ========
cells_added     0         0
cells_removed   0         0
cells_resized   0         0
cells_moved     0         0
nets_rerouted   27        131
goal on nets    60        250
==============  ========  ========

Every item of both frozen checks (ports, placement, base layers, clock tree,
pins, pin order, outline, and the top's V7, M8, V8 and M9) read 0 changes.
The ECO's faults were planted and caught: the three wrong tile rules and
kind 6 lost in lane 5 by the patched bench, and a used spare's input left on
its tie net by the spare check.

7 Timing, IR drop and power
===========================

Sign-off's worst paths of the ECO's layouts, slack in ns::

    dec_lane (ECO 2)
    setup/func/SS      0.044463  a_modrm_at[3]$_DFF_P_/QN to b_side[11]$_DFF_P_/D
    hold/func/FF       0.011094  win_end[5] to input_end[5]$_DFF_P_/D
    setup/narrow/SS    0.044463  a_modrm_at[3]$_DFF_P_/QN to b_side[11]$_DFF_P_/D
    hold/narrow/FF     0.011094  win_end[5] to input_end[5]$_DFF_P_/D
    setup/shift/SS     6.5225    flush to u_outbuf.head_data[2]$_SDFF_PP0_/D
    hold/shift/FF      0.011094  win_end[5] to input_end[5]$_DFF_P_/D

    dec_top (ECO 2)
    setup/func/SS      0.080182  u_core_reset.stage2$_DFF_P_/QN to u_reg_port.sync_count[31]$_SDFF_PP0_/D
    hold/func/FF       0.00988   win_bytes[954] to u_lane7/win_bytes[58]
    setup/narrow/SS    0.080182  u_core_reset.stage2$_DFF_P_/QN to u_reg_port.sync_count[31]$_SDFF_PP0_/D
    hold/narrow/FF     0.010006  u_stack_engine.s1_offset_before[28]$_DFF_P_/QN to u_stack_engine.s1_offset_before[35]$_DFF_P_/SI
    setup/shift/SS     0.089579  u_reg_port.request_addr[2]$_DFF_P_/QN to u_reg_port.sync_count[31]$_SDFF_PP0_/D
    hold/shift/FF      0.00988   win_bytes[954] to u_lane7/win_bytes[58]

The tile's worst setup path is now the change's: the stack class of decode
B reaches ``b_side[11]`` through the spare NOR3 and OR2, 44.5 ps inside the
period at SS, where release 2.0's worst path had 79.0 ps. The top's are
release 2.0's paths. The slack at every register whose data net the change
touches, from flat timing of both levels in each build (``make ECO=eco2
eco-changed-slack``), release 2.0 against ECO 2 in ps, worst over the eight
tiles or lanes, is given in the following table. ``b_side[0]`` and
``[1]`` only gained a load.

=================  ======  ===============  ===============  =============  ============
Registers          Mode    Setup, SS        Setup, FF        Hold, SS       Hold, FF
=================  ======  ===============  ===============  =============  ============
``b_side[11]``     func    109.4 / 44.2     582.6 / 561.7    122.7 / 157.4  57.1 / 72.6
``b_side[11]``     narrow  109.4 / 44.2     582.6 / 561.7    122.7 / 157.4  57.1 / 72.6
``b_side[11]``     shift   8998.4 / 8933.2  9471.6 / 9450.7  122.7 / 157.4  57.1 / 72.6
``b_side[12]``     func    98.0 / 51.8      575.7 / 558.6    135.2 / 174.2  66.7 / 83.6
``b_side[12]``     narrow  98.0 / 51.8      575.7 / 558.6    135.2 / 174.2  66.7 / 83.6
``b_side[12]``     shift   8987.0 / 8940.8  9464.7 / 9447.6  135.2 / 174.2  66.7 / 83.6
``b_side[0]``      func    171.7 / 166.0    620.7 / 612.2    182.1 / 185.3  84.3 / 86.2
``b_side[0]``      narrow  171.7 / 166.0    620.7 / 612.2    182.1 / 185.3  84.3 / 86.2
``b_side[0]``      shift   9060.7 / 9055.0  9509.7 / 9501.2  182.1 / 185.3  84.3 / 86.2
``b_side[1]``      func    151.9 / 147.3    617.9 / 609.9    209.2 / 212.4  98.2 / 100.2
``b_side[1]``      narrow  151.9 / 147.3    617.9 / 609.9    209.2 / 212.4  98.2 / 100.2
``b_side[1]``      shift   9040.9 / 9036.3  9506.9 / 9498.9  209.2 / 212.4  98.2 / 100.2
``s1_kind`` bit 1  func    262.7 / 167.7    605.3 / 559.2    83.2 / 184.4   29.2 / 76.8
``s1_kind`` bit 1  narrow  262.8 / 167.7    605.3 / 559.2    97.5 / 202.1   36.5 / 85.3
``s1_kind`` bit 1  shift   9151.7 / 9056.7  9494.3 / 9448.2  83.2 / 184.4   29.2 / 76.8
``s1_kind`` bit 2  func    262.1 / 132.2    606.0 / 556.9    107.5 / 202.4  41.0 / 88.3
``s1_kind`` bit 2  narrow  262.1 / 132.2    606.0 / 556.9    114.0 / 202.4  45.7 / 88.3
``s1_kind`` bit 2  shift   9151.1 / 9021.2  9495.0 / 9445.9  107.5 / 202.4  41.0 / 88.3
=================  ======  ===============  ===============  =============  ============

Setup at SS fell by 65.2 ps at ``b_side[11]`` and by 129.9 ps at
``s1_kind`` bit 2, where the load enable now passes an AND2 and an OR2, and
every changed register keeps at least 44.2 ps. Hold rose at every changed
register. Flat timing of both levels passed in every mode (setup +44.2 ps at
SS, hold +10.0 ps at FF), against +76.9 and +10.0 ps in release 2.0.

Tile and band registers on one path arrive within 21.0 ps at SS and
14.7 ps at FF (20.9 and 14.6 in release 2.0), and no tile view was
optimistic on hold. The combined static IR drop at 1.25 times the bench's
power is VDD 2.034 %, VDD_SW 1.866 % and VSS 1.695 % (release 2.0: 2.032,
1.865 and 1.694 %). Power at TT is 1.892 mW for the tile and 27.69 mW for
the top (1.891 and 27.66 mW). The SLVT share stays 0.2 % and 14.9 %, and
the cell counts and areas are release 2.0's.

8 Bench on both RTLs
====================

The patched bench (model and bench patches of ``eco/eco2``, with
``tests/cases/nop.hex``) was run on both RTLs in the simulator and in
Verilator, seed 1, before this run. On release 2.0's RTL all twelve runs
fail, with messages such as ``group 147 slot 0: seen kind 0 ..., expected
kind 6`` and ``90 sent as kind 0, the no-op rule gives kind 6``. On the
patched RTL all twelve pass, and so do seeds 2 to 7 of the narrow, idiom,
flush, random and regs runs, and the tile bench. The unpatched bench still
passes on release 2.0. The review's cases (design review, section 6) were
added to ``nop.hex`` afterwards. With them, in the simulator, the patched
bench passed all twelve runs on the patched RTL and failed all twelve on
release 2.0's (eleven at the error limit, ucode with 16 errors)::

    idiom        BENCH FAIL: error limit reached
    BENCH FAIL cycle 10000: group 147 slot 0: seen kind 0 data 000000000000000012000010 offset 00, expected kind 6 data 000000000000000012000010 offset 00

9 Not checked
=============

The TT models of the ECO's hand-off, as before. Sign-off's DRC of the top
ran on 40 of its 200 windows. The ECO's gate list names nets of release
2.0's netlist, which the rebuild reproduces exactly (the DEF checksums), so
a change of release 2.0's layout would need the list written anew. The
patched bench's no-op cases add about 4,000 cycles to the narrow and idiom
runs, and mod 1 and mod 2 of 0F 1F are covered by the case file but not
counted by the bench. The stack-read fault plants the RSP-register case
(0F 1F C4) alone: the near-limit case is decided in another branch of the
RTL, and ``nop.hex`` checks it, but no fault plants it.
