// ============================================================================
// dec_lane_map.sv : opcode map, VEX fields and opcode bytes
// ============================================================================

module dec_lane_map (
  input  logic [15:0][7:0] window,
  input  logic [15:0]      opcode_at,
  input  logic [3:0]       rex_bits,
  input  logic [1:0]       legacy_pp,
  output logic [2:0]       space,
  output logic [7:0]       opcode,
  output logic [7:0]       modrm,
  output logic [7:0]       sib,
  output logic [16:1]      modrm_at,
  output logic             vex,
  output logic             ext_r,
  output logic             ext_x,
  output logic             ext_b,
  output logic             wide,
  output logic [1:0]       pp,
  output logic [3:0]       vex_register,
  output logic             vex_length,
  output logic             escape_ucode
);

  logic [21:0][7:0] padded;
  logic [15:0]      byte_0f;
  logic [15:1]      byte_38;
  logic [15:1]      byte_3a;
  logic [15:0]      byte_c4;
  logic [15:0]      byte_c5;
  logic [15:0]      byte_62;
  logic [5:0][7:0]  near;
  logic             lead_0f;
  logic             lead_c4;
  logic             lead_c5;
  logic             lead_62;
  logic             second_38;
  logic             second_3a;
  logic             form_one;
  logic             form_two;
  logic             form_three;
  logic             form_four;
  logic             three_byte;
  logic [6:0]       vex_last;
  logic             vex_map_ok;

  // Escape and VEX bytes, classed before the selection
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_0f[i] = window[i] == 8'h0F;
      byte_c4[i] = window[i] == 8'hC4;
      byte_c5[i] = window[i] == 8'hC5;
      byte_62[i] = window[i] == 8'h62;
    end
    for (int i = 1; i < 16; i++) begin
      byte_38[i] = window[i] == 8'h38;
      byte_3a[i] = window[i] == 8'h3A;
    end
  end

  // Bytes from the opcode position on
  assign padded = {48'b0, window};

  always_comb begin
    near    = '0;
    lead_0f = 1'b0;
    lead_c4 = 1'b0;
    lead_c5 = 1'b0;
    lead_62 = 1'b0;
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 6; k++) begin
        near[k] = near[k] | ({8{opcode_at[i]}} & padded[i + k]);
      end
      lead_0f = lead_0f | (opcode_at[i] & byte_0f[i]);
      lead_c4 = lead_c4 | (opcode_at[i] & byte_c4[i]);
      lead_c5 = lead_c5 | (opcode_at[i] & byte_c5[i]);
      lead_62 = lead_62 | (opcode_at[i] & byte_62[i]);
    end
  end

  always_comb begin
    second_38 = 1'b0;
    second_3a = 1'b0;
    for (int i = 0; i < 15; i++) begin
      second_38 = second_38 | (opcode_at[i] & byte_38[i + 1]);
      second_3a = second_3a | (opcode_at[i] & byte_3a[i + 1]);
    end
  end

  // Opcode forms by the count of map bytes
  assign three_byte = lead_0f & (second_38 | second_3a);
  assign form_one   = ~lead_0f & ~lead_c4 & ~lead_c5;
  assign form_two   = lead_0f & ~second_38 & ~second_3a;
  assign form_three = three_byte | lead_c5;
  assign form_four  = lead_c4;

  assign opcode = ({8{form_one}} & near[0])
                | ({8{form_two}} & near[1])
                | ({8{form_three}} & near[2])
                | ({8{form_four}} & near[3]);

  assign modrm = ({8{form_one}} & near[1])
               | ({8{form_two}} & near[2])
               | ({8{form_three}} & near[3])
               | ({8{form_four}} & near[4]);

  assign sib = ({8{form_one}} & near[2])
             | ({8{form_two}} & near[3])
             | ({8{form_three}} & near[4])
             | ({8{form_four}} & near[5]);

  // Position 16 serves an instruction that ends at byte 15 with its opcode.
  // Later positions drop out, so the length check fails for them.
  assign modrm_at = ({16{form_one}} & opcode_at)
                  | ({16{form_two}} & {opcode_at[14:0], 1'b0})
                  | ({16{form_three}} & {opcode_at[13:0], 2'b0})
                  | ({16{form_four}} & {opcode_at[12:0], 3'b0});

  // Opcode space
  assign vex        = lead_c4 | lead_c5;
  assign vex_map_ok = (near[1][4:2] == 3'b0) & (near[1][1:0] != 2'b0);

  assign space[2] = vex;
  assign space[1] = three_byte | (lead_c4 & near[1][1]);
  assign space[0] = form_two | (lead_0f & second_3a) | lead_c5 | (lead_c4 & near[1][0]);

  assign escape_ucode = lead_62 | (lead_c4 & ~vex_map_ok);

  // Register extensions, width and VEX fields
  assign vex_last = lead_c4 ? near[2][6:0] : near[1][6:0];

  assign ext_r = vex ? ~near[1][7] : rex_bits[2];
  assign ext_x = lead_c4 ? ~near[1][6] : (~vex & rex_bits[1]);
  assign ext_b = lead_c4 ? ~near[1][5] : (~vex & rex_bits[0]);
  assign wide  = lead_c4 ? near[2][7] : (~vex & rex_bits[3]);

  assign pp           = vex ? vex_last[1:0] : legacy_pp;
  assign vex_register = ~vex_last[6:3];
  assign vex_length   = vex_last[2];

endmodule
