`timescale 1ns / 1ps

module afq_tb_axi (
  input  logic        core_clk,
  input  logic        cfg_clk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import afq_tb_pkg::*;

  localparam int WAIT_LIMIT = 400;     // cfg_clk cycles

  bit strict;                          // handshakes must come exactly one cycle after valid
  int bready_delay;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  // inputs change a quarter of a cfg_clk period after its rising edge
  task automatic step();
    do @(negedge core_clk); while (cfg_clk !== 1'b1);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    int waited;
    step();
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    waited = 0;
    do begin
      step();
      waited++;
      if (awready !== wready)
        fail($sformatf("AXI write to %03h: awready %b and wready %b differ", address, awready, wready));
      if (strict && waited == 1 && awready !== 1'b1)
        fail($sformatf("AXI write to %03h: awready not raised in the cycle after valid", address));
      if (waited > WAIT_LIMIT) fail($sformatf("AXI write to %03h never accepted", address));
    end while (awready !== 1'b1);
    step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    waited = 0;
    repeat (bready_delay) step();
    bready = 1'b1;
    while (bvalid !== 1'b1) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) fail($sformatf("AXI write to %03h got no response", address));
    end
    response = bresp;
    step();
    bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    step();
    arvalid = 1'b1;
    araddr = address;
    waited = 0;
    do begin
      step();
      waited++;
      if (strict && waited == 1 && arready !== 1'b1)
        fail($sformatf("AXI read of %03h: arready not raised in the cycle after valid", address));
      if (waited > WAIT_LIMIT) fail($sformatf("AXI read of %03h never accepted", address));
    end while (arready !== 1'b1);
    step();
    arvalid = 1'b0;
    rready = 1'b1;
    waited = 0;
    while (rvalid !== 1'b1) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) fail($sformatf("AXI read of %03h got no data", address));
    end
    data = rdata;
    response = rresp;
    step();
    rready = 1'b0;
  endtask

  // a read and a write presented in one cycle; the read must be served first
  task automatic read_and_write(input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic [1:0] read_response,
                                output logic [1:0] write_response);
    int waited;
    bit read_accepted;
    bit read_drop;
    bit write_drop;
    bit read_done;
    bit write_done;
    step();
    arvalid = 1'b1;
    araddr = address;
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    rready = 1'b1;
    bready = 1'b1;
    read_accepted = 1'b0;
    read_drop = 1'b0;
    write_drop = 1'b0;
    read_done = 1'b0;
    write_done = 1'b0;
    waited = 0;
    while (!(read_done && write_done && !arvalid && !awvalid)) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) fail("AXI read and write in one cycle never completed");

      // handshakes seen at the last step took place at this edge
      if (read_drop) arvalid = 1'b0;
      if (write_drop) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      read_drop = 1'b0;
      write_drop = 1'b0;

      if (awvalid && awready === 1'b1) begin
        if (!read_accepted) fail("AXI write served before the read presented in the same cycle");
        write_drop = 1'b1;
      end
      if (arvalid && arready === 1'b1) begin
        if (strict && waited != 1) fail("AXI read with a write waiting: arready not raised in the cycle after valid");
        read_accepted = 1'b1;
        read_drop = 1'b1;
      end
      if (rvalid === 1'b1 && !read_done) begin
        read_data = rdata;
        read_response = rresp;
        read_done = 1'b1;
      end
      if (bvalid === 1'b1 && !write_done) begin
        write_response = bresp;
        write_done = 1'b1;
      end
    end
    step();
    rready = 1'b0;
    bready = 1'b0;
  endtask

endmodule
