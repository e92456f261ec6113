module lrm_sequencer
  import lrm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   config_rst_n,
  input  logic                   sched_sync,
  input  logic                   rate,
  input  logic [7:0]             deskew,
  input  logic [8:0]             hold,
  output logic [CYCLE_W-1:0]     cycle,
  output logic                   restart,
  output logic [8:0]             hold_use,
  output logic                   rate_use,

  output logic [QUADS-1:0]       seq_rd,
  output logic [QUADS*TAG_W-1:0] seq_tag,

  input  logic                   arm_accept,
  input  logic [CYCLE_W-1:0]     arm_cycle,
  input  logic [CONFIG_W-1:0]    arm_config,
  input  logic                   arm_bank,
  input  logic                   shadow_valid,
  input  logic [TABLE_W-1:0]     shadow_map,
  input  logic [TABLE_W-1:0]     shadow_prog,
  output logic                   shadow_clear,
  output logic                   armed,
  output logic                   switch_done,
  output logic                   switch_refused,
  output logic [1:0]             refuse_reason,
  output logic [CONFIG_W-1:0]    active_config,
  output logic                   active_bank,

  output logic                   sel_data,
  output logic [4*SEL_W-1:0]     sel_phase,
  output logic                   sel_full,
  output logic [TABLE_W-1:0]     sel_map
);

  localparam logic [7:0] CADENCE_REDUCED = 8'b1011_0101;
  localparam logic [TABLE_W-1:0] IDENTITY_MAP = 64'hFEDC_BA98_7654_3210;

  logic [7:0]       deskew_use;
  logic             started;
  logic             waiting;
  logic             reading;
  logic [8:0]       start_count;
  logic [8:0]       start_delay;
  logic [2:0]       cadence;
  logic             first_read;
  logic             read_now;
  logic             data_now;
  logic [TAG_W-1:0] tag;
  logic [SEL_W-1:0] phase;

  logic             event1_data;
  logic             event2_data;
  logic             event3_data;
  logic [SEL_W-1:0] event1_phase;
  logic [SEL_W-1:0] event2_phase;
  logic [SEL_W-1:0] event3_phase;

  logic [CYCLE_W-1:0]  count;
  logic [TABLE_W-1:0]  prog_use;
  logic [TABLE_W-1:0]  map_use;
  logic                full_use;
  logic [CYCLE_W-1:0]  switch_target;
  logic [CONFIG_W-1:0] pending_config;
  logic                pending_bank;
  logic                switch_step1;
  logic                switch_step2;
  logic                switch_check;
  logic                landing_ok;

  // sched_sync input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= sched_sync;
    end
  end

  // cycle count
  // the registered sched_sync comes one cycle after the pin, so the count restarts at 1 and the
  // cycle of the register is forced to 0, as if the pin had cleared the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (restart) begin
      count <= CYCLE_W'(1);
    end else begin
      count <= count + 1'b1;
    end
  end

  assign cycle = restart ? '0 : count;

  // schedule in use
  // deskew, hold and rate follow their sources until the sched_sync that starts the reads, and keep
  // the value of its pin cycle until the next core reset, so that no SCHED write moves words already
  // in flight and a link reset of one partition, whose status then reads full rate, cannot change
  // the cadence of the others
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deskew_use <= '0;
      hold_use <= '0;
      rate_use <= 1'b0;
    end else if (!started && !restart) begin
      deskew_use <= deskew;
      hold_use <= hold;
      rate_use <= rate;
    end
  end

  // read start after the first sched_sync
  // the start count, loaded from the registered sched_sync, runs out in the cycle R0 - 2 + deskew after
  // the pin cycle, and its strobe takes two more cycles to the partition read
  always_comb begin
    if (rate_use) begin
      start_delay = 9'(READ_LEAD_REDUCED - 4) + {1'b0, deskew_use};
    end else begin
      start_delay = 9'(READ_LEAD_FULL - 4) + {1'b0, deskew_use};
    end
  end

  assign first_read = waiting & (start_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      waiting <= 1'b0;
      reading <= 1'b0;
      start_count <= '0;
      cadence <= '0;
    end else begin
      if (restart && !started) begin
        started <= 1'b1;
        waiting <= 1'b1;
        start_count <= start_delay;
      end else if (first_read) begin
        waiting <= 1'b0;
        reading <= 1'b1;
      end else if (waiting) begin
        start_count <= start_count - 1'b1;
      end

      if (first_read) begin
        cadence <= 3'd1;
      end else if (reading) begin
        cadence <= cadence + 1'b1;
      end
    end
  end

  // read cadence, tag and phase index
  assign read_now = first_read | (reading & (!rate_use | CADENCE_REDUCED[cadence]));
  assign data_now = read_now & (tag[5:1] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
      phase <= '0;
    end else begin
      if (read_now) begin
        tag <= tag + 1'b1;
      end
      if (data_now) begin
        phase <= phase + 1'b1;
      end
    end
  end

  // read strobe, one copy per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_rd <= '0;
    end else begin
      seq_rd <= {QUADS{read_now}};
    end
  end

  always_ff @(posedge clk) begin
    seq_tag <= {QUADS{tag}};
  end

  // read events until the crossbar select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event1_data <= 1'b0;
      event2_data <= 1'b0;
      event3_data <= 1'b0;
    end else begin
      event1_data <= data_now;
      event2_data <= event1_data;
      event3_data <= event2_data;
    end
  end

  always_ff @(posedge clk) begin
    event1_phase <= phase;
    event2_phase <= event1_phase;
    event3_phase <= event2_phase;
  end

  // gearbox phase lookup, one copy per four crossbar slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_data <= 1'b0;
      sel_phase <= '0;
    end else begin
      sel_data <= event3_data;
      sel_phase <= {4{prog_use[SEL_W*event3_phase +: SEL_W]}};
    end
  end

  assign sel_map = map_use;
  assign sel_full = full_use;

  // switchover
  // the read that lands on S is checked three cycles ahead, as it enters the phase lookup, so that
  // the program and then the map are loaded from the shadow just when that read needs them
  assign switch_check = armed & !switch_step1 & !switch_step2 & (cycle == switch_target);
  assign landing_ok = shadow_valid & event2_data & (event2_phase == '0);

  always_ff @(posedge clk) begin
    if (arm_accept) begin
      switch_target <= arm_cycle - CYCLE_W'(3);
      pending_config <= arm_config;
      pending_bank <= arm_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      switch_step1 <= 1'b0;
      switch_step2 <= 1'b0;
      switch_done <= 1'b0;
      switch_refused <= 1'b0;
      refuse_reason <= '0;
      shadow_clear <= 1'b0;
    end else begin
      switch_step1 <= switch_check & landing_ok;
      switch_step2 <= switch_step1;
      switch_done <= switch_step2;
      switch_refused <= switch_check & !landing_ok;
      shadow_clear <= (switch_check & !landing_ok) | switch_step2;
      if (switch_check && !landing_ok) begin
        refuse_reason <= shadow_valid ? 2'd2 : 2'd1;
      end
      if (arm_accept) begin
        armed <= 1'b1;
      end else if ((switch_check && !landing_ok) || switch_step2) begin
        armed <= 1'b0;
      end
    end
  end

  // configuration in use, one copy per stage
  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      prog_use <= '0;
    end else if (switch_check && landing_ok) begin
      prog_use <= shadow_prog;
    end
  end

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      map_use <= IDENTITY_MAP;
      full_use <= 1'b1;
    end else if (switch_step1) begin
      map_use <= shadow_map;
      full_use <= (pending_config == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      active_config <= '0;
      active_bank <= 1'b0;
    end else if (switch_step2) begin
      active_config <= pending_config;
      active_bank <= pending_bank;
    end
  end

endmodule
