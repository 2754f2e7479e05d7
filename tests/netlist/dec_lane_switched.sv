// ============================================================================
// dec_lane_switched.sv : lane tile whose outputs are unknown while unpowered
// ============================================================================

module dec_lane_switched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         win_valid,
  input  logic         win_ready,
  input  logic [127:0] win_bytes,
  input  logic [15:0]  win_start,
  input  logic [15:0]  win_end,
  input  logic         hold,
  input  logic         take,
  input  logic         flush,
  output logic         out_valid,
  output logic [95:0]  out_uop,
  output logic [14:0]  out_side,
  output logic         busy,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  import netlist_check_pkg::*;

  logic        tile_valid;
  logic [95:0] tile_uop;
  logic [14:0] tile_side;
  logic        tile_busy;
  logic        tile_scan_out;

  dec_lane u_tile (
    .clk       (clk),
    .rst_n     (rst_n),
    .win_valid (win_valid),
    .win_ready (win_ready),
    .win_bytes (win_bytes),
    .win_start (win_start),
    .win_end   (win_end),
    .hold      (hold),
    .take      (take),
    .flush     (flush),
    .out_valid (tile_valid),
    .out_uop   (tile_uop),
    .out_side  (tile_side),
    .busy      (tile_busy),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (tile_scan_out)
  );

  // Every output floats while VDD_SW is off
  assign out_valid = east_off ? 'x : tile_valid;
  assign out_uop   = east_off ? 'x : tile_uop;
  assign out_side  = east_off ? 'x : tile_side;
  assign busy      = east_off ? 'x : tile_busy;
  assign scan_out  = east_off ? 'x : tile_scan_out;

endmodule
