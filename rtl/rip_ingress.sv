// ----------------------------------------------------------------------------
// rip_ingress.sv   Point stream ingress and pose requests
// ----------------------------------------------------------------------------

module rip_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic        in_last,
    input  logic [63:0] in_data,
    output logic        pt_tready,

    input  logic        enable,
    input  logic        init_done,

    output logic        fifo_wen,
    output logic [6:0]  fifo_waddr,
    output logic [63:0] fifo_wdata,
    output logic [7:0]  fifo_write_pointer,
    input  logic        fifo_read,

    input  logic        can_request,
    output logic        request_send,
    output logic [31:0] request_time,
    output logic        request_frame,

    output logic        ingress_parity,
    output logic        deferred_full,
    output logic        discard_pulse
);

    // ------------------------------------------------------------------------
    // Beat decode
    // ------------------------------------------------------------------------

    logic expect_header;
    logic beat_header;
    logic beat_end_of_frame;
    logic header_with_points;
    logic marker;
    logic discard;
    logic write_beat;
    logic expect_header_after;

    assign beat_header       = in_data[63];
    assign beat_end_of_frame = in_data[33];

    assign header_with_points = in_valid && expect_header && beat_header && !in_last;
    assign marker             = in_valid && expect_header && beat_header && in_last && beat_end_of_frame;
    assign discard            = in_valid && expect_header && !beat_header;

    // Inside a group every beat is taken as a point
    assign write_beat = header_with_points || marker || (in_valid && !expect_header);

    assign expect_header_after = expect_header ? !header_with_points : in_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_header  <= 1'b1;
            ingress_parity <= 1'b0;
        end else begin
            if (in_valid)
                expect_header <= expect_header_after;
            if (marker)
                ingress_parity <= !ingress_parity;
        end
    end

    assign discard_pulse = discard;

    // ------------------------------------------------------------------------
    // Pose requests and deferred request
    // ------------------------------------------------------------------------

    logic [31:0] deferred_time;
    logic        deferred_frame;

    always_comb begin
        request_send  = 1'b0;
        request_time  = in_data[31:0];
        request_frame = ingress_parity;
        if (deferred_full) begin
            request_send  = can_request;
            request_time  = deferred_time;
            request_frame = deferred_frame;
        end else if (header_with_points) begin
            request_send = can_request;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            deferred_full <= 1'b0;
        else if (header_with_points)
            deferred_full <= deferred_full || !can_request;
        else if (request_send)
            deferred_full <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (header_with_points) begin
            deferred_time  <= in_data[31:0];
            deferred_frame <= ingress_parity;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO write port and fill level
    // ------------------------------------------------------------------------

    logic       write_clk;
    logic [7:0] fill;
    logic [7:0] fill_next;
    logic       room_one;
    logic       room_two;

    rip_clock_gate u_gate_write (
        .clk     (clk),
        .enable  (write_beat),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_wen           <= 1'b0;
            fifo_write_pointer <= 8'd0;
        end else begin
            fifo_wen <= write_beat;
            if (write_beat)
                fifo_write_pointer <= fifo_write_pointer + 8'd1;
        end
    end

    always_ff @(posedge write_clk) begin
        fifo_waddr <= fifo_write_pointer[6:0];
        fifo_wdata <= {beat_header && expect_header, in_last, in_data[61:0]};
    end

    // Fill counts entries from their write until their read is issued
    assign fill_next = fill + 8'(write_beat) - 8'(fifo_read);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill     <= 8'd0;
            room_one <= 1'b1;
            room_two <= 1'b1;
        end else begin
            fill     <= fill_next;
            room_one <= fill_next <= 8'd127;
            room_two <= fill_next <= 8'd126;
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Ready looks one beat ahead from registered state only: the beat held in
    // the input register still has to be written, and the next beat may be a
    // header whenever the stream is between groups.

    logic header_possible;
    logic room;

    assign header_possible = in_valid ? expect_header_after : expect_header;
    assign room            = in_valid ? room_two : room_one;

    assign pt_tready = rst_n && enable && init_done && room && !(header_possible && deferred_full);

endmodule
