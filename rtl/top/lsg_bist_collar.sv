// BIST compare collar of one macro, with sticky fail and first-failure capture.
module lsg_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,

  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_check,
  input  logic [WIDTH-1:0] bist_expect,
  input  logic [WIDTH-1:0] rd_out,                // macro read data, valid the cycle after the read

  input  logic             bist_diagnosis,
  input  logic             bist_clear,
  output logic             bist_fail,
  output logic [7:0]       bist_fail_addr,
  output logic [5:0]       bist_fail_bit
);

  localparam int BYTES = (WIDTH + 7) / 8;

  // READ REGISTERS
  logic             check_valid;
  logic [7:0]       check_addr;
  logic [WIDTH-1:0] check_expect;

  always_ff @(posedge clk) begin
    check_valid <= bist_check & bist_ce & ~bist_we;
    check_addr <= bist_addr;
    check_expect <= bist_expect;
  end

  // BYTE SUMMARY
  // The macro's clock-to-output leaves too little of the cycle for a full
  // compare and bit search, so each byte's result is registered first.
  logic [BYTES*8-1:0] mismatch;
  logic [BYTES-1:0]   byte_fail;
  logic [BYTES-1:0][2:0] byte_low_bit;

  always_comb begin
    mismatch = '0;
    mismatch[WIDTH-1:0] = rd_out ^ check_expect;
  end

  always_comb begin
    for (int b = 0; b < BYTES; b++) begin
      byte_fail[b] = |mismatch[8*b +: 8];
      byte_low_bit[b] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (mismatch[8*b+i]) begin
          byte_low_bit[b] = 3'(i);
        end
      end
    end
  end

  logic             compare_valid;
  logic [7:0]       compare_addr;
  logic [BYTES-1:0] compare_byte_fail;
  logic [BYTES-1:0][2:0] compare_low_bit;

  always_ff @(posedge clk) begin
    compare_valid <= check_valid;
    compare_addr <= check_addr;
    compare_byte_fail <= byte_fail;
    compare_low_bit <= byte_low_bit;
  end

  // LOWEST FAILING BIT
  logic       read_fail;
  logic [5:0] read_fail_bit;

  assign read_fail = compare_valid & |compare_byte_fail;

  always_comb begin
    read_fail_bit = 6'd0;
    for (int b = BYTES - 1; b >= 0; b--) begin
      if (compare_byte_fail[b]) begin
        read_fail_bit = {3'(b), compare_low_bit[b]};
      end
    end
  end

  // FAIL RECORD
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= 8'd0;
      bist_fail_bit <= 6'd0;
    end else if (read_fail) begin
      bist_fail <= 1'b1;
      if (bist_diagnosis && !bist_fail) begin
        bist_fail_addr <= compare_addr;
        bist_fail_bit <= read_fail_bit;
      end
    end
  end

endmodule
