// ----------------------------------------------------------------------------
// rip_ring_bridge.sv   Ring to core register access bridge
// ----------------------------------------------------------------------------

module rip_ring_bridge (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        start_write,
    input  logic [7:0]  start_addr,
    input  logic [15:0] start_data,
    output logic        busy,
    output logic        core_in_reset,
    output logic        read_pending,
    output logic        read_held,
    output logic [15:0] read_data,

    output logic        reg_wr,
    output logic        reg_rd,
    output logic [7:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic [15:0] reg_rdata,
    input  logic        reg_ready
);

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    logic request;
    logic acknowledge;
    logic request_sync;
    logic acknowledge_sync;

    rip_sync2 u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    rip_sync2 u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    rip_sync2 u_reset_sync (
        .clk (ring_clk),
        .d   (!rst_n),
        .q   (core_in_reset)
    );

    // ------------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        RING_IDLE    = 2'd0,
        RING_REQUEST = 2'd1,
        RING_RELEASE = 2'd2
    } ring_state_t;

    typedef enum logic [1:0] {
        READ_NONE    = 2'd0,
        READ_PENDING = 2'd1,
        READ_HELD    = 2'd2,
        READ_CUT     = 2'd3
    } read_state_t;

    ring_state_t ring_state;
    read_state_t read_state;
    logic        hold_write;
    logic [7:0]  hold_addr;
    logic [15:0] hold_data;
    logic [15:0] core_read_data;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_state <= RING_IDLE;
            read_state <= READ_NONE;
            request    <= 1'b0;
        end else if (core_in_reset) begin
            ring_state <= RING_IDLE;
            request    <= 1'b0;
            if (read_state == READ_PENDING)
                read_state <= READ_CUT;
        end else begin
            case (ring_state)
                RING_IDLE: begin
                    if (start) begin
                        ring_state <= RING_REQUEST;
                        request    <= 1'b1;
                        if (!start_write)
                            read_state <= READ_PENDING;
                    end
                end
                RING_REQUEST: begin
                    if (acknowledge_sync) begin
                        ring_state <= RING_RELEASE;
                        request    <= 1'b0;
                        if (!hold_write)
                            read_state <= READ_HELD;
                    end
                end
                default: begin
                    if (!acknowledge_sync)
                        ring_state <= RING_IDLE;
                end
            endcase
        end
    end

    // Holding register has no reset, so a core access still in progress
    // during a ring reset keeps a stable address and data
    always_ff @(posedge ring_clk) begin
        if (start && ring_state == RING_IDLE) begin
            hold_write <= start_write;
            hold_addr  <= start_addr;
            hold_data  <= start_data;
        end
    end

    // Core read data is stable while the acknowledge is high
    always_ff @(posedge ring_clk) begin
        if (ring_state == RING_REQUEST && acknowledge_sync && !hold_write)
            read_data <= core_read_data;
    end

    assign busy         = ring_state != RING_IDLE;
    assign read_pending = read_state == READ_PENDING;
    assign read_held    = read_state == READ_HELD;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    // After a core reset the request must be seen low before a new one is
    // taken, so a transfer cut by the reset is never replayed afterwards.

    typedef enum logic [1:0] {
        CORE_WAIT_LOW = 2'd0,
        CORE_IDLE     = 2'd1,
        CORE_ACCESS   = 2'd2,
        CORE_ACK      = 2'd3
    } core_state_t;

    core_state_t core_state;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_state  <= CORE_WAIT_LOW;
            acknowledge <= 1'b0;
        end else begin
            case (core_state)
                CORE_WAIT_LOW: begin
                    if (!request_sync)
                        core_state <= CORE_IDLE;
                end
                CORE_IDLE: begin
                    if (request_sync)
                        core_state <= CORE_ACCESS;
                end
                CORE_ACCESS: begin
                    if (reg_ready) begin
                        core_state  <= CORE_ACK;
                        acknowledge <= 1'b1;
                    end else if (!request_sync) begin
                        core_state <= CORE_IDLE;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        core_state  <= CORE_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (core_state == CORE_ACCESS && reg_ready && !hold_write)
            core_read_data <= reg_rdata;
    end

    assign reg_wr    = core_state == CORE_ACCESS && hold_write;
    assign reg_rd    = core_state == CORE_ACCESS && !hold_write;
    assign reg_addr  = hold_addr;
    assign reg_wdata = hold_data;

endmodule
