// ============================================================================
// bad_top.v
// Tiny top with a foreign SE, a latch, an inverted SE, two drivers
// ============================================================================

module wb_top (core_clk,
    scan_en,
    st_valid,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input st_valid;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire lockup;
 wire se_top;
 wire se_slice;
 wire se_n;
 wire se_valid;
 wire \slice_so[0] ;
 wire \slice_so[1] ;
 wire [3:0] qn;
 wire scan_out_0_inner;

 // input buffers the flow added
 BUFx8_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx6f_ASAP7_75t_L input2 (.A(scan_in[1]),
    .Y(net2));
 BUFx6f_ASAP7_75t_SL input3 (.A(scan_in[2]),
    .Y(net3));
 BUFx6f_ASAP7_75t_L input4 (.A(scan_in[3]),
    .Y(net4));
 BUFx8_ASAP7_75t_L input5 (.A(scan_in[4]),
    .Y(net5));
 BUFx8_ASAP7_75t_L input6 (.A(scan_in[5]),
    .Y(net6));
 HB4xp67_ASAP7_75t_R hold7 (.A(net6),
    .Y(net7));
 BUFx3_ASAP7_75t_L input0 (.A(scan_en),
    .Y(se_top));
 BUFx4_ASAP7_75t_R wire0 (.A(se_top),
    .Y(se_slice));
 INVx1_ASAP7_75t_R se_inv0 (.A(scan_en),
    .Y(se_n));

 // fault: SE of chain 0 comes from st_valid
 BUFx2_ASAP7_75t_R wire9 (.A(st_valid),
    .Y(se_valid));
 SDFHx1_ASAP7_75t_L \u_ingress.addr[0]$_DFF_P_  (.CLK(core_clk),
    .D(st_valid),
    .QN(qn[0]),
    .SE(se_valid),
    .SI(net1));

 // fault: a lock-up latch ahead of chain 1
 DLLx1_ASAP7_75t_R lockup1 (.CLK(core_clk),
    .D(net2),
    .Q(lockup));
 SDFHx1_ASAP7_75t_L \u_ingress.addr[1]$_DFF_P_  (.CLK(core_clk),
    .D(st_valid),
    .QN(qn[1]),
    .SE(se_top),
    .SI(lockup));

 // fault: one inverter on SE, so scan_en = 0 selects SI
 SDFHx1_ASAP7_75t_L \u_drain.bank[0]$_DFF_P_  (.CLK(core_clk),
    .D(qn[0]),
    .QN(qn[2]),
    .SE(se_n),
    .SI(net3));

 // fault: a second driver on the chain 3 head
 BUFx2_ASAP7_75t_R wire8 (.A(st_valid),
    .Y(net4));
 SDFHx1_ASAP7_75t_L \u_drain.bank[1]$_DFF_P_  (.CLK(core_clk),
    .D(qn[1]),
    .QN(qn[3]),
    .SE(se_top),
    .SI(net4));

 wb_slice u_slice0 (.core_clk(core_clk),
    .scan_en(se_slice),
    .st_valid(st_valid),
    .scan_in({net7,
    net5}),
    .scan_out({\slice_so[1] ,
    \slice_so[0] }));

 assign scan_out[0] = scan_out_0_inner;
 assign scan_out_0_inner = qn[0];
 assign scan_out[3:1] = qn[3:1];
 assign scan_out[5:4] = {\slice_so[1] , \slice_so[0] };
endmodule
