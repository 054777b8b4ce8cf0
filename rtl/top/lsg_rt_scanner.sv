// Round-robin search for the next queued channel of one tile, one group of eight channels per cycle.
module lsg_rt_scanner
  import lsg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      enable,      // the tile has waiting channels
  input  logic [(1<<CHANNEL_W)-1:0] queued,
  input  logic                      picked,      // the candidate is taken this cycle
  output logic                      found,
  output logic [CHANNEL_W-1:0]      channel
);

  localparam int GROUP_W = CHANNEL_W - 3;

  logic [GROUP_W-1:0]   group;
  logic [2:0]           floor;                   // lowest channel in the group on the first visit
  logic [7:0]           group_bits;
  logic [7:0]           eligible;
  logic [2:0]           first;
  logic [CHANNEL_W-1:0] after_channel;

  // CURRENT GROUP
  assign group_bits = queued[{group, 3'b000} +: 8];
  assign eligible = group_bits & ~((8'd1 << floor) - 8'd1);

  always_comb begin
    first = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (eligible[i]) begin
        first = 3'(i);
      end
    end
  end

  assign after_channel = channel + 1'b1;

  // SEARCH STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      group <= '0;
      floor <= '0;
    end else if (picked) begin
      found <= 1'b0;
      group <= after_channel[CHANNEL_W-1:3];
      floor <= after_channel[2:0];
    end else if (enable && !found) begin
      if (|eligible) begin
        found <= 1'b1;
      end else begin
        group <= group + 1'b1;
        floor <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable && !found && |eligible) begin
      channel <= {group, first};
    end
  end

endmodule
