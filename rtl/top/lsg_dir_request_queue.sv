// Input register and four-entry request queue of one tile in front of the directory arbiter.
module lsg_dir_request_queue
  import lsg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [1:0]           in_type,
  input  logic [GRANULE_W-1:0] in_line,
  input  logic [SOURCE_W-1:0]  in_source,
  output logic                 credit,               // one pulse per request taken

  output logic                 head_valid,
  output logic [1:0]           head_type,
  output logic [GRANULE_W-1:0] head_line,
  output logic [SOURCE_W-1:0]  head_source,
  input  logic                 take,
  output logic                 empty
);

  localparam int REQUEST_W = 2 + GRANULE_W + SOURCE_W;
  localparam int DEPTH = DIR_REQ_CREDITS;

  // INPUT REGISTER
  logic                 input_valid;
  logic [REQUEST_W-1:0] input_request;
  logic                 input_clk;

  lsg_clock_gate u_gate_input (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_request <= {in_type, in_line, in_source};
  end

  // QUEUE CONTROL
  logic [2:0]             count;
  logic                   queued;                // registered count != 0, off the arbiter path
  logic [2:0]             count_next;
  logic                   take_queue;
  logic                   take_input;
  logic                   push;
  logic [2:0]             write_slot;
  logic [DEPTH-1:0]       write_here;
  logic [DEPTH-1:0]       entry_enable;
  logic [REQUEST_W-1:0]   entry [DEPTH];
  logic [REQUEST_W-1:0]   entry_next [DEPTH];

  assign take_queue = take & queued;
  assign take_input = take & ~queued;
  assign push = input_valid & ~take_input;
  assign write_slot = count - {2'b00, take_queue};

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      write_here[k] = push & (write_slot == 3'(k));
      entry_enable[k] = take_queue | write_here[k];
      if (write_here[k] || k == DEPTH - 1) begin
        entry_next[k] = input_request;
      end else begin
        entry_next[k] = entry[k+1];
      end
    end
  end

  assign count_next = count - {2'b00, take_queue} + {2'b00, push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      queued <= 1'b0;
    end else begin
      count <= count_next;
      queued <= (count_next != 3'd0);
    end
  end

  // QUEUE ENTRIES
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic                 entry_clk;
    logic [REQUEST_W-1:0] stored;

    lsg_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable[k]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_next[k];
    end

    assign entry[k] = stored;
  end

  // HEAD
  logic [REQUEST_W-1:0] head;

  assign head = queued ? entry[0] : input_request;
  assign head_valid = queued | input_valid;
  assign head_type = head[REQUEST_W-1 -: 2];
  assign head_line = head[SOURCE_W +: GRANULE_W];
  assign head_source = head[SOURCE_W-1:0];
  assign empty = ~head_valid;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= take;
    end
  end

endmodule
