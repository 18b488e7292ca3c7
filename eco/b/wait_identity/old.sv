// ----------------------------------------------------------------------------
// old.sv   ECO b's wait decision as first written, for the identity proof
// ----------------------------------------------------------------------------

// far_d is the input that far_ahead took when the wait was one register:
// a magnitude compare of the request's offset against back + 2 (now) or
// back + 3 (after a knot write), or the offset just below with a fraction.
// A request at offset 0 in the cycle of a write, or one that below_window
// marks, does not wait. window_back and window_mask are formed from
// knot_shift as the arbiter's registers are, and pend_seg, window_base, the
// fraction, the write and below_window are free.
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
    logic signed [32:0] wait_limit;
    logic               far_now;
    logic               far_next;
    assign wait_limit = window_back + 33'sd2;
    assign far_now    = (offset_signed >= wait_limit)
                      | ((offset_signed == wait_limit - 33'sd1) & fraction);
    assign far_next   = !at_bottom
                      & ((offset_signed >= wait_limit + 33'sd1)
                         | ((offset_signed == wait_limit) & fraction));
    assign far_d      = !below_window & (knot_write ? far_next : far_now);
endmodule
