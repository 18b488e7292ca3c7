// ----------------------------------------------------------------------------
// new_logic.sv   ECO-b logic alone, for its cell count
// ----------------------------------------------------------------------------

// The logic that ECO b adds to the top, cut at the base signals it reads. Its
// synthesized size is the measure of the change; the design uses the patch.
module rip_eco_b_logic (
    input  logic                    clk,
    input  logic [3:0]              pend_clk,
    input  logic                    rst_n,

    input  logic [3:0][31:0]        input_time,
    input  logic [4:0]              knot_shift,
    input  logic [3:0][31:0]        pend_seg,
    input  logic [31:0]             newest,
    input  logic [3:0]              past_now,
    input  logic [3:0]              past_next,
    input  logic                    knot_write,
    input  logic [3:0]              pend_ready,
    input  logic                    span_ready,

    input  logic                    flags_write,
    input  logic                    flags_read,
    input  logic                    clear_wait,

    output logic [3:0]              eligible,
    output logic                    read_wait
);

    // Wait check
    logic [3:0] fraction;
    logic [3:0] far_ahead;
    logic [3:0] wait_past;
    logic [3:0] wait_clear;

    // The limits NEWEST - 1 to NEWEST + 2
    logic [3:0][31:0] limit_segment;

    for (genvar limit = 0; limit < 4; limit++) begin : g_limit
        assign limit_segment[limit] = newest + 32'(limit) - 32'd1;
    end

    for (genvar sensor = 0; sensor < 4; sensor++) begin : g_wait
        logic [3:0] at_limit;
        logic       eq_low;
        logic       eq_mid;
        logic       eq_high;

        always_ff @(posedge pend_clk[sensor]) begin
            fraction[sensor] <= |(input_time[sensor] & ~(32'hFFFF_FFFF << knot_shift));
        end

        for (genvar limit = 0; limit < 4; limit++) begin : g_equal
            assign at_limit[limit] = pend_seg[sensor] == limit_segment[limit];
        end
        assign eq_low  = knot_write ? at_limit[1] : at_limit[0];
        assign eq_mid  = knot_write ? at_limit[2] : at_limit[1];
        assign eq_high = knot_write ? at_limit[3] : at_limit[2];

        // The span check's compare, read from the base, and the three
        // distances just above its limit
        always_ff @(posedge clk) begin
            wait_past[sensor]  <= knot_write ? past_next[sensor] : past_now[sensor];
            wait_clear[sensor] <= !(eq_low | eq_mid | (eq_high & !fraction[sensor]));
        end
    end

    assign far_ahead = wait_past & wait_clear;

    assign eligible = pend_ready & ~far_ahead;

    // Wait flag
    logic       check_settled;
    logic [3:0] waiting;
    logic [3:0] wait_start;
    logic       knot_wait_set;
    logic       status_wait;

    assign check_settled = span_ready;
    assign wait_start    = pend_ready & far_ahead & ~waiting & {4{check_settled}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting       <= 4'd0;
            knot_wait_set <= 1'b0;
            status_wait   <= 1'b0;
        end else begin
            waiting       <= pend_ready & (check_settled ? far_ahead : waiting);
            knot_wait_set <= |wait_start;
            status_wait   <= (status_wait & ~(flags_write & clear_wait)) | knot_wait_set;
        end
    end

    assign read_wait = flags_read & status_wait;

endmodule
