  // register map
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_SCHED = 16'h008;
  localparam logic [15:0] ADDR_STATUS = 16'h00C;
  localparam logic [15:0] ADDR_ARM = 16'h010;
  localparam logic [15:0] ADDR_CYCLE = 16'h014;
  localparam logic [15:0] ADDR_LANE_LOCK = 16'h018;
  localparam logic [15:0] ADDR_LANE_FAIL = 16'h01C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h020;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h024;
  localparam logic [15:0] ADDR_REFUSE = 16'h028;
  localparam logic [15:0] ADDR_TABLE_ADDR = 16'h030;
  localparam logic [15:0] ADDR_TABLE_LO = 16'h034;
  localparam logic [15:0] ADDR_TABLE_HI = 16'h038;
  localparam logic [15:0] ADDR_LANE_COUNT = 16'h100;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4D01;

  localparam int STATUS_SHADOW = 0;
  localparam int STATUS_ARMED = 1;
  localparam int STATUS_NO_ROW = 2;
  localparam int STATUS_SCHEDULE_ERROR = 3;
  localparam int STATUS_BANK = 9;
  localparam int STATUS_RATE = 10;

  localparam int IRQ_LANE_FAILED = 0;
  localparam int IRQ_ARM_REFUSED = 1;
  localparam int IRQ_SWITCH_DONE = 2;
  localparam int IRQ_SCHEDULE_ERROR = 3;
  localparam int IRQ_NO_ROW = 4;

  localparam int REFUSE_LEAD = 1;
  localparam int REFUSE_PHASE = 2;
  localparam int REFUSE_CONFIG = 3;

  localparam int ACK_TIMEOUT = 400;
  localparam int ACK_LATENCY = 8;

  logic [31:0] reg_last_read;
  longint reg_sample_cycle;
  longint reg_ack_cycle;
  bit reg_latency_free;

  // reg_clk cycles for which the host keeps reg_req high after reg_ack
  int reg_hold_cycles;

  // long procedures run in one process each, so each is compiled once and not at every call
  bit host_pending;
  bit host_write;
  logic [15:0] host_address;
  logic [31:0] host_data;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    host_write = write;
    host_address = address;
    host_data = data;
    host_pending = 1'b1;
    wait (!host_pending);
  endtask

  // register host
  always begin
    int waited;
    wait (host_pending);
    @(negedge reg_clk);
    reg_we = host_write;
    reg_addr = host_address;
    reg_wdata = host_data;
    reg_req = 1'b1;
    @(posedge reg_clk);
    reg_sample_cycle = core_count;

    waited = 0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_ack_cycle = core_count;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of 0x%03h got no reg_ack in %0d reg_clk cycles", host_write ? "write" : "read",
                     host_address, ACK_TIMEOUT));
    end else if (waited > ACK_LATENCY + (host_address inside {ADDR_TABLE_LO, ADDR_TABLE_HI} ? 1 : 0) && !reg_latency_free) begin
      fail($sformatf("register %s of 0x%03h acknowledged on reg_clk edge %0d after the request", host_write ? "write" : "read",
                     host_address, waited));
    end
    reg_last_read = reg_rdata;
    for (int held = 0; held < reg_hold_cycles; held++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1) begin
        fail($sformatf("reg_ack fell %0d reg_clk cycles after it rose while reg_req was still high, address 0x%03h", held + 1,
                       host_address));
      end
    end
    reg_req = 1'b0;

    waited = 0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stayed high after reg_req fell, address 0x%03h", host_address));
    end
    host_pending = 1'b0;
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    reg_access(1'b1, address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0);
    data = reg_last_read;
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
    end
  endtask

  task automatic table_write(input bit which, input logic [6:0] row, input logic [63:0] data);
    reg_write(ADDR_TABLE_ADDR, {24'd0, which, row});
    reg_write(ADDR_TABLE_LO, data[31:0]);
    reg_write(ADDR_TABLE_HI, data[63:32]);
  endtask

  task automatic table_read(input bit which, input logic [6:0] row, output logic [63:0] data);
    reg_write(ADDR_TABLE_ADDR, {24'd0, which, row});
    reg_read(ADDR_TABLE_LO, data[31:0]);
    reg_read(ADDR_TABLE_HI, data[63:32]);
  endtask

  function automatic logic [6:0] table_row(bit bank, bit rate, int config_index);
    return {bank, rate, 5'(config_index)};
  endfunction
