module lrm_rate_hold (
  input  logic clk,
  input  logic por_n,
  input  logic core_rst_n,
  input  logic rst_lnk_n,
  input  logic d,
  output logic q
);

  logic link_run;
  logic next;
  logic q_n;

  // link reset seen on the core clock; rst_por_n clears the synchronizer to a
  // running link, so that the flop holds its cleared value until the reset is
  // seen
  lrm_sync_clear #(
    .CLEAR(1'b1)
  ) u_reset_sync (
    .clk(clk),
    .clear_n(por_n),
    .d(rst_lnk_n),
    .q(link_run)
  );

  // the rate loads only while the link is held in reset, so a core reset alone
  // cannot change it; rst_por_n clears the flop, since core_clk reaches it only
  // after rst_por_n has risen and the link muxes must start at full rate
  assign next = link_run ? q : d & core_rst_n;

  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .QN(q_n),
    .D(next),
    .RESETN(por_n),
    .SETN(1'b1),
    .CLK(clk)
  );

  assign q = ~q_n;

endmodule
