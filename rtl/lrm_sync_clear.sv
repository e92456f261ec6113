module lrm_sync_clear #(
  parameter bit CLEAR = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  // two inverting kit flops, both cleared to the state in which q is CLEAR
  logic stage1_n;

  if (CLEAR) begin : g_set
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
      .QN(stage1_n),
      .D(d),
      .RESETN(1'b1),
      .SETN(clear_n),
      .CLK(clk)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
      .QN(q),
      .D(stage1_n),
      .RESETN(clear_n),
      .SETN(1'b1),
      .CLK(clk)
    );
  end else begin : g_clear
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
      .QN(stage1_n),
      .D(d),
      .RESETN(clear_n),
      .SETN(1'b1),
      .CLK(clk)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
      .QN(q),
      .D(stage1_n),
      .RESETN(1'b1),
      .SETN(clear_n),
      .CLK(clk)
    );
  end

endmodule
