// Four-entry queue for new flits that arrive while a replay holds the transmitter.
module afq_link_queue
  import afq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               clear,

  input  logic               push,
  input  logic [FLIT_W-1:0]  push_flit,
  input  logic               pop,
  output logic               head_valid,
  output logic [FLIT_W-1:0]  head_flit,

  output logic [3:0]         held_kind0,
  output logic [3:0]         held_kind1,
  output logic [3:0]         held_kind2,
  output logic [3:0]         held_kind3,
  output logic [2:0]         count
);

  localparam int DEPTH = 4;

  // Entries shift toward entry 0 on a pop, so the head needs no read multiplexer.
  logic [DEPTH-1:0]  used;
  logic [1:0]        kind [DEPTH];
  logic [FLIT_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0]  entry_clk;
  logic [DEPTH-1:0]  shift_in;
  logic [DEPTH-1:0]  write_here;
  logic [DEPTH-1:0]  load;

  // ENTRY STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [FLIT_W-1:0] flit_q;
    logic [FLIT_W-1:0] next_flit;
    logic [1:0]        next_kind;
    logic              next_used;

    if (i < DEPTH - 1) begin : g_shift
      assign shift_in[i] = pop && used[i+1];
      assign next_flit = shift_in[i] ? entry[i+1] : push_flit;
      assign next_kind = shift_in[i] ? kind[i+1] : push_flit[KIND_LSB +: 2];
      assign next_used = pop ? (used[i+1] || write_here[i]) : (used[i] || write_here[i]);
    end else begin : g_last
      assign shift_in[i] = 1'b0;
      assign next_flit = push_flit;
      assign next_kind = push_flit[KIND_LSB +: 2];
      assign next_used = pop ? write_here[i] : (used[i] || write_here[i]);
    end

    assign write_here[i] = push && (pop ? (count == 3'(i + 1)) : (count == 3'(i)));
    assign load[i] = shift_in[i] || write_here[i];

    afq_clock_gate u_cg_entry (
      .clk     (clk),
      .en      (load[i]),
      .test_en (test_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      flit_q <= next_flit;
    end

    assign entry[i] = flit_q;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        used[i] <= 1'b0;
      end else begin
        used[i] <= next_used;
      end
      if (load[i]) begin
        kind[i] <= next_kind;
      end
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign head_valid = used[0];
  assign head_flit = entry[0];

  // HELD FLITS BY KIND
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      held_kind0[i] = used[i] && kind[i] == KIND_WRITE;
      held_kind1[i] = used[i] && kind[i] == KIND_ATOMIC;
      held_kind2[i] = used[i] && kind[i] == KIND_DATA;
      held_kind3[i] = used[i] && kind[i] == KIND_ACK;
    end
  end

endmodule
