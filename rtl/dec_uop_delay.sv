// ============================================================================
// dec_uop_delay.sv : micro-op bodies through S0 and S1
// ============================================================================

module dec_uop_delay (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             flush,
  input  logic [7:0]       lane_valid,
  input  logic [7:0][95:0] lane_uop,
  input  logic [7:0]       lane_fold,
  input  logic [7:0][1:0]  lane_idiom,
  input  logic [7:0]       lane_ucode,
  output logic [7:0]       s0_valid,
  output logic [7:0][1:0]  s0_idiom,
  output logic [7:0]       s0_ucode,
  output logic [7:0]       s0_fold,
  output logic [7:0]       s1_valid,
  output logic [7:0][95:0] s1_uop
);

  // The assertions start once reset has acted; nothing else reads the flag,
  // so synthesis keeps no cell of it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    logic        s0_clk;
    logic        s1_clk;
    logic        s0_high_clk;
    logic        s1_high_clk;
    logic [95:0] s0_uop;
    logic [71:0] s0_low;
    logic [95:72] s0_top;
    logic        s0_fold_q;
    logic [1:0]  s0_idiom_q;
    logic        s0_ucode_q;
    logic [95:0] s1_uop_q;
    logic [71:0] s1_low;
    logic [95:72] s1_top;
    logic        lane_high;
    logic        s0_high;
    logic        s1_high;

    // Upper immediate bytes
    // Bits [95:72] are zero in most micro-ops. Their registers are clocked
    // only while the value that they hold or take is not zero, so a run of
    // zeros leaves them still. A flag beside each stage tells that its upper
    // bytes may not be zero; reset sets it, since the bytes start unknown.
    assign lane_high = |lane_uop[lane][95:72];
    assign s0_uop    = {s0_top, s0_low};
    assign s1_uop_q  = {s1_top, s1_low};

    // Valid bits
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        s0_valid[lane] <= 1'b0;
        s1_valid[lane] <= 1'b0;
      end else if (advance) begin
        s0_valid[lane] <= lane_valid[lane];
        s1_valid[lane] <= s0_valid[lane];
      end
    end

    // S0 body
    dec_clock_gate u_s0_gate (
      .clk         (clk),
      .enable      (advance & lane_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (s0_clk)
    );

    always_ff @(posedge s0_clk) begin
      s0_low       <= lane_uop[lane][71:0];
      s0_fold_q    <= lane_fold[lane];
      s0_idiom_q   <= lane_idiom[lane];
      s0_ucode_q   <= lane_ucode[lane];
    end

    dec_clock_gate u_s0_high_gate (
      .clk         (clk),
      .enable      (~rst_n | (advance & lane_valid[lane] & (lane_high | s0_high))),
      .test_enable (scan_en),
      .gated_clk   (s0_high_clk)
    );

    always_ff @(posedge s0_high_clk) begin
      s0_top <= lane_uop[lane][95:72];
      if (!rst_n) begin
        s0_high <= 1'b1;
      end else begin
        s0_high <= lane_high;
      end
    end

    assign s0_fold[lane]  = s0_fold_q;
    assign s0_idiom[lane] = s0_idiom_q;
    assign s0_ucode[lane] = s0_ucode_q;

    // S1 body
    dec_clock_gate u_s1_gate (
      .clk         (clk),
      .enable      (advance & s0_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (s1_clk)
    );

    always_ff @(posedge s1_clk) begin
      s1_low <= s0_low;
    end

    dec_clock_gate u_s1_high_gate (
      .clk         (clk),
      .enable      (~rst_n | (advance & s0_valid[lane] & (s0_high | s1_high))),
      .test_enable (scan_en),
      .gated_clk   (s1_high_clk)
    );

    always_ff @(posedge s1_high_clk) begin
      s1_top <= s0_top;
      if (!rst_n) begin
        s1_high <= 1'b1;
      end else begin
        s1_high <= s0_high;
      end
    end

    // A clear flag stands for zero upper bytes, which the clock gates rely on
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !s0_high |-> s0_top == '0);
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !s1_high |-> s1_top == '0);

    assign s1_uop[lane] = s1_uop_q;

  end

endmodule
