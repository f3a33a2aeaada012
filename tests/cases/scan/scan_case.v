// ============================================================================
// scan_case.v
// Stitched netlist with a cut chain, a misdescribed one and a short
// ============================================================================

module scan_case (core_clk,
    core_rst_n,
    din,
    dout,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input din;
 output dout;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire data;
 wire gclk;
 wire lo;
 wire inv3;
 wire si0;
 wire q0_0;
 wire q0_1;
 wire q0_2;
 wire si1;
 wire q1_0;
 wire q1_1;
 wire q1_2;
 wire si2;
 wire q2_0;
 wire q2_1;
 wire q2_2;
 wire si3;
 wire q3_0;
 wire q3_1;
 wire q3_2;
 wire si4;
 wire q4_0;
 wire q4_1;
 wire si5;
 wire q5_0;
 wire q5_1;
 wire q5_2;
 wire si6;
 wire q6_0;
 wire si7;
 wire q7_0;
 wire q7_1;
 wire q7_2;
 wire q7_3;

 AND2x2_ASAP7_75t_R u_data (.A(din),
    .B(core_rst_n),
    .Y(data));
 TIELOx1_ASAP7_75t_R u_tie (.L(lo));
 ICGx1_ASAP7_75t_R u_icg (.CLK(core_clk),
    .ENA(lo),
    .GCLK(gclk),
    .SE(scan_en));
 BUFx2_ASAP7_75t_R u_dout (.A(q0_0),
    .Y(dout));
 BUFx2_ASAP7_75t_R u_dout_tie (.A(lo),
    .Y(dout));
 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(si0));
 SDFHx1_ASAP7_75t_R \r0[0]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q0_0),
    .SE(scan_en),
    .SI(si0));
 SDFHx1_ASAP7_75t_R \r0[1]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q0_1),
    .SE(scan_en),
    .SI(q0_0));
 SDFHx1_ASAP7_75t_R \r0[2]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q0_2),
    .SE(scan_en),
    .SI(q0_1));
 BUFx2_ASAP7_75t_R output0 (.A(q0_2),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(si1));
 SDFHx1_ASAP7_75t_R \r1[0]$_DFF_P_  (.CLK(gclk),
    .D(data),
    .QN(q1_0),
    .SE(scan_en),
    .SI(si1));
 SDFHx1_ASAP7_75t_R \r1[1]$_DFF_P_  (.CLK(gclk),
    .D(data),
    .QN(q1_1),
    .SE(scan_en),
    .SI(q1_0));
 SDFHx1_ASAP7_75t_R \r1[2]$_DFF_P_  (.CLK(gclk),
    .D(data),
    .QN(q1_2),
    .SE(scan_en),
    .SI(q1_1));
 BUFx2_ASAP7_75t_R output1 (.A(q1_2),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[2]),
    .Y(si2));
 SDFHx1_ASAP7_75t_R \r2[0]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q2_0),
    .SE(scan_en),
    .SI(si2));
 SDFHx1_ASAP7_75t_R \r2[1]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q2_1),
    .SE(scan_en),
    .SI(lo));
 SDFHx1_ASAP7_75t_R \r2[2]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q2_2),
    .SE(scan_en),
    .SI(q2_1));
 BUFx2_ASAP7_75t_R output2 (.A(q2_2),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R input3 (.A(scan_in[3]),
    .Y(si3));
 SDFHx1_ASAP7_75t_R \r3[0]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q3_0),
    .SE(scan_en),
    .SI(si3));
 INVx1_ASAP7_75t_R u_inv3 (.A(q3_0),
    .Y(inv3));
 SDFHx1_ASAP7_75t_R \r3[1]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q3_1),
    .SE(scan_en),
    .SI(inv3));
 SDFHx1_ASAP7_75t_R \r3[2]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q3_2),
    .SE(scan_en),
    .SI(q3_1));
 BUFx2_ASAP7_75t_R output3 (.A(q3_2),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R input4 (.A(scan_in[4]),
    .Y(si4));
 SDFHx1_ASAP7_75t_R \r4[0]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q4_0),
    .SE(scan_en),
    .SI(si4));
 SDFHx1_ASAP7_75t_R \r4[1]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q4_1),
    .SE(scan_en),
    .SI(q4_0));
 BUFx2_ASAP7_75t_R output4 (.A(q4_1),
    .Y(scan_out[4]));
 BUFx2_ASAP7_75t_R input5 (.A(scan_in[5]),
    .Y(si5));
 SDFHx1_ASAP7_75t_R \r5[0]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q5_0),
    .SE(scan_en),
    .SI(si5));
 SDFHx1_ASAP7_75t_R \r5[1]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q5_1),
    .SE(scan_en),
    .SI(q5_0));
 SDFHx1_ASAP7_75t_R \r5[2]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q5_2),
    .SE(scan_en),
    .SI(q5_1));
 BUFx2_ASAP7_75t_R output5 (.A(q5_2),
    .Y(scan_out[5]));
 BUFx2_ASAP7_75t_R input6 (.A(scan_in[6]),
    .Y(si6));
 SDFHx1_ASAP7_75t_R \r6[0]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q6_0),
    .SE(scan_en),
    .SI(si6));
 BUFx2_ASAP7_75t_R output6 (.A(q6_0),
    .Y(scan_out[6]));
 BUFx2_ASAP7_75t_R input7 (.A(scan_in[7]),
    .Y(si7));
 SDFHx1_ASAP7_75t_R \r7[0]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q7_0),
    .SE(scan_en),
    .SI(si7));
 SDFHx1_ASAP7_75t_R \r7[1]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q7_1),
    .SE(scan_en),
    .SI(q7_0));
 SDFHx1_ASAP7_75t_R \r7[2]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q7_2),
    .SE(scan_en),
    .SI(q7_1));
 SDFHx1_ASAP7_75t_R \r7[3]$_DFF_P_  (.CLK(core_clk),
    .D(data),
    .QN(q7_3),
    .SE(scan_en),
    .SI(q7_2));
 BUFx2_ASAP7_75t_R output7 (.A(q7_3),
    .Y(scan_out[7]));
endmodule
