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
    input  logic [3:0][31:0]        offset,
    input  logic signed [32:0]      window_back,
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
    logic [3:0]         fraction;
    logic [3:0]         far_ahead;
    logic signed [32:0] wait_limit;

    assign wait_limit = window_back + 33'sd2;

    for (genvar sensor = 0; sensor < 4; sensor++) begin : g_wait
        logic signed [32:0] offset_signed;
        logic               far_now;
        logic               far_next;

        always_ff @(posedge pend_clk[sensor]) begin
            fraction[sensor] <= |(input_time[sensor] & ~(32'hFFFF_FFFF << knot_shift));
        end

        assign offset_signed = $signed({1'b0, offset[sensor]});
        assign far_now       = (offset_signed >= wait_limit)
                             | ((offset_signed == wait_limit - 33'sd1) & fraction[sensor]);
        assign far_next      = (offset[sensor] == 32'd0)
                             | (offset_signed >= wait_limit + 33'sd1)
                             | ((offset_signed == wait_limit) & fraction[sensor]);

        always_ff @(posedge clk) begin
            far_ahead[sensor] <= knot_write ? far_next : far_now;
        end
    end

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
