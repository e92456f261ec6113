module lrm_xbar
  import lrm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [NUM_LANES*WORD_W-1:0] lane_data,
  input  logic [NUM_LANES-1:0]        lane_valid,

  input  logic                        sel_data,
  input  logic [4*SEL_W-1:0]          sel_phase,
  input  logic [TABLE_W-1:0]          sel_map,

  output logic [OUT_W-1:0]            slot_data,
  output logic [SLOTS-1:0]            slot_valid,
  output logic [NUM_LANES-1:0]        lane_ok
);

  localparam int BYTES = WORD_W / 8;

  logic [WORD_W-1:0]  lane_reg [NUM_LANES];
  logic [WORD_W-1:0]  lane_word [SLOTS];
  logic [SLOTS-1:0]   lane_present;
  logic [SEL_W-1:0]   logical [SLOTS];
  logic [SEL_W-1:0]   slot_lane [SLOTS];
  logic [SEL_W-1:0]   select [SLOTS][BYTES];
  logic               select_data;

  // input register
  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_reg[l] <= lane_data[WORD_W*l +: WORD_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_present <= '0;
    end else begin
      lane_present <= SLOTS'(lane_valid);
    end
  end

  // lanes that a select can name beyond the link read as zero
  for (genvar l = 0; l < SLOTS; l++) begin : g_lane
    if (l < NUM_LANES) begin : g_link
      assign lane_word[l] = lane_reg[l];
    end else begin : g_absent
      assign lane_word[l] = '0;
    end
  end

  // slot j takes logical lane (j - phase) mod 16
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logical[j] = SEL_W'(j) - sel_phase[SEL_W*(j/4) +: SEL_W];
      slot_lane[j] = sel_map[SEL_W*logical[j] +: SEL_W];
    end
  end

  // select registers, one copy per slot and byte lane
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      for (int b = 0; b < BYTES; b++) begin
        select[j][b] <= slot_lane[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_data <= 1'b0;
    end else begin
      select_data <= sel_data;
    end
  end

  // crossbar
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      for (int b = 0; b < BYTES; b++) begin
        slot_data[WORD_W*j + 8*b +: 8] <= lane_word[select[j][b]][8*b +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        slot_valid[j] <= lane_present[select[j][0]];
      end
    end
  end

  // lanes seen valid on the last data read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ok <= '0;
    end else if (select_data) begin
      lane_ok <= lane_present[NUM_LANES-1:0];
    end
  end

endmodule
