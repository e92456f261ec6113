module lrm_quad (scan_clk, core_clk, d, q);
  input scan_clk;
  input core_clk;
  input d;
  output q;
  wire link_qn;
  wire core_d;
  wire qn;

  DFFHQNx1_ASAP7_75t_R u_link (.CLK(scan_clk), .D(d), .QN(link_qn));
  INVx1_ASAP7_75t_R u_cross (.A(link_qn), .Y(core_d));
  DFFHQNx1_ASAP7_75t_R u_core (.CLK(core_clk), .D(core_d), .QN(qn));
  INVx1_ASAP7_75t_R u_out (.A(qn), .Y(q));
endmodule
