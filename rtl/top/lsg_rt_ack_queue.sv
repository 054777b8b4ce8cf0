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

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     slot [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   next_count;

  // The depth equals the guard entries of a tile. A channel stays unacknowledged until its ARMED
  // is sent, and each one holds a guard entry, so the queue cannot overflow. The arbiter's grant
  // reaches only the pointers and the count, never the slots.
  assign next_count = count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      count <= next_count;
      head_valid <= next_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer] <= push_data;
    end
  end

  assign head_data = slot[read_pointer];

endmodule
