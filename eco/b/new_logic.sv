// ----------------------------------------------------------------------------
// new_logic.sv   ECO-b logic alone, for its cell count
// ----------------------------------------------------------------------------

// The logic that ECO b adds to the top, cut at the base signals it reads. Its
// synthesized size is the measure of the change; the design uses the patch.
module rip_eco_b_logic (
    input  logic             clk,
    input  logic [3:0]       pend_clk,
    input  logic             rst_n,

    input  logic [3:0][31:0] input_time,
    input  logic [4:0]       knot_shift,
    input  logic [3:0][31:0] pend_seg,
    input  logic [3:0]       pend_ready,
    input  logic [31:0]      newest,
    input  logic [31:0]      seg_sign,
    input  logic [31:0]      seg_mask,
    input  logic             span_ready,
    input  logic             span_steady,

    input  logic             flags_write,
    input  logic             flags_read,
    input  logic             clear_wait,

    output logic [3:0]       eligible,
    output logic             read_wait
);

    // Wait check
    logic [3:0] fraction;
    logic [3:0] far_ahead;

    for (genvar sensor = 0; sensor < 4; sensor++) begin : g_wait
        logic [31:0] newest_diff;
        logic        ahead;
        logic        two_ahead;

        always_ff @(posedge pend_clk[sensor]) begin
            fraction[sensor] <= |(input_time[sensor] & ~(32'hFFFF_FFFF << knot_shift));
        end

        assign newest_diff = pend_seg[sensor] - newest;
        assign ahead       = ~|(newest_diff & seg_sign);
        assign two_ahead   = |(newest_diff & seg_mask & 32'hFFFF_FFFE);

        always_ff @(posedge clk) begin
            far_ahead[sensor] <= ahead & (two_ahead | (newest_diff[0] & fraction[sensor]));
        end
    end

    assign eligible = pend_ready & ~far_ahead;

    // Wait flag
    logic       check_settled;
    logic [3:0] waiting;
    logic [3:0] wait_start;
    logic       knot_wait_set;
    logic       status_wait;

    assign check_settled = span_ready & span_steady;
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
