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

endmodule
