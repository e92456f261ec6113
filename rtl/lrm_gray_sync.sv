module lrm_gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_sync;

  lrm_sync #(
    .WIDTH(WIDTH),
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .d(gray),
    .q(gray_sync)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_decode
    assign binary[i] = ^gray_sync[WIDTH-1:i];
  end

endmodule
