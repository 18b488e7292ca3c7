// ----------------------------------------------------------------------------
// new.sv   ECO b's wait decision as the patch builds it, for the identity proof
// ----------------------------------------------------------------------------

// far_d is far_ahead as the arbiter of ECO b forms it from two registers,
// written here from their inputs: the span check's compare (wait_past, the
// input of past_newest) and wait_clear, which holds that the offset is none of
// the three limits just above it. Each equal compare takes the segment's low
// bits against NEWEST - 1 to NEWEST + 2; in the arbiter NEWEST is a register
// of its own and equals window_base + back except in the cycle after CTRL
// changes K. The proof shows far_d equal to old.sv's for every segment,
// window base, knot shift, fraction, write and value of below_window.
module far (
    input  logic [31:0] pend_seg,
    input  logic [31:0] window_base,
    input  logic [4:0]  knot_shift,
    input  logic        fraction,
    input  logic        knot_write,
    input  logic        below_window,
    output logic        far_d
);
    logic [31:0] window_mask;
    logic signed [32:0] window_back, newest_limit, offset_signed;
    logic [31:0] offset;
    logic at_bottom, past_now, past_next;
    assign window_mask   = 32'hFFFF_FFFF >> knot_shift;
    assign window_back   = (knot_shift <= 5'd23) ? 33'(32'h8000_0000 >> knot_shift)
                                                 : 33'(32'hFFFF_FFFF >> knot_shift) - 33'sd2;
    assign newest_limit  = window_back - 33'sd1;
    assign offset        = (pend_seg - window_base) & window_mask;
    assign offset_signed = $signed({1'b0, offset});
    assign at_bottom     = offset == 32'd0;
    assign past_now      = offset_signed >= newest_limit;
    assign past_next     = at_bottom | (offset_signed >= window_back);
    // window_base is NEWEST - back in the arbiter, and the limits back - 1
    // to back + 2 are the segments NEWEST - 1 to NEWEST + 2
    logic [31:0]      newest;
    logic [3:0][31:0] limit_segment;
    logic [3:0]       limit_inside;
    logic [3:0]       at_limit;
    logic             at_zero;
    logic             eq_low;
    logic             eq_mid;
    logic             eq_high;
    logic             wrap;
    logic             wait_past;
    logic             wait_clear;
    assign newest = window_base + 32'(window_back);
    for (genvar limit = 0; limit < 4; limit++) begin : g_limit
        assign limit_segment[limit] = newest + 32'(limit) - 32'd1;
        assign limit_inside[limit]  = (limit >= 2) | !window_back[32];
        assign at_limit[limit]      = limit_inside[limit]
                                    & ~|((pend_seg ^ limit_segment[limit]) & window_mask);
    end
    assign at_zero    = ~|((pend_seg ^ window_base) & window_mask);
    assign wrap       = knot_write & at_zero;
    assign eq_low     = knot_write ? at_limit[1] : at_limit[0];
    assign eq_mid     = knot_write ? at_limit[2] : at_limit[1];
    assign eq_high    = knot_write ? at_limit[3] : at_limit[2];
    assign wait_past  = knot_write ? past_next : past_now;
    assign wait_clear = !wrap & !below_window & !(eq_low | eq_mid | (eq_high & !fraction));
    assign far_d      = wait_past & wait_clear;
endmodule
