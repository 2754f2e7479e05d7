// ============================================================================
// dec_lane_class.sv : microcode, stack and idiom classes
// ============================================================================

module dec_lane_class (
  input  logic [2:0]      space,
  input  logic [1:0]      pp,
  input  logic [7:0]      opcode,
  input  logic [7:2]      modrm,
  input  logic            early_ucode,
  input  logic            listed,
  input  logic            length_ok,
  input  logic            has_modrm,
  input  logic            group,
  input  logic            byte_reg,
  input  logic            byte_rm,
  input  logic            byte_opreg,
  input  logic            rex_present,
  input  logic            operand_16,
  input  logic            wide,
  input  logic [3:0]      reg_number,
  input  logic [3:0]      base_number,
  input  logic [4:0][7:0] tail_head,
  input  logic            reg_is_rsp,
  input  logic            rm_is_rsp,
  input  logic            opreg_is_rsp,
  input  logic            base_is_rsp,
  input  logic            base_near_limit,
  output logic            ucode,
  output logic [1:0]      stack,
  output logic [7:0]      delta,
  output logic            fold,
  output logic [1:0]      idiom,
  output logic            delta_in_disp
);

  localparam logic [1:0] STACK_NONE   = 2'd0;
  localparam logic [1:0] STACK_UPDATE = 2'd1;
  localparam logic [1:0] STACK_READ   = 2'd2;
  localparam logic [1:0] STACK_WRITE  = 2'd3;

  localparam logic [1:0] IDIOM_NONE = 2'd0;
  localparam logic [1:0] IDIOM_ZERO = 2'd1;
  localparam logic [1:0] IDIOM_MOVE = 2'd2;
  localparam logic [1:0] IDIOM_NOP  = 2'd3;

  logic [2:0] extension;
  logic       register_form;
  logic       memory;
  logic       one_byte;
  logic       full_width;
  logic       high_byte;
  logic       push_register;
  logic       pop_register;
  logic       push_other;
  logic       push_rm;
  logic       pushes;
  logic       calls;
  logic       ret_plain;
  logic       ret_imm;
  logic       rsp_arith;
  logic       rsp_add;
  logic       rsp_sub;
  logic       tracked;
  logic       tracked_fits;
  logic [7:0] imm_low;
  logic       upper_zero;
  logic       upper_ones;
  logic       imm_is_80;
  logic       add_fits;
  logic       sub_fits;
  logic       ret_fits;
  logic [7:0] ret_delta;
  logic [7:0] negated;
  logic [7:0] push_delta;
  logic [7:0] pop_delta;
  logic [7:0] tracked_delta;
  logic       pop_rsp;
  logic       writes_rsp;
  logic       reads_rsp;
  logic       zero_idiom;
  logic       register_move;
  logic       self_move_32;
  logic       nop_idiom;

  assign extension     = modrm[5:3];
  assign register_form = has_modrm & (modrm[7:6] == 2'b11);
  assign memory        = has_modrm & (modrm[7:6] != 2'b11);
  assign one_byte      = space == 3'd0;
  assign full_width    = ~operand_16;

  // Microcode and malformed marks
  // AH, CH, DH and BH exist only without REX, as byte registers 4 to 7.
  assign high_byte = ~rex_present & ((byte_reg & modrm[5]) | (byte_rm & register_form & modrm[2]) | (byte_opreg & opcode[2]));

  assign ucode = early_ucode | ~listed | ~length_ok | high_byte;

  // Tracked update candidates
  assign push_register = one_byte & (opcode[7:3] == 5'b01010) & ~opreg_is_rsp;
  assign pop_register  = one_byte & (opcode[7:3] == 5'b01011) & ~opreg_is_rsp;
  assign push_other    = one_byte & ((opcode == 8'h68) | (opcode == 8'h6A) | (opcode == 8'h9C));
  assign push_rm       = one_byte & (opcode == 8'hFF) & (extension == 3'd6) & register_form & ~rm_is_rsp;
  assign pushes        = push_register | push_other | push_rm;
  assign calls         = one_byte & ((opcode == 8'hE8) | ((opcode == 8'hFF) & (extension == 3'd2) & register_form & ~rm_is_rsp));
  assign ret_plain     = one_byte & (opcode == 8'hC3);
  assign ret_imm       = one_byte & (opcode == 8'hC2);
  assign rsp_arith     = one_byte & ((opcode == 8'h81) | (opcode == 8'h83)) & wide & rm_is_rsp;
  assign rsp_add       = rsp_arith & (extension == 3'd0);
  assign rsp_sub       = rsp_arith & (extension == 3'd5);

  assign tracked = pushes | pop_register | calls | ret_plain | ret_imm | rsp_add | rsp_sub;

  // Immediate ranges
  // The immediates sit at fixed tail bytes: imm16 of C2 at bytes 0 and 1,
  // and the immediate of 81 or 83 with a register operand from byte 1.
  assign imm_low    = tail_head[1];
  assign upper_zero = {tail_head[4], tail_head[3], tail_head[2]} == 24'h000000;
  assign upper_ones = {tail_head[4], tail_head[3], tail_head[2]} == 24'hFFFFFF;
  assign imm_is_80  = imm_low == 8'h80;

  assign add_fits = opcode[1] | (upper_zero & ~imm_low[7]) | (upper_ones & imm_low[7]);
  assign sub_fits = opcode[1] ? ~imm_is_80
                              : ((upper_zero & (~imm_low[7] | imm_is_80)) | (upper_ones & imm_low[7] & ~imm_is_80));
  assign ret_fits = (tail_head[1] == 8'h00) & (tail_head[0] <= 8'h77);

  assign tracked_fits = ~(ret_imm & ~ret_fits) & ~(rsp_add & ~add_fits) & ~(rsp_sub & ~sub_fits);

  // Deltas
  assign ret_delta  = tail_head[0] + 8'd8;
  assign negated    = 8'd0 - imm_low;
  assign push_delta = operand_16 ? 8'hFE : 8'hF8;
  assign pop_delta  = operand_16 ? 8'h02 : 8'h08;

  assign tracked_delta = ({8{pushes}} & push_delta)
                       | ({8{pop_register}} & pop_delta)
                       | ({8{calls}} & 8'hF8)
                       | ({8{ret_plain}} & 8'h08)
                       | ({8{ret_imm}} & ret_delta)
                       | ({8{rsp_add}} & imm_low)
                       | ({8{rsp_sub}} & negated);

  // Full-width writes of RSP that read no RSP register
  assign pop_rsp = one_byte & (opcode == 8'h5C) & opreg_is_rsp;

  assign writes_rsp = full_width & ((one_byte & (opcode == 8'h89) & rm_is_rsp & ~reg_is_rsp)
                                  | (one_byte & (opcode == 8'h8B) & reg_is_rsp & ~rm_is_rsp)
                                  | (one_byte & (opcode == 8'hC7) & rm_is_rsp)
                                  | (one_byte & (opcode[7:3] == 5'b10111) & opreg_is_rsp)
                                  | (one_byte & (opcode == 8'h8D) & reg_is_rsp)
                                  | (one_byte & (opcode == 8'h63) & reg_is_rsp & ~rm_is_rsp)
                                  | (one_byte & (opcode == 8'hC9))
                                  | pop_rsp
                                  | ((space == 3'd1) & (opcode inside {8'hB6, 8'hB7, 8'hBE, 8'hBF}) & reg_is_rsp & ~rm_is_rsp));

  // Other reads of RSP, and push or call through memory
  assign reads_rsp = (reg_is_rsp & ~group)
                   | rm_is_rsp
                   | opreg_is_rsp
                   | (one_byte & (opcode == 8'hFF) & memory & ((extension == 3'd2) | (extension == 3'd6)));

  // Idioms
  assign zero_idiom    = one_byte & (opcode inside {8'h29, 8'h2B, 8'h31, 8'h33}) & register_form & (reg_number == base_number) & full_width;
  // A 32-bit move onto its own register (reg equal to rm with their REX
  // extensions) zero-extends that register, so it is no register move
  // (ECO 1, release 1.2).
  assign self_move_32  = ~wide & (reg_number == base_number);
  assign register_move = one_byte & ((opcode == 8'h89) | (opcode == 8'h8B)) & register_form & full_width & ~self_move_32;
  // 90 with F3 as its last repeat prefix is pause, whose delay must execute
  // (ECO 2, release 2.1).
  assign nop_idiom     = (one_byte & (opcode == 8'h90) & (pp != 2'b10))
                       | ((space == 3'd1) & (opcode == 8'h1F) & (extension == 3'd0));

  // Classes by the first rule that applies
  always_comb begin
    stack         = STACK_NONE;
    delta         = 8'd0;
    fold          = 1'b0;
    idiom         = IDIOM_NONE;
    delta_in_disp = 1'b0;
    if (ucode || base_near_limit) begin
      stack = STACK_READ;
    end else if (tracked) begin
      if (tracked_fits) begin
        stack         = STACK_UPDATE;
        delta         = tracked_delta;
        fold          = 1'b1;
        delta_in_disp = pushes | calls;
      end else begin
        stack = STACK_READ;
      end
    end else if (writes_rsp) begin
      stack = STACK_WRITE;
      fold  = base_is_rsp | pop_rsp;
    end else if (reads_rsp) begin
      stack = STACK_READ;
    end else begin
      fold = base_is_rsp;
      if (zero_idiom) begin
        idiom = IDIOM_ZERO;
      end else if (register_move) begin
        idiom = IDIOM_MOVE;
      end else if (nop_idiom) begin
        idiom = IDIOM_NOP;
      end
    end
  end

endmodule
