module lrm_gearbox
  import lrm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             sel_data,
  input  logic [SEL_W-1:0] sel_phase,
  input  logic             sel_full,

  input  logic [OUT_W-1:0] slot_data,
  input  logic [SLOTS-1:0] slot_valid,

  output logic [OUT_W-1:0] word_data,
  output logic             word_valid
);

  logic             control_data;
  logic [SEL_W-1:0] control_phase;
  logic             control_full;
  logic [4:0]       lanes_used;
  logic [SEL_W-1:0] offset [SLOTS];
  logic [SLOTS-1:0] take_next;
  logic [SLOTS-1:0] load_next;
  logic             emit_next;

  logic [SLOTS-1:0] take;
  logic [SLOTS-1:0] load;
  logic             emit;

  logic [OUT_W-1:0] partial_data;
  logic [SLOTS-1:0] partial_valid;
  logic [OUT_W-1:0] merge_data;
  logic [SLOTS-1:0] merge_valid;

  // phase of the read now in the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_data <= 1'b0;
    end else begin
      control_data <= sel_data;
    end
  end

  always_ff @(posedge clk) begin
    control_phase <= sel_phase;
    control_full <= sel_full;
  end

  // slot controls for the next cycle
  assign lanes_used = control_full ? 5'(NUM_LANES) : 5'(NUM_LANES - 1);

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      offset[j] = SEL_W'(j) - control_phase;
      take_next[j] = SEL_W'(j) >= control_phase;
      load_next[j] = control_data & ({1'b0, offset[j]} < lanes_used);
    end
  end

  assign emit_next = control_data & (({1'b0, control_phase} + lanes_used) >= 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= '0;
      load <= '0;
      emit <= 1'b0;
    end else begin
      take <= take_next;
      load <= load_next;
      emit <= emit_next;
    end
  end

  // partial word and merge
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (load[j]) begin
        partial_data[WORD_W*j +: WORD_W] <= slot_data[WORD_W*j +: WORD_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= '0;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        if (load[j]) begin
          partial_valid[j] <= slot_valid[j];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      merge_data[WORD_W*j +: WORD_W] = take[j] ? slot_data[WORD_W*j +: WORD_W] : partial_data[WORD_W*j +: WORD_W];
      merge_valid[j] = take[j] ? slot_valid[j] : partial_valid[j];
    end
  end

  // word complete in the cycle after the crossbar
  always_ff @(posedge clk) begin
    word_data <= merge_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit & (&merge_valid);
    end
  end

endmodule
