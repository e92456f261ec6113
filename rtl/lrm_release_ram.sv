module lrm_release_ram
  import lrm_pkg::*;
(
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [OUT_W-1:0] wdata,
  output logic [OUT_W-1:0] rdata
);

  // one 128-bit quarter of the word per macro
  fakeram_256x128 u_macro0 (
    .rd_out  (rdata[127:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[127:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x128 u_macro1 (
    .rd_out  (rdata[255:128]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[255:128]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x128 u_macro2 (
    .rd_out  (rdata[383:256]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[383:256]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x128 u_macro3 (
    .rd_out  (rdata[511:384]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[511:384]),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
