// ============================================================================
// wb_slice.v
// Small slice netlist for the idle power check
// ============================================================================

module wb_slice (core_clk, scan_en, st_valid, st_data, dr_rsp_data);
  input core_clk;
  input scan_en;
  input st_valid;
  input [1:0] st_data;
  output [1:0] dr_rsp_data;

  wire gated_clk;
  wire q0;
  wire q1;

  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(st_valid), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_data0 (.CLK(gated_clk), .D(st_data[0]), .QN(q0));
  DFFHQNx1_ASAP7_75t_R u_data1 (.CLK(gated_clk), .D(st_data[1]), .QN(q1));
  INVx1_ASAP7_75t_R u_out0 (.A(q0), .Y(dr_rsp_data[0]));
  INVx1_ASAP7_75t_R u_out1 (.A(q1), .Y(dr_rsp_data[1]));
endmodule
