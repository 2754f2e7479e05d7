// ============================================================================
// dec_stack_engine.sv : running stack offset and sync decisions
// ============================================================================

module dec_stack_engine (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            advance,
  input  logic            flush,
  input  logic [7:0]      flush_offset,
  input  logic [7:0]      lane_valid,
  input  logic [7:0][1:0] lane_stack,
  input  logic [7:0][7:0] lane_delta,
  input  logic [7:0]      s0_valid,
  input  logic [7:0]      s0_fold,
  output logic [7:0]      s0_update,
  output logic [7:0]      s1_sync,
  output logic [7:0]      s1_fold,
  output logic [7:0][7:0] s1_offset_before,
  output logic [7:0][7:0] s1_offset_after,
  output logic [7:0]      running_offset
);

  localparam logic [1:0] STACK_UPDATE = 2'd1;
  localparam logic [1:0] STACK_READ   = 2'd2;
  localparam logic [1:0] STACK_WRITE  = 2'd3;

  // Spans of lanes first..last, in a triangle
  localparam int SPANS = 36;

  function automatic int span_index(int first, int last);
    return last * (last + 1) / 2 + first;
  endfunction

  // Signed overflow of an 8-bit sum. Offsets and spans are kept modulo 256,
  // which is exact because a sum is only judged while the one before it was
  // still in range.
  function automatic logic overflows(logic sum_sign, logic delta_sign, logic next_sign);
    return (sum_sign == delta_sign) && (next_sign != sum_sign);
  endfunction

  // Three words to two, modulo 256
  function automatic logic [15:0] compress(logic [7:0] a, logic [7:0] b, logic [7:0] c);
    logic [7:0] sum;
    logic [7:0] carry;
    sum   = a ^ b ^ c;
    carry = {(a[6:0] & b[6:0]) | (a[6:0] & c[6:0]) | (b[6:0] & c[6:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Sum modulo 256 with a three-level carry prefix
  function automatic logic [7:0] prefix_add(logic [7:0] a, logic [7:0] b);
    logic [7:0] generate_bits;
    logic [7:0] propagate_bits;
    logic [7:0] group_generate;
    logic [7:0] group_propagate;
    logic [7:0] next_generate;
    logic [7:0] next_propagate;
    generate_bits   = a & b;
    propagate_bits  = a ^ b;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int step = 1; step < 8; step = step * 2) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int bit_index = step; bit_index < 8; bit_index++) begin
        next_generate[bit_index]  = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[bit_index - step]);
        next_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - step];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
    return propagate_bits ^ {group_generate[6:0], 1'b0};
  endfunction

  // ==========================================================================
  // S0 classes and offset-free segment sums
  // ==========================================================================

  logic [7:0]                 update_in;
  logic [7:0]                 read_in;
  logic [7:0]                 write_in;
  logic [SPANS-1:0][7:0]      save_sum;
  logic [SPANS-1:0][7:0]      save_carry;
  logic [SPANS-1:0][7:0]      span_in;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      update_in[lane] = lane_valid[lane] && (lane_stack[lane] == STACK_UPDATE);
      read_in[lane]   = lane_valid[lane] && (lane_stack[lane] == STACK_READ);
      write_in[lane]  = lane_valid[lane] && (lane_stack[lane] == STACK_WRITE);
    end
  end

  // The deltas go into the sums unmasked, to keep the tile's output time for
  // the adders. The tile's head entry reads zero while it is empty, and its
  // delta is zero unless the class is a tracked update.
  //
  // Spans are built in carry-save form from their two halves, so that no
  // span waits for more than four full adders.
  always_comb begin
    logic [7:0] part_sum;
    logic [7:0] part_carry;
    int         low;
    int         high;
    int         span;
    for (int length = 1; length <= 8; length++) begin
      for (int first = 0; first + length <= 8; first++) begin
        span = span_index(first, first + length - 1);
        low  = span_index(first, first + length / 2 - 1);
        high = span_index(first + length / 2, first + length - 1);
        if (length == 1) begin
          save_sum[span]   = lane_delta[first];
          save_carry[span] = 8'd0;
        end else if (length == 2) begin
          save_sum[span]   = lane_delta[first];
          save_carry[span] = lane_delta[first + 1];
        end else if (length == 3) begin
          {save_carry[span], save_sum[span]} = compress(lane_delta[first], lane_delta[first + 1], lane_delta[first + 2]);
        end else begin
          {part_carry, part_sum}             = compress(save_sum[low], save_carry[low], save_sum[high]);
          {save_carry[span], save_sum[span]} = compress(part_sum, part_carry, save_carry[high]);
        end
      end
    end
  end

  // Every span leaves S0 in full: S0 ends each carry-save pair with an
  // 8-bit prefix adder, so that S1 reads one word a span (release 4.0; the
  // long spans' carry words were 147 registers)
  always_comb begin
    for (int span = 0; span < SPANS; span++) begin
      span_in[span] = prefix_add(save_sum[span], save_carry[span]);
    end
  end

  // S0 registers
  logic                       s0_clk;
  logic [7:0]                 s0_read;
  logic [7:0]                 s0_write;
  logic [SPANS-1:0][7:0]      s0_span;

  dec_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (advance & (|lane_valid)),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_update     <= update_in;
    s0_read       <= read_in;
    s0_write      <= write_in;
    s0_span       <= span_in;
  end

  // ==========================================================================
  // S1 running offset, breaks by parallel prefix and lane offsets
  // ==========================================================================

  logic [SPANS-1:0][7:0] span;
  logic [7:0]            stop;
  logic [7:0][7:0]       running_sum;
  logic [7:0]            running_break;
  logic [7:0]            first_break;
  logic [7:0][7:0]       link;
  logic [7:0][7:0]       chain2;
  logic [7:0][7:0]       chain4;
  logic [7:0][7:0]       chain8;
  logic [7:0]            breaks;
  logic [8:0][7:0]       offset;
  logic [7:0]            sync;

  // Reads and writes always leave the offset at zero
  assign stop = s0_read | s0_write;

  // Spans as registered, and R added to those from lane 0
  always_comb begin
    span = s0_span;
    for (int lane = 0; lane < 8; lane++) begin
      running_sum[lane] = running_offset + s0_span[span_index(0, lane)];
    end
  end

  // Break at each lane when no earlier lane of the group breaks
  always_comb begin
    running_break[0] = stop[0] | (s0_update[0] &
                       overflows(running_offset[7], span[span_index(0, 0)][7], running_sum[0][7]));
    for (int lane = 1; lane < 8; lane++) begin
      running_break[lane] = stop[lane] | (s0_update[lane] &
                            overflows(running_sum[lane - 1][7], span[span_index(lane, lane)][7], running_sum[lane][7]));
    end
    for (int lane = 0; lane < 8; lane++) begin
      first_break[lane] = running_break[lane] && ((running_break & ((8'd1 << lane) - 8'd1)) == 8'd0);
    end
  end

  // Next break after a break at each lane, where the offset restarts from zero
  always_comb begin
    logic seen;
    logic candidate;
    link = '0;
    for (int from = 0; from < 7; from++) begin
      seen = 1'b0;
      for (int lane = from + 1; lane < 8; lane++) begin
        candidate        = stop[lane] | (s0_update[lane] & overflows(span[span_index(from, lane - 1)][7],
                                                                      span[span_index(lane, lane)][7],
                                                                      span[span_index(from, lane)][7]));
        link[from][lane] = candidate & ~seen;
        seen             = seen | candidate;
      end
    end
  end

  // Breaks reachable in up to 8 links, by three squarings
  always_comb begin
    for (int from = 0; from < 8; from++) begin
      chain2[from] = link[from];
      for (int middle = 0; middle < 8; middle++) begin
        chain2[from] = chain2[from] | ({8{link[from][middle]}} & link[middle]);
      end
    end
    for (int from = 0; from < 8; from++) begin
      chain4[from] = chain2[from];
      for (int middle = 0; middle < 8; middle++) begin
        chain4[from] = chain4[from] | ({8{chain2[from][middle]}} & chain2[middle]);
      end
    end
    for (int from = 0; from < 8; from++) begin
      chain8[from] = chain4[from];
      for (int middle = 0; middle < 8; middle++) begin
        chain8[from] = chain8[from] | ({8{chain4[from][middle]}} & chain4[middle]);
      end
    end
    breaks = first_break;
    for (int from = 0; from < 8; from++) begin
      breaks = breaks | ({8{first_break[from]}} & chain8[from]);
    end
  end

  // Offset ahead of each lane, from the last break before it or else from R.
  // Zero flags are chosen beside the values, so that the sync of a read does
  // not wait for the chosen offset.
  logic [SPANS-1:0] span_zero;
  logic [8:0]       offset_zero;

  always_comb begin
    for (int index = 0; index < SPANS; index++) begin
      span_zero[index] = span[index] == 8'd0;
    end
  end

  always_comb begin
    logic       seen;
    logic [7:0] value;
    logic       zero;
    offset[0]      = running_offset;
    offset_zero[0] = running_offset == 8'd0;
    for (int lane = 1; lane <= 8; lane++) begin
      seen  = 1'b0;
      value = 8'd0;
      zero  = 1'b0;
      for (int from = lane - 1; from >= 0; from--) begin
        value = value | ({8{breaks[from] & ~seen}} & span[span_index(from, lane - 1)]);
        zero  = zero | (breaks[from] & ~seen & span_zero[span_index(from, lane - 1)]);
        seen  = seen | breaks[from];
      end
      offset[lane]      = seen ? value : running_sum[lane - 1];
      offset_zero[lane] = seen ? zero : (running_sum[lane - 1] == 8'd0);
    end
  end

  // Overflowing updates always sync, and reads sync a nonzero offset. Only
  // those two fold zero, so the fold flag needs no offset compare.
  logic [7:0] fold;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      sync[lane] = (s0_update[lane] & breaks[lane]) | (s0_read[lane] & ~offset_zero[lane]);
      fold[lane] = s0_fold[lane] & ~s0_read[lane] & ~(s0_update[lane] & breaks[lane]);
    end
  end

  // S1 registers
  logic s1_clk;

  dec_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      ((advance & (|s0_valid)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  // Sync bits reset so that slot counts are known from reset on
  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      s1_sync <= 8'd0;
    end else begin
      s1_sync <= sync;
    end
  end

  // The offset ahead of a lane is the value of its sync, and o_in where the
  // fold flag is set
  always_ff @(posedge s1_clk) begin
    s1_fold          <= fold;
    s1_offset_before <= offset[7:0];
    s1_offset_after  <= offset[8:1];
  end

  // Running offset R, held through empty groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_offset <= 8'd0;
    end else if (flush) begin
      running_offset <= flush_offset;
    end else if (advance && (|s0_valid)) begin
      running_offset <= offset[8];
    end
  end

endmodule
