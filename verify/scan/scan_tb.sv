`timescale 1ps / 1fs

module scan_tb;

  `include "chains.svh"
  `include "state.svh"

  localparam int CORE_PERIOD = 1000;
  localparam int LINK_FULL_PERIOD = 1000;
  localparam int LINK_RED_PERIOD = 1600;
  localparam int REG_PERIOD = 4000;
  localparam int SCAN_PERIOD = 10000;
  localparam int SHIFT_SETTLE = 20000;
  localparam int CAPTURE_LENGTH = 40000;
  localparam int REPORTED = 4;
  localparam int CAPTURE_PULSES = 2;
  localparam int RECORDED = 8;
  localparam int PERIOD_TOLERANCE = 20;
  localparam int ACK_TIMEOUT = 32;
  localparam logic [15:0] CTRL_ADDRESS = 16'h004;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0420;

  typedef enum {SHIFT, CAPTURE} phase_t;
  typedef enum {FLUSH, DR5} test_t;

  `include "dut.svh"

  // run settings
  int seed = 1;
  int rounds = 3;
  int flush = 3;
  int margin = 16;
  int entry_pulses = 3;
  int exit_shifts = 2;
  int exit_pulses = 1;
  int window = 1000;
  string dump = "";
  string rate = "full";
  bit reduced = 0;

  // clocks at a random phase each, on whole picoseconds
  bit clocks_ready = 0;
  int phase [2 * QUADS + 2];

  initial begin
    wait (clocks_ready);
    #(phase[0]);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_ready);
    #(phase[1]);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  for (genvar q = 0; q < QUADS; q++) begin : g_link
    initial begin
      wait (clocks_ready);
      #(phase[2 + q]);
      forever #(LINK_FULL_PERIOD / 2) lnk_full_clk[q] = ~lnk_full_clk[q];
    end

    initial begin
      wait (clocks_ready);
      #(phase[2 + QUADS + q]);
      forever #(LINK_RED_PERIOD / 2) lnk_red_clk[q] = ~lnk_red_clk[q];
    end
  end

  // edges at the first flop of each domain; a shift pulse reaches it within
  // the window after scan_clk rises, and the bench moves scan_clk half a
  // picosecond off the functional grid so that the two never meet without
  // delays
  phase_t     phase_now = CAPTURE;
  bit         snapshots = 0;
  realtime    scan_rise = -1.0e9;
  int         shift_edges [DOMAINS];
  int         capture_edges [DOMAINS];
  int         entry_edges [DOMAINS];
  int         late_edges [DOMAINS];
  int         stray_edges [DOMAINS];
  bit         switched [DOMAINS];
  int         total_low [DOMAINS];
  int         total_high [DOMAINS];
  int         entry_low [DOMAINS];
  int         entry_high [DOMAINS];

  // pulses at the mux outputs from the last shift pulse until the domain scan
  // enable rises again, in ps from the load snapshot
  realtime    loaded_at;
  bit         recording [DOMAINS];
  int         mux_pulses [DOMAINS];
  int         enabled_pulses [DOMAINS];
  realtime    mux_rise [DOMAINS][RECORDED];
  realtime    mux_fall [DOMAINS][RECORDED];
  int         pulses_low [DOMAINS];
  int         pulses_high [DOMAINS];

  logic [LONGEST-1:0] expected [CHAINS];
  logic [LONGEST-1:0] unloaded [CHAINS];
  bit         unloading = 0;
  int         unloaded_bits = 0;
  int         mismatches [CHAINS][2];
  int         unknowns [CHAINS];
  int         checked [CHAINS][2];
  int         failures = 0;
  test_t      test_now = FLUSH;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    always @(posedge domain_clock[d]) begin
      if ($realtime - scan_rise < window) begin
        if (phase_now == SHIFT)
          shift_edges[d]++;
        else
          stray_edges[d]++;
      end else if (phase_now == SHIFT) begin
        late_edges[d]++;
      end else if (switched[d]) begin
        late_edges[d]++;
      end else if (scan_en) begin
        entry_edges[d]++;
      end else begin
        capture_edges[d]++;
      end
    end

    always @(posedge domain_enable[d]) begin
      if (phase_now == CAPTURE) begin
        switched[d] = 1;
        recording[d] = 0;
        late_edges[d] = 0;
        if (snapshots)
          for (int c = 0; c < CHAINS; c++)
            if (CHAIN_DOMAIN[c] == d)
              expected[c] = chain_state(c);
      end
    end

    always @(posedge mux_clock[d]) begin
      if (recording[d]) begin
        if (mux_pulses[d] < RECORDED)
          mux_rise[d][mux_pulses[d]] = $realtime - loaded_at;
        mux_pulses[d]++;
        if (domain_enable[d] !== 1'b0)
          enabled_pulses[d]++;
      end
    end

    always @(negedge mux_clock[d]) begin
      if (recording[d] && mux_pulses[d] > 0 && mux_pulses[d] <= RECORDED)
        mux_fall[d][mux_pulses[d] - 1] = $realtime - loaded_at;
    end
  end

  function automatic void fail(string message);
    failures++;
    $display("scan: %0.1f ns %s", $realtime / 1000.0, message);
  endfunction

  // the period of the input that each mux passes in capture, from the clock
  // ports that reach it
  function automatic int capture_period(input int d);
    for (int q = 0; q < QUADS; q++)
      if (DOMAIN_INPUTS[d] == $sformatf("lnk_full_clk_%0d lnk_red_clk_%0d", q, q))
        return reduced ? LINK_RED_PERIOD : LINK_FULL_PERIOD;
    if (DOMAIN_INPUTS[d] == "core_clk")
      return CORE_PERIOD;
    if (DOMAIN_INPUTS[d] == "reg_clk")
      return REG_PERIOD;
    return 0;
  endfunction

  // scan_out against the expected bit, then one pulse, then the model shifts
  // scan_in changes in the middle of the low phase, since the first flops of
  // each link chain take it at the falling edge
  task automatic pulse(input logic [CHAINS-1:0] bits, input bit shifting);
    #(SCAN_PERIOD / 4);
    scan_in = bits;
    #(SCAN_PERIOD / 4);
    if (shifting) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (unloading && unloaded_bits < LENGTH[c])
          unloaded[c][unloaded_bits] = scan_out[c];
        if (expected[c][0] === 1'bx)
          continue;
        checked[c][test_now]++;
        if (scan_out[c] !== expected[c][0]) begin
          if (mismatches[c][test_now] < REPORTED)
            fail($sformatf("chain %0d %s: scan_out %b, expected %b", c, test_now.name(), scan_out[c], expected[c][0]));
          else
            failures++;
          mismatches[c][test_now]++;
        end
      end
      unloaded_bits++;
    end
    scan_rise = $realtime;
    scan_clk = 1;
    #(SCAN_PERIOD / 2);
    scan_clk = 0;
    if (shifting) begin
      for (int c = 0; c < CHAINS; c++) begin
        expected[c] = expected[c] >> 1;
        expected[c][LENGTH[c] - 1] = bits[c] ^ PARITY[c];
      end
    end
  endtask

  function automatic logic [CHAINS-1:0] pattern(input int kind);
    case (kind)
      0: return '0;
      1: return '1;
      default: return CHAINS'($urandom);
    endcase
  endfunction

  // every flop and the macro state, for the reference of the capture check
  task automatic save_state(input int round, input string stage);
    logic states [STATES];
    string prefix;
    if (dump == "")
      return;
    prefix = $sformatf("%s/round_%0d.%s", dump, round, stage);
    sample_states(states);
    $writememb({prefix, ".states"}, states);
    write_macros(prefix);
  endtask

  // scan_en rises with scan_clk low, the muxes drop their functional clocks
  // and the first pulses are absorbed
  task automatic enter_shift(input int delay, input bit snapshot, input int round);
    snapshots = snapshot;
    #(delay);
    if (snapshot)
      save_state(round, "captured");
    scan_en = 1;
    #(SHIFT_SETTLE);
    repeat (entry_pulses) pulse('0, 0);
    for (int d = 0; d < DOMAINS; d++) begin
      if (snapshot && !switched[d])
        fail($sformatf("%s: the domain scan enable did not rise", DOMAIN_NAME[d]));
      if (late_edges[d] != 0)
        fail($sformatf("%s: %0d functional edges after the domain scan enable rose", DOMAIN_NAME[d], late_edges[d]));
      if (stray_edges[d] != 0)
        fail($sformatf("%s: %0d scan pulses reached the flops outside shift", DOMAIN_NAME[d], stray_edges[d]));
      shift_edges[d] = 0;
      late_edges[d] = 0;
      stray_edges[d] = 0;
      recording[d] = 0;
    end
    phase_now = SHIFT;
  endtask

  // the pattern bits that keep each held flop at its value through the last
  // pulses of a load; slot is the chain position that the bit reaches
  function automatic logic [CHAINS-1:0] hold_bits(input logic [CHAINS-1:0] bits, input int slot);
    for (int h = 0; h < HOLDS; h++)
      if (slot >= HOLD_POSITION[h] && slot < HOLD_POSITION[h] + HOLD_SHIFTS[h])
        bits[HOLD_CHAIN[h]] = HOLD_BIT[h] ^ PARITY[HOLD_CHAIN[h]];
    return bits;
  endfunction

  // a shift of count pulses, the last ones after scan_en falls when leaving;
  // every load holds the flops that keep the resets from other domains
  // inactive
  task automatic shift(input int count, input int kind, input bit leave);
    for (int k = 0; k < count; k++) begin
      if (leave && k == count - exit_shifts)
        scan_en = 0;
      pulse(test_now == DR5 ? hold_bits(pattern(kind), count - 1 - k) : pattern(kind), 1);
    end
    for (int d = 0; d < DOMAINS; d++) begin
      if (shift_edges[d] != count)
        fail($sformatf("%s: %0d of %0d shift pulses reached the flops", DOMAIN_NAME[d], shift_edges[d], count));
      if (late_edges[d] != 0)
        fail($sformatf("%s: %0d functional edges during shift", DOMAIN_NAME[d], late_edges[d]));
      shift_edges[d] = 0;
      late_edges[d] = 0;
    end
  endtask

  task automatic leave_shift(input int round);
    // the last shift pulse ends at scan_clk's falling edge, which the PHY
    // capture registers take only after the link tree and their clock-to-Q:
    // the loaded state is read a quarter period later, not at that edge
    #(SCAN_PERIOD / 4);
    phase_now = CAPTURE;
    for (int c = 0; c < CHAINS; c++) begin
      logic [LONGEST-1:0] state;
      int count;
      state = chain_state(c);
      count = 0;
      for (int k = 0; k < LENGTH[c]; k++)
        count += state[k] !== expected[c][k];
      checked[c][DR5] += LENGTH[c];
      mismatches[c][DR5] += count;
      if (count != 0)
        fail($sformatf("chain %0d: %0d loaded flops differ from the pattern", c, count));
    end
    // the first shift clocks the memories while the chains still hold X, so
    // they are filled again before every capture
    fill_macros();
    save_state(round, "loaded");
    loaded_at = $realtime;
    for (int d = 0; d < DOMAINS; d++) begin
      switched[d] = 0;
      capture_edges[d] = 0;
      entry_edges[d] = 0;
      mux_pulses[d] = 0;
      enabled_pulses[d] = 0;
      recording[d] = 1;
      for (int k = 0; k < RECORDED; k++) begin
        mux_rise[d][k] = -1.0;
        mux_fall[d][k] = -1.0;
      end
    end
    repeat (exit_pulses) pulse('0, 0);
  endtask

  // each mux must pass exactly two pulses of the input that the rate
  // selects; the edges at the flops before and after scan_en rises are only
  // reported
  task automatic count_capture(input int round, input int delay);
    string line;
    string edges;
    int file;
    line = $sformatf("round %0d: scan_en rose %0.1f ns after leaving shift, pulses at the mux outputs:",
                     round, (CAPTURE_LENGTH + delay) / 1000.0);
    edges = "functional edges at the flops before + after it:";
    for (int d = 0; d < DOMAINS; d++) begin
      int total;
      realtime spacing;
      total = capture_edges[d] + entry_edges[d];
      spacing = mux_pulses[d] >= 2 ? mux_rise[d][1] - mux_rise[d][0] : 0.0;
      line = {line, $sformatf(" %s %0d", DOMAIN_NAME[d], mux_pulses[d])};
      if (mux_pulses[d] >= 2) begin
        line = {line, $sformatf(" (%0.3f ns apart)", spacing / 1000.0)};
        if (capture_period(d) == 0)
          fail($sformatf("%s: no period is known for the inputs %s", DOMAIN_NAME[d], DOMAIN_INPUTS[d]));
        else if (spacing < capture_period(d) - PERIOD_TOLERANCE || spacing > capture_period(d) + PERIOD_TOLERANCE)
          fail($sformatf("%s: capture pulses %0.3f ns apart, expected %0.3f ns at the %s rate", DOMAIN_NAME[d],
                         spacing / 1000.0, capture_period(d) / 1000.0, rate));
      end
      edges = {edges, $sformatf(" %s %0d+%0d", DOMAIN_NAME[d], capture_edges[d], entry_edges[d])};
      if (mux_pulses[d] != CAPTURE_PULSES)
        fail($sformatf("%s: %0d pulses at the mux output in capture, expected %0d", DOMAIN_NAME[d], mux_pulses[d],
                       CAPTURE_PULSES));
      if (enabled_pulses[d] != 0)
        fail($sformatf("%s: %0d capture pulses with the domain scan enable high", DOMAIN_NAME[d], enabled_pulses[d]));
      if (capture_edges[d] == 0)
        fail($sformatf("%s: the functional clock did not return after leaving shift", DOMAIN_NAME[d]));
      total_low[d] = round == 0 || total < total_low[d] ? total : total_low[d];
      total_high[d] = round == 0 || total > total_high[d] ? total : total_high[d];
      entry_low[d] = round == 0 || entry_edges[d] < entry_low[d] ? entry_edges[d] : entry_low[d];
      entry_high[d] = round == 0 || entry_edges[d] > entry_high[d] ? entry_edges[d] : entry_high[d];
      pulses_low[d] = round == 0 || mux_pulses[d] < pulses_low[d] ? mux_pulses[d] : pulses_low[d];
      pulses_high[d] = round == 0 || mux_pulses[d] > pulses_high[d] ? mux_pulses[d] : pulses_high[d];
    end
    $display("%s, %s", line, edges);
    if (dump == "")
      return;
    file = $fopen($sformatf("%s/round_%0d.pulses", dump, round), "w");
    for (int d = 0; d < DOMAINS; d++) begin
      $fwrite(file, "%0d %0d", d, mux_pulses[d]);
      for (int k = 0; k < mux_pulses[d] && k < RECORDED; k++)
        $fwrite(file, " %0.3f %0.3f", mux_rise[d][k], mux_fall[d][k]);
      $fwrite(file, "\n");
    end
    $fclose(file);
  endtask

  task automatic check_snapshot();
    for (int c = 0; c < CHAINS; c++) begin
      int count;
      count = 0;
      for (int k = 0; k < LENGTH[c]; k++)
        count += expected[c][k] === 1'bx || expected[c][k] === 1'bz;
      if (count != 0) begin
        fail($sformatf("chain %0d: %0d flops hold X when the domain scan enable rises", c, count));
        unknowns[c] += count;
      end
    end
  endtask

  // the unloaded bits, bit 0 first as it left scan_out
  task automatic write_unload(input int round);
    int file;
    if (dump == "")
      return;
    file = $fopen($sformatf("%s/round_%0d.unload", dump, round), "w");
    for (int c = 0; c < CHAINS; c++) begin
      $fwrite(file, "%0d ", c);
      for (int k = 0; k < LENGTH[c]; k++)
        $fwrite(file, "%b", unloaded[c][k]);
      $fwrite(file, "\n");
    end
    $fclose(file);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_we = 1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for the write of 0x%03h", address));
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stayed high after the write of 0x%03h", address));

    // the reference holds the idle port at 0
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic write_inputs();
    int file;
    if (dump == "")
      return;
    file = $fopen({dump, "/inputs.hex"}, "w");
    for (int q = 0; q < QUADS; q++)
      $fdisplay(file, "%h %h", phy_rx_data[q], phy_rx_valid[q]);
    $fclose(file);
  endtask

  initial begin
    int delay;
    bit passed;
    int file;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("flush=%d", flush));
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("entry_pulses=%d", entry_pulses));
    void'($value$plusargs("exit_shifts=%d", exit_shifts));
    void'($value$plusargs("exit_pulses=%d", exit_pulses));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("dump=%s", dump));
    void'($value$plusargs("rate=%s", rate));
    if (rate != "full" && rate != "reduced")
      $fatal(1, "+rate=%s: the rate is full or reduced", rate);
    reduced = rate == "reduced";
    process::self().srandom(seed);
    $display("scan: seed %0d, %s rate, %0d rounds, %0d flush passes, %0d pulses absorbed on entry, %0d shifts and %0d pulses on exit",
             seed, rate, rounds, flush, entry_pulses, exit_shifts, exit_pulses);

    phase[0] = $urandom_range(0, CORE_PERIOD - 1);
    phase[1] = $urandom_range(0, REG_PERIOD - 1);
    for (int q = 0; q < QUADS; q++) begin
      phase[2 + q] = $urandom_range(0, LINK_FULL_PERIOD - 1);
      phase[2 + QUADS + q] = $urandom_range(0, LINK_RED_PERIOD - 1);
      phy_rx_data[q] = {$urandom, $urandom, $urandom, $urandom};
      phy_rx_valid[q] = 4'($urandom);
    end
    for (int c = 0; c < CHAINS; c++)
      expected[c] = 'x;
    fill_macros();
    write_inputs();
    clocks_ready = 1;

    // power-up; the reduced rate is written while the link resets are low
    #0.5ps;
    #20ns rst_por_n = 1;
    #60ns;
    rst_core_n = 1;
    rst_reg_n = 1;
    if (reduced) begin
      #40ns write_register(CTRL_ADDRESS, CTRL_RESET | 32'd1);
    end
    #40ns rst_lnk_n = '1;
    #200ns;

    // test mode for every capture, set in shift; flush, then the first load
    enter_shift(0, 0, 0);
    test_mode = 1;
    test_now = FLUSH;
    for (int pass = 0; pass < flush; pass++)
      shift(LONGEST + margin, pass == 1 ? 0 : pass == 2 ? 1 : 2, 0);
    test_now = DR5;
    shift(LONGEST, 2, 1);

    // capture, then unload at a random phase while the next pattern loads
    for (int round = 0; round < rounds; round++) begin
      leave_shift(round);
      #(CAPTURE_LENGTH);
      delay = $urandom_range(0, REG_PERIOD * 2 - 1);
      enter_shift(delay, 1, round);
      count_capture(round, delay);
      check_snapshot();
      unloading = 1;
      unloaded_bits = 0;
      shift(LONGEST, 2, round < rounds - 1);
      unloading = 0;
      write_unload(round);
    end
    if (dump != "") begin
      file = $fopen({dump, "/rounds"}, "w");
      $fdisplay(file, "%0d", rounds);
      $fclose(file);
    end

    for (int c = 0; c < CHAINS; c++) begin
      passed = mismatches[c][FLUSH] == 0 && checked[c][FLUSH] > 0;
      $display("chain %0d  length %0d  parity %0d  flush %s (%0d bits, %0d mismatches)  DR-5 %s (%0d rounds, %0d bits, %0d mismatches, %0d X)",
               c, LENGTH[c], PARITY[c], !flush ? "NOT RUN" : passed ? "PASS" : "FAIL", checked[c][FLUSH],
               mismatches[c][FLUSH], rounds == 0 ? "NOT RUN" : mismatches[c][DR5] == 0 && unknowns[c] == 0 ? "PASS" : "FAIL",
               rounds, checked[c][DR5], mismatches[c][DR5], unknowns[c]);
      if (flush && !passed)
        failures++;
    end
    for (int d = 0; d < DOMAINS; d++)
      $display("domain %s  pulses at the mux output %0d to %0d, functional edges at the flops between leaving and entering shift %0d to %0d, after scan_en rose %0d to %0d",
               DOMAIN_NAME[d], pulses_low[d], pulses_high[d], total_low[d], total_high[d], entry_low[d], entry_high[d]);
    if (failures == 0) begin
      $display("scan simulation: PASS");
    end else begin
      $display("scan simulation: FAIL (%0d failures)", failures);
      $error("scan simulation failed");
    end
    $finish;
  end

endmodule
