// One 256 x 128 single-port bank built from two 64-bit macros side by side.
module afq_sram_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x64 u_ram_lo (
    .rd_out  (rdata[63:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[63:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x64 u_ram_hi (
    .rd_out  (rdata[127:64]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[127:64]),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
