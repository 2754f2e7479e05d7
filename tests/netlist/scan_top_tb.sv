// ============================================================================
// scan_top_tb.sv : scan shift through the nine chains of the top
// ============================================================================

`timescale 1ns/1ps

module scan_top_tb;

  import netlist_check_pkg::*;

  // Both clocks shift at 100 MHz
  localparam real PERIOD_NS = 10.0;

  logic          shift_clk;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;
  logic [7:0]    win_ready;
  logic [7:0]    uop_valid;
  logic [23:0]   uop_kind;
  logic [767:0]  uop_data;
  logic [63:0]   uop_offset;
  logic          rp_ack;
  logic [31:0]   rp_rdata;

  // Functional inputs stay unknown, since shift must not depend on them.
  // Isolation is off, so that chains 4 to 7 pass their clamps.
  dec_top dut (
    .clk              (shift_clk),
    .rst_n            (1'bx),
    .win_valid        ('x),
    .win_bytes        ('x),
    .win_start        ('x),
    .win_end          ('x),
    .win_flush        (1'bx),
    .win_flush_offset ('x),
    .win_ready        (win_ready),
    .uop_valid        (uop_valid),
    .uop_kind         (uop_kind),
    .uop_data         (uop_data),
    .uop_offset       (uop_offset),
    .crd_return       ('x),
    .rp_clk           (shift_clk),
    .rp_rst_n         (1'bx),
    .rp_req           (1'bx),
    .rp_write         (1'bx),
    .rp_addr          ('x),
    .rp_wdata         ('x),
    .rp_ack           (rp_ack),
    .rp_rdata         (rp_rdata),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_iso         (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  initial begin
    shift_clk = 1'b0;
    forever #(PERIOD_NS / 2) shift_clk = ~shift_clk;
  end

  initial begin
    int cycles;
    bit good;

    read_chains(CHAINS);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_known[chain]) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (chain_length[chain] + PATTERN_BITS > cycles) begin
        cycles = chain_length[chain] + PATTERN_BITS;
      end
    end
    scan_in = 'x;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        judge_shift(chain, cycle, scan_out[chain]);
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'bx;
      end
    end

    good = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      good &= report_shift(chain);
    end
    if (good) begin
      $display("SCAN PASS: %0d chains in %0d cycles", CHAINS, cycles);
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
