`timescale 1ps / 1ps

module lane_capture_tb;
  import lrm_pkg::*;

  // far-end stream: bit offset, periods sent and link cycles expected
  localparam int OFFSET = 8;
  localparam int PERIODS = 6;
  localparam int WORDS = PERIODS * PERIOD;
  localparam int FIRST_WRITTEN = 2 * PERIOD;
  localparam int IN_WORD_CYCLES = 1;
  localparam int WRITE_CYCLES = 4;
  localparam int SHOWN = 2;

  logic                  full_clk = 1'b0;
  logic                  red_clk = 1'b0;
  logic                  core_clk = 1'b0;
  logic                  rst_por_n;
  logic                  rst_lnk_n;
  logic                  core_rst_sync_n;
  logic                  cfg_rate;
  logic [LANES*32-1:0]   phy_data;
  logic [LANES-1:0]      phy_valid;

  string   rate;
  bit      reduced;
  longint  link_ps;
  bit      streaming;
  int      sent;
  longint  launch_ps [WORDS + 1];
  int      errors;
  bit      finished;
  int      summaries;
  int      shown [string];
  longint  link_period_ps;

  always #500 full_clk = ~full_clk;
  always #800 red_clk = ~red_clk;
  always #500 core_clk = ~core_clk;

  lrm_quad dut (
    .phy_rx_data(phy_data),
    .phy_rx_valid(phy_valid),
    .lnk_full_clk(full_clk),
    .lnk_red_clk(red_clk),
    .scan_clk(1'b0),
    .rst_lnk_n(rst_lnk_n),
    .rst_por_n(rst_por_n),
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_en_core(1'b0),
    .scan_in(2'b00),
    .scan_out(),
    .seq_rd(1'b0),
    .seq_tag('0),
    .cfg_rate(cfg_rate),
    .cfg_lock_count(4'd2),
    .cfg_fail_limit(8'd255),
    .lane_data(),
    .lane_valid(),
    .sts_locked(),
    .sts_failed(),
    .sts_fifo_err(),
    .sts_crc_count(),
    .sts_loss_count(),
    .sts_rate()
  );

  function automatic logic [31:0] far_word(int t);
    if (t < 0) begin
      return '0;
    end
    if (t % PERIOD == 0) begin
      return {6'd0, 6'(t / PERIOD), ALIGN_MARKER};
    end
    return {16'(t), ~16'(t)};
  endfunction

  // line n carries the low bits of word n above the high bits of word n-1, so
  // word t is complete in line t+1
  function automatic logic [31:0] line_word(int n);
    logic [31:0] word;
    logic [31:0] previous;
    word = far_word(n);
    previous = far_word(n - 1);
    return {word[31-OFFSET:0], previous[31:32-OFFSET]};
  endfunction

  function automatic void fault(string kind, string text);
    if (!shown.exists(kind)) begin
      shown[kind] = 0;
    end
    if (shown[kind] < SHOWN) begin
      $display("error: %s", text);
      shown[kind]++;
    end
    errors++;
  endfunction

  function automatic string span(int range [2]);
    return range[0] == range[1] ? $sformatf("%0d", range[0]) : $sformatf("%0d to %0d", range[0], range[1]);
  endfunction

  function automatic int cycles(longint launched, longint edge_ps, string what);
    if ((edge_ps - launched) % link_ps != 0) begin
      fault("edge", $sformatf("%s at %0d ps is not on a pin edge", what, edge_ps));
    end
    return int'((edge_ps - launched) / link_ps);
  endfunction

  // the PHY changes each word 1% of a period after the rising edge at the pin
  // and holds it to the next rising edge
  wire pin_clk = reduced ? red_clk : full_clk;

  always @(posedge pin_clk) begin
    if (streaming) begin
      launch_ps[sent] = $time;
      #(link_ps / 100);
      phy_data = {LANES{line_word(sent)}};
      phy_valid = '1;
      sent++;
      if (sent > WORDS) begin
        streaming = 1'b0;
      end
    end else if (sent > 0) begin
      #(link_ps / 100);
      phy_data = '0;
      phy_valid = '0;
    end
  end

  // link clock at the mux output
  longint last_edge_ps;

  always @(posedge dut.link_clk) begin
    if (streaming && last_edge_ps > 0) begin
      link_period_ps = $time - last_edge_ps;
    end
    last_edge_ps = $time;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    int loaded;
    int written;
    int next_word = FIRST_WRITTEN;
    int load_range [2] = '{1000, -1};
    int write_range [2] = '{1000, -1};

    // the first link cycle in which in_word holds each line
    always @(posedge dut.link_clk) begin
      longint edge_ps;
      int count;
      edge_ps = $time;
      #1;
      if (loaded < sent && dut.g_lane[lane].u_align.in_word === line_word(loaded)) begin
        count = cycles(launch_ps[loaded], edge_ps, $sformatf("lane %0d in_word", lane));
        load_range = '{count < load_range[0] ? count : load_range[0], count > load_range[1] ? count : load_range[1]};
        if (count != IN_WORD_CYCLES) begin
          fault("in_word", $sformatf("lane %0d: line %0d is in in_word %0d link cycles after its launch, expected %0d",
                                     lane, loaded, count, IN_WORD_CYCLES));
        end
        loaded++;
      end
    end

    // each FIFO write, counted from the launch of the line that completes its word
    always @(posedge dut.g_lane[lane].u_fifo.u_ram.u_macro.wclk) begin
      if (dut.g_lane[lane].u_fifo.u_ram.u_macro.wen_in === 1'b1) begin
        logic [ENTRY_W-1:0] entry;
        int word;
        int count;
        entry = dut.g_lane[lane].u_fifo.u_ram.u_macro.wdata_in;
        word = entry[43:38] * PERIOD + entry[37:32];
        if (word != next_word || word >= WORDS) begin
          fault("order", $sformatf("lane %0d: FIFO write of word %0d, expected word %0d", lane, word, next_word));
        end else begin
          count = cycles(launch_ps[word + 1], $time, $sformatf("lane %0d FIFO write", lane));
          write_range = '{count < write_range[0] ? count : write_range[0],
                          count > write_range[1] ? count : write_range[1]};
          if (count != WRITE_CYCLES) begin
            fault("write", $sformatf("lane %0d: word %0d is written %0d link cycles after its last line, expected %0d",
                                     lane, word, count, WRITE_CYCLES));
          end
          if (word % PERIOD <= 1 && (entry[31:0] !== far_word(word) || entry[44] !== 1'b1)) begin
            fault("marker", $sformatf("lane %0d: marker word %0d written as %h", lane, word, entry));
          end
        end
        next_word = word + 1;
        written++;
      end
    end

    initial begin
      wait (finished);
      $display("lane %0d: %0d lines in in_word after %s link cycles, %0d FIFO writes after %s, offset %0d", lane,
               loaded, span(load_range), written, span(write_range), dut.g_lane[lane].u_align.offset);
      if (dut.g_lane[lane].u_align.offset != OFFSET) begin
        fault("end", $sformatf("lane %0d locked at offset %0d, expected %0d", lane, dut.g_lane[lane].u_align.offset,
                               OFFSET));
      end
      if (loaded != WORDS + 1) begin
        fault("end", $sformatf("lane %0d: %0d of the %0d lines reached in_word", lane, loaded, WORDS + 1));
      end
      if (written != WORDS - FIRST_WRITTEN) begin
        fault("end", $sformatf("lane %0d: %0d FIFO writes, expected %0d", lane, written, WORDS - FIRST_WRITTEN));
      end
      summaries++;
    end
  end

  // power-up, rate and resets, then the stream
  initial begin
    if (!$value$plusargs("rate=%s", rate) || !(rate inside {"full", "reduced"})) begin
      $error("give +rate=full or +rate=reduced");
      $finish;
    end
    reduced = rate == "reduced";
    link_ps = reduced ? 1600 : 1000;
    rst_por_n = 1'b0;
    rst_lnk_n = 1'b0;
    core_rst_sync_n = 1'b0;
    cfg_rate = reduced;
    phy_data = '0;
    phy_valid = '0;

    #10000;
    rst_por_n = 1'b1;
    repeat (8) @(negedge core_clk);
    core_rst_sync_n = 1'b1;
    repeat (8) @(negedge core_clk);
    rst_lnk_n = 1'b1;
    repeat (16) @(negedge pin_clk);
    streaming = 1'b1;
    wait (!streaming);
    repeat (16) @(negedge pin_clk);

    if (link_period_ps != link_ps) begin
      fault("end", $sformatf("the link clock runs at %0d ps, expected %0d ps", link_period_ps, link_ps));
    end
    finished = 1'b1;
    wait (summaries == LANES);

    $display("lane capture %s: %0d ps link period, expected in_word %0d and FIFO write %0d link cycles after the %s",
             rate, link_ps, IN_WORD_CYCLES, WRITE_CYCLES, "launch");
    if (errors) begin
      $display("lane capture %s: FAIL (%0d errors)", rate, errors);
      $error("lane capture failed");
    end else begin
      $display("lane capture %s: PASS", rate);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("lane capture: FAIL (time-out)");
    $error("time-out");
    $finish;
  end

endmodule
