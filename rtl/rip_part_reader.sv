// ----------------------------------------------------------------------------
// rip_part_reader.sv   Point FIFO read side and group sequencing
// ----------------------------------------------------------------------------

module rip_part_reader (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               advance,

    input  logic [7:0]         fifo_write_pointer,
    output logic               fifo_ren,
    output logic [6:0]         fifo_raddr,
    input  logic [63:0]        fifo_rdata,
    output logic               fifo_read,

    input  logic [1:0]         pose_ready,
    output logic               pose_taken,
    output logic               pose_taken_slot,
    input  logic               frame_done,

    output logic               out_valid,
    output logic               out_slot,
    output logic               out_last,
    output logic               out_marker,
    output logic               out_live,
    output logic signed [15:0] out_x,
    output logic signed [15:0] out_y,
    output logic signed [15:0] out_z
);

    localparam int DEPTH = 4;

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // Reads are issued ahead into a four-entry buffer. The credit counts
    // entries in the buffer and reads still in flight through the macro.

    logic [7:0] read_pointer;
    logic       read_data_valid;
    logic [2:0] buffer_count;
    logic [2:0] committed;

    assign committed = buffer_count + 3'(fifo_ren) + 3'(read_data_valid);
    assign fifo_read = (read_pointer != fifo_write_pointer) && committed < 3'(DEPTH);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer    <= 8'd0;
            fifo_ren        <= 1'b0;
            read_data_valid <= 1'b0;
        end else begin
            fifo_ren        <= fifo_read;
            read_data_valid <= fifo_ren;
            if (fifo_read)
                read_pointer <= read_pointer + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_read)
            fifo_raddr <= read_pointer[6:0];
    end

    // ------------------------------------------------------------------------
    // Read buffer
    // ------------------------------------------------------------------------

    logic [49:0] entry [DEPTH];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic        pop;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry

        logic        entry_clk;
        logic [49:0] entry_q;

        rip_clock_gate u_gate (
            .clk     (clk),
            .enable  (read_data_valid && tail == 2'(e)),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= {fifo_rdata[63:62], fifo_rdata[47:0]};
        end

        assign entry[e] = entry_q;

    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head         <= 2'd0;
            tail         <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (read_data_valid)
                tail <= tail + 2'd1;
            if (pop)
                head <= head + 2'd1;
            buffer_count <= buffer_count + 3'(read_data_valid) - 3'(pop);
        end
    end

    // ------------------------------------------------------------------------
    // Group sequencing
    // ------------------------------------------------------------------------

    logic [49:0] head_entry;
    logic        head_header;
    logic        head_last;
    logic        head_group;
    logic        head_marker;
    logic        frame_hold;
    logic        next_slot;
    logic        group_slot;
    logic        group_live;
    logic        point_pop;

    assign head_entry  = entry[head];
    assign head_header = head_entry[49];
    assign head_last   = head_entry[48];
    assign head_group  = head_header && !head_last;
    assign head_marker = head_header && head_last;

    // A group header waits for its pose. After a marker nothing is read until
    // the frame has been read out.
    assign pop = buffer_count != 3'd0 && advance && !frame_hold
              && (!head_group || pose_ready[next_slot]);

    assign point_pop       = pop && !head_group;
    assign pose_taken      = pop && head_group;
    assign pose_taken_slot = next_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_hold <= 1'b0;
            next_slot  <= 1'b0;
            group_slot <= 1'b0;
            group_live <= 1'b0;
        end else begin
            if (pop && head_marker)
                frame_hold <= 1'b1;
            else if (frame_done)
                frame_hold <= 1'b0;
            if (pop && head_group) begin
                next_slot  <= !next_slot;
                group_slot <= next_slot;
                group_live <= head_entry[32];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline entry register
    // ------------------------------------------------------------------------

    logic valid_clk;
    logic data_clk;

    rip_clock_gate u_gate_valid (
        .clk     (clk),
        .enable  (advance || !rst_n),
        .scan_en (scan_en),
        .gclk    (valid_clk)
    );

    rip_clock_gate u_gate_data (
        .clk     (clk),
        .enable  (point_pop),
        .scan_en (scan_en),
        .gclk    (data_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= point_pop;
    end

    always_ff @(posedge data_clk) begin
        out_slot   <= group_slot;
        out_last   <= head_last && !head_marker;
        out_marker <= head_marker;
        out_live   <= group_live;
        out_x      <= head_entry[15:0];
        out_y      <= head_entry[31:16];
        out_z      <= head_entry[47:32];
    end

endmodule
