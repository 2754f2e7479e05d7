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
which is run 33 of the run table for a sign-off figure and the hand-off of
release 3.0 (run 34) for a figure of the handed-off views. Where a figure
did not change from release 1.0 (the pin positions, the outline and the
power straps), it names release 1.0's run or hand-off.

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
(run 33).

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

The top's sign-off runs give 30.12 mW for the sustained eight-wide workload
at TT at 1.0 GHz and 27.79 mW at 900 MHz. Of this, 16.62 and 15.33 mW are
macro power, since each tile counts with the 2.078 and 1.916 mW of the
tile's own runs, and the band takes 13.49 and 12.46 mW (run 33). The
following table splits the power by supply at each grade, with the current
at 0.7 V (run 33).

==========  =====================  ===================  ===================
Supply      Load                   1.0 GHz, mW (mA)     900 MHz, mW (mA)
==========  =====================  ===================  ===================
``VDD``     band and lanes 0 to 3  21.8 (31.1)          20.1 (28.8)
``VDD_SW``  lanes 4 to 7           8.3 (11.9)           7.7 (10.9)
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
models' clock tree paths at a 20 ps input edge, rising (run 34, ``func``
models). They hold at both grades.

==========  =================  =================  =================
Clock       SS, early to late  TT, early to late  FF, early to late
==========  =================  =================  =================
``clk``     244.1 to 291.9 ps  180.8 to 216.1 ps  144.5 to 173.8 ps
``rp_clk``  69.1 to 74.1 ps    52.5 to 56.8 ps    42.6 to 46.6 ps
==========  =================  =================  =================

The insertion delay of ``clk`` is the reason for the models' negative setup
and large positive hold times at most core inputs (section 8). Sign-off gives
the mean clock arrival at the port registers in ``func`` mode as 277.6 ps for
``clk`` and 83.4 ps for ``rp_clk`` at SS, and 160.6 ps and 48.6 ps at FF
(run 33). A chip that balances its clock to the macro's pin sees the port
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
edge and a 10 fF load (run 34, ``func`` models as timed in the model check of
section 10, worst port of each group). They do not depend on the grade; the
grade sets only the period against which the level above meets them. The
setup time of ``crd_return`` at SS fell from 73.5 ps in release 2.0 to
-75.5 ps: release 3.0's repair at 1.0 GHz buffered the wire from the pins to
the credit registers faster.

==============  =====================  ======================  =====================  ====================
Inputs          Setup, SS (ps)         Hold, SS (ps)           Setup, FF (ps)         Hold, FF (ps)
==============  =====================  ======================  =====================  ====================
``win_*``       31.9 (win_valid[6])    166.0 (win_bytes[582])  -9.0 (win_valid[2])    110.0 (win_end[53])
``crd_return``  -75.5 (crd_return[3])  145.4 (crd_return[1])   -53.3 (crd_return[3])  88.8 (crd_return[2])
==============  =====================  ======================  =====================  ====================

The outputs leave as the following table gives.

==============  ===============================  =================================
Outputs         Latest clock to output, SS (ps)  Earliest clock to output, FF (ps)
==============  ===============================  =================================
``uop_*``       526.2 (uop_valid[4])             218.7 (uop_kind[8])
``win_ready``   514.9 (win_ready[1])             231.1 (win_ready[0])
==============  ===============================  =================================

9 IR drop
=========

The requirements allow 3% of static drop on each rail at 1.25 times the power
of the sustained eight-wide workload, and the macro's budget shares it as
2.0% for the top and 0.4% for each tile at the workload's power
(specification, section 16). The workload's power is higher at 1.0 GHz (the
top 30.12 mW and the tile 2.08 mW at TT, against 27.79 and 1.92 mW at
900 MHz), and so is the drop. At the workload's power the top's worst drop
was 1.46% and the tile's 0.24% at 1.0 GHz (run 33). The drops of the two
levels add, so each rail's worst drop in the tile and in the top was summed
and scaled to 1.25 times the power, from ideal bumps. The results at the
1.0 GHz grade, which binds, are given in the following table (run 33), as
drops at the workload's power and as the total at 1.25 times that power,
against 0.7 V.

==========  =========  ========  ====================  =====================
Rail        Tile (mV)  Top (mV)  Total at 1.25 times   Left for the level
                                 (%)                   above (%)
==========  =========  ========  ====================  =====================
``VDD``     1.39       10.23     2.076                 0.92
``VDD_SW``  1.39       9.65      1.972                 1.03
``VSS``     1.65       8.46      1.805                 1.20
==========  =========  ========  ====================  =====================

The level above may add at most the figure in the last column ahead of the
bumps, at 1.25 times the 1.0 GHz workload's power, if the 3% is to hold at
the cells. At 900 MHz the totals are 1.921, 1.819 and 1.663 %.

10 Isolation and hand-off checks
================================

Every output of lanes four to seven reaches exactly one clamp, an AND gate
on the always-on side, which holds it at 0 while ``iso_enable`` is high.
``dec_top_clamps.txt`` lists each with its tile pin, cell, data input, clamp
value and enable, and ``make handoff`` checks that the list, the UPF's
isolation strategy ``iso_east`` and the final netlist agree. The check gave
the following line (run 34)::

    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread

The four unread outputs are the spare side-band bit (``out_side[14]``) of
each switched tile, each with a spare clamp under it (section 12). The
power-down simulation of the final netlists shows that no unknown from the
switched tiles reaches an always-on register or output, at each grade's
period (run 33).

Each ``dec_top`` model at SS, TT and FF is timed against flat timing of the
routed netlists with the parasitics of its corner, on every port's setup,
hold and clock-to-output arcs, and may differ by at most 4 ps
(specification, section 16.1). Before that check, each model's setup and
hold tables that read more than 1 ps below flat timing are raised to it. In
release 3.0 that raised the setup of ``win_bytes[414]`` by 1.3 ps and of
``win_end[27]`` by 1.1 ps at every corner in func and shift mode, and the
setup of ``scan_iso`` in shift mode by 6.8 ps at TT and 6.0 ps at FF. The
narrow models needed no raise. The models are written and checked with the
900 MHz constraints; a model holds no period, so the same models serve the
1.0 GHz grade. Both sides of the check, and the model writer, time with the
layout tool's joint-input term off, as flat timing does.

Release 3.0 was first handed off with TT models that were neither raised nor
checked. Its ``dec_top_shift_tt.lib`` read the setup of ``scan_iso`` 6.8 ps
below flat timing (488.2 against 495.0 ps), beyond the 4 ps, and must be
replaced by the checked model. Its func and narrow TT models were within
1.3 ps. The results of the check of release 3.0's hand-off are given in the
following table, as the largest difference, model less flat, of each kind of
arc. The SS and FF rows are those of run 34.

======  ======  =====  =====================  ==========================  ====================  ====================
Mode    Corner  Ports  Setup                  Hold                        Latest output         Earliest output
======  ======  =====  =====================  ==========================  ====================  ====================
func    SS      2262   -0.9 (win_bytes[364])  +0.0 (win_bytes[159])       +0.6 (uop_data[211])  -0.4 (uop_data[315])
func    TT      2262   -0.9 (win_bytes[364])  +0.0 (win_bytes[910])       +0.7 (scan_out[7])    -0.3 (uop_data[315])
func    FF      2262   -1.0 (win_bytes[364])  +0.0 (win_bytes[313])       +0.6 (scan_out[6])    -0.3 (scan_out[6])
narrow  SS      2257   +0.5 (rp_addr[2])      +0.2 (scan_in[4])           +0.8 (scan_out[1])    -0.5 (uop_data[108])
narrow  TT      2257   +0.4 (rp_addr[2])      +0.2 (win_flush_offset[1])  +0.7 (scan_out[3])    -0.5 (uop_data[13])
narrow  FF      2257   +0.2 (rp_addr[2])      -0.1 (scan_in[4])           +0.7 (scan_out[3])    -0.4 (uop_data[108])
shift   SS      2268   -0.9 (win_bytes[364])  +0.2 (scan_iso)             +0.6 (uop_data[211])  -0.5 (scan_out[5])
shift   TT      2268   -0.9 (win_bytes[364])  +0.3 (scan_iso)             +0.6 (scan_out[7])    -0.5 (scan_out[5])
shift   FF      2268   -1.0 (win_bytes[364])  +0.0 (scan_iso)             +0.5 (scan_out[6])    -0.2 (scan_out[5])
======  ======  =====  =====================  ==========================  ====================  ====================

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

In release 3.0 every spare is free: the layout was made anew from the
folded sources, so ECO 2's spares of release 2.1 are whole again. Every
logic cell lies within 14.26 um of a whole group in the tile (bound 15 um)
and within 22.90 um in the top (bound 25 um) (spare check of run 33).

13 Sign-off status
==================

Release 3.0 was signed off at both grades in one ``make signoff`` from a
clean checkout (run 33), as the following table gives. Each configuration
was signed off in func, narrow and shift, at SS and FF for timing, with its
extracted parasitics, and the own checks ran once at each grade.

===================================  ===============================  ==========
Item                                 Result                           Run
===================================  ===============================  ==========
``dec_lane`` whole sign-off          SIGNOFF PASS, 28 checks,         run 33
                                     setup +152.5 ps
``dec_top`` whole sign-off           SIGNOFF PASS, 31 checks,         run 33
                                     setup +150.0 ps
``dec_lane_1ghz`` whole sign-off     SIGNOFF PASS, 28 checks,         run 33
                                     setup +65.3 ps
``dec_top_1ghz`` whole sign-off      SIGNOFF PASS, 30 checks,         run 33
                                     setup +39.0 ps
hold, both levels                    tile +9.7 ps, top +6.3 ps        run 33
release bars, faults planted         SIGNOFF PASS on all four         run 34
                                     configurations
scan shift, nine chains and tile     pass                             run 33
four-state reset, both orders        pass                             run 33
power-down and test capture          pass at each grade's period      run 33
flat timing, every mode, SS and FF   setup +139.0 ps at 900 MHz,      run 33
                                     +28.0 ps at 1.0 GHz; hold
                                     +8.8 ps
tile and band clock arrival, flat    29.1 ps at SS, 19.8 ps at FF,    run 33
                                     limit 30 ps
tile views against flat timing       no view optimistic on hold at    run 33
                                     SS, TT and FF
combined IR drop at 1.25 times       2.08 % worst rail at 1.0 GHz,    run 33
                                     1.92 % at 900 MHz, limit 3 %
SLVT share of cells                  tile 1.7 %, top 16.5 %,          run 33
                                     limit 25 %
spare cells, hook-up and reach       pass, none in use                run 33
timing models against flat timing    1.0 ps worst, limit 4 ps         run 34
clamp list                           452 clamps, agrees with UPF      run 34
===================================  ===============================  ==========

Release 2.1 (runs 30 and 31) and release 2.0 (runs 28 and 29) were signed
off at 900 MHz on their own commits.

The following were not signed off. Sign-off's DRC of the top ran on 40 of
its 200 windows. The IR drop is static, without glitch power. Behaviour with
VDD_SW switching is judged by the power-down simulation with the switched
tiles unknown, not by a simulation of the supply itself. The project's own
equivalence check gets no answer on the top's final netlist, whose clock
gates were copied by column; sign-off's equiv and rtl checks prove it.
