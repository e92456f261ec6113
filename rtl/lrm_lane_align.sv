module lrm_lane_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] phy_data,
  input  logic        phy_valid,
  input  logic [3:0]  lock_count,
  output logic [31:0] word,
  output logic        live,
  output logic        word_valid,
  output logic        word_live,
  output logic        word_m0,
  output logic        word_m1,
  output logic        word_marker,
  output logic        marker_good,
  output logic        locked,
  output logic        marker_loss
);

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    VERIFY = 2'd1,
    LOCKED = 2'd2
  } align_state_t;

  logic [31:0] capture_word;
  logic        capture_valid;
  logic [31:0] in_word;
  logic        in_valid;
  logic [31:0] prev_word;
  logic [63:0] window;
  logic [31:0] hit;
  logic [34:0] coarse;

  logic [31:0] hit_q;
  logic [34:0] coarse_q;
  logic        valid_q;

  align_state_t state;
  logic [4:0]   offset;
  logic [31:0]  offset_mask;
  logic [5:0]   slot;
  logic [3:0]   good_count;
  logic [1:0]   miss_count;

  logic [31:0] lower_hits;
  logic [31:0] first_mask;
  logic [4:0]  first_offset;
  logic        any_hit;
  logic        good;
  logic        at_marker;
  logic        live_start;
  logic        live_drop;
  logic        live_next;
  logic [31:0] aligned;

  // capture on the falling edge
  // the PHY may change a word at the rising edge at the pins, before that edge
  // reaches the end of the link tree, while the falling edge comes inside the
  // word's valid window at both rates
  always_ff @(negedge clk) begin
    capture_word <= phy_data;
    capture_valid <= phy_valid;
  end

  // input register and window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= capture_word;
    if (in_valid) begin
      prev_word <= in_word;
    end
  end

  assign window = {in_word, prev_word};

  // marker compare at every offset
  for (genvar k = 0; k < 32; k++) begin : g_compare
    assign hit[k] = window[k+19:k] == lrm_pkg::ALIGN_MARKER;
  end

  // coarse shift by four bits
  assign coarse = window[6'({offset[4:2], 2'b00}) +: 35];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_q <= hit;
    coarse_q <= coarse;
  end

  // lowest offset with a marker
  assign lower_hits[0] = 1'b0;

  for (genvar k = 1; k < 32; k++) begin : g_lower
    assign lower_hits[k] = |hit_q[k-1:0];
  end

  assign first_mask = hit_q & ~lower_hits;
  assign any_hit = |hit_q;

  always_comb begin
    first_offset = '0;
    for (int k = 0; k < 32; k++) begin
      if (first_mask[k]) begin
        first_offset = first_offset | 5'(k);
      end
    end
  end

  // marker check at the locked offset
  assign good = |(hit_q & offset_mask);
  assign at_marker = slot == 6'd0;
  assign live_start = state == LOCKED && at_marker && good;
  assign live_drop = state == LOCKED && at_marker && !good && miss_count == 2'd2;
  assign live_next = (live || live_start) && !live_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      slot <= '0;
      good_count <= '0;
      miss_count <= '0;
      live <= 1'b0;
      locked <= 1'b0;
      marker_loss <= 1'b0;
    end else begin
      marker_loss <= 1'b0;
      if (valid_q) begin
        unique case (state)
          SEARCH: begin
            if (any_hit) begin
              state <= VERIFY;
              slot <= 6'd1;
              good_count <= 4'd1;
            end
          end
          VERIFY: begin
            slot <= slot + 6'd1;
            if (at_marker) begin
              if (!good) begin
                state <= SEARCH;
              end else if (good_count + 4'd1 >= lock_count) begin
                state <= LOCKED;
                locked <= 1'b1;
                miss_count <= '0;
              end else begin
                good_count <= good_count + 4'd1;
              end
            end
          end
          default: begin
            slot <= slot + 6'd1;
            live <= live_next;
            if (at_marker) begin
              if (good) begin
                miss_count <= '0;
              end else begin
                marker_loss <= 1'b1;
                miss_count <= miss_count + 2'd1;
                if (live_drop) begin
                  state <= SEARCH;
                  locked <= 1'b0;
                end
              end
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q && state == SEARCH && any_hit) begin
      offset <= first_offset;
      offset_mask <= first_mask;
    end
  end

  // fine shift and aligned output
  assign aligned = coarse_q[6'(offset[1:0]) +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_live <= 1'b0;
    end else begin
      word_valid <= valid_q && state != SEARCH;
      word_live <= valid_q && live_next;
    end
  end

  always_ff @(posedge clk) begin
    word <= aligned;
    word_m0 <= at_marker;
    word_m1 <= slot == 6'd1;
    word_marker <= slot[5:1] == 5'd0;
    marker_good <= good;
  end

endmodule
