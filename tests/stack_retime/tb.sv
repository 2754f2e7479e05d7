// ============================================================================
// tb.sv : release 3.1's and 4.0's stack engines side by side
// ============================================================================

module tb;
  logic clk = 0, rst_n = 0, advance, flush;
  logic [7:0] flush_offset, lane_valid, s0_valid, s0_fold;
  logic [7:0][1:0] lane_stack;
  logic [7:0][7:0] lane_delta;
  logic [7:0] u_a, u_b, sy_a, sy_b, f_a, f_b, r_a, r_b;
  logic [7:0][7:0] ob_a, ob_b, oa_a, oa_b;
  dec_stack_engine_old a (.clk, .rst_n, .scan_en(1'b0), .advance, .flush, .flush_offset, .lane_valid, .lane_stack, .lane_delta,
    .s0_valid, .s0_fold, .s0_update(u_a), .s1_sync(sy_a), .s1_fold(f_a), .s1_offset_before(ob_a), .s1_offset_after(oa_a), .running_offset(r_a));
  dec_stack_engine b (.clk, .rst_n, .scan_en(1'b0), .advance, .flush, .flush_offset, .lane_valid, .lane_stack, .lane_delta,
    .s0_valid, .s0_fold, .s0_update(u_b), .s1_sync(sy_b), .s1_fold(f_b), .s1_offset_before(ob_b), .s1_offset_after(oa_b), .running_offset(r_b));
  always #5 clk = ~clk;
  int errors = 0, cycles = 0, syncs = 0, long_syncs = 0, nonzero_r = 0, nonzero_ob = 0;
  function automatic logic [7:0] pick_delta();
    int r = $urandom_range(0, 9);
    case (r)
      0: return 8'd0;
      1: return 8'(60);
      2: return 8'(-60);
      3: return 8'(100);
      4: return 8'(-100);
      5: return 8'(127);
      6: return 8'(-128);
      7: return 8'($urandom_range(1, 16) * 8);
      8: return 8'(-($urandom_range(1, 16) * 8));
      default: return 8'($urandom);
    endcase
  endfunction
  initial begin
    advance = 0; flush = 0; flush_offset = 0; lane_valid = 0; s0_valid = 0; s0_fold = 0; lane_stack = '0; lane_delta = '0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (400000) begin
      @(negedge clk);
      advance = ($urandom_range(0, 9) != 0);
      flush = ($urandom_range(0, 199) == 0);
      flush_offset = 8'($urandom);
      lane_valid = 8'($urandom) | (($urandom_range(0, 3) == 0) ? 8'hFF : 8'h00);
      s0_fold = 8'($urandom);
      for (int l = 0; l < 8; l++) begin
        int c;
        c = $urandom_range(0, 9);
        lane_stack[l] = (c < 6) ? 2'd1 : (c == 6) ? 2'd2 : (c == 7) ? 2'd3 : 2'd0;
        lane_delta[l] = (lane_stack[l] == 2'd1) ? pick_delta() : 8'd0;
      end
      if (advance) s0_valid = lane_valid;
    end
    if (errors != 0 || syncs == 0) $display("STACK RETIME FAIL"); else $display("STACK RETIME PASS");
    $display("cycles %0d errors %0d syncs %0d syncs at lane 2 and beyond %0d, R nonzero %0d, offsets nonzero %0d", cycles, errors, syncs, long_syncs, nonzero_r, nonzero_ob);
    $finish;
  end
  always @(posedge clk) if (rst_n) begin
    cycles++;
    if (u_a !== u_b || sy_a !== sy_b || f_a !== f_b || ob_a !== ob_b || oa_a !== oa_b || r_a !== r_b) begin
      errors++;
      if (errors < 5) $display("MISMATCH at cycle %0d: sync %h/%h before %h/%h after %h/%h R %h/%h", cycles, sy_a, sy_b, ob_a, ob_b, oa_a, oa_b, r_a, r_b);
    end
    syncs += $countones(sy_a);
    long_syncs += $countones(sy_a & 8'hFC);
    if (r_a != 0) nonzero_r++;
    if (ob_a != 0) nonzero_ob++;
  end
endmodule
