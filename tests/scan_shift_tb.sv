// ----------------------------------------------------------------------------
// scan_shift_tb.sv   Shift patterns through the partition's scan chains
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

  wire              pt_tready;
  wire  [63:0]      im_tdata;
  wire              im_tvalid;
  wire              im_tlast;
  wire              im_tuser;
  wire  [15:0]      ring_out_data;
  wire              ring_out_sof;
  wire              preq_valid;
  wire  [31:0]      preq_time;
  wire              preq_frame;

  rip_part dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (1'b0),
    .ring_rst_n    (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pt_tdata      (64'd0),
    .pt_tvalid     (1'b0),
    .pt_tlast      (1'b0),
    .pt_tready     (pt_tready),
    .im_tdata      (im_tdata),
    .im_tvalid     (im_tvalid),
    .im_tlast      (im_tlast),
    .im_tuser      (im_tuser),
    .im_tready     (1'b0),
    .ring_in_data  (16'd0),
    .ring_in_sof   (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_sof  (ring_out_sof),
    .preq_valid    (preq_valid),
    .preq_time     (preq_time),
    .preq_frame    (preq_frame),
    .pose_valid    (1'b0),
    .pose_data     (192'd0)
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
