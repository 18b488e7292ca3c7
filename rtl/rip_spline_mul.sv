// ----------------------------------------------------------------------------
// rip_spline_mul.sv   Pipelined 18 x 18 multiply-accumulate lane
// ----------------------------------------------------------------------------

module rip_spline_mul
    import rip_spline_pkg::*;
#(
    parameter bit OFFSET = 1'b0
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               issue_valid,
    input  logic signed [17:0] issue_a,
    input  logic signed [17:0] issue_b,
    input  logic               issue_negate,
    input  logic               issue_first,
    input  logic               issue_last,
    input  logic [2:0]         issue_round,
    input  source_t            issue_dest,
    input  logic signed [15:0] issue_offset,

    output logic               result_valid,
    output source_t            result_dest,
    output logic signed [17:0] result
);

    // The W mode subtracts the three squares H*H from this start. The sum
    // shifted right by 17 and clamped at 0 then equals 65536 - ((S + 1) >>> 1)
    // with S = sat18(rnd(H*H, 16)), the saturation of S included.
    localparam logic signed [37:0] START_W = 38'sd8589967359;

    // ------------------------------------------------------------------------
    // Operand stage
    // ------------------------------------------------------------------------

    logic signed [17:0] operand_a;
    logic signed [17:0] operand_b;
    logic               operand_valid;
    logic               operand_negate;
    logic               operand_first;
    logic               operand_last;
    logic [2:0]         operand_round;
    source_t            operand_dest;

    always_ff @(posedge clk) begin
        operand_a      <= issue_a;
        operand_b      <= issue_b;
        operand_negate <= issue_negate;
        operand_first  <= issue_first;
        operand_last   <= issue_last;
        operand_round  <= issue_round;
        operand_dest   <= issue_dest;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= issue_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Partial product stage
    // ------------------------------------------------------------------------

    // The product is split on the multiplier b into a signed upper and an
    // unsigned lower 9 bits, so that each half fits one cycle at SS.
    logic signed [26:0] upper_product;
    logic signed [27:0] lower_product;

    assign upper_product = operand_a * $signed(operand_b[17:9]);
    assign lower_product = operand_a * $signed({1'b0, operand_b[8:0]});

    // A negated product is carried as the ones' complement of both halves.
    // The accumulate stage adds back the ones below the upper half and two.
    logic signed [27:0] partial_upper;
    logic signed [27:0] partial_lower;
    logic               partial_valid;
    logic               partial_negate;
    logic               partial_first;
    logic               partial_last;
    logic [2:0]         partial_round;
    source_t            partial_dest;
    logic signed [15:0] partial_offset;

    always_ff @(posedge clk) begin
        partial_upper  <= {upper_product[26], upper_product} ^ {28{operand_negate}};
        partial_lower  <= lower_product ^ {28{operand_negate}};
        partial_negate <= operand_negate;
        partial_first  <= operand_first;
        partial_last   <= operand_last;
        partial_round  <= operand_round;
        partial_dest   <= operand_dest;
    end

    // Only lanes that form a translation row carry the offset b
    if (OFFSET) begin : g_offset
        logic signed [15:0] operand_offset;

        always_ff @(posedge clk) begin
            operand_offset <= issue_offset;
            partial_offset <= operand_offset;
        end
    end else begin : g_no_offset
        logic unused_offset;

        assign unused_offset  = ^issue_offset;
        assign partial_offset = '0;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= operand_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate and round
    // ------------------------------------------------------------------------

    logic signed [37:0] start;
    logic signed [37:0] base;
    logic signed [37:0] upper_term;
    logic signed [37:0] lower_term;
    logic signed [37:0] carry_term;
    logic signed [37:0] total;
    logic signed [37:0] accumulator;

    // Rounding constant of each mode, added once with the first product
    always_comb begin
        case (partial_round)
            ROUND_Q17:   start = 38'sd65536;
            ROUND_W:     start = START_W;
            ROUND_ENTRY: start = 38'sd131072;
            ROUND_SHIFT: start = 38'sd32768 + (38'(partial_offset) <<< 16);
            default:     start = 38'sd32768;
        endcase
    end

    assign base       = partial_first ? start : accumulator;
    assign upper_term = {{1{partial_upper[27]}}, partial_upper, {9{partial_negate}}};
    assign lower_term = 38'(partial_lower);
    assign carry_term = {36'd0, partial_negate, 1'b0};
    assign total      = base + upper_term + lower_term + carry_term;

    always_ff @(posedge clk) begin
        accumulator <= total;
    end

    // Value of the finished sum
    logic total_over_33;
    logic total_over_34;
    logic total_over_31;

    assign total_over_33 = total[37:33] != {5{total[33]}};
    assign total_over_34 = total[37:34] != {4{total[34]}};
    assign total_over_31 = total[37:31] != {7{total[31]}};

    always_comb begin
        case (partial_round)
            ROUND_Q17: begin
                result = total_over_34 ? {total[37], {17{!total[37]}}} : total[34:17];
            end
            ROUND_W: begin
                result = total[37] ? 18'sd0 : total[34:17];
            end
            ROUND_ENTRY: begin
                result = total_over_33 ? {{3{total[37]}}, {15{!total[37]}}} : {{2{total[33]}}, total[33:18]};
            end
            ROUND_SHIFT: begin
                result = total_over_31 ? {{3{total[37]}}, {15{!total[37]}}} : {{2{total[31]}}, total[31:16]};
            end
            default: begin
                result = total_over_33 ? {total[37], {17{!total[37]}}} : total[33:16];
            end
        endcase
    end

    assign result_valid = partial_valid & partial_last;
    assign result_dest  = partial_dest;

endmodule
