// ----------------------------------------------------------------------------
// rip_arbiter.sv   Pose-request arbiter with knot-span check
// ----------------------------------------------------------------------------

module rip_arbiter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [3:0]       preq_valid,
    input  logic [3:0][31:0] preq_time,
    input  logic [3:0]       preq_frame,

    input  logic [4:0]       knot_shift,
    input  logic             span_ready,
    input  logic [31:0]      span_last,
    input  logic [31:0]      span_first,

    output logic             req_valid,
    input  logic             req_ready,
    output logic [1:0]       req_sensor,
    output logic             req_frame,
    output logic [31:0]      req_seg,
    output logic [15:0]      req_u,

    output logic             clamp_old_set,
    output logic [7:0]       request_in_use,
    output logic [3:0]       sensor_frame
);

    // ------------------------------------------------------------------------
    // Request input registers
    // ------------------------------------------------------------------------

    logic [3:0]       input_valid;
    logic [3:0][31:0] input_time;
    logic [3:0]       input_frame;

    always_ff @(posedge clk) begin
        input_time  <= preq_time;
        input_frame <= preq_frame;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid  <= 4'd0;
            sensor_frame <= 4'd0;
        end else begin
            input_valid <= preq_valid;
            for (int sensor = 0; sensor < 4; sensor++) begin
                if (input_valid[sensor]) begin
                    sensor_frame[sensor] <= input_frame[sensor];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pending requests
    // ------------------------------------------------------------------------

    logic [3:0]       pend_valid;
    logic [3:0][31:0] pend_seg;
    logic [3:0][15:0] pend_u;
    logic [3:0]       pend_frame;
    logic [1:0]       grant;
    logic             issue;

    assign issue = req_valid & req_ready;

    // Segment n = t >> K and fraction u = top 16 of the K low bits, left-aligned
    for (genvar sensor = 0; sensor < 4; sensor++) begin : g_pending
        logic        pend_clk;
        logic [31:0] seg_value;
        logic [15:0] u_value;
        logic        frame_value;

        rip_clock_gate u_pend_gate (
            .clk     (clk),
            .enable  (input_valid[sensor]),
            .scan_en (scan_en),
            .gclk    (pend_clk)
        );

        always_ff @(posedge pend_clk) begin
            seg_value   <= input_time[sensor] >> knot_shift;
            u_value     <= 16'({input_time[sensor], 16'd0} >> knot_shift);
            frame_value <= input_frame[sensor];
        end

        assign pend_seg[sensor]   = seg_value;
        assign pend_u[sensor]     = u_value;
        assign pend_frame[sensor] = frame_value;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pend_valid[sensor] <= 1'b0;
            end else if (input_valid[sensor]) begin
                pend_valid[sensor] <= 1'b1;
            end else if (issue && grant == sensor) begin
                pend_valid[sensor] <= 1'b0;
            end
        end
    end

    // The check of every pending request is registered a cycle ahead of
    // issue, so the issue cycle only selects. A request can therefore issue
    // from its second cycle in the pending register.
    logic [3:0] pend_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pend_ready <= 4'd0;
        end else begin
            for (int sensor = 0; sensor < 4; sensor++) begin
                pend_ready[sensor] <= pend_valid[sensor] & !(issue && grant == 2'(sensor));
            end
        end
    end

    // Requests held here count as in use for REF_COMMIT
    always_comb begin
        request_in_use = 8'd0;
        for (int sensor = 0; sensor < 4; sensor++) begin
            if (input_valid[sensor]) begin
                request_in_use[2 * sensor + int'(input_frame[sensor])] = 1'b1;
            end
            if (pend_valid[sensor]) begin
                request_in_use[2 * sensor + int'(pend_frame[sensor])] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Round robin
    // ------------------------------------------------------------------------

    logic [1:0] last_served;

    always_comb begin
        grant = last_served;
        for (int step = 3; step >= 0; step--) begin
            if (pend_ready[last_served + 2'(step) + 2'd1]) begin
                grant = last_served + 2'(step) + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_served <= 2'd3;
        end else if (issue) begin
            last_served <= grant;
        end
    end

    // ------------------------------------------------------------------------
    // Span check
    // ------------------------------------------------------------------------

    // Segments are compared modulo 2^(32 - K). The difference of two
    // segments is read as a signed number of that width through masks
    // that pick its sign bit and its valid bits.
    logic [31:0] seg_sign;
    logic [31:0] seg_mask;
    logic [3:0]  past_newest;
    logic [3:0]  before_oldest;

    always_ff @(posedge clk) begin
        seg_sign <= 32'h8000_0000 >> knot_shift;
        seg_mask <= 32'hFFFF_FFFF >> knot_shift;
    end

    // n + 2 > NEWEST is n - span_last > 0, and n - 1 < OLDEST is n - span_first < 0
    for (genvar sensor = 0; sensor < 4; sensor++) begin : g_check
        logic [31:0] last_diff;
        logic [31:0] first_diff;

        assign last_diff  = pend_seg[sensor] - span_last;
        assign first_diff = pend_seg[sensor] - span_first;

        always_ff @(posedge clk) begin
            past_newest[sensor]   <= ~|(last_diff & seg_sign) & |(last_diff & seg_mask);
            before_oldest[sensor] <= |(first_diff & seg_sign);
        end
    end

    // A knot write moves the span. The checks of the cycle after it were
    // made against the old span, so no request issues in that cycle.
    logic        seen_ready;
    logic [31:0] seen_last;
    logic [31:0] seen_first;
    logic        span_steady;

    always_ff @(posedge clk) begin
        seen_ready <= span_ready;
        seen_last  <= span_last;
        seen_first <= span_first;
    end

    assign span_steady = (seen_ready == span_ready) & (seen_last == span_last) & (seen_first == span_first);

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    // A request past the newest knot is clamped without a flag in this revision
    assign req_valid  = |pend_ready & span_ready & span_steady;
    assign req_sensor = grant;
    assign req_frame  = pend_frame[grant];

    always_comb begin
        if (past_newest[grant]) begin
            req_seg = span_last;
            req_u   = 16'hFFFF;
        end else if (before_oldest[grant]) begin
            req_seg = span_first;
            req_u   = 16'h0000;
        end else begin
            req_seg = pend_seg[grant];
            req_u   = pend_u[grant];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clamp_old_set <= 1'b0;
        end else begin
            clamp_old_set <= issue & !past_newest[grant] & before_oldest[grant];
        end
    end

endmodule
