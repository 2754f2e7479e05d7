diff -ruN a/model/dec_model_pkg.sv b/model/dec_model_pkg.sv
--- a/model/dec_model_pkg.sv
+++ b/model/dec_model_pkg.sv
@@ -675,7 +675,9 @@
     idiom = IDIOM_NONE;
     if (stack == STACK_NONE && space == 3'd0 && mod == 2'd3 && info.modrm && osz != 16) begin
       if (op inside {8'h31, 8'h33, 8'h29, 8'h2B} && reg_full == rm_full) idiom = IDIOM_ZERO;
-      if (op inside {8'h89, 8'h8B}) idiom = IDIOM_MOVE;
+      // A 32-bit move onto its own register zero-extends it, which rename
+      // cannot do by mapping, so it stays an ordinary micro-op.
+      if (op inside {8'h89, 8'h8B} && !(osz == 32 && reg_full == rm_full)) idiom = IDIOM_MOVE;
     end
 
     lane.uop       = {imm, disp, space, op, pp, wide, seg, amode, reg_full, base, index, scale};
