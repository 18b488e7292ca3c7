// ----------------------------------------------------------------------------
// rip_top.sv   Narew-RIP top level
// ----------------------------------------------------------------------------

module rip_top (
    input  logic        clk,
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic        ring_rst_n,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [63:0] kn_tdata,
    input  logic        kn_tvalid,
    input  logic        kn_tlast,
    output logic        kn_tready,

    input  logic [15:0] ring_in_data,
    input  logic        ring_in_sof,
    output logic [15:0] ring_out_data,
    output logic        ring_out_sof,

    input  logic [63:0] pt0_tdata,
    input  logic        pt0_tvalid,
    input  logic        pt0_tlast,
    output logic        pt0_tready,
    input  logic [63:0] pt1_tdata,
    input  logic        pt1_tvalid,
    input  logic        pt1_tlast,
    output logic        pt1_tready,
    input  logic [63:0] pt2_tdata,
    input  logic        pt2_tvalid,
    input  logic        pt2_tlast,
    output logic        pt2_tready,
    input  logic [63:0] pt3_tdata,
    input  logic        pt3_tvalid,
    input  logic        pt3_tlast,
    output logic        pt3_tready,

    output logic [63:0] im0_tdata,
    output logic        im0_tvalid,
    output logic        im0_tlast,
    output logic        im0_tuser,
    input  logic        im0_tready,
    output logic [63:0] im1_tdata,
    output logic        im1_tvalid,
    output logic        im1_tlast,
    output logic        im1_tuser,
    input  logic        im1_tready,
    output logic [63:0] im2_tdata,
    output logic        im2_tvalid,
    output logic        im2_tlast,
    output logic        im2_tuser,
    input  logic        im2_tready,
    output logic [63:0] im3_tdata,
    output logic        im3_tvalid,
    output logic        im3_tlast,
    output logic        im3_tuser,
    input  logic        im3_tready
);

    // The centre's own segment of each chain is stitched by the flow between
    // u_part3's scan output and scan_out, so scan_out is tied low here.
    logic [3:0][7:0] part_scan_out;

    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Reset synchronizers and distribution
    // ------------------------------------------------------------------------

    // Each reset is pin, two synchronizer flops, one distribution register
    // per destination, then one local register in that destination, so
    // every level enters and leaves reset in the same cycle.
    logic       rst_sync_n;
    logic [3:0] rst_part_n;
    logic       rst_centre_n;
    logic       rst_local_n;

    rip_sync2 #(
        .WIDTH (1)
    ) u_rst_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_sync_n)
    );

    always_ff @(posedge clk) begin
        rst_part_n   <= {4{rst_sync_n}};
        rst_centre_n <= rst_sync_n;
        rst_local_n  <= rst_centre_n;
    end

    logic       ring_rst_sync_n;
    logic [3:0] ring_rst_part_n;
    logic       ring_rst_centre_n;
    logic       ring_rst_local_n;

    rip_sync2 #(
        .WIDTH (1)
    ) u_ring_rst_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_rst_sync_n)
    );

    always_ff @(posedge ring_clk) begin
        ring_rst_part_n   <= {4{ring_rst_sync_n}};
        ring_rst_centre_n <= ring_rst_sync_n;
        ring_rst_local_n  <= ring_rst_centre_n;
    end

    // ------------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------------

    // The ring pins connect straight to u_part0 and u_part3, whose port
    // registers are the ring stages of nodes 0 and 4. A pin register at the
    // west edge would add a stage that belongs to no node.
    logic [15:0] ring_part0_data;
    logic        ring_part0_sof;
    logic [15:0] ring_part1_data;
    logic        ring_part1_sof;
    logic [15:0] ring_node_data;
    logic        ring_node_sof;
    logic [15:0] ring_part2_data;
    logic        ring_part2_sof;

    logic [3:0]        preq_valid;
    logic [3:0][31:0]  preq_time;
    logic [3:0]        preq_frame;
    logic [3:0]        pose_valid;
    logic [3:0][191:0] pose_data;

    rip_part u_part0 (
        .clk           (clk),
        .ring_clk      (ring_clk),
        .rst_n         (rst_part_n[0]),
        .ring_rst_n    (ring_rst_part_n[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (part_scan_out[0]),
        .pt_tdata      (pt0_tdata),
        .pt_tvalid     (pt0_tvalid),
        .pt_tlast      (pt0_tlast),
        .pt_tready     (pt0_tready),
        .im_tdata      (im0_tdata),
        .im_tvalid     (im0_tvalid),
        .im_tlast      (im0_tlast),
        .im_tuser      (im0_tuser),
        .im_tready     (im0_tready),
        .ring_in_data  (ring_in_data),
        .ring_in_sof   (ring_in_sof),
        .ring_out_data (ring_part0_data),
        .ring_out_sof  (ring_part0_sof),
        .preq_valid    (preq_valid[0]),
        .preq_time     (preq_time[0]),
        .preq_frame    (preq_frame[0]),
        .pose_valid    (pose_valid[0]),
        .pose_data     (pose_data[0])
    );

    rip_part u_part1 (
        .clk           (clk),
        .ring_clk      (ring_clk),
        .rst_n         (rst_part_n[1]),
        .ring_rst_n    (ring_rst_part_n[1]),
        .scan_en       (scan_en),
        .scan_in       (part_scan_out[0]),
        .scan_out      (part_scan_out[1]),
        .pt_tdata      (pt1_tdata),
        .pt_tvalid     (pt1_tvalid),
        .pt_tlast      (pt1_tlast),
        .pt_tready     (pt1_tready),
        .im_tdata      (im1_tdata),
        .im_tvalid     (im1_tvalid),
        .im_tlast      (im1_tlast),
        .im_tuser      (im1_tuser),
        .im_tready     (im1_tready),
        .ring_in_data  (ring_part0_data),
        .ring_in_sof   (ring_part0_sof),
        .ring_out_data (ring_part1_data),
        .ring_out_sof  (ring_part1_sof),
        .preq_valid    (preq_valid[1]),
        .preq_time     (preq_time[1]),
        .preq_frame    (preq_frame[1]),
        .pose_valid    (pose_valid[1]),
        .pose_data     (pose_data[1])
    );

    rip_part u_part2 (
        .clk           (clk),
        .ring_clk      (ring_clk),
        .rst_n         (rst_part_n[2]),
        .ring_rst_n    (ring_rst_part_n[2]),
        .scan_en       (scan_en),
        .scan_in       (part_scan_out[1]),
        .scan_out      (part_scan_out[2]),
        .pt_tdata      (pt2_tdata),
        .pt_tvalid     (pt2_tvalid),
        .pt_tlast      (pt2_tlast),
        .pt_tready     (pt2_tready),
        .im_tdata      (im2_tdata),
        .im_tvalid     (im2_tvalid),
        .im_tlast      (im2_tlast),
        .im_tuser      (im2_tuser),
        .im_tready     (im2_tready),
        .ring_in_data  (ring_node_data),
        .ring_in_sof   (ring_node_sof),
        .ring_out_data (ring_part2_data),
        .ring_out_sof  (ring_part2_sof),
        .preq_valid    (preq_valid[2]),
        .preq_time     (preq_time[2]),
        .preq_frame    (preq_frame[2]),
        .pose_valid    (pose_valid[2]),
        .pose_data     (pose_data[2])
    );

    rip_part u_part3 (
        .clk           (clk),
        .ring_clk      (ring_clk),
        .rst_n         (rst_part_n[3]),
        .ring_rst_n    (ring_rst_part_n[3]),
        .scan_en       (scan_en),
        .scan_in       (part_scan_out[2]),
        .scan_out      (part_scan_out[3]),
        .pt_tdata      (pt3_tdata),
        .pt_tvalid     (pt3_tvalid),
        .pt_tlast      (pt3_tlast),
        .pt_tready     (pt3_tready),
        .im_tdata      (im3_tdata),
        .im_tvalid     (im3_tvalid),
        .im_tlast      (im3_tlast),
        .im_tuser      (im3_tuser),
        .im_tready     (im3_tready),
        .ring_in_data  (ring_part2_data),
        .ring_in_sof   (ring_part2_sof),
        .ring_out_data (ring_out_data),
        .ring_out_sof  (ring_out_sof),
        .preq_valid    (preq_valid[3]),
        .preq_time     (preq_time[3]),
        .preq_frame    (preq_frame[3]),
        .pose_valid    (pose_valid[3]),
        .pose_data     (pose_data[3])
    );

    // ------------------------------------------------------------------------
    // Ring node and registers
    // ------------------------------------------------------------------------

    logic         reg_wr;
    logic         reg_rd;
    logic [7:0]   reg_addr;
    logic [15:0]  reg_wdata;
    logic [15:0]  reg_rdata;
    logic         reg_ready;

    // Status reaches the ring domain only through reg_rdata, which the bridge
    // registers in the core domain and hands over under its request and
    // acknowledge. A new status bit must be added to the read data of
    // u_regs so that it joins that qualified crossing.
    rip_ring_node u_ring_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_local_n),
        .clk        (clk),
        .rst_n      (rst_local_n),
        .in_data    (ring_part1_data),
        .in_sof     (ring_part1_sof),
        .out_data   (ring_node_data),
        .out_sof    (ring_node_sof),
        .reg_wr     (reg_wr),
        .reg_rd     (reg_rd),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .reg_ready  (reg_ready)
    );

    logic [4:0]   knot_shift;
    logic [31:0]  knot_base;
    logic         store_clear;
    logic [8:0]   knot_count;
    logic [31:0]  newest;
    logic         clamp_old_set;
    logic         knot_gap_set;
    logic         knot_discard_set;
    logic [3:0]   sensor_frame;
    logic [7:0]   request_in_use;
    logic [7:0]   spline_in_use;
    logic [2:0]   ref_sel;
    logic [191:0] ref_pose;

    rip_top_regs u_regs (
        .clk              (clk),
        .rst_n            (rst_local_n),
        .scan_en          (scan_en),
        .reg_wr           (reg_wr),
        .reg_rd           (reg_rd),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .reg_ready        (reg_ready),
        .knot_shift       (knot_shift),
        .knot_base        (knot_base),
        .store_clear      (store_clear),
        .knot_count       (knot_count),
        .newest           (newest),
        .clamp_old_set    (clamp_old_set),
        .knot_gap_set     (knot_gap_set),
        .knot_discard_set (knot_discard_set),
        .sensor_frame     (sensor_frame),
        .pose_in_use      (request_in_use | spline_in_use),
        .ref_sel          (ref_sel),
        .ref_pose         (ref_pose)
    );

    // ------------------------------------------------------------------------
    // Knot ingress and store
    // ------------------------------------------------------------------------

    logic         hold_valid;
    logic [63:0]  hold_quat;
    logic [63:0]  hold_delta;
    logic [63:0]  hold_pos;
    logic [31:0]  hold_seg;
    logic         hold_restart;
    logic         hold_taken;

    rip_knot_ingress u_knot_ingress (
        .clk          (clk),
        .rst_n        (rst_local_n),
        .scan_en      (scan_en),
        .kn_tdata     (kn_tdata),
        .kn_tvalid    (kn_tvalid),
        .kn_tlast     (kn_tlast),
        .kn_tready    (kn_tready),
        .knot_base    (knot_base),
        .store_clear  (store_clear),
        .hold_valid   (hold_valid),
        .hold_quat    (hold_quat),
        .hold_delta   (hold_delta),
        .hold_pos     (hold_pos),
        .hold_seg     (hold_seg),
        .hold_restart (hold_restart),
        .hold_taken   (hold_taken),
        .knot_discard (knot_discard_set),
        .knot_gap     (knot_gap_set)
    );

    logic         span_ready;
    logic [7:0]   span_last;
    logic [7:0]   span_first;
    logic [31:0]  newest_next;
    logic         knot_write;
    logic         req_valid;
    logic         req_ready;
    logic         issue;
    logic         knot_rd_en;
    logic [7:0]   knot_rd_slot;
    logic [63:0]  knot_rd_quat;
    logic [63:0]  knot_rd_delta;
    logic [63:0]  knot_rd_pos;

    assign issue = req_valid & req_ready;

    rip_knot_store u_knot_store (
        .clk           (clk),
        .rst_n         (rst_local_n),
        .store_clear   (store_clear),
        .hold_valid    (hold_valid),
        .hold_quat     (hold_quat),
        .hold_delta    (hold_delta),
        .hold_pos      (hold_pos),
        .hold_seg      (hold_seg),
        .hold_restart  (hold_restart),
        .hold_taken    (hold_taken),
        .issue         (issue),
        .knot_rd_en    (knot_rd_en),
        .knot_rd_slot  (knot_rd_slot),
        .knot_rd_quat  (knot_rd_quat),
        .knot_rd_delta (knot_rd_delta),
        .knot_rd_pos   (knot_rd_pos),
        .newest        (newest),
        .newest_next   (newest_next),
        .knot_write    (knot_write),
        .count         (knot_count),
        .span_ready    (span_ready),
        .span_last     (span_last),
        .span_first    (span_first)
    );

    // ------------------------------------------------------------------------
    // Arbiter and spline unit
    // ------------------------------------------------------------------------

    logic [1:0]   req_sensor;
    logic         req_frame;
    logic [7:0]   req_seg;
    logic [15:0]  req_u;
    logic         spline_valid;
    logic [1:0]   spline_sensor;
    logic [191:0] spline_data;

    rip_arbiter u_arbiter (
        .clk            (clk),
        .rst_n          (rst_local_n),
        .scan_en        (scan_en),
        .pt_valid       ({pt3_tvalid, pt2_tvalid, pt1_tvalid, pt0_tvalid}),
        .pt_ready       ({pt3_tready, pt2_tready, pt1_tready, pt0_tready}),
        .pt_last        ({pt3_tlast, pt2_tlast, pt1_tlast, pt0_tlast}),
        .pt_header      ({pt3_tdata[63], pt2_tdata[63], pt1_tdata[63], pt0_tdata[63]}),
        .preq_valid     (preq_valid),
        .preq_time      (preq_time),
        .preq_frame     (preq_frame),
        .knot_shift     (knot_shift),
        .span_ready     (span_ready),
        .span_last      (span_last),
        .span_first     (span_first),
        .newest_next    (newest_next),
        .newest         (newest),
        .count          (knot_count),
        .knot_write     (knot_write),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_sensor     (req_sensor),
        .req_frame      (req_frame),
        .req_seg        (req_seg),
        .req_u          (req_u),
        .clamp_old_set  (clamp_old_set),
        .request_in_use (request_in_use),
        .sensor_frame   (sensor_frame)
    );

    rip_spline u_spline (
        .clk           (clk),
        .rst_n         (rst_local_n),
        .scan_en       (scan_en),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_sensor    (req_sensor),
        .req_frame     (req_frame),
        .req_seg       (req_seg),
        .req_u         (req_u),
        .knot_rd_en    (knot_rd_en),
        .knot_rd_slot  (knot_rd_slot),
        .knot_rd_quat  (knot_rd_quat),
        .knot_rd_delta (knot_rd_delta),
        .knot_rd_pos   (knot_rd_pos),
        .ref_sel       (ref_sel),
        .ref_pose      (ref_pose),
        .in_use        (spline_in_use),
        .pose_valid    (spline_valid),
        .pose_sensor   (spline_sensor),
        .pose_data     (spline_data)
    );

    // ------------------------------------------------------------------------
    // Pose outputs
    // ------------------------------------------------------------------------

    rip_pose_out u_pose_out0 (
        .clk        (clk),
        .rst_n      (rst_local_n),
        .scan_en    (scan_en),
        .load       (spline_valid && spline_sensor == 2'd0),
        .load_data  (spline_data),
        .pose_valid (pose_valid[0]),
        .pose_data  (pose_data[0])
    );

    rip_pose_out u_pose_out1 (
        .clk        (clk),
        .rst_n      (rst_local_n),
        .scan_en    (scan_en),
        .load       (spline_valid && spline_sensor == 2'd1),
        .load_data  (spline_data),
        .pose_valid (pose_valid[1]),
        .pose_data  (pose_data[1])
    );

    rip_pose_out u_pose_out2 (
        .clk        (clk),
        .rst_n      (rst_local_n),
        .scan_en    (scan_en),
        .load       (spline_valid && spline_sensor == 2'd2),
        .load_data  (spline_data),
        .pose_valid (pose_valid[2]),
        .pose_data  (pose_data[2])
    );

    rip_pose_out u_pose_out3 (
        .clk        (clk),
        .rst_n      (rst_local_n),
        .scan_en    (scan_en),
        .load       (spline_valid && spline_sensor == 2'd3),
        .load_data  (spline_data),
        .pose_valid (pose_valid[3]),
        .pose_data  (pose_data[3])
    );

endmodule
