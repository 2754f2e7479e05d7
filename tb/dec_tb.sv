// ============================================================================
// dec_tb.sv : self-checking top-level testbench of dec_top
// ============================================================================

`timescale 1ns/1ps

module dec_tb;

  import dec_model_pkg::*;
  import dec_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int FETCH_READY  = 0;
  localparam int FETCH_ALL    = 1;
  localparam int FETCH_RANDOM = 2;

  localparam int RENAME_PROMPT = 0;
  localparam int RENAME_HOLD   = 1;
  localparam int RENAME_FOUR   = 2;
  localparam int RENAME_RANDOM = 3;

  localparam int LATENCY      = 7;
  localparam int ERROR_LIMIT  = 30;
  localparam int QUIET_CYCLES = 12;

  // cycles for rst_n to reach the core through its synchronizer
  localparam int RESET_LAG    = 4;

  // add and sub of RSP that stack.hex leaves at zero
  localparam int STACK_ZERO_CASES = 9;

  // an rp_clk edge this close to a clk edge leaves the access cycle open
  localparam real EDGE_MARGIN = 0.05;

  // Inputs change this long after their clock's rising edge, so that no
  // simulator can order them against the edge that samples them. The
  // sequences act later still, so that the per-cycle process sees each of
  // their changes at the next edge in every simulator.
  localparam real INPUT_DELAY   = 0.1;
  localparam real CONTROL_DELAY = 0.2;

  string           test_name;
  longint unsigned seed;
  real             period_ns;
  real             clk_low_ns;
  real             clk_high_ns;
  int              errors;
  int              trace_from;
  int              trace_to;
  bit              trace_regs;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic [7:0]    win_valid;
  logic [1023:0] win_bytes;
  logic [127:0]  win_start;
  logic [127:0]  win_end;
  logic          win_flush;
  logic [7:0]    win_flush_offset;
  logic [7:0]    win_ready;
  logic [7:0]    uop_valid;
  logic [23:0]   uop_kind;
  logic [767:0]  uop_data;
  logic [63:0]   uop_offset;
  logic [3:0]    crd_return;
  logic          rp_clk;
  logic          rp_rst_n;
  logic          rp_req;
  logic          rp_write;
  logic [3:0]    rp_addr;
  logic [31:0]   rp_wdata;
  logic          rp_ack;
  logic [31:0]   rp_rdata;
  logic          test_mode;
  logic          scan_en;
  logic          scan_iso;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;

  dec_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .win_valid        (win_valid),
    .win_bytes        (win_bytes),
    .win_start        (win_start),
    .win_end          (win_end),
    .win_flush        (win_flush),
    .win_flush_offset (win_flush_offset),
    .win_ready        (win_ready),
    .uop_valid        (uop_valid),
    .uop_kind         (uop_kind),
    .uop_data         (uop_data),
    .uop_offset       (uop_offset),
    .crd_return       (crd_return),
    .rp_clk           (rp_clk),
    .rp_rst_n         (rp_rst_n),
    .rp_req           (rp_req),
    .rp_write         (rp_write),
    .rp_addr          (rp_addr),
    .rp_wdata         (rp_wdata),
    .rp_ack           (rp_ack),
    .rp_rdata         (rp_rdata),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_iso         (scan_iso),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // inputs of the next cycle, applied after the edge
  logic          next_rst_n;
  logic [7:0]    next_valid;
  logic [1023:0] next_bytes;
  logic [127:0]  next_start;
  logic [127:0]  next_end;
  logic          next_flush;
  logic [7:0]    next_flush_offset;
  logic [3:0]    next_crd;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // rp_clk is 100 MHz with its edges placed off the core clock grid
  initial begin
    rp_clk = 1'b0;
    #3.7;
    forever #5 rp_clk = ~rp_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    row_t   row;
    int     transfer_cycle;
    int     epoch;
    int     serial_first;
    int     serial_last;
    int     group;
    longint start_offset;
    lane_t  slot_lane [8];
    int     slot_from [8];
  } expect_t;

  typedef struct {
    window_t win;
    bit      bundle_end;
    bit      measure_begin;
    bit      measure_end;
    int      idle_before;
  } fetch_t;

  dec_stack_model   stack_model;
  dec_credit_model  credits;
  dec_stream_gen    gen;
  dec_random        bench_rng;
  dec_rsp_check     rsp_check;

  // flow control, one model for each queue depth the design may have
  dec_flow_model    flow [2];
  logic [7:0]       ready_at [$];
  int               offset_at [$];
  int               east_busy_at [$];
  int               flow_checks;

  // groups by transfer, with the lanes that reach the band
  int               group_next;
  int               group_size [int];
  int               group_cycle [int];
  longint           group_start [int];
  lane_t            group_lane [int];

  expect_t          expected [$];
  fetch_t           fetch_q [$];

  int               cycle;
  int               epoch;

  // fetch
  bit               fetch_on;
  bit               gen_on;
  int               fetch_policy;
  int               fetch_width;
  int               fetch_offered;
  int               break_percent;
  bit               fetch_clear;
  int               serial_next;
  int               transfers;
  int               last_transfer_cycle;
  bit               ready_low_at [int];
  bit               east_at [int];
  bit               east_clamped;
  bit               multirow_at [int];
  logic [7:0]       ready_seen;

  // resets
  bit               reset_hold;
  bit               in_reset;
  int               reset_fall_cycle;
  int               reset_rise_cycle;
  int               disturb_cycle;
  int               ready_after_reset;

  // flush
  bit               flush_request;
  logic [7:0]       flush_value;
  int               flush_edge;
  int               purge_edge;

  // rename
  int               rename_mode;
  int               owed;
  int               crd_earlier;

  // observations
  int               rows_seen;
  int               instr_seen;
  int               last_row_cycle;
  int               ipc_from;
  int               ipc_to;
  int               ipc_instr;
  bit               strict_latency;
  int               latency_max;
  int               latency_checked;
  int               latency_exact;
  int               latency_behind;
  int               in_hand_at [$];
  longint           sync_at [$];
  longint           elim_at [$];
  longint           sync_total;
  longint           elim_total;
  int               stall_cycles;
  int               kind_count [8];
  int               class_count [4];
  int               malformed_count;
  int               fold_count;
  int               vex_count;
  int               self_move_count;
  int               multirow_count;
  int               flush_count;
  int               ready_drops;

  // no-op cases
  bit               case_flushes;
  int               nop_epoch;
  int               nop_forms [NOP_FORMS];
  logic [7:1]       nop_extensions;
  int               nop_lanes [8];
  int               nop_ahead;
  int               nop_behind;
  int               nop_two_row;
  int               nop_lost;
  int               nop_new_path;
  int               nop_flushes;
  int               counter_sections;
  logic [31:0]      sync_noted;
  logic [31:0]      elim_noted;

  // measured sections
  int               measure_begin_serial;
  int               measure_end_serial;
  int               measure_begin_cycle;
  int               measure_end_cycle;
  int               measure_count;

  // register expectations
  logic [31:0]      ctrl_model;
  int               ctrl_settle_cycle;
  int               lane_enable_cycle;
  longint           sync_base_low;
  longint           sync_base_high;
  longint           elim_base_low;
  longint           elim_base_high;

  // access timing
  real              clk_rise_time;
  real              rp_release_time;
  int               access_cycle;
  int               test_mode_cycle;
  int               exact_reads;
  int               sync_rule_hits;
  int               elim_rule_hits;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: error limit reached");
      $finish;
    end
  endfunction

  function automatic string slot_text(slot_t slot);
    return $sformatf("kind %0d data %024h offset %02h", slot.kind, slot.data, slot.offset);
  endfunction

  function automatic string window_text(window_t win);
    return $sformatf("bytes %032h start %04h end %04h", win.bytes, win.start, win.stop);
  endfunction

  // ==========================================================================
  // Per-cycle process
  // ==========================================================================

  // true when nothing is in flight and no window is waiting
  function automatic bit quiet();
    return fetch_q.size() == 0 && expected.size() == 0 &&
           cycle - last_transfer_cycle > QUIET_CYCLES && !in_reset;
  endfunction

  function automatic bit wide_mode();
    logic isolated;
    logic enabled;
    isolated = test_mode ? scan_iso : ctrl_model[1];
    enabled = test_mode || ctrl_model[7:4] == 4'hF;
    return ctrl_model[0] == 1'b0 && !isolated && enabled;
  endfunction

  function automatic int count_ones8(logic [7:0] value);
    int total;
    total = 0;
    for (int k = 0; k < 8; k++)
      if (value[k]) total++;
    return total;
  endfunction

  // rows of one group into the scoreboard, each slot with the lane it came from
  function automatic void queue_rows(int group, lane_t lanes [$], row_t rows [$], longint start,
                                     int transfer_cycle);
    expect_t entry;
    int      serial;
    int      next_lane;
    serial = serial_next;
    next_lane = 0;
    foreach (rows[r]) begin
      entry.row = rows[r];
      entry.transfer_cycle = transfer_cycle;
      entry.epoch = epoch;
      entry.group = group;
      entry.start_offset = start;
      entry.serial_first = serial;
      serial += rows[r].instructions;
      entry.serial_last = serial - 1;
      for (int k = 0; k < 8; k++) begin
        entry.slot_lane[k] = '0;
        entry.slot_from[k] = -1;
        if (k < rows[r].count && rows[r].slots[k].kind != KIND_SYNC) begin
          entry.slot_lane[k] = lanes[next_lane];
          entry.slot_from[k] = next_lane;
          next_lane++;
        end
      end
      expected.push_back(entry);
    end
  endfunction

  function automatic void flow_add_group(int group, row_t rows [$], bit east);
    foreach (flow[m])
      flow[m].add_group(group, rows[0].count, (rows.size() > 1) ? rows[1].count : 0, east,
                        int'(stack_model.offset));
  endfunction

  // rows of one transferred group into the scoreboard
  function automatic void take_group(int count);
    lane_t  lanes [$];
    row_t   rows [$];
    int     group;
    longint start;

    if (count > 4) east_at[cycle] = 1;
    group = group_next++;
    for (int i = 0; i < count; i++) begin
      // clamped east lanes give nothing to the band
      if (east_clamped && i >= 4) continue;
      lanes.push_back(decode_window(fetch_q[i].win));
      group_lane[8*group + i] = lanes[$];
      class_count[lanes[$].stack]++;
      if (lanes[$].malformed) malformed_count++;
      if (lanes[$].fold && !lanes[$].ucode) fold_count++;
      if (!lanes[$].ucode && lanes[$].uop[31]) vex_count++;
      if (self_move(lanes[$])) self_move_count++;
      if (fetch_q[i].measure_begin) measure_begin_serial = serial_next + i;
      if (fetch_q[i].measure_end) measure_end_serial = serial_next + i;
    end
    group_size[group] = lanes.size();
    group_cycle[group] = cycle;
    start = longint'(stack_model.offset);
    group_start[group] = start;
    stack_model.run_group(lanes, rows);
    queue_rows(group, lanes, rows, start, cycle);
    flow_add_group(group, rows, lanes.size() > 4);
    if (rows.size() > 1) begin
      multirow_at[cycle] = 1;
      multirow_count++;
    end
    foreach (rows[r])
      for (int k = 0; k < rows[r].count; k++)
        kind_count[rows[r].slots[k].kind]++;
    serial_next += lanes.size();
    transfers += count;
    last_transfer_cycle = cycle;
    repeat (count) void'(fetch_q.pop_front());
  endfunction

  // Lanes four to seven disabled with windows in flight: the groups still in
  // the tiles lose their east lanes, and the groups in the band keep theirs.
  function automatic void drop_east_in_tiles(dec_flow_model model);
    int     tiles [$];
    int     first;
    lane_t  lanes [$];
    row_t   rows [$];
    longint start;

    model.tile_groups(tiles);
    if (tiles.size() == 0) begin
      fail("no group in the tiles when the east lanes were disabled");
      return;
    end
    first = group_next;
    foreach (tiles[i])
      if (tiles[i] < first) first = tiles[i];
    if (tiles.size() != group_next - first)
      fail($sformatf("groups %0d to %0d transferred, %0d of them in the tiles", first, group_next - 1,
                     tiles.size()));

    // these groups were the last transferred, so their rows are the last expected
    while (expected.size() > 0 && expected[expected.size()-1].group >= first)
      void'(expected.pop_back());
    stack_model.offset = 8'(group_start[first]);
    for (int group = first; group < group_next; group++) begin
      lanes.delete();
      rows.delete();
      for (int i = 0; i < group_size[group] && i < 4; i++)
        lanes.push_back(group_lane[8*group + i]);
      group_size[group] = lanes.size();
      start = longint'(stack_model.offset);
      group_start[group] = start;
      stack_model.run_group(lanes, rows);
      queue_rows(group, lanes, rows, start, group_cycle[group]);
      flow_add_group(group, rows, 0);
    end
  endfunction

  // generator offset after the windows still waiting in fetch
  function automatic void resync_gen();
    longint value;
    value = longint'(stack_model.offset);
    foreach (fetch_q[i])
      value = dec_stream_gen::offset_after(value, decode_window(fetch_q[i].win));
    gen.offset = value;
  endfunction

  // two-row groups ahead of a group, each adding one cycle
  function automatic int rows_ahead(int transfer_cycle);
    int count;
    count = 0;
    for (int c = transfer_cycle - LATENCY; c < transfer_cycle; c++)
      if (multirow_at.exists(c)) count++;
    return count;
  endfunction

  // a stop of fetch that no two-row group explains
  function automatic bit stalled(int visible);
    if (!ready_low_at.exists(visible)) return 0;
    for (int c = visible - LATENCY; c <= visible - 5; c++)
      if (multirow_at.exists(c)) return 0;
    return 1;
  endfunction

  // the latency is predictable with no stall, flush, reset or credit shortage
  function automatic bit predictable(int transfer_cycle, int latency);
    int from;
    from = transfer_cycle - 10;
    if (from < 0 || disturb_cycle >= from) return 0;
    if (last_row_cycle >= transfer_cycle + latency) return 0;
    for (int c = from; c <= transfer_cycle + latency; c++) begin
      if (stalled(c)) return 0;
      if (c < in_hand_at.size() && in_hand_at[c] < 8) return 0;
    end
    return 1;
  endfunction

  // No-op forms of a row that rename took, each held to the kind that the
  // rule gives it, and counted by lane and by place
  function automatic void tally_nops(expect_t entry);
    int         form;
    int         first_sync;
    int         last_sync;
    logic [2:0] kind;

    first_sync = 8;
    last_sync = -1;
    for (int k = 0; k < entry.row.count; k++)
      if (entry.row.slots[k].kind == KIND_SYNC) begin
        if (first_sync == 8) first_sync = k;
        last_sync = k;
      end

    for (int k = 0; k < entry.row.count; k++) begin
      if (entry.row.slots[k].kind == KIND_SYNC) continue;
      form = nop_form(entry.slot_lane[k]);
      if (form == NOP_NONE) continue;
      nop_forms[form]++;
      if (form == NOP_EXTENSION) nop_extensions[entry.slot_lane[k].uop[12:10]] = 1'b1;
      kind = uop_kind[3*k +: 3];
      if (kind !== nop_kind(form))
        fail($sformatf("group %0d slot %0d: %s sent as kind %0d, the no-op rule gives kind %0d",
                       entry.row.group, k, nop_name(form), kind, nop_kind(form)));
      if (nop_kind(form) != KIND_NOP) continue;
      nop_lanes[entry.slot_from[k]]++;
      if (k < last_sync) nop_ahead++;
      if (k > first_sync) nop_behind++;
      if (!(entry.row.first && entry.row.last)) nop_two_row++;
      if (entry.epoch > nop_epoch) nop_new_path++;
    end
  endfunction

  // marked no-ops of a row that a flush discards
  function automatic int nops_in(expect_t entry);
    int total;
    total = 0;
    for (int k = 0; k < entry.row.count; k++)
      if (entry.row.slots[k].kind != KIND_SYNC && nop_kind(nop_form(entry.slot_lane[k])) == KIND_NOP)
        total++;
    return total;
  endfunction

  task automatic check_outputs();
    int          count;
    int          visible;
    int          latency;
    slot_t       seen;
    expect_t     entry;
    bit          match;
    int          in_hand;
    int          predicted;

    visible = cycle - 1;
    count = count_ones8(uop_valid);

    if (uop_valid !== ((8'h1 << count) - 8'h1) || $isunknown(uop_valid))
      fail($sformatf("uop_valid %b is not slots 0 to n-1", uop_valid));

    for (int k = 0; k < 8; k++) begin
      seen.kind = uop_kind[3*k +: 3];
      seen.data = uop_data[96*k +: 96];
      seen.offset = uop_offset[8*k +: 8];
      if (k >= count && seen !== '0)
        fail($sformatf("invalid slot %0d not zero: %s", k, slot_text(seen)));
    end

    if (count > 0) begin
      if (expected.size() == 0) begin
        fail($sformatf("row of %0d micro-ops with none expected, slot 0 %s", count,
                       slot_text({uop_kind[2:0], uop_data[95:0], uop_offset[7:0]})));
      end else begin
        entry = expected.pop_front();
        match = entry.row.count == count;
        if (!match)
          fail($sformatf("row of group %0d has %0d micro-ops, expected %0d",
                         entry.row.group, count, entry.row.count));
        for (int k = 0; k < count && k < 8; k++) begin
          seen.kind = uop_kind[3*k +: 3];
          seen.data = uop_data[96*k +: 96];
          seen.offset = uop_offset[8*k +: 8];
          if (seen !== entry.row.slots[k])
            fail($sformatf("group %0d slot %0d: seen %s, expected %s", entry.row.group, k,
                           slot_text(seen), slot_text(entry.row.slots[k])));
        end

        // architectural RSP, in the order rename takes the micro-ops
        if (match) begin
          if (!rsp_check.started || entry.epoch != rsp_check.epoch)
            rsp_check.restart(entry.epoch, entry.start_offset);
          for (int k = 0; k < count && k < 8; k++) begin
            string message;
            message = "";
            seen.kind = uop_kind[3*k +: 3];
            seen.data = uop_data[96*k +: 96];
            seen.offset = uop_offset[8*k +: 8];
            if (entry.row.slots[k].kind == KIND_SYNC)
              rsp_check.sync_slot(seen, message);
            else
              rsp_check.lane_slot(entry.slot_lane[k], seen, message);
            if (message != "")
              fail($sformatf("group %0d slot %0d: %s", entry.row.group, k, message));
          end
          tally_nops(entry);
        end

        // latency of the first row of a group
        if (entry.row.first) begin
          latency = visible - entry.transfer_cycle;
          predicted = LATENCY + rows_ahead(entry.transfer_cycle);
          if (latency < LATENCY)
            fail($sformatf("group %0d out after %0d cycles", entry.row.group, latency));
          if (strict_latency || predictable(entry.transfer_cycle, predicted)) begin
            latency_checked++;
            if (latency != predicted)
              fail($sformatf("group %0d latency %0d, expected %0d with %0d two-row groups ahead",
                             entry.row.group, latency, predicted, predicted - LATENCY));
            else if (predicted == LATENCY)
              latency_exact++;
            if (predicted == LATENCY && latency > latency_max) latency_max = latency;
            if (predicted > LATENCY) latency_behind++;
          end
        end

        // measured sections
        if (measure_begin_serial >= entry.serial_first && measure_begin_serial <= entry.serial_last)
          measure_begin_cycle = visible;
        if (measure_end_serial >= entry.serial_first && measure_end_serial <= entry.serial_last)
          measure_end_cycle = visible;

        rows_seen++;
        instr_seen += entry.row.instructions;
        if (visible >= ipc_from && visible < ipc_to)
          ipc_instr += entry.row.instructions;
        sync_total += dec_counter_model::syncs_in(entry.row);
        elim_total += dec_counter_model::elims_in(entry.row);
      end
      owed += count;
      last_row_cycle = visible;
    end

    // the row shown now was decided a cycle earlier, against that cycle's credits
    in_hand = credits.in_hand;
    if (!credits.step(count, crd_earlier))
      fail($sformatf("row of %0d shown with %0d credits in hand", count, in_hand));
  endtask

  task automatic check_ready(logic [7:0] ready);
    int visible;
    visible = cycle - 1;
    if (in_reset) begin
      if (visible >= reset_fall_cycle + RESET_LAG && ready !== 8'h00)
        fail($sformatf("win_ready %02h during core reset", ready));
      return;
    end
    if ($isunknown(ready) || !(ready inside {8'h00, 8'h0F, 8'hFF})) begin
      fail($sformatf("win_ready %b is not 00, 0F or FF", ready));
      return;
    end
    if (ready_after_reset < 0 && ready != 8'h00) begin
      ready_after_reset = visible - reset_rise_cycle;
      if (trace_regs)
        $display("win_ready %02h %0d cycles after rst_n rose", ready, ready_after_reset);
    end
    if (visible < reset_rise_cycle + 3 && ready != 8'h00)
      fail($sformatf("win_ready %02h %0d cycles after the core reset", ready,
                     visible - reset_rise_cycle));
    // a wrong mask is reported once for each stretch of it
    if (visible > ctrl_settle_cycle && visible >= reset_rise_cycle + 3 && ready != ready_seen) begin
      if (!wide_mode() && ready == 8'hFF)
        fail($sformatf("win_ready FF with CTRL %02h", ctrl_model[7:0]));
      if (wide_mode() && ready == 8'h0F)
        fail($sformatf("win_ready 0F with CTRL %02h, test_mode %b, scan_iso %b", ctrl_model[7:0],
                       test_mode, scan_iso));
    end
    if (ready == 8'h00) begin
      ready_low_at[visible] = 1;
      if (!in_reset) stall_cycles++;
      if (ready_seen != 8'h00) ready_drops++;
    end
    ready_seen = ready;
  endtask

  // next bundle, formed from the ready value of the cycle that just ended
  task automatic drive_fetch(logic [7:0] ready);
    int              offer;
    int              count;
    longint unsigned junk_high;
    longint unsigned junk_low;

    if (fetch_clear) begin
      fetch_q.delete();
      fetch_clear = 0;
    end
    if (gen_on) begin
      while (fetch_q.size() < 24) begin
        fetch_t entry;
        entry = '{default: 0};
        entry.win = gen.next_window();
        entry.bundle_end = bench_rng.chance(break_percent);
        fetch_q.push_back(entry);
      end
    end

    if (ready != 8'h00) fetch_width = count_ones8(ready);
    case (fetch_policy)
      FETCH_ALL:    offer = 8;
      FETCH_RANDOM: offer = bench_rng.chance(10) ? 0 : bench_rng.range(1, 8);
      default:      offer = fetch_width;
    endcase
    if (!fetch_on || reset_hold) offer = 0;

    // a directed gap ahead of a bundle, counted in cycles
    if (fetch_q.size() > 0 && fetch_q[0].idle_before > 0) begin
      fetch_q[0].idle_before--;
      offer = 0;
    end

    count = 0;
    while (count < offer && count < fetch_q.size()) begin
      count++;
      if (fetch_q[count-1].bundle_end) break;
    end
    fetch_offered = count;

    for (int k = 0; k < 8; k++) begin
      if (k < count) begin
        next_valid[k] = 1'b1;
        next_bytes[128*k +: 128] = fetch_q[k].win.bytes;
        next_start[16*k +: 16] = fetch_q[k].win.start;
        next_end[16*k +: 16] = fetch_q[k].win.stop;
      end else begin
        next_valid[k] = 1'b0;
        junk_high = bench_rng.next64();
        junk_low = bench_rng.next64();
        next_bytes[128*k +: 128] = {junk_high, junk_low};
        next_start[16*k +: 16] = 16'(bench_rng.next64());
        next_end[16*k +: 16] = 16'(bench_rng.next64());
      end
    end
  endtask

  task automatic drive_rename();
    int value;
    case (rename_mode)
      RENAME_HOLD:   value = 0;
      RENAME_FOUR:   value = (owed < 4) ? owed : 4;
      RENAME_RANDOM: begin
        value = bench_rng.range(0, (owed < 8) ? owed : 8);
        if (owed >= 24) value = (owed < 8) ? owed : 8;
      end
      default:       value = (owed < 8) ? owed : 8;
    endcase
    if (in_reset || reset_hold) value = 0;
    owed -= value;
    next_crd = 4'(value);
  endtask

  // ==========================================================================
  // Flow control check
  // ==========================================================================

  function automatic logic [7:0] mask_of(logic [31:0] ctrl);
    logic isolated;
    logic enabled;
    isolated = test_mode ? scan_iso : ctrl[1];
    enabled = test_mode || ctrl[7:4] == 4'hF;
    return (ctrl[0] == 1'b0 && !isolated && enabled) ? 8'hFF : 8'h0F;
  endfunction

  // no reset, lane enable or mode change near this cycle that stops the decoder
  function automatic bit mask_stable(int visible);
    return !in_reset && visible > reset_rise_cycle + 10 && visible > ctrl_settle_cycle &&
           visible > lane_enable_cycle + 40 && visible > test_mode_cycle + 40;
  endfunction

  function automatic dec_flow_model flow_model();
    foreach (flow[m])
      if (flow[m].armed) return flow[m];
    return null;
  endfunction

  function automatic int queue_depth();
    if (flow[0].alive && !flow[1].alive) return flow[0].depth;
    if (flow[1].alive && !flow[0].alive) return flow[1].depth;
    return 0;
  endfunction

  // one cycle of the flow models against the ports, then their next state
  function automatic void flow_cycle(bit idle, logic [7:0] ready, int seen, int transfer);
    int    visible;
    int    armed;
    int    offset_value;
    int    east_value;
    string message;

    visible = cycle - 1;
    if (in_reset || flush_request || next_flush)
      foreach (flow[m]) flow[m].armed = 0;
    if (idle && !in_reset && !flush_request && !next_flush && visible > reset_rise_cycle + 20 &&
        visible > flush_edge + 20)
      foreach (flow[m])
        if (flow[m].alive && !flow[m].armed)
          flow[m].arm(credits.in_hand, credits.arrived, int'(stack_model.offset));

    armed = 0;
    offset_value = -1000;
    east_value = -1;
    foreach (flow[m]) begin
      if (!flow[m].armed) continue;
      message = "";
      if (seen != flow[m].head_count)
        message = $sformatf("row of %0d micro-ops where flow control gives %0d", seen, flow[m].head_count);
      else if (!flow[m].open && ready != 8'h00)
        message = $sformatf("win_ready %02h one cycle after the band stopped", ready);
      else if (flow[m].open && ready == 8'h00 && mask_stable(visible))
        message = "win_ready 00 one cycle after the band moved";
      else if (flow[m].credits != credits.in_hand)
        message = $sformatf("%0d credits in hand where flow control gives %0d", credits.in_hand,
                            flow[m].credits);
      if (message != "") begin
        flow[m].alive = 0;
        flow[m].armed = 0;
        if (!flow[0].alive && !flow[1].alive)
          fail($sformatf("%s (queue depth %0d)", message, flow[m].depth));
        else
          $display("queue depth %0d ruled out at cycle %0d: %s", flow[m].depth, visible, message);
        continue;
      end
      flow_checks++;
      if (armed == 0) begin
        offset_value = flow[m].offset;
        east_value = int'(flow[m].east_busy());
      end else begin
        if (offset_value != flow[m].offset) offset_value = -1000;
        if (east_value != int'(flow[m].east_busy())) east_value = -1;
      end
      armed++;
    end
    offset_at.push_back(offset_value);
    east_busy_at.push_back(east_value);

    foreach (flow[m])
      if (flow[m].armed) flow[m].step(transfer, int'(crd_return));
  endfunction

  task automatic cycle_step();
    logic [7:0] ready;
    logic [7:0] taken;
    int         count;
    int         seen;
    int         transfer;
    bit         idle;

    idle = quiet();
    clk_rise_time = $realtime;
    cycle++;
    ready = win_ready;
    transfer = -1;

    // core reset edges
    if (!in_reset && rst_n === 1'b0) begin
      in_reset = 1;
      reset_fall_cycle = cycle - 1;
      disturb_cycle = cycle;
      expected.delete();
      stack_model.reset();
      resync_gen();
      owed = 0;
      sync_total = 0;
      elim_total = 0;
      sync_base_low = 0;
      sync_base_high = 0;
      elim_base_low = 0;
      elim_base_high = 0;
      ctrl_model = 32'h3;
      flush_edge = -1;
      purge_edge = -1;
      rsp_check.started = 0;
    end else if (in_reset && rst_n === 1'b1) begin
      in_reset = 0;
      reset_rise_cycle = cycle - 1;
      ready_after_reset = -1;
      credits.reset();
      crd_earlier = 0;
      disturb_cycle = cycle;
    end

    // outputs of the cycle that just ended
    check_ready(ready);
    ready_at.push_back(ready);
    seen = in_reset ? 0 : count_ones8(uop_valid);
    if (!in_reset) begin
      check_outputs();
      if (cycle == purge_edge) begin
        while (expected.size() > 0 && expected[0].epoch < epoch) begin
          nop_lost += nops_in(expected[0]);
          void'(expected.pop_front());
        end
        for (int i = 0; i < expected.size(); i++)
          if (expected[i].epoch < epoch)
            fail("old-path row behind a new-path row");
      end
    end
    crd_earlier = int'(crd_return);
    in_hand_at.push_back(credits.in_hand);
    sync_at.push_back(sync_total);
    elim_at.push_back(elim_total);

    // windows transferred at this edge
    taken = win_valid & ready;
    if (!in_reset && !$isunknown(taken)) begin
      count = count_ones8(taken);
      if (taken != (8'h1 << count) - 8'h1)
        fail($sformatf("transfer mask %b has a gap", taken));
      if (count > fetch_offered)
        fail("more lanes taken than offered");
      else if (count > 0) begin
        take_group(count);
        transfer = group_next - 1;
      end
    end

    // flush takes effect after the windows of its own cycle
    if (cycle == flush_edge) begin
      epoch++;
      stack_model.flush(flush_value);
      flush_count++;
      resync_gen();
      purge_edge = cycle + 1;
      disturb_cycle = cycle;
    end

    // inputs of the next cycle
    next_rst_n = !reset_hold;
    if (flush_request && !reset_hold) begin
      next_flush = 1'b1;
      next_flush_offset = flush_value;
      flush_edge = cycle + 1;
      flush_request = 0;
    end else begin
      next_flush = 1'b0;
      next_flush_offset = 8'(bench_rng.next64());
    end
    drive_fetch(ready);
    drive_rename();
    flow_cycle(idle, ready, seen, transfer);

    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d ready %02h taken %02h uop_valid %02h kinds %06h in_hand %0d crd %0d owed %0d rows %0d",
               cycle - 1, ready, taken, uop_valid, uop_kind, credits.in_hand, crd_return, owed, expected.size());

    // progress watchdog
    if (expected.size() > 0 && !in_reset && rename_mode != RENAME_HOLD &&
        cycle - last_row_cycle > 4000 && cycle - last_transfer_cycle > 4000) begin
      fail("no row for 4000 cycles with rows expected");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle_step();
    #(INPUT_DELAY);
    rst_n = next_rst_n;
    win_valid = next_valid;
    win_bytes = next_bytes;
    win_start = next_start;
    win_end = next_end;
    win_flush = next_flush;
    win_flush_offset = next_flush_offset;
    crd_return = next_crd;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit rp_busy;

  always @(posedge rp_rst_n) rp_release_time = $realtime;
  always @(test_mode) test_mode_cycle = cycle;

  // The request flop takes rp_req at this rp_clk edge, the two synchronizer
  // stages at the next two clk edges, and the core performs the access in
  // the cycle after that. Unknown near a reset or a coincident clk edge.
  function automatic int exact_access_cycle();
    real since;
    since = $realtime - clk_rise_time;
    if (rp_rst_n !== 1'b1 || $realtime - rp_release_time < 60.0) return -1;
    if (in_reset || reset_hold || cycle < reset_rise_cycle + 10) return -1;
    if (since < EDGE_MARGIN || since > period_ns - EDGE_MARGIN) return -1;
    return cycle + 2;
  endfunction

  // one four-phase access; gives up when the port is reset under it
  task automatic rp_access(input bit write, input logic [3:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output int first_cycle,
                           output int last_cycle, output bit done, input bit at_once = 0);
    int waited;
    done = 0;
    rdata = 32'h0;
    if (!at_once) begin
      @(posedge rp_clk);
      #(INPUT_DELAY);
    end
    rp_busy = 1;
    rp_req = 1'b1;
    rp_write = write;
    rp_addr = addr;
    rp_wdata = wdata;
    first_cycle = cycle;
    access_cycle = -1;
    waited = 0;
    forever begin
      @(posedge rp_clk);
      if (waited == 0) access_cycle = exact_access_cycle();
      if (rp_rst_n !== 1'b1) begin
        #(INPUT_DELAY) rp_req = 1'b0;
        rp_busy = 0;
        last_cycle = cycle;
        return;
      end
      if (rp_ack === 1'b1) break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no rp_ack for address %0h", addr));
        #(INPUT_DELAY) rp_req = 1'b0;
        rp_busy = 0;
        last_cycle = cycle;
        return;
      end
    end
    rdata = rp_rdata;
    last_cycle = cycle;
    if (access_cycle > last_cycle || reset_fall_cycle >= first_cycle - RESET_LAG ||
        reset_rise_cycle >= first_cycle - 10)
      access_cycle = -1;
    #(INPUT_DELAY) rp_req = 1'b0;
    if (trace_regs)
      $display("register %s %0h data %08h cycles %0d to %0d at %0t", write ? "write" : "read", addr,
               write ? wdata : rdata, first_cycle, last_cycle, $time);
    waited = 0;
    forever begin
      @(posedge rp_clk);
      if (rp_ack !== 1'b1 || rp_rst_n !== 1'b1) break;
      waited++;
      if (waited > 2000) begin
        fail("rp_ack stays high after the request falls");
        break;
      end
    end
    rp_busy = 0;
    done = 1;
  endtask

  // Counters: the written value plus the counts from the write cycle on. The
  // read gives the value of the access cycle, exact where that cycle is known.
  function automatic void check_counter(string name, logic [31:0] value, longint base_low,
                                        longint base_high, ref longint totals [$],
                                        input int first_cycle, input int last_cycle, input int exact);
    longint low;
    longint high;
    logic [31:0] span;
    int from;
    int upto;
    from = (first_cycle - 2 < 0) ? 0 : first_cycle - 2;
    upto = (last_cycle < totals.size()) ? last_cycle : totals.size() - 1;
    if (exact >= 0 && exact < totals.size()) begin
      from = exact;
      upto = exact;
    end
    low = base_low + totals[from];
    high = base_high + totals[upto];
    if (low == high) exact_reads++;
    span = 32'(high - low);
    if (32'(value - 32'(low)) > span)
      fail($sformatf("%s reads %08h, expected %08h to %08h", name, value, 32'(low), 32'(high)));
  endfunction

  // windows entered lanes four to seven in every cycle around an access
  function automatic bit east_busy(int first_cycle, int last_cycle);
    for (int c = first_cycle - 6; c <= last_cycle; c++)
      if (!east_at.exists(c)) return 0;
    return 1;
  endfunction

  // east tile occupancy from the flow model, when it held for the cycles
  // ahead of the access: -1 where unknown or changing
  function automatic int east_busy_before(int exact);
    int value;
    if (exact < 4 || exact >= east_busy_at.size()) return -1;
    value = east_busy_at[exact];
    for (int c = exact - 4; c < exact; c++)
      if (east_busy_at[c] != value) return -1;
    return value;
  endfunction

  task automatic check_read(logic [3:0] addr, logic [31:0] value, int first_cycle, int last_cycle,
                            int exact = -1);
    logic [31:0] expect_value;
    int          low;
    int          high;
    int          busy;
    case (addr)
      ADDR_CTRL: begin
        if (value !== ctrl_model)
          fail($sformatf("CTRL reads %08h, expected %08h", value, ctrl_model));
      end
      ADDR_STATUS: begin
        if (value[31:22] !== 10'h0 || value[15:8] !== 8'h0 || value[3:1] !== 3'h0)
          fail($sformatf("STATUS reads %08h with unlisted bits set", value));
        if (exact >= 0 && exact + 1 < in_hand_at.size()) begin
          low = in_hand_at[exact + 1];
          high = low;
          exact_reads++;
        end else begin
          low = RENAME_CREDITS;
          high = 0;
          for (int c = (first_cycle > 2 ? first_cycle - 2 : 0); c <= last_cycle && c < in_hand_at.size(); c++) begin
            if (in_hand_at[c] < low) low = in_hand_at[c];
            if (in_hand_at[c] > high) high = in_hand_at[c];
          end
        end
        if (int'(value[21:16]) < low || int'(value[21:16]) > high)
          fail($sformatf("STATUS credits %0d, expected %0d to %0d", value[21:16], low, high));
        if (first_cycle > ctrl_settle_cycle && first_cycle > lane_enable_cycle + 40 && !test_mode) begin
          expect_value = {28'h0, ~ctrl_model[7:4]};
          if (value[7:4] !== expect_value[3:0])
            fail($sformatf("STATUS LANE_RST %h, expected %h", value[7:4], expect_value[3:0]));
        end
        busy = east_busy_before(exact);
        if (busy >= 0 && !east_clamped) begin
          if (value[0] !== (busy == 0))
            fail($sformatf("STATUS EAST_IDLE %b with %s in the east tiles", value[0],
                           (busy != 0) ? "windows" : "nothing"));
        end else begin
          if ((quiet() || east_clamped) && value[0] !== 1'b1)
            fail("STATUS EAST_IDLE 0 with nothing in the east lanes");
          if (!east_clamped && east_busy(first_cycle, last_cycle) && value[0] !== 1'b0)
            fail("STATUS EAST_IDLE 1 under steady traffic in the east lanes");
        end
      end
      ADDR_SYNC:
        check_counter("SYNC_COUNT", value, sync_base_low, sync_base_high, sync_at, first_cycle, last_cycle,
                      exact);
      ADDR_ELIM:
        check_counter("ELIM_COUNT", value, elim_base_low, elim_base_high, elim_at, first_cycle, last_cycle,
                      exact);
      ADDR_OFFSET: begin
        if (exact >= 0 && exact < offset_at.size() && offset_at[exact] != -1000) begin
          exact_reads++;
          if (value !== 32'(offset_at[exact]))
            fail($sformatf("OFFSET reads %08h during traffic, expected %0d", value, offset_at[exact]));
        end else if (quiet() && value !== {{24{stack_model.offset[7]}}, stack_model.offset})
          fail($sformatf("OFFSET reads %08h, expected %0d", value, stack_model.offset));
      end
      default: begin
        if (value !== 32'h0)
          fail($sformatf("unmapped address %0h reads %08h", addr, value));
      end
    endcase
  endtask

  // Checked accesses go through one process, so that the sequences, which
  // ask for hundreds of them, stay small once the simulator inlines them.
  bit          port_request;
  bit          port_write;
  logic [3:0]  port_addr;
  logic [31:0] port_data;

  initial begin : port_server
    logic [31:0] value;
    int          first_cycle;
    int          last_cycle;
    bit          done;
    port_request = 0;
    forever begin
      wait (port_request);
      if (port_write) begin
        if (port_addr == ADDR_CTRL) ctrl_settle_cycle = 1 << 30;
        rp_access(1, port_addr, port_data, value, first_cycle, last_cycle, done);
        if (!done) fail($sformatf("write of %0h abandoned", port_addr));
        else note_write(port_addr, port_data, first_cycle, last_cycle, access_cycle);
      end else begin
        rp_access(0, port_addr, 32'h0, value, first_cycle, last_cycle, done);
        if (!done) fail($sformatf("read of %0h abandoned", port_addr));
        else check_read(port_addr, value, first_cycle, last_cycle, access_cycle);
        port_data = value;
      end
      port_request = 0;
    end
  end

  task automatic reg_read(input logic [3:0] addr, output logic [31:0] value);
    port_write = 0;
    port_addr = addr;
    port_request = 1;
    wait (!port_request);
    value = port_data;
  endtask

  task automatic reg_check(input logic [3:0] addr);
    logic [31:0] value;
    reg_read(addr, value);
  endtask

  // The mask changes in the second cycle after the access, once CTRL holds
  // the written value for a cycle. Zero masks are stops and are not judged.
  function automatic void check_mask_change(logic [31:0] old_ctrl, logic [31:0] new_ctrl, int first_cycle,
                                            int last_cycle, int exact);
    logic [7:0] expect_mask;
    for (int c = first_cycle; c <= last_cycle && c < ready_at.size(); c++) begin
      if (c <= test_mode_cycle + 40 || ready_at[c] == 8'h00) continue;
      expect_mask = mask_of((c <= exact + 1) ? old_ctrl : new_ctrl);
      if (ready_at[c] !== expect_mask) begin
        fail($sformatf("win_ready %02h %0d cycles after the write of CTRL %02h over %02h, expected %02h",
                       ready_at[c], c - exact, new_ctrl[7:0], old_ctrl[7:0], expect_mask));
        return;
      end
    end
  endfunction

  function automatic void note_write(logic [3:0] addr, logic [31:0] value, int first_cycle, int last_cycle,
                                     int exact = -1);
    int from;
    from = (first_cycle - 2 < 0) ? 0 : first_cycle - 2;
    case (addr)
      ADDR_CTRL: begin
        if ((value[7:4] & ~ctrl_model[7:4]) != 4'h0) lane_enable_cycle = last_cycle;
        if (exact >= 0) check_mask_change(ctrl_model, value & 32'h0000_00F3, first_cycle, last_cycle, exact);
        ctrl_model = value & 32'h0000_00F3;
        ctrl_settle_cycle = (exact >= 0) ? exact + 1 : last_cycle + 3;
      end
      ADDR_SYNC: begin
        if (exact >= 0) begin
          sync_base_low = longint'(value) - sync_at[exact];
          sync_base_high = sync_base_low;
          if (sync_at[exact + 1] != sync_at[exact]) sync_rule_hits++;
        end else begin
          sync_base_low = longint'(value) - sync_at[last_cycle];
          sync_base_high = longint'(value) - sync_at[from];
        end
      end
      ADDR_ELIM: begin
        if (exact >= 0) begin
          elim_base_low = longint'(value) - elim_at[exact];
          elim_base_high = elim_base_low;
          if (elim_at[exact + 1] != elim_at[exact]) elim_rule_hits++;
        end else begin
          elim_base_low = longint'(value) - elim_at[last_cycle];
          elim_base_high = longint'(value) - elim_at[from];
        end
      end
      default: ;
    endcase
  endfunction

  task automatic reg_write(input logic [3:0] addr, input logic [31:0] value);
    port_write = 1;
    port_addr = addr;
    port_data = value;
    port_request = 1;
    wait (!port_request);
  endtask

  // rp_ack, rp_rdata and the request protocol
  logic rp_req_seen;
  always @(posedge rp_clk) begin
    if (rp_rst_n === 1'b1 && rst_n === 1'b1 && !in_reset) begin
      if (rp_ack === 1'b1 && rp_req_seen !== 1'b1 && !rp_busy)
        fail("rp_ack rose with no request");
      if ($isunknown(rp_ack))
        fail("rp_ack unknown");
    end
    rp_req_seen <= rp_req;
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic next_cycle();
    @(posedge clk);
    #(CONTROL_DELAY);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic drain();
    int limit;
    fetch_on = 1;
    gen_on = 0;
    limit = cycle + 20000;
    while (!(fetch_q.size() == 0 && expected.size() == 0 && cycle - last_transfer_cycle > QUIET_CYCLES)) begin
      next_cycle();
      if (cycle > limit) begin
        fail($sformatf("drain stuck with %0d windows and %0d rows waiting", fetch_q.size(), expected.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // exact register values once everything has drained
  task automatic check_quiet_registers();
    logic [31:0] value;
    reg_check(ADDR_CTRL);
    reg_check(ADDR_STATUS);
    reg_read(ADDR_STATUS, value);
    if (value[21:16] != 6'(credits.in_hand))
      fail($sformatf("STATUS credits %0d with %0d in hand", value[21:16], credits.in_hand));
    reg_check(ADDR_SYNC);
    reg_check(ADDR_ELIM);
    reg_check(ADDR_OFFSET);
  endtask

  // Both resets from power-on, leaving narrow mode. With core_first, rst_n
  // is released before rp_rst_n has been low for four rp_clk edges. With
  // first_access, a CTRL write is requested as soon as the later reset ends.
  task automatic power_on(bit core_first = 0, bit first_access = 0);
    reset_hold = 1;
    rp_rst_n = 1'b0;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = 4'h0;
    rp_wdata = 32'h0;

    if (core_first) begin
      wait_cycles(6);
      reset_hold = 0;
      @(posedge rst_n);
      repeat (8) @(posedge rp_clk);
      #(INPUT_DELAY) rp_rst_n = 1'b1;
      if (first_access) power_on_access("rp_rst_n");
      else wait_cycles(6);
      return;
    end

    repeat (8) @(posedge rp_clk);
    @(posedge rp_clk);
    #(INPUT_DELAY) rp_rst_n = 1'b1;
    next_cycle();
    reset_hold = 0;
    if (first_access) begin
      @(posedge rst_n);
      power_on_access("rst_n");
    end else begin
      wait_cycles(6);
    end
  endtask

  // CTRL write in the first cycle after both resets, then a read. CTRL holds
  // its reset value until the write, so the mask stays 0x0F around it, and
  // 0x00 for at least the 16 cycles that the enabled east lanes spend in
  // reset.
  task automatic power_on_access(string later);
    logic [31:0] value;
    int          first_cycle;
    int          last_cycle;
    int          stopped;
    bit          done;

    ctrl_settle_cycle = 1 << 30;
    rp_access(1, ADDR_CTRL, 32'h0000_00F3, value, first_cycle, last_cycle, done, 1);
    if (!done) begin
      fail("CTRL write after power-on not performed");
      return;
    end
    note_write(ADDR_CTRL, 32'h0000_00F3, first_cycle, last_cycle);
    reg_read(ADDR_CTRL, value);
    if (value !== 32'h0000_00F3)
      fail($sformatf("CTRL reads %08h after the write at power-on", value));
    reg_read(ADDR_STATUS, value);
    if (value[7:4] !== 4'h0 || value[0] !== 1'b1)
      fail($sformatf("STATUS %08h after the east lanes left reset", value));

    // a stop ahead of the request would come from an access that nobody made
    stopped = 0;
    for (int c = reset_rise_cycle + 3; c < cycle && c < ready_at.size(); c++) begin
      if (ready_at[c] == 8'h00) begin
        stopped++;
        if (c >= reset_rise_cycle + 10 && c < first_cycle)
          fail($sformatf("win_ready 00 %0d cycles after power-on, ahead of the first access", c - reset_rise_cycle));
      end else if (ready_at[c] !== 8'h0F)
        fail($sformatf("win_ready %02h %0d cycles after power-on with ISO set", ready_at[c], c - reset_rise_cycle));
    end
    if (stopped < 16)
      fail($sformatf("win_ready 00 for %0d cycles after the east lanes were enabled", stopped));
    if (ready_at[cycle - 1] !== 8'h0F)
      fail($sformatf("win_ready %02h once the east lanes left reset", ready_at[cycle - 1]));
    $display("power-on with %s released last: CTRL write from cycle %0d, win_ready 00 for %0d cycles",
             later, first_cycle, stopped);
  endtask

  task automatic wait_lane_reset_done();
    logic [31:0] value;
    for (int i = 0; i < 50; i++) begin
      reg_read(ADDR_STATUS, value);
      if (value[7:4] == 4'h0) return;
    end
    fail("STATUS.LANE_RST never cleared");
  endtask

  task automatic wait_east_idle();
    logic [31:0] value;
    for (int i = 0; i < 50; i++) begin
      reg_read(ADDR_STATUS, value);
      if (value[0]) return;
    end
    fail("STATUS.EAST_IDLE never set");
  endtask

  // power-up order: lanes enabled, reset done, isolation off, then wide
  task automatic power_up_wide();
    reg_write(ADDR_CTRL, 32'h0000_00F3);
    wait_lane_reset_done();
    reg_write(ADDR_CTRL, 32'h0000_00F1);
    reg_write(ADDR_CTRL, 32'h0000_00F0);
  endtask

  // power-down order: narrow, east idle, then isolation with lanes disabled
  task automatic power_down_narrow();
    reg_write(ADDR_CTRL, 32'h0000_00F1);
    wait_east_idle();
    reg_write(ADDR_CTRL, 32'h0000_0003);
  endtask

  task automatic stream(int profile, int count);
    gen.set_profile(profile);
    resync_gen();
    gen_on = 1;
    fetch_on = 1;
    wait_cycles(count);
    gen_on = 0;
  endtask

  // ==========================================================================
  // Directed groups
  // ==========================================================================

  function automatic void queue_window(logic [7:0] bytes [$], bit bundle_end = 0, int idle_before = 0);
    fetch_t entry;
    entry = '{default: 0};
    entry.win = gen.place_bytes(bytes);
    entry.bundle_end = bundle_end;
    entry.idle_before = idle_before;
    fetch_q.push_back(entry);
  endfunction

  // one micro-op each and no stack effect
  function automatic void queue_plain_group(int idle_before);
    queue_window('{8'h90}, 0, idle_before);
    queue_window('{8'h01, 8'hC8});
    queue_window('{8'h48, 8'h8B, 8'h45, 8'hF8});
    queue_window('{8'h0F, 8'hAF, 8'hC1});
    queue_window('{8'h85, 8'hC0});
    queue_window('{8'h48, 8'h83, 8'hC0, 8'h01});
    queue_window('{8'h31, 8'hC0});
    queue_window('{8'h89, 8'hD1}, 1);
  endfunction

  // pushes and pops that leave the offset at zero after every fourth lane
  function automatic void queue_stack_group();
    queue_window('{8'h50});
    queue_window('{8'h51});
    queue_window('{8'h59});
    queue_window('{8'h58});
    queue_window('{8'h50});
    queue_window('{8'h51});
    queue_window('{8'h59});
    queue_window('{8'h58}, 1);
  endfunction

  // a sync and an eliminated micro-op in both rows of every group
  function automatic void queue_count_group();
    queue_window('{8'h53});
    queue_window('{8'h48, 8'h89, 8'hE0});
    queue_window('{8'h31, 8'hC0});
    queue_window('{8'h53});
    queue_window('{8'h48, 8'h89, 8'hE0});
    queue_window('{8'h53});
    queue_window('{8'h48, 8'h89, 8'hE0});
    queue_window('{8'h31, 8'hC9}, 1);
  endfunction

  // ==========================================================================
  // Directed cases from a file
  // ==========================================================================

  // Each record starts with a code byte. A code from 01 to 0F is the length
  // of the instruction bytes that follow it. The other codes are:
  //   10        end of a bundle
  //   11        start mask, end mask (low byte first) and sixteen raw bytes
  //   12 N      wait until fetch is empty, then N idle cycles
  //   13        drain, then compare every register
  //   14, 15    begin and end a section that must run eight a cycle
  //   16 N, 17  repeat the records between them N times
  //   18        drain, then note SYNC_COUNT and ELIM_COUNT
  //   19        drain, then both counters must read as noted
  //   1A V      in the flush test, a flush with offset V once fetch is
  //             empty; elsewhere nothing
  //   FF        end of the file
  task automatic run_cases(string path);
    logic [7:0] image [0:16383];
    logic [7:0] bytes [$];
    int         at;
    int         loop_at;
    int         loop_count;
    int         length;
    bit         begin_next;
    fetch_t     entry;

    foreach (image[i]) image[i] = 8'hFF;
    $readmemh(path, image);
    at = 0;
    loop_at = -1;
    loop_count = 0;
    begin_next = 0;
    fetch_on = 1;
    gen_on = 0;

    while (at < 16384 && image[at] != 8'hFF) begin
      if (image[at] >= 8'h01 && image[at] <= 8'h0F) begin
        length = int'(image[at]);
        bytes.delete();
        for (int i = 0; i < length; i++) bytes.push_back(image[at+1+i]);
        entry = '{default: 0};
        entry.win = gen.place_bytes(bytes);
        entry.measure_begin = begin_next;
        begin_next = 0;
        fetch_q.push_back(entry);
        at += length + 1;
      end else begin
        case (image[at])
          8'h10: begin
            if (fetch_q.size() > 0) fetch_q[fetch_q.size()-1].bundle_end = 1;
            at += 1;
          end
          8'h11: begin
            entry = '{default: 0};
            entry.win.start = {image[at+2], image[at+1]};
            entry.win.stop = {image[at+4], image[at+3]};
            for (int i = 0; i < 16; i++) entry.win.bytes[8*i +: 8] = image[at+5+i];
            entry.measure_begin = begin_next;
            begin_next = 0;
            fetch_q.push_back(entry);
            at += 21;
          end
          8'h12: begin
            while (fetch_q.size() > 0) next_cycle();
            wait_cycles(int'(image[at+1]));
            at += 2;
          end
          8'h13: begin
            drain();
            check_quiet_registers();
            at += 1;
          end
          8'h14: begin
            measure_begin_cycle = -1;
            measure_end_cycle = -1;
            measure_begin_serial = -1;
            measure_end_serial = -1;
            measure_count = 0;
            begin_next = 1;
            at += 1;
          end
          8'h15: begin
            if (fetch_q.size() > 0) fetch_q[fetch_q.size()-1].measure_end = 1;
            drain();
            measure_count = measure_end_serial - measure_begin_serial + 1;
            if (measure_begin_cycle < 0 || measure_end_cycle < 0)
              fail("measured section not seen");
            else if (measure_end_cycle - measure_begin_cycle + 1 != (measure_count + 7) / 8)
              fail($sformatf("section of %0d instructions took %0d cycles", measure_count,
                             measure_end_cycle - measure_begin_cycle + 1));
            else
              $display("section of %0d instructions in %0d cycles", measure_count,
                       measure_end_cycle - measure_begin_cycle + 1);
            at += 1;
          end
          8'h16: begin
            loop_count = int'(image[at+1]);
            at += 2;
            loop_at = at;
          end
          8'h17: begin
            loop_count--;
            if (loop_count > 0) at = loop_at;
            else at += 1;
          end
          8'h18: begin
            drain();
            reg_read(ADDR_SYNC, sync_noted);
            reg_read(ADDR_ELIM, elim_noted);
            at += 1;
          end
          8'h19: begin
            logic [31:0] value;
            drain();
            reg_read(ADDR_SYNC, value);
            if (value !== sync_noted)
              fail($sformatf("SYNC_COUNT moved from %08h to %08h over a no-op section", sync_noted, value));
            reg_read(ADDR_ELIM, value);
            if (value !== elim_noted)
              fail($sformatf("ELIM_COUNT moved from %08h to %08h over a no-op section", elim_noted, value));
            counter_sections++;
            at += 1;
          end

          // The flush waits for its own edge to pass, so that the windows
          // behind it are taken on the new path.
          8'h1A: begin
            if (case_flushes) begin
              while (fetch_q.size() > 0) next_cycle();
              flush_value = image[at+1];
              flush_request = 1;
              next_cycle();
              while (cycle < flush_edge) next_cycle();
              nop_flushes++;
            end
            at += 2;
          end
          default: begin
            fail($sformatf("unknown record %02h at %0d in %s", image[at], at, path));
            at = 16384;
          end
        endcase
      end
    end
    drain();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    int start;
    real ipc;
    power_up_wide();
    strict_latency = 1;
    start = cycle;
    ipc_from = start + LATENCY + 16;
    ipc_to = start + 3000 + LATENCY;
    stream(PROFILE_SYNC_FREE, 3000);
    fetch_on = 0;
    drain();
    strict_latency = 0;
    ipc = real'(ipc_instr) / real'(ipc_to - ipc_from);
    $display("FIGURE wide_ipc %0.3f", ipc);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (ipc < 8.0)
      fail($sformatf("wide_ipc %0.3f below 8", ipc));
    if (latency_exact == 0 || latency_max > 8)
      fail("latency not measured at its fixed value");
    check_quiet_registers();
  endtask

  task automatic run_narrow();
    int start;
    real ipc;
    fetch_policy = FETCH_ALL;
    strict_latency = 1;
    start = cycle;
    ipc_from = start + LATENCY + 16;
    ipc_to = start + 1200 + LATENCY;
    stream(PROFILE_SYNC_FREE, 1200);
    drain();
    strict_latency = 0;
    ipc = real'(ipc_instr) / real'(ipc_to - ipc_from);
    $display("FIGURE narrow_ipc %0.3f", ipc);
    if (ipc < 4.0)
      fail($sformatf("narrow_ipc %0.3f below 4", ipc));
    check_quiet_registers();

    // self moves and no-ops four-wide
    run_cases("tests/cases/self_move.hex");
    check_quiet_registers();
    run_nop_cases(4);
    counted_idiom_stream(4);
  endtask

  task automatic run_stack();
    int zero_before;
    power_up_wide();
    zero_before = rsp_check.flag_zero;
    run_cases("tests/cases/stack.hex");
    if (rsp_check.flag_zero - zero_before < STACK_ZERO_CASES)
      fail($sformatf("add and sub of RSP reached zero %0d times in the stack cases, %0d expected",
                     rsp_check.flag_zero - zero_before, STACK_ZERO_CASES));
    check_quiet_registers();
    stream(PROFILE_STACK, 800);
    drain();
    check_quiet_registers();
    stream(PROFILE_SPANS, 600);
    drain();
    check_quiet_registers();
  endtask

  task automatic run_idiom();
    power_up_wide();
    run_cases("tests/cases/idiom.hex");
    check_quiet_registers();
    run_cases("tests/cases/self_move.hex");
    check_quiet_registers();
    run_nop_cases(8);
    counted_idiom_stream(6);
  endtask

  // The no-op cases, which must reach every form, each lane in use, both
  // sides of a sync and, eight-wide, a group of two rows
  task automatic run_nop_cases(int lanes);
    nop_forms = '{default: 0};
    nop_extensions = '0;
    nop_lanes = '{default: 0};
    nop_ahead = 0;
    nop_behind = 0;
    nop_two_row = 0;
    nop_lost = 0;
    nop_new_path = 0;
    nop_flushes = 0;
    counter_sections = 0;
    nop_epoch = epoch;

    run_cases("tests/cases/nop.hex");
    check_quiet_registers();

    for (int form = NOP_PLAIN; form < NOP_FORMS; form++)
      if (nop_forms[form] == 0)
        fail($sformatf("no-op cases: %s never sent", nop_name(form)));
    if (nop_extensions != 7'h7F)
      fail($sformatf("no-op cases: 0F 1F extensions %b of /7 to /1 sent", nop_extensions));
    for (int k = 0; k < lanes; k++)
      if (nop_lanes[k] == 0)
        fail($sformatf("no-op cases: no marked no-op from lane %0d", k));
    if (nop_ahead == 0 || nop_behind == 0)
      fail($sformatf("no-op cases: %0d marked no-ops ahead of a sync and %0d behind one", nop_ahead, nop_behind));
    if (lanes == 8 && nop_two_row == 0)
      fail("no-op cases: no marked no-op in a group of two rows");
    if (counter_sections == 0)
      fail("no-op cases: counters never compared across a no-op section");
    if (case_flushes && (nop_flushes == 0 || nop_lost == 0 || nop_new_path == 0))
      fail($sformatf("no-op cases: %0d flushes discarded %0d marked no-ops, %0d sent on the new path",
                     nop_flushes, nop_lost, nop_new_path));
    $display("no-op cases: marked %0d %0d %0d %0d %0d %0d %0d, pause %0d, REX.B %0d, extensions %0d, RSP %0d, near limit %0d",
             nop_forms[NOP_PLAIN], nop_forms[NOP_SIZE_16], nop_forms[NOP_WIDE], nop_forms[NOP_REPEAT_F2],
             nop_forms[NOP_REGISTER], nop_forms[NOP_STACK_BASE], nop_forms[NOP_MEMORY], nop_forms[NOP_PAUSE],
             nop_forms[NOP_REX_B], nop_forms[NOP_EXTENSION], nop_forms[NOP_RSP], nop_forms[NOP_NEAR_LIMIT]);
    $display("no-op cases: lanes %0d %0d %0d %0d %0d %0d %0d %0d, ahead of a sync %0d, behind %0d, two-row %0d, counter sections %0d, flushes %0d (lost %0d, new path %0d)",
             nop_lanes[0], nop_lanes[1], nop_lanes[2], nop_lanes[3], nop_lanes[4], nop_lanes[5], nop_lanes[6],
             nop_lanes[7], nop_ahead, nop_behind, nop_two_row, counter_sections, nop_flushes, nop_lost,
             nop_new_path);
  endtask

  // idiom stream with ELIM_COUNT read under it
  task automatic counted_idiom_stream(int reads);
    gen.set_profile(PROFILE_IDIOM);
    resync_gen();
    gen_on = 1;
    fetch_on = 1;
    repeat (reads) begin
      wait_cycles(60);
      reg_check(ADDR_ELIM);
    end
    gen_on = 0;
    drain();
    check_quiet_registers();
  endtask

  task automatic run_ucode();
    power_up_wide();
    run_cases("tests/cases/ucode.hex");
    check_quiet_registers();
    stream(PROFILE_UCODE, 800);
    drain();
    check_quiet_registers();
  endtask

  task automatic run_credits();
    logic [31:0] value;
    int drops;
    power_up_wide();
    stream(PROFILE_SYNC_FREE, 100);

    // credits held at zero with the queue filling behind them
    gen_on = 1;
    rename_mode = RENAME_HOLD;
    drops = ready_drops;
    wait_cycles(150);
    if (ready_drops == drops)
      fail("win_ready never fell with credits held");
    reg_read(ADDR_STATUS, value);
    if (value[21:16] != 6'(credits.in_hand))
      fail($sformatf("STATUS credits %0d while held, %0d in hand", value[21:16], credits.in_hand));
    if (credits.in_hand >= 8)
      fail($sformatf("%0d credits left in hand while held", credits.in_hand));

    // four a cycle from a full queue
    rename_mode = RENAME_FOUR;
    wait_cycles(300);
    rename_mode = RENAME_HOLD;
    wait_cycles(60);
    rename_mode = RENAME_RANDOM;
    gen.set_profile(PROFILE_MIXED);
    wait_cycles(400);
    rename_mode = RENAME_PROMPT;
    stream(PROFILE_SYNC_FREE, 200);
    drain();
    check_quiet_registers();
    run_stall_corners();
    run_east_loss();
    stream(PROFILE_MIXED, 200);
    drain();
    check_quiet_registers();
  endtask

  // Stalls whose occupancy the flow model fixes: an empty S2 row behind a
  // parked row with no credits, and a group left only in the second entries
  // of the output buffers
  task automatic run_stall_corners();
    logic [31:0]   value;
    int            depth;
    dec_flow_model model;

    drain();
    depth = queue_depth();
    model = flow_model();
    if (depth == 0 || model == null) begin
      fail("queue depth not known ahead of the stall cases");
      return;
    end
    if (credits.in_hand != RENAME_CREDITS)
      fail($sformatf("%0d credits in hand after the drain", credits.in_hand));

    // Four rows take every credit and at depth 16 a fifth parks. A bubble
    // then passes S2, and the next group stops the band there.
    rename_mode = RENAME_HOLD;
    fetch_on = 1;
    gen_on = 0;
    repeat (4) queue_plain_group(0);
    if (depth == 16) begin
      queue_plain_group(0);
      queue_plain_group(2);
    end else begin
      queue_plain_group(0);
    end

    // the head entries hold a bubble as the band stops, so the last group
    // goes to the second entries
    queue_plain_group(3);
    wait_cycles(40);
    if (!(model.hold && model.second_group >= 0 && model.head_group < 0 && model.b_group < 0 &&
          model.a_group < 0 && model.input_group < 0))
      fail("stall with only the second entries occupied not reached");
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0)
      fail("STATUS EAST_IDLE 1 with windows in the second entries of the east tiles");
    reg_check(ADDR_OFFSET);
    rename_mode = RENAME_PROMPT;
    drain();
    check_quiet_registers();
  endtask

  // Lanes four to seven disabled under a stalled band with instructions in
  // their tiles, a programming error. These are lost, and a lane held in
  // reset must show an empty head entry to the band once it moves again.
  task automatic run_east_loss();
    dec_flow_model model;

    drain();
    model = flow_model();
    if (queue_depth() == 0 || model == null) begin
      fail("queue depth not known ahead of the lane loss case");
      return;
    end
    rename_mode = RENAME_HOLD;
    fetch_on = 1;
    gen_on = 0;
    repeat (16) queue_stack_group();
    wait_cycles(60);
    fetch_clear = 1;
    wait_cycles(2);
    if (!model.hold || !model.in_east(model.head_group))
      fail("east tiles not full under the stalled band");

    reg_write(ADDR_CTRL, 32'h0000_0001);
    wait_cycles(4);
    if (!model.hold)
      fail("band moved while the east lanes were disabled");
    drop_east_in_tiles(model);
    reg_check(ADDR_STATUS);

    // four-wide from here, with the offset carried across the lost lanes
    rename_mode = RENAME_PROMPT;
    repeat (6) queue_stack_group();
    drain();
    check_quiet_registers();
    power_up_wide();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int first_cycle;
    int last_cycle;
    bit done;
    power_up_wide();
    gen.set_profile(PROFILE_MIXED);
    gen_on = 1;
    fetch_on = 1;
    wait_cycles(300);

    // Reset in mid-traffic, held long enough that a write requested under it
    // reaches the core side while it is active, so the write must wait for
    // the end of the reset
    next_cycle();
    reset_hold = 1;
    fetch_policy = FETCH_ALL;
    wait_cycles(5);
    fork
      begin
        rp_access(1, ADDR_CTRL, 32'h0000_00F3, value, first_cycle, last_cycle, done);
        if (!done) fail("write during the core reset abandoned");
        else if (reset_rise_cycle < first_cycle || last_cycle < reset_rise_cycle + RESET_LAG)
          fail("write requested during the core reset acknowledged before it ended");
        else note_write(ADDR_CTRL, 32'h0000_00F3, first_cycle, last_cycle);
      end
      begin
        wait_cycles(80);
        reset_hold = 0;
      end
    join
    if (ctrl_model !== 32'h0000_00F3)
      fail("write during the core reset not recorded");
    wait_cycles(60);
    reg_check(ADDR_CTRL);
    wait_lane_reset_done();
    reg_write(ADDR_CTRL, 32'h0000_00F1);
    reg_write(ADDR_CTRL, 32'h0000_00F0);
    fetch_policy = FETCH_READY;
    wait_cycles(300);

    // reads whose acknowledge straddles a core reset
    for (int delay = 1; delay <= 6; delay++) begin
      reg_write(ADDR_SYNC, 32'hA5A5_0000);
      fork
        begin
          rp_access(0, ADDR_SYNC, 32'h0, value, first_cycle, last_cycle, done);
          if (!done) fail("read across the core reset abandoned");
          if (value !== 32'h0 && value[31:16] !== 16'hA5A5)
            fail($sformatf("read across the core reset gave %08h", value));
          reg_check(ADDR_SYNC);
          reg_check(ADDR_CTRL);
        end
        begin
          repeat (delay) @(posedge rp_clk);
          next_cycle();
          reset_hold = 1;
          wait_cycles(6);
          reset_hold = 0;
        end
      join
      wait_cycles(20);
    end

    // A read requested under a core reset is performed after it, so it gives
    // the cleared counter and not the read data of the access before it.
    reg_write(ADDR_SYNC, 32'h5A5A_0000);
    reg_check(ADDR_SYNC);
    next_cycle();
    reset_hold = 1;
    wait_cycles(5);
    fork
      begin
        rp_access(0, ADDR_SYNC, 32'h0, value, first_cycle, last_cycle, done);
        if (!done) fail("read during the core reset abandoned");
        else if (reset_rise_cycle < first_cycle || last_cycle < reset_rise_cycle + RESET_LAG)
          fail("read requested during the core reset acknowledged before it ended");
        else check_read(ADDR_SYNC, value, reset_rise_cycle, last_cycle);
      end
      begin
        wait_cycles(80);
        reset_hold = 0;
      end
    join
    reg_check(ADDR_CTRL);
    power_up_wide();
    wait_cycles(200);
    gen_on = 0;
    drain();
    check_quiet_registers();
  endtask

  task automatic run_rp_reset();
    logic [31:0] value;
    int first_cycle;
    int last_cycle;
    int drops;
    bit done;
    power_up_wide();
    gen.set_profile(PROFILE_SYNC_FREE);
    resync_gen();
    gen_on = 1;
    fetch_on = 1;
    wait_cycles(200);
    drops = ready_drops;

    // reset under an access in flight
    fork
      rp_access(0, ADDR_STATUS, 32'h0, value, first_cycle, last_cycle, done);
      begin
        repeat (3) @(posedge rp_clk);
        #(INPUT_DELAY) rp_rst_n = 1'b0;
        repeat (4) @(posedge rp_clk);
        if (rp_ack !== 1'b0) fail("rp_ack high during the register port reset");
        @(posedge rp_clk);
      end
    join
    if (done) fail("access completed under the register port reset");

    // access in the first rp_clk cycle after the reset
    #(INPUT_DELAY) rp_rst_n = 1'b1;
    rp_access(0, ADDR_CTRL, 32'h0, value, first_cycle, last_cycle, done, 1);
    if (!done) fail("access after the register port reset not performed");
    else check_read(ADDR_CTRL, value, first_cycle, last_cycle);
    if (value !== 32'h0000_00F0)
      fail($sformatf("mode after the register port reset %08h", value));
    reg_check(ADDR_SYNC);
    reg_check(ADDR_STATUS);

    // request held high through the reset
    @(posedge rp_clk);
    #(INPUT_DELAY);
    rp_busy = 1;
    rp_req = 1'b1;
    rp_write = 1'b0;
    rp_addr = ADDR_CTRL;
    repeat (2) @(posedge rp_clk);
    #(INPUT_DELAY) rp_rst_n = 1'b0;
    repeat (5) @(posedge rp_clk);
    #(INPUT_DELAY) rp_rst_n = 1'b1;
    done = 0;
    for (int i = 0; i < 200 && !done; i++) begin
      @(posedge rp_clk);
      if (rp_ack === 1'b1) done = 1;
    end
    if (!done) fail("request held through the register port reset not taken");
    else if (rp_rdata !== ctrl_model)
      fail($sformatf("held request read CTRL %08h", rp_rdata));
    #(INPUT_DELAY) rp_req = 1'b0;
    for (int i = 0; i < 200 && rp_ack === 1'b1; i++) @(posedge rp_clk);
    rp_busy = 0;
    reg_check(ADDR_CTRL);

    wait_cycles(200);
    if (ready_drops != drops)
      fail("traffic stalled by the register port reset");
    gen_on = 0;
    drain();
    check_quiet_registers();
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] keep;

    // reset values and the whole map
    for (int addr = 0; addr < 16; addr++) begin
      reg_read(4'(addr), value);
      case (addr)
        0: keep = 32'h0000_0003;
        1: keep = 32'h0020_00F1;
        default: keep = 32'h0;
      endcase
      if (value !== keep)
        fail($sformatf("address %0h resets to %08h, expected %08h", addr, value, keep));
    end

    // unmapped and read-only addresses ignore writes
    for (int addr = 5; addr < 16; addr++)
      reg_write(4'(addr), 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_OFFSET, 32'h0000_0055);
    for (int addr = 0; addr < 16; addr++)
      reg_check(4'(addr));

    // CTRL keeps only its fields
    reg_write(ADDR_CTRL, 32'hFFFF_FF0F);
    reg_check(ADDR_CTRL);
    wait_cycles(10);
    reg_check(ADDR_STATUS);

    // counters take written values
    reg_write(ADDR_SYNC, 32'h1234_5678);
    reg_write(ADDR_ELIM, 32'h9ABC_DEF0);
    reg_check(ADDR_SYNC);
    reg_check(ADDR_ELIM);

    // counts during traffic and a write that meets a count
    power_up_wide();
    gen.set_profile(PROFILE_STACK);
    resync_gen();
    gen_on = 1;
    fetch_on = 1;
    wait_cycles(100);
    reg_check(ADDR_SYNC);
    reg_check(ADDR_ELIM);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_SYNC, 32'h0000_1000);
    reg_check(ADDR_SYNC);
    gen.set_profile(PROFILE_IDIOM);
    wait_cycles(50);
    reg_write(ADDR_ELIM, 32'hFFFF_FFF0);
    reg_check(ADDR_ELIM);
    wait_cycles(200);
    reg_check(ADDR_ELIM);
    gen_on = 0;
    drain();
    check_quiet_registers();

    // Counter writes and reads under rows that count in every cycle. The
    // access cycle follows from the handshake, so each value is exact and a
    // write meets the count of its own cycle.
    sync_rule_hits = 0;
    elim_rule_hits = 0;
    for (int i = 0; i < 4; i++) begin
      while (fetch_q.size() < 640) queue_count_group();
      wait_cycles(12 + 3 * i);
      reg_check(ADDR_SYNC);
      reg_write(ADDR_SYNC, 32'h0001_0000 * (i + 1));
      reg_check(ADDR_SYNC);
      reg_check(ADDR_STATUS);
      while (fetch_q.size() < 640) queue_count_group();
      reg_check(ADDR_ELIM);
      reg_write(ADDR_ELIM, 32'hFFFF_FFF8 - i);
      reg_check(ADDR_ELIM);
      reg_check(ADDR_OFFSET);
    end
    fetch_clear = 1;
    drain();
    check_quiet_registers();
    if (sync_rule_hits == 0 || elim_rule_hits == 0)
      fail($sformatf("counter writes met a count in their own cycle %0d and %0d times", sync_rule_hits,
                     elim_rule_hits));

    // offset left nonzero
    run_cases("tests/cases/offset.hex");
    check_quiet_registers();
    reg_read(ADDR_OFFSET, value);
    if (value == 32'h0)
      fail("offset case left the offset at zero");
  endtask

  task automatic run_power();
    logic [31:0] value;
    gen.set_profile(PROFILE_MIXED);
    gen_on = 1;
    fetch_on = 1;
    wait_cycles(150);
    power_up_wide();
    wait_cycles(300);
    power_down_narrow();
    reg_check(ADDR_STATUS);
    wait_cycles(200);

    // partial lane enables and isolation keep the mask at 0x0F
    reg_write(ADDR_CTRL, 32'h0000_00A0);
    wait_cycles(100);
    reg_check(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'h0000_0052);
    wait_cycles(100);
    reg_write(ADDR_CTRL, 32'h0000_00F2);
    wait_cycles(100);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_CTRL, 32'h0000_0003);
    wait_cycles(60);

    // test mode releases the east lanes and leaves isolation to scan_iso
    test_mode = 1'b1;
    wait_cycles(40);
    reg_read(ADDR_STATUS, value);
    if (value[7:4] !== 4'h0)
      fail($sformatf("STATUS LANE_RST %h in test mode", value[7:4]));
    reg_write(ADDR_CTRL, 32'h0000_00F0);
    wait_cycles(200);
    reg_check(ADDR_STATUS);

    // clamps held on by scan_iso in wide mode drop the east lanes
    drain();
    scan_iso = 1'b1;
    east_clamped = 1;
    gen_on = 1;
    wait_cycles(150);
    reg_check(ADDR_STATUS);
    drain();
    scan_iso = 1'b0;
    east_clamped = 0;
    test_mode = 1'b0;
    gen_on = 1;
    wait_cycles(100);
    power_down_narrow();
    wait_cycles(60);
    power_up_wide();
    wait_cycles(300);
    gen_on = 0;
    drain();
    check_quiet_registers();
  endtask

  task automatic run_flush();
    power_up_wide();
    gen.set_profile(PROFILE_MIXED);
    gen_on = 1;
    fetch_on = 1;
    for (int i = 0; i < 12; i++) begin
      wait_cycles(bench_rng.range(20, 70));
      flush_value = 8'(bench_rng.next64());
      if (i == 0) flush_value = 8'h80;
      if (i == 1) flush_value = 8'h7F;
      flush_request = 1;
    end
    wait_cycles(40);

    // width change with eight windows offered
    fetch_policy = FETCH_ALL;
    reg_write(ADDR_CTRL, 32'h0000_00F1);
    wait_cycles(120);
    flush_value = 8'hF0;
    flush_request = 1;
    wait_cycles(80);
    reg_write(ADDR_CTRL, 32'h0000_00F0);
    wait_cycles(100);
    fetch_policy = FETCH_READY;
    gen_on = 0;
    drain();
    check_quiet_registers();

    // no-op cases on both sides of a flush
    case_flushes = 1;
    run_nop_cases(8);
    case_flushes = 0;
  endtask

  task automatic run_random();
    power_up_wide();
    gen.set_profile(PROFILE_MIXED);
    gen_on = 1;
    fetch_on = 1;
    fetch_policy = FETCH_RANDOM;
    rename_mode = RENAME_RANDOM;
    break_percent = 10;
    for (int i = 0; i < 16; i++) begin
      case (bench_rng.below(5))
        0: gen.set_profile(PROFILE_STACK);
        1: gen.set_profile(PROFILE_UCODE);
        2: gen.set_profile(PROFILE_IDIOM);
        default: gen.set_profile(PROFILE_MIXED);
      endcase
      fetch_policy = bench_rng.chance(50) ? FETCH_RANDOM : FETCH_READY;
      rename_mode = bench_rng.chance(30) ? RENAME_PROMPT : RENAME_RANDOM;
      wait_cycles(bench_rng.range(60, 160));
      if (bench_rng.chance(40)) begin
        flush_value = 8'(bench_rng.next64());
        flush_request = 1;
      end
      if (bench_rng.chance(20)) begin
        fetch_on = 0;
        wait_cycles(bench_rng.range(1, 20));
        fetch_on = 1;
      end
      if (bench_rng.chance(25)) reg_check(ADDR_SYNC);
    end
    rename_mode = RENAME_PROMPT;
    break_percent = 0;
    gen_on = 0;
    drain();
    check_quiet_registers();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors = 0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    trace_from = -1;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    trace_regs = $test$plusargs("trace_regs");

    stack_model = new();
    credits = new();
    gen = new(seed ^ 64'h5EED_0000_0000_0001);
    bench_rng = new(seed ^ 64'h0BE7_C400_0000_0002);
    rsp_check = new(seed ^ 64'h0000_05B0_0000_0003);
    flow[0] = new(8);
    flow[1] = new(16);
    flow_checks = 0;
    group_next = 0;
    clk_rise_time = 0.0;
    rp_release_time = 0.0;
    access_cycle = -1;
    test_mode_cycle = -100;
    exact_reads = 0;
    sync_rule_hits = 0;
    elim_rule_hits = 0;

    cycle = 0;
    epoch = 0;
    fetch_on = 0;
    gen_on = 0;
    fetch_policy = FETCH_READY;
    fetch_width = 4;
    fetch_offered = 0;
    break_percent = 0;
    fetch_clear = 0;
    serial_next = 0;
    transfers = 0;
    last_transfer_cycle = -100;
    ready_seen = 8'h00;
    reset_hold = 1;
    in_reset = 1;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    disturb_cycle = 0;
    ready_after_reset = -1;
    flush_request = 0;
    flush_value = 8'h0;
    flush_edge = -1;
    purge_edge = -1;
    rename_mode = RENAME_PROMPT;
    owed = 0;
    crd_earlier = 0;
    rows_seen = 0;
    instr_seen = 0;
    last_row_cycle = 0;
    ipc_from = 0;
    ipc_to = 0;
    ipc_instr = 0;
    strict_latency = 0;
    latency_max = 0;
    latency_checked = 0;
    latency_exact = 0;
    latency_behind = 0;
    sync_total = 0;
    elim_total = 0;
    stall_cycles = 0;
    kind_count = '{default: 0};
    class_count = '{default: 0};
    malformed_count = 0;
    fold_count = 0;
    vex_count = 0;
    self_move_count = 0;
    multirow_count = 0;
    flush_count = 0;
    east_clamped = 0;
    ready_drops = 0;
    case_flushes = 0;
    nop_epoch = 0;
    counter_sections = 0;
    measure_begin_serial = -1;
    measure_end_serial = -1;
    measure_begin_cycle = -1;
    measure_end_cycle = -1;
    ctrl_model = 32'h3;
    ctrl_settle_cycle = 0;
    lane_enable_cycle = 0;
    sync_base_low = 0;
    sync_base_high = 0;
    elim_base_low = 0;
    elim_base_high = 0;
    rp_busy = 0;
    in_hand_at.push_back(RENAME_CREDITS);
    sync_at.push_back(0);
    elim_at.push_back(0);

    next_rst_n = 1'b0;
    next_valid = 8'h0;
    next_bytes = '0;
    next_start = '0;
    next_end = '0;
    next_flush = 1'b0;
    next_flush_offset = 8'h0;
    next_crd = 4'h0;
    rst_n = 1'b0;
    win_valid = 8'h0;
    win_bytes = '0;
    win_start = '0;
    win_end = '0;
    win_flush = 1'b0;
    win_flush_offset = 8'h0;
    crd_return = 4'h0;
    rp_rst_n = 1'b0;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = 4'h0;
    rp_wdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_iso = 1'b0;
    scan_in = 9'h0;

    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "core_reset": power_on(0, 1);
      "rp_reset":   power_on(1, 1);
      default:      power_on();
    endcase

    case (test_name)
      "workload":   run_workload();
      "narrow":     run_narrow();
      "stack":      run_stack();
      "idiom":      run_idiom();
      "ucode":      run_ucode();
      "credits":    run_credits();
      "core_reset": run_core_reset();
      "rp_reset":   run_rp_reset();
      "regs":       run_regs();
      "power":      run_power();
      "flush":      run_flush();
      "random":     run_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (expected.size() != 0)
      fail($sformatf("%0d rows never seen", expected.size()));
    $display("cycles %0d windows %0d rows %0d instructions %0d stalls %0d latency checks %0d (%0d behind two-row groups)",
             cycle, transfers, rows_seen, instr_seen, stall_cycles, latency_checked, latency_behind);
    $display("kinds %0d %0d %0d %0d %0d %0d %0d, classes %0d %0d %0d %0d, malformed %0d fold %0d vex %0d two-row %0d flush %0d",
             kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5], kind_count[6],
             class_count[0], class_count[1], class_count[2], class_count[3], malformed_count, fold_count,
             vex_count, multirow_count, flush_count);
    $display("32-bit self moves %0d", self_move_count);
    $display("flow checks %0d at queue depth %0s, exact register reads %0d",
             flow_checks, (queue_depth() == 0) ? "8 or 16" : $sformatf("%0d", queue_depth()), exact_reads);
    $display("RSP addresses %0d, reads %0d, add and sub flags %0d (carry %0d, overflow %0d, zero %0d)",
             rsp_check.addresses, rsp_check.reads, rsp_check.flag_checks, rsp_check.flag_carry,
             rsp_check.flag_overflow, rsp_check.flag_zero);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // run watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
