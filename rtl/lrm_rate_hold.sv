module lrm_rate_hold (
  input  logic clk,
  input  logic rst_lnk_n,
  input  logic d,
  output logic q
);

  logic link_run;
  logic next;
  logic q_n;

  // link reset seen on the core clock
  lrm_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_reset_sync (
    .clk(clk),
    .d(rst_lnk_n),
    .q(link_run)
  );

  // the rate loads only while the link is held in reset, so a core reset alone
  // cannot change it; the flop is a non-scan kit cell and has no reset
  assign next = link_run ? q : d;

  DFFHQNx1_ASAP7_75t_R u_flop (
    .QN(q_n),
    .D(next),
    .CLK(clk)
  );

  assign q = ~q_n;

endmodule
