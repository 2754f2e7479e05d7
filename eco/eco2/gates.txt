# ============================================================================
# gates.txt : ECO 2 logic for the spare cells of release 2.0
# ============================================================================
#
# One gate a line: level, name, function, output, inputs. An input or output
# is a new gate's name, an existing net of release 2.0's routed netlist, or
# REGISTER/PIN for the net on a register's pin (names as in the netlist,
# without the $_ suffix). An output REGISTER/D moves that register's data pin
# from its net to the gate, and the old net then drives the gate's input of
# the same name. BUF4 takes a spare BUFx4 alone, for a long net. A last
# field near=REGISTER (or a net, for its driver) sets
# the place that the nearest spare is chosen from; without it, the mean of
# the input drivers and of the register driven. a|b names copies of one
# signal. Functions: INV, NAND2, NAND3, NOR2, NOR3, AND2, AND3, OR2,
# OR3, AOI21 (A1 A2 B: Y = !(A1 & A2 | B)), OAI21, BUF4.
#
# The difference between release 2.0 and the patched RTL, register by
# register, is the data of the tile's b_side[11] and b_side[12] (the idiom
# field) and of the band's s1_kind bits 1 and 2 of each lane. The nets named
# below were found by their function on random and exhaustive simulation of
# release 2.0's netlists (scripts/eco/signatures.py); the ECO's equivalence
# check proves the result.
#
# Tile nets of release 2.0 that the change reads
#   _1037_   opcode[7:4] is 9               _0963_   opcode[7:4] is 1
#   _1024_   opcode[3:0] is 0               _1003_   opcode[3:2] is 3
#   _0972_   opcode[1:0] is 3               _1121_   one-byte map (space 0)
#   _1128_   legacy 0F map (space 1)        _1061_   ModRM reg field is 0
#
# Band nets: _07156_ to _07137_ load s1_kind of lanes 0 to 7 (advance and
# the lane's s0_valid). Nets joined by | are copies of one signal behind
# buffers, and the spare takes the one driven nearest to it.

# level    name        function  output               inputs
dec_lane   pp1         INV       pp1                  a_pp[1]/QN
dec_lane   not_op90    NAND3     not_op90             _1037_ _1024_ _1121_
dec_lane   nop90       AOI21     nop90                pp1 a_pp[0]/QN not_op90
dec_lane   op1f        AND3      op1f                 _0963_ _1003_ _0972_
dec_lane   nop1f       AND3      nop1f                op1f _1128_ _1061_
dec_lane   not_nop     NOR2      not_nop              nop90 nop1f
dec_lane   nop         NOR3      nop                  b_side[0]/D b_side[1]/D not_nop
dec_lane   idiom0      OR2       b_side[11]/D         b_side[11]/D nop
dec_lane   idiom1      OR2       b_side[12]/D         b_side[12]/D nop

# Each band lane's term is formed beside its S0 registers and driven to its
# s1_kind registers, up to 67 um away, by a BUFx4: the small NOR3 alone left
# 0.78 ns of slew there (run 30).
#
# Lane 5 comes ahead of lane 3. The placer put the s1_kind registers of both
# under tile 3 (x 101.5 and 107.4 um), beside group n3, which holds one AND2,
# OR2 and OR3. Lane 5's enable arrives later, so it takes n3, and lane 3
# takes group s3, 23 um away.
dec_top    other0      NAND2     other0               u_uop_delay.g_lane[0].s0_ucode_q/QN u_stack_engine.s0_update[0]/QN
dec_top    marked0     NOR3      marked0              u_uop_delay.g_lane[0].s0_idiom_q[0]/QN u_uop_delay.g_lane[0].s0_idiom_q[1]/QN other0
dec_top    marked0_x4  BUF4      marked0_x4           marked0
dec_top    nop0        AND2      nop0                 _07156_ marked0_x4 near=u_idiom_unit.s1_kind[1]
dec_top    kind0_1     OR2       u_idiom_unit.s1_kind[1]/D   u_idiom_unit.s1_kind[1]/D nop0 near=u_idiom_unit.s1_kind[1]
dec_top    kind0_2     OR2       u_idiom_unit.s1_kind[2]/D   u_idiom_unit.s1_kind[2]/D nop0 near=u_idiom_unit.s1_kind[1]

dec_top    other1      NAND2     other1               u_uop_delay.g_lane[1].s0_ucode_q/QN u_stack_engine.s0_update[1]/QN
dec_top    marked1     NOR3      marked1              u_uop_delay.g_lane[1].s0_idiom_q[0]/QN u_uop_delay.g_lane[1].s0_idiom_q[1]/QN other1
dec_top    marked1_x4  BUF4      marked1_x4           marked1
dec_top    nop1        AND2      nop1                 _07154_|net20606 marked1_x4 near=u_idiom_unit.s1_kind[4]
dec_top    kind1_1     OR2       u_idiom_unit.s1_kind[4]/D   u_idiom_unit.s1_kind[4]/D nop1 near=u_idiom_unit.s1_kind[4]
dec_top    kind1_2     OR2       u_idiom_unit.s1_kind[5]/D   u_idiom_unit.s1_kind[5]/D nop1 near=u_idiom_unit.s1_kind[4]

dec_top    other2      NAND2     other2               u_uop_delay.g_lane[2].s0_ucode_q/QN u_stack_engine.s0_update[2]/QN
dec_top    marked2     NOR3      marked2              u_uop_delay.g_lane[2].s0_idiom_q[0]/QN u_uop_delay.g_lane[2].s0_idiom_q[1]/QN other2
dec_top    marked2_x4  BUF4      marked2_x4           marked2
dec_top    nop2        AND2      nop2                 _07152_|net20605 marked2_x4 near=u_idiom_unit.s1_kind[7]
dec_top    kind2_1     OR2       u_idiom_unit.s1_kind[7]/D   u_idiom_unit.s1_kind[7]/D nop2 near=u_idiom_unit.s1_kind[7]
dec_top    kind2_2     OR2       u_idiom_unit.s1_kind[8]/D   u_idiom_unit.s1_kind[8]/D nop2 near=u_idiom_unit.s1_kind[7]

dec_top    other5      NAND2     other5               u_uop_delay.g_lane[5].s0_ucode_q/QN u_stack_engine.s0_update[5]/QN
dec_top    marked5     NOR3      marked5              u_uop_delay.g_lane[5].s0_idiom_q[0]/QN u_uop_delay.g_lane[5].s0_idiom_q[1]/QN other5
dec_top    marked5_x4  BUF4      marked5_x4           marked5
dec_top    nop5        AND2      nop5                 _07146_ marked5_x4 near=u_idiom_unit.s1_kind[16]
dec_top    kind5_1     OR2       u_idiom_unit.s1_kind[16]/D  u_idiom_unit.s1_kind[16]/D nop5 near=u_idiom_unit.s1_kind[16]
dec_top    kind5_2     OR2       u_idiom_unit.s1_kind[17]/D  u_idiom_unit.s1_kind[17]/D nop5 near=u_idiom_unit.s1_kind[16]

dec_top    other3      NAND2     other3               u_uop_delay.g_lane[3].s0_ucode_q/QN u_stack_engine.s0_update[3]/QN
dec_top    marked3     NOR3      marked3              u_uop_delay.g_lane[3].s0_idiom_q[0]/QN u_uop_delay.g_lane[3].s0_idiom_q[1]/QN other3
dec_top    marked3_x4  BUF4      marked3_x4           marked3
dec_top    nop3        AND2      nop3                 _07150_|net20600|net20601|net20602 marked3_x4 near=u_idiom_unit.s1_kind[10]
dec_top    kind3_1     OR2       u_idiom_unit.s1_kind[10]/D  u_idiom_unit.s1_kind[10]/D nop3 near=u_idiom_unit.s1_kind[10]
dec_top    kind3_2     OR2       u_idiom_unit.s1_kind[11]/D  u_idiom_unit.s1_kind[11]/D nop3 near=u_idiom_unit.s1_kind[10]

dec_top    other4      NAND2     other4               u_uop_delay.g_lane[4].s0_ucode_q/QN u_stack_engine.s0_update[4]/QN
dec_top    marked4     NOR3      marked4              u_uop_delay.g_lane[4].s0_idiom_q[0]/QN u_uop_delay.g_lane[4].s0_idiom_q[1]/QN other4
dec_top    marked4_x4  BUF4      marked4_x4           marked4
dec_top    nop4        AND2      nop4                 _07148_ marked4_x4 near=u_idiom_unit.s1_kind[13]
dec_top    kind4_1     OR2       u_idiom_unit.s1_kind[13]/D  u_idiom_unit.s1_kind[13]/D nop4 near=u_idiom_unit.s1_kind[13]
dec_top    kind4_2     OR2       u_idiom_unit.s1_kind[14]/D  u_idiom_unit.s1_kind[14]/D nop4 near=u_idiom_unit.s1_kind[13]

dec_top    other6      NAND2     other6               u_uop_delay.g_lane[6].s0_ucode_q/QN u_stack_engine.s0_update[6]/QN
dec_top    marked6     NOR3      marked6              u_uop_delay.g_lane[6].s0_idiom_q[0]/QN u_uop_delay.g_lane[6].s0_idiom_q[1]/QN other6
dec_top    marked6_x4  BUF4      marked6_x4           marked6
dec_top    nop6        AND2      nop6                 _07143_|net18227 marked6_x4 near=u_idiom_unit.s1_kind[19]
dec_top    kind6_1     OR2       u_idiom_unit.s1_kind[19]/D  u_idiom_unit.s1_kind[19]/D nop6 near=u_idiom_unit.s1_kind[19]
dec_top    kind6_2     OR2       u_idiom_unit.s1_kind[20]/D  u_idiom_unit.s1_kind[20]/D nop6 near=u_idiom_unit.s1_kind[19]

dec_top    other7      NAND2     other7               u_uop_delay.g_lane[7].s0_ucode_q/QN u_stack_engine.s0_update[7]/QN
dec_top    marked7     NOR3      marked7              u_uop_delay.g_lane[7].s0_idiom_q[0]/QN u_uop_delay.g_lane[7].s0_idiom_q[1]/QN other7
dec_top    marked7_x4  BUF4      marked7_x4           marked7
dec_top    nop7        AND2      nop7                 _07137_|_18433_|net16079 marked7_x4 near=u_idiom_unit.s1_kind[22]
dec_top    kind7_1     OR2       u_idiom_unit.s1_kind[22]/D  u_idiom_unit.s1_kind[22]/D nop7 near=u_idiom_unit.s1_kind[22]
dec_top    kind7_2     OR2       u_idiom_unit.s1_kind[23]/D  u_idiom_unit.s1_kind[23]/D nop7 near=u_idiom_unit.s1_kind[22]
