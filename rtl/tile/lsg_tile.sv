// Guard tile: decides the four access ports of one cluster against its guard entries.
module lsg_tile
  import lsg_pkg::*;
#(
  parameter int ENTRIES = GUARD_ENTRIES
) (
  input  logic                      clk,
  input  logic                      rst_n,                        // raw core reset, synchronized here
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,

  // CLUSTER EDGE
  input  logic [PORTS-1:0]          cluster_req_valid,
  output logic [PORTS-1:0]          cluster_req_ready,
  input  logic [PORTS*ADDR_W-1:0]   cluster_req_addr,
  input  logic [PORTS*CMD_W-1:0]    cluster_req_cmd,
  input  logic [PORTS*SOURCE_W-1:0] cluster_req_source,

  output logic [PORTS-1:0]          local_req_valid,
  input  logic [PORTS-1:0]          local_req_ready,
  output logic [PORTS*ADDR_W-1:0]   local_req_addr,
  output logic [PORTS*CMD_W-1:0]    local_req_cmd,
  output logic [PORTS*SOURCE_W-1:0] local_req_source,

  output logic                      cluster_rsp_valid,
  input  logic                      cluster_rsp_ready,
  output logic [1:0]                cluster_rsp_type,
  output logic [GRANULE_W-1:0]      cluster_rsp_addr,
  output logic [SOURCE_W-1:0]       cluster_rsp_source,

  input  logic                      cluster_ack_valid,
  output logic                      cluster_ack_ready,
  input  logic                      cluster_ack_type,
  input  logic [GRANULE_W-1:0]      cluster_ack_addr,

  // SPINE EDGE
  input  logic                      tile_enable,
  input  logic                      ports_closed,                 // BIST running or run since reset
  input  logic [GRANULE_W-1:0]      window_base,
  input  logic [GRANULE_W-1:0]      window_limit,

  input  logic                      guard_update_valid,
  input  logic [UPDATE_OP_W-1:0]    guard_update_op,
  input  logic [CHANNEL_W-1:0]      guard_update_release_channel,
  input  logic [CHANNEL_W-1:0]      guard_update_channel,
  input  logic                      guard_update_inbound,
  input  logic [GRANULE_W-1:0]      guard_update_base,
  input  logic [GRANULE_W-1:0]      guard_update_limit,
  output logic                      guard_ack_valid,
  output logic [CHANNEL_W-1:0]      guard_ack_channel,

  output logic                      dir_req_valid,
  output logic [1:0]                dir_req_type,
  output logic [GRANULE_W-1:0]      dir_req_addr,
  output logic [SOURCE_W-1:0]       dir_req_source,
  input  logic                      dir_req_credit,

  input  logic                      dir_rsp_valid,
  input  logic [1:0]                dir_rsp_type,
  input  logic [GRANULE_W-1:0]      dir_rsp_addr,
  input  logic [SOURCE_W-1:0]       dir_rsp_source,
  output logic                      dir_rsp_credit
);

  // RESET
  logic sync_rst_n;

  lsg_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(sync_rst_n)
  );

  // SPINE INPUT REGISTERS
  logic                 enable_q;
  logic                 open_q;
  logic [GRANULE_W-1:0] window_base_q;
  logic [GRANULE_W-1:0] window_limit_q;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      enable_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      enable_q <= tile_enable;
      open_q <= !ports_closed;
    end
  end

  always_ff @(posedge clk) begin
    window_base_q <= window_base;
    window_limit_q <= window_limit;
  end

  // GUARD TABLE
  logic [ENTRIES*GRANULE_W-1:0] entry_base;
  logic [ENTRIES*GRANULE_W-1:0] entry_limit;
  logic [ENTRIES-1:0]           entry_inbound;
  logic [ENTRIES-1:0]           entry_pending;
  logic                         release_now;
  logic                         narrow_now;
  logic                         cover_valid;
  logic [GRANULE_W-1:0]         cover_base;
  logic [GRANULE_W-1:0]         cover_limit;
  logic                         fence_set;
  logic [PORTS-1:0]             port_fence_any;

  lsg_guard_table #(
    .ENTRIES(ENTRIES)
  ) u_guard_table (
    .clk(clk),
    .rst_n(sync_rst_n),
    .scan_en(scan_en),
    .update_valid(guard_update_valid),
    .update_op(guard_update_op),
    .update_release_channel(guard_update_release_channel),
    .update_channel(guard_update_channel),
    .update_inbound(guard_update_inbound),
    .update_base(guard_update_base),
    .update_limit(guard_update_limit),
    .ack_valid(guard_ack_valid),
    .ack_channel(guard_ack_channel),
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
    .fence_any(|port_fence_any)
  );

  // ACCESS PORTS
  logic [PORTS-1:0]           redirect_request;
  logic [PORTS-1:0]           redirect_dir_only;
  logic [PORTS*2-1:0]         redirect_type;
  logic [PORTS*GRANULE_W-1:0] redirect_addr;
  logic [PORTS*SOURCE_W-1:0]  redirect_source;
  logic [PORTS-1:0]           redirect_grant;
  logic [PORTS-1:0][2:0]      port_evicts;
  logic [PORTS-1:0]           port_evict_sent;
  logic [1:0]                 ack_evicts;
  logic                       ack_evict_sent;

  lsg_tile_port #(
    .ENTRIES(ENTRIES)
  ) u_port_0 (
    .clk(clk),
    .rst_n(sync_rst_n),
    .scan_en(scan_en),
    .port_enable(enable_q),
    .req_valid(cluster_req_valid[0]),
    .req_ready(cluster_req_ready[0]),
    .req_addr(cluster_req_addr[0*ADDR_W +: ADDR_W]),
    .req_cmd(cluster_req_cmd[0*CMD_W +: CMD_W]),
    .req_source(cluster_req_source[0*SOURCE_W +: SOURCE_W]),
    .local_valid(local_req_valid[0]),
    .local_ready(local_req_ready[0]),
    .local_addr(local_req_addr[0*ADDR_W +: ADDR_W]),
    .local_cmd(local_req_cmd[0*CMD_W +: CMD_W]),
    .local_source(local_req_source[0*SOURCE_W +: SOURCE_W]),
    .entry_base(entry_base),
    .entry_limit(entry_limit),
    .entry_inbound(entry_inbound),
    .entry_pending(entry_pending),
    .cover_valid(cover_valid),
    .cover_base(cover_base),
    .cover_limit(cover_limit),
    .window_base(window_base_q),
    .window_limit(window_limit_q),
    .release_now(release_now),
    .narrow_now(narrow_now),
    .fence_set(fence_set),
    .fence_any(port_fence_any[0]),
    .redirect_request(redirect_request[0]),
    .redirect_dir_only(redirect_dir_only[0]),
    .redirect_type(redirect_type[0*2 +: 2]),
    .redirect_addr(redirect_addr[0*GRANULE_W +: GRANULE_W]),
    .redirect_source(redirect_source[0*SOURCE_W +: SOURCE_W]),
    .redirect_grant(redirect_grant[0]),
    .peer_evicts({1'b0, ack_evicts, port_evicts[3], port_evicts[2], port_evicts[1]}),
    .peer_evict_sent({ack_evict_sent, port_evict_sent[3], port_evict_sent[2], port_evict_sent[1]}),
    .evicts_held(port_evicts[0]),
    .evict_sent(port_evict_sent[0])
  );

  lsg_tile_port #(
    .ENTRIES(ENTRIES)
  ) u_port_1 (
    .clk(clk),
    .rst_n(sync_rst_n),
    .scan_en(scan_en),
    .port_enable(enable_q),
    .req_valid(cluster_req_valid[1]),
    .req_ready(cluster_req_ready[1]),
    .req_addr(cluster_req_addr[1*ADDR_W +: ADDR_W]),
    .req_cmd(cluster_req_cmd[1*CMD_W +: CMD_W]),
    .req_source(cluster_req_source[1*SOURCE_W +: SOURCE_W]),
    .local_valid(local_req_valid[1]),
    .local_ready(local_req_ready[1]),
    .local_addr(local_req_addr[1*ADDR_W +: ADDR_W]),
    .local_cmd(local_req_cmd[1*CMD_W +: CMD_W]),
    .local_source(local_req_source[1*SOURCE_W +: SOURCE_W]),
    .entry_base(entry_base),
    .entry_limit(entry_limit),
    .entry_inbound(entry_inbound),
    .entry_pending(entry_pending),
    .cover_valid(cover_valid),
    .cover_base(cover_base),
    .cover_limit(cover_limit),
    .window_base(window_base_q),
    .window_limit(window_limit_q),
    .release_now(release_now),
    .narrow_now(narrow_now),
    .fence_set(fence_set),
    .fence_any(port_fence_any[1]),
    .redirect_request(redirect_request[1]),
    .redirect_dir_only(redirect_dir_only[1]),
    .redirect_type(redirect_type[1*2 +: 2]),
    .redirect_addr(redirect_addr[1*GRANULE_W +: GRANULE_W]),
    .redirect_source(redirect_source[1*SOURCE_W +: SOURCE_W]),
    .redirect_grant(redirect_grant[1]),
    .peer_evicts({1'b0, ack_evicts, port_evicts[0], port_evicts[3], port_evicts[2]}),
    .peer_evict_sent({ack_evict_sent, port_evict_sent[0], port_evict_sent[3], port_evict_sent[2]}),
    .evicts_held(port_evicts[1]),
    .evict_sent(port_evict_sent[1])
  );

  lsg_tile_port #(
    .ENTRIES(ENTRIES)
  ) u_port_2 (
    .clk(clk),
    .rst_n(sync_rst_n),
    .scan_en(scan_en),
    .port_enable(enable_q),
    .req_valid(cluster_req_valid[2]),
    .req_ready(cluster_req_ready[2]),
    .req_addr(cluster_req_addr[2*ADDR_W +: ADDR_W]),
    .req_cmd(cluster_req_cmd[2*CMD_W +: CMD_W]),
    .req_source(cluster_req_source[2*SOURCE_W +: SOURCE_W]),
    .local_valid(local_req_valid[2]),
    .local_ready(local_req_ready[2]),
    .local_addr(local_req_addr[2*ADDR_W +: ADDR_W]),
    .local_cmd(local_req_cmd[2*CMD_W +: CMD_W]),
    .local_source(local_req_source[2*SOURCE_W +: SOURCE_W]),
    .entry_base(entry_base),
    .entry_limit(entry_limit),
    .entry_inbound(entry_inbound),
    .entry_pending(entry_pending),
    .cover_valid(cover_valid),
    .cover_base(cover_base),
    .cover_limit(cover_limit),
    .window_base(window_base_q),
    .window_limit(window_limit_q),
    .release_now(release_now),
    .narrow_now(narrow_now),
    .fence_set(fence_set),
    .fence_any(port_fence_any[2]),
    .redirect_request(redirect_request[2]),
    .redirect_dir_only(redirect_dir_only[2]),
    .redirect_type(redirect_type[2*2 +: 2]),
    .redirect_addr(redirect_addr[2*GRANULE_W +: GRANULE_W]),
    .redirect_source(redirect_source[2*SOURCE_W +: SOURCE_W]),
    .redirect_grant(redirect_grant[2]),
    .peer_evicts({1'b0, ack_evicts, port_evicts[1], port_evicts[0], port_evicts[3]}),
    .peer_evict_sent({ack_evict_sent, port_evict_sent[1], port_evict_sent[0], port_evict_sent[3]}),
    .evicts_held(port_evicts[2]),
    .evict_sent(port_evict_sent[2])
  );

  lsg_tile_port #(
    .ENTRIES(ENTRIES)
  ) u_port_3 (
    .clk(clk),
    .rst_n(sync_rst_n),
    .scan_en(scan_en),
    .port_enable(enable_q),
    .req_valid(cluster_req_valid[3]),
    .req_ready(cluster_req_ready[3]),
    .req_addr(cluster_req_addr[3*ADDR_W +: ADDR_W]),
    .req_cmd(cluster_req_cmd[3*CMD_W +: CMD_W]),
    .req_source(cluster_req_source[3*SOURCE_W +: SOURCE_W]),
    .local_valid(local_req_valid[3]),
    .local_ready(local_req_ready[3]),
    .local_addr(local_req_addr[3*ADDR_W +: ADDR_W]),
    .local_cmd(local_req_cmd[3*CMD_W +: CMD_W]),
    .local_source(local_req_source[3*SOURCE_W +: SOURCE_W]),
    .entry_base(entry_base),
    .entry_limit(entry_limit),
    .entry_inbound(entry_inbound),
    .entry_pending(entry_pending),
    .cover_valid(cover_valid),
    .cover_base(cover_base),
    .cover_limit(cover_limit),
    .window_base(window_base_q),
    .window_limit(window_limit_q),
    .release_now(release_now),
    .narrow_now(narrow_now),
    .fence_set(fence_set),
    .fence_any(port_fence_any[3]),
    .redirect_request(redirect_request[3]),
    .redirect_dir_only(redirect_dir_only[3]),
    .redirect_type(redirect_type[3*2 +: 2]),
    .redirect_addr(redirect_addr[3*GRANULE_W +: GRANULE_W]),
    .redirect_source(redirect_source[3*SOURCE_W +: SOURCE_W]),
    .redirect_grant(redirect_grant[3]),
    .peer_evicts({1'b0, ack_evicts, port_evicts[2], port_evicts[1], port_evicts[0]}),
    .peer_evict_sent({ack_evict_sent, port_evict_sent[2], port_evict_sent[1], port_evict_sent[0]}),
    .evicts_held(port_evicts[3]),
    .evict_sent(port_evict_sent[3])
  );

  // ACKNOWLEDGE CHANNEL
  // A skid register in front of the input register lets ready come from a register at one
  // acknowledge per cycle.
  logic                 ack_accept;
  logic                 ack_incoming;
  logic                 ack_incoming_type;
  logic [GRANULE_W-1:0] ack_incoming_addr;
  logic                 ack_load;
  logic                 ack_grant;

  logic                 ack_skid_valid;
  logic                 ack_skid_valid_next;
  logic                 ack_skid_type;
  logic [GRANULE_W-1:0] ack_skid_addr;

  logic                 ack_valid_q;
  logic                 ack_type_q;
  logic [GRANULE_W-1:0] ack_addr_q;
  logic [1:0]           ack_request_type;

  assign ack_accept = cluster_ack_valid & cluster_ack_ready;
  assign ack_incoming = ack_skid_valid | ack_accept;
  assign ack_incoming_type = ack_skid_valid ? ack_skid_type : cluster_ack_type;
  assign ack_incoming_addr = ack_skid_valid ? ack_skid_addr : cluster_ack_addr;
  assign ack_load = ack_incoming & (!ack_valid_q | ack_grant);
  assign ack_skid_valid_next = ack_incoming & !ack_load;

  // Ready ignores the CONTROL bit, so that a disabled cluster can still answer an invalidate.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      ack_skid_valid <= 1'b0;
      ack_valid_q <= 1'b0;
      ack_evicts <= 2'd0;
      cluster_ack_ready <= 1'b0;
    end else begin
      ack_skid_valid <= ack_skid_valid_next;
      ack_valid_q <= ack_load | (ack_valid_q & !ack_grant);
      ack_evicts <= ack_evicts + {1'b0, ack_accept & (cluster_ack_type == ACK_EVICT)} - {1'b0, ack_evict_sent};
      cluster_ack_ready <= open_q & !ack_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!ack_skid_valid) begin
      ack_skid_type <= cluster_ack_type;
      ack_skid_addr <= cluster_ack_addr;
    end
    if (ack_load) begin
      ack_type_q <= ack_incoming_type;
      ack_addr_q <= ack_incoming_addr;
    end
  end

  assign ack_request_type = (ack_type_q == ACK_INV_ACK) ? DIR_INV_ACK : DIR_EVICT;
  assign ack_evict_sent = ack_grant & (ack_type_q == ACK_EVICT);

  // DIRECTORY REQUESTS
  lsg_redirect_queue u_redirect_queue (
    .clk(clk),
    .rst_n(sync_rst_n),
    .request(redirect_request),
    .request_dir_only(redirect_dir_only),
    .request_type(redirect_type),
    .request_addr(redirect_addr),
    .request_source(redirect_source),
    .grant(redirect_grant),
    .ack_request(ack_valid_q),
    .ack_type(ack_request_type),
    .ack_addr(ack_addr_q),
    .ack_grant(ack_grant),
    .dir_req_valid(dir_req_valid),
    .dir_req_type(dir_req_type),
    .dir_req_addr(dir_req_addr),
    .dir_req_source(dir_req_source),
    .dir_req_credit(dir_req_credit)
  );

  // CLUSTER RESPONSE BUFFER
  // One slot per credit of the top, so a directory response is always written on arrival.
  localparam int RSP_DEPTH = DIR_RSP_CREDITS;

  logic [RSP_DEPTH-1:0] rsp_valid;
  logic [RSP_DEPTH-1:0] rsp_kept;
  logic [RSP_DEPTH-1:0] rsp_write;
  logic [1:0]           rsp_type [RSP_DEPTH];
  logic [GRANULE_W-1:0] rsp_addr [RSP_DEPTH];
  logic [SOURCE_W-1:0]  rsp_source [RSP_DEPTH];
  logic                 rsp_pop;

  assign rsp_pop = rsp_valid[0] & cluster_rsp_ready;
  assign rsp_kept = rsp_pop ? {1'b0, rsp_valid[RSP_DEPTH-1:1]} : rsp_valid;
  assign rsp_write = {RSP_DEPTH{dir_rsp_valid}} & ~rsp_kept & {rsp_kept[RSP_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      rsp_valid <= '0;
      dir_rsp_credit <= 1'b0;
    end else begin
      rsp_valid <= rsp_kept | rsp_write;
      dir_rsp_credit <= rsp_pop;
    end
  end

  for (genvar i = 0; i < RSP_DEPTH; i++) begin : g_rsp_slot
    localparam int ABOVE = (i < RSP_DEPTH - 1) ? i + 1 : i;

    always_ff @(posedge clk) begin
      if (rsp_write[i]) begin
        rsp_type[i] <= dir_rsp_type;
        rsp_addr[i] <= dir_rsp_addr;
        rsp_source[i] <= dir_rsp_source;
      end else if (rsp_pop) begin
        rsp_type[i] <= rsp_type[ABOVE];
        rsp_addr[i] <= rsp_addr[ABOVE];
        rsp_source[i] <= rsp_source[ABOVE];
      end
    end
  end

  assign cluster_rsp_valid = rsp_valid[0];
  assign cluster_rsp_type = rsp_type[0];
  assign cluster_rsp_addr = rsp_addr[0];
  assign cluster_rsp_source = rsp_source[0];

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
