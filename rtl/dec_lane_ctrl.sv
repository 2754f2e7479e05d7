// ============================================================================
// dec_lane_ctrl.sv : lane resets, lane ready mask and isolation
// ============================================================================

module dec_lane_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_iso,
  input  logic       narrow,
  input  logic       ctrl_iso,
  input  logic [3:0] lane_enable,
  input  logic [3:0] east_busy,
  output logic [7:0] lane_rst_n,
  output logic [7:0] lane_ready,
  output logic       iso_enable,
  output logic       east_idle,
  output logic [3:0] east_in_reset
);

  // ==========================================================================
  // Lane resets
  // ==========================================================================

  logic [3:0] east_enabled;

  assign east_enabled = lane_enable | {4{test_mode}};

  // West lanes leave reset with the core. Each tile keeps a register of its
  // own, placed beside it, so the equal registers must not be joined.
  for (genvar lane = 0; lane < 4; lane++) begin : g_west

    (* keep *) logic reset_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_q <= 1'b0;
      end else begin
        reset_q <= 1'b1;
      end
    end

    assign lane_rst_n[lane] = reset_q;

  end

  // East lanes stay in reset for 16 cycles after they are enabled
  for (genvar east = 0; east < 4; east++) begin : g_east

    logic [4:0] settle_count;

    always_ff @(posedge clk) begin
      if (!rst_n || !lane_enable[east]) begin
        settle_count <= 5'd0;
      end else if (!settle_count[4]) begin
        settle_count <= settle_count + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_rst_n[east + 4] <= 1'b0;
      end else begin
        lane_rst_n[east + 4] <= test_mode | (lane_enable[east] & settle_count[4]);
      end
    end

  end

  assign east_in_reset = ~lane_rst_n[7:4];

  // ==========================================================================
  // Lane ready mask
  // ==========================================================================

  logic decoder_stopped;
  logic west_ready;
  logic east_ready;

  // An enabled lane in reset stops every lane
  assign decoder_stopped = ~rst_n | ~(&lane_rst_n[3:0]) | (|(east_enabled & east_in_reset));

  // Wide only with every east lane enabled and not isolated, so the mask is
  // only ever 0x00, 0x0F or 0xFF
  assign west_ready = ~decoder_stopped;
  assign east_ready = west_ready & ~narrow & ~iso_enable & (&east_enabled);

  assign lane_ready = {{4{east_ready}}, {4{west_ready}}};

  // ==========================================================================
  // Isolation and east status
  // ==========================================================================

  assign iso_enable = test_mode ? scan_iso : ctrl_iso;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_idle <= 1'b1;
    end else begin
      east_idle <= ~(|east_busy);
    end
  end

endmodule
