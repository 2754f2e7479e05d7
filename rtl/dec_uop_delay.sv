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

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    logic        s0_clk;
    logic        s1_clk;
    logic [95:0] s0_uop;
    logic        s0_fold_q;
    logic [1:0]  s0_idiom_q;
    logic        s0_ucode_q;
    logic [95:0] s1_uop_q;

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
      s0_uop     <= lane_uop[lane];
      s0_fold_q  <= lane_fold[lane];
      s0_idiom_q <= lane_idiom[lane];
      s0_ucode_q <= lane_ucode[lane];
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
      s1_uop_q <= s0_uop;
    end

    assign s1_uop[lane] = s1_uop_q;

  end

endmodule
