  // expected stream
  logic [OUT_W-1:0] expect_word [EXPECT_MAX];
  logic [15:0] expect_slot [EXPECT_MAX];
  logic [15:0] expect_mask [EXPECT_MAX];
  longint expect_pin [EXPECT_MAX];
  bit expect_across [EXPECT_MAX];
  int expect_total;
  int expect_next;
  bit expect_pins_known;
  bit gaps_allowed;
  bit score_on;
  bit output_quiet;
  int words_missing;
  int latency_worst;
  int latency_worst_word;
  int latency_class_worst [2];
  longint first_out_cycle;
  longint last_out_cycle;

  // throughput window
  int window_word;
  int window_delay;
  longint window_length;
  longint window_start;
  int window_words;

  function automatic bit slot_before(logic [15:0] early, logic [15:0] late);
    logic [15:0] distance;
    distance = late - early;
    return distance != 16'd0 && distance < 16'h8000;
  endfunction

  function automatic void expect_clear();
    expect_total = 0;
    expect_next = 0;
    expect_pins_known = 0;
    gaps_allowed = 0;
    words_missing = 0;
    latency_worst = -1000;
    latency_worst_word = -1;
    latency_class_worst = '{-1000, -1000};
    first_out_cycle = -1;
    last_out_cycle = -1;
    window_word = -1;
    window_start = -1;
    window_length = 0;
    window_words = 0;
  endfunction

  function automatic string slot_list(logic [OUT_W-1:0] expected, logic [OUT_W-1:0] seen, logic [15:0] mask);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int j = 0; j < SLOTS; j++) begin
      if (mask[j] && expected[32*j +: 32] !== seen[32*j +: 32] && shown < 4) begin
        text = {text, $sformatf(" slot %0d expected %08h seen %08h;", j, expected[32*j +: 32], seen[32*j +: 32])};
        shown++;
      end
    end
    return text;
  endfunction

  function automatic bit masked_equal(logic [OUT_W-1:0] expected, logic [OUT_W-1:0] seen, logic [15:0] mask);
    for (int j = 0; j < SLOTS; j++) begin
      if (mask[j] && expected[32*j +: 32] !== seen[32*j +: 32]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // output word check
  function automatic void score_word(logic [OUT_W-1:0] data, logic [15:0] slot, longint cycle);
    longint count;
    count = count_of(cycle);
    if (window_start >= 0 && cycle >= window_start && cycle < window_start + window_length) begin
      window_words++;
    end
    if (output_quiet) begin
      fail($sformatf("out_valid with out_slot %0d after a core reset and before a new schedule, %0d core_clk edges after rst_core_n rose",
                     slot, cycle - core_release_edge));
      return;
    end
    if (!score_on) begin
      return;
    end
    if (first_out_cycle < 0) begin
      first_out_cycle = cycle;
    end
    last_out_cycle = cycle;

    // release on the scheduled cycle
    if (16'(count - RELEASE_BASE - cfg_hold) !== slot) begin
      fail($sformatf("word with out_slot %0d is on out_data in cycle count %0d, expected in %0d (D = %0d)",
                     slot, count, slot + RELEASE_BASE + cfg_hold, RELEASE_BASE + cfg_hold));
    end

    // a word with an unchecked slot holds a lane that may be invalid, and an invalid word leaves a gap
    while (expect_next < expect_total && slot_before(expect_slot[expect_next], slot)
           && (gaps_allowed || expect_mask[expect_next] != '1)) begin
      words_missing++;
      expect_next++;
    end
    if (expect_next >= expect_total) begin
      return;
    end
    if (!masked_equal(expect_word[expect_next], data, expect_mask[expect_next])) begin
      fail($sformatf("%s word %0d (out_slot %0d) differs:%s", stream_name, expect_next, slot,
                     slot_list(expect_word[expect_next], data, expect_mask[expect_next])));
      if (edge_checks_on) begin
        slip_report(expect_next, data);
      end
    end
    if (slot !== expect_slot[expect_next]) begin
      fail($sformatf("%s word %0d has out_slot %0d, expected %0d", stream_name, expect_next, slot, expect_slot[expect_next]));
    end
    if (expect_pins_known) begin
      int latency;
      latency = int'(cycle - expect_pin[expect_next]) - cfg_deskew - cfg_hold;
      if (latency > latency_worst) begin
        latency_worst = latency;
        latency_worst_word = expect_next;
      end
      if (latency > latency_class_worst[expect_across[expect_next]]) begin
        latency_class_worst[expect_across[expect_next]] = latency;
      end
    end
    if (expect_next == window_word) begin
      window_start = cycle + window_delay;
    end
    expect_next++;
  endfunction

  // end of stream
  task automatic wait_expected();
    longint due;
    due = longint'(expect_slot[expect_total - 1]) + RELEASE_BASE + cfg_hold + 8;
    while (expect_next < expect_total && count_of(core_count) < due) begin
      @(negedge core_clk);
    end
    while (expect_next < expect_total) begin
      if (gaps_allowed || expect_mask[expect_next] != '1) begin
        words_missing++;
      end else begin
        fail($sformatf("%s: word %0d (out_slot %0d) and %0d more never came", stream_name, expect_next,
                       expect_slot[expect_next], expect_total - expect_next - 1));
        expect_next = expect_total - 1;
      end
      expect_next++;
    end
  endtask

  // a word whose lane words come from two marker periods waits for the reads after the marker slots
  function automatic void stream_report();
    string classes;
    classes = "";
    if (expect_pins_known && latency_class_worst[1] > -1000) begin
      classes = $sformatf("; %0d within a marker period, %0d across the marker slots", latency_class_worst[0],
                          latency_class_worst[1]);
    end
    $display("%s: %0d words checked, %0d missing, first in cycle count %0d%s%s", stream_name, expect_next - words_missing,
             words_missing, count_of(first_out_cycle),
             expect_pins_known ? $sformatf(", worst latency %0d cycles (word %0d)", latency_worst, latency_worst_word) : "",
             classes);
  endfunction

  // window plan
  function automatic void window_plan(int periods, int first_word);
    window_word = first_word;
    window_delay = 64;
    window_length = stim_rate ? longint'(periods) * PERIOD * 8 / 5 : longint'(periods) * PERIOD;
    window_words = 0;
  endfunction

  function automatic real window_rate(int periods, string what);
    real data_cycles;
    data_cycles = stim_rate ? real'(periods * (PERIOD - 2)) * 1.6 : real'(periods * (PERIOD - 2));
    if (window_start < 0 || last_out_cycle < window_start + window_length) begin
      fail($sformatf("%s: the throughput window of %0d periods does not lie inside the checked stream", what, periods));
      return 0.0;
    end
    $display("%s: %0d words in a window of %0d marker periods from cycle count %0d", what, window_words, periods,
             count_of(window_start));
    return real'(window_words) / data_cycles;
  endfunction
