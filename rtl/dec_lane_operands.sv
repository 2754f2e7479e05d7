// ============================================================================
// dec_lane_operands.sv : ModRM, SIB, displacement, immediate and length
// ============================================================================

module dec_lane_operands (
  input  logic [15:3][7:0] window,
  input  logic [15:0]      end_marks,
  input  logic [16:1]      modrm_at,
  input  logic [7:0]       modrm,
  input  logic [7:0]       sib,
  input  logic [2:0]       opcode_low,
  input  logic             has_modrm,
  input  logic             opcode_register,
  input  logic [3:0]       imm_size,
  input  logic             ext_r,
  input  logic             ext_x,
  input  logic             ext_b,
  input  logic             vex,
  input  logic [3:0]       vex_register,
  input  logic             vex_length,
  output logic             length_ok,
  output logic [1:0]       amode,
  output logic [3:0]       reg_number,
  output logic [3:0]       base_number,
  output logic [3:0]       index_number,
  output logic [1:0]       scale,
  output logic [31:0]      displacement,
  output logic [31:0]      immediate,
  output logic [4:0][7:0]  tail_head,
  output logic             reg_is_rsp,
  output logic             rm_is_rsp,
  output logic             opreg_is_rsp,
  output logic             base_is_rsp,
  output logic             base_near_limit
);

  logic [25:3][7:0] padded_window;
  logic [30:0]      padded_end;
  logic [9:0][7:0]  tail;
  logic [14:0]      tail_end;
  logic [1:0]       mode;
  logic [2:0]       rm;
  logic [2:0]       reg_field;
  logic             register_form;
  logic             memory;
  logic             with_sib;
  logic             rip_relative;
  logic             no_base;
  logic             disp_1;
  logic             disp_4;
  logic             no_imm;
  logic [6:0]       immediate_at;
  logic [3:0][7:0]  imm_bytes;
  logic [7:0]       disp_low;
  logic [31:0]      disp_word;
  logic [31:0]      legacy_immediate;
  logic             index_present;

  assign mode      = modrm[7:6];
  assign reg_field = modrm[5:3];
  assign rm        = modrm[2:0];

  // Bytes and end marks from the ModRM position
  // tail[0] and tail[1] are the ModRM and SIB bytes that decode A selected,
  // and the ModRM byte is never byte 0. The end marks start one byte earlier,
  // at the last opcode byte.
  assign padded_window = {80'b0, window};
  assign padded_end    = {15'b0, end_marks};

  always_comb begin
    tail     = '0;
    tail_end = '0;
    tail[0]  = modrm;
    tail[1]  = sib;
    for (int i = 1; i < 17; i++) begin
      for (int k = 2; k < 10; k++) begin
        tail[k] = tail[k] | ({8{modrm_at[i]}} & padded_window[i + k]);
      end
      for (int k = 0; k < 15; k++) begin
        tail_end[k] = tail_end[k] | (modrm_at[i] & padded_end[i - 1 + k]);
      end
    end
  end

  assign tail_head = tail[4:0];

  // Addressing form
  assign register_form = has_modrm & (mode == 2'b11);
  assign memory        = has_modrm & (mode != 2'b11);
  assign with_sib      = memory & (rm == 3'd4);
  assign rip_relative  = memory & (mode == 2'b00) & (rm == 3'd5);
  assign no_base       = with_sib & (mode == 2'b00) & (sib[2:0] == 3'd5);
  assign disp_1        = memory & (mode == 2'b01);
  assign disp_4        = memory & ((mode == 2'b10) | rip_relative | no_base);

  assign amode = {rip_relative | no_base, memory & ~rip_relative};

  // Immediate position in the tail, one-hot (4 cannot occur)
  assign immediate_at[0] = ~has_modrm;
  assign immediate_at[1] = has_modrm & ~with_sib & ~disp_1 & ~disp_4;
  assign immediate_at[2] = (with_sib & ~disp_1 & ~disp_4) | (~with_sib & disp_1);
  assign immediate_at[3] = with_sib & disp_1;
  assign immediate_at[4] = 1'b0;
  assign immediate_at[5] = ~with_sib & disp_4;
  assign immediate_at[6] = with_sib & disp_4;

  // Length against the end mark
  assign no_imm = imm_size == 4'b0;

  always_comb begin
    length_ok = 1'b0;
    for (int a = 0; a < 7; a++) begin
      length_ok = length_ok | (immediate_at[a] & ((no_imm & tail_end[a])
                                                | (imm_size[0] & tail_end[a + 1])
                                                | (imm_size[1] & tail_end[a + 2])
                                                | (imm_size[2] & tail_end[a + 4])
                                                | (imm_size[3] & tail_end[a + 8])));
    end
  end

  // Immediate
  always_comb begin
    imm_bytes = '0;
    for (int a = 0; a < 7; a++) begin
      for (int j = 0; j < 4; j++) begin
        imm_bytes[j] = imm_bytes[j] | ({8{immediate_at[a]}} & tail[a + j]);
      end
    end
  end

  assign legacy_immediate[7:0]   = {8{~no_imm}} & imm_bytes[0];
  assign legacy_immediate[15:8]  = {8{~no_imm & ~imm_size[0]}} & imm_bytes[1];
  assign legacy_immediate[31:16] = {16{imm_size[2] | imm_size[3]}} & {imm_bytes[3], imm_bytes[2]};

  assign immediate = vex ? {19'b0, vex_length, vex_register, {8{imm_size[0]}} & imm_bytes[0]} : legacy_immediate;

  // Displacement, or the upper half of a 64-bit immediate
  assign disp_low  = with_sib ? tail[2] : tail[1];
  assign disp_word = with_sib ? {tail[5], tail[4], tail[3], tail[2]} : {tail[4], tail[3], tail[2], tail[1]};

  always_comb begin
    if (disp_4) begin
      displacement = disp_word;
    end else if (disp_1) begin
      displacement = {{24{disp_low[7]}}, disp_low};
    end else if (imm_size[3]) begin
      displacement = {tail[7], tail[6], tail[5], tail[4]};
    end else begin
      displacement = 32'b0;
    end
  end

  // Register numbers
  assign index_present = with_sib & ((sib[5:3] != 3'd4) | ext_x);

  assign reg_number   = has_modrm ? {ext_r, reg_field} : (opcode_register ? {ext_b, opcode_low} : 4'd0);
  assign base_number  = (register_form | (memory & ~rip_relative & ~no_base)) ? {ext_b, with_sib ? sib[2:0] : rm} : 4'd0;
  assign index_number = index_present ? {ext_x, sib[5:3]} : 4'd4;
  assign scale        = with_sib ? sib[7:6] : 2'd0;

  // Stack pointer operands
  assign reg_is_rsp   = has_modrm & ~ext_r & (reg_field == 3'd4);
  assign rm_is_rsp    = register_form & ~ext_b & (rm == 3'd4);
  assign opreg_is_rsp = opcode_register & ~ext_b & (opcode_low == 3'd4);
  assign base_is_rsp  = with_sib & ~ext_b & (sib[2:0] == 3'd4);

  // Displacements within 128 of either 32-bit limit
  assign base_near_limit = base_is_rsp & (mode == 2'b10)
                         & (((tail[5] == 8'h7F) & (tail[4] == 8'hFF) & (tail[3] == 8'hFF) & tail[2][7])
                          | ((tail[5] == 8'h80) & (tail[4] == 8'h00) & (tail[3] == 8'h00) & ~tail[2][7]));

endmodule
