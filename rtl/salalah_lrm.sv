module salalah_lrm
  import lrm_pkg::*;
(
  input  logic [LANES*WORD_W-1:0] phy0_rx_data,
  input  logic [LANES-1:0]        phy0_rx_valid,
  input  logic [LANES*WORD_W-1:0] phy1_rx_data,
  input  logic [LANES-1:0]        phy1_rx_valid,
  input  logic [LANES*WORD_W-1:0] phy2_rx_data,
  input  logic [LANES-1:0]        phy2_rx_valid,
  input  logic [LANES*WORD_W-1:0] phy3_rx_data,
  input  logic [LANES-1:0]        phy3_rx_valid,
  input  logic                    lnk_full_clk_0,
  input  logic                    lnk_full_clk_1,
  input  logic                    lnk_full_clk_2,
  input  logic                    lnk_full_clk_3,
  input  logic                    lnk_red_clk_0,
  input  logic                    lnk_red_clk_1,
  input  logic                    lnk_red_clk_2,
  input  logic                    lnk_red_clk_3,
  input  logic                    rst_lnk_n_0,
  input  logic                    rst_lnk_n_1,
  input  logic                    rst_lnk_n_2,
  input  logic                    rst_lnk_n_3,

  output logic                    out_valid,
  output logic [OUT_W-1:0]        out_data,
  output logic [15:0]             out_slot,

  input  logic                    core_clk,
  input  logic                    rst_core_n,
  input  logic                    sched_sync,

  input  logic                    reg_clk,
  input  logic                    rst_reg_n,
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic                    reg_irq,

  input  logic                    scan_clk,
  input  logic                    scan_en,
  input  logic                    test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]              scan_out,
  input  logic                    rst_por_n
);

  localparam int QUAD_DATA_W = LANES * WORD_W;

  logic                        clk_core;
  logic                        clk_reg;
  logic                        scan_en_core;
  logic [QUADS-1:0]            quad_rst_n;
  logic [6:0]                  unit_rst_n;
  logic                        reg_rst_n;

  logic [QUADS-1:0]            seq_rd;
  logic [QUADS*TAG_W-1:0]      seq_tag;
  logic [NUM_LANES*WORD_W-1:0] lane_data;
  logic [NUM_LANES-1:0]        lane_valid;
  logic [NUM_LANES-1:0]        sts_locked;
  logic [NUM_LANES-1:0]        sts_failed;
  logic [NUM_LANES-1:0]        sts_fifo_err;
  logic [NUM_LANES*8-1:0]      sts_crc_count;
  logic [NUM_LANES*8-1:0]      sts_loss_count;
  // verilator lint_off UNUSEDSIGNAL
  logic [QUADS-1:0]            sts_rate;
  logic [2*QUADS-1:0]          quad_scan_out;
  logic                        scan_en_reg;
  // verilator lint_on UNUSEDSIGNAL

  logic                        cfg_rate;
  logic [3:0]                  cfg_lock_count;
  logic [7:0]                  cfg_fail_limit;
  logic [7:0]                  deskew;
  logic [8:0]                  hold;
  logic [8:0]                  hold_use;
  logic                        hold_error;
  logic                        sched_restart;
  logic                        rate_in_use;
  logic                        rate_use;

  logic [CYCLE_W-1:0]          cycle;
  logic                        arm_accept;
  logic [CYCLE_W-1:0]          arm_cycle;
  logic [CONFIG_W-1:0]         arm_config;
  logic                        arm_bank;
  logic                        armed;
  logic                        switch_done;
  logic                        switch_refused;
  logic [1:0]                  refuse_reason;
  logic [CONFIG_W-1:0]         active_config;
  logic                        active_bank;

  logic                        fetch_start;
  logic [TABLE_AW-1:0]         fetch_row;
  logic                        shadow_clear;
  logic                        shadow_valid;
  logic [TABLE_W-1:0]          shadow_map;
  logic [TABLE_W-1:0]          shadow_prog;
  logic                        access_req;
  logic                        access_we;
  logic                        access_table;
  logic [TABLE_AW-1:0]         access_row;
  logic [TABLE_W-1:0]          access_wdata;
  logic                        access_done;
  logic [TABLE_W-1:0]          access_rdata;

  logic                        sel_data;
  logic [4*SEL_W-1:0]          sel_phase;
  logic                        sel_full;
  logic [TABLE_W-1:0]          sel_map;
  logic [OUT_W-1:0]            slot_data;
  logic [SLOTS-1:0]            slot_valid;
  logic [NUM_LANES-1:0]        lane_ok;
  logic [OUT_W-1:0]            word_data;
  logic                        word_valid;
  logic                        write_lost;

  logic                        core_req;
  logic                        core_we;
  logic [15:0]                 core_addr;
  logic [31:0]                 core_wdata;
  logic                        core_done;
  logic [31:0]                 core_rdata;
  logic                        core_irq;

  // clocks
  lrm_clock_mux #(
    .INPUTS (2)
  ) u_core_mux (
    .clk_in      ({scan_clk, core_clk}),
    .func_sel    (1'b1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .por_n       (rst_por_n),
    .clk_out     (clk_core),
    .scan_en_out (scan_en_core)
  );

  lrm_clock_mux #(
    .INPUTS (2)
  ) u_reg_mux (
    .clk_in      ({scan_clk, reg_clk}),
    .func_sel    (1'b1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .por_n       (rst_por_n),
    .clk_out     (clk_reg),
    .scan_en_out (scan_en_reg)
  );

  // resets
  lrm_core_reset #(
    .UNITS (7)
  ) u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .quad_rst_n (quad_rst_n),
    .unit_rst_n (unit_rst_n)
  );

  lrm_reset_sync #(
    .STAGES (3)
  ) u_reg_reset (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .rst_sync_n (reg_rst_n)
  );

  // lane-group partitions
  lrm_quad u_quad0 (
    .phy_rx_data     (phy0_rx_data),
    .phy_rx_valid    (phy0_rx_valid),
    .lnk_full_clk    (lnk_full_clk_0),
    .lnk_red_clk     (lnk_red_clk_0),
    .scan_clk        (scan_clk),
    .rst_lnk_n       (rst_lnk_n_0),
    .rst_por_n       (rst_por_n),
    .core_clk        (clk_core),
    .core_rst_sync_n (quad_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_en_core    (scan_en_core),
    .scan_in         (scan_in[1:0]),
    .scan_out        (quad_scan_out[1:0]),
    .seq_rd          (seq_rd[0]),
    .seq_tag         (seq_tag[TAG_W*0 +: TAG_W]),
    .cfg_rate        (cfg_rate),
    .cfg_lock_count  (cfg_lock_count),
    .cfg_fail_limit  (cfg_fail_limit),
    .lane_data       (lane_data[QUAD_DATA_W*0 +: QUAD_DATA_W]),
    .lane_valid      (lane_valid[LANES*0 +: LANES]),
    .sts_locked      (sts_locked[LANES*0 +: LANES]),
    .sts_failed      (sts_failed[LANES*0 +: LANES]),
    .sts_fifo_err    (sts_fifo_err[LANES*0 +: LANES]),
    .sts_crc_count   (sts_crc_count[8*LANES*0 +: 8*LANES]),
    .sts_loss_count  (sts_loss_count[8*LANES*0 +: 8*LANES]),
    .sts_rate        (sts_rate[0])
  );

  lrm_quad u_quad1 (
    .phy_rx_data     (phy1_rx_data),
    .phy_rx_valid    (phy1_rx_valid),
    .lnk_full_clk    (lnk_full_clk_1),
    .lnk_red_clk     (lnk_red_clk_1),
    .scan_clk        (scan_clk),
    .rst_lnk_n       (rst_lnk_n_1),
    .rst_por_n       (rst_por_n),
    .core_clk        (clk_core),
    .core_rst_sync_n (quad_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_en_core    (scan_en_core),
    .scan_in         (scan_in[3:2]),
    .scan_out        (quad_scan_out[3:2]),
    .seq_rd          (seq_rd[1]),
    .seq_tag         (seq_tag[TAG_W*1 +: TAG_W]),
    .cfg_rate        (cfg_rate),
    .cfg_lock_count  (cfg_lock_count),
    .cfg_fail_limit  (cfg_fail_limit),
    .lane_data       (lane_data[QUAD_DATA_W*1 +: QUAD_DATA_W]),
    .lane_valid      (lane_valid[LANES*1 +: LANES]),
    .sts_locked      (sts_locked[LANES*1 +: LANES]),
    .sts_failed      (sts_failed[LANES*1 +: LANES]),
    .sts_fifo_err    (sts_fifo_err[LANES*1 +: LANES]),
    .sts_crc_count   (sts_crc_count[8*LANES*1 +: 8*LANES]),
    .sts_loss_count  (sts_loss_count[8*LANES*1 +: 8*LANES]),
    .sts_rate        (sts_rate[1])
  );

  lrm_quad u_quad2 (
    .phy_rx_data     (phy2_rx_data),
    .phy_rx_valid    (phy2_rx_valid),
    .lnk_full_clk    (lnk_full_clk_2),
    .lnk_red_clk     (lnk_red_clk_2),
    .scan_clk        (scan_clk),
    .rst_lnk_n       (rst_lnk_n_2),
    .rst_por_n       (rst_por_n),
    .core_clk        (clk_core),
    .core_rst_sync_n (quad_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_en_core    (scan_en_core),
    .scan_in         (scan_in[5:4]),
    .scan_out        (quad_scan_out[5:4]),
    .seq_rd          (seq_rd[2]),
    .seq_tag         (seq_tag[TAG_W*2 +: TAG_W]),
    .cfg_rate        (cfg_rate),
    .cfg_lock_count  (cfg_lock_count),
    .cfg_fail_limit  (cfg_fail_limit),
    .lane_data       (lane_data[QUAD_DATA_W*2 +: QUAD_DATA_W]),
    .lane_valid      (lane_valid[LANES*2 +: LANES]),
    .sts_locked      (sts_locked[LANES*2 +: LANES]),
    .sts_failed      (sts_failed[LANES*2 +: LANES]),
    .sts_fifo_err    (sts_fifo_err[LANES*2 +: LANES]),
    .sts_crc_count   (sts_crc_count[8*LANES*2 +: 8*LANES]),
    .sts_loss_count  (sts_loss_count[8*LANES*2 +: 8*LANES]),
    .sts_rate        (sts_rate[2])
  );

  lrm_quad u_quad3 (
    .phy_rx_data     (phy3_rx_data),
    .phy_rx_valid    (phy3_rx_valid),
    .lnk_full_clk    (lnk_full_clk_3),
    .lnk_red_clk     (lnk_red_clk_3),
    .scan_clk        (scan_clk),
    .rst_lnk_n       (rst_lnk_n_3),
    .rst_por_n       (rst_por_n),
    .core_clk        (clk_core),
    .core_rst_sync_n (quad_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_en_core    (scan_en_core),
    .scan_in         (scan_in[7:6]),
    .scan_out        (quad_scan_out[7:6]),
    .seq_rd          (seq_rd[3]),
    .seq_tag         (seq_tag[TAG_W*3 +: TAG_W]),
    .cfg_rate        (cfg_rate),
    .cfg_lock_count  (cfg_lock_count),
    .cfg_fail_limit  (cfg_fail_limit),
    .lane_data       (lane_data[QUAD_DATA_W*3 +: QUAD_DATA_W]),
    .lane_valid      (lane_valid[LANES*3 +: LANES]),
    .sts_locked      (sts_locked[LANES*3 +: LANES]),
    .sts_failed      (sts_failed[LANES*3 +: LANES]),
    .sts_fifo_err    (sts_fifo_err[LANES*3 +: LANES]),
    .sts_crc_count   (sts_crc_count[8*LANES*3 +: 8*LANES]),
    .sts_loss_count  (sts_loss_count[8*LANES*3 +: 8*LANES]),
    .sts_rate        (sts_rate[3])
  );

  // schedule
  lrm_sequencer u_sequencer (
    .clk            (clk_core),
    .rst_n          (unit_rst_n[0]),
    .config_rst_n   (unit_rst_n[1]),
    .sched_sync     (sched_sync),
    .rate           (rate_in_use),
    .deskew         (deskew),
    .hold           (hold),
    .cycle          (cycle),
    .restart        (sched_restart),
    .hold_use       (hold_use),
    .rate_use       (rate_use),
    .seq_rd         (seq_rd),
    .seq_tag        (seq_tag),
    .arm_accept     (arm_accept),
    .arm_cycle      (arm_cycle),
    .arm_config     (arm_config),
    .arm_bank       (arm_bank),
    .shadow_valid   (shadow_valid),
    .shadow_map     (shadow_map),
    .shadow_prog    (shadow_prog),
    .shadow_clear   (shadow_clear),
    .armed          (armed),
    .switch_done    (switch_done),
    .switch_refused (switch_refused),
    .refuse_reason  (refuse_reason),
    .active_config  (active_config),
    .active_bank    (active_bank),
    .sel_data       (sel_data),
    .sel_phase      (sel_phase),
    .sel_full       (sel_full),
    .sel_map        (sel_map)
  );

  // data path
  lrm_xbar u_xbar (
    .clk        (clk_core),
    .rst_n      (unit_rst_n[2]),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .sel_data   (sel_data),
    .sel_phase  (sel_phase),
    .sel_map    (sel_map),
    .slot_data  (slot_data),
    .slot_valid (slot_valid),
    .lane_ok    (lane_ok)
  );

  lrm_gearbox u_gearbox (
    .clk        (clk_core),
    .rst_n      (unit_rst_n[3]),
    .sel_data   (sel_data),
    .sel_phase  (sel_phase[SEL_W-1:0]),
    .sel_full   (sel_full),
    .slot_data  (slot_data),
    .slot_valid (slot_valid),
    .word_data  (word_data),
    .word_valid (word_valid)
  );

  lrm_release u_release (
    .clk        (clk_core),
    .rst_n      (unit_rst_n[4]),
    .restart    (sched_restart),
    .cycle      (cycle[15:0]),
    .hold       (hold_use),
    .hold_error (hold_error),
    .word_data  (word_data),
    .word_valid (word_valid),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_slot   (out_slot),
    .write_lost (write_lost)
  );

  // tables and registers
  lrm_tables u_tables (
    .clk          (clk_core),
    .rst_n        (unit_rst_n[5]),
    .fetch_start  (fetch_start),
    .fetch_row    (fetch_row),
    .shadow_clear (shadow_clear),
    .shadow_valid (shadow_valid),
    .shadow_map   (shadow_map),
    .shadow_prog  (shadow_prog),
    .access_req   (access_req),
    .access_we    (access_we),
    .access_table (access_table),
    .access_row   (access_row),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  lrm_csr u_csr (
    .clk            (clk_core),
    .rst_n          (unit_rst_n[6]),
    .req            (core_req),
    .we             (core_we),
    .addr           (core_addr),
    .wdata          (core_wdata),
    .done           (core_done),
    .rdata          (core_rdata),
    .irq            (core_irq),
    .cfg_rate       (cfg_rate),
    .cfg_lock_count (cfg_lock_count),
    .cfg_fail_limit (cfg_fail_limit),
    .deskew         (deskew),
    .hold           (hold),
    .rate_in_use    (rate_in_use),
    .rate_use       (rate_use),
    .sts_locked     (sts_locked),
    .sts_failed     (sts_failed),
    .sts_fifo_err   (sts_fifo_err),
    .sts_crc_count  (sts_crc_count),
    .sts_loss_count (sts_loss_count),
    .sts_rate       (sts_rate[0]),
    .lane_ok        (lane_ok),
    .write_lost     (write_lost),
    .hold_error     (hold_error),
    .cycle          (cycle),
    .armed          (armed),
    .shadow_valid   (shadow_valid),
    .switch_done    (switch_done),
    .switch_refused (switch_refused),
    .refuse_reason  (refuse_reason),
    .active_config  (active_config),
    .active_bank    (active_bank),
    .arm_accept     (arm_accept),
    .arm_cycle      (arm_cycle),
    .arm_config     (arm_config),
    .arm_bank       (arm_bank),
    .fetch_start    (fetch_start),
    .fetch_row      (fetch_row),
    .access_req     (access_req),
    .access_we      (access_we),
    .access_table   (access_table),
    .access_row     (access_row),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  lrm_reg_port u_reg_port (
    .reg_clk    (clk_reg),
    .reg_rst_n  (reg_rst_n),
    .core_clk   (clk_core),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata),
    .core_irq   (core_irq)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
