module lrm_csr
  import lrm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     req,
  input  logic                     we,
  input  logic [15:0]              addr,
  input  logic [31:0]              wdata,
  output logic                     done,
  output logic [31:0]              rdata,
  output logic                     irq,

  output logic                     cfg_rate,
  output logic [3:0]               cfg_lock_count,
  output logic [7:0]               cfg_fail_limit,
  output logic [7:0]               deskew,
  output logic [8:0]               hold,
  output logic                     rate_in_use,
  input  logic                     rate_use,

  input  logic [NUM_LANES-1:0]     sts_locked,
  input  logic [NUM_LANES-1:0]     sts_failed,
  input  logic [NUM_LANES-1:0]     sts_fifo_err,
  input  logic [NUM_LANES*8-1:0]   sts_crc_count,
  input  logic [NUM_LANES*8-1:0]   sts_loss_count,
  input  logic                     sts_rate,
  input  logic [NUM_LANES-1:0]     lane_ok,
  input  logic                     write_lost,
  input  logic                     hold_error,

  input  logic [CYCLE_W-1:0]       cycle,
  input  logic                     armed,
  input  logic                     shadow_valid,
  input  logic                     switch_done,
  input  logic                     switch_refused,
  input  logic [1:0]               refuse_reason,
  input  logic [CONFIG_W-1:0]      active_config,
  input  logic                     active_bank,
  output logic                     arm_accept,
  output logic [CYCLE_W-1:0]       arm_cycle,
  output logic [CONFIG_W-1:0]      arm_config,
  output logic                     arm_bank,

  output logic                     fetch_start,
  output logic [TABLE_AW-1:0]      fetch_row,
  output logic                     access_req,
  output logic                     access_we,
  output logic                     access_table,
  output logic [TABLE_AW-1:0]      access_row,
  output logic [TABLE_W-1:0]       access_wdata,
  input  logic                     access_done,
  input  logic [TABLE_W-1:0]       access_rdata
);

  typedef enum logic [2:0] {
    CSR_IDLE,
    CSR_DECODE,
    CSR_ARM,
    CSR_TABLE,
    CSR_DONE
  } csr_state_t;

  localparam int IRQ_FAIL = 0;
  localparam int IRQ_REFUSED = 1;
  localparam int IRQ_SWITCH = 2;
  localparam int IRQ_SCHEDULE = 3;
  localparam int IRQ_NO_ROW = 4;

  csr_state_t state;

  logic is_id;
  logic is_ctrl;
  logic is_sched;
  logic is_status;
  logic is_arm;
  logic is_cycle;
  logic is_lane_lock;
  logic is_lane_fail;
  logic is_irq_status;
  logic is_irq_enable;
  logic is_refuse;
  logic is_table_addr;
  logic is_table_lo;
  logic is_table_hi;
  logic is_lane_count;

  logic sel_id;
  logic sel_ctrl;
  logic sel_sched;
  logic sel_status;
  logic sel_arm;
  logic sel_cycle;
  logic sel_lane_lock;
  logic sel_lane_fail;
  logic sel_irq_status;
  logic sel_irq_enable;
  logic sel_refuse;
  logic sel_table_addr;
  logic sel_table_lo;
  logic sel_table_hi;
  logic sel_write;
  logic [NUM_LANES-1:0] sel_lane;

  logic [29:0]          arm_value;
  logic [CYCLE_W-1:0]   arm_lead;
  logic                 arm_config_ok;
  logic [1:0]           refuse;
  logic                 arm_refused;
  logic [4:0]           irq_status;
  logic [4:0]           irq_enable;
  logic [4:0]           irq_event;
  logic [4:0]           irq_clear;
  logic [7:0]           table_addr;
  logic [31:0]          holding;

  logic [NUM_LANES-1:0] locked;
  logic [NUM_LANES-1:0] failed;
  logic [NUM_LANES-1:0] fifo_err;
  logic [NUM_LANES-1:0] fifo_fail;
  logic [NUM_LANES-1:0] lane_fail;
  logic [NUM_LANES-1:0] lane_fail_q;
  logic [7:0]           fifo_count [NUM_LANES];
  logic                 fail_seen;
  logic                 fail_multiple;
  logic                 no_row;
  logic                 no_row_q;
  logic                 schedule_error;
  logic                 schedule_error_q;

  logic [31:0]          read_value;
  logic [31:0]          lane_count_value;

  // address decode
  assign is_id = (addr == 16'h0000);
  assign is_ctrl = (addr == 16'h0004);
  assign is_sched = (addr == 16'h0008);
  assign is_status = (addr == 16'h000C);
  assign is_arm = (addr == 16'h0010);
  assign is_cycle = (addr == 16'h0014);
  assign is_lane_lock = (addr == 16'h0018);
  assign is_lane_fail = (addr == 16'h001C);
  assign is_irq_status = (addr == 16'h0020);
  assign is_irq_enable = (addr == 16'h0024);
  assign is_refuse = (addr == 16'h0028);
  assign is_table_addr = (addr == 16'h0030);
  assign is_table_lo = (addr == 16'h0034);
  assign is_table_hi = (addr == 16'h0038);
  assign is_lane_count = (addr[15:6] == 10'h004) & (addr[1:0] == 2'b00) & ({1'b0, addr[5:2]} < 5'(NUM_LANES));

  always_ff @(posedge clk) begin
    if (state == CSR_IDLE && req) begin
      sel_id <= is_id;
      sel_ctrl <= is_ctrl;
      sel_sched <= is_sched;
      sel_status <= is_status;
      sel_arm <= is_arm;
      sel_cycle <= is_cycle;
      sel_lane_lock <= is_lane_lock;
      sel_lane_fail <= is_lane_fail;
      sel_irq_status <= is_irq_status;
      sel_irq_enable <= is_irq_enable;
      sel_refuse <= is_refuse;
      sel_table_addr <= is_table_addr;
      sel_table_lo <= is_table_lo;
      sel_table_hi <= is_table_hi;
      sel_write <= we;
      for (int l = 0; l < NUM_LANES; l++) begin
        sel_lane[l] <= is_lane_count & (addr[5:2] == 4'(l));
      end
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CSR_IDLE;
      done <= 1'b0;
    end else begin
      case (state)
        CSR_IDLE: begin
          if (req) begin
            state <= CSR_DECODE;
          end
        end
        CSR_DECODE: begin
          if (sel_write && sel_arm) begin
            state <= CSR_ARM;
          end else if (sel_table_hi || (!sel_write && sel_table_lo)) begin
            state <= CSR_TABLE;
          end else begin
            state <= CSR_DONE;
            done <= 1'b1;
          end
        end
        CSR_ARM: begin
          state <= CSR_DONE;
          done <= 1'b1;
        end
        CSR_TABLE: begin
          if (access_done) begin
            state <= CSR_DONE;
            done <= 1'b1;
          end
        end
        default: begin
          if (!req) begin
            state <= CSR_IDLE;
            done <= 1'b0;
          end
        end
      endcase
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rate <= 1'b0;
      cfg_lock_count <= 4'd2;
      cfg_fail_limit <= 8'd4;
      deskew <= '0;
      hold <= '0;
      irq_enable <= '0;
      table_addr <= '0;
      arm_value <= '0;
    end else if (state == CSR_DECODE && sel_write) begin
      if (sel_ctrl) begin
        cfg_rate <= wdata[0];
        cfg_lock_count <= wdata[7:4];
        cfg_fail_limit <= wdata[15:8];
      end
      if (sel_sched) begin
        deskew <= wdata[7:0];
        hold <= wdata[24:16];
      end
      if (sel_irq_enable) begin
        irq_enable <= wdata[4:0];
      end
      if (sel_table_addr) begin
        table_addr <= wdata[7:0];
      end
      if (sel_arm) begin
        arm_value <= wdata[29:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CSR_DECODE && sel_write && sel_table_lo) begin
      holding <= wdata;
    end
  end

  // arm checks against the cycle of the decode
  always_ff @(posedge clk) begin
    if (state == CSR_DECODE) begin
      arm_lead <= wdata[CYCLE_W-1:0] - cycle;
    end
  end

  assign arm_cycle = arm_value[CYCLE_W-1:0];
  assign arm_config = arm_value[28:24];
  assign arm_bank = arm_value[29];
  assign arm_config_ok = ({1'b0, arm_config} <= 6'(NUM_LANES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_accept <= 1'b0;
      fetch_start <= 1'b0;
      arm_refused <= 1'b0;
      refuse <= '0;
    end else begin
      arm_accept <= 1'b0;
      fetch_start <= 1'b0;
      arm_refused <= 1'b0;
      if (state == CSR_ARM) begin
        if (!arm_config_ok || armed) begin
          arm_refused <= 1'b1;
          refuse <= 2'd3;
        end else if (arm_lead < CYCLE_W'(MIN_LEAD) || arm_lead[CYCLE_W-1]) begin
          arm_refused <= 1'b1;
          refuse <= 2'd1;
        end else begin
          arm_accept <= 1'b1;
          fetch_start <= 1'b1;
          refuse <= '0;
        end
      end
      if (switch_refused) begin
        refuse <= refuse_reason;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CSR_ARM) begin
      fetch_row <= {arm_bank, rate_use, arm_config};
    end
  end

  // table access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_req <= 1'b0;
    end else begin
      access_req <= (state == CSR_DECODE) & (sel_table_hi | (!sel_write & sel_table_lo));
    end
  end

  always_ff @(posedge clk) begin
    if (state == CSR_DECODE) begin
      access_we <= sel_write;
    end
  end

  assign access_table = table_addr[7];
  assign access_row = table_addr[6:0];
  assign access_wdata = {wdata, holding};

  // partition status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= '0;
      failed <= '0;
      fifo_err <= '0;
      rate_in_use <= 1'b0;
    end else begin
      locked <= sts_locked;
      failed <= sts_failed;
      fifo_err <= sts_fifo_err;
      rate_in_use <= sts_rate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_fail <= '0;
    end else begin
      fifo_fail <= (fifo_fail & locked) | fifo_err;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (!rst_n) begin
        fifo_count[l] <= '0;
      end else if (fifo_err[l] && fifo_count[l] != 8'hFF) begin
        fifo_count[l] <= fifo_count[l] + 1'b1;
      end
    end
  end

  assign lane_fail = failed | fifo_fail;

  always_comb begin
    fail_seen = 1'b0;
    fail_multiple = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      fail_multiple = fail_multiple | (fail_seen & lane_fail[l]);
      fail_seen = fail_seen | lane_fail[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_fail_q <= '0;
      no_row <= 1'b0;
      no_row_q <= 1'b0;
      schedule_error <= 1'b0;
      schedule_error_q <= 1'b0;
    end else begin
      lane_fail_q <= lane_fail;
      no_row <= fail_multiple;
      no_row_q <= no_row;
      schedule_error <= hold_error;
      schedule_error_q <= schedule_error;
    end
  end

  // interrupts
  assign irq_event[IRQ_FAIL] = |(lane_fail & ~lane_fail_q);
  assign irq_event[IRQ_REFUSED] = arm_refused | switch_refused;
  assign irq_event[IRQ_SWITCH] = switch_done;
  assign irq_event[IRQ_SCHEDULE] = (schedule_error & !schedule_error_q) | write_lost;
  assign irq_event[IRQ_NO_ROW] = no_row & !no_row_q;

  assign irq_clear = (state == CSR_DECODE && sel_write && sel_irq_status) ? wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  always_comb begin
    lane_count_value = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_count_value = lane_count_value | ({32{sel_lane[l]}} & {8'd0, fifo_count[l], sts_loss_count[8*l +: 8], sts_crc_count[8*l +: 8]});
    end
  end

  assign read_value = ({32{sel_id}} & BLOCK_ID)
                    | ({32{sel_ctrl}} & {16'd0, cfg_fail_limit, cfg_lock_count, 3'd0, cfg_rate})
                    | ({32{sel_sched}} & {7'd0, hold, 8'd0, deskew})
                    | ({32{sel_status}} & {21'd0, rate_use, active_bank, active_config, schedule_error, no_row, armed, shadow_valid})
                    | ({32{sel_arm}} & {2'd0, arm_value})
                    | ({32{sel_cycle}} & 32'(cycle))
                    | ({32{sel_lane_lock}} & {16'(lane_ok), 16'(locked)})
                    | ({32{sel_lane_fail}} & 32'(lane_fail))
                    | ({32{sel_irq_status}} & {27'd0, irq_status})
                    | ({32{sel_irq_enable}} & {27'd0, irq_enable})
                    | ({32{sel_refuse}} & {30'd0, refuse})
                    | ({32{sel_table_addr}} & {24'd0, table_addr})
                    | lane_count_value;

  always_ff @(posedge clk) begin
    if (state == CSR_DECODE && !sel_write) begin
      rdata <= read_value;
    end else if (state == CSR_TABLE && access_done && !sel_write) begin
      rdata <= sel_table_hi ? access_rdata[63:32] : access_rdata[31:0];
    end
  end

endmodule
