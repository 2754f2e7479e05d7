================================================
toadfish-dec decode stage: integration notes
================================================

Draft. Each figure is marked with the run that gave it: run 14 of the run
table, or the hand-off, which ``make handoff`` built from the routed
databases with layout and timing sign-off runs of its own. Those runs gave
the slack of run 14 at both levels.

1 Macro
=======

``dec_top`` is the decode stage of one core, delivered as a hard macro in
ASAP7 for placement once in every core. It holds eight copies of the lane
tile ``dec_lane`` in one row over a band of shared logic. The tile is
delivered with its own views, since the macro's GDS and netlists refer to it.
The ports and registers are specified in the interface document, and the
function in the specification.

The macro is a rectangle of 246.888 x 70.470 um (17,398 um2), LEF class
BLOCK, with its origin at the lower left corner (run 14). It is laid out for
orientation R0, with the instruction windows entering at the north edge, the
micro-ops leaving at the south edge and lane 0 at the west end beside the
register port. The outline is a whole number of ASAP7 placement sites
(0.054 um) wide and of rows (0.270 um) high.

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
``dec_top_ss.spef``, ``dec_top_ff.spef``  parasitics, maximum RC at SS and minimum
                                          RC at FF
``dec_lane.*``                            the same views of the tile, with one
                                          model a corner for every mode
``sdc/*.sdc``                             constraints of each level and mode
``dec_top.upf``                           power intent
``dec_top_clamps.txt``                    isolation clamp of every switched output
``runs.rst``, ``signoff.csv``             run table and signed-off figures
``model_check.txt``, ``clamp_check.txt``  results of the checks in section 10
========================================  ===========================================

The netlists without supply pins and the parasitics are those that the
sign-off runs timed. The top's netlist with supply pins is written from the
routed database with ports ``VDD``, ``VDD_SW`` and ``VSS``. ASAP7 has one set
of extraction rules, so both SPEF files hold the same values. The project's
constraints set the port budgets against the mean clock arrival of the built
tree, so the hand-off's SDC files are written out from the routed layout with
that reference resolved to one register clock pin (``-reference_pin``) at SS.

3 Pins
======

The signal pins lie on the outline, on M5 along the north and south edges
and on M4 along the west edge, as the following table gives (run 14). The
east edge has no pin. Positions are pin centres along the edge, from the
origin.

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
the order VDD, VSS, VDD_SW, VSS.

==========  ==================  ==============================
Supply      Straps (M9 and M8)  Extent
==========  ==================  ==============================
``VDD``     22 and 6            whole outline
``VDD_SW``  11 and 6            east half, x 123.4 to 243.4 um
``VSS``     44 and 12           whole outline
==========  ==================  ==============================

The C4 bumps at 50 um pitch land on the M9 straps of their own supply. The
bump map is given in the specification, section 13. The macro's static drop
was computed with each bump an ideal source at its pad (run 14).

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

The power of the sustained eight-wide workload at TT is given in the
following table, from the layout sign-off runs of the hand-off (the top's
run counts its band alone).

==========  =====================  ==========  ============
Supply      Load                   Power (mW)  Current (mA)
==========  =====================  ==========  ============
``VDD``     band and lanes 0 to 3  20.8        29.7
``VDD_SW``  lanes 4 to 7           8.2         11.7
==========  =====================  ==========  ============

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

``clk`` (900 MHz, 1111 ps) enters at the middle of the south edge and
``rp_clk`` (100 MHz) at the west edge. They are asynchronous to each other.
In ``shift`` both run at 100 MHz. The models carry the insertion delay from
the clock pin to the registers as the table below gives, at a 20 ps input
edge, rising (hand-off, ``func`` models).

==========  =================  =================  =================
Clock       SS, early to late  TT, early to late  FF, early to late
==========  =================  =================  =================
``clk``     237.6 to 286.6 ps  178.1 to 213.7 ps  143.0 to 175.0 ps
``rp_clk``  51.7 to 55.7 ps    39.4 to 42.7 ps    31.9 to 34.9 ps
==========  =================  =================  =================

The insertion delay of ``clk`` is the reason for the models' negative setup
and large positive hold times at the core inputs (section 8). A chip that
balances its clock to the macro's pin sees the port registers about 260 ps
(SS) later than its own.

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
section 16, counted from the mean clock arrival at its port registers, and
the level above must meet them there. Seen from the clock pin, as the
models give them, the core ports need the figures below at a 20 ps input
edge and a 10 fF load (hand-off, ``func`` models, worst port of each group).
A negative setup time allows data to arrive after the clock edge at the pin.

=======================================  =========  =========  =========  =========
Inputs                                   Setup, SS  Hold, SS   Setup, FF  Hold, FF
=======================================  =========  =========  =========  =========
``win_*``                                119.4 ps   185.8 ps   28.1 ps    112.2 ps
``crd_return``                           -38.5 ps   146.8 ps   -43.6 ps   90.0 ps
=======================================  =========  =========  =========  =========

The outputs leave as the following table gives.

=======================================  =======================  =======================
Outputs                                  Latest clock to output,  Earliest clock to
                                         SS                       output, FF
=======================================  =======================  =======================
``uop_*``                                517.5 ps                 214.4 ps
``win_ready``                            539.3 ps                 228.1 ps
=======================================  =======================  =======================

9 IR drop
=========

The requirements allow 3% of static drop on each rail at 1.25 times the power
of the sustained eight-wide workload, and the macro's budget shares it as
2.0% for the top and 0.4% for each tile at the workload's power
(specification, section 16). From ideal bumps, the macro dropped 1.99% on
VDD, 2.00% on VDD_SW and 1.79% on VSS at 1.25 times that power (run 14). The
level above may therefore add at most 1.0% on VDD and VDD_SW and 1.2% on VSS
ahead of the bumps, at that power, if the 3% is to hold at the cells.

10 Isolation and hand-off checks
================================

Every output of lanes four to seven reaches exactly one clamp, an AND gate
on the always-on side, which holds it at 0 while ``iso_enable`` is high.
``dec_top_clamps.txt`` lists each with its tile pin, cell, data input, clamp
value and enable, and ``make handoff`` checks that the list, the UPF's
isolation strategy ``iso_east`` and the final netlist agree. The check
found 452 clamped outputs and four unread ones, the spare side-band bit of
each switched tile (hand-off). The power-down simulation of the
final netlists shows that no unknown from the switched tiles reaches an
always-on register or output (run 14).

Each ``dec_top`` model at SS and FF is timed against flat timing of the
routed netlists with their parasitics, on every port's setup, hold and
clock-to-output arcs, and may differ by at most 4 ps (specification,
section 16.1). The results are given in the following table (hand-off),
as the largest difference, model less flat, of each kind of arc.

======  ======  =====  ==========================  ====================  ====================  ====================
Mode    Corner  Ports  Setup                       Hold                  Latest output         Earliest output
======  ======  =====  ==========================  ====================  ====================  ====================
func    SS      2262   -1.8 (scan_in[7])           -0.0 (crd_return[1])  +0.6 (scan_out[5])    -0.5 (scan_out[2])
func    FF      2262   -1.8 (scan_in[7])           -0.0 (win_bytes[59])  +0.6 (scan_out[6])    -0.3 (scan_out[3])
narrow  SS      2258   -0.1 (crd_return[1])        +0.2 (win_flush)      +0.6 (uop_data[406])  -0.6 (uop_data[642])
narrow  FF      2258   -0.1 (win_flush_offset[1])  -0.1 (scan_in[1])     +0.5 (scan_out[2])    -0.5 (uop_data[604])
shift   SS      2268   -1.8 (scan_in[7])           +0.4 (scan_iso)       +0.6 (uop_data[406])  -0.7 (scan_out[4])
shift   FF      2268   -1.8 (scan_in[7])           +0.1 (scan_iso)       +0.5 (scan_out[3])    -0.3 (scan_out[3])
======  ======  =====  ==========================  ====================  ====================  ====================

Differences are in ps. Every model passes. The flat side of narrow mode is
timed in OpenSTA and that of the other modes in the layout tool.

11 Test
=======

Every flop is a scan flop except the isolation enable bit of ``CTRL``, which
stays out of the chains so that isolation holds through test with VDD_SW
off. The nine chains never cross between clock or power domains.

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

12 Sign-off status
==================

To be completed for the release.

* Signed off: (the sign-off runs of this release, with their verdicts)
* Not signed off: (open items, each with its figure)
