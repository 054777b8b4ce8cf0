// Region table bank: one 256x64 macro with its BIST mux and compare collar.
module lsg_sram_256x64 (
  input  logic        clk,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,                 // valid the cycle after a read

  input  logic        bist_enable,           // BIST owns the macro
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_check,            // compare this read's data next cycle
  input  logic [63:0] bist_expect,
  input  logic        bist_diagnosis,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr,
  output logic [5:0]  bist_fail_bit
);

endmodule
