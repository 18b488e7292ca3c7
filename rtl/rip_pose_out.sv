// ----------------------------------------------------------------------------
// rip_pose_out.sv   Pose output register facing one partition
// ----------------------------------------------------------------------------

module rip_pose_out (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         load,
    input  logic [191:0] load_data,

    output logic         pose_valid,
    output logic [191:0] pose_data
);

    logic pose_clk;

    rip_clock_gate u_pose_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (pose_clk)
    );

    always_ff @(posedge pose_clk) begin
        pose_data <= load_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pose_valid <= 1'b0;
        end else begin
            pose_valid <= load;
        end
    end

endmodule
