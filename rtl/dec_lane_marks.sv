// ============================================================================
// dec_lane_marks.sv : start and end mark checks
// ============================================================================

module dec_lane_marks (
  input  logic [15:0] start_marks,
  input  logic [15:0] end_marks,
  output logic [15:0] first_start,
  output logic        marks_bad,
  output logic        full_window,
  output logic [3:0]  marked_length
);

  logic [15:0] start_below;
  logic [15:0] end_below;
  logic        no_start;
  logic        no_end;
  logic        several_starts;
  logic        several_ends;
  logic        end_after_start;
  logic [3:0]  start_position;
  logic [3:0]  end_position;

  // Marks below each byte, by a doubling scan
  always_comb begin
    start_below = start_marks << 1;
    end_below   = end_marks << 1;
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      start_below = start_below | (start_below << distance);
      end_below   = end_below | (end_below << distance);
    end
  end

  // Byte 0 stands in for a missing start mark
  assign no_start    = start_marks == 16'b0;
  assign first_start = (start_marks & ~start_below) | {15'b0, no_start};

  // Mark pattern
  assign no_end          = end_marks == 16'b0;
  assign several_starts  = |(start_marks & start_below);
  assign several_ends    = |(end_marks & end_below);
  assign end_after_start = |(end_marks & (start_marks | start_below));

  assign marks_bad = no_start | several_starts | no_end | several_ends | ~end_after_start;

  // Sixteen marked bytes exceed the longest instruction
  assign full_window = start_marks[0] & end_marks[15];

  // Marked length for microcode
  always_comb begin
    start_position = 4'd0;
    end_position   = 4'd0;
    for (int i = 0; i < 16; i++) begin
      start_position = start_position | ({4{start_marks[i]}} & 4'(i));
      end_position   = end_position | ({4{end_marks[i]}} & 4'(i));
    end
  end

  // Sixteen marked bytes wrap to 0, the value for malformed marks
  assign marked_length = {4{~marks_bad}} & (end_position - start_position + 4'd1);

endmodule
