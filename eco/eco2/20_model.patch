diff -ruN a/model/dec_model_pkg.sv b/model/dec_model_pkg.sv
--- a/model/dec_model_pkg.sv
+++ b/model/dec_model_pkg.sv
@@ -18,6 +18,7 @@
   localparam logic [1:0] IDIOM_NONE  = 2'd0;
   localparam logic [1:0] IDIOM_ZERO  = 2'd1;
   localparam logic [1:0] IDIOM_MOVE  = 2'd2;
+  localparam logic [1:0] IDIOM_NOP   = 2'd3;
 
   localparam logic [2:0] KIND_PLAIN  = 3'd0;
   localparam logic [2:0] KIND_SYNC   = 3'd1;
@@ -25,6 +26,7 @@
   localparam logic [2:0] KIND_ZERO   = 3'd3;
   localparam logic [2:0] KIND_MOVE   = 3'd4;
   localparam logic [2:0] KIND_UCODE  = 3'd5;
+  localparam logic [2:0] KIND_NOP    = 3'd6;
 
   localparam logic [3:0] ADDR_CTRL   = 4'h0;
   localparam logic [3:0] ADDR_STATUS = 4'h1;
@@ -679,6 +681,10 @@
       // cannot do by mapping, so it stays an ordinary micro-op.
       if (op inside {8'h89, 8'h8B} && !(osz == 32 && reg_full == rm_full)) idiom = IDIOM_MOVE;
     end
+    // 90 with F3 as the last repeat prefix is pause, whose delay must execute.
+    if (stack == STACK_NONE && ((space == 3'd0 && op == 8'h90 && pp != 2'd2) ||
+                                (space == 3'd1 && op == 8'h1F && regf == 3'd0)))
+      idiom = IDIOM_NOP;
 
     lane.uop       = {imm, disp, space, op, pp, wide, seg, amode, reg_full, base, index, scale};
     lane.stack     = stack;
@@ -706,6 +712,7 @@
     if (lane.ucode) return KIND_UCODE;
     if (lane.idiom == IDIOM_ZERO) return KIND_ZERO;
     if (lane.idiom == IDIOM_MOVE) return KIND_MOVE;
+    if (lane.idiom == IDIOM_NOP) return KIND_NOP;
     if (lane.stack == STACK_UPDATE) return KIND_STACK;
     return KIND_PLAIN;
   endfunction
