// State of the 512 DMA channels, with one lookup and four write ports.
module lsg_rt_channel_state
  import lsg_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // LOOKUP
  input  logic [TILES-1:0]                 lookup_tile,          // one-hot
  input  logic [(1<<CHANNEL_W)-1:0]        lookup_channel,       // one-hot, channel within the tile
  output logic                             lookup_free,
  output logic                             lookup_armed,

  // WRITES, each from a register and to distinct channels
  input  logic                             message_write,        // START or DONE accepted
  input  logic [DMA_CHANNEL_W-1:0]         message_channel,
  input  logic                             message_start,
  input  logic                             message_arm,          // START armed at once
  input  logic                             pick_write,           // read ahead for a guard entry
  input  logic [DMA_CHANNEL_W-1:0]         pick_channel,
  input  logic                             armed_write,          // ARMED sent
  input  logic [DMA_CHANNEL_W-1:0]         armed_channel,
  input  logic                             drop_write,           // descriptor parity error
  input  logic [DMA_CHANNEL_W-1:0]         drop_channel,

  output logic [TILES*(1<<CHANNEL_W)-1:0]  queued
);

  localparam int PER_TILE = 1 << CHANNEL_W;
  localparam int TILE_W = DMA_CHANNEL_W - CHANNEL_W;
  localparam int CHANNELS = TILES * PER_TILE;

  // Free is neither bit, queued is unacknowledged alone, arming is both, armed is selected alone.
  logic [CHANNELS-1:0] selected;                 // picked for a guard entry or holding one
  logic [CHANNELS-1:0] unacknowledged;           // ARMED not sent yet
  logic [TILES-1:0]    tile_selected;
  logic [TILES-1:0]    tile_unacknowledged;
  logic                stored_selected;
  logic                stored_unacknowledged;

  logic [TILES-1:0]    message_tile;
  logic [PER_TILE-1:0] message_low;
  logic [TILES-1:0]    pick_tile;
  logic [PER_TILE-1:0] pick_low;
  logic [TILES-1:0]    armed_tile;
  logic [PER_TILE-1:0] armed_low;
  logic [TILES-1:0]    drop_tile;
  logic [PER_TILE-1:0] drop_low;
  logic                message_selected;
  logic                message_unacknowledged;

  assign queued = ~selected & unacknowledged;

  // LOOKUP
  for (genvar t = 0; t < TILES; t++) begin : gen_lookup
    assign tile_selected[t] = |(lookup_channel & selected[t*PER_TILE +: PER_TILE]);
    assign tile_unacknowledged[t] = |(lookup_channel & unacknowledged[t*PER_TILE +: PER_TILE]);
  end

  assign stored_selected = |(lookup_tile & tile_selected);
  assign stored_unacknowledged = |(lookup_tile & tile_unacknowledged);
  assign lookup_free = !stored_selected && !stored_unacknowledged;
  assign lookup_armed = stored_selected && !stored_unacknowledged;

  // WRITE DECODE
  // A hit is a tile select and a channel select, both decoded once per port. Reset rides on the
  // message port, which writes every channel free while rst_n is low.
  for (genvar t = 0; t < TILES; t++) begin : gen_tile_decode
    assign message_tile[t] = !rst_n || (message_write && message_channel[DMA_CHANNEL_W-1:CHANNEL_W] == TILE_W'(t));
    assign pick_tile[t] = pick_write && pick_channel[DMA_CHANNEL_W-1:CHANNEL_W] == TILE_W'(t);
    assign armed_tile[t] = armed_write && armed_channel[DMA_CHANNEL_W-1:CHANNEL_W] == TILE_W'(t);
    assign drop_tile[t] = drop_write && drop_channel[DMA_CHANNEL_W-1:CHANNEL_W] == TILE_W'(t);
  end

  for (genvar c = 0; c < PER_TILE; c++) begin : gen_channel_decode
    assign message_low[c] = !rst_n || message_channel[CHANNEL_W-1:0] == CHANNEL_W'(c);
    assign pick_low[c] = pick_channel[CHANNEL_W-1:0] == CHANNEL_W'(c);
    assign armed_low[c] = armed_channel[CHANNEL_W-1:0] == CHANNEL_W'(c);
    assign drop_low[c] = drop_channel[CHANNEL_W-1:0] == CHANNEL_W'(c);
  end

  assign message_selected = rst_n && message_start && message_arm;
  assign message_unacknowledged = rst_n && message_start;

  // STATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < CHANNELS; i++) begin
      if (message_tile[i/PER_TILE] && message_low[i%PER_TILE]) begin
        selected[i] <= message_selected;
        unacknowledged[i] <= message_unacknowledged;
      end else begin
        selected[i] <= (selected[i] || (pick_tile[i/PER_TILE] && pick_low[i%PER_TILE]))
                    && !(drop_tile[i/PER_TILE] && drop_low[i%PER_TILE]);
        unacknowledged[i] <= unacknowledged[i]
                          && !(armed_tile[i/PER_TILE] && armed_low[i%PER_TILE])
                          && !(drop_tile[i/PER_TILE] && drop_low[i%PER_TILE]);
      end
    end
  end

endmodule
