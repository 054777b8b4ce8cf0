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

  // FRONT END, reg_clk
  logic        request_in;
  logic        write_in;
  logic [15:0] addr_in;
  logic [31:0] wdata_in;
  logic        request_level;                // to the core, until its done is seen
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        done_seen;
  logic        front_idle;

  // CORE SIDE, clk
  logic        request_seen;
  logic        busy;                         // access issued, waiting for access_done
  logic        done_level;                   // to the front end, until the request falls
  logic [31:0] rdata_hold;
  logic        error_hold;
  logic        core_idle;

  // FRONT END
  // A new request waits until the core has dropped done from the previous one. This also covers a
  // core still finishing a request that reg_rst_n cut off.
  assign front_idle = !request_level && !ack_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_in <= 1'b0;
      request_level <= 1'b0;
      ack_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      request_in <= reg_port_req;
      if (front_idle && request_in && !done_seen) begin
        request_level <= 1'b1;
      end else if (request_level && done_seen) begin
        request_level <= 1'b0;
        ack_q <= 1'b1;
        error_q <= error_hold;
      end else if (ack_q && !request_in && !done_seen) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Address, write data and read data are held while the handshake is open, so they cross
  // between the clocks as qualified data.
  always_ff @(posedge reg_clk) begin
    if (front_idle) begin
      write_in <= reg_port_write;
      addr_in <= reg_port_addr;
      wdata_in <= reg_port_wdata;
    end
    if (request_level && done_seen) begin
      rdata_q <= rdata_hold;
    end
  end

  lsg_sync #(.WIDTH(1)) u_done_sync (
    .clk(reg_clk),
    .async_in(done_level),
    .sync_out(done_seen)
  );

  assign reg_port_ack = ack_q;
  assign reg_port_rdata = rdata_q;
  assign reg_port_error = error_q;

  // CORE SIDE
  lsg_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  assign core_idle = !busy && !done_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      busy <= 1'b0;
      done_level <= 1'b0;
    end else begin
      access_valid <= core_idle && request_seen;
      if (core_idle && request_seen) begin
        busy <= 1'b1;
      end else if (busy && access_done) begin
        busy <= 1'b0;
        done_level <= 1'b1;
      end else if (done_level && !request_seen) begin
        done_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_idle && request_seen) begin
      access_write <= write_in;
      access_addr <= addr_in;
      access_wdata <= wdata_in;
    end
    if (busy && access_done) begin
      rdata_hold <= access_rdata;
      error_hold <= access_error;
    end
  end

endmodule
