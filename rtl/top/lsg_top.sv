// Local-store guard and fallback directory: eight guard tiles around the shared spine.
module lsg_top
  import lsg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            reg_clk,
  input  logic                            reg_rst_n,
  input  logic                            tck,
  input  logic                            trst_n,
  input  logic                            tms,
  input  logic                            tdi,
  output logic                            tdo,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [7:0]                      scan_in,
  output logic [7:0]                      scan_out,

  // CLUSTERS, bits of cluster t together
  input  logic [TILES*PORTS-1:0]          cluster_req_valid,
  output logic [TILES*PORTS-1:0]          cluster_req_ready,
  input  logic [TILES*PORTS*ADDR_W-1:0]   cluster_req_addr,
  input  logic [TILES*PORTS*CMD_W-1:0]    cluster_req_cmd,
  input  logic [TILES*PORTS*SOURCE_W-1:0] cluster_req_source,

  output logic [TILES*PORTS-1:0]          local_req_valid,
  input  logic [TILES*PORTS-1:0]          local_req_ready,
  output logic [TILES*PORTS*ADDR_W-1:0]   local_req_addr,
  output logic [TILES*PORTS*CMD_W-1:0]    local_req_cmd,
  output logic [TILES*PORTS*SOURCE_W-1:0] local_req_source,

  output logic [TILES-1:0]                cluster_rsp_valid,
  input  logic [TILES-1:0]                cluster_rsp_ready,
  output logic [TILES*2-1:0]              cluster_rsp_type,
  output logic [TILES*GRANULE_W-1:0]      cluster_rsp_addr,
  output logic [TILES*SOURCE_W-1:0]       cluster_rsp_source,

  input  logic [TILES-1:0]                cluster_ack_valid,
  output logic [TILES-1:0]                cluster_ack_ready,
  input  logic [TILES-1:0]                cluster_ack_type,
  input  logic [TILES*GRANULE_W-1:0]      cluster_ack_addr,

  // DMA ENGINE
  input  logic                            dma_msg_valid,
  output logic                            dma_msg_ready,
  input  logic [63:0]                     dma_msg_data,
  output logic                            dma_ack_valid,
  input  logic                            dma_ack_ready,
  output logic [DMA_CHANNEL_W-1:0]        dma_ack_channel,

  // NOC DIRECTORY LINK
  output logic                            noc_tx_valid,
  output logic [FLIT_W-1:0]               noc_tx_flit,
  input  logic                            noc_tx_credit,
  input  logic                            noc_rx_valid,
  input  logic [FLIT_W-1:0]               noc_rx_flit,
  output logic                            noc_rx_credit,

  // REGISTER PORT
  input  logic                            reg_port_req,
  input  logic                            reg_port_write,
  input  logic [15:0]                     reg_port_addr,
  input  logic [31:0]                     reg_port_wdata,
  output logic                            reg_port_ack,
  output logic [31:0]                     reg_port_rdata,
  output logic                            reg_port_error
);

  // RESETS
  logic                          core_rst_n;
  logic                          port_rst_n;
  logic                          tap_rst_n;
  logic                          tap_core_rst_n;                 // trst_n in the clk domain

  // SPINE
  logic [TILES-1:0]              tile_enable;
  logic [TILES-1:0]              control_enable;
  logic [TILES*GRANULE_W-1:0]    window_base;
  logic [TILES*GRANULE_W-1:0]    window_limit;

  logic [TILES-1:0]              guard_update_valid;
  logic [TILES*UPDATE_OP_W-1:0]  guard_update_op;
  logic [TILES*CHANNEL_W-1:0]    guard_update_release_channel;
  logic [TILES*CHANNEL_W-1:0]    guard_update_channel;
  logic [TILES-1:0]              guard_update_inbound;
  logic [TILES*GRANULE_W-1:0]    guard_update_base;
  logic [TILES*GRANULE_W-1:0]    guard_update_limit;
  logic [TILES-1:0]              guard_ack_valid;
  logic [TILES*CHANNEL_W-1:0]    guard_ack_channel;

  logic [TILES-1:0]              dir_req_valid;
  logic [TILES*2-1:0]            dir_req_type;
  logic [TILES*GRANULE_W-1:0]    dir_req_addr;
  logic [TILES*SOURCE_W-1:0]     dir_req_source;
  logic [TILES-1:0]              dir_req_credit;
  logic [TILES-1:0]              dir_rsp_valid;
  logic [TILES*2-1:0]            dir_rsp_type;
  logic [TILES*GRANULE_W-1:0]    dir_rsp_addr;
  logic [TILES*SOURCE_W-1:0]     dir_rsp_source;
  logic [TILES-1:0]              dir_rsp_credit;

  logic [7:0]                    tile_scan_out [TILES];

  // STATUS AND ERRORS
  logic                          ports_closed;
  logic                          core_idle;
  logic                          region_idle;
  logic                          directory_idle;
  logic                          directory_ready;
  logic [3:0]                    open_transactions;
  logic                          error_done_not_armed;
  logic                          error_start_busy;
  logic                          error_descriptor_parity;
  logic                          error_dma_type;
  logic                          error_directory_parity;
  logic [DMA_CHANNEL_W-1:0]      error_channel;

  // REGISTER ACCESS
  logic                          access_valid;
  logic                          access_write;
  logic [15:0]                   access_addr;
  logic [31:0]                   access_wdata;
  logic                          access_done;
  logic [31:0]                   access_rdata;
  logic                          access_error;

  // MEMORY BIST
  logic                          bist_start_request;
  logic                          bist_diagnosis_mode;
  logic                          bist_done;
  logic [BIST_STATUS_W-1:0]      bist_status;
  logic                          bist_running;
  logic                          bist_lockout;
  logic                          bist_enable;
  logic                          bist_ce;
  logic                          bist_we;
  logic [7:0]                    bist_addr;
  logic [63:0]                   bist_wdata;
  logic                          bist_check;
  logic [63:0]                   bist_expect;
  logic                          bist_diagnosis;
  logic                          bist_clear;
  logic [BIST_MACROS-1:0]        bist_fail;
  logic [BIST_MACROS*8-1:0]      bist_fail_addr;
  logic [BIST_MACROS*6-1:0]      bist_fail_bit;

  // RESET SYNCHRONIZERS
  lsg_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  lsg_reset_sync u_port_reset_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_rst_n)
  );

  lsg_reset_sync u_tap_reset_sync (
    .clk(tck),
    .rst_n_in(trst_n),
    .test_mode(test_mode),
    .rst_n_out(tap_rst_n)
  );

  // The TAP resets only on tck, so BIST start also sees trst_n as a level synchronized into clk.
  // It resets no clk register, so it has no test-mode bypass.
  lsg_sync #(.WIDTH(1)) u_trst_sync (
    .clk(clk),
    .async_in(trst_n),
    .sync_out(tap_core_rst_n)
  );

  // MODES
  // A BIST run overwrites the macros, so the functional ports stay closed from its start until rst_n.
  // The CONTROL bits close the request ports only, and every tile's acknowledge channel follows
  // ports_closed alone.
  assign ports_closed = bist_running || bist_lockout;
  assign core_idle = region_idle && directory_idle;
  assign tile_enable = control_enable & {TILES{!ports_closed}};

  // SCAN
  // Chains are stitched after scan insertion. The RTL only orders the tiles along each chain and
  // leaves the last tile's output open.
  assign scan_out = '0;

  // GUARD TILES
  // Chain order: north row west to east, then south row east to west.
  lsg_tile u_tile_0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(tile_scan_out[0]),
    .cluster_req_valid(cluster_req_valid[0*PORTS +: PORTS]),
    .cluster_req_ready(cluster_req_ready[0*PORTS +: PORTS]),
    .cluster_req_addr(cluster_req_addr[0*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .cluster_req_cmd(cluster_req_cmd[0*PORTS*CMD_W +: PORTS*CMD_W]),
    .cluster_req_source(cluster_req_source[0*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .local_req_valid(local_req_valid[0*PORTS +: PORTS]),
    .local_req_ready(local_req_ready[0*PORTS +: PORTS]),
    .local_req_addr(local_req_addr[0*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .local_req_cmd(local_req_cmd[0*PORTS*CMD_W +: PORTS*CMD_W]),
    .local_req_source(local_req_source[0*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .cluster_rsp_valid(cluster_rsp_valid[0]),
    .cluster_rsp_ready(cluster_rsp_ready[0]),
    .cluster_rsp_type(cluster_rsp_type[0*2 +: 2]),
    .cluster_rsp_addr(cluster_rsp_addr[0*GRANULE_W +: GRANULE_W]),
    .cluster_rsp_source(cluster_rsp_source[0*SOURCE_W +: SOURCE_W]),
    .cluster_ack_valid(cluster_ack_valid[0]),
    .cluster_ack_ready(cluster_ack_ready[0]),
    .cluster_ack_type(cluster_ack_type[0]),
    .cluster_ack_addr(cluster_ack_addr[0*GRANULE_W +: GRANULE_W]),
    .tile_enable(tile_enable[0]),
    .ports_closed(ports_closed),
    .window_base(window_base[0*GRANULE_W +: GRANULE_W]),
    .window_limit(window_limit[0*GRANULE_W +: GRANULE_W]),
    .guard_update_valid(guard_update_valid[0]),
    .guard_update_op(guard_update_op[0*UPDATE_OP_W +: UPDATE_OP_W]),
    .guard_update_release_channel(guard_update_release_channel[0*CHANNEL_W +: CHANNEL_W]),
    .guard_update_channel(guard_update_channel[0*CHANNEL_W +: CHANNEL_W]),
    .guard_update_inbound(guard_update_inbound[0]),
    .guard_update_base(guard_update_base[0*GRANULE_W +: GRANULE_W]),
    .guard_update_limit(guard_update_limit[0*GRANULE_W +: GRANULE_W]),
    .guard_ack_valid(guard_ack_valid[0]),
    .guard_ack_channel(guard_ack_channel[0*CHANNEL_W +: CHANNEL_W]),
    .dir_req_valid(dir_req_valid[0]),
    .dir_req_type(dir_req_type[0*2 +: 2]),
    .dir_req_addr(dir_req_addr[0*GRANULE_W +: GRANULE_W]),
    .dir_req_source(dir_req_source[0*SOURCE_W +: SOURCE_W]),
    .dir_req_credit(dir_req_credit[0]),
    .dir_rsp_valid(dir_rsp_valid[0]),
    .dir_rsp_type(dir_rsp_type[0*2 +: 2]),
    .dir_rsp_addr(dir_rsp_addr[0*GRANULE_W +: GRANULE_W]),
    .dir_rsp_source(dir_rsp_source[0*SOURCE_W +: SOURCE_W]),
    .dir_rsp_credit(dir_rsp_credit[0])
  );

  lsg_tile u_tile_1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan_out[0]),
    .scan_out(tile_scan_out[1]),
    .cluster_req_valid(cluster_req_valid[1*PORTS +: PORTS]),
    .cluster_req_ready(cluster_req_ready[1*PORTS +: PORTS]),
    .cluster_req_addr(cluster_req_addr[1*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .cluster_req_cmd(cluster_req_cmd[1*PORTS*CMD_W +: PORTS*CMD_W]),
    .cluster_req_source(cluster_req_source[1*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .local_req_valid(local_req_valid[1*PORTS +: PORTS]),
    .local_req_ready(local_req_ready[1*PORTS +: PORTS]),
    .local_req_addr(local_req_addr[1*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .local_req_cmd(local_req_cmd[1*PORTS*CMD_W +: PORTS*CMD_W]),
    .local_req_source(local_req_source[1*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .cluster_rsp_valid(cluster_rsp_valid[1]),
    .cluster_rsp_ready(cluster_rsp_ready[1]),
    .cluster_rsp_type(cluster_rsp_type[1*2 +: 2]),
    .cluster_rsp_addr(cluster_rsp_addr[1*GRANULE_W +: GRANULE_W]),
    .cluster_rsp_source(cluster_rsp_source[1*SOURCE_W +: SOURCE_W]),
    .cluster_ack_valid(cluster_ack_valid[1]),
    .cluster_ack_ready(cluster_ack_ready[1]),
    .cluster_ack_type(cluster_ack_type[1]),
    .cluster_ack_addr(cluster_ack_addr[1*GRANULE_W +: GRANULE_W]),
    .tile_enable(tile_enable[1]),
    .ports_closed(ports_closed),
    .window_base(window_base[1*GRANULE_W +: GRANULE_W]),
    .window_limit(window_limit[1*GRANULE_W +: GRANULE_W]),
    .guard_update_valid(guard_update_valid[1]),
    .guard_update_op(guard_update_op[1*UPDATE_OP_W +: UPDATE_OP_W]),
    .guard_update_release_channel(guard_update_release_channel[1*CHANNEL_W +: CHANNEL_W]),
    .guard_update_channel(guard_update_channel[1*CHANNEL_W +: CHANNEL_W]),
    .guard_update_inbound(guard_update_inbound[1]),
    .guard_update_base(guard_update_base[1*GRANULE_W +: GRANULE_W]),
    .guard_update_limit(guard_update_limit[1*GRANULE_W +: GRANULE_W]),
    .guard_ack_valid(guard_ack_valid[1]),
    .guard_ack_channel(guard_ack_channel[1*CHANNEL_W +: CHANNEL_W]),
    .dir_req_valid(dir_req_valid[1]),
    .dir_req_type(dir_req_type[1*2 +: 2]),
    .dir_req_addr(dir_req_addr[1*GRANULE_W +: GRANULE_W]),
    .dir_req_source(dir_req_source[1*SOURCE_W +: SOURCE_W]),
    .dir_req_credit(dir_req_credit[1]),
    .dir_rsp_valid(dir_rsp_valid[1]),
    .dir_rsp_type(dir_rsp_type[1*2 +: 2]),
    .dir_rsp_addr(dir_rsp_addr[1*GRANULE_W +: GRANULE_W]),
    .dir_rsp_source(dir_rsp_source[1*SOURCE_W +: SOURCE_W]),
    .dir_rsp_credit(dir_rsp_credit[1])
  );

  lsg_tile u_tile_2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan_out[1]),
    .scan_out(tile_scan_out[2]),
    .cluster_req_valid(cluster_req_valid[2*PORTS +: PORTS]),
    .cluster_req_ready(cluster_req_ready[2*PORTS +: PORTS]),
    .cluster_req_addr(cluster_req_addr[2*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .cluster_req_cmd(cluster_req_cmd[2*PORTS*CMD_W +: PORTS*CMD_W]),
    .cluster_req_source(cluster_req_source[2*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .local_req_valid(local_req_valid[2*PORTS +: PORTS]),
    .local_req_ready(local_req_ready[2*PORTS +: PORTS]),
    .local_req_addr(local_req_addr[2*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .local_req_cmd(local_req_cmd[2*PORTS*CMD_W +: PORTS*CMD_W]),
    .local_req_source(local_req_source[2*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .cluster_rsp_valid(cluster_rsp_valid[2]),
    .cluster_rsp_ready(cluster_rsp_ready[2]),
    .cluster_rsp_type(cluster_rsp_type[2*2 +: 2]),
    .cluster_rsp_addr(cluster_rsp_addr[2*GRANULE_W +: GRANULE_W]),
    .cluster_rsp_source(cluster_rsp_source[2*SOURCE_W +: SOURCE_W]),
    .cluster_ack_valid(cluster_ack_valid[2]),
    .cluster_ack_ready(cluster_ack_ready[2]),
    .cluster_ack_type(cluster_ack_type[2]),
    .cluster_ack_addr(cluster_ack_addr[2*GRANULE_W +: GRANULE_W]),
    .tile_enable(tile_enable[2]),
    .ports_closed(ports_closed),
    .window_base(window_base[2*GRANULE_W +: GRANULE_W]),
    .window_limit(window_limit[2*GRANULE_W +: GRANULE_W]),
    .guard_update_valid(guard_update_valid[2]),
    .guard_update_op(guard_update_op[2*UPDATE_OP_W +: UPDATE_OP_W]),
    .guard_update_release_channel(guard_update_release_channel[2*CHANNEL_W +: CHANNEL_W]),
    .guard_update_channel(guard_update_channel[2*CHANNEL_W +: CHANNEL_W]),
    .guard_update_inbound(guard_update_inbound[2]),
    .guard_update_base(guard_update_base[2*GRANULE_W +: GRANULE_W]),
    .guard_update_limit(guard_update_limit[2*GRANULE_W +: GRANULE_W]),
    .guard_ack_valid(guard_ack_valid[2]),
    .guard_ack_channel(guard_ack_channel[2*CHANNEL_W +: CHANNEL_W]),
    .dir_req_valid(dir_req_valid[2]),
    .dir_req_type(dir_req_type[2*2 +: 2]),
    .dir_req_addr(dir_req_addr[2*GRANULE_W +: GRANULE_W]),
    .dir_req_source(dir_req_source[2*SOURCE_W +: SOURCE_W]),
    .dir_req_credit(dir_req_credit[2]),
    .dir_rsp_valid(dir_rsp_valid[2]),
    .dir_rsp_type(dir_rsp_type[2*2 +: 2]),
    .dir_rsp_addr(dir_rsp_addr[2*GRANULE_W +: GRANULE_W]),
    .dir_rsp_source(dir_rsp_source[2*SOURCE_W +: SOURCE_W]),
    .dir_rsp_credit(dir_rsp_credit[2])
  );

  lsg_tile u_tile_3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan_out[2]),
    .scan_out(tile_scan_out[3]),
    .cluster_req_valid(cluster_req_valid[3*PORTS +: PORTS]),
    .cluster_req_ready(cluster_req_ready[3*PORTS +: PORTS]),
    .cluster_req_addr(cluster_req_addr[3*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .cluster_req_cmd(cluster_req_cmd[3*PORTS*CMD_W +: PORTS*CMD_W]),
    .cluster_req_source(cluster_req_source[3*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .local_req_valid(local_req_valid[3*PORTS +: PORTS]),
    .local_req_ready(local_req_ready[3*PORTS +: PORTS]),
    .local_req_addr(local_req_addr[3*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .local_req_cmd(local_req_cmd[3*PORTS*CMD_W +: PORTS*CMD_W]),
    .local_req_source(local_req_source[3*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .cluster_rsp_valid(cluster_rsp_valid[3]),
    .cluster_rsp_ready(cluster_rsp_ready[3]),
    .cluster_rsp_type(cluster_rsp_type[3*2 +: 2]),
    .cluster_rsp_addr(cluster_rsp_addr[3*GRANULE_W +: GRANULE_W]),
    .cluster_rsp_source(cluster_rsp_source[3*SOURCE_W +: SOURCE_W]),
    .cluster_ack_valid(cluster_ack_valid[3]),
    .cluster_ack_ready(cluster_ack_ready[3]),
    .cluster_ack_type(cluster_ack_type[3]),
    .cluster_ack_addr(cluster_ack_addr[3*GRANULE_W +: GRANULE_W]),
    .tile_enable(tile_enable[3]),
    .ports_closed(ports_closed),
    .window_base(window_base[3*GRANULE_W +: GRANULE_W]),
    .window_limit(window_limit[3*GRANULE_W +: GRANULE_W]),
    .guard_update_valid(guard_update_valid[3]),
    .guard_update_op(guard_update_op[3*UPDATE_OP_W +: UPDATE_OP_W]),
    .guard_update_release_channel(guard_update_release_channel[3*CHANNEL_W +: CHANNEL_W]),
    .guard_update_channel(guard_update_channel[3*CHANNEL_W +: CHANNEL_W]),
    .guard_update_inbound(guard_update_inbound[3]),
    .guard_update_base(guard_update_base[3*GRANULE_W +: GRANULE_W]),
    .guard_update_limit(guard_update_limit[3*GRANULE_W +: GRANULE_W]),
    .guard_ack_valid(guard_ack_valid[3]),
    .guard_ack_channel(guard_ack_channel[3*CHANNEL_W +: CHANNEL_W]),
    .dir_req_valid(dir_req_valid[3]),
    .dir_req_type(dir_req_type[3*2 +: 2]),
    .dir_req_addr(dir_req_addr[3*GRANULE_W +: GRANULE_W]),
    .dir_req_source(dir_req_source[3*SOURCE_W +: SOURCE_W]),
    .dir_req_credit(dir_req_credit[3]),
    .dir_rsp_valid(dir_rsp_valid[3]),
    .dir_rsp_type(dir_rsp_type[3*2 +: 2]),
    .dir_rsp_addr(dir_rsp_addr[3*GRANULE_W +: GRANULE_W]),
    .dir_rsp_source(dir_rsp_source[3*SOURCE_W +: SOURCE_W]),
    .dir_rsp_credit(dir_rsp_credit[3])
  );

  lsg_tile u_tile_4 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan_out[5]),
    .scan_out(tile_scan_out[4]),
    .cluster_req_valid(cluster_req_valid[4*PORTS +: PORTS]),
    .cluster_req_ready(cluster_req_ready[4*PORTS +: PORTS]),
    .cluster_req_addr(cluster_req_addr[4*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .cluster_req_cmd(cluster_req_cmd[4*PORTS*CMD_W +: PORTS*CMD_W]),
    .cluster_req_source(cluster_req_source[4*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .local_req_valid(local_req_valid[4*PORTS +: PORTS]),
    .local_req_ready(local_req_ready[4*PORTS +: PORTS]),
    .local_req_addr(local_req_addr[4*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .local_req_cmd(local_req_cmd[4*PORTS*CMD_W +: PORTS*CMD_W]),
    .local_req_source(local_req_source[4*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .cluster_rsp_valid(cluster_rsp_valid[4]),
    .cluster_rsp_ready(cluster_rsp_ready[4]),
    .cluster_rsp_type(cluster_rsp_type[4*2 +: 2]),
    .cluster_rsp_addr(cluster_rsp_addr[4*GRANULE_W +: GRANULE_W]),
    .cluster_rsp_source(cluster_rsp_source[4*SOURCE_W +: SOURCE_W]),
    .cluster_ack_valid(cluster_ack_valid[4]),
    .cluster_ack_ready(cluster_ack_ready[4]),
    .cluster_ack_type(cluster_ack_type[4]),
    .cluster_ack_addr(cluster_ack_addr[4*GRANULE_W +: GRANULE_W]),
    .tile_enable(tile_enable[4]),
    .ports_closed(ports_closed),
    .window_base(window_base[4*GRANULE_W +: GRANULE_W]),
    .window_limit(window_limit[4*GRANULE_W +: GRANULE_W]),
    .guard_update_valid(guard_update_valid[4]),
    .guard_update_op(guard_update_op[4*UPDATE_OP_W +: UPDATE_OP_W]),
    .guard_update_release_channel(guard_update_release_channel[4*CHANNEL_W +: CHANNEL_W]),
    .guard_update_channel(guard_update_channel[4*CHANNEL_W +: CHANNEL_W]),
    .guard_update_inbound(guard_update_inbound[4]),
    .guard_update_base(guard_update_base[4*GRANULE_W +: GRANULE_W]),
    .guard_update_limit(guard_update_limit[4*GRANULE_W +: GRANULE_W]),
    .guard_ack_valid(guard_ack_valid[4]),
    .guard_ack_channel(guard_ack_channel[4*CHANNEL_W +: CHANNEL_W]),
    .dir_req_valid(dir_req_valid[4]),
    .dir_req_type(dir_req_type[4*2 +: 2]),
    .dir_req_addr(dir_req_addr[4*GRANULE_W +: GRANULE_W]),
    .dir_req_source(dir_req_source[4*SOURCE_W +: SOURCE_W]),
    .dir_req_credit(dir_req_credit[4]),
    .dir_rsp_valid(dir_rsp_valid[4]),
    .dir_rsp_type(dir_rsp_type[4*2 +: 2]),
    .dir_rsp_addr(dir_rsp_addr[4*GRANULE_W +: GRANULE_W]),
    .dir_rsp_source(dir_rsp_source[4*SOURCE_W +: SOURCE_W]),
    .dir_rsp_credit(dir_rsp_credit[4])
  );

  lsg_tile u_tile_5 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan_out[6]),
    .scan_out(tile_scan_out[5]),
    .cluster_req_valid(cluster_req_valid[5*PORTS +: PORTS]),
    .cluster_req_ready(cluster_req_ready[5*PORTS +: PORTS]),
    .cluster_req_addr(cluster_req_addr[5*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .cluster_req_cmd(cluster_req_cmd[5*PORTS*CMD_W +: PORTS*CMD_W]),
    .cluster_req_source(cluster_req_source[5*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .local_req_valid(local_req_valid[5*PORTS +: PORTS]),
    .local_req_ready(local_req_ready[5*PORTS +: PORTS]),
    .local_req_addr(local_req_addr[5*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .local_req_cmd(local_req_cmd[5*PORTS*CMD_W +: PORTS*CMD_W]),
    .local_req_source(local_req_source[5*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .cluster_rsp_valid(cluster_rsp_valid[5]),
    .cluster_rsp_ready(cluster_rsp_ready[5]),
    .cluster_rsp_type(cluster_rsp_type[5*2 +: 2]),
    .cluster_rsp_addr(cluster_rsp_addr[5*GRANULE_W +: GRANULE_W]),
    .cluster_rsp_source(cluster_rsp_source[5*SOURCE_W +: SOURCE_W]),
    .cluster_ack_valid(cluster_ack_valid[5]),
    .cluster_ack_ready(cluster_ack_ready[5]),
    .cluster_ack_type(cluster_ack_type[5]),
    .cluster_ack_addr(cluster_ack_addr[5*GRANULE_W +: GRANULE_W]),
    .tile_enable(tile_enable[5]),
    .ports_closed(ports_closed),
    .window_base(window_base[5*GRANULE_W +: GRANULE_W]),
    .window_limit(window_limit[5*GRANULE_W +: GRANULE_W]),
    .guard_update_valid(guard_update_valid[5]),
    .guard_update_op(guard_update_op[5*UPDATE_OP_W +: UPDATE_OP_W]),
    .guard_update_release_channel(guard_update_release_channel[5*CHANNEL_W +: CHANNEL_W]),
    .guard_update_channel(guard_update_channel[5*CHANNEL_W +: CHANNEL_W]),
    .guard_update_inbound(guard_update_inbound[5]),
    .guard_update_base(guard_update_base[5*GRANULE_W +: GRANULE_W]),
    .guard_update_limit(guard_update_limit[5*GRANULE_W +: GRANULE_W]),
    .guard_ack_valid(guard_ack_valid[5]),
    .guard_ack_channel(guard_ack_channel[5*CHANNEL_W +: CHANNEL_W]),
    .dir_req_valid(dir_req_valid[5]),
    .dir_req_type(dir_req_type[5*2 +: 2]),
    .dir_req_addr(dir_req_addr[5*GRANULE_W +: GRANULE_W]),
    .dir_req_source(dir_req_source[5*SOURCE_W +: SOURCE_W]),
    .dir_req_credit(dir_req_credit[5]),
    .dir_rsp_valid(dir_rsp_valid[5]),
    .dir_rsp_type(dir_rsp_type[5*2 +: 2]),
    .dir_rsp_addr(dir_rsp_addr[5*GRANULE_W +: GRANULE_W]),
    .dir_rsp_source(dir_rsp_source[5*SOURCE_W +: SOURCE_W]),
    .dir_rsp_credit(dir_rsp_credit[5])
  );

  lsg_tile u_tile_6 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan_out[7]),
    .scan_out(tile_scan_out[6]),
    .cluster_req_valid(cluster_req_valid[6*PORTS +: PORTS]),
    .cluster_req_ready(cluster_req_ready[6*PORTS +: PORTS]),
    .cluster_req_addr(cluster_req_addr[6*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .cluster_req_cmd(cluster_req_cmd[6*PORTS*CMD_W +: PORTS*CMD_W]),
    .cluster_req_source(cluster_req_source[6*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .local_req_valid(local_req_valid[6*PORTS +: PORTS]),
    .local_req_ready(local_req_ready[6*PORTS +: PORTS]),
    .local_req_addr(local_req_addr[6*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .local_req_cmd(local_req_cmd[6*PORTS*CMD_W +: PORTS*CMD_W]),
    .local_req_source(local_req_source[6*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .cluster_rsp_valid(cluster_rsp_valid[6]),
    .cluster_rsp_ready(cluster_rsp_ready[6]),
    .cluster_rsp_type(cluster_rsp_type[6*2 +: 2]),
    .cluster_rsp_addr(cluster_rsp_addr[6*GRANULE_W +: GRANULE_W]),
    .cluster_rsp_source(cluster_rsp_source[6*SOURCE_W +: SOURCE_W]),
    .cluster_ack_valid(cluster_ack_valid[6]),
    .cluster_ack_ready(cluster_ack_ready[6]),
    .cluster_ack_type(cluster_ack_type[6]),
    .cluster_ack_addr(cluster_ack_addr[6*GRANULE_W +: GRANULE_W]),
    .tile_enable(tile_enable[6]),
    .ports_closed(ports_closed),
    .window_base(window_base[6*GRANULE_W +: GRANULE_W]),
    .window_limit(window_limit[6*GRANULE_W +: GRANULE_W]),
    .guard_update_valid(guard_update_valid[6]),
    .guard_update_op(guard_update_op[6*UPDATE_OP_W +: UPDATE_OP_W]),
    .guard_update_release_channel(guard_update_release_channel[6*CHANNEL_W +: CHANNEL_W]),
    .guard_update_channel(guard_update_channel[6*CHANNEL_W +: CHANNEL_W]),
    .guard_update_inbound(guard_update_inbound[6]),
    .guard_update_base(guard_update_base[6*GRANULE_W +: GRANULE_W]),
    .guard_update_limit(guard_update_limit[6*GRANULE_W +: GRANULE_W]),
    .guard_ack_valid(guard_ack_valid[6]),
    .guard_ack_channel(guard_ack_channel[6*CHANNEL_W +: CHANNEL_W]),
    .dir_req_valid(dir_req_valid[6]),
    .dir_req_type(dir_req_type[6*2 +: 2]),
    .dir_req_addr(dir_req_addr[6*GRANULE_W +: GRANULE_W]),
    .dir_req_source(dir_req_source[6*SOURCE_W +: SOURCE_W]),
    .dir_req_credit(dir_req_credit[6]),
    .dir_rsp_valid(dir_rsp_valid[6]),
    .dir_rsp_type(dir_rsp_type[6*2 +: 2]),
    .dir_rsp_addr(dir_rsp_addr[6*GRANULE_W +: GRANULE_W]),
    .dir_rsp_source(dir_rsp_source[6*SOURCE_W +: SOURCE_W]),
    .dir_rsp_credit(dir_rsp_credit[6])
  );

  lsg_tile u_tile_7 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan_out[3]),
    .scan_out(tile_scan_out[7]),
    .cluster_req_valid(cluster_req_valid[7*PORTS +: PORTS]),
    .cluster_req_ready(cluster_req_ready[7*PORTS +: PORTS]),
    .cluster_req_addr(cluster_req_addr[7*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .cluster_req_cmd(cluster_req_cmd[7*PORTS*CMD_W +: PORTS*CMD_W]),
    .cluster_req_source(cluster_req_source[7*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .local_req_valid(local_req_valid[7*PORTS +: PORTS]),
    .local_req_ready(local_req_ready[7*PORTS +: PORTS]),
    .local_req_addr(local_req_addr[7*PORTS*ADDR_W +: PORTS*ADDR_W]),
    .local_req_cmd(local_req_cmd[7*PORTS*CMD_W +: PORTS*CMD_W]),
    .local_req_source(local_req_source[7*PORTS*SOURCE_W +: PORTS*SOURCE_W]),
    .cluster_rsp_valid(cluster_rsp_valid[7]),
    .cluster_rsp_ready(cluster_rsp_ready[7]),
    .cluster_rsp_type(cluster_rsp_type[7*2 +: 2]),
    .cluster_rsp_addr(cluster_rsp_addr[7*GRANULE_W +: GRANULE_W]),
    .cluster_rsp_source(cluster_rsp_source[7*SOURCE_W +: SOURCE_W]),
    .cluster_ack_valid(cluster_ack_valid[7]),
    .cluster_ack_ready(cluster_ack_ready[7]),
    .cluster_ack_type(cluster_ack_type[7]),
    .cluster_ack_addr(cluster_ack_addr[7*GRANULE_W +: GRANULE_W]),
    .tile_enable(tile_enable[7]),
    .ports_closed(ports_closed),
    .window_base(window_base[7*GRANULE_W +: GRANULE_W]),
    .window_limit(window_limit[7*GRANULE_W +: GRANULE_W]),
    .guard_update_valid(guard_update_valid[7]),
    .guard_update_op(guard_update_op[7*UPDATE_OP_W +: UPDATE_OP_W]),
    .guard_update_release_channel(guard_update_release_channel[7*CHANNEL_W +: CHANNEL_W]),
    .guard_update_channel(guard_update_channel[7*CHANNEL_W +: CHANNEL_W]),
    .guard_update_inbound(guard_update_inbound[7]),
    .guard_update_base(guard_update_base[7*GRANULE_W +: GRANULE_W]),
    .guard_update_limit(guard_update_limit[7*GRANULE_W +: GRANULE_W]),
    .guard_ack_valid(guard_ack_valid[7]),
    .guard_ack_channel(guard_ack_channel[7*CHANNEL_W +: CHANNEL_W]),
    .dir_req_valid(dir_req_valid[7]),
    .dir_req_type(dir_req_type[7*2 +: 2]),
    .dir_req_addr(dir_req_addr[7*GRANULE_W +: GRANULE_W]),
    .dir_req_source(dir_req_source[7*SOURCE_W +: SOURCE_W]),
    .dir_req_credit(dir_req_credit[7]),
    .dir_rsp_valid(dir_rsp_valid[7]),
    .dir_rsp_type(dir_rsp_type[7*2 +: 2]),
    .dir_rsp_addr(dir_rsp_addr[7*GRANULE_W +: GRANULE_W]),
    .dir_rsp_source(dir_rsp_source[7*SOURCE_W +: SOURCE_W]),
    .dir_rsp_credit(dir_rsp_credit[7])
  );

  // REGION TABLE
  lsg_region_table u_region_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dma_msg_valid(dma_msg_valid),
    .dma_msg_ready(dma_msg_ready),
    .dma_msg_data(dma_msg_data),
    .dma_ack_valid(dma_ack_valid),
    .dma_ack_ready(dma_ack_ready),
    .dma_ack_channel(dma_ack_channel),
    .guard_update_valid(guard_update_valid),
    .guard_update_op(guard_update_op),
    .guard_update_release_channel(guard_update_release_channel),
    .guard_update_channel(guard_update_channel),
    .guard_update_inbound(guard_update_inbound),
    .guard_update_base(guard_update_base),
    .guard_update_limit(guard_update_limit),
    .guard_ack_valid(guard_ack_valid),
    .guard_ack_channel(guard_ack_channel),
    .ports_closed(ports_closed),
    .idle(region_idle),
    .error_done_not_armed(error_done_not_armed),
    .error_start_busy(error_start_busy),
    .error_parity(error_descriptor_parity),
    .error_type(error_dma_type),
    .error_channel(error_channel),
    .bist_enable(bist_enable),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_diagnosis(bist_diagnosis),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1:0]),
    .bist_fail_addr(bist_fail_addr[0 +: 2*8]),
    .bist_fail_bit(bist_fail_bit[0 +: 2*6])
  );

  // FALLBACK DIRECTORY
  lsg_directory u_directory (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dir_req_valid(dir_req_valid),
    .dir_req_type(dir_req_type),
    .dir_req_addr(dir_req_addr),
    .dir_req_source(dir_req_source),
    .dir_req_credit(dir_req_credit),
    .dir_rsp_valid(dir_rsp_valid),
    .dir_rsp_type(dir_rsp_type),
    .dir_rsp_addr(dir_rsp_addr),
    .dir_rsp_source(dir_rsp_source),
    .dir_rsp_credit(dir_rsp_credit),
    .noc_tx_valid(noc_tx_valid),
    .noc_tx_flit(noc_tx_flit),
    .noc_tx_credit(noc_tx_credit),
    .noc_rx_valid(noc_rx_valid),
    .noc_rx_flit(noc_rx_flit),
    .noc_rx_credit(noc_rx_credit),
    .ports_closed(ports_closed),
    .ready(directory_ready),
    .idle(directory_idle),
    .open_transactions(open_transactions),
    .error_parity(error_directory_parity),
    .bist_enable(bist_enable),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_diagnosis(bist_diagnosis),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5:2]),
    .bist_fail_addr(bist_fail_addr[2*8 +: 4*8]),
    .bist_fail_bit(bist_fail_bit[2*6 +: 4*6])
  );

  // REGISTER PORT AND REGISTER FILE
  lsg_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(port_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_port_req(reg_port_req),
    .reg_port_write(reg_port_write),
    .reg_port_addr(reg_port_addr),
    .reg_port_wdata(reg_port_wdata),
    .reg_port_ack(reg_port_ack),
    .reg_port_rdata(reg_port_rdata),
    .reg_port_error(reg_port_error),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  lsg_reg_file u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .tile_enable(control_enable),
    .window_base(window_base),
    .window_limit(window_limit),
    .error_done_not_armed(error_done_not_armed),
    .error_start_busy(error_start_busy),
    .error_descriptor_parity(error_descriptor_parity),
    .error_dma_type(error_dma_type),
    .error_directory_parity(error_directory_parity),
    .error_channel(error_channel),
    .directory_ready(directory_ready),
    .bist_lockout(bist_lockout),
    .open_transactions(open_transactions)
  );

  // MEMORY BIST AND TAP
  lsg_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .tap_rst_n(tap_core_rst_n),
    .scan_en(scan_en),
    .start_request(bist_start_request),
    .diagnosis(bist_diagnosis_mode),
    .done(bist_done),
    .status(bist_status),
    .core_idle(core_idle),
    .running(bist_running),
    .lockout(bist_lockout),
    .bist_enable(bist_enable),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_diagnosis(bist_diagnosis),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr),
    .bist_fail_bit(bist_fail_bit)
  );

  lsg_tap u_tap (
    .tck(tck),
    .trst_n(tap_rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_start_request(bist_start_request),
    .bist_diagnosis(bist_diagnosis_mode),
    .bist_done(bist_done),
    .bist_status(bist_status)
  );

endmodule
