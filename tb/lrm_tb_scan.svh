  // scan
  localparam int SCAN_DESKEW = 4;
  localparam longint EDGE_GUARD_PS = 20;
  localparam int PHASE_MAX = 64;

  // no pin change of the scan sequence comes within EDGE_GUARD_PS of a rising functional edge, where the
  // interface allows a synchronizer one edge more
  function automatic bit near_clock(longint time_ps, longint start_ps, longint clock_ps);
    longint offset;
    if (time_ps < start_ps - EDGE_GUARD_PS) begin
      return 0;
    end
    offset = (time_ps - start_ps + clock_ps) % clock_ps;
    return offset < EDGE_GUARD_PS || clock_ps - offset < EDGE_GUARD_PS;
  endfunction

  function automatic bit near_edge(longint time_ps);
    bit near;
    near = near_clock(time_ps, CLOCK_START_PS, core_ps) || near_clock(time_ps, CLOCK_START_PS + core_ps / 4, reg_ps);
    for (int q = 0; q < QUADS; q++) begin
      near |= near_clock(time_ps, CLOCK_START_PS + link_phase_ps[q], full_ps);
      near |= near_clock(time_ps, CLOCK_START_PS + link_phase_ps[q], red_ps);
    end
    return near;
  endfunction

  task automatic edge_clear();
    while (near_edge(now_ps())) begin
      wait_ps(7);
    end
  endtask

  // the run scan_clocks judges only what the RTL and the final netlists share, where the stitched chains shift chain
  // data: outputs change only on edges that reach their domain. the words of its scan test are not scored
  bit scan_shared;

  // phases of the sequence
  string phase_names [PHASE_MAX];
  longint phase_lines [PHASE_MAX][QUADS];
  int phase_total;
  longint phase_model [DOMAINS];
  logic [15:0] mark_slot;
  bit mark_known;
  int mark_edges;
  int mark_phase;

  function automatic void phases_clear();
    phase_total = 0;
    mark_known = 1'b0;
    mark_edges = 0;
    mark_phase = 0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      phase_model[domain] = domain_edges[domain];
    end
  endfunction

  function automatic int free_edges();
    return int'(core_edges - free_from) - free_skip;
  endfunction

  // the core edges of a phase are the advance of out_slot. a phase that ends without a word on out_data is added to
  // the next
  task automatic scan_phase(input string name, input int core_expected);
    string counts;
    string word;
    int core_model;
    core_model = int'(domain_edges[DOMAIN_CORE] - phase_model[DOMAIN_CORE]);
    counts = "";
    for (int domain = 0; domain < DOMAINS; domain++) begin
      counts = {counts, $sformatf(" %0d", domain_edges[domain] - phase_model[domain])};
      phase_model[domain] = domain_edges[domain];
    end
    if (core_model != core_expected) begin
      fail($sformatf("%s: the bench's edge model gives the core domain %0d edges in '%s', the protocol %0d", stream_name,
                     core_model, name, core_expected));
    end
    mark_edges += core_expected;
    phase_names[phase_total] = name;
    for (int q = 0; q < QUADS; q++) begin
      phase_lines[phase_total][q] = link_lines[q][stim_rate];
    end
    phase_total++;
    free_from = core_edges;
    free_skip = 0;
    if (!scan_shared && out_valid === 1'b1) begin
      if (mark_known && out_slot - mark_slot !== 16'(mark_edges)) begin
        fail($sformatf("%s: out_slot moved by %0d from '%s' to the end of '%s', the core domain should have taken %0d edges",
                       stream_name, 16'(out_slot - mark_slot), phase_names[mark_phase], name, mark_edges));
      end
      mark_slot = out_slot;
      mark_known = 1'b1;
      mark_edges = 0;
      mark_phase = phase_total - 1;
    end
    word = "";
    if (out_valid !== 1'b1) begin
      word = ", no word on out_data";
    end
    $display("%s: edges of core, reg and links%s in %s%s", stream_name, counts, name, word);
  endtask

  // the first word of each quad taken at the wrong edge
  // a line taken by an extra edge is taken again by the next, so the tags that follow hold the word of an earlier tag
  bit slip_shown [QUADS];

  function automatic void slip_report(int word_index, logic [OUT_W-1:0] seen);
    int tag;
    tag = data_read_tag(word_index);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      int q;
      q = lane / LANES;
      if (slip_shown[q] || seen[32*lane +: 32] === expect_word[word_index][32*lane +: 32]) begin
        continue;
      end
      for (int shift = -8; shift <= 8; shift++) begin
        int other;
        other = tag + shift;
        if (!slip_shown[q] && shift != 0 && other % PERIOD >= 2
            && seen[32*lane +: 32] === payload(lane, 64 + other / PERIOD, other % PERIOD)) begin
          longint taken;
          int phase;
          string side;
          string where;
          side = "fewer";
          if (shift < 0) begin
            side = "more";
          end
          taken = stim_start[q] + sync_line + tag + 1;
          phase = 0;
          while (phase < phase_total - 1 && phase_lines[phase][q] < taken) begin
            phase++;
          end
          where = phase_total > 0 ? phase_names[phase] : "the traffic before the scan test";
          $display("%s: lane %0d gives the word of tag %0d for tag %0d, so the link domain of quad %0d took %0d %s edges than the core domain's reads expect, by the end of '%s'",
                   stream_name, lane, other, tag, q, shift < 0 ? -shift : shift, side, where);
          slip_shown[q] = 1'b1;
        end
      end
    end
  endfunction

  // scan_clk and the pins that change with it
  task automatic scan_pulse();
    edge_clear();
    scan_clk = 1'b1;
    wait_ps(scan_ps / 2);
    scan_clk = 1'b0;
    wait_ps(scan_ps / 2);
  endtask

  // scan_en at least 2 ns after the fall of scan_clk and before its next rise
  task automatic scan_enable(input bit value);
    edge_clear();
    scan_en = value;
    wait_ps(2000 + random_below(1000));
  endtask

  task automatic test_mode_set(input bit value);
    edge_clear();
    test_mode = value;
    if (!scan_shifting) begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (value && edge_grant[domain] < 0) begin
          edge_grant[domain] = 2;
        end else if (!value && edge_grant[domain] == 0 && edge_skip[domain] == 0) begin
          edge_skip[domain] = 2;
          edge_grant[domain] = -1;
        end
      end
      if (!value) begin
        free_from = core_edges;
        free_skip = 2;
      end
    end
  endtask

  task automatic shift_enter();
    bit running;
    running = edge_grant[DOMAIN_CORE] < 0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (edge_skip[domain] != 0 || edge_grant[domain] > 0) begin
        fail($sformatf("%s: domain %0d has not settled after the last capture when shift is entered", stream_name, domain));
      end
    end
    scan_rise_pulses = 0;
    scan_fall_pulses = 0;
    edge_clear();
    scan_en = 1'b1;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (edge_grant[domain] < 0) begin
        edge_grant[domain] = 2;
      end
    end
    wait_ps(20_000 + random_below(int'(reg_ps)));
    scan_phase(running ? "scan_en rise, clocks running" : "scan_en rise, clocks stopped", running ? 2 : 0);
    repeat (3) scan_pulse();
    scan_phase("3 absorbed pulses", 0);
  endtask

  // n shift pulses, n - 2 with scan_en high, then the third after its fall. test_mode changes after the first
  // pulse when change is 0 or 1, and the register port reset ends after pulse release_after when it is not 0
  task automatic shift_load(input int bits, input int change, input int release_after);
    for (int pulse = 1; pulse <= bits; pulse++) begin
      if (pulse == bits - 1) begin
        scan_enable(1'b0);
      end
      scan_pulse();
      if (pulse == 1 && change >= 0) begin
        test_mode_set(change[0]);
      end
      if (pulse == release_after) begin
        reg_reset_release();
      end
    end
    scan_phase($sformatf("%0d shift pulses", bits), bits);
    scan_pulse();
  endtask

  // the third pulse after the fall of scan_en reaches no domain, and every domain has captured 24 ns after it
  task automatic capture_wait();
    wait_ps(30_000 + random_below(10_000));
    if (test_mode === 1'b1) begin
      scan_phase("capture with test_mode high", 2);
    end else begin
      scan_phase("return with test_mode low", free_edges());
    end
  endtask

  // register port reset while the reg domain is stopped
  // it takes effect on the next edge that reaches the domain, when reg_irq falls, and the front end leaves reset
  // on the third edge after the release, so reg_irq rises on the fourth
  longint irq_fall_due;
  longint irq_rise_due;

  task automatic reg_reset_assert();
    if (reg_irq !== 1'b1) begin
      fail($sformatf("%s: reg_irq is %b before the register port reset, expected 1", stream_name, reg_irq));
    end
    irq_fell_edge = -1;
    rst_reg_n = 1'b0;
    irq_fall_due = domain_edges[DOMAIN_REG] + 1;
  endtask

  task automatic reg_reset_release();
    irq_rose_edge = -1;
    rst_reg_n = 1'b1;
    irq_rise_due = domain_edges[DOMAIN_REG] + 4;
  endtask

  task automatic irq_edge_check(input longint seen, input longint due, input string what);
    if (domain_edges[DOMAIN_REG] < due) begin
      fail($sformatf("%s: %s checked after reg domain edge %0d, before edge %0d that should show it", stream_name, what,
                     domain_edges[DOMAIN_REG], due));
    end else if (seen != due) begin
      fail($sformatf("%s: %s on reg domain edge %0d, expected on edge %0d", stream_name, what, seen, due));
    end else begin
      $display("%s: %s on reg domain edge %0d", stream_name, what, seen);
    end
  endtask

  // a scan_en pulse while the clocks are stopped in test mode
  // each domain whose synchronizer sees it gives 2 more pulses, on the third and fourth edges after it ends
  task automatic scan_en_glitch();
    int width;
    string seen;
    width = 1200 + random_below(2000);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      glitch_edges[domain] = 0;
    end
    edge_clear();
    glitch_on = 1'b1;
    scan_en = 1'b1;
    wait_ps(width);
    edge_clear();
    scan_en = 1'b0;
    glitch_on = 1'b0;
    seen = "";
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (glitch_edges[domain] > 0) begin
        edge_skip[domain] = 2;
        edge_grant[domain] = 2;
        seen = {seen, $sformatf(" %0d", domain)};
      end
    end
    $display("%s: scan_en pulse of %0d ps seen by domains%s", stream_name, width, seen);
    wait_ps(30_000 + random_below(10_000));
    scan_phase("scan_en pulse", glitch_edges[DOMAIN_CORE] > 0 ? 2 : 0);
  endtask

  // load, capture, unload and load, capture, scan_en pulse, unload with test_mode falling, return
  task automatic scan_test(input int bits);
    $display("%s: scan test with %0d-bit loads", stream_name, bits);
    shift_enter();
    shift_load(bits, 1, 0);
    capture_wait();

    reg_reset_assert();
    shift_enter();
    shift_load(bits, -1, bits - 1);
    irq_edge_check(irq_fell_edge, irq_fall_due, "reg_irq fell in the register port reset");
    capture_wait();
    scan_en_glitch();

    shift_enter();
    shift_load(bits, 0, 0);
    irq_edge_check(irq_rose_edge, irq_rise_due, "reg_irq rose after the register port reset");
    capture_wait();
  endtask

  // test_mode rising in traffic stops each clock after 2 pulses, and its fall restarts them
  task automatic test_mode_stop();
    scan_phase("traffic", free_edges());
    test_mode_set(1'b1);
    wait_ps(20_000 + random_below(int'(reg_ps)));
    scan_phase("test_mode rise in traffic", 2);
    reg_reset_assert();
    wait_ps(reg_reset_ps());
    reg_reset_release();
    wait_ps(random_below(10_000));
    test_mode_set(1'b0);
    wait_ps(30_000);
    scan_phase("test_mode fall", free_edges());
    irq_edge_check(irq_fell_edge, irq_fall_due, "reg_irq fell in the register port reset");
    irq_edge_check(irq_rose_edge, irq_rise_due, "reg_irq rose after the register port reset");
  endtask

  // an interrupt that the register port resets clear
  task automatic scan_irq_set();
    logic [31:0] cycle;
    reg_write(ADDR_IRQ_ENABLE, 32'(1 << IRQ_ARM_REFUSED));
    reg_read(ADDR_CYCLE, cycle);
    reg_write(ADDR_ARM, {2'b00, 1'b0, 5'd1, cycle[23:0] - 24'd100});
    reg_cycles(4);
    if (reg_irq !== 1'b1) begin
      fail($sformatf("%s: reg_irq is %b after a refused arm with arm_refused enabled", stream_name, reg_irq));
    end
  endtask

  task automatic scan_stream(input bit rate);
    generated_defaults();
    gen_periods = 16;
    generated_start(rate, SCAN_DESKEW, 0, 2, 4);
    scan_irq_set();
    while (count_of(core_count) < read_count(2 * PERIOD)) begin
      @(negedge core_clk);
    end
    phases_clear();
    for (int q = 0; q < QUADS; q++) begin
      slip_shown[q] = 1'b0;
    end
    scan_test(6 + random_below(5));
    core_cycles(PERIOD);
    test_mode_stop();
    generated_finish();
  endtask

  task automatic run_scan();
    edge_checks_on = 1'b1;
    scan_stream(1'b0);
    stream_stop();
    scan_stream(1'b1);
  endtask

  // scan_clocks
  task automatic scan_test_shared(input int bits);
    $display("%s: scan test with %0d-bit loads, edges only", stream_name, bits);

    // the netlists' reg domain holds chain data until the register port reset after the test
    request_checks_on = 1'b0;
    shift_enter();
    shift_load(bits, 1, 0);
    capture_wait();

    shift_enter();
    shift_load(bits, -1, 0);
    capture_wait();
    scan_en_glitch();

    shift_enter();
    shift_load(bits, 0, 0);
    capture_wait();

    core_cycles(PERIOD);
    scan_phase("traffic", free_edges());
    test_mode_set(1'b1);
    wait_ps(20_000 + random_below(int'(reg_ps)));
    scan_phase("test_mode rise in traffic", 2);
    wait_ps(random_below(10_000));
    test_mode_set(1'b0);
    wait_ps(30_000);
    scan_phase("test_mode fall", free_edges());
  endtask

  // every domain reset after the scan test, since the netlists hold chain data
  task automatic domains_reset();
    longint length;
    score_on = 1'b0;
    @(negedge core_clk);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_lnk_n = '0;
    stim_on = 1'b0;
    sync_on = 1'b0;
    length = core_reset_ps();
    if (reg_reset_ps() > length) length = reg_reset_ps();
    if (link_reset_ps(1'b1) > length) length = link_reset_ps(1'b1);
    wait_ps(length + core_ps);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_cycles(12);
  endtask

  // traffic, scan test and resets at one rate; the words before the scan test are scored
  task automatic scan_clocks_stream(input bit rate);
    generated_defaults();
    gen_periods = 16;
    generated_start(rate, SCAN_DESKEW, 0, 2, 4);
    scan_irq_set();
    while (count_of(core_count) < read_count(2 * PERIOD)) begin
      @(negedge core_clk);
    end
    score_on = 1'b0;
    phases_clear();
    scan_test_shared(6 + random_below(5));
    domains_reset();
    $display("%s: every domain reset after the scan test", stream_name);
  endtask

  task automatic run_scan_clocks();
    scan_shared = 1'b1;
    edge_checks_on = 1'b1;
    scan_clocks_stream(1'b0);
    scan_clocks_stream(1'b1);
    generated_defaults();
    gen_periods = 12;
    generated_start(1'b0, 0, 0, 2, 4);
    generated_finish();
    $display("%s: traffic after both scan tests", stream_name);
  endtask
