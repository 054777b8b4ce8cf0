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

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h14C5_3001;   // version 1, part 0x4C53, no manufacturer code

  localparam int DR_W = BIST_STATUS_W;

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  // TAP CONTROLLER
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  logic test_reset;

  assign test_reset = !trst_n || state == TEST_LOGIC_RESET;

  // INSTRUCTION REGISTER
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (test_reset) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  logic select_idcode;
  logic select_control;
  logic select_status;
  logic select_bypass;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_control = instruction == IR_BIST_CONTROL;
  assign select_status = instruction == IR_BIST_STATUS;
  // Every other code, 4'b1111 included, selects BYPASS.
  assign select_bypass = !(select_idcode || select_control || select_status);

  // DONE SYNCHRONIZER
  logic done_sync;

  lsg_sync #(
    .WIDTH(1)
  ) u_done_sync (
    .clk(tck),
    .async_in(bist_done),
    .sync_out(done_sync)
  );

  // Status bit 0 is the raw done, replaced by its synchronized copy.
  logic unused_raw_done;

  assign unused_raw_done = bist_status[0];

  // DATA REGISTERS
  // One shift register serves every data register, and tdi enters at the
  // selected register's last bit. Status is captured only after done has been
  // synchronized here, and a run in progress reads as zeros.
  logic [DR_W-1:0] data_shift;
  logic [DR_W-1:0] capture_value;
  logic [DR_W-1:0] shift_value;

  always_comb begin
    capture_value = '0;
    if (select_idcode) begin
      capture_value[31:0] = IDCODE;
    end
    if (select_control) begin
      capture_value[1:0] = {bist_diagnosis, bist_start_request};
    end
    if (select_status && done_sync) begin
      capture_value = {bist_status[DR_W-1:1], 1'b1};
    end
  end

  always_comb begin
    shift_value = {tdi, data_shift[DR_W-1:1]};
    if (select_idcode) begin
      shift_value[31] = tdi;
    end
    if (select_control) begin
      shift_value[1] = tdi;
    end
    if (select_bypass) begin
      shift_value[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      data_shift <= shift_value;
    end
  end

  // BIST CONTROL
  always_ff @(posedge tck) begin
    if (test_reset) begin
      bist_start_request <= 1'b0;
      bist_diagnosis <= 1'b0;
    end else if (state == UPDATE_DR && select_control) begin
      bist_start_request <= data_shift[0];
      bist_diagnosis <= data_shift[1];
    end
  end

  // TEST DATA OUTPUT
  always_ff @(negedge tck) begin
    if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
