=================================================
Run 32: timing plan of the 1.0 GHz grade
=================================================

Release 3.0 lays out release 2.1's function anew (ECO 2 folded into the
sources) and signs one layout of each level off at 900 MHz and at 1.0 GHz
(specification section 16.2). This record gives the plan: every setup
endpoint class that is negative at 1.0 ns at SS, at each level and flat, its
cause and its fix, and the known risks beside them. The figures after the
fixes are the final layout's, in run 33.

1 How the classes were taken
============================

``make timing-classes GRADE=1ghz`` (``scripts/timing_classes.tcl``) times a
layout in func at SS three ways: the tile alone with its own 1.0 GHz
constraints, the top with the tiles as their SS timing view, and both levels
flat. Each setup endpoint below 0 ps goes into a class named by its start and
end register or port, with bit and lane numbers taken out; the table gives
each class's count and worst slack. The known risks follow, negative or not.

It was run here, by hand with the same script and timer, on the sign-off
netlists and SS parasitics of three layouts, all timed with the 1.0 GHz
constraints:

* release 2.0's layouts as signed off in run 28 (release 2.0 at 900 MHz:
  tile +79.0 ps, top +80.8 ps, flat +76.9 ps);
* release 2.1's layouts as signed off in run 30 (ECO 2 on release 2.0's);
* a rebuild of the folded sources implemented at 1.0 ns with the stock flow
  and no other change, timed on the layout tool's own extraction (the
  working build ``g1``; it was not signed off).

2 Classes at 1.0 ns before the fixes
====================================

Release 2.0 (setup at SS, func, ps; counts are endpoints):

=====================================================================  =====  ======
Class                                                                  Count  Worst
=====================================================================  =====  ======
flat: ``u_reg_port.ctrl_iso`` to ``scan_out[4..7]``                     4      -34.1
tile: ``input_window`` to ``a_pp`` (window decode)                      2      -32.2
top: ``u_core_reset.stage2`` to ``u_reg_port.sync_count``               3      -30.2
top: ``u_core_reset.stage2`` to ``u_reg_port.elim_count``               2      -21.8
top: ``u_reg_port.request_addr`` to ``u_reg_port.sync_count``           2      -21.4
tile: ``input_window`` to ``a_early_ucode``                             1      -17.3
tile: ``a_opcode`` to ``b_uop`` (decode B)                              11     -16.4
tile: ``input_window`` to ``a_opcode``                                  3      -16.1
tile: ``input_window`` to ``a_segment``                                 2      -14.6
tile: ``a_opcode`` to ``b_side``                                        2      -13.0
top: ``u_compact_xbar.s2_valid`` to ``u_uop_queue.credits``             2      -12.7
tile: ``input_window`` to ``a_modrm_at``                                8      -11.2
top: ``u_stack_engine.s1_sync`` to ``u_compact_xbar`` slot ``kind_q``   1      -8.3
top: ``u_stack_engine.s1_offset_before`` to slot ``data_q``             2      -5.5
tile: ``a_modrm_at`` to ``b_uop``                                       2      -5.0
tile: ``input_window`` to ``a_sib``                                     1      -3.7
top: ``u_uop_delay`` ``s1_uop_q`` to slot ``data_q``                    2      -3.2
all, flat                                                               274    -34.1
=====================================================================  =====  ======

The tile had 32 negative endpoints (worst -32.2 ps), the top with views 18
(-33.0 ps) and flat timing 274 (-34.1 ps, the tile's 32 in each of eight
tiles and the top's 18).

Release 2.1 adds one class, ECO 2's stack class into the side band:
``a_modrm_at`` to ``b_side`` at -66.9 ps in the tile (2 endpoints) and
-66.8 ps flat (16), through the spare gates that the metal-only change used
(+44.5 ps at 900 MHz in run 30). Decode B's ``a_opcode`` to ``b_uop`` falls
to -25.7 ps; every other class is within 2 ps of release 2.0's.

The known risks, worst setup path in flat timing at 1.0 ns:

=================================================  ==============  ==============
Risk                                               Release 2.0     Release 2.1
=================================================  ==============  ==============
stack engine running offset across eight lanes     +4.7            +4.5
east tiles' clamps (worst: ISO to ``scan_out``)     -34.1           -36.6
credit port, ``crd_return`` to ``returned``         +82.0           +82.1
core reset release into the register port          -30.2           -30.8
register port crossing into ``clk``                 -21.4           -21.4
=================================================  ==============  ==============

3 Causes and fixes
==================

Each class's fix stands at its cause, RTL first. No pipeline stage was added:
the latency stays seven cycles at both grades.

Window decode (tile, every ``input_window`` to ``a_*`` class)
   Decode A classes each byte of the window as prefix or not, scans the
   prefix run from the start mark to find the opcode, and selects the opcode
   and the fields after it. The class of a byte depends on that byte alone.
   Tried (RTL): the class taken ahead of the input register from
   ``win_bytes`` and registered beside the window (16 flip-flops a tile), so
   that the scan starts from a register. It gained 15 ps in the tile
   (+45.0 against +30.3 ps at the layout tool's timing after routing), but
   with synthesis at 1.0 ns the tile came to 62.3 % of its fixed core at the
   floorplan, against the specification's 60 % within one point (the
   review's SG-1 found the same from the documents). It was taken out.
   Fix: implementation at 1.0 ns, with synthesis for the 900 MHz budgets
   (below); the class meets at 1.0 GHz with the margin in run 33.

Decode B and ECO 2's side-band class (tile)
   Release 2.1's -66.9 ps path ran through spare gates placed for a metal-only
   change. Fix: the no-op rule is synthesized with the rest of decode B from
   the folded sources; decode B is timed at 1.0 ns from synthesis on.

Core reset release into the counters (top)
   ``u_core_reset.stage2`` drives the synchronous reset of every band
   control register through one tree across the band; the counters' 32-bit
   next-value logic sits behind it. Fix (RTL): the register port takes a local
   copy of the core reset in a flip-flop beside its registers
   (``local_rst_n``), which ``CTRL``, the two counters and the access gate
   use; the request synchronizer, acknowledge and read data keep their own
   resets. For the port, a core reset begins and ends one cycle after it does
   for the rest of the core (specification section 10).

Register port crossing into the counters (top)
   The held address crossed from ``rp_clk`` and was decoded on the ``clk``
   side ahead of the counters' write select, within one core period
   (``set_max_delay``). Fix (RTL): the ``rp_clk`` side decodes the writable
   registers' addresses into select flip-flops, taken and held with the
   address, so that the crossing starts at a ready select. The bound stays one
   core period; the crossing's written reason lists the selects.

Register port reads and the access cycle
   A first attempt took the held address, data and direction into ``clk``
   registers a cycle ahead of the access. It fails the locked bench (a write
   of ``CTRL`` then shows in ``win_ready`` a cycle late; the interface fixes
   the access cycle) and was dropped; it is recorded here as a failed
   attempt.

ISO to ``scan_out`` and the clamps (top)
   The isolation enable drives the 456 clamps of lanes four to seven through
   one buffer tree; ``scan_out[4..7]`` leave through clamps at the
   functional port budget. The tree met at 900 MHz without repair effort.
   Fix: implementation at 1.0 ns, where repair buffers the tree for the
   period (+53.2 ps in the rebuild). The enable stays one net, as the power
   intent names it.

Crossbar and queue classes (top)
   ``s2_valid`` to the credits and the stack engine's S1 registers into the
   crossbar slots are band logic that met at 900 MHz with margin and was not
   repaired harder. Fix: implementation at 1.0 ns.

Credit port (placement)
   ``crd_return``'s registers stood 110 um from their pins at the middle of
   the south edge (release 2.0), with 82 ps of setup at 1.0 GHz. Tried
   (floorplan): a region beside the pins for them. The port's minimum input
   delay is 0 ps, so beside the pins they need hold cells (``returned[2]``
   missed hold by 8.8 ps after the tree), which the region could not hold:
   with a 3 um and a 5 um region the ECO stage stopped on the legalizer
   (DPL-0038, sites short), and with an 8 um region it placed, but the
   tree's routed arrivals moved and the top ended at -9.5 ps with 786 hold
   cells. The region was taken out; the registers stay where the placer
   puts them, and the port keeps the slack in run 33. The credit risk stays
   listed.

Running-offset recurrence (placement)
   The running offset and the registered flush offset already stand in a
   region at the band's middle (release 1.0); the recurrence's worst path is
   from the S0 spans, which come from every lane, into the running offset.

Synthesis
   Mapped for 1.0 GHz, the tile's netlist grew by 11 um2 (579.8 to
   591.4 um2) and stood at 61.4 % of its fixed core at the floorplan, over
   the specification's bound, and the band at 53.0 %, on it. Synthesis
   therefore maps each level for the 900 MHz grade's budgets, and the
   layout's repair, at 1.0 ns from placement on, adds what the placed paths
   need. The floorplan utilization stays that of the 900 MHz netlist; the
   routed utilization is given in run 33.

Clock (tried)
   The top's clock wires were priced at the platform's 51 ohm/um. Set to
   M6's value, the tree came out the same to the picosecond: the tree
   builder does not take this value, and it was taken out.

Vt and clock
   No Vt setting was changed. The flow's repair chooses Vt within the
   specification's 25 % SLVT cap, which the check holds at each level. The
   clock tree is built as before; tile and band registers on one path must
   arrive within 30 ps.

4 What the stock rebuild showed
===============================

The folded sources implemented at 1.0 ns with no fix met at the layout
tool's own timing: tile +30.3 ps, top +28.6 ps after routing, and +36.8 ps
flat on its own extraction (worst: the register port crossing), with 529 hold
cells in the top (353 tile to band) and 19.9 % SLVT in the top (1.0 % in the
tile). So no class needed a pipeline stage; the fixes above take the classes
at their cause and give the margin that sign-off's own extraction and flat
timing take.

5 Hold: the tile-to-band class
==============================

The top's hold cells were sorted by the paths that they pad
(``make hold-classes``). Release 2.0 had 719, of which 480 tile to band. The
first 1.0 GHz layout of the folded sources (working build ``b7``, synthesis
for 900 MHz, layout at 1.0 ns) had 967, of which 825 tile to band; 790 of
these sat ahead of the S0 registers of lanes 0 to 4's micro-op delay
(``u_uop_delay.g_lane[k].s0_uop``, behind each lane's S0 clock gate) and 26
ahead of the stack engine's S0 registers.

Traced path by path, they were not needed. Lane 0's ``out_uop[9]`` into
``u_uop_delay.g_lane[0].s0_uop[9]`` at FF: the tile's clock pin at 64.1 ps,
its view's clock to output 126.9 ps, two hold cells (26 ps), the register's
clock at 162.6 ps behind its gate, 8 ps of uncertainty and 3.5 ps of hold
time: 49.2 ps of slack, so 23 ps without the cells. Lane 4's path is alike
(46.1 ps with two cells). The ECO stage, on the extracted routed wires,
found only 12 ends under its 7.5 ps margin (worst 0.4 ps) and still added
925 hold cells: the layout tool's hold repair also keeps time in hand at
ends that already meet the margin. The cause is that setting, not the
clocks or the tile's output stage (its FF clock-to-output arcs are within
2 ps of release 2.0's).

Fix: hold repair pads only the ends below its margin (the layout tool's
option in its stage hook, tools README section 3). The clock and ECO stages
keep their margins of 10 and 7.5 ps.

=========================  =============  ===============  ==============
Class                      Release 2.0    First 1.0 GHz    Release 3.0
=========================  =============  ===============  ==============
tile to band               480            825              0
within the band            121            49               2
scan links                 65             63               43
port to band               33             23               22
port to tile               20             7                1
all                        719            967              68
=========================  =============  ===============  ==============

Release 3.0's column is the working build that run 33 rebuilds from a clean
checkout; its sign-off figures are in run 33.

Their setup cost at 1.0 GHz: in release 3.0 the paths through the tiles'
pins have +81.1 ps of setup in flat timing at SS (run 33), and the 68 hold
cells left sit on scan links and port paths, none on a path that binds
setup. The first 1.0 GHz layout's 825 tile-to-band cells stood on the same
kind of path, the tile's output register into an S0 register, whose setup
was not timed flat on that layout; the top's own timing read +44.6 ps there
against +27.2 ps on release 3.0's layout, whose tree came out differently
once the clock stage padded fewer ends.

Tried and dropped: after routing, the top's own ECO edit resized the leaf
clock buffers whose tile-path registers arrived after every tile (32 leaves,
BUFx4 to BUFx12f), to bring them earlier. The estimate on the routed wires
gained 10 ps at the stack engine's S0 registers in column 4, but after the
ECO's placement and routing they arrived as late as before (289.5 to
290.9 ps at SS), with 909 hold cells. It was taken out.

6 Clock arrival
===============

Tile and band registers on one path must arrive within 30 ps (section 14).
On the final working build the flow's own extraction reads 31.9 ps at SS and
20.3 ps at FF. The band registers on tile paths span 270.6 to 302.6 ps at
SS; the middle columns 3 and 4 come out of routing latest (means 287.8 and
290.2 ps, against 276 to 279 ps elsewhere), and the stack engine's S0 clock
gate copy in column 4, whose clock input net routed over 67.7 um, clocks its
24 registers at 296.5 to 302.6 ps. After the tree, before routing, every
column lay within 248 to 270 ps. The tile balance of the ECO stage delayed
five tiles, which moves each tile inside its band range but cannot narrow
the band range itself. The sign-off figure is run 33's.

Tried and dropped: one band leaf at the middle (``clknet_leaf_22_clk``, a
BUFx12f at 152.6 um) drives the stack engine's and lane 4's S0 gates in the
band and two of the micro-op delay's S1 gate copies in the north strip, over
67.7 um of routed net, and the S0 registers behind it are the latest of
every tile path. After the tree, the strip's loads of each such net were put
behind a buffer of their own (31 nets, trunk nets among them). The spread
came to 29.9 ps at SS and 19.3 ps at FF, but the top's setup fell to
+14.8 ps and its hold to +6.6 ps at the layout tool's timing, so the tree
moved as a whole and the gain was within the margin of sign-off's
extraction. It was taken out.

