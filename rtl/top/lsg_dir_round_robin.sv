// Round-robin arbiter whose priority starts just above the last grant.
module lsg_dir_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,            // the grant is used this cycle
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] upper;                     // positions above the last grant
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;
  logic [WIDTH-1:0] next_upper;

  assign upper_request = request & upper;

  // FIRST REQUESTER FROM EACH START
  always_comb begin
    logic upper_seen;
    logic lower_seen;
    upper_seen = 1'b0;
    lower_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      upper_grant[i] = upper_request[i] & ~upper_seen;
      lower_grant[i] = request[i] & ~lower_seen;
      upper_seen = upper_seen | upper_request[i];
      lower_seen = lower_seen | request[i];
    end
  end

  assign grant = (|upper_request) ? upper_grant : lower_grant;

  // POINTER
  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      next_upper[i] = below;
      below = below | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '0;
    end else if (advance) begin
      upper <= next_upper;
    end
  end

endmodule
