// IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST control and status registers.
module lsg_tap
  import lsg_pkg::*;
(
  input  logic                          tck,
  input  logic                          trst_n,                  // synchronized TAP reset
  input  logic                          tms,
  input  logic                          tdi,
  output logic                          tdo,

  output logic                          bist_start_request,
  output logic                          bist_diagnosis,
  input  logic                          bist_done,               // core clock domain, synchronized here
  input  logic [BIST_STATUS_W-1:0]      bist_status
);

endmodule
