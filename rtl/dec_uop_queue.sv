// ============================================================================
// dec_uop_queue.sv : micro-op queue in rows, head row and credits
// ============================================================================

module dec_uop_queue #(
  parameter int QUEUE_DEPTH    = 16,  // 8 or 16
  parameter int RENAME_CREDITS = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic [7:0]       s2_valid,
  input  logic [7:0][2:0]  s2_kind,
  input  logic [7:0][95:0] s2_data,
  input  logic [7:0][7:0]  s2_offset,
  output logic             s2_accept,
  input  logic [3:0]       crd_return,
  output logic [7:0]       uop_valid,
  output logic [7:0][2:0]  uop_kind,
  output logic [7:0][95:0] uop_data,
  output logic [7:0][7:0]  uop_offset,
  output logic [5:0]       credits,
  output logic [3:0]       head_sync_count,
  output logic [3:0]       head_elim_count
);

  // The assertions start once the core reset has acted, since a simulation
  // from a random start holds any count before it. Nothing but the
  // assertions reads this flag, so synthesis keeps no cell of it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam logic [2:0] KIND_SYNC = 3'd1;
  localparam logic [2:0] KIND_ZERO = 3'd3;
  localparam logic [2:0] KIND_MOVE = 3'd4;

  function automatic logic [3:0] count_ones(logic [7:0] bits);
    logic [3:0] count;
    count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'd0, bits[i]};
    end
    return count;
  endfunction

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [3:0] returned;
  logic [3:0] s2_count;
  logic [3:0] s2_syncs;
  logic [3:0] s2_elims;
  logic       s2_covered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 4'd0;
    end else begin
      returned <= crd_return;
    end
  end

  // Only the credits in hand cover a row. The returns registered last cycle
  // join them at this edge, after the decision.
  assign s2_count   = count_ones(s2_valid);
  assign s2_covered = {2'd0, s2_count} <= credits;

  // Syncs and eliminated micro-ops of the S2 row, for the counters
  always_comb begin
    logic [7:0] sync_slots;
    logic [7:0] elim_slots;
    for (int slot = 0; slot < 8; slot++) begin
      sync_slots[slot] = s2_valid[slot] && (s2_kind[slot] == KIND_SYNC);
      elim_slots[slot] = s2_valid[slot] && ((s2_kind[slot] == KIND_ZERO) || (s2_kind[slot] == KIND_MOVE));
    end
    s2_syncs = count_ones(sync_slots);
    s2_elims = count_ones(elim_slots);
  end

  // ==========================================================================
  // Row behind the head
  // ==========================================================================

  // The head row is sent in every cycle that it holds a row, so only the rows behind it wait
  logic [7:0]       source_valid;
  logic [7:0][2:0]  source_kind;
  logic [7:0][95:0] source_data;
  logic [7:0][7:0]  source_offset;
  logic [3:0]       source_count;
  logic [3:0]       source_syncs;
  logic [3:0]       source_elims;
  logic             send;

  if (QUEUE_DEPTH == 16) begin : g_wait

    logic [7:0]       wait_valid;
    logic [7:0][2:0]  wait_kind;
    logic [7:0][95:0] wait_data;
    logic [7:0][7:0]  wait_offset;
    logic [3:0]       wait_count;
    logic [3:0]       wait_syncs;
    logic [3:0]       wait_elims;
    logic             waiting;
    logic             wait_covered;
    logic             push;
    logic             park;
    logic             wait_clk;

    assign waiting      = |wait_valid;
    assign wait_covered = {2'd0, wait_count} <= credits;

    assign send      = ~flush & (waiting ? wait_covered : ((|s2_valid) & s2_covered));
    assign s2_accept = ~waiting | send;
    assign push      = (|s2_valid) & waiting & send;

    assign source_valid  = waiting ? wait_valid : s2_valid;
    assign source_kind   = waiting ? wait_kind : s2_kind;
    assign source_data   = waiting ? wait_data : s2_data;
    assign source_offset = waiting ? wait_offset : s2_offset;
    assign source_count  = waiting ? wait_count : s2_count;
    assign source_syncs  = waiting ? wait_syncs : s2_syncs;
    assign source_elims  = waiting ? wait_elims : s2_elims;

    // A row that finds no credits waits here, and leaves S2 free
    assign park = ~flush & (|s2_valid) & ~waiting & ~s2_covered;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        wait_valid <= 8'd0;
      end else if (push || park) begin
        wait_valid <= s2_valid;
      end else if (send) begin
        wait_valid <= 8'd0;
      end
    end

    dec_clock_gate u_wait_gate (
      .clk         (clk),
      .enable      (push | park),
      .test_enable (scan_en),
      .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      wait_kind   <= s2_kind;
      wait_data   <= s2_data;
      wait_offset <= s2_offset;
      wait_count  <= s2_count;
      wait_syncs  <= s2_syncs;
      wait_elims  <= s2_elims;
    end

    // Occupancy
    logic [4:0] occupancy;

    assign occupancy = {1'b0, count_ones(uop_valid)} + {1'b0, count_ones(wait_valid)};

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) occupancy <= 5'(QUEUE_DEPTH));

  end else begin : g_no_wait

    assign send          = ~flush & (|s2_valid) & s2_covered;
    assign s2_accept     = s2_covered;
    assign source_valid  = s2_valid;
    assign source_kind   = s2_kind;
    assign source_data   = s2_data;
    assign source_offset = s2_offset;
    assign source_count  = s2_count;
    assign source_syncs  = s2_syncs;
    assign source_elims  = s2_elims;

    // Occupancy
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) count_ones(uop_valid) <= 4'(QUEUE_DEPTH));

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'(RENAME_CREDITS);
    end else begin
      credits <= credits - (send ? {2'd0, source_count} : 6'd0) + {2'd0, returned};
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) credits <= 6'(RENAME_CREDITS));

  // ==========================================================================
  // Head row, one column per slot
  // ==========================================================================

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot

    logic        load;
    logic        head_clk;
    logic [2:0]  kind_q;
    logic [95:0] data_q;
    logic [7:0]  offset_q;

    assign load = send & source_valid[slot];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        uop_valid[slot] <= 1'b0;
      end else begin
        uop_valid[slot] <= load;
      end
    end

    // Clocked while loading or clearing, so that a slot without a micro-op reads zero
    dec_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (load | uop_valid[slot] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (!rst_n || !load) begin
        kind_q   <= 3'd0;
        data_q   <= 96'd0;
        offset_q <= 8'd0;
      end else begin
        kind_q   <= source_kind[slot];
        data_q   <= source_data[slot];
        offset_q <= source_offset[slot];
      end
    end

    assign uop_kind[slot]   = kind_q;
    assign uop_data[slot]   = data_q;
    assign uop_offset[slot] = offset_q;

  end

  // Counts of the row, kept beside it while rename takes it
  always_ff @(posedge clk) begin
    if (!rst_n || !send) begin
      head_sync_count <= 4'd0;
      head_elim_count <= 4'd0;
    end else begin
      head_sync_count <= source_syncs;
      head_elim_count <= source_elims;
    end
  end

endmodule
