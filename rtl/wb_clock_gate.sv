// ============================================================================
// wb_clock_gate.sv
// Integrated clock gate, enabled during reset
// ============================================================================

module wb_clock_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // Reset opens the gate so that gated registers see a synchronous reset
    logic open;

    assign open = enable | ~rst_n;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (open),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
