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
which is run 45 of the run table for a sign-off figure and the hand-off of
release 4.1 (run 46) for a figure of the handed-off views. Where a figure
did not change from release 1.0 (the pin positions, the outline and the
power straps), it names release 1.0's run or hand-off.

Release 4.2 is release 4.1 with ``scan_en`` timed in scan shift. Its GDS,
LEF views, netlists, parasitics, clamp list, spare inventories and its
``func`` and ``narrow`` models are release 4.1's, and so are the port list,
the function and every figure of those modes. The ``shift`` models gain
``scan_en``'s setup and hold arcs against ``clk`` and ``rp_clk`` (section
8), and the hand-off's shift SDC files time ``scan_en`` in place of holding
it at 1 (section 16). Figures of runs 45 and 46 below hold for release 4.2;
release 4.2's ``make signoff`` and hand-off gave them again (runs 48 and
49).

Release 4.1 is a drop-in replacement for release 4.0 that brings the
1.0 GHz grade's timing margins back. Its outline, pin positions, bump map
and LEF views equal release 4.0's (``make abstract-compare``, run 46), and
so do the port list, the function, the netlist, the supplies and domains,
the clamps, the spares, the latency and the throughput. Only the top's clock
tree, routes and ECO stage changed. What changes for the integrator is the
insertion delay, the timing at the ports in each model and the power, given
in section 15. Every sign-off, power and model figure below was measured on
release 4.1 (runs 45 and 46) unless it names another run.

Release 4.0 is a new revision of the macro for the chip's floorplan, not a
drop-in: the same decoder in an outline 8.6 % smaller, 234.630 x 67.770 um
(15,901 um2) against release 3.1's 246.888 x 70.470 um. The function, the
port list, the pin sides and lane order, the supplies and domains, the
clamps, the spare groups, the latency of 7 cycles and the sustained
throughput stay. What changes for the integrator is given in section 14:
the outline, the pin positions, the bump map, the power and the
back-pressure at ``win_ready``.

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

The macro is a rectangle of 234.630 x 67.770 um (15,901 um2), LEF class
BLOCK, with its origin at the lower left corner (run 41; releases 1.0 to 3.1
were 246.888 x 70.470 um). It is laid
out for orientation R0, with the instruction windows entering at the north
edge, the micro-ops leaving at the south edge and lane 0 at the west end
beside the register port. The outline is a whole number of ASAP7 placement
sites (0.054 um) wide and of rows (0.270 um) high. The tile is a rectangle
of 27.918 x 40.770 um (1,138 um2), also of class BLOCK, unchanged since
release 1.0 (runs 16, 28 and 41).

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
and on M4 along the west edge, as the following table gives (run 41). The
east edge has no pin. Positions are pin centres along the edge, from the
origin.

=========================================  =====  =====  ================  ===================
Ports                                      Edge   Layer  Span (um)         Placement
=========================================  =====  =====  ================  ===================
``win_valid``, ``win_bytes``,              north  M5     x 0.6 to 234.0    over lane k
``win_start``, ``win_end``, ``win_ready``
``win_flush``, ``win_flush_offset``        north  M5     x 116.7 to 117.9  middle channel
``uop_valid``, ``uop_kind``,               south  M5     x 0.7 to 234.0    under slot k's tile
``uop_data``, ``uop_offset``
``clk``, ``rst_n``, ``crd_return``         south  M5     x 116.7 to 117.9  middle channel
``rp_*``                                   west   M4     y 0.7 to 18.0
``test_mode``, ``scan_*``                  west   M4     y 18.3 to 23.1
=========================================  =====  =====  ================  ===================

Each lane's 162 window pins and 108 micro-op pins stand over its own tile at
the tile's width, as in every release, so their pitch is unchanged: the
north edge holds 1,305 pins at 0.144 um apart or more (three M5 tracks), and
the south edge 870 at 0.240 um or more. The lanes moved west with the
narrower channels: lane k's pins lie between x = 0.54 + 29.376 k and
28.458 + 29.376 k um, against 0.54 + 31.104 k and 28.458 + 31.104 k um in
release 3.1.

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
the north strip (y 66.50 to 66.98 um; release 3.1: 69.20 to 69.68 um), which
joins the strip's always-on cells to the mesh over the switched half. The
straps of each supply are given in the following table (run 41).

==========  ==================  ==========================  ==============================
Supply      Straps (M9 and M8)  Narrow straps (M8)          Extent
==========  ==================  ==========================  ==============================
``VDD``     21 and 6            one, x 0.8 to 226.8 um      whole outline
``VDD_SW``  11 and 5            none                        east half, x 117.3 to 232.2 um
``VSS``     41 and 11           none                        whole outline
==========  ==================  ==========================  ==============================

The C4 bumps at 50 um pitch land on the M9 straps of their own supply, on a
grid centred on the die, so they moved with the outline: from x = 23 to 223
um and y = 10.2 and 60.2 um in release 3.1 to x = 17.3 to 217.3 um and
y = 8.9 and 58.9 um. The bump map is given in the specification, section 13.
The pads stand 0.885 um inside the north and south edges. The macro's static
drop was computed with each bump an ideal source on the M9 straps under its
pad (run 41).

5 VDD_SW and the package power controller
=========================================

VDD_SW has no switch on the die. The package power controller switches it,
and software orders the macro's side through the register port, as the
specification gives in section 12. The controller must:

* switch VDD_SW off only after software has set ISO and cleared LANE_EN,
  because until then the clamps pass the switched lanes' outputs;
* switch VDD_SW on before software writes LANE_EN, and tell software once it
  is stable, because the lanes leave reset soon after they are enabled
  (specification, section 11).

While VDD_SW is off, every output of lanes four to seven is held at 0 by its
clamp (section 10), and the macro decodes four instructions a cycle. The
clamp enable is a control register bit that resets to isolation on, so
VDD_SW may be off at power-on once the core reset has acted.

The top's sign-off runs give 26.98 mW for the sustained eight-wide workload
at TT at 1.0 GHz and 24.91 mW at 900 MHz, against 26.66 and 24.61 mW for
release 4.0. Of this, 14.49 and 13.38 mW are macro power, since each tile
counts with the 1.811 and 1.673 mW of the tile's own runs, and the band
takes 12.49 and 11.53 mW (run 45). The following table splits the power by
supply at each grade, with the current at 0.7 V (run 45). In narrow mode,
with VDD_SW off, release 4.0's bench narrow run drew 4.95 mW at 1.0 GHz and
4.60 mW at 900 MHz from VDD (run 42), averaged over its power-down
sequence; release 4.1's was not measured.

==========  =====================  ===================  ===================
Supply      Load                   1.0 GHz, mW (mA)     900 MHz, mW (mA)
==========  =====================  ===================  ===================
``VDD``     band and lanes 0 to 3  19.7 (28.2)          18.2 (26.0)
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
models' clock tree paths at a 20 ps input edge, rising (run 46, ``func``
models). They hold at both grades.

==========  =================  =================  =================
Clock       SS, early to late  TT, early to late  FF, early to late
==========  =================  =================  =================
``clk``     253.3 to 311.9 ps  188.9 to 228.8 ps  151.8 to 184.2 ps
``rp_clk``  48.2 to 52.8 ps    37.1 to 40.8 ps    30.5 to 33.7 ps
==========  =================  =================  =================

The insertion delay of ``clk`` is the reason for the models' negative setup
and large positive hold times at most core inputs (section 8). Sign-off gives
the mean clock arrival at the port registers in ``func`` mode as 300.8 ps for
``clk`` at SS and 174.1 ps at FF (run 45), against 304.7 and 176.3 ps in
release 4.0 and 254.3 and 147.2 ps in release 3.1, whose tree had two
buffer levels fewer (run 43). The early end of the models' range is the
ISO bit of ``CTRL``, which release 4.1 clocks 26.5 ps ahead of the mean. A chip that balances its clock to the macro's pin sees the port
registers that much later than its own.

8 Timing models and port budgets
================================

Each mode has its own model, written from the routed netlists with their
parasitics, with that mode's case analysis and without drivers, derates or
uncertainty, which the level above applies once. The tile's models hold for
every mode, since the tile has no case analysis of its own.

==========  ==================================================  ========================
Mode        Use                                                 Models
==========  ==================================================  ========================
``func``    eight-wide decode, VDD_SW on                        ``dec_top_func_*.lib``
``narrow``  four-wide decode, ISO and NARROW held at 1          ``dec_top_narrow_*.lib``
``shift``   scan shift, ``test_mode`` high, ``scan_en`` timed   ``dec_top_shift_*.lib``
==========  ==================================================  ========================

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
edge and a 10 fF load (run 46, ``func`` models as timed in the model check of
section 10, worst port of each group). They do not depend on the grade; the
grade sets only the period against which the level above meets them.
Release 4.0's clock tree put the port registers later behind the clock pin
than release 3.1's (run 41, section 4), and release 4.1 keeps that tree.
Release 4.1 resizes the window ports' input cells for setup and hold
together, so ``win_*`` needs 101.3 ps of setup at the pin at SS against
release 4.0's 126.2 ps and 192.0 ps of hold against 202.1 ps; the other
differences against release 4.0 are given in section 15. The port budgets,
counted from the mean arrival at the port registers, are met at both grades
as before.

==============  ======================  ============================  =====================  ============================
Inputs          Setup, SS (ps)          Hold, SS (ps)                 Setup, FF (ps)         Hold, FF (ps)
==============  ======================  ============================  =====================  ============================
``win_*``       101.3 (win_start[59])   192.0 (win_flush_offset[0])   29.5 (win_start[32])   122.5 (win_flush_offset[0])
``crd_return``  -69.7 (crd_return[0])   170.8 (crd_return[2])         -47.7 (crd_return[0])  109.2 (crd_return[2])
==============  ======================  ============================  =====================  ============================

In ``shift``, ``scan_en`` is timed against both clocks, since chains 0 to
7 and the clock gates shift on ``clk`` and chain 8 on ``rp_clk``. The
level above must give it 3 ns at most after the mean clock arrival at the
port registers, and 0 ps at least, against each clock. Seen from the clock
pins, the shift models give the figures below (run 49, as timed in the model
check of section 10, 20 ps input edge). A negative hold allows ``scan_en``
to change that much before the clock's edge at its pin.

=============  ==================  =================  ==================  =================
``scan_en``    Setup, SS (ps)      Hold, SS (ps)      Setup, FF (ps)      Hold, FF (ps)
=============  ==================  =================  ==================  =================
``clk``        1078.4              228.9              508.0               135.6
``rp_clk``     498.8               -14.5              247.8               -4.4
=============  ==================  =================  ==================  =================

The outputs leave as the following table gives.

==============  ===============================  =================================
Outputs         Latest clock to output, SS (ps)  Earliest clock to output, FF (ps)
==============  ===============================  =================================
``uop_*``       554.4 (uop_valid[6])             228.7 (uop_data[62])
``win_ready``   525.7 (win_ready[2])             260.6 (win_ready[6])
==============  ===============================  =================================

9 IR drop
=========

The requirements allow 3% of static drop on each rail at 1.25 times the power
of the sustained eight-wide workload, and the macro's budget shares it as
2.0% for the top and 0.4% for each tile at the workload's power
(specification, section 16). The workload's power is higher at 1.0 GHz (the
top 26.98 mW and the tile 1.81 mW at TT, against 24.91 and 1.67 mW at
900 MHz), and so is the drop. At the workload's power the top's worst drop
was 1.44% and the tile's 0.21% at 1.0 GHz (run 45). The drops of the two
levels add, so each rail's worst drop in the tile and in the top was summed
and scaled to 1.25 times the power, from ideal bumps. The results at the
1.0 GHz grade, which binds, are given in the following table (run 45), as
drops at the workload's power and as the total at 1.25 times that power,
against 0.7 V.

==========  =========  ========  ====================  =====================
Rail        Tile (mV)  Top (mV)  Total at 1.25 times   Left for the level
                                 (%)                   above (%)
==========  =========  ========  ====================  =====================
``VDD``     1.47       10.09     2.066                 0.93
``VDD_SW``  1.47       9.91      2.034                 0.97
``VSS``     1.40       7.51      1.591                 1.41
==========  =========  ========  ====================  =====================

The level above may add at most the figure in the last column ahead of the
bumps, at 1.25 times the 1.0 GHz workload's power, if the 3% is to hold at
the cells. At 900 MHz the totals are 1.903, 1.872 and 1.463 %. Release
4.0 left 0.96, 0.97 and 1.42 %, and release 3.1 1.22, 1.24 and 1.42 %. The
smaller die of release 4.0 left the level above less than release 3.1 did: the same ten bumps stand over it, and their pads meet fewer M9
straps of their own net, with 15 feed points for VDD and 4 for VDD_SW
against release 3.1's 21 and 9.

10 Isolation and hand-off checks
================================

Every output of lanes four to seven reaches exactly one clamp, an AND gate
on the always-on side, which holds it at 0 while ``iso_enable`` is high.
``dec_top_clamps.txt`` lists each with its tile pin, cell, data input, clamp
value and enable, and ``make handoff`` checks that the list, the UPF's
isolation strategy ``iso_east`` and the final netlist agree. The check gave
the following line (run 46)::

    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread

The four unread outputs are the spare side-band bit (``out_side[14]``) of
each switched tile, each with a spare clamp under it (section 12). The
power-down simulation of the final netlists shows that no unknown from the
switched tiles reaches an always-on register or output, at each grade's
period (run 45).

Each ``dec_top`` model at SS, TT and FF is timed against flat timing of the
routed netlists with the parasitics of its corner, on every port's setup,
hold and clock-to-output arcs, and may differ by at most 4 ps
(specification, section 16.1). Before that check, each model's setup and
hold tables that read more than 1 ps below flat timing are raised to it. In
release 4.2 that raised the setup of ``scan_iso`` in shift mode by 4.4 ps at
SS, 11.9 ps at TT and 11.1 ps at FF, as in release 4.1, and that of
``scan_en`` by 1.6 to 1.7 ps against each clock (run 49); in release 4.0 no arc read more
than 1 ps below flat timing, and in release 3.1 the same table was raised
by 6.0 ps at SS and 4.4 ps at TT. The
models are written and checked with the 900 MHz constraints; a model holds
no period, so the same models serve the 1.0 GHz grade. Both sides of the
check, and the model writer, time with the layout tool's joint-input term
off, as flat timing does.

Release 3.0 was first handed off with TT models that were neither raised nor
checked. Its ``dec_top_shift_tt.lib`` read the setup of ``scan_iso`` 6.8 ps
below flat timing (488.2 against 495.0 ps), beyond the 4 ps, and should not
be used; release 3.1's models replaced it (run 38, section 2). The results of the check of
release 4.2's hand-off are given in the following table, as the largest
difference, model less flat, of each kind of arc (run 49). The check fails
a ``shift`` model or flat timing that carries no ``scan_en`` arc.

======  ======  =====  ====================  ==========================  ====================  =====================
Mode    Corner  Ports  Setup                 Hold                        Latest output         Earliest output
======  ======  =====  ====================  ==========================  ====================  =====================
func    SS      2262   +0.5 (rp_addr[2])     -0.0 (win_bytes[76])        +0.6 (scan_out[4])    -0.3 (uop_data[397])
func    TT      2262   +0.3 (rp_addr[2])     +0.0 (win_bytes[358])       +0.6 (scan_out[3])    -0.4 (uop_offset[2])
func    FF      2262   +0.2 (rp_addr[2])     -0.0 (win_bytes[1018])      +0.5 (scan_out[5])    -0.3 (uop_valid[2])
narrow  SS      2258   +0.5 (rp_addr[2])     -0.2 (crd_return[3])        +0.7 (scan_out[3])    -0.7 (uop_data[629])
narrow  TT      2258   +0.3 (rp_addr[2])     +0.1 (crd_return[3])        +0.6 (uop_data[452])  -0.7 (uop_data[84])
narrow  FF      2258   +0.3 (rp_addr[2])     +0.1 (win_flush_offset[7])  +0.5 (scan_out[3])    -0.6 (uop_data[672])
shift   SS      2270   +0.5 (rp_addr[2])     +0.3 (scan_iso)             +0.6 (scan_out[3])    -0.5 (scan_out[7])
shift   TT      2270   +0.3 (rp_addr[2])     +0.2 (scan_iso)             +0.6 (scan_out[3])    -0.4 (uop_offset[2])
shift   FF      2270   +0.2 (rp_addr[2])     +0.1 (scan_iso)             +0.5 (scan_out[5])    -0.3 (uop_valid[2])
======  ======  =====  ====================  ==========================  ====================  =====================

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
3 ns of input and output delay on the scan ports, and ``scan_en`` meets
that budget against ``clk`` at chains 0 to 7 and the clock gates and
against ``rp_clk`` at chain 8 (section 8). The functional modes hold
``scan_en`` low. With VDD_SW off, ``scan_iso`` must be high and chains 4 to
7 read 0.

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

In release 4.0 every spare is free: the tile is release 3.1's, and the
top was laid out anew with the same spare groups at the places that the
smaller outline gives them. Every logic cell lies within 15 um of a whole
group in the tile (14.26 um at most) and within 25 um in the top (22.06 um
at most) (spare check of run 41).

13 Sign-off status
==================

Release 4.2 was signed off at both grades in one ``make signoff`` from a
clean checkout (run 48), which gave every figure of release 4.1's run 45
again but those of shift mode, as the following table gives. Each
configuration was signed off in func, narrow and shift, at SS and FF for
timing, with its extracted parasitics, and the own checks ran once at each
grade.

===================================  ===============================  ==========
Item                                 Result                           Run
===================================  ===============================  ==========
``dec_lane`` whole sign-off          SIGNOFF PASS, 28 checks,         run 48
                                     setup +142.1 ps
``dec_top`` whole sign-off           SIGNOFF PASS, 31 checks,         run 48
                                     setup +146.1 ps
``dec_lane_1ghz`` whole sign-off     SIGNOFF PASS, 28 checks,         run 48
                                     setup +33.6 ps (goal +30 ps)
``dec_top_1ghz`` whole sign-off      SIGNOFF PASS, 30 checks,         run 48
                                     setup +35.1 ps (goal +30 ps)
die area, top and tile               15,901 um2 (goal 16,000 um2),    run 48
                                     1,138.2 um2 (goal 1,138.3 um2)
power at TT, top                     26.98 mW at 1.0 GHz, 24.91 mW    run 48
                                     at 900 MHz, goal 27.79 mW
power at TT, tile                    1.81 mW at 1.0 GHz, 1.67 mW at   run 48
                                     900 MHz, goal 1.916 mW
hold, both levels                    tile +10.4 ps, top +6.3 ps       run 48
                                     (goal +6 ps)
release bars, faults planted         SIGNOFF PASS on all four         run 49
                                     configurations
scan shift, nine chains and tile     pass                             run 48
four-state reset, both orders        pass                             run 48
power-down and test capture          pass at each grade's period      run 48
flat timing, every mode, SS and FF   setup +145.3 ps at 900 MHz,      run 48
                                     +34.3 ps at 1.0 GHz; hold
                                     +9.0 ps
``scan_en`` in shift, flat           setup +5475.8 ps at SS, hold     run 48
                                     +13.0 ps at FF
tile and band clock arrival, flat    24.6 ps at SS, 17.6 ps at FF,    run 48
                                     limit 30 ps
tile views against flat timing       no view optimistic on hold at    run 48
                                     SS, TT and FF
combined IR drop at 1.25 times       2.07 % worst rail at 1.0 GHz,    run 48
                                     1.90 % at 900 MHz, limit 3 %
SLVT share of cells                  tile 1.9 %, top 18.3 %,          run 48
                                     limit 25 %
spare cells, hook-up and reach       pass, none in use                run 48
timing models against flat timing    0.7 ps worst at SS, TT and FF,   run 49
                                     limit 4 ps
clamp list                           452 clamps, agrees with UPF      run 49
abstract against release 4.0         ABSTRACT SAME                    run 49
===================================  ===============================  ==========

Release 4.1 (runs 45 and 46), release 4.0 (runs 41 and 42), release 3.1 (runs 37 and 38) and release 3.0
(runs 33 and 34) were signed off at both grades, and release 2.1 (runs 30
and 31) and release 2.0 (runs 28 and 29) at 900 MHz, each on its own
commit.

The following were not signed off. Sign-off's DRC of the top ran on 40 of
its 200 windows. The IR drop is static, without glitch power. Behaviour with
VDD_SW switching is judged by the power-down simulation with the switched
tiles unknown, not by a simulation of the supply itself. The project's own
equivalence check gets no answer on the top's final netlist, whose clock
gates were copied by column; sign-off's equiv and rtl checks prove it.

14 Changes in release 4.0
=========================

Release 4.0 replaces release 3.1 in a new revision of the chip's floorplan.
The macro's place in each core must be drawn again, since its outline, its
pins and its bumps move. The following table lists what changes.

=====================  ==================================  ==================================
Item                   Release 3.1                         Release 4.0
=====================  ==================================  ==================================
outline                246.888 x 70.470 um, 17,398 um2     234.630 x 67.770 um, 15,901 um2
lane k's pins, north   x 0.54 + 31.104 k to 28.458 +       x 0.54 + 29.376 k to 28.458 +
and south              31.104 k um, M5                     29.376 k um, M5, same order and
                                                           pitch
shared core pins       x 122.5 to 124.2 um                 within the middle channel,
                                                           x 116.7 to 117.9 um
west edge pins         y 0.7 to 25.8 um, M4                y 0.7 to 23.1 um, M4, same order
north edge's y         70.470 um                           67.770 um
bumps                  x 23 to 223 um, y 10.2 and 60.2     x 17.3 to 217.3 um, y 8.9 and
                       um                                  58.9 um, the same nets in the same
                                                           places of the grid
VDD strap on the       y 69.20 to 69.68 um                 y 66.50 to 66.98 um
strip
power at TT, 1.0 GHz   27.15 mW (VDD 19.9, VDD_SW 7.2)     26.66 mW (VDD 19.4, VDD_SW 7.2)
IR left for the level  1.22 % on VDD, 1.24 % on VDD_SW     0.96 % on VDD, 0.97 % on VDD_SW
above
``win_ready`` under a  falls one cycle after the band      falls one cycle sooner: the band
stalled rename         stops, with a waiting row in the    stops when S2 holds a row that
                       queue                               the credits do not cover
=====================  ==================================  ==================================

``crd_return``, the 32 credits, the credit protocol, the port budgets, the
supplies and domains, the clamps, the control registers and every port's
name and width are unchanged. So are the latency without contention and
the sustained throughput. Under back-pressure from rename the decoder takes
fewer windows a cycle than release 3.1: in the bench's ``random`` run, where
rename stalls at random, 2.29 against 2.43 windows a cycle (interface,
section 4). Fetch needs no change, since it already takes ``win_ready`` as
it comes. The hand-off's files replace release 3.1's as a set.

15 Changes in release 4.1
=========================

Release 4.1 replaces release 4.0 in place. Its GDS, netlists, parasitics,
timing models, clamp list and spare inventories are new and replace release
4.0's as a set; its LEF views, the top's pin positions and the bump map are
release 4.0's, and ``make abstract-compare`` finds no difference in them
(run 46). The following table lists what changes for the integrator (runs
45 and 46).

==================================  ==============================  ==============================
Item                                Release 4.0                     Release 4.1
==================================  ==============================  ==============================
setup at 1.0 GHz, sign-off, flat    +6.3 ps, +0.3 ps                +35.1 ps, +34.3 ps
hold at FF, sign-off, flat          +3.9 ps, +5.1 ps                +6.3 ps, +9.0 ps
``clk`` insertion in the models,    268.4 to 313.8 ps               253.3 to 311.9 ps
SS
``clk`` insertion in the models,    158.2 to 186.5 ps               151.8 to 184.2 ps
FF
``win_*`` at the pin, SS, setup     126.2, 202.1 ps                 101.3, 192.0 ps
and hold
``win_*`` at the pin, FF, setup     37.1, 129.1 ps                  29.5, 122.5 ps
and hold
``crd_return`` at the pin, SS,      -103.7, 185.5 ps                -69.7, 170.8 ps
setup and hold
``uop_*`` latest output, SS         539.6 ps                        554.4 ps
``win_ready`` latest output, SS     550.1 ps                        525.7 ps
power at TT, 1.0 GHz                26.66 mW (VDD 19.4, VDD_SW      26.98 mW (VDD 19.7, VDD_SW
                                    7.2)                            7.2)
power at TT, 900 MHz                24.61 mW                        24.91 mW
IR left for the level above         0.96 % on VDD, 0.97 % on        0.93 % on VDD, 0.97 % on
                                    VDD_SW, 1.42 % on VSS           VDD_SW, 1.41 % on VSS
==================================  ==============================  ==============================

The chip's clock tree, which balances its leaves against the macro's
insertion delay, may keep release 4.0's target: the late end moved by
1.9 ps at SS and 2.3 ps at FF, and only the early end, set by the ISO bit,
moved by 15 ps. The credit return's setup at the pin rose by 34 ps, since
the ECO stage's hold repair now pads its paths to 9 ps, and ``uop_valid``
leaves 14.8 ps later at SS; both stay within the port budgets of section 8,
which sign-off holds. Nothing else moves: the outline, the pins, the bumps,
the supplies and domains, the clamps, the control registers, the port list,
the function, the latency and the throughput are release 4.0's.

16 Changes in release 4.2
=========================

Release 4.2 replaces release 4.1 in place, and only its ``shift`` models
and shift constraints differ from release 4.1's hand-off. The level above
that times the macro in shift mode must now meet ``scan_en``'s budget
against both shift clocks (section 8), where release 4.1's shift model
carried no ``scan_en`` arc and its shift SDC held ``scan_en`` at 1. In the
hand-off's shift SDC files the paths between ``clk`` and ``rp_clk`` are
timed for setup on the common 10 ns period, and no longer bounded to one
core period. Nothing else moves: the GDS, LEF views, netlists, parasitics,
``func`` and ``narrow`` models, clamp list, spares, outline, pins, bumps,
supplies, function, latency and throughput are release 4.1's (runs 48 and
49).
