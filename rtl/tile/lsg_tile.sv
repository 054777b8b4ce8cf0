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

  // SPINE EDGE
  input  logic                      tile_enable,
  input  logic [GRANULE_W-1:0]      window_base,
  input  logic [GRANULE_W-1:0]      window_limit,

  input  logic                      guard_update_valid,
  input  logic [1:0]                guard_update_op,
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

endmodule
