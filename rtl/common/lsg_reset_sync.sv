// Reset synchronizer of one clock domain, bypassed in test mode.
module lsg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced;

  lsg_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .async_in(rst_n_in),
    .sync_out(synced)
  );

  // Scan controls the reset directly, so the synchronizer does not hide it from the tester.
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
