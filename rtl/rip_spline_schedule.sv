// ----------------------------------------------------------------------------
// rip_spline_schedule.sv   Multiplier operations by schedule phase
// ----------------------------------------------------------------------------

module rip_spline_schedule
    import rip_spline_pkg::*;
(
    input  logic [4:0]      phase,
    input  logic [AGES-1:0] active,
    output step_t           step [MULTIPLIERS]
);

    localparam step_t IDLE = '0;

    localparam logic PLUS  = 1'b0;
    localparam logic MINUS = 1'b1;

    // Position of a product in its sum: {first, last}
    localparam logic [1:0] ONLY   = 2'b11;
    localparam logic [1:0] FIRST  = 2'b10;
    localparam logic [1:0] MIDDLE = 2'b00;
    localparam logic [1:0] LAST   = 2'b01;

    function automatic step_t op(
        input logic       live,
        input source_t    left,
        input source_t    right,
        input logic       negate,
        input logic [1:0] place,
        input logic [2:0] round,
        input source_t    dest
    );
        op.valid  = live;
        op.a      = left;
        op.b      = right;
        op.negate = negate;
        op.first  = place[1];
        op.last   = place[0];
        op.round  = round;
        op.dest   = dest;
    endfunction

    // ------------------------------------------------------------------------
    // Operations of each multiplier
    // ------------------------------------------------------------------------

    // Each line is one product: phase residue, the age of the request that
    // owns it, operands, sign, place in its sum, rounding and destination.
    // The table is written by scripts/spline/write_rtl.py from the solved
    // schedule in scripts/spline/schedule.json and is regenerated, not
    // edited by hand.
    always_comb begin
        case (phase)
            5'd0:   step[0] = op(active[1], SRC_W3,      SRC_W2,      PLUS,  LAST,   ROUND_Q16,   SRC_G_W);
            5'd1:   step[0] = op(active[0], SRC_U,       SRC_U,       PLUS,  ONLY,   ROUND_Q16,   SRC_U2);
            5'd4:   step[0] = op(active[0], SRC_U,       SRC_U2,      PLUS,  ONLY,   ROUND_Q16,   SRC_U3);
            5'd6:   step[0] = op(active[1], SRC_A_01,    SRC_POS_Y,   PLUS,  FIRST,  ROUND_SHIFT, SRC_T_0);
            5'd7:   step[0] = op(active[1], SRC_A_00,    SRC_POS_X,   PLUS,  MIDDLE, ROUND_SHIFT, SRC_T_0);
            5'd8:   step[0] = op(active[1], SRC_A_02,    SRC_POS_Z,   PLUS,  LAST,   ROUND_SHIFT, SRC_T_0);
            5'd9:   step[0] = op(active[1], SRC_R_Y,     SRC_R_Y,     PLUS,  ONLY,   ROUND_Q16,   SRC_P_YY);
            5'd10:  step[0] = op(active[1], SRC_R_W,     SRC_R_Z,     PLUS,  ONLY,   ROUND_Q16,   SRC_P_WZ);
            5'd11:  step[0] = op(active[1], SRC_R_Y,     SRC_R_Z,     PLUS,  ONLY,   ROUND_Q16,   SRC_P_YZ);
            5'd12:  step[0] = op(active[1], SRC_A_00,    SRC_M_00,    PLUS,  FIRST,  ROUND_ENTRY, SRC_OUT_00);
            5'd13:  step[0] = op(active[1], SRC_A_01,    SRC_M_10,    PLUS,  MIDDLE, ROUND_ENTRY, SRC_OUT_00);
            5'd14:  step[0] = op(active[1], SRC_A_02,    SRC_M_20,    PLUS,  LAST,   ROUND_ENTRY, SRC_OUT_00);
            5'd15:  step[0] = op(active[1], SRC_A_02,    SRC_M_22,    PLUS,  FIRST,  ROUND_ENTRY, SRC_OUT_02);
            5'd16:  step[0] = op(active[1], SRC_A_01,    SRC_M_12,    PLUS,  MIDDLE, ROUND_ENTRY, SRC_OUT_02);
            5'd17:  step[0] = op(active[1], SRC_A_00,    SRC_M_02,    PLUS,  LAST,   ROUND_ENTRY, SRC_OUT_02);
            5'd19:  step[0] = op(active[0], SRC_H3_Z,    SRC_H2_Z,    MINUS, FIRST,  ROUND_Q16,   SRC_G_W);
            5'd20:  step[0] = op(active[0], SRC_H3_Y,    SRC_H2_Y,    MINUS, MIDDLE, ROUND_Q16,   SRC_G_W);
            5'd21:  step[0] = op(active[0], SRC_H3_X,    SRC_H2_X,    MINUS, MIDDLE, ROUND_Q16,   SRC_G_W);
            default: step[0] = IDLE;
        endcase
    end

    always_comb begin
        case (phase)
            5'd0:   step[1] = op(active[1], SRC_B0,      SRC_K0_X,    PLUS,  FIRST,  ROUND_Q16,   SRC_POS_X);
            5'd1:   step[1] = op(active[1], SRC_K1_X,    SRC_B1,      PLUS,  MIDDLE, ROUND_Q16,   SRC_POS_X);
            5'd2:   step[1] = op(active[1], SRC_B2,      SRC_K2_X,    PLUS,  MIDDLE, ROUND_Q16,   SRC_POS_X);
            5'd3:   step[1] = op(active[1], SRC_K3_X,    SRC_B3,      PLUS,  LAST,   ROUND_Q16,   SRC_POS_X);
            5'd4:   step[1] = op(active[1], SRC_G_W,     SRC_F_X,     PLUS,  FIRST,  ROUND_Q16,   SRC_R_X);
            5'd5:   step[1] = op(active[1], SRC_G_Z,     SRC_F_Y,     PLUS,  MIDDLE, ROUND_Q16,   SRC_R_X);
            5'd6:   step[1] = op(active[1], SRC_G_X,     SRC_F_W,     PLUS,  MIDDLE, ROUND_Q16,   SRC_R_X);
            5'd7:   step[1] = op(active[1], SRC_G_Y,     SRC_F_Z,     MINUS, LAST,   ROUND_Q16,   SRC_R_X);
            5'd8:   step[1] = op(active[0], SRC_D_Z,     SRC_C1,      PLUS,  ONLY,   ROUND_Q17,   SRC_H1_Z);
            5'd9:   step[1] = op(active[1], SRC_R_Z,     SRC_R_Z,     PLUS,  ONLY,   ROUND_Q16,   SRC_P_ZZ);
            5'd10:  step[1] = op(active[0], SRC_D_X,     SRC_C3,      PLUS,  ONLY,   ROUND_Q17,   SRC_H3_X);
            5'd11:  step[1] = op(active[1], SRC_R_Z,     SRC_R_X,     PLUS,  ONLY,   ROUND_Q16,   SRC_P_XZ);
            5'd12:  step[1] = op(active[1], SRC_A_10,    SRC_M_00,    PLUS,  FIRST,  ROUND_ENTRY, SRC_OUT_10);
            5'd13:  step[1] = op(active[1], SRC_A_11,    SRC_M_10,    PLUS,  MIDDLE, ROUND_ENTRY, SRC_OUT_10);
            5'd14:  step[1] = op(active[1], SRC_A_12,    SRC_M_20,    PLUS,  LAST,   ROUND_ENTRY, SRC_OUT_10);
            5'd15:  step[1] = op(active[1], SRC_A_12,    SRC_M_22,    PLUS,  FIRST,  ROUND_ENTRY, SRC_OUT_12);
            5'd16:  step[1] = op(active[1], SRC_A_11,    SRC_M_12,    PLUS,  MIDDLE, ROUND_ENTRY, SRC_OUT_12);
            5'd17:  step[1] = op(active[1], SRC_A_10,    SRC_M_02,    PLUS,  LAST,   ROUND_ENTRY, SRC_OUT_12);
            5'd18:  step[1] = op(active[0], SRC_Q_X,     SRC_H1_Y,    PLUS,  FIRST,  ROUND_Q16,   SRC_F_Z);
            5'd19:  step[1] = op(active[0], SRC_Q_W,     SRC_H1_Z,    PLUS,  MIDDLE, ROUND_Q16,   SRC_F_Z);
            5'd20:  step[1] = op(active[0], SRC_Q_Y,     SRC_H1_X,    MINUS, MIDDLE, ROUND_Q16,   SRC_F_Z);
            5'd21:  step[1] = op(active[0], SRC_W1,      SRC_Q_Z,     PLUS,  LAST,   ROUND_Q16,   SRC_F_Z);
            default: step[1] = IDLE;
        endcase
    end

    always_comb begin
        case (phase)
            5'd0:   step[2] = op(active[1], SRC_H1_Y,    SRC_Q_Y,     MINUS, MIDDLE, ROUND_Q16,   SRC_F_W);
            5'd1:   step[2] = op(active[1], SRC_Q_Z,     SRC_H1_Z,    MINUS, MIDDLE, ROUND_Q16,   SRC_F_W);
            5'd2:   step[2] = op(active[1], SRC_W1,      SRC_Q_W,     PLUS,  LAST,   ROUND_Q16,   SRC_F_W);
            5'd3:   step[2] = op(active[1], SRC_G_W,     SRC_F_Z,     PLUS,  FIRST,  ROUND_Q16,   SRC_R_Z);
            5'd4:   step[2] = op(active[1], SRC_G_X,     SRC_F_Y,     MINUS, MIDDLE, ROUND_Q16,   SRC_R_Z);
            5'd5:   step[2] = op(active[1], SRC_G_Z,     SRC_F_W,     PLUS,  MIDDLE, ROUND_Q16,   SRC_R_Z);
            5'd6:   step[2] = op(active[1], SRC_G_Y,     SRC_F_X,     PLUS,  LAST,   ROUND_Q16,   SRC_R_Z);
            5'd8:   step[2] = op(active[0], SRC_D_X,     SRC_C1,      PLUS,  ONLY,   ROUND_Q17,   SRC_H1_X);
            5'd9:   step[2] = op(active[0], SRC_D_Z,     SRC_C2,      PLUS,  ONLY,   ROUND_Q17,   SRC_H2_Z);
            5'd10:  step[2] = op(active[0], SRC_D_Z,     SRC_C3,      PLUS,  ONLY,   ROUND_Q17,   SRC_H3_Z);
            5'd11:  step[2] = op(active[0], SRC_H1_Z,    SRC_H1_Z,    MINUS, FIRST,  ROUND_W,     SRC_W1);
            5'd12:  step[2] = op(active[0], SRC_H1_X,    SRC_H1_X,    MINUS, MIDDLE, ROUND_W,     SRC_W1);
            5'd13:  step[2] = op(active[0], SRC_H1_Y,    SRC_H1_Y,    MINUS, LAST,   ROUND_W,     SRC_W1);
            5'd14:  step[2] = op(active[1], SRC_M_01,    SRC_A_00,    PLUS,  FIRST,  ROUND_ENTRY, SRC_OUT_01);
            5'd15:  step[2] = op(active[1], SRC_M_11,    SRC_A_01,    PLUS,  MIDDLE, ROUND_ENTRY, SRC_OUT_01);
            5'd16:  step[2] = op(active[1], SRC_M_21,    SRC_A_02,    PLUS,  LAST,   ROUND_ENTRY, SRC_OUT_01);
            5'd17:  step[2] = op(active[0], SRC_W1,      SRC_Q_Y,     PLUS,  FIRST,  ROUND_Q16,   SRC_F_Y);
            5'd18:  step[2] = op(active[0], SRC_Q_X,     SRC_H1_Z,    MINUS, MIDDLE, ROUND_Q16,   SRC_F_Y);
            5'd19:  step[2] = op(active[0], SRC_Q_Z,     SRC_H1_X,    PLUS,  MIDDLE, ROUND_Q16,   SRC_F_Y);
            5'd20:  step[2] = op(active[0], SRC_H1_Y,    SRC_Q_W,     PLUS,  LAST,   ROUND_Q16,   SRC_F_Y);
            5'd21:  step[2] = op(active[0], SRC_Q_X,     SRC_H1_X,    MINUS, FIRST,  ROUND_Q16,   SRC_F_W);
            default: step[2] = IDLE;
        endcase
    end

    always_comb begin
        case (phase)
            5'd0:   step[3] = op(active[1], SRC_H3_Z,    SRC_W2,      PLUS,  MIDDLE, ROUND_Q16,   SRC_G_Z);
            5'd1:   step[3] = op(active[1], SRC_W3,      SRC_H2_Z,    PLUS,  LAST,   ROUND_Q16,   SRC_G_Z);
            5'd2:   step[3] = op(active[1], SRC_B0,      SRC_K0_Z,    PLUS,  FIRST,  ROUND_Q16,   SRC_POS_Z);
            5'd3:   step[3] = op(active[1], SRC_B1,      SRC_K1_Z,    PLUS,  MIDDLE, ROUND_Q16,   SRC_POS_Z);
            5'd4:   step[3] = op(active[1], SRC_B2,      SRC_K2_Z,    PLUS,  MIDDLE, ROUND_Q16,   SRC_POS_Z);
            5'd5:   step[3] = op(active[1], SRC_B3,      SRC_K3_Z,    PLUS,  LAST,   ROUND_Q16,   SRC_POS_Z);
            5'd6:   step[3] = op(active[1], SRC_A_10,    SRC_POS_X,   PLUS,  FIRST,  ROUND_SHIFT, SRC_T_1);
            5'd7:   step[3] = op(active[1], SRC_A_11,    SRC_POS_Y,   PLUS,  MIDDLE, ROUND_SHIFT, SRC_T_1);
            5'd8:   step[3] = op(active[1], SRC_A_12,    SRC_POS_Z,   PLUS,  LAST,   ROUND_SHIFT, SRC_T_1);
            5'd9:   step[3] = op(active[0], SRC_D_X,     SRC_C2,      PLUS,  ONLY,   ROUND_Q17,   SRC_H2_X);
            5'd10:  step[3] = op(active[0], SRC_B0,      SRC_K0_Y,    PLUS,  FIRST,  ROUND_Q16,   SRC_POS_Y);
            5'd11:  step[3] = op(active[0], SRC_B3,      SRC_K3_Y,    PLUS,  MIDDLE, ROUND_Q16,   SRC_POS_Y);
            5'd12:  step[3] = op(active[0], SRC_B1,      SRC_K1_Y,    PLUS,  MIDDLE, ROUND_Q16,   SRC_POS_Y);
            5'd13:  step[3] = op(active[0], SRC_B2,      SRC_K2_Y,    PLUS,  LAST,   ROUND_Q16,   SRC_POS_Y);
            5'd14:  step[3] = op(active[1], SRC_A_10,    SRC_M_01,    PLUS,  FIRST,  ROUND_ENTRY, SRC_OUT_11);
            5'd15:  step[3] = op(active[1], SRC_A_11,    SRC_M_11,    PLUS,  MIDDLE, ROUND_ENTRY, SRC_OUT_11);
            5'd16:  step[3] = op(active[1], SRC_A_12,    SRC_M_21,    PLUS,  LAST,   ROUND_ENTRY, SRC_OUT_11);
            5'd17:  step[3] = op(active[0], SRC_H3_X,    SRC_H3_X,    MINUS, FIRST,  ROUND_W,     SRC_W3);
            5'd18:  step[3] = op(active[0], SRC_H3_Z,    SRC_H3_Z,    MINUS, MIDDLE, ROUND_W,     SRC_W3);
            5'd19:  step[3] = op(active[0], SRC_H3_Y,    SRC_H3_Y,    MINUS, LAST,   ROUND_W,     SRC_W3);
            5'd20:  step[3] = op(active[0], SRC_H3_Y,    SRC_H2_X,    PLUS,  FIRST,  ROUND_Q16,   SRC_G_Z);
            5'd21:  step[3] = op(active[0], SRC_H3_X,    SRC_H2_Y,    MINUS, MIDDLE, ROUND_Q16,   SRC_G_Z);
            default: step[3] = IDLE;
        endcase
    end

    always_comb begin
        case (phase)
            5'd0:   step[4] = op(active[1], SRC_W3,      SRC_H2_Y,    PLUS,  FIRST,  ROUND_Q16,   SRC_G_Y);
            5'd1:   step[4] = op(active[1], SRC_H3_Z,    SRC_H2_X,    MINUS, MIDDLE, ROUND_Q16,   SRC_G_Y);
            5'd2:   step[4] = op(active[1], SRC_H3_X,    SRC_H2_Z,    PLUS,  MIDDLE, ROUND_Q16,   SRC_G_Y);
            5'd3:   step[4] = op(active[1], SRC_W2,      SRC_H3_Y,    PLUS,  LAST,   ROUND_Q16,   SRC_G_Y);
            5'd4:   step[4] = op(active[1], SRC_G_Z,     SRC_F_Z,     MINUS, FIRST,  ROUND_Q16,   SRC_R_W);
            5'd5:   step[4] = op(active[1], SRC_G_W,     SRC_F_W,     PLUS,  MIDDLE, ROUND_Q16,   SRC_R_W);
            5'd6:   step[4] = op(active[1], SRC_G_Y,     SRC_F_Y,     MINUS, MIDDLE, ROUND_Q16,   SRC_R_W);
            5'd7:   step[4] = op(active[1], SRC_G_X,     SRC_F_X,     MINUS, LAST,   ROUND_Q16,   SRC_R_W);
            5'd8:   step[4] = op(active[0], SRC_D_Y,     SRC_C1,      PLUS,  ONLY,   ROUND_Q17,   SRC_H1_Y);
            5'd9:   step[4] = op(active[0], SRC_D_Y,     SRC_C2,      PLUS,  ONLY,   ROUND_Q17,   SRC_H2_Y);
            5'd10:  step[4] = op(active[0], SRC_D_Y,     SRC_C3,      PLUS,  ONLY,   ROUND_Q17,   SRC_H3_Y);
            5'd12:  step[4] = op(active[1], SRC_A_20,    SRC_M_00,    PLUS,  FIRST,  ROUND_ENTRY, SRC_OUT_20);
            5'd13:  step[4] = op(active[1], SRC_A_21,    SRC_M_10,    PLUS,  MIDDLE, ROUND_ENTRY, SRC_OUT_20);
            5'd14:  step[4] = op(active[1], SRC_A_22,    SRC_M_20,    PLUS,  LAST,   ROUND_ENTRY, SRC_OUT_20);
            5'd15:  step[4] = op(active[1], SRC_A_21,    SRC_M_11,    PLUS,  FIRST,  ROUND_ENTRY, SRC_OUT_21);
            5'd16:  step[4] = op(active[1], SRC_A_22,    SRC_M_21,    PLUS,  MIDDLE, ROUND_ENTRY, SRC_OUT_21);
            5'd17:  step[4] = op(active[1], SRC_A_20,    SRC_M_01,    PLUS,  LAST,   ROUND_ENTRY, SRC_OUT_21);
            5'd18:  step[4] = op(active[0], SRC_Q_Y,     SRC_H1_Z,    PLUS,  FIRST,  ROUND_Q16,   SRC_F_X);
            5'd19:  step[4] = op(active[0], SRC_Q_Z,     SRC_H1_Y,    MINUS, MIDDLE, ROUND_Q16,   SRC_F_X);
            5'd20:  step[4] = op(active[0], SRC_Q_W,     SRC_H1_X,    PLUS,  MIDDLE, ROUND_Q16,   SRC_F_X);
            5'd21:  step[4] = op(active[0], SRC_W1,      SRC_Q_X,     PLUS,  LAST,   ROUND_Q16,   SRC_F_X);
            default: step[4] = IDLE;
        endcase
    end

    always_comb begin
        case (phase)
            5'd0:   step[5] = op(active[1], SRC_H2_X,    SRC_W3,      PLUS,  MIDDLE, ROUND_Q16,   SRC_G_X);
            5'd1:   step[5] = op(active[1], SRC_W2,      SRC_H3_X,    PLUS,  LAST,   ROUND_Q16,   SRC_G_X);
            5'd3:   step[5] = op(active[1], SRC_G_W,     SRC_F_Y,     PLUS,  FIRST,  ROUND_Q16,   SRC_R_Y);
            5'd4:   step[5] = op(active[1], SRC_G_X,     SRC_F_Z,     PLUS,  MIDDLE, ROUND_Q16,   SRC_R_Y);
            5'd5:   step[5] = op(active[1], SRC_G_Z,     SRC_F_X,     MINUS, MIDDLE, ROUND_Q16,   SRC_R_Y);
            5'd6:   step[5] = op(active[1], SRC_G_Y,     SRC_F_W,     PLUS,  LAST,   ROUND_Q16,   SRC_R_Y);
            5'd7:   step[5] = op(active[1], SRC_A_20,    SRC_POS_X,   PLUS,  FIRST,  ROUND_SHIFT, SRC_T_2);
            5'd8:   step[5] = op(active[1], SRC_A_21,    SRC_POS_Y,   PLUS,  MIDDLE, ROUND_SHIFT, SRC_T_2);
            5'd9:   step[5] = op(active[1], SRC_A_22,    SRC_POS_Z,   PLUS,  LAST,   ROUND_SHIFT, SRC_T_2);
            5'd10:  step[5] = op(active[1], SRC_R_Y,     SRC_R_X,     PLUS,  ONLY,   ROUND_Q16,   SRC_P_XY);
            5'd11:  step[5] = op(active[1], SRC_R_Y,     SRC_R_W,     PLUS,  ONLY,   ROUND_Q16,   SRC_P_WY);
            5'd12:  step[5] = op(active[1], SRC_R_X,     SRC_R_X,     PLUS,  ONLY,   ROUND_Q16,   SRC_P_XX);
            5'd13:  step[5] = op(active[1], SRC_R_X,     SRC_R_W,     PLUS,  ONLY,   ROUND_Q16,   SRC_P_WX);
            5'd14:  step[5] = op(active[1], SRC_A_20,    SRC_M_02,    PLUS,  FIRST,  ROUND_ENTRY, SRC_OUT_22);
            5'd15:  step[5] = op(active[1], SRC_A_22,    SRC_M_22,    PLUS,  MIDDLE, ROUND_ENTRY, SRC_OUT_22);
            5'd16:  step[5] = op(active[1], SRC_A_21,    SRC_M_12,    PLUS,  LAST,   ROUND_ENTRY, SRC_OUT_22);
            5'd17:  step[5] = op(active[0], SRC_H2_Z,    SRC_H2_Z,    MINUS, FIRST,  ROUND_W,     SRC_W2);
            5'd18:  step[5] = op(active[0], SRC_H2_Y,    SRC_H2_Y,    MINUS, MIDDLE, ROUND_W,     SRC_W2);
            5'd19:  step[5] = op(active[0], SRC_H2_X,    SRC_H2_X,    MINUS, LAST,   ROUND_W,     SRC_W2);
            5'd20:  step[5] = op(active[0], SRC_H2_Z,    SRC_H3_Y,    MINUS, FIRST,  ROUND_Q16,   SRC_G_X);
            5'd21:  step[5] = op(active[0], SRC_H2_Y,    SRC_H3_Z,    PLUS,  MIDDLE, ROUND_Q16,   SRC_G_X);
            default: step[5] = IDLE;
        endcase
    end

endmodule
