// ----------------------------------------------------------------------------
// rip_knot_store.sv   Knot SRAMs, newest knot and stored span
// ----------------------------------------------------------------------------

module rip_knot_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        store_clear,

    input  logic        hold_valid,
    input  logic [63:0] hold_quat,
    input  logic [63:0] hold_delta,
    input  logic [63:0] hold_pos,
    input  logic [31:0] hold_seg,
    input  logic        hold_restart,
    output logic        hold_taken,

    input  logic        issue,
    input  logic        knot_rd_en,
    input  logic [7:0]  knot_rd_slot,
    output logic [63:0] knot_rd_quat,
    output logic [63:0] knot_rd_delta,
    output logic [63:0] knot_rd_pos,

    output logic [31:0] newest,
    output logic [31:0] newest_next,
    output logic        knot_write,
    output logic [8:0]  count,
    output logic        span_ready,
    output logic [7:0]  span_last,
    output logic [7:0]  span_first
);

    // ------------------------------------------------------------------------
    // Free-cycle write
    // ------------------------------------------------------------------------

    // Writes also wait from an issue until its burst starts. Two writes in
    // that gap could overwrite the oldest knot of a full span.
    logic burst_wait;
    logic write_now;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            burst_wait <= 1'b0;
        end else if (issue) begin
            burst_wait <= 1'b1;
        end else if (knot_rd_en) begin
            burst_wait <= 1'b0;
        end
    end

    assign write_now  = hold_valid & !knot_rd_en & !issue & !burst_wait;
    assign hold_taken = write_now;
    assign knot_write = write_now;

    // SRAM port
    logic       ram_ce;
    logic [7:0] ram_addr;

    assign ram_ce   = knot_rd_en | write_now;
    assign ram_addr = knot_rd_en ? knot_rd_slot : hold_seg[7:0];

    rip_sram_256x64 u_quat_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (write_now),
        .addr  (ram_addr),
        .wdata (hold_quat),
        .rdata (knot_rd_quat)
    );

    rip_sram_256x64 u_delta_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (write_now),
        .addr  (ram_addr),
        .wdata (hold_delta),
        .rdata (knot_rd_delta)
    );

    rip_sram_256x64 u_pos_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (write_now),
        .addr  (ram_addr),
        .wdata (hold_pos),
        .rdata (knot_rd_pos)
    );

    // ------------------------------------------------------------------------
    // Newest knot and span
    // ------------------------------------------------------------------------

    // span_last and span_first are the slots of NEWEST - 2 and OLDEST + 1,
    // the clamp targets, and move in the same cycle as NEWEST.
    logic usable_full;

    assign usable_full = count[8] | (count[7:0] == 8'hFF);

    assign newest_next = (write_now && !store_clear) ? hold_seg : newest;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            newest <= 32'd0;
        end else begin
            newest <= newest_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || store_clear) begin
            count      <= 9'd0;
            span_ready <= 1'b0;
        end else if (write_now) begin
            if (hold_restart) begin
                count      <= 9'd1;
                span_ready <= 1'b0;
            end else begin
                count      <= count + {8'd0, !count[8]};
                span_ready <= span_ready | (count == 9'd3);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_now) begin
            span_last <= hold_seg[7:0] - 8'd2;
            if (hold_restart) begin
                span_first <= hold_seg[7:0] + 8'd1;
            end else if (usable_full) begin
                span_first <= span_first + 8'd1;
            end
        end
    end

endmodule
