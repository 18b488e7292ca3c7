// ----------------------------------------------------------------------------
// rip_arbiter.sv   Pose-request arbiter with knot-span check
// ----------------------------------------------------------------------------

module rip_arbiter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [3:0]       pt_valid,
    input  logic [3:0]       pt_ready,
    input  logic [3:0]       pt_last,
    input  logic [3:0]       pt_header,

    input  logic [3:0]       preq_valid,
    input  logic [3:0][31:0] preq_time,
    input  logic [3:0]       preq_frame,

    input  logic [4:0]       knot_shift,
    input  logic             span_ready,
    input  logic [7:0]       span_last,
    input  logic [7:0]       span_first,
    input  logic [31:0]      newest_next,
    input  logic [31:0]      newest,
    input  logic [8:0]       count,
    input  logic             knot_write,

    output logic             req_valid,
    input  logic             req_ready,
    output logic [1:0]       req_sensor,
    output logic             req_frame,
    output logic [7:0]       req_seg,
    output logic [15:0]      req_u,

    output logic             clamp_old_set,
    output logic [7:0]       request_in_use,
    output logic [3:0]       sensor_frame
);

    // ------------------------------------------------------------------------
    // Header watch
    // ------------------------------------------------------------------------

    // Each point stream is followed at the pins as the partition's ingress
    // takes it, so that a request is placed against the knots stored when its
    // header was taken, not when the partition sends it. The partition's core
    // reset ends in the same cycle as this one.
    logic [3:0]       watch_taken;
    logic [3:0]       watch_last;
    logic [3:0]       watch_header;
    logic [3:0]       expect_header;
    logic [3:0]       header_taken;
    logic [3:0]       header_stale;
    logic [3:0][31:0] header_base;
    logic [31:0]      window_base;
    logic             knots_stored;

    assign knots_stored = count != 9'd0;

    always_ff @(posedge clk) begin
        watch_last   <= pt_last;
        watch_header <= pt_header;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            watch_taken <= 4'd0;
        end else begin
            watch_taken <= pt_valid & pt_ready;
        end
    end

    for (genvar sensor = 0; sensor < 4; sensor++) begin : g_watch
        logic header_clk;

        assign header_taken[sensor] = watch_taken[sensor] & expect_header[sensor]
                                    & watch_header[sensor] & !watch_last[sensor];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                expect_header[sensor] <= 1'b1;
            end else if (watch_taken[sensor]) begin
                expect_header[sensor] <= expect_header[sensor] ? !header_taken[sensor] : watch_last[sensor];
            end
        end

        // With no knot stored, NEWEST names no knot of the coming store, so
        // a header taken then follows the window base until the first cycle
        // with a knot.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                header_stale[sensor] <= 1'b0;
            end else if (header_taken[sensor]) begin
                header_stale[sensor] <= !knots_stored;
            end else if (knots_stored) begin
                header_stale[sensor] <= 1'b0;
            end
        end

        // The request of this header reaches the input register two cycles
        // later at the earliest, and the next header is taken no earlier
        // than that cycle, so one register per stream holds the base.
        rip_clock_gate u_header_gate (
            .clk     (clk),
            .enable  (header_taken[sensor] | header_stale[sensor]),
            .scan_en (scan_en),
            .gclk    (header_clk)
        );

        always_ff @(posedge header_clk) begin
            header_base[sensor] <= window_base;
        end
    end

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

    logic [31:0] window_mask;

    // Segment n = t >> K is placed as n' in the window of its header's base,
    // and u is the top 16 of the K low bits, left-aligned.
    for (genvar sensor = 0; sensor < 4; sensor++) begin : g_pending
        logic        pend_clk;
        logic        seg_clk;
        logic        pend_stale;
        logic        replace;
        logic [31:0] input_seg;
        logic [31:0] place_seg;
        logic [31:0] place_offset;
        logic [31:0] seg_value;
        logic [15:0] u_value;
        logic        frame_value;

        // A request placed from a stale header base is placed again from the
        // base taken in the first cycle with a knot. Its segment keeps the
        // residue of n, so the window gives the same n' as from its time.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pend_stale <= 1'b0;
            end else if (input_valid[sensor]) begin
                pend_stale <= header_stale[sensor];
            end else if (!header_stale[sensor]) begin
                pend_stale <= 1'b0;
            end
        end

        assign replace      = pend_stale & !header_stale[sensor];
        assign input_seg    = input_time[sensor] >> knot_shift;
        assign place_seg    = input_valid[sensor] ? input_seg : seg_value;
        assign place_offset = (place_seg - header_base[sensor]) & window_mask;

        rip_clock_gate u_pend_gate (
            .clk     (clk),
            .enable  (input_valid[sensor]),
            .scan_en (scan_en),
            .gclk    (pend_clk)
        );

        rip_clock_gate u_seg_gate (
            .clk     (clk),
            .enable  (input_valid[sensor] | replace),
            .scan_en (scan_en),
            .gclk    (seg_clk)
        );

        always_ff @(posedge seg_clk) begin
            seg_value <= header_base[sensor] + place_offset;
        end

        always_ff @(posedge pend_clk) begin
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
    // Segment window
    // ------------------------------------------------------------------------

    // A timestamp gives its segment n modulo 2^(32 - K). It is placed in the
    // window of 2^(32 - K) segments from NEWEST - back to NEWEST - back +
    // 2^(32 - K) - 1, with back = 2^(31 - K) for K up to 23 and 2^(32 - K) - 3
    // above, taken in the cycle after its header.
    logic signed [32:0] window_back;

    always_ff @(posedge clk) begin
        window_mask <= 32'hFFFF_FFFF >> knot_shift;
        if (knot_shift <= 5'd23) begin
            window_back <= 33'(32'h8000_0000 >> knot_shift);
        end else begin
            window_back <= 33'(32'hFFFF_FFFF >> knot_shift) - 33'sd2;
        end
    end

    // NEWEST - back, in step with NEWEST
    always_ff @(posedge clk) begin
        window_base <= newest_next - 32'(window_back);
    end

    // ------------------------------------------------------------------------
    // Span check
    // ------------------------------------------------------------------------

    // With d = n' - NEWEST, n' + 2 > NEWEST is d >= -1, and n' - 1 < OLDEST
    // is d < 2 - USABLE. A knot write in the cycle of the check selects the
    // limits that hold after it, with NEWEST one higher, so the cycle after
    // a write can issue. A write that restarts the store clears span_ready
    // instead.
    logic [8:0]         usable;
    logic [8:0]         usable_next;
    logic signed [32:0] oldest_limit;
    logic signed [32:0] oldest_limit_next;
    logic [3:0]         past_newest;
    logic [3:0]         before_oldest;

    assign usable            = count[8] ? 9'd255 : count;
    assign usable_next       = (count >= 9'd255) ? 9'd255 : count + 9'd1;
    assign oldest_limit      = 33'sd2 - 33'(usable);
    assign oldest_limit_next = 33'sd3 - 33'(usable_next);

    for (genvar sensor = 0; sensor < 4; sensor++) begin : g_check
        logic [31:0]        distance;
        logic signed [32:0] distance_signed;
        logic               past_now;
        logic               past_next;
        logic               before_now;
        logic               before_next;

        assign distance        = pend_seg[sensor] - newest;
        assign distance_signed = 33'($signed(distance));

        assign past_now    = distance_signed >= -33'sd1;
        assign past_next   = distance_signed >= 33'sd0;
        assign before_now  = distance_signed < oldest_limit;
        assign before_next = distance_signed < oldest_limit_next;

        always_ff @(posedge clk) begin
            past_newest[sensor]   <= knot_write ? past_next : past_now;
            before_oldest[sensor] <= knot_write ? before_next : before_now;
        end
    end

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    // A request past the newest knot is clamped without a flag in this revision
    assign req_valid  = |pend_ready & span_ready;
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
            req_seg = pend_seg[grant][7:0];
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
