// ----------------------------------------------------------------------------
// header_stale_test.sv   Arbiter placement of headers taken before a knot
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module header_stale_test;

  localparam real PERIOD        = 1.0;
  localparam int  KNOT_GAP      = 3;
  localparam int  BURST_GAP     = 2;
  localparam int  POSE_LATENCY  = 6;
  localparam int  SPAN_KNOTS    = 10;
  localparam int  DRAIN_CYCLES  = 60;
  localparam int  SHOW_LIMIT    = 30;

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
  logic [3:0]       preq_frame = 4'h0;
  logic [4:0]       knot_shift = 5'd20;
  logic             req_ready = 1'b0;
  logic             knot_write = 1'b0;
  logic [31:0]      newest_next;
  logic [31:0]      newest;
  logic [8:0]       count;
  logic             span_ready;
  logic [7:0]       span_last;
  logic [7:0]       span_first;
  wire              req_valid;
  wire  [1:0]       req_sensor;
  wire              req_frame;
  wire  [7:0]       req_seg;
  wire  [15:0]      req_u;
  wire              clamp_old_set;
  wire  [7:0]       request_in_use;
  wire  [3:0]       sensor_frame;

  always #(PERIOD / 2) clk = ~clk;

  // The ECO-b arbiter has one more output, knot_wait_set, which is left open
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
    .preq_frame     (preq_frame),
    .knot_shift     (knot_shift),
    .span_ready     (span_ready),
    .span_last      (span_last),
    .span_first     (span_first),
    .newest_next    (newest_next),
    .newest         (newest),
    .count          (count),
    .knot_write     (knot_write),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_sensor     (req_sensor),
    .req_frame      (req_frame),
    .req_seg        (req_seg),
    .req_u          (req_u),
    .clamp_old_set  (clamp_old_set),
    .request_in_use (request_in_use),
    .sensor_frame   (sensor_frame)
  );

  // ----------------------------------------------------------------------------
  // Knot store model
  // ----------------------------------------------------------------------------

  logic        store_clear = 1'b0;
  logic [31:0] knot_base = 32'd0;
  logic [31:0] write_segment;
  logic [8:0]  usable;

  assign write_segment = (count == 9'd0) ? knot_base : newest + 32'd1;
  assign newest_next   = knot_write ? write_segment : newest;
  assign usable        = (count > 9'd255) ? 9'd255 : count;
  assign span_last     = 8'(newest - 32'd2);
  assign span_first    = 8'(newest - 32'(usable) + 32'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest     <= 32'd0;
      count      <= 9'd0;
      span_ready <= 1'b0;
    end else if (store_clear) begin
      count      <= 9'd0;
      span_ready <= 1'b0;
    end else if (knot_write) begin
      newest     <= write_segment;
      count      <= (count == 9'd256) ? count : count + 9'd1;
      span_ready <= count >= 9'd3;
    end
  end

  // ----------------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------------

  bit eco_b = 0;

  function automatic logic [31:0] window_end(input int k);
    return (k <= 23) ? (32'h8000_0000 >> k) - 32'd1 : 32'd2;
  endfunction

  function automatic logic [31:0] place(input logic [31:0] t, input int k, input logic [31:0] base);
    logic [31:0] top = base + window_end(k);
    return top - ((top - (t >> k)) & (32'hFFFF_FFFF >> k));
  endfunction

  function automatic logic [15:0] position(input logic [31:0] t, input int k);
    logic [31:0] aligned = t << (32 - k);
    return aligned[31:16];
  endfunction

  function automatic bit fraction(input logic [31:0] t, input int k);
    return (t & ~(32'hFFFF_FFFF << k)) != 0;
  endfunction

  // ECO b: more than one knot interval past NEWEST
  function automatic bit waits(input logic [31:0] segment, input logic [31:0] newest_now, input logic [31:0] t,
                               input int k);
    int ahead = int'(segment - newest_now);
    return eco_b && (ahead >= 2 || (ahead == 1 && fraction(t, k)));
  endfunction

  // ----------------------------------------------------------------------------
  // Failures
  // ----------------------------------------------------------------------------

  int    failures [string];
  int    errors = 0;
  string scenario = "";

  function automatic void fail(input string check, input string message);
    errors++;
    if (failures.exists(check)) failures[check]++;
    else failures[check] = 1;
    if (errors <= SHOW_LIMIT) $display("ERROR %0.1f ns %s: %s (%s)", $realtime, check, message, scenario);
  endfunction

  // ----------------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------------

  int          now = 0;
  int          header_cycle [$];
  int          header_placed [$];
  logic [31:0] header_newest [$];
  int          header_queue [4][$];
  bit          in_group [4];
  int          sent_cycle [4];
  int          issue_cycle [4];
  bit          pending [4];
  int          pending_header [4];
  logic [31:0] pending_time [4];
  logic        pending_frame [4];
  bit          flag_expected = 0;
  int          issues = 0;
  int          outcomes [4];
  int          stale_pending = 0;
  int          stale_held = 0;
  int          fresh = 0;

  function automatic void reset_reference();
    header_cycle.delete();
    header_placed.delete();
    header_newest.delete();
    for (int s = 0; s < 4; s++) begin
      header_queue[s].delete();
      in_group[s] = 0;
      sent_cycle[s] = -1;
      issue_cycle[s] = -1;
      pending[s] = 0;
    end
    flag_expected = 0;
  endfunction

  // Segment, position and flag expected at issue, from the store of this cycle
  task automatic check_issue();
    int          s = int'(req_sensor);
    int          h;
    int          k = int'(knot_shift);
    logic [31:0] segment;
    logic [31:0] expected_segment;
    logic [15:0] expected_u;
    bit          expected_flag = 0;
    int          distance;
    int          outcome;

    if (!pending[s]) begin
      fail("req_sensor", $sformatf("issue on sensor %0d with no request pending", s));
      return;
    end
    h = pending_header[s];
    if (header_placed[h] < 0) begin
      fail("placement", $sformatf("sensor %0d issued before its header base is known", s));
      return;
    end
    segment  = place(pending_time[s], k, header_newest[h]);
    distance = int'(segment - newest);
    if (distance >= -1) begin
      expected_segment = newest - 32'd2;
      expected_u = 16'hFFFF;
      outcome = 1;
    end else if (distance < 2 - int'(usable)) begin
      expected_segment = newest - 32'(usable) + 32'd2;
      expected_u = 16'h0000;
      expected_flag = 1;
      outcome = 2;
    end else begin
      expected_segment = segment;
      expected_u = position(pending_time[s], k);
      outcome = 0;
    end
    if (waits(segment, newest, pending_time[s], k))
      fail("knot_wait", $sformatf("sensor %0d issued at n' - NEWEST = %0d", s, distance));

    if (req_seg !== expected_segment[7:0])
      fail("req_seg", $sformatf("sensor %0d, K %0d, t %h, n' %h, NEWEST %h, COUNT %0d: req_seg %h, expected %h",
                                s, k, pending_time[s], segment, newest, count, req_seg, expected_segment[7:0]));
    if (req_u !== expected_u)
      fail("req_u", $sformatf("sensor %0d, K %0d, t %h, n' %h, NEWEST %h: req_u %h, expected %h",
                              s, k, pending_time[s], segment, newest, req_u, expected_u));
    if (req_frame !== pending_frame[s])
      fail("req_frame", $sformatf("sensor %0d: req_frame %b, expected %b", s, req_frame, pending_frame[s]));

    if (header_placed[h] == header_cycle[h] + 1) fresh++;
    else if (sent_cycle[s] < header_placed[h]) stale_pending++;
    else stale_held++;

    flag_expected = expected_flag;
    outcomes[outcome]++;
    issues++;
    pending[s] = 0;
    issue_cycle[s] = now;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin

      // flag one cycle after issue
      if (clamp_old_set !== flag_expected)
        fail("clamp_old_set", $sformatf("clamp_old_set %b, expected %b", clamp_old_set, flag_expected));
      flag_expected = 0;

      // issue
      if (req_valid === 1'b1 && count < 9'd4)
        fail("span_wait", $sformatf("req_valid with COUNT %0d", count));
      if (req_valid !== 1'b0 && req_valid !== 1'b1)
        fail("req_valid", "req_valid unknown");
      if (req_valid === 1'b1 && req_ready) check_issue();

      // requests, one a stream
      for (int s = 0; s < 4; s++) begin
        if (preq_valid[s]) begin
          assert (header_queue[s].size() != 0 && header_cycle[header_queue[s][0]] <= now - 2)
            else fail("stimulus", $sformatf("sensor %0d sends a request with no header two cycles before", s));
          assert (!pending[s] && (issue_cycle[s] < 0 || now >= issue_cycle[s] + POSE_LATENCY))
            else fail("stimulus", $sformatf("sensor %0d sends a request while one is outstanding", s));
          if (header_queue[s].size() != 0) begin
            pending[s] = 1;
            pending_header[s] = header_queue[s].pop_front();
            pending_time[s] = preq_time[s];
            pending_frame[s] = preq_frame[s];
            sent_cycle[s] = now;
          end
        end
      end

      // headers with points, as the ingress takes them
      for (int s = 0; s < 4; s++) begin
        if (pt_valid[s] && pt_ready[s]) begin
          if (!in_group[s] && pt_header[s] && !pt_last[s]) begin
            assert (header_queue[s].size() == 0)
              else fail("stimulus", $sformatf("sensor %0d takes a header before the last request was sent", s));
            header_cycle.push_back(now);
            header_placed.push_back(-1);
            header_newest.push_back(32'd0);
            header_queue[s].push_back(header_cycle.size() - 1);
            in_group[s] = 1;
          end else if (in_group[s] && pt_last[s]) begin
            in_group[s] = 0;
          end
        end
      end

      // header base from the cycle after, or from the first cycle with a knot
      foreach (header_cycle[h]) begin
        if (header_placed[h] < 0 && header_cycle[h] < now && count != 9'd0) begin
          header_placed[h] = now;
          header_newest[h] = newest;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Scenario plan
  // ----------------------------------------------------------------------------

  // Cycles count from the end of reset. A request with after_issue set is
  // sent once the stream's previous request has issued and its pose is out.
  int          plan_header [4][2];
  int          plan_stall [4][2];
  int          plan_points [4][2];
  int          plan_request [4][2];
  bit          plan_after_issue [4][2];
  logic [31:0] plan_time [4][2];
  int          plan_marker [4];
  int          plan_writes [$];
  int          plan_clear;
  logic [31:0] plan_base [2];
  int          plan_ready;
  bit          plan_ready_random;
  int          plan_length;

  logic [31:0] random_state = 32'h243F_6A88;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic void clear_plan();
    for (int s = 0; s < 4; s++) begin
      plan_marker[s] = -1;
      for (int g = 0; g < 2; g++) begin
        plan_header[s][g] = -1;
        plan_stall[s][g] = 0;
        plan_points[s][g] = 3;
        plan_request[s][g] = -1;
        plan_after_issue[s][g] = 0;
        plan_time[s][g] = 32'd0;
      end
    end
    plan_writes.delete();
    plan_clear = -1;
    plan_ready = 0;
    plan_ready_random = 0;
    plan_length = 0;
  endfunction

  // Knots from cycle start, KNOT_GAP apart
  function automatic int add_knots(input int start, input int knots);
    for (int i = 0; i < knots; i++) plan_writes.push_back(start + KNOT_GAP * i);
    return start + KNOT_GAP * (knots - 1);
  endfunction

  // Timestamp of segment n with a fraction whose u is neither 0 nor 0xFFFF
  function automatic logic [31:0] timestamp(input logic [31:0] segment, input int k);
    logic [31:0] low_mask = ~(32'hFFFF_FFFF << k);
    logic [31:0] low;
    do low = random32() & low_mask;
    while (position(low, k) == 16'h0000 || position(low, k) == 16'hFFFF);
    return (segment << k) | low;
  endfunction

  // Offset of n' from a stale NEWEST, inside the window, of the given sign
  function automatic int stale_offset(input int k, input bit negative);
    longint low = (k <= 23) ? -(longint'(1) <<< (31 - k)) : 3 - (longint'(1) <<< (32 - k));
    longint high = (k <= 23) ? (longint'(1) <<< (31 - k)) - 1 : 2;
    if (k == 24) low = -253;
    if (negative && low < 0) return -random_range(1, int'((-low > 1000) ? 1000 : -low));
    return random_range(1, int'((high > 1000) ? 1000 : high));
  endfunction

  // A base far from both the stale window and the numbering's wrap, with the
  // residue of stale + offset at segment base + step
  function automatic logic [31:0] far_base(input logic [31:0] stale, input int offset, input int step, input int k);
    logic [31:0] period = 32'h1 << (32 - k);
    logic [31:0] distance;
    do distance = random32();
    while (distance < 32'h0100_0000 || distance > 32'hFF00_0000);
    distance = distance & ~(period - 32'd1);
    if (distance == 0) distance = period;
    return stale + 32'(offset) + distance - 32'(step);
  endfunction

  // Segment step above the first knot, usable once SPAN_KNOTS are stored. At
  // K = 31 it is 1, the lower end of the first knot's window, so a header
  // placed one knot later shows in req_seg.
  function automatic int span_step(input int k);
    if (k == 31) return 1;
    return (k >= 24) ? random_range(1, 2) : random_range(1, SPAN_KNOTS - 3);
  endfunction

  // ----------------------------------------------------------------------------
  // Scenario driver
  // ----------------------------------------------------------------------------

  task automatic run_scenario(input int k);
    int group [4];
    int beat_state [4];
    int stall_left [4];
    int points_left [4];
    int taken [4][2];
    int request_group [4];
    int holding = 0;
    int last_write = -KNOT_GAP;
    int burst_left = 0;
    bit busy;

    rst_n = 1'b0;
    knot_shift = 5'(k);
    knot_base = plan_base[0];
    pt_valid = 4'h0;
    preq_valid = 4'h0;
    req_ready = 1'b0;
    knot_write = 1'b0;
    store_clear = 1'b0;
    repeat (3) @(negedge clk);
    reset_reference();
    for (int s = 0; s < 4; s++) begin
      group[s] = 0;
      beat_state[s] = 0;
      request_group[s] = 0;
      taken[s][0] = -1;
      taken[s][1] = -1;
    end
    now = 0;
    rst_n = 1'b1;

    forever begin

      // issue handshake
      req_ready = (now >= plan_ready) && (!plan_ready_random || random32() % 4 != 0);

      // store: clear, holding register and write
      store_clear = (now == plan_clear);
      if (store_clear) knot_base = plan_base[1];
      foreach (plan_writes[i]) if (plan_writes[i] == now) holding++;
      knot_write = holding > 0 && !store_clear && !(req_valid === 1'b1 && req_ready) && burst_left == 0 &&
                   now - last_write >= KNOT_GAP;
      if (knot_write) begin
        holding--;
        last_write = now;
      end
      if (burst_left > 0) burst_left--;
      if (req_valid === 1'b1 && req_ready) burst_left = BURST_GAP;

      // requests
      for (int s = 0; s < 4; s++) begin
        int g = request_group[s];

        // time and parity are only valid with preq_valid
        preq_valid[s] = 1'b0;
        preq_time[s] = random32();
        preq_frame[s] = random32() % 2;
        if (g < 2 && plan_request[s][g] >= 0 && now >= plan_request[s][g] && taken[s][g] >= 0 &&
            now >= taken[s][g] + 2 &&
            (!plan_after_issue[s][g] || (issue_cycle[s] >= 0 && now >= issue_cycle[s] + POSE_LATENCY))) begin
          preq_valid[s] = 1'b1;
          preq_time[s] = plan_time[s][g];
          preq_frame[s] = random32() % 2;
          request_group[s]++;
        end
      end

      // point streams
      for (int s = 0; s < 4; s++) begin
        int g = group[s];
        pt_valid[s] = 1'b0;
        pt_header[s] = 1'b0;
        pt_last[s] = 1'b0;
        pt_ready[s] = random32() % 2;
        if (beat_state[s] == 0 && g < 2 && plan_header[s][g] >= 0 && now >= plan_header[s][g] - plan_stall[s][g]) begin
          beat_state[s] = 1;
          stall_left[s] = plan_stall[s][g];
        end
        if (beat_state[s] == 0 && now == plan_marker[s]) begin
          pt_valid[s] = 1'b1;
          pt_header[s] = 1'b1;
          pt_last[s] = 1'b1;
          pt_ready[s] = 1'b1;
        end else if (beat_state[s] == 1) begin
          pt_valid[s] = 1'b1;
          pt_header[s] = 1'b1;
          pt_ready[s] = 1'b0;

          // a second header waits, as the deferred request does, until the first request is sent
          if (stall_left[s] > 0) stall_left[s]--;
          else if (g == 0 || (taken[s][0] >= 0 && request_group[s] >= 1)) begin
            pt_ready[s] = 1'b1;
            taken[s][g] = now;
            beat_state[s] = 2;
            points_left[s] = plan_points[s][g];
          end
        end else if (beat_state[s] == 2) begin
          pt_valid[s] = 1'b1;
          pt_ready[s] = 1'b1;
          pt_last[s] = (points_left[s] == 1);
          points_left[s]--;
          if (points_left[s] == 0) begin
            beat_state[s] = 0;
            group[s]++;
          end
        end
      end

      @(posedge clk);
      @(negedge clk);
      now++;

      busy = 0;
      for (int s = 0; s < 4; s++)
        if (pending[s] || (request_group[s] < 2 && plan_request[s][request_group[s]] >= 0)) busy = 1;
      if (now >= plan_length && (!busy || now >= plan_length + DRAIN_CYCLES)) break;
    end
    req_ready = 1'b0;
    knot_write = 1'b0;
    store_clear = 1'b0;
    pt_valid = 4'h0;
    preq_valid = 4'h0;
    @(negedge clk);

    // requests left pending must be waiting for a knot under ECO b
    for (int s = 0; s < 4; s++) begin
      if (pending[s]) begin
        int h = pending_header[s];
        if (header_placed[h] < 0 || !waits(place(pending_time[s], k, header_newest[h]), newest, pending_time[s], k))
          fail("issue", $sformatf("sensor %0d, t %h never issued", s, pending_time[s]));
        else outcomes[3]++;
      end
    end
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 2; g++)
        if (plan_request[s][g] >= 0 && !plan_after_issue[s][g] && request_group[s] <= g)
          fail("stimulus", $sformatf("sensor %0d, group %0d: request not sent", s, g));
  endtask

  // ----------------------------------------------------------------------------
  // Case 1: one header around the first knot
  // ----------------------------------------------------------------------------

  // Offsets d of the header and e of the request count from the first cycle
  // with COUNT not 0. After a store clear NEWEST keeps the last knot of the
  // former store, which then is the stale value.
  int case1_k [] = '{8, 16, 20, 23, 24, 25, 28, 30, 31};

  task automatic run_first_knot(input int k, input bit after_clear, input int d, input int e, input int index);
    int          s = index % 4;
    int          first_write = after_clear ? 30 : 12;
    int          first = first_write + 1;
    logic [31:0] stale = 32'd0;
    int          offset = stale_offset(k, index % 2 == 1);
    int          step = span_step(k);
    logic [31:0] base;
    int          last_write;

    clear_plan();
    if (after_clear) begin
      plan_base[0] = random32();
      stale = plan_base[0] + 32'd5;
      void'(add_knots(2, 6));
      plan_clear = 20;
    end else begin
      plan_base[0] = 32'd0;
    end
    base = far_base(stale, offset, step, k);
    if (after_clear) plan_base[1] = base;
    else plan_base[0] = base;

    plan_header[s][0] = first + d;
    plan_stall[s][0] = index % 3;
    plan_points[s][0] = 1 + index % 4;
    plan_request[s][0] = first + e;
    plan_time[s][0] = timestamp(base + 32'(step), k);
    last_write = add_knots(first_write, SPAN_KNOTS);
    plan_ready = last_write + 2;
    plan_length = last_write + 4;
    scenario = $sformatf("first knot, %s, K %0d, header %0d, request %0d, sensor %0d",
                         after_clear ? "after clear" : "after reset", k, d, e, s);
    run_scenario(k);
  endtask

  // Headers around the clearing write itself. One taken in the cycle before
  // the write still sees COUNT not 0 in the next cycle and is placed from the
  // former NEWEST, and one taken in the write's cycle waits for the new knot.
  task automatic run_clear_edge(input int k, input int d, input int request, input int index);
    int          s = index % 4;
    int          clear = 20;
    int          first_write = 30;
    int          step = span_step(k);
    logic [31:0] base;
    int          last_write;

    clear_plan();
    plan_base[0] = random32();
    void'(add_knots(2, 6));
    plan_clear = clear;
    base = far_base(plan_base[0] + 32'd5, stale_offset(k, index % 2 == 1), step, k);
    plan_base[1] = base;

    plan_header[s][0] = clear + d;
    plan_points[s][0] = 1 + index % 4;
    plan_request[s][0] = request;
    plan_time[s][0] = timestamp(base + 32'(step), k);
    last_write = add_knots(first_write, SPAN_KNOTS);
    plan_ready = last_write + 2;
    plan_length = last_write + 4;
    scenario = $sformatf("clearing write, K %0d, header %0d, request at %0d, sensor %0d", k, d, request, s);
    run_scenario(k);
  endtask

  task automatic case_first_knot();
    int index = 0;
    int requests [$];
    foreach (case1_k[i]) begin
      for (int after_clear = 0; after_clear < 2; after_clear++) begin
        for (int d = -4; d <= 4; d++) begin
          requests = '{-3, -2, -1, 0, 1, 2, 3, d + 2, d + 3, d + 5};
          requests = requests.unique();
          foreach (requests[j]) begin
            if (requests[j] < d + 2) continue;
            run_first_knot(case1_k[i], after_clear, d, requests[j], index);
            index++;
          end
        end
      end
    end
    foreach (case1_k[i]) begin
      for (int d = -3; d <= 3; d++) begin
        requests = '{20 + d + 2, 29, 33};
        foreach (requests[j]) begin
          run_clear_edge(case1_k[i], d, requests[j], index);
          index++;
        end
      end
    end
    $display("case 1: %0d scenarios", index);
  endtask

  // ----------------------------------------------------------------------------
  // Case 2: a request pending across a store clear
  // ----------------------------------------------------------------------------

  // The integration notes forbid a KNOT_BASE_HI write while a partition holds
  // a group without its pose. This case checks the arbiter's own rule, that
  // n' stays as placed, not a use of the block.
  int case2_k [] = '{16, 20, 24, 28, 31};

  task automatic run_clear(input int k, input int variant, input bit higher, input int index);
    int          s = index % 4;
    int          other = (s + 1) % 4;
    int          stored = (variant == 1) ? 6 : 2;
    bit          stale_first = (variant == 4);
    int          first_header = stale_first ? 9 : -1;
    int          clear;
    int          first_write;
    int          first;
    int          last_write;
    int          step = span_step(k);
    int          header_offsets [3] = '{-8, -4, -2};
    logic [31:0] old_newest;
    logic [31:0] old_segment;
    logic [31:0] base;
    logic [31:0] period = 32'h1 << (32 - k);
    logic [31:0] distance;
    string       names [5] = '{"second header", "second header, ready held", "no second header", "two streams",
                                   "first header stale"};

    // The first request is taken before or after the first knot of the store
    clear_plan();
    plan_base[0] = random32();
    last_write = add_knots(stale_first ? 12 : 2, stored);
    old_newest = stale_first ? plan_base[0] : plan_base[0] + 32'(stored - 1);

    // New base far above or below, and n' of the held request with the
    // residue of a segment that the new store can use
    do distance = random32();
    while (distance < 32'h0100_0000 || distance > 32'h7F00_0000);
    base = higher ? old_newest + distance : old_newest - distance;
    plan_base[1] = base;
    old_segment = place((base + 32'(step)) << k, k, old_newest);

    if (!stale_first) first_header = last_write + 3;
    clear = stale_first ? last_write + 6 : first_header + 8;
    first_write = clear + 12;
    first = first_write + 1;
    plan_clear = clear;
    last_write = add_knots(first_write, SPAN_KNOTS);

    plan_header[s][0] = first_header;
    plan_request[s][0] = first_header + 2 + index % 3;
    plan_time[s][0] = timestamp(old_segment, k);
    if (variant != 2) begin
      plan_header[s][1] = first + header_offsets[index % 3];
      plan_request[s][1] = last_write + 1;
      plan_after_issue[s][1] = 1;
      plan_time[s][1] = timestamp(base + 32'(span_step(k)), k);
    end
    if (variant == 3) begin
      plan_header[other][0] = first - 5;
      plan_request[other][0] = first - 3 + index % 3;
      plan_time[other][0] = timestamp(base + 32'(span_step(k)), k);
    end

    plan_ready = last_write + 2;
    plan_length = last_write + 4;
    scenario = $sformatf("store clear, %s, K %0d, new base %s, sensor %0d", names[variant], k,
                         higher ? "above" : "below", s);
    run_scenario(k);
  endtask

  task automatic case_clear();
    int index = 0;
    foreach (case2_k[i])
      for (int variant = 0; variant < 5; variant++)
        for (int higher = 0; higher < 2; higher++)
          for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
            run_clear(case2_k[i], variant, higher, index);
            index++;
          end
    $display("case 2: %0d scenarios", index);
  endtask

  // ----------------------------------------------------------------------------
  // Case 3: four streams
  // ----------------------------------------------------------------------------

  int case3_k [] = '{16, 20, 24, 28, 31, 12, 26, 29};

  task automatic run_four_streams(input int index);
    int          k = case3_k[index % $size(case3_k)];
    bit          after_clear = index % 2;
    int          first_write = after_clear ? 30 : 12;
    int          first = first_write + 1;
    int          knots = random_range(6, 14);
    int          write_cycle;
    int          last_write;
    logic [31:0] stale = 32'd0;
    logic [31:0] base;

    clear_plan();
    if (after_clear) begin
      plan_base[0] = random32();
      stale = plan_base[0] + 32'd5;
      void'(add_knots(2, 6));
      plan_clear = 20;
    end else begin
      plan_base[0] = 32'd0;
    end
    base = far_base(stale, stale_offset(k, random32() % 2), 0, k);
    if (after_clear) plan_base[1] = base;
    else plan_base[0] = base;

    // knots at uneven gaps
    write_cycle = first_write;
    for (int i = 0; i < knots; i++) begin
      plan_writes.push_back(write_cycle);
      last_write = write_cycle;
      write_cycle += random_range(KNOT_GAP, KNOT_GAP + 4);
    end

    for (int s = 0; s < 4; s++) begin
      plan_header[s][0] = first + random_range(-6, 8);
      plan_stall[s][0] = random_range(0, 2);
      plan_points[s][0] = random_range(1, 5);
      plan_request[s][0] = plan_header[s][0] + random_range(2, 7);
      plan_time[s][0] = timestamp(base + 32'(span_step(k)), k);
      if (random32() % 2) plan_marker[s] = plan_header[s][0] - plan_stall[s][0] - random_range(1, 3);
      if (random32() % 3 != 0) begin
        plan_header[s][1] = plan_request[s][0] + random_range(0, 10);
        plan_stall[s][1] = random_range(0, 2);
        plan_request[s][1] = plan_header[s][1] + 2;
        plan_after_issue[s][1] = 1;
        plan_time[s][1] = timestamp(base + 32'(span_step(k)), k);
      end
    end

    plan_ready = random_range(0, last_write);
    plan_ready_random = 1;
    plan_length = last_write + 30;
    scenario = $sformatf("four streams %0d, %s, K %0d, %0d knots", index, after_clear ? "after clear" : "after reset",
                         k, knots);
    run_scenario(k);
  endtask

  task automatic case_four_streams();
    for (int index = 0; index < 64; index++) run_four_streams(index);
    $display("case 3: 64 scenarios");
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin
    eco_b = $test$plusargs("eco_b");
    if (eco_b) $display("ECO-b wait rule in the reference");
    repeat (2) @(negedge clk);

    case_first_knot();
    case_clear();
    case_four_streams();

    $display("%0d issues: %0d at n', %0d clamped to the newest segment, %0d to the oldest, %0d left waiting",
             issues, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    $display("headers taken with COUNT 0: %0d requests sent before the first knot, %0d after; %0d other requests",
             stale_pending, stale_held, fresh);
    foreach (failures[check]) $display("check %s: %0d failures", check, failures[check]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
