// ============================================================================
// bad_slice.v
// Tiny slice with scan_in[1] on a functional D pin
// ============================================================================

module wb_slice (core_clk,
    scan_en,
    st_valid,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input st_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire si0_hold;
 wire si1_n;
 wire se_n;
 wire se_buf;
 wire q0;
 wire q1;
 wire d1;
 wire scan_out_1_inner;

 // chain 0: hold cell into an SDFH
 HB1xp67_ASAP7_75t_R hold0 (.A(scan_in[0]),
    .Y(si0_hold));
 SDFHx1_ASAP7_75t_R \u_core.held[0]$_DFF_P_  (.CLK(core_clk),
    .D(st_valid),
    .QN(q0),
    .SE(se_buf),
    .SI(si0_hold));

 // chain 1: the scan input lands on D, the gate on SI
 INVx2_ASAP7_75t_L wire1 (.A(scan_in[1]),
    .Y(si1_n));
 SDFLx1_ASAP7_75t_L \u_core.held[1]$_DFF_N_  (.CLK(core_clk),
    .D(si1_n),
    .QN(q1),
    .SE(se_buf),
    .SI(d1));
 AND2x2_ASAP7_75t_R _05_ (.A(st_valid),
    .B(q0),
    .Y(d1));

 // scan enable: two inverters, so the polarity holds
 INVx1_ASAP7_75t_R se_inv0 (.A(scan_en),
    .Y(se_n));
 CKINVDCx5p33_ASAP7_75t_R se_inv1 (.A(se_n),
    .Y(se_buf));

 // scan_out gated by scan_en
 AND2x2_ASAP7_75t_R scan_out_gate (.A(scan_en),
    .B(q1),
    .Y(scan_out_1_inner));
 assign scan_out[0] = q0;
 assign scan_out[1] = scan_out_1_inner;
endmodule
