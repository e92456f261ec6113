module top (core_clk,
    data_in,
    data_out,
    link_clk,
    reg_clk,
    rst_core_n,
    scan_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input data_in;
 output data_out;
 input link_clk;
 input reg_clk;
 input rst_core_n;
 input scan_clk;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clk_core;
 wire clk_reg;
 wire core_leaf;
 wire reg_leaf;
 wire scan_en_core;
 wire scan_en_reg;
 wire so0;
 wire so1;
 wire part_data;
 wire k0_qn;
 wire k1_qn;

 DFFHQNx1_ASAP7_75t_R \u_core_mux.g_input[1].g_scan.u_scan_state  (.CLK(scan_clk),
    .D(scan_en),
    .QN(scan_en_core));
 DFFHQNx1_ASAP7_75t_R \u_reg_mux.g_input[1].g_scan.u_scan_state  (.CLK(scan_clk),
    .D(scan_en),
    .QN(scan_en_reg));
 NAND2x1_ASAP7_75t_R \u_core_mux.g_two.u_combine  (.A(core_clk),
    .B(scan_clk),
    .Y(clk_core));
 NAND2x1_ASAP7_75t_R \u_reg_mux.g_two.u_combine  (.A(reg_clk),
    .B(scan_clk),
    .Y(clk_reg));
 BUFx4_ASAP7_75t_R clkbuf_core (.A(clk_core),
    .Y(core_leaf));
 BUFx4_ASAP7_75t_R clkbuf_reg (.A(clk_reg),
    .Y(reg_leaf));
 part u_part (.clk_core(core_leaf),
    .clk_link(link_clk),
    .core_rst_n(rst_core_n),
    .data_in(data_in),
    .data_out(part_data),
    .scan_en(scan_en),
    .scan_en_core(scan_en_core),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({so1,
    so0}));
 BUFx2_ASAP7_75t_R output_buffer0 (.A(so0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output_buffer1 (.A(so1),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \k0$_DFF_P_  (.CLK(reg_leaf),
    .D(part_data),
    .QN(k0_qn),
    .SE(scan_en_reg),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \k1$_DFF_P_  (.CLK(reg_leaf),
    .D(k0_qn),
    .QN(k1_qn),
    .SE(scan_en_reg),
    .SI(k0_qn));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 assign scan_out[2] = k1_qn;
 assign data_out = k1_qn;
endmodule
