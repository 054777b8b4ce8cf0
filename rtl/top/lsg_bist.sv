// March C- memory BIST controller for the six macros, in the core clock domain.
module lsg_bist
  import lsg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,                   // synchronized core reset
  input  logic                          scan_en,

  input  logic                          start_request,           // tck domain level, synchronized here
  input  logic                          diagnosis,               // tck domain, stable while start_request is high
  output logic                          done,                    // level, read by the TAP through a synchronizer
  output logic [BIST_STATUS_W-1:0]      status,                  // stable while done is high

  input  logic                          core_idle,
  output logic                          running,
  output logic                          lockout,                 // set when a run starts, cleared by rst_n

  output logic                          bist_enable,
  output logic                          bist_ce,
  output logic                          bist_we,
  output logic [7:0]                    bist_addr,
  output logic [63:0]                   bist_wdata,
  output logic                          bist_check,
  output logic [63:0]                   bist_expect,
  output logic                          bist_diagnosis,
  output logic                          bist_clear,
  input  logic [BIST_MACROS-1:0]        bist_fail,
  input  logic [BIST_MACROS*8-1:0]      bist_fail_addr,
  input  logic [BIST_MACROS*6-1:0]      bist_fail_bit
);

endmodule
