// ============================================================================
// dec_model_pkg.sv : reference model of the decode stage
// ============================================================================

package dec_model_pkg;

  // ==========================================================================
  // Constants and types
  // ==========================================================================

  localparam int RENAME_CREDITS = 32;

  localparam logic [1:0] STACK_NONE   = 2'd0;
  localparam logic [1:0] STACK_UPDATE = 2'd1;
  localparam logic [1:0] STACK_READ   = 2'd2;
  localparam logic [1:0] STACK_WRITE  = 2'd3;

  localparam logic [1:0] IDIOM_NONE  = 2'd0;
  localparam logic [1:0] IDIOM_ZERO  = 2'd1;
  localparam logic [1:0] IDIOM_MOVE  = 2'd2;
  localparam logic [1:0] IDIOM_NOP   = 2'd3;

  localparam logic [2:0] KIND_PLAIN  = 3'd0;
  localparam logic [2:0] KIND_SYNC   = 3'd1;
  localparam logic [2:0] KIND_STACK  = 3'd2;
  localparam logic [2:0] KIND_ZERO   = 3'd3;
  localparam logic [2:0] KIND_MOVE   = 3'd4;
  localparam logic [2:0] KIND_UCODE  = 3'd5;
  localparam logic [2:0] KIND_NOP    = 3'd6;

  localparam logic [3:0] ADDR_CTRL   = 4'h0;
  localparam logic [3:0] ADDR_STATUS = 4'h1;
  localparam logic [3:0] ADDR_SYNC   = 4'h2;
  localparam logic [3:0] ADDR_ELIM   = 4'h3;
  localparam logic [3:0] ADDR_OFFSET = 4'h4;

  // immediate sizes of the opcode tables
  localparam int IMM_NONE = 0;
  localparam int IMM_8    = 1;
  localparam int IMM_16   = 2;
  localparam int IMM_32   = 3;
  localparam int IMM_Z    = 4;
  localparam int IMM_V    = 5;

  typedef struct packed {
    logic [127:0] bytes;
    logic [15:0]  start;
    logic [15:0]  stop;
  } window_t;

  typedef struct packed {
    logic [95:0] uop;
    logic [1:0]  stack;
    logic [7:0]  delta;
    logic        fold;
    logic [1:0]  idiom;
    logic        ucode;
    logic        malformed;
    logic [4:0]  length;
  } lane_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [95:0] data;
    logic [7:0]  offset;
  } slot_t;

  typedef struct {
    int            count;
    int            instructions;
    slot_t [7:0]   slots;
    int            group;
    bit            first;
    bit            last;
  } row_t;

  typedef struct packed {
    bit ok;
    bit modrm;
    bit group;
    bit reg_byte;
    bit rm_byte;
    bit opreg;
    bit opreg_byte;
    int imm;
  } opinfo_t;

  // ==========================================================================
  // Opcode tables
  // ==========================================================================

  function automatic opinfo_t info_none();
    opinfo_t info;
    info = '0;
    info.imm = IMM_NONE;
    return info;
  endfunction

  function automatic opinfo_t info_of(bit modrm, int imm, bit group);
    opinfo_t info;
    info = info_none();
    info.ok    = 1'b1;
    info.modrm = modrm;
    info.imm   = imm;
    info.group = group;
    return info;
  endfunction

  // one-byte map
  function automatic opinfo_t table_one(logic [7:0] op, logic [7:0] modrm, bit op66, bit rex_b);
    opinfo_t    info;
    logic [2:0] ext;
    bit         mem;
    ext  = modrm[5:3];
    mem  = modrm[7:6] != 2'd3;
    info = info_none();

    if (op[7:6] == 2'd0) begin
      case (op[2:0])
        3'd0, 3'd2: begin
          info = info_of(1, IMM_NONE, 0);
          info.reg_byte = 1;
          info.rm_byte  = 1;
        end
        3'd1, 3'd3: info = info_of(1, IMM_NONE, 0);
        3'd4:       info = info_of(0, IMM_8, 0);
        3'd5:       info = info_of(0, IMM_Z, 0);
        default:    info = info_none();
      endcase
      return info;
    end

    if (op inside {[8'h50:8'h5F]}) begin
      info = info_of(0, IMM_NONE, 0);
      info.opreg = 1;
      return info;
    end

    if (op inside {[8'h70:8'h7F]})
      return info_of(0, IMM_8, 0);

    if (op inside {[8'hB0:8'hB7]}) begin
      info = info_of(0, IMM_8, 0);
      info.opreg      = 1;
      info.opreg_byte = 1;
      return info;
    end

    if (op inside {[8'hB8:8'hBF]}) begin
      info = info_of(0, IMM_V, 0);
      info.opreg = 1;
      return info;
    end

    case (op)
      8'h63: info = info_of(1, IMM_NONE, 0);
      8'h68: info = info_of(0, IMM_Z, 0);
      8'h69: info = info_of(1, IMM_Z, 0);
      8'h6A: info = info_of(0, IMM_8, 0);
      8'h6B: info = info_of(1, IMM_8, 0);
      8'h80: begin
        info = info_of(1, IMM_8, 1);
        info.rm_byte = 1;
      end
      8'h81: info = info_of(1, IMM_Z, 1);
      8'h83: info = info_of(1, IMM_8, 1);
      8'h84, 8'h88, 8'h8A: begin
        info = info_of(1, IMM_NONE, 0);
        info.reg_byte = 1;
        info.rm_byte  = 1;
      end
      8'h85, 8'h89, 8'h8B: info = info_of(1, IMM_NONE, 0);
      8'h8D: if (mem) info = info_of(1, IMM_NONE, 0);
      8'h90: if (!rex_b) info = info_of(0, IMM_NONE, 0);
      8'h98, 8'h99, 8'h9C, 8'h9E, 8'h9F: info = info_of(0, IMM_NONE, 0);
      8'hA8: info = info_of(0, IMM_8, 0);
      8'hA9: info = info_of(0, IMM_Z, 0);
      8'hC0: begin
        info = info_of(1, IMM_8, 1);
        info.rm_byte = 1;
      end
      8'hC1: info = info_of(1, IMM_8, 1);
      8'hC2: if (!op66) info = info_of(0, IMM_16, 0);
      8'hC3: if (!op66) info = info_of(0, IMM_NONE, 0);
      8'hC6: if (ext == 3'd0) begin
        info = info_of(1, IMM_8, 1);
        info.rm_byte = 1;
      end
      8'hC7: if (ext == 3'd0) info = info_of(1, IMM_Z, 1);
      8'hC9: if (!op66) info = info_of(0, IMM_NONE, 0);
      8'hD0, 8'hD2: begin
        info = info_of(1, IMM_NONE, 1);
        info.rm_byte = 1;
      end
      8'hD1, 8'hD3: info = info_of(1, IMM_NONE, 1);
      8'hE0, 8'hE1, 8'hE2, 8'hE3, 8'hEB: info = info_of(0, IMM_8, 0);
      8'hE8, 8'hE9: if (!op66) info = info_of(0, IMM_32, 0);
      8'hF5, 8'hF8, 8'hF9, 8'hFC, 8'hFD: info = info_of(0, IMM_NONE, 0);
      8'hF6: if (ext != 3'd1) begin
        info = info_of(1, (ext == 3'd0) ? IMM_8 : IMM_NONE, 1);
        info.rm_byte = 1;
      end
      8'hF7: if (ext != 3'd1) info = info_of(1, (ext == 3'd0) ? IMM_Z : IMM_NONE, 1);
      8'hFE: if (ext <= 3'd1) begin
        info = info_of(1, IMM_NONE, 1);
        info.rm_byte = 1;
      end
      8'hFF: if (ext inside {3'd0, 3'd1, 3'd6} || (ext inside {3'd2, 3'd4} && !op66))
        info = info_of(1, IMM_NONE, 1);
      default: info = info_none();
    endcase
    return info;
  endfunction

  // two-byte map, legacy and VEX
  function automatic opinfo_t table_0f(logic [7:0] op, logic [7:0] modrm, bit op66, bit vex);
    opinfo_t info;
    info = info_none();

    if (vex) begin
      if (op inside {[8'h70:8'h73]})
        info = info_of(1, IMM_8, op != 8'h70);
      else if (op inside {8'hC2, 8'hC4, 8'hC5, 8'hC6})
        info = info_of(1, IMM_8, 0);
      else if (op == 8'h77)
        info = info_of(0, IMM_NONE, 0);
      else if (op inside {[8'h10:8'h17], [8'h28:8'h2F], [8'h50:8'h76], [8'h7C:8'h7F], [8'hD0:8'hFE]})
        info = info_of(1, IMM_NONE, 0);
      return info;
    end

    if (op inside {[8'h10:8'h17], [8'h28:8'h2F], [8'h40:8'h4F], [8'h50:8'h6F], [8'h74:8'h76],
                   [8'h7C:8'h7F], 8'hA3, 8'hA5, 8'hAB, 8'hAD, 8'hAF, 8'hBB, 8'hBC, 8'hBD,
                   [8'hD0:8'hFE], 8'hB7, 8'hBF})
      info = info_of(1, IMM_NONE, 0);
    else if (op inside {[8'h18:8'h1F]})
      info = info_of(1, IMM_NONE, 1);
    else if (op == 8'h70)
      info = info_of(1, IMM_8, 0);
    else if (op inside {[8'h71:8'h73]})
      info = info_of(1, IMM_8, 1);
    else if (op inside {[8'h80:8'h8F]}) begin
      if (!op66) info = info_of(0, IMM_32, 0);
    end
    else if (op inside {[8'h90:8'h9F], 8'hB6, 8'hBE}) begin
      info = info_of(1, IMM_NONE, 0);
      info.rm_byte = 1;
    end
    else if (op inside {8'hA4, 8'hAC, 8'hC2, 8'hC4, 8'hC5, 8'hC6})
      info = info_of(1, IMM_8, 0);
    else if (op == 8'hBA) begin
      if (modrm[5]) info = info_of(1, IMM_8, 1);
    end
    else if (op inside {[8'hC8:8'hCF]}) begin
      info = info_of(0, IMM_NONE, 0);
      info.opreg = 1;
    end
    return info;
  endfunction

  // three-byte maps
  function automatic opinfo_t table_0f38(logic [7:0] op, bit vex);
    if (op inside {[8'h00:8'h0B], 8'h10, 8'h14, 8'h15, 8'h17, [8'h1C:8'h1E], [8'h20:8'h25],
                   [8'h28:8'h2B], [8'h30:8'h35], [8'h37:8'h41]})
      return info_of(1, IMM_NONE, 0);
    if (!vex && op inside {8'hF0, 8'hF1})
      return info_of(1, IMM_NONE, 0);
    return info_none();
  endfunction

  function automatic opinfo_t table_0f3a(logic [7:0] op);
    if (op inside {[8'h08:8'h0F], [8'h14:8'h17], [8'h20:8'h22], [8'h40:8'h42], [8'h60:8'h63]})
      return info_of(1, IMM_8, 0);
    return info_none();
  endfunction

  // ==========================================================================
  // Lane decode
  // ==========================================================================

  function automatic bit is_prefix(logic [7:0] value);
    return value inside {8'h26, 8'h2E, 8'h36, 8'h3E, 8'h64, 8'h65, 8'h66, 8'h67,
                         8'hF0, 8'hF2, 8'hF3, [8'h40:8'h4F]};
  endfunction

  function automatic logic [31:0] sext8(logic [7:0] value);
    return {{24{value[7]}}, value};
  endfunction

  // microcode form: eleven bytes from the start mark and the marked length
  function automatic lane_t ucode_lane(logic [7:0] text [32], int marked, bit malformed, int length);
    lane_t lane;
    lane = '0;
    lane.length = 5'((length > 31) ? 31 : length);
    for (int i = 0; i < 11; i++)
      lane.uop[8*i +: 8] = text[i];
    lane.uop[91:88] = (marked >= 1 && marked <= 15) ? 4'(marked) : 4'h0;
    lane.stack     = STACK_READ;
    lane.ucode     = 1'b1;
    lane.malformed = malformed;
    return lane;
  endfunction

  function automatic lane_t decode_window(window_t win);
    lane_t       lane;
    logic [7:0]  text [32];
    int          starts;
    int          ends;
    int          first_start;
    int          first_end;
    bit          marks_bad;
    int          pos;
    logic [3:0]  rex;
    bit          rex_on;
    bit          rex_seen;
    logic [1:0]  seg;
    bit          op66;
    bit          op67;
    bit          lock;
    logic [1:0]  rep;
    bit          vex;
    logic [2:0]  space;
    logic [7:0]  op;
    int          next;
    bit          ext_r;
    bit          ext_x;
    bit          ext_b;
    bit          wide;
    logic [3:0]  vvvv;
    bit          vex_l;
    logic [1:0]  pp;
    int          osz;
    opinfo_t     info;
    logic [7:0]  modrm;
    logic [1:0]  mod;
    logic [2:0]  regf;
    logic [2:0]  rmf;
    logic [3:0]  reg_full;
    logic [3:0]  rm_full;
    logic [3:0]  opreg_full;
    logic [7:0]  sib;
    logic [1:0]  amode;
    logic [3:0]  base;
    logic [3:0]  index;
    logic [1:0]  scale;
    logic [31:0] disp;
    logic [31:0] imm;
    int          disp_len;
    int          imm_len;
    int          length;
    int          marked;
    bit          ucode;
    logic [1:0]  stack;
    longint      delta;
    bit          fold;
    logic [1:0]  idiom;
    bit          rsp_base;
    longint      disp_value;
    longint      imm_signed;
    bit          is_push;
    bit          is_pop;
    bit          is_call;
    bit          is_ret;
    bit          is_retn;
    bit          is_add;
    bit          is_sub;
    bit          write_form;
    bit          src_rsp;
    bit          reads_rsp;

    lane = '0;

    // marks
    starts = 0;
    ends = 0;
    first_start = -1;
    first_end = -1;
    for (int i = 0; i < 16; i++) begin
      if (win.start[i]) begin
        starts++;
        if (first_start < 0) first_start = i;
      end
      if (win.stop[i]) begin
        ends++;
        if (first_end < 0) first_end = i;
      end
    end
    marks_bad = (starts != 1) || (ends != 1) || (first_end < first_start);

    // alignment to the start mark
    for (int i = 0; i < 32; i++) begin
      int src;
      src = i + ((first_start < 0) ? 0 : first_start);
      text[i] = (src < 16) ? win.bytes[8*src +: 8] : 8'h00;
    end

    // prefixes
    pos = 0;
    rex = 4'h0;
    rex_on = 0;
    rex_seen = 0;
    seg = 2'd0;
    op66 = 0;
    op67 = 0;
    lock = 0;
    rep = 2'd0;
    while (pos < 15 && is_prefix(text[pos])) begin
      if (text[pos][7:4] == 4'h4) begin
        rex = text[pos][3:0];
        rex_on = 1;
        rex_seen = 1;
      end else begin
        rex_on = 0;
        case (text[pos])
          8'h64:   seg = 2'd1;
          8'h65:   seg = 2'd2;
          8'h66:   op66 = 1;
          8'h67:   op67 = 1;
          8'hF0:   lock = 1;
          8'hF2:   rep = 2'd3;
          8'hF3:   rep = 2'd2;
          default: seg = 2'd0;
        endcase
      end
      pos++;
    end
    if (!rex_on) rex = 4'h0;

    ucode = op67 || lock || (op66 && rep != 2'd0) || pos >= 15;

    ext_r = rex[2];
    ext_x = rex[1];
    ext_b = rex[0];
    wide  = rex[3];
    pp    = (rep != 2'd0) ? rep : (op66 ? 2'd1 : 2'd0);
    osz   = wide ? 64 : (op66 ? 16 : 32);
    vex   = 0;
    vvvv  = 4'h0;
    vex_l = 0;

    // opcode map
    op = text[pos];
    next = pos + 1;
    space = 3'd0;
    if (op == 8'h0F) begin
      if (text[pos+1] == 8'h38) begin
        space = 3'd2;
        op = text[pos+2];
        next = pos + 3;
      end else if (text[pos+1] == 8'h3A) begin
        space = 3'd3;
        op = text[pos+2];
        next = pos + 3;
      end else begin
        space = 3'd1;
        op = text[pos+1];
        next = pos + 2;
      end
    end else if (op == 8'hC5) begin
      vex   = 1;
      ext_r = ~text[pos+1][7];
      ext_x = 0;
      ext_b = 0;
      wide  = 0;
      vvvv  = ~text[pos+1][6:3];
      vex_l = text[pos+1][2];
      pp    = text[pos+1][1:0];
      space = 3'd5;
      op    = text[pos+2];
      next  = pos + 3;
    end else if (op == 8'hC4) begin
      vex   = 1;
      ext_r = ~text[pos+1][7];
      ext_x = ~text[pos+1][6];
      ext_b = ~text[pos+1][5];
      wide  = text[pos+2][7];
      vvvv  = ~text[pos+2][6:3];
      vex_l = text[pos+2][2];
      pp    = text[pos+2][1:0];
      if (!(text[pos+1][4:0] inside {5'd1, 5'd2, 5'd3})) ucode = 1;
      space = {1'b1, text[pos+1][1:0]};
      op    = text[pos+3];
      next  = pos + 4;
    end else if (op == 8'h62) begin
      ucode = 1;
    end
    // A REX anywhere ahead of VEX counts here, even one that a later prefix
    // cancels, in the same way as 0x66, 0xF2, 0xF3 and 0xF0.
    if (vex && (op66 || rep != 2'd0 || lock || rex_seen)) ucode = 1;

    // table lookup
    modrm = text[next];
    case (space)
      3'd0:        info = table_one(op, modrm, op66, ext_b);
      3'd1, 3'd5:  info = table_0f(op, modrm, op66, vex);
      3'd2, 3'd6:  info = table_0f38(op, vex);
      3'd3, 3'd7:  info = table_0f3a(op);
      default:     info = info_none();
    endcase
    if (!info.ok || (op == 8'h62 && space == 3'd0)) ucode = 1;

    // ModRM, SIB and displacement
    mod = 2'd3;
    regf = 3'd0;
    rmf = 3'd0;
    amode = 2'd0;
    base = 4'd0;
    index = 4'd4;
    scale = 2'd0;
    disp = 32'h0;
    disp_len = 0;
    reg_full = 4'd0;
    rm_full = 4'd0;
    opreg_full = {ext_b, op[2:0]};
    if (info.modrm) begin
      next++;
      mod  = modrm[7:6];
      regf = modrm[5:3];
      rmf  = modrm[2:0];
      reg_full = {ext_r, regf};
      rm_full  = {ext_b, rmf};
      if (mod == 2'd3) begin
        base = rm_full;
      end else begin
        amode = 2'd1;
        base = rm_full;
        if (rmf == 3'd4) begin
          sib = text[next];
          next++;
          scale = sib[7:6];
          index = (sib[5:3] == 3'd4 && !ext_x) ? 4'd4 : {ext_x, sib[5:3]};
          if (sib[2:0] == 3'd5 && mod == 2'd0) begin
            amode = 2'd3;
            base = 4'd0;
            disp_len = 4;
          end else begin
            base = {ext_b, sib[2:0]};
          end
        end else if (rmf == 3'd5 && mod == 2'd0) begin
          amode = 2'd2;
          base = 4'd0;
          disp_len = 4;
        end
        if (mod == 2'd1) disp_len = 1;
        if (mod == 2'd2) disp_len = 4;
      end
    end
    if (disp_len == 1)
      disp = sext8(text[next]);
    else if (disp_len == 4)
      disp = {text[next+3], text[next+2], text[next+1], text[next]};
    next += disp_len;

    // byte register rule
    if (!rex_on && !vex) begin
      if (info.reg_byte && regf[2]) ucode = 1;
      if (info.rm_byte && mod == 2'd3 && rmf[2]) ucode = 1;
      if (info.opreg_byte && op[2]) ucode = 1;
    end

    // immediate
    case (info.imm)
      IMM_8:   imm_len = 1;
      IMM_16:  imm_len = 2;
      IMM_32:  imm_len = 4;
      IMM_Z:   imm_len = (osz == 16) ? 2 : 4;
      IMM_V:   imm_len = (osz == 64) ? 8 : ((osz == 16) ? 2 : 4);
      default: imm_len = 0;
    endcase
    imm = 32'h0;
    for (int i = 0; i < 4; i++)
      if (i < imm_len) imm[8*i +: 8] = text[next+i];
    if (imm_len == 8)
      disp = {text[next+7], text[next+6], text[next+5], text[next+4]};
    length = next + imm_len;

    // microcode and malformed windows
    marked = marks_bad ? 0 : first_end - first_start + 1;
    if (marks_bad)
      return ucode_lane(text, marked, 1, length);
    if (ucode)
      return ucode_lane(text, marked, 0, length);
    if (length != marked || length > 15)
      return ucode_lane(text, marked, 1, length);

    if (vex)
      imm = {19'h0, vex_l, vvvv, imm[7:0]};

    if (info.opreg) begin
      reg_full = opreg_full;
      base = 4'd0;
    end

    // stack class
    stack = STACK_NONE;
    delta = 0;
    fold = 0;
    rsp_base = (amode == 2'd1) && (base == 4'd4);
    disp_value = longint'($signed(disp));
    imm_signed = (imm_len == 1) ? longint'($signed(imm[7:0])) : longint'($signed(imm));

    is_push = space == 3'd0 && ((op inside {[8'h50:8'h57]} && opreg_full != 4'd4) ||
                                op inside {8'h68, 8'h6A, 8'h9C} ||
                                (op == 8'hFF && regf == 3'd6 && mod == 2'd3 && rm_full != 4'd4));
    is_pop  = space == 3'd0 && op inside {[8'h58:8'h5F]} && opreg_full != 4'd4;
    is_call = space == 3'd0 && (op == 8'hE8 ||
                                (op == 8'hFF && regf == 3'd2 && mod == 2'd3 && rm_full != 4'd4));
    is_ret  = space == 3'd0 && op == 8'hC3;
    is_retn = space == 3'd0 && op == 8'hC2;
    is_add  = space == 3'd0 && wide && op inside {8'h81, 8'h83} && mod == 2'd3 &&
              rm_full == 4'd4 && regf == 3'd0;
    is_sub  = space == 3'd0 && wide && op inside {8'h81, 8'h83} && mod == 2'd3 &&
              rm_full == 4'd4 && regf == 3'd5;

    if (is_push)      delta = (osz == 16) ? -2 : -8;
    else if (is_pop)  delta = (osz == 16) ? 2 : 8;
    else if (is_call) delta = -8;
    else if (is_ret)  delta = 8;
    else if (is_retn) delta = 8 + longint'(imm[15:0]);
    else if (is_add)  delta = imm_signed;
    else if (is_sub)  delta = -imm_signed;

    // write forms and their register sources
    write_form = 0;
    src_rsp = 0;
    if (space == 3'd0) begin
      case (op)
        8'h89: begin
          write_form = mod == 2'd3 && rm_full == 4'd4;
          src_rsp = reg_full == 4'd4;
        end
        8'h8B, 8'h63: begin
          write_form = reg_full == 4'd4;
          src_rsp = mod == 2'd3 && rm_full == 4'd4;
        end
        8'hC7: write_form = mod == 2'd3 && rm_full == 4'd4;
        8'hBC: write_form = !ext_b;
        8'h8D: write_form = reg_full == 4'd4;
        8'h5C: write_form = !ext_b;
        8'hC9: write_form = 1;
        default: write_form = 0;
      endcase
    end else if (space == 3'd1 && op inside {8'hB6, 8'hB7, 8'hBE, 8'hBF}) begin
      write_form = reg_full == 4'd4;
      src_rsp = mod == 2'd3 && rm_full == 4'd4;
    end

    reads_rsp = (info.modrm && !info.group && reg_full == 4'd4) ||
                (info.modrm && mod == 2'd3 && rm_full == 4'd4) ||
                (info.opreg && opreg_full == 4'd4) ||
                (space == 3'd0 && op == 8'hFF && regf inside {3'd2, 3'd6} && mod != 2'd3);

    if (rsp_base && (disp_value >= 64'sd2147483520 || disp_value <= -64'sd2147483521)) begin
      stack = STACK_READ;
    end else if (is_push || is_pop || is_call || is_ret || is_retn || is_add || is_sub) begin
      if (delta >= -128 && delta <= 127) begin
        stack = STACK_UPDATE;
        fold = 1;
        if (is_push || is_call)
          disp = 32'(delta);
        else
          disp = 32'h0;
      end else begin
        stack = STACK_READ;
        delta = 0;
      end
    end else if (write_form && osz != 16 && !src_rsp) begin
      stack = STACK_WRITE;
      fold = rsp_base || (space == 3'd0 && op == 8'h5C);
    end else if (reads_rsp) begin
      stack = STACK_READ;
    end else begin
      fold = rsp_base;
    end

    // idiom class
    idiom = IDIOM_NONE;
    if (stack == STACK_NONE && space == 3'd0 && mod == 2'd3 && info.modrm && osz != 16) begin
      if (op inside {8'h31, 8'h33, 8'h29, 8'h2B} && reg_full == rm_full) idiom = IDIOM_ZERO;
      // A 32-bit move onto its own register zero-extends it, which rename
      // cannot do by mapping, so it stays an ordinary micro-op.
      if (op inside {8'h89, 8'h8B} && !(osz == 32 && reg_full == rm_full)) idiom = IDIOM_MOVE;
    end
    // 90 with F3 as the last repeat prefix is pause, whose delay must execute.
    if (stack == STACK_NONE && ((space == 3'd0 && op == 8'h90 && pp != 2'd2) ||
                                (space == 3'd1 && op == 8'h1F && regf == 3'd0)))
      idiom = IDIOM_NOP;

    lane.uop       = {imm, disp, space, op, pp, wide, seg, amode, reg_full, base, index, scale};
    lane.stack     = stack;
    lane.delta     = (stack == STACK_UPDATE) ? 8'(delta) : 8'h0;
    lane.fold      = fold;
    lane.idiom     = idiom;
    lane.ucode     = 1'b0;
    lane.malformed = 1'b0;
    lane.length    = 5'(length);
    return lane;
  endfunction

  // decode of bytes placed at window byte 0 with marks that fit them
  function automatic lane_t decode_bytes(logic [7:0] text [16], int length);
    window_t win;
    win = '0;
    for (int i = 0; i < 16; i++)
      win.bytes[8*i +: 8] = text[i];
    win.start[0] = 1'b1;
    win.stop[(length > 0 && length <= 16) ? length - 1 : 15] = 1'b1;
    return decode_window(win);
  endfunction

  function automatic logic [2:0] kind_of(lane_t lane);
    if (lane.ucode) return KIND_UCODE;
    if (lane.idiom == IDIOM_ZERO) return KIND_ZERO;
    if (lane.idiom == IDIOM_MOVE) return KIND_MOVE;
    if (lane.idiom == IDIOM_NOP) return KIND_NOP;
    if (lane.stack == STACK_UPDATE) return KIND_STACK;
    return KIND_PLAIN;
  endfunction

  // ==========================================================================
  // Stack engine, idiom unit and compaction
  // ==========================================================================

  class dec_stack_model;
    logic signed [7:0] offset;
    int                groups;

    function new();
      offset = 8'sd0;
      groups = 0;
    endfunction

    function void reset();
      offset = 8'sd0;
    endfunction

    function void flush(logic [7:0] value);
      offset = value;
    endfunction

    // one group of valid lanes in lane order, giving one or two rows
    function void run_group(lane_t lanes [$], ref row_t rows [$]);
      slot_t  slots [$];
      int     counts [$];
      slot_t  slot;
      longint o;
      longint o_in;
      longint o_out;
      longint sum;
      bit     sync;
      row_t   row;

      o = longint'(offset);
      foreach (lanes[i]) begin
        sync = 0;
        case (lanes[i].stack)
          STACK_UPDATE: begin
            sum = o + longint'($signed(lanes[i].delta));
            if (sum >= -128 && sum <= 127) begin
              o_in = o;
              o_out = sum;
            end else begin
              sync = 1;
              o_in = 0;
              o_out = longint'($signed(lanes[i].delta));
            end
          end
          STACK_READ: begin
            sync = o != 0;
            o_in = 0;
            o_out = 0;
          end
          STACK_WRITE: begin
            o_in = o;
            o_out = 0;
          end
          default: begin
            o_in = o;
            o_out = o;
          end
        endcase

        if (sync) begin
          slot = '0;
          slot.kind = KIND_SYNC;
          slot.data[63:32] = 32'(o);
          slots.push_back(slot);
          counts.push_back(0);
        end

        slot = '0;
        slot.kind = kind_of(lanes[i]);
        slot.data = lanes[i].uop;
        if (lanes[i].fold)
          slot.data[63:32] = lanes[i].uop[63:32] + 32'(o_in);
        slot.offset = 8'(o_out);
        slots.push_back(slot);
        counts.push_back(1);
        o = o_out;
      end
      offset = 8'(o);

      // rows of eight slots, never shared between groups
      for (int first = 0; first < slots.size(); first += 8) begin
        row = '{default: 0};
        row.slots = '0;
        row.group = groups;
        row.first = first == 0;
        row.last  = first + 8 >= slots.size();
        for (int k = 0; k < 8 && first + k < slots.size(); k++) begin
          row.slots[k] = slots[first+k];
          row.count++;
          row.instructions += counts[first+k];
        end
        rows.push_back(row);
      end
      if (slots.size() > 0) groups++;
    endfunction
  endclass

  // ==========================================================================
  // Credits and counters
  // ==========================================================================

  class dec_credit_model;
    int in_hand;
    int arrived;

    function new();
      reset();
    endfunction

    function void reset();
      in_hand = RENAME_CREDITS;
      arrived = 0;
    endfunction

    // one core cycle: the slots loaded into the head row and the credits on crd_return
    function bit step(int sent, int returned);
      bit covered;
      covered = sent <= in_hand;
      in_hand = in_hand - sent + arrived;
      arrived = returned;
      return covered;
    endfunction
  endclass

  class dec_counter_model;
    logic [31:0] sync_count;
    logic [31:0] elim_count;

    function new();
      reset();
    endfunction

    function void reset();
      sync_count = 32'h0;
      elim_count = 32'h0;
    endfunction

    static function int syncs_in(row_t row);
      int total;
      total = 0;
      for (int k = 0; k < row.count; k++)
        if (row.slots[k].kind == KIND_SYNC) total++;
      return total;
    endfunction

    static function int elims_in(row_t row);
      int total;
      total = 0;
      for (int k = 0; k < row.count; k++)
        if (row.slots[k].kind inside {KIND_ZERO, KIND_MOVE}) total++;
      return total;
    endfunction

    // one core cycle: a written value takes the count of its own cycle
    function void step(int syncs, int elims, bit write, logic [3:0] addr, logic [31:0] value);
      logic [31:0] sync_base;
      logic [31:0] elim_base;
      sync_base = (write && addr == ADDR_SYNC) ? value : sync_count;
      elim_base = (write && addr == ADDR_ELIM) ? value : elim_count;
      sync_count = sync_base + 32'(syncs);
      elim_count = elim_base + 32'(elims);
    endfunction
  endclass

endpackage
