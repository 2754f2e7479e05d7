=====================================================
Top: first whole sign-off run
=====================================================

1 Run
=====

The routed top of run 09, with eight instances of the routed tile of run 07,
went through a whole sign-off run in func, narrow and shift, with 8 cores, in
about 18 minutes.

2 Result
========

Twenty-four checks passed, among them slack (setup +80.96 ps at SS, hold
+7.35 ps at FF), clocks, electrical, routing, drc on 40 of 200 windows, lvs,
equivalence, rtl, bench, gatesim, coverage, mutants and the two throughput
goals. Six failed::

    FAIL  design      rtl/tool_switches: rtl/dec_uop_queue.sv:28 `ifndef SYNTHESIS
    FAIL  structure   drivers: scan_out[0], scan_out[1], scan_out[2], scan_out[8]
    FAIL  crossings   unlisted/func: 1576 crossings with no [[crossing]] entry
    FAIL  ir          drop/VSS: 2.8006 % (at most 2), 19.6 mV at u_lane7 (229.908, 47.378)
    FAIL  levels      dec_lane: report says FAIL, but changed since: rtl/dec_uop_queue.sv
    ERROR record      runs/signoff.csv has no row for dec_top

The other rails met the top's share: VDD 1.7589 % at u_lane0 and VDD_SW
1.7176 % at u_lane4. The workload's power was 28.68 mW, 16.28 mW of it in the
eight tiles.

3 Diagnosis and fix
===================

The queue's assertion guard stood under a tool switch of its own, which the
design check reads as code that one tool sees and another does not. The guard
flag is now plain RTL that only the assertions read, and synthesis keeps no
cell of it.

The scan stitch left internal nets with the names of scan output ports, so the
netlist joined them to the ports. The stitch now renames them.

The crossings are the register port's: both resets, the request and
acknowledge synchronizers, and the held address, write data and read data.
Each now has its [[crossing]] entry and reason.

The east end of the die has no VSS bump. The nearest stands at x of about
174 um, so the return current of lanes six and seven crosses about 56 um of
mesh. The bump map and the mesh are being reworked from the voltage map.

The levels check follows from the tile's own run, which must pass on the same
RTL, and the record needs a run with ``--record``.
