=========================================
toadfish-dec decode stage: interface
=========================================

1 Ports
=======

The block ``dec_top`` has the ports in the following table. Lane ``k`` (0 to 7)
and slot ``k`` use bits ``[W*k+W-1 : W*k]`` of a packed bus of width ``8*W``.
Every core input is captured in a register behind its port buffer, and every
core output comes from a register.

====================  ===  =====  ======  =====  ==================================================
Port                  Dir  Width  Clock   Edge   Function
====================  ===  =====  ======  =====  ==================================================
``clk``               in   1      --      south  core clock, 900 MHz or 1.0 GHz by grade
``rst_n``             in   1      async   south  core reset, active low
``win_valid``         in   8      clk     north  lane k carries an instruction window
``win_bytes``         in   1024   clk     north  lane k window, byte b at ``[128k+8b+7 : 128k+8b]``
``win_start``         in   128    clk     north  lane k start marks, bit b marks byte b
``win_end``           in   128    clk     north  lane k end marks, bit b marks byte b
``win_flush``         in   1      clk     north  discard all instructions in flight
``win_flush_offset``  in   8      clk     north  running offset to load with ``win_flush``
``win_ready``         out  8      clk     north  lane k accepts a window this cycle
``uop_valid``         out  8      clk     south  slot k of the head row holds a micro-op
``uop_kind``          out  24     clk     south  slot k kind, 3 bits
``uop_data``          out  768    clk     south  slot k micro-op, 96 bits
``uop_offset``        out  64     clk     south  slot k running offset after the micro-op, 8 bits
``crd_return``        in   4      clk     south  credits returned by rename, 0 to 8
``rp_clk``            in   1      --      west   register port clock, 100 MHz
``rp_rst_n``          in   1      async   west   register port reset, active low
``rp_req``            in   1      rp_clk  west   request
``rp_write``          in   1      rp_clk  west   1 for a write, 0 for a read
``rp_addr``           in   4      rp_clk  west   register address
``rp_wdata``          in   32     rp_clk  west   write data
``rp_ack``            out  1      rp_clk  west   acknowledge
``rp_rdata``          out  32     rp_clk  west   read data, valid while ``rp_ack`` is high
``test_mode``         in   1      static  west   test mode
``scan_en``           in   1      clk     west   scan shift enable
``scan_iso``          in   1      static  west   isolation enable while ``test_mode`` is high
``scan_in``           in   9      clk     west   scan chain inputs
``scan_out``          out  9      clk     west   scan chain outputs
====================  ===  =====  ======  =====  ==================================================

The tile ``dec_lane`` has the ports below. Its ``win_*`` pins are on the north
edge and all others on the south edge, on M5. ``out_uop`` and ``out_side`` are
zero whenever ``out_valid`` is low after reset, which the band relies on.

=============  ===  =====  ===========================================================
Port           Dir  Width  Function
=============  ===  =====  ===========================================================
``clk``        in   1      core clock
``rst_n``      in   1      lane reset, synchronous, active low, from ``dec_lane_ctrl``
``win_valid``  in   1      window valid, from the port
``win_ready``  in   1      lane ready, copy of ``win_ready[k]`` from the north strip
``win_bytes``  in   128    window bytes
``win_start``  in   16     start marks
``win_end``    in   16     end marks
``hold``       in   1      registered stop, from ``dec_flow_ctrl``
``take``       in   1      the band takes the head entry this cycle
``flush``      in   1      registered ``win_flush``
``out_valid``  out  1      head entry holds an instruction
``out_uop``    out  96     head entry micro-op
``out_side``   out  15     head entry side band (section 5 of the specification)
``busy``       out  1      an instruction is in the tile
``scan_en``    in   1      scan shift enable
``scan_in``    in   1      scan chain input
``scan_out``   out  1      scan chain output
=============  ===  =====  ===========================================================

2 Instruction windows
=====================

A lane transfers a window on a rising edge of ``clk`` where ``win_valid[k]``
and ``win_ready[k]`` are both high. Each lane is taken on its own. Fetch fills
lanes from lane 0 in program order. A bundle may leave lanes empty between
windows; program order is lane order among the lanes that transfer. Fetch may
hold ``win_valid`` high while ``win_ready`` is low, and no error results. Windows that were not taken are
presented again in the next bundle, starting from lane 0, so that program order
is lane order within a bundle and bundle order across bundles.

``win_ready`` comes from a register, so fetch can use the value of one cycle to
form the bundle of the next. The mask takes only the values 0x00, 0x0F and
0xFF. It is 0x00 during a core reset, while an enabled lane is held in reset,
and in the cycle after the band stops. Otherwise it is 0xFF when NARROW is 0,
the isolation enable is low (ISO, or ``scan_iso`` while ``test_mode`` is
high) and every east lane is enabled (LANE_EN all 1, or ``test_mode`` high),
and 0x0F in every other state. It follows
``CTRL`` from the core cycle after the one in which a write changes ``CTRL``.

Each window holds exactly one instruction, with one start mark and one end mark
at or after it. Other mark patterns are malformed and give a micro-op of kind
microcode (specification section 4.7).

3 Flush
=======

``win_flush`` and ``win_flush_offset`` are registered on arrival. The flush
cycle is the cycle in which the ``win_flush`` pin is high, and the offset is
taken from that cycle. Windows transferred in the flush cycle, and in every earlier cycle, belong to the old path.
Windows transferred from the next cycle on belong to the new path. The old
path's instructions are discarded in the tiles, the band and the queue, and the
running offset takes the value of ``win_flush_offset`` from the flush cycle.

Micro-ops sent on ``uop_*`` up to and including the first cycle after the flush
cycle belong to the old path, and rename must discard them. They consume credits
as usual. The first new-path micro-op appears no earlier than seven cycles
after its window is transferred. A flush does not change the credits in hand
or the counters.

4 Micro-ops and credits
=======================

The head row of the queue drives ``uop_*``. Rename takes the whole row
in every cycle in which ``uop_valid`` is not zero, and the block shows a row
only when the credits in hand cover it, so each row is shown for exactly one
cycle. The valid slots of a row are always
slots 0 to n-1, and slot order is program order. Rows follow in program order.

A row consumes one credit for each valid slot when it is loaded into the
head row. Rename returns credits
on ``crd_return``, at most 8 in one cycle and never more in total than it has
taken. ``crd_return`` is registered on arrival and added to the credits in hand
in the following cycle. A credit returned in the cycle in which a row is sent is
counted in addition to that send, so the two never collide. The credits in hand
reset to ``RENAME_CREDITS`` (32). Eight micro-ops a cycle are sustained when
rename returns the credits of each row no later than the cycle after the one in
which it took the row.

From release 4.0 the queue is the head row alone (``QUEUE_DEPTH`` 8). A row
that the credits in hand do not cover waits in S2, so when rename stops
returning credits the band stops one row earlier than release 3.1's, whose
queue held a second row (``QUEUE_DEPTH`` 16), and ``win_ready`` falls to 0x00
one cycle sooner. The ports, the credit protocol, the 32 credits, the
latency without contention and the sustained eight micro-ops a cycle are
unchanged. In the bench's ``credits`` run (5,318 cycles with rename held for
long stretches) the decoder took 6,400 windows at depth 8 against 6,408 at
depth 16, and in its ``random`` run, whose rename stalls at random, 2.29
windows a cycle against 2.43 (run 40).

The slot fields follow.

=================  ====  =========================================================
Field              Bits  Meaning
=================  ====  =========================================================
``uop_valid[k]``   1     slot k holds a micro-op
``uop_kind[k]``    3     0 ordinary, 1 sync, 2 tracked stack update, 3 zero idiom,
                         4 register move, 5 microcode, 6 no-op marker;
                         7 is not used
``uop_data[k]``    96    micro-op fields (specification section 4.5)
``uop_offset[k]``  8     signed running offset after this micro-op
=================  ====  =========================================================

Slots that are not valid carry zeros in every field.

A 32-bit move onto its own register (mov eax, eax, mov r9d, r9d) reaches the
slots as kind 0 from release 1.2 on, and as kind 4 in release 1.1
(specification section 5). A 64-bit one (mov rax, rax) is kind 4 in both.

A no-op (90 without F3 as its repeat prefix, 0F 1F /0) whose stack class is
none reaches the slots as kind 6 from release 2.1 on, and as kind 0 in
release 2.0 and earlier (specification sections 5 and 7). Rename can retire
it without an execution slot. Kind 6 carries the fields and offset of kind
0, and neither counter counts it.

5 Register port
===============

5.1 Handshake
-------------

The register port is a four-phase handshake on ``rp_clk``. The requester
raises ``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata`` and holds them
stable until it sees ``rp_ack`` high. The block raises ``rp_ack`` when the
access is complete, with ``rp_rdata`` valid for a read. The requester then
lowers ``rp_req``, and the block lowers ``rp_ack``. A new request may start in
the cycle after ``rp_ack`` is seen low. The request and acknowledge each cross
between the clocks through a two-stage synchronizer, so one access takes about
five ``rp_clk`` cycles from request to acknowledge.

5.2 Registers
-------------

The registers are 32 bits wide, and the following table gives the map. An
address that is not listed reads as zero and ignores writes.

=======  ==============  ======  ==========  ======================================================
Address  Name            Access  Reset       Fields
=======  ==============  ======  ==========  ======================================================
0x0      ``CTRL``        RW      0x00000003  [0] NARROW, [1] ISO, [7:4] LANE_EN for lanes 4 to 7
0x1      ``STATUS``      RO      --          [0] EAST_IDLE, [7:4] LANE_RST for lanes 4 to 7,
                                             [21:16] credits in hand
0x2      ``SYNC_COUNT``  RW      0           sync micro-ops sent
0x3      ``ELIM_COUNT``  RW      0           zero idiom and register move micro-ops sent
0x4      ``OFFSET``      RO      0           running offset after the last group that has entered
                                             S1 (specification section 6), sign-extended
=======  ==============  ======  ==========  ======================================================

``CTRL`` bits that are not listed read as zero. ``CTRL`` lives in the ``clk``
domain, a write changes it in one core cycle, and only ``rst_n`` resets it.
EAST_IDLE is 1 when no instruction was in tiles four to seven in the
previous core cycle (their ``busy`` outputs, after the clamps, were all
low). LANE_RST[j] is 1 while lane ``4+j`` is held in reset. The counters
count micro-ops as rename takes them, and wrap at 2**32.

5.3 Accesses that meet
----------------------

The following table gives the outcome wherever an access meets another event on
the same register or resource.

==========================================================  ============================================================
Case                                                        Outcome
==========================================================  ============================================================
write to a counter in a cycle that counts                   the counter takes the written value plus that cycle's count
read of a counter, ``STATUS`` or ``OFFSET`` during traffic  the value in the core cycle of the access
credit return in the cycle a row is loaded                  both apply: in hand = in hand - loaded + returned
width change while windows flow                             lanes not ready are not taken, and fetch presents them again
write to ``CTRL`` setting ISO and LANE_EN                   both take effect in the same core cycle
request during a core reset                                 held until the core reset ends, then performed; the port's
                                                            core side sees the reset one ``clk`` cycle after the rest
                                                            of the core, at its start and at its end
core reset during an access                                 an access already performed completes normally, its read
                                                            data and acknowledge being held through the reset (a
                                                            write is then overridden by the reset); an access not
                                                            yet performed waits until the reset ends
register port reset during an access                        the access is abandoned; ``CTRL`` keeps its value unless
                                                            the write had completed in the core domain
request in the first ``rp_clk`` cycle after a               performed normally, and a request still high when the
register port reset                                         reset ends is taken as a new request
flush in the cycle a row is shown                           the row is taken and belongs to the old path
``CTRL`` write that sets ISO or clears a                    the mask becomes 0x0F, and instructions in flight in
LANE_EN bit before EAST_IDLE reads 1                        lanes four to seven are lost (a programming error)
==========================================================  ============================================================

6 Resets
========

``rst_n`` and ``rp_rst_n`` are asynchronous inputs. Each enters its own domain
through a two-stage synchronizer and resets that domain's flops synchronously.
``rp_rst_n`` also enters the ``clk`` domain, where it holds the core side of
the register port idle for at least two ``clk`` cycles after it rises.
``rst_n`` must be held low for at least four cycles of ``clk``. ``rp_rst_n``
must be held low across at least four rising edges of ``rp_clk``, with both
clocks running, because the synchronizer can miss the first edge and the
request flop is cleared on the fourth.

At power-on both resets are asserted, and they may be released in either
order. No access is performed before both have ended.

A core reset alone empties the tiles, the band and the queue, sets the credits
in hand to ``RENAME_CREDITS``, clears the counters and the running offset, and
returns ``CTRL`` to narrow mode with isolation on and lanes four to seven
disabled. Rename must be reset with it. ``win_ready`` is 0x00 during the reset
and becomes 0x0F no earlier than three cycles after ``rst_n`` rises.

A register port reset alone returns both sides of the handshake to idle. It
changes no register, so the mode, the counters and the traffic are unaffected.

7 Test
======

``test_mode`` is high only in test. It forces every lane enabled and out of its
lane reset. While it is high, the clamps follow ``scan_iso`` instead of the ISO
bit, so that isolation can be held on with VDD_SW off or held off to test lanes
four to seven. ``scan_en`` selects shift. The chains are listed in the
specification, section 15.
