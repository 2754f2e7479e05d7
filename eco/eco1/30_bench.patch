diff -ruN a/tb/dec_lane_tb.sv b/tb/dec_lane_tb.sv
--- a/tb/dec_lane_tb.sv
+++ b/tb/dec_lane_tb.sv
@@ -141,6 +141,7 @@
   int take_falls;
   int class_count [4];
   int ucode_count;
+  int self_moves;
 
   function automatic void fail(string message);
     errors++;
@@ -186,6 +187,7 @@
       transfers++;
       class_count[loaded.lane.stack]++;
       if (loaded.lane.ucode) ucode_count++;
+      if (self_move(loaded.lane)) self_moves++;
     end
     if (rst_n && win_valid && win_ready && hold) fail("window offered with win_ready and hold both high");
     if (!rst_n && win_valid && win_ready) ready_in_reset++;
@@ -411,6 +413,7 @@
     take_falls = 0;
     class_count = '{default: 0};
     ucode_count = 0;
+    self_moves = 0;
     reset_left = 4;
     take_percent = 75;
     valid_percent = 80;
@@ -443,13 +446,15 @@
                      head_from_second));
     if (flushes == 0 || resets < 2 || ready_in_reset == 0)
       fail("flush or lane reset not exercised");
+    if (self_moves == 0)
+      fail("no 32-bit move of a register onto itself in the stream");
 
     $display("cycles %0d windows %0d taken %0d dropped %0d flushes %0d reset cycles %0d",
              cycle, transfers, taken, dropped, flushes, resets);
     $display("hold take 00 %0d, 01 %0d, 10 %0d, 11 %0d, second kept %0d, head from second %0d",
              pairs[0], pairs[1], pairs[2], pairs[3], second_kept, head_from_second);
-    $display("classes %0d %0d %0d %0d, microcode %0d", class_count[0], class_count[1], class_count[2],
-             class_count[3], ucode_count);
+    $display("classes %0d %0d %0d %0d, microcode %0d, 32-bit self moves %0d", class_count[0], class_count[1],
+             class_count[2], class_count[3], ucode_count, self_moves);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
diff -ruN a/tb/dec_tb.sv b/tb/dec_tb.sv
--- a/tb/dec_tb.sv
+++ b/tb/dec_tb.sv
@@ -255,6 +255,7 @@
   int               malformed_count;
   int               fold_count;
   int               vex_count;
+  int               self_move_count;
   int               multirow_count;
   int               flush_count;
   int               ready_drops;
@@ -384,6 +385,7 @@
       if (lanes[$].malformed) malformed_count++;
       if (lanes[$].fold && !lanes[$].ucode) fold_count++;
       if (!lanes[$].ucode && lanes[$].uop[31]) vex_count++;
+      if (self_move(lanes[$])) self_move_count++;
       if (fetch_q[i].measure_begin) measure_begin_serial = serial_next + i;
       if (fetch_q[i].measure_end) measure_end_serial = serial_next + i;
     end
@@ -1580,6 +1582,11 @@
     if (ipc < 4.0)
       fail($sformatf("narrow_ipc %0.3f below 4", ipc));
     check_quiet_registers();
+
+    // self moves four-wide
+    run_cases("tests/cases/self_move.hex");
+    check_quiet_registers();
+    counted_idiom_stream(4);
   endtask
 
   task automatic run_stack();
@@ -1603,7 +1610,22 @@
     power_up_wide();
     run_cases("tests/cases/idiom.hex");
     check_quiet_registers();
-    stream(PROFILE_IDIOM, 600);
+    run_cases("tests/cases/self_move.hex");
+    check_quiet_registers();
+    counted_idiom_stream(6);
+  endtask
+
+  // idiom stream with ELIM_COUNT read under it
+  task automatic counted_idiom_stream(int reads);
+    gen.set_profile(PROFILE_IDIOM);
+    resync_gen();
+    gen_on = 1;
+    fetch_on = 1;
+    repeat (reads) begin
+      wait_cycles(60);
+      reg_check(ADDR_ELIM);
+    end
+    gen_on = 0;
     drain();
     check_quiet_registers();
   endtask
@@ -2189,6 +2211,7 @@
     malformed_count = 0;
     fold_count = 0;
     vex_count = 0;
+    self_move_count = 0;
     multirow_count = 0;
     flush_count = 0;
     east_clamped = 0;
@@ -2266,6 +2289,7 @@
              kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5],
              class_count[0], class_count[1], class_count[2], class_count[3], malformed_count, fold_count,
              vex_count, multirow_count, flush_count);
+    $display("32-bit self moves %0d", self_move_count);
     $display("flow checks %0d at queue depth %0s, exact register reads %0d",
              flow_checks, (queue_depth() == 0) ? "8 or 16" : $sformatf("%0d", queue_depth()), exact_reads);
     $display("RSP addresses %0d, reads %0d, add and sub flags %0d (carry %0d, overflow %0d, zero %0d)",
diff -ruN a/tb/dec_tb_pkg.sv b/tb/dec_tb_pkg.sv
--- a/tb/dec_tb_pkg.sv
+++ b/tb/dec_tb_pkg.sv
@@ -43,6 +43,13 @@
 
   typedef logic [7:0] byte_q [$];
 
+  // mov of a 32-bit register onto itself, which zero-extends it
+  function automatic bit self_move(lane_t lane);
+    return !lane.ucode && lane.stack == STACK_NONE && lane.uop[31:29] == 3'd0 &&
+           lane.uop[28:21] inside {8'h89, 8'h8B} && lane.uop[15:14] == 2'd0 && !lane.uop[18] &&
+           lane.uop[20:19] != 2'd1 && lane.uop[13:10] == lane.uop[9:6];
+  endfunction
+
   // ==========================================================================
   // Random numbers
   // ==========================================================================
@@ -250,6 +257,7 @@
       logic [2:0] field;
       logic [3:0] reg_a;
       logic [3:0] reg_b;
+      logic [3:0] reg_rm;
       int         choice;
 
       case (category)
@@ -389,14 +397,17 @@
           choice = rng.below(10);
           reg_a = 4'(rng.below(16));
           reg_b = (choice < 4) ? reg_a : 4'(rng.below(16));
+          // Choice 9 moves a register onto itself. It draws as the other
+          // moves do, to keep the rest of each stream as it was.
+          reg_rm = (choice == 9) ? reg_a : reg_b;
           if (rng.chance(8)) head.push_back(8'h66);
           if (reg_a[3] || reg_b[3] || rng.chance(50))
-            head.push_back({4'h4, rng.chance(50), reg_a[3], 1'b0, reg_b[3]});
+            head.push_back({4'h4, rng.chance(50), reg_a[3], 1'b0, reg_rm[3]});
           if (choice < 6)
             head.push_back(pick('{8'h31, 8'h33, 8'h29, 8'h2B}));
           else
             head.push_back(pick('{8'h89, 8'h8B}));
-          head.push_back({2'b11, reg_a[2:0], reg_b[2:0]});
+          head.push_back({2'b11, reg_a[2:0], reg_rm[2:0]});
         end
 
         CAT_UCODE: begin
