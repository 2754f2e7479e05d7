// ============================================================================
// icg.sv : clock gate model for the stack engine comparison
// ============================================================================

// The kit's model leaves its delayed inputs undriven under Verilator, which
// ignores the specify block that drives them.
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic latched;
  always_latch if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule
