`timescale 1ps/1fs

module clock_watch #(
  parameter string NAME = "",
  parameter int    INPUTS = 3
) (
  input logic    clock,
  input logic    por_n,
  input logic    steady,
  input logic    capture,
  input logic    scan_state,
  input int      selected,
  input var realtime period,
  input var realtime floor,
  input var realtime bound
);

  localparam realtime POR_WINDOW = 1000.0;
  localparam realtime PERIOD_LIMIT = 2.0;
  localparam int      LISTED = 10;
  localparam int      CAPTURE_PULSES = 2;

  realtime last_edge = -1.0;
  realtime last_rise = -1.0;
  realtime por_fall = -1.0e9;
  realtime steady_start = -1.0;
  int      window_selected = -1;
  realtime window_period = 1.0;
  logic    level = 1'bx;
  bit      por_seen = 0;

  realtime shortest_high = 1.0e12;
  realtime shortest_low = 1.0e12;
  realtime first_unknown = -1.0;
  int      glitches = 0;
  int      short_phases = 0;
  realtime floor_margin = 1.0e12;
  int      unknowns = 0;
  int      cut = 0;
  int      stalls = 0;
  int      wrong_periods = 0;
  int      switches = 0;
  int      rises = 0;
  int      confirmed = -1;
  int      window_edges = 0;
  int      window_periods = 0;

  // capture windows
  realtime capture_start = -1.0;
  realtime capture_period = 1.0;
  int      capture_selected = -1;
  int      capture_pulses = 0;
  int      captures = 0;
  int      wrong_captures = 0;
  int      shifting = 0;

  realtime duty_low [INPUTS];
  realtime duty_high [INPUTS];
  int      duty_count [INPUTS];

  int      capture_windows [INPUTS];
  int      fewest_pulses [INPUTS];
  int      most_pulses [INPUTS];
  realtime capture_high [INPUTS];
  realtime capture_low [INPUTS];
  realtime capture_duty_low [INPUTS];
  realtime capture_duty_high [INPUTS];

  initial begin
    for (int i = 0; i < INPUTS; i++) begin
      duty_low[i] = 1.0e12;
      duty_high[i] = -1.0e12;
      duty_count[i] = 0;
      capture_windows[i] = 0;
      fewest_pulses[i] = 1 << 30;
      most_pulses[i] = 0;
      capture_high[i] = 1.0e12;
      capture_low[i] = 1.0e12;
      capture_duty_low[i] = 1.0e12;
      capture_duty_high[i] = -1.0e12;
    end
  end

  always @(posedge por_n) por_seen = 1;

  always @(negedge por_n) por_fall = $realtime;

  // each phase, from the edge that opened it
  always @(clock) begin
    realtime now;
    realtime phase;
    realtime error;
    now = $realtime;

    if ($isunknown(clock)) begin
      if (por_seen && por_n === 1'b1) begin
        if (unknowns < LISTED) $display("UNKNOWN name=%s time=%.3f", NAME, now);
        if (first_unknown < 0) first_unknown = now;
        unknowns++;
      end
      last_edge = -1.0;
      last_rise = -1.0;
    end else if (por_seen) begin
      if (last_edge >= 0 && !$isunknown(level)) begin
        phase = now - last_edge;

        // rst_por_n stops every mux at once, which ends the running phase early
        if (por_n !== 1'b1 || now - por_fall < POR_WINDOW) begin
          cut++;
        end else begin
          if (level && phase < shortest_high) shortest_high = phase;
          if (!level && phase < shortest_low) shortest_low = phase;
          if (phase - floor < floor_margin) floor_margin = phase - floor;
          // compared on the simulator's 1 fs step, on which the sources' half periods are rounded
          if ($rtoi(phase * 1000.0 + 0.5) < $rtoi(floor * 1000.0 + 0.5)) begin
            if (short_phases < LISTED) begin
              $display("SHORT name=%s time=%.3f level=%0d phase=%.3f floor=%.3f", NAME, now, level, phase, floor);
            end
            short_phases++;
          end
          if (phase < bound) begin
            if (glitches < LISTED) begin
              $display("GLITCH name=%s time=%.3f level=%0d phase=%.3f bound=%.3f", NAME, now, level, phase, bound);
            end
            glitches++;
          end
        end

        if (steady && last_edge >= steady_start && level && window_selected >= 0 && window_selected < INPUTS) begin
          error = phase - window_period / 2;
          if (error < duty_low[window_selected]) duty_low[window_selected] = error;
          if (error > duty_high[window_selected]) duty_high[window_selected] = error;
          duty_count[window_selected]++;
        end

        // phases opened inside a capture window
        if (capture && last_edge >= capture_start && capture_selected >= 0 && capture_selected < INPUTS) begin
          if (level) begin
            error = phase - capture_period / 2;
            if (phase < capture_high[capture_selected]) capture_high[capture_selected] = phase;
            if (error < capture_duty_low[capture_selected]) capture_duty_low[capture_selected] = error;
            if (error > capture_duty_high[capture_selected]) capture_duty_high[capture_selected] = error;
          end else if (phase < capture_low[capture_selected]) begin
            capture_low[capture_selected] = phase;
          end
        end
      end

      // the capture pulses are consecutive pulses of the selected input
      if (clock && capture && last_rise >= capture_start) begin
        error = now - last_rise - capture_period;
        if (error > PERIOD_LIMIT || -error > PERIOD_LIMIT) begin
          if (wrong_periods < LISTED) begin
            $display("PERIOD name=%s time=%.3f period=%.3f expected=%.3f", NAME, now, now - last_rise, capture_period);
          end
          wrong_periods++;
        end
      end

      if (clock && steady && last_rise >= steady_start) begin
        if ((now - last_rise) - window_period > PERIOD_LIMIT || window_period - (now - last_rise) > PERIOD_LIMIT) begin
          if (wrong_periods < LISTED) begin
            $display("PERIOD name=%s time=%.3f period=%.3f expected=%.3f", NAME, now, now - last_rise, window_period);
          end
          wrong_periods++;
        end else begin
          window_periods++;
        end
      end

      if (steady) window_edges++;
      if (clock && level === 1'b0) begin
        rises++;
        if (capture) capture_pulses++;

        // the domain must capture, not shift
        if (capture && scan_state !== 1'b0) begin
          if (shifting < LISTED) $display("SHIFTING name=%s time=%.3f scan_state=%b", NAME, now, scan_state);
          shifting++;
        end
      end
      if (clock) last_rise = now;
      last_edge = now;
    end
    level = clock;
  end

  // a steady window must show the selected input's period throughout
  always @(posedge steady) begin
    steady_start = $realtime;
    window_selected = selected;
    window_period = period;
    window_edges = 0;
    window_periods = 0;
  end

  always @(negedge steady) begin
    realtime length;
    length = $realtime - steady_start;
    if (length > 4 * window_period && window_edges < 2 * int'(length / window_period) - 4) begin
      if (stalls < LISTED) begin
        $display("STALL name=%s time=%.3f edges=%0d window=%.3f period=%.3f", NAME, $realtime, window_edges, length,
                 window_period);
      end
      stalls++;
    end
    if (window_periods >= 4) begin
      if (confirmed >= 0 && confirmed != window_selected) switches++;
      confirmed = window_selected;
    end
  end

  always @(posedge capture) begin
    capture_start = $realtime;
    capture_selected = selected;
    capture_period = period;
    capture_pulses = 0;
  end

  always @(negedge capture) begin
    captures++;
    if (capture_selected >= 0 && capture_selected < INPUTS) begin
      capture_windows[capture_selected]++;
      if (capture_pulses < fewest_pulses[capture_selected]) fewest_pulses[capture_selected] = capture_pulses;
      if (capture_pulses > most_pulses[capture_selected]) most_pulses[capture_selected] = capture_pulses;
    end
    if (capture_pulses != CAPTURE_PULSES) begin
      if (wrong_captures < LISTED) begin
        $display("PULSES name=%s time=%.3f start=%.3f pulses=%0d expected=%0d", NAME, $realtime, capture_start,
                 capture_pulses, CAPTURE_PULSES);
      end
      wrong_captures++;
    end
  end

  function automatic void report(input string names [INPUTS]);
    $display("WATCH name=%s high=%.3f low=%.3f short=%0d floor_margin=%.3f glitches=%0d unknowns=%0d",
             NAME, shortest_high, shortest_low, short_phases, floor_margin, glitches, unknowns,
             " first_unknown=%.3f cut=%0d switches=%0d", first_unknown, cut, switches,
             " stalls=%0d periods=%0d captures=%0d wrong_captures=%0d shifting=%0d", stalls, wrong_periods,
             captures, wrong_captures, shifting);
    for (int i = 0; i < INPUTS; i++) begin
      if (duty_count[i] > 0) begin
        $display("DUTY name=%s input=%s count=%0d low=%.3f high=%.3f", NAME, names[i], duty_count[i], duty_low[i],
                 duty_high[i]);
      end
    end
    for (int i = 0; i < INPUTS; i++) begin
      if (capture_windows[i] > 0) begin
        $display("CAPTURE name=%s input=%s windows=%0d fewest=%0d most=%0d high=%.3f low=%.3f duty_low=%.3f",
                 NAME, names[i], capture_windows[i], fewest_pulses[i], most_pulses[i], capture_high[i], capture_low[i],
                 capture_duty_low[i], " duty_high=%.3f", capture_duty_high[i]);
      end
    end
  endfunction

endmodule
