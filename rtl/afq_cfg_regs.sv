// AXI4-Lite slave, register-clock registers and the core reset monitor.
module afq_cfg_regs
  import afq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_early_n,    // register reset from its synchroniser, ahead of rst_n

  // AXI4-LITE
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [11:0]            axil_awaddr,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  output logic [1:0]             axil_bresp,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  input  logic [11:0]            axil_araddr,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,

  // BRIDGE
  output logic                   bus_req,
  output logic                   bus_write,
  output logic [5:0]             bus_addr,
  output logic [31:0]            bus_wdata,
  output logic [3:0]             bus_wstrb,
  input  logic                   bus_ack,
  input  logic [31:0]            bus_rdata,
  input  logic                   core_up,

  // CORE RESET MONITOR
  input  logic                   core_run,       // core_rst_n synchronised to this clock
  input  logic [39:0]            unacked,
  input  logic [3:0]             unsent_flits,   // in the distributor, not yet in a partition
  input  logic [6:0]             used_entries,
  input  logic [10:0]            held_atomics,

  // TO THE CORE
  output logic                   epoch,
  output logic [1:0]             session_base,   // advances at every core reset
  output logic                   write_hold,     // EPOCH[3]
  output logic                   atomic_hold,    // EPOCH[4]
  output logic [4*RX_SIZE_W-1:0] rx_size
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] BLOCK_ID = 32'h4146_5101;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_SCRATCH = 10'h001;
  localparam logic [9:0] ADDR_RX_SIZE = 10'h004;         // to 0x007
  localparam logic [9:0] ADDR_EPOCH = 10'h008;
  localparam logic [9:0] ADDR_CORE_RESETS = 10'h009;
  localparam logic [9:0] ADDR_LOST_FLITS = 10'h00A;
  localparam logic [9:0] ADDR_LOST_ENTRIES = 10'h00B;
  localparam logic [9:0] ADDR_LOST_ATOMICS = 10'h00C;
  localparam logic [9:0] ADDR_ACK_LIFETIME = 10'h00D;

  localparam logic [15:0] ACK_LIFETIME_RESET = 16'd8192;

  // REGISTERS
  logic [31:0]                scratch;
  logic [3:0][RX_SIZE_W-1:0]  rx_size_q;
  logic [15:0]                core_resets;
  logic [15:0]                lost_flits;
  logic [15:0]                lost_entries;
  logic [15:0]                lost_atomics;
  logic [15:0]                ack_lifetime;
  logic [15:0]                since_reset;    // cycles since the last core reset began, saturating
  logic                       recent;         // less than ACK_LIFETIME since then

  assign rx_size = rx_size_q;

  // The core depends on the epoch, the session count and the buffer sizes, so those registers are
  // reset only when the core is in reset too. EPOCH is cleared from the register reset's
  // synchroniser on, so that it changes as early as a core reset would step it.
  logic full_rst_n;
  logic epoch_rst_n;

  assign full_rst_n = rst_n || core_run;
  assign epoch_rst_n = rst_early_n || core_run;

  // ADDRESS DECODE
  logic [9:0] word;
  logic       unused_byte_address;
  logic       core_space;
  logic       core_hit;
  logic       cfg_hit;

  assign unused_byte_address = ^{axil_awaddr[1:0], axil_araddr[1:0]};

  always_comb begin
    core_space = word[9:6] == 4'h1;
    core_hit = core_space && word[5:0] <= 6'h16;
    cfg_hit = word == ADDR_ID || word == ADDR_SCRATCH || (word >= ADDR_RX_SIZE && word <= ADDR_ACK_LIFETIME);
  end

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (word)
      ADDR_ID:           read_word = BLOCK_ID;
      ADDR_SCRATCH:      read_word = scratch;
      ADDR_EPOCH:        read_word = {27'd0, atomic_hold, write_hold, session_base, epoch};
      ADDR_CORE_RESETS:  read_word = {16'd0, core_resets};
      ADDR_LOST_FLITS:   read_word = {16'd0, lost_flits};
      ADDR_LOST_ENTRIES: read_word = {16'd0, lost_entries};
      ADDR_LOST_ATOMICS: read_word = {16'd0, lost_atomics};
      ADDR_ACK_LIFETIME: read_word = {16'd0, ack_lifetime};
      default: begin
        if (word[9:2] == ADDR_RX_SIZE[9:2]) begin
          read_word = 32'(rx_size_q[word[1:0]]);
        end
      end
    endcase
  end

  // TRANSACTION STATE
  typedef enum logic [2:0] {
    IDLE,
    READ_ACCEPT,
    WRITE_ACCEPT,
    CORE_ACCESS,
    READ_RESPONSE,
    WRITE_RESPONSE
  } state_t;

  state_t      state;
  logic        writing;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        cfg_write;

  assign cfg_write = state == WRITE_ACCEPT && cfg_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (axil_arvalid) begin
            state <= READ_ACCEPT;
            axil_arready <= 1'b1;
          end else if (axil_awvalid && axil_wvalid) begin
            state <= WRITE_ACCEPT;
            axil_awready <= 1'b1;
            axil_wready <= 1'b1;
          end
        end

        READ_ACCEPT: begin
          axil_arready <= 1'b0;
          if (core_hit && core_up) begin
            state <= CORE_ACCESS;
          end else begin
            state <= READ_RESPONSE;
            axil_rvalid <= 1'b1;
          end
        end

        WRITE_ACCEPT: begin
          axil_awready <= 1'b0;
          axil_wready <= 1'b0;
          if (core_hit && core_up) begin
            state <= CORE_ACCESS;
          end else begin
            state <= WRITE_RESPONSE;
            axil_bvalid <= 1'b1;
          end
        end

        // A core reset during the access ends it with SLVERR, since no acknowledgment will come.
        CORE_ACCESS: begin
          if (bus_req && bus_ack) begin
            bus_req <= 1'b0;
            state <= writing ? WRITE_RESPONSE : READ_RESPONSE;
            axil_bvalid <= writing;
            axil_rvalid <= !writing;
          end else if (!core_up) begin
            bus_req <= 1'b0;
            state <= writing ? WRITE_RESPONSE : READ_RESPONSE;
            axil_bvalid <= writing;
            axil_rvalid <= !writing;
          end else if (!bus_ack) begin
            bus_req <= 1'b1;
          end
        end

        READ_RESPONSE: begin
          if (axil_rready) begin
            state <= IDLE;
            axil_rvalid <= 1'b0;
          end
        end

        WRITE_RESPONSE: begin
          if (axil_bready) begin
            state <= IDLE;
            axil_bvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TRANSACTION DATA
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (axil_arvalid) begin
        word <= axil_araddr[11:2];
        writing <= 1'b0;
      end else begin
        word <= axil_awaddr[11:2];
        writing <= 1'b1;
      end
      wdata <= axil_wdata;
      wstrb <= axil_wstrb;
    end
  end

  // Responses are reset so that no response output is unknown after reset; the data needs none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_rresp <= RESP_OKAY;
      axil_bresp <= RESP_OKAY;
    end else begin
      case (state)
        READ_ACCEPT: begin
          if (core_hit) begin
            axil_rresp <= RESP_SLVERR;
          end else begin
            axil_rresp <= cfg_hit ? RESP_OKAY : RESP_DECERR;
          end
        end
        WRITE_ACCEPT: begin
          axil_bresp <= core_hit ? RESP_SLVERR : (cfg_hit ? RESP_OKAY : RESP_DECERR);
        end
        CORE_ACCESS: begin
          if (bus_req && bus_ack) begin
            axil_rresp <= RESP_OKAY;
            axil_bresp <= RESP_OKAY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      READ_ACCEPT: begin
        axil_rdata <= core_hit ? '0 : read_word;
      end
      CORE_ACCESS: begin
        if (bus_req && bus_ack) begin
          axil_rdata <= bus_rdata;
        end
      end
      default: begin
      end
    endcase
  end

  assign bus_write = writing;
  assign bus_addr = word[5:0];
  assign bus_wdata = wdata;
  assign bus_wstrb = wstrb;

  // CORE RESET MONITOR
  // The occupancies are sampled at every edge. The sample that is added at the edge after
  // core_run falls was taken at the edge where it fell, at most four core cycles after the
  // core's own synchroniser saw the reset. The core's reset pipeline reaches its units one
  // cycle later than that, so the sample still holds what was in use when the reset began.
  // The lanes take no request after the first edge that sees the reset, so every request they
  // took is still in flight in the core cycle that the sample describes.
  logic        run_seen;
  logic        core_stop;
  logic        reset_start;
  logic [39:0] unacked_sample;
  logic [3:0]  unsent_sample;
  logic [6:0]  entries_sample;
  logic [10:0] atomics_sample;
  logic [12:0] flits_sample;
  logic [16:0] flits_sum;
  logic [16:0] entries_sum;
  logic [16:0] atomics_sum;

  always_ff @(posedge clk) begin
    unacked_sample <= unacked;
    unsent_sample <= unsent_flits;
    entries_sample <= used_entries;
    atomics_sample <= held_atomics;
  end

  // run_seen has no reset, so that a core reset beginning inside a register reset is seen too. Only
  // one that begins outside it is counted and steps EPOCH.
  always_ff @(posedge clk) begin
    run_seen <= core_run;
  end

  assign core_stop = run_seen && !core_run;
  assign reset_start = core_stop && rst_early_n;
  assign flits_sample = 13'(unacked_sample[9:0]) + 13'(unacked_sample[19:10])
                      + 13'(unacked_sample[29:20]) + 13'(unacked_sample[39:30]) + 13'(unsent_sample);
  assign flits_sum = {1'b0, lost_flits} + 17'(flits_sample);
  assign entries_sum = {1'b0, lost_entries} + 17'(entries_sample);
  assign atomics_sum = {1'b0, lost_atomics} + 17'(atomics_sample);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_flits <= '0;
      lost_entries <= '0;
      lost_atomics <= '0;
    end else if (reset_start) begin
      lost_flits <= flits_sum[16] ? 16'hFFFF : flits_sum[15:0];
      lost_entries <= entries_sum[16] ? 16'hFFFF : entries_sum[15:0];
      lost_atomics <= atomics_sum[16] ? 16'hFFFF : atomics_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!epoch_rst_n) begin
      epoch <= 1'b0;
      session_base <= 2'd0;
      core_resets <= '0;
    end else if (reset_start) begin
      epoch <= !epoch;
      session_base <= session_base + 2'd1;
      if (core_resets != 16'hFFFF) begin
        core_resets <= core_resets + 16'd1;
      end
    end
  end

  // HOLDS AFTER A CORE RESET
  // Acknowledgments of writes accepted before a core reset can arrive until ACK_LIFETIME after it
  // began. Meanwhile atomics are held if writes were outstanding then, and writes are held if the
  // reset was close to the one before or EPOCH has been cleared since, because the epoch may then
  // be one that those acknowledgments carry.
  // These registers have no reset. A reset of both domains must not end a hold that its own core
  // reset began, and it cannot be told from a power-on. The last branch clears them at power-on
  // within ACK_LIFETIME.
  always_ff @(posedge clk) begin
    if (core_stop) begin
      since_reset <= 16'd1;
    end else if (since_reset != 16'hFFFF) begin
      since_reset <= since_reset + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_stop) begin
      recent <= 1'b1;
      write_hold <= recent;
      atomic_hold <= atomic_hold || entries_sample != '0;
    end else if (since_reset < ack_lifetime) begin
      if (!epoch_rst_n && recent) begin
        write_hold <= 1'b1;
      end
    end else begin
      recent <= 1'b0;
      write_hold <= 1'b0;
      atomic_hold <= 1'b0;
    end
  end

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (cfg_write && word == ADDR_SCRATCH) begin
      for (int b = 0; b < 4; b++) begin
        if (wstrb[b]) begin
          scratch[8*b +: 8] <= wdata[8*b +: 8];
        end
      end
    end
  end

  // A write still in progress when a register reset begins is abandoned here too.
  always_ff @(posedge clk) begin
    if (!full_rst_n) begin
      for (int v = 0; v < 4; v++) begin
        rx_size_q[v] <= RX_SIZE_RESET;
      end
      ack_lifetime <= ACK_LIFETIME_RESET;
    end else if (cfg_write && rst_n) begin
      if (word[9:2] == ADDR_RX_SIZE[9:2]) begin
        if (wstrb[0]) begin
          rx_size_q[word[1:0]][7:0] <= wdata[7:0];
        end
        if (wstrb[1]) begin
          rx_size_q[word[1:0]][9:8] <= wdata[9:8];
        end
      end
      if (word == ADDR_ACK_LIFETIME) begin
        if (wstrb[0]) begin
          ack_lifetime[7:0] <= wdata[7:0];
        end
        if (wstrb[1]) begin
          ack_lifetime[15:8] <= wdata[15:8];
        end
      end
    end
  end

endmodule
