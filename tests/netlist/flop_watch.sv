// ============================================================================
// flop_watch.sv : reports a flip-flop output that turns unknown
// ============================================================================

module flop_watch (
  input logic q
);

  import netlist_check_pkg::*;

  string path;
  bit    switched;

  // Flip-flops of the switched tiles are not watched
  initial begin
    path = $sformatf("%m");
    switched = 0;
    for (int at = 0; at + 8 <= path.len(); at++) begin
      if (path.substr(at, at + 7) inside {".u_lane4", ".u_lane5", ".u_lane6", ".u_lane7"}) begin
        switched = 1;
      end
    end
    if (!switched) begin
      watched_flops++;
    end
  end

  always @(q) begin
    if (watching && !switched && $isunknown(q)) begin
      note_unknown(path, 0);
    end
  end

endmodule
