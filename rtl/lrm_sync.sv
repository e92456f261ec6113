module lrm_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // every kit flop inverts, so an odd chain takes the complement at its input
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [STAGES:0] chain;

    if (STAGES % 2 == 1) begin : g_invert
      INVx1_ASAP7_75t_R u_input (
        .Y(chain[0]),
        .A(d[b])
      );
    end else begin : g_direct
      assign chain[0] = d[b];
    end

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      DFFHQNx1_ASAP7_75t_R u_flop (
        .QN(chain[s+1]),
        .D(chain[s]),
        .CLK(clk)
      );
    end

    assign q[b] = chain[STAGES];
  end

endmodule
