// ----------------------------------------------------------------------------
// rip_transform.sv   3x4 point transform by the group pose
// ----------------------------------------------------------------------------

module rip_transform (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                advance,

    input  logic [191:0]        pose_slot0,
    input  logic [191:0]        pose_slot1,

    input  logic                in_valid,
    input  logic                in_slot,
    input  logic                in_last,
    input  logic [1:0]          in_flags,
    input  logic signed [15:0]  in_x,
    input  logic signed [15:0]  in_y,
    input  logic signed [15:0]  in_z,

    output logic                out_valid,
    output logic                out_slot,
    output logic                out_last,
    output logic [1:0]          out_flags,
    output logic signed [17:0]  out_x0,
    output logic signed [17:0]  out_x1,
    output logic signed [17:0]  out_x2
);

    // ------------------------------------------------------------------------
    // Stage clocks
    // ------------------------------------------------------------------------

    logic valid_clk;
    logic stage_a_clk;
    logic stage_b_clk;
    logic a_valid;

    rip_clock_gate u_gate_valid (
        .clk     (clk),
        .enable  (advance | !rst_n),
        .scan_en (scan_en),
        .gclk    (valid_clk)
    );

    rip_clock_gate u_gate_a (
        .clk     (clk),
        .enable  (advance & in_valid),
        .scan_en (scan_en),
        .gclk    (stage_a_clk)
    );

    rip_clock_gate u_gate_b (
        .clk     (clk),
        .enable  (advance & a_valid),
        .scan_en (scan_en),
        .gclk    (stage_b_clk)
    );

    // ------------------------------------------------------------------------
    // Stage A: nine products split by operand byte, summed per row
    // ------------------------------------------------------------------------

    // Each 16 x 16 product is formed as a low-byte and a high-byte half and the
    // halves of a row are summed separately, so the full add is left to stage B.

    logic [191:0]       rotation_pose;
    logic signed [15:0] rotation [3][3];
    logic signed [15:0] point [3];
    logic signed [24:0] product_low [3][3];
    logic signed [23:0] product_high [3][3];
    logic signed [26:0] row_low [3];
    logic signed [25:0] row_high [3];

    assign rotation_pose = in_slot ? pose_slot1 : pose_slot0;

    assign point[0] = in_x;
    assign point[1] = in_y;
    assign point[2] = in_z;

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            row_low[r]  = '0;
            row_high[r] = '0;
            for (int c = 0; c < 3; c++) begin
                rotation[r][c]     = rotation_pose[16*(3*r+c) +: 16];
                product_low[r][c]  = rotation[r][c] * $signed({1'b0, point[c][7:0]});
                product_high[r][c] = rotation[r][c] * $signed(point[c][15:8]);
                row_low[r]         = row_low[r] + 27'(product_low[r][c]);
                row_high[r]        = row_high[r] + 26'(product_high[r][c]);
            end
        end
    end

    logic               a_slot;
    logic               a_last;
    logic [1:0]         a_flags;
    logic signed [26:0] a_row_low [3];
    logic signed [25:0] a_row_high [3];

    always_ff @(posedge valid_clk) begin
        if (!rst_n)
            a_valid <= 1'b0;
        else
            a_valid <= in_valid;
    end

    always_ff @(posedge stage_a_clk) begin
        a_slot  <= in_slot;
        a_last  <= in_last;
        a_flags <= in_flags;
        for (int r = 0; r < 3; r++) begin
            a_row_low[r]  <= row_low[r];
            a_row_high[r] <= row_high[r];
        end
    end

    // ------------------------------------------------------------------------
    // Stage B: add halves and translation, round, saturate
    // ------------------------------------------------------------------------

    logic [191:0]       translation_pose;
    logic signed [15:0] translation [3];
    logic signed [34:0] row_sum [3];
    logic signed [20:0] row_shifted [3];
    logic signed [17:0] row_result [3];

    assign translation_pose = a_slot ? pose_slot1 : pose_slot0;

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            translation[r] = translation_pose[16*(9+r) +: 16];
            row_sum[r]     = (35'(a_row_high[r]) <<< 8)
                           + 35'(a_row_low[r])
                           + (35'(translation[r]) <<< 14)
                           + 35'sd8192;
            row_shifted[r] = 21'(row_sum[r] >>> 14);
            if (row_shifted[r] > 21'sd131071)
                row_result[r] = 18'sd131071;
            else if (row_shifted[r] < -21'sd131072)
                row_result[r] = -18'sd131072;
            else
                row_result[r] = 18'(row_shifted[r]);
        end
    end

    always_ff @(posedge valid_clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= a_valid;
    end

    always_ff @(posedge stage_b_clk) begin
        out_slot  <= a_slot;
        out_last  <= a_last;
        out_flags <= a_flags;
        out_x0    <= row_result[0];
        out_x1    <= row_result[1];
        out_x2    <= row_result[2];
    end

endmodule
