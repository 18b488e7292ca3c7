// ----------------------------------------------------------------------------
// rip_spline_basis.sv   Cubic B-spline basis and cumulative weights
// ----------------------------------------------------------------------------

module rip_spline_basis (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               load,
    input  logic        [15:0] u,
    input  logic signed [17:0] u2,
    input  logic signed [17:0] u3,
    output logic signed [17:0] b0,
    output logic signed [17:0] b1,
    output logic signed [17:0] b2,
    output logic signed [17:0] b3,
    output logic signed [17:0] c1,
    output logic signed [17:0] c2,
    output logic signed [17:0] c3
);

    // ------------------------------------------------------------------------
    // Basis weights
    // ------------------------------------------------------------------------

    // The weights 32768 and 65536 are shifts, so each B_j needs only the one
    // product 10923 * U3. Its constant multiplier stays here, beside the four
    // sums, and not on the shared multipliers.
    logic signed [31:0] scaled_u3;
    logic signed [33:0] sum0;
    logic signed [19:0] sum1;
    logic signed [19:0] sum2;
    logic signed [17:0] next_b0;
    logic signed [17:0] next_b1;
    logic signed [17:0] next_b2;
    logic signed [17:0] next_b3;
    logic signed [17:0] u1;

    assign u1        = 18'(u);
    assign scaled_u3 = 32'sd10923 * 32'(u3);

    // Each weight is one sum with its constant folded in, so that no adder
    // follows the rounding shift.
    // B0 = rnd(10923 * 65536 - 32768 U1 + 32768 U2 - 10923 U3, 16)
    assign sum0    = 34'sd715849728 + ((34'(u2) - 34'(u1)) <<< 15) - 34'(scaled_u3) + 34'sd32768;
    assign next_b0 = 18'(sum0 >>> 16);

    // B1 = 43691 - U2 + rnd(32768 U3, 16)
    assign sum1    = 20'sd87382 - (20'(u2) <<< 1) + 20'(u3) + 20'sd1;
    assign next_b1 = 18'(sum1 >>> 1);

    // B2 = 10923 + rnd(32768 (U1 + U2 - U3), 16)
    assign sum2    = 20'sd21846 + 20'(u1) + 20'(u2) - 20'(u3) + 20'sd1;
    assign next_b2 = 18'(sum2 >>> 1);

    // B3 = rnd(10923 U3, 16)
    assign next_b3 = 18'((scaled_u3 + 32'sd32768) >>> 16);

    logic basis_clk;

    rip_clock_gate u_basis_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (basis_clk)
    );

    always_ff @(posedge basis_clk) begin
        b0 <= next_b0;
        b1 <= next_b1;
        b2 <= next_b2;
        b3 <= next_b3;
    end

    // ------------------------------------------------------------------------
    // Cumulative weights
    // ------------------------------------------------------------------------

    // Formed in the operand path of the multipliers, without a register stage
    assign c3 = b3;
    assign c2 = b2 + b3;
    assign c1 = b1 + b2 + b3;

endmodule
