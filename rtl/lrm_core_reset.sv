module lrm_core_reset
  import lrm_pkg::*;
#(
  parameter int UNITS = 7
)
(
  input  logic             clk,
  input  logic             rst_n,
  output logic [QUADS-1:0] quad_rst_n,
  output logic [UNITS-1:0] unit_rst_n
);

  logic sync_n;
  logic stage_n;

  lrm_reset_sync #(
    .STAGES (3)
  ) u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (sync_n)
  );

  // second stage copied once per destination, so every partition and unit leaves reset together
  always_ff @(posedge clk) begin
    stage_n <= sync_n;
    quad_rst_n <= {QUADS{stage_n}};
    unit_rst_n <= {UNITS{stage_n}};
  end

endmodule
