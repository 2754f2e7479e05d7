========================================================
Run 28: make signoff for release 2.0, from a clean clone
========================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_CORES=10`` ran once on commit 87fa3fb, in a
fresh clone beside the project folder with an empty ``build``, and took
29 min 39 s on a machine with 15 cores and 47 GB (00:50 to 01:20). The clone
stood where sign-off's lock check applies, so the lock took part in both
verdicts. The time is that of one run on one machine, and varies between
machines of the same size. Both layouts equal run 27's (the DEF checksums),
so run 27's figures of the spares, the utilization and the hold cells hold
for this run too.

2 Verdicts
==========

Both levels were signed off one at a time with ``--record``, and every own
check passed::

    SIGNOFF PASS dec_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS dec_top: 31 passed; not applicable: frozen, antenna, record
    PASS  lock         3 of 3 items passed, 0 s
    signoff: 5 passed, 0 failed

The five parts are the two sign-off runs, ``make netlist-checks``, ``make
layout-checks`` and ``make check-spares``. The top's faults check planted
six faults, the new ``spare_output`` among them, and each was caught.
``runs/signoff.csv`` took both levels' figures. The own checks::

    SCAN PASS: tile chain of 719 flip-flops
    SCAN PASS: 9 chains in 2232 cycles
    RESET PASS: core_first, no control output unknown and every register at its reset value
    RESET PASS: port_first, no control output unknown and every register at its reset value
    POWER-DOWN PASS: no unknown reached an always-on flip-flop or output
    CAPTURE PASS: the always-on chains unload no unknown
    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each, holding 0 with iso_enable high, and 4 unread
    ARRIVAL PASS: every tile and its band registers within 30 ps
    VIEWS PASS: no view optimistic on tile-to-band or port-to-tile hold
    PASS ir: every rail within 3 %
    PASS dec_lane: SLVT is 0.2 % of 4890 cells, at most 25 %
    PASS dec_top: SLVT is 14.9 % of 25178 cells, at most 25 %
    PASS dec_lane: 114 spares in 6 whole groups, tied, open, fixed and on VDD, every logic cell within 15 um of a group
    PASS dec_top: 457 spares in 23 whole groups, tied, open, fixed and on VDD, every logic cell within 25 um of a group

3 Worst paths
=============

Sign-off's worst setup path at SS and hold path at FF of each level and
mode, with slack in ns::

    dec_lane
    setup/func/SS      0.078995  input_window[69]$_DFF_P_/QN to a_pp[0]$_DFF_P_/D
    hold/func/FF       0.011335  win_end[5] to input_end[5]$_DFF_P_/D
    setup/narrow/SS    0.078995  input_window[69]$_DFF_P_/QN to a_pp[0]$_DFF_P_/D
    hold/narrow/FF     0.011335  win_end[5] to input_end[5]$_DFF_P_/D
    setup/shift/SS     6.5226    flush to u_outbuf.head_data[2]$_SDFF_PP0_/D
    hold/shift/FF      0.011335  win_end[5] to input_end[5]$_DFF_P_/D

    dec_top
    setup/func/SS      0.08083   u_core_reset.stage2$_DFF_P_/QN to u_reg_port.sync_count[31]$_SDFF_PP0_/D
    hold/func/FF       0.009869  win_bytes[954] to u_lane7/win_bytes[58]
    setup/narrow/SS    0.08083   u_core_reset.stage2$_DFF_P_/QN to u_reg_port.sync_count[31]$_SDFF_PP0_/D
    hold/narrow/FF     0.010005  u_stack_engine.s1_offset_before[28]$_DFF_P_/QN to u_stack_engine.s1_offset_before[35]$_DFF_P_/SI
    setup/shift/SS     0.08958   u_reg_port.request_addr[2]$_DFF_P_/QN to u_reg_port.sync_count[31]$_SDFF_PP0_/D
    hold/shift/FF      0.009869  win_bytes[954] to u_lane7/win_bytes[58]

The paths are of the same kinds as release 1.2's: the tile's window decode
into ``a_pp`` and the top's one-period bound of the core reset's release
into the register port's counters for setup, and a window port into a tile
for hold. Flat timing of both levels on sign-off's parasitics::

    mode    corner  setup WNS  setup TNS   hold WNS   hold TNS  tile setup   tile hold  (ps)
    func    SS           76.9        0.0       24.8        0.0       152.1        56.8  PASS
    func    FF          270.5        0.0       10.0        0.0       332.1        14.9  PASS
    narrow  SS           78.9        0.0       24.8        0.0       167.6        57.3  PASS
    narrow  FF          297.1        0.0       10.0        0.0       372.4        14.6  PASS
    shift   SS           89.6        0.0       24.8        0.0      6556.4        56.8  PASS
    shift   FF          542.6        0.0       10.0        0.0      6761.9        14.9  PASS

Tile and band registers on one path arrive within 20.9 ps at SS (lane 1)
and 14.6 ps at FF (lane 4), against 23.0 and 22.0 ps in release 1.2. The
view check read -3.9 to -2.4 ps (SS) and -2.3 to -1.1 ps (FF) on
tile-to-band hold, and -22.6 to -3.1 ps (SS) and -14.9 to -5.0 ps (FF) on
port-to-tile hold, view less flat.

4 Release 2.0 against release 1.2
=================================

The following table compares this run with release 1.2 (run 25, whose
figures are run 24's and, for the top and the timing, run 21's). Release
2.0 laid out both levels anew from the folded sources, so every figure
moved a little. The band's netlist is release 1.2's, and the tile's is a
fresh synthesis of the folded RTL.

=====================================  ======================  ======================
Figure                                 Run 25 (release 1.2)    Run 28 (release 2.0)
=====================================  ======================  ======================
tile setup at SS, func and narrow      +71.9 ps                +79.0 ps
tile setup at SS, shift                +6554.7 ps              +6522.6 ps
tile hold at FF, every mode            +10.2 ps                +11.3 ps
top setup at SS, func and narrow       +79.7 ps                +80.8 ps
top setup at SS, shift                 +104.6 ps               +89.6 ps
top hold at FF, func, narrow, shift    +8.2, +8.7, +8.2 ps     +9.9, +10.0, +9.9 ps
flat setup, func at SS and FF          +71.9, +256.1 ps        +76.9, +270.5 ps
flat hold, every mode at SS and FF     +24.6, +9.0 ps          +24.8, +10.0 ps
arrival on one path, SS and FF         23.0, 22.0 ps           20.9, 14.6 ps
IR at 1.25 times power, VDD            1.850 %                 2.032 %
IR, VDD_SW and VSS                     1.792 %, 1.647 %        1.865 %, 1.694 %
IR, tile's own and top's own (VDD)     1.19 mV, 9.16 mV        1.67 mV, 9.71 mV
power at TT, tile and top              1.906 mW, 27.56 mW      1.891 mW, 27.66 mW
spares' leakage at TT, tile and top    none                    11.5 nW, 46.2 nW
SLVT share, tile and top               0.7 %, 12.8 %           0.2 %, 14.9 %
cells synthesized, tile and top        4,204, 18,497           4,144, 18,497
cells routed, tile and top             4,831, 24,701           4,890, 25,178
spare cells, tile and top              none                    114, 457
utilization at floorplan, tile         59.9 %                  60.4 % (59.4 % without spares)
utilization at floorplan, band         52.4 %                  52.9 % (52.4 % without spares)
utilization routed, tile and band      65.5 %, 57.2 %          66.0 %, 57.7 %
wire length, tile and top              24,942 um, 360,638 um   24,452 um, 368,914 um
routing markers, antenna violations    0, 0                    0, 0
top hold cells                         673                     719
=====================================  ======================  ======================

The tile's setup improved by 7.1 ps and its hold by 1.1 ps with a netlist
that synthesis made afresh from the folded RTL, 60 cells smaller than
release 1.1's, on which ECO 1 had added four gates. Its SLVT share fell
from 0.7 % to 0.2 %. The top's shift-mode setup fell by 15.0 ps on another
register port path of the same kind (the request address into
``sync_count[31]`` at the shift clock), with 89.6 ps still in hand.

The top's hold cells by class (``make hold-classes``) moved as follows:
tile to band 400 to 480, within the band 112 to 121, port to tile 93 to 20,
scan links 44 to 65 and port to band 24 to 33, 719 in all against 673. The
band was placed anew round the spare groups and against the new tile's
views, and the clock tree and hold repair followed. Which of the two moved
each class was not traced path by path.

The combined IR drop rose on every rail and stays within 3 %. The tile's
own worst drop rose from 1.19 to 1.67 mV (0.24 % of 0.7 V against its share
of 0.4 %), and in both releases it lies in the core's north-east corner,
farthest from the tile's supply pins, where release 2.0 has the register
``input_window[124]`` and release 1.2 had a filler. The tile's current is 1
% higher (33.4 against 33.1 mA). The top's own drop on VDD rose from 9.16 to
9.71 mV (1.39 % against its share of 2 %). The cause of the rest was not
traced.

The wire length of the top rose by 2.3 %, which is why run 27's sign-off
of the top failed only on the record of release 1.2's figures.

The handed-off models (run 29) show one port figure that moved far: the
setup time of ``crd_return[3]`` at SS, counted from the clock pin, rose from
-10.3 to 73.5 ps. Its register ``u_uop_queue.returned[3]`` stands at the
band's west end, about 110 um from the pins at the middle of the south edge,
in both releases. The port buffer now drives the whole first stretch of
that wire (14 fF) into an inverter pair of INVx1 cells, where release
1.2's second inverter was an INVx2, and the path takes 292 ps at SS. The
port still has 1,037 ps
of slack at a zero input delay and meets its 500 ps budget in sign-off. The
registers' place at the far end of the band is a weakness of both releases
that the placement was not asked to mend.

5 Not checked
=============

The TT models, as before. Sign-off's DRC of the top ran on 40 of its 200
windows. No metal-only change was made on this release's spares, so no
such change has been tried.
