  logic [3:0]   lnk_full_clk;
  logic [3:0]   lnk_red_clk;
  logic [3:0]   rst_lnk_n = '0;
  logic         core_clk;
  logic         reg_clk;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         rst_por_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic         sched_sync = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  wire          out_valid;
  wire  [511:0] out_data;
  wire  [15:0]  out_slot;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_irq;
  wire  [9:0]   scan_out;

  salalah_lrm dut (
    .phy0_rx_data   ('0),
    .phy0_rx_valid  ('0),
    .phy1_rx_data   ('0),
    .phy1_rx_valid  ('0),
    .phy2_rx_data   ('0),
    .phy2_rx_valid  ('0),
    .phy3_rx_data   ('0),
    .phy3_rx_valid  ('0),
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

  localparam logic [15:0] ID_ADDRESS = 16'h000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4D01;
  localparam int          ACCESS_LIMIT = 64;

  // fail limit 4 and lock count 2, the reset values, with the rate in bit 0
  function automatic logic [31:0] ctrl_value(input bit rate);
    return 32'h0000_0420 | 32'(rate);
  endfunction

  // four-phase handshake; inputs change and outputs are read at the falling
  // edge, away from the rising edge that samples them
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] result, output bit done);
    done = 1'b0;
    result = 'x;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int cycle = 0; cycle < ACCESS_LIMIT; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        done = 1'b1;
        result = reg_rdata;
        break;
      end
    end
    reg_req = 1'b0;
    for (int cycle = 0; cycle < ACCESS_LIMIT && done; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b0) break;
      if (cycle == ACCESS_LIMIT - 1) done = 1'b0;
    end
  endtask
