// ============================================================================
// dec_reset_sync.sv : reset synchronizer wrapper
// ============================================================================

module dec_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assertion and release both wait two edges, since every flop resets synchronously
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
