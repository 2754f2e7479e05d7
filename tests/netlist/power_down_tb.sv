// ============================================================================
// power_down_tb.sv : narrow decode with the switched tiles unpowered
// ============================================================================

`timescale 1ns/1ps

module power_down_tb;

  import netlist_check_pkg::*;

  // The top-level testbench, run as it stands
  dec_tb bench ();

  // ==========================================================================
  // Supply
  // ==========================================================================

  // Both rails come up with the core reset. VDD_SW goes off once the reset
  // has left CTRL in its safe state (narrow, isolation on, east lanes
  // disabled), and from then on no unknown may reach an always-on flip-flop
  // or an output.
  initial begin
    @(posedge bench.rst_n);
    east_off = 1;
    watching = 1;
    $display("VDD_SW off at %0.3f ns, %0d always-on flip-flops watched", $realtime, watched_flops);
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always @(negedge bench.clk) begin
    if (watching) begin
      if ($isunknown({bench.dut.win_ready, bench.dut.uop_valid, bench.dut.uop_kind, bench.dut.uop_data,
                      bench.dut.uop_offset, bench.dut.scan_out})) begin
        note_unknown("core outputs", 1);
      end
    end
  end

  always @(negedge bench.rp_clk) begin
    if (watching) begin
      if ($isunknown({bench.dut.rp_ack, bench.dut.rp_rdata})) begin
        note_unknown("register port outputs", 1);
      end
    end
  end

  final begin
    $display("power-down: %0d always-on flip-flops and %0d output samples turned unknown", unknown_flops,
             unknown_outputs);
    if (!watching) begin
      $display("POWER-DOWN FAIL: VDD_SW was never switched off");
    end else if (unknown_flops + unknown_outputs == 0) begin
      $display("POWER-DOWN PASS: no unknown reached an always-on flip-flop or output");
    end else begin
      $display("POWER-DOWN FAIL: first unknown at %s", first_unknown);
    end
  end

endmodule
