// ----------------------------------------------------------------------------
// rip_ring_node.sv   Configuration ring stage and frame handling
// ----------------------------------------------------------------------------

module rip_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] in_data,
    input  logic        in_sof,
    output logic [15:0] out_data,
    output logic        out_sof,

    output logic        reg_wr,
    output logic        reg_rd,
    output logic [7:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic [15:0] reg_rdata,
    input  logic        reg_ready
);

    localparam logic [1:0] CMD_NONE  = 2'b00;
    localparam logic [1:0] CMD_WRITE = 2'b01;
    localparam logic [1:0] CMD_READ  = 2'b10;
    localparam logic [1:0] CMD_FETCH = 2'b11;

    localparam logic [1:0] STATUS_OPEN  = 2'b00;
    localparam logic [1:0] STATUS_DONE  = 2'b01;
    localparam logic [1:0] STATUS_RETRY = 2'b10;
    localparam logic [1:0] STATUS_ERROR = 2'b11;

    // ------------------------------------------------------------------------
    // Bridge
    // ------------------------------------------------------------------------

    logic        bridge_start;
    logic        bridge_write;
    logic [7:0]  bridge_addr;
    logic [15:0] bridge_data;
    logic        bridge_busy;
    logic        core_in_reset;
    logic        read_pending;
    logic        read_held;
    logic [15:0] read_data;

    rip_ring_bridge u_bridge (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (bridge_start),
        .start_write   (bridge_write),
        .start_addr    (bridge_addr),
        .start_data    (bridge_data),
        .busy          (bridge_busy),
        .core_in_reset (core_in_reset),
        .read_pending  (read_pending),
        .read_held     (read_held),
        .read_data     (read_data),
        .reg_wr        (reg_wr),
        .reg_rd        (reg_rd),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_ready     (reg_ready)
    );

    // ------------------------------------------------------------------------
    // Header decode
    // ------------------------------------------------------------------------

    logic [1:0]  header_cmd;
    logic [1:0]  header_status;
    logic [3:0]  header_hop;
    logic [7:0]  header_addr;
    logic        header_handled;
    logic        refuse;
    logic [1:0]  new_status;

    logic        data_beat_next;
    logic        write_waiting;
    logic [7:0]  write_addr;
    logic        fetch_replace;

    assign header_cmd     = in_data[15:14];
    assign header_status  = in_data[13:12];
    assign header_hop     = in_data[11:8];
    assign header_addr    = in_data[7:0];
    assign header_handled = in_sof && header_hop == 4'd0 && header_cmd != CMD_NONE && header_status == STATUS_OPEN;
    assign refuse         = bridge_busy || write_waiting || core_in_reset;

    always_comb begin
        new_status = header_status;
        if (header_handled) begin
            case (header_cmd)
                CMD_FETCH: begin
                    if (read_held)
                        new_status = STATUS_DONE;
                    else if (read_pending)
                        new_status = STATUS_RETRY;
                    else
                        new_status = STATUS_ERROR;
                end
                default: begin
                    new_status = refuse ? STATUS_RETRY : STATUS_DONE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Bridge start
    // ------------------------------------------------------------------------

    // A read starts at its header. A write starts one beat later, with the
    // data beat, and is dropped if a header comes in its place.
    always_comb begin
        bridge_start = 1'b0;
        bridge_write = 1'b0;
        bridge_addr  = header_addr;
        bridge_data  = in_data;
        if (header_handled && header_cmd == CMD_READ && !refuse) begin
            bridge_start = 1'b1;
        end
        if (!in_sof && data_beat_next && write_waiting) begin
            bridge_start = 1'b1;
            bridge_write = 1'b1;
            bridge_addr  = write_addr;
        end
    end

    // ------------------------------------------------------------------------
    // Ring stage
    // ------------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            out_data       <= 16'h0000;
            out_sof        <= 1'b0;
            data_beat_next <= 1'b0;
            write_waiting  <= 1'b0;
            fetch_replace  <= 1'b0;
        end else begin
            out_sof <= in_sof;
            if (in_sof) begin
                out_data       <= {header_cmd, new_status, header_hop - 4'd1, header_addr};
                data_beat_next <= 1'b1;
                write_waiting  <= header_handled && header_cmd == CMD_WRITE && !refuse;
                fetch_replace  <= header_handled && header_cmd == CMD_FETCH && read_held;
            end else begin
                out_data       <= (data_beat_next && fetch_replace) ? read_data : in_data;
                data_beat_next <= 1'b0;
                write_waiting  <= 1'b0;
                fetch_replace  <= 1'b0;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (in_sof)
            write_addr <= header_addr;
    end

endmodule
