// ----------------------------------------------------------------------------
// old.sv   ECO b's wait rule as one compare, for the identity proof
// ----------------------------------------------------------------------------

// far_d is the rule itself: with d = n' - NEWEST, a request waits while
// d >= 2, or d = 1 with a fraction, and after a knot write, when NEWEST is one
// higher, while d >= 3, or d = 2 with a fraction. The segment, NEWEST, the
// fraction and the write are free.
module far (
    input  logic [31:0] pend_seg,
    input  logic [31:0] newest,
    input  logic        fraction,
    input  logic        knot_write,
    output logic        far_d
);
    logic [31:0]        distance;
    logic signed [32:0] distance_signed;
    logic               far_now;
    logic               far_next;

    assign distance        = pend_seg - newest;
    assign distance_signed = 33'($signed(distance));

    assign far_now  = (distance_signed >= 33'sd2) | ((distance_signed == 33'sd1) & fraction);
    assign far_next = (distance_signed >= 33'sd3) | ((distance_signed == 33'sd2) & fraction);
    assign far_d    = knot_write ? far_next : far_now;
endmodule
