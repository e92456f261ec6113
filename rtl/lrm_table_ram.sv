module lrm_table_ram
  import lrm_pkg::*;
(
  input  logic                clk,
  input  logic                ce,
  input  logic                we,
  input  logic [TABLE_AW-1:0] addr,
  input  logic [TABLE_W-1:0]  wdata,
  output logic [TABLE_W-1:0]  rdata
);

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
