`timescale 1ps/1fs

module clock_switch_tb;

  `include "dut.svh"

  // clock sources: full rate of each quad, reduced rate of each quad, core, reg
  localparam int      SOURCES = 10;
  localparam int      CORE = 8;
  localparam int      REG = 9;
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam realtime SCAN_HALF = SCAN_PERIOD / 2;
  localparam realtime NS = 1000.0;

  realtime half_period [SOURCES];
  bit      running [SOURCES];
  logic    stop_level [SOURCES];
  logic    source [SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    initial begin
      source[s] = 1'b0;
      stop_level[s] = 1'b0;
      running[s] = 1'b0;
      forever begin
        wait (running[s]);
        while (running[s] || source[s] !== stop_level[s]) begin
          #(half_period[s]);
          source[s] = ~source[s];
        end
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_link_clock
    assign lnk_full_clk[q] = source[q];
    assign lnk_red_clk[q] = source[4 + q];
  end

  assign core_clk = source[CORE];
  assign reg_clk = source[REG];

  // mux outputs: the four link muxes, then core and reg
  localparam int MUXES = 6;
  localparam int FUNCTIONAL = 0;
  localparam int REDUCED = 1;
  localparam int SCAN = 2;

  string   mux_names [MUXES] = '{"u_quad0.u_link_mux", "u_quad1.u_link_mux", "u_quad2.u_link_mux",
                                 "u_quad3.u_link_mux", "u_core_mux", "u_reg_mux"};
  int      selected [MUXES];
  realtime period [MUXES];
  realtime floor [MUXES];
  realtime bound [MUXES];
  logic    steady [MUXES];
  logic    capture = 1'b0;
  realtime tolerance;

  clock_watch #(.NAME("u_quad0.u_link_mux"), .INPUTS(3)) u_watch_link0 (
    .clock(dut.u_quad0.\u_link_mux.g_three.u_combine .Y),
    .scan_state(dut.u_quad0.\u_link_mux.g_input[2].g_scan.u_scan_state .QN), .por_n(rst_por_n), .steady(steady[0]),
    .capture(capture), .selected(selected[0]), .period(period[0]), .floor(floor[0]),
    .bound(bound[0]));
  clock_watch #(.NAME("u_quad1.u_link_mux"), .INPUTS(3)) u_watch_link1 (
    .clock(dut.u_quad1.\u_link_mux.g_three.u_combine .Y),
    .scan_state(dut.u_quad1.\u_link_mux.g_input[2].g_scan.u_scan_state .QN), .por_n(rst_por_n), .steady(steady[1]),
    .capture(capture), .selected(selected[1]), .period(period[1]), .floor(floor[1]),
    .bound(bound[1]));
  clock_watch #(.NAME("u_quad2.u_link_mux"), .INPUTS(3)) u_watch_link2 (
    .clock(dut.u_quad2.\u_link_mux.g_three.u_combine .Y),
    .scan_state(dut.u_quad2.\u_link_mux.g_input[2].g_scan.u_scan_state .QN), .por_n(rst_por_n), .steady(steady[2]),
    .capture(capture), .selected(selected[2]), .period(period[2]), .floor(floor[2]),
    .bound(bound[2]));
  clock_watch #(.NAME("u_quad3.u_link_mux"), .INPUTS(3)) u_watch_link3 (
    .clock(dut.u_quad3.\u_link_mux.g_three.u_combine .Y),
    .scan_state(dut.u_quad3.\u_link_mux.g_input[2].g_scan.u_scan_state .QN), .por_n(rst_por_n), .steady(steady[3]),
    .capture(capture), .selected(selected[3]), .period(period[3]), .floor(floor[3]),
    .bound(bound[3]));
  clock_watch #(.NAME("u_core_mux"), .INPUTS(3)) u_watch_core (
    .clock(dut.\u_core_mux.g_two.u_combine .Y),
    .scan_state(dut.\u_core_mux.g_input[1].g_scan.u_scan_state .QN), .por_n(rst_por_n), .steady(steady[4]),
    .capture(capture), .selected(selected[4]), .period(period[4]), .floor(floor[4]),
    .bound(bound[4]));
  clock_watch #(.NAME("u_reg_mux"), .INPUTS(3)) u_watch_reg (
    .clock(dut.\u_reg_mux.g_two.u_combine .Y),
    .scan_state(dut.\u_reg_mux.g_input[1].g_scan.u_scan_state .QN), .por_n(rst_por_n), .steady(steady[5]),
    .capture(capture), .selected(selected[5]), .period(period[5]), .floor(floor[5]),
    .bound(bound[5]));

  bit          rate = 1'b0;
  int unsigned seed = 1;
  int          target = 200;
  int          events = 0;
  int          rate_changes = 0;
  int          shifts = 0;
  int          capture_tests = 0;
  int          captures = 0;
  int          por_pulses = 0;
  int          domain_resets = 0;
  int          failed_accesses = 0;
  bit          recover = 1'b0;

  // each step in the log, to place what the watches report
  function automatic void step(input string what);
    $display("STEP time=%.3f %s", $realtime, what);
  endfunction

  function automatic realtime draw(input realtime low, input realtime high);
    return low + (high - low) * ($urandom() / 4294967296.0);
  endfunction

  // the source that input sel of a mux takes; the scan input has none
  function automatic int source_of(input int mux, input int sel);
    if (sel == SCAN) return -1;
    if (mux < 4) return sel == REDUCED ? 4 + mux : mux;
    return mux == 4 ? CORE : REG;
  endfunction

  function automatic realtime input_period(input int mux, input int sel);
    int index;
    index = source_of(mux, sel);
    return index < 0 ? SCAN_PERIOD : 2 * half_period[index];
  endfunction

  function automatic int functional_input(input int mux);
    return mux < 4 && rate ? REDUCED : FUNCTIONAL;
  endfunction

  // while a mux changes inputs, no phase may be shorter than the faster one's
  // half period; a glitch is a phase shorter than that by more than the tolerance
  function automatic void select(input int mux, input int sel);
    realtime old_half;
    realtime new_half;
    old_half = input_period(mux, selected[mux]) / 2;
    new_half = input_period(mux, sel) / 2;
    steady[mux] = 1'b0;
    selected[mux] = sel;
    period[mux] = 2 * new_half;
    floor[mux] = old_half < new_half ? old_half : new_half;
    bound[mux] = floor[mux] - tolerance;
  endfunction

  function automatic void settle(input int mux);
    period[mux] = input_period(mux, selected[mux]);
    floor[mux] = period[mux] / 2;
    bound[mux] = floor[mux] - tolerance;
    steady[mux] = 1'b1;
  endfunction

  function automatic void hold_all(input logic value);
    for (int mux = 0; mux < MUXES; mux++) begin
      if (value) settle(mux);
      else steady[mux] = 1'b0;
    end
  endfunction

  task automatic start_clock(input int index);
    if (!running[index]) begin
      #(draw(0, 2 * NS));
      running[index] = 1'b1;
      step($sformatf("source %0d starts", index));
    end
  endtask

  task automatic stop_clock(input int index);
    #(draw(0, 2 * NS));
    stop_level[index] = 1'($urandom_range(0, 1));
    running[index] = 1'b0;
    step($sformatf("source %0d stops at %0d", index, stop_level[index]));
  endtask

  task automatic write_ctrl();
    logic [31:0] result;
    bit          done;
    register_access(1'b1, CTRL_ADDRESS, ctrl_value(rate), result, done);
    if (!done) begin
      $display("ACCESS time=%.3f write of CTRL not acknowledged", $realtime);
      failed_accesses++;
    end
  endtask

  task automatic release_links();
    for (int q = 0; q < 4; q++) begin
      #(draw(0, 2 * NS));
      rst_lnk_n[q] = 1'b1;
    end
  endtask

  task automatic assert_links();
    for (int q = 0; q < 4; q++) begin
      #(draw(0, 1.5 * NS));
      rst_lnk_n[q] = 1'b0;
    end
  endtask

  // power-up: clocks start, rst_por_n rises, then the domain resets
  task automatic power_up();
    step("power-up");
    #(draw(1 * NS, 5 * NS));
    start_clock(CORE);
    start_clock(REG);
    for (int q = 0; q < 4; q++) start_clock(q);
    #(draw(15 * NS, 25 * NS));
    rst_por_n = 1'b1;
    #(draw(30 * NS, 40 * NS));
    rst_core_n = 1'b1;
    #(draw(0, 2 * NS));
    rst_reg_n = 1'b1;
    write_ctrl();
    #(draw(9 * NS, 15 * NS));
    release_links();
    #(draw(10 * NS, 20 * NS));
  endtask

  // after shift every domain holds scan data: core and reg reset, CTRL
  // written again, then the links reset with the rate they already have
  task automatic recover_domains();
    step("domain resets after shift");
    rst_core_n = 1'b0;
    #(draw(0, 2 * NS));
    rst_reg_n = 1'b0;
    #(draw(16 * NS, 25 * NS));
    rst_core_n = 1'b1;
    #(draw(0, 2 * NS));
    rst_reg_n = 1'b1;
    write_ctrl();
    assert_links();
    #(draw(13 * NS, 20 * NS));
    release_links();
    recover = 1'b0;
  endtask

  // one domain reset at a random phase, at no less than its minimum length
  task automatic domain_reset();
    int choice;
    choice = $urandom_range(0, 5);
    step($sformatf("domain reset %0d", choice));
    domain_resets++;
    if (choice == 0) begin
      rst_core_n = 1'b0;
      #(draw(10 * NS, 20 * NS));
      rst_core_n = 1'b1;
      write_ctrl();
    end else if (choice == 1) begin
      rst_reg_n = 1'b0;
      #(draw(16 * NS, 25 * NS));
      rst_reg_n = 1'b1;
      #(draw(16 * NS, 20 * NS));
    end else begin
      rst_lnk_n[choice - 2] = 1'b0;
      #(draw(13 * NS, 20 * NS));
      rst_lnk_n[choice - 2] = 1'b1;
    end
  endtask

  // the power-on reset returns every link mux to full rate, so the full-rate
  // clocks run through it, as at power-up, and CTRL is written again after it
  task automatic por_pulse();
    por_pulses++;
    step("rst_por_n pulse");
    for (int q = 0; q < 4; q++) start_clock(q);
    hold_all(1'b0);
    rst_por_n = 1'b0;
    #(draw(8 * NS, 12 * NS));
    for (int q = 0; q < 4; q++) select(q, FUNCTIONAL);
    rst_por_n = 1'b1;
    #(draw(15 * NS, 20 * NS));
    hold_all(1'b1);
    if (rate) begin
      rate = 1'b0;
      write_ctrl();
    end
  endtask

  // no switch: domain resets and rst_por_n at random phases; the count of
  // steps is drawn first, so that every corner gets the same sequence
  task automatic functional_window();
    int steps;
    int action;
    hold_all(1'b1);
    if (recover) recover_domains();
    steps = $urandom_range(3, 6);
    repeat (steps) begin
      #(draw(5 * NS, 30 * NS));
      action = $urandom_range(0, 99);
      if (action < 35) domain_reset();
      else if (action < 40) por_pulse();
    end
    hold_all(1'b0);
  endtask

  // rate change with the link and core resets asserted
  task automatic change_rate();
    bit old;
    old = rate;
    step($sformatf("rate change to %0d", !old));

    // the core reset alone takes CTRL.rate to full, so the switch to full
    // can begin before the write
    for (int q = 0; q < 4; q++) select(q, old ? FUNCTIONAL : REDUCED);
    for (int q = 0; q < 4; q++) start_clock(old ? q : 4 + q);
    rst_core_n = 1'b0;
    assert_links();
    #(draw(10 * NS, 20 * NS));
    rst_core_n = 1'b1;
    rate = ~old;
    write_ctrl();
    #(draw(13 * NS, 25 * NS));
    release_links();
    #(draw(5 * NS, 20 * NS));
    for (int q = 0; q < 4; q++) stop_clock(old ? 4 + q : q);
    #(draw(2 * NS, 5 * NS));
    rate_changes++;
    events++;
  endtask

  // test_mode, where it changes, changes in the low half of a pulse, away
  // from the shift edge
  task automatic scan_pulse(input bit change_mode = 1'b0);
    realtime moment;
    scan_in = 10'($urandom());
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    if (change_mode) begin
      moment = draw(0, SCAN_HALF);
      #(moment);
      test_mode = ~test_mode;
      step($sformatf("test_mode %0d", test_mode));
      #(SCAN_HALF - moment);
    end else begin
      #(SCAN_HALF);
    end
  endtask

  int rises [MUXES];
  int absorbed [MUXES];
  int kept [MUXES];
  int extra_pulses [MUXES];
  int locked [MUXES];

  function automatic void count_rises();
    rises[0] = u_watch_link0.rises;
    rises[1] = u_watch_link1.rises;
    rises[2] = u_watch_link2.rises;
    rises[3] = u_watch_link3.rises;
    rises[4] = u_watch_core.rises;
    rises[5] = u_watch_reg.rises;
  endfunction

  // scan_en rises at a random phase and the muxes absorb the first pulses;
  // an open capture window closes before the first of them
  task automatic enter_shift();
    int earlier [MUXES];
    int passed [MUXES];

    #(draw(1 * NS, 5 * NS));
    step("into shift");
    scan_en = 1'b1;
    for (int mux = 0; mux < MUXES; mux++) select(mux, SCAN);
    #(draw(20 * NS, 30 * NS));
    capture = 1'b0;

    // pulses absorbed before the first shift
    for (int mux = 0; mux < MUXES; mux++) passed[mux] = -1;
    for (int pulse = 0; pulse < 4; pulse++) begin
      count_rises();
      earlier = rises;
      scan_pulse();
      count_rises();
      for (int mux = 0; mux < MUXES; mux++) begin
        if (passed[mux] < 0 && rises[mux] != earlier[mux]) passed[mux] = pulse;
      end
    end
    for (int mux = 0; mux < MUXES; mux++) begin
      if (passed[mux] < 0) passed[mux] = 4;
      if (passed[mux] > absorbed[mux]) absorbed[mux] = passed[mux];
    end
  endtask

  // shift pulses with some functional clocks stopped, which start again
  // before the exit; test_mode changes at one of the pulses if asked, so that
  // at least one pulse and the wait before the exit follow it
  task automatic load_chains(input bit change_mode);
    int stopped [$];
    int pulses;
    int change;

    for (int mux = 0; mux < MUXES; mux++) begin
      if ($urandom_range(0, 99) < 30) begin
        stopped.push_back(source_of(mux, functional_input(mux)));
      end
    end
    foreach (stopped[i]) stop_clock(stopped[i]);
    hold_all(1'b1);
    pulses = $urandom_range(6, 12);
    change = change_mode ? $urandom_range(0, pulses - 2) : -1;
    for (int pulse = 0; pulse < pulses; pulse++) scan_pulse(pulse == change);
    hold_all(1'b0);
    foreach (stopped[i]) start_clock(stopped[i]);
  endtask

  // scan_en falls at a random phase and 2 pulses still shift
  task automatic exit_shift(input bit capturing);
    int earlier [MUXES];
    bit waiting;

    #(draw(15 * NS, 25 * NS));
    step(capturing ? "out of shift to capture" : "out of shift");
    scan_en = 1'b0;
    for (int mux = 0; mux < MUXES; mux++) select(mux, functional_input(mux));
    #(draw(3 * NS, 8 * NS));
    count_rises();
    earlier = rises;
    repeat (2) scan_pulse();
    count_rises();
    for (int mux = 0; mux < MUXES; mux++) begin
      if (rises[mux] - earlier[mux] < kept[mux]) kept[mux] = rises[mux] - earlier[mux];
    end

    // a third pulse reaches no flop and lowers the domain scan enable, so a
    // capture window opens before it; scan_en then stays low for at least 30 ns
    if (capturing) begin
      capture = 1'b1;
      captures++;
      scan_pulse();
      #(draw(30 * NS, 40 * NS));
      return;
    end
    scan_pulse();

    // each functional clock must be back within a few of its own edges; where
    // one is not, further scan_clk pulses are given so that the run goes on
    for (int extra = 0; extra <= 3; extra++) begin
      count_rises();
      earlier = rises;
      #(draw(15 * NS, 25 * NS));
      count_rises();
      waiting = 1'b0;
      for (int mux = 0; mux < MUXES; mux++) begin
        if (rises[mux] == earlier[mux]) begin
          waiting = 1'b1;
          if (extra == 0) locked[mux]++;
        end else if (extra > extra_pulses[mux]) begin
          extra_pulses[mux] = extra;
        end
      end
      if (!waiting) break;
      if (extra == 0) $display("LOCK time=%.3f a functional clock did not return after leaving shift", $realtime);
      step("extra scan_clk pulse");
      scan_pulse();
    end
  endtask

  // into shift, a few shift pulses, and out
  task automatic shift_cycle();
    shifts++;
    enter_shift();
    load_chains(1'b0);
    exit_shift(1'b0);
    events += 2;
    recover = 1'b1;
  endtask

  // a scan test: test_mode rises in the first load and falls in the last,
  // with one to three captures between the loads; like a shift it counts as
  // two events, and its captures come in addition
  task automatic capture_test();
    int windows;
    windows = $urandom_range(1, 3);
    capture_tests++;
    step($sformatf("scan test with %0d captures", windows));
    enter_shift();
    load_chains(1'b1);
    for (int window = 0; window < windows; window++) begin
      exit_shift(1'b1);
      enter_shift();
      load_chains(window == windows - 1);
    end
    exit_shift(1'b0);
    events += 2;
    recover = 1'b1;
  endtask

  initial begin
    string names_link [3];
    string names_core [3];
    string names_reg [3];
    realtime ppm;
    int      choice;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", target));
    tolerance = 50.0;
    void'($value$plusargs("tolerance=%f", tolerance));
    void'($urandom(seed));
    $display("SEED seed=%0d switches=%0d tolerance=%.3f", seed, target, tolerance);

    // each source a little off its nominal period, so that the phases drift
    for (int s = 0; s < SOURCES; s++) begin
      ppm = draw(-100.0, 100.0);
      half_period[s] = (s < 4 || s == CORE ? 500.0 : s < 8 ? 800.0 : 2000.0) * (1.0 + ppm * 1.0e-6);
    end
    for (int mux = 0; mux < MUXES; mux++) begin
      absorbed[mux] = 0;
      kept[mux] = 2;
      extra_pulses[mux] = 0;
      locked[mux] = 0;
      selected[mux] = FUNCTIONAL;
      steady[mux] = 1'b0;
      period[mux] = input_period(mux, FUNCTIONAL);
      floor[mux] = period[mux] / 2;
      bound[mux] = floor[mux] - tolerance;
    end

    // the first switch event is a capture test, so that a short run has one
    power_up();
    while (events < target) begin
      functional_window();
      choice = events == 0 ? 3 : $urandom_range(0, 3);
      if (choice < 2) change_rate();
      else if (choice == 2) shift_cycle();
      else capture_test();
    end
    functional_window();

    names_link = '{"lnk_full_clk", "lnk_red_clk", "scan_clk"};
    names_core = '{"core_clk", "", "scan_clk"};
    names_reg = '{"reg_clk", "", "scan_clk"};
    for (int mux = 0; mux < MUXES; mux++) begin
      $display("SHIFT name=%s absorbed=%0d kept=%0d locked=%0d extra=%0d", mux_names[mux], absorbed[mux], kept[mux],
               locked[mux], extra_pulses[mux]);
    end
    u_watch_link0.report(names_link);
    u_watch_link1.report(names_link);
    u_watch_link2.report(names_link);
    u_watch_link3.report(names_link);
    u_watch_core.report(names_core);
    u_watch_reg.report(names_reg);
    $display("DONE time=%.3f events=%0d rate_changes=%0d shifts=%0d capture_tests=%0d captures=%0d por_pulses=%0d",
             $realtime, events, rate_changes, shifts, capture_tests, captures, por_pulses,
             " domain_resets=%0d failed_accesses=%0d", domain_resets, failed_accesses);
    $finish;
  end

endmodule
