module lrm_lane_descramble (
  input  logic        clk,
  input  logic [31:0] word,
  input  logic        word_valid,
  input  logic        word_marker,
  output logic [31:0] data,
  output logic [31:0] payload
);

  // history of the last 58 scrambled data bits, oldest in bit 0
  logic [57:0] history;

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign payload[j] = word[j] ^ history[j+19] ^ history[j];
  end

  assign data = word_marker ? word : payload;

  always_ff @(posedge clk) begin
    if (word_valid && !word_marker) begin
      history <= {word, history[57:32]};
    end
  end

endmodule
