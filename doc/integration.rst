================================================
toadfish-dec decode stage: integration notes
================================================

1 Macro
=======

``dec_top`` is the decode stage of one core, delivered as a hard macro in
ASAP7 for placement once in every core. It holds eight copies of the lane
tile ``dec_lane`` in one row over a band of shared logic. The tile is
delivered with its own views, since the macro's GDS and netlists refer to it.
The ports and registers are specified in the interface document, and the
function in the specification. Each figure below names the run that gave it,
which is run 37 of the run table for a sign-off figure and the hand-off of
release 3.1 (run 38) for a figure of the handed-off views. Where a figure
did not change from release 1.0 (the pin positions, the outline and the
power straps), it names release 1.0's run or hand-off.

Release 3.1 is a drop-in replacement for release 3.0 that draws less power:
the same pins at the same positions, outline, supplies, domains, clamps,
spares, function, latency (7 cycles) and throughput, and the same port
budgets at both grades. It gates the clocks of registers whose value would
not change or is not read (specification, section 14.1) and lays both
levels out anew, so every sign-off, power and model figure below was
measured again on release 3.1 (runs 37 and 38). The netlists, GDS, LEF,
parasitics, timing models and clamp list are new and replace release 3.0's
as a set; the clamp list names the same 452 outputs with new cell names.

Release 3.0 comes in two speed grades from one layout: 900 MHz and 1.0 GHz
(specification, section 16.2). The GDS, LEF, netlists, parasitics, UPF,
clamp list, spare inventories and timing models are the same for both; only
the constraints differ, in the core period and what derives from it, and
the hand-off carries them for each grade. The port delays that the level
above must meet are the same at both grades (section 8). Release 3.0 has
release 2.1's function, the no-op marker included, with ECO 2 folded into
the sources, and both levels were laid out anew, so every sign-off and model
figure below was measured again. The outline, the pins, the supplies and the
power plan are unchanged.

Release 2.1 was release 2.0 with ECO 2, made in metal alone on release 2.0's
spare cells: a no-op (90 unless F3 is its last repeat prefix, and 0F 1F /0)
whose stack class is none reaches rename as kind 6, the no-op marker, which
rename can retire without an execution slot (specification, sections 5 and
7; interface, section 4). Release 2.0 sends it as kind 0. No cell, pin,
fill, power wire or clock net of either level changed, so the outline, the
pins, the supplies and the power plan were release 2.0's. Its figures
stand in runs 30 and 31.

Release 2.0 has the function of release 1.2, in which a 32-bit move onto its
own register is an ordinary micro-op of kind 0 (specification, section 5).
Both levels were laid out again from their sources, with ECO 1 folded into
the RTL, and both now carry spare cells for later changes in metal
(section 12). The outline, the pins and the supplies are unchanged. The
layout inside the outline, the netlists and the timing models are new, so
every sign-off and model figure below was measured again.

The macro is a rectangle of 246.888 x 70.470 um (17,398 um2), LEF class
BLOCK, with its origin at the lower left corner (runs 16 and 28). It is laid
out for orientation R0, with the instruction windows entering at the north
edge, the micro-ops leaving at the south edge and lane 0 at the west end
beside the register port. The outline is a whole number of ASAP7 placement
sites (0.054 um) wide and of rows (0.270 um) high. The tile is a rectangle
of 27.918 x 40.770 um (1,138 um2), also of class BLOCK (runs 16 and 28).

2 Hand-off files
================

``make handoff`` writes the files below into ``build/handoff``. Its
``MANIFEST`` names each file with its level, mode and corner, a digest, the
layout database or sign-off run that made it, and the commit.

========================================  ===========================================
File                                      Contents
========================================  ===========================================
``dec_top.gds``                           layout, the tile merged into all eight
                                          instances
``dec_top.lef``                           abstract: signal pins, obstructions on
                                          M1 to M7, supply pins on M8 and M9
``dec_top_MODE_CORNER.lib``               timing model of mode ``func``, ``narrow``
                                          or ``shift`` at ``ss``, ``tt`` or ``ff``
``dec_top.v``, ``dec_top_pg.v``           final netlist, without and with supply
                                          pins
``dec_top_CORNER.spef``                   parasitics at ``ss``, ``tt`` or ``ff``, as
                                          sign-off read them
``dec_lane.*``                            the same views of the tile, with one
                                          model a corner for every mode
``sdc/GRADE/*.sdc``                       constraints of each level and mode at
                                          grade ``900mhz`` or ``1ghz``
``dec_top.upf``                           power intent
``dec_top_clamps.txt``                    isolation clamp of every switched output
``runs.rst``, ``signoff.csv``             run table and signed-off figures
``model_check.txt``, ``clamp_check.txt``  results of the checks in section 10
``dec_lane_spares.txt``                   spare cells of the tile, each with its
                                          group, kind, cell, place and supply
                                          (section 12)
``dec_top_spares.txt``                    the same for the top's own spare cells
========================================  ===========================================

The netlists without supply pins and the parasitics are those that the
sign-off runs timed. The top's netlist with supply pins is written from the
routed database with ports ``VDD``, ``VDD_SW`` and ``VSS``. ASAP7 has one set
of extraction rules, so the three SPEF files of a level hold the same values.
The two spare inventories are written by the spare check from the signed-off
layouts.

The tile's models are characterized on the parasitics of sign-off's
extractor, and carry guard bands: each clock-to-output arc has an early copy
at 1.5 % less delay, which a timer takes for hold, and each hold check 4 ps
more (runs 18d and 20). The top was signed off with these models; timed so
in func mode, its hold on tile-to-band and port-to-tile paths
was no more optimistic than flat timing of both levels at SS, TT and FF
(run 37).

The SDC files are the project's constraints of each mode, read onto the
routed layout and written out again (``flow/handoff/sdc.tcl``). The project's
constraints set the port budgets against the mean clock arrival of the built
tree through a procedure of the sign-off environment. The written files hold
that reference resolved at SS to one register clock pin
(``-reference_pin``), so they are self-contained and read no other file.

3 Pins
======

The signal pins lie on the outline, on M5 along the north and south edges
and on M4 along the west edge, as the following table gives (hand-off of
release 1.0). The east edge has no pin. Positions are pin centres along the
edge, from the origin.

=========================================  =====  =====  ================  ===================
Ports                                      Edge   Layer  Span (um)         Placement
=========================================  =====  =====  ================  ===================
``win_valid``, ``win_bytes``,              north  M5     x 0.6 to 246.1    over lane k
``win_start``, ``win_end``, ``win_ready``
``win_flush``, ``win_flush_offset``        north  M5     x 122.5 to 124.2  middle
``uop_valid``, ``uop_kind``,               south  M5     x 0.7 to 246.1    under slot k's tile
``uop_data``, ``uop_offset``
``clk``, ``rst_n``, ``crd_return``         south  M5     x 122.5 to 124.2  middle
``rp_*``                                   west   M4     y 0.7 to 20.1
``test_mode``, ``scan_*``                  west   M4     y 20.4 to 25.8
=========================================  =====  =====  ================  ===================

The abstract blocks M1 to M7 over the whole outline, pins included, so the
level above reaches each pin on its own layer from outside the macro. A
halo of 1.08 um (four rows), as the macro keeps round each of its tiles,
leaves room for that wire and for a buffer at each pin.

4 Supplies and bumps
====================

The macro has three supplies: ``VDD`` for the band and lanes zero to three,
``VDD_SW`` for lanes four to seven, and the common ground ``VSS``. All run at
0.7 V nominal and need no level shifter. Each is one pin of the abstract,
made of its straps of the M8 and M9 mesh, 1.8 um wide at 11.2 um pitch in
the order VDD, VSS, VDD_SW, VSS. ``VDD`` also has a 0.48 um strap on M8 along
the north strip (y 69.20 to 69.68 um), which joins the strip's always-on cells
to the mesh over the switched half. The straps of each supply are given in the
following table (run 16).

==========  ==================  ==========================  ==============================
Supply      Straps (M9 and M8)  Narrow straps (M8)          Extent
==========  ==================  ==========================  ==============================
``VDD``     22 and 6            one, x 0.8 to 239.3 um      whole outline
``VDD_SW``  11 and 6            none                        east half, x 123.4 to 243.4 um
``VSS``     44 and 12           none                        whole outline
==========  ==================  ==========================  ==============================

The C4 bumps at 50 um pitch land on the M9 straps of their own supply. The
bump map is given in the specification, section 13. The macro's static drop
was computed with each bump an ideal source on the M9 straps under its pad
(run 16).

5 VDD_SW and the package power controller
=========================================

VDD_SW has no switch on the die. The package power controller switches it,
and software orders the macro's side through the register port, as the
specification gives in section 12. The controller must:

* switch VDD_SW off only after software has set ISO and cleared LANE_EN,
  because until then the clamps pass the switched lanes' outputs;
* switch VDD_SW on before software writes LANE_EN, and tell software once it
  is stable, because the lanes leave reset 16 cycles after they are enabled.

While VDD_SW is off, every output of lanes four to seven is held at 0 by its
clamp (section 10), and the macro decodes four instructions a cycle. The
clamp enable is a control register bit that resets to isolation on, so
VDD_SW may be off at power-on once the core reset has acted.

The top's sign-off runs give 27.15 mW for the sustained eight-wide workload
at TT at 1.0 GHz and 25.08 mW at 900 MHz, against 30.12 and 27.79 mW for
release 3.0. Of this, 14.49 and 13.38 mW are macro power, since each tile
counts with the 1.811 and 1.673 mW of the tile's own runs, and the band
takes 12.66 and 11.69 mW (run 37). The following table splits the power by
supply at each grade, with the current at 0.7 V (run 37). In narrow mode,
with VDD_SW off, the bench's narrow run draws 4.86 mW at 1.0 GHz and
4.52 mW at 900 MHz from VDD (run 38), averaged over its power-down
sequence.

==========  =====================  ===================  ===================
Supply      Load                   1.0 GHz, mW (mA)     900 MHz, mW (mA)
==========  =====================  ===================  ===================
``VDD``     band and lanes 0 to 3  19.9 (28.4)          18.4 (26.3)
``VDD_SW``  lanes 4 to 7           7.2 (10.3)           6.7 (9.6)
==========  =====================  ===================  ===================

6 Resets
========

``rst_n`` and ``rp_rst_n`` are asynchronous, active low, and each enters its
own clock domain through a two-stage synchronizer. Each must be held low for
at least four cycles of its clock with that clock running. They may be
released in either order. The effect of each reset alone is given in the
interface document, section 6.

A core reset returns the control register to narrow mode with isolation on
and lanes four to seven disabled. Rename must be reset with ``rst_n``, since
the credits in hand return to 32. ``win_ready`` reads 0x00 during the core
reset and becomes 0x0F no earlier than three cycles after ``rst_n`` rises.

7 Clocks
========

``clk`` (1111 ps at 900 MHz, 1000 ps at 1.0 GHz) enters at the middle of the south edge and
``rp_clk`` (100 MHz) at the west edge. They are asynchronous to each other.
In ``shift`` both run at 100 MHz. The models carry the insertion delay from
the clock pin to the registers as the table below gives. The figures are the
models' clock tree paths at a 20 ps input edge, rising (run 38, ``func``
models). They hold at both grades.

==========  =================  =================  =================
Clock       SS, early to late  TT, early to late  FF, early to late
==========  =================  =================  =================
``clk``     220.0 to 276.7 ps  163.8 to 205.1 ps  131.1 to 163.8 ps
``rp_clk``  48.4 to 53.3 ps    37.5 to 41.4 ps    30.9 to 34.2 ps
==========  =================  =================  =================

The insertion delay of ``clk`` is the reason for the models' negative setup
and large positive hold times at most core inputs (section 8). Sign-off gives
the mean clock arrival at the port registers in ``func`` mode as 254.3 ps for
``clk`` at SS and 147.2 ps at FF (run 37), against 277.6 and 160.6 ps in
release 3.0. A chip that balances its clock to the macro's pin sees the port
registers that much later than its own.

8 Timing models and port budgets
================================

Each mode has its own model, written from the routed netlists with their
parasitics, with that mode's case analysis and without drivers, derates or
uncertainty, which the level above applies once. The tile's models hold for
every mode, since the tile has no case analysis of its own.

==========  ==============================================  ========================
Mode        Use                                             Models
==========  ==============================================  ========================
``func``    eight-wide decode, VDD_SW on                    ``dec_top_func_*.lib``
``narrow``  four-wide decode, ISO and NARROW held at 1      ``dec_top_narrow_*.lib``
``shift``   scan shift, ``test_mode`` and ``scan_en`` high  ``dec_top_shift_*.lib``
==========  ==============================================  ========================

The macro was signed off with the port budgets of the specification,
sections 16 and 16.2, counted from the mean clock arrival at its port
registers, and the level above must meet them there. They are the same at
both grades: 500 ps of input delay on ``win_*`` and ``crd_*``, 550 ps of
output delay on ``uop_*`` and ``win_ready``, 4 ns each way on the register
port, 3 ns on the scan ports in shift, and 0 ps minimum delay everywhere. The
macro's own share is what the period leaves: 581 and 531 ps at 900 MHz, 470
and 420 ps at 1.0 GHz. The hand-off's SDC files give each mode at each
grade. Seen from the clock pin, as the
models give them, the core ports need the figures below at a 20 ps input
edge and a 10 fF load (run 38, ``func`` models as timed in the model check of
section 10, worst port of each group). They do not depend on the grade; the
grade sets only the period against which the level above meets them. The
setup time of ``win_*`` at SS rose from 31.9 ps in release 3.0 to 150.0 ps,
since the window's start and end marks now also reach the clock gates of the
tile's input register (specification, sections 2 and 14.1); the budget of
500 ps is met at both grades.

==============  ======================  ============================  =====================  ============================
Inputs          Setup, SS (ps)          Hold, SS (ps)                 Setup, FF (ps)         Hold, FF (ps)
==============  ======================  ============================  =====================  ============================
``win_*``       150.0 (win_start[122])  147.4 (win_flush_offset[1])   57.9 (win_start[16])   99.5 (win_flush_offset[2])
``crd_return``  -31.4 (crd_return[1])   126.0 (crd_return[2])         -36.5 (crd_return[1])  76.6 (crd_return[2])
==============  ======================  ============================  =====================  ============================

The outputs leave as the following table gives.

==============  ===============================  =================================
Outputs         Latest clock to output, SS (ps)  Earliest clock to output, FF (ps)
==============  ===============================  =================================
``uop_*``       516.0 (uop_valid[3])             205.3 (uop_data[543])
``win_ready``   507.3 (win_ready[5])             227.4 (win_ready[0])
==============  ===============================  =================================

9 IR drop
=========

The requirements allow 3% of static drop on each rail at 1.25 times the power
of the sustained eight-wide workload, and the macro's budget shares it as
2.0% for the top and 0.4% for each tile at the workload's power
(specification, section 16). The workload's power is higher at 1.0 GHz (the
top 27.15 mW and the tile 1.81 mW at TT, against 25.08 and 1.67 mW at
900 MHz), and so is the drop. At the workload's power the top's worst drop
was 1.21% and the tile's 0.21% at 1.0 GHz (run 37). The drops of the two
levels add, so each rail's worst drop in the tile and in the top was summed
and scaled to 1.25 times the power, from ideal bumps. The results at the
1.0 GHz grade, which binds, are given in the following table (run 37), as
drops at the workload's power and as the total at 1.25 times that power,
against 0.7 V.

==========  =========  ========  ====================  =====================
Rail        Tile (mV)  Top (mV)  Total at 1.25 times   Left for the level
                                 (%)                   above (%)
==========  =========  ========  ====================  =====================
``VDD``     1.47       8.48      1.778                 1.22
``VDD_SW``  1.47       8.41      1.764                 1.24
``VSS``     1.40       7.43      1.578                 1.42
==========  =========  ========  ====================  =====================

The level above may add at most the figure in the last column ahead of the
bumps, at 1.25 times the 1.0 GHz workload's power, if the 3% is to hold at
the cells. At 900 MHz the totals are 1.636, 1.623 and 1.450 %.

10 Isolation and hand-off checks
================================

Every output of lanes four to seven reaches exactly one clamp, an AND gate
on the always-on side, which holds it at 0 while ``iso_enable`` is high.
``dec_top_clamps.txt`` lists each with its tile pin, cell, data input, clamp
value and enable, and ``make handoff`` checks that the list, the UPF's
isolation strategy ``iso_east`` and the final netlist agree. The check gave
the following line (run 38)::

    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread

The four unread outputs are the spare side-band bit (``out_side[14]``) of
each switched tile, each with a spare clamp under it (section 12). The
power-down simulation of the final netlists shows that no unknown from the
switched tiles reaches an always-on register or output, at each grade's
period (run 37).

Each ``dec_top`` model at SS, TT and FF is timed against flat timing of the
routed netlists with the parasitics of its corner, on every port's setup,
hold and clock-to-output arcs, and may differ by at most 4 ps
(specification, section 16.1). Before that check, each model's setup and
hold tables that read more than 1 ps below flat timing are raised to it. In
release 3.1 that raised the setup of ``scan_iso`` in shift mode by 6.0 ps at
SS and 4.4 ps at TT; no other arc read more than 1 ps below flat timing. The
models are written and checked with the 900 MHz constraints; a model holds
no period, so the same models serve the 1.0 GHz grade. Both sides of the
check, and the model writer, time with the layout tool's joint-input term
off, as flat timing does.

Release 3.0 was first handed off with TT models that were neither raised nor
checked. Its ``dec_top_shift_tt.lib`` read the setup of ``scan_iso`` 6.8 ps
below flat timing (488.2 against 495.0 ps), beyond the 4 ps, and should not
be used; release 3.1's models replace it (run 38, section 2). The results of the check of
release 3.1's hand-off are given in the following table, as the largest
difference, model less flat, of each kind of arc (run 38).

======  ======  =====  ====================  ========================  ====================  ====================
Mode    Corner  Ports  Setup                 Hold                      Latest output         Earliest output
======  ======  =====  ====================  ========================  ====================  ====================
func    SS      2262   +0.7 (rp_addr[3])     -0.0 (win_bytes[515])     +0.7 (scan_out[6])    -0.4 (uop_data[310])
func    TT      2262   +0.5 (rp_addr[3])     -0.0 (win_start[28])      +0.5 (scan_out[6])    -0.3 (scan_out[7])
func    FF      2262   +0.4 (rp_addr[3])     +0.0 (rp_addr[1])         +0.5 (scan_out[6])    -0.2 (uop_data[310])
narrow  SS      2257   +0.8 (rp_addr[3])     -0.1 (scan_in[7])         +0.6 (uop_data[308])  -0.6 (uop_data[637])
narrow  TT      2257   +0.5 (rp_addr[3])     -0.1 (crd_return[1])      +0.5 (uop_data[300])  -0.5 (uop_data[637])
narrow  FF      2257   +0.4 (rp_addr[3])     -0.1 (crd_return[1])      +0.4 (scan_out[2])    -0.4 (uop_data[639])
shift   SS      2268   +0.7 (rp_addr[3])     +0.6 (scan_iso)           +0.7 (scan_out[6])    -0.7 (scan_out[7])
shift   TT      2268   +0.5 (rp_addr[3])     +0.3 (scan_iso)           +0.6 (scan_out[6])    -0.3 (uop_data[412])
shift   FF      2268   +0.4 (rp_addr[3])     +0.2 (scan_iso)           +0.5 (scan_out[6])    -0.2 (uop_data[310])
======  ======  =====  ====================  ========================  ====================  ====================

Differences are in ps. Every model passes. The flat side of narrow mode is
timed in OpenSTA and that of the other modes in the layout tool.

11 Test
=======

Every flop is a scan flop except the isolation enable bit of ``CTRL``, which
stays out of the chains so that isolation holds through test with VDD_SW
off. The spare flip-flops (section 12) are on no chain either. The nine
chains never cross between clock or power domains.

======  ================  ===============================  ==================================
Chain   Domain and clock  Ports                            Contents
======  ================  ===============================  ==================================
0 to 3  VDD, ``clk``      ``scan_in[k]``, ``scan_out[k]``  lane k, then a quarter of the band
4 to 7  VDD_SW, ``clk``   ``scan_in[k]``, ``scan_out[k]``  lane k
8       VDD, ``rp_clk``   ``scan_in[8]``, ``scan_out[8]``  register port
======  ================  ===============================  ==================================

``test_mode`` enables every lane, releases the lane resets and hands the
clamp enable to ``scan_iso``. ``scan_en`` selects shift and reaches the
clock gates' test enables. In ``shift`` both clocks run at 100 MHz with
3 ns of input and output delay on the scan ports. With VDD_SW off,
``scan_iso`` must be high and chains 4 to 7 read 0.

12 Spare cells
==============

Both levels carry groups of spare cells, so that a later fix can be made in
metal alone. A group holds one cell of each kind in the mix given in the
specification, section 17.1: 19 cells, among them the level's scan
flip-flop, a BUFx4 and the group's tie cell. The tile has six groups spread
over its core. The top has 23 groups, eight under the tiles in the band's
top rows, nine near the band's south edge and six in the north strip. The
four groups under lanes four to seven carry three more AND2 clamp gates each
for the tile pins above them, and a lone clamp gate stands under the unloaded
output ``out_side[14]`` of each of those tiles (``spare_c40`` to
``spare_c70``), so that this output can also be put to use.

Every input of a spare, the flip-flop's clock and scan pins included, is
tied low by a TIELO cell, and every output is left open. The spare
flip-flops are on no chain and off the clock tree. A spare is on the rails of
its own level, so the spares in the tiles of lanes four to seven are on
VDD_SW and the top's own are on VDD. The spares are fixed at the floorplan,
and the inventories (section 2) list each one with its group, kind, cell,
place and supply. The following table gives their count and area (spare
check of run 28) and their leakage at TT, which was taken on run 27's build
of the same sources.

========  ======  =====  ==========  ==================
Level     Groups  Cells  Area (um2)  Leakage at TT (nW)
========  ======  =====  ==========  ==================
tile      6       114    10.93       11.52
top, own  23      457    43.49       46.16
========  ======  =====  ==========  ==================

The top's cells include its four lone clamps and their tie cells. A
metal-only change connects a spare's inputs to their new drivers and its
output to its loads, and names the spares that it used to the spare check.
A spare clamp put to use must also be added to the clamp list. The rules for
such a change are given in the specification, section 17.3.

In release 3.1 every spare is free: the layout was made anew, with the
same spare groups at the same places. Every logic cell lies within 15 um of
a whole group in the tile and within 25 um in the top (spare check of run
37).

13 Sign-off status
==================

Release 3.1 was signed off at both grades in one ``make signoff`` from a
clean checkout (run 37), as the following table gives. Each configuration
was signed off in func, narrow and shift, at SS and FF for timing, with its
extracted parasitics, and the own checks ran once at each grade.

===================================  ===============================  ==========
Item                                 Result                           Run
===================================  ===============================  ==========
``dec_lane`` whole sign-off          SIGNOFF PASS, 28 checks,         run 37
                                     setup +142.1 ps
``dec_top`` whole sign-off           SIGNOFF PASS, 31 checks,         run 37
                                     setup +145.2 ps
``dec_lane_1ghz`` whole sign-off     SIGNOFF PASS, 28 checks,         run 37
                                     setup +33.6 ps
``dec_top_1ghz`` whole sign-off      SIGNOFF PASS, 30 checks,         run 37
                                     setup +34.2 ps
power at TT, top                     27.15 mW at 1.0 GHz, 25.08 mW    run 37
                                     at 900 MHz, goal 27.79 mW
power at TT, tile                    1.81 mW at 1.0 GHz, 1.67 mW at   run 37
                                     900 MHz, goal 1.916 mW
hold, both levels                    tile +10.4 ps, top +6.4 ps       run 37
release bars, faults planted         SIGNOFF PASS on all four         run 38
                                     configurations
scan shift, nine chains and tile     pass                             run 37
four-state reset, both orders        pass                             run 37
power-down and test capture          pass at each grade's period      run 37
flat timing, every mode, SS and FF   setup +144.4 ps at 900 MHz,      run 37
                                     +33.4 ps at 1.0 GHz; hold
                                     +7.6 ps
tile and band clock arrival, flat    25.2 ps at SS, 20.0 ps at FF,    run 37
                                     limit 30 ps
tile views against flat timing       no view optimistic on hold at    run 37
                                     SS, TT and FF
combined IR drop at 1.25 times       1.78 % worst rail at 1.0 GHz,    run 37
                                     1.64 % at 900 MHz, limit 3 %
SLVT share of cells                  tile 1.9 %, top 15.6 %,          run 37
                                     limit 25 %
spare cells, hook-up and reach       pass, none in use                run 37
timing models against flat timing    0.8 ps worst at SS, TT and FF,   run 38
                                     limit 4 ps
clamp list                           452 clamps, agrees with UPF      run 38
===================================  ===============================  ==========

Release 3.0 (runs 33 and 34) was signed off at both grades, and release
2.1 (runs 30 and 31) and release 2.0 (runs 28 and 29) at 900 MHz, each on
its own commit.

The following were not signed off. Sign-off's DRC of the top ran on 40 of
its 200 windows. The IR drop is static, without glitch power. Behaviour with
VDD_SW switching is judged by the power-down simulation with the switched
tiles unknown, not by a simulation of the supply itself. The project's own
equivalence check gets no answer on the top's final netlist, whose clock
gates were copied by column; sign-off's equiv and rtl checks prove it.
