diff -ruN a/rtl/dec_idiom_unit.sv b/rtl/dec_idiom_unit.sv
--- a/rtl/dec_idiom_unit.sv
+++ b/rtl/dec_idiom_unit.sv
@@ -14,12 +14,14 @@
 
   localparam logic [1:0] IDIOM_ZERO = 2'd1;
   localparam logic [1:0] IDIOM_MOVE = 2'd2;
+  localparam logic [1:0] IDIOM_NOP  = 2'd3;
 
   localparam logic [2:0] KIND_ORDINARY  = 3'd0;
   localparam logic [2:0] KIND_STACK     = 3'd2;
   localparam logic [2:0] KIND_ZERO      = 3'd3;
   localparam logic [2:0] KIND_MOVE      = 3'd4;
   localparam logic [2:0] KIND_MICROCODE = 3'd5;
+  localparam logic [2:0] KIND_NOP       = 3'd6;
 
   for (genvar lane = 0; lane < 8; lane++) begin : g_lane
 
@@ -34,6 +36,8 @@
         kind = KIND_ZERO;
       end else if (s0_idiom[lane] == IDIOM_MOVE) begin
         kind = KIND_MOVE;
+      end else if (s0_idiom[lane] == IDIOM_NOP) begin
+        kind = KIND_NOP;
       end else begin
         kind = KIND_ORDINARY;
       end
diff -ruN a/rtl/dec_lane.sv b/rtl/dec_lane.sv
--- a/rtl/dec_lane.sv
+++ b/rtl/dec_lane.sv
@@ -323,6 +323,7 @@
 
   dec_lane_class u_class (
     .space           (a_space),
+    .pp              (a_pp),
     .opcode          (a_opcode),
     .modrm           (a_modrm[7:2]),
     .early_ucode     (a_early_ucode),
diff -ruN a/rtl/dec_lane_class.sv b/rtl/dec_lane_class.sv
--- a/rtl/dec_lane_class.sv
+++ b/rtl/dec_lane_class.sv
@@ -4,6 +4,7 @@
 
 module dec_lane_class (
   input  logic [2:0]      space,
+  input  logic [1:0]      pp,
   input  logic [7:0]      opcode,
   input  logic [7:2]      modrm,
   input  logic            early_ucode,
@@ -41,6 +42,7 @@
   localparam logic [1:0] IDIOM_NONE = 2'd0;
   localparam logic [1:0] IDIOM_ZERO = 2'd1;
   localparam logic [1:0] IDIOM_MOVE = 2'd2;
+  localparam logic [1:0] IDIOM_NOP  = 2'd3;
 
   logic [2:0] extension;
   logic       register_form;
@@ -79,6 +81,7 @@
   logic       zero_idiom;
   logic       register_move;
   logic       self_move_32;
+  logic       nop_idiom;
 
   assign extension     = modrm[5:3];
   assign register_form = has_modrm & (modrm[7:6] == 2'b11);
@@ -162,6 +165,10 @@
   // (ECO 1, release 1.2).
   assign self_move_32  = ~wide & (reg_number == base_number);
   assign register_move = one_byte & ((opcode == 8'h89) | (opcode == 8'h8B)) & register_form & full_width & ~self_move_32;
+  // 90 with F3 as its last repeat prefix is pause, whose delay must execute
+  // (ECO 2, release 2.1).
+  assign nop_idiom     = (one_byte & (opcode == 8'h90) & (pp != 2'b10))
+                       | ((space == 3'd1) & (opcode == 8'h1F) & (extension == 3'd0));
 
   // Classes by the first rule that applies
   always_comb begin
@@ -192,6 +199,8 @@
         idiom = IDIOM_ZERO;
       end else if (register_move) begin
         idiom = IDIOM_MOVE;
+      end else if (nop_idiom) begin
+        idiom = IDIOM_NOP;
       end
     end
   end
