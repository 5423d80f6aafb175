// Reset synchroniser whose output never asserts, so the register block keeps its unknown start state.
module afq_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  assign rst_sync_n = 1'b1;

endmodule
