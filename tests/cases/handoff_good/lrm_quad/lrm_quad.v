module lrm_quad (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire qn;

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R u_out (.A(qn), .Y(q));
endmodule
