==================================================
Run 21: make signoff for release 1.1, SIGNOFF PASS
==================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_CORES=10`` ran once on commit 60ca1c2, in a
fresh clone with an empty ``build``, and took 23 min 31 s on a machine with
15 cores and 47 GB (18:06:30 to 18:30:01). Its top layout equals run 20b's
file for file (the DEF's checksum), and its tile equals run 16's. Sign-off's
lock check reads as not applicable in a clone outside the project folder;
``signoff lock`` in the project passes.

2 Verdicts
==========

Both levels passed in func, narrow and shift, and every own check passed::

    SIGNOFF PASS dec_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS dec_top: 30 passed; not applicable: lock, frozen, antenna, record
    SCAN PASS: tile chain of 719 flip-flops
    SCAN PASS: 9 chains in 2232 cycles
    RESET PASS: core_first, no control output unknown and every register at its reset value
    RESET PASS: port_first, no control output unknown and every register at its reset value
    POWER-DOWN PASS: no unknown reached an always-on flip-flop or output
    CAPTURE PASS: the always-on chains unload no unknown
    PASS clamps: 452 outputs of PD_EAST (u_lane4 u_lane5 u_lane6 u_lane7) at one clamp each,
      holding 0 with iso_enable high, and 4 unread
    ARRIVAL PASS: every tile and its band registers within 30 ps
    VIEWS PASS: no view optimistic on tile-to-band or port-to-tile hold
    PASS ir: every rail within 3 %
    PASS dec_lane: SLVT is 0.7 % of 4827 cells, at most 25 %
    PASS dec_top: SLVT is 12.8 % of 24701 cells, at most 25 %
    signoff: 4 passed, 0 failed

Flat timing and the combined IR drop::

    mode    corner  setup WNS  setup TNS   hold WNS   hold TNS  tile setup   tile hold  (ps)
    func    SS           71.9        0.0       24.6        0.0       123.7        57.4  PASS
    func    FF          258.6        0.0        9.0        0.0       321.3        12.7  PASS
    narrow  SS           71.9        0.0       24.6        0.0       135.7        57.4  PASS
    narrow  FF          291.4        0.0        9.0        0.0       359.5        13.3  PASS
    shift   SS          104.5        0.0       24.6        0.0      6525.2        57.4  PASS
    shift   FF          548.7        0.0        9.0        0.0      6748.2        12.7  PASS

    rail      tile mV   top mV   sum mV  scaled mV  scaled %  limit %
    VDD          1.20     9.17    10.37      12.96     1.851     3.00
    VDD_SW       1.20     8.85    10.04      12.55     1.793     3.00
    VSS          1.48     7.75     9.23      11.54     1.648     3.00

The arrival check at SS in func mode (narrow gives the same for lanes 0
to 3; at FF the worst is tile 0, 22.0 ps)::

    mode   corner tile       tile earliest   latest   band earliest   latest   spread  verdict
    func   SS     u_lane0     276    281.6    287.2    258    264.3    285.1     23.0  PASS
    func   SS     u_lane1     276    266.7    272.3    338    264.3    285.1     20.8  PASS
    func   SS     u_lane2     276    266.9    272.5    396    264.3    285.3     21.0  PASS
    func   SS     u_lane3     276    267.0    272.6    425    264.3    285.1     20.8  PASS
    func   SS     u_lane4     276    267.4    273.0    425    264.3    285.1     20.8  PASS
    func   SS     u_lane5     276    279.5    285.0    396    264.3    285.1     20.8  PASS
    func   SS     u_lane6     276    275.8    281.4    338    264.3    285.1     20.8  PASS
    func   SS     u_lane7     276    277.8    283.4    258    264.3    285.1     20.8  PASS

The view check::

    func SS    tile to band    896 pins, view less flat   -3.9 to   -2.4 ps (worst u_lane1/out_side[2]) PASS
    func SS    band to tile     40 pins, view less flat   (not judged)
    func SS    tile to port      4 pins, view less flat   -4.7 to   -4.5 ps (worst u_lane4/scan_out)
    func SS    port to tile   1296 pins, view less flat   -4.0 to   -3.8 ps (worst u_lane3/win_bytes[101]) PASS
    func FF    tile to band    896 pins, view less flat   -2.4 to   -1.0 ps (worst u_lane3/out_side[8]) PASS
    func FF    tile to port      4 pins, view less flat   -0.6 to   -0.5 ps (worst u_lane4/scan_out)
    func FF    port to tile   1296 pins, view less flat   -4.2 to   -4.1 ps (worst u_lane3/win_start[9]) PASS

3 Worst paths
=============

Sign-off's worst setup path at SS and hold path at FF of each level and mode,
with slack in ns.

dec_lane (as in run 16)::

    setup/func/SS      0.07193   input_window[9]$_DFF_P_/QN to a_pp[0]$_DFF_P_/D
    hold/func/FF       0.010216  u_outbuf.head_data[62]$_SDFF_PP0_/QN to a_valid$_SDFF_PP0_/SI
    setup/narrow/SS    0.07193   input_window[9]$_DFF_P_/QN to a_pp[0]$_DFF_P_/D
    hold/narrow/FF     0.010216  u_outbuf.head_data[62]$_SDFF_PP0_/QN to a_valid$_SDFF_PP0_/SI
    setup/shift/SS     6.5547    flush to u_outbuf.head_data[8]$_SDFF_PP0_/D
    hold/shift/FF      0.010216  u_outbuf.head_data[62]$_SDFF_PP0_/QN to a_valid$_SDFF_PP0_/SI

dec_top::

    setup/func/SS      0.079667  u_core_reset.stage2$_DFF_P_/QN to u_reg_port.sync_count[31]$_SDFF_PP0_/D
    hold/func/FF       0.00816   win_bytes[55] to u_lane0/win_bytes[55]
    setup/narrow/SS    0.079667  u_core_reset.stage2$_DFF_P_/QN to u_reg_port.sync_count[31]$_SDFF_PP0_/D
    hold/narrow/FF     0.008664  win_bytes[55] to u_lane0/win_bytes[55]
    setup/shift/SS     0.10455   u_reg_port.request_addr[3]$_DFF_P_/QN to u_reg_port.elim_count[30]$_SDFF_PP0_/D
    hold/shift/FF      0.00816   win_bytes[55] to u_lane0/win_bytes[55]

The top's setup binds, as in run 16, on the one-period bound of the core
reset's release into the register port's counters. Hold now binds on a
window input into tile 0, whose clock the balance step delayed and whose
view carries 4 ps of hold guard; the ECO stage repaired it to its 7.5 ps
margin on its own extraction.

4 Routed clock nets
===================

``make clock-nets`` on this layout (abridged; input net routed length and
half-perimeter in um, arrivals of the gate's tile-path registers in ps).
Run 16's stands in run 18b::

    gate                                        x     y   in um in hpwl  regs       span um  tile     SS ps         FF ps
    u_stack_engine.u_s0_gate.u_icg          229.8  22.1     1.2     1.1   282   218.2-244.9   276  268.2-274.0   150.6-154.6
    u_stack_engine.u_s0_gate.u_icg_col1      57.7  23.5    65.9    63.8    33     24.9-89.3    33  282.8-287.1   159.5-163.9
    u_stack_engine.u_s0_gate.u_icg_col4     136.8  23.2    88.2    53.8    26   117.4-163.6    26  282.2-286.9   159.9-162.8
    u_stack_engine.u_s0_gate.u_icg_col6     207.5  17.3    78.4    55.1   118   180.7-227.5   114  270.6-273.7   152.3-155.3
    u_uop_delay.g_lane[0].u_s0_gate.u_icg    12.4  25.1    96.1    57.0   100      1.5-24.9   100  270.7-272.0   155.9-157.0
    u_uop_delay.g_lane[2].u_s0_gate.u_icg    73.2  22.1   126.9    96.1   100     62.7-87.3   100  284.5-286.4   160.6-161.9
    u_uop_delay.g_lane[7].u_s0_gate.u_icg   230.4  21.9    78.4    55.1   100   218.3-244.6   100  270.5-272.3   151.8-153.5
    u_uop_queue.g_wait.u_wait_gate.u_icg     15.0   4.9    96.1    57.0   119      0.6-29.2     4  276.5-276.6   158.2-158.3
    (no gate)                                                                          62  264.3-284.5   156.1-168.3
    tile u_lane0 (pin, view insertion added)                                                 284.4         170.0
    tile u_lane3 (pin, view insertion added)                                                 267.0         154.0
    tile u_lane5 (pin, view insertion added)                                                 283.0         167.2

The RTL's 35 clock gates stand as 63; each gate's registers lie within one
or two columns. Four tiles (0, 5, 6 and 7) carry a BUFx12f ahead of their
clock pin. The tree of ``clk`` has 597 buffers.

5 Hold cells by class
=====================

``make hold-classes`` on this layout and on run 16's, with the reason each
remaining class needs its cells and what would remove them.

================  ===============  ===============  ===================================================
Class             Run 16           Run 21           Why they remain, and what would remove them
================  ===============  ===============  ===================================================
tile to band      958 / 56.4       400 / 23.3       A tile's output register drives a band register
                                                    through its output buffer alone (57 ps of data
                                                    path at FF), and some band registers see the
                                                    clock up to 25 ps after the tile's. Clocking the
                                                    band's capture registers about 15 ps before the
                                                    tiles, within the 30 ps target, or a minimum
                                                    delay in the tile's output stage would remove them.
band to tile      0 / 0.0          0 / 0.0          none
port to tile      0 / 0.0          93 / 5.4         The window inputs have no hold budget (a minimum
                                                    input delay of 0 from the mean clock arrival), and
                                                    the balance step delays four tiles' clocks. A hold
                                                    budget on the window inputs in the interface would
                                                    remove them.
tile to port      0 / 0.0          0 / 0.0          none
port to band      16 / 1.0         24 / 1.7         Inputs into band registers with no hold budget,
                                                    as above.
band to port      0 / 0.0          0 / 0.0          none
scan links        56 / 3.5         44 / 2.6         Neighbouring flops on a chain link QN to SI
                                                    directly across gated branches; lockup latches
                                                    or chains ordered within one gated branch would
                                                    remove most.
within the band   1,450 / 95.9     112 / 6.6        Short register-to-register paths between gated
                                                    branches of the tree that arrive up to 23 ps
                                                    apart; a tighter band skew would remove them.
all               2,480 / 156.8    673 / 39.6
================  ===============  ===============  ===================================================

Each entry gives cells and area in um2. On run 19's layout, 898 of its
1,395 hold cells came from hold repair on the global route (62 from the
clock stage, 435 from the ECO stage); run 21's come from the clock stage and
the ECO stage alone (run 19's record, section 3).

6 Before and after
==================

=========================================  =========================  =========================
Figure                                     Run 16 (release 1.0)       Run 21 (release 1.1)
=========================================  =========================  =========================
tile and band arrival, flat, SS and FF     38.1 ps, 24.1 ps           23.0 ps, 22.0 ps
tile and band arrival, view-based          37.2 ps, 22.5 ps           23.6 ps, 19.3 ps
hold cells of the top                      2,480 (156.8 um2)          673 (39.6 um2)
band utilization by stage                  52.4 / 53.6 / 58.9 %       52.4 / 53.3 / 57.2 %
tile utilization by stage                  59.9 / 63.3 / 65.5 %       59.9 / 63.3 / 65.5 %
power at TT, tile and top (band alone)     1.91, 28.11 (12.86) mW     1.91, 27.56 (12.32) mW
tile setup at SS, hold at FF               +71.9, +10.2 ps            +71.9, +10.2 ps
top setup at SS, hold at FF                +46.3, +10.3 ps            +79.7, +8.2 ps
flat timing, worst setup, worst hold       +44.5, +10.2 ps            +71.9, +9.0 ps
views less flat, tile-to-band hold, SS     +1.0 to +6.4 ps            -3.9 to -2.4 ps
views less flat, port-to-tile hold, SS     +7.8 to +14.1 ps           -4.0 to -3.8 ps
top cell area, routed                      3,906.1 um2                3,804.9 um2
IR at 1.25 times (VDD, VDD_SW, VSS)        1.91, 1.79, 1.65 %         1.85, 1.79, 1.65 %
SLVT share, top                            18.7 %                     12.8 %
die (um)                                   246.888 x 70.470           246.888 x 70.470
=========================================  =========================  =========================

Utilization is given at the floorplan, placed and routed, as ``make
utilization`` takes it (specification, section 13). The view-based arrival
is the flow's own report at the routed stage, on the layout tool's
extraction, the larger of the tiles' figures. The top's own power fell by
0.54 mW (4.2 %), mostly in its logic (combinational 4.74 to 4.28 mW); its
clock power stayed at 2.81 mW.
