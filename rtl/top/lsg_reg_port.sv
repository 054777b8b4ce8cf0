// Register port front end in reg_clk and its handshake crossing into the core clock.
module lsg_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,             // synchronized register port reset
  input  logic        clk,
  input  logic        rst_n,                 // synchronized core reset

  input  logic        reg_port_req,
  input  logic        reg_port_write,
  input  logic [15:0] reg_port_addr,
  input  logic [31:0] reg_port_wdata,
  output logic        reg_port_ack,
  output logic [31:0] reg_port_rdata,
  output logic        reg_port_error,

  output logic        access_valid,          // core clock, one cycle
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,           // one cycle, any time after access_valid
  input  logic [31:0] access_rdata,          // valid with access_done
  input  logic        access_error
);

endmodule
