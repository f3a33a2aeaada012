// ============================================================================
// gating_low.v
// Three flops, one behind a clock gate
// ============================================================================

module gating_low (clk, enable, d, qn);
    input clk;
    input enable;
    input [2:0] d;
    output [2:0] qn;
    wire gated;

    ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
    DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(gated), .D(d[0]), .QN(qn[0]));
    DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(d[1]), .QN(qn[1]));
    DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(clk), .D(d[2]), .QN(qn[2]));
endmodule
