// ----------------------------------------------------------------------------
// rip_spline.sv   Sequenced fixed-point spline pose unit
// ----------------------------------------------------------------------------

module rip_spline
    import rip_spline_pkg::*;
#(
    parameter int SPLINE_MULTIPLIERS = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         req_valid,
    output logic         req_ready,
    input  logic [1:0]   req_sensor,
    input  logic         req_frame,
    input  logic [7:0]   req_seg,
    input  logic [15:0]  req_u,

    output logic         knot_rd_en,
    output logic [7:0]   knot_rd_slot,
    input  logic [63:0]  knot_rd_quat,
    input  logic [63:0]  knot_rd_delta,
    input  logic [63:0]  knot_rd_pos,

    output logic [2:0]   ref_sel,
    input  logic [191:0] ref_pose,

    output logic [7:0]   in_use,
    output logic         pose_valid,
    output logic [1:0]   pose_sensor,
    output logic [191:0] pose_data
);

    // The schedule tables exist for one multiplier count only. Another value
    // names a module that does not exist, so elaboration stops here.
    if (SPLINE_MULTIPLIERS != MULTIPLIERS) begin : g_unsupported_multipliers
        rip_spline_schedule_for_six_multipliers u_missing_schedule ();
    end

    localparam int POSE_AGE     = POSE_PHASE / INTERVAL;
    localparam int POSE_RESIDUE = POSE_PHASE % INTERVAL;
    localparam int BASIS_AGE    = BASIS_PHASE / INTERVAL;

    // The segment field of the delta beat and the spare field of the
    // position beat are not needed here
    logic unused_inputs;

    assign unused_inputs = ^{knot_rd_delta[63:48], knot_rd_pos[63:48]};

    // ------------------------------------------------------------------------
    // Issue and request ages
    // ------------------------------------------------------------------------

    // Requests in flight are INTERVAL cycles apart or more. A request of age
    // k is at phase (phase + k * INTERVAL). A new request starts only where
    // its phase lines up with those in flight, or when none is in flight.
    logic [4:0]      phase;
    logic [AGES-1:0] active;
    logic [2:0]      tag [AGES];
    logic            issue;
    logic            wrap;
    logic [4:0]      advance_phase;
    logic [AGES-1:0] advance_active;
    logic [2:0]      advance_tag [AGES];
    logic [4:0]      next_phase;
    logic [AGES-1:0] next_active;
    logic [2:0]      next_tag [AGES];

    assign req_ready = rst_n & ((active == '0) | (phase == '0));
    assign issue     = req_valid & req_ready;
    assign wrap      = phase == 5'(INTERVAL - 1);

    // State of the next cycle before a new request joins. A new request is
    // at phase 1 there and no event falls on phase 1, so the registered
    // outputs below are decoded from this state and not from req_valid. A
    // request leaves in the cycle of its pose_valid.
    always_comb begin
        advance_phase  = wrap ? 5'd0 : phase + 5'd1;
        advance_active = active;
        advance_tag    = tag;
        if (pose_valid) begin
            advance_active[POSE_AGE] = 1'b0;
        end
        if (wrap) begin
            advance_active = advance_active << 1;
            for (int age = AGES - 1; age > 0; age--) begin
                advance_tag[age] = tag[age - 1];
            end
        end
    end

    always_comb begin
        next_phase  = advance_phase;
        next_active = advance_active;
        next_tag    = advance_tag;
        if (issue) begin
            next_phase     = 5'd1;
            next_active[0] = 1'b1;
            next_tag[0]    = {req_sensor, req_frame};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase  <= 5'd0;
            active <= '0;
            for (int age = 0; age < AGES; age++) begin
                tag[age] <= 3'd0;
            end
        end else begin
            phase  <= next_phase;
            active <= next_active;
            tag    <= next_tag;
        end
    end

    // Reference poses of issued requests are held until the pose leaves
    always_comb begin
        in_use = 8'd0;
        for (int age = 0; age < AGES; age++) begin
            if (active[age]) begin
                in_use[tag[age]] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request registers
    // ------------------------------------------------------------------------

    logic        request_clk;
    logic [15:0] request_u;
    logic [7:0]  request_slot;

    rip_clock_gate u_request_gate (
        .clk     (clk),
        .enable  (issue),
        .scan_en (scan_en),
        .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_u    <= req_u;
        request_slot <= req_seg - 8'd1;
    end

    // ------------------------------------------------------------------------
    // Knot reads
    // ------------------------------------------------------------------------

    // Knots n'-1 .. n'+2 are read in four consecutive cycles from KNOT_PHASE.
    // The delta of knot k is taken straight from the read data in phase
    // KNOT_PHASE + 1 + k; quaternion 0 and the positions are held.
    logic       read_next;
    logic [4:0] read_step;

    assign read_step = advance_phase - 5'(KNOT_PHASE);
    assign read_next = advance_active[0] & (advance_phase >= 5'(KNOT_PHASE)) & (advance_phase < 5'(KNOT_PHASE + 4));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            knot_rd_en   <= 1'b0;
            knot_rd_slot <= 8'd0;
        end else begin
            knot_rd_en <= read_next;
            if (read_next) begin
                knot_rd_slot <= request_slot + 8'(read_step);
            end
        end
    end

    logic        quat_clk;
    logic [63:0] knot_quat;
    logic [47:0] knot_pos [4];

    rip_clock_gate u_quat_gate (
        .clk     (clk),
        .enable  (active[0] & (phase == 5'(KNOT_PHASE + 1))),
        .scan_en (scan_en),
        .gclk    (quat_clk)
    );

    always_ff @(posedge quat_clk) begin
        knot_quat <= knot_rd_quat;
    end

    for (genvar knot = 0; knot < 4; knot++) begin : g_knot_pos
        logic        pos_clk;
        logic [47:0] stored;

        rip_clock_gate u_pos_gate (
            .clk     (clk),
            .enable  (active[0] & (phase == 5'(KNOT_PHASE + 1 + knot))),
            .scan_en (scan_en),
            .gclk    (pos_clk)
        );

        always_ff @(posedge pos_clk) begin
            stored <= knot_rd_pos[47:0];
        end

        assign knot_pos[knot] = stored;
    end

    // ------------------------------------------------------------------------
    // Reference pose select
    // ------------------------------------------------------------------------

    // ref_sel follows the request whose phase lies in REF_FIRST .. REF_LAST,
    // the cycles in which the multipliers read A and b
    logic [2:0] next_ref;
    int         ref_phase;

    always_comb begin
        next_ref = ref_sel;
        for (int age = 0; age < AGES; age++) begin
            ref_phase = int'(advance_phase) + age * INTERVAL;
            if (ref_phase >= REF_FIRST && ref_phase <= REF_LAST) begin
                next_ref = advance_tag[age];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ref_sel <= 3'd0;
        end else begin
            ref_sel <= next_ref;
        end
    end

    // ------------------------------------------------------------------------
    // Operand sources
    // ------------------------------------------------------------------------

    logic signed [17:0] source [SOURCES];
    logic signed [17:0] value [VALUES];
    logic signed [17:0] basis [4];
    logic signed [17:0] cumulative [1:3];

    rip_spline_basis u_basis (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (active[BASIS_AGE] & (phase == 5'(BASIS_PHASE % INTERVAL))),
        .u       (request_u),
        .u2      (source[SRC_U2]),
        .u3      (source[SRC_U3]),
        .b0      (basis[0]),
        .b1      (basis[1]),
        .b2      (basis[2]),
        .b3      (basis[3]),
        .c1      (cumulative[1]),
        .c2      (cumulative[2]),
        .c3      (cumulative[3])
    );

    for (genvar index = 0; index < VALUES; index++) begin : g_value_source
        assign source[index] = value[index];
    end

    assign source[SRC_U] = 18'(request_u);

    for (genvar index = 0; index < 4; index++) begin : g_basis_source
        assign source[SRC_B0 + index] = basis[index];
    end

    for (genvar index = 1; index < 4; index++) begin : g_cumulative_source
        assign source[SRC_C1 + index - 1] = cumulative[index];
    end

    // Quaternion and delta in Q1.16, positions as integers
    for (genvar index = 0; index < 4; index++) begin : g_quat_source
        assign source[SRC_Q_W + index] = {knot_quat[16 * index +: 16], 2'b00};
    end

    for (genvar index = 0; index < 3; index++) begin : g_delta_source
        assign source[SRC_D_X + index] = {knot_rd_delta[16 * index +: 16], 2'b00};
    end

    for (genvar knot = 0; knot < 4; knot++) begin : g_pos_source
        for (genvar axis = 0; axis < 3; axis++) begin : g_axis
            assign source[SRC_K0_X + 3 * knot + axis] = 18'($signed(knot_pos[knot][16 * axis +: 16]));
        end
    end

    // Rotation matrix from the products P_ab, in the operand path
    logic signed [17:0] product_xx;
    logic signed [17:0] product_yy;
    logic signed [17:0] product_zz;
    logic signed [17:0] product_xy;
    logic signed [17:0] product_xz;
    logic signed [17:0] product_yz;
    logic signed [17:0] product_wx;
    logic signed [17:0] product_wy;
    logic signed [17:0] product_wz;

    assign product_xx = source[SRC_P_XX];
    assign product_yy = source[SRC_P_YY];
    assign product_zz = source[SRC_P_ZZ];
    assign product_xy = source[SRC_P_XY];
    assign product_xz = source[SRC_P_XZ];
    assign product_yz = source[SRC_P_YZ];
    assign product_wx = source[SRC_P_WX];
    assign product_wy = source[SRC_P_WY];
    assign product_wz = source[SRC_P_WZ];

    function automatic logic signed [17:0] saturate(input logic signed [20:0] sum);
        if (sum > 21'sd131071) begin
            return 18'sd131071;
        end
        if (sum < -21'sd131072) begin
            return -18'sd131072;
        end
        return sum[17:0];
    endfunction

    function automatic logic signed [17:0] diagonal(input logic signed [17:0] first, input logic signed [17:0] second);
        return saturate(21'sd65536 - 2 * (21'(first) + 21'(second)));
    endfunction

    function automatic logic signed [17:0] twice_sum(input logic signed [17:0] first, input logic signed [17:0] second);
        return saturate(2 * (21'(first) + 21'(second)));
    endfunction

    function automatic logic signed [17:0] twice_difference(input logic signed [17:0] first, input logic signed [17:0] second);
        return saturate(2 * (21'(first) - 21'(second)));
    endfunction

    assign source[SRC_M_00] = diagonal(product_yy, product_zz);
    assign source[SRC_M_01] = twice_difference(product_xy, product_wz);
    assign source[SRC_M_02] = twice_sum(product_xz, product_wy);
    assign source[SRC_M_10] = twice_sum(product_xy, product_wz);
    assign source[SRC_M_11] = diagonal(product_xx, product_zz);
    assign source[SRC_M_12] = twice_difference(product_yz, product_wx);
    assign source[SRC_M_20] = twice_difference(product_xz, product_wy);
    assign source[SRC_M_21] = twice_sum(product_yz, product_wx);
    assign source[SRC_M_22] = diagonal(product_xx, product_yy);

    // Inverse reference pose: A in Q1.16, b as integers
    logic signed [15:0] reference_offset [3];

    for (genvar index = 0; index < 9; index++) begin : g_reference_source
        assign source[SRC_A_00 + index] = {ref_pose[16 * index +: 16], 2'b00};
    end

    for (genvar index = 0; index < 3; index++) begin : g_reference_offset
        assign reference_offset[index] = ref_pose[16 * (9 + index) +: 16];
    end

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------

    step_t              step [MULTIPLIERS];
    step_t              advance_step [MULTIPLIERS];
    step_t              issue_step [MULTIPLIERS];
    logic signed [17:0] operand_a [MULTIPLIERS];
    logic signed [17:0] operand_b [MULTIPLIERS];
    logic signed [15:0] offset [MULTIPLIERS];
    logic               result_valid [MULTIPLIERS];
    source_t            result_dest [MULTIPLIERS];
    logic signed [17:0] result [MULTIPLIERS];

    // The operations of the next cycle are decoded from the next state and
    // registered, so that the operand selects start from a register. An
    // issue only sets phase 1 and age 0, so its row is decoded apart and
    // the late issue signal picks between the two.
    rip_spline_schedule u_schedule (
        .phase  (advance_phase),
        .active (advance_active),
        .step   (advance_step)
    );

    rip_spline_schedule u_issue_schedule (
        .phase  (5'd1),
        .active (advance_active | AGES'(1)),
        .step   (issue_step)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int lane = 0; lane < MULTIPLIERS; lane++) begin
                step[lane] <= '0;
            end
        end else begin
            step <= issue ? issue_step : advance_step;
        end
    end

    for (genvar lane = 0; lane < MULTIPLIERS; lane++) begin : g_lane
        // b of the translation row rides with the first product of T_r
        always_comb begin
            case (step[lane].dest)
                SRC_T_0: offset[lane] = reference_offset[0];
                SRC_T_1: offset[lane] = reference_offset[1];
                SRC_T_2: offset[lane] = reference_offset[2];
                default: offset[lane] = '0;
            endcase
        end

        rip_spline_mul #(
            .OFFSET (LANE_OFFSET[lane])
        ) u_mul (
            .clk          (clk),
            .rst_n        (rst_n),
            .issue_valid  (step[lane].valid),
            .issue_a      (operand_a[lane]),
            .issue_b      (operand_b[lane]),
            .issue_negate (step[lane].negate),
            .issue_first  (step[lane].first),
            .issue_last   (step[lane].last),
            .issue_round  (step[lane].round),
            .issue_dest   (step[lane].dest),
            .issue_offset (offset[lane]),
            .result_valid (result_valid[lane]),
            .result_dest  (result_dest[lane]),
            .result       (result[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Operand selection
    // ------------------------------------------------------------------------

    // Only the sources that the schedule names for a port are wired to it.
    // These cases are written by scripts/spline/write_rtl.py from the solved
    // schedule and are regenerated, not edited by hand.
    always_comb begin
        case (step[0].a)
            SRC_H3_X:    operand_a[0] = source[SRC_H3_X];
            SRC_H3_Y:    operand_a[0] = source[SRC_H3_Y];
            SRC_H3_Z:    operand_a[0] = source[SRC_H3_Z];
            SRC_W3:      operand_a[0] = source[SRC_W3];
            SRC_R_W:     operand_a[0] = source[SRC_R_W];
            SRC_R_Y:     operand_a[0] = source[SRC_R_Y];
            SRC_U:       operand_a[0] = source[SRC_U];
            SRC_A_00:    operand_a[0] = source[SRC_A_00];
            SRC_A_01:    operand_a[0] = source[SRC_A_01];
            SRC_A_02:    operand_a[0] = source[SRC_A_02];
            default:     operand_a[0] = '0;
        endcase
    end

    always_comb begin
        case (step[0].b)
            SRC_U2:      operand_b[0] = source[SRC_U2];
            SRC_POS_X:   operand_b[0] = source[SRC_POS_X];
            SRC_POS_Y:   operand_b[0] = source[SRC_POS_Y];
            SRC_POS_Z:   operand_b[0] = source[SRC_POS_Z];
            SRC_H2_X:    operand_b[0] = source[SRC_H2_X];
            SRC_H2_Y:    operand_b[0] = source[SRC_H2_Y];
            SRC_H2_Z:    operand_b[0] = source[SRC_H2_Z];
            SRC_W2:      operand_b[0] = source[SRC_W2];
            SRC_R_Y:     operand_b[0] = source[SRC_R_Y];
            SRC_R_Z:     operand_b[0] = source[SRC_R_Z];
            SRC_U:       operand_b[0] = source[SRC_U];
            SRC_M_00:    operand_b[0] = source[SRC_M_00];
            SRC_M_02:    operand_b[0] = source[SRC_M_02];
            SRC_M_10:    operand_b[0] = source[SRC_M_10];
            SRC_M_12:    operand_b[0] = source[SRC_M_12];
            SRC_M_20:    operand_b[0] = source[SRC_M_20];
            SRC_M_22:    operand_b[0] = source[SRC_M_22];
            default:     operand_b[0] = '0;
        endcase
    end

    always_comb begin
        case (step[1].a)
            SRC_W1:      operand_a[1] = source[SRC_W1];
            SRC_G_W:     operand_a[1] = source[SRC_G_W];
            SRC_G_X:     operand_a[1] = source[SRC_G_X];
            SRC_G_Y:     operand_a[1] = source[SRC_G_Y];
            SRC_G_Z:     operand_a[1] = source[SRC_G_Z];
            SRC_R_Z:     operand_a[1] = source[SRC_R_Z];
            SRC_B0:      operand_a[1] = source[SRC_B0];
            SRC_B2:      operand_a[1] = source[SRC_B2];
            SRC_Q_W:     operand_a[1] = source[SRC_Q_W];
            SRC_Q_X:     operand_a[1] = source[SRC_Q_X];
            SRC_Q_Y:     operand_a[1] = source[SRC_Q_Y];
            SRC_D_X:     operand_a[1] = source[SRC_D_X];
            SRC_D_Z:     operand_a[1] = source[SRC_D_Z];
            SRC_K1_X:    operand_a[1] = source[SRC_K1_X];
            SRC_K3_X:    operand_a[1] = source[SRC_K3_X];
            SRC_A_10:    operand_a[1] = source[SRC_A_10];
            SRC_A_11:    operand_a[1] = source[SRC_A_11];
            SRC_A_12:    operand_a[1] = source[SRC_A_12];
            default:     operand_a[1] = '0;
        endcase
    end

    always_comb begin
        case (step[1].b)
            SRC_H1_X:    operand_b[1] = source[SRC_H1_X];
            SRC_H1_Y:    operand_b[1] = source[SRC_H1_Y];
            SRC_H1_Z:    operand_b[1] = source[SRC_H1_Z];
            SRC_F_W:     operand_b[1] = source[SRC_F_W];
            SRC_F_X:     operand_b[1] = source[SRC_F_X];
            SRC_F_Y:     operand_b[1] = source[SRC_F_Y];
            SRC_F_Z:     operand_b[1] = source[SRC_F_Z];
            SRC_R_X:     operand_b[1] = source[SRC_R_X];
            SRC_R_Z:     operand_b[1] = source[SRC_R_Z];
            SRC_B1:      operand_b[1] = source[SRC_B1];
            SRC_B3:      operand_b[1] = source[SRC_B3];
            SRC_C1:      operand_b[1] = source[SRC_C1];
            SRC_C3:      operand_b[1] = source[SRC_C3];
            SRC_Q_Z:     operand_b[1] = source[SRC_Q_Z];
            SRC_K0_X:    operand_b[1] = source[SRC_K0_X];
            SRC_K2_X:    operand_b[1] = source[SRC_K2_X];
            SRC_M_00:    operand_b[1] = source[SRC_M_00];
            SRC_M_02:    operand_b[1] = source[SRC_M_02];
            SRC_M_10:    operand_b[1] = source[SRC_M_10];
            SRC_M_12:    operand_b[1] = source[SRC_M_12];
            SRC_M_20:    operand_b[1] = source[SRC_M_20];
            SRC_M_22:    operand_b[1] = source[SRC_M_22];
            default:     operand_b[1] = '0;
        endcase
    end

    always_comb begin
        case (step[2].a)
            SRC_H1_X:    operand_a[2] = source[SRC_H1_X];
            SRC_H1_Y:    operand_a[2] = source[SRC_H1_Y];
            SRC_H1_Z:    operand_a[2] = source[SRC_H1_Z];
            SRC_W1:      operand_a[2] = source[SRC_W1];
            SRC_G_W:     operand_a[2] = source[SRC_G_W];
            SRC_G_X:     operand_a[2] = source[SRC_G_X];
            SRC_G_Y:     operand_a[2] = source[SRC_G_Y];
            SRC_G_Z:     operand_a[2] = source[SRC_G_Z];
            SRC_Q_X:     operand_a[2] = source[SRC_Q_X];
            SRC_Q_Z:     operand_a[2] = source[SRC_Q_Z];
            SRC_D_X:     operand_a[2] = source[SRC_D_X];
            SRC_D_Z:     operand_a[2] = source[SRC_D_Z];
            SRC_M_01:    operand_a[2] = source[SRC_M_01];
            SRC_M_11:    operand_a[2] = source[SRC_M_11];
            SRC_M_21:    operand_a[2] = source[SRC_M_21];
            default:     operand_a[2] = '0;
        endcase
    end

    always_comb begin
        case (step[2].b)
            SRC_H1_X:    operand_b[2] = source[SRC_H1_X];
            SRC_H1_Y:    operand_b[2] = source[SRC_H1_Y];
            SRC_H1_Z:    operand_b[2] = source[SRC_H1_Z];
            SRC_F_W:     operand_b[2] = source[SRC_F_W];
            SRC_F_X:     operand_b[2] = source[SRC_F_X];
            SRC_F_Y:     operand_b[2] = source[SRC_F_Y];
            SRC_F_Z:     operand_b[2] = source[SRC_F_Z];
            SRC_C1:      operand_b[2] = source[SRC_C1];
            SRC_C2:      operand_b[2] = source[SRC_C2];
            SRC_C3:      operand_b[2] = source[SRC_C3];
            SRC_Q_W:     operand_b[2] = source[SRC_Q_W];
            SRC_Q_Y:     operand_b[2] = source[SRC_Q_Y];
            SRC_A_00:    operand_b[2] = source[SRC_A_00];
            SRC_A_01:    operand_b[2] = source[SRC_A_01];
            SRC_A_02:    operand_b[2] = source[SRC_A_02];
            default:     operand_b[2] = '0;
        endcase
    end

    always_comb begin
        case (step[3].a)
            SRC_H3_X:    operand_a[3] = source[SRC_H3_X];
            SRC_H3_Y:    operand_a[3] = source[SRC_H3_Y];
            SRC_H3_Z:    operand_a[3] = source[SRC_H3_Z];
            SRC_W3:      operand_a[3] = source[SRC_W3];
            SRC_B0:      operand_a[3] = source[SRC_B0];
            SRC_B1:      operand_a[3] = source[SRC_B1];
            SRC_B2:      operand_a[3] = source[SRC_B2];
            SRC_B3:      operand_a[3] = source[SRC_B3];
            SRC_D_X:     operand_a[3] = source[SRC_D_X];
            SRC_A_10:    operand_a[3] = source[SRC_A_10];
            SRC_A_11:    operand_a[3] = source[SRC_A_11];
            SRC_A_12:    operand_a[3] = source[SRC_A_12];
            default:     operand_a[3] = '0;
        endcase
    end

    always_comb begin
        case (step[3].b)
            SRC_POS_X:   operand_b[3] = source[SRC_POS_X];
            SRC_POS_Y:   operand_b[3] = source[SRC_POS_Y];
            SRC_POS_Z:   operand_b[3] = source[SRC_POS_Z];
            SRC_H2_X:    operand_b[3] = source[SRC_H2_X];
            SRC_H2_Y:    operand_b[3] = source[SRC_H2_Y];
            SRC_H2_Z:    operand_b[3] = source[SRC_H2_Z];
            SRC_H3_X:    operand_b[3] = source[SRC_H3_X];
            SRC_H3_Y:    operand_b[3] = source[SRC_H3_Y];
            SRC_H3_Z:    operand_b[3] = source[SRC_H3_Z];
            SRC_W2:      operand_b[3] = source[SRC_W2];
            SRC_C2:      operand_b[3] = source[SRC_C2];
            SRC_K0_Y:    operand_b[3] = source[SRC_K0_Y];
            SRC_K0_Z:    operand_b[3] = source[SRC_K0_Z];
            SRC_K1_Y:    operand_b[3] = source[SRC_K1_Y];
            SRC_K1_Z:    operand_b[3] = source[SRC_K1_Z];
            SRC_K2_Y:    operand_b[3] = source[SRC_K2_Y];
            SRC_K2_Z:    operand_b[3] = source[SRC_K2_Z];
            SRC_K3_Y:    operand_b[3] = source[SRC_K3_Y];
            SRC_K3_Z:    operand_b[3] = source[SRC_K3_Z];
            SRC_M_01:    operand_b[3] = source[SRC_M_01];
            SRC_M_11:    operand_b[3] = source[SRC_M_11];
            SRC_M_21:    operand_b[3] = source[SRC_M_21];
            default:     operand_b[3] = '0;
        endcase
    end

    always_comb begin
        case (step[4].a)
            SRC_H3_X:    operand_a[4] = source[SRC_H3_X];
            SRC_H3_Z:    operand_a[4] = source[SRC_H3_Z];
            SRC_W1:      operand_a[4] = source[SRC_W1];
            SRC_W2:      operand_a[4] = source[SRC_W2];
            SRC_W3:      operand_a[4] = source[SRC_W3];
            SRC_G_W:     operand_a[4] = source[SRC_G_W];
            SRC_G_X:     operand_a[4] = source[SRC_G_X];
            SRC_G_Y:     operand_a[4] = source[SRC_G_Y];
            SRC_G_Z:     operand_a[4] = source[SRC_G_Z];
            SRC_Q_W:     operand_a[4] = source[SRC_Q_W];
            SRC_Q_Y:     operand_a[4] = source[SRC_Q_Y];
            SRC_Q_Z:     operand_a[4] = source[SRC_Q_Z];
            SRC_D_Y:     operand_a[4] = source[SRC_D_Y];
            SRC_A_20:    operand_a[4] = source[SRC_A_20];
            SRC_A_21:    operand_a[4] = source[SRC_A_21];
            SRC_A_22:    operand_a[4] = source[SRC_A_22];
            default:     operand_a[4] = '0;
        endcase
    end

    always_comb begin
        case (step[4].b)
            SRC_H1_X:    operand_b[4] = source[SRC_H1_X];
            SRC_H1_Y:    operand_b[4] = source[SRC_H1_Y];
            SRC_H1_Z:    operand_b[4] = source[SRC_H1_Z];
            SRC_H2_X:    operand_b[4] = source[SRC_H2_X];
            SRC_H2_Y:    operand_b[4] = source[SRC_H2_Y];
            SRC_H2_Z:    operand_b[4] = source[SRC_H2_Z];
            SRC_H3_Y:    operand_b[4] = source[SRC_H3_Y];
            SRC_F_W:     operand_b[4] = source[SRC_F_W];
            SRC_F_X:     operand_b[4] = source[SRC_F_X];
            SRC_F_Y:     operand_b[4] = source[SRC_F_Y];
            SRC_F_Z:     operand_b[4] = source[SRC_F_Z];
            SRC_C1:      operand_b[4] = source[SRC_C1];
            SRC_C2:      operand_b[4] = source[SRC_C2];
            SRC_C3:      operand_b[4] = source[SRC_C3];
            SRC_Q_X:     operand_b[4] = source[SRC_Q_X];
            SRC_M_00:    operand_b[4] = source[SRC_M_00];
            SRC_M_01:    operand_b[4] = source[SRC_M_01];
            SRC_M_10:    operand_b[4] = source[SRC_M_10];
            SRC_M_11:    operand_b[4] = source[SRC_M_11];
            SRC_M_20:    operand_b[4] = source[SRC_M_20];
            SRC_M_21:    operand_b[4] = source[SRC_M_21];
            default:     operand_b[4] = '0;
        endcase
    end

    always_comb begin
        case (step[5].a)
            SRC_H2_X:    operand_a[5] = source[SRC_H2_X];
            SRC_H2_Y:    operand_a[5] = source[SRC_H2_Y];
            SRC_H2_Z:    operand_a[5] = source[SRC_H2_Z];
            SRC_W2:      operand_a[5] = source[SRC_W2];
            SRC_G_W:     operand_a[5] = source[SRC_G_W];
            SRC_G_X:     operand_a[5] = source[SRC_G_X];
            SRC_G_Y:     operand_a[5] = source[SRC_G_Y];
            SRC_G_Z:     operand_a[5] = source[SRC_G_Z];
            SRC_R_X:     operand_a[5] = source[SRC_R_X];
            SRC_R_Y:     operand_a[5] = source[SRC_R_Y];
            SRC_A_20:    operand_a[5] = source[SRC_A_20];
            SRC_A_21:    operand_a[5] = source[SRC_A_21];
            SRC_A_22:    operand_a[5] = source[SRC_A_22];
            default:     operand_a[5] = '0;
        endcase
    end

    always_comb begin
        case (step[5].b)
            SRC_POS_X:   operand_b[5] = source[SRC_POS_X];
            SRC_POS_Y:   operand_b[5] = source[SRC_POS_Y];
            SRC_POS_Z:   operand_b[5] = source[SRC_POS_Z];
            SRC_H2_X:    operand_b[5] = source[SRC_H2_X];
            SRC_H2_Y:    operand_b[5] = source[SRC_H2_Y];
            SRC_H2_Z:    operand_b[5] = source[SRC_H2_Z];
            SRC_H3_X:    operand_b[5] = source[SRC_H3_X];
            SRC_H3_Y:    operand_b[5] = source[SRC_H3_Y];
            SRC_H3_Z:    operand_b[5] = source[SRC_H3_Z];
            SRC_W3:      operand_b[5] = source[SRC_W3];
            SRC_F_W:     operand_b[5] = source[SRC_F_W];
            SRC_F_X:     operand_b[5] = source[SRC_F_X];
            SRC_F_Y:     operand_b[5] = source[SRC_F_Y];
            SRC_F_Z:     operand_b[5] = source[SRC_F_Z];
            SRC_R_W:     operand_b[5] = source[SRC_R_W];
            SRC_R_X:     operand_b[5] = source[SRC_R_X];
            SRC_M_02:    operand_b[5] = source[SRC_M_02];
            SRC_M_12:    operand_b[5] = source[SRC_M_12];
            SRC_M_22:    operand_b[5] = source[SRC_M_22];
            default:     operand_b[5] = '0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Value registers
    // ------------------------------------------------------------------------

    // Each value register is written by one multiplier, named in VALUE_LANE
    for (genvar index = 0; index < VALUES; index++) begin : g_value
        localparam int LANE = VALUE_LANE[index];

        // Pose entries are 16 bits wide, all other values 18
        localparam int WIDTH = (index >= SRC_OUT_00) ? 16 : 18;

        logic                     write;
        logic                     value_clk;
        logic signed [WIDTH-1:0]  stored;

        assign write = result_valid[LANE] & (result_dest[LANE] == source_t'(index));

        rip_clock_gate u_value_gate (
            .clk     (clk),
            .enable  (write),
            .scan_en (scan_en),
            .gclk    (value_clk)
        );

        always_ff @(posedge value_clk) begin
            stored <= result[LANE][WIDTH-1:0];
        end

        assign value[index] = 18'(stored);
    end

    // ------------------------------------------------------------------------
    // Pose output
    // ------------------------------------------------------------------------

    logic pose_next;

    assign pose_next = advance_active[POSE_AGE] & (advance_phase == 5'(POSE_RESIDUE));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pose_valid  <= 1'b0;
            pose_sensor <= 2'd0;
        end else begin
            pose_valid  <= pose_next;
            pose_sensor <= advance_tag[POSE_AGE][2:1];
        end
    end

    // Rotation row-major in entries 0 to 8, translation in 9 to 11
    for (genvar index = 0; index < 9; index++) begin : g_pose_rotation
        assign pose_data[16 * index +: 16] = value[SRC_OUT_00 + index][15:0];
    end

    for (genvar index = 0; index < 3; index++) begin : g_pose_translation
        assign pose_data[16 * (9 + index) +: 16] = value[SRC_T_0 + index][15:0];
    end

endmodule
