// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v   Simulation model of the LVT clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // Transparent while CLK is low
    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
