module part (clk_core,
    clk_link,
    data_in,
    data_out,
    scan_en,
    scan_en_core,
    scan_in,
    scan_out);
 input clk_core;
 input clk_link;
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
 wire f0_qn;
 wire f0_inv;
 wire f1_qn;
 wire f2_qn;
 wire g0_qn;
 wire g1_qn;
 wire si_0;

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
 BUFx2_ASAP7_75t_R hold1 (.A(scan_in[0]),
    .Y(si_0));
 SDFHx1_ASAP7_75t_R \f0$_DFF_P_  (.CLK(link_leaf),
    .D(data_in),
    .QN(f0_qn),
    .SE(link_scan_en),
    .SI(si_0));
 INVx1_ASAP7_75t_R scan_inv (.A(f0_qn),
    .Y(f0_inv));
 SDFHx1_ASAP7_75t_R \f1$_DFF_P_  (.CLK(link_leaf),
    .D(f0_qn),
    .QN(f1_qn),
    .SE(link_scan_en),
    .SI(f0_inv));
 SDFHx1_ASAP7_75t_R \f2$_DFF_P_  (.CLK(link_leaf),
    .D(f1_qn),
    .QN(f2_qn),
    .SE(link_scan_en),
    .SI(f1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(f2_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \g0$_DFF_P_  (.CLK(core_leaf),
    .D(f2_qn),
    .QN(g0_qn),
    .SE(scan_en_core),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \g1$_DFF_P_  (.CLK(core_leaf),
    .D(g0_qn),
    .QN(g1_qn),
    .SE(scan_en_core),
    .SI(g0_qn));
 AND2x2_ASAP7_75t_R data_gate (.A(f2_qn),
    .B(g1_qn),
    .Y(data_out));
 TAPCELL_ASAP7_75t_R TAP_1 ();
 assign scan_out[1] = g1_qn;
endmodule
