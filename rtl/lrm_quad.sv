module lrm_quad
  import lrm_pkg::*;
(
  input  logic [LANES*32-1:0] phy_rx_data,
  input  logic [LANES-1:0]    phy_rx_valid,
  input  logic                lnk_full_clk,
  input  logic                lnk_red_clk,
  input  logic                scan_clk,
  input  logic                rst_lnk_n,
  input  logic                rst_por_n,
  input  logic                core_clk,
  input  logic                core_rst_sync_n,
  input  logic                scan_en,
  input  logic                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_en_core,
  input  logic [1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]          scan_out,
  input  logic                seq_rd,
  input  logic [TAG_W-1:0]    seq_tag,
  input  logic                cfg_rate,
  input  logic [3:0]          cfg_lock_count,
  input  logic [7:0]          cfg_fail_limit,
  output logic [LANES*32-1:0] lane_data,
  output logic [LANES-1:0]    lane_valid,
  output logic [LANES-1:0]    sts_locked,
  output logic [LANES-1:0]    sts_failed,
  output logic [LANES-1:0]    sts_fifo_err,
  output logic [LANES*8-1:0]  sts_crc_count,
  output logic [LANES*8-1:0]  sts_loss_count,
  output logic                sts_rate
);

  logic             rate;
  logic             link_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             link_scan_en;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             partition_rst_n;
  logic             link_rst_n;
  logic             read_rst_n;
  logic [3:0]       lock_count_sync;
  logic [7:0]       fail_limit_sync;
  logic [3:0]       lock_count;
  logic [7:0]       fail_limit;
  logic [LANES-1:0] locked;
  logic [LANES-1:0] failed;
  logic [LANES-1:0] locked_sync;
  logic [LANES-1:0] failed_sync;

  // scan enables, inputs and outputs are connected when the chains are stitched
  assign scan_out = '0;

  // link clock and resets
  lrm_rate_hold u_rate_hold (
    .clk(core_clk),
    .por_n(rst_por_n),
    .core_rst_n(core_rst_sync_n),
    .rst_lnk_n(rst_lnk_n),
    .d(cfg_rate),
    .q(rate)
  );

  lrm_clock_mux #(
    .INPUTS(3)
  ) u_link_mux (
    .clk_in({scan_clk, lnk_red_clk, lnk_full_clk}),
    .func_sel({rate, ~rate}),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .por_n(rst_por_n),
    .clk_out(link_clk),
    .scan_en_out(link_scan_en)
  );

  assign partition_rst_n = rst_lnk_n & core_rst_sync_n;

  lrm_reset_sync #(
    .STAGES(4)
  ) u_link_reset (
    .clk(link_clk),
    .rst_n(partition_rst_n),
    .rst_sync_n(link_rst_n)
  );

  // the read side leaves reset after the write side, so it never samples an unreset pointer
  lrm_reset_sync #(
    .STAGES(3)
  ) u_read_reset (
    .clk(core_clk),
    .rst_n(link_rst_n),
    .rst_sync_n(read_rst_n)
  );

  // link settings, static while the link runs
  lrm_sync #(
    .WIDTH(4),
    .STAGES(2)
  ) u_lock_count_sync (
    .clk(link_clk),
    .d(cfg_lock_count),
    .q(lock_count_sync)
  );

  lrm_sync #(
    .WIDTH(8),
    .STAGES(2)
  ) u_fail_limit_sync (
    .clk(link_clk),
    .d(cfg_fail_limit),
    .q(fail_limit_sync)
  );

  always_ff @(posedge link_clk) begin
    lock_count <= lock_count_sync < 4'd2 ? 4'd2 : lock_count_sync;
    fail_limit <= fail_limit_sync == 8'd0 ? 8'd1 : fail_limit_sync;
  end

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [31:0] word;
    logic        live;
    logic        word_valid;
    logic        word_live;
    logic        word_m0;
    logic        word_m1;
    logic        word_marker;
    logic        marker_good;
    logic        marker_loss;
    logic [31:0] data;
    logic [31:0] payload;
    logic        crc_bad;
    logic        crc_error;
    logic [7:0]  crc_count_gray;
    logic [7:0]  loss_count_gray;
    logic [7:0]  crc_count;
    logic [7:0]  loss_count;

    lrm_lane_align u_align (
      .clk(link_clk),
      .rst_n(link_rst_n),
      .phy_data(phy_rx_data[32*i +: 32]),
      .phy_valid(phy_rx_valid[i]),
      .lock_count(lock_count),
      .word(word),
      .live(live),
      .word_valid(word_valid),
      .word_live(word_live),
      .word_m0(word_m0),
      .word_m1(word_m1),
      .word_marker(word_marker),
      .marker_good(marker_good),
      .locked(locked[i]),
      .marker_loss(marker_loss)
    );

    lrm_lane_descramble u_descramble (
      .clk(link_clk),
      .word(word),
      .word_valid(word_valid),
      .word_marker(word_marker),
      .data(data),
      .payload(payload)
    );

    lrm_lane_crc u_crc (
      .clk(link_clk),
      .rst_n(link_rst_n),
      .data(data),
      .payload(payload),
      .word_valid(word_valid),
      .word_live(word_live),
      .word_m0(word_m0),
      .word_m1(word_m1),
      .crc_bad(crc_bad),
      .crc_error(crc_error)
    );

    lrm_lane_health u_health (
      .clk(link_clk),
      .rst_n(link_rst_n),
      .crc_error(crc_error),
      .marker_loss(marker_loss),
      .fail_limit(fail_limit),
      .crc_count_gray(crc_count_gray),
      .loss_count_gray(loss_count_gray),
      .failed(failed[i])
    );

    lrm_lane_fifo u_fifo (
      .link_clk(link_clk),
      .link_rst_n(link_rst_n),
      .data(data),
      .live(live),
      .word_live(word_live),
      .word_m0(word_m0),
      .word_marker(word_marker),
      .marker_good(marker_good),
      .crc_bad(crc_bad),
      .core_clk(core_clk),
      .read_rst_n(read_rst_n),
      .seq_rd(seq_rd),
      .seq_tag(seq_tag),
      .lane_data(lane_data[32*i +: 32]),
      .lane_valid(lane_valid[i]),
      .fifo_error(sts_fifo_err[i])
    );

    // error counts in the core domain
    lrm_gray_sync #(
      .WIDTH(8)
    ) u_crc_count_sync (
      .clk(core_clk),
      .gray(crc_count_gray),
      .binary(crc_count)
    );

    lrm_gray_sync #(
      .WIDTH(8)
    ) u_loss_count_sync (
      .clk(core_clk),
      .gray(loss_count_gray),
      .binary(loss_count)
    );

    always_ff @(posedge core_clk) begin
      if (!read_rst_n) begin
        sts_crc_count[8*i +: 8] <= '0;
        sts_loss_count[8*i +: 8] <= '0;
      end else begin
        sts_crc_count[8*i +: 8] <= crc_count;
        sts_loss_count[8*i +: 8] <= loss_count;
      end
    end
  end

  // lane status in the core domain
  lrm_sync #(
    .WIDTH(LANES),
    .STAGES(2)
  ) u_locked_sync (
    .clk(core_clk),
    .d(locked),
    .q(locked_sync)
  );

  lrm_sync #(
    .WIDTH(LANES),
    .STAGES(2)
  ) u_failed_sync (
    .clk(core_clk),
    .d(failed),
    .q(failed_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      sts_locked <= '0;
      sts_failed <= '0;
      sts_rate <= 1'b0;
    end else begin
      sts_locked <= locked_sync;
      sts_failed <= failed_sync;
      sts_rate <= rate;
    end
  end

endmodule
