// ============================================================================
// dec_lane_opcode.sv : opcode tables of single micro-op instructions
// ============================================================================

module dec_lane_opcode (
  input  logic [2:0] space,
  input  logic [7:0] opcode,
  input  logic [7:3] modrm,
  input  logic       operand_66,
  input  logic       operand_16,
  input  logic       wide,
  input  logic       ext_b,
  output logic       listed,
  output logic       has_modrm,
  output logic       group,
  output logic       byte_reg,
  output logic       byte_rm,
  output logic       byte_opreg,
  output logic       opcode_register,
  output logic [3:0] imm_size
);

  // Immediate kinds
  localparam logic [2:0] IMM_NONE = 3'd0;
  localparam logic [2:0] IMM_8    = 3'd1;
  localparam logic [2:0] IMM_16   = 3'd2;
  localparam logic [2:0] IMM_Z    = 3'd3;
  localparam logic [2:0] IMM_32   = 3'd4;
  localparam logic [2:0] IMM_ZQ   = 3'd5;

  typedef struct packed {
    logic       listed;
    logic       modrm;
    logic       group;
    logic       byte_reg;
    logic       byte_rm;
    logic       byte_opreg;
    logic       opcode_register;
    logic [2:0] immediate;
  } row_t;

  // Table rows
  //                                    listed modrm group b_reg  b_rm   b_opr  opreg  immediate
  localparam row_t UNLISTED        = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, IMM_NONE};
  localparam row_t PLAIN           = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, IMM_NONE};
  localparam row_t PLAIN_I8        = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, IMM_8};
  localparam row_t PLAIN_I16       = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, IMM_16};
  localparam row_t PLAIN_IZ        = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, IMM_Z};
  localparam row_t PLAIN_I32       = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, IMM_32};
  localparam row_t OPREG           = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, IMM_NONE};
  localparam row_t OPREG_BYTE_I8   = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, IMM_8};
  localparam row_t OPREG_ZQ        = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, IMM_ZQ};
  localparam row_t M               = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, IMM_NONE};
  localparam row_t M_I8            = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, IMM_8};
  localparam row_t M_IZ            = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, IMM_Z};
  localparam row_t M_BYTE          = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, IMM_NONE};
  localparam row_t M_BYTE_RM       = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, IMM_NONE};
  localparam row_t M_GROUP         = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, IMM_NONE};
  localparam row_t M_GROUP_I8      = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, IMM_8};
  localparam row_t M_GROUP_IZ      = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, IMM_Z};
  localparam row_t M_GROUP_BYTE    = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, IMM_NONE};
  localparam row_t M_GROUP_BYTE_I8 = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, IMM_8};

  logic [2:0] extension;
  logic       register_form;
  logic       in_0f38;
  logic       in_0f3a;
  row_t       row;

  assign extension     = modrm[5:3];
  assign register_form = modrm[7:6] == 2'b11;

  // Lists shared by the legacy and VEX three-byte maps
  always_comb begin
    case (opcode) inside
      [8'h00:8'h0B], 8'h10, 8'h14, 8'h15, 8'h17, [8'h1C:8'h1E], [8'h20:8'h25],
      [8'h28:8'h2B], [8'h30:8'h35], [8'h37:8'h41], 8'hF0, 8'hF1:
        in_0f38 = 1'b1;
      default:
        in_0f38 = 1'b0;
    endcase
  end

  always_comb begin
    case (opcode) inside
      [8'h08:8'h0F], [8'h14:8'h17], [8'h20:8'h22], [8'h40:8'h42], [8'h60:8'h63]:
        in_0f3a = 1'b1;
      default:
        in_0f3a = 1'b0;
    endcase
  end

  // Row of the opcode
  always_comb begin
    row = UNLISTED;
    case (space)

      // One-byte map
      3'd0: begin
        case (opcode) inside
          8'h00, 8'h02, 8'h08, 8'h0A, 8'h10, 8'h12, 8'h18, 8'h1A,
          8'h20, 8'h22, 8'h28, 8'h2A, 8'h30, 8'h32, 8'h38, 8'h3A,
          8'h84, 8'h88, 8'h8A:
            row = M_BYTE;
          8'h01, 8'h03, 8'h09, 8'h0B, 8'h11, 8'h13, 8'h19, 8'h1B,
          8'h21, 8'h23, 8'h29, 8'h2B, 8'h31, 8'h33, 8'h39, 8'h3B,
          8'h63, 8'h85, 8'h89, 8'h8B:
            row = M;
          8'h04, 8'h0C, 8'h14, 8'h1C, 8'h24, 8'h2C, 8'h34, 8'h3C,
          8'h6A, [8'h70:8'h7F], 8'hA8, [8'hE0:8'hE3], 8'hEB:
            row = PLAIN_I8;
          8'h05, 8'h0D, 8'h15, 8'h1D, 8'h25, 8'h2D, 8'h35, 8'h3D,
          8'h68, 8'hA9:
            row = PLAIN_IZ;
          [8'h50:8'h5F]:
            row = OPREG;
          8'h69:
            row = M_IZ;
          8'h6B:
            row = M_I8;
          8'h80, 8'hC0:
            row = M_GROUP_BYTE_I8;
          8'h81:
            row = M_GROUP_IZ;
          8'h83, 8'hC1:
            row = M_GROUP_I8;
          8'h8D:
            row = register_form ? UNLISTED : M;
          8'h90:
            row = ext_b ? UNLISTED : PLAIN;
          8'h98, 8'h99, 8'h9C, 8'h9E, 8'h9F, 8'hF5, 8'hF8, 8'hF9, 8'hFC, 8'hFD:
            row = PLAIN;
          8'hC3:
            row = operand_66 ? UNLISTED : PLAIN;
          [8'hB0:8'hB7]:
            row = OPREG_BYTE_I8;
          [8'hB8:8'hBF]:
            row = OPREG_ZQ;
          8'hC2:
            row = operand_66 ? UNLISTED : PLAIN_I16;
          8'hC6:
            row = (extension == 3'd0) ? M_GROUP_BYTE_I8 : UNLISTED;
          8'hC7:
            row = (extension == 3'd0) ? M_GROUP_IZ : UNLISTED;
          8'hC9:
            row = operand_66 ? UNLISTED : PLAIN;
          8'hD0, 8'hD2:
            row = M_GROUP_BYTE;
          8'hD1, 8'hD3:
            row = M_GROUP;
          8'hE8, 8'hE9:
            row = operand_66 ? UNLISTED : PLAIN_I32;
          8'hF6:
            row = (extension == 3'd1) ? UNLISTED : ((extension == 3'd0) ? M_GROUP_BYTE_I8 : M_GROUP_BYTE);
          8'hF7:
            row = (extension == 3'd1) ? UNLISTED : ((extension == 3'd0) ? M_GROUP_IZ : M_GROUP);
          8'hFE:
            row = (extension[2:1] == 2'b00) ? M_GROUP_BYTE : UNLISTED;
          8'hFF:
            row = ((extension inside {3'd0, 3'd1, 3'd6}) || ((extension inside {3'd2, 3'd4}) && !operand_66))
                ? M_GROUP : UNLISTED;
          default:
            row = UNLISTED;
        endcase
      end

      // 0F map
      3'd1: begin
        case (opcode) inside
          [8'h10:8'h17], [8'h28:8'h2F], [8'h40:8'h4F], [8'h50:8'h6F], [8'h74:8'h76], [8'h7C:8'h7F],
          8'hA3, 8'hA5, 8'hAB, 8'hAD, 8'hAF, 8'hB7, 8'hBB, 8'hBC, 8'hBD, 8'hBF, [8'hD0:8'hFE]:
            row = M;
          [8'h18:8'h1F]:
            row = M_GROUP;
          8'h70, 8'hA4, 8'hAC, 8'hC2, 8'hC4, 8'hC5, 8'hC6:
            row = M_I8;
          [8'h71:8'h73]:
            row = M_GROUP_I8;
          [8'h80:8'h8F]:
            row = operand_66 ? UNLISTED : PLAIN_I32;
          [8'h90:8'h9F], 8'hB6, 8'hBE:
            row = M_BYTE_RM;
          8'hBA:
            row = extension[2] ? M_GROUP_I8 : UNLISTED;
          [8'hC8:8'hCF]:
            row = OPREG;
          default:
            row = UNLISTED;
        endcase
      end

      // 0F38 and 0F3A maps
      3'd2:
        row = in_0f38 ? M : UNLISTED;
      3'd3:
        row = in_0f3a ? M_I8 : UNLISTED;

      // VEX maps
      3'd5: begin
        case (opcode) inside
          [8'h10:8'h17], [8'h28:8'h2F], [8'h50:8'h6F], [8'h74:8'h76], [8'h7C:8'h7F], [8'hD0:8'hFE]:
            row = M;
          8'h70, 8'hC2, 8'hC4, 8'hC5, 8'hC6:
            row = M_I8;
          [8'h71:8'h73]:
            row = M_GROUP_I8;
          8'h77:
            row = PLAIN;
          default:
            row = UNLISTED;
        endcase
      end
      3'd6:
        row = (in_0f38 && opcode[7:1] != 7'b1111_000) ? M : UNLISTED;
      3'd7:
        row = in_0f3a ? M_I8 : UNLISTED;

      default:
        row = UNLISTED;
    endcase
  end

  assign listed          = row.listed;
  assign has_modrm       = row.modrm;
  assign group           = row.group;
  assign byte_reg        = row.byte_reg;
  assign byte_rm         = row.byte_rm;
  assign byte_opreg      = row.byte_opreg;
  assign opcode_register = row.opcode_register;

  // Immediate size in bytes, one-hot over 1, 2, 4 and 8
  always_comb begin
    case (row.immediate)
      IMM_8:
        imm_size = 4'b0001;
      IMM_16:
        imm_size = 4'b0010;
      IMM_Z:
        imm_size = operand_16 ? 4'b0010 : 4'b0100;
      IMM_32:
        imm_size = 4'b0100;
      IMM_ZQ:
        imm_size = wide ? 4'b1000 : (operand_16 ? 4'b0010 : 4'b0100);
      default:
        imm_size = 4'b0000;
    endcase
  end

endmodule
