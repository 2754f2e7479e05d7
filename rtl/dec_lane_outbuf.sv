// ============================================================================
// dec_lane_outbuf.sv : two-entry output buffer
// ============================================================================

module dec_lane_outbuf #(
  parameter int WIDTH = 110
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             take,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             load_valid,
  input  logic [WIDTH-1:0] load_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             occupied_next
);

  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             clear;
  logic             second_load;
  logic             source_valid;
  logic [WIDTH-1:0] source_data;
  logic             head_valid_next;
  logic             second_valid_next;
  logic             head_enable;
  logic             second_enable;
  logic             head_clk;
  logic             second_clk;

  assign clear       = ~rst_n | flush;
  assign second_load = ~hold & ~take;

  // The head reloads from the second entry while decode B holds
  assign source_valid = hold ? second_valid : load_valid;
  assign source_data  = hold ? second_data : load_data;

  // Entry state
  always_comb begin
    head_valid_next   = head_valid;
    second_valid_next = second_valid;
    if (flush) begin
      head_valid_next   = 1'b0;
      second_valid_next = 1'b0;
    end else begin
      if (take) begin
        head_valid_next = source_valid;
      end
      if (second_load) begin
        second_valid_next = load_valid;
      end else if (hold && take) begin
        second_valid_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      second_valid <= second_valid_next;
    end
  end

  assign occupied_next = head_valid_next | second_valid_next;

  // Head entry, all zeros while empty
  // An empty head already holds zeros, so its clock stays off until it loads
  // or empties.
  assign head_enable = clear | (take & (source_valid | head_valid));

  dec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The clock gate relies on an empty head holding zeros. The assertion
  // starts once reset has acted; nothing else reads the flag, so synthesis
  // keeps no cell of it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !head_valid |-> head_data == '0);

  always_ff @(posedge head_clk) begin
    if (clear) begin
      head_data <= '0;
    end else begin
      head_data <= {WIDTH{source_valid}} & source_data;
    end
  end

  // Second entry
  assign second_enable = second_load & load_valid;

  dec_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= load_data;
  end

endmodule
