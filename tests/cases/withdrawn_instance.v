module bad_bank (input clk, input [7:0] addr, input [127:0] wdata, input we, input ce, output [127:0] rdata);
  fakeram_256x128 u_ram (.clk(clk), .addr_in(addr), .wd_in(wdata), .we_in(we), .ce_in(ce), .rd_out(rdata));
endmodule
