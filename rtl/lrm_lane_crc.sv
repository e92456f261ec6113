module lrm_lane_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] data,
  input  logic [31:0] payload,
  input  logic        word_valid,
  input  logic        word_live,
  input  logic        word_m0,
  input  logic        word_m1,
  output logic        crc_bad,
  output logic        crc_error
);

  // column k holds the state and data bits that feed bit k after one 32-bit step
  typedef logic [31:0][31:0] mask_table_t;

  function automatic mask_table_t crc_masks();
    mask_table_t masks;
    logic [31:0] value;
    for (int b = 0; b < 32; b++) begin
      value = 32'd1 << b;
      for (int step = 0; step < 32; step++) begin
        value = value[0] ? (value >> 1) ^ lrm_pkg::CRC_POLY : value >> 1;
      end
      for (int k = 0; k < 32; k++) begin
        masks[k][b] = value[k];
      end
    end
    return masks;
  endfunction

  localparam mask_table_t MASKS = crc_masks();

  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] feed;
  logic        armed;
  logic        mismatch;

  assign feed = crc ^ payload;

  for (genvar k = 0; k < 32; k++) begin : g_next
    assign crc_next[k] = ^(feed & MASKS[k]);
  end

  // M1 carries the final value, which is the complement of the register
  assign mismatch = data != ~crc;
  assign crc_bad = armed && word_live && word_m1 && mismatch;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (word_m1) begin
        crc <= '1;
      end else if (!word_m0) begin
        crc <= crc_next;
      end
    end
  end

  // a period is judged only when its opening M1 was written too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      crc_error <= word_valid && crc_bad;
      if (word_valid && word_m1) begin
        armed <= word_live;
      end
    end
  end

endmodule
