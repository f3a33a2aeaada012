// ============================================================================
// wb_top.v
// Small top netlist for the idle power check
// ============================================================================

module wb_top (core_clk, st_valid, st_ready);
  input core_clk;
  input st_valid;
  output st_ready;

  wire clk_root;
  wire ready_n;

  BUFx4_ASAP7_75t_R u_clock (.A(core_clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R u_ready (.CLK(clk_root), .D(st_valid), .QN(ready_n));
  INVx1_ASAP7_75t_R u_out (.A(ready_n), .Y(st_ready));
endmodule
