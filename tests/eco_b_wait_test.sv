// ----------------------------------------------------------------------------
// eco_b_wait_test.sv   ECO-b knot wait of the arbiter alone
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module eco_b_wait_test;

  localparam real PERIOD       = 1.0;
  localparam int  WRITES       = 5;
  localparam int  HELD_WRITES  = 2;
  localparam int  SHOW_LIMIT   = 20;

  // A knot takes three beats, so writes are at least three cycles apart
  localparam int  WRITE_GAP    = 3;

  // ----------------------------------------------------------------------------
  // Arbiter
  // ----------------------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       pt_valid = 4'h0;
  logic [3:0]       pt_ready = 4'h0;
  logic [3:0]       pt_last = 4'h0;
  logic [3:0]       pt_header = 4'h0;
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
    .pt_valid       (pt_valid),
    .pt_ready       (pt_ready),
    .pt_last        (pt_last),
    .pt_header      (pt_header),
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

  // n' stays as placed when the header was taken, so knot writes only move NEWEST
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
  int          held_requests = 0;
  int          wait_pulses = 0;
  bit          header_at_request = 0;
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
  // Stimulus
  // ----------------------------------------------------------------------------

  // One knot, stored as NEWEST + 1. It is written in this cycle and NEWEST
  // moves in the next, where the task returns.
  task automatic write_knot();
    knot_write = 1'b1;
    newest_next = newest + 32'd1;
    @(negedge clk);
    knot_write = 1'b0;
    newest = newest_next;
  endtask

  task automatic idle_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // A group of two points as the partition's ingress takes it. The header is
  // offered with pt_ready low for three cycles while a knot moves NEWEST,
  // then taken in cycle c, with a knot written in cycle c (lag 1, NEWEST moves
  // in cycle c + 1 and places the header) or in cycle c + 1 (lag 2, it does
  // not). The last point comes in cycle c + 2, where the request may follow.
  task automatic send_group(input int sensor, input int lag, input bit request, input logic [31:0] t,
                            output logic [31:0] header_newest);
    pt_valid[sensor] = 1'b1;
    pt_header[sensor] = 1'b1;
    pt_ready[sensor] = 1'b0;
    write_knot();
    idle_cycles(2);

    pt_ready[sensor] = 1'b1;
    if (lag == 1) write_knot();
    else idle_cycles(1);

    pt_header[sensor] = 1'b0;
    header_newest = newest;
    if (lag == 2) write_knot();
    else idle_cycles(1);

    pt_last[sensor] = 1'b1;
    preq_valid[sensor] = request;
    preq_time[sensor] = t;
    @(negedge clk);
    pt_valid[sensor] = 1'b0;
    pt_ready[sensor] = 1'b0;
    pt_last[sensor] = 1'b0;
    preq_valid[sensor] = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // One request
  // ----------------------------------------------------------------------------

  // Inputs change at the falling edge, and req_valid is read there before
  // they do. A held request reaches the arbiter after HELD_WRITES more knots.
  task automatic run_request(input int k, input int sensor, input longint distance, input logic [31:0] fraction,
                             input bit held);
    int          lag = 1 + requests % 2;
    logic [31:0] header_newest = newest + 32'd1 + 32'(lag == 1);
    logic [31:0] segment = header_newest + 32'(distance);
    logic [31:0] t = (segment << k) | fraction;
    logic [31:0] placed = placed_segment(t, k, header_newest);
    logic [31:0] seen_newest;
    bit          waited = 0;
    int          pulses = wait_pulses;
    string       what;

    requests++;
    if (held) held_requests++;
    if (placed != segment)
      fail($sformatf("K %0d: reference places distance %0d at %h, not %h", k, distance, placed, segment));

    // The bad-input form takes the header only when the request is sent,
    // as the arbiter did before n' was placed at the header.
    if (!header_at_request) begin
      send_group(sensor, lag, !held, t, seen_newest);
      if (seen_newest != header_newest)
        fail($sformatf("K %0d: NEWEST %h after the header, expected %h", k, seen_newest, header_newest));
    end
    if (held) begin
      for (int write = 0; write < HELD_WRITES; write++) begin
        write_knot();
        idle_cycles(WRITE_GAP - 1);
      end
      if (header_at_request) begin
        send_group(sensor, lag, 1'b1, t, seen_newest);
      end else begin
        preq_valid[sensor] = 1'b1;
        preq_time[sensor] = t;
        @(negedge clk);
        preq_valid[sensor] = 1'b0;
      end
    end else if (header_at_request) begin
      send_group(sensor, lag, 1'b1, t, seen_newest);
    end

    // taken into the pending register, checked a cycle later
    idle_cycles(2);
    for (int write = 0; write <= WRITES; write++) begin
      what = $sformatf("K %0d, sensor %0d, t %h placed at NEWEST %s %0d (%h), %s, %0d knots written (NEWEST %h)",
                       k, sensor, t, (distance < 0) ? "-" : "+", (distance < 0) ? -distance : distance,
                       header_newest, held ? "held" : "sent at once", write, newest);
      for (int gap = 0; gap < WRITE_GAP; gap++) begin
        if (waits(placed, newest, fraction != 0)) waited = 1;
        check_eligible(!waits(placed, newest, fraction != 0), what);
        if (gap < WRITE_GAP - 1) @(negedge clk);
      end
      if (write == WRITES) break;
      write_knot();
    end

    // an eligible request is issued, and a waiting one is cleared by a reset
    if (req_valid === 1'b1) begin
      if (req_sensor !== 2'(sensor)) fail($sformatf("%s: granted sensor %0d", what, req_sensor));
      req_ready = 1'b1;
      @(negedge clk);
      req_ready = 1'b0;
    end else begin
      rst_n = 1'b0;
      idle_cycles(2);
      rst_n = 1'b1;
    end
    idle_cycles(2);

    // KNOT_WAIT is set once, when the request starts to wait
    if (wait_pulses - pulses != int'(waited))
      fail($sformatf("%s: knot_wait_set pulsed %0d times, expected %0d", what, wait_pulses - pulses, int'(waited)));
  endtask

  // ----------------------------------------------------------------------------
  // Sweep
  // ----------------------------------------------------------------------------

  // Distances from the header's NEWEST at both ends of the window and around
  // the wait's limit, each with no fraction, one tick and every fraction bit
  // set, sent at once and held across knots.
  initial begin
    longint      distances [$];
    longint      bottom;
    longint      top;
    logic [31:0] fractions [3];

    header_at_request = $test$plusargs("header_at_request");
    if (header_at_request) $display("bad input: headers taken when the request is sent");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int k = 1; k <= 31; k++) begin
      knot_shift = 5'(k);
      newest = random32();
      newest_next = newest;
      idle_cycles(2);

      top = window_end(k);
      bottom = top + 1 - (longint'(1) <<< (32 - k));
      distances = '{bottom, bottom + 1, bottom + 2, -2, -1, 0, 1, 2, 3, top - 2, top - 1, top};
      distances = distances.unique();
      fractions = '{32'd0, 32'd1, ~(32'hFFFF_FFFF << k)};
      foreach (distances[i]) begin
        if (distances[i] < bottom || distances[i] > top) continue;
        foreach (fractions[f]) begin
          run_request(k, requests % 4, distances[i], fractions[f], 1'b0);
          run_request(k, requests % 4, distances[i], fractions[f], 1'b1);
        end
      end
    end

    $display("%0d requests, %0d of them held, %0d checks of req_valid, %0d of them while waiting", requests,
             held_requests, checks, waiting_checks);
    for (int k = 1; k <= 31; k++)
      if (k_errors[k] != 0) $display("K %0d: %0d errors", k, k_errors[k]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
