module lrm_tables
  import lrm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                fetch_start,
  input  logic [TABLE_AW-1:0] fetch_row,
  input  logic                shadow_clear,
  output logic                shadow_valid,
  output logic [TABLE_W-1:0]  shadow_map,
  output logic [TABLE_W-1:0]  shadow_prog,

  input  logic                access_req,
  input  logic                access_we,
  input  logic                access_table,
  input  logic [TABLE_AW-1:0] access_row,
  input  logic [TABLE_W-1:0]  access_wdata,
  output logic                access_done,
  output logic [TABLE_W-1:0]  access_rdata
);

  logic                access_pending;
  logic                access_issue;
  logic                map_ce;
  logic                prog_ce;
  logic                ram_we;
  logic [TABLE_AW-1:0] ram_addr;
  logic [TABLE_W-1:0]  ram_wdata;
  logic [TABLE_W-1:0]  map_rdata;
  logic [TABLE_W-1:0]  prog_rdata;
  logic                fetch_issued;
  logic                fetch_landing;
  logic                read_issued;
  logic                read_landing;
  logic                write_issued;
  logic                read_table_issued;
  logic                read_table_landing;

  // arbitration, fetch first
  assign access_issue = (access_req | access_pending) & !fetch_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= (access_req | access_pending) & fetch_start;
    end
  end

  // macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_ce <= 1'b0;
      prog_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      map_ce <= fetch_start | (access_issue & !access_table);
      prog_ce <= fetch_start | (access_issue & access_table);
      ram_we <= access_issue & access_we & !fetch_start;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      ram_addr <= fetch_row;
    end else if (access_issue) begin
      ram_addr <= access_row;
    end
  end

  always_ff @(posedge clk) begin
    if (access_issue) begin
      ram_wdata <= access_wdata;
    end
  end

  lrm_table_ram u_map_ram (
    .clk   (clk),
    .ce    (map_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (map_rdata)
  );

  lrm_table_ram u_prog_ram (
    .clk   (clk),
    .ce    (prog_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (prog_rdata)
  );

  // access tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_issued <= 1'b0;
      fetch_landing <= 1'b0;
      read_issued <= 1'b0;
      read_landing <= 1'b0;
      write_issued <= 1'b0;
      access_done <= 1'b0;
    end else begin
      fetch_issued <= fetch_start;
      fetch_landing <= fetch_issued;
      read_issued <= access_issue & !access_we;
      read_landing <= read_issued;
      write_issued <= access_issue & access_we;
      access_done <= write_issued | read_landing;
    end
  end

  always_ff @(posedge clk) begin
    read_table_issued <= access_table;
    read_table_landing <= read_table_issued;
  end

  // shadow rows
  always_ff @(posedge clk) begin
    if (fetch_landing) begin
      shadow_map <= map_rdata;
      shadow_prog <= prog_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
    end else if (fetch_landing) begin
      shadow_valid <= 1'b1;
    end else if (fetch_start | shadow_clear) begin
      shadow_valid <= 1'b0;
    end
  end

  // register read data
  always_ff @(posedge clk) begin
    if (read_landing) begin
      access_rdata <= read_table_landing ? prog_rdata : map_rdata;
    end
  end

endmodule
