// ============================================================================
// capture_tb.sv : test capture with the switched tiles unpowered
// ============================================================================

`timescale 1ns/1ps

module capture_tb;

  import netlist_check_pkg::*;

  // Test runs both clocks at 100 MHz
  localparam real PERIOD_NS    = 10.0;
  localparam int  RESET_CYCLES = 8;

  // Chains of the always-on supply
  localparam logic [8:0] ALWAYS_ON = 9'h10F;

  logic          clk;
  logic          rp_clk;
  logic          rst_n;
  logic          rp_rst_n;
  logic          test_mode;
  logic          scan_en;
  logic          scan_iso;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;
  logic [7:0]    win_ready;
  logic [7:0]    uop_valid;
  logic [23:0]   uop_kind;
  logic [767:0]  uop_data;
  logic [63:0]   uop_offset;
  logic          rp_ack;
  logic [31:0]   rp_rdata;

  // The tester drives every other input to a known idle value
  dec_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .win_valid        (8'h00),
    .win_bytes        ('0),
    .win_start        ('0),
    .win_end          ('0),
    .win_flush        (1'b0),
    .win_flush_offset (8'h00),
    .win_ready        (win_ready),
    .uop_valid        (uop_valid),
    .uop_kind         (uop_kind),
    .uop_data         (uop_data),
    .uop_offset       (uop_offset),
    .crd_return       (4'h0),
    .rp_clk           (rp_clk),
    .rp_rst_n         (rp_rst_n),
    .rp_req           (1'b0),
    .rp_write         (1'b0),
    .rp_addr          (4'h0),
    .rp_wdata         (32'h0),
    .rp_ack           (rp_ack),
    .rp_rdata         (rp_rdata),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_iso         (scan_iso),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // One cycle of both clocks, which are low when it starts and ends, so that
  // inputs change and outputs are read away from the edges
  task automatic pulse();
    #(PERIOD_NS / 4);
    clk = 1'b1;
    rp_clk = 1'b1;
    #(PERIOD_NS / 2);
    clk = 1'b0;
    rp_clk = 1'b0;
    #(PERIOD_NS / 4);
  endtask

  int unknown_bits [CHAINS];

  initial begin
    int cycles;
    bit good;

    read_chains(CHAINS);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_known[chain]) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (ALWAYS_ON[chain] && chain_length[chain] > cycles) begin
        cycles = chain_length[chain];
      end
    end

    // VDD_SW is off throughout
    east_off = 1;
    clk = 1'b0;
    rp_clk = 1'b0;
    scan_in = '0;

    // Power-on reset in functional mode leaves the ISO bit set
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_iso = 1'b0;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    repeat (RESET_CYCLES) pulse();
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    repeat (4) pulse();

    // Load every chain with the clamps held by scan_iso
    test_mode = 1'b1;
    scan_iso = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      pulse();
    end

    // One capture
    scan_en = 1'b0;
    pulse();

    // Unload, the first bit already at the outputs
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ALWAYS_ON[chain] && cycle < chain_length[chain] && $isunknown(scan_out[chain])) begin
          unknown_bits[chain]++;
        end
      end
      pulse();
    end

    good = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ALWAYS_ON[chain]) begin
        $display("chain %0d: %0d bits unloaded, %0d unknown", chain, chain_length[chain], unknown_bits[chain]);
        good &= unknown_bits[chain] == 0;
      end
    end
    if (good) begin
      $display("CAPTURE PASS: the always-on chains unload no unknown");
    end else begin
      $error("CAPTURE FAIL: the always-on chains unload unknowns");
    end
    $finish;
  end

endmodule
