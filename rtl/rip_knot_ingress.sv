// ----------------------------------------------------------------------------
// rip_knot_ingress.sv   Knot stream framing, segment check, holding register
// ----------------------------------------------------------------------------

module rip_knot_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [63:0] kn_tdata,
    input  logic        kn_tvalid,
    input  logic        kn_tlast,
    output logic        kn_tready,

    input  logic [31:0] knot_base,
    input  logic        store_clear,

    output logic        hold_valid,
    output logic [63:0] hold_quat,
    output logic [63:0] hold_delta,
    output logic [63:0] hold_pos,
    output logic [31:0] hold_seg,
    output logic        hold_restart,
    input  logic        hold_taken,

    output logic        knot_discard,
    output logic        knot_gap
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    // The stream reaches the centre late in the cycle, so the pins drive
    // plain flops and the handshake is resolved one cycle later.
    logic [63:0] beat_data;
    logic        beat_last;
    logic        beat_tvalid;
    logic        beat_tready;

    always_ff @(posedge clk) begin
        beat_data   <= kn_tdata;
        beat_last   <= kn_tlast;
        beat_tvalid <= kn_tvalid;
        beat_tready <= kn_tready;
    end

    logic beat;

    assign beat = beat_tvalid & beat_tready;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    logic [1:0] beat_index;
    logic       dropping;
    logic       framed;
    logic       early_last;
    logic       missing_last;

    assign framed       = beat & !dropping;
    assign early_last   = framed & beat_last & (beat_index != 2'd2);
    assign missing_last = framed & !beat_last & (beat_index == 2'd2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_index <= 2'd0;
            dropping   <= 1'b0;
        end else if (beat) begin
            if (dropping) begin
                dropping <= !beat_last;
            end else if (beat_last || beat_index == 2'd2) begin
                beat_index <= 2'd0;
                dropping   <= missing_last;
            end else begin
                beat_index <= beat_index + 2'd1;
            end
        end
    end

    // Assembly of beats 0 and 1
    logic        quat_clk;
    logic        delta_clk;
    logic [63:0] quat_field;
    logic [63:0] delta_field;

    rip_clock_gate u_quat_gate (
        .clk     (clk),
        .enable  (beat && beat_index == 2'd0),
        .scan_en (scan_en),
        .gclk    (quat_clk)
    );

    rip_clock_gate u_delta_gate (
        .clk     (clk),
        .enable  (beat && beat_index == 2'd1),
        .scan_en (scan_en),
        .gclk    (delta_clk)
    );

    always_ff @(posedge quat_clk) begin
        quat_field <= beat_data;
    end

    always_ff @(posedge delta_clk) begin
        delta_field <= beat_data;
    end

    // ------------------------------------------------------------------------
    // Segment check
    // ------------------------------------------------------------------------

    // The expected segment trails an acceptance by one cycle. The next
    // check is at least three beats later, so it always sees the new value.
    logic        expect_base;
    logic [31:0] expected_next;
    logic [31:0] expected_seg;
    logic [15:0] expected_high_next;
    logic [15:0] seg_low;
    logic [16:0] seg_diff;
    logic        seg_borrow;
    logic        seg_equal;
    logic        seg_behind;
    logic [31:0] accepted_seg;

    always_ff @(posedge clk) begin
        expected_next <= hold_seg + 32'd1;
    end

    assign expected_seg       = expect_base ? knot_base : expected_next;
    assign expected_high_next = expected_seg[31:16] + 16'd1;
    assign seg_low            = delta_field[63:48];
    assign seg_diff           = {1'b0, seg_low} - {1'b0, expected_seg[15:0]};
    assign seg_borrow         = seg_diff[16];
    assign seg_equal          = seg_diff[15:0] == 16'd0;
    assign seg_behind         = seg_diff[15];

    // A knot ahead of the expected one keeps the expected high half, plus
    // one where its low half has wrapped past zero.
    assign accepted_seg = {seg_borrow ? expected_high_next : expected_seg[31:16], seg_low};

    logic complete;
    logic accept;
    logic gap;
    logic stale;

    assign complete = framed & beat_last & (beat_index == 2'd2);
    assign accept   = complete & !seg_behind;
    assign gap      = accept & !seg_equal;
    assign stale    = complete & seg_behind;

    // ------------------------------------------------------------------------
    // Holding register
    // ------------------------------------------------------------------------

    logic hold_clk;
    logic hold_valid_next;

    rip_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_quat    <= quat_field;
        hold_delta   <= delta_field;
        hold_pos     <= beat_data;
        hold_seg     <= accepted_seg;
        hold_restart <= gap | expect_base;
    end

    // A clear drops the held knot because it was checked against the old base.
    always_comb begin
        hold_valid_next = hold_valid;
        if (accept) begin
            hold_valid_next = 1'b1;
        end else if (hold_taken) begin
            hold_valid_next = 1'b0;
        end
        if (store_clear) begin
            hold_valid_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid  <= 1'b0;
            kn_tready   <= 1'b0;
            expect_base <= 1'b1;
        end else begin
            hold_valid  <= hold_valid_next;
            kn_tready   <= !hold_valid_next;
            expect_base <= store_clear | (expect_base & !accept);
        end
    end

    // ------------------------------------------------------------------------
    // Status events
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            knot_discard <= 1'b0;
            knot_gap     <= 1'b0;
        end else begin
            knot_discard <= early_last | missing_last | stale;
            knot_gap     <= gap;
        end
    end

endmodule
