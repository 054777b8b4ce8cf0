// Fallback directory: tile request queues, arbiter, lookup pipeline, transaction table and NoC link.
module lsg_directory
  import lsg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,                   // synchronized core reset
  input  logic                          scan_en,

  input  logic [TILES-1:0]              dir_req_valid,
  input  logic [TILES*2-1:0]            dir_req_type,
  input  logic [TILES*GRANULE_W-1:0]    dir_req_addr,
  input  logic [TILES*SOURCE_W-1:0]     dir_req_source,
  output logic [TILES-1:0]              dir_req_credit,

  output logic [TILES-1:0]              dir_rsp_valid,
  output logic [TILES*2-1:0]            dir_rsp_type,
  output logic [TILES*GRANULE_W-1:0]    dir_rsp_addr,
  output logic [TILES*SOURCE_W-1:0]     dir_rsp_source,
  input  logic [TILES-1:0]              dir_rsp_credit,

  output logic                          noc_tx_valid,
  output logic [FLIT_W-1:0]             noc_tx_flit,
  input  logic                          noc_tx_credit,
  input  logic                          noc_rx_valid,
  input  logic [FLIT_W-1:0]             noc_rx_flit,
  output logic                          noc_rx_credit,

  input  logic                          ports_closed,            // BIST running or run since reset
  output logic                          ready,                   // clearing pass done
  output logic                          idle,                    // no transaction open, every credit home
  output logic [3:0]                    open_transactions,
  output logic                          error_parity,            // one-cycle pulse

  // MEMORY BIST, broadcast to every collar
  input  logic                          bist_enable,
  input  logic                          bist_ce,
  input  logic                          bist_we,
  input  logic [7:0]                    bist_addr,
  input  logic [63:0]                   bist_wdata,
  input  logic                          bist_check,
  input  logic [63:0]                   bist_expect,
  input  logic                          bist_diagnosis,
  input  logic                          bist_clear,
  output logic [3:0]                    bist_fail,               // ways 0 to 3
  output logic [4*8-1:0]                bist_fail_addr,
  output logic [4*6-1:0]                bist_fail_bit
);

endmodule
