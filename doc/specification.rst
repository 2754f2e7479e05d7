==============================================
toadfish-dec decode stage: specification
==============================================

1 Design
========

toadfish-dec is the decode stage of one core of a 96-core server processor. It
decodes up to eight x86 instructions a cycle in 64-bit mode into 96-bit
micro-ops, tracks stack-pointer updates in a stack engine, marks zero idioms,
register moves and (from release 2.1) no-ops for elimination at rename, packs
the micro-ops into rows of eight
slots and holds them in a queue until rename takes them. A register port on its
own clock sets the width and the power state and reads counters.

The block is one hard macro in ASAP7 in two speed grades from one layout:
900 MHz (``clk``, period 1111 ps) and, from release 3.0, 1.0 GHz (period
1000 ps), section 16.2. It has two levels. The lane tile ``dec_lane`` decodes one instruction a cycle. It
is hardened once and placed eight times as ``u_lane0`` to ``u_lane7``. The top
``dec_top`` holds the shared logic in a band along the south edge. Lanes four to
seven are on the switched supply VDD_SW. In narrow mode they are powered down
and the decoder runs four-wide.

The ports and registers are given in the interface document, which is part of
this specification.

2 Pipeline
==========

Every core input is captured in a register with nothing ahead of it but the
port buffer, and every core output comes straight from a register. The
window's start and end marks, and ``win_valid``, also reach the enables of
the input register's clock gates (section 14.1). The stages
are counted in the following table from the tile's input register.

====  ===============  ===========  ===================================================
Edge  Stage            Where        Work
====  ===============  ===========  ===================================================
0     input register   tile, north  window, marks, lane valid
1     decode A         tile         alignment to the start mark, prefixes, opcode map,
                                    opcode
2     decode B         tile         ModRM, SIB, displacement, immediate, micro-op
                                    fields, side band
3     output buffer    tile, south  two entries, micro-op and side band
4     S0               band         side bands gathered, offset-free segment sums of
                                    the deltas, micro-op bodies delayed
5     S1               band         running offset, sync decisions by parallel prefix,
                                    idiom markers
6     S2               band         slot positions, offset folding, compaction into one
                                    row of eight slots
7     queue head row   band, south  row that rename takes, drives ``uop_*``
====  ===============  ===========  ===================================================

A window transferred at edge 0 gives micro-ops on ``uop_*`` after edge 7 when
it meets no contention: the queue is empty, the credits in hand cover its row,
and no two-row group (section 3.1) is ahead of it in the band. This latency of
seven cycles is fixed under those conditions. Fetch and rename allow eight, so
one stage is kept for a repair that placed timing may need. Each stall adds its
cycles, and each two-row group adds one cycle for the groups behind it, because
sixteen micro-ops need two cycles to leave.

3 Flow control
==============

3.1 Lockstep
------------

The eight tiles advance in lockstep. A lane that takes no window in a cycle
carries an empty entry (a bubble) down its pipeline. The band takes the head
entry of all eight output buffers together, as one group in lane order.

The band's stages stop in place. In each cycle the band computes ``advance``
from its own registers. When ``advance`` is low, S0, S1 and the take from the
tile buffers hold. S2 has its own enable.

* The queue loads a row into its head row, the output register, in a cycle in
  which the credits in hand cover the row's valid slots (``send``). The row is
  the oldest waiting row, or S2's row when no row waits.
* S2 can move when it is empty, when its row goes into the head row, or when a
  waiting row is free after this cycle's send (``s2_moves``). An empty S2 row
  (no valid slot) never enters the queue.
* A group in S1 that needs more than eight slots is issued over two cycles. In
  the first, row one enters S2 and S0, S1 and the take hold. In the second, row
  two enters S2 and the band advances as usual.
* ``advance = (s2_moves and not (first row of a two-row group)) or flush``, and
  S2's enable is ``s2_moves``.

``advance`` reaches the band's clock gates and the ``take`` pins of the tiles in
the same cycle. Its registered inverse ``hold`` stops the tiles' input register,
decode A and decode B one cycle later. In the cycle between, decode B writes the
second entry of each output buffer, which therefore never overflows.

========  ========  =================================
``hold``  ``take``  Output buffer
========  ========  =================================
0         1         head entry loads decode B
0         0         second entry loads decode B
1         1         head entry loads the second entry
1         0         no change
========  ========  =================================

A copy of the ``hold`` register in the north strip forms ``win_ready``, and a
lane transfers a window where ``win_valid`` and ``win_ready`` are both high.
``win_ready`` is 0x00 while ``hold`` is high, during the core reset, and while
an enabled lane is held in reset. Only the core reset and the reset of an
enabled lane stop the decoder. Otherwise ``win_ready`` is 0xFF when NARROW is
0, the isolation enable is low and every east lane is enabled (wide mode), and
0x0F in every other state. The isolation enable is ISO, or ``scan_iso`` while
``test_mode`` is high, and ``test_mode`` enables every lane, so that no window
is sent to a clamped lane. It follows ``CTRL`` from the cycle after ``CTRL`` changes.

No micro-op is lost or repeated, and the queue never holds more than
``QUEUE_DEPTH`` micro-ops.

3.2 Queue and credits
---------------------

The queue holds ``QUEUE_DEPTH / 8`` rows of eight slots: the head row, which is
the output register and drives ``uop_*``, and at depth 16 one waiting row
behind it. Slot k of every row lies in queue column k, under tile k, and drives
slot k's pins. A row is loaded into the head row only when the credits in hand
cover it, so every row shown on ``uop_*`` is taken in the cycle in which it is
shown, and the head row loads zeros in every cycle in which no row moves in.
A row that the credits do not yet cover waits in the waiting row, or in S2 at
depth 8. ``QUEUE_DEPTH`` is 8 from release 4.0, and was 16 up to release 3.1
(section 13). At depth 8 a row that waits for credits holds S2, so the band
stops one row earlier under a stalled rename and ``win_ready`` falls one cycle
sooner. Throughput and latency without contention are the same at both depths.

The credits in hand start at ``RENAME_CREDITS`` = 32. Each cycle they lose the
valid slots of the row loaded into the head row and gain the credits that
were registered from ``crd_return`` in the previous cycle. The decision to load
a row, the cycle in which rename takes it, the cycle in which rename returns its
credits (at the latest the next one), their registration and their use in the
next decision make a loop of four cycles, and 32 credits cover four rows of
eight.

3.3 Flush
---------

``win_flush`` and ``win_flush_offset`` are registered together in the cycle in
which the ``win_flush`` pin is high (the flush cycle), giving ``flush``. In the
cycle in which ``flush`` is high, every valid bit of decode A, decode B, the
output buffers, S0, S1, S2 and the waiting row is cleared at the next edge, the
head row loads zeros, the second-row state is cleared, and the
running offset loads the registered ``win_flush_offset``. The input register is
not cleared. It loads as usual, and its entry of the flush cycle is dropped on
its way into decode A. When the input register holds (``hold`` high), its
valid bit is cleared instead.

4 Lane tile decode
==================

4.1 Windows and alignment
-------------------------

The tile receives a 16-byte window with a start mark and an end mark per byte.
Decode A rotates the window so that the byte at the start mark becomes byte 0,
filling with zeros past byte 15. With no start mark, byte 0 is used. With
several, the first is used.

4.2 Prefixes
------------

The prefixes are the legacy prefixes 0x26, 0x2E, 0x36, 0x3E, 0x64, 0x65, 0x66,
0x67, 0xF0, 0xF2 and 0xF3, and REX (0x40 to 0x4F). The opcode begins at the
first byte that is neither. A REX byte counts only when it is the last byte
before the opcode, so a REX followed by another prefix is ignored. The following
rules apply.

* Segment: the last of 0x26, 0x2E, 0x36, 0x3E, 0x64 and 0x65 gives FS (0x64),
  GS (0x65) or none.
* 0xF2 and 0xF3: the last one counts. The ``pp`` field is F2 or F3 when one is
  present, else 66 when 0x66 is present, else none.
* Operand size: 64 with REX.W, else 16 with 0x66, else 32. Byte operations are
  given by the opcode.
* An instruction with 0x67, with 0xF0, or with 0x66 together with 0xF2 or 0xF3
  is sent to the microcode sequencer.

4.3 Opcode maps
---------------

After the prefixes, 0x0F starts the two-byte map, 0x0F 0x38 and 0x0F 0x3A the
three-byte maps, and 0xC4 and 0xC5 a VEX prefix. 0x62 (EVEX) is sent to the
microcode sequencer. A VEX prefix that follows 0x66, 0xF2, 0xF3, 0xF0 or any
REX byte, whether it counts or not, sends the instruction to the microcode
sequencer, and so does a VEX map field other than 1 (0F), 2 (0F38) or 3
(0F3A). The 2-byte VEX (0xC5) implies map 0F, W = 0 and X = B = 1 (inverted,
so no extension).

The tables below list the opcodes that decode as one micro-op, with their
operands. ``M`` has a ModRM byte, ``i8``, ``i16`` and ``i32`` give an immediate
of that size, ``iz`` is 16 bits with operand size 16 and 32 bits otherwise, and
``b`` marks a byte operand. ``g`` marks a group opcode, whose ModRM reg field
extends the opcode instead of naming a register. Every other opcode, and every
reg field of a group that is not listed, is sent to the microcode sequencer.

The one-byte map decodes as follows.

==============================  =========  ===========================================
Opcodes                         Operands   Notes
==============================  =========  ===========================================
x0, x2 for x = 0 to 3 (and 08,  M b        ALU: add, or, adc, sbb, and, sub, xor,
0A, 18, 1A, 28, 2A, 38, 3A)                cmp
x1, x3, x9, xB (x = 0 to 3)     M          ALU, full size
x4, xC (x = 0 to 3)             i8 b       ALU on AL
x5, xD (x = 0 to 3)             iz         ALU on rAX
50-57                           --         push r, register {REX.B, opcode[2:0]}
58-5F                           --         pop r
63                              M          movsxd
68                              iz         push imm
69                              M iz       imul
6A                              i8         push imm8
6B                              M i8       imul
70-7F                           i8         jcc rel8
80                              M i8 b g   group 1, all eight
81                              M iz g     group 1, all eight
83                              M i8 g     group 1, all eight
84                              M b        test
85                              M          test
88, 8A                          M b        mov
89, 8B                          M          mov
8D                              M          lea, memory form only
90                              --         nop, not with REX.B
98, 99                          --         cbw family, cwd family
9C                              --         pushf
9E, 9F                          --         sahf, lahf
A8                              i8 b       test AL
A9                              iz         test rAX
B0-B7                           i8 b       mov r8, imm8, register {REX.B, opcode[2:0]}
B8-BF                           iz or i64  mov r, imm; i64 with REX.W
C0                              M i8 b g   group 2, all eight
C1                              M i8 g     group 2, all eight
C2                              i16        ret imm16, not with 0x66
C3                              --         ret, not with 0x66
C6                              M i8 b g   /0 only (mov)
C7                              M iz g     /0 only (mov)
C9                              --         leave, not with 0x66
D0, D2                          M b g      group 2, all eight
D1, D3                          M g        group 2, all eight
E0-E3                           i8         loop family, jrcxz
E8                              i32        call rel32, not with 0x66
E9                              i32        jmp rel32, not with 0x66
EB                              i8         jmp rel8
F5, F8, F9, FC, FD              --         cmc, clc, stc, cld, std
F6                              M b g      /0 with i8, /2 to /7
F7                              M g        /0 with iz, /2 to /7
FE                              M b g      /0, /1
FF                              M g        /0, /1, /6; /2 and /4 not with 0x66
==============================  =========  ===========================================

The 0F map decodes as follows.

========================================  ========  ====================================
Opcodes                                   Operands  Notes
========================================  ========  ====================================
10-17, 28-2F, 40-4F, 50-6F, 74-76, 7C-7F  M
18-1F                                     M g       hints and nop, all reg values
70                                        M i8
71-73                                     M i8 g    all reg values
80-8F                                     i32       jcc rel32, not with 0x66
90-9F                                     M b       setcc, byte operand in rm
A3, A5, AB, AD, AF, BB, BC, BD, D0-FE     M
A4, AC, C2, C4, C5, C6                    M i8
B6, BE                                    M         movzx, movsx, byte operand in rm
B7, BF                                    M         movzx, movsx
BA                                        M i8 g    /4 to /7 only
C8-CF                                     --        bswap, register {REX.B, opcode[2:0]}
========================================  ========  ====================================

The 0F38 map decodes 00-0B, 10, 14, 15, 17, 1C-1E, 20-25, 28-2B, 30-35, 37-41,
F0 and F1 with ModRM and no immediate. The 0F3A map decodes 08-0F, 14-17,
20-22, 40-42 and 60-63 with ModRM and an 8-bit immediate.

Under VEX, the 0F map decodes 10-17, 28-2F, 50-6F, 74-76, 7C-7F and D0-FE with
ModRM,
70-73, C2, C4, C5 and C6 with ModRM and an 8-bit immediate (71-73 as groups),
and 77 with no ModRM. The 0F38 map decodes the legacy list without F0 and F1,
and the 0F3A map decodes the legacy list.

4.4 ModRM, SIB, displacement and immediate
------------------------------------------

Addressing is 64-bit. With mod = 3 the rm field names a register. Otherwise
rm = 4 brings a SIB byte, mod = 0 with rm = 5 is RIP-relative with a 32-bit
displacement, mod = 1 adds an 8-bit displacement and mod = 2 a 32-bit one. A
SIB base of 5 with mod = 0 means no base and a 32-bit displacement. A SIB index
of 4 without REX.X means no index. The immediate follows the displacement.

The instruction length is the count of prefix, map, opcode, ModRM, SIB,
displacement and immediate bytes. The ModRM and SIB tests (rm = 4, rm = 5 and
base = 5) use the raw 3-bit fields, whatever the REX bits.

A byte operation without a REX prefix that names register 4 to 7 in a byte
operand (AH, CH, DH, BH) is sent to the microcode sequencer. With a REX
prefix that counts (section 4.2) those numbers are SPL, BPL, SIL and DIL, which
the micro-op's register numbers mean. A byte operand is the reg field for
the non-group ``b`` opcodes of the one-byte map, the rm field with mod = 3
for every ``b`` opcode and for 0F B6 and 0F BE, and the opcode register of
B0-B7.

4.5 Micro-op fields
-------------------

The micro-op holds the following fields.

=======  ======  =============================================================
Bits     Field   Meaning
=======  ======  =============================================================
[95:64]  imm     immediate as encoded, zero-extended (rel8 and rel32 too); low
                 32 bits of i64. Under VEX: [7:0] imm8, [11:8] register of
                 VEX.vvvv (inverted back), [12] VEX.L, rest 0
[63:32]  disp    displacement, sign-extended to 32 bits, with the running
                 offset folded in (section 6); upper 32 bits of i64; 0 if none
[31:29]  space   0 one-byte, 1 0F, 2 0F38, 3 0F3A, 5 VEX 0F, 6 VEX 0F38,
                 7 VEX 0F3A
[28:21]  opcode  opcode byte
[20:19]  pp      0 none, 1 66, 2 F3, 3 F2 (VEX: VEX.pp)
[18]     w       REX.W or VEX.W
[17:16]  seg     0 none, 1 FS, 2 GS
[15:14]  amode   0 no memory operand, 1 memory with base, 2 RIP-relative,
                 3 memory without base
[13:10]  reg     ModRM reg with REX.R (group opcodes too), or the opcode
                 register; 0 if none
[9:6]    base    rm with REX.B for mod = 3, else the base register; 0 if none
[5:2]    index   SIB index with REX.X, 4 if none
[1:0]    scale   SIB scale, also where the SIB names no index; 0 without a
                 SIB
=======  ======  =============================================================

A push or call that is a tracked stack update carries its own delta in
``disp`` before folding, and a pop, ret, or add or sub of RSP carries 0
(section 5). The register fields of an instruction with
no ModRM and no opcode register are 0, except ``index``, which is 4.

4.6 Microcode
-------------

An instruction sent to the microcode sequencer is emitted as one micro-op of
kind microcode. Bits [87:0] hold the first eleven bytes from its start mark,
byte 0 in bits [7:0], with zeros past the window's end. Bits [91:88] hold the
marked length (end - start + 1), or 0 when the marks are malformed in count or
order or mark all sixteen bytes, and bits [95:92] are zero. The sequencer fetches the bytes of a longer
instruction again by the address that the core keeps. Its side band has stack
class read, no idiom and no fold, so the running offset is synced ahead of it
and is zero after it.

4.7 Malformed marks
-------------------

A window is malformed when it has no start mark or several, no end mark or
several, or an end mark ahead of the start mark, or when an instruction that
decodes as one micro-op has a length other than the marked one (end - start +
1), or a decoded length over 15. A malformed window gives a microcode micro-op as in section 4.6. For an
instruction sent to the microcode sequencer, only the marks are checked.

5 Side band
===========

Beside the micro-op the tile emits the side band of the following table, in
``out_side`` from bit 0 upward.

=======  =====  =============================================
Bits     Field  Meaning
=======  =====  =============================================
[1:0]    stack  0 none, 1 tracked update, 2 read, 3 write
[9:2]    delta  signed byte delta of a tracked update, else 0
[10]     fold   add the offset to ``disp``
[12:11]  idiom  0 none, 1 zero idiom, 2 register move, 3 no-op
[13]     ucode  microcode, including malformed marks
[14]     spare  0
=======  =====  =============================================

The stack class is decided by the first rule that applies, in this order. RSP
is register 4 with the REX (or VEX) extension bit clear.

1. Microcode and malformed windows are read.
2. A memory operand with base RSP whose displacement lies within 128 of either
   32-bit limit (at least 0x7FFFFF80, or at most 0x8000007F read as signed) is
   read, because folding could overflow it.
3. Tracked updates, with the delta given:

   ==============================================  ===============================
   Instruction                                     Delta
   ==============================================  ===============================
   push r (50-57), push imm (68, 6A), pushf (9C),  -8, or -2 at operand size 16
   push r (FF /6 with mod 3)
   pop r (58-5F)                                   +8, or +2 at operand size 16
   call rel32 (E8), call r (FF /2 with mod 3)      -8
   ret (C3)                                        +8
   ret imm16 (C2)                                  8 + imm16, when at most 127
   add rsp, imm (REX.W 81 /0 or 83 /0, mod 3,      +imm (sign-extended), when within
   rm RSP)                                         -128 to +127
   sub rsp, imm (REX.W 81 /5 or 83 /5, mod 3,      -imm, when within -128 to +127
   rm RSP)
   ==============================================  ===============================

   The register forms exclude RSP itself (push rsp, pop rsp, call rsp). push
   and call carry ``disp`` = delta, and pop and ret ``disp`` = 0, with fold
   set, so that the stack address is RSP plus ``disp``. An add or sub of RSP
   carries ``disp`` = 0 with fold set, and its micro-op writes only the flags,
   computed from RSP plus ``disp`` and the immediate. A candidate whose delta
   is out of range is read.
4. Write: a write of all of RSP at operand size 32 or 64 that reads no register
   RSP. The forms are mov (89 with mod 3 and rm RSP, 8B with reg RSP, C7 /0
   with mod 3 and rm RSP, BC), lea (8D), movzx and movsx (0F B6, B7, BE, BF)
   and movsxd (63) with reg RSP, pop rsp (5C) and leave (C9). RSP as the base
   of a memory operand is folded, not read, so mov rsp, [rsp+8] is a write with
   fold set. pop rsp carries ``disp`` = 0 with fold set.
5. Read: RSP named by the reg field of a non-group opcode, by the rm field with
   mod 3, or by the opcode register (push rsp, bswap esp, mov spl, imm8). The
   fields are read as register numbers whatever the register file, so an SSE
   operand xmm4 counts too, which costs a spare sync and nothing else. A push,
   pop or call with a memory operand is read.
6. None. Fold is set when the memory operand has base RSP.

The idiom class is none unless the stack class is none. A zero idiom is xor or
sub (31, 33, 29, 2B) with mod = 3, reg equal to rm (with their REX extensions), and operand size
32 or 64. A register move is mov (89, 8B) with mod = 3 and operand size 32 or
64, except at operand size 32 when reg equals rm with their REX extensions.

That exception is a 32-bit move onto its own register (mov eax, eax as 89 C0
or 8B C0, mov r9d, r9d with REX.R and REX.B), which zero-extends the register.
Rename can't mark the upper half of a shared physical register as zero in
place, so the instruction must execute. Its idiom class is none, its micro-op
gets kind 0, and ``ELIM_COUNT`` does not count it. A move at operand size 64
onto its own register (mov rax, rax) stays a register move. The exception
entered the design at release 1.2. Releases 1.0 and 1.1 class the instruction
as a register move.

A no-op idiom is one of two forms. The first is nop (90) in the one-byte map at
any operand size, with no REX prefix or one with REX.B clear, unless the last
of its F2 and F3 prefixes is F3 (section 4.2). F3 90 is pause, whose delay must
execute, and F3 F2 90 is decoded as F2 90. 90 with REX.B is microcode and so
never a no-op idiom. The second is the long nop 0F 1F /0 in the legacy 0F map,
in any mod and with or without a memory operand, whatever its other prefixes.
The /0 is the ModRM reg field alone (bits 5:3), which REX.R does not extend.
Prefixes that send an instruction to microcode (section 4.2) still do, and a
microcode or malformed window is never a no-op idiom. The stack class still
comes first, so 0F 1F C4 (rm RSP with mod 3) and a 0F 1F whose base RSP has a
displacement near a 32-bit limit are read, and 0F 1F 04 24 ([rsp]) is a no-op
idiom with fold set. Rename retires a no-op idiom without an execution slot.
The rule entered the design at release 2.1, and releases 2.0 and earlier give
these instructions idiom class none.

6 Stack engine
==============

The stack engine keeps a signed 8-bit running offset ``R`` (-128 to +127), the
difference between the architectural RSP and the RSP that rename holds. Its
effect on a group is defined by the sequential rule below, applied to the valid
lanes in lane order with ``o`` starting at ``R``. ``o_in`` is the offset folded
into the instruction and ``o_out`` the offset after it.

======  =============================  ======  ========  =========
Class   Condition                      Sync    ``o_in``  ``o_out``
======  =============================  ======  ========  =========
none                                   no      o         o
update  o + delta within -128 to +127  no      o         o + delta
update  o + delta out of range         yes     0         delta
read                                   o != 0  0         0
write                                  no      o         0
======  =============================  ======  ========  =========

A sync micro-op is emitted just ahead of its instruction. It tells rename to add
``o`` to RSP. Its kind is sync, its ``disp`` is ``o`` sign-extended, its other
fields are zero, and its ``uop_offset`` is 0. When fold is set, ``disp`` becomes
``disp + o_in`` modulo 2**32. ``uop_offset`` of an instruction's micro-op is
``o_out``. After the group, ``R`` takes the last ``o_out``.

The recurrence must close in one cycle across eight lanes. S0 registers every
offset-free segment sum of the deltas, each as one 8-bit word (from release
4.0; release 3.1 left the sums of three lanes and more in carry-save form,
with 147 more registers, for S1 to end). S1 adds ``R`` to the sums that start at
the group's first lane, finds the lanes that overflow or reset the offset by
parallel prefix, and registers each lane's ``o_in``, ``o_out`` and sync bit.
``R`` sits at the middle of the band.

7 Idiom unit
============

A micro-op with idiom class zero idiom gets kind 3 and one with register
move gets kind 4, with its fields unchanged. One with no-op idiom gets kind
6, the no-op marker, and keeps the fields, ``uop_offset`` and folding that it
would have as kind 0. A tracked update gets kind 2, a microcode micro-op kind
5, and every other micro-op kind 0. Kind 7 is not used. Releases 2.0 and
earlier send kind 0 for a no-op idiom.

8 Compaction
============

The micro-ops of a group, syncs included, are placed in program order into
slots 0 to n-1. With n at most 8 the group gives one row. With n from 9 to 16,
slots 0 to 7 form row one and the rest row two, from slot 0. Rows are never
shared between groups, so a narrow-mode group of at most four instructions
gives at most eight micro-ops. A group with no valid lane gives no row.

9 Counters
==========

``SYNC_COUNT`` counts micro-ops of kind sync, and ``ELIM_COUNT`` those of kinds
3 and 4, in each row that rename takes. No counter counts kind 6. A register write to a counter loads the
written value, and the count of the same cycle is added to it.

10 Register port
================

The register port is a four-phase handshake on ``rp_clk``, given in the
interface document. Its input registers, the request flop and the read data
register are in the ``rp_clk`` domain. The request crosses into the ``clk``
domain through ``dec_sync``. Address, write and write data are held stable by
the requester while the request is high, so the core side samples them only
once the synchronized request is high. The core side performs the access in one
``clk`` cycle, writes its read data register and raises its acknowledge, which
crosses back through ``dec_sync``. The ``rp_clk`` side loads ``rp_rdata`` in the
cycle in which the synchronized acknowledge first rises, and raises ``rp_ack``
with it. The core side lowers its acknowledge once the synchronized request is
low. The core side performs no access while the core reset is active. Its
acknowledge and read data register are not cleared by the core reset while the
synchronized request is high, so an access that was performed before a core
reset completes normally, and a stale acknowledge can never complete a later
request.

The ``rp_clk`` side also decodes the address of each writable register
(``CTRL``, ``SYNC_COUNT``, ``ELIM_COUNT``) into a select flop, taken with the
address and held with it, so that the core side's write paths start at a
ready select rather than at the address. The selects cross as the address
does.

The core side's registers that the core reset clears (``CTRL`` and the two
counters) and its access gate take a local copy of the core reset, one
flip-flop beside them, so that the reset's release reaches them from nearby
and not across the band's reset tree. The request synchronizer, the
acknowledge and the read data register keep the resets that section 11 gives.
For the register port, a core reset therefore begins and ends one ``clk``
cycle after it does for the rest of the core: an access can still be
performed in the first cycle of a core reset, as if the reset had come a
cycle later, and none is performed while the copy is active. The first row
can reach rename no sooner than seven cycles after the release, so the
counters miss nothing.

The control register ``CTRL`` is in the ``clk`` domain and is reset only by
``rst_n``, through that copy. It resets to the safe state: narrow mode on,
isolation on, lanes four to seven disabled.

11 Resets
=========

Each clock domain has its own reset, which enters through a synchronizer. Every
control flop has a synchronous reset (no ASAP7 scan flop has an asynchronous
one). Data registers that a valid bit qualifies have none. The core reset
leaves the core side's request synchronizer, acknowledge and read data alone,
so that it cannot cut a register access short (section 10). The register port
reset also enters the ``clk`` domain through ``u_port_core_reset`` and resets
the request synchronizer, which clears the acknowledge in the next cycle. It
is held until after ``rp_rst_n`` rises, and the request flop is cleared before
``rp_rst_n`` rises (interface document, section 6), so the core side never
samples an undefined request and the two resets may be released in either
order.
``dec_lane_ctrl`` drives each tile's ``rst_n`` from a register. A lane is in
reset while the core reset is active and, one cycle behind ``CTRL``, while
it is disabled and for 16 cycles after it is enabled. Lanes zero to three
are always enabled. ``test_mode`` enables every lane and releases its reset.

A core reset alone and a register port reset alone behave as the interface
document gives. No port accepts a transfer while the logic behind it is in
reset.

12 Power domains and isolation
==============================

The top and lanes zero to three are on VDD, lanes four to seven on VDD_SW, and
VSS is shared. VDD_SW has its own bumps and is switched off by the package
power controller. A ``dec_iso_clamp`` (an AND gate) sits on the always-on side
on every output of lanes four to seven, ``scan_out`` included, and holds it at
0 while the isolation enable is high. The isolation enable is the ISO bit of
``CTRL`` when ``test_mode`` is low and ``scan_iso`` when it is high. Every
output of lanes four to seven reaches its clamp directly, with no buffer or
gate between, and each clamp stands within 3 um of its tile pin in the band's
top rows, so that no always-on cell but the clamp has an input that floats
while VDD_SW is off.

The power-down order is:

1. write NARROW = 1;
2. wait until STATUS.EAST_IDLE reads 1;
3. write ISO = 1 and LANE_EN = 0 (together or in this order);
4. switch VDD_SW off.

The power-up order is:

1. switch VDD_SW on and wait until it is stable;
2. write LANE_EN = 0xF, and the lanes stay in reset as section 11 gives;
3. wait until STATUS.LANE_RST reads 0;
4. write ISO = 0, then NARROW = 0.

13 Floorplan
============

The outline is a rectangle of about 3.5 to 1. The eight tiles stand in one row,
lane 0 at the west, all in the same orientation (R0). The band lies along the
south edge and a strip of a few rows along the north edge holds the window port
buffers and the ``win_ready`` registers, and is a placement region of its
own that the band's cells cannot enter. The channels between tiles are
1.458 um wide, hold no cells and carry the domain boundary. The VDD_SW grid
region covers lanes four to seven.

Windows enter on the north edge above their own lane. Slot k's pins leave the
south edge under tile k, and ``crd_*``, ``clk`` and ``rst_n`` enter at the
middle of the south edge, within the width of the channel between lanes three
and four, as ``win_flush`` and its offset do on the north edge. The register port, its clock and reset, the test and
scan ports use the west edge. The band is laid out by lane: the clamps, the
stack engine slices, crossbar slot k and queue column k sit under tile k, and
the running offset sits at the middle.

C4 bumps at 50 um pitch with 16 um pads stand in two rows of five. VSS
carries the current of both domains, so it takes both ends and the middle of
the row over the band and the upper bump that straddles the switched region's
west edge. VDD_SW takes only the two upper bumps over the east half. The
bumps stand on a 50 um grid centred on the die, so they move with the
outline. The bump map of release 4.0 follows, in x and y of the bump centres
(run 41; release 3.1's stood at x = 23 to 223 um and y = 10.2 and 60.2 um).

======  ========  ========  =========  =========  =========
y (um)  x = 17.3  x = 67.3  x = 117.3  x = 167.3  x = 217.3
======  ========  ========  =========  =========  =========
58.9    VDD       VDD       VSS        VDD_SW     VDD_SW
8.9     VSS       VDD       VSS        VDD        VSS
======  ========  ========  =========  =========  =========

M8 and M9 carry 1.8 um straps at 11.2 um pitch in the order VDD, VSS, VDD_SW
and VSS, cut back to the switched region for VDD_SW, and M1 to M7 carry the
grid below them (run 04). Over the switched half the north strip's
always-on cells cannot reach VDD through the tiles below them, so a 0.48 um
VDD strap on M8 runs along the strip and joins its M7 straps to the M9 mesh.

The sizes were derived from the measured cell areas at 60% utilization in
each tile and 52% in the band. The plan estimated 20,000 cells for a tile, but
the tile's complete function synthesizes to about 4,200 cells and 586 um2, a
quarter of the estimate, while the band (about 17,200 cells at
``QUEUE_DEPTH`` 16) was close to its 18,000. The tile was therefore reshaped so
that the outline keeps its 3.5 to 1, and its outline has stood since the RTL
freeze of release 1.0. The specification's limits take the first outline as
goals on die area (at most 1,140 um2 for the tile and 17,400 um2 for the top),
and the sign-off configurations of release 4.0 add the goal of at most
16,000 um2 for the top. The floorplan scripts hold the sizes as fixed figures
and report the utilization that results, so a later netlist changes the
utilization and never the outline.

Release 4.0 derives the top's outline anew from its smaller band (run 40).
The tile's netlist is unchanged, so the tile keeps its outline. The tile row
sets the die's width, and the band's rows, the halos, the strip and the
margins set its height, so the outline shrinks only where both the band and
the row shrink. The band's cells fell from 3,245.8 to 2,756.2 um2 (queue depth
8 and the stack engine's spans resolved in S0). The channels narrow to the
smallest tile step that is a multiple of the site and the M5 pitch (0.432 um),
leaves a channel of at least 1 um for the domain boundary, and still lets a
band at 52 +- 1 % give an outline of 3.45 to 3.55 to 1: 68 of those steps,
or 544 sites. The step of 67 (a channel of 1.026 um) gives 3.39 to 1 at 86
band rows. At the step of 544 sites, 84 band rows hold the band at 52.6 %
with its spares, and 85 rows would give 3.448 to 1. The architecture's
channels of 3 um were a plan figure. A channel holds no cells, the top's
signals cross the tiles on M6 and M7, and the switched grid ends at the
middle of the channel between lanes three and four, so a narrower channel
costs the top routing room on M2 to M5 between the band and the strip and
nothing else.

The floorplan's sizes are given in the following table.

==============  ==========================  ==========================================
Region          Size (um)                   Derivation
==============  ==========================  ==========================================
tile die        27.918 x 40.770             core of 497 sites by 147 rows, 638.6 um2
                                            of cells with scan flops at 60% at
                                            release 1.0's freeze; release 4.0's
                                            647.6 um2 with spares stand at 60.8%
channel         1.458                       tile step of 544 sites (29.376 um), 68
                                            times the site and M5 pitch's 0.432 um
north strip     233.550 x 1.08 (4 rows)     the window port buffers and ``win_ready``
                                            at 50%, four rows at least
band            233.550 x 22.68 (84 rows)   2,756.2 um2 of band cells and port
                                            buffers and 31.6 um2 of spares at 52.6%
halos           233.550 x 1.08, twice       below and above the tile row
die             234.630 x 67.770            3.46 to 1, 15,901 um2 (release 3.1:
                                            246.888 x 70.470 um, 17,398 um2)
==============  ==========================  ==========================================

Utilization is taken at the floorplan, once the scan flip-flops are in, over
the standard cells of the synthesized netlist (taps and fill aside) and the
spare cells (section 17). The tile's cells are counted over its core. The
band's cells are every cell of the top but the ``win_ready`` registers and
the north strip's spares, with one BUFx2 for each port other than the
window inputs, counted over the band's rows. These are the cells on
which the outline was sized, and at the floorplan they depend on the RTL and
synthesis alone. Port buffers, electrical and timing repair, the clock tree
and hold repair come later, and what they add depends on slack and on the
layout tool's settings, so that a figure taken after them would not show
whether the netlist still fits its outline. The placer adds no cells, so the
figure also holds after global placement. The floorplan check holds it to
within one point of 60% in the tile and 52% in the band. The run table also
gives the placed utilization (after timing repair, before the clock tree)
and the routed one, each as every standard cell over the same rows, the
band's cells by their place below the tiles.

14 Clocks
=========

``clk`` enters at the middle of the south edge and runs as a trunk along the
band on M6 and M7, with a tap to each tile's clock pin at the middle of its
south edge and to the band's leaf clusters. The top balances its leaves against
the tiles' insertion delay from their timing views, so that tile and band
registers on one path arrive within 30 ps. ``rp_clk`` clocks only the register
port at the band's west end. Clock gates are ``dec_clock_gate`` wrappers of the
ICG cell, with ``scan_en`` on the test enable.

Each clock gate whose registers lie under more than one tile is copied
once for each tile column that holds its registers, before the tree is
built, and each copy is placed among its registers, so that no gated clock
net leaves its column; the copies share the gate's clock, enable and test
enable. After routing, the top's ECO stage reads each tile's arrival and
the range of the band registers on its paths on the extracted wires, and a
tile that lies more than 5 ps before the middle of that range at SS gets
one buffer ahead of its clock pin, the one that leaves the least spread at
SS and FF. Before that, from release 3.1, each ungated band register on a
tile path that arrives more than 22 ps after the earliest such register
moves to the nearest net of the ungated tree, within 20 um, whose loads see
the clock inside that window; clock nets are routed first, each within 1.3
times its pins' half perimeter.

As built for release 1.1 (run 21), the RTL's 35 clock gates stand as 63
(28 copies), the tree of ``clk`` has 597 buffers and four tiles have a
balance buffer (BUFx12f). The tiles' views carry 137.2 ps of insertion at
SS and 81.5 ps at FF. After routing, tile and band registers on one path
arrive within 23.0 ps at SS and 22.0 ps at FF, timed flat on both levels'
sign-off parasitics (``make check-arrival``, which fails above 30 ps), in
func over every tile and in narrow over lanes zero to three. Release 1.0's
layout gave 38.1 and 24.1 ps by the same check.

The tree is the tree builder's own under these rules, balanced against the
tiles' SS views: in release 4.0 and 4.1 it has nine buffer levels to the
band's registers and five to the tiles' clock pins (runs 43 and 45). From release
4.1 the ISO bit of ``CTRL`` is clocked ahead of the band. Its paths to
``scan_out[4]`` to ``[7]`` cross the band twice through the clamps of lanes
four to seven, so after the tree is built its clock pin moves up the tree,
through buffers alone, to the highest net that reaches it no more than
35 ps before the registers' mean arrival at SS, within sign-off's 50 ps for
registers on port paths. The worst paths to those ports route their nets of
30 um or more on M6 and M7. After the ECO stage's hold repair, each window
port whose path to its tile has less than 34 ps of setup takes the buffer or
delay cell with the most setup that keeps 9 ps of hold, since hold repair
chooses that cell for FF alone.

14.1 Clock gating
-----------------

Each register group below is clocked only in the cycles given, through its
own ``dec_clock_gate``. In every other cycle the register keeps its value.
Each gate takes ``scan_en`` on its test enable, so it is open in scan shift
and follows its enable in capture, as every other gate does. The gates from
release 3.1 on are marked.

==========================  ===============================================  =======
Registers                   Clocked in a cycle that                          From
==========================  ===============================================  =======
input window, each pair     loads a window whose marks let decode read a     3.1
of bytes                    byte of the pair
input marks                 loads a window                                   1.0
decode A window, each pair  moves a valid entry into decode A whose marks    3.1
of bytes                    let decode read a byte of the pair
decode A fields             moves a valid entry into decode A                1.0
decode B                    moves a valid entry into decode B                1.0
output buffer head          loads a valid entry, empties the head, or        3.1
                            flushes or resets the tile
output buffer second        loads a valid entry into the second entry        1.0
S0 and S1 micro-op bits     moves a valid micro-op on                        1.0
[71:0]
S0 and S1 micro-op bits     moves a valid micro-op on, where the bytes       3.1
[95:72]                     taken or those held are not zero, and in reset
S2 row, queue head row and  as in sections 3.2 and 8                         1.0
queue row behind it
==========================  ===============================================  =======

Both the input register and decode A hold the window in its own byte
positions. Decode reads a byte only from the first start mark on (byte 0
where there is none), and beyond byte start + 10, which bounds the eleven
bytes of a microcode micro-op, only up to the last end mark. A byte ahead of
the start mark, or past both bounds, affects no micro-op or side band, so its
old value may stay: where decode A does take such a byte, as the opcode
behind a run of prefixes longer than the marks, the instruction's decoded
length differs from its marked one and it leaves as a microcode micro-op
whatever the byte. A pair is loaded when either byte may be read, by a flat
term of the marks: pairs 0 to 5 when a start mark lies at or below the
pair's upper byte or none is set, pair 6 when, besides, no start mark lies at
byte 0 or 1 or an end mark lies at byte 12 or above, and pair 7 likewise with
bytes 0 to 3 and byte 14. The marks thus reach the input register's gates as
well as its own bits.

The upper bytes of S0 and S1 carry a flag in the same gated registers as the
bytes, so the flag loads exactly when they do: reset sets it, and each load
sets it when the bytes taken are not zero. A clear flag stands for zero
bytes, so the gate may stay closed while the bytes taken are zero too.

15 Test
=======

Every flop is a scan flop except the ISO bit of ``CTRL``, which is kept out of
the chains. The spare flip-flops (section 17) are scan flip-flops on no
chain, with every input tied low, so they hold no state that a test must
reach. One that a metal-only change puts to use joins a chain of its own
domain and clock. Chains never cross between power domains or clock domains. The top
has nine chains.

======  ===============  ==============================================
Chain   Domain           Contents
======  ===============  ==============================================
0 to 3  VDD, ``clk``     lane k's own chain, then a quarter of the band
4 to 7  VDD_SW, ``clk``  lane k's own chain
8       VDD, ``rp_clk``  the register port's ``rp_clk`` flops
======  ===============  ==============================================

Each tile carries one chain with scan ports in its RTL. The scan ports of the
RTL tie ``scan_out`` low, and the chains are stitched after placement. No chain
ends on a synchronizer's first stage. ``scan_en`` gets a buffer tree, which
shift mode times to every scan flip-flop and clock gate against its own
clock: ``clk`` at chains 0 to 7 and ``rp_clk`` at chain 8. The functional
modes hold it low.

16 Budgets
==========

The following table gives the limits that sign-off holds and the project's
share of each.

===========================================  =========================================
Budget                                       Value
===========================================  =========================================
setup at SS 0.63 V 100 C, hold at SS and FF  1111 ps period at 900 MHz, 1000 ps at
                                             1.0 GHz (section 16.2), 30 ps setup and 8 ps
                                             hold uncertainty, 5% OCV
one stage at SS                              about 870 ps of logic and wire at 900 MHz,
                                             760 ps at 1.0 GHz
inputs ``win_*`` and ``crd_*``               500 ps input delay
outputs ``uop_*`` and ``win_ready``          550 ps output delay
other core ports in func and narrow (test    500 ps input delay, 550 ps output delay
and scan ports)
minimum input and output delays              0 ps, at every port and grade
register port                                4 ns each way on ``rp_clk``
scan ports in ``shift``                      3 ns each way on a 10 ns period,
                                             ``scan_en`` against both clocks
port drivers and loads                       BUFx4 (RVT) driver, 10 fF load
crossings                                    ``set_max_delay`` of one core period in
                                             func and narrow, setup on the 10 ns
                                             period in shift
static IR drop at the workload's power       2.4% in all: top 2.0%, tile 0.4%
SLVT                                         at most 25% of instances at each level
cells, sign-off ceiling                      tile 40,000, top 36,000
===========================================  =========================================

The tile's port budgets follow from the top's. The tile's inputs ``win_*`` come
from the north edge pins through one port buffer, and are given 550 ps of input
delay (the top's 500 ps and 50 ps of buffer and wire). ``hold``, ``flush`` and
``rst_n`` come from band registers across up to 200 um and are given 400 ps.
``take`` is formed from band registers in about 250 ps and is given 600 ps.
The outputs come straight from the output buffer's registers and feed the S0
logic and the segment sums, so the band takes 0.675 of the period as their
output delay: 750 ps at 900 MHz, which leaves the tile 361 ps from its clock
to each output pin and the band about 680 ps after setup, uncertainty and
derate, and 675 ps at 1.0 GHz, which leaves the tile 325 ps (section 16.2).

16.1 Timing models
------------------

The timing models of ``dec_top`` that the hand-off carries are held to flat
timing of the routed netlists with their parasitics, in every mode at SS,
TT and FF. Each port is driven with a 20 ps edge, about what the BUFx4 driver gives,
and loaded with 10 fF. Its setup and hold times and its latest and earliest
clock-to-output delays are counted from the clock edge at the clock port,
since that is where the level above times the model.

A model arc may differ from flat timing by at most 4 ps. The level above
times the block's ports from the models with the 8 ps of hold uncertainty
that the block's own sign-off uses, and this is the smallest margin at those
ports. Half of it is allowed for the model's error, so that the other half
still covers the clock variation that it was set for. The 30 ps of setup
uncertainty does not bind.

The models are written by the layout tool, one mode and corner a session.
Where a written setup or hold table reads more than 1 ps below flat timing
at the check's 20 ps edges, the hand-off raises that table by the
difference before the check (release 1.1: ``scan_iso``'s setup at FF in
shift mode by 6.1 ps, ``win_flush_offset[1]`` and ``[5]`` by 1.2 and
1.5 ps), so that no model is more optimistic than flat timing by more than
1 ps at that point. From release 3.1 the TT models are anchored and checked
as the SS and FF ones, on TT parasitics that the hand-off carries.

16.2 Speed grades
-----------------

The macro comes in two speed grades, 900 MHz and 1.0 GHz, from one layout of
each level: the same GDS, netlists, views, outline, pins, supplies, domains,
spares and clamps. The layout is implemented at 1.0 GHz and signed off at
both grades, each by its own configurations (``dec_lane`` and ``dec_top`` at
900 MHz, ``dec_lane_1ghz`` and ``dec_top_1ghz`` at 1.0 GHz). The grades
differ only in the core period and in what derives from it, which the
constraints set once for both (``constraints/grades.sdc``); every mode's
constraints are read through its grade.

==============================================  ============  ============
Figure                                          900 MHz       1.0 GHz
==============================================  ============  ============
``clk`` period in func and narrow               1111 ps       1000 ps
crossings and reset bound (``set_max_delay``)   1111 ps       1000 ps
``win_*`` and ``crd_*`` input delay             500 ps        500 ps
budget from those ports to the first register   581 ps        470 ps
``uop_*`` and ``win_ready`` output delay        550 ps        550 ps
budget from the last register to those ports    531 ps        420 ps
register port, each way on ``rp_clk``           4 ns          4 ns
scan shift, each way, 10 ns period              3 ns          3 ns
tile output delay (the band's share)            750 ps        675 ps
tile, from its clock to its output pins         361 ps        325 ps
(before uncertainty)
tile inputs ``win_*``, controls, ``take``       550, 400,     550, 400,
                                                600 ps        600 ps
==============================================  ============  ============

The budgets are the period less the port delay and the 30 ps of setup
uncertainty. The port delays stay as they are at both grades because they are
the neighbouring units' own logic and wire: fetch drives the windows and takes
``win_ready``, rename returns the credits and takes the micro-ops, and those
units do not get faster because this block runs a faster clock. The whole
111 ps therefore comes off the decode stage's own share at every port. The
register port and scan shift run on their own 10 ns clocks and are the same
at both grades. The tile's inputs come from the top's ports and band
registers over fixed wires and stay absolute; its outputs feed the band's S0
logic, so the period is split between the tile and the band in the same
proportion at both grades.

The fixed latency from a window to its micro-ops is seven cycles at both
grades (7.78 ns at 900 MHz, 7.0 ns at 1.0 GHz); no stage was added for the
faster grade, and fetch and rename still allow eight. The interface is the
same at both grades.

Power and IR drop are taken at each grade from the bench's activity at that
grade's period, and the IR check of section 16 runs at each grade, the
1.0 GHz grade's power being the higher of the two.

Which checks bind at which grade:

* setup in func and narrow, the ``set_max_delay`` bounds of one core
  period (the crossings' in func and narrow, the resets' in every mode) and
  the port budgets bind at 1.0 GHz; the 900 MHz grade has 111 ps more at
  the top's ports and on the bounds, and 36 ps more on the tile's outputs;
* hold, clock arrival, the views' hold against flat timing, slew, load and
  setup in shift do not depend on the core period and give the same figures
  at both grades, which both grades' runs check; so do the netlist
  simulations of scan, the two reset orders, capture with isolation held
  (DR-08) and power-down, which run at each grade's period;
* power and IR drop are higher at 1.0 GHz and are checked at each grade.

The IR shares of section 16 (top 2.0 %, tile 0.4 %, 2.4 % in all) are at the
bench's power: each level's worst drop on each rail stays within its share
there. At 1.25 times the bench's power the two levels' drops on each rail,
added, stay within 3 % (1.25 times 2.4 %), which is the same rule scaled.

The timing plan that took the layout to 1.0 GHz stands in the run records
(run 32).

17 Spare cells
==============

From release 2.0 both levels carry groups of spare cells, so that a later
fix can be made in metal alone, without a change to the base layers. Every
spare cell and every tie cell that holds one has an instance name that
begins with ``spare_``, followed by the group's name and the cell's kind
(``spare_w1_nand2``, ``spare_n5_clamp_2``).

17.1 Group contents
-------------------

The mix covers the simple gates that each level's netlist uses most (INV,
AND2, AND3, OR2, OR3, NAND2, NOR2, XOR2 and XNOR2) and the gates of the
release 1.2 fix (NOR3, AND3, INV and AND2). The AOI and OAI gates stand in
for the level's AO and OA cells, which an inverter completes. Every cell is
RVT at small drive, for little leakage: the smallest size of each gate,
except that INV, NAND2, AOI21, OAI21, AOI22 and OAI22 take the x1 or xp5
size, which has the width of the xp33 size and drives more. One BUFx4 drives
a long net. The flip-flop is the level's own scan flip-flop,
so that a register can be added with its scan pins tied. A group holds the
following cells, one each.

===========  ======  ==========  ==============================================
Cell         Kind    Width (um)  Use
===========  ======  ==========  ==============================================
SDFHx1       flop    1.350       the levels' scan flip-flop
XOR2xp5      xor2    0.486       parity, compare and mask logic
XNOR2xp5     xnor2   0.486       parity, compare and mask logic
BUFx4        buf4    0.378       the stronger buffer, for a long net
AND2x2       and2    0.324       the most used simple gate, and the clamp's
AND3x1       and3    0.324       three-input terms, as in the release 1.2 fix
OR2x2        or2     0.324       decode terms
OR3x1        or3     0.324       decode terms
AOI22xp5     aoi22   0.324       with an inverter, the AO22 family
OAI22xp5     oai22   0.324       with an inverter, the OA22 family
BUFx2        buf     0.270       a net split or a delay
NAND3xp33    nand3   0.270       three-input terms
NOR3xp33     nor3    0.270       three-input terms, as in the release 1.2 fix
AOI21xp5     aoi21   0.270       with an inverter, the AO21 family
OAI21xp5     oai21   0.270       with an inverter, the OA21 family
NAND2xp5     nand2   0.216       two-input terms
NOR2xp33     nor2    0.216       two-input terms
INVx1        inv     0.162       polarity
TIELOx1      tie     0.162       holds the group's inputs low
===========  ======  ==========  ==============================================

A group is 19 cells, 6.750 um of row and 1.823 um2. A group under a
switched tile (section 17.2) has three more AND2x2 cells of kind ``clamp``,
which makes 22 cells and 2.085 um2. A clamp must stand within 3 um of its
tile pin (section 12), so these serve only the pins above them. Each output
of lanes four to seven that has no load today (``out_side[14]``, the side
band's spare bit) therefore gets a lone clamp gate of its own in the clamp
rows under its pin, with its own tie cell (``spare_c40`` to ``spare_c70``,
1.84 um from the pin), so that the output can be put to use in metal.

17.2 Placement
--------------

The groups stand on a regular grid over each level's standard-cell rows. Each
cell takes the free site nearest its group's centre in the group's rows,
after the taps, the clamps and the band's regions are in place. The
distance from a logic cell to a group is the largest Manhattan distance
between the centre of the logic cell and the centre of a cell of the group,
so that the whole group lies within it. The bound is 15 um in the tile and
25 um in the top.

The grid of each level is given in the following table. Heights are over
the core's south edge.

===========  ======  ==================================================  =====
Level, area  Groups  Centres                                             Rows
===========  ======  ==================================================  =====
tile         6       x at 1/4 and 3/4 of the core's width, y at 1/6,     4
                     1/2 and 5/6 of its height (``spare_w0`` to
                     ``spare_e2``)
band, north  8       under the middle of each tile, in the band's top    3
                     rows, beside the clamps of lanes four to seven
                     (``spare_n0`` to ``spare_n7``)
band, south  9       under each channel and at both ends, 6.5 um above   4
                     the band's south edge (``spare_s0`` to
                     ``spare_s8``)
north strip  6       at the middles of six equal lengths of the strip    4
                     (``spare_t0`` to ``spare_t5``)
band, clamp  4       a lone clamp under each unloaded output of lanes    3
                     four to seven (``spare_c40`` to ``spare_c70``),
                     not a group
===========  ======  ==================================================  =====

The tile's two columns leave at most 6.7 um across and the three rows 6.6 um
along, so a whole group lies within about 14.5 um of every tile cell. The
band's two rows are staggered by half a tile step (14.69 um from release
4.0, 15.55 um before). A band cell
far from one row is near the other, and the worst case, on the south edge
under a north group, lies about 23 um from a south group. The band's groups
stand where its units are: the register port at the west end
(``spare_s0``), the queue and the compaction crossbar along the south rows,
and the stack engine's and the idiom unit's registers under each tile at the
north. The groups under lanes four to seven (``spare_n4`` to ``spare_n7``)
stand on VDD, in the always-on rows of the clamps.

The spare area is 10.93 um2 in each tile (6 groups, 1.7% of the tile's
636.7 um2 of cells) and 43.49 um2 in the top, of which 32.55 um2 in the
band's groups and lone clamps with their ties, and 10.94 um2 in the strip's
groups. The floorplan's utilization counts the spares by the rows that they
stand in and leaves their tie cells aside, as it leaves taps aside: 31.6 um2
in the band (1.1 % of its 2,756.2 um2 of cells) and 10.7 um2 in the strip. The
tile needs six groups for its distance, above the 1% that the band holds.
In release 4.0 the tile stands at 60.8% and the band at 52.6% at the
floorplan, within one point of 60% and 52% (section 13), and the strip at
41.9%.

17.3 Hook-up and supply
-----------------------

Every input of a group, the flip-flop's clock, scan enable and scan input
among them, is tied low by the group's TIELOx1, and every output is left
open. Spare flip-flops are on no scan chain and off the clock tree. The
spares are placed with the floorplan and fixed. Resizing, buffering, timing
and hold repair, the clock tree and the fillers leave them as they are:
every spare gate and every tie net is dont_touch, and the flip-flops, which
the clock tree builder refuses as dont_touch, are fixed and have no clock.
The timer lists each spare flip-flop as an unclocked register, with no
endpoint to time, since its inputs are constant.
A spare is on its level's rails, so that the tiles of lanes four to seven
carry theirs on VDD_SW and the top's are on VDD.

A metal-only change connects a spare's inputs to its new drivers and cuts
them from the tie net, and the spare's output to its loads. A spare
flip-flop put to use is stitched in metal into a chain of its own domain
and clock, between two neighbours of that chain. A spare clamp put to use
keeps its ``spare_`` name, so the change must also add it to the clamp list
and to the clamp patterns of the floorplan and power-down checks, which
look for the ``u_iso_lane`` clamps alone. The spare
check (``make check-spares``) writes the inventory of each level (kind,
cell, place and supply of every spare) and the largest distance from a
logic cell to a whole group, and fails when a spare input is not tied, a
spare output is connected, a spare flip-flop is on a chain or a clock net,
a spare has moved since the floorplan, or the distance is past its bound.
A metal-only change gives the check the list of the spares that it put to
use. Those must still stand where the floorplan put them and stay on their
rails, but leave the tie and open checks, and their groups no longer count
for the distance, whose bound then holds only while no spare is in use. The
hand-off carries the inventories.

17.4 Metal-only changes
-----------------------

A metal-only change starts from a release's routed database and adds,
removes, resizes and moves no cell, and changes no fill and no clock net.
Its logic is given as a gate list (``eco/NAME/gates.txt``), written from
the difference between the release's netlist and the patched RTL's,
register by register. Each gate names its function and its inputs and
output, which are new gates, existing nets of the release, or a register's
pin (``b_side[11]/D`` is the net on that register's data pin before the
change). An output on a register's data pin moves that pin to the gate.

The spare stage (``flow/eco_spare``) takes the gates in order and gives each
the nearest free spare gate that has its function (flip-flops and the clamp
gates under the switched tiles are never taken), or a form of it that a low
input leaves intact (OR3 for OR2, NOR2 or XNOR2 for INV, OAI21 or AOI21 for
NAND2). Nearest is measured from a point that the list may name (a
register), else from the mean of the gate's input drivers and the register
that it drives. Where no spare of the function lies within the level's
distance bound (section 17.2), the gate is built from its complement and an
inverter. The chosen inputs leave the tie net, and every other input of a
used spare stays on it. The nets whose pins changed lose their wires and
are routed again by the detailed router on the level's signal layers, with
every other routed net held as it is. Where that leaves a violation, the
signal nets of cells within 1 um of a used spare may give way, and the
router runs again; clock nets are never moved. Antenna violations are cured
with metal alone. No repair may follow, so the stage stops when the change
leaves a setup, hold, slew or load miss. It writes the spares used with
their new function (``spares_used.txt``) and the changed nets
(``changed_nets.txt``).

Release 3.0 synthesizes the no-op rule with the rest of the design from
the folded sources and lays the macro out anew, so every spare of release
3.0 is free. The release 2.1 change (ECO 2), the last made in metal,
used 9 spares in each tile and 48 in the top of release 2.0's layout,
given in the following table. The tile's gates form the no-op term
from the A-stage registers (``a_opcode``, ``a_space``, ``a_modrm``,
``a_pp``) and gate it with stack class none, read from the data of
``b_side[1:0]``. The band's gates form, for each lane, idiom class 3
without microcode or a tracked update from the lane's S0 registers, gate it
with the lane's load enable of ``s1_kind``, and set bits 1 and 2 of
``s1_kind``. The placer did not keep every lane's ``s1_kind`` under its own
tile: those of lanes 3 and 5 stand under tile 3 and those of lane 6 in the
north strip, so the list names the registers that each lane's last gates
stand near.

=========  ======================================================  ========
Level      Gates                                                   Spares
=========  ======================================================  ========
tile       INV, NAND3, AOI21 (90 without F3); AND3, AND3 (0F 1F    9
           /0); NOR2, NOR3 (stack class none); OR2 into
           ``b_side[11]`` and ``b_side[12]``
top        for each lane: NAND2, NOR3 (idiom 3 of an ordinary       48
           micro-op) and a BUFx4 for the long net; AND2 with the
           load enable; OR2 into ``s1_kind`` bits 1 and 2
=========  ======================================================  ========
