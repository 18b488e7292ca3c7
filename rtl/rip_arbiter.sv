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
    input  logic [7:0]       span_last,
    input  logic [7:0]       span_first,
    input  logic [31:0]      newest_next,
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
    // Segment window
    // ------------------------------------------------------------------------

    // A timestamp gives its segment n modulo 2^(32 - K). It is placed in the
    // window of 2^(32 - K) segments from NEWEST - back to NEWEST - back +
    // 2^(32 - K) - 1, with back = 2^(31 - K) for K up to 23 and 2^(32 - K) - 3
    // above, and the checks below compare its offset in that window.
    logic [31:0]        window_mask;
    logic signed [32:0] window_back;
    logic [31:0]        window_base;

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

    // Offset limits. The second of each pair holds after the knot in the
    // holding register is written, when NEWEST is one higher, the offset one
    // lower and a request at offset 0 moves to the top of the window.
    logic [8:0]         usable;
    logic [8:0]         usable_next;
    logic signed [32:0] newest_limit;
    logic signed [32:0] oldest_limit;
    logic signed [32:0] oldest_limit_next;

    assign usable            = count[8] ? 9'd255 : count;
    assign usable_next       = (count >= 9'd255) ? 9'd255 : count + 9'd1;
    assign newest_limit      = window_back - 33'sd1;
    assign oldest_limit      = window_back + 33'sd2 - 33'(usable);
    assign oldest_limit_next = window_back + 33'sd3 - 33'(usable_next);

    // ------------------------------------------------------------------------
    // Span check
    // ------------------------------------------------------------------------

    // n' + 2 > NEWEST is offset >= back - 1, and n' - 1 < OLDEST is
    // offset < back + 2 - USABLE. A knot write in the cycle of the check
    // selects the limits that hold after it, so the cycle after a write can
    // issue.
    logic [3:0]       past_newest;
    logic [3:0]       before_oldest;
    logic [3:0][7:0]  place_slot;

    for (genvar sensor = 0; sensor < 4; sensor++) begin : g_check
        logic [31:0]        offset;
        logic signed [32:0] offset_signed;
        logic               at_bottom;
        logic               past_now;
        logic               past_next;
        logic               before_now;
        logic               before_next;

        assign offset        = (pend_seg[sensor] - window_base) & window_mask;
        assign offset_signed = $signed({1'b0, offset});
        assign at_bottom     = offset == 32'd0;

        assign past_now    = offset_signed >= newest_limit;
        assign past_next   = at_bottom | (offset_signed >= window_back);
        assign before_now  = offset_signed < oldest_limit;
        assign before_next = !at_bottom & (offset_signed < oldest_limit_next);

        always_ff @(posedge clk) begin
            past_newest[sensor]   <= knot_write ? past_next : past_now;
            before_oldest[sensor] <= knot_write ? before_next : before_now;
            place_slot[sensor]    <= window_base[7:0] + offset[7:0];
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
            req_seg = place_slot[grant];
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
