`timescale 1ns / 1ps

// Index and field arguments are full integers of which only the low bits are read.
/* verilator lint_off UNUSEDSIGNAL */

module afq_tb;

  import afq_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_ns;
  int period_ps;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    // the half periods come from +period_ns at run time
    /* verilator lint_off ZERODLY */
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      cycle++;
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  // BLOCK
  logic [19:0] scan_out;
  logic [3:0] link_tx_valid;
  flit_t link_tx_flit[4];
  header_t link_tx_hdr[4];
  logic [31:0] link_tx_crc[4];
  logic [3:0] link_rx_valid;
  flit_t link_rx_flit[4];
  header_t link_rx_hdr[4];
  logic [31:0] link_rx_crc[4];
  logic [3:0] fab_req_valid;
  flit_t fab_req_flit[4];
  logic [3:0] fab_req_ready[4];
  logic [3:0] fab_rx_valid;
  flit_t fab_rx_flit[4];
  logic [3:0] fab_rx_credit[4];
  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  afq_top dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out),
    .link0_tx_valid    (link_tx_valid[0]),
    .link0_tx_flit     (link_tx_flit[0]),
    .link0_tx_hdr      (link_tx_hdr[0]),
    .link0_tx_crc      (link_tx_crc[0]),
    .link0_rx_valid    (link_rx_valid[0]),
    .link0_rx_flit     (link_rx_flit[0]),
    .link0_rx_hdr      (link_rx_hdr[0]),
    .link0_rx_crc      (link_rx_crc[0]),
    .link1_tx_valid    (link_tx_valid[1]),
    .link1_tx_flit     (link_tx_flit[1]),
    .link1_tx_hdr      (link_tx_hdr[1]),
    .link1_tx_crc      (link_tx_crc[1]),
    .link1_rx_valid    (link_rx_valid[1]),
    .link1_rx_flit     (link_rx_flit[1]),
    .link1_rx_hdr      (link_rx_hdr[1]),
    .link1_rx_crc      (link_rx_crc[1]),
    .link2_tx_valid    (link_tx_valid[2]),
    .link2_tx_flit     (link_tx_flit[2]),
    .link2_tx_hdr      (link_tx_hdr[2]),
    .link2_tx_crc      (link_tx_crc[2]),
    .link2_rx_valid    (link_rx_valid[2]),
    .link2_rx_flit     (link_rx_flit[2]),
    .link2_rx_hdr      (link_rx_hdr[2]),
    .link2_rx_crc      (link_rx_crc[2]),
    .link3_tx_valid    (link_tx_valid[3]),
    .link3_tx_flit     (link_tx_flit[3]),
    .link3_tx_hdr      (link_tx_hdr[3]),
    .link3_tx_crc      (link_tx_crc[3]),
    .link3_rx_valid    (link_rx_valid[3]),
    .link3_rx_flit     (link_rx_flit[3]),
    .link3_rx_hdr      (link_rx_hdr[3]),
    .link3_rx_crc      (link_rx_crc[3]),
    .fab_req0_valid    (fab_req_valid[0]),
    .fab_req0_flit     (fab_req_flit[0]),
    .fab_req0_ready    (fab_req_ready[0]),
    .fab_rx0_valid     (fab_rx_valid[0]),
    .fab_rx0_flit      (fab_rx_flit[0]),
    .fab_rx0_credit    (fab_rx_credit[0]),
    .fab_req1_valid    (fab_req_valid[1]),
    .fab_req1_flit     (fab_req_flit[1]),
    .fab_req1_ready    (fab_req_ready[1]),
    .fab_rx1_valid     (fab_rx_valid[1]),
    .fab_rx1_flit      (fab_rx_flit[1]),
    .fab_rx1_credit    (fab_rx_credit[1]),
    .fab_req2_valid    (fab_req_valid[2]),
    .fab_req2_flit     (fab_req_flit[2]),
    .fab_req2_ready    (fab_req_ready[2]),
    .fab_rx2_valid     (fab_rx_valid[2]),
    .fab_rx2_flit      (fab_rx_flit[2]),
    .fab_rx2_credit    (fab_rx_credit[2]),
    .fab_req3_valid    (fab_req_valid[3]),
    .fab_req3_flit     (fab_req_flit[3]),
    .fab_req3_ready    (fab_req_ready[3]),
    .fab_rx3_valid     (fab_rx_valid[3]),
    .fab_rx3_flit      (fab_rx_flit[3]),
    .fab_rx3_credit    (fab_rx_credit[3]),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp)
  );

  // LINK FAR ENDS, FABRIC AND REGISTER MASTER
  for (genvar i = 0; i < 4; i++) begin : gen_link
    afq_tb_far_end #(.LINK(i)) u_far_end (
      .clk       (core_clk),
      .in_valid  (link_tx_valid[i]),
      .in_flit   (link_tx_flit[i]),
      .in_hdr    (link_tx_hdr[i]),
      .in_crc    (link_tx_crc[i]),
      .out_valid (link_rx_valid[i]),
      .out_flit  (link_rx_flit[i]),
      .out_hdr   (link_rx_hdr[i]),
      .out_crc   (link_rx_crc[i])
    );
  end

  afq_tb_fabric u_fabric (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .req_valid  (fab_req_valid),
    .req_flit   (fab_req_flit),
    .req_ready  (fab_req_ready),
    .rx_valid   (fab_rx_valid),
    .rx_flit    (fab_rx_flit),
    .rx_credit  (fab_rx_credit)
  );

  afq_tb_axi u_axi (
    .core_clk (core_clk),
    .cfg_clk  (cfg_clk),
    .awvalid  (axil_awvalid),
    .awready  (axil_awready),
    .awaddr   (axil_awaddr),
    .wvalid   (axil_wvalid),
    .wready   (axil_wready),
    .wdata    (axil_wdata),
    .wstrb    (axil_wstrb),
    .bvalid   (axil_bvalid),
    .bready   (axil_bready),
    .bresp    (axil_bresp),
    .arvalid  (axil_arvalid),
    .arready  (axil_arready),
    .araddr   (axil_araddr),
    .rvalid   (axil_rvalid),
    .rready   (axil_rready),
    .rdata    (axil_rdata),
    .rresp    (axil_rresp)
  );

  // CONTINUOUS CHECKS
  string test_name;
  longint watchdog_cycles = 12000;
  longint test_start_cycle = 0;
  longint core_reset_cycle = -1;       // cycle at which core_rst_n last fell, -1 when high
  longint cfg_reset_cycle = -1;
  bit started;                         // both resets released once
  bit measuring;
  longint tx_count[4];
  longint rx_count[4];
  longint max_outstanding_peer;
  int watched_peer = -1;
  logic [1:0] read_response;
  bit soft_registers;                  // register mismatches are reported and the test goes on

  // ready[0] of all lanes, watched from a mark set by the test
  longint ready0_mark = -1;
  longint ready0_first_low;            // first cycle with ready[0] low on every lane, -1 none yet
  longint ready0_first_high;           // first cycle with ready[0] high on some lane, -1 none yet
  longint ready0_low_cycles;

  // a write to one peer at a fixed period, on rotating lanes
  int stream_peer = -1;
  int stream_period;
  int stream_lane;

  // lanes streaming, seen at the ports: bit 0 is the last cycle, set when every lane presented a flit
  logic [2:0] lanes_busy;
  int peak_unacked[4];

  always begin
    int ready_atomic_lanes;

    @(negedge core_clk);
    if (cycle - test_start_cycle > watchdog_cycles) fail($sformatf("watchdog: test %s still running", current_test));
    lanes_busy = {lanes_busy[1:0], fab_req_valid === 4'hF};

    // scan_out is not checked: the RTL drives it low, but a netlist with stitched chains drives
    // the last flip-flop of each chain there, also in functional mode.

    // control outputs are known once both resets have been released
    if (started && core_reset_cycle < 0 && cfg_reset_cycle < 0) begin
      for (int i = 0; i < 4; i++) begin
        if ($isunknown({link_tx_valid[i], fab_req_ready[i], fab_rx_valid[i]}))
          fail($sformatf("lane or link %0d control output unknown", i));
        if (link_tx_valid[i] === 1'b0 && link_tx_flit[i] !== '0)
          fail($sformatf("link%0d_tx_flit not zero without valid", i));
      end
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
        fail("AXI control output unknown");
    end

    ready_atomic_lanes = 0;
    for (int i = 0; i < 4; i++) if (fab_req_ready[i][ATOMIC] === 1'b1) ready_atomic_lanes++;
    if (ready_atomic_lanes > 1) fail($sformatf("%0d lanes have ready[1] high", ready_atomic_lanes));

    // nothing moves while the core is in reset
    if (core_reset_cycle >= 0 && cycle > core_reset_cycle + 8) begin
      for (int i = 0; i < 4; i++) begin
        if (fab_req_ready[i] !== 4'd0) fail($sformatf("fab_req%0d_ready is %b in core reset", i, fab_req_ready[i]));
        if (fab_rx_valid[i] !== 1'b0) fail($sformatf("fab_rx%0d_valid is %b in core reset", i, fab_rx_valid[i]));
        if (link_tx_valid[i] !== 1'b0) fail($sformatf("link%0d_tx_valid is %b in core reset", i, link_tx_valid[i]));
      end
    end

    if (cfg_reset_cycle >= 0 && cycle > cfg_reset_cycle + 12) begin
      if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'd0)
        fail("AXI ready or response valid high in register reset");
    end

    if (measuring) begin
      for (int i = 0; i < 4; i++) begin
        tx_count[i] += (link_tx_valid[i] === 1'b1) ? 1 : 0;
        rx_count[i] += (link_rx_valid[i] === 1'b1) ? 1 : 0;
      end
    end

    // at most 512 flits unacknowledged on a link
    if (started && core_reset_cycle < 0) begin
      for (int i = 0; i < 4; i++) begin
        if (far_block_unacked[i] > peak_unacked[i]) peak_unacked[i] = far_block_unacked[i];
        if (peak_unacked[i] > 512) fail($sformatf("link %0d holds %0d unacknowledged flits", i, peak_unacked[i]));
        if (far_block_unacked[i] > 512)
          fail($sformatf("far end %0d has %0d flits of the block unacknowledged", i, far_block_unacked[i]));
      end
    end

    // two cycles ahead, so that the fabric takes the write at its next cycle whichever process runs first
    if (stream_peer >= 0 && cycle % stream_period == 0) begin
      send_directed(stream_lane, lane_flit(WRITE, stream_peer), cycle + 2);
      stream_lane = (stream_lane + 1) % 4;
    end

    if (ready0_mark >= 0 && started && core_reset_cycle < 0) begin
      if (writes_blocked()) begin
        if (ready0_first_low < 0) ready0_first_low = cycle;
        ready0_low_cycles++;
      end else if (ready0_first_high < 0) begin
        ready0_first_high = cycle;
      end
    end

    // no fence count may wrap
    if (watched_peer >= 0) begin
      if (longint'(afq_ref_model::outstanding_writes(watched_peer)) > max_outstanding_peer)
        max_outstanding_peer = longint'(afq_ref_model::outstanding_writes(watched_peer));
      if (max_outstanding_peer > 4095)
        fail($sformatf("peer %0d has %0d writes outstanding", watched_peer, max_outstanding_peer));
    end
  end

  // HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit writes_blocked();
    for (int i = 0; i < 4; i++) if (fab_req_ready[i][WRITE] === 1'b1) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void mark_ready0();
    ready0_mark = cycle;
    ready0_first_low = -1;
    ready0_first_high = -1;
    ready0_low_cycles = 0;
  endfunction

  function automatic void register_failure(string message);
    if (soft_registers) fault(message);
    else fail(message);
  endfunction

  function automatic bit core_in_reset();
    return core_reset_cycle >= 0;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [1:0] expected;
    expected = afq_ref_model::expected_response(address, core_in_reset());
    u_axi.write(address, data, strobe, response);
    if (response !== expected)
      register_failure($sformatf("write to %03h answered %b, expected %b", address, response, expected));
    if (response == afq_ref_model::OKAY) afq_ref_model::write_register(address, data, strobe, core_in_reset(), cycle);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] expected;
    expected = afq_ref_model::expected_response(address, core_in_reset());
    u_axi.read(address, data, response);
    if (response !== expected)
      register_failure($sformatf("read of %03h answered %b, expected %b", address, response, expected));
  endtask

  // the data of an SLVERR read is not defined
  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] care;
    logic [1:0] response;
    bit known;
    reg_read(address, data, response);
    expected = afq_ref_model::read_value(address, known, cycle);
    care = afq_ref_model::read_care(address, cycle);
    if (response != afq_ref_model::SLVERR && known && (data & care) !== (expected & care))
      register_failure($sformatf("register %03h reads %h, expected %h", address, data, expected));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;  // checked inside reg_read
    reg_read(address, data, response);
    if (data !== expected) register_failure($sformatf("%s (%03h) reads %h, expected %h", what, address, data, expected));
  endtask

  function automatic void defaults();
    for (int i = 0; i < 4; i++) begin
      for (int v = 0; v < 4; v++) far_size[i][v] = 64;
      far_drain_min[i] = 2;
      far_drain_max[i] = 6;
      far_keep[i] = 1'b0;
      far_nak_at[i] = -1;
      far_reset_at[i] = -1;
      far_send_at[i] = -1;
      far_blind_until[i] = 0;
      far_ack_delay[i] = 24;
      far_hold_acks[i] = 1'b0;
      far_ack_release[i] = 0;
      far_lose_ack_pct[i] = 0;
      far_send_pct[i] = 0;
      far_kind_weight[i] = '{1, 1, 2};
      far_send_count[i] = -1;
      far_freeze_ack[i] = 1'b0;
      far_tx_error_pct[i] = 0;
      far_rx_error_pct[i] = 0;
      far_lose_nak[i] = 0;
      far_drop_next[i] = 1'b0;
      far_dropped_cycle[i] = -1;
      far_dropped_again_cycle[i] = -1;
      far_dup_pct[i] = 0;
      far_deaf[i] = 1'b0;
      far_timeout[i] = 300;
      far_init_hold[i] = 0;
      fab_send_pct[i] = 0;
      fab_kind_weight[i] = '{3, 1, 3, 1};
      for (int v = 0; v < 4; v++) fab_hold_credit[i][v] = 1'b0;
    end
    far_free_acks.delete();
    fab_peer_low = 0;
    fab_peer_count = 32;
    fab_distinct_peers = 1'b0;
    fab_atomic_queue = -1;
    fab_credit_min = 2;
    fab_credit_max = 6;
    fab_rogue = 1'b0;
    fab_ack_writes = 1'b1;
  endfunction

  function automatic bit links_up();
    for (int i = 0; i < 4; i++) if (far_state[i] != 2 || far_restarts_allowed[i] != 0) return 1'b0;
    for (int i = 0; i < 4; i++) if (fab_req_ready[i] === 4'd0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_links_up(string where);
    int waited;
    waited = 0;
    while (!links_up()) begin
      wait_cycles(1);
      waited++;
      if (waited > 400) begin
        for (int i = 0; i < 4; i++) begin
          if (far_restarts_allowed[i] != 0)
            fail($sformatf("%s: far end %0d did not restart after the core reset", where, i));
        end
        fail($sformatf("%s: links not up after %0d cycles", where, waited));
      end
    end
  endtask

  // CORE RESET; every far end must restart exactly once for each
  function automatic void core_reset_assert();
    core_rst_n = 1'b0;
    core_reset_cycle = cycle;
    block_in_reset = 1'b1;
    block_power_on = !started;
    block_reset_start = cycle;
    // a far-end restart seen before the reset says nothing of the sessions after it
    for (int i = 0; i < 4; i++) afq_tb_scoreboard::dead_session[i] = -1;
    if (trace) $display("%0d: core_rst_n falls", cycle);
    if (started) for (int i = 0; i < 4; i++) far_restarts_allowed[i]++;
  endfunction

  // integration rule: core_rst_n stays low for at least 8 core_clk cycles
  function automatic void core_reset_release();
    if (cycle - core_reset_cycle < 8)
      fail($sformatf("core reset released after %0d cycles", cycle - core_reset_cycle));
    if (trace) $display("%0d: core_rst_n rises", cycle);
    core_rst_n = 1'b1;
    core_reset_cycle = -1;
    block_in_reset = 1'b0;
    block_power_on = 1'b0;
    block_reset_settled = cycle + 32;
  endfunction

  // after a core reset each link starts in session {epoch, core resets modulo 4}
  function automatic void check_sessions(string where);
    for (int i = 0; i < 4; i++) begin
      if (block_session[i] !== afq_ref_model::core_session[i])
        fail($sformatf("%s: link %0d is in session %0d, expected %0d", where, i, block_session[i],
                       afq_ref_model::core_session[i]));
    end
  endfunction

  // both resets from power-on; sizes[v] < 0 keeps the register's reset value
  task automatic bring_up(int size0 = -1, int size1 = -1, int size2 = -1, int size3 = -1);
    logic [31:0] value;
    logic [31:0] epoch_value;
    int sizes[4];
    sizes = '{size0, size1, size2, size3};
    cfg_rst_n = 1'b0;
    core_reset_assert();
    afq_ref_model::start();
    wait_cycles(12);
    cfg_rst_n = 1'b1;
    wait_cycles(16);
    started = 1'b1;
    for (int v = 0; v < 4; v++) if (sizes[v] >= 0) reg_write(afq_ref_model::ADDR_RX_SIZE0 + 12'(4 * v), sizes[v]);
    wait_cycles(4);
    core_reset_release();

    // The holds after a core reset are undefined at power-on. Writing ACK_LIFETIME with 0 ends
    // them, then its reset value is put back.
    reg_write(afq_ref_model::ADDR_ACK_LIFETIME, 32'd0);
    reg_write(afq_ref_model::ADDR_ACK_LIFETIME, 32'(afq_ref_model::ACK_LIFETIME_RESET));
    wait_links_up("bring-up");

    // a core reset that began inside the register reset may or may not have been counted
    reg_read(afq_ref_model::ADDR_EPOCH, epoch_value, read_response);
    reg_read(afq_ref_model::ADDR_CORE_RESETS, value, read_response);
    if (value > 1 || epoch_value !== {29'd0, value[1:0], value[0]})
      fail($sformatf("after power-on CORE_RESETS is %0d with EPOCH %h", value, epoch_value));
    afq_ref_model::epoch = epoch_value[0];
    afq_ref_model::reset_count = epoch_value[2:1];
    afq_ref_model::core_epoch = epoch_value[0];

    // a link may take the next count after power-on
    for (int i = 0; i < 4; i++) begin
      if (!afq_ref_model::power_on_session(i, block_session[i]))
        fail($sformatf("bring-up: link %0d is in session %0d, expected %0d or the next count", i, block_session[i],
                       afq_ref_model::next_session(i)));
      if (block_session[i] !== afq_ref_model::next_session(i))
        $display("link %0d took session %0d at power-on", i, block_session[i]);
    end
    for (int i = 0; i < 4; i++) begin
      if (block_unknown_in_reset[i] != 0)
        $display("link %0d sent %0d unknown headers in the power-on reset", i, block_unknown_in_reset[i]);
    end
    afq_ref_model::core_resets = value[15:0];
    reg_check(afq_ref_model::ADDR_LOST_FLITS);
    reg_check(afq_ref_model::ADDR_LOST_ENTRIES);
    reg_check(afq_ref_model::ADDR_LOST_ATOMICS);
  endtask

  function automatic void traffic_stop();
    for (int i = 0; i < 4; i++) begin
      fab_send_pct[i] = 0;
      far_send_pct[i] = 0;
      far_tx_error_pct[i] = 0;
      far_rx_error_pct[i] = 0;
      far_dup_pct[i] = 0;
    end
    fab_rogue = 1'b0;
  endfunction

  function automatic bit quiet();
    if (afq_tb_scoreboard::outstanding() != 0) return 1'b0;
    if (afq_ref_model::atomics_held() != 0) return 1'b0;
    if (directed_atomic.size() != 0) return 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (directed_lane[i].size() != 0) return 1'b0;
      if (far_pending_acks[i] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // stop new traffic, let every acknowledgment go and wait until everything has left
  task automatic drain(string where, int limit = 3000);
    int waited;
    logic [31:0] value;
    traffic_stop();
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    waited = 0;
    while (!quiet()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        reg_read(afq_ref_model::ADDR_STATUS, value, read_response);
        $display("%s: STATUS %h with %0d peers outstanding in the model", where, value,
                 afq_ref_model::outstanding_peers());
        reg_read(afq_ref_model::ADDR_DROPPED_ACKS, value, read_response);
        $display("%s: DROPPED_ACKS %0d", where, value);
        afq_tb_scoreboard::check_drained(where);
        fail($sformatf("%s: %0d atomics still held", where, afq_ref_model::atomics_held()));
      end
    end
    wait_cycles(40);
    afq_tb_scoreboard::check_drained(where);
  endtask

  task automatic finish();
    $display("FIGURE cycles %0d", cycle);
    $display("lane flits delivered: write %0d atomic %0d data %0d ack %0d; far-end flits delivered %0d",
             afq_tb_scoreboard::delivered[0], afq_tb_scoreboard::delivered[1], afq_tb_scoreboard::delivered[2],
             afq_tb_scoreboard::delivered[3], afq_tb_scoreboard::far_delivered);
    for (int i = 0; i < 4; i++) begin
      if (far_restarts_allowed[i] != 0) fail($sformatf("far end %0d did not restart after a core reset", i));
      if (block_restarts_allowed[i] != 0) fail($sformatf("link %0d did not restart after its far end reset", i));
    end
    if (fail_count != 0) fail("failures were reported");
    $display("BENCH PASS");
    $finish(0);
  endtask

  function automatic void send_directed(int lane, flit_t flit, longint not_before);
    directed_t item;
    item.flit = flit;
    item.not_before = not_before;
    if (lane < 0) directed_atomic.push_back(item);
    else directed_lane[lane].push_back(item);
  endfunction

  function automatic flit_t lane_flit(int kind, int peer);
    return make_flit(kind, peer, 8'h00, new_lane_id(), {32'hA5A5_0000 | 32'(peer), 32'(cycle), 10'(kind)});
  endfunction

  task automatic wait_until_accepted(int unsigned id, string where);
    int waited;
    waited = 0;
    while (!afq_tb_scoreboard::pending.exists(id)) begin
      wait_cycles(1);
      waited++;
      if (waited > 500) fail($sformatf("%s: flit %08h never accepted", where, id));
    end
  endtask

  function automatic int total_pending_acks();
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) count += far_pending_acks[i];
    return count;
  endfunction

  // core reset alone, with the model told what the block held when it began
  task automatic core_reset_pulse(int length, int flits_lost);
    core_reset_assert();
    afq_ref_model::core_reset_begin(flits_lost, cycle);
    wait_cycles(length);
    void'(afq_tb_scoreboard::core_reset_done());
    afq_ref_model::core_reset_end();
    core_reset_release();
  endtask

  // TESTS
  task automatic test_workload();
    longint window;
    real lowest;
    real rate;
    int accepted[4];
    bring_up();
    for (int i = 0; i < 4; i++) begin
      far_send_pct[i] = 100;
      far_kind_weight[i] = '{1, 0, 2};
      far_ack_delay[i] = 20;
      fab_send_pct[i] = 100;
      fab_kind_weight[i] = '{3, 0, 3, 1};
    end
    wait_cycles(300);

    // steady state, bracketed for the power window
    for (int i = 0; i < 4; i++) begin
      accepted[i] = 0;
      for (int v = 0; v < 4; v++) accepted[i] -= fab_accepted[i][v];
    end
    measuring = 1'b1;
    $display("FIGURE workload_from_ns %0d", longint'($ceil($realtime)));
    window = 1500;
    wait_cycles(int'(window));
    measuring = 1'b0;
    $display("FIGURE workload_to_ns %0d", longint'($floor($realtime)));
    for (int i = 0; i < 4; i++) for (int v = 0; v < 4; v++) accepted[i] += fab_accepted[i][v];

    lowest = 2.0;
    for (int i = 0; i < 4; i++) begin
      rate = real'(tx_count[i]) / real'(window);
      if (rate < lowest) lowest = rate;
      rate = real'(rx_count[i]) / real'(window);
      if (rate < lowest) lowest = rate;
      $display("link %0d: %0d flits out, %0d flits in over %0d cycles", i, tx_count[i], rx_count[i], window);
    end
    for (int i = 0; i < 4; i++) $display("lane %0d: %0d requests accepted over %0d cycles", i, accepted[i], window);
    $display("FIGURE link_flits_per_cycle %.3f", lowest);
    drain("workload");
  endtask

  task automatic test_release_burst();
    flit_t write_flit;
    flit_t atomic_flit;
    int count;
    int holder;
    longint first_edge;
    longint last_edge;
    int unsigned ids[$];
    bring_up();
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;

    // one write holds queue 5 behind it
    write_flit = lane_flit(WRITE, 5);
    send_directed(0, write_flit, cycle + 1);
    wait_until_accepted(id_of(write_flit), "release_burst");
    while (total_pending_acks() == 0) wait_cycles(1);
    holder = 0;
    for (int i = 0; i < 4; i++) if (far_pending_acks[i] != 0) holder = i;

    count = 48;
    for (int n = 0; n < count; n++) begin
      atomic_flit = lane_flit(ATOMIC, 5 + 16 * (n % 8));
      ids.push_back(id_of(atomic_flit));
      send_directed(-1, atomic_flit, cycle + 1);
    end
    while (directed_atomic.size() != 0) wait_cycles(1);
    wait_cycles(40);
    if (afq_ref_model::queue_depth(5) != count)
      fail($sformatf("queue 5 holds %0d atomics before the acknowledgment, expected %0d",
                     afq_ref_model::queue_depth(5), count));

    far_ack_release[holder] = 1;
    while (afq_ref_model::queue_depth(5) != 0) wait_cycles(1);
    first_edge = afq_ref_model::released_edge[ids[0]];
    last_edge = afq_ref_model::released_edge[ids[count - 1]];
    $display("%0d atomics of one queue left between edges %0d and %0d", count, first_edge, last_edge);
    $display("FIGURE release_per_cycle %.3f", real'(count) / real'(last_edge - first_edge + 1));
    check_one_per_cycle(ids, "release_burst, one queue");
    drain("release_burst");
    release_all_queues();
    release_stream();
  endtask

  // the atomics given left at one per cycle, with no gap and no two in one cycle
  task automatic check_one_per_cycle(int unsigned ids[$], string where);
    longint edges[$];
    foreach (ids[i]) begin
      if (!afq_ref_model::released_edge.exists(ids[i])) fail($sformatf("%s: atomic %08h not released", where, ids[i]));
      edges.push_back(afq_ref_model::released_edge[ids[i]]);
    end
    edges.sort();
    for (int i = 1; i < edges.size(); i++) begin
      if (edges[i] != edges[i - 1] + 1)
        fail($sformatf("%s: releases at edges %0d and %0d, %0d of %0d atomics left", where, edges[i - 1], edges[i],
                       i, edges.size()));
    end
  endtask

  // Every queue holds a run behind a write to its head peer, with two atomics to a second peer whose
  // write is acknowledged later. The second peer is read back from the queue's banks, so a wrong peer
  // shows as an early release or a stall.
  task automatic release_all_queues();
    int head_acks[4];
    int blocker_acks[4];
    int order[10];
    int unsigned first_ids[$];
    int unsigned second_ids[$];
    flit_t flit;
    int waited;
    order = '{0, 1, 2, 4, 5, 3, 6, 7, 3, 8};
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;
    for (int q = 0; q < 16; q++) send_directed(q % 4, lane_flit(WRITE, q), cycle + 1);
    waited = 0;
    while (total_pending_acks() != 16) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("all queues: %0d of 16 head writes taken", total_pending_acks()));
    end
    for (int i = 0; i < 4; i++) head_acks[i] = far_pending_acks[i];
    for (int q = 0; q < 16; q++) send_directed(q % 4, lane_flit(WRITE, q + 48), cycle + 1);
    waited = 0;
    while (total_pending_acks() != 32) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("all queues: %0d of 32 writes taken", total_pending_acks()));
    end
    for (int i = 0; i < 4; i++) blocker_acks[i] = far_pending_acks[i] - head_acks[i];
    for (int n = 0; n < 10; n++) begin
      for (int q = 0; q < 16; q++) begin
        flit = lane_flit(ATOMIC, q + 16 * order[n]);
        if (n < 5) first_ids.push_back(id_of(flit));
        else second_ids.push_back(id_of(flit));
        send_directed(-1, flit, cycle + 1);
      end
    end
    while (directed_atomic.size() != 0) wait_cycles(1);
    wait_cycles(40);
    if (afq_ref_model::atomics_held() != 160 || afq_ref_model::released_count != 48)
      fail($sformatf("all queues: %0d atomics held before any acknowledgment", afq_ref_model::atomics_held()));

    // head peers acknowledged: five atomics leave each queue
    for (int i = 0; i < 4; i++) far_ack_release[i] = head_acks[i];
    wait_cycles(150);
    for (int q = 0; q < 16; q++) begin
      if (afq_ref_model::queue_depth(q) != 5)
        fail($sformatf("all queues: queue %0d holds %0d atomics after its head peer was acknowledged", q,
                       afq_ref_model::queue_depth(q)));
    end
    check_one_per_cycle(first_ids, "all queues, head peers");

    // second peers acknowledged
    for (int i = 0; i < 4; i++) far_ack_release[i] = blocker_acks[i];
    wait_cycles(150);
    if (afq_ref_model::atomics_held() != 0)
      fail($sformatf("all queues: %0d atomics held after every write was acknowledged", afq_ref_model::atomics_held()));
    check_one_per_cycle(second_ids, "all queues, second peers");
    drain("release_burst, all queues");
  endtask

  task automatic check_stream(int unsigned ids[$]);
    longint latency;
    longint due;
    longint released;
    longint previous;
    foreach (ids[i]) begin
      if (!afq_ref_model::released_edge.exists(ids[i])) fail($sformatf("stream: atomic %08h not released", ids[i]));
      released = afq_ref_model::released_edge[ids[i]];
      if (i == 0) begin
        latency = released - afq_ref_model::accepted_edge[ids[i]];
      end else begin
        due = afq_ref_model::accepted_edge[ids[i]] + latency;
        if (previous + 1 > due) due = previous + 1;
        if (released > due)
          fail($sformatf("stream: atomic %0d of one queue left at edge %0d, due by %0d", i, released, due));
      end
      previous = released;
    end
  endtask

  // Atomics with no write ahead of them, one accepted per cycle into one queue while it releases.
  // The first shows how long the block needs, so each later one is due a cycle after the one before.
  task automatic release_stream();
    int unsigned ids[$];
    flit_t flit;
    for (int round = 0; round < 4; round++) begin
      ids.delete();
      for (int n = 0; n < 24; n++) begin
        flit = lane_flit(ATOMIC, 9 + 4 * round + 16 * n);
        ids.push_back(id_of(flit));
        send_directed(-1, flit, cycle + 1);
      end
      while (directed_atomic.size() != 0) wait_cycles(1);
      wait_cycles(60);
      check_stream(ids);
    end
    drain("release_burst, stream");
  endtask

  // Each queue holds eight atomics behind writes of their own, with runs of 0 to 6 free atomics
  // between them. The writes are acknowledged one at a time, so the queue stops and starts at varying
  // places. Every held head must leave at the fixed latency after its acknowledgment, and the run
  // behind it at one per cycle, which needs the peers ahead of the head read while it waits.
  task automatic test_release_gaps();
    int queues[5];
    int runs[8];
    int unsigned write_ids[8];
    int holders[8];
    int unsigned atomic_ids[$];
    int first_of[8];
    int pending_before[4];
    int waited;
    int total;
    int unsigned run_ids[$];
    int unsigned atomic_id;
    longint ack_edge;
    longint predicted;
    longint measured;
    flit_t flit;
    queues = '{2, 7, 8, 13, 4};
    runs = '{3, 0, 5, 1, 6, 2, 4, 3};
    bring_up();
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;
    foreach (queues[n]) begin
      int q;
      q = queues[n];
      if (n % 2 == 1) runs = '{6, 4, 2, 5, 1, 3, 0, 6};

      // one write per held atomic, each acknowledged by a known far end
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 4; i++) pending_before[i] = far_pending_acks[i];
        flit = lane_flit(WRITE, q + 16 * (32 + j));
        write_ids[j] = id_of(flit);
        send_directed(j % 4, flit, cycle + 1);
        waited = 0;
        holders[j] = -1;
        while (holders[j] < 0) begin
          wait_cycles(1);
          for (int i = 0; i < 4; i++) if (far_pending_acks[i] > pending_before[i]) holders[j] = i;
          if (++waited > 300) fail($sformatf("release gaps: write %0d to queue %0d never reached a far end", j, q));
        end
      end

      atomic_ids.delete();
      for (int j = 0; j < 8; j++) begin
        first_of[j] = atomic_ids.size();
        flit = lane_flit(ATOMIC, q + 16 * (32 + j));
        atomic_ids.push_back(id_of(flit));
        send_directed(-1, flit, cycle + 1);
        for (int r = 0; r < runs[j]; r++) begin
          flit = lane_flit(ATOMIC, q + 16 * ((5 * j + r + n) % 32));
          atomic_ids.push_back(id_of(flit));
          send_directed(-1, flit, cycle + 1);
        end
      end
      total = atomic_ids.size();
      while (directed_atomic.size() != 0) wait_cycles(1);
      wait_cycles(40);
      if (afq_ref_model::queue_depth(q) != total)
        fail($sformatf("release gaps: queue %0d holds %0d atomics, expected %0d", q, afq_ref_model::queue_depth(q),
                       total));

      for (int j = 0; j < 8; j++) begin
        atomic_id = atomic_ids[first_of[j]];
        far_ack_release[holders[j]] = 1;
        waited = 0;
        while (!afq_ref_model::writes[write_ids[j]].acked) begin
          wait_cycles(1);
          if (++waited > 200) fail($sformatf("release gaps: write %0d of queue %0d not acknowledged", j, q));
        end
        ack_edge = afq_ref_model::writes[write_ids[j]].ack_edge;
        predicted = afq_ref_model::predict_release(atomic_id);
        if (predicted < 0) fail($sformatf("release gaps: atomic %0d of queue %0d not at the head", j, q));
        while (!afq_ref_model::released_edge.exists(atomic_id)) begin
          wait_cycles(1);
          if (cycle > ack_edge + 100) fail($sformatf("release gaps: atomic %0d of queue %0d not released", j, q));
        end
        measured = afq_ref_model::released_edge[atomic_id] - ack_edge;
        if (measured != predicted - ack_edge)
          fail($sformatf("release gaps: queue %0d head %0d left %0d cycles after its acknowledgment, the model gives %0d",
                         q, j, measured, predicted - ack_edge));
        wait_cycles(runs[j] + 40);
        run_ids.delete();
        for (int r = 0; r <= runs[j]; r++) run_ids.push_back(atomic_ids[first_of[j] + r]);
        check_one_per_cycle(run_ids, $sformatf("release gaps, queue %0d after head %0d", q, j));
        if (afq_ref_model::queue_depth(q) != total - first_of[j] - runs[j] - 1)
          fail($sformatf("release gaps: queue %0d holds %0d atomics after head %0d", q, afq_ref_model::queue_depth(q), j));
      end
    end
    drain("release_gaps");
  endtask

  // Every far end stays in INIT for a while after it has taken the block's session, so the block
  // sees INIT headers that echo its own session while it is in READY.
  task automatic test_init_echo();
    for (int i = 0; i < 4; i++) far_init_hold[i] = 24 + 7 * i;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      if (far_init_hold[i] != 0) fail($sformatf("init echo: far end %0d left INIT early", i));
      fab_send_pct[i] = 60;
      far_send_pct[i] = 40;
    end
    wait_cycles(300);
    drain("init_echo");
  endtask

  // A NAK for the only unacknowledged flit of link 2 replays that flit alone. A new atomic for the
  // link arrives at a varying offset from the NAK and must follow the replayed flit, so the far end
  // takes both. The replay timer is off, so a flit sent out of order is never recovered.
  task automatic test_replay_single();
    flit_t flit;
    int waited;
    bring_up();
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 0);
    for (int offset = 0; offset < 20; offset++) begin
      far_deaf[2] = 1'b1;
      send_directed(-1, lane_flit(ATOMIC, 2 + 16 * offset), cycle + 1);
      waited = 0;
      while (far_dut_unacked[2] != 1) begin
        wait_cycles(1);
        if (++waited > 100) fail($sformatf("replay single: link 2 holds %0d unacknowledged flits", far_dut_unacked[2]));
      end
      wait_cycles(10);
      far_force_nak[2] = 1'b1;
      far_deaf[2] = 1'b0;
      send_directed(-1, lane_flit(ATOMIC, 6 + 16 * offset), cycle + longint'(offset));
      wait_cycles(60);
      if (far_dut_unacked[2] != 0)
        fail($sformatf("replay single: %0d flits of link 2 not taken after a one-flit replay, new atomic at offset %0d",
                       far_dut_unacked[2], offset));
    end

    // new atomic sent ahead of the NAK, so that it meets the replay's buffer read
    for (int lead = 0; lead < 16; lead++) begin
      far_deaf[2] = 1'b1;
      send_directed(-1, lane_flit(ATOMIC, 10 + 16 * lead), cycle + 1);
      waited = 0;
      while (far_dut_unacked[2] != 1) begin
        wait_cycles(1);
        if (++waited > 100) fail($sformatf("replay single: link 2 holds %0d unacknowledged flits", far_dut_unacked[2]));
      end
      wait_cycles(10);
      send_directed(-1, lane_flit(ATOMIC, 14 + 16 * lead), cycle + 1);
      wait_cycles(lead);
      far_force_nak[2] = 1'b1;
      far_deaf[2] = 1'b0;
      wait_cycles(60);
      if (far_dut_unacked[2] != 0)
        fail($sformatf("replay single: %0d flits of link 2 not taken after a one-flit replay, NAK %0d cycles after the new atomic",
                       far_dut_unacked[2], lead));
    end
    drain("replay_single");
  endtask

  task automatic test_latency();
    flit_t flit;
    flit_t write_flit;
    flit_t atomic_flit;
    longint nak_edge;
    longint measured;
    longint predicted;
    longint ack_edge;
    int holder;
    int unsigned write_id;
    int unsigned atomic_id;
    int waited;
    far_size[0][DATA] = 400;
    bring_up();
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 0);

    // NAK to replay: link 0 holds three flits that its far end has not taken
    far_deaf[0] = 1'b1;
    for (int n = 0; n < 3; n++) begin
      flit = lane_flit(ATOMIC, 4 * n);
      send_directed(-1, flit, cycle + 1);
    end
    wait_cycles(60);
    if (far_dut_unacked[0] != 3) fail($sformatf("link 0 holds %0d unacknowledged flits, expected 3", far_dut_unacked[0]));
    far_replay_seen_cycle[0] = -1;
    far_nak_drive_cycle[0] = -1;
    far_force_nak[0] = 1'b1;
    far_deaf[0] = 1'b0;
    while (far_replay_seen_cycle[0] < 0 || far_nak_drive_cycle[0] < 0) begin
      wait_cycles(1);
      if (far_nak_drive_cycle[0] >= 0 && cycle > far_nak_drive_cycle[0] + 40) fail("no replay after the NAK");
    end
    nak_edge = far_nak_drive_cycle[0] + 1;
    measured = far_replay_seen_cycle[0] - nak_edge;
    predicted = afq_ref_model::predict_replay(nak_edge) - nak_edge;
    $display("FIGURE nak_to_replay_cycles %0d", measured);
    if (measured != predicted)
      fail($sformatf("NAK to replay took %0d cycles, the model gives %0d", measured, predicted));
    wait_cycles(40);

    // acknowledgment to release: peer 6 has one write outstanding and an atomic waiting
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;
    write_flit = lane_flit(WRITE, 6);
    write_id = id_of(write_flit);
    send_directed(1, write_flit, cycle + 1);
    wait_until_accepted(write_id, "latency");
    atomic_flit = lane_flit(ATOMIC, 6);
    atomic_id = id_of(atomic_flit);
    send_directed(-1, atomic_flit, cycle + 2);
    wait_until_accepted(atomic_id, "latency");
    while (total_pending_acks() == 0) wait_cycles(1);
    wait_cycles(40);
    if (afq_ref_model::released_edge.exists(atomic_id)) fail("atomic left before its write was acknowledged");
    holder = 0;
    for (int i = 0; i < 4; i++) if (far_pending_acks[i] != 0) holder = i;
    far_ack_release[holder] = 1;
    while (!afq_ref_model::writes[write_id].acked) wait_cycles(1);
    ack_edge = afq_ref_model::writes[write_id].ack_edge;
    predicted = afq_ref_model::predict_release(atomic_id);
    if (predicted < 0) fail("the model does not hold the atomic at the head of its queue");
    predicted -= ack_edge;
    while (!afq_ref_model::released_edge.exists(atomic_id)) begin
      wait_cycles(1);
      if (cycle > ack_edge + 100) fail("atomic not released after its acknowledgment");
    end
    measured = afq_ref_model::released_edge[atomic_id] - ack_edge;
    $display("acknowledgment on link %0d at edge %0d, atomic on link 2 at edge %0d", holder, ack_edge,
             afq_ref_model::released_edge[atomic_id]);
    $display("FIGURE ack_to_release_cycles %0d", measured);
    if (measured != predicted)
      fail($sformatf("acknowledgment to release took %0d cycles, the model gives %0d", measured, predicted));

    // replay of more than 256 flits, which fill both halves of the retransmit buffer
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    wait_cycles(60);
    far_deaf[0] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      fab_kind_weight[i] = '{0, 0, 1, 0};
      fab_send_pct[i] = 100;
    end
    waited = 0;
    while (far_dut_unacked[0] < 300) begin
      wait_cycles(1);
      waited++;
      if (waited > 1500) fail($sformatf("latency: link 0 holds only %0d unacknowledged flits", far_dut_unacked[0]));
    end
    for (int i = 0; i < 4; i++) fab_send_pct[i] = 0;
    wait_cycles(20);
    $display("link 0 replays %0d flits", far_dut_unacked[0]);
    far_force_nak[0] = 1'b1;
    far_deaf[0] = 1'b0;
    drain("latency");
  endtask

  task automatic check_link_counters(string where, bit expect_timeout_on_2);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      reg_read(afq_ref_model::ADDR_LINK_CRC + 12'(16 * i), value, read_response);
      if (value !== 32'(far_crc_injected[i]))
        fail($sformatf("%s: LINK%0d_CRC reads %0d, %0d corrupted cycles were sent", where, i, value,
                       far_crc_injected[i]));
      reg_read(afq_ref_model::ADDR_LINK_NAKS + 12'(16 * i), value, read_response);
      if (value !== 32'(far_dut_naks[i]))
        fail($sformatf("%s: LINK%0d_NAKS reads %0d, the far end saw %0d", where, i, value, far_dut_naks[i]));
      if (far_dut_naks[i] > far_crc_injected[i])
        fail($sformatf("%s: link %0d sent %0d NAKs for %0d corrupted cycles", where, i, far_dut_naks[i],
                       far_crc_injected[i]));
      reg_read(afq_ref_model::ADDR_LINK_REPLAYS + 12'(16 * i), value, read_response);
      if (value > 32'(far_naks_sent[i]) || (far_naks_sent[i] > 4 && value == 0))
        fail($sformatf("%s: LINK%0d_REPLAYS reads %0d for %0d NAKs delivered", where, i, value, far_naks_sent[i]));
      reg_read(afq_ref_model::ADDR_LINK_TIMEOUTS + 12'(16 * i), value, read_response);
      if (expect_timeout_on_2 && i == 2 && value == 0) fail($sformatf("%s: the lost NAK on link 2 left no timeout", where));
      $display("link %0d: %0d corrupted cycles in, %0d NAKs out, %0d NAKs in (%0d lost), %0d timeouts", i,
               far_crc_injected[i], far_dut_naks[i], far_naks_sent[i], far_naks_lost[i], value);
    end
  endtask

  task automatic test_link_errors();
    int naks_before[4];
    logic [31:0] replays_before;
    logic [31:0] timeouts_before;
    logic [31:0] value;
    int waited;
    bring_up();
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 40);
    for (int i = 0; i < 4; i++) begin
      far_send_pct[i] = 60;
      fab_send_pct[i] = 70;
      far_errors_after[i] = int'(cycle) + 20;
      far_tx_error_pct[i] = 3;
      far_rx_error_pct[i] = 2;
      far_dup_pct[i] = 4;
    end
    wait_cycles(700);

    // a flit lost on link 2 whose NAK is lost too leaves the gap to the replay timer alone
    far_tx_error_pct[2] = 0;
    far_rx_error_pct[2] = 0;
    wait_cycles(120);
    reg_read(afq_ref_model::ADDR_LINK_REPLAYS + 12'(32), replays_before, read_response);
    reg_read(afq_ref_model::ADDR_LINK_TIMEOUTS + 12'(32), timeouts_before, read_response);
    far_drop_next[2] = 1'b1;
    waited = 0;
    while (far_drop_next[2]) begin
      wait_cycles(1);
      waited++;
      if (waited > 400) fail("link_errors: link 2 sent no flit to lose");
    end
    while (far_dropped_again_cycle[2] < 0) begin
      wait_cycles(1);
      if (cycle > far_dropped_cycle[2] + 40 + 60) fail("link_errors: the flit lost on link 2 was not replayed");
    end
    $display("link 2 lost flit %0d at cycle %0d and sent it again at cycle %0d", far_dropped_seq[2],
             far_dropped_cycle[2], far_dropped_again_cycle[2]);
    if (far_dropped_again_cycle[2] < far_dropped_cycle[2] + 36)
      fail($sformatf("link_errors: link 2 replayed the lost flit after %0d cycles, before its timeout of 40",
                     far_dropped_again_cycle[2] - far_dropped_cycle[2]));
    wait_cycles(100);
    reg_read(afq_ref_model::ADDR_LINK_REPLAYS + 12'(32), value, read_response);
    if (value != replays_before)
      fail($sformatf("link_errors: LINK2_REPLAYS moved from %0d to %0d with no NAK delivered", replays_before, value));
    reg_read(afq_ref_model::ADDR_LINK_TIMEOUTS + 12'(32), value, read_response);
    if (value != timeouts_before + 1)
      fail($sformatf("link_errors: LINK2_TIMEOUTS moved from %0d to %0d for one lost NAK", timeouts_before, value));
    wait_cycles(200);

    // duplicates alone must bring no NAK
    for (int i = 0; i < 4; i++) begin
      far_tx_error_pct[i] = 0;
      far_rx_error_pct[i] = 0;
    end
    wait_cycles(60);
    for (int i = 0; i < 4; i++) begin
      naks_before[i] = far_dut_naks[i];
      far_dup_pct[i] = 30;
    end
    wait_cycles(400);
    for (int i = 0; i < 4; i++) begin
      if (far_dut_naks[i] != naks_before[i])
        fail($sformatf("link %0d sent %0d NAKs for duplicates", i, far_dut_naks[i] - naks_before[i]));
    end
    drain("link_errors");
    check_link_counters("link_errors", 1'b1);
  endtask

  task automatic test_credit_one();
    for (int i = 0; i < 4; i++) begin
      for (int v = 0; v < 4; v++) far_size[i][v] = 1;
      far_drain_min[i] = 1;
      far_drain_max[i] = 8;
    end
    fab_credit_min = 1;
    fab_credit_max = 8;
    bring_up(1, 1, 1, 1);
    for (int i = 0; i < 4; i++) begin
      far_send_pct[i] = 100;
      fab_send_pct[i] = 100;
    end
    fab_rogue = 1'b1;
    wait_cycles(700);

    // corrupted cycles with wrong limits must not lend credit
    for (int i = 0; i < 4; i++) begin
      far_errors_after[i] = int'(cycle);
      far_tx_error_pct[i] = 4;
    end
    wait_cycles(800);
    drain("credit_one");
  endtask

  task automatic test_full();
    logic [31:0] status;
    int accepted_before[4];
    int entries;
    int low_run;
    flit_t write_flit;
    flit_t atomic_flit;
    int holder;
    bring_up();

    // tracker full: every write to a new peer, acknowledgments held
    for (int i = 0; i < 4; i++) begin
      far_hold_acks[i] = 1'b1;
      far_send_pct[i] = 30;
      far_kind_weight[i] = '{1, 0, 1};
      fab_send_pct[i] = 100;
      fab_kind_weight[i] = '{4, 0, 1, 1};
    end
    fab_peer_low = 0;
    fab_peer_count = 1024;
    fab_distinct_peers = 1'b1;
    fab_rogue = 1'b1;
    low_run = 0;
    while (low_run < 100) begin
      wait_cycles(1);
      low_run = (fab_req_ready[0][WRITE] || fab_req_ready[1][WRITE] || fab_req_ready[2][WRITE] ||
                 fab_req_ready[3][WRITE]) ? 0 : low_run + 1;
      if (cycle - test_start_cycle > 3000) fail("ready[0] never fell with the tracker filling");
    end
    for (int i = 0; i < 4; i++) accepted_before[i] = fab_accepted[i][ACK] + fab_accepted[i][DATA];
    wait_cycles(150);
    for (int i = 0; i < 4; i++) begin
      if (fab_accepted[i][ACK] + fab_accepted[i][DATA] == accepted_before[i])
        fail($sformatf("lane %0d took no acknowledgment or data with the tracker full", i));
    end
    entries = afq_ref_model::outstanding_peers();
    reg_read(afq_ref_model::ADDR_STATUS, status, read_response);
    $display("tracker full with %0d entries in use, STATUS %h", entries, status);
    if (int'(status[14:8]) != entries) fail($sformatf("STATUS shows %0d entries in use, expected %0d", status[14:8], entries));
    if (entries < 45) fail($sformatf("ready[0] fell with only %0d entries in use", entries));
    if (status[3:0] !== 4'hF) fail($sformatf("STATUS link bits %b", status[3:0]));

    // acknowledgments free entries again
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    fab_distinct_peers = 1'b0;
    fab_peer_count = 32;
    for (int i = 0; i < 4; i++) accepted_before[i] = fab_accepted[i][WRITE];
    wait_cycles(200);
    if (fab_accepted[0][WRITE] + fab_accepted[1][WRITE] + fab_accepted[2][WRITE] + fab_accepted[3][WRITE] ==
        accepted_before[0] + accepted_before[1] + accepted_before[2] + accepted_before[3])
      fail("no write accepted after the tracker emptied");
    drain("full, tracker");

    // one hold queue full behind a write to peer 3
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;
    write_flit = lane_flit(WRITE, 3);
    send_directed(2, write_flit, cycle + 1);
    wait_until_accepted(id_of(write_flit), "full");
    atomic_flit = lane_flit(ATOMIC, 3);
    send_directed(-1, atomic_flit, cycle + 1);
    wait_until_accepted(id_of(atomic_flit), "full");
    while (total_pending_acks() == 0) wait_cycles(1);
    holder = 0;
    for (int i = 0; i < 4; i++) if (far_pending_acks[i] != 0) holder = i;
    for (int i = 0; i < 4; i++) begin
      far_hold_acks[i] = (i == holder);
      far_send_pct[i] = 30;
      fab_send_pct[i] = 100;
      fab_kind_weight[i] = '{1, 4, 1, 1};
    end
    fab_peer_low = 100;
    fab_peer_count = 64;
    fab_atomic_queue = 3;
    low_run = 0;
    while (low_run < 60) begin
      wait_cycles(1);
      low_run = (fab_req_ready[0][ATOMIC] || fab_req_ready[1][ATOMIC] || fab_req_ready[2][ATOMIC] ||
                 fab_req_ready[3][ATOMIC]) ? 0 : low_run + 1;
      if (afq_ref_model::queue_depth(3) > 64)
        fail($sformatf("queue 3 holds %0d atomics", afq_ref_model::queue_depth(3)));
    end
    for (int i = 0; i < 4; i++) accepted_before[i] = fab_accepted[i][WRITE] + fab_accepted[i][ACK] + fab_accepted[i][DATA];
    wait_cycles(100);
    for (int i = 0; i < 4; i++) begin
      if (fab_accepted[i][WRITE] + fab_accepted[i][ACK] + fab_accepted[i][DATA] == accepted_before[i])
        fail($sformatf("lane %0d took nothing with one hold queue full", i));
    end
    reg_read(afq_ref_model::ADDR_STATUS, status, read_response);
    $display("queue 3 full with %0d atomics, STATUS %h", afq_ref_model::queue_depth(3), status);
    if (afq_ref_model::queue_depth(3) < 56) fail($sformatf("ready[1] fell with queue 3 at %0d", afq_ref_model::queue_depth(3)));
    if (int'(status[26:16]) != afq_ref_model::atomics_held())
      fail($sformatf("STATUS shows %0d atomics held, expected %0d", status[26:16], afq_ref_model::atomics_held()));
    far_hold_acks[holder] = 1'b0;
    drain("full, hold queue");
  endtask

  // TRACKER REFILL AT THE LIMIT
  // Lanes keep writing a small set of peers until ready[0] falls, so the last lookups meet a pool
  // with fewer spare entries than emptied slots. Atomics to the same peers then show whether any
  // entry was handed to a second peer.
  task automatic test_tracker_refill();
    logic [31:0] status;
    int low_run;
    int entries;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      far_hold_acks[i] = 1'b1;
      far_send_pct[i] = 20;
      fab_send_pct[i] = 100;
      fab_kind_weight[i] = '{6, 1, 1, 1};
    end
    fab_peer_low = 300;
    fab_peer_count = 60;
    low_run = 0;
    while (low_run < 80) begin
      wait_cycles(1);
      low_run = (fab_req_ready[0][WRITE] || fab_req_ready[1][WRITE] || fab_req_ready[2][WRITE] ||
                 fab_req_ready[3][WRITE]) ? 0 : low_run + 1;
      if (cycle - test_start_cycle > 4000) fail("ready[0] never fell with the tracker filling");
    end
    entries = afq_ref_model::outstanding_peers();
    reg_read(afq_ref_model::ADDR_STATUS, status, read_response);
    $display("tracker at its limit with %0d entries in use, STATUS %h", entries, status);
    if (int'(status[14:8]) != entries) fail($sformatf("STATUS shows %0d entries in use, expected %0d", status[14:8], entries));

    // two acknowledgments per far end at a time, so writes meet a pool refilled from freed entries
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 4; i++) far_ack_release[i] = 2;
      wait_cycles(60);
    end
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    wait_cycles(200);
    drain("tracker_refill");
    reg_read(afq_ref_model::ADDR_STATUS, status, read_response);
    if (status[14:8] != 7'd0) fail($sformatf("STATUS shows %0d entries in use after draining", status[14:8]));
  endtask

  task automatic test_saturate();
    logic [31:0] status;
    int low_run;
    flit_t atomic_flit;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      far_hold_acks[i] = 1'b1;
      fab_send_pct[i] = 100;
      fab_kind_weight[i] = '{1, 0, 0, 0};
    end
    fab_peer_low = 9;
    fab_peer_count = 1;
    watched_peer = 9;
    wait_cycles(100);
    atomic_flit = lane_flit(ATOMIC, 9);
    send_directed(-1, atomic_flit, cycle + 1);
    atomic_flit = lane_flit(ATOMIC, 25);
    send_directed(-1, atomic_flit, cycle + 1);
    low_run = 0;
    while (low_run < 60) begin
      wait_cycles(1);
      low_run = (fab_req_ready[0][WRITE] || fab_req_ready[1][WRITE] || fab_req_ready[2][WRITE] ||
                 fab_req_ready[3][WRITE]) ? 0 : low_run + 1;
      if (cycle - test_start_cycle > 2400) fail("ready[0] never fell with one peer's count rising");
    end
    $display("peer 9 reached %0d writes outstanding", max_outstanding_peer);
    if (max_outstanding_peer < 4080) fail($sformatf("ready[0] fell at %0d writes outstanding", max_outstanding_peer));
    reg_read(afq_ref_model::ADDR_STATUS, status, read_response);
    if (status[14:8] != 7'd1) fail($sformatf("STATUS shows %0d entries in use, expected 1", status[14:8]));
    if (status[26:16] != 11'd2) fail($sformatf("STATUS shows %0d atomics held, expected 2", status[26:16]));
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    wait_cycles(200);
    drain("saturate");
    reg_read(afq_ref_model::ADDR_STATUS, status, read_response);
    if (status[14:8] != 7'd0) fail($sformatf("STATUS shows %0d entries in use after draining", status[14:8]));
  endtask

  task automatic test_same_peer();
    flit_t first_write;
    int peer;
    int holder;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      far_ack_delay[i] = 40;
      far_send_pct[i] = 40;
      fab_send_pct[i] = 30;
      fab_kind_weight[i] = '{3, 1, 2, 1};
    end
    fab_peer_low = 0;
    fab_peer_count = 96;

    // writes and an atomic to one new peer in one cycle and in adjacent ones
    for (int round = 0; round < 24; round++) begin
      int spread;
      spread = round % 3;
      peer = 200 + 7 * round;
      for (int lane = 0; lane < 4; lane++) send_directed(lane, lane_flit(WRITE, peer), cycle + 3);
      send_directed(-1, lane_flit(ATOMIC, peer), cycle + 3 + longint'(spread));
      send_directed(round % 4, lane_flit(WRITE, peer), cycle + 4);
      send_directed(-1, lane_flit(ATOMIC, peer), cycle + 5);
      wait_cycles(12 + round % 5);
    end
    drain("same_peer, one cycle");

    // an acknowledgment that empties an entry and a new write to it, at every offset
    for (int offset = -2; offset < 9; offset++) begin
      peer = 600 + 3 * (offset + 2);
      for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;
      first_write = lane_flit(WRITE, peer);
      send_directed(0, first_write, cycle + 1);
      while (total_pending_acks() == 0) wait_cycles(1);
      wait_cycles(20);
      holder = 0;
      for (int i = 0; i < 4; i++) if (far_pending_acks[i] != 0) holder = i;
      far_ack_release[holder] = 1;
      wait_cycles(1);
      send_directed(offset & 3, lane_flit(WRITE, peer), cycle + 64'(2 + offset));
      send_directed(-1, lane_flit(ATOMIC, peer), cycle + 64'(3 + offset));
      send_directed((offset + 1) & 3, lane_flit(WRITE, peer + 1), cycle + 64'(2 + offset));
      wait_cycles(60);
      drain("same_peer, ack and hit");
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [1:0] response;
    int flits_lost;
    int inits_before[4];
    int stale_slots;
    int released;
    int slow_link;
    bring_up(24, 9, 33, 5);
    for (int i = 0; i < 4; i++) begin
      far_send_pct[i] = 60;
      far_kind_weight[i] = '{1, 1, 2};
      far_ack_delay[i] = 30;
      far_lose_ack_pct[i] = 4;
      fab_send_pct[i] = 100;
      fab_kind_weight[i] = '{3, 2, 3, 1};
    end
    fab_peer_count = 64;

    // One far end drains slowly and shrinks its VC1 buffer below what it holds at the restart, so its
    // first VC1 limit is negative and must count as no credit.
    slow_link = int'(seed % 4);
    far_drain_min[slow_link] = 500;
    far_drain_max[slow_link] = 600;
    wait_cycles(600);

    // freeze what the core holds so that the loss counters can be predicted
    for (int i = 0; i < 4; i++) begin
      far_hold_acks[i] = 1'b1;
      far_lose_ack_pct[i] = 0;
    end
    wait_cycles(20);
    for (int i = 0; i < 4; i++) far_deaf[i] = 1'b1;
    wait_cycles(10);
    for (int i = 0; i < 4; i++) fab_send_pct[i] = 0;
    wait_cycles(30);
    flits_lost = 0;
    for (int i = 0; i < 4; i++) begin
      flits_lost += far_dut_unacked[i];
      inits_before[i] = far_init_count[i];
      far_stale_slots[i] = 0;
    end
    $display("core reset with %0d flits unacknowledged, %0d entries and %0d atomics held", flits_lost,
             afq_ref_model::outstanding_peers(), afq_ref_model::atomics_held());

    far_size[slow_link][ATOMIC] = 1;
    $display("far end %0d holds %0d VC1 flits against a new size of 1", slow_link, far_occupancy[slow_link][ATOMIC]);
    core_reset_assert();
    afq_ref_model::core_reset_begin(flits_lost, cycle);
    for (int i = 0; i < 4; i++) far_deaf[i] = 1'b0;
    wait_cycles(10);
    reg_expect(afq_ref_model::ADDR_RX_SIZE0 + 12'h4, 32'd9, "RX_SIZE_VC1 in core reset");
    reg_check(afq_ref_model::ADDR_STATUS);
    reg_check(afq_ref_model::ADDR_REPLAY_TIMEOUT);
    wait_cycles(20);
    void'(afq_tb_scoreboard::core_reset_done());
    afq_ref_model::core_reset_end();
    for (int i = 0; i < 4; i++) fab_send_pct[i] = 100;
    core_reset_release();

    // first access over AXI once the core answers
    response = afq_ref_model::SLVERR;
    while (response == afq_ref_model::SLVERR) begin
      u_axi.read(afq_ref_model::ADDR_REPLAY_TIMEOUT, value, response);
      if (cycle - test_start_cycle > 2000) fail("core registers never answered after the core reset");
    end
    if (response !== afq_ref_model::OKAY || value !== 32'd256)
      fail($sformatf("first REPLAY_TIMEOUT read after core reset: %b %h", response, value));
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 300);
    reg_check(afq_ref_model::ADDR_REPLAY_TIMEOUT);

    wait_links_up("core_reset");
    if (u_fabric.first_ready_cycle < 0) fail("no ready after the core reset");
    for (int i = 0; i < 4; i++) begin
      if (far_init_count[i] != inits_before[i] + 1)
        fail($sformatf("far end %0d restarted %0d times", i, far_init_count[i] - inits_before[i]));
    end
    check_sessions("core_reset");
    reg_check(afq_ref_model::ADDR_EPOCH);
    reg_check(afq_ref_model::ADDR_CORE_RESETS);
    reg_check(afq_ref_model::ADDR_LOST_FLITS);
    reg_check(afq_ref_model::ADDR_LOST_ENTRIES);
    reg_check(afq_ref_model::ADDR_LOST_ATOMICS);
    for (int v = 0; v < 4; v++) reg_check(afq_ref_model::ADDR_RX_SIZE0 + 12'(4 * v));
    far_drain_min[slow_link] = 2;
    far_drain_max[slow_link] = 6;
    far_size[slow_link][ATOMIC] = 64;

    // acknowledgments from before the reset are dropped
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    wait_cycles(400);
    drain("core_reset");
    stale_slots = 0;
    for (int i = 0; i < 4; i++) stale_slots += far_stale_slots[i];
    $display("%0d acknowledgment slots from before the reset sent after it", stale_slots);
    if (stale_slots == 0) fail("no stale acknowledgment was sent after the reset");
    reg_expect(afq_ref_model::ADDR_DROPPED_ACKS, 32'(stale_slots), "DROPPED_ACKS");
    released = afq_ref_model::released_count;
    $display("%0d atomics released in all", released);
    for (int i = 0; i < 4; i++) begin
      if (far_init_count[i] != inits_before[i] + 1)
        fail($sformatf("far end %0d restarted %0d times in all", i, far_init_count[i] - inits_before[i]));
    end
    double_reset_phase();
    far_reset_phase(int'(seed % 4));
  endtask

  // Two core resets within the link's round trip. The second starts before any far end has taken the
  // session of the first, so each far end restarts once from its old session straight into the newest.
  task automatic double_reset_phase();
    int flits_lost;
    int inits_before[4];
    bit up_between[4];
    int restarts;
    int waited;
    bit all_up;

    // Lanes are drained first: with two epoch flips a held acknowledgment would carry the current epoch.
    for (int i = 0; i < 4; i++) begin
      far_lose_ack_pct[i] = 0;
      fab_send_pct[i] = 100;
    end
    wait_cycles(200);
    drain("double reset, before");
    for (int i = 0; i < 4; i++) far_send_pct[i] = 60;
    wait_cycles(100);
    for (int i = 0; i < 4; i++) far_deaf[i] = 1'b1;
    wait_cycles(10);
    flits_lost = 0;
    for (int i = 0; i < 4; i++) begin
      flits_lost += far_dut_unacked[i];
      inits_before[i] = far_init_count[i];
      up_between[i] = 1'b0;
    end
    $display("double core reset with %0d flits unacknowledged", flits_lost);

    // first reset of the shortest length, second one 3 cycles after it ends
    core_reset_assert();
    afq_ref_model::core_reset_begin(flits_lost, cycle);
    for (int i = 0; i < 4; i++) far_deaf[i] = 1'b0;
    wait_cycles(8);
    void'(afq_tb_scoreboard::core_reset_done());
    afq_ref_model::core_reset_end();
    core_reset_release();
    wait_cycles(3);
    for (int i = 0; i < 4; i++) begin
      if (far_init_count[i] != inits_before[i] && far_state[i] != 0)
        $display("far end %0d took the first new session before the second reset", i);
    end
    core_reset_assert();
    afq_ref_model::core_reset_begin(0, cycle);

    // a far end that came UP between the two may restart a second time
    for (int i = 0; i < 4; i++) far_restarts_allowed[i] = 2 - (far_init_count[i] - inits_before[i]);
    for (int c = 0; c < 16; c++) begin
      wait_cycles(1);
      for (int i = 0; i < 4; i++)
        if (far_init_count[i] != inits_before[i] && far_state[i] == 2 && block_session[i] !== afq_ref_model::next_session(i))
          up_between[i] = 1'b1;
    end
    void'(afq_tb_scoreboard::core_reset_done());
    afq_ref_model::core_reset_end();
    core_reset_release();

    // every far end UP in the newest session
    waited = 0;
    all_up = 1'b0;
    while (!all_up) begin
      wait_cycles(1);
      waited++;
      if (waited > 400) fail("double reset: links not up in the newest session after 400 cycles");
      all_up = 1'b1;
      for (int i = 0; i < 4; i++) begin
        if (far_init_count[i] != inits_before[i] && far_state[i] == 2 &&
            block_session[i] !== afq_ref_model::core_session[i])
          up_between[i] = 1'b1;
        if (far_state[i] != 2 || block_session[i] !== afq_ref_model::core_session[i] || fab_req_ready[i] === 4'd0)
          all_up = 1'b0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      restarts = far_init_count[i] - inits_before[i];
      if (restarts != 1 + int'(up_between[i]))
        fail($sformatf("double reset: far end %0d restarted %0d times, %0d expected", i, restarts,
                       1 + int'(up_between[i])));
      if (far_restarts_allowed[i] != 1 - int'(up_between[i]))
        fail($sformatf("double reset: far end %0d left %0d restarts unused", i, far_restarts_allowed[i]));
      far_restarts_allowed[i] = 0;
      if (up_between[i]) $display("far end %0d came up between the two resets", i);
    end
    check_sessions("double reset");
    reg_check(afq_ref_model::ADDR_EPOCH);
    reg_check(afq_ref_model::ADDR_CORE_RESETS);
    reg_check(afq_ref_model::ADDR_LOST_FLITS);
    reg_check(afq_ref_model::ADDR_LOST_ENTRIES);
    reg_check(afq_ref_model::ADDR_LOST_ATOMICS);

    // traffic in the newest session, then nothing may restart again
    for (int i = 0; i < 4; i++) begin
      inits_before[i] = far_init_count[i];
      fab_send_pct[i] = 100;
    end
    wait_cycles(200);
    drain("double reset");
    for (int i = 0; i < 4; i++) begin
      if (far_init_count[i] != inits_before[i])
        fail($sformatf("double reset: far end %0d restarted again", i));
    end
  endtask

  // The far end of one link resets alone while the block's fabric still holds flits of that link.
  // Lane traffic is settled first, because the block loses whatever the far end has not taken.
  task automatic far_reset_phase(int link);
    int held[4];
    int held_total;
    int inits_before[4];
    int changes_before[4];
    int waited;
    logic [31:0] status;
    fab_credit_min = 150;
    fab_credit_max = 250;
    for (int i = 0; i < 4; i++) begin
      far_send_pct[i] = 100;
      far_kind_weight[i] = '{1, 1, 2};
      fab_send_pct[i] = 60;
      fab_kind_weight[i] = '{3, 1, 3, 1};
    end
    wait_cycles(300);

    // lanes stop and all they sent is taken and acknowledged, the far ends keep sending
    for (int i = 0; i < 4; i++) fab_send_pct[i] = 0;
    waited = 0;
    while (afq_tb_scoreboard::pending.num() != 0 || afq_ref_model::atomics_held() != 0 ||
           directed_atomic.size() != 0 || total_pending_acks() != 0 || far_dut_unacked[link] != 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 2000) fail("far reset: lane traffic did not settle");
    end

    held_total = 0;
    for (int v = 0; v < 4; v++) begin
      held[v] = int'(fab_delivered[link][v] - fab_returned[link][v]);
      held_total += held[v];
    end
    $display("far end %0d resets at cycle %0d with fab_rx%0d holding %0d/%0d/%0d flits of VC0/1/2", link, cycle,
             link, held[0], held[1], held[2]);
    if (held_total < 32) fail($sformatf("far reset: fab_rx%0d holds only %0d flits", link, held_total));
    for (int i = 0; i < 4; i++) begin
      inits_before[i] = far_init_count[i];
      changes_before[i] = block_session_changes[i];
    end
    far_break_ready[link] = 1000;
    far_mute_on_restart[link] = 1'b1;
    far_reset_request[link] = 1'b1;

    // the link restarts and then hears no good cycle, so it must stay out of UP
    waited = 0;
    while (!far_mute[link]) begin
      wait_cycles(1);
      waited++;
      if (waited > 200) fail($sformatf("far reset: link %0d did not restart", link));
    end
    wait_cycles(30);
    reg_read(afq_ref_model::ADDR_STATUS, status, read_response);
    if (status[3:0] !== (4'hF & ~(4'd1 << link)))
      fail($sformatf("far reset: STATUS link bits %b while link %0d hears only bad cycles", status[3:0], link));
    far_mute[link] = 1'b0;
    wait_links_up("far reset");
    far_break_ready[link] = 0;
    waited = 0;
    while (block_restarts_allowed[link] != 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 200) fail($sformatf("far reset: link %0d did not restart", link));
    end

    // new traffic against the smaller limits, then a check that nothing restarted again
    for (int i = 0; i < 4; i++) fab_send_pct[i] = 60;
    wait_cycles(500);
    for (int i = 0; i < 4; i++) begin
      if (far_init_count[i] != inits_before[i] + ((i == link) ? 1 : 0))
        fail($sformatf("far reset: far end %0d restarted %0d times", i, far_init_count[i] - inits_before[i]));
      if (block_session_changes[i] != changes_before[i] + ((i == link) ? 1 : 0))
        fail($sformatf("far reset: link %0d restarted %0d times", i, block_session_changes[i] - changes_before[i]));
    end
    reg_read(afq_ref_model::ADDR_STATUS, status, read_response);
    if (status[3:0] !== 4'hF) fail($sformatf("far reset: STATUS link bits %b", status[3:0]));
    fab_credit_min = 2;
    fab_credit_max = 6;
    drain("far reset");
  endtask

  task automatic register_reset(int length);
    cfg_rst_n = 1'b0;
    cfg_reset_cycle = cycle;
    afq_ref_model::cfg_reset(core_in_reset());
    wait_cycles(length);
    cfg_rst_n = 1'b1;
    cfg_reset_cycle = -1;
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [1:0] response;
    bring_up(40, 20, 48, 12);

    // one core reset first, so that the core's epoch differs from the register's reset value
    core_reset_pulse(20, 0);
    wait_links_up("cfg_reset");
    check_sessions("cfg_reset");
    reg_check(afq_ref_model::ADDR_EPOCH);
    reg_write(afq_ref_model::ADDR_SCRATCH, 32'h1234_5678);
    for (int i = 0; i < 4; i++) begin
      far_send_pct[i] = 60;
      fab_send_pct[i] = 70;
    end
    wait_cycles(300);

    // EPOCH, CORE_RESETS and RX_SIZE_VC<v> keep their values over this reset, which cfg_reset_epoch judges
    register_reset(40);

    // first access: presented in the first cycle after the reset and held until taken
    u_axi.read(afq_ref_model::ADDR_SCRATCH, value, response);
    if (response !== afq_ref_model::OKAY || value !== 32'd0)
      fail($sformatf("first SCRATCH read after register reset: %b %h", response, value));
    reg_write(afq_ref_model::ADDR_SCRATCH, 32'hCAFE_0001);
    reg_check(afq_ref_model::ADDR_SCRATCH);
    reg_check(afq_ref_model::ADDR_ID);
    reg_check(afq_ref_model::ADDR_LOST_FLITS);
    reg_check(afq_ref_model::ADDR_REPLAY_TIMEOUT);
    wait_cycles(300);
    drain("cfg_reset");
  endtask

  task automatic test_registers();
    logic [31:0] read_data;
    logic [1:0] pair_response;
    logic [1:0] write_response;
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    bring_up();
    u_axi.strict = 1'b1;

    // reset values up to LOST_ATOMICS; the newer registers are judged by the tests that use them
    for (logic [11:0] address = 12'h000; address <= 12'h030; address += 12'h4) reg_check(address);
    reg_check(afq_ref_model::ADDR_REPLAY_TIMEOUT);
    reg_expect(afq_ref_model::ADDR_STATUS, 32'h0000_000F, "STATUS with links up and nothing held");
    reg_expect(afq_ref_model::ADDR_DROPPED_ACKS, 32'd0, "DROPPED_ACKS");
    for (int i = 0; i < 4; i++) begin
      reg_expect(afq_ref_model::ADDR_LINK_CRC + 12'(16 * i), 32'd0, "LINK_CRC");
      reg_expect(afq_ref_model::ADDR_LINK_NAKS + 12'(16 * i), 32'd0, "LINK_NAKS");
      reg_expect(afq_ref_model::ADDR_LINK_REPLAYS + 12'(16 * i), 32'd0, "LINK_REPLAYS");
      reg_expect(afq_ref_model::ADDR_LINK_TIMEOUTS + 12'(16 * i), 32'd0, "LINK_TIMEOUTS");
    end

    // read-write registers, byte strobes and ignored address bits
    reg_write(afq_ref_model::ADDR_SCRATCH, 32'hFFFF_FFFF);
    reg_check(afq_ref_model::ADDR_SCRATCH);
    reg_write(afq_ref_model::ADDR_SCRATCH, 32'h5A5A_A5A5);
    reg_check(afq_ref_model::ADDR_SCRATCH);
    reg_write(afq_ref_model::ADDR_SCRATCH, 32'h1122_3344, 4'b0101);
    reg_check(afq_ref_model::ADDR_SCRATCH);
    reg_write(afq_ref_model::ADDR_SCRATCH | 12'h3, 32'hDEAD_BEEF, 4'b1000);
    reg_check(afq_ref_model::ADDR_SCRATCH | 12'h1);
    for (int v = 0; v < 4; v++) begin
      reg_write(afq_ref_model::ADDR_RX_SIZE0 + 12'(4 * v), 32'hFFFF_FFFF);
      reg_check(afq_ref_model::ADDR_RX_SIZE0 + 12'(4 * v));
      reg_write(afq_ref_model::ADDR_RX_SIZE0 + 12'(4 * v), 32'h0000_0155, 4'b0001);
      reg_check(afq_ref_model::ADDR_RX_SIZE0 + 12'(4 * v));
      reg_write(afq_ref_model::ADDR_RX_SIZE0 + 12'(4 * v), 32'd64);
    end
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 32'hFFFF_FFFF);
    reg_check(afq_ref_model::ADDR_REPLAY_TIMEOUT);
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 32'h0000_0A00, 4'b0010);
    reg_check(afq_ref_model::ADDR_REPLAY_TIMEOUT);
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 32'd256);

    // read-only registers take writes with OKAY and keep their value
    read_only = '{12'h000, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h104, 12'h108, 12'h110, 12'h124,
                  12'h138, 12'h14C};
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF);
      if (read_only[i] < 12'h100) reg_check(read_only[i]);
    end
    reg_expect(afq_ref_model::ADDR_STATUS, 32'h0000_000F, "STATUS after a write");
    reg_expect(afq_ref_model::ADDR_LINK_CRC + 12'h10, 32'd0, "LINK1_CRC after a write");

    // addresses with no register
    unmapped = '{12'h008, 12'h00C, 12'h038, 12'h0FC, 12'h15C, 12'h160, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    reg_check(afq_ref_model::ADDR_SCRATCH);

    // a read and a write to one register in one cycle: the read returns the old value
    reg_write(afq_ref_model::ADDR_SCRATCH, 32'h0BAD_F00D);
    u_axi.read_and_write(afq_ref_model::ADDR_SCRATCH, 32'h600D_CAFE, read_data, pair_response, write_response);
    if (pair_response !== afq_ref_model::OKAY || write_response !== afq_ref_model::OKAY)
      fail($sformatf("read and write in one cycle answered %b and %b", pair_response, write_response));
    if (read_data !== 32'h0BAD_F00D) fail($sformatf("read beside a write returned %h, expected the old value", read_data));
    afq_ref_model::write_register(afq_ref_model::ADDR_SCRATCH, 32'h600D_CAFE, 4'hF, 1'b0);
    reg_check(afq_ref_model::ADDR_SCRATCH);
    u_axi.read_and_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 32'd77, read_data, pair_response, write_response);
    if (read_data !== 32'd256) fail($sformatf("core register read beside a write returned %h", read_data));
    afq_ref_model::write_register(afq_ref_model::ADDR_REPLAY_TIMEOUT, 32'd77, 4'hF, 1'b0);
    reg_check(afq_ref_model::ADDR_REPLAY_TIMEOUT);

    // a response held until it is taken
    u_axi.bready_delay = 5;
    reg_write(afq_ref_model::ADDR_SCRATCH, 32'h7777_0000);
    u_axi.bready_delay = 0;
    reg_check(afq_ref_model::ADDR_SCRATCH);

    // core registers answer SLVERR while the core is in reset
    u_axi.strict = 1'b0;
    core_reset_assert();
    afq_ref_model::core_reset_begin(0, cycle);
    wait_cycles(12);
    reg_check(afq_ref_model::ADDR_REPLAY_TIMEOUT);
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 32'd5);
    reg_check(afq_ref_model::ADDR_STATUS);
    reg_check(afq_ref_model::ADDR_LINK_NAKS);
    reg_check(afq_ref_model::ADDR_SCRATCH);
    reg_write(afq_ref_model::ADDR_SCRATCH, 32'h0000_BEEF);
    reg_check(afq_ref_model::ADDR_SCRATCH);
    reg_check(afq_ref_model::ADDR_ID);
    void'(afq_tb_scoreboard::core_reset_done());
    afq_ref_model::core_reset_end();
    core_reset_release();
    wait_links_up("registers");
    check_sessions("registers");
    reg_check(afq_ref_model::ADDR_REPLAY_TIMEOUT);
    reg_check(afq_ref_model::ADDR_EPOCH);
    reg_check(afq_ref_model::ADDR_CORE_RESETS);
    reg_check(afq_ref_model::ADDR_LOST_FLITS);
    reg_check(afq_ref_model::ADDR_LOST_ENTRIES);
    reg_check(afq_ref_model::ADDR_LOST_ATOMICS);
    reg_expect(afq_ref_model::ADDR_STATUS, 32'h0000_000F, "STATUS after core reset");
  endtask

  // REPLAYS UNDER A FULL STREAM
  // NAKs arrive while all four lanes stream at full rate, so flits already granted sit in the lane
  // register, the link slice and the partition input when the replay begins. Then the far ends
  // take every flit but freeze their acknowledgments, against credit limits near 1023.
  task automatic test_replay_stream();
    logic [31:0] value;
    int replays_before[4];
    int naks_before[4];
    int dut_naks_before[4];
    int naks;
    int link;
    int in_flight;
    int waited;
    int peak;
    int far_peak;
    longint nak_edge;
    for (int i = 0; i < 4; i++) for (int v = 0; v < 4; v++) far_size[i][v] = 1020;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      far_send_pct[i] = 40;
      far_kind_weight[i] = '{1, 0, 2};
      fab_send_pct[i] = 100;
      fab_kind_weight[i] = '{1, 0, 1, 0};
    end
    wait_cycles(200);
    for (int i = 0; i < 4; i++) begin
      reg_read(afq_ref_model::ADDR_LINK_REPLAYS + 12'(16 * i), value, read_response);
      replays_before[i] = int'(value);
      naks_before[i] = far_naks_sent[i];
      dut_naks_before[i] = far_dut_naks[i];
    end

    // one NAK at a time, each link in turn, at spacings that move against the lane rhythm
    naks = 64;
    in_flight = 0;
    for (int n = 0; n < naks; n++) begin
      link = n % 4;
      wait_cycles(19 + (n * 37) % 43);
      far_nak_drive_cycle[link] = -1;
      far_force_nak[link] = 1'b1;
      while (far_nak_drive_cycle[link] < 0) wait_cycles(1);
      nak_edge = far_nak_drive_cycle[link] + 1;
      while (cycle < nak_edge) wait_cycles(1);
      if (lanes_busy == 3'b111) in_flight++;
    end
    wait_cycles(100);
    for (int i = 0; i < 4; i++) begin
      reg_read(afq_ref_model::ADDR_LINK_REPLAYS + 12'(16 * i), value, read_response);
      $display("link %0d: %0d NAKs delivered, %0d replays on NAK", i, far_naks_sent[i] - naks_before[i],
               int'(value) - replays_before[i]);
      if (int'(value) - replays_before[i] != far_naks_sent[i] - naks_before[i])
        fail($sformatf("replay_stream: link %0d made %0d replays for %0d NAKs", i, int'(value) - replays_before[i],
                       far_naks_sent[i] - naks_before[i]));
      if (far_dut_naks[i] != dut_naks_before[i])
        fail($sformatf("replay_stream: link %0d sent %0d NAKs with no error injected", i,
                       far_dut_naks[i] - dut_naks_before[i]));
    end
    $display("FIGURE naks_with_lanes_streaming %0d", in_flight);
    if (in_flight < naks / 2)
      fail($sformatf("replay_stream: only %0d of %0d NAKs met all lanes streaming", in_flight, naks));
    drain("replay_stream, NAKs");

    // acknowledgments frozen, with the replay timer off so that nothing is sent again meanwhile
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 0);
    for (int i = 0; i < 4; i++) begin
      peak_unacked[i] = 0;
      far_send_pct[i] = 40;
      fab_send_pct[i] = 100;
      far_freeze_ack[i] = 1'b1;
    end
    waited = 0;
    far_peak = 0;
    while (waited < 1200) begin
      wait_cycles(1);
      waited++;
      for (int i = 0; i < 4; i++) if (far_block_unacked[i] > far_peak) far_peak = far_block_unacked[i];
    end
    peak = 0;
    for (int i = 0; i < 4; i++) begin
      $display("link %0d: at most %0d flits unacknowledged, %0d free VC2 credits at its far end", i, peak_unacked[i],
               far_credit_left[i][DATA]);
      if (peak_unacked[i] > peak) peak = peak_unacked[i];
      if (peak_unacked[i] < 480)
        fail($sformatf("replay_stream: link %0d reached only %0d unacknowledged flits with acknowledgments frozen",
                       i, peak_unacked[i]));
    end
    $display("FIGURE peak_unacked_flits %0d", peak);
    $display("FIGURE far_end_peak_unacked_flits %0d", far_peak);

    // a NAK on a full retransmit buffer replays every flit in it, which the far ends drop as duplicates
    for (int i = 0; i < 4; i++) far_force_nak[i] = 1'b1;
    wait_cycles(600);
    for (int i = 0; i < 4; i++) far_freeze_ack[i] = 1'b0;
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 256);
    drain("replay_stream, acknowledgments frozen");
  endtask

  // HEAD WAIT UNDER A WRITE STREAM
  // Writes to peer 5 every 100 cycles, each acknowledged after 300, never let its count reach
  // zero. The atomic behind them must still leave once its head has waited HEAD_WAIT.
  task automatic test_write_stream();
    flit_t atomic_flit;
    int unsigned atomic_id;
    longint accepted;
    longint released;
    longint limit;
    logic [31:0] status;
    int head_wait;
    int ack_time;
    bring_up();
    soft_registers = 1'b1;
    reg_check(afq_ref_model::ADDR_HEAD_WAIT);
    head_wait = 512;
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, head_wait);
    reg_check(afq_ref_model::ADDR_HEAD_WAIT);
    ack_time = 300;
    for (int i = 0; i < 4; i++) far_ack_delay[i] = ack_time;
    stream_period = 100;
    stream_lane = 0;
    stream_peer = 5;
    wait_cycles(700);
    $display("%0d writes to peer 5 outstanding before the atomic", afq_ref_model::outstanding_writes(5));
    if (afq_ref_model::outstanding_writes(5) < 2)
      fail($sformatf("write_stream: only %0d writes to peer 5 outstanding", afq_ref_model::outstanding_writes(5)));

    // HEAD_WAIT in force
    atomic_flit = lane_flit(ATOMIC, 5);
    atomic_id = id_of(atomic_flit);
    send_directed(-1, atomic_flit, cycle + 1);
    wait_until_accepted(atomic_id, "write_stream");
    accepted = afq_ref_model::accepted_edge[atomic_id];
    mark_ready0();
    limit = accepted + head_wait + ack_time + 64;
    while (!afq_ref_model::released_edge.exists(atomic_id) && cycle < limit) begin
      wait_cycles(1);
      if (ready0_first_low >= 0 && ready0_first_low < accepted + head_wait - 8)
        fail($sformatf("write_stream: ready[0] fell %0d cycles after the atomic, HEAD_WAIT is %0d",
                       ready0_first_low - accepted, head_wait));
      if (ready0_first_low >= 0 && ready0_first_high < 0 && ready0_low_cycles == 16) begin
        reg_read(afq_ref_model::ADDR_STATUS, status, read_response);
        if (status[27] !== 1'b1) fault($sformatf("write_stream: STATUS %h with writes held, bit 27 clear", status));
      end
    end
    if (ready0_first_low < 0)
      fault($sformatf("write_stream: ready[0] never fell on every lane in %0d cycles", cycle - accepted));
    else
      $display("FIGURE head_wait_to_write_hold_cycles %0d", ready0_first_low - accepted);
    if (!afq_ref_model::released_edge.exists(atomic_id)) begin
      fault($sformatf("write_stream: atomic not released %0d cycles after it was accepted (HEAD_WAIT %0d, acknowledgment %0d)",
                      cycle - accepted, head_wait, ack_time));
    end else begin
      released = afq_ref_model::released_edge[atomic_id];
      $display("FIGURE release_wait_cycles %0d", released - accepted);
      $display("FIGURE write_hold_cycles %0d", ready0_low_cycles);
      wait_cycles(20);
      if (writes_blocked()) fault("write_stream: ready[0] still low after the atomic left");
      reg_read(afq_ref_model::ADDR_STATUS, status, read_response);
      if (status[27] !== 1'b0) fault($sformatf("write_stream: STATUS %h after the atomic left", status));
    end

    // HEAD_WAIT off: the atomic waits for as long as the stream lasts
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    wait_cycles(400);
    atomic_flit = lane_flit(ATOMIC, 5);
    atomic_id = id_of(atomic_flit);
    send_directed(-1, atomic_flit, cycle + 1);
    wait_until_accepted(atomic_id, "write_stream, HEAD_WAIT off");
    mark_ready0();
    wait_cycles(3 * (head_wait + ack_time));
    if (ready0_first_low >= 0)
      fault($sformatf("write_stream: ready[0] fell on every lane with HEAD_WAIT 0, %0d cycles after the atomic",
                      ready0_first_low - afq_ref_model::accepted_edge[atomic_id]));
    if (afq_ref_model::released_edge.exists(atomic_id))
      $display("with HEAD_WAIT 0 the atomic left %0d cycles after it was accepted",
               afq_ref_model::released_edge[atomic_id] - afq_ref_model::accepted_edge[atomic_id]);
    stream_peer = -1;
    ready0_mark = -1;
    drain("write_stream");
  endtask

  // FAR-END RESET WITH FLITS HELD BY THE FABRIC
  // The fabric keeps 40 VC0 flits of one link when the far end alone resets. After the restart the
  // far end sends as fast as its credit allows, and the fabric's buffer must never overflow.
  task automatic test_far_held();
    int link;
    int size;
    int held;
    int waited;
    link = int'(seed % 4);
    bring_up();
    size = int'(afq_ref_model::rx_size[WRITE]);
    fab_hold_credit[link][WRITE] = 1'b1;
    far_kind_weight[link] = '{1, 0, 0};
    far_send_count[link] = 40;
    far_send_pct[link] = 100;
    waited = 0;
    while (fab_occupancy[link][WRITE] < 40 || far_dut_unacked[link] != 0) begin
      wait_cycles(1);
      if (++waited > 400) fail($sformatf("far_held: fab_rx%0d holds only %0d VC0 flits", link, fab_occupancy[link][WRITE]));
    end
    wait_cycles(40);
    held = fab_occupancy[link][WRITE];
    $display("far end %0d resets with fab_rx%0d holding %0d VC0 flits against RX_SIZE_VC0 %0d", link, link, held,
             size);
    if (held != 40) fail($sformatf("far_held: fab_rx%0d holds %0d VC0 flits, 40 intended", link, held));

    // the far end alone resets, then sends all it may
    far_send_pct[link] = 0;
    far_send_count[link] = -1;
    far_reset_request[link] = 1'b1;
    while (far_reset_request[link]) wait_cycles(1);
    waited = 0;
    while (block_restarts_allowed[link] != 0) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("far_held: link %0d did not restart", link));
    end
    wait_links_up("far_held");
    far_send_pct[link] = 100;
    wait_cycles(300);
    $display("fab_rx%0d holds %0d VC0 flits after the restart, at most %0d, the far end has %0d credits left", link,
             fab_occupancy[link][WRITE], fab_peak_occupancy[link][WRITE], far_credit_left[link][WRITE]);
    if (fab_occupancy[link][WRITE] != size || far_credit_left[link][WRITE] != 0)
      fail($sformatf("far_held: fab_rx%0d holds %0d VC0 flits with %0d credits left at the far end, RX_SIZE_VC0 %0d",
                     link, fab_occupancy[link][WRITE], far_credit_left[link][WRITE], size));

    // the held credits return while the far end keeps sending
    fab_hold_credit[link][WRITE] = 1'b0;
    wait_cycles(400);
    far_send_pct[link] = 0;
    waited = 0;
    while (fab_occupancy[link][WRITE] != 0) begin
      wait_cycles(1);
      if (++waited > 400) fail($sformatf("far_held: fab_rx%0d did not drain", link));
    end
    wait_cycles(80);
    $display("FIGURE far_held_peak_occupancy %0d", fab_peak_occupancy[link][WRITE]);
    $display("FIGURE far_credit_after_return %0d", far_credit_left[link][WRITE]);
    if (fab_peak_occupancy[link][WRITE] != size)
      fail($sformatf("far_held: fab_rx%0d peaked at %0d VC0 flits, RX_SIZE_VC0 %0d", link,
                     fab_peak_occupancy[link][WRITE], size));
    if (far_credit_left[link][WRITE] != size)
      fail($sformatf("far_held: far end %0d has %0d VC0 credits with fab_rx%0d empty, RX_SIZE_VC0 %0d", link,
                     far_credit_left[link][WRITE], link, size));
    drain("far_held");
  endtask

  // LOST ACKNOWLEDGMENTS
  // The far ends that hold the acknowledgments of three writes to one peer reset alone. The peer's
  // entry must expire, the atomics that wait for those writes must be discarded, and the peer must
  // work normally once the entry is free again.
  task automatic test_lost_acks();
    int peer;
    int neighbour;
    int fence_timeout;
    flit_t flit;
    int unsigned first_write;
    int unsigned late_atomic;
    int unsigned neighbour_atomic;
    int unsigned new_write;
    int unsigned new_atomic;
    int holder;
    int doomed;
    int waited;
    longint last_ack;
    longint expired;
    longint freed;
    logic [31:0] value;
    peer = 37;
    neighbour = 53;                    // same queue, no writes
    fence_timeout = 1024;
    bring_up();
    soft_registers = 1'b1;
    reg_check(afq_ref_model::ADDR_FENCE_TIMEOUT);
    reg_check(afq_ref_model::ADDR_EXPIRED_ENTRIES);
    reg_check(afq_ref_model::ADDR_DISCARDED_ATOMICS);
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, fence_timeout);
    reg_check(afq_ref_model::ADDR_FENCE_TIMEOUT);
    reg_write(afq_ref_model::ADDR_EXPIRED_ENTRIES, 32'hFFFF_FFFF);
    reg_check(afq_ref_model::ADDR_EXPIRED_ENTRIES);
    reg_write(afq_ref_model::ADDR_DISCARDED_ATOMICS, 32'hFFFF_FFFF);
    reg_check(afq_ref_model::ADDR_DISCARDED_ATOMICS);
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;

    // four writes to the peer, of which only the first will be acknowledged
    flit = lane_flit(WRITE, peer);
    first_write = id_of(flit);
    send_directed(0, flit, cycle + 1);
    wait_until_accepted(first_write, "lost_acks");
    waited = 0;
    while (total_pending_acks() != 1) begin
      wait_cycles(1);
      if (++waited > 300) fail("lost_acks: the first write was not taken");
    end
    holder = 0;
    for (int i = 0; i < 4; i++) if (far_pending_acks[i] != 0) holder = i;
    for (int n = 1; n < 4; n++) send_directed(n, lane_flit(WRITE, peer), cycle + 1);
    waited = 0;
    while (total_pending_acks() != 4) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("lost_acks: %0d of 4 writes taken", total_pending_acks()));
    end

    // three atomics to the peer, one to a neighbour behind them and one to another queue
    for (int n = 0; n < 3; n++) send_directed(-1, lane_flit(ATOMIC, peer), cycle + 1);
    flit = lane_flit(ATOMIC, neighbour);
    neighbour_atomic = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    send_directed(-1, lane_flit(ATOMIC, 6), cycle + 1);
    while (directed_atomic.size() != 0) wait_cycles(1);
    wait_cycles(40);
    if (afq_ref_model::queue_depth(peer % 16) != 4)
      fail($sformatf("lost_acks: queue %0d holds %0d atomics, 4 expected", peer % 16, afq_ref_model::queue_depth(peer % 16)));

    // the last acknowledgment, then the far ends holding the other three reset alone
    far_ack_release[holder] = 1;
    waited = 0;
    while (!afq_ref_model::writes[first_write].acked) begin
      wait_cycles(1);
      if (++waited > 300) fail("lost_acks: the first write was not acknowledged");
    end
    last_ack = afq_ref_model::writes[first_write].ack_edge;
    wait_cycles(10);
    for (int i = 0; i < 4; i++) begin
      if (far_dut_unacked[i] != 0) fail($sformatf("lost_acks: link %0d busy at the far-end reset", i));
      if (far_pending_acks[i] != 0) begin
        $display("far end %0d resets with %0d acknowledgments of writes to peer %0d", i, far_pending_acks[i], peer);
        far_reset_request[i] = 1'b1;
      end
    end
    afq_ref_model::writes_lost(peer);
    doomed = afq_ref_model::doomed_count(peer);
    wait_cycles(2);
    waited = 0;
    while (block_restarts_allowed[0] + block_restarts_allowed[1] + block_restarts_allowed[2] +
           block_restarts_allowed[3] != 0) begin
      wait_cycles(1);
      if (++waited > 300) fail("lost_acks: the links did not restart");
    end
    wait_links_up("lost_acks");

    // expiry: ready[0] falls on every lane
    mark_ready0();
    while (ready0_first_low < 0) begin
      wait_cycles(1);
      if (cycle > last_ack + 2 * fence_timeout + 64)
        fail($sformatf("lost_acks: no entry expired %0d cycles after the last acknowledgment, FENCE_TIMEOUT %0d",
                       cycle - last_ack, fence_timeout));
    end
    expired = ready0_first_low;
    mark_ready0();
    $display("FIGURE expiry_after_last_ack_cycles %0d", expired - last_ack);
    if (expired < last_ack + fence_timeout)
      fault($sformatf("lost_acks: writes held %0d cycles after the last acknowledgment, before FENCE_TIMEOUT %0d",
                      expired - last_ack, fence_timeout));
    afq_ref_model::entry_expired();
    reg_read(afq_ref_model::ADDR_STATUS, value, read_response);
    if (value[28] !== 1'b1) fault($sformatf("lost_acks: STATUS %h with an entry expired", value));
    reg_check(afq_ref_model::ADDR_EXPIRED_ENTRIES);

    // an atomic accepted while the entry is expired is discarded too; the neighbour then leaves
    flit = lane_flit(ATOMIC, peer);
    late_atomic = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    wait_until_accepted(late_atomic, "lost_acks");
    doomed = afq_ref_model::doomed_count(peer);
    waited = 0;
    while (!afq_ref_model::released_edge.exists(neighbour_atomic)) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("lost_acks: the atomic to peer %0d behind the discarded ones never left", neighbour));
    end
    $display("FIGURE neighbour_release_after_expiry_cycles %0d", afq_ref_model::released_edge[neighbour_atomic] - expired);
    waited = 0;
    value = 0;
    while (value != 32'(afq_ref_model::discarded_atomics + afq_ref_model::doomed_count(peer)) && waited < 10) begin
      reg_read(afq_ref_model::ADDR_DISCARDED_ATOMICS, value, read_response);
      waited++;
    end
    $display("DISCARDED_ATOMICS reads %0d, %0d atomics waited for the lost writes", value,
             afq_ref_model::discarded_atomics + afq_ref_model::doomed_count(peer));
    afq_ref_model::discard_doomed(peer);
    afq_tb_scoreboard::collect_discards();
    reg_check(afq_ref_model::ADDR_DISCARDED_ATOMICS);

    // the entry is freed two period boundaries later
    while (ready0_first_high < 0) begin
      wait_cycles(1);
      if (cycle > expired + 2 * fence_timeout + 64)
        fail($sformatf("lost_acks: writes still held %0d cycles after the entry expired, FENCE_TIMEOUT %0d",
                       cycle - expired, fence_timeout));
    end
    freed = ready0_first_high;
    ready0_mark = -1;
    $display("FIGURE expired_hold_cycles %0d", freed - expired);
    if (freed < expired + fence_timeout)
      fault($sformatf("lost_acks: writes held only %0d cycles after the entry expired, FENCE_TIMEOUT %0d",
                      freed - expired, fence_timeout));
    reg_read(afq_ref_model::ADDR_STATUS, value, read_response);
    if (value[28] !== 1'b0) fault($sformatf("lost_acks: STATUS %h after the entry was freed", value));
    afq_tb_scoreboard::writes_written_off(peer, freed);

    // a new write and atomic to the peer
    flit = lane_flit(WRITE, peer);
    new_write = id_of(flit);
    send_directed(0, flit, cycle + 1);
    wait_until_accepted(new_write, "lost_acks, new write");
    waited = 0;
    while (total_pending_acks() != 1) begin
      wait_cycles(1);
      if (++waited > 300) fail("lost_acks: the new write was not taken");
    end
    for (int i = 0; i < 4; i++) if (far_pending_acks[i] != 0) holder = i;
    flit = lane_flit(ATOMIC, peer);
    new_atomic = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    wait_until_accepted(new_atomic, "lost_acks, new atomic");
    wait_cycles(60);
    if (afq_ref_model::released_edge.exists(new_atomic)) fail("lost_acks: the new atomic left before its write's acknowledgment");
    far_ack_release[holder] = 1;
    waited = 0;
    while (!afq_ref_model::released_edge.exists(new_atomic)) begin
      wait_cycles(1);
      if (++waited > 300) fail("lost_acks: the new atomic was not released after its write's acknowledgment");
    end
    $display("FIGURE new_ack_to_release_cycles %0d",
             afq_ref_model::released_edge[new_atomic] - afq_ref_model::writes[new_write].ack_edge);
    reg_expect(afq_ref_model::ADDR_DROPPED_ACKS, 32'd0, "DROPPED_ACKS");
    reg_check(afq_ref_model::ADDR_EXPIRED_ENTRIES);
    reg_check(afq_ref_model::ADDR_DISCARDED_ATOMICS);
    drain("lost_acks");
  endtask

  // REGISTER RESET WHILE THE CORE RUNS
  // After one core reset the core runs in a new epoch with programmed buffer sizes. A register reset
  // in mid-traffic must leave the epoch, the reset count, the sizes and ACK_LIFETIME alone.
  task automatic test_cfg_reset_epoch();
    int sizes[4];
    flit_t flit;
    int unsigned write_id;
    int unsigned atomic_id;
    logic epoch_in_use;
    logic [2:0] session_in_use;
    longint reset_end;
    int link;
    int waited;
    sizes = '{96, 80, 72, 100};
    bring_up(sizes[0], sizes[1], sizes[2], sizes[3]);
    soft_registers = 1'b1;
    afq_ref_model::judge_write_hold = 1'b1;
    reg_check(afq_ref_model::ADDR_ACK_LIFETIME);
    reg_write(afq_ref_model::ADDR_ACK_LIFETIME, 300);
    reg_check(afq_ref_model::ADDR_ACK_LIFETIME);

    core_reset_pulse(20, 0);
    wait_links_up("cfg_reset_epoch");
    check_sessions("cfg_reset_epoch");
    reg_check(afq_ref_model::ADDR_EPOCH);
    reg_check(afq_ref_model::ADDR_CORE_RESETS);
    epoch_in_use = afq_ref_model::core_epoch;
    session_in_use = afq_ref_model::core_session[0];
    $display("the core runs in epoch %0d, session %0d", epoch_in_use, session_in_use);
    if (epoch_in_use !== 1'b1) fault("cfg_reset_epoch: the core reset did not bring epoch 1");
    reg_write(afq_ref_model::ADDR_SCRATCH, 32'h1234_5678);

    // Traffic, and a write whose acknowledgment comes after the register reset with an atomic behind
    // it. Lane traffic keeps away from peer 5 and sends no atomic, so the atomic waits for its write alone.
    for (int i = 0; i < 4; i++) begin
      far_send_pct[i] = 60;
      far_ack_delay[i] = 400;
      fab_send_pct[i] = 70;
      fab_kind_weight[i] = '{3, 0, 3, 1};
    end
    fab_peer_low = 100;
    wait_cycles(300);
    flit = lane_flit(WRITE, 5);
    write_id = id_of(flit);
    send_directed(0, flit, cycle + 1);
    wait_until_accepted(write_id, "cfg_reset_epoch");
    flit = lane_flit(ATOMIC, 5);
    atomic_id = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    wait_until_accepted(atomic_id, "cfg_reset_epoch");
    wait_cycles(60);
    if (afq_ref_model::writes[write_id].acked || afq_ref_model::released_edge.exists(atomic_id))
      fail("cfg_reset_epoch: the write was acknowledged before the register reset");

    register_reset(40);
    reset_end = cycle;
    reg_check(afq_ref_model::ADDR_EPOCH);
    reg_check(afq_ref_model::ADDR_CORE_RESETS);
    for (int v = 0; v < 4; v++) reg_check(afq_ref_model::ADDR_RX_SIZE0 + 12'(4 * v));
    reg_check(afq_ref_model::ADDR_ACK_LIFETIME);
    reg_check(afq_ref_model::ADDR_SCRATCH);
    reg_check(afq_ref_model::ADDR_LOST_FLITS);
    reg_check(afq_ref_model::ADDR_LOST_ENTRIES);
    reg_check(afq_ref_model::ADDR_LOST_ATOMICS);

    // the acknowledgments of the epoch in use still count
    waited = 0;
    while (!afq_ref_model::released_edge.exists(atomic_id)) begin
      wait_cycles(1);
      if (++waited > 1500) fail("cfg_reset_epoch: the atomic was not released after the register reset");
    end
    $display("write acknowledged %0d cycles after the register reset ended, atomic released %0d cycles after",
             afq_ref_model::writes[write_id].ack_edge - reset_end, afq_ref_model::released_edge[atomic_id] - reset_end);
    if (afq_ref_model::writes[write_id].ack_edge < reset_end)
      fail("cfg_reset_epoch: the write was acknowledged before the register reset ended");
    drain("cfg_reset_epoch, register reset");
    reg_expect(afq_ref_model::ADDR_DROPPED_ACKS, 32'd0, "DROPPED_ACKS after the register reset");

    // a link restart takes the programmed sizes
    link = int'(seed % 4);
    far_soft_limits = 1'b1;
    wait_cycles(40);
    far_reset_request[link] = 1'b1;
    while (far_reset_request[link]) wait_cycles(1);
    waited = 0;
    while (block_restarts_allowed[link] != 0) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("cfg_reset_epoch: link %0d did not restart", link));
    end
    wait_links_up("cfg_reset_epoch, link restart");
    far_send_pct[link] = 100;
    far_kind_weight[link] = '{1, 1, 2};
    wait_cycles(300);
    far_send_pct[link] = 0;
    drain("cfg_reset_epoch, link restart");
    wait_cycles(80);
    for (int v = 0; v < 4; v++) begin
      $display("FIGURE restart_credit_vc%0d %0d", v, far_credit_left[link][v]);
      if (far_credit_left[link][v] != sizes[v])
        fault($sformatf("cfg_reset_epoch: far end %0d has %0d VC%0d credits after the link restarted, RX_SIZE_VC%0d is %0d",
                        link, far_credit_left[link][v], v, v, sizes[v]));
    end

    // a further core reset takes a new epoch and session
    core_reset_pulse(20, 0);
    wait_links_up("cfg_reset_epoch, second core reset");
    check_sessions("cfg_reset_epoch, second core reset");
    $display("the core runs in epoch %0d, session %0d", afq_ref_model::core_epoch, afq_ref_model::core_session[0]);
    reg_check(afq_ref_model::ADDR_EPOCH);
    reg_check(afq_ref_model::ADDR_CORE_RESETS);
    for (int i = 0; i < 4; i++) begin
      far_send_pct[i] = 60;
      fab_send_pct[i] = 70;
      far_ack_delay[i] = 24;
    end
    wait_cycles(300);
    drain("cfg_reset_epoch, second core reset");
  endtask

  // TWO CLOSE CORE RESETS
  // Two core resets bring the epoch back, so an acknowledgment held by a far end over both names an
  // epoch and entry that a new write can carry again. ACK_LIFETIME must keep such a write out until
  // the acknowledgment has come.
  task automatic test_double_reset();
    int peers[4];
    int unsigned old_ids[4];
    int stale[4];
    int stale_entries[$];
    int lifetime;
    flit_t flit;
    int unsigned write_id;
    int unsigned atomic_id;
    logic old_epoch;
    longint second_start;
    longint reset_end;
    longint hold_end;
    bit stale_sent;
    bit reused;
    bit early;
    int waited;
    int entry;
    peers = '{5, 6, 7, 8};
    lifetime = 2048;
    bring_up();
    soft_registers = 1'b1;
    afq_ref_model::judge_write_hold = 1'b1;
    reg_write(afq_ref_model::ADDR_ACK_LIFETIME, lifetime);
    reg_check(afq_ref_model::ADDR_ACK_LIFETIME);
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;

    // writes whose acknowledgments the far ends keep over both resets
    for (int n = 0; n < 4; n++) begin
      flit = lane_flit(WRITE, peers[n]);
      old_ids[n] = id_of(flit);
      send_directed(n, flit, cycle + 1 + n);
    end
    waited = 0;
    while (total_pending_acks() != 4) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("double_reset: %0d of 4 writes taken", total_pending_acks()));
    end
    for (int n = 0; n < 4; n++) stale_entries.push_back(int'(afq_tb_scoreboard::write_entry[old_ids[n]]));
    for (int i = 0; i < 4; i++) stale[i] = far_pending_acks[i];
    old_epoch = afq_ref_model::core_epoch;
    $display("writes to peers 5 to 8 in epoch %0d hold entries %p", old_epoch, stale_entries);
    wait_cycles(20);

    // the second reset begins soon after the links came up from the first
    core_reset_pulse(10, 0);
    wait_links_up("double_reset, first core reset");
    second_start = cycle;
    core_reset_pulse(10, 0);
    reset_end = cycle;
    mark_ready0();
    hold_end = afq_ref_model::write_hold_end();
    wait_links_up("double_reset, second core reset");
    check_sessions("double_reset");
    if (afq_ref_model::core_epoch !== old_epoch)
      fail($sformatf("double_reset: epoch %0d after two core resets, %0d before", afq_ref_model::core_epoch, old_epoch));
    wait_cycles(64);
    early = ready0_first_high >= 0 && ready0_first_high < hold_end - 64;
    if (early)
      fault($sformatf("double_reset: ready[0] rose %0d cycles after the second core reset began, ACK_LIFETIME %0d holds it for %0d",
                      ready0_first_high - second_start, lifetime, hold_end - second_start));
    reg_check(afq_ref_model::ADDR_EPOCH);
    reg_check(afq_ref_model::ADDR_CORE_RESETS);
    reg_check(afq_ref_model::ADDR_LOST_ENTRIES);

    // The write to peer 9 waits at lane 0. The held acknowledgments leave once it is taken or, at
    // the latest, halfway through ACK_LIFETIME.
    flit = lane_flit(WRITE, 9);
    write_id = id_of(flit);
    send_directed(0, flit, cycle + 1);
    stale_sent = 1'b0;
    while (!afq_tb_scoreboard::pending.exists(write_id)) begin
      wait_cycles(1);
      if (!stale_sent && cycle >= second_start + longint'(lifetime)) begin
        for (int i = 0; i < 4; i++) far_ack_release[i] = stale[i];
        stale_sent = 1'b1;
      end
      if (cycle > hold_end + 400) fail("double_reset: the write to peer 9 was never accepted");
    end
    flit = lane_flit(ATOMIC, 9);
    atomic_id = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    wait_until_accepted(atomic_id, "double_reset");
    waited = 0;
    while (!afq_tb_scoreboard::write_entry.exists(write_id)) begin
      wait_cycles(1);
      if (++waited > 100) fail("double_reset: the write to peer 9 was not sent");
    end
    entry = int'(afq_tb_scoreboard::write_entry[write_id]);
    reused = 1'b0;
    foreach (stale_entries[n]) if (stale_entries[n] == entry) reused = 1'b1;
    $display("the write to peer 9 was accepted %0d cycles after the second core reset began and took entry %0d%s",
             afq_ref_model::writes[write_id].accept_edge - second_start, entry,
             reused ? ", which a held acknowledgment names" : "");
    if (!stale_sent) begin
      for (int i = 0; i < 4; i++) far_ack_release[i] = stale[i];
      stale_sent = 1'b1;
    end
    waited = 0;
    while (far_stale_slots[0] + far_stale_slots[1] + far_stale_slots[2] + far_stale_slots[3] != 4) begin
      wait_cycles(1);
      if (++waited > 300) fail("double_reset: the held acknowledgments were not sent");
    end
    wait_cycles(60);
    if (afq_ref_model::released_edge.exists(atomic_id)) fail("double_reset: the atomic to peer 9 left before its write was acknowledged");

    // ready[0] and EPOCH[3] over the hold
    $display("FIGURE write_hold_cycles %0d", ready0_first_high - second_start);
    if (!early && ready0_first_high < hold_end - 64)
      fault($sformatf("double_reset: ready[0] rose %0d cycles after the second core reset began, ACK_LIFETIME %0d holds it for %0d",
                      ready0_first_high - second_start, lifetime, hold_end - second_start));
    if (ready0_first_high > hold_end + 64)
      fault($sformatf("double_reset: ready[0] rose only %0d cycles after the second core reset began",
                      ready0_first_high - second_start));
    ready0_mark = -1;
    reg_expect(afq_ref_model::ADDR_DROPPED_ACKS, 32'd4, "DROPPED_ACKS after the held acknowledgments");
    while (cycle < hold_end + 64) wait_cycles(1);
    reg_check(afq_ref_model::ADDR_EPOCH);
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    waited = 0;
    while (!afq_ref_model::released_edge.exists(atomic_id)) begin
      wait_cycles(1);
      if (++waited > 300) fail("double_reset: the atomic to peer 9 was not released after its write's acknowledgment");
    end
    drain("double_reset");
  endtask

  // HOLD-QUEUE WALK
  // Every atomic of the walk goes to a peer of its own, so that a peer read ahead from the wrong
  // slot shows as an early release or a late one, and the model's schedule fixes the edge of each.
  // A held atomic waits for a write of its own, whose acknowledgment its far end keeps until the
  // walk frees it.
  typedef struct {
    int peer;
    int unsigned gate;                 // the write that holds it, 0 for a free atomic
  } walk_item_t;

  int walk_next_peer[16];
  int walk_sent[16];                   // atomics sent to each queue
  int walk_lane;
  int unsigned walk_gate_of[int unsigned];

  function automatic int walk_peer(int queue);
    walk_next_peer[queue] = (walk_next_peer[queue] + 1) % 64;
    return queue + 16 * walk_next_peer[queue];
  endfunction

  // the write of a held atomic goes out at once, so that it is accepted well before the atomic
  function automatic walk_item_t walk_item(int queue, bit held);
    walk_item_t item;
    flit_t flit;
    item.peer = walk_peer(queue);
    item.gate = 0;
    if (held) begin
      flit = lane_flit(WRITE, item.peer);
      send_directed(walk_lane, flit, cycle + 1);
      walk_lane = (walk_lane + 1) % 4;
      item.gate = id_of(flit);
    end
    return item;
  endfunction

  function automatic int unsigned walk_send(walk_item_t item, longint not_before);
    flit_t flit;
    walk_sent[item.peer % 16]++;
    flit = lane_flit(ATOMIC, item.peer);
    send_directed(-1, flit, not_before);
    if (item.gate != 0) walk_gate_of[id_of(flit)] = item.gate;
    return id_of(flit);
  endfunction

  function automatic string walk_text(string unit, int count);
    string text;
    text = "";
    repeat (count) text = {text, unit};
    return text;
  endfunction

  task automatic walk_check(string where);
    string problem;
    problem = afq_ref_model::schedule_late(cycle);
    if (problem != "") fail($sformatf("%s: %s", where, problem));
  endtask

  // every directed flit accepted, then time for the writes to reach their far ends
  task automatic walk_settle(string where, int cycles, int limit = 300);
    int waited;
    waited = 0;
    while (directed_atomic.size() != 0 || directed_lane[0].size() != 0 || directed_lane[1].size() != 0 ||
           directed_lane[2].size() != 0 || directed_lane[3].size() != 0) begin
      wait_cycles(1);
      if (++waited > limit)
        fail($sformatf("%s: %0d atomics and %0d other directed flits not accepted", where, directed_atomic.size(),
                       directed_lane[0].size() + directed_lane[1].size() + directed_lane[2].size() +
                       directed_lane[3].size()));
    end
    wait_cycles(cycles);
    walk_check(where);
  endtask

  // a held atomic enters each empty queue
  task automatic walk_hold(int queues[$]);
    walk_item_t items[$];
    foreach (queues[n]) items.push_back(walk_item(queues[n], 1'b1));
    walk_settle("walk, held heads", 2);
    foreach (items[n]) void'(walk_send(items[n], cycle + 1));
    walk_settle("walk, held heads", 8);
  endtask

  // One step on one queue or on several at once. Each queue's head is held by its write. The
  // atomics of behind ('f' free, 'h' held) join each queue behind it, the head's write is
  // acknowledged, and the atomics of arrive then enter, the n-th offsets[n] cycles after the cycle
  // in which the head meets release arbitration (0 is that cycle). Each run ends at a held atomic.
  task automatic walk_step(int queues[$], string behind, string arrive, int offsets[$]);
    walk_item_t joining[16][$];
    walk_item_t arriving[16][$];
    int unsigned contents[$];
    int keep[16];
    longint ack_edge;
    longint first_ack;
    int waited;
    bit done;
    string where;
    where = $sformatf("walk on queue %0d: '%s' behind the head, '%s' arriving", queues[0], behind, arrive);
    foreach (offsets[k]) where = $sformatf("%s%s%0d", where, (k == 0) ? " at " : " and ", offsets[k]);
    if (trace) $display("%0d: %s", cycle, where);
    foreach (queues[n]) begin
      int q;
      q = queues[n];
      if (afq_ref_model::queue_depth(q) == 0 || !walk_gate_of.exists(afq_ref_model::queues[q][0]))
        fail($sformatf("%s: queue %0d has no held head", where, q));
      for (int k = 0; k < behind.len(); k++) joining[q].push_back(walk_item(q, behind[k] == "h"));
      for (int k = 0; k < arrive.len(); k++) arriving[q].push_back(walk_item(q, arrive[k] == "h"));
    end
    walk_settle(where, 2);
    foreach (queues[n]) foreach (joining[queues[n]][k]) void'(walk_send(joining[queues[n]][k], cycle + 1));
    walk_settle(where, 8);

    // each queue keeps what follows its first held atomic behind the head
    foreach (queues[n]) begin
      int q;
      q = queues[n];
      contents = afq_ref_model::queues[q];
      keep[q] = 0;
      for (int i = 1; i < contents.size() && keep[q] == 0; i++)
        if (walk_gate_of.exists(contents[i])) keep[q] = contents.size() - i + arrive.len();
      for (int k = 0; k < arrive.len() && keep[q] == 0; k++)
        if (arriving[q][k].gate != 0) keep[q] = arrive.len() - k;
      far_free_acks[walk_gate_of[contents[0]]] = 1'b1;
    end

    first_ack = -1;
    foreach (queues[n]) begin
      int unsigned gate;
      gate = walk_gate_of[afq_ref_model::queues[queues[n]][0]];
      waited = 0;
      while (!afq_ref_model::writes[gate].acked) begin
        wait_cycles(1);
        if (++waited > 60) fail($sformatf("%s: acknowledgment of the head's write not sent", where));
      end
      ack_edge = afq_ref_model::writes[gate].ack_edge;
      if (first_ack < 0 || ack_edge < first_ack) first_ack = ack_edge;
    end
    foreach (offsets[k]) if (first_ack + 4 + longint'(offsets[k]) <= cycle) fail($sformatf("%s: acknowledgment seen late", where));
    foreach (queues[n]) begin
      foreach (arriving[queues[n]][k]) void'(walk_send(arriving[queues[n]][k], first_ack + 5 + longint'(offsets[k])));
    end

    waited = 0;
    done = 1'b0;
    while (!done) begin
      wait_cycles(1);
      done = 1'b1;
      foreach (queues[n]) if (afq_ref_model::queue_depth(queues[n]) != keep[queues[n]]) done = 1'b0;
      if (++waited > 200) fail($sformatf("%s: queue %0d holds %0d atomics, %0d expected", where, queues[0],
                                         afq_ref_model::queue_depth(queues[0]), keep[queues[0]]));
    end
    walk_check(where);
  endtask

  // every atomic left leaves, so that no head waits long enough to hold writes
  task automatic walk_empty(int queues[$]);
    int waited;
    foreach (queues[n]) foreach (afq_ref_model::queues[queues[n]][i])
      if (walk_gate_of.exists(afq_ref_model::queues[queues[n]][i]))
        far_free_acks[walk_gate_of[afq_ref_model::queues[queues[n]][i]]] = 1'b1;
    foreach (queues[n]) begin
      waited = 0;
      while (afq_ref_model::queue_depth(queues[n]) != 0) begin
        wait_cycles(1);
        if (++waited > 200) fail($sformatf("walk: queue %0d not emptied", queues[n]));
      end
    end
    walk_check("walk, emptied");
  endtask

  task automatic walk_queues(int queues[$]);
    int none[$];
    walk_hold(queues);

    // Depths 0 to 4, with a held atomic arriving around the release. A free atomic that arrives as
    // the last one leaves, or next to another queue's release, waits for reads whose time the
    // interface does not fix, so free ones arrive only at other offsets and in a queue walked alone.
    for (int depth = 0; depth <= 4; depth++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        walk_step(queues, walk_text("f", depth), "h", '{offset});
        if (queues.size() == 1 && depth <= 1 && offset != depth) begin
          walk_step(queues, walk_text("f", depth), "f", '{offset});
          walk_hold(queues);
        end
      end
    end

    // A run ends on a held atomic with one behind it while two more arrive. Their peers are read
    // ahead while the new head waits, and the next run needs them without a pause.
    for (int depth = 0; depth <= 3; depth++) begin
      for (int offset = -2; offset <= 1; offset++) begin
        walk_step(queues, {walk_text("f", depth), "hf"}, "ff", '{depth + offset, depth + offset + 1});
        walk_step(queues, "", "", none);
        walk_hold(queues);
      end
    end
    walk_empty(queues);
  endtask

  task automatic test_hold_walk();
    int queues[$];
    bring_up();
    for (int i = 0; i < 4; i++) begin
      far_hold_acks[i] = 1'b1;
      far_ack_delay[i] = 8;
    end
    watchdog_cycles = 60000;
    afq_ref_model::schedule_start(cycle);
    for (int q = 0; q < 16; q++) begin
      walk_next_peer[q] = 0;
      walk_sent[q] = 0;
    end
    for (int q = 0; q < 16; q++) begin
      queues = '{q};
      walk_queues(queues);
    end

    // every queue has taken the same atomics, so any two have their heads in one bank
    queues = '{5, 13};
    walk_queues(queues);
    $display("each queue took %0d atomics, queues 5 and 13 %0d, so every head passed slot 63", walk_sent[0],
             walk_sent[5]);
    if (walk_sent[0] < 64) fail($sformatf("hold_walk: queue 0 took only %0d atomics", walk_sent[0]));
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    drain("hold_walk");
    walk_check("hold_walk");
  endtask

  // HOLD QUEUE FULL AFTER A CORE RESET
  // An atomic waits in the fabric through a core reset and enters in the first cycle that the core
  // accepts flits. Then every queue fills behind a held head, one atomic per cycle in turn, until
  // queue 0 holds 64 and ready[1] falls with the others at 63. Once the heads' writes are
  // acknowledged the atomics leave at one per edge in rotating order, and queue 0's head passes
  // slot 63 on its way.
  task automatic test_reset_fill();
    walk_item_t heads[16];
    walk_item_t first;
    int unsigned first_id;
    logic [31:0] status;
    int waited;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      far_hold_acks[i] = 1'b1;
      far_ack_delay[i] = 8;
    end
    for (int q = 0; q < 16; q++) walk_next_peer[q] = 0;

    core_reset_assert();
    afq_ref_model::core_reset_begin(0, cycle);
    wait_cycles(10);
    first = walk_item(0, 1'b0);
    first_id = walk_send(first, 0);
    wait_cycles(6);
    void'(afq_tb_scoreboard::core_reset_done());
    afq_ref_model::core_reset_end();
    core_reset_release();
    wait_links_up("reset_fill");
    if (!afq_ref_model::accepted_edge.exists(first_id) ||
        afq_ref_model::accepted_edge[first_id] != u_fabric.first_ready_cycle + 1)
      fail($sformatf("reset_fill: the first atomic was not accepted in the first cycle with a ready, edge %0d",
                     u_fabric.first_ready_cycle + 1));
    waited = 0;
    while (!afq_ref_model::released_edge.exists(first_id)) begin
      wait_cycles(1);
      if (++waited > 300) fail("reset_fill: the first atomic after the reset never left");
    end

    // nothing can leave from here on before the heads' writes are acknowledged
    wait_cycles(4);
    afq_ref_model::schedule_start(cycle);
    for (int q = 0; q < 16; q++) heads[q] = walk_item(q, 1'b1);
    walk_settle("reset_fill, writes", 2);
    for (int q = 0; q < 16; q++) void'(walk_send(heads[q], cycle + 1));
    for (int k = 1; k < 63; k++) for (int q = 0; q < 16; q++) void'(walk_send(walk_item(q, 1'b0), cycle + 1));
    void'(walk_send(walk_item(0, 1'b0), cycle + 1));
    walk_settle("reset_fill, fill", 20, 1200);
    for (int q = 0; q < 16; q++) begin
      if (afq_ref_model::queue_depth(q) != ((q == 0) ? 64 : 63))
        fail($sformatf("reset_fill: queue %0d holds %0d atomics", q, afq_ref_model::queue_depth(q)));
    end
    for (int i = 0; i < 4; i++)
      if (fab_req_ready[i][ATOMIC] !== 1'b0) fail($sformatf("reset_fill: lane %0d has ready[1] with queue 0 full", i));
    reg_read(afq_ref_model::ADDR_STATUS, status, read_response);
    if (int'(status[26:16]) != afq_ref_model::atomics_held())
      fail($sformatf("reset_fill: STATUS shows %0d atomics held, expected %0d", status[26:16],
                     afq_ref_model::atomics_held()));

    for (int q = 0; q < 16; q++) far_free_acks[heads[q].gate] = 1'b1;
    waited = 0;
    while (afq_ref_model::atomics_held() != 0) begin
      wait_cycles(1);
      if (++waited > 1400) fail($sformatf("reset_fill: %0d atomics still held", afq_ref_model::atomics_held()));
    end
    walk_check("reset_fill");
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    drain("reset_fill");
  endtask

  // HELD FLITS AT THE CREDIT LIMIT
  // A NAK reaches a link while three new flits of three VCs are in the lane register, the link slice
  // and the partition's input, so the partition holds them through the replay. The far end keeps
  // what it takes, and one more write and data flit after the held ones fill it exactly, so a held
  // flit counted against the wrong VC shows as an overrun there. Two more wait for credit.
  localparam int HELD_ROOM = 4;

  function automatic flit_t held_flit(int kind, int link);
    if (kind == ACK) return make_ack_flit(1'b0, 8'd0, 1'b0, 8'd0, new_lane_id(), link);
    return lane_flit(kind, 40 + link);
  endfunction

  task automatic held_fill(int link, int count, string where);
    int waited;
    int target;
    target = far_occupancy[link][WRITE] + count;
    for (int n = 0; n < count; n++) begin
      send_directed(link, held_flit(WRITE, link), cycle + 1);
      send_directed(link, held_flit(DATA, link), cycle + 1);
    end
    waited = 0;
    while (far_occupancy[link][WRITE] != target || far_occupancy[link][DATA] != target) begin
      wait_cycles(1);
      if (++waited > 200) fail($sformatf("%s: far end holds %0d VC0 and %0d VC2 flits, %0d expected", where,
                                         far_occupancy[link][WRITE], far_occupancy[link][DATA], target));
    end
  endtask

  task automatic held_round(int link, int kinds[3]);
    flit_t flits[3];
    int waited;
    longint start;
    string where;
    where = $sformatf("held flits on link %0d, VCs %0d %0d %0d", link, kinds[0], kinds[1], kinds[2]);

    // two places of VC0 and VC2 left, so that the ready of a lane stays up
    far_keep[link] = 1'b1;
    held_fill(link, HELD_ROOM - 2, where);

    // one flit that the far end does not take, for the NAK to replay
    far_deaf[link] = 1'b1;
    send_directed(link, held_flit(ACK, link), cycle + 1);
    waited = 0;
    while (far_dut_unacked[link] != 1) begin
      wait_cycles(1);
      if (++waited > 100) fail($sformatf("%s: link holds %0d unacknowledged flits", where, far_dut_unacked[link]));
    end
    wait_cycles(10);

    // the NAK's header reaches the block as the first of the three enters the lane register
    start = cycle + 2;
    for (int n = 0; n < 3; n++) begin
      flits[n] = held_flit(kinds[n], link);
      send_directed(link, flits[n], start + longint'(n));
    end
    far_nak_at[link] = start - 1;
    wait_cycles(42);
    if (far_dut_unacked[link] != 0) fail($sformatf("%s: %0d flits not taken after the replay", where, far_dut_unacked[link]));
    for (int n = 0; n < 3; n++) begin
      if (!afq_tb_scoreboard::sent_link.exists(id_of(flits[n])) || afq_tb_scoreboard::sent_link[id_of(flits[n])] != link)
        fail($sformatf("%s: flit %0d not sent on link %0d", where, n, link));
      if (afq_tb_scoreboard::sent_edge[id_of(flits[n])] <= afq_ref_model::predict_replay(start))
        fail($sformatf("%s: flit %0d sent at edge %0d, not held through the replay of the NAK at edge %0d", where, n,
                       afq_tb_scoreboard::sent_edge[id_of(flits[n])], start));
    end

    // the far end full, then two flits more that must wait for its credit
    held_fill(link, 1, where);
    send_directed(link, held_flit(WRITE, link), cycle + 1);
    send_directed(link, held_flit(DATA, link), cycle + 1);
    wait_cycles(30);
    far_keep[link] = 1'b0;
    waited = 0;
    while (afq_tb_scoreboard::outstanding() != 0 || directed_lane[link].size() != 0 ||
           far_occupancy[link][WRITE] != 0 || far_occupancy[link][DATA] != 0) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("%s: flits not delivered once the far end drained", where));
    end
  endtask

  // every order of the three VCs on every link, with the replay timer off
  task automatic test_held_flits();
    int orders[6][3];
    orders = '{'{WRITE, DATA, ACK}, '{WRITE, ACK, DATA}, '{DATA, WRITE, ACK}, '{DATA, ACK, WRITE},
               '{ACK, WRITE, DATA}, '{ACK, DATA, WRITE}};
    for (int i = 0; i < 4; i++) begin
      far_size[i][WRITE] = HELD_ROOM;
      far_size[i][DATA] = HELD_ROOM;
    end
    bring_up();
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 0);
    for (int link = 0; link < 4; link++) begin
      for (int order = 0; order < 6; order++) held_round(link, orders[order]);
    end
    drain("held_flits");
  endtask

  // TEST SELECTION
  // Each test runs in a process of its own. Held in one process, all of them made a single function
  // of the compiled bench, which took the C++ compiler several times longer.
  bit selected;
  string plan[$];
  string current_test;

  int turn;

  function automatic bit planned(string name);
    foreach (plan[i]) if (plan[i] == name) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int plan_index(string name);
    foreach (plan[i]) if (plan[i] == name) return i;
    return -1;
  endfunction

  task automatic next_test();
    if (turn + 1 >= plan.size()) begin
      finish();
    end else begin
      $display("next test %s at cycle %0d", plan[turn + 1], cycle);
      defaults();
      started = 1'b0;
      for (int i = 0; i < 4; i++) begin
        far_power_on_request[i] = 1'b1;
        far_restarts_allowed[i] = 0;
        block_restarts_allowed[i] = 0;
      end

      // the last test may have put the watchdog back to a shorter limit than it ran for
      test_start_cycle = cycle;
      wait_cycles(2);
      current_test = plan[turn + 1];
      turn = turn + 1;
    end
  endtask

  function automatic bit known_test(string name);
    case (name)
      "workload", "release_burst", "latency", "link_errors", "credit_one", "full", "saturate", "same_peer",
      "core_reset", "far_reset", "cfg_reset", "registers", "replay_stream", "write_stream", "far_held",
      "lost_acks", "cfg_reset_epoch", "double_reset", "release_gaps", "init_echo",
      "replay_single", "tracker_refill", "hold_walk", "reset_fill", "held_flits", "review_ack_pool",
      "review_late_write", "review_dead_link", "review_timeout_change", "review_expire_many",
      "review_reset_fence", "review_both_resets", "review_both_epoch", "review_replay_release",
      "review_reset_inflight", "review_nak_edges", "both_resets_next_count", "written_off_window",
      "nak_nothing_unacked", "expiry_off", "old_handshake_in_up", "large_far_limits", "bad_headers_after_up",
      "short_replay_timeout", "written_off_every_entry", "count_every_entry", "timeout_lowered_ports",
      "timeout_off_boundary_ports", "review_reset_late_request", "review_release_rate", "review_init_header",
      "review_crc_after_reset", "review_timeout_below_count", "review_timeout_release_run",
      "review_timeout_ack_at_hit", "review_head_read_starved", "review_queues_release_rate": return 1'b1;
`ifdef AFQ_TB_WHITE_BOX
      "review_timeout_lowered", "review_timeout_off_boundary": return 1'b1;
`endif
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("trace_link=%d", trace_link)) trace_link = -1;
    far_overrun_after_reset = $test$plusargs("far_overrun_after_reset");
    defaults();
    afq_ref_model::start();
    // One run may hold several tests, named with commas, each from its own bring-up
    begin
      string name;
      name = "";
      foreach (test_name[i]) begin
        if (test_name[i] == ",") begin
          plan.push_back(name);
          name = "";
        end else begin
          name = {name, string'(test_name[i])};
        end
      end
      plan.push_back(name);
    end
    foreach (plan[i]) if (!known_test(plan[i])) fail($sformatf("unknown test %s", plan[i]));
    current_test = plan[0];
    turn = 0;
    selected = 1'b1;
  end

  initial begin
    int order;
    wait (selected);
    if (planned("workload")) begin
      order = plan_index("workload");
      wait (turn == order);
      test_workload();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("release_burst")) begin
      order = plan_index("release_burst");
      wait (turn == order);
      test_release_burst();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("latency")) begin
      order = plan_index("latency");
      wait (turn == order);
      test_latency();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("link_errors")) begin
      order = plan_index("link_errors");
      wait (turn == order);
      test_link_errors();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("credit_one")) begin
      order = plan_index("credit_one");
      wait (turn == order);
      test_credit_one();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("full")) begin
      order = plan_index("full");
      wait (turn == order);
      test_full();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("saturate")) begin
      order = plan_index("saturate");
      wait (turn == order);
      test_saturate();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("same_peer")) begin
      order = plan_index("same_peer");
      wait (turn == order);
      test_same_peer();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("core_reset")) begin
      order = plan_index("core_reset");
      wait (turn == order);
      test_core_reset();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("far_reset")) begin
      order = plan_index("far_reset");
      wait (turn == order);
      bring_up();
      far_reset_phase(int'(seed % 4));
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("cfg_reset")) begin
      order = plan_index("cfg_reset");
      wait (turn == order);
      test_cfg_reset();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("registers")) begin
      order = plan_index("registers");
      wait (turn == order);
      test_registers();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("replay_stream")) begin
      order = plan_index("replay_stream");
      wait (turn == order);
      test_replay_stream();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("write_stream")) begin
      order = plan_index("write_stream");
      wait (turn == order);
      test_write_stream();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("far_held")) begin
      order = plan_index("far_held");
      wait (turn == order);
      test_far_held();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("lost_acks")) begin
      order = plan_index("lost_acks");
      wait (turn == order);
      test_lost_acks();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("cfg_reset_epoch")) begin
      order = plan_index("cfg_reset_epoch");
      wait (turn == order);
      test_cfg_reset_epoch();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("release_gaps")) begin
      order = plan_index("release_gaps");
      wait (turn == order);
      test_release_gaps();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("init_echo")) begin
      order = plan_index("init_echo");
      wait (turn == order);
      test_init_echo();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("replay_single")) begin
      order = plan_index("replay_single");
      wait (turn == order);
      test_replay_single();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("double_reset")) begin
      order = plan_index("double_reset");
      wait (turn == order);
      test_double_reset();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("tracker_refill")) begin
      order = plan_index("tracker_refill");
      wait (turn == order);
      test_tracker_refill();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("hold_walk")) begin
      order = plan_index("hold_walk");
      wait (turn == order);
      test_hold_walk();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("reset_fill")) begin
      order = plan_index("reset_fill");
      wait (turn == order);
      test_reset_fill();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("held_flits")) begin
      order = plan_index("held_flits");
      wait (turn == order);
      test_held_flits();
      next_test();
    end
  end

  `include "afq_tb_review_tracker.svh"
  `include "afq_tb_review_reset.svh"
  `include "afq_tb_review_late.svh"
  `include "afq_tb_review_release.svh"
  `include "afq_tb_mutants.svh"
  `include "afq_tb_timeout_ports.svh"
  `include "afq_tb_review_faults.svh"
  `include "afq_tb_review_rate.svh"
  // These two time their FENCE_TIMEOUT writes by the tracker's period count, read inside the design,
  // so they run on the RTL alone. Their port-level forms above are in the sign-off bench.
`ifdef AFQ_TB_WHITE_BOX
  `include "afq_tb_review_timeout.svh"
`endif

endmodule
