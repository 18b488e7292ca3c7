// ----------------------------------------------------------------------------
// rip_part.sv   Range-image projector partition for one lidar
// ----------------------------------------------------------------------------

module rip_part (
    input  logic         clk,
    input  logic         ring_clk,
    input  logic         rst_n,
    input  logic         ring_rst_n,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic [63:0]  pt_tdata,
    input  logic         pt_tvalid,
    input  logic         pt_tlast,
    output logic         pt_tready,

    output logic [63:0]  im_tdata,
    output logic         im_tvalid,
    output logic         im_tlast,
    output logic         im_tuser,
    input  logic         im_tready,

    input  logic [15:0]  ring_in_data,
    input  logic         ring_in_sof,
    output logic [15:0]  ring_out_data,
    output logic         ring_out_sof,

    output logic         preq_valid,
    output logic [31:0]  preq_time,
    output logic         preq_frame,

    input  logic         pose_valid,
    input  logic [191:0] pose_data
);

    // Chains are stitched after synthesis
    assign scan_out = 8'h00;

    // ------------------------------------------------------------------------
    // Local reset stage
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic ring_core_rst_n;

    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    always_ff @(posedge ring_clk) begin
        ring_core_rst_n <= ring_rst_n;
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic         beat_valid;
    logic         beat_last;
    logic [63:0]  beat_data;
    logic         pose_valid_q;
    logic [191:0] pose_data_q;
    logic         request_send;
    logic [31:0]  request_time;
    logic         request_frame;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            beat_valid   <= 1'b0;
            pose_valid_q <= 1'b0;
            preq_valid   <= 1'b0;
        end else begin
            beat_valid   <= pt_tvalid && pt_tready;
            pose_valid_q <= pose_valid;
            preq_valid   <= request_send;
        end
    end

    always_ff @(posedge clk) begin
        beat_last   <= pt_tlast;
        beat_data   <= pt_tdata;
        pose_data_q <= pose_data;
        if (request_send) begin
            preq_time  <= request_time;
            preq_frame <= request_frame;
        end
    end

    // ------------------------------------------------------------------------
    // Ingress and point FIFO
    // ------------------------------------------------------------------------

    logic        enable;
    logic        init_done;
    logic        init_done_q;
    logic        fifo_wen;
    logic [6:0]  fifo_waddr;
    logic [63:0] fifo_wdata;
    logic [7:0]  fifo_write_pointer;
    logic        fifo_ren;
    logic [6:0]  fifo_raddr;
    logic [63:0] fifo_rdata;
    logic        fifo_read;
    logic        can_request;
    logic        request_outstanding;
    logic        ingress_parity;
    logic        deferred_full;
    logic        discard_pulse;

    always_ff @(posedge clk) begin
        if (!core_rst_n)
            init_done_q <= 1'b0;
        else
            init_done_q <= init_done;
    end

    rip_ingress u_ingress (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .in_valid           (beat_valid),
        .in_last            (beat_last),
        .in_data            (beat_data),
        .pt_tready          (pt_tready),
        .enable             (enable),
        .init_done          (init_done_q),
        .fifo_wen           (fifo_wen),
        .fifo_waddr         (fifo_waddr),
        .fifo_wdata         (fifo_wdata),
        .fifo_write_pointer (fifo_write_pointer),
        .fifo_read          (fifo_read),
        .can_request        (can_request),
        .request_send       (request_send),
        .request_time       (request_time),
        .request_frame      (request_frame),
        .ingress_parity     (ingress_parity),
        .deferred_full      (deferred_full),
        .discard_pulse      (discard_pulse)
    );

    rip_fifo_128x64 u_fifo (
        .clk   (clk),
        .wen   (fifo_wen),
        .waddr (fifo_waddr),
        .wdata (fifo_wdata),
        .ren   (fifo_ren),
        .raddr (fifo_raddr),
        .rdata (fifo_rdata)
    );

    // ------------------------------------------------------------------------
    // Pose slots and FIFO read side
    // ------------------------------------------------------------------------

    logic [1:0]         pose_ready;
    logic               pose_taken;
    logic               pose_taken_slot;
    logic [191:0]       pose_slot0;
    logic [191:0]       pose_slot1;
    logic               release_valid;
    logic               release_slot;
    logic               stall;
    logic               advance;
    logic               frame_done;
    logic               read_valid;
    logic               read_slot;
    logic               read_last;
    logic               read_marker;
    logic               read_live;
    logic signed [15:0] read_x;
    logic signed [15:0] read_y;
    logic signed [15:0] read_z;

    // The back end's stall is registered, so it freezes every stage directly
    assign advance = !stall;

    rip_part_slots u_slots (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .request_send  (request_send),
        .can_request   (can_request),
        .outstanding   (request_outstanding),
        .pose_valid    (pose_valid_q),
        .pose_data     (pose_data_q),
        .taken_valid   (pose_taken),
        .taken_slot    (pose_taken_slot),
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .ready         (pose_ready),
        .pose_slot0    (pose_slot0),
        .pose_slot1    (pose_slot1)
    );

    rip_part_reader u_reader (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .advance            (advance),
        .fifo_write_pointer (fifo_write_pointer),
        .fifo_ren           (fifo_ren),
        .fifo_raddr         (fifo_raddr),
        .fifo_rdata         (fifo_rdata),
        .fifo_read          (fifo_read),
        .pose_ready         (pose_ready),
        .pose_taken         (pose_taken),
        .pose_taken_slot    (pose_taken_slot),
        .frame_done         (frame_done),
        .out_valid          (read_valid),
        .out_slot           (read_slot),
        .out_last           (read_last),
        .out_marker         (read_marker),
        .out_live           (read_live),
        .out_x              (read_x),
        .out_y              (read_y),
        .out_z              (read_z)
    );

    // ------------------------------------------------------------------------
    // Transform
    // ------------------------------------------------------------------------

    logic               transform_valid;
    logic               transform_slot;
    logic               transform_last;
    logic [1:0]         transform_flags;
    logic signed [17:0] transform_x0;
    logic signed [17:0] transform_x1;
    logic signed [17:0] transform_x2;

    rip_transform u_transform (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .advance    (advance),
        .pose_slot0 (pose_slot0),
        .pose_slot1 (pose_slot1),
        .in_valid   (read_valid),
        .in_slot    (read_slot),
        .in_last    (read_last),
        .in_flags   ({read_marker, read_live}),
        .in_x       (read_x),
        .in_y       (read_y),
        .in_z       (read_z),
        .out_valid  (transform_valid),
        .out_slot   (transform_slot),
        .out_last   (transform_last),
        .out_flags  (transform_flags),
        .out_x0     (transform_x0),
        .out_x1     (transform_x1),
        .out_x2     (transform_x2)
    );

    // A slot is free once its group's last point leaves the transform
    assign release_valid = transform_valid && transform_last && advance;
    assign release_slot  = transform_slot;

    // ------------------------------------------------------------------------
    // CORDIC A: azimuth and horizontal range
    // ------------------------------------------------------------------------

    logic        cordic_a_valid;
    logic [15:0] azimuth;
    logic [19:0] horizontal_range;
    logic [19:0] cordic_a_pass;

    rip_cordic #(
        .PREROTATE  (1'b1),
        .PASS_WIDTH (20)
    ) u_cordic_a (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .advance       (advance),
        .in_valid      (transform_valid),
        .in_x          ({{2{transform_x0[17]}}, transform_x0, 2'b00}),
        .in_y          ({{2{transform_x1[17]}}, transform_x1, 2'b00}),
        .in_pass       ({transform_x2, transform_flags}),
        .out_valid     (cordic_a_valid),
        .out_angle     (azimuth),
        .out_magnitude (horizontal_range),
        .out_pass      (cordic_a_pass)
    );

    // ------------------------------------------------------------------------
    // CORDIC B: elevation and range
    // ------------------------------------------------------------------------

    logic [17:0] height;
    logic        cordic_b_valid;
    logic [15:0] elevation;
    logic [19:0] point_range;
    logic [17:0] cordic_b_pass;

    assign height = cordic_a_pass[19:2];

    rip_cordic #(
        .PREROTATE  (1'b0),
        .PASS_WIDTH (18)
    ) u_cordic_b (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .advance       (advance),
        .in_valid      (cordic_a_valid),
        .in_x          ({2'b00, horizontal_range}),
        .in_y          ({{2{height[17]}}, height, 2'b00}),
        .in_pass       ({azimuth, cordic_a_pass[1:0]}),
        .out_valid     (cordic_b_valid),
        .out_angle     (elevation),
        .out_magnitude (point_range),
        .out_pass      (cordic_b_pass)
    );

    // ------------------------------------------------------------------------
    // Back end
    // ------------------------------------------------------------------------

    // im_tready goes to the back end unregistered, because the image stream
    // register must know in the same cycle whether its word was taken.

    logic        cfg_enable;
    logic [15:0] cfg_az_origin;
    logic [15:0] cfg_el_origin;
    logic [3:0]  cfg_az_shift;
    logic [3:0]  cfg_el_shift;
    logic        readout_active;
    logic        image_parity;
    logic        dropped_inc;
    logic        stall_inc;

    assign enable = cfg_enable;

    rip_backend u_backend (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .pt_valid       (cordic_b_valid),
        .pt_marker      (cordic_b_pass[1]),
        .pt_az          (cordic_b_pass[17:2]),
        .pt_el          (elevation),
        .pt_rc          (point_range[19:3]),
        .pt_live        (cordic_b_pass[0]),
        .stall          (stall),
        .frame_done     (frame_done),
        .cfg_az_origin  (cfg_az_origin),
        .cfg_el_origin  (cfg_el_origin),
        .cfg_az_shift   (cfg_az_shift),
        .cfg_el_shift   (cfg_el_shift),
        .init_done      (init_done),
        .readout_active (readout_active),
        .image_parity   (image_parity),
        .dropped_inc    (dropped_inc),
        .stall_inc      (stall_inc),
        .im_tdata       (im_tdata),
        .im_tvalid      (im_tvalid),
        .im_tlast       (im_tlast),
        .im_tuser       (im_tuser),
        .im_tready      (im_tready)
    );

    // ------------------------------------------------------------------------
    // Configuration ring
    // ------------------------------------------------------------------------

    logic        reg_wr;
    logic        reg_rd;
    logic [7:0]  reg_addr;
    logic [15:0] reg_wdata;
    logic [15:0] reg_rdata;
    logic        reg_ready;

    rip_ring_node u_ring_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_core_rst_n),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_data    (ring_in_data),
        .in_sof     (ring_in_sof),
        .out_data   (ring_out_data),
        .out_sof    (ring_out_sof),
        .reg_wr     (reg_wr),
        .reg_rd     (reg_rd),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .reg_ready  (reg_ready)
    );

    rip_part_regs u_regs (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .reg_wr              (reg_wr),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (reg_rdata),
        .reg_ready           (reg_ready),
        .ingress_parity      (ingress_parity),
        .image_parity        (image_parity),
        .init_done           (init_done),
        .readout_active      (readout_active),
        .deferred_full       (deferred_full),
        .request_outstanding (request_outstanding),
        .dropped_inc         (dropped_inc),
        .discarded_inc       (discard_pulse),
        .stall_inc           (stall_inc),
        .frame_done          (frame_done),
        .enable              (cfg_enable),
        .az_origin           (cfg_az_origin),
        .el_origin           (cfg_el_origin),
        .az_shift            (cfg_az_shift),
        .el_shift            (cfg_el_shift)
    );

endmodule
