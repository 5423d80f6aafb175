// Core-clock registers, link event counters and the core end of the register bridge.
module afq_core_regs
  import afq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // BRIDGE
  input  logic                 bus_req,
  input  logic                 bus_write,
  input  logic [5:0]           bus_addr,     // word index from 0x100
  input  logic [31:0]          bus_wdata,
  input  logic [3:0]           bus_wstrb,
  output logic                 bus_ack,
  output logic [31:0]          bus_rdata,
  output logic                 core_up,

  // EPOCH
  input  logic                 cfg_epoch,
  input  logic [1:0]           cfg_session_base,
  output logic                 epoch,
  output logic [1:0]           session_base,
  input  logic                 cfg_write_hold,
  input  logic                 cfg_atomic_hold,
  output logic                 write_hold,
  output logic                 atomic_hold,

  // CONTROL AND STATUS
  output logic [TIMEOUT_W-1:0] replay_timeout,
  output logic [15:0]          head_wait,
  output logic [15:0]          fence_timeout,
  input  logic [3:0]           link_up,
  input  logic [6:0]           used_entries,
  input  logic [10:0]          held_atomics,
  input  logic [3:0]           dropped_acks,
  input  logic [3:0]           crc_error,
  input  logic [3:0]           nak_sent,
  input  logic [3:0]           replay_nak,
  input  logic [3:0]           replay_timer,
  input  logic                 head_overdue,
  input  logic                 expired_any,
  input  logic [5:0]           expired_entries,
  input  logic                 discarded
);

  localparam logic [5:0] ADDR_TIMEOUT = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_DROPPED = 6'h02;
  localparam logic [5:0] ADDR_HEAD_WAIT = 6'h03;
  localparam logic [5:0] ADDR_FENCE_TIMEOUT = 6'h14;
  localparam logic [5:0] ADDR_EXPIRED = 6'h15;
  localparam logic [5:0] ADDR_DISCARDED = 6'h16;

  localparam logic [15:0] HEAD_WAIT_RESET = 16'd4096;
  localparam logic [15:0] FENCE_TIMEOUT_RESET = 16'd16384;

  // STATE
  // The epoch and the session base follow EPOCH for as long as the core is in reset and is frozen when it leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      epoch <= cfg_epoch;
      session_base <= cfg_session_base;
    end else begin
      core_up <= 1'b1;
    end
  end

  // The holds after a core reset are taken from EPOCH[4:3] in every cycle, because they end while the core runs.
  always_ff @(posedge clk) begin
    write_hold <= cfg_write_hold;
    atomic_hold <= cfg_atomic_hold;
  end

  // EVENT COUNTERS
  logic [15:0]          dropped_count;
  logic [3:0][3:0][15:0] link_count;     // link i: CRC, NAKS, REPLAYS, TIMEOUTS
  logic [15:0]          expired_count;
  logic [15:0]          discarded_count;
  logic [16:0]          dropped_sum;
  logic [16:0]          expired_sum;

  assign dropped_sum = {1'b0, dropped_count} + 17'(dropped_acks);
  assign expired_sum = {1'b0, expired_count} + 17'(expired_entries);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
      expired_count <= '0;
      discarded_count <= '0;
      link_count <= '0;
    end else begin
      dropped_count <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
      expired_count <= expired_sum[16] ? 16'hFFFF : expired_sum[15:0];
      if (discarded && discarded_count != 16'hFFFF) begin
        discarded_count <= discarded_count + 16'd1;
      end
      for (int i = 0; i < 4; i++) begin
        logic [3:0] event_now;
        event_now = {replay_timer[i], replay_nak[i], nak_sent[i], crc_error[i]};
        for (int k = 0; k < 4; k++) begin
          if (event_now[k] && link_count[i][k] != 16'hFFFF) begin
            link_count[i][k] <= link_count[i][k] + 16'd1;
          end
        end
      end
    end
  end

  // BRIDGE ACCESS
  // A request is served once, on the first core edge that sees it; the acknowledgment then
  // follows the request level so that the slower register clock sees it at its next edge.
  logic        access;
  logic [5:0]  link_word;
  logic [31:0] read_word;
  logic        unused_bits;

  assign unused_bits = ^{bus_wdata[31:16], bus_wstrb[3:2], link_word[5:4]};

  assign access = bus_req && !bus_ack;
  assign link_word = bus_addr - 6'h04;

  always_comb begin
    read_word = '0;
    case (bus_addr)
      ADDR_TIMEOUT:       read_word = 32'(replay_timeout);
      ADDR_STATUS:        read_word = {3'd0, expired_any, head_overdue, held_atomics, 1'b0, used_entries, 4'd0,
                                       link_up};
      ADDR_DROPPED:       read_word = {16'd0, dropped_count};
      ADDR_HEAD_WAIT:     read_word = {16'd0, head_wait};
      ADDR_FENCE_TIMEOUT: read_word = {16'd0, fence_timeout};
      ADDR_EXPIRED:       read_word = {16'd0, expired_count};
      ADDR_DISCARDED:     read_word = {16'd0, discarded_count};
      default: begin
        if (bus_addr >= 6'h04 && bus_addr <= 6'h13) begin
          read_word = {16'd0, link_count[link_word[3:2]][link_word[1:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
      replay_timeout <= TIMEOUT_RESET;
      head_wait <= HEAD_WAIT_RESET;
      fence_timeout <= FENCE_TIMEOUT_RESET;
    end else begin
      bus_ack <= bus_req;
      if (access && bus_write && bus_addr == ADDR_TIMEOUT) begin
        if (bus_wstrb[0]) begin
          replay_timeout[7:0] <= bus_wdata[7:0];
        end
        if (bus_wstrb[1]) begin
          replay_timeout[11:8] <= bus_wdata[11:8];
        end
      end
      if (access && bus_write && bus_addr == ADDR_HEAD_WAIT) begin
        if (bus_wstrb[0]) begin
          head_wait[7:0] <= bus_wdata[7:0];
        end
        if (bus_wstrb[1]) begin
          head_wait[15:8] <= bus_wdata[15:8];
        end
      end
      if (access && bus_write && bus_addr == ADDR_FENCE_TIMEOUT) begin
        if (bus_wstrb[0]) begin
          fence_timeout[7:0] <= bus_wdata[7:0];
        end
        if (bus_wstrb[1]) begin
          fence_timeout[15:8] <= bus_wdata[15:8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      bus_rdata <= bus_write ? 32'd0 : read_word;
    end
  end

endmodule
