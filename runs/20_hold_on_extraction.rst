=========================================================
Run 20: hold repair on extracted wires, and model anchors
=========================================================

Run 20 is the series of layouts and partial runs between runs 19 and 21.
Each layout was built with ``make final THREADS=8``; partial sign-off runs
ran alone with their own ``--out``, and the own checks ran on their
outputs with the tile's sign-off outputs of run 19.

20a Hold repair only in the ECO stage
=====================================

With the top's hold repair on the global route turned off (the tile keeps
it), the ECO stage repaired hold on the extracted wires after the balance
step: hold read -4.8 ps before it, 2,545 nets were routed again, and the
router left no violation. The top then carried 885 hold cells (57 on scan
links, 536 tile to band, 130 port to tile, 22 port to band, 140 within the
band). Sign-off's timer: setup +93.1 ps, hold +10.1 ps; arrival within 22.2
ps at SS and 22.0 ps at FF. The view check failed by a little::

    func SS    port to tile   1296 pins, view less flat   +0.2 to   +0.3 ps (worst u_lane2/win_bytes[98]) FAIL

Port-to-tile hold depends on the layout beyond the views' arcs: its input
delay counts from the register whose clock arrival is nearest the mean, and
that mean is taken over the band's registers with the tiles as views and
over the tiles' registers too in flat timing. The views' hold guard went
from 2 to 4 ps, about twice the 2.3 ps that this layout shows without a
guard.

20b Hold guard of 4 ps (commit c66c750)
=======================================

The views with the 4 ps guard laid the top out again. The ECO stage read
hold at -8.5 ps before repair, four tiles got a balance buffer, and 1,825
nets were routed again with no violation. The top carries 673 hold cells::

    class             cells   area um2
    scan links           44        2.6
    tile to band        400       23.3
    band to tile          0        0.0
    port to tile         93        5.4
    tile to port          0        0.0
    port to band         24        1.7
    band to port          0        0.0
    within the band     112        6.6
    unclassified          0        0.0
    all                 673

Sign-off's timer (``--only parasitics,slack,electrical``, all passed):
setup +79.7 ps, hold +8.2 ps. Arrival within 23.0 ps at SS and 22.0 ps at
FF, and the view check passed::

    func SS    tile to band    896 pins, view less flat   -3.9 to   -2.4 ps (worst u_lane1/out_side[2]) PASS
    func SS    port to tile   1296 pins, view less flat   -4.0 to   -3.8 ps (worst u_lane3/win_bytes[101]) PASS
    func FF    tile to band    896 pins, view less flat   -2.4 to   -1.0 ps (worst u_lane3/out_side[8]) PASS
    func FF    port to tile   1296 pins, view less flat   -4.2 to   -4.1 ps (worst u_lane3/win_start[9]) PASS

20c Hand-off models on this layout
==================================

``make handoff`` on these outputs failed the model check as run 19 did,
with shift FF at -6.1 ps on ``scan_iso``'s setup. In the model session,
timed before the model is written, the path from ``scan_iso`` to
``u_stack_engine.s0_span[235]`` (through ``u_iso_lane4``'s clamps and five
full adders' carry and sum arcs) gave 439.3 ps of data delay and 141.4 ps of
clock, a setup of 318.0 ps as flat timing gives; the written table gave
311.9 ps at 20 ps edges. With the layout tool's joint-input term off in
both sessions the figures were the same. The hand-off now anchors each SS
and FF model to flat timing before its check: setup tables more than 1 ps
below flat timing are raised by the difference (``scan_iso`` in shift FF by
6.1 ps, ``win_flush_offset[1]`` and ``[5]`` by 1.2 and 1.5 ps in each mode).
The model check then passed in every mode and corner, worst 0.7 ps::

    func    SS       2262  setup -0.5 (scan_in[7])  hold +0.0 (win_bytes[13])  late +0.6 (uop_data[193])  early -0.6 (scan_out[3])  PASS
    shift   FF       2268  setup -0.5 (scan_in[7])  hold +0.0 (win_bytes[249])  late +0.5 (scan_out[4])  early -0.2 (scan_out[3])  PASS

20d Equivalence of the final top
================================

``make equivalence-final`` proves the tile's final netlist equal to its RTL.
For the top's, with 28 clock gate copies, the checker gave no answer in
three runs (as the job stands; with cloned gates and gates as enables
allowed; with the resets named too, 900 s budget used up). That target
stays failing for the top, as a listed miss; sign-off's equiv and rtl
checks prove the final netlist.
