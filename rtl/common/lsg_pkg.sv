// Widths and encodings shared by the guard tiles and the top.
package lsg_pkg;

  // CLUSTER ACCESSES
  localparam int ADDR_W = 32;
  localparam int CMD_W = 4;
  localparam int SOURCE_W = 12;
  localparam int GRANULE_W = 26;       // address bits [31:6], 64-byte granules and lines
  localparam int PORTS = 4;
  localparam int TILES = 8;
  localparam int GUARD_ENTRIES = 20;   // per tile, 12 to 20 accepted

  localparam logic [1:0] OP_LOAD = 2'd0;     // cmd[1:0]; cmd[3:2] is the access size, passed through
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_EVICT = 2'd2;    // directory only
  localparam logic [1:0] OP_INV_ACK = 2'd3;  // directory only

  // GUARD UPDATES
  localparam int CHANNEL_W = 6;              // channel within a tile
  localparam int DMA_CHANNEL_W = 9;          // {tile[2:0], channel[5:0]}

  localparam int UPDATE_OP_W = 3;
  localparam logic [2:0] UPDATE_ARM = 3'd1;
  localparam logic [2:0] UPDATE_RELEASE = 3'd2;
  localparam logic [2:0] UPDATE_RELEASE_ARM = 3'd3;
  localparam logic [2:0] UPDATE_COVER = 3'd4;      // range of the tile's queued channels, counts as a release
  localparam logic [2:0] UPDATE_UNCOVER = 3'd5;    // no channel queued, counts as a release
  localparam logic [2:0] UPDATE_NARROW = 3'd6;     // COVER once the older generation is armed

  // CLUSTER ACKNOWLEDGE CHANNEL
  localparam logic ACK_EVICT = 1'b0;
  localparam logic ACK_INV_ACK = 1'b1;

  // DIRECTORY REQUESTS AND RESPONSES
  localparam logic [1:0] DIR_READ_SHARED = 2'd0;
  localparam logic [1:0] DIR_READ_EXCLUSIVE = 2'd1;
  localparam logic [1:0] DIR_EVICT = 2'd2;
  localparam logic [1:0] DIR_INV_ACK = 2'd3;

  localparam logic [1:0] RSP_GRANT_SHARED = 2'd0;
  localparam logic [1:0] RSP_GRANT_EXCLUSIVE = 2'd1;
  localparam logic [1:0] RSP_INVALIDATE = 2'd2;
  localparam logic [1:0] RSP_RETRY = 2'd3;

  localparam int DIR_REQ_CREDITS = 4;        // per tile, top input queue depth
  localparam int DIR_RSP_CREDITS = 4;        // per tile, cluster response buffer depth

  // DMA MESSAGES
  localparam logic [1:0] DMA_START = 2'b01;  // data[63:62]
  localparam logic [1:0] DMA_DONE = 2'b10;

  // NOC FLITS
  localparam int FLIT_W = 128;
  localparam int NOC_CREDITS = 4;

  localparam logic [3:0] FLIT_REQ_SHARED = 4'd1;      // to the home directory
  localparam logic [3:0] FLIT_REQ_EXCLUSIVE = 4'd2;
  localparam logic [3:0] FLIT_EVICT = 4'd3;
  localparam logic [3:0] FLIT_RECALL_DONE = 4'd4;
  localparam logic [3:0] FLIT_GRANT_SHARED = 4'd8;    // from the home directory
  localparam logic [3:0] FLIT_GRANT_EXCLUSIVE = 4'd9;
  localparam logic [3:0] FLIT_RECALL = 4'd10;

  // DIRECTORY ENTRIES
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int TAG_W = 18;                 // address bits [31:14]
  localparam int DIR_ENTRY_W = 34;

  localparam logic [2:0] LINE_INVALID = 3'd0;
  localparam logic [2:0] LINE_SHARED = 3'd1;
  localparam logic [2:0] LINE_EXCLUSIVE = 3'd2;

  localparam int TRACKERS = 8;               // the last one is kept for recalls

  // MEMORY BIST
  localparam int BIST_MACROS = 6;            // region table banks 0 and 1, directory ways 0 to 3
  localparam int BIST_STATUS_W = 93;

endpackage
