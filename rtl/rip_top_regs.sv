// ----------------------------------------------------------------------------
// rip_top_regs.sv   Top configuration, status and reference poses
// ----------------------------------------------------------------------------

module rip_top_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         reg_wr,
    input  logic         reg_rd,
    input  logic [7:0]   reg_addr,
    input  logic [15:0]  reg_wdata,
    output logic [15:0]  reg_rdata,
    output logic         reg_ready,

    output logic [4:0]   knot_shift,
    output logic [31:0]  knot_base,
    output logic         store_clear,

    input  logic [8:0]   knot_count,
    input  logic [31:0]  newest,
    input  logic         clamp_old_set,
    input  logic         knot_gap_set,
    input  logic         knot_discard_set,
    input  logic [3:0]   sensor_frame,
    input  logic [7:0]   pose_in_use,

    input  logic [2:0]   ref_sel,
    output logic [191:0] ref_pose
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [7:0] ADDR_CTRL            = 8'h00;
    localparam logic [7:0] ADDR_KNOT_BASE_LO    = 8'h01;
    localparam logic [7:0] ADDR_KNOT_BASE_HI    = 8'h02;
    localparam logic [7:0] ADDR_FLAGS           = 8'h03;
    localparam logic [7:0] ADDR_KNOT_COUNT      = 8'h04;
    localparam logic [7:0] ADDR_NEWEST_LO       = 8'h05;
    localparam logic [7:0] ADDR_NEWEST_HI       = 8'h06;
    localparam logic [7:0] ADDR_DISCARDED_KNOTS = 8'h07;
    localparam logic [7:0] ADDR_SENSOR_STATUS   = 8'h08;
    localparam logic [7:0] ADDR_REF_COMMIT      = 8'h1C;

    localparam logic [4:0]   KNOT_SHIFT_RESET = 5'd20;
    localparam logic [191:0] IDENTITY_POSE    = {48'd0, 16'h4000, 48'd0, 16'h4000, 48'd0, 16'h4000};

    // ------------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------------

    // REF_COMMIT holds the bridge while its reference pose is in use
    logic [2:0] commit_sel;
    logic       commit_busy;
    logic       write;
    logic       commit;
    logic       stage_write;
    logic [3:0] stage_word;

    assign commit_sel  = {reg_wdata[1:0], reg_wdata[2]};
    assign commit_busy = pose_in_use[commit_sel];
    assign reg_ready   = !(reg_wr && reg_addr == ADDR_REF_COMMIT && commit_busy);
    assign write       = reg_wr & reg_ready;
    assign commit      = write & (reg_addr == ADDR_REF_COMMIT);
    assign stage_word  = reg_addr[3:0];
    assign stage_write = write & (reg_addr[7:4] == 4'h1) & (stage_word < 4'd12);
    assign store_clear = write & (reg_addr == ADDR_KNOT_BASE_HI);

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            knot_shift <= KNOT_SHIFT_RESET;
            knot_base  <= 32'd0;
        end else if (write) begin
            case (reg_addr)
                ADDR_CTRL:         knot_shift       <= reg_wdata[4:0];
                ADDR_KNOT_BASE_LO: knot_base[15:0]  <= reg_wdata;
                ADDR_KNOT_BASE_HI: knot_base[31:16] <= reg_wdata;
                default:           ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Flags and counter
    // ------------------------------------------------------------------------

    // An event in the cycle of a clearing write keeps its flag set
    logic [2:0]  status_flags;
    logic [2:0]  flag_set;
    logic [2:0]  flag_clear;
    logic [15:0] discarded_knots;

    assign flag_set   = {knot_discard_set, knot_gap_set, clamp_old_set};
    assign flag_clear = (write && reg_addr == ADDR_FLAGS) ? reg_wdata[2:0] : 3'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_flags    <= 3'd0;
            discarded_knots <= 16'd0;
        end else begin
            status_flags <= (status_flags & ~flag_clear) | flag_set;
            if (knot_discard_set && discarded_knots != 16'hFFFF) begin
                discarded_knots <= discarded_knots + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference pose staging set
    // ------------------------------------------------------------------------

    logic [11:0][15:0] stage;

    for (genvar word = 0; word < 12; word++) begin : g_stage
        logic        stage_clk;
        logic [15:0] stage_value;

        rip_clock_gate u_stage_gate (
            .clk     (clk),
            .enable  (!rst_n || (stage_write && stage_word == word)),
            .scan_en (scan_en),
            .gclk    (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            if (!rst_n) begin
                stage_value <= IDENTITY_POSE[16 * word +: 16];
            end else begin
                stage_value <= reg_wdata;
            end
        end

        assign stage[word] = stage_value;
    end

    // ------------------------------------------------------------------------
    // Committed reference poses
    // ------------------------------------------------------------------------

    // Pose set 2s + p belongs to sensor s and frame parity p
    logic [7:0][191:0] ref_set;

    for (genvar set = 0; set < 8; set++) begin : g_ref
        logic         ref_clk;
        logic [191:0] ref_value;

        rip_clock_gate u_ref_gate (
            .clk     (clk),
            .enable  (!rst_n || (commit && commit_sel == set)),
            .scan_en (scan_en),
            .gclk    (ref_clk)
        );

        always_ff @(posedge ref_clk) begin
            if (!rst_n) begin
                ref_value <= IDENTITY_POSE;
            end else begin
                ref_value <= stage;
            end
        end

        assign ref_set[set] = ref_value;
    end

    assign ref_pose = ref_set[ref_sel];

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    // REF_POSE is at 0x80 + 32 s + 16 p + i, each block padded to 16 words
    logic [2:0]        read_set;
    logic [3:0]        read_word;
    logic [15:0][15:0] read_ref;
    logic [15:0][15:0] read_stage;
    logic [15:0]       read_value;

    assign read_set   = reg_addr[6:4];
    assign read_word  = reg_addr[3:0];
    assign read_ref   = {64'd0, ref_set[read_set]};
    assign read_stage = {64'd0, stage};

    always_comb begin
        read_value = 16'd0;
        if (reg_addr[7]) begin
            read_value = read_ref[read_word];
        end else if (reg_addr[7:4] == 4'h1) begin
            read_value = read_stage[read_word];
        end else begin
            case (reg_addr)
                ADDR_CTRL:            read_value = {11'd0, knot_shift};
                ADDR_KNOT_BASE_LO:    read_value = knot_base[15:0];
                ADDR_KNOT_BASE_HI:    read_value = knot_base[31:16];
                ADDR_FLAGS:           read_value = {13'd0, status_flags};
                ADDR_KNOT_COUNT:      read_value = {7'd0, knot_count};
                ADDR_NEWEST_LO:       read_value = newest[15:0];
                ADDR_NEWEST_HI:       read_value = newest[31:16];
                ADDR_DISCARDED_KNOTS: read_value = discarded_knots;
                ADDR_SENSOR_STATUS:   read_value = {4'd0, pose_in_use, sensor_frame};
                default:              read_value = 16'd0;
            endcase
        end
    end

    assign reg_rdata = reg_rd ? read_value : 16'd0;

endmodule
