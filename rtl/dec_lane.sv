// ============================================================================
// dec_lane.sv : lane tile, one x86 instruction a cycle
// ============================================================================

module dec_lane (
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
  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_out
);

  // Window pairs that decode reads
  // Decode reads no byte ahead of the first start mark (byte 0 where there
  // is none), and beyond byte start + 10, which bounds the microcode bytes,
  // only bytes up to the last end mark. A pair of bytes that it cannot read
  // keeps its old value, so that its registers and the byte selects behind
  // them do not switch. Each pair's term is a flat OR of marks, since the
  // marks reach the input register's gates from the tile's pins; pairs 5 to
  // 7 take their first byte's bound, which loads a pair now and then that
  // is not read.
  function automatic logic [7:0] pairs_read(logic [15:0] start_marks, logic [15:0] end_marks);
    logic no_start;
    no_start = start_marks == 16'b0;
    for (int pair = 0; pair < 6; pair++) begin
      pairs_read[pair] = no_start | (|(start_marks & ((16'd4 << (2 * pair)) - 16'd1)));
    end
    pairs_read[6] = (no_start | (|start_marks[13:0])) & (~(|start_marks[1:0]) | (|end_marks[15:12]));
    pairs_read[7] = (no_start | (|start_marks[15:0])) & (~(|start_marks[3:0]) | (|end_marks[15:14]));
  endfunction

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic             input_valid;
  logic             input_valid_next;
  logic [15:0][7:0] input_window;
  logic [15:0]      input_start;
  logic [15:0]      input_end;
  logic             window_load;
  logic             input_clk;

  assign window_load = win_valid & win_ready & ~hold;

  // A flush drops this entry on its way into decode A, or here while it holds
  always_comb begin
    input_valid_next = input_valid;
    if (!hold) begin
      input_valid_next = win_valid & win_ready;
    end else if (flush) begin
      input_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  dec_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_start <= win_start;
    input_end   <= win_end;
  end

  logic [7:0] input_pairs;

  assign input_pairs = pairs_read(win_start, win_end);

  for (genvar pair = 0; pair < 8; pair++) begin : g_input_pair

    logic            pair_clk;
    logic [1:0][7:0] pair_bytes;

    dec_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (window_load & input_pairs[pair]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_bytes <= win_bytes[16 * pair +: 16];
    end

    assign input_window[2 * pair +: 2] = pair_bytes;

  end

  // ==========================================================================
  // Decode A: marks, prefixes, opcode map and opcode
  // ==========================================================================

  logic [15:0] first_start;
  logic        marks_bad;
  logic        full_window;
  logic [3:0]  marked_length;
  logic [15:0] opcode_at;
  logic        rex_present;
  logic [3:0]  rex_bits;
  logic        rex_seen;
  logic        operand_66;
  logic        address_67;
  logic        lock;
  logic        repeat_prefix;
  logic [1:0]  legacy_pp;
  logic [1:0]  segment;
  logic [2:0]  space;
  logic [7:0]  opcode;
  logic [7:0]  modrm;
  logic [7:0]  sib;
  logic [16:1] modrm_at;
  logic        vex;
  logic        ext_r;
  logic        ext_x;
  logic        ext_b;
  logic        wide;
  logic [1:0]  pp;
  logic [3:0]  vex_register;
  logic        vex_length;
  logic        escape_ucode;
  logic        early_ucode;

  dec_lane_marks u_marks (
    .start_marks   (input_start),
    .end_marks     (input_end),
    .first_start   (first_start),
    .marks_bad     (marks_bad),
    .full_window   (full_window),
    .marked_length (marked_length)
  );

  dec_lane_prefix u_prefix (
    .window        (input_window),
    .start_marks   (input_start),
    .opcode_at     (opcode_at),
    .rex_present   (rex_present),
    .rex_bits      (rex_bits),
    .rex_seen      (rex_seen),
    .operand_66    (operand_66),
    .address_67    (address_67),
    .lock          (lock),
    .repeat_prefix (repeat_prefix),
    .legacy_pp     (legacy_pp),
    .segment       (segment)
  );

  dec_lane_map u_map (
    .window       (input_window),
    .opcode_at    (opcode_at),
    .rex_bits     (rex_bits),
    .legacy_pp    (legacy_pp),
    .space        (space),
    .opcode       (opcode),
    .modrm        (modrm),
    .sib          (sib),
    .modrm_at     (modrm_at),
    .vex          (vex),
    .ext_r        (ext_r),
    .ext_x        (ext_x),
    .ext_b        (ext_b),
    .wide         (wide),
    .pp           (pp),
    .vex_register (vex_register),
    .vex_length   (vex_length),
    .escape_ucode (escape_ucode)
  );

  // Prefix and mark rules that send an instruction to microcode
  assign early_ucode = marks_bad
                     | full_window
                     | address_67
                     | lock
                     | (operand_66 & repeat_prefix)
                     | (vex & (operand_66 | repeat_prefix | rex_seen))
                     | escape_ucode;

  logic             a_valid;
  logic             a_valid_next;
  logic             a_clk;
  logic [15:0][7:0] a_window;
  logic [15:0]      a_end;
  logic [15:0]      a_first_start;
  logic [3:0]       a_marked_length;
  logic [16:1]      a_modrm_at;
  logic             a_early_ucode;
  logic [2:0]       a_space;
  logic [7:0]       a_opcode;
  logic [7:0]       a_modrm;
  logic [7:0]       a_sib;
  logic             a_ext_r;
  logic             a_ext_x;
  logic             a_ext_b;
  logic             a_wide;
  logic             a_rex_present;
  logic             a_operand_66;
  logic [1:0]       a_pp;
  logic [1:0]       a_segment;
  logic [3:0]       a_vex_register;
  logic             a_vex_length;

  always_comb begin
    a_valid_next = a_valid;
    if (flush) begin
      a_valid_next = 1'b0;
    end else if (!hold) begin
      a_valid_next = input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= a_valid_next;
    end
  end

  dec_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (~hold & input_valid),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_end           <= input_end;
    a_first_start   <= first_start;
    a_marked_length <= marked_length;
    a_modrm_at      <= modrm_at;
    a_early_ucode   <= early_ucode;
    a_space         <= space;
    a_opcode        <= opcode;
    a_modrm         <= modrm;
    a_sib           <= sib;
    a_ext_r         <= ext_r;
    a_ext_x         <= ext_x;
    a_ext_b         <= ext_b;
    a_wide          <= wide;
    a_rex_present   <= rex_present;
    a_operand_66    <= operand_66;
    a_pp            <= pp;
    a_segment       <= segment;
    a_vex_register  <= vex_register;
    a_vex_length    <= vex_length;
  end

  // Window pairs that decode B can read
  logic [7:0] a_pairs;

  assign a_pairs = pairs_read(input_start, input_end);

  for (genvar pair = 0; pair < 8; pair++) begin : g_window_pair

    logic            pair_clk;
    logic [1:0][7:0] pair_bytes;

    dec_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (~hold & input_valid & a_pairs[pair]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_bytes <= input_window[2 * pair +: 2];
    end

    assign a_window[2 * pair +: 2] = pair_bytes;

  end

  // ==========================================================================
  // Decode B: operands, micro-op fields and side band
  // ==========================================================================

  logic             operand_16;
  logic             listed;
  logic             has_modrm;
  logic             group;
  logic             byte_reg;
  logic             byte_rm;
  logic             byte_opreg;
  logic             opcode_register;
  logic [3:0]       imm_size;
  logic             length_ok;
  logic [1:0]       amode;
  logic [3:0]       reg_number;
  logic [3:0]       base_number;
  logic [3:0]       index_number;
  logic [1:0]       scale;
  logic [31:0]      displacement;
  logic [31:0]      immediate;
  logic [4:0][7:0]  tail_head;
  logic             reg_is_rsp;
  logic             rm_is_rsp;
  logic             opreg_is_rsp;
  logic             base_is_rsp;
  logic             base_near_limit;
  logic             ucode;
  logic [1:0]       stack;
  logic [7:0]       delta;
  logic             fold;
  logic [1:0]       idiom;
  logic             delta_in_disp;
  logic [10:0][7:0] aligned;
  logic [31:0]      disp_field;
  logic [95:0]      decoded_uop;
  logic [95:0]      uop;
  logic [13:0]      side;

  // Operand size 16 needs 0x66 without REX.W
  assign operand_16 = a_operand_66 & ~a_wide;

  dec_lane_opcode u_opcode (
    .space           (a_space),
    .opcode          (a_opcode),
    .modrm           (a_modrm[7:3]),
    .operand_66      (a_operand_66),
    .operand_16      (operand_16),
    .wide            (a_wide),
    .ext_b           (a_ext_b),
    .listed          (listed),
    .has_modrm       (has_modrm),
    .group           (group),
    .byte_reg        (byte_reg),
    .byte_rm         (byte_rm),
    .byte_opreg      (byte_opreg),
    .opcode_register (opcode_register),
    .imm_size        (imm_size)
  );

  dec_lane_operands u_operands (
    .window          (a_window[15:3]),
    .end_marks       (a_end),
    .modrm_at        (a_modrm_at),
    .modrm           (a_modrm),
    .sib             (a_sib),
    .opcode_low      (a_opcode[2:0]),
    .has_modrm       (has_modrm),
    .opcode_register (opcode_register),
    .imm_size        (imm_size),
    .ext_r           (a_ext_r),
    .ext_x           (a_ext_x),
    .ext_b           (a_ext_b),
    .vex             (a_space[2]),
    .vex_register    (a_vex_register),
    .vex_length      (a_vex_length),
    .length_ok       (length_ok),
    .amode           (amode),
    .reg_number      (reg_number),
    .base_number     (base_number),
    .index_number    (index_number),
    .scale           (scale),
    .displacement    (displacement),
    .immediate       (immediate),
    .tail_head       (tail_head),
    .reg_is_rsp      (reg_is_rsp),
    .rm_is_rsp       (rm_is_rsp),
    .opreg_is_rsp    (opreg_is_rsp),
    .base_is_rsp     (base_is_rsp),
    .base_near_limit (base_near_limit)
  );

  dec_lane_class u_class (
    .space           (a_space),
    .pp              (a_pp),
    .opcode          (a_opcode),
    .modrm           (a_modrm[7:2]),
    .early_ucode     (a_early_ucode),
    .listed          (listed),
    .length_ok       (length_ok),
    .has_modrm       (has_modrm),
    .group           (group),
    .byte_reg        (byte_reg),
    .byte_rm         (byte_rm),
    .byte_opreg      (byte_opreg),
    .rex_present     (a_rex_present),
    .operand_16      (operand_16),
    .wide            (a_wide),
    .reg_number      (reg_number),
    .base_number     (base_number),
    .tail_head       (tail_head),
    .reg_is_rsp      (reg_is_rsp),
    .rm_is_rsp       (rm_is_rsp),
    .opreg_is_rsp    (opreg_is_rsp),
    .base_is_rsp     (base_is_rsp),
    .base_near_limit (base_near_limit),
    .ucode           (ucode),
    .stack           (stack),
    .delta           (delta),
    .fold            (fold),
    .idiom           (idiom),
    .delta_in_disp   (delta_in_disp)
  );

  dec_lane_align u_align (
    .window      (a_window),
    .first_start (a_first_start),
    .aligned     (aligned)
  );

  // Micro-op fields
  // A push or call carries its delta as the displacement. It has no memory
  // operand, so the displacement from the operands is zero.
  assign disp_field = displacement | ({32{delta_in_disp}} & {{24{delta[7]}}, delta});

  assign decoded_uop = {immediate,
                        disp_field,
                        a_space,
                        a_opcode,
                        a_pp,
                        a_wide,
                        a_segment,
                        amode,
                        reg_number,
                        base_number,
                        index_number,
                        scale};

  // A microcode micro-op carries eleven bytes and the marked length
  assign uop  = ucode ? {4'b0, a_marked_length, aligned} : decoded_uop;
  assign side = {ucode, idiom, fold, delta, stack};

  logic        b_valid;
  logic        b_valid_next;
  logic        b_clk;
  logic [95:0] b_uop;
  logic [13:0] b_side;

  always_comb begin
    b_valid_next = b_valid;
    if (flush) begin
      b_valid_next = 1'b0;
    end else if (!hold) begin
      b_valid_next = a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= b_valid_next;
    end
  end

  dec_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (~hold & a_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_uop  <= uop;
    b_side <= side;
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic buffer_occupied_next;

  dec_lane_outbuf #(
    .WIDTH (110)
  ) u_outbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .hold          (hold),
    .take          (take),
    .flush         (flush),
    .scan_en       (scan_en),
    .load_valid    (b_valid),
    .load_data     ({b_side, b_uop}),
    .head_valid    (out_valid),
    .head_data     ({out_side[13:0], out_uop}),
    .occupied_next (buffer_occupied_next)
  );

  // ==========================================================================
  // Busy, spare bit and scan
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= input_valid_next | a_valid_next | b_valid_next | buffer_occupied_next;
    end
  end

  // Spare side band bit
  assign out_side[14] = 1'b0;

  assign scan_out = 1'b0;

endmodule
