`timescale 1ps / 1fs

module scan_reference_tb;

  `include "chains.svh"
  `include "state.svh"
  `include "reference.svh"
  `include "dut.svh"

  localparam int CAPTURE_PULSES = 2;
  localparam int RECORDED = 8;
  localparam int EVENTS = 2 * CAPTURE_PULSES * DOMAINS;
  localparam realtime SPACING = 1000.0;
  localparam realtime SLOT = 4000.0;
  localparam realtime SETTLE = 2000.0;

  typedef enum {SEEN, SERIAL} order_t;

  string dump = "";
  int rounds = 0;

  logic loaded [STATES];
  logic current [STATES];
  bit changed [ELEMENTS];
  realtime rise [DOMAINS][CAPTURE_PULSES];
  realtime fall [DOMAINS][CAPTURE_PULSES];
  int counts [DOMAINS];

  realtime event_time [EVENTS];
  int event_domain [EVENTS];
  bit event_value [EVENTS];

  // the pulses of the run, completed to exactly two per domain: a missing
  // pulse follows the last edge that was seen, one spacing apart
  task automatic read_pulses(input int round);
    int file;
    int domain;
    int count;
    realtime last;
    realtime time_rise;
    realtime time_fall;
    string name;
    name = $sformatf("%s/round_%0d.pulses", dump, round);
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "no file %s", name);
    last = 0.0;
    for (int d = 0; d < DOMAINS; d++) begin
      if ($fscanf(file, "%d %d", domain, count) != 2 || domain != d)
        $fatal(1, "%s: no line for domain %0d", name, d);
      counts[d] = count;
      for (int k = 0; k < count && k < RECORDED; k++) begin
        if ($fscanf(file, "%f %f", time_rise, time_fall) != 2)
          $fatal(1, "%s: domain %0d has fewer edges than its count", name, d);
        if (k < CAPTURE_PULSES) begin
          rise[d][k] = time_rise;
          fall[d][k] = time_fall < time_rise ? time_rise + SPACING / 2 : time_fall;
          last = fall[d][k] > last ? fall[d][k] : last;
        end
      end
    end
    $fclose(file);
    for (int d = 0; d < DOMAINS; d++)
      for (int k = counts[d]; k < CAPTURE_PULSES; k++) begin
        last += SPACING;
        rise[d][k] = last;
        fall[d][k] = last + SPACING / 2;
        last += SPACING / 2;
      end
  endtask

  // as seen in the run, or each domain alone in the reverse order of its
  // first pulse
  task automatic plan(input order_t order);
    int rank [DOMAINS];
    int slot;
    for (int d = 0; d < DOMAINS; d++) begin
      rank[d] = 0;
      for (int e = 0; e < DOMAINS; e++)
        rank[d] += rise[e][0] > rise[d][0] || (rise[e][0] == rise[d][0] && e > d);
    end
    for (int d = 0; d < DOMAINS; d++)
      for (int k = 0; k < CAPTURE_PULSES; k++) begin
        slot = (d * CAPTURE_PULSES + k) * 2;
        if (order == SEEN) begin
          event_time[slot] = rise[d][k];
          event_time[slot + 1] = fall[d][k];
        end else begin
          event_time[slot] = SETTLE + rank[d] * SLOT + k * SPACING;
          event_time[slot + 1] = event_time[slot] + SPACING / 2;
        end
        event_domain[slot] = d;
        event_domain[slot + 1] = d;
        event_value[slot] = 1;
        event_value[slot + 1] = 0;
      end
  endtask

  task automatic note_changes();
    sample_states(current);
    for (int i = 0; i < STATES; i++)
      if (current[i] !== loaded[i])
        changed[i] = 1;
    compare_macros(changed);
  endtask

  // load, give the planned edges in time order, and keep the final state and
  // every element that changed on the way
  task automatic capture(input int round, input order_t order);
    string prefix;
    realtime now;
    bit done [EVENTS];
    int next;
    prefix = $sformatf("%s/round_%0d", dump, round);
    $readmemb({prefix, ".loaded.states"}, loaded);
    load_states(loaded);
    read_macros({prefix, ".loaded"});
    keep_macros();
    for (int i = 0; i < ELEMENTS; i++)
      changed[i] = 0;
    #(SETTLE);
    plan(order);
    for (int e = 0; e < EVENTS; e++)
      done[e] = 0;
    now = 0.0;
    for (int step = 0; step < EVENTS; step++) begin
      next = -1;
      for (int e = 0; e < EVENTS; e++)
        if (!done[e] && (next < 0 || event_time[e] < event_time[next]))
          next = e;
      if (event_time[next] > now) begin
        note_changes();
        #(event_time[next] - now);
        now = event_time[next];
      end
      drive_clock(event_domain[next], event_value[next]);
      done[next] = 1;
    end
    #(SETTLE);
    note_changes();
    sample_states(current);
    $writememb($sformatf("%s.%s.states", prefix, order == SEEN ? "seen" : "serial"), current);
    $writememb($sformatf("%s.%s.changed", prefix, order == SEEN ? "seen" : "serial"), changed);
  endtask

  task automatic read_inputs();
    int file;
    file = $fopen({dump, "/inputs.hex"}, "r");
    if (file == 0)
      $fatal(1, "no file %s/inputs.hex", dump);
    for (int q = 0; q < QUADS; q++)
      if ($fscanf(file, "%h %h", phy_rx_data[q], phy_rx_valid[q]) != 2)
        $fatal(1, "%s/inputs.hex ends early", dump);
    $fclose(file);
  endtask

  // the functional inputs as the run holds them in capture, the mux outputs
  // driven by the bench and the domain scan enables low
  initial begin
    int file;
    if (!$value$plusargs("dump=%s", dump))
      $fatal(1, "no +dump folder");
    file = $fopen({dump, "/rounds"}, "r");
    if (file == 0 || $fscanf(file, "%d", rounds) != 1)
      $fatal(1, "no round count in %s/rounds", dump);
    $fclose(file);
    read_inputs();
    rst_por_n = 1;
    rst_core_n = 1;
    rst_reg_n = 1;
    rst_lnk_n = '1;
    test_mode = 1;
    hold_enables();
    for (int d = 0; d < DOMAINS; d++)
      drive_clock(d, 0);
    #(SETTLE);

    for (int round = 0; round < rounds; round++) begin
      read_pulses(round);
      capture(round, SEEN);
      capture(round, SERIAL);
      $display("reference: round %0d done", round);
    end
    $display("reference simulation: done");
    $finish;
  end

endmodule
