// ----------------------------------------------------------------------------
// eco_b_wait_test.sv   ECO-b knot wait of the arbiter alone
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module eco_b_wait_test;

  localparam real PERIOD     = 1.0;
  localparam int  WRITES     = 5;
  localparam int  SHOW_LIMIT = 20;

  // A knot takes three beats, so writes are at least three cycles apart
  localparam int  WRITE_GAP  = 3;

  // ----------------------------------------------------------------------------
  // Arbiter
  // ----------------------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       preq_valid = 4'h0;
  logic [3:0][31:0] preq_time = '0;
  logic [4:0]       knot_shift = 5'd20;
  logic [31:0]      newest = 32'd0;
  logic [31:0]      newest_next = 32'd0;
  logic             knot_write = 1'b0;
  logic             req_ready = 1'b0;
  wire              req_valid;
  wire  [1:0]       req_sensor;
  wire              req_frame;
  wire  [7:0]       req_seg;
  wire  [15:0]      req_u;
  wire              clamp_old_set;
  wire              knot_wait_set;
  wire  [7:0]       request_in_use;
  wire  [3:0]       sensor_frame;

  always #(PERIOD / 2) clk = ~clk;

  // The store is full and its span ready, so only the knot wait holds a request
  rip_arbiter dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .preq_valid     (preq_valid),
    .preq_time      (preq_time),
    .preq_frame     (4'h0),
    .knot_shift     (knot_shift),
    .span_ready     (1'b1),
    .span_last      (8'h00),
    .span_first     (8'h00),
    .newest_next    (newest_next),
    .newest         (newest),
    .count          (9'd255),
    .knot_write     (knot_write),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_sensor     (req_sensor),
    .req_frame      (req_frame),
    .req_seg        (req_seg),
    .req_u          (req_u),
    .clamp_old_set  (clamp_old_set),
    .knot_wait_set  (knot_wait_set),
    .request_in_use (request_in_use),
    .sensor_frame   (sensor_frame)
  );

  // ----------------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------------

  function automatic longint window_end(input int k);
    return (k <= 23) ? (longint'(1) <<< (31 - k)) - 1 : 2;
  endfunction

  // n' in the window that ends at NEWEST + E
  function automatic logic [31:0] placed_segment(input logic [31:0] t, input int k, input logic [31:0] newest_now);
    logic [31:0] top = newest_now + 32'(window_end(k));
    return top - ((top - (t >> k)) & (32'hFFFF_FFFF >> k));
  endfunction

  // n' stays as placed when the request was taken, so knot writes only move NEWEST
  function automatic bit waits(input logic [31:0] segment, input logic [31:0] newest_now, input bit fraction);
    int ahead = int'(segment - newest_now);
    return ahead >= 2 || (ahead == 1 && fraction);
  endfunction

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  int          errors = 0;
  int          k_errors [32];
  int          checks = 0;
  int          waiting_checks = 0;
  int          requests = 0;
  int          wait_pulses = 0;
  logic [31:0] random_state = 32'h6A09_E667;

  always @(posedge clk)
    if (knot_wait_set === 1'b1) wait_pulses++;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    k_errors[knot_shift]++;
    if (errors <= SHOW_LIMIT) $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check_eligible(input bit expected, input string what);
    checks++;
    if (!expected) waiting_checks++;
    if (req_valid !== expected)
      fail($sformatf("%s: req_valid %b, expected %b", what, req_valid, expected));
  endfunction

  // ----------------------------------------------------------------------------
  // One request
  // ----------------------------------------------------------------------------

  // Inputs change at the falling edge, and req_valid is read there before
  // they do.
  task automatic run_request(input int k, input int sensor, input longint distance, input logic [31:0] fraction);
    logic [31:0] segment = newest + 32'(distance);
    logic [31:0] t = (segment << k) | fraction;
    logic [31:0] placed = placed_segment(t, k, newest);
    bit          waited = waits(placed, newest, fraction != 0);
    int          pulses = wait_pulses;
    string       what;

    requests++;
    if (placed != segment)
      fail($sformatf("K %0d: reference places distance %0d at %h, not %h", k, distance, placed, segment));

    // taken into the pending register, checked a cycle later
    preq_valid[sensor] = 1'b1;
    preq_time[sensor] = t;
    @(negedge clk);
    preq_valid[sensor] = 1'b0;
    repeat (2) @(negedge clk);

    for (int write = 0; write <= WRITES; write++) begin
      what = $sformatf("K %0d, sensor %0d, t %h placed at NEWEST %s %0d, %0d knots written (NEWEST %h)", k,
                       sensor, t, (distance < 0) ? "-" : "+", (distance < 0) ? -distance : distance, write, newest);
      for (int gap = 0; gap < WRITE_GAP; gap++) begin
        check_eligible(!waits(placed, newest, fraction != 0), what);
        if (gap < WRITE_GAP - 1) @(negedge clk);
      end
      if (write == WRITES) break;

      // one knot, stored as NEWEST + 1
      knot_write = 1'b1;
      newest_next = newest + 32'd1;
      @(negedge clk);
      knot_write = 1'b0;
      newest = newest_next;
    end

    // an eligible request is issued, and a waiting one is cleared by a reset
    if (req_valid === 1'b1) begin
      if (req_sensor !== 2'(sensor)) fail($sformatf("%s: granted sensor %0d", what, req_sensor));
      req_ready = 1'b1;
      @(negedge clk);
      req_ready = 1'b0;
    end else begin
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
    end
    repeat (2) @(negedge clk);

    // KNOT_WAIT is set once, when the request starts to wait
    if (wait_pulses - pulses != int'(waited))
      fail($sformatf("%s: knot_wait_set pulsed %0d times, expected %0d", what, wait_pulses - pulses, int'(waited)));
  endtask

  // ----------------------------------------------------------------------------
  // Sweep
  // ----------------------------------------------------------------------------

  // Distances from NEWEST at both ends of the window and around the wait's
  // limit, each with no fraction, one tick and every fraction bit set.
  initial begin
    longint      distances [$];
    longint      bottom;
    longint      top;
    logic [31:0] fractions [3];

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int k = 1; k <= 31; k++) begin
      knot_shift = 5'(k);
      newest = random32();
      newest_next = newest;
      repeat (2) @(negedge clk);

      top = window_end(k);
      bottom = top + 1 - (longint'(1) <<< (32 - k));
      distances = '{bottom, bottom + 1, bottom + 2, -2, -1, 0, 1, 2, 3, top - 2, top - 1, top};
      distances = distances.unique();
      fractions = '{32'd0, 32'd1, ~(32'hFFFF_FFFF << k)};
      foreach (distances[i]) begin
        if (distances[i] < bottom || distances[i] > top) continue;
        foreach (fractions[f]) run_request(k, requests % 4, distances[i], fractions[f]);
      end
    end

    $display("%0d requests, %0d checks of req_valid, %0d of them while waiting", requests, checks, waiting_checks);
    for (int k = 1; k <= 31; k++)
      if (k_errors[k] != 0) $display("K %0d: %0d errors", k, k_errors[k]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
