// Control and status registers in the core clock domain.
module lsg_reg_file
  import lsg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,                   // synchronized core reset

  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [15:0]                   access_addr,
  input  logic [31:0]                   access_wdata,
  output logic                          access_done,
  output logic [31:0]                   access_rdata,
  output logic                          access_error,

  output logic [TILES-1:0]              tile_enable,
  output logic [TILES*GRANULE_W-1:0]    window_base,
  output logic [TILES*GRANULE_W-1:0]    window_limit,

  input  logic                          error_done_not_armed,
  input  logic                          error_start_busy,
  input  logic                          error_descriptor_parity,
  input  logic                          error_dma_type,
  input  logic                          error_directory_parity,
  input  logic [DMA_CHANNEL_W-1:0]      error_channel,

  input  logic                          directory_ready,
  input  logic                          bist_lockout,
  input  logic [3:0]                    open_transactions
);

endmodule
