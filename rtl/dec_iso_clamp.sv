// ============================================================================
// dec_iso_clamp.sv : isolation clamp wrapper, AND to zero
// ============================================================================

module dec_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  assign data_out = data_in & {WIDTH{~iso_en}};

endmodule
