// DMA region table: descriptors, channel state and the guard-update queues of the eight tiles.
module lsg_region_table
  import lsg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,                   // synchronized core reset
  input  logic                          scan_en,

  input  logic                          dma_msg_valid,
  output logic                          dma_msg_ready,
  input  logic [63:0]                   dma_msg_data,
  output logic                          dma_ack_valid,
  input  logic                          dma_ack_ready,
  output logic [DMA_CHANNEL_W-1:0]      dma_ack_channel,

  output logic [TILES-1:0]              guard_update_valid,
  output logic [TILES*2-1:0]            guard_update_op,
  output logic [TILES*CHANNEL_W-1:0]    guard_update_release_channel,
  output logic [TILES*CHANNEL_W-1:0]    guard_update_channel,
  output logic [TILES-1:0]              guard_update_inbound,
  output logic [TILES*GRANULE_W-1:0]    guard_update_base,
  output logic [TILES*GRANULE_W-1:0]    guard_update_limit,
  input  logic [TILES-1:0]              guard_ack_valid,
  input  logic [TILES*CHANNEL_W-1:0]    guard_ack_channel,

  input  logic                          ports_closed,            // BIST running or run since reset
  output logic                          idle,                    // no channel armed or queued, no update in flight

  output logic                          error_done_not_armed,    // one-cycle pulses
  output logic                          error_start_busy,
  output logic                          error_parity,
  output logic                          error_type,
  output logic [DMA_CHANNEL_W-1:0]      error_channel,           // valid with any pulse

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
  output logic [1:0]                    bist_fail,               // bank 0, bank 1
  output logic [2*8-1:0]                bist_fail_addr,
  output logic [2*6-1:0]                bist_fail_bit
);

endmodule
