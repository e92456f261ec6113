module lrm_release
  import lrm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [15:0]        cycle,
  input  logic [8:0]         hold,
  output logic               hold_error,

  input  logic [OUT_W-1:0]   word_data,
  input  logic               word_valid,

  output logic               out_valid,
  output logic [OUT_W-1:0]   out_data,
  output logic [15:0]        out_slot,
  output logic               write_lost
);

  localparam int AW = RELEASE_AW;

  logic                     mode_pass;
  logic                     mode_ram;
  logic                     store;
  logic [15:0]              ahead_offset;
  logic [15:0]              restart_offset;
  logic [15:0]              read_next;
  logic [15:0]              read_ahead;
  logic [15:0]              read_slot;
  logic [AW-1:0]            read_addr;
  logic [AW-1:0]            clear_addr;
  logic [AW-1:0]            ahead_addr;
  logic [7:0]               group;
  logic                     group_set;
  logic                     group_clear;
  logic [AW-1:0]            write_addr;
  logic [RELEASE_DEPTH-1:0] present;
  logic [RELEASE_DEPTH-1:0] present_set;
  logic [RELEASE_DEPTH-1:0] present_clear;
  logic                     lookup;

  logic                     read_hit;
  logic [AW-1:0]            read_addr_q;
  logic [15:0]              read_slot_q;
  logic                     read_bank;
  logic                     write_bank;
  logic                     bypass;

  logic                     stage_valid;
  logic [AW-1:0]            stage_addr;
  logic [OUT_W-1:0]         stage_data;
  logic                     stage_go;
  logic                     direct;
  logic                     to_stage;
  logic                     ram_write;
  logic                     ram_write_bank;
  logic [AW-2:0]            ram_write_row;
  logic [OUT_W-1:0]         ram_wdata;
  logic                     ram_read;

  logic                     bank0_ce;
  logic                     bank0_we;
  logic [AW-2:0]            bank0_addr;
  logic [OUT_W-1:0]         bank0_rdata;
  logic                     bank1_ce;
  logic                     bank1_we;
  logic [AW-2:0]            bank1_addr;
  logic [OUT_W-1:0]         bank1_rdata;

  logic                     read_hit_q;
  logic                     bypass_q;
  logic                     read_bank_q;
  logic [15:0]              read_slot_q2;

  // release mode
  // at hold 0 the word goes from the gearbox straight to the output register, and from hold 2 on
  // through the macros, whose shortest path is three cycles; hold 1 has no path and is an error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_pass <= 1'b1;
      mode_ram <= 1'b0;
    end else begin
      mode_pass <= (hold == '0);
      mode_ram <= (hold >= 9'd2) & (hold <= 9'(HOLD_LIMIT));
    end
  end

  assign hold_error = !mode_pass & !mode_ram;

  assign store = word_valid & mode_ram;

  // read pointer, cycle count minus hold plus two, prepared one cycle ahead of the lookup
  always_ff @(posedge clk) begin
    ahead_offset <= 16'd4 - {7'd0, hold};
    restart_offset <= 16'd3 - {7'd0, hold};
  end

  always_ff @(posedge clk) begin
    read_next <= cycle + ahead_offset;
  end

  // the pointer prepared in the pin cycle of sched_sync comes from the old count, so the cycle of the
  // registered sched_sync takes the restart value instead
  assign read_ahead = restart ? restart_offset : read_next;

  // the clear decoder has its own copy of the pointer to keep its load off the lookup
  always_ff @(posedge clk) begin
    read_slot <= read_ahead;
    clear_addr <= read_ahead[AW-1:0];
  end

  assign ahead_addr = read_ahead[AW-1:0];
  assign read_addr = read_slot[AW-1:0];
  assign write_addr = cycle[AW-1:0];

  // valid flags, looked up in two steps with the updates of the first step forwarded
  assign present_set = store ? (RELEASE_DEPTH'(1) << write_addr) : '0;
  assign present_clear = RELEASE_DEPTH'(1) << clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      present <= (present | present_set) & ~present_clear;
    end
  end

  always_ff @(posedge clk) begin
    group <= present[8*ahead_addr[AW-1:3] +: 8];
    group_set <= store & (write_addr == ahead_addr);
    group_clear <= (read_addr == ahead_addr);
  end

  // a word read in the cycle it is written is taken at once
  assign lookup = ((group[read_addr[2:0]] | group_set) & !group_clear) | (store & (write_addr == read_addr));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hit <= 1'b0;
    end else begin
      read_hit <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
    read_slot_q <= read_slot;
  end

  // bank steering
  // the read keeps its bank, and a write that meets it waits one cycle in the staging register
  assign read_bank = read_addr_q[0];
  assign write_bank = write_addr[0];
  assign bypass = read_hit & stage_valid & (stage_addr == read_addr_q);
  assign stage_go = stage_valid & !(read_hit & (stage_addr[0] == read_bank));
  assign direct = store & !(read_hit & (write_bank == read_bank)) & !(stage_valid & stage_go);
  assign to_stage = store & !direct & (!stage_valid | stage_go);

  assign ram_write = stage_go | direct;
  assign ram_write_bank = stage_go ? stage_addr[0] : write_bank;
  assign ram_write_row = stage_go ? stage_addr[AW-1:1] : write_addr[AW-1:1];
  assign ram_wdata = stage_go ? stage_data : word_data;
  assign ram_read = read_hit & !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      write_lost <= 1'b0;
    end else begin
      stage_valid <= to_stage | (stage_valid & !stage_go);
      write_lost <= store & !direct & !to_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (to_stage) begin
      stage_addr <= write_addr;
      stage_data <= word_data;
    end
  end

  // banks by slot parity
  assign bank0_we = ram_write & !ram_write_bank;
  assign bank0_ce = bank0_we | (ram_read & !read_bank);
  assign bank0_addr = bank0_we ? ram_write_row : read_addr_q[AW-1:1];
  assign bank1_we = ram_write & ram_write_bank;
  assign bank1_ce = bank1_we | (ram_read & read_bank);
  assign bank1_addr = bank1_we ? ram_write_row : read_addr_q[AW-1:1];

  lrm_release_ram u_bank0 (
    .clk   (clk),
    .ce    (bank0_ce),
    .we    (bank0_we),
    .addr  (bank0_addr),
    .wdata (ram_wdata),
    .rdata (bank0_rdata)
  );

  lrm_release_ram u_bank1 (
    .clk   (clk),
    .ce    (bank1_ce),
    .we    (bank1_we),
    .addr  (bank1_addr),
    .wdata (ram_wdata),
    .rdata (bank1_rdata)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hit_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_hit_q <= read_hit;
      out_valid <= (word_valid & mode_pass) | read_hit_q;
    end
  end

  always_ff @(posedge clk) begin
    bypass_q <= bypass;
    read_bank_q <= read_bank;
    read_slot_q2 <= read_slot_q;
  end

  always_ff @(posedge clk) begin
    if (mode_pass) begin
      out_slot <= cycle;
    end else begin
      out_slot <= read_slot_q2;
    end
  end

  // the staging register keeps a bypassed word until the read after it
  always_ff @(posedge clk) begin
    if (mode_pass) begin
      out_data <= word_data;
    end else if (bypass_q) begin
      out_data <= stage_data;
    end else if (read_bank_q) begin
      out_data <= bank1_rdata;
    end else begin
      out_data <= bank0_rdata;
    end
  end

endmodule
