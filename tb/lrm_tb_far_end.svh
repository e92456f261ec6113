  // far end of the link
  localparam int LINE_MAX = 16384;
  localparam int FAR_WORD_MAX = 16384;
  localparam int EXPECT_MAX = 16384;
  localparam logic [31:0] CRC_POLY = 32'hEDB88320;

  logic [OUT_W-1:0] phy_line [LINE_MAX];
  logic [NUM_LANES-1:0] phy_line_valid [LINE_MAX];
  int line_total;
  int sync_line;

  // a loop to a variable bound stays a loop in the compiled bench, where a constant bound unrolls it
  int lane_total = NUM_LANES;

  logic [31:0] far_stream [NUM_LANES][FAR_WORD_MAX];
  int far_words;
  int far_first_period;
  int lane_delay [NUM_LANES];

  // line after the idle lines in which a lane is not valid, which delays its later words by one line
  int lane_gap [NUM_LANES];
  logic [31:0] payload_salt;

  // period whose closing M1 is corrupted, and periods without M0, per lane
  int crc_fault_period [NUM_LANES];
  int marker_fault_first [NUM_LANES];
  int marker_fault_last [NUM_LANES];

  function automatic logic [31:0] payload(int lane, int period, int slot);
    logic [31:0] mixed;
    mixed = {period[11:0], slot[5:0], lane[3:0], 10'd0} ^ payload_salt;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7FEB352D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846CA68B;
    mixed = mixed ^ (mixed >> 16);
    return mixed;
  endfunction

  // the taps 39 and 58 of word bit j lie at bits j + 25 and j + 6 of the last 64 line bits
  function automatic logic [31:0] scramble(input logic [31:0] data, inout logic [63:0] history);
    logic [31:0] line_bits;
    line_bits = data ^ history[56:25] ^ history[37:6];
    history = {line_bits, history[63:32]};
    return line_bits;
  endfunction

  logic [31:0] crc_table [256];

  function automatic void crc_table_fill();
    for (int byte_value = 0; byte_value < 256; byte_value++) begin
      logic [31:0] value;
      value = 32'(byte_value);
      for (int i = 0; i < 8; i++) begin
        value = value[0] ? (value >> 1) ^ CRC_POLY : value >> 1;
      end
      crc_table[byte_value] = value;
    end
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] data);
    crc = crc_table[crc[7:0] ^ data[7:0]] ^ (crc >> 8);
    crc = crc_table[crc[7:0] ^ data[15:8]] ^ (crc >> 8);
    crc = crc_table[crc[7:0] ^ data[23:16]] ^ (crc >> 8);
    crc = crc_table[crc[7:0] ^ data[31:24]] ^ (crc >> 8);
    return crc;
  endfunction

  function automatic void far_end_clear();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_delay[lane] = 0;
      lane_gap[lane] = -1;
      crc_fault_period[lane] = -1;
      marker_fault_first[lane] = -1;
      marker_fault_last[lane] = -2;
    end
  endfunction

  // far-end words, tag 0 in period 64
  function automatic void far_end_build(int first_period, int periods);
    far_first_period = first_period;
    far_words = periods * PERIOD;
    for (int lane = 0; lane < lane_total; lane++) begin
      logic [63:0] history;
      logic [31:0] crc;
      logic [31:0] closing_crc;
      history = '1;
      crc = '1;
      closing_crc = 32'd0;
      for (int index = 0; index < far_words; index++) begin
        int period;
        int slot;
        period = first_period + index / PERIOD;
        slot = index % PERIOD;
        if (slot == 0) begin
          far_stream[lane][index] = {period[11:0], ALIGN_MARKER};
          if (period >= marker_fault_first[lane] && period <= marker_fault_last[lane]) begin
            far_stream[lane][index] = {period[11:0], ~ALIGN_MARKER};
          end
        end else if (slot == 1) begin
          far_stream[lane][index] = closing_crc;
          if (period - 1 == crc_fault_period[lane]) begin
            far_stream[lane][index] = closing_crc ^ 32'h0000_0001;
          end
          crc = '1;
        end else begin
          logic [31:0] data;
          data = payload(lane, period, slot);
          crc = crc_step(crc, data);
          far_stream[lane][index] = scramble(data, history);
          if (slot == PERIOD - 1) begin
            closing_crc = ~crc;
          end
        end
      end
    end
  endfunction

  function automatic logic [31:0] far_word(int lane, int index);
    if (index < 0 || index >= far_words) begin
      return 32'd0;
    end
    return far_stream[lane][index];
  endfunction

  // pin words with lane skew
  function automatic void far_end_lines(int idle_lines);
    int longest;
    int gaps;
    longest = 0;
    gaps = 0;
    for (int lane = 0; lane < lane_total; lane++) begin
      if (lane_delay[lane] > longest) begin
        longest = lane_delay[lane];
      end
      if (lane_gap[lane] >= 0) begin
        gaps = 1;
      end
    end
    line_total = idle_lines + far_words + longest / 32 + 1 + gaps;
    sync_line = idle_lines + (64 - far_first_period) * PERIOD;
    for (int n = 0; n < idle_lines; n++) begin
      phy_line[n] = '0;
      phy_line_valid[n] = '0;
    end
    for (int n = idle_lines; n < line_total; n++) begin
      for (int lane = 0; lane < lane_total; lane++) begin
        int whole;
        int part;
        int index;
        logic [31:0] word;
        whole = lane_delay[lane] / 32;
        part = lane_delay[lane] % 32;
        index = n - idle_lines - whole;
        if (lane_gap[lane] >= 0 && n - idle_lines >= lane_gap[lane]) begin
          index--;
        end
        word = far_word(lane, index);
        if (part != 0) begin
          word = (word << part) | (far_word(lane, index - 1) >> (32 - part));
        end
        phy_line[n][32*lane +: 32] = word;

        // a lane is valid until its last far-end bit has left, except in its gap
        phy_line_valid[n][lane] = n - idle_lines != lane_gap[lane] && index < far_words + (part != 0 ? 1 : 0);
      end
    end
  endfunction

  function automatic int data_read_tag(int data_read);
    return PERIOD * (data_read / (PERIOD - 2)) + 2 + data_read % (PERIOD - 2);
  endfunction

  // table rows
  function automatic int lanes_in_use(int config_index);
    return config_index == 0 ? NUM_LANES : NUM_LANES - 1;
  endfunction

  function automatic logic [63:0] canonical_map(int config_index);
    logic [63:0] row;
    int logical;
    row = '0;
    logical = 0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (config_index == 0 || lane != config_index - 1) begin
        row[4*logical +: 4] = lane[3:0];
        logical++;
      end
    end
    return row;
  endfunction

  function automatic logic [63:0] canonical_phases(int config_index);
    logic [63:0] row;
    int lanes;
    lanes = lanes_in_use(config_index);
    for (int c = 0; c < 16; c++) begin
      row[4*c +: 4] = 4'((c * lanes) % 16);
    end
    return row;
  endfunction
