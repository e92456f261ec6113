module lrm_lane_fifo (
  input  logic                      link_clk,
  input  logic                      link_rst_n,
  input  logic [31:0]               data,
  input  logic                      live,
  input  logic                      word_live,
  input  logic                      word_m0,
  input  logic                      word_marker,
  input  logic                      marker_good,
  input  logic                      crc_bad,
  input  logic                      core_clk,
  input  logic                      read_rst_n,
  input  logic                      seq_rd,
  input  logic [lrm_pkg::TAG_W-1:0] seq_tag,
  output logic [31:0]               lane_data,
  output logic                      lane_valid,
  output logic                      fifo_error
);

  localparam int AW = lrm_pkg::FIFO_AW;
  localparam int TW = lrm_pkg::TAG_W;

  logic                       tag_load;
  logic [TW-1:0]              write_tag;
  logic [TW-1:0]              next_tag;
  logic [TW-1:0]              tag_step;
  logic [TW-1:0]              tag_after;
  logic [5:0]                 written_gray;
  logic                       write_active;
  logic [1:0]                 ctrl;
  logic [lrm_pkg::ENTRY_W-1:0] write_entry;
  logic [lrm_pkg::ENTRY_W-1:0] read_entry;

  logic [5:0]    count_sync;
  logic [5:0]    count;
  logic          active_sync;
  logic [5:0]    distance;
  logic          present;
  logic          read;
  logic [TW-1:0] read_tag;
  logic          read_q;
  logic [TW-1:0] tag_q;
  logic          marker_slot;
  logic [2:0]    active_run;
  logic          ready;
  logic          armed;
  logic          checked;
  logic          tag_match;
  logic          miss;

  // write side, tag loaded from each good M0
  assign tag_load = word_m0 && marker_good;
  assign tag_step = next_tag + TW'(1);
  assign write_tag = tag_load ? {data[25:20], 6'd0} : next_tag;
  assign tag_after = tag_load ? {data[25:20], 6'd1} : tag_step;
  assign ctrl = {crc_bad, word_marker};
  assign write_entry = {ctrl, write_tag, data};

  always_ff @(posedge link_clk) begin
    if (word_live) begin
      next_tag <= tag_after;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      written_gray <= '0;
      write_active <= 1'b0;
    end else begin
      if (word_live) begin
        written_gray <= tag_after[5:0] ^ (tag_after[5:0] >> 1);
      end
      write_active <= live;
    end
  end

  // read strobe and tag, one copy per lane
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read <= 1'b0;
    end else begin
      read <= seq_rd;
    end
  end

  always_ff @(posedge core_clk) begin
    read_tag <= seq_tag;
  end

  lrm_fifo_ram u_ram (
    .write_clk(link_clk),
    .write_enable(word_live),
    .write_address(write_tag[AW-1:0]),
    .write_data(write_entry),
    .read_clk(core_clk),
    .read_enable(read),
    .read_address(read_tag[AW-1:0]),
    .read_data(read_entry)
  );

  // count and state of the write side in the core domain
  lrm_gray_sync #(
    .WIDTH(6)
  ) u_count_sync (
    .clk(core_clk),
    .gray(written_gray),
    .binary(count_sync)
  );

  lrm_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_active_sync (
    .clk(core_clk),
    .d(write_active),
    .q(active_sync)
  );

  assign distance = count - read_tag[5:0];

  always_ff @(posedge core_clk) begin
    count <= count_sync;
    tag_q <= read_tag;
    marker_slot <= read_tag[5:0] == 6'd0;
    present <= distance != 6'd0 && distance <= 6'(lrm_pkg::READ_WINDOW);
  end

  // The lane arms on the read of an M0 slot once the write side has been active for four
  // cycles, so that reads still behind the first written M0 after a relock are not judged.
  assign ready = active_run == 3'd4;
  assign tag_match = read_entry[TW+31:32] == tag_q;
  assign checked = read_q && (armed || (ready && marker_slot));
  assign miss = checked && (!present || !tag_match);

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_q <= 1'b0;
      active_run <= '0;
      armed <= 1'b0;
    end else begin
      read_q <= read;
      if (!active_sync) begin
        active_run <= '0;
        armed <= 1'b0;
      end else begin
        if (!ready) begin
          active_run <= active_run + 3'd1;
        end
        if (checked) begin
          armed <= !miss;
        end
      end
    end
  end

  // output registers
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      lane_valid <= 1'b0;
      fifo_error <= 1'b0;
    end else begin
      lane_valid <= read_q && armed && present && tag_match && !read_entry[TW+32];
      fifo_error <= miss;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_q) begin
      lane_data <= read_entry[31:0];
    end
  end

endmodule
