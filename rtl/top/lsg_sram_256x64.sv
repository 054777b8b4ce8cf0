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

  // MACRO INPUT MUX
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  assign macro_ce = bist_enable ? bist_ce : ce;
  assign macro_we = bist_enable ? bist_we : we;
  assign macro_addr = bist_enable ? bist_addr : addr;
  assign macro_wdata = bist_enable ? bist_wdata : wdata;

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // COMPARE COLLAR
  lsg_bist_collar #(
    .WIDTH(64)
  ) u_collar (
    .clk(clk),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .rd_out(rdata),
    .bist_diagnosis(bist_diagnosis),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr),
    .bist_fail_bit(bist_fail_bit)
  );

endmodule
