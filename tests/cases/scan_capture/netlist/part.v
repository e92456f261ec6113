module part (clk_core,
    clk_link,
    core_rst_n,
    data_in,
    data_out,
    scan_en,
    scan_en_core,
    scan_in,
    scan_out);
 input clk_core;
 input clk_link;
 input core_rst_n;
 input data_in;
 output data_out;
 input scan_en;
 input scan_en_core;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire link_clk;
 wire link_leaf;
 wire core_leaf;
 wire link_scan_en;
 wire one;
 wire zero;
 wire clear_n;
 wire ram_q;
 wire f0_qn;
 wire f1_qn;
 wire f2_qn;
 wire f3_qn;
 wire s0_qn;
 wire s1_qn;
 wire r0_qn;
 wire g0_qn;
 wire g1_qn;
 wire g2_qn;

 DFFHQNx1_ASAP7_75t_R \u_link_mux.g_input[2].g_scan.u_scan_state  (.CLK(clk_link),
    .D(scan_en),
    .QN(link_scan_en));
 NAND2x1_ASAP7_75t_R \u_link_mux.g_two.u_combine  (.A(clk_link),
    .B(clk_link),
    .Y(link_clk));
 BUFx4_ASAP7_75t_R clkbuf_link (.A(link_clk),
    .Y(link_leaf));
 BUFx4_ASAP7_75t_R clkbuf_core (.A(clk_core),
    .Y(core_leaf));
 TIEHIx1_ASAP7_75t_R tie (.H(one));
 TIELOx1_ASAP7_75t_R tie_low (.L(zero));
 SDFHx1_ASAP7_75t_R \f0$_DFF_P_  (.CLK(link_leaf),
    .D(data_in),
    .QN(f0_qn),
    .SE(link_scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \f1$_DFF_P_  (.CLK(link_leaf),
    .D(f0_qn),
    .QN(f1_qn),
    .SE(link_scan_en),
    .SI(f0_qn));
 DFFHQNx1_ASAP7_75t_R \u_sync.g_stage[0].u_flop  (.CLK(link_leaf),
    .D(g1_qn),
    .QN(s0_qn));
 DFFHQNx1_ASAP7_75t_R \u_sync.g_stage[1].u_flop  (.CLK(link_leaf),
    .D(s0_qn),
    .QN(s1_qn));
 SDFHx1_ASAP7_75t_R \f2$_DFF_P_  (.CLK(link_leaf),
    .D(s1_qn),
    .QN(f2_qn),
    .SE(link_scan_en),
    .SI(f1_qn));
 AND2x2_ASAP7_75t_R clear_gate (.A(core_rst_n),
    .B(g0_qn),
    .Y(clear_n));
 DFFASRHQNx1_ASAP7_75t_R \u_reset.g_stage[0].u_flop  (.CLK(link_leaf),
    .D(one),
    .QN(r0_qn),
    .RESETN(one),
    .SETN(clear_n));
 SDFHx1_ASAP7_75t_R \f3$_DFF_P_  (.CLK(link_leaf),
    .D(r0_qn),
    .QN(f3_qn),
    .SE(link_scan_en),
    .SI(f2_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(f3_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \g0$_DFF_P_  (.CLK(core_leaf),
    .D(zero),
    .QN(g0_qn),
    .SE(scan_en_core),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \g1$_DFF_P_  (.CLK(core_leaf),
    .D(g0_qn),
    .QN(g1_qn),
    .SE(scan_en_core),
    .SI(g0_qn));
 tiny_ram \u_ram.u_macro  (.rclk(core_leaf),
    .rdata(ram_q),
    .wclk(link_leaf),
    .wdata(f1_qn),
    .wen(f0_qn));
 SDFHx1_ASAP7_75t_R \g2$_DFF_P_  (.CLK(core_leaf),
    .D(ram_q),
    .QN(g2_qn),
    .SE(scan_en_core),
    .SI(g1_qn));
 AND2x2_ASAP7_75t_R data_gate (.A(f3_qn),
    .B(g2_qn),
    .Y(data_out));
 TAPCELL_ASAP7_75t_R TAP_1 ();
 assign scan_out[1] = g2_qn;
endmodule
