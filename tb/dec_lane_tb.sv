// ============================================================================
// dec_lane_tb.sv : self-checking testbench of the lane tile
// ============================================================================

`timescale 1ns/1ps

module dec_lane_tb;

  import dec_model_pkg::*;
  import dec_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int ERROR_LIMIT = 30;
  localparam int RUN_CYCLES  = 20000;

  // Inputs change at their port budgets after the rising edge. take comes
  // after the falling edge, so the output buffer's clock gates must carry
  // an enable that changes while their latches are open.
  localparam real CONTROL_AT = 0.40;
  localparam real WINDOW_AT  = 0.55;
  localparam real TAKE_AT    = 0.60;

  string           test_name;
  longint unsigned seed;
  real             period_ns;
  real             clk_low_ns;
  real             clk_high_ns;
  real             sample_at;
  int              errors;
  int              cycle;
  bit              apart;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         win_valid;
  logic         win_ready;
  logic [127:0] win_bytes;
  logic [15:0]  win_start;
  logic [15:0]  win_end;
  logic         hold;
  logic         take;
  logic         flush;
  logic         out_valid;
  logic [95:0]  out_uop;
  logic [14:0]  out_side;
  logic         busy;
  logic         scan_en;
  logic         scan_in;
  logic         scan_out;

  dec_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .win_valid (win_valid),
    .win_ready (win_ready),
    .win_bytes (win_bytes),
    .win_start (win_start),
    .win_end   (win_end),
    .hold      (hold),
    .take      (take),
    .flush     (flush),
    .out_valid (out_valid),
    .out_uop   (out_uop),
    .out_side  (out_side),
    .busy      (busy),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    sample_at = period_ns - 0.1;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Tile model
  // ==========================================================================

  typedef struct packed {
    bit    valid;
    int    serial;
    lane_t lane;
  } entry_t;

  localparam entry_t EMPTY = '{valid: 0, serial: -1, lane: '0};

  entry_t input_entry;
  entry_t a_entry;
  entry_t b_entry;
  entry_t head_entry;
  entry_t second_entry;

  // windows in the tile, oldest first, that the band has still to take
  int     in_flight [$];
  int     serial_next;
  bit     checking;

  dec_stream_gen gen;
  dec_random     rng;

  // inputs of the next cycle
  logic         next_rst_n;
  logic         next_valid;
  logic         next_ready;
  window_t      next_window;
  logic         next_hold;
  logic         next_take;
  logic         next_flush;
  window_t      offered;

  // counts
  int transfers;
  int taken;
  int dropped;
  int flushes;
  int resets;
  int pairs [4];
  int second_kept;
  int head_from_second;
  int ready_in_reset;
  int take_falls;
  int class_count [4];
  int ucode_count;
  int self_moves;
  int nops;
  int pauses;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: error limit reached");
      $finish;
    end
  endfunction

  function automatic logic [14:0] side_of(lane_t lane);
    return {1'b0, lane.ucode, lane.idiom, lane.fold, lane.delta, lane.stack};
  endfunction

  function automatic void discard(entry_t entry);
    if (!entry.valid) return;
    foreach (in_flight[i])
      if (in_flight[i] == entry.serial) begin
        in_flight.delete(i);
        dropped++;
        return;
      end
    fail($sformatf("window %0d discarded twice", entry.serial));
  endfunction

  // one rising edge, with the inputs of the cycle that just ended
  function automatic void model_edge();
    entry_t loaded;
    entry_t source;
    entry_t input_next;
    entry_t a_next;
    entry_t b_next;
    entry_t head_next;
    entry_t second_next;

    loaded = EMPTY;
    if (rst_n && win_valid && win_ready && !hold) begin
      loaded.valid = 1;
      loaded.serial = serial_next++;
      loaded.lane = decode_window(offered);
      in_flight.push_back(loaded.serial);
      transfers++;
      class_count[loaded.lane.stack]++;
      if (loaded.lane.ucode) ucode_count++;
      if (self_move(loaded.lane)) self_moves++;
      if (loaded.lane.idiom == IDIOM_NOP) nops++;
      if (nop_form(loaded.lane) == NOP_PAUSE) pauses++;
    end
    if (rst_n && win_valid && win_ready && hold) fail("window offered with win_ready and hold both high");
    if (!rst_n && win_valid && win_ready) ready_in_reset++;

    // lane reset or flush: everything in the tile is lost
    if (!rst_n || flush) begin
      discard(input_entry);
      discard(a_entry);
      discard(b_entry);
      discard(head_entry);
      discard(second_entry);
      input_entry = (rst_n && !hold) ? loaded : EMPTY;
      a_entry = EMPTY;
      b_entry = EMPTY;
      head_entry = EMPTY;
      second_entry = EMPTY;
      if (!rst_n) resets++;
      else flushes++;
      return;
    end

    pairs[{hold, take}]++;
    if (hold && take && second_entry.valid) head_from_second++;
    if (!hold && take && second_entry.valid) second_kept++;

    // the band takes the head entry, in program order
    if (take && head_entry.valid) begin
      if (in_flight.size() == 0 || in_flight[0] != head_entry.serial)
        fail($sformatf("window %0d taken out of order, %0d expected", head_entry.serial,
                       (in_flight.size() > 0) ? in_flight[0] : -1));
      else begin
        void'(in_flight.pop_front());
        taken++;
      end
    end

    input_next = hold ? input_entry : loaded;
    a_next = hold ? a_entry : input_entry;
    b_next = hold ? b_entry : a_entry;

    source = hold ? second_entry : b_entry;
    head_next = take ? source : head_entry;
    if (!hold && !take) begin
      if (second_entry.valid) fail($sformatf("window %0d overwritten in the second entry", second_entry.serial));
      second_next = b_entry;
    end else if (hold && take) begin
      second_next = EMPTY;
    end else begin
      second_next = second_entry;
    end

    input_entry = input_next;
    a_entry = a_next;
    b_entry = b_next;
    head_entry = head_next;
    second_entry = second_next;
  endfunction

  task automatic check_outputs();
    logic [95:0] uop_expected;
    logic [14:0] side_expected;
    bit          busy_expected;
    if (!checking) return;
    uop_expected = head_entry.valid ? head_entry.lane.uop : 96'h0;
    side_expected = head_entry.valid ? side_of(head_entry.lane) : 15'h0;
    busy_expected = input_entry.valid | a_entry.valid | b_entry.valid | head_entry.valid | second_entry.valid;
    if (out_valid !== head_entry.valid)
      fail($sformatf("out_valid %b, expected %b", out_valid, head_entry.valid));
    if (out_uop !== uop_expected)
      fail($sformatf("window %0d out_uop %024h, expected %024h", head_entry.serial, out_uop, uop_expected));
    if (out_side !== side_expected)
      fail($sformatf("window %0d out_side %04h, expected %04h", head_entry.serial, out_side, side_expected));
    if (busy !== busy_expected)
      fail($sformatf("busy %b, expected %b", busy, busy_expected));
    if (scan_out !== 1'b0)
      fail($sformatf("scan_out %b", scan_out));
  endtask

  // ==========================================================================
  // Band and fetch
  // ==========================================================================

  int reset_left;
  int take_percent;
  int valid_percent;

  // Lockstep gives hold as the registered inverse of take. Apart draws both
  // freely, short of losing or reordering a window: hold low with the second
  // entry full must take the head while decode B is empty.
  function automatic void plan_band();
    bit hold_value;
    bit take_value;
    bit ok;

    if (rng.chance(3)) take_percent = rng.range(20, 100);
    if (rng.chance(3)) valid_percent = rng.range(30, 100);

    next_flush = 1'b0;
    next_rst_n = 1'b1;
    if (reset_left > 0) begin
      reset_left--;
      next_rst_n = 1'b0;
    end else if (rng.chance(1) && rng.chance(30)) begin
      reset_left = rng.range(0, 3);
      next_rst_n = 1'b0;
    end else if (rng.chance(2)) begin
      next_flush = 1'b1;
    end

    take_value = rng.chance(take_percent);
    hold_value = !rst_n ? 1'b0 : !take;
    if (apart) begin
      ok = 0;
      for (int attempt = 0; attempt < 8 && !ok; attempt++) begin
        if (attempt > 0 || rng.chance(60)) begin
          hold_value = rng.chance(50);
          take_value = rng.chance(take_percent);
        end
        ok = next_flush || !next_rst_n || !second_entry.valid || hold_value || (take_value && !b_entry.valid);
      end
      if (!ok) begin
        hold_value = 1'b1;
        take_value = rng.chance(50);
      end
    end
    next_hold = hold_value;
    next_take = take_value;
    if (take && !take_value && !hold_value) take_falls++;
  endfunction

  function automatic void plan_fetch();
    next_valid = rng.chance(valid_percent);
    next_ready = next_hold ? 1'b0 : rng.chance(90);
    if (!next_rst_n) next_ready = rng.chance(50);
    if (rng.chance(2)) begin
      case (rng.below(5))
        0: gen.set_profile(PROFILE_STACK);
        1: gen.set_profile(PROFILE_UCODE);
        2: gen.set_profile(PROFILE_IDIOM);
        3: gen.set_profile(PROFILE_SPANS);
        default: gen.set_profile(PROFILE_MIXED);
      endcase
    end
    // a window is kept until it is transferred
    if (!(win_valid && win_ready && !hold && rst_n) && win_valid)
      next_window = offered;
    else
      next_window = gen.next_window();
    if (!next_valid) begin
      next_window.bytes = {rng.next64(), rng.next64()};
      next_window.start = 16'(rng.next64());
      next_window.stop = 16'(rng.next64());
    end
  endfunction

  // ==========================================================================
  // Per-cycle process
  // ==========================================================================

  always @(posedge clk) begin
    model_edge();
    cycle++;
    if (!rst_n) checking = 1;
    plan_band();
    plan_fetch();

    #(CONTROL_AT);
    rst_n = next_rst_n;
    hold = next_hold;
    flush = next_flush;
    #(WINDOW_AT - CONTROL_AT);
    win_valid = next_valid;
    win_ready = next_ready;
    win_bytes = next_window.bytes;
    win_start = next_window.start;
    win_end = next_window.stop;
    offered = next_window;
    #(TAKE_AT - WINDOW_AT);
    take = next_take;
    #(sample_at - TAKE_AT);
    check_outputs();
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors = 0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "lockstep";
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "lockstep": apart = 0;
      "apart":    apart = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase

    gen = new(seed ^ 64'h1A4E_0000_0000_0001);
    rng = new(seed ^ 64'h1A4E_C0DE_0000_0002);
    gen.set_profile(PROFILE_MIXED);

    cycle = 0;
    checking = 0;
    serial_next = 0;
    input_entry = EMPTY;
    a_entry = EMPTY;
    b_entry = EMPTY;
    head_entry = EMPTY;
    second_entry = EMPTY;
    transfers = 0;
    taken = 0;
    dropped = 0;
    flushes = 0;
    resets = 0;
    pairs = '{default: 0};
    second_kept = 0;
    head_from_second = 0;
    ready_in_reset = 0;
    take_falls = 0;
    class_count = '{default: 0};
    ucode_count = 0;
    self_moves = 0;
    nops = 0;
    pauses = 0;
    reset_left = 4;
    take_percent = 75;
    valid_percent = 80;

    rst_n = 1'b0;
    win_valid = 1'b0;
    win_ready = 1'b0;
    win_bytes = '0;
    win_start = '0;
    win_end = '0;
    offered = '0;
    hold = 1'b0;
    take = 1'b0;
    flush = 1'b0;
    scan_en = 1'b0;
    scan_in = 1'b0;

    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
    wait (cycle == RUN_CYCLES);
    #(period_ns / 2);

    // every table row and the cases that only a free band reaches
    foreach (pairs[i])
      if (pairs[i] == 0)
        fail($sformatf("hold %b take %b never driven", i[1], i[0]));
    if (take_falls == 0)
      fail("take never fell under a moving decode B");
    if (apart && (second_kept == 0 || head_from_second == 0))
      fail($sformatf("second entry kept under a take %0d times, moved to the head %0d times", second_kept,
                     head_from_second));
    if (flushes == 0 || resets < 2 || ready_in_reset == 0)
      fail("flush or lane reset not exercised");
    if (self_moves == 0)
      fail("no 32-bit move of a register onto itself in the stream");
    if (nops == 0 || pauses == 0)
      fail($sformatf("%0d no-op idioms and %0d pauses in the stream", nops, pauses));

    $display("cycles %0d windows %0d taken %0d dropped %0d flushes %0d reset cycles %0d",
             cycle, transfers, taken, dropped, flushes, resets);
    $display("hold take 00 %0d, 01 %0d, 10 %0d, 11 %0d, second kept %0d, head from second %0d",
             pairs[0], pairs[1], pairs[2], pairs[3], second_kept, head_from_second);
    $display("classes %0d %0d %0d %0d, microcode %0d, 32-bit self moves %0d, no-ops %0d, pauses %0d",
             class_count[0], class_count[1], class_count[2], class_count[3], ucode_count, self_moves, nops, pauses);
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
