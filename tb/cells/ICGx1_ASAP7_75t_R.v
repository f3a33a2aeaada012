// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Simulation model of the kit's integrated clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            latched <= ENA | SE;

    assign GCLK = CLK & latched;

endmodule
