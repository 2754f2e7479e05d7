// ============================================================================
// dec_top.sv : eight-lane x86 decode stage
// ============================================================================

module dec_top #(
  parameter int QUEUE_DEPTH    = 8,   // 8 or 16 (release 4.0: 8)
  parameter int RENAME_CREDITS = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    win_valid,
  input  logic [1023:0] win_bytes,
  input  logic [127:0]  win_start,
  input  logic [127:0]  win_end,
  input  logic          win_flush,
  input  logic [7:0]    win_flush_offset,
  output logic [7:0]    win_ready,
  output logic [7:0]    uop_valid,
  output logic [23:0]   uop_kind,
  output logic [767:0]  uop_data,
  output logic [63:0]   uop_offset,
  input  logic [3:0]    crd_return,
  input  logic          rp_clk,
  input  logic          rp_rst_n,
  input  logic          rp_req,
  input  logic          rp_write,
  input  logic [3:0]    rp_addr,
  input  logic [31:0]   rp_wdata,
  output logic          rp_ack,
  output logic [31:0]   rp_rdata,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          scan_iso,
  // Chain 8 is stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic port_rst_n;
  logic port_core_rst_n;

  dec_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  dec_reset_sync u_port_reset (
    .clk       (rp_clk),
    .raw_rst_n (rp_rst_n),
    .rst_n     (port_rst_n)
  );

  // Core side of the register port request
  dec_reset_sync u_port_core_reset (
    .clk       (clk),
    .raw_rst_n (rp_rst_n),
    .rst_n     (port_core_rst_n)
  );

  // ==========================================================================
  // Lane tiles
  // ==========================================================================

  logic [7:0]       lane_rst_n;
  logic             hold;
  logic             advance;
  logic             flush;
  logic [7:0]       tile_valid;
  logic [7:0][95:0] tile_uop;
  logic [7:0][14:0] tile_side;
  logic [7:0]       tile_busy;
  logic [7:0]       tile_scan_out;

  dec_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .win_valid (win_valid[0]),
    .win_ready (win_ready[0]),
    .win_bytes (win_bytes[127:0]),
    .win_start (win_start[15:0]),
    .win_end   (win_end[15:0]),
    .hold      (hold),
    .take      (advance),
    .flush     (flush),
    .out_valid (tile_valid[0]),
    .out_uop   (tile_uop[0]),
    .out_side  (tile_side[0]),
    .busy      (tile_busy[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0]),
    .scan_out  (tile_scan_out[0])
  );

  dec_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .win_valid (win_valid[1]),
    .win_ready (win_ready[1]),
    .win_bytes (win_bytes[255:128]),
    .win_start (win_start[31:16]),
    .win_end   (win_end[31:16]),
    .hold      (hold),
    .take      (advance),
    .flush     (flush),
    .out_valid (tile_valid[1]),
    .out_uop   (tile_uop[1]),
    .out_side  (tile_side[1]),
    .busy      (tile_busy[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1]),
    .scan_out  (tile_scan_out[1])
  );

  dec_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .win_valid (win_valid[2]),
    .win_ready (win_ready[2]),
    .win_bytes (win_bytes[383:256]),
    .win_start (win_start[47:32]),
    .win_end   (win_end[47:32]),
    .hold      (hold),
    .take      (advance),
    .flush     (flush),
    .out_valid (tile_valid[2]),
    .out_uop   (tile_uop[2]),
    .out_side  (tile_side[2]),
    .busy      (tile_busy[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2]),
    .scan_out  (tile_scan_out[2])
  );

  dec_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .win_valid (win_valid[3]),
    .win_ready (win_ready[3]),
    .win_bytes (win_bytes[511:384]),
    .win_start (win_start[63:48]),
    .win_end   (win_end[63:48]),
    .hold      (hold),
    .take      (advance),
    .flush     (flush),
    .out_valid (tile_valid[3]),
    .out_uop   (tile_uop[3]),
    .out_side  (tile_side[3]),
    .busy      (tile_busy[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3]),
    .scan_out  (tile_scan_out[3])
  );

  dec_lane u_lane4 (
    .clk       (clk),
    .rst_n     (lane_rst_n[4]),
    .win_valid (win_valid[4]),
    .win_ready (win_ready[4]),
    .win_bytes (win_bytes[639:512]),
    .win_start (win_start[79:64]),
    .win_end   (win_end[79:64]),
    .hold      (hold),
    .take      (advance),
    .flush     (flush),
    .out_valid (tile_valid[4]),
    .out_uop   (tile_uop[4]),
    .out_side  (tile_side[4]),
    .busy      (tile_busy[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[4]),
    .scan_out  (tile_scan_out[4])
  );

  dec_lane u_lane5 (
    .clk       (clk),
    .rst_n     (lane_rst_n[5]),
    .win_valid (win_valid[5]),
    .win_ready (win_ready[5]),
    .win_bytes (win_bytes[767:640]),
    .win_start (win_start[95:80]),
    .win_end   (win_end[95:80]),
    .hold      (hold),
    .take      (advance),
    .flush     (flush),
    .out_valid (tile_valid[5]),
    .out_uop   (tile_uop[5]),
    .out_side  (tile_side[5]),
    .busy      (tile_busy[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5]),
    .scan_out  (tile_scan_out[5])
  );

  dec_lane u_lane6 (
    .clk       (clk),
    .rst_n     (lane_rst_n[6]),
    .win_valid (win_valid[6]),
    .win_ready (win_ready[6]),
    .win_bytes (win_bytes[895:768]),
    .win_start (win_start[111:96]),
    .win_end   (win_end[111:96]),
    .hold      (hold),
    .take      (advance),
    .flush     (flush),
    .out_valid (tile_valid[6]),
    .out_uop   (tile_uop[6]),
    .out_side  (tile_side[6]),
    .busy      (tile_busy[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[6]),
    .scan_out  (tile_scan_out[6])
  );

  dec_lane u_lane7 (
    .clk       (clk),
    .rst_n     (lane_rst_n[7]),
    .win_valid (win_valid[7]),
    .win_ready (win_ready[7]),
    .win_bytes (win_bytes[1023:896]),
    .win_start (win_start[127:112]),
    .win_end   (win_end[127:112]),
    .hold      (hold),
    .take      (advance),
    .flush     (flush),
    .out_valid (tile_valid[7]),
    .out_uop   (tile_uop[7]),
    .out_side  (tile_side[7]),
    .busy      (tile_busy[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7]),
    .scan_out  (tile_scan_out[7])
  );

  // ==========================================================================
  // Isolation of lanes 4 to 7
  // ==========================================================================

  // The power intent names this net as the isolation signal
  (* keep *) logic  iso_enable;
  logic [7:0]       lane_valid;
  logic [7:0][95:0] lane_uop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][14:0] lane_side;
  logic [7:0]       lane_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       lane_scan_out;

  assign lane_valid[3:0]    = tile_valid[3:0];
  assign lane_uop[3:0]      = tile_uop[3:0];
  assign lane_side[3:0]     = tile_side[3:0];
  assign lane_busy[3:0]     = tile_busy[3:0];
  assign lane_scan_out[3:0] = tile_scan_out[3:0];

  dec_iso_clamp #(
    .WIDTH (114)
  ) u_iso_lane4 (
    .iso_en   (iso_enable),
    .data_in  ({tile_scan_out[4], tile_busy[4], tile_side[4], tile_uop[4], tile_valid[4]}),
    .data_out ({lane_scan_out[4], lane_busy[4], lane_side[4], lane_uop[4], lane_valid[4]})
  );

  dec_iso_clamp #(
    .WIDTH (114)
  ) u_iso_lane5 (
    .iso_en   (iso_enable),
    .data_in  ({tile_scan_out[5], tile_busy[5], tile_side[5], tile_uop[5], tile_valid[5]}),
    .data_out ({lane_scan_out[5], lane_busy[5], lane_side[5], lane_uop[5], lane_valid[5]})
  );

  dec_iso_clamp #(
    .WIDTH (114)
  ) u_iso_lane6 (
    .iso_en   (iso_enable),
    .data_in  ({tile_scan_out[6], tile_busy[6], tile_side[6], tile_uop[6], tile_valid[6]}),
    .data_out ({lane_scan_out[6], lane_busy[6], lane_side[6], lane_uop[6], lane_valid[6]})
  );

  dec_iso_clamp #(
    .WIDTH (114)
  ) u_iso_lane7 (
    .iso_en   (iso_enable),
    .data_in  ({tile_scan_out[7], tile_busy[7], tile_side[7], tile_uop[7], tile_valid[7]}),
    .data_out ({lane_scan_out[7], lane_busy[7], lane_side[7], lane_uop[7], lane_valid[7]})
  );

  // Chains run through the tiles until the band's flops are stitched in
  assign scan_out = {1'b0, lane_scan_out};

  // ==========================================================================
  // Side band fields
  // ==========================================================================

  logic [7:0][1:0] lane_stack;
  logic [7:0][7:0] lane_delta;
  logic [7:0]      lane_fold;
  logic [7:0][1:0] lane_idiom;
  logic [7:0]      lane_ucode;

  for (genvar lane = 0; lane < 8; lane++) begin : g_side
    assign lane_stack[lane] = lane_side[lane][1:0];
    assign lane_delta[lane] = lane_side[lane][9:2];
    assign lane_fold[lane]  = lane_side[lane][10];
    assign lane_idiom[lane] = lane_side[lane][12:11];
    assign lane_ucode[lane] = lane_side[lane][13];
  end

  // ==========================================================================
  // S0 and S1
  // ==========================================================================

  logic [7:0]       s0_valid;
  logic [7:0][1:0]  s0_idiom;
  logic [7:0]       s0_ucode;
  logic [7:0]       s0_fold;
  logic [7:0]       s0_update;
  logic [7:0]       s1_valid;
  logic [7:0][95:0] s1_uop;
  logic [7:0]       s1_fold;
  logic [7:0][2:0]  s1_kind;
  logic [7:0]       s1_sync;
  logic [7:0][7:0]  s1_offset_before;
  logic [7:0][7:0]  s1_offset_after;
  logic [7:0]       flush_offset;
  logic [7:0]       running_offset;

  dec_uop_delay u_uop_delay (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .flush      (flush),
    .lane_valid (lane_valid),
    .lane_uop   (lane_uop),
    .lane_fold  (lane_fold),
    .lane_idiom (lane_idiom),
    .lane_ucode (lane_ucode),
    .s0_valid   (s0_valid),
    .s0_idiom   (s0_idiom),
    .s0_ucode   (s0_ucode),
    .s0_fold    (s0_fold),
    .s1_valid   (s1_valid),
    .s1_uop     (s1_uop)
  );

  dec_stack_engine u_stack_engine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .flush            (flush),
    .flush_offset     (flush_offset),
    .lane_valid       (lane_valid),
    .lane_stack       (lane_stack),
    .lane_delta       (lane_delta),
    .s0_valid         (s0_valid),
    .s0_fold          (s0_fold),
    .s0_update        (s0_update),
    .s1_sync          (s1_sync),
    .s1_fold          (s1_fold),
    .s1_offset_before (s1_offset_before),
    .s1_offset_after  (s1_offset_after),
    .running_offset   (running_offset)
  );

  dec_idiom_unit u_idiom_unit (
    .clk       (clk),
    .advance   (advance),
    .s0_valid  (s0_valid),
    .s0_update (s0_update),
    .s0_idiom  (s0_idiom),
    .s0_ucode  (s0_ucode),
    .s1_kind   (s1_kind)
  );

  // ==========================================================================
  // S2 and queue
  // ==========================================================================

  logic             s2_moves;
  logic             first_row;
  logic [7:0]       s2_valid;
  logic [7:0][2:0]  s2_kind;
  logic [7:0][95:0] s2_data;
  logic [7:0][7:0]  s2_offset;
  logic             s2_accept;
  logic [5:0]       credits;
  logic [3:0]       head_sync_count;
  logic [3:0]       head_elim_count;

  dec_compact_xbar u_compact_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .advance          (advance),
    .s2_moves         (s2_moves),
    .s0_valid         (s0_valid),
    .s1_valid         (s1_valid),
    .s1_uop           (s1_uop),
    .s1_fold          (s1_fold),
    .s1_kind          (s1_kind),
    .s1_sync          (s1_sync),
    .s1_offset_before (s1_offset_before),
    .s1_offset_after  (s1_offset_after),
    .first_row        (first_row),
    .s2_valid         (s2_valid),
    .s2_kind          (s2_kind),
    .s2_data          (s2_data),
    .s2_offset        (s2_offset)
  );

  dec_uop_queue #(
    .QUEUE_DEPTH    (QUEUE_DEPTH),
    .RENAME_CREDITS (RENAME_CREDITS)
  ) u_uop_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .s2_valid        (s2_valid),
    .s2_kind         (s2_kind),
    .s2_data         (s2_data),
    .s2_offset       (s2_offset),
    .s2_accept       (s2_accept),
    .crd_return      (crd_return),
    .uop_valid       (uop_valid),
    .uop_kind        (uop_kind),
    .uop_data        (uop_data),
    .uop_offset      (uop_offset),
    .credits         (credits),
    .head_sync_count (head_sync_count),
    .head_elim_count (head_elim_count)
  );

  // ==========================================================================
  // Flow control and lane control
  // ==========================================================================

  logic [7:0] lane_ready;
  logic       narrow;
  logic       ctrl_iso;
  logic [3:0] lane_enable;
  logic       east_idle;
  logic [3:0] east_in_reset;

  dec_flow_ctrl u_flow_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .win_flush        (win_flush),
    .win_flush_offset (win_flush_offset),
    .s2_any           (|s2_valid),
    .s2_accept        (s2_accept),
    .first_row        (first_row),
    .lane_ready       (lane_ready),
    .advance          (advance),
    .s2_moves         (s2_moves),
    .flush            (flush),
    .flush_offset     (flush_offset),
    .hold             (hold),
    .win_ready        (win_ready)
  );

  dec_lane_ctrl u_lane_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_iso      (scan_iso),
    .narrow        (narrow),
    .ctrl_iso      (ctrl_iso),
    .lane_enable   (lane_enable),
    .east_busy     (lane_busy[7:4]),
    .lane_rst_n    (lane_rst_n),
    .lane_ready    (lane_ready),
    .iso_enable    (iso_enable),
    .east_idle     (east_idle),
    .east_in_reset (east_in_reset)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  dec_reg_port u_reg_port (
    .rp_clk          (rp_clk),
    .rp_rst_n        (port_rst_n),
    .rp_req          (rp_req),
    .rp_write        (rp_write),
    .rp_addr         (rp_addr),
    .rp_wdata        (rp_wdata),
    .rp_ack          (rp_ack),
    .rp_rdata        (rp_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_core_rst_n (port_core_rst_n),
    .east_idle       (east_idle),
    .east_in_reset   (east_in_reset),
    .credits         (credits),
    .running_offset  (running_offset),
    .head_sync_count (head_sync_count),
    .head_elim_count (head_elim_count),
    .narrow          (narrow),
    .ctrl_iso        (ctrl_iso),
    .lane_enable     (lane_enable)
  );

endmodule
