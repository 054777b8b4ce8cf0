// In-order queue of one tile's guard acknowledges on their way to the DMA acknowledge port.
module lsg_rt_ack_queue #(
  parameter int WIDTH = 6,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0] valid;                       // thermometer, slot 0 is the head
  logic [WIDTH-1:0] slot [DEPTH];
  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] first_free;

  // The depth equals the guard entries of a tile. A channel stays unacknowledged until its ARMED
  // is sent, and each one holds a guard entry, so the queue cannot overflow.
  assign remaining = pop ? valid >> 1 : valid;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      first_free[k] = !remaining[k] && (k == 0 || remaining[k-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (push) begin
      valid <= remaining | first_free;
    end else begin
      valid <= remaining;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : gen_slot
    if (k < DEPTH - 1) begin : gen_shift
      always_ff @(posedge clk) begin
        if (pop && valid[k+1]) begin
          slot[k] <= slot[k+1];
        end else if (push && first_free[k]) begin
          slot[k] <= push_data;
        end
      end
    end else begin : gen_last
      always_ff @(posedge clk) begin
        if (push && first_free[k]) begin
          slot[k] <= push_data;
        end
      end
    end
  end

  assign head_valid = valid[0];
  assign head_data = slot[0];

endmodule
