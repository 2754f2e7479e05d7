// ============================================================================
// reset_tb.sv : four-state reset of the top's netlist
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS    = 1.111;
  localparam real RP_CLK_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES     = 4;
  localparam int  WATCH_NS         = 400;

  // Inputs change this long after their clock's rising edge
  localparam real INPUT_DELAY_NS = 0.1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          rp_clk;
  logic          rp_rst_n;
  logic [7:0]    win_ready;
  logic [7:0]    uop_valid;
  logic [23:0]   uop_kind;
  logic [767:0]  uop_data;
  logic [63:0]   uop_offset;
  logic          rp_ack;
  logic [31:0]   rp_rdata;
  logic [8:0]    scan_out;

  // Control inputs idle, data inputs unknown
  dec_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .win_valid        (8'h00),
    .win_bytes        ('x),
    .win_start        ('x),
    .win_end          ('x),
    .win_flush        (1'b0),
    .win_flush_offset ('x),
    .win_ready        (win_ready),
    .uop_valid        (uop_valid),
    .uop_kind         (uop_kind),
    .uop_data         (uop_data),
    .uop_offset       (uop_offset),
    .crd_return       (4'h0),
    .rp_clk           (rp_clk),
    .rp_rst_n         (rp_rst_n),
    .rp_req           (1'b0),
    .rp_write         (1'bx),
    .rp_addr          ('x),
    .rp_wdata         ('x),
    .rp_ack           (rp_ack),
    .rp_rdata         (rp_rdata),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_iso         (1'b0),
    .scan_in          ('x),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // rp_clk runs off the core clock's grid
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    rp_clk = 1'b0;
    #3.7;
    forever #(RP_CLK_PERIOD_NS / 2) rp_clk = ~rp_clk;
  end

  // Both resets start together at power-on and each is held for the
  // interface's four cycles of its own clock, so the core reset ends first.
  // +core_after_port holds it until the port reset has ended, and
  // +skip_core_reset is the check's own failing case.
  bit  core_released;
  bit  port_released;
  real core_release_ns;
  real port_release_ns;

  initial begin
    rst_n = $test$plusargs("skip_core_reset") ? 1'b1 : 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    if ($test$plusargs("core_after_port")) begin
      wait (port_released);
      @(posedge clk);
    end
    #(INPUT_DELAY_NS) rst_n = 1'b1;
    core_release_ns = $realtime;
    core_released = 1;
  end

  initial begin
    rp_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge rp_clk);
    #(INPUT_DELAY_NS) rp_rst_n = 1'b1;
    port_release_ns = $realtime;
    port_released = 1;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  int core_samples;
  int port_samples;
  int unknown_ready;
  int unknown_valid;
  int unknown_kind;
  int unknown_ack;

  function automatic void note(string name, string shown, ref int count);
    if (count == 0) begin
      $display("%s unknown at %0.3f ns: %s", name, $realtime, shown);
    end
    count++;
  endfunction

  // Sampled at the falling edge of the output's own clock
  always @(negedge clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown(win_ready)) begin
        note("win_ready", $sformatf("%b", win_ready), unknown_ready);
      end
      if ($isunknown(uop_valid)) begin
        note("uop_valid", $sformatf("%b", uop_valid), unknown_valid);
      end
      if ($isunknown(uop_kind)) begin
        note("uop_kind", $sformatf("%b", uop_kind), unknown_kind);
      end
    end
  end

  always @(negedge rp_clk) begin
    if (port_released) begin
      port_samples++;
      if ($isunknown(rp_ack)) begin
        note("rp_ack", $sformatf("%b", rp_ack), unknown_ack);
      end
    end
  end

  initial begin
    wait (core_released && port_released);
    #(WATCH_NS);
    $display("core reset released at %0.3f ns, port reset at %0.3f ns", core_release_ns, port_release_ns);
    $display("%0d core samples: win_ready %0d unknown, uop_valid %0d, uop_kind %0d",
             core_samples, unknown_ready, unknown_valid, unknown_kind);
    $display("%0d port samples: rp_ack %0d unknown", port_samples, unknown_ack);
    if (unknown_ready + unknown_valid + unknown_kind + unknown_ack == 0) begin
      $display("RESET PASS: no control output unknown after reset");
    end else begin
      $error("RESET FAIL: a control output is unknown after reset");
    end
    $finish;
  end

endmodule
