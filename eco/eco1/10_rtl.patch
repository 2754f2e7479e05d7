diff -ruN a/rtl/dec_lane_class.sv b/rtl/dec_lane_class.sv
--- a/rtl/dec_lane_class.sv
+++ b/rtl/dec_lane_class.sv
@@ -78,6 +78,7 @@
   logic       reads_rsp;
   logic       zero_idiom;
   logic       register_move;
+  logic       self_move_32;
 
   assign extension     = modrm[5:3];
   assign register_form = has_modrm & (modrm[7:6] == 2'b11);
@@ -156,7 +157,11 @@
 
   // Idioms
   assign zero_idiom    = one_byte & (opcode inside {8'h29, 8'h2B, 8'h31, 8'h33}) & register_form & (reg_number == base_number) & full_width;
-  assign register_move = one_byte & ((opcode == 8'h89) | (opcode == 8'h8B)) & register_form & full_width;
+  // A 32-bit move onto its own register (reg equal to rm with their REX
+  // extensions) zero-extends that register, so it is no register move
+  // (ECO 1, release 1.2).
+  assign self_move_32  = ~wide & (reg_number == base_number);
+  assign register_move = one_byte & ((opcode == 8'h89) | (opcode == 8'h8B)) & register_form & full_width & ~self_move_32;
 
   // Classes by the first rule that applies
   always_comb begin
