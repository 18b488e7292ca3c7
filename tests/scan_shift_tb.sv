// ----------------------------------------------------------------------------
// scan_shift_tb.sv   Shift patterns through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam real PERIOD      = 10.0;
  localparam int  WALK_OFFSET = 16;
  localparam int  SHOW_LIMIT  = 4;

  // ----------------------------------------------------------------------------
  // Chain description
  // ----------------------------------------------------------------------------

  // Each chain's flop count and output polarity come from the netlist, as
  // +length<i>=N and +invert<i>=0|1.
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_shift_tb: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "scan_shift_tb: no polarity for chain %0d", chain);
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + 2 * WALK_OFFSET;
  end

  // The pattern fills each chain with 0011, then walks a single one through it
  function automatic bit stimulus(int chain_length, int cycle);
    if (cycle < 0)
      return 1'b0;
    if (cycle < chain_length)
      return cycle % 4 >= 2;
    return cycle == chain_length + WALK_OFFSET;
  endfunction

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic             clk;
  logic             ring_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // The level under test comes from a wrapper file, scan_shift_part.sv or
  // scan_shift_top.sv, that ties every functional input inactive.
  scan_dut dut (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // Both clocks run in phase at the shift rate. Inputs change and outputs are
  // sampled on the falling edge, half a period away from every capture.
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  int  mismatches [CHAINS];
  int  compared   [CHAINS];
  bit  walk_seen  [CHAINS];

  initial begin
    int failures;

    scan_in = '0;
    #0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      walk_seen[chain] = 1'b0;
      scan_in[chain] = stimulus(length[chain], 0);
    end

    // Input k is captured at rising edge k; after that edge the last flop of
    // a chain of L holds input k - L + 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int  source;
        bit  expected;
        source = cycle - length[chain] + 1;
        if (source >= 0) begin
          expected = stimulus(length[chain], source) ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOW_LIMIT)
              $display("chain %0d: cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end else if (source == length[chain] + WALK_OFFSET) begin
            walk_seen[chain] = 1'b1;
          end
        end
        scan_in[chain] = stimulus(length[chain], cycle + 1);
      end
    end

    // ----------------------------------------------------------------------------
    // Results
    // ----------------------------------------------------------------------------

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %s, %0d bits compared, %0d mismatches, walking one %s",
               chain, length[chain], invert[chain] ? "inverting" : "non-inverting",
               compared[chain], mismatches[chain], walk_seen[chain] ? "seen" : "missed");
      if (mismatches[chain] != 0 || !walk_seen[chain])
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
