======================================================
Run 23: ECO 1 on release 1.1's layouts, first sign-off
======================================================

1 Change
========

ECO 1 makes a 32-bit move onto its own register (mov eax, eax as 89 C0 or
8B C0, mov r9d, r9d with REX.R and REX.B) an ordinary micro-op of kind 0
instead of a register move of kind 4 (specification, section 5). The cause
is the tile's idiom class, so the RTL patch changes ``dec_lane_class`` alone:
the move term gains ``~self_move_32``, where ``self_move_32`` is operand size
32 (``~wide``) with ``reg_number`` equal to ``base_number``. Release 1.1's
sources stay as they are. The patches in ``eco/eco1`` (RTL, reference model,
bench) are applied by make to a copy in ``build/eco1/src``, and the ECO's
layouts are built in ``build/eco1`` from release 1.1's routed databases in
``build``. The run used commits 80dbf98 to dbfb09e in the project's own build
folder, whose release 1.1 layouts equal run 21's (the DEF checksums).

2 Estimate and targets
======================

The following estimate was set as goals in ``signoff/dec_lane_eco1.toml``
and ``signoff/dec_top_eco1.toml`` before their first sign-off run. A trial of
the netlist patch step on a scratch copy of the tile had given four cells
and ten nets with other pins by then.

* Patch cone. The new term is an inverter or a reused ``~wide``, the 4-bit
  compare of the two register numbers, and one more input on the move term.
  The compare exists for the zero idiom, so the cone is 3 cells where the
  patch step finds it and up to 8 where it does not. The estimate is 6.
* Tile. At most 12 cells added, 12 removed and 12 resized (twice the cone),
  no start cell moved, the clock tree unchanged (no flip-flop added), and at
  most 40 nets routed again (about ten nets whose pins change and the
  neighbours that the router may take up).
* Top. Nothing added, removed, resized, moved or routed again, since its
  layout stays release 1.1's.

3 ECO stages
============

The tile's stages are ``make eco1-dec_lane``, from release 1.1's
``6_final.odb``.

* ``patch_target.v``. The patched RTL is synthesized with release 1.1's
  script (4,144 cells against 4,204, since synthesis restructures freely).
  The routed tile's flip-flop cells and its scan chain, link by link, are
  then laid into that netlist, so that it differs from the routed tile only
  in the patched logic. Without them the patch step swapped all 719 scan
  flip-flops back and removed 34 cells of the chain (tools README,
  section 6).
* ``7_1_patch``. The patch step proved 808 nets equal and mended one
  register input (``b_side[12]``, the side band's register-move bit) with
  four gates. Every start cell was locked, the fillers were taken out and
  put back where no new cell landed (7 of 4,695 gave way), and the new
  cells were legalized next to where the patch put them (largest move
  0.8 um). The ten nets whose pins changed or moved lost their wires and
  were routed globally again.
* ``7_2_route``. Detailed routing of those nets ended with no violation and
  no antenna fault, in seconds.
* ``6_final``, GDS and views as in release 1.1, each view's corner in a
  session of its own.

The new cells and their places are given in the following table. Each takes
the output of ``_6286_``, the gate that drove ``b_side[12]`` before, or the
gates of the register-number compare.

=========  ==============  ===============  ==================================================
Cell       Type            Place (um)       Inputs and their distance
=========  ==============  ===============  ==================================================
eco1925    NOR3x1 (LVT)    19.278, 8.100    ``_6279_``, ``_6280_``, ``remap1710`` (7.2 to 7.7 um)
eco1926    AND3x1 (RVT)    18.900, 8.640    ``a_wide`` QN (12.5 um), ``_6276_`` (6.7 um),
                                            eco1925
eco1927    INVx1 (RVT)     19.008, 8.370    eco1926
eco1928    AND2x2 (RVT)    19.170, 9.180    ``_6286_`` (0.6 um), eco1927; drives
                                            ``b_side[12]`` at 23.490, 8.100
=========  ==============  ===============  ==================================================

The nets routed again are ``_0710_``, ``_2795_``, ``_2798_``, ``_2799_``,
``_2805_``, ``net1408`` and the four new ones. Their wires changed on M1 to
M5 with vias V1 to V4, and the new cells add their device layers and M1.
There are no spare cells in the design, so this is an all-layer ECO: base
layers and every routing layer of the tile (M1 to M5) changed. The top's
layers are unchanged.

4 Sign-off
==========

The tile passed (``signoff run signoff/dec_lane_eco1.toml --record --out
build/eco1/signoff/dec_lane``)::

    PASS  frozen       6 of 6 items passed, 39 s
    PASS  equiv        5 of 5 items passed
    PASS  rtl          5 of 5 items passed, 174 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dec_lane_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Its [frozen] figures were cells_added 4, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 10, with ports, placement, clock tree, pins,
pin order and outline unchanged. ``make eco1-netlist-diff`` gives the same
count and the two pins of kept cells that moved to another net
(``_6286_/Y`` and ``b_side[12]/D``)::

    netlist-diff dec_lane: 4828 cells before, 4832 after
      changed cells 4 against a patch cone of 6 (ceiling 12)
    netlist-diff dec_top: 24719 cells before, 24719 after
      changed cells 0 against a patch cone of 0 (ceiling 0)

The top's run failed its rebuilt check, since the ECO's clamp list had not
been built yet (``make eco1-eco-layouts`` builds it, and ``--only rebuilt``
then passed), and left two items open::

    OPEN  frozen       0 of 1 items passed, 22 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    OPEN  goals        3 of 8 items passed, 0 s
    SIGNOFF FAIL dec_top_eco1 (not signed off): 28 passed; failed: rebuilt; open: frozen, goals; not applicable: antenna, faults, record

The frozen check stops on any start whose DEF equals the final one, and the
ECO leaves the top's DEF equal to release 1.1's, as its [frozen] table asks.
A copy of the DEF under another name gave the same message, and the
release's database can't be read by the sign-off command's OpenROAD. With
no frozen figures, the goals on them are not measured. These three items
stand in ``signoff/pending`` with reasons starting 'tool:', and
``make eco1-check-frozen-top`` stands in: it compares the top's DEF and
netlist with release 1.1's and failed on a changed copy.

Every own check passed on the ECO's layouts (``make eco1-netlist-checks``,
``eco1-layout-checks``): scan, reset in both orders, power-down with the
patched bench, capture, flat timing, arrival within 30 ps, views, IR and
SLVT. Flat timing at FF in func mode read 256.1 ps of setup against run
21's 258.6, on a tile path; every other figure equals run 21's.

5 Timing before and after
=========================

The worst setup path at SS and hold path at FF of each level and mode, from
sign-off's reports of run 21 (before) and this run (after), are given in the
following table, with slack in ps. None of them changed.

========  ======  ======  ======  ======  ===================================================
Level     Mode    Check   Before  After   Path
========  ======  ======  ======  ======  ===================================================
dec_lane  func    setup   71.9    71.9    ``input_window[9]`` to ``a_pp[0]``
dec_lane  func    hold    10.2    10.2    ``u_outbuf.head_data[62]`` to ``a_valid`` SI
dec_lane  narrow  setup   71.9    71.9    as func
dec_lane  narrow  hold    10.2    10.2    as func
dec_lane  shift   setup   6554.7  6554.7  ``flush`` to ``u_outbuf.head_data[8]``
dec_lane  shift   hold    10.2    10.2    as func
dec_top   func    setup   79.7    79.7    ``u_core_reset.stage2`` to ``u_reg_port.sync_count[31]``
dec_top   func    hold    8.2     8.2     ``win_bytes[55]`` to ``u_lane0/win_bytes[55]``
dec_top   narrow  setup   79.7    79.7    as func
dec_top   narrow  hold    8.7     8.7     ``win_bytes[55]`` to ``u_lane0/win_bytes[55]``
dec_top   shift   setup   104.6   104.6   ``u_reg_port.request_addr[3]`` to
                                          ``u_reg_port.elim_count[30]``
dec_top   shift   hold    8.2     8.2     ``win_bytes[55]`` to ``u_lane0/win_bytes[55]``
========  ======  ======  ======  ======  ===================================================

The patched endpoint ``b_side[12]/D`` went from 102.4 to 74.6 ps of setup
at SS (from ``a_opcode[1]``, through the four new cells) and from 71.1 to
79.0 ps of hold at FF, in func and narrow.

6 Verification
==============

The patched bench failed on release 1.1's RTL, built in Verilator from the
unpatched ``rtl`` with the patched model and bench (11 of 12 runs failed;
``ucode`` passed). The first lines of the idiom run, on 89 C0 of
``idiom.hex``::

    BENCH FAIL cycle 497: group 2 slot 7: seen kind 4 data 000000000000000011200010 offset 00, expected kind 0 data 000000000000000011200010 offset 00
    BENCH FAIL cycle 1007: ELIM_COUNT reads 00000015, expected 00000014 to 00000014

and of the narrow run, on mov r9d, r9d::

    BENCH FAIL cycle 105: group 8 slot 1: seen kind 4 ... 11602650, expected kind 0

The tile bench failed too (``BENCH FAIL cycle 937: window 380 out_side 1000,
expected 0000``). On the ECO's RTL and on both ECO final netlists every run
passed (sign-off's bench and gatesim checks of both levels). Release 1.1's
bench, run on the ECO's RTL before the model was patched, failed in every
run, since its random streams already hold such moves.

Sign-off's mutant draws of the patched RTL passed at both levels (top 30 of
30 and 19 of 20 in control logic, with mutant 101 surviving as in release
1.1; tile 30 of 30 and 20 of 20), and neither draw landed in the changed
logic. Nine mutants of that logic were therefore tried by hand in a scratch
copy (``self_move_32`` stuck at 0 and at 1, ``~wide`` stuck at 1, the compare
inverted and stuck at 1, bit 3 of ``reg_number`` and bit 0 of
``base_number`` inverted, ``~self_move_32`` inverted, ``register_form``
stuck at 1), and each was caught by both tile bench runs and by every top
run but ``ucode``. The ``~wide`` mutant is caught only by the 64-bit self
moves of ``self_move.hex``. A top mutant outside the changed logic (3, the
GS prefix constant in lane 7) survived a first draw and got the section of
``self_move.hex`` that places instructions behind FS and GS at the end of
the window.

7 Not checked
=============

* Sign-off's frozen check and the goals on its figures at the top (section
  4), which ``make eco1-check-frozen-top`` and ``make eco1-netlist-diff``
  stand in for.
* ``tests/cases/idiom.hex`` still lists 89 C0 under its register moves. The
  file belongs to release 1.1's bench and is left as it is. The patched
  model judges the line by the amended rule.
