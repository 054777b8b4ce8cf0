// Clock of the guard table's reset proof, one phase a solver step.
module guard_reset_top (
  input        rst_n,
  input        test_mode,
  input        scan_en,
  input        update_valid,
  input  [2:0] update_op,
  input  [5:0] update_release_channel,
  input  [5:0] update_channel,
  input        update_inbound,
  input [25:0] update_base,
  input [25:0] update_limit,
  input        fence_any
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  guard_reset u_proof (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_op(update_op),
    .update_release_channel(update_release_channel),
    .update_channel(update_channel),
    .update_inbound(update_inbound),
    .update_base(update_base),
    .update_limit(update_limit),
    .fence_any(fence_any)
  );

endmodule
