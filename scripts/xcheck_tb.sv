// Four-state check that every control output of afq_top is known once the resets have acted.
`timescale 1ns/1ps

// Each unknown output is reported at its first cycle and counted after that
`define CHECK(name, signal) \
  if ($isunknown(signal)) begin \
    if (!unknown.exists(name)) $error("XCHECK %s is %b from core cycle %0d", name, signal, cycle); \
    unknown[name]++; \
  end

module xcheck_tb;

  localparam int CFG_RELEASE = 32;        // core cycles
  localparam int CORE_RELEASE = 40;
  localparam int FIRST_CHECK = 24;        // twelve cfg_clk cycles into reset
  localparam int LAST_CYCLE = 120;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;                // both resets low from time 0
  logic cfg_rst_n = 1'b0;
  int   cycle = 0;
  int   unknown [string];               // cycles unknown, by output

  logic [3:0]   link_tx_valid;
  logic [75:0]  link_tx_hdr [4];
  logic [3:0]   fab_req_ready [4];
  logic [3:0]   fab_rx_valid;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [1:0]   axil_rresp;

  // CLOCKS
  // cfg_clk is core_clk divided by two with rising edges aligned
  always #0.5 core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  // DESIGN
  // Every input other than clocks and resets is held low: the state, not the stimulus, is unknown.
  afq_top dut (
    .core_clk, .cfg_clk, .core_rst_n, .cfg_rst_n,
    .scan_en (1'b0), .scan_in ('0), .scan_out (),
    .link0_tx_valid (link_tx_valid[0]), .link0_tx_flit (), .link0_tx_hdr (link_tx_hdr[0]), .link0_tx_crc (),
    .link1_tx_valid (link_tx_valid[1]), .link1_tx_flit (), .link1_tx_hdr (link_tx_hdr[1]), .link1_tx_crc (),
    .link2_tx_valid (link_tx_valid[2]), .link2_tx_flit (), .link2_tx_hdr (link_tx_hdr[2]), .link2_tx_crc (),
    .link3_tx_valid (link_tx_valid[3]), .link3_tx_flit (), .link3_tx_hdr (link_tx_hdr[3]), .link3_tx_crc (),
    .link0_rx_valid (1'b0), .link0_rx_flit ('0), .link0_rx_hdr ('0), .link0_rx_crc ('0),
    .link1_rx_valid (1'b0), .link1_rx_flit ('0), .link1_rx_hdr ('0), .link1_rx_crc ('0),
    .link2_rx_valid (1'b0), .link2_rx_flit ('0), .link2_rx_hdr ('0), .link2_rx_crc ('0),
    .link3_rx_valid (1'b0), .link3_rx_flit ('0), .link3_rx_hdr ('0), .link3_rx_crc ('0),
    .fab_req0_valid (1'b0), .fab_req0_flit ('0), .fab_req0_ready (fab_req_ready[0]),
    .fab_req1_valid (1'b0), .fab_req1_flit ('0), .fab_req1_ready (fab_req_ready[1]),
    .fab_req2_valid (1'b0), .fab_req2_flit ('0), .fab_req2_ready (fab_req_ready[2]),
    .fab_req3_valid (1'b0), .fab_req3_flit ('0), .fab_req3_ready (fab_req_ready[3]),
    .fab_rx0_valid (fab_rx_valid[0]), .fab_rx0_flit (), .fab_rx0_credit ('0),
    .fab_rx1_valid (fab_rx_valid[1]), .fab_rx1_flit (), .fab_rx1_credit ('0),
    .fab_rx2_valid (fab_rx_valid[2]), .fab_rx2_flit (), .fab_rx2_credit ('0),
    .fab_rx3_valid (fab_rx_valid[3]), .fab_rx3_flit (), .fab_rx3_credit ('0),
    .axil_awvalid (1'b0), .axil_awready, .axil_awaddr ('0),
    .axil_wvalid (1'b0), .axil_wready, .axil_wdata ('0), .axil_wstrb ('0),
    .axil_bvalid, .axil_bready (1'b0), .axil_bresp,
    .axil_arvalid (1'b0), .axil_arready, .axil_araddr ('0),
    .axil_rvalid, .axil_rready (1'b0), .axil_rdata (), .axil_rresp
  );

  // RESETS AND CHECKS
  initial begin
    while (cycle < LAST_CYCLE) begin
      @(negedge core_clk);
      cycle++;
      if (cycle == CFG_RELEASE) cfg_rst_n = 1'b1;
      if (cycle == CORE_RELEASE) core_rst_n = 1'b1;
      if (cycle >= FIRST_CHECK) begin
        for (int lane = 0; lane < 4; lane++) begin
          `CHECK($sformatf("link%0d_tx_valid", lane), link_tx_valid[lane])
          `CHECK($sformatf("link%0d_tx_hdr[21:20]", lane), link_tx_hdr[lane][21:20])
          `CHECK($sformatf("fab_req%0d_ready", lane), fab_req_ready[lane])
          `CHECK($sformatf("fab_rx%0d_valid", lane), fab_rx_valid[lane])
        end
        `CHECK("axil_awready", axil_awready)
        `CHECK("axil_wready", axil_wready)
        `CHECK("axil_bvalid", axil_bvalid)
        `CHECK("axil_bresp", axil_bresp)
        `CHECK("axil_arready", axil_arready)
        `CHECK("axil_rvalid", axil_rvalid)
        `CHECK("axil_rresp", axil_rresp)
      end
    end
    foreach (unknown[name]) begin
      $display("XCHECK %s unknown in %0d of %0d cycles", name, unknown[name], cycle - FIRST_CHECK + 1);
    end
    if (unknown.size() == 0) begin
      $display("XCHECK PASS: control outputs known from core cycle %0d to %0d", FIRST_CHECK, cycle);
    end else begin
      $display("XCHECK FAIL: %0d control outputs unknown", unknown.size());
    end
    $finish;
  end

endmodule
