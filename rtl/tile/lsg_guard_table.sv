// Guard entries and cover register of a tile, written by the top's guard updates, with the acknowledge of every arm.
module lsg_guard_table
  import lsg_pkg::*;
#(
  parameter int ENTRIES = GUARD_ENTRIES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // GUARD UPDATES
  input  logic                         update_valid,
  input  logic [UPDATE_OP_W-1:0]       update_op,
  input  logic [CHANNEL_W-1:0]         update_release_channel,
  input  logic [CHANNEL_W-1:0]         update_channel,
  input  logic                         update_inbound,
  input  logic [GRANULE_W-1:0]         update_base,
  input  logic [GRANULE_W-1:0]         update_limit,
  output logic                         ack_valid,
  output logic [CHANNEL_W-1:0]         ack_channel,

  // ENTRIES
  output logic [ENTRIES*GRANULE_W-1:0] entry_base,
  output logic [ENTRIES*GRANULE_W-1:0] entry_limit,
  output logic [ENTRIES-1:0]           entry_inbound,
  output logic [ENTRIES-1:0]           entry_pending,
  output logic                         release_now,          // entries or cover change at this edge
  output logic                         narrow_now,           // NARROW or UNCOVER lands at this edge

  // COVER
  output logic                         cover_valid,
  output logic [GRANULE_W-1:0]         cover_base,
  output logic [GRANULE_W-1:0]         cover_limit,

  // ARM FENCE
  output logic                         fence_set,            // one cycle, marks every access past T0
  input  logic                         fence_any
);

  localparam logic [1:0] ACK_IDLE = 2'd0;
  localparam logic [1:0] ACK_WAIT = 2'd1;                  // armed, fence not yet set
  localparam logic [1:0] ACK_COVERED = 2'd2;               // fence set, older accesses draining
  localparam logic [1:0] ACK_READY = 2'd3;

  // UPDATE INPUT REGISTER
  logic                   update_valid_q;
  logic [UPDATE_OP_W-1:0] update_op_q;
  logic [CHANNEL_W-1:0]   update_release_channel_q;
  logic [CHANNEL_W-1:0]   update_channel_q;
  logic                   update_inbound_q;
  logic [GRANULE_W-1:0]   update_base_q;
  logic [GRANULE_W-1:0]   update_limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_op_q <= update_op;
    update_release_channel_q <= update_release_channel;
    update_channel_q <= update_channel;
    update_inbound_q <= update_inbound;
    update_base_q <= update_base;
    update_limit_q <= update_limit;
  end

  // ENTRY SELECTION
  logic [CHANNEL_W-1:0] entry_channel [ENTRIES];
  logic                 arm;
  logic                 release_only;
  logic                 release_arm;
  logic                 cover_write;
  logic                 narrow;
  logic                 uncover;
  logic [ENTRIES-1:0]   release_match;
  logic [ENTRIES-1:0]   free_first;
  logic [ENTRIES-1:0]   arm_write;
  logic [ENTRIES-1:0]   release_clear;

  assign arm = update_valid_q & (update_op_q == UPDATE_ARM);
  assign release_only = update_valid_q & (update_op_q == UPDATE_RELEASE);
  assign release_arm = update_valid_q & (update_op_q == UPDATE_RELEASE_ARM);
  assign narrow = update_valid_q & (update_op_q == UPDATE_NARROW);
  assign cover_write = (update_valid_q & (update_op_q == UPDATE_COVER)) | narrow;
  assign uncover = update_valid_q & (update_op_q == UPDATE_UNCOVER);

  // COVER and UNCOVER wake parked accesses like a release, since a cover range can also narrow
  assign release_now = release_only | release_arm | cover_write | uncover;
  assign narrow_now = narrow | uncover;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign release_match[i] = entry_pending[i] & (entry_channel[i] == update_release_channel_q);
  end

  // lowest free entry
  assign free_first = ~entry_pending & (entry_pending + ENTRIES'(1));

  // RELEASE-ARM rearms the entry it frees with the queued successor
  assign arm_write = ({ENTRIES{arm}} & free_first) | ({ENTRIES{release_arm}} & release_match);
  assign release_clear = {ENTRIES{release_only}} & release_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_pending <= '0;
    end else begin
      entry_pending <= (entry_pending & ~release_clear) | arm_write;
    end
  end

  // ENTRY REGISTERS
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 entry_clk;
    logic [GRANULE_W-1:0] base;
    logic [GRANULE_W-1:0] limit;
    logic [CHANNEL_W-1:0] channel;
    logic                 inbound;

    lsg_clock_gate u_clock_gate (
      .clk(clk),
      .enable(arm_write[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      base <= update_base_q;
      limit <= update_limit_q;
      channel <= update_channel_q;
      inbound <= update_inbound_q;
    end

    assign entry_base[i*GRANULE_W +: GRANULE_W] = base;
    assign entry_limit[i*GRANULE_W +: GRANULE_W] = limit;
    assign entry_inbound[i] = inbound;
    assign entry_channel[i] = channel;
  end

  // COVER REGISTER
  logic cover_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cover_valid <= 1'b0;
    end else begin
      cover_valid <= (cover_valid & !uncover) | cover_write;
    end
  end

  lsg_clock_gate u_cover_gate (
    .clk(clk),
    .enable(cover_write),
    .scan_en(scan_en),
    .gated_clk(cover_clk)
  );

  always_ff @(posedge cover_clk) begin
    cover_base <= update_base_q;
    cover_limit <= update_limit_q;
  end

  // ARM ACKNOWLEDGE
  // The fence marks every access that has passed its compare. Arms written before the fence
  // was set are acknowledged once no marked access is left on its way to the local store.
  // fence_set is a registered one-cycle pulse because it reaches every stage of the four ports.
  logic [1:0]           ack_state [ENTRIES];
  logic [ENTRIES-1:0]   ack_waiting;
  logic [ENTRIES-1:0]   ack_covered;
  logic [ENTRIES-1:0]   ack_ready;
  logic [ENTRIES-1:0]   ack_send;
  logic [CHANNEL_W-1:0] ack_channel_next;
  logic                 fence_active;
  logic                 fence_done;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_ack_state
    assign ack_waiting[i] = (ack_state[i] == ACK_WAIT);
    assign ack_covered[i] = (ack_state[i] == ACK_COVERED);
    assign ack_ready[i] = (ack_state[i] == ACK_READY);
  end

  assign fence_done = fence_active & !fence_any;

  // lowest ready entry, one acknowledge per cycle
  assign ack_send = ack_ready & (~ack_ready + ENTRIES'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_set <= 1'b0;
      fence_active <= 1'b0;
      ack_valid <= 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        ack_state[i] <= ACK_IDLE;
      end
    end else begin
      fence_set <= !fence_set & !fence_active & (|ack_waiting);
      fence_active <= fence_set | (fence_active & fence_any);
      ack_valid <= |ack_ready;
      for (int i = 0; i < ENTRIES; i++) begin
        if (arm_write[i]) begin
          ack_state[i] <= ACK_WAIT;
        end else if (fence_set & ack_waiting[i]) begin
          ack_state[i] <= ACK_COVERED;
        end else if (fence_done & ack_covered[i]) begin
          ack_state[i] <= ACK_READY;
        end else if (ack_send[i]) begin
          ack_state[i] <= ACK_IDLE;
        end
      end
    end
  end

  always_comb begin
    ack_channel_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      ack_channel_next = ack_channel_next | ({CHANNEL_W{ack_send[i]}} & entry_channel[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (|ack_ready) begin
      ack_channel <= ack_channel_next;
    end
  end

endmodule
