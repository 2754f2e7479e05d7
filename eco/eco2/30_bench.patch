diff -ruN a/tb/dec_lane_tb.sv b/tb/dec_lane_tb.sv
--- a/tb/dec_lane_tb.sv
+++ b/tb/dec_lane_tb.sv
@@ -142,6 +142,8 @@
   int class_count [4];
   int ucode_count;
   int self_moves;
+  int nops;
+  int pauses;
 
   function automatic void fail(string message);
     errors++;
@@ -188,6 +190,8 @@
       class_count[loaded.lane.stack]++;
       if (loaded.lane.ucode) ucode_count++;
       if (self_move(loaded.lane)) self_moves++;
+      if (loaded.lane.idiom == IDIOM_NOP) nops++;
+      if (nop_form(loaded.lane) == NOP_PAUSE) pauses++;
     end
     if (rst_n && win_valid && win_ready && hold) fail("window offered with win_ready and hold both high");
     if (!rst_n && win_valid && win_ready) ready_in_reset++;
@@ -414,6 +418,8 @@
     class_count = '{default: 0};
     ucode_count = 0;
     self_moves = 0;
+    nops = 0;
+    pauses = 0;
     reset_left = 4;
     take_percent = 75;
     valid_percent = 80;
@@ -448,13 +454,15 @@
       fail("flush or lane reset not exercised");
     if (self_moves == 0)
       fail("no 32-bit move of a register onto itself in the stream");
+    if (nops == 0 || pauses == 0)
+      fail($sformatf("%0d no-op idioms and %0d pauses in the stream", nops, pauses));
 
     $display("cycles %0d windows %0d taken %0d dropped %0d flushes %0d reset cycles %0d",
              cycle, transfers, taken, dropped, flushes, resets);
     $display("hold take 00 %0d, 01 %0d, 10 %0d, 11 %0d, second kept %0d, head from second %0d",
              pairs[0], pairs[1], pairs[2], pairs[3], second_kept, head_from_second);
-    $display("classes %0d %0d %0d %0d, microcode %0d, 32-bit self moves %0d", class_count[0], class_count[1],
-             class_count[2], class_count[3], ucode_count, self_moves);
+    $display("classes %0d %0d %0d %0d, microcode %0d, 32-bit self moves %0d, no-ops %0d, pauses %0d",
+             class_count[0], class_count[1], class_count[2], class_count[3], ucode_count, self_moves, nops, pauses);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
diff -ruN a/tb/dec_tb.sv b/tb/dec_tb.sv
--- a/tb/dec_tb.sv
+++ b/tb/dec_tb.sv
@@ -160,6 +160,7 @@
     int     group;
     longint start_offset;
     lane_t  slot_lane [8];
+    int     slot_from [8];
   } expect_t;
 
   typedef struct {
@@ -260,6 +261,22 @@
   int               flush_count;
   int               ready_drops;
 
+  // no-op cases
+  bit               case_flushes;
+  int               nop_epoch;
+  int               nop_forms [NOP_FORMS];
+  logic [7:1]       nop_extensions;
+  int               nop_lanes [8];
+  int               nop_ahead;
+  int               nop_behind;
+  int               nop_two_row;
+  int               nop_lost;
+  int               nop_new_path;
+  int               nop_flushes;
+  int               counter_sections;
+  logic [31:0]      sync_noted;
+  logic [31:0]      elim_noted;
+
   // measured sections
   int               measure_begin_serial;
   int               measure_end_serial;
@@ -352,8 +369,10 @@
       entry.serial_last = serial - 1;
       for (int k = 0; k < 8; k++) begin
         entry.slot_lane[k] = '0;
+        entry.slot_from[k] = -1;
         if (k < rows[r].count && rows[r].slots[k].kind != KIND_SYNC) begin
           entry.slot_lane[k] = lanes[next_lane];
+          entry.slot_from[k] = next_lane;
           next_lane++;
         end
       end
@@ -487,6 +506,51 @@
     return 1;
   endfunction
 
+  // No-op forms of a row that rename took, each held to the kind that the
+  // rule gives it, and counted by lane and by place
+  function automatic void tally_nops(expect_t entry);
+    int         form;
+    int         first_sync;
+    int         last_sync;
+    logic [2:0] kind;
+
+    first_sync = 8;
+    last_sync = -1;
+    for (int k = 0; k < entry.row.count; k++)
+      if (entry.row.slots[k].kind == KIND_SYNC) begin
+        if (first_sync == 8) first_sync = k;
+        last_sync = k;
+      end
+
+    for (int k = 0; k < entry.row.count; k++) begin
+      if (entry.row.slots[k].kind == KIND_SYNC) continue;
+      form = nop_form(entry.slot_lane[k]);
+      if (form == NOP_NONE) continue;
+      nop_forms[form]++;
+      if (form == NOP_EXTENSION) nop_extensions[entry.slot_lane[k].uop[12:10]] = 1'b1;
+      kind = uop_kind[3*k +: 3];
+      if (kind !== nop_kind(form))
+        fail($sformatf("group %0d slot %0d: %s sent as kind %0d, the no-op rule gives kind %0d",
+                       entry.row.group, k, nop_name(form), kind, nop_kind(form)));
+      if (nop_kind(form) != KIND_NOP) continue;
+      nop_lanes[entry.slot_from[k]]++;
+      if (k < last_sync) nop_ahead++;
+      if (k > first_sync) nop_behind++;
+      if (!(entry.row.first && entry.row.last)) nop_two_row++;
+      if (entry.epoch > nop_epoch) nop_new_path++;
+    end
+  endfunction
+
+  // marked no-ops of a row that a flush discards
+  function automatic int nops_in(expect_t entry);
+    int total;
+    total = 0;
+    for (int k = 0; k < entry.row.count; k++)
+      if (entry.row.slots[k].kind != KIND_SYNC && nop_kind(nop_form(entry.slot_lane[k])) == KIND_NOP)
+        total++;
+    return total;
+  endfunction
+
   task automatic check_outputs();
     int          count;
     int          visible;
@@ -547,6 +611,7 @@
             if (message != "")
               fail($sformatf("group %0d slot %0d: %s", entry.row.group, k, message));
           end
+          tally_nops(entry);
         end
 
         // latency of the first row of a group
@@ -838,8 +903,10 @@
     if (!in_reset) begin
       check_outputs();
       if (cycle == purge_edge) begin
-        while (expected.size() > 0 && expected[0].epoch < epoch)
+        while (expected.size() > 0 && expected[0].epoch < epoch) begin
+          nop_lost += nops_in(expected[0]);
           void'(expected.pop_front());
+        end
         for (int i = 0; i < expected.size(); i++)
           if (expected[i].epoch < epoch)
             fail("old-path row behind a new-path row");
@@ -1440,6 +1507,10 @@
   //   13        drain, then compare every register
   //   14, 15    begin and end a section that must run eight a cycle
   //   16 N, 17  repeat the records between them N times
+  //   18        drain, then note SYNC_COUNT and ELIM_COUNT
+  //   19        drain, then both counters must read as noted
+  //   1A V      in the flush test, a flush with offset V once fetch is
+  //             empty; elsewhere nothing
   //   FF        end of the file
   task automatic run_cases(string path);
     logic [7:0] image [0:16383];
@@ -1530,6 +1601,38 @@
             if (loop_count > 0) at = loop_at;
             else at += 1;
           end
+          8'h18: begin
+            drain();
+            reg_read(ADDR_SYNC, sync_noted);
+            reg_read(ADDR_ELIM, elim_noted);
+            at += 1;
+          end
+          8'h19: begin
+            logic [31:0] value;
+            drain();
+            reg_read(ADDR_SYNC, value);
+            if (value !== sync_noted)
+              fail($sformatf("SYNC_COUNT moved from %08h to %08h over a no-op section", sync_noted, value));
+            reg_read(ADDR_ELIM, value);
+            if (value !== elim_noted)
+              fail($sformatf("ELIM_COUNT moved from %08h to %08h over a no-op section", elim_noted, value));
+            counter_sections++;
+            at += 1;
+          end
+
+          // The flush waits for its own edge to pass, so that the windows
+          // behind it are taken on the new path.
+          8'h1A: begin
+            if (case_flushes) begin
+              while (fetch_q.size() > 0) next_cycle();
+              flush_value = image[at+1];
+              flush_request = 1;
+              next_cycle();
+              while (cycle < flush_edge) next_cycle();
+              nop_flushes++;
+            end
+            at += 2;
+          end
           default: begin
             fail($sformatf("unknown record %02h at %0d in %s", image[at], at, path));
             at = 16384;
@@ -1583,9 +1686,10 @@
       fail($sformatf("narrow_ipc %0.3f below 4", ipc));
     check_quiet_registers();
 
-    // self moves four-wide
+    // self moves and no-ops four-wide
     run_cases("tests/cases/self_move.hex");
     check_quiet_registers();
+    run_nop_cases(4);
     counted_idiom_stream(4);
   endtask
 
@@ -1612,9 +1716,55 @@
     check_quiet_registers();
     run_cases("tests/cases/self_move.hex");
     check_quiet_registers();
+    run_nop_cases(8);
     counted_idiom_stream(6);
   endtask
 
+  // The no-op cases, which must reach every form, each lane in use, both
+  // sides of a sync and, eight-wide, a group of two rows
+  task automatic run_nop_cases(int lanes);
+    nop_forms = '{default: 0};
+    nop_extensions = '0;
+    nop_lanes = '{default: 0};
+    nop_ahead = 0;
+    nop_behind = 0;
+    nop_two_row = 0;
+    nop_lost = 0;
+    nop_new_path = 0;
+    nop_flushes = 0;
+    counter_sections = 0;
+    nop_epoch = epoch;
+
+    run_cases("tests/cases/nop.hex");
+    check_quiet_registers();
+
+    for (int form = NOP_PLAIN; form < NOP_FORMS; form++)
+      if (nop_forms[form] == 0)
+        fail($sformatf("no-op cases: %s never sent", nop_name(form)));
+    if (nop_extensions != 7'h7F)
+      fail($sformatf("no-op cases: 0F 1F extensions %b of /7 to /1 sent", nop_extensions));
+    for (int k = 0; k < lanes; k++)
+      if (nop_lanes[k] == 0)
+        fail($sformatf("no-op cases: no marked no-op from lane %0d", k));
+    if (nop_ahead == 0 || nop_behind == 0)
+      fail($sformatf("no-op cases: %0d marked no-ops ahead of a sync and %0d behind one", nop_ahead, nop_behind));
+    if (lanes == 8 && nop_two_row == 0)
+      fail("no-op cases: no marked no-op in a group of two rows");
+    if (counter_sections == 0)
+      fail("no-op cases: counters never compared across a no-op section");
+    if (case_flushes && (nop_flushes == 0 || nop_lost == 0 || nop_new_path == 0))
+      fail($sformatf("no-op cases: %0d flushes discarded %0d marked no-ops, %0d sent on the new path",
+                     nop_flushes, nop_lost, nop_new_path));
+    $display("no-op cases: marked %0d %0d %0d %0d %0d %0d %0d, pause %0d, REX.B %0d, extensions %0d, RSP %0d, near limit %0d",
+             nop_forms[NOP_PLAIN], nop_forms[NOP_SIZE_16], nop_forms[NOP_WIDE], nop_forms[NOP_REPEAT_F2],
+             nop_forms[NOP_REGISTER], nop_forms[NOP_STACK_BASE], nop_forms[NOP_MEMORY], nop_forms[NOP_PAUSE],
+             nop_forms[NOP_REX_B], nop_forms[NOP_EXTENSION], nop_forms[NOP_RSP], nop_forms[NOP_NEAR_LIMIT]);
+    $display("no-op cases: lanes %0d %0d %0d %0d %0d %0d %0d %0d, ahead of a sync %0d, behind %0d, two-row %0d, counter sections %0d, flushes %0d (lost %0d, new path %0d)",
+             nop_lanes[0], nop_lanes[1], nop_lanes[2], nop_lanes[3], nop_lanes[4], nop_lanes[5], nop_lanes[6],
+             nop_lanes[7], nop_ahead, nop_behind, nop_two_row, counter_sections, nop_flushes, nop_lost,
+             nop_new_path);
+  endtask
+
   // idiom stream with ELIM_COUNT read under it
   task automatic counted_idiom_stream(int reads);
     gen.set_profile(PROFILE_IDIOM);
@@ -2096,6 +2246,11 @@
     gen_on = 0;
     drain();
     check_quiet_registers();
+
+    // no-op cases on both sides of a flush
+    case_flushes = 1;
+    run_nop_cases(8);
+    case_flushes = 0;
   endtask
 
   task automatic run_random();
@@ -2216,6 +2371,9 @@
     flush_count = 0;
     east_clamped = 0;
     ready_drops = 0;
+    case_flushes = 0;
+    nop_epoch = 0;
+    counter_sections = 0;
     measure_begin_serial = -1;
     measure_end_serial = -1;
     measure_begin_cycle = -1;
@@ -2285,8 +2443,8 @@
       fail($sformatf("%0d rows never seen", expected.size()));
     $display("cycles %0d windows %0d rows %0d instructions %0d stalls %0d latency checks %0d (%0d behind two-row groups)",
              cycle, transfers, rows_seen, instr_seen, stall_cycles, latency_checked, latency_behind);
-    $display("kinds %0d %0d %0d %0d %0d %0d, classes %0d %0d %0d %0d, malformed %0d fold %0d vex %0d two-row %0d flush %0d",
-             kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5],
+    $display("kinds %0d %0d %0d %0d %0d %0d %0d, classes %0d %0d %0d %0d, malformed %0d fold %0d vex %0d two-row %0d flush %0d",
+             kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5], kind_count[6],
              class_count[0], class_count[1], class_count[2], class_count[3], malformed_count, fold_count,
              vex_count, multirow_count, flush_count);
     $display("32-bit self moves %0d", self_move_count);
diff -ruN a/tb/dec_tb_pkg.sv b/tb/dec_tb_pkg.sv
--- a/tb/dec_tb_pkg.sv
+++ b/tb/dec_tb_pkg.sv
@@ -24,7 +24,8 @@
   localparam int CAT_UCODE     = 11;
   localparam int CAT_RANDOM    = 12;
   localparam int CAT_RSP_MEM   = 13;
-  localparam int CAT_COUNT     = 14;
+  localparam int CAT_NOP       = 14;
+  localparam int CAT_COUNT     = 15;
 
   localparam int PROFILE_SYNC_FREE = 0;
   localparam int PROFILE_MIXED     = 1;
@@ -51,6 +52,88 @@
   endfunction
 
   // ==========================================================================
+  // No-op forms
+  // ==========================================================================
+
+  localparam int NOP_NONE       = 0;
+  localparam int NOP_PLAIN      = 1;
+  localparam int NOP_SIZE_16    = 2;
+  localparam int NOP_WIDE       = 3;
+  localparam int NOP_REPEAT_F2  = 4;
+  localparam int NOP_REGISTER   = 5;
+  localparam int NOP_STACK_BASE = 6;
+  localparam int NOP_MEMORY     = 7;
+  localparam int NOP_PAUSE      = 8;
+  localparam int NOP_REX_B      = 9;
+  localparam int NOP_EXTENSION  = 10;
+  localparam int NOP_RSP        = 11;
+  localparam int NOP_NEAR_LIMIT = 12;
+  localparam int NOP_FORMS      = 13;
+
+  // Forms of 90 and 0F 1F read from the micro-op fields, or from the raw
+  // bytes of a microcode micro-op, so that the bench counts and judges them
+  // apart from the model's idiom class.
+  function automatic int nop_form(lane_t lane);
+    logic [7:0] op;
+    logic [7:0] prefix;
+    int         pos;
+
+    if (lane.ucode) begin
+      pos = 0;
+      while (pos < 10 && is_prefix(lane.uop[8*pos +: 8])) pos++;
+      if (lane.malformed || pos == 0 || lane.uop[8*pos +: 8] != 8'h90) return NOP_NONE;
+      prefix = lane.uop[8*(pos-1) +: 8];
+      return (prefix[7:4] == 4'h4 && prefix[0]) ? NOP_REX_B : NOP_NONE;
+    end
+
+    op = lane.uop[28:21];
+    if (lane.uop[31:29] == 3'd0 && op == 8'h90) begin
+      case (lane.uop[20:19])
+        2'd2:    return NOP_PAUSE;
+        2'd3:    return NOP_REPEAT_F2;
+        2'd1:    return lane.uop[18] ? NOP_WIDE : NOP_SIZE_16;
+        default: return lane.uop[18] ? NOP_WIDE : NOP_PLAIN;
+      endcase
+    end
+
+    if (lane.uop[31:29] == 3'd1 && op == 8'h1F) begin
+      if (lane.uop[12:10] != 3'd0) return NOP_EXTENSION;
+      if (lane.stack != STACK_NONE) return (lane.uop[15:14] == 2'd0) ? NOP_RSP : NOP_NEAR_LIMIT;
+      if (lane.uop[15:14] == 2'd0) return NOP_REGISTER;
+      return (lane.uop[15:14] == 2'd1 && lane.uop[9:6] == 4'd4) ? NOP_STACK_BASE : NOP_MEMORY;
+    end
+    return NOP_NONE;
+  endfunction
+
+  // kind that the no-op rule gives each form
+  function automatic logic [2:0] nop_kind(int form);
+    case (form)
+      NOP_PLAIN, NOP_SIZE_16, NOP_WIDE, NOP_REPEAT_F2, NOP_REGISTER, NOP_STACK_BASE, NOP_MEMORY:
+        return KIND_NOP;
+      NOP_REX_B: return KIND_UCODE;
+      default:   return KIND_PLAIN;
+    endcase
+  endfunction
+
+  function automatic string nop_name(int form);
+    case (form)
+      NOP_PLAIN:      return "90";
+      NOP_SIZE_16:    return "66 90";
+      NOP_WIDE:       return "REX.W 90";
+      NOP_REPEAT_F2:  return "F2 90";
+      NOP_REGISTER:   return "0F 1F /0 on a register";
+      NOP_STACK_BASE: return "0F 1F /0 with base RSP";
+      NOP_MEMORY:     return "0F 1F /0 with another address";
+      NOP_PAUSE:      return "pause (F3 90)";
+      NOP_REX_B:      return "REX.B 90";
+      NOP_EXTENSION:  return "0F 1F /1 to /7";
+      NOP_RSP:        return "0F 1F on RSP";
+      NOP_NEAR_LIMIT: return "0F 1F with RSP near a limit";
+      default:        return "not a no-op form";
+    endcase
+  endfunction
+
+  // ==========================================================================
   // Random numbers
   // ==========================================================================
 
@@ -144,12 +227,12 @@
       int total;
       int draw;
       case (profile)
-        PROFILE_SYNC_FREE: weights = '{14, 12, 8, 6, 14, 3, 2, 10, 5, 8, 8, 2, 3, 5};
-        PROFILE_STACK:     weights = '{4, 4, 2, 2, 42, 10, 14, 2, 1, 2, 2, 5, 2, 8};
-        PROFILE_IDIOM:     weights = '{12, 20, 2, 2, 8, 2, 5, 4, 1, 2, 40, 1, 1, 0};
-        PROFILE_UCODE:     weights = '{8, 4, 4, 2, 8, 2, 2, 4, 2, 8, 40, 0, 14, 2};
-        PROFILE_SPANS:     weights = '{4, 2, 0, 0, 70, 8, 8, 0, 0, 0, 2, 0, 0, 6};
-        default:           weights = '{10, 10, 8, 5, 15, 4, 6, 8, 4, 7, 6, 6, 5, 6};
+        PROFILE_SYNC_FREE: weights = '{14, 12, 8, 6, 14, 3, 2, 10, 5, 8, 8, 2, 3, 5, 0};
+        PROFILE_STACK:     weights = '{4, 4, 2, 2, 42, 10, 14, 2, 1, 2, 2, 5, 2, 8, 0};
+        PROFILE_IDIOM:     weights = '{12, 20, 2, 2, 8, 2, 5, 4, 1, 2, 40, 1, 1, 0, 12};
+        PROFILE_UCODE:     weights = '{8, 4, 4, 2, 8, 2, 2, 4, 2, 8, 40, 0, 14, 2, 0};
+        PROFILE_SPANS:     weights = '{4, 2, 0, 0, 70, 8, 8, 0, 0, 0, 2, 0, 0, 6, 0};
+        default:           weights = '{10, 10, 8, 5, 15, 4, 6, 8, 4, 7, 6, 6, 5, 6, 0};
       endcase
       if (profile == PROFILE_UCODE) begin
         weights[CAT_UCODE] = 40;
@@ -442,6 +525,20 @@
           end
         end
 
+        // The no-op category comes last with no weight outside the idiom
+        // profile, so that every other profile draws as before.
+        CAT_NOP: begin
+          add_legacy(head, 1);
+          add_rex(head, 30);
+          if (rng.chance(40)) begin
+            if (rng.chance(30)) head.push_back(8'hF3);
+            head.push_back(8'h90);
+          end else begin
+            add_bytes(head, '{8'h0F, 8'h1F});
+            add_modrm(head, rng.chance(60) ? 3'd0 : rng.bits3(), 1);
+          end
+        end
+
         default: begin
           compose_random(head);
         end
