// ============================================================================
// dec_compact_xbar.sv : offset folding and compaction into rows
// ============================================================================

module dec_compact_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             advance,
  input  logic             s2_moves,
  input  logic [7:0]       s0_valid,
  input  logic [7:0]       s1_valid,
  input  logic [7:0][95:0] s1_uop,
  input  logic [7:0]       s1_fold,
  input  logic [7:0][2:0]  s1_kind,
  input  logic [7:0]       s1_sync,
  input  logic [7:0][7:0]  s1_offset_before,
  input  logic [7:0][7:0]  s1_offset_after,
  output logic             first_row,
  output logic [7:0]       s2_valid,
  output logic [7:0][2:0]  s2_kind,
  output logic [7:0][95:0] s2_data,
  output logic [7:0][7:0]  s2_offset
);

  localparam logic [2:0] KIND_SYNC = 3'd1;

  // ==========================================================================
  // Slot positions
  // ==========================================================================

  // Valid lanes are counted while the group enters S1, so that S2 adds only the syncs
  logic [7:0][2:0] valid_ahead;
  logic [3:0]      full_group;
  logic [7:0][2:0] valid_ahead_next;
  logic [3:0]      valid_count_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      valid_ahead_next[lane] = 3'd0;
      for (int ahead = 0; ahead < lane; ahead++) begin
        valid_ahead_next[lane] = valid_ahead_next[lane] + {2'd0, s0_valid[ahead]};
      end
    end
    valid_count_next = {1'b0, valid_ahead_next[7]} + {3'd0, s0_valid[7]};
  end

  // A group of 5 to 8 lanes spills into a second row with 4 to 1 syncs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_ahead <= '0;
      full_group  <= 4'd0;
    end else if (advance) begin
      valid_ahead <= valid_ahead_next;
      full_group  <= {valid_count_next == 4'd8, valid_count_next == 4'd7,
                      valid_count_next == 4'd6, valid_count_next == 4'd5};
    end
  end

  logic [7:0]      sync_valid;
  logic [3:0]      sync_count;
  logic [7:0][3:0] sync_slot;
  logic [7:0][3:0] inst_slot;
  logic            two_rows;
  logic            second_row;

  assign sync_valid = s1_valid & s1_sync;

  always_comb begin
    logic [3:0] sync_ahead;
    for (int lane = 0; lane < 8; lane++) begin
      sync_ahead = 4'd0;
      for (int ahead = 0; ahead < lane; ahead++) begin
        sync_ahead = sync_ahead + {3'd0, sync_valid[ahead]};
      end
      sync_slot[lane] = {1'b0, valid_ahead[lane]} + sync_ahead;
      inst_slot[lane] = sync_slot[lane] + {3'd0, sync_valid[lane]};
    end
    sync_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      sync_count = sync_count + {3'd0, sync_valid[lane]};
    end
  end

  assign two_rows  = (full_group[3] & (sync_count >= 4'd1)) | (full_group[2] & (sync_count >= 4'd2)) |
                     (full_group[1] & (sync_count >= 4'd3)) | (full_group[0] & (sync_count >= 4'd4));
  assign first_row = two_rows & ~second_row;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      second_row <= 1'b0;
    end else if (s2_moves) begin
      second_row <= first_row;
    end
  end

  // ==========================================================================
  // Lane micro-ops with the offset folded in
  // ==========================================================================

  logic [7:0][95:0] inst_data;
  logic [7:0][95:0] sync_data;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    logic [31:0] disp_in;
    logic [7:0]  offset;
    logic [8:0]  low_sum;
    logic [23:0] high_up;
    logic [23:0] high_down;
    logic [23:0] high_sum;
    logic [31:0] disp;

    assign disp_in = s1_uop[lane][63:32];
    assign offset  = s1_offset_before[lane];

    // The upper bits only step by one, so both steps are formed from the
    // register and chosen by the carry of the low byte
    assign low_sum   = {1'b0, disp_in[7:0]} + {1'b0, offset};
    assign high_up   = disp_in[31:8] + 24'd1;
    assign high_down = disp_in[31:8] - 24'd1;

    always_comb begin
      case ({low_sum[8], offset[7]})
        2'b10:   high_sum = high_up;
        2'b01:   high_sum = high_down;
        default: high_sum = disp_in[31:8];
      endcase
    end

    assign disp = s1_fold[lane] ? {high_sum, low_sum[7:0]} : disp_in;

    assign inst_data[lane] = {s1_uop[lane][95:64], disp, s1_uop[lane][31:0]};
    assign sync_data[lane] = {32'd0, {24{s1_offset_before[lane][7]}}, s1_offset_before[lane], 32'd0};

  end

  // ==========================================================================
  // Crossbar and S2 row
  // ==========================================================================

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot

    logic [3:0]  position;
    logic [7:0]  inst_hit;
    logic [7:0]  sync_hit;
    logic        valid_next;
    logic [2:0]  kind_next;
    logic [95:0] data_next;
    logic [7:0]  offset_next;
    logic        slot_clk;
    logic [2:0]  kind_q;
    logic [95:0] data_q;
    logic [7:0]  offset_q;

    assign position = {second_row, 3'(slot)};

    always_comb begin
      valid_next  = 1'b0;
      kind_next   = 3'd0;
      data_next   = 96'd0;
      offset_next = 8'd0;
      for (int lane = 0; lane < 8; lane++) begin
        inst_hit[lane] = s1_valid[lane] && (inst_slot[lane] == position);
        sync_hit[lane] = sync_valid[lane] && (sync_slot[lane] == position);
        valid_next     = valid_next | inst_hit[lane] | sync_hit[lane];
        kind_next      = kind_next | ({3{inst_hit[lane]}} & s1_kind[lane]) | ({3{sync_hit[lane]}} & KIND_SYNC);
        data_next      = data_next | ({96{inst_hit[lane]}} & inst_data[lane])
                                   | ({96{sync_hit[lane]}} & sync_data[lane]);
        offset_next    = offset_next | ({8{inst_hit[lane]}} & s1_offset_after[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        s2_valid[slot] <= 1'b0;
      end else if (s2_moves) begin
        s2_valid[slot] <= valid_next;
      end
    end

    dec_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (s2_moves & (|s1_valid)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      kind_q   <= kind_next;
      data_q   <= data_next;
      offset_q <= offset_next;
    end

    assign s2_kind[slot]   = kind_q;
    assign s2_data[slot]   = data_q;
    assign s2_offset[slot] = offset_q;

  end

endmodule
