// ============================================================================
// dec_reg_port.sv : register port, control and status registers
// ============================================================================

module dec_reg_port (
  input  logic        rp_clk,
  input  logic        rp_rst_n,
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [3:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_core_rst_n,
  input  logic        east_idle,
  input  logic [3:0]  east_in_reset,
  input  logic [5:0]  credits,
  input  logic [7:0]  running_offset,
  input  logic [3:0]  head_sync_count,
  input  logic [3:0]  head_elim_count,
  output logic        narrow,
  output logic        ctrl_iso,
  output logic [3:0]  lane_enable
);

  localparam logic [3:0] ADDR_CTRL       = 4'h0;
  localparam logic [3:0] ADDR_STATUS     = 4'h1;
  localparam logic [3:0] ADDR_SYNC_COUNT = 4'h2;
  localparam logic [3:0] ADDR_ELIM_COUNT = 4'h3;
  localparam logic [3:0] ADDR_OFFSET     = 4'h4;

  // ==========================================================================
  // rp_clk side
  // ==========================================================================

  logic        request;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [31:0] request_data;
  logic        core_ack;
  logic        ack_sync;
  logic [31:0] read_data;

  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rp_req;
    end
  end

  // Held by the requester while the request is high, so they cross
  // unsynchronized. The writable registers' addresses are decoded here, on
  // the rp_clk side, so that the clk side's write paths start at a
  // ready-made select instead of at the address.
  logic request_ctrl;
  logic request_sync_count;
  logic request_elim_count;

  always_ff @(posedge rp_clk) begin
    request_write      <= rp_write;
    request_addr       <= rp_addr;
    request_data       <= rp_wdata;
    request_ctrl       <= rp_addr == ADDR_CTRL;
    request_sync_count <= rp_addr == ADDR_SYNC_COUNT;
    request_elim_count <= rp_addr == ADDR_ELIM_COUNT;
  end

  dec_sync u_ack_sync (
    .clk      (rp_clk),
    .rst_n    (rp_rst_n),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // Read data is taken on the first cycle of the synchronized acknowledge
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      rp_ack   <= 1'b0;
      rp_rdata <= 32'd0;
    end else begin
      rp_ack <= ack_sync;
      if (ack_sync && !rp_ack) begin
        rp_rdata <= read_data;
      end
    end
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  logic request_sync;
  logic access;
  logic write_access;
  logic local_rst_n;

  // The core side's own copy of the core reset, one register from its
  // counters and controls, so that the release reaches them from nearby
  // instead of across the band's reset tree. Every clk register of the port
  // that the core reset clears takes this copy, so the port's registers
  // enter and leave reset one cycle after the rest of the core, together.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // The core reset leaves the synchronized request, the acknowledge and the
  // read data alone, so that an access performed before a core reset still
  // completes. The register port reset clears the synchronized request, and
  // with it the acknowledge, through its own synchronizer into clk. It holds
  // them until after rp_rst_n rises, so the request flop is never sampled
  // before that reset has cleared it, whichever reset is released first.
  dec_sync u_request_sync (
    .clk      (clk),
    .rst_n    (port_core_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // One access on each rising request, none during the core reset
  assign access       = request_sync & ~core_ack & local_rst_n;
  assign write_access = access & request_write;

  always_ff @(posedge clk) begin
    core_ack <= request_sync & (core_ack | access);
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      narrow      <= 1'b1;
      lane_enable <= 4'd0;
    end else if (write_access && request_ctrl) begin
      narrow      <= request_data[0];
      lane_enable <= request_data[7:4];
    end
  end

  // ISO is kept out of the scan chains, so that isolation holds through test
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      ctrl_iso <= 1'b1;
    end else if (write_access && request_ctrl) begin
      ctrl_iso <= request_data[1];
    end
  end

  // Counters, a write taking the same cycle's count on top
  logic [31:0] sync_count;
  logic [31:0] elim_count;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      sync_count <= 32'd0;
    end else if (write_access && request_sync_count) begin
      sync_count <= request_data + {28'd0, head_sync_count};
    end else begin
      sync_count <= sync_count + {28'd0, head_sync_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      elim_count <= 32'd0;
    end else if (write_access && request_elim_count) begin
      elim_count <= request_data + {28'd0, head_elim_count};
    end else begin
      elim_count <= elim_count + {28'd0, head_elim_count};
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (request_addr)
      ADDR_CTRL:       read_value = {24'd0, lane_enable, 2'd0, ctrl_iso, narrow};
      ADDR_STATUS:     read_value = {10'd0, credits, 8'd0, east_in_reset, 3'd0, east_idle};
      ADDR_SYNC_COUNT: read_value = sync_count;
      ADDR_ELIM_COUNT: read_value = elim_count;
      ADDR_OFFSET:     read_value = {{24{running_offset[7]}}, running_offset};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

endmodule
