// Reset synchroniser: two flops, asserted and released on the clock.
module afq_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage;

  // Assertion is also taken on the clock, because no scan flop has an asynchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_async_n) begin
      stage <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_sync_n <= stage;
    end
  end

endmodule
