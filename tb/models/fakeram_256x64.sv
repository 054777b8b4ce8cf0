module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // FAULT SELECTION
  // +sram_fault_macro=fakeram_256x64 selects this macro type, and +sram_fault_path=TEXT
  // narrows the fault to the instances whose hierarchical name contains TEXT
  // (every instance of the type when it is absent). The cell at word
  // +sram_fault_addr=N, bit +sram_fault_bit=N is then stuck at
  // +sram_fault_value=0 or 1, and reads that value whatever was written.
  bit          fault_enable;
  int unsigned fault_addr;
  int unsigned fault_bit;
  int unsigned fault_value;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string macro_name;
    string path;

    fault_enable = 1'b0;
    fault_addr = 0;
    fault_bit = 0;
    fault_value = 0;
    path = "";
    if ($value$plusargs("sram_fault_macro=%s", macro_name) && macro_name == "fakeram_256x64") begin
      void'($value$plusargs("sram_fault_path=%s", path));
      void'($value$plusargs("sram_fault_addr=%d", fault_addr));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      fault_enable = contains($sformatf("%m"), path);
    end
  end

  // READ DATA
  logic [63:0] read_word;

  always_comb begin
    read_word = mem[addr_in];
    if (fault_enable && 32'(addr_in) == fault_addr && fault_bit < 64) begin
      read_word[fault_bit] = fault_value != 0;
    end
  end

  // ACCESS
  // An unknown write enable or address corrupts the whole array, as the
  // kit's model does, so a bench on a four-state simulator sees it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= read_word;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
