// ============================================================================
// dec_flow_ctrl.sv : band stage enables, hold and window ready
// ============================================================================

module dec_flow_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       win_flush,
  input  logic [7:0] win_flush_offset,
  input  logic       s2_any,
  input  logic       s2_accept,
  input  logic       first_row,
  input  logic [7:0] lane_ready,
  output logic       advance,
  output logic       s2_moves,
  output logic       flush,
  output logic [7:0] flush_offset,
  output logic       hold,
  output logic [7:0] win_ready
);

  // Stage enables, from band registers only. A flush empties the band, so it
  // advances in that cycle and the tiles do not stop behind it.
  assign s2_moves = ~s2_any | s2_accept;
  assign advance  = (s2_moves & ~first_row) | flush;

  // Flush capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= win_flush;
    end
  end

  always_ff @(posedge clk) begin
    flush_offset <= win_flush_offset;
  end

  // Tiles stop one cycle after the band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= ~advance;
    end
  end

  // North strip copy of hold, masked by lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_ready <= 8'd0;
    end else begin
      win_ready <= lane_ready & {8{advance}};
    end
  end

endmodule
