// Minimum core reset of a tile's guard table, from any start state.
module guard_reset
  import lsg_pkg::*;
#(
  parameter int RESET_CYCLES = 20
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   update_valid,
  input  logic [UPDATE_OP_W-1:0] update_op,
  input  logic [CHANNEL_W-1:0]   update_release_channel,
  input  logic [CHANNEL_W-1:0]   update_channel,
  input  logic                   update_inbound,
  input  logic [GRANULE_W-1:0]   update_base,
  input  logic [GRANULE_W-1:0]   update_limit,
  input  logic                   fence_any
);

  // SYNCHRONIZER AND TABLE
  logic sync_rst_n;

  lsg_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(sync_rst_n)
  );

  logic                               ack_valid;
  logic [CHANNEL_W-1:0]               ack_channel;
  logic [GUARD_ENTRIES*GRANULE_W-1:0] entry_base;
  logic [GUARD_ENTRIES*GRANULE_W-1:0] entry_limit;
  logic [GUARD_ENTRIES-1:0]           entry_inbound;
  logic [GUARD_ENTRIES-1:0]           entry_pending;
  logic                               release_now;
  logic                               narrow_now;
  logic                               cover_valid;
  logic [GRANULE_W-1:0]               cover_base;
  logic [GRANULE_W-1:0]               cover_limit;
  logic                               fence_set;

  lsg_guard_table u_guard_table (
    .clk(clk),
    .rst_n(sync_rst_n),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_op(update_op),
    .update_release_channel(update_release_channel),
    .update_channel(update_channel),
    .update_inbound(update_inbound),
    .update_base(update_base),
    .update_limit(update_limit),
    .ack_valid(ack_valid),
    .ack_channel(ack_channel),
    .entry_base(entry_base),
    .entry_limit(entry_limit),
    .entry_inbound(entry_inbound),
    .entry_pending(entry_pending),
    .release_now(release_now),
    .narrow_now(narrow_now),
    .cover_valid(cover_valid),
    .cover_base(cover_base),
    .cover_limit(cover_limit),
    .fence_set(fence_set),
    .fence_any(fence_any)
  );

  // RESET WINDOW
  logic [5:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 6'd63) begin
      edges <= edges + 6'd1;
    end
  end

  always_comb begin
    if (edges < 6'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
    assume (!test_mode);
  end

  // STATE AFTER THE RESET
  // The synchronizer delays the reset by two edges, so the table resets at edges 3 to
  // RESET_CYCLES + 2 and is checked just after the last of them.
  always_comb begin
    if (edges == 6'(RESET_CYCLES + 2)) begin
      for (int i = 0; i < GUARD_ENTRIES; i++) begin
        assert (u_guard_table.ack_state[i] == 2'd0);
      end
      assert (!fence_set && !u_guard_table.fence_active && !ack_valid);
      assert (entry_pending == '0 && !cover_valid && !u_guard_table.update_valid_q);
    end
    cover (edges == 6'(RESET_CYCLES + 2));
  end

endmodule
