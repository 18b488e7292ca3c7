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

    // Each Booth row is kept as 20 bits with its sign bit inverted, which
    // adds 2^19 to the row. This constant takes the nine 2^(19 + 2i) off
    // again, modulo 2^38.
    localparam logic [37:0] ROW_SIGNS = 38'h35_5558_0000;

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
    logic signed [15:0] operand_offset;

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

    // Only lanes that form a translation row carry the offset b
    if (OFFSET) begin : g_offset
        always_ff @(posedge clk) begin
            operand_offset <= issue_offset;
        end
    end else begin : g_no_offset
        logic unused_offset;

        assign unused_offset  = ^issue_offset;
        assign operand_offset = '0;
    end

    // ------------------------------------------------------------------------
    // Booth rows
    // ------------------------------------------------------------------------

    // Radix-4 digits of b. A negated product flips the sign of every digit,
    // so the lane needs no separate negation.
    logic [18:0] multiplier_bits;
    logic [37:0] booth_row [9];
    logic [37:0] sign_row;

    assign multiplier_bits = {operand_b, 1'b0};

    for (genvar digit = 0; digit < 9; digit++) begin : g_booth
        logic [2:0]  triplet;
        logic        single;
        logic        double;
        logic        minus;
        logic [19:0] chosen;
        logic [19:0] row;

        assign triplet = multiplier_bits[2 * digit +: 3];
        assign single  = triplet[1] ^ triplet[0];
        assign double  = (triplet == 3'b100) | (triplet == 3'b011);
        assign minus   = triplet[2] ^ operand_negate;
        assign chosen  = ({20{single}} & {{2{operand_a[17]}}, operand_a}) | ({20{double}} & {operand_a[17], operand_a, 1'b0});
        assign row     = chosen ^ {20{minus}};

        assign booth_row[digit] = 38'({~row[19], row[18:0]}) << (2 * digit);
    end

    // The +1 of each negated row sits at its lowest bit
    always_comb begin
        sign_row = ROW_SIGNS;
        for (int digit = 0; digit < 9; digit++) begin
            sign_row[2 * digit] = multiplier_bits[2 * digit + 2] ^ operand_negate;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate in carry-save form
    // ------------------------------------------------------------------------

    logic [37:0] accumulator_sum;
    logic [37:0] accumulator_carry;
    logic [37:0] start;
    logic [37:0] base_sum;
    logic [37:0] base_carry;

    // Rounding constant of each mode, added once with the first product
    always_comb begin
        case (operand_round)
            ROUND_Q17:   start = 38'sd65536;
            ROUND_W:     start = START_W;
            ROUND_ENTRY: start = 38'sd131072;
            ROUND_SHIFT: start = 38'sd32768 + (38'(operand_offset) <<< 16);
            default:     start = 38'sd32768;
        endcase
    end

    assign base_sum   = operand_first ? start : accumulator_sum;
    assign base_carry = operand_first ? '0 : accumulator_carry;

    // Twelve rows reduced to two by five levels of 3:2 compressors. Bits
    // carried out of bit 37 are dropped, as the sum is taken modulo 2^38.
    function automatic logic [75:0] compress(input logic [37:0] x, input logic [37:0] y, input logic [37:0] z);
        logic [37:0] sum;
        logic [37:0] carry;

        sum   = x ^ y ^ z;
        carry = (x & y) | (x & z) | (y & z);
        return {sum, carry[36:0], 1'b0};
    endfunction

    logic [37:0] level1 [8];
    logic [37:0] level2 [6];
    logic [37:0] level3 [4];
    logic [37:0] level4 [3];
    logic [37:0] next_sum;
    logic [37:0] next_carry;

    assign {level1[0], level1[1]} = compress(booth_row[0], booth_row[1], booth_row[2]);
    assign {level1[2], level1[3]} = compress(booth_row[3], booth_row[4], booth_row[5]);
    assign {level1[4], level1[5]} = compress(booth_row[6], booth_row[7], booth_row[8]);
    assign {level1[6], level1[7]} = compress(sign_row, base_sum, base_carry);

    assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    assign level2[4]              = level1[6];
    assign level2[5]              = level1[7];

    assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    assign {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5]);

    assign {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    assign level4[2]              = level3[3];

    assign {next_sum, next_carry} = compress(level4[0], level4[1], level4[2]);

    logic         accumulate_valid;
    logic         accumulate_last;
    logic [2:0]   accumulate_round;
    source_t      accumulate_dest;

    always_ff @(posedge clk) begin
        accumulator_sum   <= next_sum;
        accumulator_carry <= next_carry;
        accumulate_last   <= operand_last;
        accumulate_round  <= operand_round;
        accumulate_dest   <= operand_dest;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accumulate_valid <= 1'b0;
        end else begin
            accumulate_valid <= operand_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Round and saturate
    // ------------------------------------------------------------------------

    logic signed [37:0] total;

    assign total = accumulator_sum + accumulator_carry;

    logic total_over_33;
    logic total_over_34;
    logic total_over_31;

    assign total_over_33 = total[37:33] != {5{total[33]}};
    assign total_over_34 = total[37:34] != {4{total[34]}};
    assign total_over_31 = total[37:31] != {7{total[31]}};

    always_comb begin
        case (accumulate_round)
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

    assign result_valid = accumulate_valid & accumulate_last;
    assign result_dest  = accumulate_dest;

endmodule
