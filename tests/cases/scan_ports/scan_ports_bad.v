// ============================================================================
// scan_ports_bad.v
// Planted faults for the placement stage's scan-port checks
// ============================================================================
// scan_in[0] reaches a flop's D pin through a buffer, and scan_out[1] is
// driven by its chain's last flop without the scan_en gate. scan_in[1] and
// scan_out[0] are wired as the flow wires them.

module scan_ports_bad (
    input  wire       clk,
    input  wire       scan_en,
    input  wire [1:0] scan_in,
    output wire [1:0] scan_out
);

    wire in_buffered;
    wire q0;
    wire q1;
    wire en_buffered;

    BUFx2_ASAP7_75t_R u_in_buffer (.A(scan_in[0]), .Y(in_buffered));
    SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(in_buffered), .SE(scan_en), .SI(scan_in[1]), .QN(q0));
    SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
    BUFx2_ASAP7_75t_R u_en_buffer (.A(scan_en), .Y(en_buffered));
    AND2x2_ASAP7_75t_R u_gate0 (.A(q0), .B(en_buffered), .Y(scan_out[0]));
    BUFx2_ASAP7_75t_R u_out_buffer (.A(q1), .Y(scan_out[1]));

endmodule
