module tiny_ram (
  output logic rdata,
  input  logic wen,
  input  logic wdata,
  input  logic wclk,
  input  logic rclk
);

  logic [0:0] mem [2];

  always_ff @(posedge wclk) begin
    if (wen) begin
      mem[0] <= wdata;
    end
  end

  always_ff @(posedge rclk)
    rdata <= mem[0];

endmodule
