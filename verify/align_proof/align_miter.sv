module align_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] phy_data,
  input logic        phy_valid,
  input logic [3:0]  lock_count
);

  localparam logic [1:0] LOCKED = 2'd2;

  logic reset_cycle = 1'b1;

`ifdef MULTICLOCK
  link_clock u_clock (
    .clk(clk)
  );
`endif

  always_ff @(posedge clk) begin
    reset_cycle <= 1'b0;
  end

  // lane chain as designed
  logic [31:0] design_word;
  logic        design_live;
  logic        design_word_valid;
  logic        design_word_live;
  logic        design_word_m0;
  logic        design_word_m1;
  logic        design_word_marker;
  logic        design_marker_good;
  logic        design_locked;
  logic        design_marker_loss;
  logic [31:0] design_data;
  logic [31:0] design_payload;
  logic        design_crc_bad;
  logic        design_crc_error;

  lrm_lane_align design_align (
    .clk(clk),
    .rst_n(rst_n),
    .phy_data(phy_data),
    .phy_valid(phy_valid),
    .lock_count(lock_count),
    .word(design_word),
    .live(design_live),
    .word_valid(design_word_valid),
    .word_live(design_word_live),
    .word_m0(design_word_m0),
    .word_m1(design_word_m1),
    .word_marker(design_word_marker),
    .marker_good(design_marker_good),
    .locked(design_locked),
    .marker_loss(design_marker_loss)
  );

  lrm_lane_descramble design_descramble (
    .clk(clk),
    .word(design_word),
    .word_valid(design_word_valid),
    .word_marker(design_word_marker),
    .data(design_data),
    .payload(design_payload)
  );

  lrm_lane_crc design_crc (
    .clk(clk),
    .rst_n(rst_n),
    .data(design_data),
    .payload(design_payload),
    .word_valid(design_word_valid),
    .word_live(design_word_live),
    .word_m0(design_word_m0),
    .word_m1(design_word_m1),
    .crc_bad(design_crc_bad),
    .crc_error(design_crc_error)
  );

  // lane chain of the copy
  logic [31:0] copy_word;
  logic        copy_live;
  logic        copy_word_valid;
  logic        copy_word_live;
  logic        copy_word_m0;
  logic        copy_word_m1;
  logic        copy_word_marker;
  logic        copy_marker_good;
  logic        copy_locked;
  logic        copy_marker_loss;
  logic [31:0] copy_data;
  logic [31:0] copy_payload;
  logic        copy_crc_bad;
  logic        copy_crc_error;

  lrm_lane_align_copy copy_align (
    .clk(clk),
    .rst_n(rst_n),
    .phy_data(phy_data),
    .phy_valid(phy_valid),
    .lock_count(lock_count),
    .word(copy_word),
    .live(copy_live),
    .word_valid(copy_word_valid),
    .word_live(copy_word_live),
    .word_m0(copy_word_m0),
    .word_m1(copy_word_m1),
    .word_marker(copy_word_marker),
    .marker_good(copy_marker_good),
    .locked(copy_locked),
    .marker_loss(copy_marker_loss)
  );

  lrm_lane_descramble_copy copy_descramble (
    .clk(clk),
    .word(copy_word),
    .word_valid(copy_word_valid),
    .word_marker(copy_word_marker),
    .data(copy_data),
    .payload(copy_payload)
  );

  lrm_lane_crc_copy copy_crc (
    .clk(clk),
    .rst_n(rst_n),
    .data(copy_data),
    .payload(copy_payload),
    .word_valid(copy_word_valid),
    .word_live(copy_word_live),
    .word_m0(copy_word_m0),
    .word_m1(copy_word_m1),
    .crc_bad(copy_crc_bad),
    .crc_error(copy_crc_error)
  );

  // reset at the first rising edge, both aligners in one power-up state
  always_comb begin
    if (reset_cycle) begin
      assume (!rst_n);
      assume (design_align.capture_word == copy_align.capture_word);
      assume (design_align.capture_valid == copy_align.capture_valid);
      assume (design_align.in_word == copy_align.in_word);
      assume (design_align.in_valid == copy_align.in_valid);
      assume (design_align.prev_word == copy_align.prev_word);
      assume (design_align.hit_q == copy_align.hit_q);
      assume (design_align.coarse_q == copy_align.coarse_q);
      assume (design_align.valid_q == copy_align.valid_q);
      assume (design_align.state == copy_align.state);
      assume (design_align.offset == copy_align.offset);
      assume (design_align.offset_mask == copy_align.offset_mask);
      assume (design_align.slot == copy_align.slot);
      assume (design_align.good_count == copy_align.good_count);
      assume (design_align.miss_count == copy_align.miss_count);
      assume (design_align.live == copy_align.live);
      assume (design_align.locked == copy_align.locked);
      assume (design_align.marker_loss == copy_align.marker_loss);
      assume (design_align.word == copy_align.word);
      assume (design_align.word_valid == copy_align.word_valid);
      assume (design_align.word_live == copy_align.word_live);
      assume (design_align.word_m0 == copy_align.word_m0);
      assume (design_align.word_m1 == copy_align.word_m1);
      assume (design_align.word_marker == copy_align.word_marker);
      assume (design_align.marker_good == copy_align.marker_good);
    end
    assume (lock_count >= 4'd2);
  end

`ifdef STEADY_LINK
  // a link that stays out of reset and valid, to shorten the search for a counterexample
  always_comb begin
    if (!reset_cycle) begin
      assume (rst_n);
      assume (phy_valid);
    end
    assume (lock_count == 4'd2);
  end
`endif

  // outputs to the FIFO and the health counters
  always_comb begin
    if (!reset_cycle) begin
      crc_error_equal: assert (design_crc_error == copy_crc_error);
      crc_bad_equal: assert (design_crc_bad == copy_crc_bad);
      marker_loss_equal: assert (design_marker_loss == copy_marker_loss);
      locked_equal: assert (design_locked == copy_locked);
      live_equal: assert (design_live == copy_live);
      word_live_equal: assert (design_word_live == copy_word_live);
      word_m0_equal: assert (design_word_m0 == copy_word_m0);
      word_marker_equal: assert (design_word_marker == copy_word_marker);
      marker_good_equal: assert (design_marker_good == copy_marker_good);
      if (design_word_live) begin
        data_equal: assert (design_data == copy_data);
      end
    end
  end

  // helper invariants, proven with the outputs
  // the chains may differ in SEARCH and VERIFY and in the first locked period until its M1
  // and two data words have been taken, so every relation between them is stated in LOCKED
  logic [5:0] slot;
  logic       first_period;
  logic       pending;

  assign slot = design_align.slot;
  assign first_period = !design_align.live && design_align.miss_count == 2'd0;
  assign pending = design_word_valid;

  always_comb begin
    if (!reset_cycle) begin
      align_capture_word: assert (design_align.capture_word == copy_align.capture_word);
      align_capture_valid: assert (design_align.capture_valid == copy_align.capture_valid);
      align_in_word: assert (design_align.in_word == copy_align.in_word);
      align_in_valid: assert (design_align.in_valid == copy_align.in_valid);
      align_prev_word: assert (design_align.prev_word == copy_align.prev_word);
      align_hit_q: assert (design_align.hit_q == copy_align.hit_q);
      align_coarse_q: assert (design_align.coarse_q == copy_align.coarse_q);
      align_valid_q: assert (design_align.valid_q == copy_align.valid_q);
      align_state: assert (design_align.state == copy_align.state);
      align_offset: assert (design_align.offset == copy_align.offset);
      align_offset_mask: assert (design_align.offset_mask == copy_align.offset_mask);
      align_slot: assert (design_align.slot == copy_align.slot);
      align_good_count: assert (design_align.good_count == copy_align.good_count);
      align_miss_count: assert (design_align.miss_count == copy_align.miss_count);
      align_word: assert (design_word == copy_word);
      align_word_m1: assert (design_word_m1 == copy_word_m1);

      state_known: assert (design_align.state != 2'd3);
      live_locked: assert (!design_align.live || design_align.state == LOCKED);
      word_live_live: assert (!design_word_live || design_align.live);
      word_live_valid: assert (!design_word_live || (design_word_valid && copy_word_valid));

      // a pending word carries the flags of the slot before the current one
      if (pending) begin
        pending_m0: assert (design_word_m0 == (slot == 6'd1));
        pending_m1: assert (design_word_m1 == (slot == 6'd2));
        pending_marker: assert (design_word_marker == (slot == 6'd1 || slot == 6'd2));
      end

      if (design_align.state == LOCKED) begin
        if (!(first_period && slot == 6'd1)) begin
          locked_word_valid: assert (design_word_valid == copy_word_valid);
        end
        if (design_align.live) begin
          live_armed: assert (design_crc.armed == copy_crc.armed);
          if (design_crc.armed) begin
            armed_crc: assert (design_crc.crc == copy_crc.crc);
          end
        end else if (!(first_period && (slot == 6'd1 || (slot == 6'd2 && pending)))) begin
          idle_armed: assert (!design_crc.armed && !copy_crc.armed);
        end
        if (!first_period || slot == 6'd0 || slot >= 6'd4 || (slot == 6'd3 && !pending)) begin
          history_upper: assert (design_descramble.history[57:26] == copy_descramble.history[57:26]);
        end
        if (!first_period || slot == 6'd0 || slot >= 6'd5 || (slot == 6'd4 && !pending)) begin
          history_full: assert (design_descramble.history == copy_descramble.history);
        end
      end
    end
  end

endmodule
