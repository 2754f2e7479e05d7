// ============================================================================
// reset_tb.sv : four-state reset of the top's netlist
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS    = 1.111;
  localparam real RP_CLK_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES     = 4;
  localparam int  LATER_CYCLES     = 3;
  localparam int  ACK_TIMEOUT      = 40;
  localparam int  WATCH_NS         = 400;

  // Inputs change this long after their clock's rising edge
  localparam real INPUT_DELAY_NS = 0.1;

  // Register map and the values that a reset leaves
  localparam int NUM_READS = 5;
  localparam logic [3:0]  READ_ADDR  [NUM_READS] = '{4'h0, 4'h1, 4'h2, 4'h3, 4'h4};
  localparam logic [31:0] READ_VALUE [NUM_READS] = '{32'h0000_0003, 32'h0020_00F1, 32'h0, 32'h0, 32'h0};
  localparam string       READ_NAME  [NUM_READS] = '{"CTRL", "STATUS", "SYNC_COUNT", "ELIM_COUNT", "OFFSET"};

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          rp_clk;
  logic          rp_rst_n;
  logic          rp_req;
  logic          rp_write;
  logic [3:0]    rp_addr;
  logic [7:0]    win_ready;
  logic [7:0]    uop_valid;
  logic [23:0]   uop_kind;
  logic [767:0]  uop_data;
  logic [63:0]   uop_offset;
  logic          rp_ack;
  logic [31:0]   rp_rdata;
  logic [8:0]    scan_out;

  // Control inputs idle, data inputs unknown
  dec_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .win_valid        (8'h00),
    .win_bytes        ('x),
    .win_start        ('x),
    .win_end          ('x),
    .win_flush        (1'b0),
    .win_flush_offset ('x),
    .win_ready        (win_ready),
    .uop_valid        (uop_valid),
    .uop_kind         (uop_kind),
    .uop_data         (uop_data),
    .uop_offset       (uop_offset),
    .crd_return       (4'h0),
    .rp_clk           (rp_clk),
    .rp_rst_n         (rp_rst_n),
    .rp_req           (rp_req),
    .rp_write         (rp_write),
    .rp_addr          (rp_addr),
    .rp_wdata         ('x),
    .rp_ack           (rp_ack),
    .rp_rdata         (rp_rdata),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_iso         (1'b0),
    .scan_in          ('x),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // rp_clk runs off the core clock's grid
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    rp_clk = 1'b0;
    #3.7;
    forever #(RP_CLK_PERIOD_NS / 2) rp_clk = ~rp_clk;
  end

  // Both resets start together at power-on. +order=core_first releases rst_n
  // after four core cycles and rp_rst_n a few port cycles later, and
  // +order=port_first the other way round.
  string order;
  bit    core_first;
  bit    core_released;
  bit    port_released;
  real   core_release_ns;
  real   port_release_ns;

  initial begin
    if (!$value$plusargs("order=%s", order) || !(order inside {"core_first", "port_first"})) begin
      $fatal(1, "give +order=core_first or +order=port_first");
    end
    core_first = order == "core_first";
  end

  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    if (!core_first) begin
      wait (port_released);
      repeat (LATER_CYCLES) @(posedge clk);
    end
    #(INPUT_DELAY_NS) rst_n = 1'b1;
    core_release_ns = $realtime;
    core_released = 1;
  end

  initial begin
    rp_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge rp_clk);
    if (core_first) begin
      wait (core_released);
      repeat (LATER_CYCLES) @(posedge rp_clk);
    end
    #(INPUT_DELAY_NS) rp_rst_n = 1'b1;
    port_release_ns = $realtime;
    port_released = 1;
  end

  // ==========================================================================
  // Register reads from the first port cycle after the later reset
  // ==========================================================================

  int  wrong_reads;
  bit  wrong_idle;
  bit  reads_done;
  real first_request_ns;

  task automatic read_register(input int index);
    int waited;
    rp_req   = 1'b1;
    rp_write = 1'b0;
    rp_addr  = READ_ADDR[index];
    waited   = 0;
    do begin
      @(posedge rp_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (rp_ack !== 1'b1) begin
      $display("%s: no rp_ack within %0d rp_clk cycles", READ_NAME[index], ACK_TIMEOUT);
      wrong_reads++;
    end else if (rp_rdata !== READ_VALUE[index]) begin
      $display("%s reads %h, expected %h", READ_NAME[index], rp_rdata, READ_VALUE[index]);
      wrong_reads++;
    end
    #(INPUT_DELAY_NS) rp_req = 1'b0;
    waited = 0;
    do begin
      @(posedge rp_clk);
      waited++;
    end while (rp_ack !== 1'b0 && waited < ACK_TIMEOUT);
    #(INPUT_DELAY_NS);
  endtask

  // The request rises with rp_rst_n where that reset ends last, so that the
  // first edge that samples the port out of reset also samples the request.
  initial begin
    rp_req   = 1'b0;
    rp_write = 1'bx;
    rp_addr  = 'x;
    wait (core_released && port_released);
    if (!core_first) begin
      @(posedge rp_clk);
      #(INPUT_DELAY_NS);
    end
    first_request_ns = $realtime;
    for (int index = 0; index < NUM_READS; index++) begin
      read_register(index);
    end
    reads_done = 1;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  int core_samples;
  int port_samples;
  int unknown_ready;
  int unknown_valid;
  int unknown_kind;
  int unknown_ack;

  function automatic void note(string name, string shown, ref int count);
    if (count == 0) begin
      $display("%s unknown at %0.3f ns: %s", name, $realtime, shown);
    end
    count++;
  endfunction

  // Sampled at the falling edge of the output's own clock
  always @(negedge clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown(win_ready)) begin
        note("win_ready", $sformatf("%b", win_ready), unknown_ready);
      end
      if ($isunknown(uop_valid)) begin
        note("uop_valid", $sformatf("%b", uop_valid), unknown_valid);
      end
      if ($isunknown(uop_kind)) begin
        note("uop_kind", $sformatf("%b", uop_kind), unknown_kind);
      end
    end
  end

  always @(negedge rp_clk) begin
    if (port_released) begin
      port_samples++;
      if ($isunknown(rp_ack)) begin
        note("rp_ack", $sformatf("%b", rp_ack), unknown_ack);
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    int unknowns;
    wait (reads_done);
    #(WATCH_NS);
    unknowns = unknown_ready + unknown_valid + unknown_kind + unknown_ack;
    $display("%s: core reset released at %0.3f ns, port reset at %0.3f ns, first request at %0.3f ns",
             order, core_release_ns, port_release_ns, first_request_ns);
    $display("%s: %0d core samples: win_ready %0d unknown, uop_valid %0d, uop_kind %0d",
             order, core_samples, unknown_ready, unknown_valid, unknown_kind);
    $display("%s: %0d port samples: rp_ack %0d unknown; %0d of %0d register reads wrong",
             order, port_samples, unknown_ack, wrong_reads, NUM_READS);
    if (win_ready !== 8'h0F || uop_valid !== 8'h00) begin
      $display("%s: win_ready %b and uop_valid %b once idle, expected 00001111 and 00000000",
               order, win_ready, uop_valid);
      wrong_idle = 1;
    end
    if (unknowns == 0 && wrong_reads == 0 && !wrong_idle) begin
      $display("RESET PASS: %s, no control output unknown and every register at its reset value", order);
    end else begin
      $error("RESET FAIL: %s, a control output unknown or a register not at its reset value", order);
    end
    $finish;
  end

endmodule
