// ============================================================================
// dec_tb_pkg.sv : instruction window generator for the testbench
// ============================================================================

package dec_tb_pkg;

  import dec_model_pkg::*;

  // ==========================================================================
  // Categories and stream profiles
  // ==========================================================================

  localparam int CAT_ALU       = 0;
  localparam int CAT_MOVE      = 1;
  localparam int CAT_GROUP     = 2;
  localparam int CAT_BRANCH    = 3;
  localparam int CAT_STACK     = 4;
  localparam int CAT_RSP_WRITE = 5;
  localparam int CAT_RSP_READ  = 6;
  localparam int CAT_MAP_0F    = 7;
  localparam int CAT_MAP_3B    = 8;
  localparam int CAT_VEX       = 9;
  localparam int CAT_IDIOM     = 10;
  localparam int CAT_UCODE     = 11;
  localparam int CAT_RANDOM    = 12;
  localparam int CAT_RSP_MEM   = 13;
  localparam int CAT_NOP       = 14;
  localparam int CAT_COUNT     = 15;

  localparam int PROFILE_SYNC_FREE = 0;
  localparam int PROFILE_MIXED     = 1;
  localparam int PROFILE_STACK     = 2;
  localparam int PROFILE_IDIOM     = 3;
  localparam int PROFILE_UCODE     = 4;
  localparam int PROFILE_SPANS     = 5;

  localparam int MARKS_GOOD        = 0;
  localparam int MARKS_NO_START    = 1;
  localparam int MARKS_TWO_STARTS  = 2;
  localparam int MARKS_NO_END      = 3;
  localparam int MARKS_TWO_ENDS    = 4;
  localparam int MARKS_END_FIRST   = 5;
  localparam int MARKS_WRONG_LEN   = 6;

  typedef logic [7:0] byte_q [$];

  // mov of a 32-bit register onto itself, which zero-extends it
  function automatic bit self_move(lane_t lane);
    return !lane.ucode && lane.stack == STACK_NONE && lane.uop[31:29] == 3'd0 &&
           lane.uop[28:21] inside {8'h89, 8'h8B} && lane.uop[15:14] == 2'd0 && !lane.uop[18] &&
           lane.uop[20:19] != 2'd1 && lane.uop[13:10] == lane.uop[9:6];
  endfunction

  // ==========================================================================
  // No-op forms
  // ==========================================================================

  localparam int NOP_NONE       = 0;
  localparam int NOP_PLAIN      = 1;
  localparam int NOP_SIZE_16    = 2;
  localparam int NOP_WIDE       = 3;
  localparam int NOP_REPEAT_F2  = 4;
  localparam int NOP_REGISTER   = 5;
  localparam int NOP_STACK_BASE = 6;
  localparam int NOP_MEMORY     = 7;
  localparam int NOP_PAUSE      = 8;
  localparam int NOP_REX_B      = 9;
  localparam int NOP_EXTENSION  = 10;
  localparam int NOP_RSP        = 11;
  localparam int NOP_NEAR_LIMIT = 12;
  localparam int NOP_FORMS      = 13;

  // Forms of 90 and 0F 1F read from the micro-op fields, or from the raw
  // bytes of a microcode micro-op, so that the bench counts and judges them
  // apart from the model's idiom class.
  function automatic int nop_form(lane_t lane);
    logic [7:0] op;
    logic [7:0] prefix;
    int         pos;

    if (lane.ucode) begin
      pos = 0;
      while (pos < 10 && is_prefix(lane.uop[8*pos +: 8])) pos++;
      if (lane.malformed || pos == 0 || lane.uop[8*pos +: 8] != 8'h90) return NOP_NONE;
      prefix = lane.uop[8*(pos-1) +: 8];
      return (prefix[7:4] == 4'h4 && prefix[0]) ? NOP_REX_B : NOP_NONE;
    end

    op = lane.uop[28:21];
    if (lane.uop[31:29] == 3'd0 && op == 8'h90) begin
      case (lane.uop[20:19])
        2'd2:    return NOP_PAUSE;
        2'd3:    return NOP_REPEAT_F2;
        2'd1:    return lane.uop[18] ? NOP_WIDE : NOP_SIZE_16;
        default: return lane.uop[18] ? NOP_WIDE : NOP_PLAIN;
      endcase
    end

    if (lane.uop[31:29] == 3'd1 && op == 8'h1F) begin
      if (lane.uop[12:10] != 3'd0) return NOP_EXTENSION;
      if (lane.stack != STACK_NONE) return (lane.uop[15:14] == 2'd0) ? NOP_RSP : NOP_NEAR_LIMIT;
      if (lane.uop[15:14] == 2'd0) return NOP_REGISTER;
      return (lane.uop[15:14] == 2'd1 && lane.uop[9:6] == 4'd4) ? NOP_STACK_BASE : NOP_MEMORY;
    end
    return NOP_NONE;
  endfunction

  // kind that the no-op rule gives each form
  function automatic logic [2:0] nop_kind(int form);
    case (form)
      NOP_PLAIN, NOP_SIZE_16, NOP_WIDE, NOP_REPEAT_F2, NOP_REGISTER, NOP_STACK_BASE, NOP_MEMORY:
        return KIND_NOP;
      NOP_REX_B: return KIND_UCODE;
      default:   return KIND_PLAIN;
    endcase
  endfunction

  function automatic string nop_name(int form);
    case (form)
      NOP_PLAIN:      return "90";
      NOP_SIZE_16:    return "66 90";
      NOP_WIDE:       return "REX.W 90";
      NOP_REPEAT_F2:  return "F2 90";
      NOP_REGISTER:   return "0F 1F /0 on a register";
      NOP_STACK_BASE: return "0F 1F /0 with base RSP";
      NOP_MEMORY:     return "0F 1F /0 with another address";
      NOP_PAUSE:      return "pause (F3 90)";
      NOP_REX_B:      return "REX.B 90";
      NOP_EXTENSION:  return "0F 1F /1 to /7";
      NOP_RSP:        return "0F 1F on RSP";
      NOP_NEAR_LIMIT: return "0F 1F with RSP near a limit";
      default:        return "not a no-op form";
    endcase
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same stream
  class dec_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1) return 0;
      value = next64() >> 33;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [7:0] byte8();
      longint unsigned value;
      value = next64();
      return value[47:40];
    endfunction

    function logic [1:0] bits2();
      logic [7:0] value;
      value = byte8();
      return value[1:0];
    endfunction

    function logic [2:0] bits3();
      logic [7:0] value;
      value = byte8();
      return value[2:0];
    endfunction

    function logic [3:0] bits4();
      logic [7:0] value;
      value = byte8();
      return value[3:0];
    endfunction
  endclass

  // ==========================================================================
  // Window generator
  // ==========================================================================

  class dec_stream_gen;
    dec_random rng;
    int        profile;
    int        malformed_percent;
    longint    offset;
    int        windows;

    function new(longint unsigned seed);
      rng = new(seed);
      profile = PROFILE_MIXED;
      malformed_percent = 0;
      offset = 0;
      windows = 0;
    endfunction

    function void set_profile(int value);
      profile = value;
      case (value)
        PROFILE_MIXED: malformed_percent = 3;
        PROFILE_UCODE: malformed_percent = 25;
        default:       malformed_percent = 0;
      endcase
    endfunction

    // category weights by profile
    function int pick_category();
      int weights [CAT_COUNT];
      int total;
      int draw;
      case (profile)
        PROFILE_SYNC_FREE: weights = '{14, 12, 8, 6, 14, 3, 2, 10, 5, 8, 8, 2, 3, 5, 0};
        PROFILE_STACK:     weights = '{4, 4, 2, 2, 42, 10, 14, 2, 1, 2, 2, 5, 2, 8, 0};
        PROFILE_IDIOM:     weights = '{12, 20, 2, 2, 8, 2, 5, 4, 1, 2, 40, 1, 1, 0, 12};
        PROFILE_UCODE:     weights = '{8, 4, 4, 2, 8, 2, 2, 4, 2, 8, 40, 0, 14, 2, 0};
        PROFILE_SPANS:     weights = '{4, 2, 0, 0, 70, 8, 8, 0, 0, 0, 2, 0, 0, 6, 0};
        default:           weights = '{10, 10, 8, 5, 15, 4, 6, 8, 4, 7, 6, 6, 5, 6, 0};
      endcase
      if (profile == PROFILE_UCODE) begin
        weights[CAT_UCODE] = 40;
        weights[CAT_IDIOM] = 0;
      end
      total = 0;
      foreach (weights[i]) total += weights[i];
      draw = rng.below(total);
      foreach (weights[i]) begin
        if (draw < weights[i]) return i;
        draw -= weights[i];
      end
      return CAT_ALU;
    endfunction

    // ------------------------------------------------------------------------
    // Pieces of an encoding
    // ------------------------------------------------------------------------

    function void add_legacy(ref byte_q head, input bit sse);
      if (rng.chance(8)) begin
        case (rng.below(6))
          0: head.push_back(8'h26);
          1: head.push_back(8'h2E);
          2: head.push_back(8'h36);
          3: head.push_back(8'h3E);
          4: head.push_back(8'h64);
          default: head.push_back(8'h65);
        endcase
      end
      if (rng.chance(sse ? 30 : 8)) head.push_back(8'h66);
      if (rng.chance(sse ? 30 : 3)) head.push_back(rng.chance(50) ? 8'hF2 : 8'hF3);
    endfunction

    function void add_rex(ref byte_q head, input int percent);
      if (rng.chance(3)) begin
        head.push_back(8'h40 | (rng.byte8() & 8'h0F));
        head.push_back(8'h2E);
      end
      if (rng.chance(percent))
        head.push_back(8'h40 | (rng.byte8() & 8'h0F));
    endfunction

    // ModRM with SIB and displacement, biased toward the stack cases
    function void add_modrm(ref byte_q head, input logic [2:0] ext, input bit use_ext);
      logic [7:0] modrm;
      logic [2:0] field;
      logic [1:0] scale;
      logic [2:0] index;
      int         shape;
      field = use_ext ? ext : rng.bits3();
      shape = rng.below(100);
      if (shape < 35) begin
        head.push_back({2'b11, field, rng.bits3()});
      end else if (shape < 50) begin
        head.push_back({2'b01, field, 3'b100});
        head.push_back(8'h24);
        head.push_back(rng.byte8());
      end else if (shape < 55) begin
        head.push_back({2'b10, field, 3'b100});
        head.push_back({rng.bits2(), 3'b100, 3'b100});
        head.push_back(rng.byte8());
        head.push_back(rng.byte8());
        head.push_back(rng.byte8());
        head.push_back(rng.byte8());
      end else if (shape < 60) begin
        head.push_back({2'b00, field, 3'b100});
        scale = rng.bits2();
        index = rng.bits3();
        head.push_back({scale, index, 3'b100});
      end else if (shape < 70) begin
        head.push_back({2'b00, field, 3'b101});
      end else if (shape < 80) begin
        modrm = {rng.bits2(), field, 3'b100};
        if (modrm[7:6] == 2'b11) modrm[7:6] = 2'b01;
        head.push_back(modrm);
        head.push_back(rng.byte8());
      end else begin
        modrm = rng.byte8();
        modrm[5:3] = field;
        head.push_back(modrm);
      end
    endfunction

    function logic [7:0] pick(logic [7:0] choices [$]);
      return choices[rng.below(choices.size())];
    endfunction

    function void add_bytes(ref byte_q head, input logic [7:0] text [$]);
      foreach (text[i]) head.push_back(text[i]);
    endfunction

    // One draw a statement, so that every simulator draws in the same order
    function void add_random(ref byte_q head, input int count);
      for (int i = 0; i < count; i++) head.push_back(rng.byte8());
    endfunction

    // ------------------------------------------------------------------------
    // Categories
    // ------------------------------------------------------------------------

    function void compose(int category, ref byte_q head);
      logic [7:0] op;
      logic [7:0] value;
      logic [2:0] field;
      logic [3:0] reg_a;
      logic [3:0] reg_b;
      logic [3:0] reg_rm;
      int         choice;

      case (category)
        CAT_ALU: begin
          add_legacy(head, 0);
          add_rex(head, 30);
          op = {2'b00, rng.bits3(), 3'b000};
          op[2:0] = 3'(rng.below(6));
          head.push_back(op);
          if (op[2:0] < 3'd4) add_modrm(head, 3'd0, 0);
        end

        CAT_MOVE: begin
          add_legacy(head, 0);
          add_rex(head, 35);
          op = pick('{8'h63, 8'h69, 8'h6B, 8'h84, 8'h85, 8'h88, 8'h89, 8'h8A, 8'h8B, 8'h8D,
                      8'hC6, 8'hC7, 8'hA8, 8'hA9, 8'hB0, 8'hB8, 8'h89, 8'h8B});
          if (op == 8'hB0 || op == 8'hB8) op[2:0] = rng.bits3();
          head.push_back(op);
          if (op inside {8'h63, 8'h69, 8'h6B, 8'h84, 8'h85, 8'h88, 8'h89, 8'h8A, 8'h8B, 8'h8D})
            add_modrm(head, 3'd0, 0);
          if (op inside {8'hC6, 8'hC7})
            add_modrm(head, rng.chance(90) ? 3'd0 : rng.bits3(), 1);
        end

        CAT_GROUP: begin
          add_legacy(head, 0);
          add_rex(head, 35);
          op = pick('{8'h80, 8'h81, 8'h83, 8'hC0, 8'hC1, 8'hD0, 8'hD1, 8'hD2, 8'hD3,
                      8'hF6, 8'hF7, 8'hFE, 8'hFF});
          head.push_back(op);
          add_modrm(head, 3'd0, 0);
        end

        CAT_BRANCH: begin
          choice = rng.below(6);
          if (choice == 0) begin
            head.push_back(8'h0F);
            head.push_back(8'h80 | (rng.byte8() & 8'h0F));
          end else begin
            if (rng.chance(10)) head.push_back(8'h66);
            if (rng.chance(15)) head.push_back(8'h40 | (rng.byte8() & 8'h0F));
            op = pick('{8'h70, 8'hE0, 8'hE3, 8'hE8, 8'hE9, 8'hEB, 8'h90, 8'h98, 8'h99,
                        8'h9E, 8'h9F, 8'hF5, 8'hF8, 8'hF9, 8'hFC, 8'hFD});
            if (op == 8'h70) op[3:0] = rng.bits4();
            if (op == 8'hE0) op[1:0] = rng.bits2();
            head.push_back(op);
          end
        end

        CAT_STACK: begin
          compose_stack(head);
        end

        CAT_RSP_WRITE: begin
          choice = rng.below(11);
          case (choice)
            0: add_bytes(head, '{8'h48, 8'h89, 8'hEC});
            1: add_bytes(head, '{8'h48, 8'h8D, 8'h65, rng.byte8()});
            2: begin
              add_bytes(head, '{8'h48, 8'h8D, 8'hA4, 8'h24});
              add_random(head, 2);
              add_bytes(head, '{8'h00, 8'h00});
            end
            3: begin
              head.push_back(8'hBC);
              add_random(head, 4);
            end
            4: add_bytes(head, '{8'h5C});
            5: add_bytes(head, '{8'hC9});
            6: add_bytes(head, '{8'h48, 8'h8B, 8'h64, 8'h24, rng.byte8()});
            7: begin
              add_bytes(head, '{8'h48, 8'hC7, 8'hC4});
              add_random(head, 2);
              add_bytes(head, '{8'h00, 8'h00});
            end
            8: add_bytes(head, '{8'h0F, 8'hB7, 8'hE0});
            9: add_bytes(head, '{8'h48, 8'h63, 8'hE1});
            default: add_bytes(head, '{8'h66, 8'h8B, 8'hE5});
          endcase
        end

        CAT_RSP_READ: begin
          choice = rng.below(12);
          case (choice)
            0: add_bytes(head, '{8'h48, 8'h89, 8'hE0});
            1: add_bytes(head, '{8'h48, 8'h89, 8'hE5});
            2: add_bytes(head, '{8'h54});
            3: add_bytes(head, '{8'h0F, 8'hCC});
            4: add_bytes(head, '{8'h48, 8'h01, 8'hE0});
            5: add_bytes(head, '{8'h83, 8'hC4, 8'h08});
            6: add_bytes(head, '{8'hFF, 8'h34, 8'h24});
            7: add_bytes(head, '{8'hFF, 8'h14, 8'h24});
            8: add_bytes(head, '{8'h0F, 8'h28, 8'hE1});
            9: add_bytes(head, '{8'h40, 8'hB4, rng.byte8()});
            10: add_bytes(head, '{8'hFF, 8'hD4});
            default: add_bytes(head, '{8'h48, 8'h8B, 8'hE4});
          endcase
        end

        CAT_MAP_0F: begin
          add_legacy(head, 1);
          add_rex(head, 25);
          head.push_back(8'h0F);
          op = pick('{8'h10, 8'h11, 8'h16, 8'h18, 8'h1F, 8'h28, 8'h2A, 8'h2F, 8'h40, 8'h4C,
                      8'h51, 8'h58, 8'h6F, 8'h70, 8'h71, 8'h73, 8'h74, 8'h7E, 8'h7F, 8'h84,
                      8'h94, 8'h9F, 8'hA3, 8'hA4, 8'hA5, 8'hAB, 8'hAC, 8'hAD, 8'hAF, 8'hB6,
                      8'hB7, 8'hBA, 8'hBB, 8'hBC, 8'hBD, 8'hBE, 8'hBF, 8'hC2, 8'hC4, 8'hC5,
                      8'hC6, 8'hC8, 8'hCB, 8'hCF, 8'hD4, 8'hEF, 8'hFE, rng.byte8()});
          head.push_back(op);
          if (!(op inside {[8'h80:8'h8F], [8'hC8:8'hCF]}))
            add_modrm(head, rng.bits3(), 1);
        end

        CAT_MAP_3B: begin
          add_legacy(head, 1);
          add_rex(head, 25);
          head.push_back(8'h0F);
          if (rng.chance(55)) begin
            head.push_back(8'h38);
            head.push_back(pick('{8'h00, 8'h05, 8'h0B, 8'h10, 8'h14, 8'h17, 8'h1C, 8'h1E, 8'h20,
                                  8'h25, 8'h28, 8'h2B, 8'h30, 8'h35, 8'h37, 8'h3C, 8'h41, 8'hF0,
                                  8'hF1, 8'h0C, 8'h36, 8'h42, rng.byte8()}));
          end else begin
            head.push_back(8'h3A);
            head.push_back(pick('{8'h08, 8'h0B, 8'h0F, 8'h14, 8'h17, 8'h20, 8'h22, 8'h40, 8'h42,
                                  8'h60, 8'h63, 8'h00, 8'h44, rng.byte8()}));
          end
          add_modrm(head, 3'd0, 0);
        end

        CAT_VEX: begin
          compose_vex(head);
        end

        CAT_IDIOM: begin
          choice = rng.below(10);
          reg_a = 4'(rng.below(16));
          reg_b = (choice < 4) ? reg_a : 4'(rng.below(16));
          // Choice 9 moves a register onto itself. It draws as the other
          // moves do, to keep the rest of each stream as it was.
          reg_rm = (choice == 9) ? reg_a : reg_b;
          if (rng.chance(8)) head.push_back(8'h66);
          if (reg_a[3] || reg_b[3] || rng.chance(50))
            head.push_back({4'h4, rng.chance(50), reg_a[3], 1'b0, reg_rm[3]});
          if (choice < 6)
            head.push_back(pick('{8'h31, 8'h33, 8'h29, 8'h2B}));
          else
            head.push_back(pick('{8'h89, 8'h8B}));
          head.push_back({2'b11, reg_a[2:0], reg_rm[2:0]});
        end

        CAT_UCODE: begin
          compose_ucode(head);
        end

        CAT_RSP_MEM: begin
          add_legacy(head, 0);
          if (rng.chance(60)) head.push_back(8'h48);
          op = pick('{8'h8B, 8'h89, 8'h03, 8'h3B, 8'h8D, 8'h85, 8'hC7, 8'hFF});
          head.push_back(op);
          field = rng.bits3();
          if (field == 3'd4) field = 3'd0;
          if (op == 8'hC7) field = 3'd0;
          if (op == 8'hFF) field = rng.chance(50) ? 3'd0 : 3'd4;
          if (rng.chance(70)) begin
            head.push_back({2'b01, field, 3'b100});
            head.push_back(8'h24);
            head.push_back(rng.byte8());
          end else begin
            head.push_back({2'b10, field, 3'b100});
            head.push_back(8'h24);
            case (rng.below(5))
              0: value = 8'h7F;
              1: value = 8'h80;
              default: value = rng.byte8();
            endcase
            head.push_back(rng.chance(50) ? 8'h7F : rng.byte8());
            head.push_back(rng.chance(50) ? 8'hFF : rng.byte8());
            head.push_back(rng.chance(50) ? 8'hFF : 8'h00);
            head.push_back(value);
          end
        end

        // The no-op category comes last with no weight outside the idiom
        // profile, so that every other profile draws as before.
        CAT_NOP: begin
          add_legacy(head, 1);
          add_rex(head, 30);
          if (rng.chance(40)) begin
            if (rng.chance(30)) head.push_back(8'hF3);
            head.push_back(8'h90);
          end else begin
            add_bytes(head, '{8'h0F, 8'h1F});
            add_modrm(head, rng.chance(60) ? 3'd0 : rng.bits3(), 1);
          end
        end

        default: begin
          compose_random(head);
        end
      endcase
    endfunction

    // push, pop, call, ret and add or sub of RSP, steered by the offset
    function void compose_stack(ref byte_q head);
      int choice;
      bit down;
      if (profile == PROFILE_SPANS && rng.chance(70)) begin
        compose_span_step(head);
        return;
      end
      down = (offset > 64) ? 1 : ((offset < -64) ? 0 : rng.chance(50));
      if (rng.chance(6)) head.push_back(8'h66);
      choice = rng.below(10);
      if (down) begin
        case (choice)
          0, 1, 2, 3: begin
            if (rng.chance(30)) head.push_back(rng.chance(50) ? 8'h41 : 8'h49);
            head.push_back(8'h50 | rng.bits3());
          end
          4: begin
            head.push_back(8'h68);
            add_random(head, 4);
          end
          5: add_bytes(head, '{8'h6A, rng.byte8()});
          6: add_bytes(head, '{8'h9C});
          7: begin
            head.push_back(8'hE8);
            add_random(head, 4);
          end
          8: add_bytes(head, '{8'h48, 8'h83, 8'hEC, 8'(rng.range(1, 80))});
          default: begin
            if (rng.chance(50))
              add_bytes(head, '{8'hFF, 8'hF0 | rng.bits3()});
            else
              add_bytes(head, '{8'hFF, 8'hD0 | rng.bits3()});
          end
        endcase
      end else begin
        case (choice)
          0, 1, 2, 3, 4: begin
            if (rng.chance(30)) head.push_back(rng.chance(50) ? 8'h41 : 8'h49);
            head.push_back(8'h58 | rng.bits3());
          end
          5, 6: add_bytes(head, '{8'hC3});
          7: add_bytes(head, '{8'hC2, 8'(rng.range(0, 40)), 8'h00});
          8: add_bytes(head, '{8'h48, 8'h83, 8'hC4, 8'(rng.range(1, 80))});
          default: begin
            case (rng.below(6))
              0: add_bytes(head, '{8'h48, 8'h81, 8'hEC, 8'h88, 8'h00, 8'h00, 8'h00});
              1: add_bytes(head, '{8'h48, 8'h81, 8'hEC, 8'h00, 8'h10, 8'h00, 8'h00});
              2: add_bytes(head, '{8'hC2, 8'h00, 8'h01});
              3: add_bytes(head, '{8'h48, 8'h83, 8'hEC, 8'h80});
              4: add_bytes(head, '{8'h48, 8'h81, 8'hC4, rng.byte8(), 8'h00, 8'h00, 8'h00});
              default: add_bytes(head, '{8'h48, 8'h83, 8'hC4, rng.byte8()});
            endcase
          end
        endcase
      end
    endfunction

    // add or sub of RSP by a random imm8, so that the segment sums of a
    // group carry through every bit
    function void compose_span_step(ref byte_q head);
      logic [7:0] value;
      value = 8'(rng.range(1, 90));
      if (rng.chance(20)) value = rng.byte8();
      add_bytes(head, '{8'h48, 8'h83, rng.chance(50) ? 8'hC4 : 8'hEC, value});
    endfunction

    function void compose_vex(ref byte_q head);
      logic [7:0] op;
      logic [1:0] map;
      bit         short_form;
      short_form = rng.chance(40);
      map = short_form ? 2'd1 : 2'(rng.range(1, 3));
      if (rng.chance(4)) map = 2'd0;
      case (map)
        2'd1: op = pick('{8'h10, 8'h11, 8'h28, 8'h2F, 8'h51, 8'h58, 8'h6F, 8'h70, 8'h72,
                          8'h73, 8'h74, 8'h76, 8'h77, 8'h7F, 8'hC2, 8'hC6, 8'hD4, 8'hEF,
                          8'hFE, rng.byte8()});
        2'd2: op = pick('{8'h00, 8'h0B, 8'h18, 8'h1C, 8'h20, 8'h2B, 8'h30, 8'h37, 8'h41,
                          8'hF0, 8'hF7, rng.byte8()});
        default: op = pick('{8'h08, 8'h0F, 8'h14, 8'h18, 8'h20, 8'h40, 8'h42, 8'h46,
                             8'h60, 8'h63, rng.byte8()});
      endcase
      if (short_form) begin
        head.push_back(8'hC5);
        head.push_back(rng.byte8());
      end else begin
        head.push_back(8'hC4);
        head.push_back({rng.bits3(), 3'b000, map});
        head.push_back(rng.byte8());
      end
      head.push_back(op);
      if (!(map == 2'd1 && op == 8'h77))
        add_modrm(head, rng.bits3(), 1);
    endfunction

    function void compose_ucode(ref byte_q head);
      case (rng.below(16))
        0: begin
          head.push_back(8'h67);
          add_bytes(head, '{8'h8B, 8'h04, 8'h24});
        end
        1: add_bytes(head, '{8'hF0, 8'h48, 8'h01, rng.byte8()});
        2: begin
          head.push_back(8'h62);
          add_random(head, 5);
        end
        3: add_bytes(head, '{8'h88, 8'hE0 | rng.bits3()});
        4: begin
          head.push_back(8'hB4 | rng.bits2());
          add_random(head, 1);
        end
        5: add_bytes(head, '{8'h0F, 8'hB6, 8'hC4 | rng.bits2()});
        6: add_bytes(head, '{8'h66, 8'hF2, 8'h0F, 8'h58, 8'hC1});
        7: add_bytes(head, '{pick('{8'h66, 8'hF3, 8'h48}), 8'hC5, 8'hF8, 8'h28, 8'hC1});
        8: add_bytes(head, '{8'hC4, 8'hE4, 8'h7D, 8'h10, 8'hC1});
        9: add_bytes(head, '{8'hFF, pick('{8'h18, 8'h28, 8'h38, 8'hD8})});
        10: add_bytes(head, '{8'hC6, 8'hC8, rng.byte8()});
        11: add_bytes(head, '{8'h8D, 8'hC0});
        12: begin
          head.push_back(8'h66);
          head.push_back(pick('{8'hE8, 8'hE9, 8'hC9}));
          add_random(head, 2);
          add_bytes(head, '{8'h00, 8'h00});
        end
        13: add_bytes(head, '{8'h41, 8'h90});
        14: add_bytes(head, '{pick('{8'h0F, 8'hF4, 8'hCC, 8'h06, 8'h27, 8'h9B, 8'hD9, 8'hF1}), pick('{8'h0B, 8'h05, 8'hA2, 8'hC0})});
        default: begin
          add_bytes(head, '{8'h0F, 8'hBA});
          head.push_back(8'hC0 | rng.bits3());
          add_random(head, 1);
        end
      endcase
    endfunction

    function void compose_random(ref byte_q head);
      if (rng.chance(30)) head.push_back(8'h40 | (rng.byte8() & 8'h0F));
      case (rng.below(5))
        0: head.push_back(8'h0F);
        1: add_bytes(head, '{8'h0F, 8'h38});
        2: add_bytes(head, '{8'h0F, 8'h3A});
        default: ;
      endcase
      head.push_back(rng.byte8());
    endfunction

    // ------------------------------------------------------------------------
    // Windows
    // ------------------------------------------------------------------------

    // place an instruction in a window with random bytes around it
    function window_t place(logic [7:0] text [16], int length, int marks);
      window_t win;
      int      at;
      int      other;
      int      last;
      int      step;
      win = '0;
      for (int i = 0; i < 16; i++)
        win.bytes[8*i +: 8] = rng.byte8();
      at = rng.range(0, 16 - length);
      for (int i = 0; i < length; i++)
        win.bytes[8*(at+i) +: 8] = text[i];
      last = at + length - 1;
      case (marks)
        MARKS_NO_START: win.stop[last] = 1'b1;
        MARKS_TWO_STARTS: begin
          win.start[at] = 1'b1;
          other = rng.range(0, 15);
          if (other == at) other = (at + 1) % 16;
          win.start[other] = 1'b1;
          win.stop[last] = 1'b1;
        end
        MARKS_NO_END: win.start[at] = 1'b1;
        MARKS_TWO_ENDS: begin
          win.start[at] = 1'b1;
          win.stop[last] = 1'b1;
          other = rng.range(at, 15);
          if (other == last) other = (last == 15) ? at : last + 1;
          win.stop[other] = 1'b1;
        end
        MARKS_END_FIRST: begin
          if (at == 0) begin
            win.start[length - 1 + ((length < 16) ? 1 : 0)] = 1'b1;
            win.stop[0] = 1'b1;
          end else begin
            win.start[at] = 1'b1;
            win.stop[rng.range(0, at - 1)] = 1'b1;
          end
        end
        MARKS_WRONG_LEN: begin
          win.start[at] = 1'b1;
          step = rng.chance(50) ? 1 : -1;
          other = last + step * rng.range(1, 3);
          if (other < at) other = last + 1;
          if (other > 15) other = (last > at) ? last - 1 : at;
          win.stop[other] = 1'b1;
        end
        default: begin
          win.start[at] = 1'b1;
          win.stop[last] = 1'b1;
        end
      endcase
      return win;
    endfunction

    // a directed encoding from a test case file
    function window_t place_bytes(logic [7:0] bytes [$]);
      logic [7:0] text [16];
      foreach (text[i]) text[i] = (i < bytes.size()) ? bytes[i] : 8'h00;
      return place(text, bytes.size(), MARKS_GOOD);
    endfunction

    // offset after one instruction under the sequential rule
    static function longint offset_after(longint prior, lane_t lane);
      longint sum;
      case (lane.stack)
        STACK_UPDATE: begin
          sum = prior + longint'($signed(lane.delta));
          return (sum >= -128 && sum <= 127) ? sum : longint'($signed(lane.delta));
        end
        STACK_NONE: return prior;
        default:    return 0;
      endcase
    endfunction

    static function bit needs_sync(longint prior, lane_t lane);
      longint sum;
      case (lane.stack)
        STACK_UPDATE: begin
          sum = prior + longint'($signed(lane.delta));
          return !(sum >= -128 && sum <= 127);
        end
        STACK_READ: return prior != 0;
        default:    return 0;
      endcase
    endfunction

    // next window of the stream; sync-free streams draw again on a sync
    function window_t next_window();
      byte_q      head;
      logic [7:0] text [16];
      lane_t      probe;
      lane_t      lane;
      window_t    win;
      int         length;
      int         marks;

      for (int attempt = 0; attempt < 64; attempt++) begin
        head.delete();
        compose(pick_category(), head);
        for (int i = 0; i < 16; i++)
          text[i] = (i < head.size()) ? head[i] : rng.byte8();

        probe = decode_bytes(text, 16);
        if (probe.malformed)
          length = probe.length;
        else
          length = rng.range(head.size() > 15 ? 15 : head.size(), 15);
        if (length < 1 || length > 15) continue;

        marks = MARKS_GOOD;
        if (rng.chance(malformed_percent))
          marks = rng.range(MARKS_NO_START, MARKS_WRONG_LEN);
        win = place(text, length, marks);
        lane = decode_window(win);

        if (profile == PROFILE_SYNC_FREE && needs_sync(offset, lane)) continue;
        offset = offset_after(offset, lane);
        windows++;
        return win;
      end

      // fall back to a plain nop
      text[0] = 8'h90;
      win = place(text, 1, MARKS_GOOD);
      windows++;
      return win;
    endfunction
  endclass

  // ==========================================================================
  // Flow control model
  // ==========================================================================

  // Occupancy of the tile pipeline and the band, group by group, under the
  // lockstep and credit rules. The bench keeps one for each queue depth that
  // the design may have, and drops the ones that the ports contradict.
  class dec_flow_model;
    int  depth;
    bit  alive;
    bit  armed;

    // groups, by the bench's group number
    int  first_count [int];
    int  second_count [int];
    bit  east [int];
    int  offset_after [int];

    // tile stages and band, -1 where empty
    int  input_group;
    int  a_group;
    int  b_group;
    int  head_group;
    int  second_group;
    int  s0_group;
    int  s1_group;
    bit  second_row;
    int  s2_count;
    int  wait_count;

    // registers seen at the ports
    int  head_count;
    int  credits;
    int  returned;
    bit  hold;
    bit  open;
    int  offset;

    // decisions of the current cycle
    bit  advance;
    bit  send;

    function new(int queue_depth);
      depth = queue_depth;
      alive = 1;
      armed = 0;
    endfunction

    function void add_group(int group, int first_slots, int second_slots, bit has_east, int offset_value);
      first_count[group] = first_slots;
      second_count[group] = second_slots;
      east[group] = has_east;
      offset_after[group] = offset_value;
    endfunction

    // an empty decoder, as after a drain
    function void arm(int credits_in_hand, int credits_returned, int offset_value);
      input_group = -1;
      a_group = -1;
      b_group = -1;
      head_group = -1;
      second_group = -1;
      s0_group = -1;
      s1_group = -1;
      second_row = 0;
      s2_count = 0;
      wait_count = 0;
      head_count = 0;
      credits = credits_in_hand;
      returned = credits_returned;
      hold = 0;
      open = 1;
      offset = offset_value;
      armed = alive;
    endfunction

    function bit east_busy();
      return in_east(input_group) || in_east(a_group) || in_east(b_group) ||
             in_east(head_group) || in_east(second_group);
    endfunction

    function bit in_east(int group);
      return group >= 0 && east.exists(group) && east[group];
    endfunction

    // groups still inside the tiles, oldest first
    function void tile_groups(ref int groups [$]);
      groups.delete();
      if (head_group >= 0) groups.push_back(head_group);
      if (second_group >= 0) groups.push_back(second_group);
      if (b_group >= 0) groups.push_back(b_group);
      if (a_group >= 0) groups.push_back(a_group);
      if (input_group >= 0) groups.push_back(input_group);
    endfunction

    // one core cycle: the group transferred at its closing edge (or -1) and
    // the credits on crd_return during it
    function void step(int transfer, int credit_return);
      bit two_rows;
      bit first_row;
      bit s2_any;
      bit waiting;
      bit covered;
      bit s2_accept;
      bit s2_moves;
      bit park;
      bit push;
      int sent;

      two_rows  = s1_group >= 0 && second_count[s1_group] > 0;
      first_row = two_rows && !second_row;
      s2_any    = s2_count > 0;
      waiting   = wait_count > 0;
      covered   = s2_count <= credits;
      park      = 0;
      push      = 0;
      if (depth == 16) begin
        send      = waiting ? (wait_count <= credits) : (s2_any && covered);
        s2_accept = !waiting || send;
        park      = s2_any && !waiting && !covered;
        push      = s2_any && waiting && send;
      end else begin
        send      = s2_any && covered;
        s2_accept = covered;
      end
      s2_moves = !s2_any || s2_accept;
      advance  = s2_moves && !first_row;

      // queue and credits
      sent = send ? (waiting ? wait_count : s2_count) : 0;
      head_count = sent;
      credits = credits - sent + returned;
      returned = credit_return;
      if (push || park) wait_count = s2_count;
      else if (send) wait_count = 0;

      // S2, one row of a group at a time
      if (s2_moves) begin
        if (s1_group < 0) s2_count = 0;
        else if (first_row) s2_count = first_count[s1_group];
        else if (two_rows) s2_count = second_count[s1_group];
        else s2_count = first_count[s1_group];
        second_row = first_row;
      end

      // S0 and S1, the running offset, and the take
      if (advance) begin
        if (s0_group >= 0) offset = offset_after[s0_group];
        s1_group = s0_group;
        s0_group = head_group;
      end

      // output buffer, by hold and take
      if (!hold && advance) head_group = b_group;
      else if (!hold && !advance) second_group = b_group;
      else if (hold && advance) begin
        head_group = second_group;
        second_group = -1;
      end

      // decode and input register stop one cycle after the band
      if (!hold) begin
        b_group = a_group;
        a_group = input_group;
        input_group = transfer;
      end

      hold = !advance;
      open = advance;
    endfunction
  endclass

  // ==========================================================================
  // Architectural stack pointer check
  // ==========================================================================

  // Follows the difference between the architectural RSP and the one that
  // rename holds through the micro-ops in the order rename takes them, and
  // holds every RSP-relative address, RSP read, offset and add or sub flag
  // result to the architecture.
  class dec_rsp_check;
    dec_random rng;
    longint    difference;
    longint    rsp;
    int        epoch;
    bit        started;
    int        addresses;
    int        reads;
    int        flag_checks;
    int        flag_carry;
    int        flag_overflow;
    int        flag_zero;

    function new(longint unsigned seed);
      rng = new(seed);
      started = 0;
      addresses = 0;
      reads = 0;
      flag_checks = 0;
      flag_carry = 0;
      flag_overflow = 0;
      flag_zero = 0;
      fresh_rsp();
    endfunction

    // RSP after a write or a read-modify-write, chosen near the carry,
    // borrow and sign boundaries so that the flags vary
    function void fresh_rsp();
      longint unsigned value;
      value = rng.next64() & 64'hFF8;
      case (rng.below(5))
        0: rsp = longint'(value);
        1: rsp = longint'(8 * rng.range(1, 12));
        2: rsp = longint'(64'h8000_0000_0000_0000 - 64'h800 + value);
        3: rsp = longint'(64'h0000_7FFF_FFFF_F800 + value);
        default: rsp = longint'(rng.next64() & ~64'h7);
      endcase
    endfunction

    // a new path or a reset starts from the offset ahead of its first group
    function void restart(int path, longint offset_value);
      epoch = path;
      difference = offset_value;
      started = 1;
      fresh_rsp();
    endfunction

    // CF, PF, AF, ZF, SF and OF of a 64-bit add or sub
    static function logic [5:0] flags_of(longint unsigned a, longint unsigned b, bit subtract);
      longint unsigned result;
      logic            carry;
      logic            parity;
      logic            adjust;
      logic            overflow;
      if (subtract) begin
        result   = a - b;
        carry    = a < b;
        adjust   = a[3:0] < b[3:0];
        overflow = (a[63] != b[63]) && (result[63] != a[63]);
      end else begin
        result   = a + b;
        carry    = result < a;
        adjust   = (a[3:0] + b[3:0]) > 5'd15;
        overflow = (a[63] == b[63]) && (result[63] != a[63]);
      end
      parity = ~^result[7:0];
      return {overflow, result[63], result == 64'h0, adjust, parity, carry};
    endfunction

    // RSP after mov rsp, imm (C7 /0 or BC), so that cases can steer it
    static function bit written_rsp(lane_t lane, ref longint value);
      logic [31:0] immediate;
      logic [31:0] upper;
      if (lane.ucode || lane.uop[31:29] != 3'd0) return 0;
      immediate = lane.uop[95:64];
      upper = lane.uop[63:32];
      case (lane.uop[28:21])
        8'hC7: value = lane.uop[18] ? longint'($signed(immediate)) : longint'({32'h0, immediate});
        8'hBC: value = lane.uop[18] ? longint'({upper, immediate}) : longint'({32'h0, immediate});
        default: return 0;
      endcase
      return 1;
    endfunction

    function void sync_slot(slot_t seen, ref string message);
      difference -= longint'($signed(seen.data[63:32]));
      if (longint'($signed(seen.offset)) != difference)
        message = $sformatf("sync leaves RSP %0d bytes behind, uop_offset %0d", difference,
                            $signed(seen.offset));
    endfunction

    function void lane_slot(lane_t lane, slot_t seen, ref string message);
      longint          expected;
      longint          folded;
      longint unsigned operand;
      longint unsigned immediate;
      logic [5:0]      renamed;
      logic [5:0]      architectural;
      bit              subtract;

      // reads see the architectural RSP
      if (lane.stack == STACK_READ) begin
        reads++;
        if (difference != 0)
          message = $sformatf("RSP read with rename %0d bytes behind", difference);
      end

      // RSP-relative addresses, displacement folded against the difference
      if (lane.fold && !lane.ucode) begin
        addresses++;
        expected = longint'($signed(lane.uop[63:32])) + difference;
        folded = longint'($signed(seen.data[63:32]));
        if (folded != expected)
          message = $sformatf("RSP-relative displacement %0d, architecture needs %0d", folded, expected);
      end

      // flags of add and sub of RSP, from rename's RSP plus disp
      if (lane.stack == STACK_UPDATE && seen.data[31:29] == 3'd0 && seen.data[28:21] inside {8'h81, 8'h83}) begin
        subtract = seen.data[13:10] == 4'd5;
        if (seen.data[28:21] == 8'h83)
          immediate = longint'($signed(seen.data[71:64]));
        else
          immediate = longint'($signed(seen.data[95:64]));
        operand = rsp - difference + longint'($signed(seen.data[63:32]));
        renamed = flags_of(operand, immediate, subtract);
        architectural = flags_of(rsp, immediate, subtract);
        flag_checks++;
        if (architectural[0]) flag_carry++;
        if (architectural[5]) flag_overflow++;
        if (architectural[3]) flag_zero++;
        if (renamed !== architectural)
          message = $sformatf("%s rsp flags %06b, architecture gives %06b", subtract ? "sub" : "add",
                              renamed, architectural);
      end

      // effect on the architectural RSP
      case (lane.stack)
        STACK_UPDATE: begin
          difference += longint'($signed(lane.delta));
          rsp += longint'($signed(lane.delta));
        end
        STACK_READ: begin
          difference = 0;
          fresh_rsp();
        end
        STACK_WRITE: begin
          difference = 0;
          if (!written_rsp(lane, rsp)) fresh_rsp();
        end
        default: ;
      endcase

      if (longint'($signed(seen.offset)) != difference)
        message = $sformatf("uop_offset %0d, architectural RSP %0d bytes ahead of rename",
                            $signed(seen.offset), difference);
    endfunction
  endclass

endpackage
