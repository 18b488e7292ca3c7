// ----------------------------------------------------------------------------
// rip_cordic.sv   Vectoring CORDIC with gain removal
// ----------------------------------------------------------------------------

module rip_cordic #(
    parameter bit PREROTATE  = 1'b0,
    parameter int PASS_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  advance,

    input  logic                  in_valid,
    input  logic signed [21:0]    in_x,
    input  logic signed [21:0]    in_y,
    input  logic [PASS_WIDTH-1:0] in_pass,

    output logic                  out_valid,
    output logic [15:0]           out_angle,
    output logic [19:0]           out_magnitude,
    output logic [PASS_WIDTH-1:0] out_pass
);

    localparam int STAGES = 8;

    // Arctangent table, 2^20 per turn
    localparam logic [19:0] ATAN [16] = '{
        20'd131072, 20'd77376, 20'd40884, 20'd20753,
        20'd10417,  20'd5213,  20'd2607,  20'd1304,
        20'd652,    20'd326,   20'd163,   20'd81,
        20'd41,     20'd20,    20'd10,    20'd5
    };

    // Reciprocal of the CORDIC gain, 2^16 scale
    localparam logic [15:0] GAIN_INVERSE = 16'd39797;

    // ------------------------------------------------------------------------
    // Valid chain
    // ------------------------------------------------------------------------

    logic valid_clk;

    rip_clock_gate u_gate_valid (
        .clk     (clk),
        .enable  (advance | !rst_n),
        .scan_en (scan_en),
        .gclk    (valid_clk)
    );

    logic                  stage_valid [STAGES+1];
    logic signed [21:0]    stage_x     [STAGES+1];
    logic signed [21:0]    stage_y     [STAGES+1];
    logic [19:0]           stage_z     [STAGES+1];
    logic [PASS_WIDTH-1:0] stage_pass  [STAGES+1];

    // ------------------------------------------------------------------------
    // Pre-rotation into the right half plane
    // ------------------------------------------------------------------------

    if (PREROTATE) begin : g_prerotate

        logic pre_clk;

        rip_clock_gate u_gate_pre (
            .clk     (clk),
            .enable  (advance & in_valid),
            .scan_en (scan_en),
            .gclk    (pre_clk)
        );

        logic                  valid_q;
        logic signed [21:0]    x_q;
        logic signed [21:0]    y_q;
        logic [19:0]           z_q;
        logic [PASS_WIDTH-1:0] pass_q;

        always_ff @(posedge valid_clk) begin
            if (!rst_n)
                valid_q <= 1'b0;
            else
                valid_q <= in_valid;
        end

        always_ff @(posedge pre_clk) begin
            x_q    <= in_x[21] ? -in_x : in_x;
            y_q    <= in_x[21] ? -in_y : in_y;
            z_q    <= in_x[21] ? 20'h80000 : 20'h00000;
            pass_q <= in_pass;
        end

        assign stage_valid[0] = valid_q;
        assign stage_x[0]     = x_q;
        assign stage_y[0]     = y_q;
        assign stage_z[0]     = z_q;
        assign stage_pass[0]  = pass_q;

    end else begin : g_direct

        assign stage_valid[0] = in_valid;
        assign stage_x[0]     = in_x;
        assign stage_y[0]     = in_y;
        assign stage_z[0]     = 20'h00000;
        assign stage_pass[0]  = in_pass;

    end

    // ------------------------------------------------------------------------
    // Iterations, two per stage
    // ------------------------------------------------------------------------

    for (genvar s = 0; s < STAGES; s++) begin : g_stage

        logic               stage_clk;
        logic signed [21:0] mid_x;
        logic signed [21:0] mid_y;
        logic [19:0]        mid_z;
        logic signed [21:0] next_x;
        logic signed [21:0] next_y;
        logic [19:0]        next_z;

        rip_clock_gate u_gate (
            .clk     (clk),
            .enable  (advance & stage_valid[s]),
            .scan_en (scan_en),
            .gclk    (stage_clk)
        );

        always_comb begin
            if (!stage_y[s][21]) begin
                mid_x = stage_x[s] + (stage_y[s] >>> (2*s));
                mid_y = stage_y[s] - (stage_x[s] >>> (2*s));
                mid_z = stage_z[s] + ATAN[2*s];
            end else begin
                mid_x = stage_x[s] - (stage_y[s] >>> (2*s));
                mid_y = stage_y[s] + (stage_x[s] >>> (2*s));
                mid_z = stage_z[s] - ATAN[2*s];
            end

            if (!mid_y[21]) begin
                next_x = mid_x + (mid_y >>> (2*s+1));
                next_y = mid_y - (mid_x >>> (2*s+1));
                next_z = mid_z + ATAN[2*s+1];
            end else begin
                next_x = mid_x - (mid_y >>> (2*s+1));
                next_y = mid_y + (mid_x >>> (2*s+1));
                next_z = mid_z - ATAN[2*s+1];
            end
        end

        logic                  valid_q;
        logic signed [21:0]    x_q;
        logic signed [21:0]    y_q;
        logic [19:0]           z_q;
        logic [PASS_WIDTH-1:0] pass_q;

        always_ff @(posedge valid_clk) begin
            if (!rst_n)
                valid_q <= 1'b0;
            else
                valid_q <= stage_valid[s];
        end

        always_ff @(posedge stage_clk) begin
            x_q    <= next_x;
            y_q    <= next_y;
            z_q    <= next_z;
            pass_q <= stage_pass[s];
        end

        assign stage_valid[s+1] = valid_q;
        assign stage_x[s+1]     = x_q;
        assign stage_y[s+1]     = y_q;
        assign stage_z[s+1]     = z_q;
        assign stage_pass[s+1]  = pass_q;

    end

    // ------------------------------------------------------------------------
    // Gain removal
    // ------------------------------------------------------------------------

    // x is never negative after the pre-rotation or for a non-negative input,
    // and stays below 2^21, so its low 21 bits are taken as unsigned.

    logic        gain_clk;
    logic [36:0] gain_product;

    rip_clock_gate u_gate_gain (
        .clk     (clk),
        .enable  (advance & stage_valid[STAGES]),
        .scan_en (scan_en),
        .gclk    (gain_clk)
    );

    assign gain_product = 37'(stage_x[STAGES][20:0]) * 37'(GAIN_INVERSE) + 37'd32768;

    always_ff @(posedge valid_clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= stage_valid[STAGES];
    end

    always_ff @(posedge gain_clk) begin
        out_magnitude <= gain_product[35:16];
        out_angle     <= stage_z[STAGES][19:4];
        out_pass      <= stage_pass[STAGES];
    end

endmodule
