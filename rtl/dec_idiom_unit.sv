// ============================================================================
// dec_idiom_unit.sv : micro-op kinds and rename-only markers
// ============================================================================

module dec_idiom_unit (
  input  logic            clk,
  input  logic            advance,
  input  logic [7:0]      s0_valid,
  input  logic [7:0]      s0_update,
  input  logic [7:0][1:0] s0_idiom,
  input  logic [7:0]      s0_ucode,
  output logic [7:0][2:0] s1_kind
);

  localparam logic [1:0] IDIOM_ZERO = 2'd1;
  localparam logic [1:0] IDIOM_MOVE = 2'd2;
  localparam logic [1:0] IDIOM_NOP  = 2'd3;

  localparam logic [2:0] KIND_ORDINARY  = 3'd0;
  localparam logic [2:0] KIND_STACK     = 3'd2;
  localparam logic [2:0] KIND_ZERO      = 3'd3;
  localparam logic [2:0] KIND_MOVE      = 3'd4;
  localparam logic [2:0] KIND_MICROCODE = 3'd5;
  localparam logic [2:0] KIND_NOP       = 3'd6;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    logic [2:0] kind;

    always_comb begin
      if (s0_ucode[lane]) begin
        kind = KIND_MICROCODE;
      end else if (s0_update[lane]) begin
        kind = KIND_STACK;
      end else if (s0_idiom[lane] == IDIOM_ZERO) begin
        kind = KIND_ZERO;
      end else if (s0_idiom[lane] == IDIOM_MOVE) begin
        kind = KIND_MOVE;
      end else if (s0_idiom[lane] == IDIOM_NOP) begin
        kind = KIND_NOP;
      end else begin
        kind = KIND_ORDINARY;
      end
    end

    always_ff @(posedge clk) begin
      if (advance && s0_valid[lane]) begin
        s1_kind[lane] <= kind;
      end
    end

  end

endmodule
