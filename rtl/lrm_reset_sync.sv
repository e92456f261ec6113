module lrm_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  // stage s holds the released level inverted when (STAGES - 1 - s) is odd,
  // so the chain needs no inverters and its last stage drives rst_sync_n true
  logic [STAGES:0] chain;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam bit INVERTED = ((STAGES - 1 - s) % 2) == 1;

    if (s == 0) begin : g_head
      assign chain[0] = INVERTED;
    end

    if (INVERTED) begin : g_clear_high
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .QN(chain[s+1]),
        .D(chain[s]),
        .RESETN(rst_n),
        .SETN(1'b1),
        .CLK(clk)
      );
    end else begin : g_clear_low
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .QN(chain[s+1]),
        .D(chain[s]),
        .RESETN(1'b1),
        .SETN(rst_n),
        .CLK(clk)
      );
    end
  end

  assign rst_sync_n = chain[STAGES];

endmodule
