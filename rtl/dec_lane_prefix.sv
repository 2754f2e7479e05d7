// ============================================================================
// dec_lane_prefix.sv : prefix run and opcode position
// ============================================================================

module dec_lane_prefix (
  input  logic [15:0][7:0] window,
  input  logic [15:0]      start_marks,
  output logic [15:0]      opcode_at,
  output logic             rex_present,
  output logic [3:0]       rex_bits,
  output logic             rex_seen,
  output logic             operand_66,
  output logic             address_67,
  output logic             lock,
  output logic             repeat_prefix,
  output logic [1:0]       legacy_pp,
  output logic [1:0]       segment
);

  logic [15:0] segment_byte;
  logic [15:0] fs_byte;
  logic [15:0] gs_byte;
  logic [15:0] byte_66;
  logic [15:0] byte_67;
  logic [15:0] byte_f0;
  logic [15:0] byte_f2;
  logic [15:0] byte_f3;
  logic [15:0] rex_byte;
  logic [15:0] prefix_byte;
  logic [15:0] run_generate;
  logic [15:0] run_propagate;
  logic [15:0] in_prefixes;
  logic [15:0] segment_in;
  logic [15:0] segment_later;
  logic [15:0] segment_last;
  logic [15:0] repeat_in;
  logic [15:0] repeat_later;
  logic [15:0] repeat_last;
  logic [15:0] rex_at;
  logic        last_f2;
  logic        last_f3;

  // Byte classes
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      segment_byte[i] = window[i] inside {8'h26, 8'h2E, 8'h36, 8'h3E, 8'h64, 8'h65};
      fs_byte[i]      = window[i] == 8'h64;
      gs_byte[i]      = window[i] == 8'h65;
      byte_66[i]      = window[i] == 8'h66;
      byte_67[i]      = window[i] == 8'h67;
      byte_f0[i]      = window[i] == 8'hF0;
      byte_f2[i]      = window[i] == 8'hF2;
      byte_f3[i]      = window[i] == 8'hF3;
      rex_byte[i]     = window[i][7:4] == 4'h4;
    end
  end

  assign prefix_byte = segment_byte | byte_66 | byte_67 | byte_f0 | byte_f2 | byte_f3 | rex_byte;

  // Prefix run from the start mark
  // A byte is reached when a start mark lies at or below it with only prefixes
  // between. The start marks seed the scan directly, because a window with
  // several start marks goes to microcode whatever the scan gives.
  always_comb begin
    run_generate  = start_marks;
    run_propagate = prefix_byte << 1;
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      run_generate  = run_generate | (run_propagate & (run_generate << distance));
      run_propagate = run_propagate & (run_propagate << distance);
    end
  end

  assign opcode_at   = run_generate & ~prefix_byte;
  assign in_prefixes = run_generate & prefix_byte;

  // Prefixes present
  assign operand_66    = |(in_prefixes & byte_66);
  assign address_67    = |(in_prefixes & byte_67);
  assign lock          = |(in_prefixes & byte_f0);
  assign repeat_prefix = |repeat_in;
  assign rex_seen      = |(in_prefixes & rex_byte);

  // Last segment and repeat prefixes
  assign segment_in = in_prefixes & segment_byte;
  assign repeat_in  = in_prefixes & (byte_f2 | byte_f3);

  always_comb begin
    segment_later = segment_in >> 1;
    repeat_later  = repeat_in >> 1;
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      segment_later = segment_later | (segment_later >> distance);
      repeat_later  = repeat_later | (repeat_later >> distance);
    end
  end

  assign segment_last = segment_in & ~segment_later;
  assign repeat_last  = repeat_in & ~repeat_later;

  assign segment = {|(segment_last & gs_byte), |(segment_last & fs_byte)};

  assign last_f2   = |(repeat_last & byte_f2);
  assign last_f3   = |(repeat_last & byte_f3);
  assign legacy_pp = {last_f2 | last_f3, last_f2 | (~last_f3 & operand_66)};

  // REX just ahead of the opcode
  assign rex_at      = (opcode_at >> 1) & in_prefixes & rex_byte;
  assign rex_present = |rex_at;

  always_comb begin
    rex_bits = 4'b0;
    for (int i = 0; i < 16; i++) begin
      rex_bits = rex_bits | ({4{rex_at[i]}} & window[i][3:0]);
    end
  end

endmodule
