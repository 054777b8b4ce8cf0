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

  localparam logic [31:0] ID_VALUE = 32'h4C53_0100;
  localparam int ERRORS = 5;
  localparam int DMA_ERRORS = 4;                                  // bits 0 to 3 carry a channel
  localparam int OFFSET_W = 32 - GRANULE_W;
  localparam int TILE_W = $clog2(TILES);

  logic                  is_id;
  logic                  is_control;
  logic                  is_error_status;
  logic                  is_error_channel;
  logic                  is_status;
  logic                  is_window;
  logic [TILE_W-1:0]     window_tile;
  logic                  is_limit;
  logic                  read_only;
  logic                  fault;
  logic                  write_ok;

  logic [ERRORS-1:0]     error_status;
  logic [ERRORS-1:0]     error_set;
  logic [ERRORS-1:0]     error_clear;
  logic [DMA_CHANNEL_W-1:0] first_channel;
  logic [GRANULE_W-1:0]  base_q [TILES];
  logic [GRANULE_W-1:0]  limit_q [TILES];
  logic [31:0]           read_value;

  // ADDRESS DECODE
  assign is_id = access_addr == 16'h0000;
  assign is_control = access_addr == 16'h0004;
  assign is_error_status = access_addr == 16'h0008;
  assign is_error_channel = access_addr == 16'h000C;
  assign is_status = access_addr == 16'h0010;
  assign is_window = access_addr[15:6] == 10'h004 && access_addr[1:0] == 2'b00;  // 0x0100 to 0x013C
  assign window_tile = access_addr[5:3];
  assign is_limit = access_addr[2];

  assign read_only = is_id || is_error_channel || is_status;
  assign fault = !(is_id || is_control || is_error_status || is_error_channel || is_status || is_window)
              || (access_write && read_only);
  assign write_ok = access_valid && access_write && !fault;

  // CONTROL AND WINDOWS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_enable <= '1;
      for (int t = 0; t < TILES; t++) begin
        base_q[t] <= '1;
        limit_q[t] <= '0;
      end
    end else if (write_ok) begin
      if (is_control) begin
        tile_enable <= access_wdata[TILES-1:0];
      end
      for (int t = 0; t < TILES; t++) begin
        if (is_window && window_tile == TILE_W'(t) && !is_limit) begin
          base_q[t] <= access_wdata[31:OFFSET_W];
        end
        if (is_window && window_tile == TILE_W'(t) && is_limit) begin
          limit_q[t] <= access_wdata[31:OFFSET_W];
        end
      end
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : gen_window
    assign window_base[t*GRANULE_W +: GRANULE_W] = base_q[t];
    assign window_limit[t*GRANULE_W +: GRANULE_W] = limit_q[t];
  end

  // ERROR STATUS
  // An error that arrives in the cycle of its clearing write stays set.
  assign error_set = {error_directory_parity, error_dma_type, error_descriptor_parity,
                      error_start_busy, error_done_not_armed};
  assign error_clear = (write_ok && is_error_status) ? access_wdata[ERRORS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= '0;
      first_channel <= '0;
    end else begin
      error_status <= (error_status & ~error_clear) | error_set;
      if (|error_set[DMA_ERRORS-1:0] && ((error_status[DMA_ERRORS-1:0] & ~error_clear[DMA_ERRORS-1:0]) == '0)) begin
        first_channel <= error_channel;
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_control) begin
      read_value[TILES-1:0] = tile_enable;
    end
    if (is_error_status) begin
      read_value[ERRORS-1:0] = error_status;
    end
    if (is_error_channel) begin
      read_value[DMA_CHANNEL_W-1:0] = first_channel;
    end
    if (is_status) begin
      read_value[5:0] = {open_transactions, bist_lockout, directory_ready};
    end
    if (is_window) begin
      read_value[31:OFFSET_W] = is_limit ? limit_q[window_tile] : base_q[window_tile];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= access_valid;
      access_error <= access_valid && fault;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= fault ? 32'h0 : read_value;
    end
  end

endmodule
