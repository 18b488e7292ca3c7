// ----------------------------------------------------------------------------
// rip_part_slots.sv   Two pose slots and request bookkeeping
// ----------------------------------------------------------------------------

module rip_part_slots (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         request_send,
    output logic         can_request,
    output logic         outstanding,

    input  logic         pose_valid,
    input  logic [191:0] pose_data,

    input  logic         taken_valid,
    input  logic         taken_slot,
    input  logic         release_valid,
    input  logic         release_slot,

    output logic [1:0]   ready,
    output logic [191:0] pose_slot0,
    output logic [191:0] pose_slot1
);

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    // Slots are taken, filled and released in request order, so one pointer
    // each for allocation and loading is enough. A pose is ready from its
    // arrival until its group header is read, and the slot stays busy until
    // the group's last point has left the transform.

    logic [1:0] busy;
    logic       allocate_pointer;
    logic       load_pointer;
    logic       pose_accept;

    assign can_request = !outstanding && !busy[allocate_pointer];
    assign pose_accept = pose_valid && outstanding;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy             <= 2'b00;
            ready            <= 2'b00;
            outstanding      <= 1'b0;
            allocate_pointer <= 1'b0;
            load_pointer     <= 1'b0;
        end else begin
            if (request_send) begin
                busy[allocate_pointer] <= 1'b1;
                allocate_pointer       <= !allocate_pointer;
                outstanding            <= 1'b1;
            end
            if (pose_accept) begin
                ready[load_pointer]  <= 1'b1;
                load_pointer         <= !load_pointer;
                outstanding          <= 1'b0;
            end
            if (taken_valid)
                ready[taken_slot] <= 1'b0;
            if (release_valid)
                busy[release_slot] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Pose registers
    // ------------------------------------------------------------------------

    logic slot0_clk;
    logic slot1_clk;

    rip_clock_gate u_gate_slot0 (
        .clk     (clk),
        .enable  (pose_accept && !load_pointer),
        .scan_en (scan_en),
        .gclk    (slot0_clk)
    );

    rip_clock_gate u_gate_slot1 (
        .clk     (clk),
        .enable  (pose_accept && load_pointer),
        .scan_en (scan_en),
        .gclk    (slot1_clk)
    );

    always_ff @(posedge slot0_clk) begin
        pose_slot0 <= pose_data;
    end

    always_ff @(posedge slot1_clk) begin
        pose_slot1 <= pose_data;
    end

endmodule
