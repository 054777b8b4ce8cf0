// Round-robin arbiter with a one-hot grant; priority moves past the last grant taken.
module lsg_rt_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [WIDTH-1:0] request,
  input  logic             advance,              // the grant is taken this cycle
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;                  // requesters after the last grant
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] lowest_masked;
  logic [WIDTH-1:0] lowest_any;

  assign masked = request & above_last;
  assign lowest_masked = masked & (~masked + 1'b1);
  assign lowest_any = request & (~request + 1'b1);
  assign grant = (|masked) ? lowest_masked : lowest_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (advance) begin
      above_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
