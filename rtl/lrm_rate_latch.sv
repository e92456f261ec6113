module lrm_rate_latch (
  input  logic rst_lnk_n,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_R u_latch (
    .Q(q),
    .D(d),
    .CLK(rst_lnk_n)
  );

endmodule
