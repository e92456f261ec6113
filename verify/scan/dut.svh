  localparam int QUADS = 4;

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
  logic              test_mode = 0;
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
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rst_por_n      (rst_por_n)
  );
