// D3 check of one directory way with write-back bypass, parity, tag compare and sharer summary.
module lsg_dir_way_compare
  import lsg_pkg::*;
#(
  parameter int WAY = 0,
  parameter int SOURCES = 3,
  parameter int STORED_W = 3 + TILES + TAG_W
) (
  input  logic [DIR_ENTRY_W-1:0]            read_data,
  input  logic                              read_checked,       // this lookup read the macro
  input  logic [SOURCES-1:0]                bypass_hit,         // pending write-back to this set, oldest first
  input  logic [SOURCES-1:0][1:0]           bypass_way,
  input  logic [SOURCES-1:0][STORED_W-1:0]  bypass_stored,
  input  logic [TAG_W-1:0]                  request_tag,
  input  logic [TILES-1:0]                  requester,

  output logic                              hit,
  output logic                              valid,
  output logic                              exclusive,
  output logic [TILES-1:0]                  sharers,
  output logic [TAG_W-1:0]                  tag,
  output logic                              requester_present,
  output logic                              others_present,
  output logic                              parity_error
);

  logic [STORED_W-1:0] merged;
  logic                from_memory;
  logic [2:0]          state;

  // NEWEST PENDING WRITE WINS
  always_comb begin
    merged = read_data[STORED_W-1:0];
    from_memory = 1'b1;
    for (int s = 0; s < SOURCES; s++) begin
      if (bypass_hit[s] && bypass_way[s] == 2'(WAY)) begin
        merged = bypass_stored[s];
        from_memory = 1'b0;
      end
    end
  end

  // PARITY
  assign parity_error = read_checked & from_memory & (^read_data[STORED_W:0]);

  // ENTRY FIELDS
  assign state = merged[STORED_W-1 -: 3];
  assign sharers = merged[TAG_W +: TILES];
  assign tag = merged[TAG_W-1:0];

  // A way that fails parity is treated as invalid.
  assign valid = ((state == LINE_SHARED) | (state == LINE_EXCLUSIVE)) & ~parity_error;
  assign exclusive = (state == LINE_EXCLUSIVE);
  assign hit = valid & (tag == request_tag);

  // SHARER SUMMARY
  assign requester_present = |(sharers & requester);
  assign others_present = |(sharers & ~requester);

endmodule
