// ----------------------------------------------------------------------------
// rip_spline_pkg.sv   Spline schedule constants and operand codes
// ----------------------------------------------------------------------------

package rip_spline_pkg;

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // Phases count cycles from the issue handshake (phase 0). A request at
    // phase c is decoded at residue c mod INTERVAL and age c / INTERVAL.
    // These constants, the source codes and the lane tables below are
    // written by scripts/spline/write_rtl.py from the solved schedule.
    localparam int MULTIPLIERS = 6;
    localparam int INTERVAL    = 22;
    localparam int AGES        = 2;
    localparam int KNOT_PHASE  = 6;
    localparam int BASIS_PHASE = 7;
    localparam int POSE_PHASE  = 42;
    localparam int REF_FIRST   = 18;
    localparam int REF_LAST    = 39;

    // ------------------------------------------------------------------------
    // Operand and result codes
    // ------------------------------------------------------------------------

    // Codes below VALUES name registers that the multipliers write
    typedef logic [6:0] source_t;

    localparam int VALUES  = 50;
    localparam int SOURCES = 95;

    localparam source_t SRC_U2     = 7'd0;
    localparam source_t SRC_U3     = 7'd1;
    localparam source_t SRC_POS_X  = 7'd2;
    localparam source_t SRC_POS_Y  = 7'd3;
    localparam source_t SRC_POS_Z  = 7'd4;
    localparam source_t SRC_H1_X   = 7'd5;
    localparam source_t SRC_H1_Y   = 7'd6;
    localparam source_t SRC_H1_Z   = 7'd7;
    localparam source_t SRC_H2_X   = 7'd8;
    localparam source_t SRC_H2_Y   = 7'd9;
    localparam source_t SRC_H2_Z   = 7'd10;
    localparam source_t SRC_H3_X   = 7'd11;
    localparam source_t SRC_H3_Y   = 7'd12;
    localparam source_t SRC_H3_Z   = 7'd13;
    localparam source_t SRC_W1     = 7'd14;
    localparam source_t SRC_W2     = 7'd15;
    localparam source_t SRC_W3     = 7'd16;
    localparam source_t SRC_F_W    = 7'd17;
    localparam source_t SRC_F_X    = 7'd18;
    localparam source_t SRC_F_Y    = 7'd19;
    localparam source_t SRC_F_Z    = 7'd20;
    localparam source_t SRC_G_W    = 7'd21;
    localparam source_t SRC_G_X    = 7'd22;
    localparam source_t SRC_G_Y    = 7'd23;
    localparam source_t SRC_G_Z    = 7'd24;
    localparam source_t SRC_R_W    = 7'd25;
    localparam source_t SRC_R_X    = 7'd26;
    localparam source_t SRC_R_Y    = 7'd27;
    localparam source_t SRC_R_Z    = 7'd28;
    localparam source_t SRC_P_XX   = 7'd29;
    localparam source_t SRC_P_YY   = 7'd30;
    localparam source_t SRC_P_ZZ   = 7'd31;
    localparam source_t SRC_P_XY   = 7'd32;
    localparam source_t SRC_P_XZ   = 7'd33;
    localparam source_t SRC_P_YZ   = 7'd34;
    localparam source_t SRC_P_WX   = 7'd35;
    localparam source_t SRC_P_WY   = 7'd36;
    localparam source_t SRC_P_WZ   = 7'd37;
    localparam source_t SRC_OUT_00 = 7'd38;
    localparam source_t SRC_OUT_01 = 7'd39;
    localparam source_t SRC_OUT_02 = 7'd40;
    localparam source_t SRC_OUT_10 = 7'd41;
    localparam source_t SRC_OUT_11 = 7'd42;
    localparam source_t SRC_OUT_12 = 7'd43;
    localparam source_t SRC_OUT_20 = 7'd44;
    localparam source_t SRC_OUT_21 = 7'd45;
    localparam source_t SRC_OUT_22 = 7'd46;
    localparam source_t SRC_T_0    = 7'd47;
    localparam source_t SRC_T_1    = 7'd48;
    localparam source_t SRC_T_2    = 7'd49;
    localparam source_t SRC_U      = 7'd50;
    localparam source_t SRC_B0     = 7'd51;
    localparam source_t SRC_B1     = 7'd52;
    localparam source_t SRC_B2     = 7'd53;
    localparam source_t SRC_B3     = 7'd54;
    localparam source_t SRC_C1     = 7'd55;
    localparam source_t SRC_C2     = 7'd56;
    localparam source_t SRC_C3     = 7'd57;
    localparam source_t SRC_Q_W    = 7'd58;
    localparam source_t SRC_Q_X    = 7'd59;
    localparam source_t SRC_Q_Y    = 7'd60;
    localparam source_t SRC_Q_Z    = 7'd61;
    localparam source_t SRC_D_X    = 7'd62;
    localparam source_t SRC_D_Y    = 7'd63;
    localparam source_t SRC_D_Z    = 7'd64;
    localparam source_t SRC_K0_X   = 7'd65;
    localparam source_t SRC_K0_Y   = 7'd66;
    localparam source_t SRC_K0_Z   = 7'd67;
    localparam source_t SRC_K1_X   = 7'd68;
    localparam source_t SRC_K1_Y   = 7'd69;
    localparam source_t SRC_K1_Z   = 7'd70;
    localparam source_t SRC_K2_X   = 7'd71;
    localparam source_t SRC_K2_Y   = 7'd72;
    localparam source_t SRC_K2_Z   = 7'd73;
    localparam source_t SRC_K3_X   = 7'd74;
    localparam source_t SRC_K3_Y   = 7'd75;
    localparam source_t SRC_K3_Z   = 7'd76;
    localparam source_t SRC_M_00   = 7'd77;
    localparam source_t SRC_M_01   = 7'd78;
    localparam source_t SRC_M_02   = 7'd79;
    localparam source_t SRC_M_10   = 7'd80;
    localparam source_t SRC_M_11   = 7'd81;
    localparam source_t SRC_M_12   = 7'd82;
    localparam source_t SRC_M_20   = 7'd83;
    localparam source_t SRC_M_21   = 7'd84;
    localparam source_t SRC_M_22   = 7'd85;
    localparam source_t SRC_A_00   = 7'd86;
    localparam source_t SRC_A_01   = 7'd87;
    localparam source_t SRC_A_02   = 7'd88;
    localparam source_t SRC_A_10   = 7'd89;
    localparam source_t SRC_A_11   = 7'd90;
    localparam source_t SRC_A_12   = 7'd91;
    localparam source_t SRC_A_20   = 7'd92;
    localparam source_t SRC_A_21   = 7'd93;
    localparam source_t SRC_A_22   = 7'd94;

    // Multiplier that writes each value register
    localparam int VALUE_LANE [VALUES] = '{
        0, 0, 1, 3, 3, 2, 4, 1, 3, 4,
        2, 1, 4, 2, 2, 5, 3, 2, 4, 2,
        1, 0, 5, 4, 3, 4, 1, 5, 2, 5,
        0, 1, 5, 1, 0, 5, 5, 0, 0, 2,
        0, 1, 3, 1, 4, 4, 5, 0, 3, 5
    };

    // Multipliers that form a translation row and carry its offset b
    localparam bit LANE_OFFSET [MULTIPLIERS] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};

    // ------------------------------------------------------------------------
    // Multiplier operation
    // ------------------------------------------------------------------------

    localparam logic [2:0] ROUND_Q16   = 3'd0;
    localparam logic [2:0] ROUND_Q17   = 3'd1;
    localparam logic [2:0] ROUND_W     = 3'd2;
    localparam logic [2:0] ROUND_ENTRY = 3'd3;
    localparam logic [2:0] ROUND_SHIFT = 3'd4;

    typedef struct packed {
        logic       valid;
        source_t    a;
        source_t    b;
        logic       negate;
        logic       first;
        logic       last;
        logic [2:0] round;
        source_t    dest;
    } step_t;

endpackage
