`timescale 1ps / 100fs

module scan_tb;

  `include "chains.svh"

  localparam int CORE_PERIOD = 1000;
  localparam int LINK_FULL_PERIOD = 1000;
  localparam int LINK_RED_PERIOD = 1600;
  localparam int REG_PERIOD = 4000;
  localparam int SCAN_PERIOD = 10000;
  localparam int SHIFT_SETTLE = 20000;
  localparam int CAPTURE_LENGTH = 40000;
  localparam int QUADS = 4;
  localparam int REPORTED = 4;

  typedef enum {SHIFT, CAPTURE} phase_t;
  typedef enum {FLUSH, DR5} test_t;

  // ports
  logic [127:0]      phy_rx_data [QUADS];
  logic [3:0]        phy_rx_valid [QUADS];
  logic [QUADS-1:0]  lnk_full_clk = '0;
  logic [QUADS-1:0]  lnk_red_clk = '0;
  logic [QUADS-1:0]  rst_lnk_n = '0;
  logic              core_clk = 0;
  logic              rst_core_n = 0;
  logic              sched_sync = 0;
  logic              reg_clk = 0;
  logic              rst_reg_n = 0;
  logic              reg_req = 0;
  logic              reg_we = 0;
  logic [15:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic              scan_clk = 0;
  logic              scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic              rst_por_n = 0;
  wire               out_valid;
  wire [511:0]       out_data;
  wire [15:0]        out_slot;
  wire               reg_ack;
  wire [31:0]        reg_rdata;
  wire               reg_irq;
  wire [CHAINS-1:0]  scan_out;

  salalah_lrm dut (
    .phy0_rx_data   (phy_rx_data[0]),
    .phy0_rx_valid  (phy_rx_valid[0]),
    .phy1_rx_data   (phy_rx_data[1]),
    .phy1_rx_valid  (phy_rx_valid[1]),
    .phy2_rx_data   (phy_rx_data[2]),
    .phy2_rx_valid  (phy_rx_valid[2]),
    .phy3_rx_data   (phy_rx_data[3]),
    .phy3_rx_valid  (phy_rx_valid[3]),
    .lnk_full_clk_0 (lnk_full_clk[0]),
    .lnk_full_clk_1 (lnk_full_clk[1]),
    .lnk_full_clk_2 (lnk_full_clk[2]),
    .lnk_full_clk_3 (lnk_full_clk[3]),
    .lnk_red_clk_0  (lnk_red_clk[0]),
    .lnk_red_clk_1  (lnk_red_clk[1]),
    .lnk_red_clk_2  (lnk_red_clk[2]),
    .lnk_red_clk_3  (lnk_red_clk[3]),
    .rst_lnk_n_0    (rst_lnk_n[0]),
    .rst_lnk_n_1    (rst_lnk_n[1]),
    .rst_lnk_n_2    (rst_lnk_n[2]),
    .rst_lnk_n_3    (rst_lnk_n[3]),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_slot       (out_slot),
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .sched_sync     (sched_sync),
    .reg_clk        (reg_clk),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rst_por_n      (rst_por_n)
  );

  // run settings
  int seed = 1;
  int rounds = 3;
  int margin = 16;
  int entry_pulses = 3;
  int exit_shifts = 2;
  int exit_pulses = 1;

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

  // edges at the first flop of each domain; a shift pulse reaches it at the
  // time scan_clk rises, which never meets a functional edge because the bench
  // moves scan_clk half a picosecond off the functional grid
  phase_t     phase_now = CAPTURE;
  bit         snapshots = 0;
  realtime    scan_rise = -1.0;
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

  logic [LONGEST-1:0] expected [CHAINS];
  int         mismatches [CHAINS][2];
  int         unknowns [CHAINS];
  int         checked [CHAINS][2];
  int         failures = 0;
  test_t      test_now = FLUSH;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    always @(posedge domain_clock[d]) begin
      if ($realtime == scan_rise) begin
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
        late_edges[d] = 0;
        if (snapshots)
          for (int c = 0; c < CHAINS; c++)
            if (CHAIN_DOMAIN[c] == d)
              expected[c] = chain_state(c);
      end
    end
  end

  function automatic void fail(string message);
    failures++;
    $display("scan: %0.1f ns %s", $realtime / 1000.0, message);
  endfunction

  // scan_out against the expected bit, then one pulse, then the model shifts
  task automatic pulse(input logic [CHAINS-1:0] bits, input bit shifting);
    scan_in = bits;
    #(SCAN_PERIOD / 2);
    if (shifting) begin
      for (int c = 0; c < CHAINS; c++) begin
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

  // scan_en rises with scan_clk low, the muxes drop their functional clocks
  // and the first pulses are absorbed
  task automatic enter_shift(input int delay, input bit snapshot);
    snapshots = snapshot;
    #(delay);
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
    end
    phase_now = SHIFT;
  endtask

  // a shift of count pulses, the last ones after scan_en falls when leaving
  task automatic shift(input int count, input int kind, input bit leave);
    for (int k = 0; k < count; k++) begin
      if (leave && k == count - exit_shifts)
        scan_en = 0;
      pulse(pattern(kind), 1);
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

  task automatic leave_shift();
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
    for (int d = 0; d < DOMAINS; d++) begin
      switched[d] = 0;
      capture_edges[d] = 0;
      entry_edges[d] = 0;
    end
    repeat (exit_pulses) pulse('0, 0);
  endtask

  // the clock must come back after leaving shift; how many edges the domain
  // takes before and after scan_en rises is only reported
  task automatic count_capture(input int round, input int delay);
    string line;
    line = $sformatf("round %0d: scan_en rose %0.1f ns after leaving shift, functional edges before + after it:",
                     round, (CAPTURE_LENGTH + delay) / 1000.0);
    for (int d = 0; d < DOMAINS; d++) begin
      int total;
      total = capture_edges[d] + entry_edges[d];
      line = {line, $sformatf(" %s %0d+%0d", DOMAIN_NAME[d], capture_edges[d], entry_edges[d])};
      if (capture_edges[d] == 0)
        fail($sformatf("%s: the functional clock did not return after leaving shift", DOMAIN_NAME[d]));
      total_low[d] = round == 0 || total < total_low[d] ? total : total_low[d];
      total_high[d] = round == 0 || total > total_high[d] ? total : total_high[d];
      entry_low[d] = round == 0 || entry_edges[d] < entry_low[d] ? entry_edges[d] : entry_low[d];
      entry_high[d] = round == 0 || entry_edges[d] > entry_high[d] ? entry_edges[d] : entry_high[d];
    end
    $display("%s", line);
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

  initial begin
    int delay;
    bit passed;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("entry_pulses=%d", entry_pulses));
    void'($value$plusargs("exit_shifts=%d", exit_shifts));
    void'($value$plusargs("exit_pulses=%d", exit_pulses));
    process::self().srandom(seed);
    $display("scan: seed %0d, %0d rounds, %0d pulses absorbed on entry, %0d shifts and %0d pulses on exit",
             seed, rounds, entry_pulses, exit_shifts, exit_pulses);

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
    clocks_ready = 1;

    // power-up
    #0.5ps;
    #20ns rst_por_n = 1;
    #60ns;
    rst_core_n = 1;
    rst_reg_n = 1;
    #40ns rst_lnk_n = '1;
    #200ns;

    // flush, then the first load
    enter_shift(0, 0);
    test_now = FLUSH;
    shift(LONGEST + margin, 2, 0);
    shift(LONGEST + margin, 0, 0);
    shift(LONGEST + margin, 1, 0);
    test_now = DR5;
    shift(LONGEST, 2, 1);

    // capture, then unload at a random phase while the next pattern loads
    for (int round = 0; round < rounds; round++) begin
      leave_shift();
      #(CAPTURE_LENGTH);
      delay = $urandom_range(0, REG_PERIOD * 2 - 1);
      enter_shift(delay, 1);
      count_capture(round, delay);
      check_snapshot();
      shift(LONGEST, 2, round < rounds - 1);
    end

    for (int c = 0; c < CHAINS; c++) begin
      passed = mismatches[c][FLUSH] == 0 && checked[c][FLUSH] > 0;
      $display("chain %0d  length %0d  parity %0d  flush %s (%0d bits, %0d mismatches)  DR-5 %s (%0d rounds, %0d bits, %0d mismatches, %0d X)",
               c, LENGTH[c], PARITY[c], passed ? "PASS" : "FAIL", checked[c][FLUSH], mismatches[c][FLUSH],
               rounds == 0 ? "NOT RUN" : mismatches[c][DR5] == 0 && unknowns[c] == 0 ? "PASS" : "FAIL", rounds,
               checked[c][DR5], mismatches[c][DR5], unknowns[c]);
      if (!passed)
        failures++;
    end
    for (int d = 0; d < DOMAINS; d++)
      $display("domain %s  functional edges between leaving and entering shift %0d to %0d, after scan_en rose %0d to %0d",
               DOMAIN_NAME[d], total_low[d], total_high[d], entry_low[d], entry_high[d]);
    if (failures == 0) begin
      $display("scan simulation: PASS");
    end else begin
      $display("scan simulation: FAIL (%0d failures)", failures);
      $error("scan simulation failed");
    end
    $finish;
  end

endmodule
