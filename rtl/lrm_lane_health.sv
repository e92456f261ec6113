module lrm_lane_health (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       crc_error,
  input  logic       marker_loss,
  input  logic [7:0] fail_limit,
  output logic [7:0] crc_count_gray,
  output logic [7:0] loss_count_gray,
  output logic       failed
);

  logic [7:0] crc_count;
  logic [7:0] loss_count;

  // saturating error counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_count <= '0;
      loss_count <= '0;
    end else begin
      if (crc_error && crc_count != 8'hFF) begin
        crc_count <= crc_count + 8'd1;
      end
      if (marker_loss && loss_count != 8'hFF) begin
        loss_count <= loss_count + 8'd1;
      end
    end
  end

  // gray copies for the core side, one bit per step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_count_gray <= '0;
      loss_count_gray <= '0;
      failed <= 1'b0;
    end else begin
      crc_count_gray <= crc_count ^ (crc_count >> 1);
      loss_count_gray <= loss_count ^ (loss_count >> 1);
      if (crc_count >= fail_limit || loss_count >= fail_limit) begin
        failed <= 1'b1;
      end
    end
  end

endmodule
