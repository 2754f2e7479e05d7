=============================================
toadfish-dec decode stage: design review
=============================================

1 Review of the plan
====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each fault
below was shown with a failing case, and the plan was fixed before the RTL was
written. The last column names the bench run (``+test=NAME``) or layout run
that covers it.

The faults and their fixes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-01
     - high
     - Rename withholds credits while S1 and S2 are full. The take stops, but S1 and S2 still write 16 micro-ops into a queue with 4 free entries, so micro-ops are lost.
     - S0, S1, S2 and the take stop together in the same cycle from registered band state, and S2's row enters only when a row is free after this cycle's send. The tiles stop one cycle later (specification 3.1).
     - ``credits``: credits held at 0, then 4 a cycle, queue pre-filled, scoreboard against the model; RTL assertion that occupancy never exceeds ``QUEUE_DEPTH``
   * - DR-02
     - high
     - A group needing nine slots is known in S1, but the stop acts two edges later, so the ninth micro-op is overwritten or the deltas count twice.
     - S0, S1 and the running offset hold while S2 issues a group's second row.
     - ``stack``: a one-sync group every other group, checking order, count and final offset
   * - DR-03
     - high
     - The reset state is narrow with lanes four to seven in reset, and any reset stopped the decoder, so narrow mode never decoded. One ready bit lost four of eight instructions.
     - ``win_ready`` is a lane mask. Only the core reset and an enabled lane's reset stop the decoder. Lanes are taken one by one (second review, case 1).
     - ``narrow`` from reset with eight lanes offered; ``core_reset``: ``rst_n`` pulse in wide mode with an eight-lane bundle in the first cycle after it
   * - DR-04
     - high
     - A register port reset alone during wide traffic reset the control registers to narrow with isolation, and in-flight east instructions were clamped away.
     - ``CTRL`` lives in the ``clk`` domain, changes only on a completed write and resets only with ``rst_n``.
     - ``rp_reset``: ``rp_rst_n`` pulse during the wide stream, access in the first ``rp_clk`` cycle after it, mode read back unchanged
   * - DR-05
     - high
     - sub rsp, 0x88, sub rsp, 0x1000 and ret 0x100 have deltas outside -128 to +127, so the absorbed update wraps the 8-bit offset.
     - An update whose own delta is out of range is a read: sync ahead, ordinary micro-op, offset zero after.
     - ``stack``: these encodings and sub rsp, -128 at offsets -128, 0 and +127, each followed by an RSP read
   * - DR-06
     - high
     - add rsp, 16 was absorbed with no micro-op, but it writes the flags, so a later jb branches wrongly.
     - An add or sub of RSP keeps a micro-op that writes only the flags, from RSP plus the folded offset and the immediate.
     - ``stack``: a flag reader after every add or sub of RSP, checked against the model
   * - DR-07
     - medium
     - lea rsp, [rbp-40] followed by seven pops and ret synced ahead of the write, so such epilogues ran at four a cycle.
     - A full-width write of RSP that reads no register RSP clears the offset with no sync.
     - ``stack``: a repeated alloca epilogue that must run at eight a cycle with correct pop displacements
   * - DR-08
     - medium
     - ``test_mode`` forced isolation off, so a capture with VDD_SW off loaded unknowns into the always-on chains.
     - ``test_mode`` forces only the lane enables, and the ISO bit stays out of the chains (second review, case 4).
     - Four-state capture with ``test_mode`` high, the east tiles unknown and ``scan_iso`` high (the project's own check ``check-capture``)
   * - DR-09
     - high
     - The stack engine path from lane 7 through a nine-operand sum, the range check and a serial decision took about 1,125 ps against about 870 ps of stage time.
     - S0 registers the offset-free segment sums, S1 adds the running offset and resolves the decisions by parallel prefix. Latency 7 of the 8 allowed.
     - Placed and routed timing at SS from the tile pins through ``dec_stack_engine`` to S1 (runs 06 and 09, and the flat timing of the hierarchy); bench ``stack``: eight pushes crossing -128 at lane 2
   * - DR-10
     - medium
     - The band's 2,700 to 3,500 scan flops fill 54 to 70% of a 10 um band by themselves.
     - The band is sized from its register count and the tiles reshaped to keep 3.5 to 1.
     - First synthesis of ``dec_top``: 4,883 flops and 2,649 um2 in the band, which was sized from them at 52% (runs 05 and 06, and the run table's cell counts)
   * - DR-11
     - high
     - A queue that any column can feed needs 1,350 to 1,540 wires at the band's middle against about 600 tracks.
     - The queue keeps rows in slot columns and rename takes a whole row, so only the compaction network crosses the band.
     - Global route of the top with the crossbar and queue: zero overflow, M6 38 and 68% and M7 14% over columns 0 and 1 (run 09)

One concern came without a failing case: a die 100 um tall has 14 bump sites
at 50 um pitch for three rails. The die came out 70 um tall with 10 sites. The
first IR drop run of the top read VSS at 2.80% against the top's 2.0%, with no
VSS bump east of 174 um, and the bump map and M8 and M9 straps were reworked
to 1.35% on the worst rail (runs 12 and 13).

2 Second review of the plan
===========================

A second reading of the plan and the requirements found the cases below. They
were settled in the specification before the RTL was written, and each has a
bench case.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - SR-1
     - high
     - ``win_ready`` may arrive 531 ps after the edge while valid is due at 500 ps, so fetch uses last cycle's ready. A width change from 0xFF to 0x0F then lost lanes 4 to 7.
     - Each lane transfers where valid and ready are both high. Fetch holds valid while ready is low with no error and presents the windows not taken again from lane 0.
     - ``flush``: width change from 0xFF to 0x0F with eight valid windows; every run's fetch forms bundles from the previous cycle's ready
   * - SR-2
     - high
     - push rax then an EVEX load of [rsp]: the microcode sees RSP without the -8.
     - Every microcode or malformed micro-op is a read of RSP: sync ahead, offset zero after.
     - ``stack`` and ``ucode``: push then an EVEX load of [rsp]
   * - SR-3
     - high
     - After a mispredicted branch the decoder keeps the wrong path's offset, and no port restores it.
     - ``win_flush`` discards all in flight and loads ``win_flush_offset``. ``uop_offset`` gives the offset after each micro-op.
     - ``flush``: flush with a restored offset in mid-traffic; ``random``
   * - SR-4
     - high
     - During shift the ISO register's reset and write logic come from chain flops, so shifting can set or clear isolation.
     - While ``test_mode`` is high the clamps follow ``scan_iso``.
     - Four-state capture with ``test_mode`` high and ``scan_iso`` high (the project's own check ``check-capture``); bench ``power``
   * - SR-5
     - medium
     - pop rsp as a tracked update leaves RSP wrong by eight.
     - pop rsp is a write with fold: its load address takes the offset, and the offset is zero after.
     - ``stack``: pop rsp followed by an RSP read
   * - SR-6
     - medium
     - A folded offset overflows a displacement near 0x7FFFFFFF.
     - A memory operand with base RSP and a displacement within 128 of either 32-bit limit is a read.
     - ``stack``: folded displacements near 0x7FFFFFFF and -2**31

3 Review of the specification
=============================

The second review's fixes changed the architecture, so the specification was
reviewed again by a reviewer who had only the requirements, the specification
and the interface. The faults found are listed in the following table, with the
fixes now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - SP-1
     - high
     - With 4 credits in hand, a row of eight enters the head row, which drives ``uop_valid`` from its register although it cannot be sent, so rename takes it in every cycle until credits return.
     - A row is loaded into the head row, the output register, only when the credits cover it, so every row shown is taken in that cycle, and the head row loads zeros otherwise.
     - ``credits``: the bench's rename model fails on any row shown beyond the credits it has given
   * - SP-2
     - high
     - ``66 48 6A 05`` (push 5 with REX.W) got a delta of -2 although REX.W makes the operand 64 bits, so the offset drifts by 6.
     - The delta follows the operand size, 16 bits only with 0x66 and no REX.W. FF /2 and /4 with 0x66 go to microcode.
     - ``stack``: push and pop with 0x66, with 0x66 and REX.W, and FF /6 with 0x66
   * - SP-3
     - medium
     - The field table said that every tracked update carries its delta in ``disp``, while the stack rules gave 0 for pop and ret, so pop rax could load from RSP+8.
     - Only push and call carry the delta. pop, ret and add or sub of RSP carry 0.
     - ``stack``: pop, ret and add rsp displacements against the model
   * - SP-4
     - medium
     - A core reset just after a read was performed cleared the acknowledge. The access was then performed again, and its second acknowledge completed the requester's next read with the old data.
     - The core side's acknowledge and read data are held through a core reset while the synchronized request is high, and no access is performed during the reset.
     - ``core_reset``: a register read whose acknowledge straddles the core reset, followed at once by a second read
   * - SP-5
     - medium
     - ``CTRL`` = 0xA0 gave ``win_ready`` = 0xAF, which breaks program order, and ISO with lanes enabled clamped away micro-ops.
     - ``win_ready`` is 0xFF only with NARROW 0, ISO 0 and all of LANE_EN set, else 0x0F. Setting ISO or clearing LANE_EN before EAST_IDLE is a programming error that loses the east lanes' instructions.
     - ``power``: partial LANE_EN and ISO values read back with the mask 0x0F and no loss in lanes zero to three
   * - SP-6
     - medium
     - Consecutive two-row groups reach the south edge 9 cycles after their input register, against a stated fixed 7.
     - The fixed latency of 7 holds without contention. A two-row group ahead counts as contention for the output row and adds one cycle, since sixteen micro-ops need two cycles.
     - ``workload`` asserts 7 on the sync-free stream; ``stack`` checks the added cycle behind two-row groups
   * - SP-7
     - medium
     - A 13-byte microcode instruction lost its last byte, and the sequencer had no length.
     - A microcode micro-op carries eleven bytes and the marked length, and the sequencer fetches longer instructions again.
     - ``ucode``: 12- to 15-byte microcode instructions and their length field
   * - SP-8
     - low
     - The tile's output budget and the band's did not close with setup, uncertainty and derate.
     - The tile's outputs get 750 ps of output delay, leaving 361 ps in the tile.
     - Placed timing of both levels, and flat timing across the hierarchy
   * - SP-9
     - low
     - After a flush the head row's valid bits were cleared but its data stayed, against the rule that invalid slots carry zeros.
     - The head row loads zeros in every cycle in which no row moves in, the flush cycle included.
     - ``flush``: every field of invalid slots checked for zeros after the flush

The same review listed readings of the specification that two careful
engineers could build differently. Each is now settled in the specification:
the idiom and REX register comparison, the VEX 0F 70 to 73 immediates, which
REX prefix selects SPL to DIL, lengths over 15 bytes, the raw ModRM and SIB
tests, the ``reg`` field of group opcodes, the flush cycle and offset, a
request held through a register port reset, the cycle in which ``win_ready``
follows ``CTRL``, and the size of a narrow-mode row.

4 Review of the signed-off layout
=================================

The layout that first passed sign-off at both levels (run 14) was reviewed
against the requirements, the specification and its own run records. The
findings are listed in the following table, each with its fix and the run or
test that shows it; run 16's record gives the measurements.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - LR-1
     - high
     - Flat timing of narrow mode in the layout tool read -90.2 ps at SS where OpenSTA read +72.0 ps on the same path, and the tile's timing views read band-to-tile setup and hold up to 24.6 ps better than flat timing.
     - The layout tool's joint-input term, which timed 19 gates fed by clamp-constant S1 bits as switching together, is off in every timing run (tools README, section 4). The view constraints carry the tile's derates.
     - Run 16: flat timing in every mode at SS and FF, and the view-against-flat table of its section 6
   * - LR-2
     - medium
     - The tile grew from 60 % utilization at sizing to 68.7 % routed, and the band from 52 % to 58.5 %, with no statement of where utilization is taken or a check that holds it.
     - Utilization is taken at the floorplan over the synthesized netlist with scan flops (specification, section 13), the outlines are fixed sizes, placement adds no cells, port buffers are the smallest, hold repair may use delay cells, the tile recovers area to 80 ps of slack, and the chains are stitched clock gate by clock gate.
     - ``make check-floorplan``, ``make check-floorplan-top`` and the fault ``floorplan_outline``; run 16's utilization table
   * - LR-3
     - medium
     - Tile mutants 9 and 108 and top mutant 101 survived the benches.
     - The tile's own bench drives hold and take apart. Top mutant 101 changes no port in any cycle, and a bench check on the gate enable would reach inside the design.
     - Tile bench ``dec_lane_tb`` in sign-off's mutants check (30 of 30 and 20 of 20); mutant 101 stays a listed survivor
   * - LR-4
     - medium
     - The project's own checks had demonstration targets in place of faults that sign-off plants, so their failure on a bad input was not shown in sign-off.
     - Every own check has a ``[[fault]]`` in its level's configuration; the demonstration targets are gone.
     - Sign-off's faults check: seven faults at the levels and three at a release (runs 16 and 17)
   * - LR-5
     - high
     - The interface required ``rst_n`` to be released after ``rp_rst_n`` had acted; released the other way, a register port request could be lost.
     - The register port's core side is held in reset by ``rp_rst_n`` through its own synchronizer into ``clk``, so the resets may be released in either order (change after RTL freeze).
     - ``make check-reset`` in both orders; bench runs ``core_reset`` and ``rp_reset``; the crossing's entry in the top's configuration
   * - LR-6
     - low
     - The north strip's always-on cells over the switched half reached VDD only through a narrow channel strap.
     - A 0.48 um VDD strap on M8 joins them to the mesh.
     - Run 16: combined IR drop, the strip's worst drop 7.33 mV at workload power
   * - LR-7
     - low
     - A run record named the layout tool's own options where the project speaks of the placer.
     - The record speaks of the placer, and the option names stand in the tools README.
     - Review of the run records of run 6 and the tools README
   * - LR-8
     - low
     - No bench case reached an RSP of zero by add or sub.
     - The stack run holds nine directed cases of add and sub of RSP that reach zero, with and without an RSP read after them.
     - Bench run ``stack``, which fails with fewer cases

5 Review of the spare cell plan
===============================

The plan for release 2.0's spare cells (specification, section 17, and the
floorplan change that places them) was reviewed before the layout by one
reviewer who had only the requirements, the specification and the plan,
and who ran the placement procedure on both outlines. The findings are
listed in the following table with their fixes and the check or run that
covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - SC-1
     - medium
     - The row search bounded heights by plus and minus 1e9 um, which overflows to the same 32-bit value in OpenROAD, so that no row qualified and the floorplan stopped at the first group.
     - The bounds are compared in microns, and an empty bound means none.
     - Run 27: both floorplans place every group
   * - SC-2
     - high
     - Section 13 counted every top cell but the ``win_ready`` registers as a band cell, so the strip's 10.94 um2 of spares would have put the band at 53.04 %, past 53 %. The floorplan scripts printed utilization before the spares.
     - The strip's spares count in the strip, and section 13 says so. Both floorplans print the utilization with the spares, and the floorplan check counts them where their rows are.
     - ``make check-floorplan`` and ``make check-floorplan-top`` (tile 60.4 %, band 52.9 %) and the fault ``floorplan_outline``; run 27
   * - SC-3
     - medium
     - The clamp gates of groups ``spare_n4`` to ``spare_n7`` stand 11.9 to 16.0 um into the tile's width, so within the 3 um clamp reach they serve only outputs that have a clamp already. Putting ``out_side[14]`` to use needs a clamp 13.4 um from the nearest spare clamp.
     - A lone clamp gate with its own tie stands under every unloaded output of lanes four to seven (``spare_c40`` to ``spare_c70``, 1.84 um from the pin).
     - Run 27: the floorplan log gives each lone clamp's distance to its pin, and ``make check-spares`` holds each to a clamp and a tie
   * - SC-4
     - low
     - A spare clamp put to use keeps its ``spare_`` name, which the clamp list and the clamp checks do not take as a clamp.
     - None in release 2.0, since no spare is in use. Section 17.3 says that a change that uses one must add it to the clamp list and to the checks' clamp patterns.
     - Listed in the README's open items
   * - SC-5
     - medium
     - ``make check-spares`` would fail every metal-only change, which unties a spare, connects its output or clocks a flip-flop.
     - The check takes a list of the spares in use (``--used``), holds them to their place and rails only, and leaves their groups out of the distance.
     - Tried by hand on a copy of the top's DEF in run 27 (section 3)
   * - SC-6
     - medium
     - The spare flip-flops stand on no chain, and section 15 named the ISO bit of ``CTRL`` as the only flop out of the chains.
     - Section 15 names the spare flip-flops, tied low and holding no state that a test must reach, and says that one put to use joins a chain of its own domain and clock.
     - ``make check-scan`` and the floorplan check count the chains without the spares; ``make check-spares`` fails a spare flip-flop on a chain
   * - SC-7
     - low
     - The timer lists each spare flip-flop as an unclocked register.
     - Sign-off needs nothing, since its inputs are constant and it has no endpoint to time (section 17.3). The flow's own constraint check in CI did fail on the six tied clock pins of the placed tile (run 29), and now lets spare flip-flops alone stand without a clock.
     - Sign-off's timing checks at both levels (runs 27 and 28); CI's check, which still fails with a plain flip-flop's clock cut (run 29)
   * - SC-8
     - low
     - Section 17 said every spare is at its smallest drive, but INV, NAND2, AOI21, OAI21, AOI22 and OAI22 also come in an xp33 size of the same width.
     - The section gives the rule as chosen: the x1 or xp5 size, as wide as the xp33 and stronger.
     - Specification, section 17.1

6 Review of ECO 2
=================

ECO 2 (release 2.1) was reviewed before its sign-off by one reviewer who had
only the requirements, the specification with the ECO's amendment and the
mapping plan (specification section 17.4 and the gate list). The reviewer
read no RTL, bench or netlist. The findings are listed in the following
table with their fixes and the check or run that covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - EC-1
     - high, if so built
     - If decode B held ``b_side`` through a feedback mux, the tile's OR into ``b_side[11]/D`` and ``[12]/D`` would turn a held instruction of stack class none (``31 C0`` under ``hold``, with ``90`` in decode A) into kind 6.
     - None needed: ``b_side`` loads only on its gated clock (enable ``~hold & a_valid``), so its data pins are sampled only when decode B loads, as the patched RTL does.
     - Sign-off's equiv and rtl checks of the ECO tile against the patched RTL (run 30); the patched bench's credit and random runs stall decode B with no-ops behind it
   * - EC-2
     - medium, if so built
     - The no-op term reads the A-stage registers with no valid bit, so a bubble after ``90``, or a switched lane before its first window, could carry idiom 3 or X into the band.
     - None needed: ``b_side`` loads only with ``a_valid``, so a bubble leaves it as it was, exactly as in release 2.0. The band reads the side band only with ``s0_valid``, and lanes four to seven pass the clamps.
     - Equivalence as for EC-1; ``make ECO=eco2 eco-check-power-down`` (X on the switched tiles) and ``eco-check-reset`` on the ECO's netlists (run 30)
   * - EC-3
     - medium
     - The gate list says that lanes 3 and 5 both load ``s1_kind`` beside group ``spare_n3``, which section 17.2 does not lead one to expect, and one group's AND2, OR2 and OR3 serve one lane only.
     - The placer did put both lanes' ``s1_kind`` under tile 3. Lane 5 takes ``spare_n3``, and lane 3 takes ``spare_s3`` at 22.6 to 23.6 um, within the 25 um bound, with six spares as each lane (the BUFx4 added in run 30). Section 17.4 says where the band's registers stand.
     - Spare stage log and ``spares_used.txt`` of the top (run 30); ``make ECO=eco2 eco-check-spares``
   * - EC-4
     - low
     - Release 2.0's bit 0 of ``s1_kind`` for idiom 3 is not stated; another encoding could give kind 7.
     - Release 2.0 gives kind 0 (bit 0 low) for idiom 3, so setting bits 1 and 2 gives 6.
     - Equivalence of the ECO top's netlist with the patched RTL in sign-off (run 30); the patched bench checks kind 6 in every lane
   * - EC-5
     - low
     - Logic that decodes kinds loosely (kind 4 as ``kind[2] & ~kind[0]``) would count kind 6 in ``ELIM_COUNT``.
     - The counters compare kinds exactly. Section 9 now says that no counter counts kind 6.
     - The patched bench's counter cases in ``tests/cases/nop.hex`` (``ELIM_COUNT`` and ``SYNC_COUNT`` unchanged by no-ops), and equivalence
   * - EC-6
     - low
     - The gates' function rests on each register holding its value in true polarity and on nets found by simulation.
     - Synthesis keeps register polarity, and each named net was found on exhaustive simulation of the registers it reads.
     - Equivalence of both ECO netlists with the patched RTL (run 30)
   * - EC-7
     - low
     - Section 5 did not say whether REX.R takes part in the /0 of 0F 1F (``44 0F 1F 00``).
     - Section 5 says that /0 is the ModRM reg field alone, which REX.R does not extend. The RTL reads bits 5:3.
     - Directed cases ``44 0F 1F 00`` and ``44 0F 1F 40 00`` in ``tests/cases/nop.hex``
   * - EC-8
     - low
     - "Any prefixes" read against the microcode prefixes, REX.R and REX.X on 90, and "the window's repeat prefix" was not a term of section 4.2.
     - Section 5 gives the rule with the last of F2 and F3, REX other than REX.B, and the microcode prefixes first.
     - Directed cases ``F3 F2 90``, ``F2 F3 90``, ``41 2E 90``, ``F3 41 90``, ``44 90`` in ``tests/cases/nop.hex``
   * - EC-9
     - medium
     - The added gates follow the latest signals, the stack class in the tile and ``advance`` in the band.
     - The tile's gates stand beside ``b_side``, and each band lane's AND2 and OR2 beside its ``s1_kind`` registers, fed by the copy of the load enable driven nearest.
     - Sign-off slack at both levels, and the changed registers' slack in flat timing at SS and FF in every mode (run 30)
   * - EC-10
     - low
     - The spare stage could take a clamp AND2 of groups ``spare_n4`` to ``spare_n7`` for logic.
     - The stage never takes a clamp or a flip-flop, and section 17.4 says so.
     - Spare stage (``flow/eco_spare/map.tcl``); ``make ECO=eco2 eco-check-spares`` fails a used flip-flop
   * - EC-11
     - low
     - Sections 1, 7 and 9 were not updated for kind 6.
     - Updated.
     - Specification, sections 1, 7 and 9

7 Review of the 1.0 GHz speed grade
===================================

Release 3.0's speed grade was reviewed before its sign-off by one reviewer
who had only the requirements, the specification with its speed-grade
section (16.2) and the timing plan (run 32). The reviewer read no RTL,
bench, constraints or layout. The findings are listed in the following
table with their fixes and the check or run that covers them. Figures are
run 33's unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - SG-1
     - fault
     - The 16 prefix-class flip-flops and a netlist mapped at 1.0 ns put the tile over 60 % within one point at the floorplan, and the band on its bound.
     - Confirmed: 62.3 % with the flip-flops and 61.4 % without them, both mapped at 1.0 ns. The prefix class was taken out, and synthesis maps both levels for the 900 MHz budgets; the layout is implemented at 1.0 ns (run 32, section 3).
     - ``make check-floorplan`` and ``check-floorplan-top`` (tile 60.4 %, band 52.9 %); CI runs the first
   * - SG-2
     - ambiguity
     - With the register port's copy of the core reset one cycle late, an access can be performed in the first cycle of a core reset, against section 10's "no access while the core reset is active".
     - Section 10 and interface section 5.3 now say that the port sees the core reset one cycle after the rest of the core, at its start and its end, and that such an access behaves as if the reset had come a cycle later.
     - The locked bench's reset runs (``core_reset``, ``rp_reset``) pass on the RTL; ``make check-reset`` in both release orders
   * - SG-3
     - ambiguity
     - The plan said "all core-side registers" take the copy; if the request synchronizer did, a performed write would be performed again.
     - Only ``CTRL``, the counters and the access gate take it; the request synchronizer, acknowledge and read data keep section 11's resets. Section 10 says so, and the plan's wording follows.
     - Bench ``core_reset`` and ``regs`` runs; sign-off's rtl and equiv checks tie the netlist to this RTL
   * - SG-4
     - ambiguity
     - The prefix class register's enable while the tile holds was not given.
     - None needed: the prefix class was taken out (SG-1).
     - --
   * - SG-5
     - ambiguity
     - The class's budget was quoted at the block's 470 ps, not the tile's 420 ps, and the interface kept "every input behind its port buffer".
     - None needed: the prefix class was taken out, and every core input is again captured behind its port buffer alone.
     - --
   * - SG-6
     - ambiguity
     - Minimum port delays were not given, and the credit registers beside their pins need hold cells.
     - Section 16's table gives a 0 ps minimum at every port and grade. The credit region was taken out after three trials (run 32); the credit registers keep their setup slack.
     - Sign-off hold at FF, port to band class of ``make hold-classes``
   * - SG-7
     - ambiguity
     - The tile's 325 ps share leaves out the uncertainty, the band's room is not stated, and "111 ps more on every one" is only 36 ps at the tile's outputs.
     - Section 16.2's table says the tile's share is before uncertainty, and the text gives the 36 ps at the tile's outputs.
     - ``dec_lane_1ghz`` port budgets in sign-off; flat tile-to-band setup in ``make flat-timing GRADE=1ghz``
   * - SG-8
     - ambiguity
     - "One stage" was given at 900 MHz only.
     - Section 16 gives 870 ps at 900 MHz and 760 ps at 1.0 GHz.
     - --
   * - SG-9
     - ambiguity
     - The IR limits were stated at the bench's power but applied at 1.25 times it; no 900 MHz figure.
     - Section 16.2 says the shares are at the bench's power and the combined check holds 3 % on each rail and 1.25 times each level's share, at each grade; ``make ir-combined`` now checks each level's share too and was seen to fail on a reduced share.
     - ``make layout-checks GRADE=900mhz`` and ``GRADE=1ghz``
   * - SG-10
     - ambiguity
     - The SLVT cap's denominator and its hold during repair.
     - The cap is on instances at each level (section 16's table); ``make check-targets`` counts them on each level's final DEF and fails above 25 %, at both grades.
     - ``make check-targets``; the ``slvt_share`` fault
   * - SG-11
     - ambiguity
     - Reset listed as both grade-dependent and not; the crossing bound in shift; "capture" undefined.
     - Section 16.2 separates the resets' ``set_max_delay`` bound (one core period in every mode, shift included) from the reset simulations, and names the capture check (DR-08).
     - Shift-mode sign-off at both grades
   * - SG-12
     - ambiguity
     - Scan ports have no func-mode budget, yet the worst class of release 2.0 at 1.0 GHz ends at ``scan_out[4..7]``.
     - Section 16's table gives the other core ports, test and scan included, 500 ps in and 550 ps out in func and narrow, as the specification's limits do.
     - Sign-off func timing of ``scan_out`` at both grades
   * - SG-13
     - note
     - The running-offset recurrence had the least margin (+4.5 ps at 1.0 GHz on release 2.0).
     - Implemented at 1.0 ns, the recurrence is timed and repaired as such; its slack is recorded.
     - ``make timing-classes GRADE=1ghz`` risk line, run 33
   * - SG-14
     - note
     - Eight micro-ops a cycle at 1.0 GHz assume rename returns credits as the interface gives, in cycles.
     - None needed: the credit loop is counted in cycles at both grades (interface section 3); the bench runs at the grade's period.
     - Bench ``workload`` and ``credits`` (8.000 and 4.000 micro-ops a cycle)
   * - SG-15
     - ambiguity
     - The interface named one clock; the hand-off's grades were not stated.
     - Interface section 1 gives both grades. The hand-off has SDC by mode and grade and one timing model per mode and corner, which holds no period; the integration notes list both.
     - ``make handoff`` manifest
   * - SG-16
     - note
     - Section 17.4 still gave release 2.1's spare use.
     - Section 17.4 says that release 3.0 lays the macro out anew and uses no spare.
     - ``make check-spares`` with no spare in use

8 Review of the power recovery
==============================

Release 3.1's power plan (run 36) was reviewed before its final layout by
one reviewer who had only the requirements, the specification with its
clock-gating section (14.1) and the plan. The reviewer read no RTL, bench,
constraints or layout. The findings are listed in the following table with
their fixes and the check or run that covers them, beside the two findings
on release 3.0 that release 3.1 answers (R3-1 and R3-2). Figures are run
37's unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - PR-1
     - medium
     - The input register's pair gates take enables made from ``win_start`` and ``win_end`` in the same cycle, so logic stands between the marks' pins and a clocked element, against section 2, and its delay counts at both grades.
     - Confirmed: the first layout with a pair term built as a chain read the window-mark path into a tile at -2.7 ps in the top's own timing (run 36, trial H). Each pair's term is now a flat OR of marks (section 14.1), and sections 2 and 14.1 say that the marks reach the input register's gates.
     - Sign-off timing of both levels at both grades, and flat timing; trial I read the same path at +26.2 ps
   * - PR-2
     - medium
     - The area that pays for C1 and C3 was taken from a synthesis at the 900 MHz budgets, while the layout is implemented at 1.0 GHz.
     - Not a fault of the build: both grades' layout comes from the 900 MHz synthesis (section 16.2), and the utilization check reads that netlist. With C1 to C3 in the RTL, synthesis at its high effort keeping the best of four builds gives the tile 60.8 % and the band 52.5 %.
     - ``make check-floorplan`` and ``check-floorplan-top`` in ``make signoff``; CI runs the first
   * - PR-3
     - medium
     - If the upper-byte flag were clocked on every advance while its bytes kept their value, a bubble would clear it over a non-zero immediate, and a later zero immediate would leave the old one in place.
     - The flag stands in the same gated registers as its bytes and loads exactly when they do; section 14.1 says so.
     - RTL assertion that a clear flag stands for zero bytes at S0 and S1, run by the bench; a mutant that clears the flag on every load fails it at 546 ns of the workload (run 36)
   * - PR-4
     - medium
     - A flush or a power-up with the head's gate closed could leave a micro-op, or unknowns, on an empty head.
     - Not a fault of the RTL: a flush and the tile's reset clock the head and load zeros (section 14.1's table). The plan's C2 text now says so.
     - RTL assertion that an empty head holds zeros, run by the bench (a mutant without the head-valid term fails it at 3,547 ns); bench ``flush`` and ``core_reset``; sign-off's gatesim from random starts; the power-down simulation
   * - PR-5
     - medium
     - A mutant that holds a new enable at 1 changes no port, so the locked bench cannot catch it.
     - The bench stays locked. The assertions catch the mutants that break what a gate relies on (above); those that only open a gate more often change no output, so sign-off's mutant check sets them aside where its proof shows that, and each that survives is listed with its reason in run 38.
     - Sign-off's mutants check in ``make signoff`` and at the release
   * - PR-6
     - low
     - With a start mark at byte 0, bytes 0 to 11 all 0x2E and an end mark at byte 11, decode A takes stale byte 12 as the opcode, so a register that decode reads differs from release 3.0's. Read as aligned positions, the rule would leave a byte of a ``ret`` at byte 15 stale.
     - Section 14.1 now says that both registers hold the window in its own byte positions, and that a stale byte can reach decode A only for an instruction whose decoded length differs from its marks, which leaves as a microcode micro-op whatever the byte.
     - The locked bench's malformed and microcode runs (``ucode``, ``random``) at both grades
   * - PR-7
     - low
     - Several of the plan's figures did not add up: the cycle times, and "register data pins" for the 101,219 annotated pins.
     - The plan gives the bench's own end times and names the pins as the annotated ones; utilization figures name the build that gave them.
     - --
   * - R3-1
     - finding
     - Release 3.0 met the 30 ps arrival limit by 0.9 ps at SS; its flow's own extraction read 31.9 ps.
     - Partly met: at the cause, each lane's S1 registers stay in its region and out of the north strip, clock nets route first near their shortest, and the ECO stage moves late ungated registers on tile paths to earlier nets of their tree (run 36, sections 5 and 6). Release 3.1 reads 25.2 ps at SS and 20.0 ps at FF, 0.2 ps over the 25 ps asked on lane 1; no hold cell was added for it.
     - ``make check-arrival`` at both grades in ``make signoff`` (run 37)
   * - R3-2
     - finding
     - Release 3.0's hand-off left the TT models unchecked; its first ``dec_top_shift_tt.lib`` read ``scan_iso`` setup 6.8 ps below flat timing.
     - The hand-off carries TT parasitics of both levels, and anchors and checks the TT models as the SS and FF ones; the manifest fails for a model without a passing row.
     - ``make handoff`` (run 38); a TT model with one arc 10 ps fast fails the check

9 Review of the area recovery
=============================

Release 4.0's area plan (run 40) was reviewed before its final layout by one
reviewer who had only the requirements, the specification and the plan, and
who read no RTL, bench, constraints or layout. The findings are listed in
the following table with their fixes and the check or run that covers them,
beside the two findings on release 3.1 that release 4.0 answers (R4-1 and
R4-2). Figures are run 41's unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - AR-1
     - high
     - At depth 8 ``win_ready`` falls one cycle sooner under a stalled rename, so fetch sees one group fewer accepted after the last credit, and the bench tells the two depths apart at the ports.
     - Accepted as the cost of A1: the architects allow depths 8 to 16, the specification has defined both since release 1.0 (section 3.2), and the function (every micro-op, its order, no loss or repeat, latency without contention and sustained throughput) is the same. The interface (section 4) and the integration notes give the change with the bench's figures: 6,400 against 6,408 windows in ``credits`` and 2.29 against 2.43 windows a cycle in ``random``.
     - The locked bench at depth 8 on RTL and both netlists at both grades (sign-off's bench and gatesim, run 41); the depth comparison of run 40
   * - AR-2
     - medium
     - Trial 2, whose flow the final layout keeps, missed setup by 0.1 ps on ``scan_out[7]`` in func (ISO through lane 7's clamp to the west edge), and its routed setup is 31.5 ps under release 3.1's.
     - Kept and recorded. Run 41 signs the layout off at both grades: setup +6.3 ps in sign-off at 1.0 GHz (``win_start[64]`` into lane 4) and +0.3 ps in flat timing (``scan_out[7]``). Run 41, section 4, traces the loss against release 3.1 to a clock tree two buffer levels deeper and a band 10.6 % lower for the same crossbar traffic; the README lists the thin margins.
     - Sign-off timing at both grades and flat timing (run 41)
   * - AR-3
     - medium
     - The specification keeps 30 ps for tile and band clock arrival, and no trial reports it; each tile's clock pin moves with the narrower row.
     - The specification's limit stays 30 ps, and R4-1's 25 ps is an aim recorded against it. Run 41 reads 28.7 ps at SS (lane 0) and 20.5 ps at FF; R4-1 is not met (below).
     - ``make check-arrival`` at both grades (run 41)
   * - AR-4
     - medium
     - Section 16.2 stated the IR rule twice in different words, which could read as 1.25 times each share at 1.25 times the power.
     - Section 16.2 now states one rule: each level within its share at the bench's power, and the two levels added within 3 % at 1.25 times it, on each rail at each grade.
     - ``make ir-combined`` at both grades in ``make signoff`` (run 41)
   * - AR-5
     - medium
     - The shared pins at the middle spread at 0.162 and 0.243 um, off the M5 track pitch.
     - Not a fault: ``place_pin`` puts each pin on the nearest M5 track, and the north pins at the middle stand 0.144 or 0.192 um apart and the south ones 0.240 um apart, all on M5 tracks (run 41's DEF). The floorplan check holds them within the channel.
     - ``make check-floorplan-top`` in ``make signoff``; failed on trial 1's pins (run 40)
   * - AR-6
     - medium
     - The die margin of 0.54 um is 11.25 M5 pitches, so the tiles' pins may stand off the top's M5 tracks.
     - Unchanged from every earlier release: the tiles stand at the same margin and at a step that is a multiple of the site and M5 pitch, as before. The router reaches each pin on M5 from outside the tile.
     - Sign-off's DRC and LVS of the top (run 41)
   * - AR-7
     - medium
     - The outline has no slack: the band stands at 52.6 % against 53 %, 85 rows would give 3.448 to 1, and a tile netlist 0.7 % larger would pass 61 %.
     - Recorded: the netlist is synthesized at the 900 MHz budgets (section 16.2), deterministically, and the floorplan check fails a netlist that leaves the window. The headroom is 18.6 um2 in the band and 2.2 um2 in the tile; the fallback of a two-row strip (run 40, A5) would give 3.48 to 1 at 85 band rows.
     - ``make check-floorplan`` and ``check-floorplan-top`` in ``make signoff`` and CI
   * - AR-8
     - medium
     - The plan said that port buffers do not count, while the specification counts one BUFx2 for each port but the window inputs.
     - The plan's section 1 now says that the layout's port buffers do not count, and that the floorplan counts one BUFx2 for each port but the window inputs, as section 13 does; the 2,756.2 um2 includes them.
     - ``make check-floorplan-top``
   * - AR-9
     - medium
     - Trial 2 had no power, IR, arrival or pin-check figure, and its hold at FF fell from +7.3 to +3.6 ps in the flow.
     - Run 41 gives every figure: 26.66 mW at 1.0 GHz, IR 2.04 % on the worst rail at 1.25 times the power, arrival 28.7 ps, the floorplan check with its pin rules passed. Hold at FF is +3.9 ps in sign-off and +5.1 ps in flat timing; the window ports' paths into the tiles bind, whose clock pins arrive about 57 ps later than in release 3.1 in the deeper tree (run 41, section 4).
     - ``make signoff`` (run 41)
   * - AR-10
     - medium
     - Global routing had 35 % more gcells over capacity than release 3.1, with no location; M2 and M4 run east to west, so "M2 to M5 through the channels" is wrong.
     - The overflow lies in the band, across lanes 1 to 6 and most at its south rows (run 40's map), not in the channels. The plan names M3 and M5 as the layers that cross a channel.
     - Trial layouts of run 40; sign-off's routing and DRC (run 41)
   * - AR-11
     - medium, question
     - At depth 8 the queue is the output register alone, so its occupancy assertion is met trivially, and S2 holds the waiting row.
     - The bench's flow model checks every micro-op, its order and the credits at the ports in every run, which covers a row held in S2; the RTL asserts that the credits in hand never exceed 32.
     - The locked bench at depth 8 (run 41)
   * - AR-12
     - low, question
     - A flush in the cycle in which S2's row would be sent might drop the row's credits.
     - Not a fault: the RTL sends no row in a flush cycle (the head row loads zeros), so no credit is taken for a flushed row, as the interface (section 3) says.
     - The bench's ``flush`` run, which checks the credits in hand after each drain
   * - AR-13
     - low
     - A3 moves the end of the carry chains across the S0 register; random streams rarely reach long spans that overflow.
     - ``tests/stack_retime`` runs release 3.1's and 4.0's stack engines side by side on 400,000 cycles weighted to overflowing deltas (345,428 syncs at lane 2 and beyond) and compares every output; an engine that drops the lowest carry bit fails in cycle 5.
     - ``sh tests/stack_retime/run.sh`` (run 40)
   * - AR-14
     - low
     - Section 17.2's spare figures and the band's half step were release 3.1's.
     - Updated: 636.7 um2 of tile cells, the band's 2,756.2 um2, the half step of 14.69 um, and both ways of counting the band's spares (32.55 um2 with ties, 31.6 um2 as the utilization counts them).
     - --
   * - AR-15
     - low
     - Three figures of the plan did not add up (the strip's cells, the registers removed, the die's narrowing).
     - Corrected: 1,056 band cells in trial 1's strip, 864 + 147 + 12 = 1,023 registers, 12.26 um.
     - --
   * - AR-16
     - low
     - Two rows of bumps need 66 um of height, and the pads now stand 0.885 um from the north and south edges.
     - Recorded in section 13: the bumps stand on a 50 um grid centred on the die, the die is 67.77 um tall, and each pad covers a strap of its own net, which bumps.tcl gives a feed point.
     - Sign-off's IR run from those feed points (run 41)
   * - R4-1
     - finding
     - Release 3.1 reached 25.2 ps of tile and band arrival at SS against the 25 ps asked.
     - Not met: 28.7 ps at SS on lane 0 and 20.5 ps at FF. The band's own registers on lane 0's paths arrive from 294.9 to 323.6 ps, with the tile's between 302.4 and 309.9 ps, in a top clock tree two buffer levels deeper than release 3.1's. The ECO stage's moves of late ungated registers stand as in release 3.1, and no hold cell was added for it. The specification's 30 ps holds.
     - ``make check-arrival`` at both grades (run 41)
   * - R4-2
     - finding
     - The README's targets table listed sign-off's cell ceilings as required figures.
     - The README names them as ceilings, apart from the required figures.
     - --

10 Review of the margin plan
============================

Release 4.1's margin plan (run 44, before its trials W1 to W6) was reviewed
by one reviewer who had only the requirements, the specification and the
plan, and who read no RTL, bench, constraints or layout. The findings are
listed in the following table with their fixes and the check or run that
covers them, beside finding R4-1, whose third attempt release 4.1 makes.
Figures are run 45's unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R41-1
     - high
     - The plan expected the top's setup at 1.0 GHz to stay under +30 ps in sign-off and further under in flat timing (trial V2: +24.9 ps in sign-off), so two targets would be missed.
     - The window ends' worst setup and worst hold lie on different paths (run 44, section 1). After hold repair, each window port under 34 ps of setup takes the cell with the most setup that keeps 9 ps of hold (40 ports). Setup at SS at 1.0 GHz reads +35.1 ps in sign-off and +34.3 ps in flat timing, hold +6.3 and +9.0 ps.
     - Sign-off timing at both grades, ``make flat-timing`` at both grades
   * - R41-2
     - high
     - R4-1's 25 ps had been set aside for the specification's 30 ps, with no FF figure and no word on which view's corner the tree is balanced against.
     - The tree builder balances the tiles from their SS view, and the ECO's tile balance reads the SS and FF views in their own scenes. Tile and band registers on one path arrive within 24.6 ps at SS and 17.6 ps at FF, so R4-1 is met, though no change aimed at it: the latest register on lane 0's paths is the stack engine's ``s0_span[15]`` in both releases, and it arrives 7.7 ps earlier (315.9 against 323.6 ps), as its leaf came out of the clock stage, whose later repair and legalization changed once the ISO bit moved. With 0.4 ps in hand, the README lists it as met by this layout and not held by a rule.
     - ``make check-arrival`` at both grades
   * - R41-3
     - high
     - The ECO's hold repair kept only 20 ps of setup, and the ends that it left short of its 9 ps were not reported.
     - The window ports' cells are chosen after hold repair (R41-1), so the 20 ps floor no longer sets the top's setup. The ECO log lists each resized port with its setup and hold before and after, and sign-off names the worst hold end: ``win_start[79]`` into lane 4 at +6.3 ps in narrow at FF.
     - The ECO stage's log; sign-off hold at FF and SS in every mode
   * - R41-4
     - high
     - The tile-to-band class stood at +10.4 ps with no fix, and the tile's own figures were missing.
     - The class's +10.4 ps was the flat timer's reading of release 4.0 at the top (run 43). In release 4.1 every class is at or above the top's +35.1 ps in sign-off, and ``make path-shares`` no longer finds tile-to-band or band-internal paths among each mode's 20 worst (run 45, section 2). The tile is release 4.0's, rebuilt to the same database: +33.6 ps of setup at 1.0 GHz and +10.4 ps of hold in its own sign-off, and flat timing reads +35.0 ps of setup and +11.9 ps of hold on the paths through its pins.
     - Sign-off of ``dec_lane_1ghz``; ``make path-shares``
   * - R41-5
     - medium
     - The plan's setup and hold sum is not conserved: each ps of hold padding costs 1.88 ps of setup, so the test is S + 1.88 H of at least 41.3 ps, and a 50 ps shallower tree returns about 4 ps, not 15 to 25.
     - Accepted. The plan's section 1 now uses that measure and the trunk's estimate. Timed per end with sign-off's own parasitics, every window end of trial V2 reached 44.9 ps or more, which showed that the binding ends had hold to spare.
     - Run 44, sections 1 and 5
   * - R41-6
     - medium
     - The ISO bit's move was checked only at the clock stage and at SS; its paths were half listed, and the 125 ps figure named no grade.
     - Sign-off's clock check reads the routed ISO bit 26.5 ps before the port registers' mean at SS, 18.7 ps at TT and 14.8 ps at FF (limit 50 ps), where release 4.0's was 11.6 ps after it at SS. At 1.0 GHz in func the worst paths from it are +70.9 ps of setup at SS (into the stack engine's ``s0_span``) and +74.0 ps to ``scan_out[7]``, and +40.5 ps of hold at FF (into lane 5's micro-op delay). Paths into it are +246.6 ps of setup and +50.7 ps of hold; the register port's write crosses by the one-period bound, which ignores clock latency.
     - Sign-off's ``clocks`` and ``slack`` checks at both grades
   * - R41-7
     - medium
     - The query for the ISO bit's new clock net could land on a gated net, and an ISO write in the power-down order would then be lost.
     - The query climbs only through buffers and stops at the first other driver, so the pin stays on the ungated branch that the tree builder gave it.
     - The ISO bit's clock traced on the final database, eight buffers and no gate from ``clk`` (run 45); ``make check-power-down`` on the final netlists at both grades
   * - R41-8
     - medium
     - The trials did not start from release 4.0, and nothing checked that release 4.1 is a drop-in.
     - Release 4.0 was rebuilt from its commit and gave run 41's figures again (run 44). ``make abstract-compare`` holds both LEF views, the top's DEF pins and the bump map to release 4.0's, committed in ``releases/4.0`` (ABSTRACT SAME, run 46), and ``make abstract-test`` fails on a moved pin. Insertion delay against release 3.1 is in the README and the integration notes.
     - ``make abstract-compare`` (run 46), ``make abstract-test`` in CI
   * - R41-9
     - medium
     - The plan named no check for power, IR, SLVT, spares or LVS, no current density for the nine nets on M6 and M7, and nothing kept hold cells off the switched lanes' outputs.
     - ``make signoff`` checks power and IR at both grades, the SLVT share, the spares' reach, DRC and LVS (run 45, with the table of releases 4.0 and 4.1). The kit's LEF gives no current density limit, so none is checked. The clamp check holds every output of lanes 4 to 7 at one clamp.
     - ``make signoff``; ``make check-clamps``
   * - R41-10
     - low
     - The plan's hold repair named no mode, so shift and narrow were not covered.
     - The flow repairs hold with func's constraints alone. Sign-off checks hold in all three modes, and the worst ends are the same window ends in each: +6.3 ps in narrow and +6.6 ps in func and shift at FF, +26.3 ps at SS. The project's ``check-scan`` shifts every chain of the final netlists, and ``check-power-down`` runs the power-down order on them.
     - Sign-off's ``slack`` check; ``make netlist-checks`` at both grades
   * - R41-11
     - low
     - The plan did not say which tree release 4.1 builds, and the specification's trunk description was not updated.
     - The plan names the tree builder's own tree with release 4.0's settings, and the specification's section 14 now describes release 4.1's ISO bit and window inputs.
     - --
   * - R4-1
     - finding
     - Release 4.0 reached 28.7 ps of tile and band arrival at SS against the 25 ps asked (third attempt).
     - Met at 24.6 ps at SS and 17.6 ps at FF, without a hold cell (R41-2).
     - ``make check-arrival`` at both grades
