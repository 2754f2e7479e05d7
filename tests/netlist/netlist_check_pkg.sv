// ============================================================================
// netlist_check_pkg.sv : state and helpers common to the netlist checks
// ============================================================================

package netlist_check_pkg;

  localparam int CHAINS = 9;

  // ==========================================================================
  // Switched supply and unknown watch
  // ==========================================================================

  bit    east_off;
  bit    watching;
  int    watched_flops;
  int    unknown_flops;
  int    unknown_outputs;
  string first_unknown;

  // Only the first few unknowns are reported one by one
  localparam int REPORT_LIMIT = 20;

  function automatic void note_unknown(string what, bit output_pin);
    if (output_pin) begin
      unknown_outputs++;
    end else begin
      unknown_flops++;
    end
    if (first_unknown == "") begin
      first_unknown = what;
    end
    if (unknown_flops + unknown_outputs <= REPORT_LIMIT) begin
      $error("unknown at %s", what);
    end
  endfunction

  // ==========================================================================
  // Chains
  // ==========================================================================

  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  bit chain_known  [CHAINS];

  // Lengths and inversions as the chain trace of the netlist gives them
  function automatic void read_chains(int count);
    for (int chain = 0; chain < count; chain++) begin
      int value;
      chain_known[chain] = $value$plusargs($sformatf("chain%0d_length=%%d", chain), chain_length[chain]);
      if (!$value$plusargs($sformatf("chain%0d_invert=%%d", chain), value)) begin
        chain_known[chain] = 0;
      end
      chain_invert[chain] = value[0];
    end
  endfunction

  // ==========================================================================
  // Shift through the chains
  // ==========================================================================

  localparam int PATTERN_BITS = 256;

  // A fixed pseudo-random bit for each chain and position
  function automatic logic pattern_bit(int chain, int position);
    logic [31:0] mixed;
    mixed = 32'(position) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  int early_known [CHAINS];
  int compared    [CHAINS];
  int mismatches  [CHAINS];

  // A chain starts unknown, so its output stays unknown until the first
  // pattern bit has passed every stage. The pattern then follows, inverted
  // where the chain inverts.
  function automatic void judge_shift(int chain, int cycle, logic observed);
    logic expected;
    if (cycle < chain_length[chain]) begin
      if (!$isunknown(observed)) begin
        early_known[chain]++;
      end
    end else if (cycle < chain_length[chain] + PATTERN_BITS) begin
      expected = pattern_bit(chain, cycle - chain_length[chain]) ^ chain_invert[chain];
      compared[chain]++;
      if (observed !== expected) begin
        if (mismatches[chain] == 0) begin
          $display("chain %0d: bit %0d out is %b, expected %b", chain, cycle - chain_length[chain],
                   observed, expected);
        end
        mismatches[chain]++;
      end
    end
  endfunction

  function automatic bit report_shift(int chain);
    bit good;
    good = chain_known[chain] && early_known[chain] == 0 && mismatches[chain] == 0 &&
           compared[chain] == PATTERN_BITS;
    $display("chain %0d: length %0d, inverting %0d, %0d bits compared, %0d wrong, %0d known before its length: %s",
             chain, chain_length[chain], chain_invert[chain], compared[chain], mismatches[chain],
             early_known[chain], good ? "pass" : "FAIL");
    return good;
  endfunction

endpackage
