// ============================================================================
// scan_lane_tb.sv : scan shift through the lane tile's netlist
// ============================================================================

`timescale 1ns/1ps

module scan_lane_tb;

  import netlist_check_pkg::*;

  // Shift runs at 100 MHz
  localparam real PERIOD_NS = 10.0;

  logic         clk;
  logic         scan_in;
  logic         scan_out;
  logic         out_valid;
  logic [95:0]  out_uop;
  logic [14:0]  out_side;
  logic         busy;

  // Functional inputs stay unknown, since shift must not depend on them
  dec_lane dut (
    .clk       (clk),
    .rst_n     (1'bx),
    .win_valid (1'bx),
    .win_ready (1'bx),
    .win_bytes ('x),
    .win_start ('x),
    .win_end   ('x),
    .hold      (1'bx),
    .take      (1'bx),
    .flush     (1'bx),
    .out_valid (out_valid),
    .out_uop   (out_uop),
    .out_side  (out_side),
    .busy      (busy),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    int cycles;

    read_chains(1);
    if (!chain_known[0]) begin
      $fatal(1, "no chain length given");
    end
    cycles = chain_length[0] + PATTERN_BITS;
    scan_in = 1'bx;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      judge_shift(0, cycle, scan_out);
      scan_in = cycle < PATTERN_BITS ? pattern_bit(0, cycle) : 1'bx;
    end

    if (report_shift(0)) begin
      $display("SCAN PASS: tile chain of %0d flip-flops", chain_length[0]);
    end else begin
      $error("SCAN FAIL: tile chain");
    end
    $finish;
  end

endmodule
