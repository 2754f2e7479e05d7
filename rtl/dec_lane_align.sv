// ============================================================================
// dec_lane_align.sv : window bytes from the start mark
// ============================================================================

module dec_lane_align (
  input  logic [15:0][7:0] window,
  input  logic [15:0]      first_start,
  output logic [10:0][7:0] aligned
);

  logic [25:0][7:0] padded;

  // Zeros past byte 15
  assign padded = {80'b0, window};

  always_comb begin
    aligned = '0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 11; j++) begin
        aligned[j] = aligned[j] | ({8{first_start[i]}} & padded[i + j]);
      end
    end
  end

endmodule
