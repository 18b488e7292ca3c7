// ----------------------------------------------------------------------------
// new.sv   ECO b's wait decision as the patch builds it, for the identity proof
// ----------------------------------------------------------------------------

// far_d is far_ahead as the arbiter of ECO b forms it from two registers,
// written here from their inputs: the span check's compare (wait_past, the
// input of past_newest) and wait_clear, which holds that n' is none of the
// three segments just above the compare's limit. The proof shows far_d equal
// to old.sv's for every segment, NEWEST, fraction and write.
module far (
    input  logic [31:0] pend_seg,
    input  logic [31:0] newest,
    input  logic        fraction,
    input  logic        knot_write,
    output logic        far_d
);
    logic [31:0]        distance;
    logic signed [32:0] distance_signed;
    logic               past_now;
    logic               past_next;
    logic [3:0][31:0]   limit_segment;
    logic [3:0]         at_limit;
    logic               eq_low;
    logic               eq_mid;
    logic               eq_high;
    logic               wait_past;
    logic               wait_clear;

    assign distance        = pend_seg - newest;
    assign distance_signed = 33'($signed(distance));
    assign past_now        = distance_signed >= -33'sd1;
    assign past_next       = distance_signed >= 33'sd0;

    for (genvar limit = 0; limit < 4; limit++) begin : g_limit
        assign limit_segment[limit] = newest + 32'(limit) - 32'd1;
        assign at_limit[limit]      = pend_seg == limit_segment[limit];
    end

    assign eq_low     = knot_write ? at_limit[1] : at_limit[0];
    assign eq_mid     = knot_write ? at_limit[2] : at_limit[1];
    assign eq_high    = knot_write ? at_limit[3] : at_limit[2];
    assign wait_past  = knot_write ? past_next : past_now;
    assign wait_clear = !(eq_low | eq_mid | (eq_high & !fraction));
    assign far_d      = wait_past & wait_clear;
endmodule
