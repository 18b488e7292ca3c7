// ----------------------------------------------------------------------------
// rip_part_regs.sv   Partition configuration and status registers
// ----------------------------------------------------------------------------

module rip_part_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        reg_wr,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic [15:0] reg_rdata,
    output logic        reg_ready,

    input  logic        ingress_parity,
    input  logic        image_parity,
    input  logic        init_done,
    input  logic        readout_active,
    input  logic        deferred_full,
    input  logic        request_outstanding,

    input  logic        dropped_inc,
    input  logic        discarded_inc,
    input  logic        stall_inc,
    input  logic        frame_done,

    output logic        enable,
    output logic [15:0] az_origin,
    output logic [15:0] el_origin,
    output logic [3:0]  az_shift,
    output logic [3:0]  el_shift
);

    localparam logic [7:0] ADDR_CTRL            = 8'h00;
    localparam logic [7:0] ADDR_AZ_ORIGIN       = 8'h01;
    localparam logic [7:0] ADDR_EL_ORIGIN       = 8'h02;
    localparam logic [7:0] ADDR_BIN_SHIFT       = 8'h03;
    localparam logic [7:0] ADDR_STATUS          = 8'h08;
    localparam logic [7:0] ADDR_DROPPED_POINTS  = 8'h09;
    localparam logic [7:0] ADDR_DISCARDED_BEATS = 8'h0A;
    localparam logic [7:0] ADDR_STALL_CYCLES    = 8'h0B;
    localparam logic [7:0] ADDR_FRAMES          = 8'h0C;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable    <= 1'b0;
            az_origin <= 16'h0000;
            el_origin <= 16'h0000;
            az_shift  <= 4'h0;
            el_shift  <= 4'h0;
        end else if (reg_wr) begin
            case (reg_addr)
                ADDR_CTRL:      enable    <= reg_wdata[0];
                ADDR_AZ_ORIGIN: az_origin <= reg_wdata;
                ADDR_EL_ORIGIN: el_origin <= reg_wdata;
                ADDR_BIN_SHIFT: begin
                    az_shift <= reg_wdata[3:0];
                    el_shift <= reg_wdata[7:4];
                end
                default: ;
            endcase
        end
    end

    assign reg_ready = 1'b1;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [15:0] dropped_points;
    logic [15:0] discarded_beats;
    logic [15:0] stall_cycles;
    logic [15:0] frames;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dropped_points  <= 16'h0000;
            discarded_beats <= 16'h0000;
            stall_cycles    <= 16'h0000;
            frames          <= 16'h0000;
        end else begin
            if (dropped_inc && dropped_points != 16'hFFFF)
                dropped_points <= dropped_points + 16'd1;
            if (discarded_inc && discarded_beats != 16'hFFFF)
                discarded_beats <= discarded_beats + 16'd1;
            if (stall_inc && stall_cycles != 16'hFFFF)
                stall_cycles <= stall_cycles + 16'd1;
            if (frame_done)
                frames <= frames + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [15:0] status;

    assign status = {10'd0, request_outstanding, deferred_full, readout_active,
                     init_done, image_parity, ingress_parity};

    // Read data is taken in the cycle of the strobe
    always_comb begin
        case (reg_addr)
            ADDR_CTRL:            reg_rdata = {15'd0, enable};
            ADDR_AZ_ORIGIN:       reg_rdata = az_origin;
            ADDR_EL_ORIGIN:       reg_rdata = el_origin;
            ADDR_BIN_SHIFT:       reg_rdata = {8'd0, el_shift, az_shift};
            ADDR_STATUS:          reg_rdata = status;
            ADDR_DROPPED_POINTS:  reg_rdata = dropped_points;
            ADDR_DISCARDED_BEATS: reg_rdata = discarded_beats;
            ADDR_STALL_CYCLES:    reg_rdata = stall_cycles;
            ADDR_FRAMES:          reg_rdata = frames;
            default:              reg_rdata = 16'h0000;
        endcase
    end

endmodule
