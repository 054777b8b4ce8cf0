`timescale 1ns/1ps

module lsg_tb;
  import lsg_pkg::*;

  localparam int PORT_COUNT = TILES * PORTS;
  localparam int CHANNEL_COUNT = 512;
  localparam int SOURCES = 4096;

  // CHANNEL STATES
  localparam logic [1:0] CHANNEL_FREE = 2'd0;
  localparam logic [1:0] CHANNEL_STARTED = 2'd1;
  localparam logic [1:0] CHANNEL_ARMED = 2'd2;

  // PORT GENERATORS
  localparam int GENERATOR_OFF = 0;
  localparam int GENERATOR_SWEEP = 1;
  localparam int GENERATOR_RANDOM = 2;
  localparam int GENERATOR_LINES = 3;
  localparam int GENERATOR_WINDOW = 4;

  // REGISTERS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_ERROR_STATUS = 16'h0008;
  localparam logic [15:0] REG_ERROR_CHANNEL = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_WINDOW = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4C53_0100;
  localparam logic [31:0] WINDOW_BASE_RESET = 32'hFFFF_FFC0;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h14C5_3001;

  // RESET LENGTHS AND BOUNDS
  localparam int CORE_RESET_CYCLES = 20;
  localparam int REG_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 4;
  localparam int DIRECTORY_CLEAR_CYCLES = 256;
  localparam int BIST_LIMIT_CYCLES = 20000;

  // LOCAL-STORE WINDOW OF THE DIRECTED TESTS
  localparam logic [25:0] WINDOW_LOW = 26'h000_4000;
  localparam logic [25:0] WINDOW_HIGH = 26'h000_7FFF;

  typedef struct packed {
    logic [31:0] addr;
    logic [3:0]  cmd;
    logic [11:0] source;
    logic        fixed_source;
    logic [31:0] earliest;
  } stimulus_t;

  typedef struct packed {
    logic [31:0] addr;
    logic [3:0]  cmd;
    logic [11:0] source;
    logic [31:0] accepted;
  } access_t;

  typedef struct packed {
    logic [63:0] data;
    logic [31:0] earliest;
    logic        illegal;
  } dma_message_t;

  typedef struct packed {
    logic [25:0] line;
    logic        kind;
    logic [31:0] earliest;
  } acknowledge_t;

  // CLOCKS AND RESETS
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  bit tck_held = 1'b0;   // no tck edge and trst_n low until the test starts tck

  initial begin
    int unsigned high_ps;
    int unsigned low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    #0.29;
    forever begin
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(low_ps) / 1000.0);
    end
  end

  initial begin
    #1.13;
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  initial begin
    #3.71;
    wait (!tck_held);
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // DUT PORTS
  logic                            tms = 1'b1;
  logic                            tdi = 1'b0;
  logic                            tdo;
  logic                            test_mode = 1'b0;
  logic                            scan_en = 1'b0;
  logic [7:0]                      scan_in = 8'h00;
  logic [7:0]                      scan_out;

  logic [PORT_COUNT-1:0]           cluster_req_valid = '0;
  logic [PORT_COUNT-1:0]           cluster_req_ready;
  logic [PORT_COUNT*ADDR_W-1:0]    cluster_req_addr = '0;
  logic [PORT_COUNT*CMD_W-1:0]     cluster_req_cmd = '0;
  logic [PORT_COUNT*SOURCE_W-1:0]  cluster_req_source = '0;

  logic [PORT_COUNT-1:0]           local_req_valid;
  logic [PORT_COUNT-1:0]           local_req_ready = '0;
  logic [PORT_COUNT*ADDR_W-1:0]    local_req_addr;
  logic [PORT_COUNT*CMD_W-1:0]     local_req_cmd;
  logic [PORT_COUNT*SOURCE_W-1:0]  local_req_source;

  logic [TILES-1:0]                cluster_rsp_valid;
  logic [TILES-1:0]                cluster_rsp_ready = '0;
  logic [TILES*2-1:0]              cluster_rsp_type;
  logic [TILES*GRANULE_W-1:0]      cluster_rsp_addr;
  logic [TILES*SOURCE_W-1:0]       cluster_rsp_source;

  logic [TILES-1:0]                cluster_ack_valid = '0;
  logic [TILES-1:0]                cluster_ack_ready;
  logic [TILES-1:0]                cluster_ack_type = '0;
  logic [TILES*GRANULE_W-1:0]      cluster_ack_addr = '0;

  logic                            dma_msg_valid = 1'b0;
  logic                            dma_msg_ready;
  logic [63:0]                     dma_msg_data = '0;
  logic                            dma_ack_valid;
  logic                            dma_ack_ready = 1'b0;
  logic [DMA_CHANNEL_W-1:0]        dma_ack_channel;

  logic                            noc_tx_valid;
  logic [FLIT_W-1:0]               noc_tx_flit;
  logic                            noc_tx_credit = 1'b0;
  logic                            noc_rx_valid = 1'b0;
  logic [FLIT_W-1:0]               noc_rx_flit = '0;
  logic                            noc_rx_credit;

  logic                            reg_port_req = 1'b0;
  logic                            reg_port_write = 1'b0;
  logic [15:0]                     reg_port_addr = '0;
  logic [31:0]                     reg_port_wdata = '0;
  logic                            reg_port_ack;
  logic [31:0]                     reg_port_rdata;
  logic                            reg_port_error;

  lsg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cluster_req_valid(cluster_req_valid),
    .cluster_req_ready(cluster_req_ready),
    .cluster_req_addr(cluster_req_addr),
    .cluster_req_cmd(cluster_req_cmd),
    .cluster_req_source(cluster_req_source),
    .local_req_valid(local_req_valid),
    .local_req_ready(local_req_ready),
    .local_req_addr(local_req_addr),
    .local_req_cmd(local_req_cmd),
    .local_req_source(local_req_source),
    .cluster_rsp_valid(cluster_rsp_valid),
    .cluster_rsp_ready(cluster_rsp_ready),
    .cluster_rsp_type(cluster_rsp_type),
    .cluster_rsp_addr(cluster_rsp_addr),
    .cluster_rsp_source(cluster_rsp_source),
    .cluster_ack_valid(cluster_ack_valid),
    .cluster_ack_ready(cluster_ack_ready),
    .cluster_ack_type(cluster_ack_type),
    .cluster_ack_addr(cluster_ack_addr),
    .dma_msg_valid(dma_msg_valid),
    .dma_msg_ready(dma_msg_ready),
    .dma_msg_data(dma_msg_data),
    .dma_ack_valid(dma_ack_valid),
    .dma_ack_ready(dma_ack_ready),
    .dma_ack_channel(dma_ack_channel),
    .noc_tx_valid(noc_tx_valid),
    .noc_tx_flit(noc_tx_flit),
    .noc_tx_credit(noc_tx_credit),
    .noc_rx_valid(noc_rx_valid),
    .noc_rx_flit(noc_rx_flit),
    .noc_rx_credit(noc_rx_credit),
    .reg_port_req(reg_port_req),
    .reg_port_write(reg_port_write),
    .reg_port_addr(reg_port_addr),
    .reg_port_wdata(reg_port_wdata),
    .reg_port_ack(reg_port_ack),
    .reg_port_rdata(reg_port_rdata),
    .reg_port_error(reg_port_error)
  );

  // BENCH STATE
  // Loop bounds are variables so that Verilator keeps the loops instead of
  // unrolling them, which would multiply the bench's compile time.
  int port_total;
  int tile_total;
  int ports_per_tile;
  int channels_per_tile;
  int channel_total;
  int source_total;
  string test_name = "workload";
  bit bench_ready = 1'b0;
  bit test_done = 1'b0;
  int unsigned seed = 1;
  int unsigned rng_state = 32'h9E37_79B9;
  int unsigned cycle = 0;
  int error_count = 0;

  // core reset tracking, in core cycles
  int unsigned core_reset_edges = 0;
  int unsigned core_reset_assert_edge = 0;
  int unsigned core_reset_release_edge = 0;

  // cluster side
  stimulus_t test_stimulus [PORT_COUNT][$];
  stimulus_t urgent_stimulus [PORT_COUNT][$];
  stimulus_t presented [PORT_COUNT];
  bit presenting [PORT_COUNT];
  int generator [PORT_COUNT];
  int unsigned generator_index [PORT_COUNT];
  int unsigned generator_limit [PORT_COUNT];
  logic [9:0] source_sequence [PORT_COUNT];
  int inv_ack_port [TILES];              // -1 the quietest request port, INV_ACK_CHANNEL the acknowledge channel
  int unsigned inv_ack_delay = 1;
  int unsigned retry_delay = 12;

  // acknowledge channel
  localparam int INV_ACK_CHANNEL = PORTS;
  acknowledge_t cluster_acks [TILES][$];
  acknowledge_t cluster_ack_presented [TILES];
  bit cluster_ack_presenting [TILES];
  int unsigned ack_channel_percent = 0;  // invalidate acknowledges and evicts sent on cluster_ack

  // local stores
  int unsigned local_low_from [PORT_COUNT];
  int unsigned local_low_until [PORT_COUNT];
  int unsigned local_ready_percent [PORT_COUNT];
  int unsigned response_ready_percent [TILES];
  int unsigned response_low_from [TILES];
  int unsigned response_low_until [TILES];
  int unsigned ack_ready_percent = 100;
  int unsigned ack_low_from = 0;
  int unsigned ack_low_until = 0;

  // scoreboard of passed accesses
  access_t expected_local [PORT_COUNT][$];
  int unsigned local_first_seen [PORT_COUNT];
  int unsigned last_accept_cycle [PORT_COUNT];
  int unsigned last_local_cycle [PORT_COUNT];
  bit latency_enable = 1'b0;
  int unsigned latency_from = 0;
  int unsigned latency_max = 0;
  int unsigned latency_samples = 0;

  // scoreboard of redirected accesses, by tile and source
  logic [2:0] redirect_issues [TILES][SOURCES];
  bit redirect_pending [TILES][SOURCES];
  logic [31:0] redirect_addr [TILES][SOURCES];
  logic [3:0] redirect_cmd [TILES][SOURCES];
  int unsigned redirect_cycle [TILES][SOURCES];
  int unsigned redirect_retries [TILES][SOURCES];
  int redirect_outstanding = 0;
  int unsigned last_round_trip = 0;
  int unsigned last_response_cycle [TILES];
  logic [25:0] last_retry_line [TILES];
  int unsigned last_invalidate_cycle [TILES];
  logic [25:0] last_invalidate_line [TILES];
  int unsigned last_exclusive_cycle [TILES];
  int unsigned invalidates_received [TILES];
  int unsigned inv_acks_accepted [TILES];
  int unsigned last_inv_ack_present [TILES];
  int unsigned last_inv_ack_accept [TILES];

  // lines held by each cluster, as the directory granted them
  logic [7:0] held_shared [logic [25:0]];
  logic [7:0] held_exclusive [logic [25:0]];
  bit handed_home [logic [25:0]];
  int requesting [logic [28:0]];  // open redirected requests by {cluster, line}
  logic [25:0] granted_lines [TILES][$];

  // windows and enables as written through the register port
  logic [25:0] window_base_model [TILES];
  logic [25:0] window_limit_model [TILES];
  bit tile_enabled_model [TILES];
  int unsigned tile_disabled_from [TILES];
  bit ports_locked = 1'b0;
  int unsigned ports_locked_from = 0;

  // DMA engine and channel scoreboard
  dma_message_t dma_queue [$];
  dma_message_t dma_presented;
  bit dma_presenting = 1'b0;
  logic [1:0] channel_state [CHANNEL_COUNT];
  bit channel_enforced [CHANNEL_COUNT];
  logic [25:0] channel_base [CHANNEL_COUNT];
  logic [25:0] channel_limit [CHANNEL_COUNT];
  bit channel_inbound [CHANNEL_COUNT];
  int unsigned channel_start_cycle [CHANNEL_COUNT];
  int unsigned channel_armed_cycle [CHANNEL_COUNT];
  int unsigned channel_done_cycle [CHANNEL_COUNT];
  int unsigned channel_auto_done [CHANNEL_COUNT];
  bit channel_done_queued [CHANNEL_COUNT];
  bit channel_start_queued [CHANNEL_COUNT];
  int unsigned channel_starts [CHANNEL_COUNT];
  int unsigned channel_arms [CHANNEL_COUNT];
  int armed_count [TILES];
  int enforced_count [TILES];

  // home directory on the NoC
  bit home_open [8];
  logic [25:0] home_line [8];
  bit home_exclusive [8];
  int unsigned home_due [8];
  bit home_hold = 1'b0;
  int unsigned home_delay = 4;
  int unsigned home_delay_spread = 0;
  logic [25:0] recall_send [$];
  logic [25:0] recall_open_line [$];
  int unsigned recall_open_cycle [$];
  logic [7:0] recall_open_named [$];
  bit home_line_held [logic [25:0]];      // grants of these lines wait until the test lets them go
  logic [7:0] recall_named [logic [25:0]];  // sharer vector of the next recall of a line
  logic [7:0] home_handed [logic [25:0]];   // clusters that eviction flits handed back, not yet recalled
  bit home_gave_exclusive [logic [25:0]];   // type of the home's last grant of a line the block still holds
  bit recall_on_evict = 1'b0;             // recall the next victim in the cycle its eviction flit leaves
  bit tx_credit_hold = 1'b0;              // the home keeps the credits of the flits it receives
  int unsigned recall_bound = 200;
  int rx_credits = NOC_CREDITS;
  int unsigned home_flits = 0;
  int unsigned rx_credit_pulses = 0;
  int dut_tx_credits = NOC_CREDITS;
  int tx_credit_returns = 0;
  int unsigned home_requests = 0;
  int unsigned evict_flits = 0;
  logic [25:0] last_evict_line = '0;
  logic [7:0] last_evict_sharers = '0;
  int unsigned recalls_done = 0;
  int unsigned home_quiet_until = 0;

  // cycles of single events, by {cluster, line} or by line
  int unsigned grant_cycle_of [logic [28:0]];
  int unsigned invalidate_cycle_of [logic [28:0]];
  int unsigned inv_ack_cycle_of [logic [28:0]];
  int unsigned evict_cycle_of [logic [28:0]];
  int unsigned request_flit_cycle_of [logic [25:0]];
  int unsigned request_flits_of [logic [25:0]];
  int unsigned evict_flit_cycle_of [logic [25:0]];
  logic [7:0] evict_sharers_of [logic [25:0]];
  int unsigned recall_done_cycle_of [logic [25:0]];
  int unsigned grant_flit_cycle_of [logic [25:0]];
  int unsigned local_store_cycle [PORT_COUNT];
  int unsigned local_cycles [PORT_COUNT][$];   // every local-store acceptance while log_local is set
  bit log_local = 1'b0;

  // event counters
  int unsigned cluster_accepts = 0;
  int unsigned tile_accepts [TILES];
  int unsigned tile_dones [TILES];
  int unsigned local_accepts = 0;
  int unsigned cluster_ack_accepts = 0;
  int unsigned responses = 0;
  int unsigned retries = 0;
  int unsigned dma_taken = 0;

  // previous samples for the hold rules of valid/ready outputs
  logic [PORT_COUNT-1:0] local_valid_held = '0;
  logic [PORT_COUNT*ADDR_W-1:0] local_addr_last = '0;
  logic [PORT_COUNT*CMD_W-1:0] local_cmd_last = '0;
  logic [PORT_COUNT*SOURCE_W-1:0] local_source_last = '0;
  logic [TILES-1:0] response_valid_held = '0;
  logic [TILES*2-1:0] response_type_last = '0;
  logic [TILES*GRANULE_W-1:0] response_addr_last = '0;
  logic [TILES*SOURCE_W-1:0] response_source_last = '0;
  bit ack_valid_held = 1'b0;
  logic [DMA_CHANNEL_W-1:0] ack_channel_last = '0;

  // register port and TAP
  int unsigned reg_reset_edges = 0;
  int unsigned reg_reset_release_edge = 0;
  int unsigned reg_edge = 0;
  int unsigned core_low_reg_edges = 0;
  realtime core_low_time = 0;
  int unsigned reg_stale_until = 0;
  logic reg_ack_last = 1'b0;
  logic [31:0] reg_rdata_last = '0;
  logic reg_error_last = 1'b0;
  int unsigned reg_request_low_edges = 0;
  int unsigned tap_resets = 0;
  realtime tap_edge_time = 0;
  realtime tap_update_time = 0;
  realtime tap_capture_time = 0;

  // +trace_line=HEX prints every request, response and flit of one line
  bit trace_on = 1'b0;
  logic [25:0] trace_line = '0;

  // FAILURES AND RANDOM NUMBERS
  function automatic void fail(string message);
    error_count++;
    $error("cycle %0d (%0t): %0s", cycle, $realtime, message);
  endfunction

  function automatic int unsigned random_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    if (bound == 0) begin
      return 0;
    end
    return random_next() % bound;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // ADDRESS HELPERS
  function automatic logic [31:0] granule_address(logic [25:0] granule);
    return {granule, 6'b0};
  endfunction

  function automatic bit in_window(int tile, logic [31:0] addr);
    return addr[31:6] >= window_base_model[tile] && addr[31:6] <= window_limit_model[tile];
  endfunction

  function automatic logic [3:0] command(logic [1:0] op, logic [1:0] size);
    return {size, op};
  endfunction

  function automatic logic [8:0] channel_id(int tile, int channel);
    return 9'(tile * 64 + channel);
  endfunction

  // BENCH STATE RESET
  function automatic void clear_core_stimulus();
    for (int i = 0; i < port_total; i++) begin
      test_stimulus[i].delete();
      urgent_stimulus[i].delete();
      presenting[i] = 1'b0;
      presented[i] = '0;
      generator[i] = GENERATOR_OFF;
      generator_index[i] = 0;
      generator_limit[i] = 0;
    end
    for (int t = 0; t < tile_total; t++) begin
      cluster_acks[t].delete();
      cluster_ack_presenting[t] = 1'b0;
      cluster_ack_presented[t] = '0;
    end
    dma_queue.delete();
    dma_presenting = 1'b0;
    dma_presented = '0;
    recall_send.delete();
    for (int c = 0; c < channel_total; c++) begin
      channel_auto_done[c] = 0;
      channel_start_queued[c] = 1'b0;
    end
  endfunction

  function automatic void clear_core_scoreboard();
    for (int i = 0; i < port_total; i++) begin
      expected_local[i].delete();
      local_first_seen[i] = 0;
      last_accept_cycle[i] = 0;
      last_local_cycle[i] = 0;
      local_store_cycle[i] = 0;
      source_sequence[i] = '0;
    end
    for (int t = 0; t < tile_total; t++) begin
      for (int s = 0; s < source_total; s++) begin
        redirect_issues[t][s] = '0;
        redirect_pending[t][s] = 1'b0;
        redirect_addr[t][s] = '0;
        redirect_cmd[t][s] = '0;
        redirect_cycle[t][s] = 0;
        redirect_retries[t][s] = 0;
      end
      granted_lines[t].delete();
      window_base_model[t] = WINDOW_BASE_RESET[31:6];
      window_limit_model[t] = '0;
      tile_enabled_model[t] = 1'b1;
      tile_disabled_from[t] = 0;
      armed_count[t] = 0;
      enforced_count[t] = 0;
      last_response_cycle[t] = 0;
      last_retry_line[t] = '0;
      last_invalidate_cycle[t] = 0;
      last_invalidate_line[t] = '0;
      last_exclusive_cycle[t] = 0;
      invalidates_received[t] = 0;
      inv_acks_accepted[t] = 0;
      last_inv_ack_present[t] = 0;
      last_inv_ack_accept[t] = 0;
    end
    redirect_outstanding = 0;
    held_shared.delete();
    held_exclusive.delete();
    handed_home.delete();
    requesting.delete();
    for (int c = 0; c < channel_total; c++) begin
      channel_state[c] = CHANNEL_FREE;
      channel_enforced[c] = 1'b0;
      channel_base[c] = '0;
      channel_limit[c] = '0;
      channel_inbound[c] = 1'b0;
      channel_start_cycle[c] = 0;
      channel_armed_cycle[c] = 0;
      channel_done_cycle[c] = 0;
      channel_done_queued[c] = 1'b0;
      channel_starts[c] = 0;
      channel_arms[c] = 0;
    end
    for (int k = 0; k < 8; k++) begin
      home_open[k] = 1'b0;
      home_line[k] = '0;
      home_exclusive[k] = 1'b0;
      home_due[k] = 0;
    end
    recall_open_line.delete();
    recall_open_cycle.delete();
    recall_open_named.delete();
    home_line_held.delete();
    recall_named.delete();
    home_handed.delete();
    home_gave_exclusive.delete();
    recall_on_evict = 1'b0;
    tx_credit_hold = 1'b0;
    grant_cycle_of.delete();
    invalidate_cycle_of.delete();
    inv_ack_cycle_of.delete();
    evict_cycle_of.delete();
    request_flit_cycle_of.delete();
    request_flits_of.delete();
    evict_flit_cycle_of.delete();
    evict_sharers_of.delete();
    recall_done_cycle_of.delete();
    grant_flit_cycle_of.delete();
    rx_credits = NOC_CREDITS;
    dut_tx_credits = NOC_CREDITS;
    tx_credit_returns = 0;
    ports_locked = 1'b0;
    ack_valid_held = 1'b0;
    local_valid_held = '0;
    response_valid_held = '0;
  endfunction

  function automatic void reset_bench_state();
    clear_core_stimulus();
    clear_core_scoreboard();
    for (int i = 0; i < port_total; i++) begin
      local_low_from[i] = 0;
      local_low_until[i] = 0;
      local_ready_percent[i] = 100;
    end
    for (int t = 0; t < tile_total; t++) begin
      inv_ack_port[t] = -1;
      response_ready_percent[t] = 100;
      response_low_from[t] = 0;
      response_low_until[t] = 0;
      tile_accepts[t] = 0;
      tile_dones[t] = 0;
    end
  endfunction

  // SOURCE IDS
  // The top ten bits count per port; 0x3FF is kept for invalidate acknowledges.
  function automatic logic [11:0] allocate_source(int index);
    int tile;
    logic [11:0] source;
    tile = index / PORTS;
    for (int k = 0; k < 1024; k++) begin
      source_sequence[index] = (source_sequence[index] == 10'h3FE) ? 10'h000 : source_sequence[index] + 10'h001;
      source = {2'(index % PORTS), source_sequence[index]};
      if (redirect_issues[tile][source] == 0 && !redirect_pending[tile][source]) begin
        return source;
      end
    end
    fail($sformatf("port %0d has no free source ID", index));
    return '0;
  endfunction

  // GENERATORS
  logic [31:0] sweep_load_base = 32'h0010_0000;
  logic [31:0] sweep_store_base = 32'h0014_0000;
  int unsigned sweep_redirect_period = 0;
  logic [31:0] random_base = 32'h0010_0000;
  int unsigned random_span = 1024;
  int unsigned random_busy_percent = 80;
  int unsigned random_directory_percent = 15;
  int unsigned random_evict_percent = 3;
  int unsigned random_store_percent = 40;
  int unsigned random_line_pool = 24;
  logic [31:0] lines_base = 32'h4000_0000;
  int unsigned lines_count = 64;

  function automatic logic [31:0] cluster_line_address(int tile, int k);
    return 32'h8000_0000 + 32'(tile) * 32'h0000_1000 + 32'(k) * 32'h40;
  endfunction

  function automatic logic [31:0] pool_line_address(int k);
    return 32'h9000_0000 + 32'(k) * 32'h0000_0440;
  endfunction

  // A cluster gives up a line only while none of its requests for it is open.
  function automatic bit line_requested(int tile, logic [25:0] line);
    return requesting.exists({3'(tile), line}) && requesting[{3'(tile), line}] != 0;
  endfunction

  function automatic bit generate_access(int index, output stimulus_t s);
    int tile;
    int port;
    int unsigned n;
    int unsigned r;
    logic [25:0] granule;
    tile = index / PORTS;
    port = index % PORTS;
    n = generator_index[index];
    s = '0;
    if (generator_limit[index] != 0 && n >= generator_limit[index]) begin
      return 1'b0;
    end
    case (generator[index])
      GENERATOR_SWEEP: begin
        if (sweep_redirect_period != 0 && (n + 32'(port * 32 + tile * 8)) % sweep_redirect_period == 0) begin
          s.addr = cluster_line_address(tile, int'((n / sweep_redirect_period) % 8));
          s.cmd = command(OP_LOAD, 2'd3);
        end else if (port < 2) begin
          s.addr = sweep_load_base + {(n * 37 + 32'(port * 2048 + tile * 97)) % 4096, 6'(n * 8)};
          s.cmd = command(OP_LOAD, 2'(n));
        end else begin
          s.addr = sweep_store_base + {(n * 41 + 32'(port * 2048 + tile * 131)) % 4096, 6'(n * 4)};
          s.cmd = command(OP_STORE, 2'(n));
        end
      end
      GENERATOR_WINDOW: begin
        if (sweep_redirect_period != 0 && (n + 32'(port * 4 + tile)) % sweep_redirect_period == 0) begin
          s.addr = cluster_line_address(tile, int'((n / sweep_redirect_period + 32'(port)) % 8));
          s.cmd = command(n % 3 == 0 ? OP_STORE : OP_LOAD, 2'd3);
        end else begin
          s.addr = sweep_load_base + {(n * 13 + 32'(port * 1024 + tile * 61)) % 4096, 6'(n)};
          s.cmd = command(n % 2 == 0 ? OP_LOAD : OP_STORE, 2'(n));
        end
      end
      GENERATOR_RANDOM: begin
        if (!chance(random_busy_percent)) begin
          return 1'b0;
        end
        // A cluster sends every request and evict of one line on one port,
        // since the order between its ports is free.
        r = random_below(100);
        if (r < random_directory_percent) begin
          s.addr = pool_line_address(int'(random_below(random_line_pool / PORTS)) * PORTS + port);
          s.cmd = command(chance(random_store_percent) ? OP_STORE : OP_LOAD, 2'(random_next()));
        end else if (r < random_directory_percent + random_evict_percent && granted_lines[tile].size() != 0
                     && granted_lines[tile][0][1:0] == 2'(port) && held_mask(granted_lines[tile][0])[tile]
                     && !line_requested(tile, granted_lines[tile][0])) begin
          s.addr = granule_address(granted_lines[tile].pop_front());
          s.cmd = command(OP_EVICT, 2'd3);
          if (ack_channel_percent != 0 && chance(ack_channel_percent)) begin
            send_ack(tile, s.addr[31:6], ACK_EVICT, cycle + 1);
            return 1'b0;
          end
        end else begin
          if (r < random_directory_percent + random_evict_percent && granted_lines[tile].size() != 0
              && !held_mask(granted_lines[tile][0])[tile]) begin
            void'(granted_lines[tile].pop_front());
          end
          granule = random_base[31:6] + 26'(random_below(random_span));
          s.addr = granule_address(granule) | 32'(random_below(64));
          s.cmd = command(chance(random_store_percent) ? OP_STORE : OP_LOAD, 2'(random_next()));
        end
      end
      GENERATOR_LINES: begin
        s.addr = lines_base + 32'(((32'(tile * 8 + port) + n * 4) % lines_count) * 64);
        s.cmd = command(OP_LOAD, 2'd3);
      end
      default: begin
        return 1'b0;
      end
    endcase
    generator_index[index] = n + 1;
    return 1'b1;
  endfunction

  function automatic bit next_stimulus(int index, output stimulus_t s);
    s = '0;
    if (urgent_stimulus[index].size() != 0 && urgent_stimulus[index][0].earliest <= cycle + 1) begin
      s = urgent_stimulus[index].pop_front();
    end else if (test_stimulus[index].size() != 0) begin
      if (test_stimulus[index][0].earliest > cycle + 1) begin
        return 1'b0;
      end
      s = test_stimulus[index].pop_front();
    end else if (!generate_access(index, s)) begin
      return 1'b0;
    end
    if (!s.fixed_source) begin
      s.source = allocate_source(index);
      s.fixed_source = 1'b1;
    end
    return 1'b1;
  endfunction

  // COHERENCE OF GRANTS
  function automatic logic [7:0] held_mask(logic [25:0] line);
    logic [7:0] mask;
    mask = '0;
    if (held_shared.exists(line)) begin
      mask = mask | held_shared[line];
    end
    if (held_exclusive.exists(line)) begin
      mask = mask | held_exclusive[line];
    end
    return mask;
  endfunction

  function automatic void drop_held(int tile, logic [25:0] line);
    if (held_shared.exists(line)) begin
      held_shared[line] = held_shared[line] & ~(8'h01 << tile);
    end
    if (held_exclusive.exists(line)) begin
      held_exclusive[line] = held_exclusive[line] & ~(8'h01 << tile);
    end
  endfunction

  function automatic void record_grant(int tile, logic [25:0] line, bit exclusive);
    logic [7:0] others;
    others = ~(8'h01 << tile);
    if (!held_shared.exists(line)) begin
      held_shared[line] = '0;
      held_exclusive[line] = '0;
    end
    if (!handed_home.exists(line)) begin
      if (exclusive && (held_mask(line) & others) != 0) begin
        fail($sformatf("grant exclusive of line %h to cluster %0d while clusters %b still hold it", line, tile, held_mask(line) & others));
      end
      if (!exclusive && (held_exclusive[line] & others) != 0) begin
        fail($sformatf("grant shared of line %h to cluster %0d while cluster(s) %b hold it exclusive", line, tile, held_exclusive[line] & others));
      end
    end
    held_shared[line] = held_shared[line] | (8'h01 << tile);
    if (exclusive) begin
      held_exclusive[line] = held_exclusive[line] | (8'h01 << tile);
    end else begin
      held_exclusive[line] = held_exclusive[line] & others;
    end
    if (granted_lines[tile].size() < 16) begin
      granted_lines[tile].push_back(line);
    end
  endfunction

  // GUARD CHECK AT THE LOCAL STORE
  // A START's update reaches the tile a few cycles after the START is taken, as an ARM or, for a
  // queued channel, as a cover of its region. An access taken COVER_CYCLES or more after the START
  // must therefore not reach the local store while the channel waits for its ARMED.
  localparam int COVER_CYCLES = 12;

  function automatic void check_guard(int index, logic [31:0] addr, logic [3:0] cmd, int unsigned accepted);
    int tile;
    int channel;
    bit covered;
    tile = index / PORTS;
    for (int c = 0; c < channels_per_tile; c++) begin
      channel = tile * 64 + c;
      covered = addr[31:6] >= channel_base[channel] && addr[31:6] <= channel_limit[channel]
               && (channel_inbound[channel] || cmd[1:0] == OP_STORE);
      if (covered && channel_enforced[channel]) begin
        fail($sformatf("port %0d.%0d: %0s to %h accepted by the local store while channel %h (%0s %h..%h) is armed since cycle %0d",
                       tile, index % PORTS, cmd[1:0] == OP_STORE ? "store" : "load", addr, channel,
                       channel_inbound[channel] ? "inbound" : "outbound", channel_base[channel], channel_limit[channel],
                       channel_armed_cycle[channel]));
      end else if (covered && channel_state[channel] == CHANNEL_STARTED && accepted >= channel_start_cycle[channel] + COVER_CYCLES) begin
        fail($sformatf("port %0d.%0d: %0s to %h, taken at cycle %0d, accepted by the local store while channel %h (%0s %h..%h), started at cycle %0d, waits for its ARMED",
                       tile, index % PORTS, cmd[1:0] == OP_STORE ? "store" : "load", addr, accepted, channel,
                       channel_inbound[channel] ? "inbound" : "outbound", channel_base[channel], channel_limit[channel],
                       channel_start_cycle[channel]));
      end
    end
  endfunction

  // CORE CLOCK MONITOR AND DRIVERS
  // One block samples every handshake and then drives every core-side input,
  // so the scoreboard and the drivers see the same edge in a fixed order.
  logic [PORT_COUNT-1:0] request_taken;
  logic [PORT_COUNT-1:0] local_taken;
  logic [TILES-1:0] response_taken;
  logic [TILES-1:0] cluster_ack_taken;
  bit message_taken;
  bit scoreboard_on;
  bit reset_window;

  always @(posedge clk) begin
    cycle++;
    request_taken = cluster_req_valid & cluster_req_ready;
    local_taken = local_req_valid & local_req_ready;
    response_taken = cluster_rsp_valid & cluster_rsp_ready;
    cluster_ack_taken = cluster_ack_valid & cluster_ack_ready;
    message_taken = dma_msg_valid && dma_msg_ready;

    // core reset tracking
    if (!rst_n) begin
      if (core_reset_edges == 0) begin
        core_reset_assert_edge = cycle;
        clear_core_stimulus();
      end
      core_reset_edges++;
    end else if (core_reset_edges != 0) begin
      core_reset_edges = 0;
      core_reset_release_edge = cycle;
      clear_core_scoreboard();
      home_quiet_until = cycle + 3;
    end
    reset_window = (!rst_n && core_reset_edges >= 4) || (rst_n && cycle <= core_reset_release_edge + 2);
    scoreboard_on = rst_n && !reset_window;

    if (reset_window) begin
      check_reset_quiet();
    end
    if (scoreboard_on && !dma_msg_ready && !ports_locked && cycle >= core_reset_release_edge + 4) begin
      fail("dma_msg_ready is low outside reset and BIST");
    end
    if (scoreboard_on) begin
      monitor_dma_ack();
      monitor_local();
      monitor_responses();
      monitor_requests();
      monitor_cluster_acks();
      monitor_messages();
      monitor_noc();
    end

    drive_clusters();
    drive_cluster_acks();
    drive_ready();
    drive_dma();
    drive_home();
    serve_waits();
  end

  // DRAIN AND RELEASE
  bit drain_active = 1'b0;
  string drain_what = "";
  int unsigned drain_timeout = 0;
  int unsigned drain_start = 0;
  bit release_active = 1'b0;
  int unsigned release_timeout = 0;
  int unsigned release_start = 0;

  function automatic void serve_waits();
    bit busy;
    if (drain_active) begin
      if (cluster_idle() && dma_queue.size() == 0 && !dma_presenting) begin
        drain_active = 1'b0;
      end else if (cycle - drain_start > drain_timeout) begin
        report_leftovers(drain_what);
        drain_active = 1'b0;
      end
    end
    if (release_active) begin
      busy = 1'b0;
      for (int c = 0; c < channel_total; c++) begin
        if (channel_state[c] != CHANNEL_FREE) begin
          busy = 1'b1;
        end
        if (channel_state[c] == CHANNEL_ARMED && !channel_done_queued[c]) begin
          dma_queue.push_back('{data: {DMA_DONE, 9'(c), 53'b0}, earliest: 0, illegal: 1'b0});
          channel_done_queued[c] = 1'b1;
        end
      end
      if (!busy) begin
        release_active = 1'b0;
      end else if (cycle - release_start > release_timeout) begin
        for (int c = 0; c < channel_total; c++) begin
          if (busy && channel_state[c] == CHANNEL_STARTED) begin
            fail($sformatf("channel %h started at cycle %0d was never ARMED", c, channel_start_cycle[c]));
            busy = 1'b0;
          end
        end
        for (int c = 0; c < channel_total; c++) begin
          if (busy && channel_state[c] == CHANNEL_ARMED) begin
            fail($sformatf("channel %h ARMED at cycle %0d was not released, its DONE waits among %0d messages (dma_msg_ready %b)",
                           c, channel_armed_cycle[c], dma_queue.size(), dma_msg_ready));
            busy = 1'b0;
          end
        end
        release_active = 1'b0;
      end
    end
  endfunction

  function automatic void check_reset_quiet();
    if (request_taken != 0) begin
      fail($sformatf("cluster ports %h accepted an access while the core is in reset (reset at cycle %0d, release at %0d)",
                     request_taken, core_reset_assert_edge, core_reset_release_edge));
    end
    if (cluster_ack_taken != 0) begin
      fail($sformatf("cluster_ack of clusters %b accepted an acknowledge while the core is in reset", cluster_ack_taken));
    end
    if (message_taken) begin
      fail("dma_msg accepted a message while the core is in reset");
    end
    if (local_req_valid != 0 || cluster_rsp_valid != 0 || dma_ack_valid || noc_tx_valid) begin
      fail($sformatf("outputs valid while the core is in reset: local %h rsp %h dma_ack %b noc_tx %b",
                     local_req_valid, cluster_rsp_valid, dma_ack_valid, noc_tx_valid));
    end
  endfunction

  function automatic void monitor_dma_ack();
    int channel;
    int tile;
    if (ack_valid_held && (!dma_ack_valid || dma_ack_channel != ack_channel_last)) begin
      fail($sformatf("dma_ack changed from channel %h before it was taken", ack_channel_last));
    end
    if (dma_ack_valid) begin
      channel = int'(dma_ack_channel);
      tile = channel / 64;
      if (!ack_valid_held) begin
        if (channel_state[channel] != CHANNEL_STARTED || channel_enforced[channel]) begin
          fail($sformatf("ARMED for channel %h, which is %0s", channel,
                         channel_state[channel] == CHANNEL_FREE ? "not started" : "already armed"));
        end else begin
          channel_enforced[channel] = 1'b1;
          channel_armed_cycle[channel] = cycle;
          enforced_count[tile]++;
          armed_count[tile]++;
          if (armed_count[tile] > GUARD_ENTRIES) begin
            fail($sformatf("tile %0d holds %0d armed channels, more than its %0d entries", tile, armed_count[tile], GUARD_ENTRIES));
          end
        end
      end
      if (dma_ack_ready) begin
        channel_state[channel] = CHANNEL_ARMED;
        channel_arms[channel]++;
        if (channel_auto_done[channel] != 0) begin
          dma_queue.push_back('{data: {DMA_DONE, 9'(channel), 53'b0}, earliest: cycle + channel_auto_done[channel], illegal: 1'b0});
          channel_done_queued[channel] = 1'b1;
        end
      end
    end
    ack_valid_held = dma_ack_valid && !dma_ack_ready;
    ack_channel_last = dma_ack_channel;
  endfunction

  function automatic void monitor_local();
    access_t expected;
    logic [31:0] addr;
    logic [3:0] cmd;
    logic [11:0] source;
    for (int i = 0; i < port_total; i++) begin
      addr = local_req_addr[i*ADDR_W +: ADDR_W];
      cmd = local_req_cmd[i*CMD_W +: CMD_W];
      source = local_req_source[i*SOURCE_W +: SOURCE_W];
      if (local_valid_held[i] && (!local_req_valid[i] || addr != local_addr_last[i*ADDR_W +: ADDR_W]
          || cmd != local_cmd_last[i*CMD_W +: CMD_W] || source != local_source_last[i*SOURCE_W +: SOURCE_W])) begin
        fail($sformatf("port %0d.%0d: local_req changed before local_req_ready took it", i / PORTS, i % PORTS));
      end
      if (local_req_valid[i] && local_first_seen[i] == 0) begin
        local_first_seen[i] = cycle;
      end
      if (local_taken[i]) begin
        local_accepts++;
        last_local_cycle[i] = cycle;
        if (cmd[1:0] == OP_STORE) begin
          local_store_cycle[i] = cycle;
        end
        if (log_local) begin
          local_cycles[i].push_back(cycle);
        end
        expected = '0;
        if (expected_local[i].size() == 0) begin
          fail($sformatf("port %0d.%0d: unexpected local access %h cmd %h source %h", i / PORTS, i % PORTS, addr, cmd, source));
        end else begin
          expected = expected_local[i].pop_front();
          if (expected.addr != addr || expected.cmd != cmd || expected.source != source) begin
            fail($sformatf("port %0d.%0d: local access %h cmd %h source %h, expected %h cmd %h source %h (accepted at cycle %0d)",
                           i / PORTS, i % PORTS, addr, cmd, source, expected.addr, expected.cmd, expected.source, expected.accepted));
          end else if (latency_enable && expected.accepted >= latency_from) begin
            latency_samples++;
            if (local_first_seen[i] - expected.accepted > latency_max) begin
              latency_max = local_first_seen[i] - expected.accepted;
            end
          end
        end
        check_guard(i, addr, cmd, expected.accepted);
        local_first_seen[i] = 0;
      end
    end
    local_valid_held = local_req_valid & ~local_req_ready;
    local_addr_last = local_req_addr;
    local_cmd_last = local_req_cmd;
    local_source_last = local_req_source;
  endfunction

  function automatic int port_load(int tile, int port);
    return expected_local[tile * PORTS + port].size() + urgent_stimulus[tile * PORTS + port].size()
           + (presenting[tile * PORTS + port] ? 1 : 0);
  endfunction

  // A cluster must not hold an invalidate acknowledge behind accesses to a
  // pending region, so the acknowledge goes to the port with the fewest
  // accesses on their way to the local store.
  function automatic int quietest_port(int tile);
    int best;
    int load;
    int best_load;
    best = 0;
    best_load = 1 << 30;
    for (int p = 0; p < ports_per_tile; p++) begin
      load = port_load(tile, p);
      if (load < best_load) begin
        best = p;
        best_load = load;
      end
    end
    return best;
  endfunction

  function automatic void monitor_responses();
    logic [1:0] kind;
    logic [25:0] line;
    logic [11:0] source;
    int port;
    stimulus_t ack;
    stimulus_t again;
    for (int t = 0; t < tile_total; t++) begin
      kind = cluster_rsp_type[t*2 +: 2];
      line = cluster_rsp_addr[t*GRANULE_W +: GRANULE_W];
      source = cluster_rsp_source[t*SOURCE_W +: SOURCE_W];
      if (response_valid_held[t] && (!cluster_rsp_valid[t] || kind != response_type_last[t*2 +: 2]
          || line != response_addr_last[t*GRANULE_W +: GRANULE_W] || source != response_source_last[t*SOURCE_W +: SOURCE_W])) begin
        fail($sformatf("cluster %0d: cluster_rsp changed before cluster_rsp_ready took it", t));
      end
      if (response_taken[t]) begin
        if (trace_on && line == trace_line) begin
          $display("trace %0d: cluster %0d response type %0d source %h, held %b", cycle, t, kind, source, held_mask(line));
        end
        responses++;
        last_response_cycle[t] = cycle;
        if (kind == RSP_INVALIDATE) begin
          if (source != 0) begin
            fail($sformatf("cluster %0d: invalidate of line %h carries source %h, not 0", t, line, source));
          end
          invalidates_received[t]++;
          last_invalidate_cycle[t] = cycle;
          invalidate_cycle_of[{3'(t), line}] = cycle;
          last_invalidate_line[t] = line;
          drop_held(t, line);
          // While the acknowledge channel is in use, it also takes every acknowledge that would wait
          // behind other accesses on each request port.
          if (inv_ack_port[t] == INV_ACK_CHANNEL || (inv_ack_port[t] < 0 && ack_channel_percent != 0
              && (port_load(t, quietest_port(t)) != 0 || chance(ack_channel_percent)))) begin
            send_ack(t, line, ACK_INV_ACK, cycle + inv_ack_delay);
          end else begin
            port = (inv_ack_port[t] >= 0 && inv_ack_port[t] < PORTS) ? inv_ack_port[t] : quietest_port(t);
            ack = '{addr: granule_address(line), cmd: command(OP_INV_ACK, 2'd3), source: {2'(port), 10'h3FF},
                    fixed_source: 1'b1, earliest: cycle + inv_ack_delay};
            urgent_stimulus[t * PORTS + port].push_back(ack);
          end
        end else if (redirect_issues[t][source] == 0) begin
          fail($sformatf("cluster %0d: response type %0d for line %h source %h, which has no request outstanding", t, kind, line, source));
        end else begin
          redirect_issues[t][source]--;
          if (line != redirect_addr[t][source][31:6]) begin
            fail($sformatf("cluster %0d: response for source %h names line %h, the request was for %h", t, source, line, redirect_addr[t][source][31:6]));
          end
          if (kind == RSP_RETRY) begin
            retries++;
            redirect_retries[t][source]++;
            last_retry_line[t] = line;
            again = '{addr: redirect_addr[t][source], cmd: redirect_cmd[t][source], source: source, fixed_source: 1'b1,
                      earliest: cycle + retry_delay};
            urgent_stimulus[t * PORTS + int'(source[11:10])].push_back(again);
          end else begin
            if (redirect_cmd[t][source][1:0] == OP_STORE && kind != RSP_GRANT_EXCLUSIVE) begin
              fail($sformatf("cluster %0d: redirected store to %h (source %h) answered with type %0d, expected grant exclusive", t, redirect_addr[t][source], source, kind));
            end
            if (redirect_cmd[t][source][1:0] == OP_LOAD && kind != RSP_GRANT_SHARED) begin
              fail($sformatf("cluster %0d: redirected load of %h (source %h) answered with type %0d, expected grant shared", t, redirect_addr[t][source], source, kind));
            end
            if (redirect_issues[t][source] != 0) begin
              fail($sformatf("cluster %0d: grant for source %h with another issue of it still open", t, source));
            end
            for (int k = 0; k < 8; k++) begin
              if (home_open[k] && home_line[k] == line) begin
                fail($sformatf("cluster %0d: grant for line %h before the home answered its request (transaction %0d)", t, line, k));
              end
            end
            // The block holds a line as the home granted it, so it can only pass on an exclusive grant.
            if (kind == RSP_GRANT_EXCLUSIVE && !(home_gave_exclusive.exists(line) && home_gave_exclusive[line])) begin
              fail($sformatf("cluster %0d: grant exclusive of line %h, which the home %0s", t, line,
                             home_gave_exclusive.exists(line) ? "granted the block only shared" : "has not granted the block"));
            end
            record_grant(t, line, kind == RSP_GRANT_EXCLUSIVE);
            grant_cycle_of[{3'(t), line}] = cycle;
            if (kind == RSP_GRANT_EXCLUSIVE) begin
              last_exclusive_cycle[t] = cycle;
            end
            last_round_trip = cycle - redirect_cycle[t][source] - 6;
            redirect_pending[t][source] = 1'b0;
            redirect_outstanding--;
            requesting[{3'(t), line}] = requesting[{3'(t), line}] - 1;
          end
        end
      end
    end
    response_valid_held = cluster_rsp_valid & ~cluster_rsp_ready;
    response_type_last = cluster_rsp_type;
    response_addr_last = cluster_rsp_addr;
    response_source_last = cluster_rsp_source;
  endfunction

  function automatic void monitor_requests();
    int tile;
    logic [31:0] addr;
    logic [3:0] cmd;
    logic [11:0] source;
    for (int i = 0; i < port_total; i++) begin
      if (!request_taken[i]) begin
        continue;
      end
      tile = i / PORTS;
      addr = cluster_req_addr[i*ADDR_W +: ADDR_W];
      cmd = cluster_req_cmd[i*CMD_W +: CMD_W];
      source = cluster_req_source[i*SOURCE_W +: SOURCE_W];
      if (trace_on && addr[31:6] == trace_line) begin
        $display("trace %0d: cluster %0d port %0d request cmd %h source %h", cycle, tile, i % PORTS, cmd, source);
      end
      cluster_accepts++;
      tile_accepts[tile]++;
      last_accept_cycle[i] = cycle;
      if (ports_locked && cycle >= ports_locked_from) begin
        fail($sformatf("port %0d.%0d accepted an access after BIST started and before rst_n", tile, i % PORTS));
      end
      if (!tile_enabled_model[tile] && cycle >= tile_disabled_from[tile]) begin
        fail($sformatf("port %0d.%0d accepted an access while its tile is disabled", tile, i % PORTS));
      end
      if (cmd[1:0] == OP_INV_ACK) begin
        inv_acks_accepted[tile]++;
        last_inv_ack_accept[tile] = cycle;
        inv_ack_cycle_of[{3'(tile), addr[31:6]}] = cycle;
      end else if (cmd[1:0] == OP_EVICT) begin
        drop_held(tile, addr[31:6]);
        evict_cycle_of[{3'(tile), addr[31:6]}] = cycle;
      end else if (in_window(tile, addr)) begin
        expected_local[i].push_back('{addr: addr, cmd: cmd, source: source, accepted: cycle});
      end else begin
        if (redirect_pending[tile][source]) begin
          if (redirect_addr[tile][source] != addr || redirect_cmd[tile][source] != cmd) begin
            fail($sformatf("bench: repeated access for source %h changed", source));
          end
        end else begin
          redirect_pending[tile][source] = 1'b1;
          redirect_addr[tile][source] = addr;
          redirect_cmd[tile][source] = cmd;
          redirect_retries[tile][source] = 0;
          redirect_outstanding++;
          requesting[{3'(tile), addr[31:6]}] = requesting.exists({3'(tile), addr[31:6]}) ? requesting[{3'(tile), addr[31:6]}] + 1 : 1;
        end
        redirect_issues[tile][source]++;
        redirect_cycle[tile][source] = cycle;
      end
    end
  endfunction

  function automatic void monitor_cluster_acks();
    logic [25:0] line;
    for (int t = 0; t < tile_total; t++) begin
      if (!cluster_ack_taken[t]) begin
        continue;
      end
      line = cluster_ack_addr[t*GRANULE_W +: GRANULE_W];
      cluster_ack_accepts++;
      if (trace_on && line == trace_line) begin
        $display("trace %0d: cluster %0d acknowledge channel type %0d", cycle, t, cluster_ack_type[t]);
      end
      if (ports_locked && cycle >= ports_locked_from) begin
        fail($sformatf("cluster %0d: cluster_ack accepted an acknowledge after BIST started and before rst_n", t));
      end
      if (cluster_ack_type[t] == ACK_INV_ACK) begin
        inv_acks_accepted[t]++;
        last_inv_ack_accept[t] = cycle;
        inv_ack_cycle_of[{3'(t), line}] = cycle;
      end else begin
        drop_held(t, line);
        evict_cycle_of[{3'(t), line}] = cycle;
      end
    end
  endfunction

  function automatic void monitor_messages();
    logic [1:0] kind;
    int channel;
    int tile;
    if (!message_taken) begin
      return;
    end
    dma_taken++;
    if (ports_locked && cycle >= ports_locked_from) begin
      fail("dma_msg accepted a message after BIST started and before rst_n");
    end
    kind = dma_msg_data[63:62];
    channel = int'(dma_msg_data[61:53]);
    tile = channel / 64;
    if (dma_presented.illegal) begin
      return;
    end
    if (kind == DMA_START) begin
      if (channel_state[channel] != CHANNEL_FREE) begin
        fail($sformatf("bench: START for busy channel %h", channel));
      end
      channel_state[channel] = CHANNEL_STARTED;
      channel_enforced[channel] = 1'b0;
      channel_inbound[channel] = dma_msg_data[52];
      channel_base[channel] = dma_msg_data[51:26];
      channel_limit[channel] = dma_msg_data[25:0];
      channel_start_cycle[channel] = cycle;
      channel_done_queued[channel] = 1'b0;
      channel_start_queued[channel] = 1'b0;
      channel_starts[channel]++;
    end else begin
      if (channel_state[channel] != CHANNEL_ARMED) begin
        fail($sformatf("bench: DONE for channel %h before its ARMED", channel));
      end
      channel_state[channel] = CHANNEL_FREE;
      if (channel_enforced[channel]) begin
        channel_enforced[channel] = 1'b0;
        enforced_count[tile]--;
        armed_count[tile]--;
      end
      channel_done_cycle[channel] = cycle;
      tile_dones[tile]++;
    end
  endfunction

  function automatic void monitor_noc();
    logic [3:0] kind;
    logic [2:0] id;
    logic [25:0] line;
    logic [7:0] sharers;
    bit found;
    if (noc_rx_credit) begin
      rx_credits++;
      rx_credit_pulses++;
      if (rx_credits > NOC_CREDITS) begin
        fail("noc_rx_credit returned more credits than flits were sent");
      end
    end
    if (noc_tx_credit) begin
      dut_tx_credits++;
    end
    if (!noc_tx_valid) begin
      return;
    end
    if (dut_tx_credits == 0) begin
      fail("noc_tx sent a flit without a credit");
    end else begin
      dut_tx_credits--;
    end
    tx_credit_returns++;
    kind = noc_tx_flit[127:124];
    id = noc_tx_flit[123:121];
    line = noc_tx_flit[120:95];
    sharers = noc_tx_flit[94:87];
    if (trace_on && line == trace_line) begin
      $display("trace %0d: flit to home type %0d id %0d sharers %b", cycle, kind, id, sharers);
    end
    if (noc_tx_flit[86:0] != 0) begin
      fail($sformatf("noc_tx flit %h has bits [86:0] set", noc_tx_flit));
    end
    case (kind)
      FLIT_REQ_SHARED, FLIT_REQ_EXCLUSIVE: begin
        if (home_open[id]) begin
          fail($sformatf("home request for line %h reuses open transaction ID %0d (line %h)", line, id, home_line[id]));
        end
        home_open[id] = 1'b1;
        home_line[id] = line;
        home_exclusive[id] = kind == FLIT_REQ_EXCLUSIVE;
        home_due[id] = cycle + home_delay + random_below(home_delay_spread + 1);
        home_requests++;
        request_flit_cycle_of[line] = cycle;
        request_flits_of[line] = request_flits_of.exists(line) ? request_flits_of[line] + 1 : 1;
      end
      FLIT_EVICT: begin
        evict_flits++;
        last_evict_line = line;
        last_evict_sharers = sharers;
        handed_home[line] = 1'b1;
        home_gave_exclusive.delete(line);
        evict_flit_cycle_of[line] = cycle;
        evict_sharers_of[line] = sharers;
        if (sharers != 0) begin
          home_handed[line] = (home_handed.exists(line) ? home_handed[line] : 8'h00) | sharers;
        end
        if (recall_on_evict) begin
          recall_on_evict = 1'b0;
          recall_send.push_back(line);
        end
      end
      FLIT_RECALL_DONE: begin
        found = 1'b0;
        for (int k = 0; k < recall_open_line.size(); k++) begin
          if (!found && recall_open_line[k] == line) begin
            found = 1'b1;
            if (cycle - recall_open_cycle[k] > recall_bound) begin
              fail($sformatf("recall of line %h answered after %0d cycles, bound %0d", line, cycle - recall_open_cycle[k], recall_bound));
            end
            // On recall done the home forgets only the clusters that its recall named.
            if (home_handed.exists(line)) begin
              home_handed[line] = home_handed[line] & ~recall_open_named[k];
              if (home_handed[line] == 0) begin
                home_handed.delete(line);
              end
            end
            recall_open_line.delete(k);
            recall_open_cycle.delete(k);
            recall_open_named.delete(k);
          end
        end
        if (!found) begin
          fail($sformatf("recall done for line %h, which has no recall open", line));
        end else if (!handed_home.exists(line) && held_mask(line) != 0) begin
          fail($sformatf("recall done for line %h while clusters %b still hold it", line, held_mask(line)));
        end
        home_gave_exclusive.delete(line);
        recall_done_cycle_of[line] = cycle;
        recalls_done++;
      end
      default: begin
        fail($sformatf("noc_tx flit of unknown type %0d", kind));
      end
    endcase
  endfunction

  function automatic void drive_clusters();
    stimulus_t s;
    for (int i = 0; i < port_total; i++) begin
      if (presenting[i] && request_taken[i]) begin
        presenting[i] = 1'b0;
      end
      if (!presenting[i] && next_stimulus(i, s)) begin
        presenting[i] = 1'b1;
        presented[i] = s;
        if (s.cmd[1:0] == OP_INV_ACK) begin
          last_inv_ack_present[i / PORTS] = cycle + 1;
        end
      end
      cluster_req_valid[i] <= presenting[i];
      cluster_req_addr[i*ADDR_W +: ADDR_W] <= presented[i].addr;
      cluster_req_cmd[i*CMD_W +: CMD_W] <= presented[i].cmd;
      cluster_req_source[i*SOURCE_W +: SOURCE_W] <= presented[i].source;
    end
  endfunction

  function automatic void send_ack(int tile, logic [25:0] line, logic kind, int unsigned earliest = 0);
    cluster_acks[tile].push_back('{line: line, kind: kind, earliest: earliest});
  endfunction

  function automatic void drive_cluster_acks();
    for (int t = 0; t < tile_total; t++) begin
      if (cluster_ack_presenting[t] && cluster_ack_taken[t]) begin
        cluster_ack_presenting[t] = 1'b0;
      end
      if (!cluster_ack_presenting[t] && cluster_acks[t].size() != 0 && cluster_acks[t][0].earliest <= cycle + 1) begin
        cluster_ack_presented[t] = cluster_acks[t].pop_front();
        cluster_ack_presenting[t] = 1'b1;
        if (cluster_ack_presented[t].kind == ACK_INV_ACK) begin
          last_inv_ack_present[t] = cycle + 1;
        end
      end
      cluster_ack_valid[t] <= cluster_ack_presenting[t];
      cluster_ack_type[t] <= cluster_ack_presented[t].kind;
      cluster_ack_addr[t*GRANULE_W +: GRANULE_W] <= cluster_ack_presented[t].line;
    end
  endfunction

  function automatic bit ready_now(int unsigned percent, int unsigned low_from, int unsigned low_until);
    if (cycle + 1 >= low_from && cycle + 1 < low_until) begin
      return 1'b0;
    end
    return percent >= 100 || chance(percent);
  endfunction

  function automatic void drive_ready();
    for (int i = 0; i < port_total; i++) begin
      local_req_ready[i] <= rst_n && ready_now(local_ready_percent[i], local_low_from[i], local_low_until[i]);
    end
    for (int t = 0; t < tile_total; t++) begin
      cluster_rsp_ready[t] <= rst_n && ready_now(response_ready_percent[t], response_low_from[t], response_low_until[t]);
    end
    dma_ack_ready <= rst_n && ready_now(ack_ready_percent, ack_low_from, ack_low_until);
  endfunction

  // A message waits for its time, a DONE for its channel's ARMED and a START for
  // its channel to be free; later messages of other channels may go first.
  function automatic void drive_dma();
    dma_message_t entry;
    logic [CHANNEL_COUNT-1:0] blocked;
    int channel;
    int pick;
    if (dma_presenting && message_taken) begin
      dma_presenting = 1'b0;
    end
    if (!dma_presenting) begin
      blocked = '0;
      pick = -1;
      for (int k = 0; k < dma_queue.size() && pick < 0; k++) begin
        entry = dma_queue[k];
        channel = int'(entry.data[61:53]);
        if (blocked[channel]) begin
          continue;
        end
        if (entry.earliest > cycle + 1
            || (!entry.illegal && entry.data[63:62] == DMA_DONE && channel_state[channel] != CHANNEL_ARMED)
            || (!entry.illegal && entry.data[63:62] == DMA_START && channel_state[channel] != CHANNEL_FREE)) begin
          blocked[channel] = 1'b1;
          continue;
        end
        pick = k;
      end
      if (pick >= 0) begin
        dma_presented = dma_queue[pick];
        dma_queue.delete(pick);
        dma_presenting = 1'b1;
      end
    end
    dma_msg_valid <= dma_presenting;
    dma_msg_data <= dma_presented.data;
  endfunction

  function automatic bit recall_pending(logic [25:0] line);
    foreach (recall_send[k]) begin
      if (recall_send[k] == line) begin
        return 1'b1;
      end
    end
    foreach (recall_open_line[k]) begin
      if (recall_open_line[k] == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The home recalls a line that eviction flits handed back, naming those clusters, before it
  // grants the line again, and grants no line while a recall of it is open.
  function automatic void drive_home();
    bit send;
    logic [FLIT_W-1:0] flit;
    send = 1'b0;
    flit = '0;
    for (int k = 0; k < 8; k++) begin
      if (home_open[k] && home_handed.exists(home_line[k]) && !recall_pending(home_line[k])) begin
        recall_named[home_line[k]] = home_handed[home_line[k]];
        recall_send.push_back(home_line[k]);
      end
    end
    noc_tx_credit <= rst_n && tx_credit_returns > 0 && !tx_credit_hold;
    if (rst_n && tx_credit_returns > 0 && !tx_credit_hold) begin
      tx_credit_returns--;
    end
    if (rst_n && cycle >= home_quiet_until && rx_credits > 0) begin
      if (recall_send.size() != 0) begin
        send = 1'b1;
        flit[127:124] = FLIT_RECALL;
        flit[120:95] = recall_send[0];
        flit[94:87] = recall_named.exists(recall_send[0]) ? recall_named[recall_send[0]] : 8'h00;
        recall_open_line.push_back(recall_send[0]);
        recall_open_cycle.push_back(cycle + 1);
        recall_open_named.push_back(flit[94:87]);
        recall_named.delete(recall_send[0]);
        void'(recall_send.pop_front());
      end else if (!home_hold) begin
        for (int k = 0; k < 8; k++) begin
          if (!send && home_open[k] && home_due[k] <= cycle && !home_line_held.exists(home_line[k])
              && !home_handed.exists(home_line[k]) && !recall_pending(home_line[k])) begin
            send = 1'b1;
            flit[127:124] = home_exclusive[k] ? FLIT_GRANT_EXCLUSIVE : FLIT_GRANT_SHARED;
            flit[123:121] = 3'(k);
            flit[120:95] = home_line[k];
            home_open[k] = 1'b0;
            home_gave_exclusive[home_line[k]] = home_exclusive[k];
            grant_flit_cycle_of[home_line[k]] = cycle + 1;
          end
        end
      end
    end
    if (send) begin
      rx_credits--;
      home_flits++;
      if (trace_on && flit[120:95] == trace_line) begin
        $display("trace %0d: flit from home type %0d id %0d", cycle + 1, flit[127:124], flit[123:121]);
      end
    end
    noc_rx_valid <= send;
    noc_rx_flit <= flit;
  endfunction

  // REGISTER PORT MONITOR
  always @(posedge reg_clk) begin
    reg_edge++;
    if (!reg_rst_n) begin
      reg_reset_edges++;
    end else if (reg_reset_edges != 0) begin
      reg_reset_edges = 0;
      reg_reset_release_edge = reg_edge;
      reg_stale_until = reg_edge + 8;
    end
    if (!rst_n) begin
      core_low_reg_edges++;
    end else begin
      if (core_low_reg_edges != 0) begin
        reg_stale_until = reg_edge + 8;
      end
      core_low_reg_edges = 0;
    end
    if (reg_port_ack && ((!reg_rst_n && reg_reset_edges >= 4) || (reg_rst_n && reg_reset_release_edge != 0 && reg_edge <= reg_reset_release_edge + 2))) begin
      fail("reg_port_ack is high while the register port is in reset");
    end
    // An access that the core completed before rst_n fell may still be
    // acknowledged, three reg_clk edges (12 ns) later at most. The rise is
    // seen here one reg_clk period after it happened.
    if (reg_port_ack && !reg_ack_last && !rst_n && reg_rst_n && reg_reset_release_edge != 0 && $realtime - core_low_time > 16.0) begin
      fail($sformatf("reg_port_ack rose %0.1f ns after rst_n fell, while the core is in reset", $realtime - 4.0 - core_low_time));
    end
    if (reg_rst_n && reg_reset_release_edge != 0 && reg_edge > reg_stale_until) begin
      if (reg_port_ack && reg_ack_last && (reg_port_rdata != reg_rdata_last || reg_port_error != reg_error_last)) begin
        fail("reg_port_rdata or reg_port_error changed while reg_port_ack is high");
      end
      if (reg_port_ack && !reg_ack_last && reg_request_low_edges >= 2) begin
        fail("reg_port_ack rose without a request");
      end
      if (!reg_port_ack && reg_ack_last && reg_port_req) begin
        fail("reg_port_ack dropped while the request is still high");
      end
    end
    reg_request_low_edges = reg_port_req ? 0 : reg_request_low_edges + 1;
    reg_ack_last = reg_port_ack;
    reg_rdata_last = reg_port_rdata;
    reg_error_last = reg_port_error;
  end

  always @(negedge trst_n) begin
    tap_resets++;
  end

  always @(negedge rst_n) begin
    core_low_time = $realtime;
  end

  // WAITING
  task automatic wait_cycles(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(int unsigned target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // REGISTER PORT MASTER
  bit reg_aborted = 1'b0;
  realtime reg_ack_time = 0;
  realtime reg_request_time = 0;

  // REGISTER PORT AGENT
  // One process runs every register transfer, driving and sampling the port on
  // the falling edge of reg_clk, half a period away from the block's own edge.
  bit reg_job = 1'b0;
  bit reg_job_write = 1'b0;
  logic [15:0] reg_job_addr = '0;
  logic [31:0] reg_job_wdata = '0;
  logic [31:0] reg_job_rdata = '0;
  logic reg_job_error = 1'b0;

  initial begin
    int unsigned waited;
    forever begin
      wait (reg_job);
      reg_aborted = 1'b0;
      reg_job_rdata = '0;
      reg_job_error = 1'b0;
      @(negedge reg_clk);
      while (!reg_rst_n) begin
        @(negedge reg_clk);
      end
      reg_port_addr = reg_job_addr;
      reg_port_write = reg_job_write;
      reg_port_wdata = reg_job_wdata;
      reg_port_req = 1'b1;
      reg_request_time = $realtime;
      waited = 0;
      while (reg_port_req && !reg_port_ack) begin
        @(negedge reg_clk);
        waited++;
        if (!reg_rst_n) begin
          reg_aborted = 1'b1;
          reg_port_req = 1'b0;
        end else if (waited > 3000) begin
          fail($sformatf("register %0s of %h: no acknowledge", reg_job_write ? "write" : "read", reg_job_addr));
          reg_port_req = 1'b0;
        end
      end
      if (reg_port_req) begin
        reg_ack_time = $realtime;
        reg_job_rdata = reg_port_rdata;
        reg_job_error = reg_port_error;
        reg_port_req = 1'b0;
        while (reg_port_ack && !reg_aborted) begin
          @(negedge reg_clk);
          waited++;
          if (!reg_rst_n) begin
            reg_aborted = 1'b1;
          end else if (waited > 3000) begin
            fail($sformatf("register %0s of %h: acknowledge never dropped", reg_job_write ? "write" : "read", reg_job_addr));
            reg_aborted = 1'b1;
          end
        end
      end
      reg_job = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    while (reg_job) begin
      @(negedge reg_clk);
    end
    reg_job_write = write;
    reg_job_addr = address;
    reg_job_wdata = data;
    reg_job = 1'b1;
    wait (!reg_job);
    read_data = reg_job_rdata;
    error = reg_job_error;
    @(negedge clk);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    reg_access(1'b1, address, data, unused, error);
    if (!reg_aborted && error) begin
      fail($sformatf("register write of %h to %h returned an error", data, address));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    reg_access(1'b0, address, '0, data, error);
    if (!reg_aborted && error) begin
      fail($sformatf("register read of %h returned an error", address));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value);
    if (!reg_aborted && (value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  task automatic reg_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic error;
    reg_access(write, address, data, value, error);
    if (!error) begin
      fail($sformatf("register %0s of unmapped or read-only address %h returned no error", write ? "write" : "read", address));
    end
  endtask

  task automatic wait_directory_ready();
    logic [31:0] value;
    for (int k = 0; k < 40; k++) begin
      reg_read(REG_STATUS, value);
      if (value[0]) begin
        return;
      end
      wait_cycles(20);
    end
    fail("STATUS never reported the directory ready");
  endtask

  task automatic set_window(int tile, logic [25:0] base, logic [25:0] limit);
    reg_write(REG_WINDOW + 16'(tile * 8), {base, 6'b0});
    reg_write(REG_WINDOW + 16'(tile * 8 + 4), {limit, 6'b0});
    @(negedge clk);
    window_base_model[tile] = base;
    window_limit_model[tile] = limit;
  endtask

  task automatic set_all_windows(logic [25:0] base, logic [25:0] limit);
    for (int t = 0; t < tile_total; t++) begin
      set_window(t, base, limit);
    end
  endtask

  // A tile counts as enabled from the start of the write that enables it, and
  // as disabled only once the write that disables it is acknowledged.
  task automatic set_control(logic [7:0] enables);
    for (int t = 0; t < tile_total; t++) begin
      if (enables[t]) begin
        tile_enabled_model[t] = 1'b1;
      end
    end
    reg_write(REG_CONTROL, {24'b0, enables});
    for (int t = 0; t < tile_total; t++) begin
      if (!enables[t] && tile_enabled_model[t]) begin
        tile_disabled_from[t] = cycle;
        tile_enabled_model[t] = 1'b0;
      end
    end
  endtask

  task automatic setup_functional();
    wait_directory_ready();
    set_all_windows(WINDOW_LOW, WINDOW_HIGH);
  endtask

  // TAP AGENT
  // A trst_n pulse aborts the job in progress. A job started from reset walks
  // the TAP to Run-Test/Idle with three tms = 0 cycles, beginning in the first
  // tck cycle after trst_n rises, because the TAP may still be held by its
  // reset synchronizer for two of them.
  localparam int TAP_JOB_RESET = 1;
  localparam int TAP_JOB_IR = 2;
  localparam int TAP_JOB_DR = 3;
  localparam int TAP_JOB_POLL = 4;
  localparam int TAP_JOB_PAUSED_IR = 5;   // a scan that rests in Pause halfway and at its end
  localparam int TAP_JOB_PAUSED_DR = 6;
  localparam int TAP_JOB_EMPTY_IR = 7;    // Capture straight to Exit1, no bit shifted
  localparam int TAP_JOB_EMPTY_DR = 8;
  int tap_job = 0;
  bit tap_job_from_reset = 1'b0;
  logic [127:0] tap_job_in = '0;
  logic [127:0] tap_job_out = '0;
  int tap_job_length = 0;
  bit tap_job_done = 1'b0;
  bit tap_job_interrupted = 1'b0;
  int unsigned tap_job_resets = 0;

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tdo_value = 1'b0;
    if (tap_resets != tap_job_resets) begin
      tap_job_interrupted = 1'b1;
      return;
    end
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    tap_edge_time = $realtime;
    if (tap_resets != tap_job_resets) begin
      tap_job_interrupted = 1'b1;
    end
  endtask

  initial begin
    logic bit_out;
    forever begin
      wait (tap_job != 0);
      while (!trst_n) begin
        @(posedge tck);
      end
      tap_job_resets = tap_resets;
      tap_job_out = '0;
      tap_job_done = 1'b0;
      tap_job_interrupted = 1'b0;
      if (tap_job_from_reset) begin
        for (int i = 0; i < 3; i++) begin
          tap_step(1'b0, 1'b0, bit_out);
        end
      end
      case (tap_job)
        TAP_JOB_RESET: begin
          for (int i = 0; i < 6; i++) begin
            tap_step(i < 5, 1'b0, bit_out);
          end
        end
        TAP_JOB_IR, TAP_JOB_DR: begin
          tap_step(1'b1, 1'b0, bit_out);
          if (tap_job == TAP_JOB_IR) begin
            tap_step(1'b1, 1'b0, bit_out);
          end
          tap_step(1'b0, 1'b0, bit_out);
          tap_step(1'b0, 1'b0, bit_out);
          tap_capture_time = tap_edge_time;
          for (int i = 0; i < tap_job_length; i++) begin
            tap_step(i == tap_job_length - 1, tap_job_in[i], bit_out);
            tap_job_out[i] = bit_out;
          end
          tap_step(1'b1, 1'b0, bit_out);
          tap_update_time = tap_edge_time;
          tap_step(1'b0, 1'b0, bit_out);
        end
        // one-bit scans through Update-DR and Select-DR, a capture every five tck cycles
        TAP_JOB_POLL: begin
          tap_step(1'b1, 1'b0, bit_out);
          for (int k = 0; k < tap_job_length && !tap_job_done && !tap_job_interrupted; k++) begin
            tap_step(1'b0, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            tap_capture_time = tap_edge_time;
            tap_step(1'b1, 1'b0, bit_out);
            tap_job_done = bit_out && !tap_job_interrupted;
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(!tap_job_done, 1'b0, bit_out);
          end
          if (!tap_job_done) begin
            tap_step(1'b0, 1'b0, bit_out);
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
          end
        end
        TAP_JOB_PAUSED_IR, TAP_JOB_PAUSED_DR: begin
          tap_step(1'b1, 1'b0, bit_out);
          if (tap_job == TAP_JOB_PAUSED_IR) begin
            tap_step(1'b1, 1'b0, bit_out);
          end
          tap_step(1'b0, 1'b0, bit_out);
          tap_step(1'b0, 1'b0, bit_out);
          tap_capture_time = tap_edge_time;
          for (int i = 0; i < tap_job_length; i++) begin
            tap_step(i == tap_job_length - 1 || i == tap_job_length / 2 - 1, tap_job_in[i], bit_out);
            tap_job_out[i] = bit_out;
            if (i == tap_job_length / 2 - 1) begin
              tap_step(1'b0, 1'b0, bit_out);
              tap_step(1'b0, 1'b0, bit_out);
              tap_step(1'b1, 1'b0, bit_out);
              tap_step(1'b0, 1'b0, bit_out);
            end
          end
          tap_step(1'b0, 1'b0, bit_out);
          tap_step(1'b1, 1'b0, bit_out);
          tap_step(1'b1, 1'b0, bit_out);
          tap_update_time = tap_edge_time;
          tap_step(1'b0, 1'b0, bit_out);
        end
        TAP_JOB_EMPTY_IR, TAP_JOB_EMPTY_DR: begin
          tap_step(1'b1, 1'b0, bit_out);
          if (tap_job == TAP_JOB_EMPTY_IR) begin
            tap_step(1'b1, 1'b0, bit_out);
          end
          tap_step(1'b0, 1'b0, bit_out);
          tap_step(1'b1, 1'b0, bit_out);
          tap_step(1'b1, 1'b0, bit_out);
          tap_step(1'b0, 1'b0, bit_out);
        end
        default: begin
        end
      endcase
      tap_job = 0;
    end
  end

  task automatic tap_run(input int job, input bit from_reset, input logic [127:0] data_in, input int length,
                         output logic [127:0] data_out);
    while (tap_job != 0) begin
      @(negedge tck);
    end
    tap_job_in = data_in;
    tap_job_length = length;
    tap_job_from_reset = from_reset;
    tap_job = job;
    wait (tap_job == 0);
    data_out = tap_job_out;
    @(negedge clk);
  endtask

  task automatic tap_reset();
    logic [127:0] unused;
    tap_run(TAP_JOB_RESET, 1'b0, '0, 0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [127:0] captured;
    tap_run(TAP_JOB_IR, 1'b0, {124'b0, code}, 4, captured);
    if (!tap_job_interrupted && captured[1:0] != 2'b01) begin
      fail($sformatf("instruction register captured %b, IEEE 1149.1 requires 01 in its two lowest bits", captured[3:0]));
    end
  endtask

  task automatic tap_dr(input logic [127:0] data_in, input int length, output logic [127:0] data_out);
    tap_run(TAP_JOB_DR, 1'b0, data_in, length, data_out);
  endtask

  task automatic tap_check_idcode(input bit select, input bit from_reset = 1'b0);
    logic [127:0] value;
    if (select) begin
      tap_ir(IR_IDCODE);
    end
    tap_run(TAP_JOB_DR, from_reset, '0, 32, value);
    if (!tap_job_interrupted && value[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h, expected %h", value[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic bist_control(input logic [1:0] value);
    logic [127:0] unused;
    tap_ir(IR_BIST_CONTROL);
    tap_dr({126'b0, value}, 2, unused);
  endtask

  task automatic bist_status(output logic [BIST_STATUS_W-1:0] status);
    logic [127:0] value;
    tap_ir(IR_BIST_STATUS);
    tap_dr('0, BIST_STATUS_W, value);
    status = value[BIST_STATUS_W-1:0];
  endtask

  task automatic bist_poll(input int unsigned max_polls, output bit done, output bit interrupted);
    logic [127:0] unused;
    tap_ir(IR_BIST_STATUS);
    done = 1'b0;
    interrupted = tap_job_interrupted;
    if (!interrupted) begin
      tap_run(TAP_JOB_POLL, 1'b0, '0, int'(max_polls), unused);
      done = tap_job_done;
      interrupted = tap_job_interrupted;
    end
  endtask

  // DMA ENGINE
  function automatic void dma_start(int channel, bit inbound, logic [25:0] base, logic [25:0] limit, int unsigned earliest = 0);
    dma_queue.push_back('{data: {DMA_START, 9'(channel), inbound, base, limit}, earliest: earliest, illegal: 1'b0});
    channel_done_queued[channel] = 1'b0;
    channel_start_queued[channel] = 1'b1;
  endfunction

  function automatic void dma_done(int channel, int unsigned earliest = 0);
    dma_queue.push_back('{data: {DMA_DONE, 9'(channel), 53'b0}, earliest: earliest, illegal: 1'b0});
    channel_done_queued[channel] = 1'b1;
  endfunction

  function automatic void dma_illegal(logic [63:0] data, int unsigned earliest = 0);
    dma_queue.push_back('{data: data, earliest: earliest, illegal: 1'b1});
  endfunction

  task automatic wait_armed(int channel, int unsigned timeout);
    int unsigned start;
    start = cycle;
    while (channel_state[channel] != CHANNEL_ARMED) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("channel %h not ARMED within %0d cycles of its START (state %0d)", channel, timeout, channel_state[channel]));
        return;
      end
    end
  endtask

  task automatic wait_dma_idle(int unsigned timeout);
    int unsigned start;
    start = cycle;
    while (dma_queue.size() != 0 || dma_presenting) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("DMA messages not taken within %0d cycles (%0d waiting)", timeout, dma_queue.size()));
        return;
      end
    end
  endtask

  function automatic int tile_channels_busy(int tile);
    int busy;
    busy = 0;
    for (int c = 0; c < channels_per_tile; c++) begin
      if (channel_state[tile * 64 + c] != CHANNEL_FREE) begin
        busy++;
      end
    end
    return busy;
  endfunction

  task automatic release_all_channels(int unsigned timeout);
    release_timeout = timeout;
    release_start = cycle;
    release_active = 1'b1;
    wait (!release_active);
    @(negedge clk);
  endtask

  // CLUSTER TRAFFIC
  function automatic void send(int tile, int port, logic [31:0] addr, logic [1:0] op, int unsigned earliest = 0);
    test_stimulus[tile * PORTS + port].push_back('{addr: addr, cmd: command(op, 2'(addr[1:0])), source: '0, fixed_source: 1'b0, earliest: earliest});
  endfunction

  function automatic void set_generators(int mode);
    for (int i = 0; i < port_total; i++) begin
      generator[i] = mode;
      generator_index[i] = 0;
      generator_limit[i] = 0;
    end
  endfunction

  function automatic bit cluster_idle();
    for (int i = 0; i < port_total; i++) begin
      if (presenting[i] || test_stimulus[i].size() != 0 || urgent_stimulus[i].size() != 0 || expected_local[i].size() != 0) begin
        return 1'b0;
      end
    end
    for (int t = 0; t < tile_total; t++) begin
      if (cluster_ack_presenting[t] || cluster_acks[t].size() != 0) begin
        return 1'b0;
      end
    end
    return redirect_outstanding == 0;
  endfunction

  function automatic void report_leftovers(string what);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < port_total; i++) begin
      if (expected_local[i].size() != 0 && shown < 4) begin
        text = {text, $sformatf(" port %0d.%0d: %0d accesses not at the local store, first %h source %h accepted at cycle %0d;",
                i / PORTS, i % PORTS, expected_local[i].size(), expected_local[i][0].addr, expected_local[i][0].source, expected_local[i][0].accepted)};
        shown++;
      end
      if (presenting[i] && shown < 8) begin
        text = {text, $sformatf(" port %0d.%0d: access %h cmd %h not accepted (ready %b);", i / PORTS, i % PORTS,
                presented[i].addr, presented[i].cmd, cluster_req_ready[i])};
        shown++;
      end
    end
    for (int t = 0; t < tile_total; t++) begin
      if (cluster_ack_presenting[t] && shown < 10) begin
        text = {text, $sformatf(" cluster %0d: acknowledge of line %h not accepted (ready %b);", t, cluster_ack_presented[t].line,
                cluster_ack_ready[t])};
        shown++;
      end
    end
    for (int t = 0; t < tile_total; t++) begin
      for (int s = 0; s < source_total; s++) begin
        if (redirect_pending[t][s] && shown < 12) begin
          text = {text, $sformatf(" cluster %0d: redirected %h source %h (issued at cycle %0d, %0d retries) not granted;",
                  t, redirect_addr[t][s], s, redirect_cycle[t][s], redirect_retries[t][s])};
          shown++;
        end
      end
    end
    fail($sformatf("%0s did not drain:%0s", what, text));
  endfunction

  task automatic drain(int unsigned timeout, string what);
    drain_what = what;
    drain_timeout = timeout;
    drain_start = cycle;
    drain_active = 1'b1;
    wait (!drain_active);
    @(negedge clk);
  endtask

  // RESETS
  task automatic initial_reset();
    if (!tck_held) begin
      fork
        begin
          repeat (5) @(negedge tck);
          trst_n = 1'b1;
        end
      join_none
    end
    fork
      begin
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join_none
    wait (rst_n && reg_rst_n);
    wait_cycles(4);
  endtask

  task automatic core_reset(int unsigned length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(int unsigned length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic tap_reset_pin(int unsigned length);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (length) @(negedge tck);
    trst_n = 1'b1;
  endtask

  // END OF TEST
  task automatic finish_test();
    int unsigned invalidates;
    for (int c = 0; c < channel_total; c++) begin
      if (channel_state[c] == CHANNEL_STARTED) begin
        fail($sformatf("channel %h was started at cycle %0d and never ARMED", c, channel_start_cycle[c]));
      end
      if (channel_starts[c] != channel_arms[c] + (channel_state[c] == CHANNEL_STARTED ? 1 : 0)) begin
        fail($sformatf("channel %h: %0d STARTs but %0d ARMED", c, channel_starts[c], channel_arms[c]));
      end
    end
    for (int i = 0; i < port_total; i++) begin
      if (expected_local[i].size() != 0) begin
        fail($sformatf("port %0d.%0d: %0d accesses never reached the local store", i / PORTS, i % PORTS, expected_local[i].size()));
      end
    end
    if (redirect_outstanding != 0) begin
      fail($sformatf("%0d redirected accesses never answered", redirect_outstanding));
    end
    if (recall_send.size() != 0) begin
      fail($sformatf("recall of line %h never sent, no noc_rx credit came back", recall_send[0]));
    end
    if (recall_open_line.size() != 0) begin
      fail($sformatf("recall of line %h never answered", recall_open_line[0]));
    end
    invalidates = 0;
    for (int t = 0; t < tile_total; t++) begin
      invalidates += invalidates_received[t];
    end
    $display("%0s: %0d cluster accesses, %0d at the local stores, %0d directory responses (%0d retries, %0d invalidates), %0d acknowledges on cluster_ack, %0d DMA messages, %0d cycles",
             test_name, cluster_accepts, local_accepts, responses, retries, invalidates, cluster_ack_accepts, dma_taken, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // WORKLOAD
  task automatic test_workload();
    int unsigned round_trip;
    int unsigned window_start;
    int unsigned window_cycles;
    int unsigned accepts_start;
    int unsigned accepts_end;
    int unsigned taken_start;
    int unsigned taken_end;
    int churn_tile;
    int churn_slot [TILES];
    int slot_channel [TILES][GUARD_ENTRIES];
    int tile;
    int slot;
    int previous;
    int next;
    real decisions;
    real updates;
    bit pushed;

    setup_functional();

    // directory lines of every cluster
    for (int t = 0; t < tile_total; t++) begin
      for (int k = 0; k < 8; k++) begin
        send(t, k % PORTS, cluster_line_address(t, k), OP_LOAD);
      end
    end
    drain(3000, "directory warm-up");

    // uncontended round trip, one hit per tile
    round_trip = 0;
    for (int t = 0; t < tile_total; t++) begin
      send(t, t % PORTS, cluster_line_address(t, 1), OP_LOAD);
      drain(200, "round trip");
      if (last_round_trip > round_trip) begin
        round_trip = last_round_trip;
      end
    end

    // every guard entry armed on a region outside both sweeps
    for (int t = 0; t < tile_total; t++) begin
      for (int s = 0; s < GUARD_ENTRIES; s++) begin
        slot_channel[t][s] = channel_id(t, 2 * s);
        dma_start(slot_channel[t][s], s % 2 == 0, 26'h000_6000 + 26'(s * 256), 26'h000_6000 + 26'(s * 256 + 255));
      end
      churn_slot[t] = 0;
    end
    for (int t = 0; t < tile_total; t++) begin
      wait_tile_armed(t, GUARD_ENTRIES, 2000);
    end

    // every port busy every cycle
    sweep_redirect_period = 128;
    set_generators(GENERATOR_SWEEP);
    // Sign-off's power and IR average the whole run, so the window takes most of it.
    wait_cycles(100);
    window_start = cycle;
    window_cycles = 4000;
    accepts_start = cluster_accepts;
    taken_start = dma_taken;
    latency_from = cycle;
    latency_enable = 1'b1;
    churn_tile = 0;
    while (cycle < window_start + window_cycles) begin
      @(negedge clk);
      if (dma_queue.size() < 2) begin
        pushed = 1'b0;
        for (int attempt = 0; attempt < TILES && !pushed; attempt++) begin
          tile = churn_tile;
          churn_tile = (churn_tile + 1) % TILES;
          slot = churn_slot[tile];
          previous = slot_channel[tile][slot];
          next = previous ^ 1;
          if (channel_state[previous] == CHANNEL_ARMED && !channel_done_queued[previous] && channel_state[next] == CHANNEL_FREE) begin
            dma_done(previous);
            dma_start(next, slot % 2 == 0, 26'h000_6000 + 26'(slot * 256), 26'h000_6000 + 26'(slot * 256 + 255));
            slot_channel[tile][slot] = next;
            churn_slot[tile] = (slot + 1) % GUARD_ENTRIES;
            pushed = 1'b1;
          end
        end
      end
    end
    accepts_end = cluster_accepts;
    taken_end = dma_taken;
    latency_enable = 1'b0;
    decisions = real'(accepts_end - accepts_start) / (real'(TILES) * real'(window_cycles));
    updates = real'(taken_end - taken_start) / real'(window_cycles);

    // regions in both sweeps, armed through queued successors, then released
    for (int t = 0; t < tile_total; t++) begin
      dma_start(channel_id(t, 40), 1'b1, 26'h000_4500, 26'h000_45FF);
      dma_start(channel_id(t, 41), 1'b0, 26'h000_5200, 26'h000_52FF);
    end
    wait_dma_idle(500);
    for (int t = 0; t < tile_total; t++) begin
      dma_done(slot_channel[t][0]);
      dma_done(slot_channel[t][1]);
    end
    for (int t = 0; t < tile_total; t++) begin
      wait_armed(channel_id(t, 40), 1000);
      wait_armed(channel_id(t, 41), 1000);
    end
    wait_cycles(150);
    for (int t = 0; t < tile_total; t++) begin
      dma_done(channel_id(t, 40));
      dma_done(channel_id(t, 41));
    end
    wait_cycles(200);

    set_generators(GENERATOR_OFF);
    release_all_channels(3000);
    drain(3000, "workload");

    // neighbours share each cluster's lines, which it then writes, half the acknowledges on cluster_ack
    ack_channel_percent = 50;
    for (int t = 0; t < tile_total; t++) begin
      for (int k = 0; k < PORTS; k++) begin
        send((t + 1) % TILES, k, cluster_line_address(t, k), OP_LOAD);
      end
    end
    drain(2000, "loads of the neighbours' lines");
    for (int t = 0; t < tile_total; t++) begin
      for (int k = 0; k < PORTS; k++) begin
        send(t, k, cluster_line_address(t, k), OP_STORE);
      end
    end
    drain(2000, "stores to lines shared with a neighbour");
    ack_channel_percent = 0;

    $display("workload: %0d accesses in %0d cycles of the window, %0d latency samples", accepts_end - accepts_start, window_cycles, latency_samples);
    $display("FIGURE guard_decisions_per_cycle %0.3f", decisions);
    $display("FIGURE guard_latency_cycles %0d", latency_max);
    $display("FIGURE directory_round_trip_cycles %0d", round_trip);
    $display("FIGURE region_updates_per_cycle %0.3f", updates);
    if (decisions < 4.0) begin
      fail($sformatf("guard decisions per tile and cycle %0.3f with every port busy and nothing full, expected 4.0", decisions));
    end
    if (latency_max > 5 || latency_samples == 0) begin
      fail($sformatf("guard latency %0d cycles (%0d samples), at most 5", latency_max, latency_samples));
    end
    if (round_trip > 8) begin
      fail($sformatf("directory round trip %0d cycles, at most 8", round_trip));
    end
  endtask

  // GUARD BOUNDS
  // Entry e of every tile guards a region whose base and limit lie on either
  // side of a boundary of address bit 19, so base and limit differ in their
  // upper halves. Inbound and outbound entries alternate. The second family
  // complements the first, so every bit of each bound is 1 in one of them.
  function automatic logic [25:0] bound_base(int tile, int entry, int family);
    logic [12:0] upper;
    upper = 13'(entry * 'h1F2 + tile * 6 + 1);
    if (family == 0) begin
      return {upper, 13'('h1FF0 - entry)};
    end
    return {~(upper + 13'd1), ~13'('h0008 + entry)};
  endfunction

  function automatic logic [25:0] bound_limit(int tile, int entry, int family);
    logic [12:0] upper;
    upper = 13'(entry * 'h1F2 + tile * 6 + 1);
    if (family == 0) begin
      return {upper + 13'd1, 13'('h0008 + entry)};
    end
    return {~upper, ~13'('h1FF0 - entry)};
  endfunction

  // Every port probes each entry just outside both bounds and in each half
  // beyond them, then stalls on one bound. Only the first stalled access of a
  // port is decided on its own, so each entry takes two rounds, with ports 0
  // and 1 on the base and ports 2 and 3 on the limit, then the other way round.
  // The entry is released to replay the stalled probes and armed again, so
  // every round sees all GUARD_ENTRIES entries armed.
  task automatic probe_guard_bounds(int family);
    int channel [TILES][GUARD_ENTRIES];
    logic [25:0] base;
    logic [25:0] limit;
    logic [25:0] bound;
    logic [31:0] offset;
    bit inbound;

    set_all_windows(26'h000_0000, 26'h3FF_FFFF);
    for (int e = 0; e < GUARD_ENTRIES; e++) begin
      for (int t = 0; t < tile_total; t++) begin
        channel[t][e] = channel_id(t, 2 * e);
        dma_start(channel[t][e], e % 2 == 0, bound_base(t, e, family), bound_limit(t, e, family));
      end
    end
    for (int t = 0; t < tile_total; t++) begin
      wait_tile_armed(t, GUARD_ENTRIES, 2000);
    end

    for (int e = 0; e < GUARD_ENTRIES; e++) begin
      inbound = e % 2 == 0;
      for (int side = 0; side < 2; side++) begin
        for (int t = 0; t < tile_total; t++) begin
          base = bound_base(t, e, family);
          limit = bound_limit(t, e, family);
          for (int p = 0; p < ports_per_tile; p++) begin
            offset = 32'(p * 12 + side * 5);
            bound = (side == p / 2) ? base : limit;
            send(t, p, granule_address(base - 26'd1) | offset, OP_LOAD);
            send(t, p, granule_address(limit + 26'd1) | offset, OP_STORE);
            send(t, p, granule_address({base[25:13] - 13'd1, base[12:0]}) | offset, OP_STORE);
            send(t, p, granule_address({limit[25:13] + 13'd1, limit[12:0]}) | offset, OP_LOAD);
            if (!inbound) begin
              send(t, p, granule_address(bound) | offset, OP_LOAD);
            end
            send(t, p, granule_address(bound) | offset, (inbound && p % 2 == 0) ? OP_LOAD : OP_STORE);
          end
        end
        wait_cycles(30);
        for (int t = 0; t < tile_total; t++) begin
          for (int p = 0; p < ports_per_tile; p++) begin
            check_parked(t, p, 1, $sformatf("guard entry %0d probed at its %0s", e, side == p / 2 ? "base" : "limit"));
          end
          dma_done(channel[t][e]);
        end
        for (int t = 0; t < tile_total; t++) begin
          while (channel_state[channel[t][e]] != CHANNEL_FREE) begin
            @(negedge clk);
          end
        end
        drain(40, $sformatf("probes of guard entry %0d, 40 cycles after its DONE", e));
        for (int t = 0; t < tile_total; t++) begin
          channel[t][e] = channel[t][e] ^ 1;
          dma_start(channel[t][e], inbound, bound_base(t, e, family), bound_limit(t, e, family));
        end
        for (int t = 0; t < tile_total; t++) begin
          wait_armed(channel[t][e], 300);
        end
      end
    end

    release_all_channels(2000);
    drain(500, "guard bound probes");
    set_all_windows(WINDOW_LOW, WINDOW_HIGH);
  endtask

  // ARM RACE
  task automatic test_arm_race();
    int tile;
    int iteration;
    int channel;
    int unsigned start;
    logic [25:0] base;
    bit inbound;
    string outcome;
    int first_parked [2];

    tile = 1;
    iteration = 0;
    first_parked[0] = 99;
    first_parked[1] = 99;
    setup_functional();

    // The guard update reaches the tile some cycles after the START is taken,
    // so the sweep runs on until the accesses are parked, and must cover four
    // offsets before that point and two after it.
    for (int direction = 0; direction < 2; direction++) begin
      inbound = direction == 0;
      for (int offset = -4; offset <= 10; offset++) begin
        channel = channel_id(tile, iteration);
        base = 26'h000_4200 + 26'(iteration * 16);
        @(negedge clk);
        start = cycle + 12;
        dma_start(channel, inbound, base, base + 26'd7, start);
        for (int p = 0; p < ports_per_tile; p++) begin
          local_low_from[tile * PORTS + p] = start - 4;
          local_low_until[tile * PORTS + p] = start + 12;
        end
        send(tile, 0, granule_address(base + 26'd1), OP_LOAD, start + offset);
        send(tile, 1, granule_address(base + 26'd2), OP_STORE, start + offset);
        for (int k = -6; k <= 4; k++) begin
          send(tile, 2, granule_address(base + 26'd3), OP_LOAD, start + k);
          send(tile, 3, granule_address(base + 26'd4), OP_STORE, start + k);
        end
        wait_armed(channel, 400);
        if (channel_start_cycle[channel] != start || last_accept_cycle[tile * PORTS] != start + offset
            || last_accept_cycle[tile * PORTS + 1] != start + offset) begin
          fail($sformatf("arm race offset %0d: START taken at cycle %0d and accesses at %0d and %0d, planned %0d and %0d",
                         offset, channel_start_cycle[channel], last_accept_cycle[tile * PORTS], last_accept_cycle[tile * PORTS + 1],
                         start, start + offset));
        end
        wait_cycles(40);
        dma_done(channel);
        drain(400, $sformatf("arm race offset %0d", offset));
        outcome = last_local_cycle[tile * PORTS + 1] < channel_armed_cycle[channel] ? "before ARMED" : "after DONE";
        if (last_local_cycle[tile * PORTS + 1] > channel_done_cycle[channel] && first_parked[direction] == 99) begin
          first_parked[direction] = offset;
        end
        $display("arm_race: %0s offset %0d: START at %0d, ARMED at %0d, DONE at %0d, store reached the local store at %0d (%0s)",
                 inbound ? "inbound" : "outbound", offset, channel_start_cycle[channel], channel_armed_cycle[channel],
                 channel_done_cycle[channel], last_local_cycle[tile * PORTS + 1], outcome);
        iteration++;
      end
    end
    for (int p = 0; p < ports_per_tile; p++) begin
      local_low_from[tile * PORTS + p] = 0;
      local_low_until[tile * PORTS + p] = 0;
    end
    for (int direction = 0; direction < 2; direction++) begin
      $display("arm_race: %0s stores are parked from offset %0d", direction == 0 ? "inbound" : "outbound", first_parked[direction]);
      if (first_parked[direction] < 0 || first_parked[direction] > 8) begin
        fail($sformatf("arm race sweep: stores are parked from offset %0d, so offsets -4 to 10 do not cover four offsets before the ARM and two after it",
                       first_parked[direction]));
      end
    end

    for (int p = 0; p < ports_per_tile; p++) begin
      check_fence_scope(p, ports_per_tile - 1 - p);
      check_fence_split(p);
    end

    // The guard bound probes run here rather than in the workload, whose whole run sign-off
    // averages for power and IR.
    probe_guard_bounds(0);
    probe_guard_bounds(1);
  endtask

  // REPLAY
  // Counts the port's accesses that have not reached the local store, whether
  // parked, in the pipeline or still waiting for cluster_req_ready.
  task automatic check_parked(int tile, int port, int count, string what);
    int index;
    int waiting;
    index = tile * PORTS + port;
    waiting = expected_local[index].size() + test_stimulus[index].size() + (presenting[index] ? 1 : 0);
    if (waiting != count) begin
      fail($sformatf("%0s: port %0d.%0d has %0d accesses waiting for the local store, expected %0d",
                     what, tile, port, waiting, count));
    end
  endtask

  task automatic test_replay();
    int tile;
    int channel;
    int first;
    int second;
    int unsigned hold;
    int unsigned done_at;
    logic [25:0] region;
    logic [25:0] other;

    tile = 4;
    setup_functional();

    // four parked accesses per port, one release
    channel = channel_id(tile, 1);
    region = 26'h000_4300;
    dma_start(channel, 1'b1, region, region + 26'd15);
    wait_armed(channel, 300);
    for (int p = 0; p < ports_per_tile; p++) begin
      for (int k = 0; k < 4; k++) begin
        send(tile, p, granule_address(region + 26'(p * 4 + k)), (p + k) % 2 == 0 ? OP_LOAD : OP_STORE);
      end
      send(tile, p, granule_address(26'h000_4800 + 26'(p)), OP_LOAD);
      send(tile, p, granule_address(26'h000_4810 + 26'(p)), OP_STORE);
    end
    wait_cycles(40);
    for (int p = 0; p < ports_per_tile; p++) begin
      check_parked(tile, p, 6, "four parked accesses");
    end
    dma_done(channel);
    while (channel_state[channel] != CHANNEL_FREE) begin
      @(negedge clk);
    end
    drain(40, "replay of four parked accesses per port, 40 cycles after DONE");

    // two releases one to five cycles apart
    for (int gap = 0; gap <= 4; gap++) begin
      first = channel_id(tile, 2 + 2 * gap);
      second = first + 1;
      region = 26'h000_4400 + 26'(gap * 64);
      other = region + 26'h20;
      dma_start(first, 1'b1, region, region + 26'd15);
      dma_start(second, 1'b1, other, other + 26'd15);
      wait_armed(first, 300);
      wait_armed(second, 300);
      send(tile, 0, granule_address(region), OP_LOAD);
      send(tile, 0, granule_address(other), OP_LOAD);
      send(tile, 0, granule_address(region + 26'd1), OP_LOAD);
      send(tile, 0, granule_address(other + 26'd1), OP_LOAD);
      send(tile, 1, granule_address(other + 26'd2), OP_STORE);
      send(tile, 1, granule_address(region + 26'd2), OP_STORE);
      send(tile, 2, granule_address(region + 26'd3), OP_LOAD);
      send(tile, 2, granule_address(region + 26'd4), OP_STORE);
      send(tile, 3, granule_address(other + 26'd3), OP_STORE);
      send(tile, 3, granule_address(other + 26'd4), OP_LOAD);
      wait_cycles(30);
      check_parked(tile, 0, 4, "two releases");
      check_parked(tile, 1, 2, "two releases");
      check_parked(tile, 2, 2, "two releases");
      check_parked(tile, 3, 2, "two releases");
      @(negedge clk);
      done_at = cycle + 2;
      dma_done(first, done_at);
      dma_done(second, done_at + 1 + gap);
      while (channel_state[second] != CHANNEL_FREE) begin
        @(negedge clk);
      end
      if (channel_done_cycle[second] - channel_done_cycle[first] != 1 + gap) begin
        fail($sformatf("two releases: DONEs taken at cycles %0d and %0d, planned %0d apart", channel_done_cycle[first],
                       channel_done_cycle[second], 1 + gap));
      end
      drain(40, $sformatf("two releases %0d cycles apart, 40 cycles after the second DONE", 1 + gap));
    end

    // a release at each stage of a stalled access; the RELEASE reaches the
    // tile about five cycles after its DONE is taken
    for (int offset = -8; offset <= 10; offset++) begin
      channel = channel_id(tile, 20 + offset + 8);
      region = 26'h000_4600 + 26'((offset + 8) * 16);
      dma_start(channel, 1'b1, region, region + 26'd7);
      wait_armed(channel, 300);
      @(negedge clk);
      hold = cycle + 12;
      send(tile, 0, granule_address(region), OP_LOAD, hold);
      send(tile, 1, granule_address(region + 26'd1), OP_STORE, hold);
      send(tile, 1, granule_address(region + 26'd2), OP_STORE, hold + 1);
      send(tile, 2, granule_address(region + 26'd3), OP_LOAD, hold + 2);
      send(tile, 3, granule_address(26'h000_4900), OP_LOAD, hold);
      send(tile, 3, granule_address(region + 26'd4), OP_LOAD, hold + 1);
      dma_done(channel, hold + offset);
      while (channel_state[channel] != CHANNEL_FREE || cycle < hold + 3) begin
        @(negedge clk);
      end
      if (last_accept_cycle[tile * PORTS] != hold || channel_done_cycle[channel] != hold + offset) begin
        fail($sformatf("release sweep: access taken at cycle %0d and DONE at %0d, planned %0d and %0d",
                       last_accept_cycle[tile * PORTS], channel_done_cycle[channel], hold, hold + offset));
      end
      drain(40, $sformatf("release %0d cycles after a stalled access, 40 cycles after DONE", offset));
    end

    // Four parked accesses per port on every tile, in two regions that take
    // guard entries 4 and 5 behind four fillers. The regions are released one
    // at a time, so only the first two accesses of each port replay to the
    // local store, whatever queue slot the port starts from.
    for (int t = 0; t < tile_total; t++) begin
      for (int s = 0; s < 4; s++) begin
        dma_start(channel_id(t, 40 + s), 1'b1, 26'h000_7000 + 26'(s * 64), 26'h000_703F + 26'(s * 64));
      end
      dma_start(channel_id(t, 44), 1'b1, 26'h000_4A00, 26'h000_4A3F);
      dma_start(channel_id(t, 45), 1'b1, 26'h000_4B00, 26'h000_4B3F);
    end
    for (int t = 0; t < tile_total; t++) begin
      wait_tile_armed(t, 6, 500);
    end
    for (int t = 0; t < tile_total; t++) begin
      for (int p = 0; p < ports_per_tile; p++) begin
        send(t, p, granule_address(26'h000_4A00 + 26'(p * 8 + t)) | 32'h14, OP_LOAD);
        send(t, p, granule_address(26'h000_4A21 + 26'(p * 4 + t)) | 32'h29, OP_STORE);
        send(t, p, granule_address(26'h000_4B02 + 26'(p * 8 + t)) | 32'h0E, OP_STORE);
        send(t, p, granule_address(26'h000_4B23 + 26'(p * 4 + t)) | 32'h33, OP_LOAD);
      end
    end
    wait_cycles(40);
    for (int t = 0; t < tile_total; t++) begin
      for (int p = 0; p < ports_per_tile; p++) begin
        check_parked(t, p, 4, "four parked accesses in two regions");
      end
      dma_done(channel_id(t, 44));
    end
    for (int t = 0; t < tile_total; t++) begin
      while (channel_state[channel_id(t, 44)] != CHANNEL_FREE) begin
        @(negedge clk);
      end
    end
    wait_cycles(40);
    for (int t = 0; t < tile_total; t++) begin
      for (int p = 0; p < ports_per_tile; p++) begin
        check_parked(t, p, 2, "first region released, the second still armed");
      end
      dma_done(channel_id(t, 45));
    end
    for (int t = 0; t < tile_total; t++) begin
      while (channel_state[channel_id(t, 45)] != CHANNEL_FREE) begin
        @(negedge clk);
      end
    end
    drain(40, "four parked accesses per port, 40 cycles after the second DONE");
    release_all_channels(500);

    check_parked_behind_stalled_head();
    check_replay_pass_entry();
    case_arm_behind_full_queue();
    case_release_on_full_queue();
    case_second_arm_behind_full_queue();
    case_order_park_after_release();
    check_order_past_directory_only();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int unsigned base;
    int channel;

    setup_functional();
    sweep_redirect_period = 16;
    set_generators(GENERATOR_WINDOW);
    wait_cycles(100);
    for (int round = 0; round < 3; round++) begin
      @(negedge clk);
      base = cycle + 10;
      for (int p = 0; p < ports_per_tile; p++) begin
        local_low_from[p] = base;
        local_low_until[p] = base + 10;
      end
      local_low_from[1 * PORTS + 2] = base + 50;
      local_low_until[1 * PORTS + 2] = base + 60;
      local_low_from[2 * PORTS + 0] = base + 100 + round;
      local_low_until[2 * PORTS + 0] = base + 110 + round;
      local_low_from[2 * PORTS + 3] = base + 105;
      local_low_until[2 * PORTS + 3] = base + 115;
      response_low_from[3] = base + 60;
      response_low_until[3] = base + 70;
      channel = channel_id(6, round);
      dma_start(channel, 1'b0, 26'h000_7000 + 26'(round * 16), 26'h000_700F + 26'(round * 16), base + 140);
      ack_low_from = base + 138;
      ack_low_until = base + 148;
      wait_until(base + 150);
      for (int i = 0; i < port_total; i++) begin
        local_low_from[i] = base + 160;
        local_low_until[i] = base + 170;
      end
      wait_until(base + 200);
      for (int t = 5; t < tile_total; t++) begin
        for (int p = 0; p < ports_per_tile; p++) begin
          local_ready_percent[t * PORTS + p] = 50;
        end
      end
      wait_until(base + 300);
      for (int t = 5; t < tile_total; t++) begin
        for (int p = 0; p < ports_per_tile; p++) begin
          local_ready_percent[t * PORTS + p] = 100;
        end
      end
      wait_armed(channel, 300);
      dma_done(channel);
      wait_cycles(40);
    end
    set_generators(GENERATOR_OFF);
    drain(2000, "backpressure");
  endtask

  // REGION TABLE
  function automatic int first_armed(int tile, int bank);
    for (int c = 0; c < channels_per_tile; c++) begin
      if (c % 2 == bank && channel_state[channel_id(tile, c)] == CHANNEL_ARMED && !channel_done_queued[channel_id(tile, c)]) begin
        return channel_id(tile, c);
      end
    end
    return -1;
  endfunction

  function automatic int first_free(int tile, int bank, int from);
    for (int c = from; c < channels_per_tile; c++) begin
      if (c % 2 == bank && channel_state[channel_id(tile, c)] == CHANNEL_FREE) begin
        return channel_id(tile, c);
      end
    end
    return -1;
  endfunction

  task automatic wait_tile_armed(int tile, int count, int unsigned timeout);
    int unsigned start;
    start = cycle;
    while (armed_count[tile] < count) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("tile %0d holds %0d armed channels after %0d cycles, expected %0d", tile, armed_count[tile], timeout, count));
        return;
      end
    end
  endtask

  task automatic test_region_table();
    int tile;
    int done_channel;
    int start_channel;
    int unsigned at;
    int unsigned stream_start;
    int unsigned stream_taken;
    int free_channel;
    int queued_channel;

    setup_functional();
    set_generators(GENERATOR_WINDOW);
    sweep_redirect_period = 0;

    // every tile fills its guard entries while dma_ack_ready is low
    ack_low_from = 0;
    ack_low_until = 32'hFFFF_FFFF;
    for (int c = GUARD_ENTRIES + 2; c < 2 * GUARD_ENTRIES + 2; c++) begin
      for (int t = 0; t < tile_total; t++) begin
        dma_start(channel_id(t, c), c % 2, 26'h000_7000 + 26'(c * 16), 26'h000_700F + 26'(c * 16));
      end
    end
    for (int c = GUARD_ENTRIES; c < GUARD_ENTRIES + 2; c++) begin
      for (int t = 0; t < tile_total; t++) begin
        dma_start(channel_id(t, c), c % 2, 26'h000_7000 + 26'(c * 16), 26'h000_700F + 26'(c * 16));
      end
    end
    wait_dma_idle(500);
    wait_cycles(100);
    for (int t = 0; t < tile_total; t++) begin
      for (int c = GUARD_ENTRIES; c < 2 * GUARD_ENTRIES + 2; c++) begin
        if (channel_state[channel_id(t, c)] != CHANNEL_STARTED) begin
          fail($sformatf("channel %h left the STARTED state while dma_ack_ready is low", channel_id(t, c)));
        end
      end
    end

    // The two channels after the entries stay queued while every other ARMED
    // goes out, so a START or DONE for the second is dropped, and it takes the
    // second entry freed.
    ack_low_until = 0;
    for (int t = 0; t < tile_total; t++) begin
      for (int c = GUARD_ENTRIES + 2; c < 2 * GUARD_ENTRIES + 2; c++) begin
        wait_armed(channel_id(t, c), 500);
      end
    end
    for (int t = 0; t < tile_total; t++) begin
      if (channel_state[channel_id(t, GUARD_ENTRIES)] != CHANNEL_STARTED || channel_state[channel_id(t, GUARD_ENTRIES + 1)] != CHANNEL_STARTED) begin
        fail($sformatf("tile %0d: channels %0d and %0d did not stay queued behind %0d armed channels", t, GUARD_ENTRIES, GUARD_ENTRIES + 1, GUARD_ENTRIES));
      end
    end
    reg_expect(REG_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF);
    for (int t = 0; t < tile_total; t++) begin
      dma_illegal({DMA_START, 9'(channel_id(t, GUARD_ENTRIES + 1)), 1'b0, 26'h000_7A00, 26'h000_7AFF});
      dma_illegal({DMA_DONE, 9'(channel_id(t, GUARD_ENTRIES + 1)), 53'b0});
    end
    wait_dma_idle(100);
    wait_cycles(20);
    reg_expect(REG_ERROR_STATUS, 32'h0000_0003, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR_CHANNEL, 32'(channel_id(0, GUARD_ENTRIES + 1)), 32'hFFFF_FFFF);
    reg_write(REG_ERROR_STATUS, 32'h0000_001F);
    for (int t = 0; t < tile_total; t++) begin
      dma_done(channel_id(t, GUARD_ENTRIES + 2));
      dma_done(channel_id(t, GUARD_ENTRIES + 4));
    end
    for (int t = 0; t < tile_total; t++) begin
      wait_armed(channel_id(t, GUARD_ENTRIES), 500);
      wait_armed(channel_id(t, GUARD_ENTRIES + 1), 500);
    end
    release_all_channels(2000);

    // more STARTs than guard entries on one tile
    tile = 2;
    for (int c = 0; c < GUARD_ENTRIES + 4; c++) begin
      dma_start(channel_id(tile, c), c % 2, 26'h000_7000 + 26'(c * 16), 26'h000_700F + 26'(c * 16));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 500);
    wait_cycles(50);
    for (int c = GUARD_ENTRIES; c < GUARD_ENTRIES + 4; c++) begin
      if (channel_state[channel_id(tile, c)] != CHANNEL_STARTED || channel_enforced[channel_id(tile, c)]) begin
        fail($sformatf("channel %h was ARMED although every guard entry of tile %0d is taken", channel_id(tile, c), tile));
      end
    end

    // DONE, then START zero to three cycles later, in each bank and across banks
    for (int gap = 0; gap <= 3; gap++) begin
      for (int pair = 0; pair < 4; pair++) begin
        done_channel = first_armed(tile, pair % 2);
        start_channel = first_free(tile, pair < 2 ? pair % 2 : 1 - pair % 2, GUARD_ENTRIES + 4);
        if (done_channel < 0 || start_channel < 0) begin
          fail("region table test ran out of channels");
          return;
        end
        @(negedge clk);
        at = cycle + 2;
        dma_done(done_channel, at);
        dma_start(start_channel, 1'b1, 26'h000_7400 + 26'(start_channel % 64 * 16), 26'h000_740F + 26'(start_channel % 64 * 16), at + 1 + gap);
        wait_dma_idle(100);
        if (channel_start_cycle[start_channel] - channel_done_cycle[done_channel] != 1 + gap) begin
          fail($sformatf("DONE of %h at cycle %0d and START of %h at %0d, planned %0d apart", done_channel,
                         channel_done_cycle[done_channel], start_channel, channel_start_cycle[start_channel], 1 + gap));
        end
        wait_cycles(30);
        if (channel_state[start_channel] != CHANNEL_STARTED || channel_enforced[start_channel]) begin
          fail($sformatf("START of %h %0d cycles after a DONE took the entry freed for a queued channel", start_channel, 1 + gap));
        end
        if (armed_count[tile] != GUARD_ENTRIES) begin
          fail($sformatf("tile %0d holds %0d armed channels after DONE and START, expected %0d", tile, armed_count[tile], GUARD_ENTRIES));
        end
      end
    end

    // release every channel of the tile
    for (int c = 0; c < channels_per_tile; c++) begin
      channel_auto_done[channel_id(tile, c)] = 3;
    end
    release_all_channels(2000);
    for (int c = 0; c < channels_per_tile; c++) begin
      channel_auto_done[channel_id(tile, c)] = 0;
    end

    // every entry armed and as many channels queued on every tile
    for (int c = 0; c < 2 * GUARD_ENTRIES; c++) begin
      for (int t = 0; t < tile_total; t++) begin
        dma_start(channel_id(t, c), c % 2, 26'h000_7000 + 26'(c * 16), 26'h000_700F + 26'(c * 16));
      end
    end
    for (int t = 0; t < tile_total; t++) begin
      wait_tile_armed(t, GUARD_ENTRIES, 2000);
    end
    wait_dma_idle(2000);
    wait_cycles(20);

    // one DONE for tile 5 every cycle, each with a queued successor
    @(negedge clk);
    at = cycle + 2;
    for (int c = 0; c < GUARD_ENTRIES; c++) begin
      dma_done(channel_id(5, c), at + c);
    end
    wait_dma_idle(300);
    for (int c = GUARD_ENTRIES; c < 2 * GUARD_ENTRIES; c++) begin
      wait_armed(channel_id(5, c), 300);
    end
    $display("region_table: %0d DONEs for tile 5 taken in %0d cycles", GUARD_ENTRIES, channel_done_cycle[channel_id(5, GUARD_ENTRIES - 1)] - channel_done_cycle[channel_id(5, 0)] + 1);

    // DONE stream over the other tiles, one message per cycle
    stream_start = cycle;
    stream_taken = dma_taken;
    for (int c = 0; c < GUARD_ENTRIES; c++) begin
      for (int t = 0; t < tile_total; t++) begin
        if (t != 5) begin
          dma_done(channel_id(t, c));
        end
      end
    end
    wait_dma_idle(1000);
    $display("region_table: %0d DONEs with queued successors taken in %0d cycles", dma_taken - stream_taken, cycle - stream_start);
    for (int t = 0; t < tile_total; t++) begin
      for (int c = GUARD_ENTRIES; c < 2 * GUARD_ENTRIES; c++) begin
        wait_armed(channel_id(t, c), 500);
      end
    end
    release_all_channels(2000);
    for (int t = 0; t < tile_total; t++) begin
      if (armed_count[t] != 0) begin
        fail($sformatf("tile %0d still counts %0d armed channels after every DONE", t, armed_count[t]));
      end
    end

    // dropped messages and their error bits
    reg_expect(REG_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF);
    tile = 6;
    free_channel = channel_id(tile, 50);
    dma_illegal({DMA_DONE, 9'(free_channel), 53'b0});
    wait_dma_idle(100);
    for (int c = 0; c < GUARD_ENTRIES + 1; c++) begin
      dma_start(channel_id(tile, c), 1'b1, 26'h000_7000 + 26'(c * 16), 26'h000_700F + 26'(c * 16));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 500);
    queued_channel = channel_id(tile, GUARD_ENTRIES);
    wait_cycles(20);
    if (channel_state[queued_channel] != CHANNEL_STARTED) begin
      fail($sformatf("channel %h should be queued", queued_channel));
    end
    dma_illegal({DMA_START, 9'(channel_id(tile, 0)), 1'b1, 26'h000_7800, 26'h000_78FF});
    dma_illegal({DMA_START, 9'(queued_channel), 1'b0, 26'h000_7900, 26'h000_79FF});
    dma_illegal({DMA_DONE, 9'(queued_channel), 53'b0});
    dma_illegal({2'b00, 9'(channel_id(tile, GUARD_ENTRIES + 4)), 53'b0});
    dma_illegal({2'b11, 9'(channel_id(tile, GUARD_ENTRIES + 5)), 53'b0});
    wait_dma_idle(200);
    wait_cycles(30);
    reg_expect(REG_ERROR_STATUS, 32'h0000_000B, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR_CHANNEL, 32'(free_channel), 32'hFFFF_FFFF);
    if (channel_state[queued_channel] != CHANNEL_STARTED) begin
      fail($sformatf("channel %h left its queue after dropped messages", queued_channel));
    end
    dma_done(channel_id(tile, 0));
    wait_armed(queued_channel, 200);
    reg_write(REG_ERROR_STATUS, 32'h0000_001F);
    reg_expect(REG_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF);
    release_all_channels(2000);
    set_generators(GENERATOR_OFF);
    drain(2000, "region table");

    case_two_releases_one_queued();
    check_queued_order();
    case_cover_of_queued_channels();
    case_narrowing_cover_wakes();
  endtask

  // DIRECTORY
  task automatic test_directory();
    logic [31:0] five [5];
    logic [31:0] shared_line;
    logic [31:0] missing_line;
    logic [31:0] exclusive_line;
    logic [31:0] value;
    int unsigned requests_before;
    int unsigned retries_before;
    int unsigned evicts_before;
    int unsigned recalls_before;
    int unsigned invalidates_before [TILES];
    int unsigned acks_before;
    int unsigned start;
    int channel;
    bit victim_ok;
    logic [25:0] set_lines [$];
    logic [25:0] line;
    int unsigned filler;
    int victim;

    setup_functional();

    // five lines of one set while the home holds its grants
    for (int k = 0; k < 5; k++) begin
      five[k] = 32'h0000_0940 + 32'(k) * 32'h0000_4000;
    end
    home_hold = 1'b1;
    requests_before = home_requests;
    retries_before = retries;
    evicts_before = evict_flits;
    for (int k = 0; k < 5; k++) begin
      send(0, 0, five[k], OP_LOAD);
    end
    start = cycle;
    while (!(home_requests - requests_before >= 4 && retries > retries_before && last_retry_line[0] == five[4][31:6])) begin
      @(negedge clk);
      if (cycle - start > 400) begin
        fail($sformatf("five lines of one set: %0d home requests and %0d retries (last retried line %h), expected 4 and a retry of %h",
                       home_requests - requests_before, retries - retries_before, last_retry_line[0], five[4][31:6]));
        break;
      end
    end
    wait_cycles(100);
    if (home_requests - requests_before != 4) begin
      fail($sformatf("five lines of one set: %0d home requests while four ways are held", home_requests - requests_before));
    end
    reg_expect(REG_STATUS, 32'h0000_0011, 32'h0000_003F);
    home_hold = 1'b0;
    drain(1500, "five lines of one set");
    victim_ok = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (last_evict_line == five[k][31:6]) begin
        victim_ok = 1'b1;
      end
    end
    if (evict_flits != evicts_before + 1 || !victim_ok || last_evict_sharers != 8'h01) begin
      fail($sformatf("five lines of one set: %0d evict flits, last line %h sharers %b; expected one victim of the first four with sharer 0",
                     evict_flits - evicts_before, last_evict_line, last_evict_sharers));
    end

    // every request tracker busy, then a recall
    shared_line = 32'h0002_0000;
    send(1, 0, shared_line, OP_LOAD);
    drain(500, "shared line, first sharer");
    send(2, 0, shared_line, OP_LOAD);
    drain(500, "shared line, second sharer");
    home_hold = 1'b1;
    requests_before = home_requests;
    for (int k = 0; k < 7; k++) begin
      send(3 + k / 4, k % 4, 32'h0003_0040 + 32'(k) * 32'h40, OP_LOAD);
    end
    start = cycle;
    while (home_requests - requests_before < 7) begin
      @(negedge clk);
      if (cycle - start > 400) begin
        fail($sformatf("only %0d of seven misses reached the home", home_requests - requests_before));
        break;
      end
    end
    retries_before = retries;
    send(4, 3, 32'h0003_0200, OP_LOAD);
    start = cycle;
    while (!(retries > retries_before && last_retry_line[4] == 26'h000_0C08)) begin
      @(negedge clk);
      if (cycle - start > 300) begin
        fail("a miss with seven transactions open was not retried");
        break;
      end
    end
    reg_expect(REG_STATUS, 32'h0000_001D, 32'h0000_003F);
    for (int t = 0; t < tile_total; t++) begin
      invalidates_before[t] = invalidates_received[t];
    end
    recalls_before = recalls_done;
    recall_bound = 150;
    @(negedge clk);
    recall_send.push_back(shared_line[31:6]);
    start = cycle;
    while (recalls_done == recalls_before) begin
      @(negedge clk);
      if (cycle - start > 400) begin
        fail("recall with every request tracker busy was not answered");
        break;
      end
    end
    if (invalidates_received[1] != invalidates_before[1] + 1 || invalidates_received[2] != invalidates_before[2] + 1
        || last_invalidate_line[1] != shared_line[31:6] || last_invalidate_line[2] != shared_line[31:6]) begin
      fail("recall of a line shared by clusters 1 and 2 did not invalidate exactly those clusters");
    end
    for (int t = 0; t < tile_total; t++) begin
      if (t != 1 && t != 2 && invalidates_received[t] != invalidates_before[t]) begin
        fail($sformatf("recall invalidated cluster %0d, which does not share the line", t));
      end
    end
    missing_line = 32'h0005_0000;
    recalls_before = recalls_done;
    @(negedge clk);
    recall_send.push_back(missing_line[31:6]);
    start = cycle;
    while (recalls_done == recalls_before) begin
      @(negedge clk);
      if (cycle - start > 400) begin
        fail("recall of a line that the directory does not hold was not answered");
        break;
      end
    end
    home_hold = 1'b0;
    drain(1500, "recall with every tracker busy");

    // invalidate acknowledge past a parked load
    exclusive_line = 32'h0006_0000;
    send(3, 2, exclusive_line, OP_LOAD);
    drain(500, "line shared by cluster 3");
    channel = channel_id(3, 10);
    dma_start(channel, 1'b1, 26'h000_4400, 26'h000_443F);
    wait_armed(channel, 300);
    inv_ack_port[3] = 1;
    send(3, 1, granule_address(26'h000_4400), OP_LOAD);
    send(3, 1, granule_address(26'h000_4800), OP_LOAD);
    wait_cycles(30);
    check_parked(3, 1, 2, "load parked on a long inbound transfer");
    invalidates_before[3] = invalidates_received[3];
    acks_before = inv_acks_accepted[3];
    @(negedge clk);
    start = cycle;
    send(5, 0, exclusive_line, OP_STORE);
    while (last_exclusive_cycle[5] <= start) begin
      @(negedge clk);
      if (cycle - start > 300) begin
        fail("read exclusive of a line shared by a cluster with a parked load was not granted");
        break;
      end
    end
    if (invalidates_received[3] != invalidates_before[3] + 1 || inv_acks_accepted[3] != acks_before + 1) begin
      fail("read exclusive did not invalidate cluster 3 exactly once");
    end else begin
      if (last_inv_ack_accept[3] - last_inv_ack_present[3] > 2) begin
        fail($sformatf("invalidate acknowledge on the port with a parked load waited %0d cycles for cluster_req_ready",
                       last_inv_ack_accept[3] - last_inv_ack_present[3]));
      end
      if (last_exclusive_cycle[5] - last_invalidate_cycle[3] > 48) begin
        fail($sformatf("read exclusive granted %0d cycles after the invalidate, bound 48", last_exclusive_cycle[5] - last_invalidate_cycle[3]));
      end
      $display("directory: invalidate at cycle %0d, acknowledge taken at %0d, read exclusive granted at %0d",
               last_invalidate_cycle[3], last_inv_ack_accept[3], last_exclusive_cycle[5]);
    end
    if (channel_state[channel] != CHANNEL_ARMED) begin
      fail("the inbound transfer ended before the read exclusive was granted");
    end
    check_parked(3, 1, 2, "load parked while the read exclusive is granted");
    wait_until(channel_armed_cycle[channel] + 600);
    dma_done(channel);
    drain(200, "parked loads after the long transfer");

    inv_ack_port[3] = -1;

    // A victim leaves through every request tracker in turn. Misses of other
    // lines hold the trackers below it open, and each victim must reach the
    // home in exactly one evict flit with its sharer vector.
    for (int j = 0; j < WAYS; j++) begin
      line = victim_set_line(j);
      send(2, j % PORTS, granule_address(line), OP_LOAD);
      set_lines.push_back(line);
    end
    drain(1000, "four lines of one set for the victims");
    filler = 0;
    for (int k = 0; k < TRACKERS - 1; k++) begin
      home_hold = 1'b1;
      requests_before = home_requests;
      evicts_before = evict_flits;
      for (int m = 0; m < k; m++) begin
        send(3, m % PORTS, 32'h0900_0C00 + 32'(filler) * 32'h40, OP_LOAD);
        filler++;
      end
      start = cycle;
      while (home_requests - requests_before < k) begin
        @(negedge clk);
        if (cycle - start > 400) begin
          fail($sformatf("victim through tracker %0d: only %0d of %0d misses reached the home", k, home_requests - requests_before, k));
          break;
        end
      end
      line = victim_set_line(WAYS + k);
      send(2, k % PORTS, granule_address(line), OP_LOAD);
      start = cycle;
      while (evict_flits == evicts_before || home_requests - requests_before < k + 1) begin
        @(negedge clk);
        if (cycle - start > 400) begin
          fail($sformatf("victim through tracker %0d: %0d evict flits and %0d home requests, expected one evict and %0d requests",
                         k, evict_flits - evicts_before, home_requests - requests_before, k + 1));
          break;
        end
      end
      home_hold = 1'b0;
      drain(1000, $sformatf("victim through tracker %0d", k));
      wait_cycles(50);
      victim = -1;
      for (int j = 0; j < set_lines.size(); j++) begin
        if (set_lines[j] == last_evict_line) begin
          victim = j;
        end
      end
      if (evict_flits != evicts_before + 1 || victim < 0 || last_evict_sharers != 8'h04) begin
        fail($sformatf("victim through tracker %0d: %0d evict flits, last line %h sharers %b; expected one of the set's four lines with sharer 2",
                       k, evict_flits - evicts_before, last_evict_line, last_evict_sharers));
      end
      if (victim >= 0) begin
        set_lines.delete(victim);
      end
      set_lines.push_back(line);
    end

    // An evict from one of two sharers leaves the other listed.
    line = 26'h020_0123;
    send(1, 0, granule_address(line), OP_LOAD);
    drain(300, "first sharer of a line");
    send(2, 0, granule_address(line), OP_LOAD);
    drain(300, "second sharer of a line");
    send(1, 0, granule_address(line), OP_EVICT);
    drain(300, "evict by the first sharer");
    for (int t = 0; t < tile_total; t++) begin
      invalidates_before[t] = invalidates_received[t];
    end
    send(3, 0, granule_address(line), OP_STORE);
    drain(400, "store after one of two sharers evicted the line");
    if (invalidates_received[2] != invalidates_before[2] + 1 || invalidates_received[1] != invalidates_before[1]) begin
      fail($sformatf("store after an evict: %0d invalidates to the remaining sharer and %0d to the evicting one, expected 1 and 0",
                     invalidates_received[2] - invalidates_before[2], invalidates_received[1] - invalidates_before[1]));
    end

    // Recall done waits for a NoC credit that the home keeps back.
    tx_credit_hold = 1'b1;
    home_hold = 1'b1;
    requests_before = home_requests;
    for (int k = 0; k < NOC_CREDITS; k++) begin
      send(4, k, 32'h0009_0000 + 32'(k) * 32'h40, OP_LOAD);
    end
    start = cycle;
    while (home_requests - requests_before < NOC_CREDITS && cycle - start < 300) begin
      @(negedge clk);
    end
    line = 26'h000_5000;
    recall_send.push_back(line);
    wait_cycles(40);
    if (recall_done_cycle_of.exists(line)) begin
      fail("recall done sent with every NoC credit held by the home");
    end
    tx_credit_hold = 1'b0;
    home_hold = 1'b0;
    drain(600, "misses and a recall behind held NoC credits");
    if (!recall_done_cycle_of.exists(line)) begin
      fail("recall of a line the directory does not hold was not answered once NoC credits returned");
    end

    test_directory_cases();
  endtask

  // Lines of directory set 0x66, outside every window of the tests
  function automatic logic [25:0] victim_set_line(int k);
    return 26'h020_0066 + 26'(k) * 26'h100;
  endfunction

  // DIRECTORY RATE
  task automatic test_directory_rate();
    int unsigned first_cycle;
    int unsigned last_cycle;
    int unsigned first_count;
    int unsigned last_count;
    int unsigned base;
    real write_rate;
    real read_rate;

    setup_functional();
    home_delay = 2;
    lines_base = 32'h4000_0000;
    lines_count = 64;

    // cluster 0 brings in 64 lines
    for (int p = 0; p < ports_per_tile; p++) begin
      generator[p] = GENERATOR_LINES;
      generator_index[p] = 0;
      generator_limit[p] = 16;
    end
    drain(3000, "first reads of 64 lines");
    for (int p = 0; p < ports_per_tile; p++) begin
      generator[p] = GENERATOR_OFF;
    end

    // every lookup adds a sharer
    base = responses;
    for (int i = PORTS; i < port_total; i++) begin
      generator[i] = GENERATOR_LINES;
      generator_index[i] = 0;
      generator_limit[i] = 16;
    end
    while (responses < base + 90) begin
      @(negedge clk);
    end
    first_cycle = cycle;
    first_count = responses;
    while (responses < base + 360) begin
      @(negedge clk);
    end
    last_cycle = cycle;
    last_count = responses;
    write_rate = real'(last_count - first_count) / real'(last_cycle - first_cycle);
    drain(3000, "reads by new sharers");
    set_generators(GENERATOR_OFF);

    // lookups that change nothing
    set_generators(GENERATOR_LINES);
    wait_cycles(150);
    first_cycle = cycle;
    first_count = responses;
    wait_cycles(600);
    last_cycle = cycle;
    last_count = responses;
    read_rate = real'(last_count - first_count) / real'(last_cycle - first_cycle);
    set_generators(GENERATOR_OFF);
    drain(3000, "reads of shared lines");

    $display("directory_rate: %0d retries", retries);
    $display("FIGURE directory_lookups_per_cycle %0.3f", read_rate);
    $display("FIGURE directory_write_lookups_per_cycle %0.3f", write_rate);
    if (read_rate < 0.95) begin
      fail($sformatf("lookups that change no entry run at %0.3f per cycle, expected 1.0", read_rate));
    end
    if (write_rate < 0.45) begin
      fail($sformatf("lookups that change their entry run at %0.3f per cycle, expected 0.5", write_rate));
    end
  endtask

  // TAP REGISTERS
  task automatic check_tap_registers();
    logic [127:0] value;
    logic [3:0] captured;
    tap_reset();
    tap_check_idcode(1'b0);
    tap_check_idcode(1'b1);
    tap_ir(IR_BYPASS);
    tap_dr(128'h5, 4, value);
    if (value[3:0] != 4'b1010) begin
      fail($sformatf("BYPASS shifted 0101 out as %b, expected 1010 after one stage", value[3:0]));
    end
    tap_ir(4'b0101);
    tap_dr(128'h3, 3, value);
    if (value[2:0] != 3'b110) begin
      fail($sformatf("unused instruction 0101 shifted 011 out as %b, expected BYPASS", value[2:0]));
    end

    // scans that rest in Pause-IR and Pause-DR halfway and at their end
    tap_run(TAP_JOB_PAUSED_IR, 1'b0, {124'b0, IR_BYPASS}, 4, value);
    captured = value[3:0];
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("paused instruction scan captured %b, IEEE 1149.1 requires 01 in its two lowest bits", captured));
    end
    tap_run(TAP_JOB_PAUSED_DR, 1'b0, 128'h5, 4, value);
    if (value[3:0] != 4'b1010) begin
      fail($sformatf("paused BYPASS scan shifted 0101 out as %b, expected 1010", value[3:0]));
    end
    tap_run(TAP_JOB_PAUSED_IR, 1'b0, {124'b0, IR_IDCODE}, 4, value);
    tap_run(TAP_JOB_PAUSED_DR, 1'b0, '0, 32, value);
    if (value[31:0] != IDCODE_VALUE) begin
      fail($sformatf("paused IDCODE scan reads %h, expected %h", value[31:0], IDCODE_VALUE));
    end

    // An empty instruction scan updates the register with its captured value.
    tap_ir(IR_BYPASS);
    tap_run(TAP_JOB_EMPTY_IR, 1'b0, '0, 0, value);
    tap_run(TAP_JOB_EMPTY_DR, 1'b0, '0, 0, value);
    tap_dr(128'h5, 32, value);
    if (captured == IR_IDCODE && value[31:0] != IDCODE_VALUE) begin
      fail($sformatf("after an empty instruction scan that captured IDCODE, the data register reads %h", value[31:0]));
    end
    if (captured != IR_IDCODE && captured != IR_BIST_CONTROL && captured != IR_BIST_STATUS && value[3:0] != 4'b1010) begin
      fail($sformatf("after an empty instruction scan that captured %b, BYPASS shifted 0101 out as %b", captured, value[3:0]));
    end
  endtask

  // MEMORY BIST
  // The SRAM models inject a stuck-at fault from +sram_fault_macro and their
  // other plusargs. +fault_macros=HEX names the status indices of the macros
  // that the fault reaches, and every other macro must pass.
  logic [BIST_MACROS-1:0] fault_macros = '0;
  int unsigned fault_addr = 0;
  int unsigned fault_bit = 0;

  function automatic void read_fault_plan(bit required);
    string macro_name;
    bit injected;
    bit named;
    injected = $value$plusargs("sram_fault_macro=%s", macro_name);
    named = $value$plusargs("fault_macros=%h", fault_macros);
    if (!injected && !named && !required) begin
      fault_macros = '0;
      return;
    end
    if (!injected || !named || fault_macros == 0 || !$value$plusargs("sram_fault_addr=%d", fault_addr)
        || !$value$plusargs("sram_fault_bit=%d", fault_bit)) begin
      fail("a BIST fault needs +sram_fault_macro, +sram_fault_addr, +sram_fault_bit and a nonzero +fault_macros");
    end
  endfunction

  task automatic check_bist_status(input logic [BIST_STATUS_W-1:0] status, input bit diagnosis, input string what);
    logic [7:0] expected_addr;
    logic [5:0] expected_bit;
    if (!status[0] || status[1] || status[2] != (fault_macros != 0)) begin
      fail($sformatf("%0s: done %b refused %b failed %b, expected done and failed %b", what, status[0], status[1], status[2],
                     fault_macros != 0));
    end
    for (int m = 0; m < BIST_MACROS; m++) begin
      expected_addr = (diagnosis && fault_macros[m]) ? 8'(fault_addr) : 8'd0;
      expected_bit = (diagnosis && fault_macros[m]) ? 6'(fault_bit) : 6'd0;
      if (status[3 + m] != fault_macros[m]) begin
        fail($sformatf("%0s: fail flag of macro %0d is %b, expected %b", what, m, status[3 + m], fault_macros[m]));
      end
      if (status[9 + 14 * m +: 8] != expected_addr || status[17 + 14 * m +: 6] != expected_bit) begin
        fail($sformatf("%0s: macro %0d reports failing address %0d bit %0d, expected address %0d bit %0d", what, m,
                       status[9 + 14 * m +: 8], status[17 + 14 * m +: 6], expected_addr, expected_bit));
      end
    end
  endtask

  task automatic test_bist();
    logic [BIST_STATUS_W-1:0] status;
    logic [31:0] value;
    realtime started;
    int unsigned bist_cycles;
    int unsigned release_edge;
    int channel;
    int unsigned start;
    bit done;
    bit interrupted;

    read_fault_plan(1'b0);
    if (tck_held) begin
      check_bist_held_off();
    end
    wait_directory_ready();
    check_tap_registers();
    check_bist_start_at_reset_end();
    check_parity_drop_under_cover();

    // refused while a channel is armed and a transaction is open
    channel = channel_id(0, 5);
    dma_start(channel, 1'b1, 26'h000_4000, 26'h000_40FF);
    wait_armed(channel, 300);
    home_hold = 1'b1;
    send(0, 0, 32'h0000_1000, OP_LOAD);
    start = cycle;
    while (home_requests == 0) begin
      @(negedge clk);
      if (cycle - start > 600) begin
        fail("no directory transaction opened for the refused BIST");
        break;
      end
    end
    bist_control(2'b01);
    wait_cycles(200);
    bist_status(status);
    if (!status[0] || !status[1]) begin
      fail($sformatf("BIST requested with a channel armed and a transaction open: done %b refused %b, expected both set", status[0], status[1]));
    end
    if (status[BIST_STATUS_W-1:2] != 0) begin
      fail($sformatf("refused BIST reports fail fields %h, expected zero", status[BIST_STATUS_W-1:2]));
    end
    home_hold = 1'b0;
    dma_done(channel);
    send(1, 2, 32'h0000_2000, OP_STORE);
    drain(600, "traffic after a refused BIST");
    wait_cycles(50);

    // run when idle, with a trst_n pulse during the run
    bist_control(2'b00);
    ports_locked = 1'b1;
    ports_locked_from = 32'hFFFF_FFFF;
    bist_control(2'b01);
    started = tap_update_time;
    ports_locked_from = cycle;
    wait_cycles(30);
    for (int t = 0; t < tile_total; t++) begin
      for (int p = 0; p < ports_per_tile; p++) begin
        send(t, p, 32'h0010_0000 + 32'(p * 64), OP_LOAD);
      end
      send_ack(t, 26'h001_2340 + 26'(t), ACK_EVICT);
    end
    dma_start(channel_id(2, 3), 1'b1, 26'h000_4000, 26'h000_40FF);
    fork
      begin
        wait_cycles(6000);
        tap_reset_pin(TAP_RESET_CYCLES);
      end
    join_none
    done = 1'b0;
    for (int attempt = 0; attempt < 4 && !done; attempt++) begin
      bist_poll(400, done, interrupted);
      if (interrupted) begin
        tap_reset();
      end
    end
    if (!done) begin
      fail("BIST did not report done");
    end
    bist_cycles = int'((tap_capture_time - started) / period_ns) + 1;
    bist_status(status);
    check_bist_status(status, 1'b0, "BIST outside diagnosis mode");
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0002);
    if (cluster_req_ready != 0 || cluster_ack_ready != 0 || dma_msg_ready) begin
      fail($sformatf("after BIST cluster_req_ready %h, cluster_ack_ready %h and dma_msg_ready %b, expected all low until rst_n",
                     cluster_req_ready, cluster_ack_ready, dma_msg_ready));
    end
    wait_cycles(50);

    // rst_n ends the lockout; the first directory request waits for the clearing pass
    fork
      core_reset(CORE_RESET_CYCLES);
    join_none
    wait_cycles(2);
    send(0, 0, 32'h0000_3000, OP_LOAD);
    send(3, 1, 32'h0000_3040, OP_STORE);
    while (!rst_n) begin
      @(negedge clk);
    end
    @(negedge clk);
    release_edge = core_reset_release_edge;
    reg_read(REG_STATUS, value);
    if (value[0] && cycle < release_edge + DIRECTORY_CLEAR_CYCLES) begin
      fail($sformatf("STATUS reports the directory ready %0d cycles after rst_n, before its clearing pass", cycle - release_edge));
    end
    if (value[1]) begin
      fail("BIST lockout still set after rst_n");
    end
    drain(1000, "first directory requests after rst_n");
    if (last_response_cycle[0] < release_edge + DIRECTORY_CLEAR_CYCLES || last_response_cycle[3] < release_edge + DIRECTORY_CLEAR_CYCLES) begin
      fail($sformatf("directory answered %0d cycles after rst_n, before its %0d-cycle clearing pass", last_response_cycle[0] - release_edge,
                     DIRECTORY_CLEAR_CYCLES));
    end
    setup_functional();
    dma_start(channel_id(2, 3), 1'b1, 26'h000_4000, 26'h000_40FF);
    wait_armed(channel_id(2, 3), 300);
    send(2, 0, 32'h0010_0000, OP_LOAD);
    send(2, 1, 32'h0012_0000, OP_STORE);
    wait_cycles(30);
    dma_done(channel_id(2, 3));
    drain(300, "traffic after BIST and rst_n");

    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles >= BIST_LIMIT_CYCLES) begin
      fail($sformatf("BIST took up to %0d cycles, limit %0d", bist_cycles, BIST_LIMIT_CYCLES));
    end

    // a second run, in diagnosis mode
    bist_control(2'b00);
    ports_locked = 1'b1;
    ports_locked_from = 32'hFFFF_FFFF;
    bist_control(2'b11);
    ports_locked_from = cycle;
    bist_poll(400, done, interrupted);
    if (!done) begin
      fail("BIST in diagnosis mode did not report done");
    end
    bist_status(status);
    check_bist_status(status, 1'b1, "BIST in diagnosis mode");
  endtask

  // BIST HELD OFF BEFORE THE TAP RESET
  // The run starts with tck stopped and trst_n low, so the TAP has seen no reset and its BIST control
  // register holds its power-up value. Functional traffic must run as if no BIST existed, and a line
  // that the directory took before must still be there. tck then runs for five cycles with trst_n
  // low, which resets the TAP, and trst_n is released.
  task automatic check_bist_held_off();
    int channel;
    int unsigned requests_before;
    logic [25:0] line;

    setup_functional();
    line = 26'h012_0055;
    send(0, 0, granule_address(line), OP_LOAD);
    drain(500, "BIST held off: first load of a directory line");
    requests_before = request_flits_of.exists(line) ? request_flits_of[line] : 0;
    channel = channel_id(1, 7);
    dma_start(channel, 1'b1, 26'h000_4000, 26'h000_40FF);
    wait_armed(channel, 300);
    sweep_redirect_period = 16;
    set_generators(GENERATOR_WINDOW);
    wait_cycles(400);
    dma_done(channel);
    set_generators(GENERATOR_OFF);
    drain(1500, "BIST held off: traffic with the TAP not reset");
    wait_cycles(20);
    if (cluster_req_ready != '1 || !dma_msg_ready) begin
      fail($sformatf("BIST held off: cluster_req_ready %h and dma_msg_ready %b with tck stopped and trst_n low, expected all high",
                     cluster_req_ready, dma_msg_ready));
    end
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0003);
    send(5, 0, granule_address(line), OP_LOAD);
    drain(500, "BIST held off: second load of the directory line");
    if (!request_flits_of.exists(line) || request_flits_of[line] != requests_before) begin
      fail($sformatf("BIST held off: line %h, taken before the traffic, missed in the directory again", line));
    end

    tck_held = 1'b0;
    repeat (TAP_RESET_CYCLES + 1) @(negedge tck);
    trst_n = 1'b1;
    @(negedge tck);
    wait_cycles(10);
    if (cluster_req_ready != '1 || !dma_msg_ready) begin
      fail($sformatf("BIST held off: cluster_req_ready %h and dma_msg_ready %b after the TAP reset, expected all high",
                     cluster_req_ready, dma_msg_ready));
    end
  endtask

  // BIST START AT THE END OF A CORE RESET
  // The controller starts a run only on a rising request that it sees out of reset, so a request set
  // while rst_n is low starts nothing. rst_n is released in the core cycle in which Update-DR sets
  // the request, so both reach the core through their synchronizers together, and the request still
  // counts as set during the reset. The ports must stay ready and BIST_STATUS must read done 0.
  task automatic check_bist_start_at_reset_end();
    realtime update_before;
    realtime request_set;
    realtime edge_before;
    logic [127:0] unused;
    bit done;
    bit interrupted;

    @(negedge clk);
    rst_n = 1'b0;
    tap_ir(IR_BIST_CONTROL);
    update_before = tap_update_time;
    fork
      tap_dr(128'h1, 2, unused);
    join_none
    wait (tap_update_time != update_before);

    // The request register loads on the tck edge that leaves Update-DR, one tck period later.
    request_set = tap_update_time + 20.0;
    do begin
      @(posedge clk);
      edge_before = $realtime;
    end while (edge_before + period_ns < request_set);
    if (request_set - edge_before < 0.05 || edge_before + period_ns - request_set < 0.05) begin
      fail($sformatf("BIST start at reset end: the request at %0t is too close to a clk edge to align rst_n with it", request_set));
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait (tap_job == 0);
    wait_cycles(100);

    if (cluster_req_ready != '1 || cluster_ack_ready != '1 || !dma_msg_ready) begin
      fail($sformatf("BIST start at reset end: cluster_req_ready %h, cluster_ack_ready %h and dma_msg_ready %b, expected all high",
                     cluster_req_ready, cluster_ack_ready, dma_msg_ready));
    end
    bist_poll(1, done, interrupted);
    if (done || interrupted) begin
      fail($sformatf("BIST start at reset end: BIST_STATUS reads done %b for a request set during the core reset%0s", done,
                     interrupted ? ", poll interrupted" : ""));
    end
    bist_control(2'b00);
    setup_functional();
  endtask

  // QUEUED CHANNEL DROPPED FOR PARITY
  // The bist run's fault sticks base bit 19 of the descriptors of tile 6's channels 16 and 17 at 0,
  // so channel 16, started with that bit set, fails its parity check when it is read ahead. Every
  // entry of tile 6 is armed, and channels 20 and 16 queue in turn, which widens the cover over the
  // gap between their regions. The first DONE arms channel 20, and the second one, a cycle later,
  // reserves its entry for channel 16, which is then dropped. Channel 16 must never be ARMED, the
  // error must be reported, the cover must be removed so that the accesses parked in the gap and in
  // channel 16's region pass, and the reserved entry must return, so a further START arms at once.
  task automatic check_parity_drop_under_cover();
    int tile;
    int queued;
    int dropped;
    int later;
    int unsigned at;
    logic [25:0] queued_region;
    logic [25:0] gap;
    logic [25:0] dropped_region;

    if (fault_macros != 6'h03 || fault_addr != 200 || fault_bit != 45) begin
      fail("parity drop under cover: needs the region table fault at address 200, bit 45 of both banks");
      return;
    end
    tile = 6;
    queued = channel_id(tile, 20);
    dropped = channel_id(tile, 16);
    later = channel_id(tile, 21);
    queued_region = 26'h008_0100;
    gap = 26'h008_0200;
    dropped_region = 26'h008_0300;
    set_window(tile, 26'h008_0000, 26'h008_FFFF);
    for (int c = 0; c < GUARD_ENTRIES; c++) begin
      dma_start(channel_id(tile, 30 + c), c % 2, 26'h008_1000 + 26'(c * 16), 26'h008_100F + 26'(c * 16));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 500);
    dma_start(queued, 1'b0, queued_region, queued_region + 26'd15);
    wait_dma_idle(50);
    wait_cycles(20);
    dma_start(dropped, 1'b1, dropped_region, dropped_region + 26'd15);
    wait_dma_idle(50);
    wait_cycles(20);
    send(tile, 0, granule_address(gap), OP_LOAD);
    send(tile, 1, granule_address(dropped_region + 26'd2), OP_STORE);
    wait_cycles(30);
    check_parked(tile, 0, 1, "parity drop under cover: load between the two queued regions");
    check_parked(tile, 1, 1, "parity drop under cover: store to the region of the faulty channel");
    reg_expect(REG_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF);

    // Channel 16 will be dropped, so the scoreboard takes it back before its accesses can pass.
    channel_state[dropped] = CHANNEL_FREE;
    channel_starts[dropped]--;
    @(negedge clk);
    at = cycle + 2;
    dma_done(channel_id(tile, 30), at);
    dma_done(channel_id(tile, 31), at + 1);
    wait_armed(queued, 200);
    wait_cycles(40);
    if (channel_arms[dropped] != 0 || channel_enforced[dropped]) begin
      fail($sformatf("parity drop under cover: channel %h, whose descriptor fails parity, was ARMED", dropped));
    end
    check_parked(tile, 0, 0, "parity drop under cover: load between the regions once no channel is queued");
    check_parked(tile, 1, 0, "parity drop under cover: store to the dropped channel's region");
    reg_expect(REG_ERROR_STATUS, 32'h0000_0004, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR_CHANNEL, 32'(dropped), 32'hFFFF_FFFF);
    reg_write(REG_ERROR_STATUS, 32'h0000_001F);

    // the entry reserved for the dropped channel is free again
    dma_start(later, 1'b1, gap, gap + 26'd15);
    wait_armed(later, 40);
    release_all_channels(1000);
    drain(200, "parity drop under cover");
    set_window(tile, WINDOW_LOW, WINDOW_HIGH);
  endtask

  task automatic test_bist_fault();
    logic [BIST_STATUS_W-1:0] status;
    bit done;
    bit interrupted;

    read_fault_plan(1'b1);
    wait_directory_ready();
    tap_reset();
    ports_locked = 1'b1;
    ports_locked_from = 32'hFFFF_FFFF;
    bist_control(2'b11);
    ports_locked_from = cycle;
    done = 1'b0;
    bist_poll(400, done, interrupted);
    if (!done) begin
      fail("BIST in diagnosis mode did not report done");
    end
    bist_status(status);
    check_bist_status(status, 1'b1, "BIST with a stuck-at fault");
    for (int m = 0; m < BIST_MACROS; m++) begin
      if (fault_macros[m]) begin
        $display("bist_fault: macro %0d fails at address %0d bit %0d", m, status[9 + 14 * m +: 8], status[17 + 14 * m +: 6]);
      end
    end
  endtask

  // RESETS
  int unsigned background_stop = 0;
  int background_running = 0;

  task automatic stop_background(int unsigned stop_value);
    background_stop = stop_value;
    while (background_running != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic start_traffic();
    sweep_redirect_period = 16;
    set_generators(GENERATOR_WINDOW);
    for (int c = 0; c < 6; c++) begin
      channel_auto_done[channel_id(c, 60)] = 30;
      dma_start(channel_id(c, 60), c % 2, 26'h000_4000 + 26'(c * 256), 26'h000_40FF + 26'(c * 256));
    end
  endtask

  task automatic stop_traffic();
    set_generators(GENERATOR_OFF);
    for (int c = 0; c < channel_total; c++) begin
      channel_auto_done[c] = 0;
    end
    release_all_channels(2000);
    drain(3000, "traffic before a check");
  endtask

  task automatic check_everything_works(string what);
    wait_directory_ready();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    tap_reset();
    tap_check_idcode(1'b0);
    set_all_windows(WINDOW_LOW, WINDOW_HIGH);
    for (int t = 0; t < tile_total; t++) begin
      dma_start(channel_id(t, 61), 1'b1, 26'h000_5000, 26'h000_500F);
    end
    for (int t = 0; t < tile_total; t++) begin
      wait_armed(channel_id(t, 61), 300);
      for (int p = 0; p < ports_per_tile; p++) begin
        send(t, p, granule_address(26'h000_5000 + 26'(p)), p % 2 == 0 ? OP_LOAD : OP_STORE);
        send(t, p, granule_address(26'h000_6000 + 26'(p)), OP_STORE);
        send(t, p, cluster_line_address(t, p), OP_LOAD);
      end
    end
    wait_cycles(20);
    for (int t = 0; t < tile_total; t++) begin
      dma_done(channel_id(t, 61));
    end
    drain(1500, what);
  endtask

  task automatic random_activity(int unsigned length);
    int unsigned stop_at;
    int channel;
    stop_at = cycle + length;
    random_busy_percent = 70;
    set_generators(GENERATOR_RANDOM);
    home_delay = 2;
    home_delay_spread = 20;
    while (cycle < stop_at) begin
      @(negedge clk);
      if (chance(15)) begin
        channel = channel_id(int'(random_below(TILES)), int'(random_below(24)));
        if (channel_state[channel] == CHANNEL_FREE && !channel_start_queued[channel]) begin
          channel_auto_done[channel] = 10 + random_below(80);
          dma_start(channel, chance(50), random_base[31:6] + 26'(random_below(random_span)),
                    random_base[31:6] + 26'(random_below(random_span)) | 26'h3FF);
        end
      end
    end
  endtask

  task automatic reg_loop(int unsigned stop_value);
    logic [31:0] value;
    logic error;
    background_running++;
    while (background_stop != stop_value) begin
      reg_access(1'b0, REG_ID, '0, value, error);
      if (!reg_aborted && (value != ID_VALUE || error)) begin
        fail($sformatf("ID reads %h (error %b) during other traffic", value, error));
      end
    end
    background_running--;
  endtask

  task automatic tap_loop(int unsigned stop_value);
    logic [127:0] value;
    int unsigned resets_before;
    background_running++;
    while (background_stop != stop_value) begin
      resets_before = tap_resets;
      tap_reset();
      tap_run(TAP_JOB_DR, 1'b0, '0, 32, value);
      if (tap_resets == resets_before && value[31:0] != IDCODE_VALUE) begin
        fail($sformatf("IDCODE reads %h during other traffic", value[31:0]));
      end
    end
    background_running--;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] previous_value;
    logic error;
    realtime release_time;
    realtime asserted_time;
    realtime request_time;
    realtime ack_time;
    int unsigned transfer_core;
    int unsigned transfer_reg;
    int unsigned start;
    int combination;

    setup_functional();

    // core reset in mid-traffic, with accesses from the first cycle after it
    start_traffic();
    wait_cycles(150);
    fork
      core_reset(CORE_RESET_CYCLES);
    join_none
    wait_cycles(3);
    for (int i = 0; i < port_total; i++) begin
      send(i / PORTS, i % PORTS, 32'h0010_0000 + 32'(i * 64), i % 2 == 0 ? OP_LOAD : OP_STORE);
    end
    dma_start(channel_id(0, 3), 1'b1, 26'h000_4000, 26'h000_400F);
    reg_read(REG_CONTROL, value);
    release_time = $realtime;
    if (reg_ack_time < release_time && !rst_n) begin
      fail("register read acknowledged while the core is in reset");
    end
    if (value != 32'h0000_00FF) begin
      fail($sformatf("CONTROL reads %h after a core reset, expected 000000FF", value));
    end
    while (!rst_n) begin
      @(negedge clk);
    end
    wait_armed(channel_id(0, 3), 500);
    dma_done(channel_id(0, 3));
    drain(1500, "first accesses after a core reset");
    reg_expect(REG_WINDOW, WINDOW_BASE_RESET, 32'hFFFF_FFFF);
    check_everything_works("traffic after a core reset");

    // register port reset in mid-traffic
    start_traffic();
    background_stop = 0;
    fork
      reg_loop(1);
    join_none
    wait_cycles(60 + random_below(20));
    reg_reset(REG_RESET_CYCLES);
    wait_cycles(100);
    stop_background(1);
    stop_traffic();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

    // TAP reset in mid-traffic
    start_traffic();
    background_stop = 0;
    fork
      tap_loop(2);
    join_none
    wait_cycles(300 + random_below(200));
    background_stop = 2;
    fork
      tap_reset_pin(TAP_RESET_CYCLES);
    join_none
    wait (!trst_n);
    @(negedge clk);
    tap_check_idcode(1'b0, 1'b1);
    stop_background(2);
    stop_traffic();
    check_everything_works("traffic after a TAP reset");

    // each reset at its minimum length, alone and together, from a random state
    for (combination = 0; combination < 4; combination++) begin
      random_activity(100 + random_below(200));
      background_stop = 0;
      fork
        reg_loop(3);
        tap_loop(3);
      join_none
      wait_cycles(random_below(40));
      fork
        if (combination == 0 || combination == 3) core_reset(CORE_RESET_CYCLES);
        if (combination == 1 || combination == 3) reg_reset(REG_RESET_CYCLES);
        if (combination == 2 || combination == 3) tap_reset_pin(TAP_RESET_CYCLES);
      join
      stop_background(3);
      set_generators(GENERATOR_OFF);
      home_delay_spread = 0;
      for (int c = 0; c < channel_total; c++) begin
        channel_auto_done[c] = 0;
      end
      release_all_channels(2000);
      drain(3000, $sformatf("random traffic around reset combination %0d", combination));
      check_everything_works($sformatf("traffic after reset combination %0d", combination));
    end

    // core reset in each cycle of a register transfer
    @(negedge clk);
    start = cycle;
    reg_write(REG_WINDOW + 16'h38, 32'h0012_3440);
    @(negedge clk);
    transfer_core = cycle - start;
    for (int k = 0; k <= int'(transfer_core) + 2; k++) begin
      written = 32'h0040_0000 + 32'(k) * 32'h40;
      fork
        reg_write(REG_WINDOW + 16'h38, written);
        begin
          wait (reg_port_req);
          @(negedge clk);
          repeat (k) @(negedge clk);
          asserted_time = $realtime;
          core_reset(CORE_RESET_CYCLES);
          release_time = $realtime;
        end
      join
      request_time = reg_request_time;
      ack_time = reg_ack_time;
      while (!rst_n) begin
        @(negedge clk);
      end
      reg_read(REG_WINDOW + 16'h38, value);
      // A write acknowledged during the reset completed before it and may be
      // lost to it; one acknowledged after the reset must have been performed.
      if (value != written && (ack_time > release_time || value != WINDOW_BASE_RESET)) begin
        fail($sformatf("core reset %0d cycles into a register write: WINDOW_BASE reads %h, expected %h (request at %0t, rst_n low at %0t, acknowledge at %0t, rst_n high at %0t)",
                       k, value, written, request_time, asserted_time, ack_time, release_time));
      end
    end
    wait_directory_ready();

    // register port reset in each cycle of a register transfer
    @(posedge reg_clk);
    start = reg_edge;
    reg_write(REG_WINDOW + 16'h3C, 32'h0000_0040);
    transfer_reg = reg_edge - start;
    previous_value = 32'h0000_0040;
    for (int k = 0; k <= int'(transfer_reg) + 1; k++) begin
      written = 32'h0080_0000 + 32'(k) * 32'h40;
      fork
        reg_access(1'b1, REG_WINDOW + 16'h3C, written, value, error);
        begin
          wait (reg_port_req);
          repeat (k) @(negedge reg_clk);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      reg_read(REG_WINDOW + 16'h3C, value);
      if (value != written && value != previous_value) begin
        fail($sformatf("register port reset %0d reg_clk cycles into a write: WINDOW_LIMIT reads %h, expected %h or %h", k, value, previous_value, written));
      end
      previous_value = value;
    end
    check_everything_works("traffic after the reset sweeps");

    check_reset_with_arms_waiting();
    check_reset_with_arms_covered();
    check_test_mode_reset();
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    int unsigned accepts_before;
    int channel;

    wait_directory_ready();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h0000_00FF, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR_CHANNEL, 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
    for (int t = 0; t < tile_total; t++) begin
      reg_expect(REG_WINDOW + 16'(t * 8), WINDOW_BASE_RESET, 32'hFFFF_FFFF);
      reg_expect(REG_WINDOW + 16'(t * 8 + 4), 32'h0, 32'hFFFF_FFFF);
    end

    // window registers hold bits [31:6]
    for (int t = 0; t < tile_total; t++) begin
      reg_write(REG_WINDOW + 16'(t * 8), 32'h1234_5678 + 32'(t) * 32'h1111_1111);
      reg_write(REG_WINDOW + 16'(t * 8 + 4), 32'hFEDC_BA98 - 32'(t) * 32'h0101_0101);
    end
    for (int t = 0; t < tile_total; t++) begin
      reg_expect(REG_WINDOW + 16'(t * 8), (32'h1234_5678 + 32'(t) * 32'h1111_1111) & 32'hFFFF_FFC0, 32'hFFFF_FFFF);
      reg_expect(REG_WINDOW + 16'(t * 8 + 4), (32'hFEDC_BA98 - 32'(t) * 32'h0101_0101) & 32'hFFFF_FFC0, 32'hFFFF_FFFF);
    end

    // reset window: every access redirected
    for (int t = 0; t < tile_total; t++) begin
      reg_write(REG_WINDOW + 16'(t * 8), WINDOW_BASE_RESET);
      reg_write(REG_WINDOW + 16'(t * 8 + 4), 32'h0);
    end
    for (int p = 0; p < ports_per_tile; p++) begin
      send(7, p, 32'h0010_0000 + 32'(p * 64), p % 2 == 0 ? OP_LOAD : OP_STORE);
    end
    drain(1000, "accesses with the reset window");

    // window edges
    set_window(6, 26'h000_4000, 26'h000_40FF);
    for (int k = 0; k < 2; k++) begin
      send(6, 0, granule_address(26'h000_3FFF), k == 0 ? OP_LOAD : OP_STORE);
      send(6, 0, granule_address(26'h000_4000) | 32'h3F, k == 0 ? OP_LOAD : OP_STORE);
      send(6, 0, granule_address(26'h000_40FF), k == 0 ? OP_LOAD : OP_STORE);
      send(6, 0, granule_address(26'h000_4100), k == 0 ? OP_LOAD : OP_STORE);
    end
    drain(1000, "accesses at the window edges");
    set_window(6, 26'h000_4100, 26'h000_40FF);
    send(6, 1, granule_address(26'h000_4100), OP_LOAD);
    send(6, 1, granule_address(26'h000_40FF), OP_STORE);
    drain(1000, "accesses with an empty window");
    set_window(6, 26'h000_0000, 26'h3FF_FFFF);
    send(6, 2, 32'h0000_0000, OP_LOAD);
    send(6, 2, 32'hFFFF_FFC0, OP_STORE);
    drain(1000, "accesses with a window over every address");
    check_window_patterns();

    // tile enables
    set_control(8'hBF);
    reg_expect(REG_CONTROL, 32'h0000_00BF, 32'hFFFF_FFFF);
    accepts_before = tile_accepts[6];
    for (int p = 0; p < ports_per_tile; p++) begin
      send(6, p, 32'h0011_0000 + 32'(p * 64), OP_LOAD);
      send(5, p, 32'h0011_0000 + 32'(p * 64), OP_STORE);
    end
    send_ack(6, 26'h001_2340, ACK_EVICT);
    send_ack(5, 26'h001_2340, ACK_INV_ACK);
    wait_cycles(100);
    if (tile_accepts[6] != accepts_before) begin
      fail("disabled tile 6 accepted accesses");
    end
    if (expected_local[5 * PORTS].size() != 0) begin
      fail("tile 5 stopped while only tile 6 is disabled");
    end
    if (cluster_ack_presenting[5]) begin
      fail($sformatf("acknowledge channels with tile 6 disabled: cluster_ack_ready %b, tile 5's acknowledge not taken", cluster_ack_ready));
    end
    set_control(8'hFF);
    drain(500, "accesses after the tile is enabled again");

    // unmapped addresses and read-only registers
    reg_expect_error(1'b0, 16'h0014, '0);
    reg_expect_error(1'b0, 16'h00FC, '0);
    reg_expect_error(1'b0, 16'h0102, '0);
    reg_expect_error(1'b0, 16'h0140, '0);
    reg_expect_error(1'b0, 16'hFFFC, '0);
    reg_expect_error(1'b1, 16'h0018, 32'hFFFF_FFFF);
    reg_expect_error(1'b1, 16'h8104, 32'h0);
    reg_expect_error(1'b1, REG_ID, 32'h0);
    reg_expect_error(1'b1, REG_ERROR_CHANNEL, 32'h1FF);
    reg_expect_error(1'b1, REG_STATUS, 32'h0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR_CHANNEL, 32'h0, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h0000_00FF, 32'hFFFF_FFFF);
    for (int t = 0; t < tile_total; t++) begin
      reg_expect(REG_WINDOW + 16'(t * 8), {WINDOW_LOW, 6'b0}, 32'hFFFF_FFFF);
      reg_expect(REG_WINDOW + 16'(t * 8 + 4), {WINDOW_HIGH, 6'b0}, 32'hFFFF_FFFF);
    end

    // error status, write 1 to clear
    channel = channel_id(4, 9);
    dma_illegal({DMA_DONE, 9'(channel), 53'b0});
    dma_illegal({2'b11, 9'(channel_id(4, 10)), 53'b0});
    dma_start(channel_id(4, 11), 1'b1, 26'h000_7000, 26'h000_70FF);
    wait_armed(channel_id(4, 11), 300);
    dma_illegal({DMA_START, 9'(channel_id(4, 11)), 1'b1, 26'h000_7000, 26'h000_70FF});
    wait_dma_idle(100);
    wait_cycles(20);
    reg_expect(REG_ERROR_STATUS, 32'h0000_000B, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR_CHANNEL, 32'(channel), 32'hFFFF_FFFF);
    reg_write(REG_ERROR_STATUS, 32'h0000_0001);
    reg_expect(REG_ERROR_STATUS, 32'h0000_000A, 32'hFFFF_FFFF);
    reg_write(REG_ERROR_STATUS, 32'h0000_0008);
    reg_expect(REG_ERROR_STATUS, 32'h0000_0002, 32'hFFFF_FFFF);
    reg_write(REG_ERROR_STATUS, 32'h0000_0000);
    reg_expect(REG_ERROR_STATUS, 32'h0000_0002, 32'hFFFF_FFFF);
    reg_write(REG_ERROR_STATUS, 32'h0000_0002);
    reg_expect(REG_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF);
    dma_done(channel_id(4, 11));
    dma_illegal({DMA_DONE, 9'(channel_id(4, 11)), 53'b0}, cycle + 20);
    wait_dma_idle(100);
    wait_cycles(20);
    reg_expect(REG_ERROR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR_CHANNEL, 32'(channel_id(4, 11)), 32'hFFFF_FFFF);
    reg_write(REG_ERROR_STATUS, 32'h0000_001F);

    // open transactions in STATUS
    home_hold = 1'b1;
    for (int k = 0; k < 3; k++) begin
      send(k, 0, 32'h0007_0000 + 32'(k) * 32'h40, OP_LOAD);
    end
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h0000_000D, 32'hFFFF_FFFF);
    home_hold = 1'b0;
    drain(500, "open transactions");
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
  endtask

  // RANDOM MIX
  task automatic test_random();
    int unsigned stop_at;
    int channel;
    int tile;

    setup_functional();
    random_base = 32'h0010_0000;
    random_span = 1024;
    random_busy_percent = 85;
    random_directory_percent = 12;
    random_evict_percent = 3;
    random_store_percent = 40;
    random_line_pool = 48;
    home_delay = 3;
    home_delay_spread = 30;
    recall_bound = 600;
    retry_delay = 8;
    ack_ready_percent = 80;
    ack_channel_percent = 30;
    for (int i = 0; i < port_total; i++) begin
      local_ready_percent[i] = 85;
    end
    for (int t = 0; t < tile_total; t++) begin
      response_ready_percent[t] = 90;
      inv_ack_port[t] = -1;
    end
    set_generators(GENERATOR_RANDOM);
    background_stop = 0;
    fork
      reg_loop(4);
      tap_loop(4);
    join_none
    stop_at = cycle + 4000;
    while (cycle < stop_at) begin
      @(negedge clk);
      if (chance(12)) begin
        channel = channel_id(int'(random_below(TILES)), int'(random_below(24)));
        if (channel_state[channel] == CHANNEL_FREE && !channel_start_queued[channel]) begin
          channel_auto_done[channel] = 10 + random_below(200);
          dma_start(channel, chance(50), random_base[31:6] + 26'(random_below(random_span)),
                    random_base[31:6] + 26'(random_below(random_span)) | 26'h01F);
        end
      end
      if (chance(1) && recall_open_line.size() == 0 && recall_send.size() == 0) begin
        recall_send.push_back(pool_line_address(int'(random_below(random_line_pool)))[31:6]);
      end
      if (chance(1)) begin
        tile = int'(random_below(TILES));
        for (int p = 0; p < ports_per_tile; p++) begin
          local_low_from[tile * PORTS + p] = cycle + 2;
          local_low_until[tile * PORTS + p] = cycle + 2 + random_below(20);
        end
      end
      if (chance(1)) begin
        response_low_from[random_below(TILES)] = cycle + 2;
        response_low_until[random_below(TILES)] = cycle + 2 + random_below(20);
      end
    end
    set_generators(GENERATOR_OFF);
    stop_background(4);
    for (int c = 0; c < channel_total; c++) begin
      channel_auto_done[c] = 0;
    end
    release_all_channels(3000);
    drain(4000, "random mix");
    wait_cycles(600);
  endtask

  // ARM FENCE SCOPE
  // The acknowledge waits for the access that the fenced port held in its output buffer when the
  // ARM was written, and not for the accesses that the held port took after it.
  task automatic check_fence_scope(int fenced, int held);
    int tile;
    int fenced_index;
    int held_index;
    int channel;
    int unsigned start;
    logic [25:0] region;

    tile = 1;
    fenced_index = tile * PORTS + fenced;
    held_index = tile * PORTS + held;
    channel = channel_id(tile, 50 + fenced);
    region = 26'h000_5600 + 26'(fenced * 16);
    @(negedge clk);
    local_low_from[fenced_index] = cycle + 2;
    local_low_until[fenced_index] = 32'hFFFF_FFFF;
    local_low_from[held_index] = cycle + 2;
    local_low_until[held_index] = 32'hFFFF_FFFF;
    send(tile, fenced, granule_address(26'h000_5700 + 26'(fenced)), OP_LOAD);
    wait_cycles(12);
    dma_start(channel, 1'b1, region, region + 26'd7);
    while (channel_state[channel] == CHANNEL_FREE) begin
      @(negedge clk);
    end
    wait_cycles(12);
    for (int j = 0; j < 3; j++) begin
      send(tile, held, granule_address(26'h000_5740 + 26'(held * 4 + j)), OP_LOAD);
    end
    wait_cycles(20);
    if (channel_state[channel] != CHANNEL_STARTED) begin
      fail($sformatf("fence scope %0d/%0d: ARMED while the access in port %0d's output buffer at the ARM still waits", fenced, held, fenced));
    end
    local_low_until[fenced_index] = cycle + 2;
    start = cycle;
    while (channel_state[channel] != CHANNEL_ARMED && cycle - start < 40) begin
      @(negedge clk);
    end
    if (channel_state[channel] != CHANNEL_ARMED) begin
      fail($sformatf("fence scope %0d/%0d: not ARMED within 40 cycles of the fenced access reaching the local store; it waits for port %0d's later accesses",
                     fenced, held, held));
    end else if (channel_armed_cycle[channel] - last_local_cycle[fenced_index] > 8) begin
      fail($sformatf("fence scope %0d/%0d: ARMED %0d cycles after the fenced access reached the local store, bound 8", fenced, held,
                     channel_armed_cycle[channel] - last_local_cycle[fenced_index]));
    end
    local_low_until[held_index] = cycle + 2;
    dma_done(channel);
    drain(200, $sformatf("fence scope %0d/%0d", fenced, held));
  endtask

  // Two stores in a port's output buffer at the ARM, the local store taking one of them: the one left
  // must hold the acknowledge.
  task automatic check_fence_split(int port);
    int tile;
    int index;
    int channel;
    int unsigned start;
    logic [25:0] region;

    tile = 1;
    index = tile * PORTS + port;
    channel = channel_id(tile, 56 + port);
    region = 26'h000_5800 + 26'(port * 16);
    @(negedge clk);
    local_low_from[index] = cycle + 2;
    local_low_until[index] = 32'hFFFF_FFFF;
    send(tile, port, granule_address(region), OP_STORE);
    send(tile, port, granule_address(region + 26'd1), OP_STORE);
    wait_cycles(12);
    dma_start(channel, 1'b1, region, region + 26'd7);
    while (channel_state[channel] == CHANNEL_FREE) begin
      @(negedge clk);
    end
    wait_cycles(12);
    local_low_until[index] = cycle + 2;
    @(negedge clk);
    local_low_from[index] = cycle + 2;
    local_low_until[index] = 32'hFFFF_FFFF;
    wait_cycles(40);
    if (expected_local[index].size() != 1) begin
      fail($sformatf("fence split %0d: %0d stores left in the output buffer after one local_req_ready cycle, expected one", port,
                     expected_local[index].size()));
    end
    if (channel_state[channel] != CHANNEL_STARTED) begin
      fail($sformatf("fence split %0d: ARMED while the second store taken before the ARM waits in the output buffer", port));
    end
    local_low_until[index] = cycle + 2;
    start = cycle;
    while (channel_state[channel] != CHANNEL_ARMED && cycle - start < 40) begin
      @(negedge clk);
    end
    if (channel_state[channel] != CHANNEL_ARMED) begin
      fail($sformatf("fence split %0d: not ARMED after the output buffer drained", port));
    end
    dma_done(channel);
    drain(200, $sformatf("fence split %0d", port));
  endtask

  // WINDOW PATTERNS
  // Each window register bit is once 0 and once 1 at an edge that an access probes.
  task automatic check_window_patterns();
    logic [25:0] base;
    logic [25:0] limit;

    for (int pattern = 0; pattern < 4; pattern++) begin
      base = pattern < 2 ? 26'h000_0000 : (pattern == 2 ? 26'h155_5555 : 26'h2AA_AAAA);
      limit = pattern >= 2 ? 26'h3FF_FFFF : (pattern == 0 ? 26'h155_5555 : 26'h2AA_AAAA);
      set_all_windows(base, limit);
      for (int t = 0; t < tile_total; t++) begin
        if (base != 0) begin
          send(t, 0, granule_address(base - 26'd1) | 32'h3C, OP_LOAD);
          send(t, 1, granule_address(base) | 32'h04, OP_STORE);
        end
        if (limit != 26'h3FF_FFFF) begin
          send(t, 2, granule_address(limit) | 32'h38, OP_STORE);
          send(t, 3, granule_address(limit + 26'd1), OP_LOAD);
        end
      end
      drain(1500, $sformatf("accesses at the edges of window pattern %0d", pattern));
    end
    set_all_windows(WINDOW_LOW, WINDOW_HIGH);
  endtask

  // RESET WITH ARMS WAITING
  // Every guard entry of a tile is armed behind an access that holds the fence, and rst_n comes at
  // its minimum length. No ARMED may follow the reset.
  task automatic check_reset_with_arms_waiting();
    int tile;
    int index;

    tile = 2;
    index = tile * PORTS;
    @(negedge clk);
    local_low_from[index] = cycle + 2;
    local_low_until[index] = 32'hFFFF_FFFF;
    send(tile, 0, granule_address(26'h000_6F00), OP_LOAD);
    wait_cycles(12);
    for (int c = 0; c < GUARD_ENTRIES; c++) begin
      dma_start(channel_id(tile, 30 + c), 1'b1, 26'h000_5000 + 26'(c * 16), 26'h000_500F + 26'(c * 16));
    end
    wait_dma_idle(200);
    wait_cycles(30);
    for (int c = 0; c < GUARD_ENTRIES; c++) begin
      if (channel_state[channel_id(tile, 30 + c)] != CHANNEL_STARTED) begin
        fail($sformatf("channel %h ARMED while an access from before its ARM waits in the output buffer", channel_id(tile, 30 + c)));
      end
    end
    core_reset(CORE_RESET_CYCLES);
    local_low_from[index] = 0;
    local_low_until[index] = 0;
    while (!rst_n) begin
      @(negedge clk);
    end
    wait_cycles(80);
    wait_directory_ready();
    set_all_windows(WINDOW_LOW, WINDOW_HIGH);
  endtask

  // RESET WITH ARMS COVERED
  // Two held ports keep two fences open in turn, so that entry 4 and those above it are covered when
  // rst_n comes at its minimum length. A covered state that the reset misses sends a stale ARMED at
  // the first fence after it, so one START after the reset must give the tile's only ARMED.
  task automatic check_reset_with_arms_covered();
    int tile;
    int count;
    int first;
    int second;
    int fresh;

    tile = int'(random_below(TILES));
    count = 5 + int'(random_below(GUARD_ENTRIES - 4));
    first = tile * PORTS + int'(random_below(PORTS));
    second = tile * PORTS + (first % PORTS + 1 + int'(random_below(PORTS - 1))) % PORTS;

    // first fence, held at one port
    @(negedge clk);
    local_low_from[first] = cycle + 2;
    local_low_until[first] = 32'hFFFF_FFFF;
    send(tile, first % PORTS, granule_address(26'h000_6F00), OP_LOAD);
    wait_cycles(12);
    for (int c = 0; c < count; c++) begin
      dma_start(channel_id(tile, 30 + c), 1'b1, 26'h000_5000 + 26'(c * 16), 26'h000_500F + 26'(c * 16));
    end
    wait_dma_idle(200);
    wait_cycles(30);

    // second fence over the waiting arms, held at another port
    @(negedge clk);
    local_low_from[second] = cycle + 2;
    local_low_until[second] = 32'hFFFF_FFFF;
    send(tile, second % PORTS, granule_address(26'h000_6F40), OP_LOAD);
    wait_cycles(12);
    local_low_from[first] = 0;
    local_low_until[first] = 0;
    wait_armed(channel_id(tile, 30), 200);
    wait_cycles(20);
    if (channel_state[channel_id(tile, 34)] != CHANNEL_STARTED) begin
      fail($sformatf("tile %0d: channel %h ARMED before the reset, so entry 4 held no arm at it", tile, channel_id(tile, 34)));
    end

    // minimum reset, then one START
    wait_cycles(random_below(20));
    core_reset(CORE_RESET_CYCLES);
    local_low_from[second] = 0;
    local_low_until[second] = 0;
    while (!rst_n) begin
      @(negedge clk);
    end
    wait_cycles(80);
    wait_directory_ready();
    set_all_windows(WINDOW_LOW, WINDOW_HIGH);
    fresh = channel_id(tile, 60);
    dma_start(fresh, 1'b0, 26'h000_5800, 26'h000_580F);
    wait_armed(fresh, 500);
    wait_cycles(100);
    if (armed_count[tile] != 1) begin
      fail($sformatf("tile %0d holds %0d armed channels after a minimum reset and one START, expected 1", tile, armed_count[tile]));
    end
    $display("resets: tile %0d, %0d arms, entry 4 covered at a %0d-cycle reset, one ARMED after it", tile, count, CORE_RESET_CYCLES);
    release_all_channels(1000);
    wait_dma_idle(500);
  endtask

  // TEST-MODE RESET
  // In test mode the reset synchronizers are bypassed, so the reset acts, and ends, two cycles
  // earlier than in functional mode.
  task automatic check_test_mode_reset();
    int unsigned assert_cycles [2];
    int unsigned release_cycles [2];
    int unsigned start;

    for (int mode = 0; mode < 2; mode++) begin
      @(negedge clk);
      test_mode = mode[0];
      wait_cycles(4);
      if (cluster_req_ready != '1 || !dma_msg_ready) begin
        fail($sformatf("test_mode %0d: ports not ready before the reset (cluster_req_ready %h, dma_msg_ready %b)", mode,
                       cluster_req_ready, dma_msg_ready));
      end
      rst_n = 1'b0;
      start = cycle;
      while (cluster_req_ready != 0 || dma_msg_ready) begin
        @(negedge clk);
        if (cycle - start > 10) begin
          break;
        end
      end
      assert_cycles[mode] = cycle - start;
      wait_until(start + CORE_RESET_CYCLES);
      rst_n = 1'b1;
      start = cycle;
      while (cluster_req_ready != '1 || !dma_msg_ready) begin
        @(negedge clk);
        if (cycle - start > 10) begin
          break;
        end
      end
      release_cycles[mode] = cycle - start;
      $display("resets: test_mode %0d, ports closed %0d cycles after rst_n fell and ready %0d cycles after it rose", mode,
               assert_cycles[mode], release_cycles[mode]);
      if (mode == 1) begin
        wait_directory_ready();
        check_everything_works("traffic in test mode");
      end
    end
    if (assert_cycles[1] != 1 || assert_cycles[0] != assert_cycles[1] + 2 || release_cycles[0] != release_cycles[1] + 2) begin
      fail($sformatf("test mode: ports closed %0d and ready %0d cycles after rst_n, functional mode %0d and %0d; expected the bypass to save two cycles each way",
                     assert_cycles[1], release_cycles[1], assert_cycles[0], release_cycles[0]));
    end
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  // PARKED BEHIND A STALLED HEAD
  // After a RELEASE the head of every port stalls again on a second region, and the access behind it
  // stays to keep order. No replay pass is due, so the port takes new accesses until the queue is
  // claimed: two more, and one in the skid register. Round r parks r loads on the first region ahead
  // of the head, so over four rounds the head stands in every queue slot.
  task automatic check_parked_behind_stalled_head();
    int index;
    logic [25:0] first;
    logic [25:0] second;

    first = 26'h000_4C00;
    second = 26'h000_4D00;
    for (int round = 0; round < 4; round++) begin
      for (int t = 0; t < tile_total; t++) begin
        dma_start(channel_id(t, 60), 1'b1, first, first + 26'd15);
        dma_start(channel_id(t, 61), 1'b1, second, second + 26'd15);
      end
      for (int t = 0; t < tile_total; t++) begin
        wait_armed(channel_id(t, 60), 300);
        wait_armed(channel_id(t, 61), 300);
        for (int p = 0; p < ports_per_tile; p++) begin
          for (int j = 0; j < round; j++) begin
            send(t, p, granule_address(first + 26'(4 + p * 3 + j)), OP_LOAD);
          end
          send(t, p, granule_address(second + 26'(p)), OP_LOAD);
          send(t, p, granule_address(first + 26'(p)), p % 2 == 0 ? OP_LOAD : OP_STORE);
        end
      end
      wait_cycles(30);
      for (int t = 0; t < tile_total; t++) begin
        dma_done(channel_id(t, 60));
      end
      for (int t = 0; t < tile_total; t++) begin
        while (channel_state[channel_id(t, 60)] != CHANNEL_FREE) begin
          @(negedge clk);
        end
      end
      wait_cycles(40);
      for (int t = 0; t < tile_total; t++) begin
        for (int p = 0; p < ports_per_tile; p++) begin
          check_parked(t, p, 2, $sformatf("round %0d, head stalled again on the second region", round));
          for (int j = 0; j < 4; j++) begin
            send(t, p, granule_address(26'h000_4E00 + 26'(p * 8 + j)), OP_LOAD);
          end
        end
      end
      wait_cycles(30);
      for (int t = 0; t < tile_total; t++) begin
        for (int p = 0; p < ports_per_tile; p++) begin
          index = t * PORTS + p;
          if (expected_local[index].size() != 5 || !presenting[index] || cluster_req_ready[index]) begin
            fail($sformatf("round %0d: port %0d.%0d took %0d accesses behind a stalled head and an access kept for order, expected five and the sixth waiting",
                           round, t, p, expected_local[index].size()));
          end
        end
        dma_done(channel_id(t, 61));
      end
      for (int t = 0; t < tile_total; t++) begin
        while (channel_state[channel_id(t, 61)] != CHANNEL_FREE) begin
          @(negedge clk);
        end
      end
      drain(60, $sformatf("round %0d: accesses behind a stalled head, 60 cycles after the second DONE", round));
    end
  endtask

  // REPLAY PASS ENTRY
  // Two parked loads per port are replayed after a DONE, and a new load arrives at each offset from
  // the DONE. A load taken from offset 2 on reaches T4 after the RELEASE and is not part of the
  // pass. New loads wait while the pass runs, which starts the cycle before its first access enters
  // T0, six cycles before that access reaches the local store. A load taken from then until the
  // pass's last access reaches the local store enters T0 just after the pass and follows that access
  // by exactly five cycles. One taken earlier parks behind the pass and waits for a second one.
  task automatic check_replay_pass_entry();
    int channel;
    int unsigned at;
    int unsigned gap;
    int unsigned taken;
    int unsigned first;
    int unsigned last;
    logic [25:0] region;

    channel = channel_id(0, 62);
    region = 26'h000_4F00;
    for (int offset = 0; offset <= 16; offset++) begin
      dma_start(channel, 1'b1, region, region + 26'd15);
      wait_armed(channel, 300);
      for (int p = 0; p < ports_per_tile; p++) begin
        send(0, p, granule_address(region + 26'(p * 2)), OP_LOAD);
        send(0, p, granule_address(region + 26'(p * 2 + 1)), OP_LOAD);
      end
      wait_cycles(30);
      for (int p = 0; p < ports_per_tile; p++) begin
        local_cycles[p].delete();
      end
      log_local = 1'b1;
      @(negedge clk);
      at = cycle + 2;
      dma_done(channel, at);
      for (int p = 0; p < ports_per_tile; p++) begin
        send(0, p, granule_address(26'h000_4F80 + 26'(p)), OP_LOAD, at + 32'(offset));
      end
      drain(100, $sformatf("replay pass entry, offset %0d", offset));
      log_local = 1'b0;
      for (int p = 0; p < ports_per_tile; p++) begin
        if (local_cycles[p].size() != 3) begin
          fail($sformatf("replay pass entry, offset %0d: port 0.%0d delivered %0d accesses, expected 3", offset, p, local_cycles[p].size()));
        end else if (offset >= 2) begin
          taken = last_accept_cycle[p];
          first = local_cycles[p][0];
          last = local_cycles[p][1];
          gap = local_cycles[p][2] - last;
          if (taken > last && local_cycles[p][2] != taken + 5) begin
            fail($sformatf("replay pass entry, offset %0d: port 0.%0d's load taken after the pass reached the local store %0d cycles later, expected 5",
                           offset, p, local_cycles[p][2] - taken));
          end else if (taken + 6 >= first && taken <= last && gap != 5) begin
            fail($sformatf("replay pass entry, offset %0d: port 0.%0d's load taken %0d cycles before the pass's first access reached the local store followed its last one by %0d cycles, expected 5",
                           offset, p, first - taken, gap));
          end else if (gap < 5) begin
            fail($sformatf("replay pass entry, offset %0d: port 0.%0d's new load followed the pass by %0d cycles, so it entered T0 during the pass",
                           offset, p, gap));
          end
        end
      end
    end
  endtask

  // QUEUED CHANNELS IN ROUND-ROBIN ORDER
  // Channels queue in a scrambled order behind a full tile. Channel 18 is read ahead alone, and the
  // round robin then arms upwards from 19 and wraps, so 19 is ARMED while its neighbour 17 still
  // waits. Every queued channel must be ARMED once and in that order.
  task automatic check_queued_order();
    int tile;
    int order [12];
    int round_robin [12];

    tile = 7;
    order = '{18, 19, 17, 16, 21, 23, 20, 22, 62, 1, 33, 9};
    round_robin = '{18, 19, 20, 21, 22, 23, 33, 62, 1, 9, 16, 17};
    for (int c = 40; c < 40 + GUARD_ENTRIES; c++) begin
      dma_start(channel_id(tile, c), 1'b1, 26'h000_7000 + 26'(c), 26'h000_7000 + 26'(c));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 500);
    for (int k = 0; k < 12; k++) begin
      dma_start(channel_id(tile, order[k]), 1'b0, 26'h000_7400 + 26'(order[k]), 26'h000_7400 + 26'(order[k]));
      wait_dma_idle(50);
      wait_cycles(20);
    end
    for (int k = 0; k < 12; k++) begin
      dma_done(channel_id(tile, 40 + k));
      wait_dma_idle(50);
      wait_cycles(6);
    end
    for (int k = 0; k < 12; k++) begin
      wait_armed(channel_id(tile, order[k]), 300);
    end
    for (int k = 1; k < 12; k++) begin
      if (channel_armed_cycle[channel_id(tile, round_robin[k])] <= channel_armed_cycle[channel_id(tile, round_robin[k - 1])]) begin
        fail($sformatf("queued channels of tile %0d: %0d ARMED at cycle %0d, not after %0d at %0d as round robin from channel 18 requires", tile,
                       round_robin[k], channel_armed_cycle[channel_id(tile, round_robin[k])], round_robin[k - 1],
                       channel_armed_cycle[channel_id(tile, round_robin[k - 1])]));
      end
    end
    release_all_channels(2000);
  endtask

  // MODEL COUNTEREXAMPLES
  // Region R of cluster 0 and the lines A to E of directory set 0x25.
  localparam logic [25:0] CASE_WINDOW_BASE = 26'h004_0000;
  localparam logic [25:0] CASE_WINDOW_LIMIT = 26'h004_3FFF;
  localparam logic [25:0] CASE_REGION_BASE = 26'h004_0040;
  localparam logic [25:0] CASE_REGION_LIMIT = 26'h004_007F;

  function automatic logic [25:0] case_line(int k);
    return 26'h000_0025 + 26'(k) * 26'h100;
  endfunction

  function automatic bit logged(int tile, logic [25:0] line, int kind);
    case (kind)
      0: return grant_cycle_of.exists({3'(tile), line});
      1: return invalidate_cycle_of.exists({3'(tile), line});
      default: return inv_ack_cycle_of.exists({3'(tile), line});
    endcase
  endfunction

  // The home's open transaction of a line, or -1
  function automatic int home_transaction(logic [25:0] line);
    for (int k = 0; k < 8; k++) begin
      if (home_open[k] && home_line[k] == line) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic wait_request_flit(logic [25:0] line, int unsigned timeout, string what);
    int unsigned start;
    start = cycle;
    while (home_transaction(line) < 0) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%0s: no request flit for line %h within %0d cycles", what, line, timeout));
        return;
      end
    end
  endtask

  task automatic fresh_directory();
    core_reset(CORE_RESET_CYCLES);
    while (!rst_n) begin
      @(negedge clk);
    end
    wait_directory_ready();
  endtask

  // C1: a DONE and a new START of the channel while its port holds a full replay queue
  task automatic case_arm_behind_full_queue();
    int channel;
    int unsigned at;
    logic [31:0] base;

    channel = channel_id(0, 1);
    base = granule_address(CASE_REGION_BASE);
    set_window(0, CASE_WINDOW_BASE, CASE_WINDOW_LIMIT);
    for (int k = 0; k <= 4; k++) begin
      dma_start(channel, 1'b1, CASE_REGION_BASE, CASE_REGION_LIMIT);
      wait_armed(channel, 300);
      local_store_cycle[0] = 0;
      send(0, 0, base, OP_STORE);
      for (int j = 1; j < 4; j++) begin
        send(0, 0, base + 32'(j * 64), OP_LOAD);
      end
      wait_cycles(30);
      check_parked(0, 0, 4, $sformatf("C1 k=%0d: four accesses on an inbound transfer", k));
      @(negedge clk);
      at = cycle + 4;
      for (int j = 0; j < 5; j++) begin
        send(0, 0, base + 32'h100 + 32'(j * 64), OP_LOAD, at + j);
      end
      dma_done(channel, at);
      dma_start(channel, 1'b0, CASE_REGION_BASE, CASE_REGION_LIMIT, at + 1 + 32'(k));
      wait_until(at + 1);
      if (channel_done_cycle[channel] != at || expected_local[0].size() != 5 || expected_local[0][4].accepted != at) begin
        fail($sformatf("C1 k=%0d: DONE taken at cycle %0d with %0d accesses of port 0.0 taken, planned at %0d with the fifth",
                       k, channel_done_cycle[channel], expected_local[0].size(), at));
      end
      while (channel_state[channel] != CHANNEL_ARMED && cycle < at + 80) begin
        @(negedge clk);
      end
      if (channel_start_cycle[channel] != at + 1 + 32'(k)) begin
        fail($sformatf("C1 k=%0d: START taken at cycle %0d, planned %0d", k, channel_start_cycle[channel], at + 1 + k));
      end
      if (channel_state[channel] != CHANNEL_ARMED || channel_armed_cycle[channel] - channel_start_cycle[channel] > 40) begin
        fail($sformatf("C1 k=%0d: outbound START at cycle %0d not ARMED within 40 cycles", k, channel_start_cycle[channel]));
      end
      wait_cycles(20);
      dma_done(channel);
      drain(200, $sformatf("C1 k=%0d: accesses after the second DONE", k));
      $display("C1 k=%0d: DONE at %0d, START at %0d, ARMED at %0d, second DONE at %0d, store at the local store at %0d (%0s)", k,
               at, channel_start_cycle[channel], channel_armed_cycle[channel], channel_done_cycle[channel], local_store_cycle[0],
               local_store_cycle[0] < channel_armed_cycle[channel] ? "before ARMED" : "after the second DONE");
    end
  endtask

  // C2: a RELEASE while the port's replay queue is full and further loads wait at its input
  task automatic case_release_on_full_queue();
    int channel;
    int unsigned at;
    int unsigned start;
    int unsigned low;
    logic [31:0] base;

    channel = channel_id(0, 1);
    base = granule_address(CASE_REGION_BASE);
    set_window(0, CASE_WINDOW_BASE, CASE_WINDOW_LIMIT);
    for (int n = 5; n <= 9; n++) begin
      dma_start(channel, 1'b1, CASE_REGION_BASE, CASE_REGION_LIMIT);
      wait_armed(channel, 300);
      @(negedge clk);
      at = cycle + 2;
      for (int j = 0; j < n; j++) begin
        send(0, 0, base + 32'(j * 64), OP_LOAD, at + 32'(j));
      end
      low = 0;
      start = cycle;
      while (low < 4) begin
        @(negedge clk);
        low = cluster_req_ready[0] ? 0 : low + 1;
        if (cycle - start > 100) begin
          fail($sformatf("C2 n=%0d: cluster_req_ready of port 0.0 never low for four cycles", n));
          break;
        end
      end
      dma_done(channel);
      while (channel_state[channel] != CHANNEL_FREE) begin
        @(negedge clk);
      end
      while ((expected_local[0].size() != 0 || test_stimulus[0].size() != 0 || presenting[0])
             && cycle < channel_done_cycle[channel] + 60 + n) begin
        @(negedge clk);
      end
      if (expected_local[0].size() != 0 || test_stimulus[0].size() != 0 || presenting[0]) begin
        fail($sformatf("C2 n=%0d: loads of port 0.0 still waiting %0d cycles after the DONE", n, cycle - channel_done_cycle[channel]));
      end else if (last_local_cycle[0] - channel_done_cycle[channel] > 20 + n) begin
        fail($sformatf("C2 n=%0d: the last load reached the local store %0d cycles after the DONE, bound %0d", n,
                       last_local_cycle[0] - channel_done_cycle[channel], 20 + n));
      end
      $display("C2 n=%0d: DONE at %0d, last load at the local store at %0d", n, channel_done_cycle[channel], last_local_cycle[0]);
      drain(100, $sformatf("C2 n=%0d", n));
    end
  endtask

  // C3: two DONEs reach the region table before the read-ahead of the one queued channel
  task automatic case_two_releases_one_queued();
    int tile;
    int queued;
    int unsigned at;
    int unsigned arms_before;

    tile = 2;
    queued = channel_id(tile, GUARD_ENTRIES);
    arms_before = channel_arms[queued];
    reg_expect(REG_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF);
    for (int c = 0; c < GUARD_ENTRIES; c++) begin
      dma_start(channel_id(tile, c), c % 2, 26'h000_7000 + 26'(c), 26'h000_7000 + 26'(c));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 500);
    wait_dma_idle(200);
    @(negedge clk);
    at = cycle + 2;
    dma_start(queued, 1'b1, 26'h000_7100, 26'h000_7100, at);
    dma_done(channel_id(tile, 0), at + 1);
    dma_done(channel_id(tile, 2), at + 2);
    wait_armed(queued, 300);
    if (channel_start_cycle[queued] != at || channel_done_cycle[channel_id(tile, 0)] != at + 1
        || channel_done_cycle[channel_id(tile, 2)] != at + 2) begin
      fail($sformatf("C3: START of %h at cycle %0d and DONEs at %0d and %0d, planned %0d, %0d and %0d", queued,
                     channel_start_cycle[queued], channel_done_cycle[channel_id(tile, 0)], channel_done_cycle[channel_id(tile, 2)],
                     at, at + 1, at + 2));
    end
    wait_cycles(30);
    if (channel_arms[queued] != arms_before + 1) begin
      fail($sformatf("C3: channel %h ARMED %0d times, expected once", queued, channel_arms[queued] - arms_before));
    end
    dma_done(queued);
    for (int c = 1; c < GUARD_ENTRIES; c++) begin
      if (c != 2) begin
        dma_done(channel_id(tile, c));
      end
    end
    wait_dma_idle(300);
    for (int c = 32; c < 32 + GUARD_ENTRIES; c++) begin
      dma_start(channel_id(tile, c), 1'b1, 26'h000_7200 + 26'(c), 26'h000_7200 + 26'(c));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 500);
    wait_cycles(30);
    for (int c = 32; c < 32 + GUARD_ENTRIES; c++) begin
      if (channel_state[channel_id(tile, c)] != CHANNEL_ARMED) begin
        fail($sformatf("C3: channel %h still queued after two DONEs had freed entries for one queued channel", channel_id(tile, c)));
      end
    end
    reg_expect(REG_ERROR_STATUS, 32'h0, 32'hFFFF_FFFF);
    release_all_channels(2000);
  endtask

  // C4: an invalidate acknowledge on a port with parked loads, then on another port while that
  // port is full
  task automatic case_ack_past_parked_loads();
    int channel;
    int unsigned start;
    int unsigned ack_at;
    logic [25:0] line;
    logic [31:0] base;

    channel = channel_id(0, 1);
    line = case_line(0);
    base = granule_address(CASE_REGION_BASE);
    set_window(0, CASE_WINDOW_BASE, CASE_WINDOW_LIMIT);
    for (int round = 0; round < 2; round++) begin
      send(0, 0, granule_address(line), OP_LOAD);
      drain(400, $sformatf("C4 round %0d: line A shared by cluster 0", round));
      dma_start(channel, 1'b1, CASE_REGION_BASE, CASE_REGION_LIMIT);
      wait_armed(channel, 300);
      for (int j = 0; j < 3 + 2 * round; j++) begin
        send(0, 0, base + 32'(j * 64), OP_LOAD);
      end
      wait_cycles(30);
      check_parked(0, 0, 3 + 2 * round, $sformatf("C4 round %0d: loads on the inbound transfer", round));
      if (round == 1 && cluster_req_ready[0]) begin
        fail("C4: port 0.0 ready with four parked loads and a fifth at its input");
      end
      inv_ack_port[0] = round;
      grant_cycle_of.delete({3'd1, line});
      inv_ack_cycle_of.delete({3'd0, line});
      send(1, 0, granule_address(line), OP_STORE);
      start = cycle;
      while (!logged(1, line, 0) && cycle - start < 300) begin
        @(negedge clk);
        if (round == 1 && cluster_req_ready[0]) begin
          fail("C4: port 0.0 became ready before the DONE");
        end
      end
      ack_at = last_inv_ack_present[0];
      if (!logged(1, line, 0) || !logged(0, line, 2)) begin
        fail($sformatf("C4 round %0d: cluster 1's store of line A not granted, acknowledge of cluster 0 %0s", round,
                       logged(0, line, 2) ? "taken" : "not taken"));
      end else if (grant_cycle_of[{3'd1, line}] - ack_at > 30) begin
        fail($sformatf("C4 round %0d: grant exclusive of A %0d cycles after the acknowledge on port %0d, bound 30", round,
                       grant_cycle_of[{3'd1, line}] - ack_at, round));
      end
      $display("C4 round %0d: acknowledge on port 0.%0d presented at %0d, taken at %0d, grant exclusive to cluster 1 at %0d", round,
               round, ack_at, inv_ack_cycle_of[{3'd0, line}], grant_cycle_of[{3'd1, line}]);
      if (channel_state[channel] != CHANNEL_ARMED) begin
        fail("C4: the transfer ended before the acknowledge went through");
      end
      check_parked(0, 0, 3 + 2 * round, $sformatf("C4 round %0d: loads held until DONE", round));
      dma_done(channel);
      drain(300, $sformatf("C4 round %0d: loads after DONE", round));
      if (last_local_cycle[0] <= channel_done_cycle[channel]) begin
        fail($sformatf("C4 round %0d: loads of region R at the local store before the DONE", round));
      end
    end
    inv_ack_port[0] = -1;
  endtask

  // C5: a recall of a line whose grant waits for the cluster's response credits
  task automatic case_recall_behind_grant();
    logic [25:0] a;
    logic [25:0] c;
    int unsigned start;
    int unsigned retries_before;
    int unsigned invalidates_before [TILES];

    a = case_line(0);
    c = case_line(2);
    home_line_held[c] = 1'b1;
    send(2, 0, granule_address(c), OP_STORE);
    wait_request_flit(c, 200, "C5 store of line C");
    home_line_held[a] = 1'b1;
    send(1, 0, granule_address(a), OP_STORE);
    wait_request_flit(a, 200, "C5 store of line A");
    response_low_from[1] = 0;
    response_low_until[1] = 32'hFFFF_FFFF;
    retries_before = retries;
    send(1, 1, granule_address(c), OP_LOAD);
    send(1, 2, granule_address(c), OP_LOAD);
    send(1, 3, granule_address(c), OP_LOAD);
    send(1, 1, granule_address(c), OP_LOAD);
    wait_cycles(60);
    home_line_held.delete(a);
    wait_cycles(2);
    recall_send.push_back(a);
    wait_cycles(60);
    if (recall_done_cycle_of.exists(a)) begin
      fail("C5: recall done of line A while cluster 1's grant of it has not left");
    end
    response_low_until[1] = 0;
    home_line_held.delete(c);
    drain(1500, "C5 recall behind a grant");
    if (retries - retries_before < 4) begin
      fail($sformatf("C5: %0d retries for cluster 1's loads of line C, expected at least four", retries - retries_before));
    end
    if (!logged(1, a, 0) || !logged(1, a, 1)) begin
      fail("C5: cluster 1 did not receive both its grant exclusive of A and the recall's invalidate");
    end else if (grant_cycle_of[{3'd1, a}] > invalidate_cycle_of[{3'd1, a}]) begin
      fail($sformatf("C5: invalidate of A at cycle %0d overtook the grant at %0d", invalidate_cycle_of[{3'd1, a}],
                     grant_cycle_of[{3'd1, a}]));
    end
    if (!recall_done_cycle_of.exists(a) || !logged(1, a, 2) || recall_done_cycle_of[a] < inv_ack_cycle_of[{3'd1, a}]) begin
      fail("C5: recall done of A did not follow cluster 1's acknowledge");
    end
    $display("C5: grant of A to cluster 1 at %0d, invalidate at %0d, acknowledge at %0d, recall done at %0d",
             grant_cycle_of[{3'd1, a}], invalidate_cycle_of[{3'd1, a}], inv_ack_cycle_of[{3'd1, a}], recall_done_cycle_of[a]);
    for (int t = 0; t < tile_total; t++) begin
      invalidates_before[t] = invalidates_received[t];
    end
    request_flit_cycle_of.delete(a);
    send(2, 0, granule_address(a), OP_STORE);
    drain(500, "C5 store of A after the recall");
    if (!request_flit_cycle_of.exists(a)) begin
      fail("C5: store of A after the recall sent no request flit");
    end
    for (int t = 0; t < tile_total; t++) begin
      if (invalidates_received[t] != invalidates_before[t]) begin
        fail($sformatf("C5: store of A after the recall invalidated cluster %0d", t));
      end
    end
  endtask

  // C6: a recall that crosses the eviction flit of its line
  task automatic case_recall_crosses_evict();
    int unsigned start;
    int unsigned evicts_before;
    int unsigned invalidates_before [TILES];
    logic [25:0] victim;
    bit victim_ok;

    for (int k = 0; k < 4; k++) begin
      send(1, 0, granule_address(case_line(k)), OP_LOAD);
      drain(300, $sformatf("C6 line %0d of set 0x25", k));
    end
    for (int t = 0; t < tile_total; t++) begin
      invalidates_before[t] = invalidates_received[t];
    end
    evicts_before = evict_flits;
    recall_on_evict = 1'b1;
    send(1, 0, granule_address(case_line(4)), OP_LOAD);
    start = cycle;
    while (!(evict_flits > evicts_before && recall_done_cycle_of.exists(last_evict_line)) && cycle - start < 300) begin
      @(negedge clk);
    end
    victim = last_evict_line;
    victim_ok = 1'b0;
    for (int k = 0; k < 4; k++) begin
      victim_ok = victim_ok | (victim == case_line(k));
    end
    if (evict_flits != evicts_before + 1 || !victim_ok || last_evict_sharers != 8'h02) begin
      fail($sformatf("C6: %0d eviction flits, line %h sharers %b; expected one of A to D with sharer vector 02",
                     evict_flits - evicts_before, victim, last_evict_sharers));
    end else if (!recall_done_cycle_of.exists(victim) || recall_done_cycle_of[victim] < evict_flit_cycle_of[victim]) begin
      fail($sformatf("C6: recall done of %h missing or ahead of its eviction flit", victim));
    end
    drain(400, "C6 load of line E");
    for (int t = 0; t < tile_total; t++) begin
      if (invalidates_received[t] != invalidates_before[t]) begin
        fail($sformatf("C6: the crossing recall invalidated cluster %0d", t));
      end
    end
    $display("C6: eviction flit of %h at %0d, recall done at %0d", victim, evict_flit_cycle_of[victim], recall_done_cycle_of[victim]);

    // The home still lists cluster 1 and recalls the line, naming it, before it grants the line again.
    send(2, 0, granule_address(victim), OP_STORE);
    drain(600, "C6 store of the victim by cluster 2");
    if (!logged(1, victim, 1)) begin
      fail($sformatf("C6: the home's second recall of %h names cluster 1, which was never invalidated, yet cluster 2 holds it exclusive", victim));
    end else if (!logged(2, victim, 0) || invalidate_cycle_of[{3'd1, victim}] > grant_cycle_of[{3'd2, victim}]) begin
      fail($sformatf("C6: cluster 2's grant of %h did not follow the invalidate of cluster 1", victim));
    end
  endtask

  // C7: a lookup of the set in the cycles around a grant's write-back, one set per k
  task automatic case_lookup_at_write_back();
    logic [25:0] a;
    logic [25:0] b;
    int unsigned g;
    int id;
    int unsigned evicts_before;
    int unsigned flits_before;
    int unsigned retries_before;
    int unsigned taken;

    for (int k = 0; k <= 5; k++) begin
      a = case_line(0) + 26'(k * 16);
      b = case_line(1) + 26'(k * 16);
      evicts_before = evict_flits;
      home_line_held[b] = 1'b1;
      send(1, 0, granule_address(b), OP_STORE);
      wait_request_flit(b, 200, $sformatf("C7 k=%0d store of B", k));
      id = home_transaction(b);
      @(negedge clk);
      g = cycle + 20;
      if (id >= 0) begin
        home_due[id] = g - 1;
      end
      home_line_held.delete(b);
      retries_before = retries;
      send(0, 0, granule_address(a), OP_LOAD, g + 32'(k) - 6);
      wait_until(g + 32'(k) - 5);
      taken = last_accept_cycle[0];
      drain(300, $sformatf("C7 k=%0d", k));
      if (!grant_flit_cycle_of.exists(b) || grant_flit_cycle_of[b] != g || taken != g + 32'(k) - 6) begin
        fail($sformatf("C7 k=%0d: grant flit at cycle %0d and load of A taken at %0d, planned %0d and %0d", k,
                       grant_flit_cycle_of.exists(b) ? grant_flit_cycle_of[b] : 0, taken, g, g + k - 6));
      end
      $display("C7 k=%0d: grant flit of B at %0d, load of A taken at %0d, %0d retries", k, g, taken, retries - retries_before);
      if (!request_flit_cycle_of.exists(a) || evict_flits != evicts_before) begin
        fail($sformatf("C7 k=%0d: line A's miss sent %0s and %0d eviction flits, expected a request and none", k,
                       request_flit_cycle_of.exists(a) ? "a request" : "no request", evict_flits - evicts_before));
      end
      flits_before = request_flits_of[b];
      invalidate_cycle_of.delete({3'd1, b});
      send(2, 0, granule_address(b), OP_LOAD);
      drain(300, $sformatf("C7 k=%0d load of B by cluster 2", k));
      if (!logged(1, b, 1) || request_flits_of[b] != flits_before) begin
        fail($sformatf("C7 k=%0d: cluster 2's load of B %0s cluster 1 and sent %0d request flits; the directory lost B's way", k,
                       logged(1, b, 1) ? "invalidated" : "did not invalidate", request_flits_of[b] - flits_before));
      end
    end
  endtask

  // C8: two pending write-backs to two ways of one set, one set per k
  task automatic case_two_write_backs();
    logic [25:0] a;
    logic [25:0] b;
    int unsigned g;
    int unsigned at;
    int id_a;
    int id_b;
    int unsigned flits_before;
    int unsigned retries_before;
    int unsigned taken;

    for (int k = 0; k <= 5; k++) begin
      a = case_line(0) + 26'(k * 16 + 8);
      b = case_line(1) + 26'(k * 16 + 8);
      home_line_held[a] = 1'b1;
      home_line_held[b] = 1'b1;
      @(negedge clk);
      at = cycle + 2;
      send(1, 0, granule_address(a), OP_LOAD, at);
      send(1, 1, granule_address(b), OP_LOAD, at);
      wait_request_flit(a, 200, $sformatf("C8 k=%0d load of A", k));
      wait_request_flit(b, 200, $sformatf("C8 k=%0d load of B", k));
      id_a = home_transaction(a);
      id_b = home_transaction(b);
      @(negedge clk);
      g = cycle + 20;
      if (id_a >= 0 && id_b >= 0) begin
        home_due[id_a] = g - 2;
        home_due[id_b] = g - 1;
      end
      home_line_held.delete(a);
      home_line_held.delete(b);
      flits_before = request_flits_of[a];
      retries_before = retries;
      send(0, 0, granule_address(a), OP_LOAD, g + 32'(k) - 6);
      wait_until(g + 32'(k) - 5);
      taken = last_accept_cycle[0];
      drain(300, $sformatf("C8 k=%0d", k));
      if (!grant_flit_cycle_of.exists(b) || grant_flit_cycle_of[a] != g - 1 || grant_flit_cycle_of[b] != g
          || taken != g + 32'(k) - 6) begin
        fail($sformatf("C8 k=%0d: grant flits at cycles %0d and %0d and load of A taken at %0d, planned %0d, %0d and %0d", k,
                       grant_flit_cycle_of[a], grant_flit_cycle_of.exists(b) ? grant_flit_cycle_of[b] : 0, taken,
                       g - 1, g, g + k - 6));
      end
      $display("C8 k=%0d: grant flits of A and B at %0d and %0d, load of A taken at %0d, %0d retries", k, g - 1, g, taken,
               retries - retries_before);
      if (request_flits_of[a] != flits_before || !logged(0, a, 0)) begin
        fail($sformatf("C8 k=%0d: cluster 0's load of A sent %0d new request flits, expected a grant shared without one", k,
                       request_flits_of[a] - flits_before));
      end
    end
  endtask

  // C8 with the second write-back from a lookup. The trackers write the two grants two cycles
  // apart, so the sweep above never finds two write-backs of one set pending at a compare. Here
  // cluster 2's load of P adds a sharer to P's way beside the grant of A, and cluster 0's load of A,
  // swept against both, compares behind the two writes in some of the offsets.
  task automatic case_grant_beside_sharer_write();
    logic [25:0] a;
    logic [25:0] p;
    int unsigned g;
    int id;
    int unsigned flits_before;
    int set;

    set = 0;
    for (int j = -8; j <= 0; j++) begin
      for (int k = 0; k <= 6; k++) begin
        a = 26'h030_0000 + 26'(set);
        p = 26'h031_0000 + 26'(set);
        set++;
        send(3, 0, granule_address(p), OP_LOAD);
        drain(200, "C8 line P shared by cluster 3");
        home_line_held[a] = 1'b1;
        send(1, 0, granule_address(a), OP_LOAD);
        wait_request_flit(a, 200, "C8 load of A");
        id = home_transaction(a);
        @(negedge clk);
        g = cycle + 20;
        if (id >= 0) begin
          home_due[id] = g - 1;
        end
        home_line_held.delete(a);
        flits_before = request_flits_of[a];
        send(2, 0, granule_address(p), OP_LOAD, g + 32'(j));
        send(0, 0, granule_address(a), OP_LOAD, g + 32'(k) - 6);
        drain(300, $sformatf("C8 j=%0d k=%0d", j, k));
        if (request_flits_of[a] != flits_before || !logged(0, a, 0)) begin
          fail($sformatf("C8 j=%0d k=%0d: cluster 0's load of A sent %0d new request flits, expected a grant shared without one", j, k,
                         request_flits_of[a] - flits_before));
        end
      end
    end
  endtask

  // C9: the home sends a recall and, on the next flit, a grant while no recall runs, so the grant
  // leaves the receive buffer in the cycle in which the recall starts and both earn a credit
  localparam int CREDIT_PAIRS = 5;

  task automatic case_grant_beside_recall_start();
    logic [25:0] granted [CREDIT_PAIRS];
    logic [25:0] recalled;
    logic [25:0] later;
    int unsigned recall_at;
    int unsigned start;
    int unsigned flits_before;
    int unsigned credits_before;

    for (int k = 0; k < CREDIT_PAIRS; k++) begin
      granted[k] = 26'h01C_0011 + 26'(k) * 26'h101;
      home_line_held[granted[k]] = 1'b1;
      send(k, 0, granule_address(granted[k]), OP_LOAD);
    end
    for (int k = 0; k < CREDIT_PAIRS; k++) begin
      wait_request_flit(granted[k], 300, $sformatf("C9: miss of line G%0d", k));
    end
    wait_cycles(home_delay + 10);
    flits_before = home_flits;
    credits_before = rx_credit_pulses;

    for (int k = 0; k < CREDIT_PAIRS; k++) begin
      recalled = 26'h01C_0093 + 26'(k);
      recall_at = 0;
      recall_send.push_back(recalled);
      home_line_held.delete(granted[k]);
      start = cycle;
      while (!(grant_flit_cycle_of.exists(granted[k]) && recall_done_cycle_of.exists(recalled) && logged(k, granted[k], 0))
             && cycle - start < 200) begin
        if (recall_at == 0 && recall_open_line.size() != 0) begin
          recall_at = recall_open_cycle[0];
        end
        @(negedge clk);
      end
      if (!grant_flit_cycle_of.exists(granted[k]) || !recall_done_cycle_of.exists(recalled)) begin
        fail($sformatf("C9 pair %0d: recall %0s and grant flit %0s 200 cycles later, the home holds %0d of %0d credits",
                       k, recall_done_cycle_of.exists(recalled) ? "answered" : "not answered",
                       grant_flit_cycle_of.exists(granted[k]) ? "sent" : "not sent", rx_credits, NOC_CREDITS));
        return;
      end
      if (grant_flit_cycle_of[granted[k]] != recall_at + 1) begin
        fail($sformatf("C9 pair %0d: grant flit at cycle %0d, not on the flit after the recall at %0d", k,
                       grant_flit_cycle_of[granted[k]], recall_at));
      end
      if (!logged(k, granted[k], 0)) begin
        fail($sformatf("C9 pair %0d: cluster %0d's load of G%0d not granted 200 cycles after the pair", k, k, k));
      end
      wait_cycles(10);
      if (rx_credits != NOC_CREDITS) begin
        fail($sformatf("C9 pair %0d: the home holds %0d of %0d credits once the recall and the grant are done", k, rx_credits,
                       NOC_CREDITS));
      end
    end

    if (rx_credit_pulses - credits_before != home_flits - flits_before) begin
      fail($sformatf("C9: %0d noc_rx_credit pulses for %0d flits from the home", rx_credit_pulses - credits_before,
                     home_flits - flits_before));
    end
    later = 26'h01C_00A7;
    send(6, 0, granule_address(later), OP_LOAD);
    drain(400, "C9: a miss after the recall and grant pairs");
    if (!logged(6, later, 0)) begin
      fail("C9: a miss after the recall and grant pairs was not granted");
    end
    $display("C9: %0d recall and grant pairs, %0d flits from the home, %0d credits returned", CREDIT_PAIRS,
             home_flits - flits_before, rx_credit_pulses - credits_before);
  endtask

  task automatic test_directory_cases();
    fresh_directory();
    case_ack_past_parked_loads();
    fresh_directory();
    case_recall_behind_grant();
    fresh_directory();
    case_lookup_at_write_back();
    case_two_write_backs();
    case_grant_beside_sharer_write();
    fresh_directory();
    case_recall_crosses_evict();
    fresh_directory();
    case_evict_hands_back_sharers();
    fresh_directory();
    case_recall_past_full_ports();
    fresh_directory();
    case_store_to_shared_line();
    fresh_directory();
    case_acks_without_port_traffic();
    fresh_directory();
    case_grant_beside_recall_start();
  endtask

  // QUEUED CHANNELS UNDER COVER
  // Every guard entry of tile 0 is armed, so two further STARTs queue. A queued channel's region stalls
  // loads and stores at once, and a second queued region widens the cover over the gap between the two.
  // The first queued channel forms the older generation: once it is armed the cover narrows to the
  // second region, and once the last one is armed the cover is removed. Either lets the load parked in
  // the gap pass. The accesses to region R pass after R's own DONE.
  task automatic case_cover_of_queued_channels();
    int tile;
    int first;
    int second;
    int later;
    int unsigned start;
    logic [25:0] region;
    logic [25:0] other;

    tile = 0;
    region = 26'h000_5A00;
    other = 26'h000_5B00;
    first = channel_id(tile, 40);
    second = channel_id(tile, 41);
    for (int c = 0; c < GUARD_ENTRIES; c++) begin
      dma_start(channel_id(tile, c), c % 2, 26'h000_7000 + 26'(c * 16), 26'h000_700F + 26'(c * 16));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 500);
    wait_dma_idle(200);

    // one queued inbound channel on region R
    dma_start(first, 1'b1, region, region + 26'd15);
    wait_dma_idle(50);
    wait_cycles(10);
    send(tile, 0, granule_address(region + 26'd1), OP_LOAD);
    send(tile, 1, granule_address(region + 26'd2), OP_STORE);
    send(tile, 2, granule_address(region + 26'd16), OP_LOAD);
    send(tile, 3, granule_address(region - 26'd1), OP_STORE);
    wait_cycles(30);
    check_parked(tile, 0, 1, "cover of queued channel R: load to R");
    check_parked(tile, 1, 1, "cover of queued channel R: store to R");
    check_parked(tile, 2, 0, "cover of queued channel R: load above R");
    check_parked(tile, 3, 0, "cover of queued channel R: store below R");

    // a second queued channel, outbound, widens the cover
    dma_start(second, 1'b0, other, other + 26'd15);
    wait_dma_idle(50);
    wait_cycles(10);
    send(tile, 2, granule_address(region + 26'h80), OP_LOAD);
    send(tile, 3, granule_address(other + 26'd16), OP_LOAD);
    wait_cycles(30);
    check_parked(tile, 2, 1, "cover widened by a second queued channel: load between the two regions");
    check_parked(tile, 3, 0, "cover widened by a second queued channel: load above both regions");

    // the first freed entry arms one queued channel; the cover narrows to the other region if the
    // older generation's channel was armed, and stays otherwise
    dma_done(channel_id(tile, 0));
    start = cycle;
    while (channel_state[first] != CHANNEL_ARMED && channel_state[second] != CHANNEL_ARMED && cycle - start < 200) begin
      @(negedge clk);
    end
    if (channel_state[first] != CHANNEL_ARMED && channel_state[second] != CHANNEL_ARMED) begin
      fail("cover of queued channels: neither queued channel ARMED within 200 cycles of a DONE on the full tile");
    end
    later = channel_state[first] == CHANNEL_ARMED ? second : first;
    wait_cycles(30);
    check_parked(tile, 2, later == second ? 0 : 1, "one of two queued channels armed: load between the two regions");
    check_parked(tile, 0, 1, "one of two queued channels armed: load to R");
    check_parked(tile, 1, 1, "one of two queued channels armed: store to R");

    // the second freed entry arms the last queued channel, and the cover is removed
    dma_done(channel_id(tile, 1));
    wait_armed(later, 200);
    if (later == first) begin
      start = cycle;
      while ((expected_local[tile * PORTS + 2].size() != 0 || presenting[tile * PORTS + 2]) && cycle - start < 40) begin
        @(negedge clk);
      end
      if (expected_local[tile * PORTS + 2].size() != 0 || presenting[tile * PORTS + 2]) begin
        fail($sformatf("cover of queued channels: the load between the two regions still waits 40 cycles after channel %h, the last one queued, was ARMED",
                       later));
      end else if (last_local_cycle[tile * PORTS + 2] <= channel_done_cycle[channel_id(tile, 1)]) begin
        fail($sformatf("cover of queued channels: the load between the two regions reached the local store at cycle %0d, before the DONE at %0d that armed the last queued channel",
                       last_local_cycle[tile * PORTS + 2], channel_done_cycle[channel_id(tile, 1)]));
      end
    end
    check_parked(tile, 0, 1, "both queued channels armed: load to R");
    check_parked(tile, 1, 1, "both queued channels armed: store to R");

    // R's DONE replays the accesses parked behind the cover
    dma_done(first);
    while (channel_state[first] != CHANNEL_FREE) begin
      @(negedge clk);
    end
    drain(40, "accesses parked behind the cover of a queued channel, 40 cycles after its DONE");
    for (int p = 0; p < 2; p++) begin
      if (last_local_cycle[tile * PORTS + p] <= channel_done_cycle[first]) begin
        fail($sformatf("cover of queued channels: port 0.%0d's access to R reached the local store at cycle %0d, before the DONE at %0d",
                       p, last_local_cycle[tile * PORTS + p], channel_done_cycle[first]));
      end
    end

    // with nothing queued or armed on R, its accesses pass at once
    dma_done(second);
    while (channel_state[second] != CHANNEL_FREE) begin
      @(negedge clk);
    end
    send(tile, 0, granule_address(region + 26'd3), OP_LOAD);
    send(tile, 1, granule_address(region + 26'd4), OP_STORE);
    send(tile, 2, granule_address(other + 26'd5), OP_STORE);
    drain(20, "accesses to R and the second region with no channel queued");
    $display("cover: channels %h and %h queued at cycles %0d and %0d, ARMED at %0d and %0d, DONE at %0d and %0d", first, second,
             channel_start_cycle[first], channel_start_cycle[second], channel_armed_cycle[first], channel_armed_cycle[second],
             channel_done_cycle[first], channel_done_cycle[second]);
    release_all_channels(2000);
  endtask

  // NARROWING COVER AS A RELEASE
  // Tile 1 holds twenty armed channels. Channel P queues below a load and opens the older
  // generation, channel Q queues above it, and the load parks on the cover. A DONE arms P, and the
  // cover then narrows to Q's region. No DMA message follows that DONE, so the narrowing COVER is the
  // last update that the tile receives, and every load between the regions must reach the local
  // store within NARROW_LEAVE_CYCLES of the DONE.
  // The parked load is replayed after P's RELEASE-ARM and already meets the narrowed cover. So ports
  // 1 to 3 take further loads in the gap four to six cycles after the DONE, and the middle one is
  // decided against the wide cover in the very cycle of the narrowing COVER, which alone wakes it.
  localparam int NARROW_LEAVE_CYCLES = 200;

  task automatic case_narrowing_cover_wakes();
    int tile;
    int index;
    int older;
    int younger;
    int unsigned done_at;
    logic [25:0] gap;

    tile = 1;
    index = tile * PORTS;
    older = channel_id(tile, 40);
    younger = channel_id(tile, 41);
    gap = WINDOW_LOW + 26'h200;
    for (int c = 0; c < GUARD_ENTRIES; c++) begin
      dma_start(channel_id(tile, c), c % 2, 26'h000_7000 + 26'(c * 16), 26'h000_700F + 26'(c * 16));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 500);
    wait_dma_idle(200);
    dma_start(older, 1'b1, WINDOW_LOW + 26'h100, WINDOW_LOW + 26'h10F);
    wait_dma_idle(50);
    wait_cycles(20);
    dma_start(younger, 1'b1, WINDOW_LOW + 26'h300, WINDOW_LOW + 26'h30F);
    wait_dma_idle(50);
    wait_cycles(COVER_CYCLES);
    send(tile, 0, granule_address(gap), OP_LOAD);
    wait_cycles(30);
    check_parked(tile, 0, 1, "narrowing cover: load between the two queued regions");

    @(negedge clk);
    done_at = cycle + 2;
    dma_done(channel_id(tile, 0), done_at);
    for (int p = 1; p < PORTS; p++) begin
      send(tile, p, granule_address(gap + 26'(p)), OP_LOAD, done_at + 3 + p);
    end
    wait_armed(older, 200);
    if (channel_done_cycle[channel_id(tile, 0)] != done_at) begin
      fail($sformatf("narrowing cover: DONE taken at cycle %0d, expected %0d", channel_done_cycle[channel_id(tile, 0)], done_at));
    end
    for (int p = 0; p < PORTS; p++) begin
      while ((expected_local[index + p].size() != 0 || presenting[index + p]) && cycle < done_at + NARROW_LEAVE_CYCLES) begin
        @(negedge clk);
      end
      if (expected_local[index + p].size() != 0 || presenting[index + p]) begin
        fail($sformatf("narrowing cover: load of port %0d.%0d between the queued regions still parked %0d cycles after the DONE at cycle %0d that armed channel %h",
                       tile, p, cycle - done_at, done_at, older));
      end
      $display("narrowing cover: DONE at %0d, channel %h ARMED at %0d, load of port %0d.%0d taken at %0d, at the local store at %0d", done_at, older,
               channel_armed_cycle[older], tile, p, last_accept_cycle[index + p], last_local_cycle[index + p]);
    end
    release_all_channels(2000);
    drain(200, "narrowing cover");
  endtask

  // DROPPED CHANNEL OF THE YOUNGER GENERATION
  // Needs a stuck-at 0 on one label bit (54 to 56) of region table word 92, which holds channel Y,
  // tile 2's channel 57, in bank 1. After a core reset Y is written with label 1 and fails parity when
  // it is read ahead, while the majority of its three copies still names its own generation.
  // Tile 2 holds twenty armed channels. Channel Z queues alone, then A and O, so a DONE that arms Z
  // makes A and O the older generation. Y starts four cycles after that DONE and joins the new
  // younger generation early enough to be met by the search ahead of O. The next DONE arms A, and Y
  // is read ahead and dropped. O is still queued in the older generation, so a load into O's region
  // must stay parked until O is armed and done.
  localparam int LABEL_FAULT_ADDR = 92;

  function automatic bit label_fault_injected();
    string macro_name;
    string path;
    int unsigned address;
    int unsigned bit_index;
    int unsigned value;
    return $value$plusargs("sram_fault_macro=%s", macro_name) && macro_name == "fakeram_256x64"
        && $value$plusargs("sram_fault_path=%s", path) && path == "u_region_table"
        && $value$plusargs("sram_fault_addr=%d", address) && address == LABEL_FAULT_ADDR
        && $value$plusargs("sram_fault_bit=%d", bit_index) && bit_index inside {[54:56]}
        && $value$plusargs("sram_fault_value=%d", value) && value == 0;
  endfunction

  task automatic case_dropped_younger_channel();
    int tile;
    int first;                          // Z
    int second;                         // A
    int older;                          // O
    int faulty;                         // Y
    int unsigned at;
    logic [31:0] error_status;
    logic [31:0] error_channel;

    if (!label_fault_injected()) begin
      $display("dropped younger channel: not run, the run injects no stuck-at 0 on a label bit of region table word %0d",
               LABEL_FAULT_ADDR);
      return;
    end
    setup_functional();
    tile = 2;
    first = channel_id(tile, 8);
    second = channel_id(tile, 17);
    older = channel_id(tile, 12);
    faulty = channel_id(tile, 57);
    for (int c = 20; c < 20 + GUARD_ENTRIES; c++) begin
      dma_start(channel_id(tile, c), c % 2, 26'h000_7000 + 26'(c * 16), 26'h000_700F + 26'(c * 16));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 500);
    wait_dma_idle(200);

    // Z alone, then A and O in the younger generation
    dma_start(first, 1'b1, WINDOW_LOW + 26'h100, WINDOW_LOW + 26'h10F);
    wait_dma_idle(50);
    wait_cycles(20);
    dma_start(second, 1'b1, WINDOW_LOW + 26'h300, WINDOW_LOW + 26'h30F);
    wait_dma_idle(50);
    wait_cycles(20);
    dma_start(older, 1'b1, WINDOW_LOW + 26'h500, WINDOW_LOW + 26'h50F);
    wait_dma_idle(50);
    wait_cycles(COVER_CYCLES);
    send(tile, 0, granule_address(WINDOW_LOW + 26'h504), OP_LOAD);
    wait_cycles(30);
    check_parked(tile, 0, 1, "dropped younger channel: load into O's region");

    // Z armed, A and O older, Y younger
    @(negedge clk);
    at = cycle + 2;
    dma_done(channel_id(tile, 20), at);
    dma_start(faulty, 1'b1, WINDOW_LOW + 26'h700, WINDOW_LOW + 26'h70F, at + 4);
    wait_armed(first, 200);
    if (channel_done_cycle[channel_id(tile, 20)] != at || channel_start_cycle[faulty] != at + 4) begin
      fail($sformatf("dropped younger channel: DONE taken at %0d and START of Y at %0d, expected %0d and %0d",
                     channel_done_cycle[channel_id(tile, 20)], channel_start_cycle[faulty], at, at + 4));
    end
    wait_cycles(20);

    // Y will be dropped, so the scoreboard takes it back before A's DONE
    channel_state[faulty] = CHANNEL_FREE;
    channel_starts[faulty]--;
    dma_done(channel_id(tile, 21));
    wait_armed(second, 200);
    wait_cycles(40);
    reg_read(REG_ERROR_STATUS, error_status);
    reg_read(REG_ERROR_CHANNEL, error_channel);
    if (error_status != 32'h0000_0004 || error_channel != 32'(faulty) || channel_state[older] != CHANNEL_STARTED) begin
      fail($sformatf("dropped younger channel: Y (%h) not dropped ahead of O, ERROR_STATUS %h ERROR_CHANNEL %h, O %0s",
                     faulty, error_status, error_channel, channel_state[older] == CHANNEL_STARTED ? "queued" : "armed"));
    end
    if (channel_arms[faulty] != 0) begin
      fail($sformatf("dropped younger channel: channel %h, whose descriptor fails parity, was ARMED", faulty));
    end
    check_parked(tile, 0, 1, "dropped younger channel: load into O's region once Y is dropped and O still queued");
    reg_write(REG_ERROR_STATUS, 32'h0000_001F);

    // O armed, then done
    dma_done(channel_id(tile, 22));
    wait_armed(older, 200);
    wait_cycles(20);
    check_parked(tile, 0, 1, "dropped younger channel: load into O's region while O is armed");
    dma_done(older);
    drain(40, "dropped younger channel: load into O's region after O's DONE");
    if (last_local_cycle[tile * PORTS] <= channel_done_cycle[older]) begin
      fail($sformatf("dropped younger channel: load into O's region reached the local store at cycle %0d, before O's DONE at %0d",
                     last_local_cycle[tile * PORTS], channel_done_cycle[older]));
    end
    $display("dropped younger channel: Y started at %0d and dropped, A ARMED at %0d, O ARMED at %0d and done at %0d, load at the local store at %0d",
             channel_start_cycle[faulty], channel_armed_cycle[second], channel_armed_cycle[older], channel_done_cycle[older],
             last_local_cycle[tile * PORTS]);
    release_all_channels(2000);
  endtask

  // UNCOVER AFTER A DROPPED CHANNEL
  // Needs the same label fault as above. After a core reset, channel Y (tile 2's channel 57) queued
  // alone behind twenty armed channels opens the older generation with label 1, so it is dropped as
  // soon as it is read ahead. Tile 2 then receives COVER and UNCOVER with no update between them, and
  // a load in Y's region, parked by the cover, must reach the local store within UNCOVER_PASS_CYCLES
  // of Y's START.
  localparam int UNCOVER_PASS_CYCLES = 100;
  localparam int UNCOVER_LOAD_OFFSET = 6;   // load taken this many cycles after Y's START

  task automatic case_uncover_after_drop();
    int tile;
    int faulty;                         // Y
    int index;
    int unsigned at;
    logic [25:0] region;
    logic [31:0] error_status;
    logic [31:0] error_channel;

    if (!label_fault_injected()) begin
      $display("uncover after a dropped channel: not run, the run injects no stuck-at 0 on a label bit of region table word %0d",
               LABEL_FAULT_ADDR);
      return;
    end
    setup_functional();
    tile = 2;
    index = tile * PORTS;
    faulty = channel_id(tile, 57);
    for (int c = 20; c < 20 + GUARD_ENTRIES; c++) begin
      dma_start(channel_id(tile, c), c % 2, 26'h000_7000 + 26'(c * 16), 26'h000_700F + 26'(c * 16));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 500);
    wait_dma_idle(200);

    // Y queued alone and dropped
    region = WINDOW_LOW + 26'h700;
    @(negedge clk);
    at = cycle + 2;
    dma_start(faulty, 1'b1, region, region + 26'hF, at);
    send(tile, 0, granule_address(region + 26'h4), OP_LOAD, at + UNCOVER_LOAD_OFFSET);
    wait_dma_idle(50);
    if (channel_start_cycle[faulty] != at) begin
      fail($sformatf("uncover after a dropped channel: START of Y taken at %0d, expected %0d", channel_start_cycle[faulty], at));
    end
    channel_state[faulty] = CHANNEL_FREE;
    channel_starts[faulty]--;
    while ((expected_local[index].size() != 0 || test_stimulus[index].size() != 0 || presenting[index])
           && cycle < at + UNCOVER_PASS_CYCLES) begin
      @(negedge clk);
    end
    if (expected_local[index].size() != 0 || test_stimulus[index].size() != 0 || presenting[index]) begin
      fail($sformatf("uncover after a dropped channel: load into Y's region, taken at cycle %0d, still parked %0d cycles after Y's START at %0d",
                     last_accept_cycle[index], cycle - at, at));
    end
    reg_read(REG_ERROR_STATUS, error_status);
    reg_read(REG_ERROR_CHANNEL, error_channel);
    if (error_status != 32'h0000_0004 || error_channel != 32'(faulty) || channel_arms[faulty] != 0) begin
      fail($sformatf("uncover after a dropped channel: Y (%h) not dropped, ERROR_STATUS %h ERROR_CHANNEL %h, %0d ARMED",
                     faulty, error_status, error_channel, channel_arms[faulty]));
    end
    reg_write(REG_ERROR_STATUS, 32'h0000_001F);
    $display("uncover after a dropped channel: Y started at %0d, load taken at %0d, at the local store at %0d",
             at, last_accept_cycle[index], last_local_cycle[index]);
    release_all_channels(2000);
  endtask

  // RELEASE-ARM UNDER COVER
  // Tile 0 holds twenty armed channels. Z queues alone, then A and O join the younger generation.
  // The DONE that arms Z in a RELEASE-ARM is followed by the narrowing COVER, and loads into O's region
  // taken on the four ports around that RELEASE-ARM must park. The next DONE arms A, while O is still
  // queued in the older generation, so no COVER follows it and the loads must stay parked until O is
  // armed and done.
  localparam int NARROW_PROBE_OFFSET = 3;   // first probe taken this many cycles after the DONE

  task automatic case_release_arm_under_cover();
    int tile;
    int first;                          // Z
    int second;                         // A
    int older;                          // O
    int unsigned at;
    logic [25:0] region;

    setup_functional();
    tile = 0;
    first = channel_id(tile, 8);
    second = channel_id(tile, 10);
    older = channel_id(tile, 12);
    region = WINDOW_LOW + 26'h500;
    for (int c = 20; c < 20 + GUARD_ENTRIES; c++) begin
      dma_start(channel_id(tile, c), c % 2, 26'h000_7000 + 26'(c * 16), 26'h000_700F + 26'(c * 16));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 500);
    wait_dma_idle(200);

    // Z alone, then A and O in the younger generation
    dma_start(first, 1'b1, WINDOW_LOW + 26'h100, WINDOW_LOW + 26'h10F);
    wait_dma_idle(50);
    wait_cycles(20);
    dma_start(second, 1'b1, WINDOW_LOW + 26'h300, WINDOW_LOW + 26'h30F);
    dma_start(older, 1'b1, region, region + 26'hF);
    wait_dma_idle(50);
    wait_cycles(COVER_CYCLES);

    // RELEASE-ARM of Z, then the narrowing COVER
    // The COVER lands one cycle after the RELEASE-ARM, so a cover lost to the RELEASE-ARM is open for
    // a single cycle. The four probes are taken in consecutive cycles to straddle it.
    @(negedge clk);
    at = cycle + 2;
    dma_done(channel_id(tile, 20), at);
    for (int p = 0; p < PORTS; p++) begin
      send(tile, p, granule_address(region + 26'(p)), OP_LOAD, at + NARROW_PROBE_OFFSET + p);
    end
    wait_armed(first, 200);
    if (channel_done_cycle[channel_id(tile, 20)] != at) begin
      fail($sformatf("release-arm under cover: DONE taken at %0d, expected %0d", channel_done_cycle[channel_id(tile, 20)], at));
    end
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      check_parked(tile, p, 1, "release-arm under cover: load into O's region after Z's RELEASE-ARM");
    end

    // RELEASE-ARM of A with O still queued
    dma_done(channel_id(tile, 21));
    wait_armed(second, 200);
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      check_parked(tile, p, 1, "release-arm under cover: load into O's region after A's RELEASE-ARM");
    end

    // O armed, then done
    dma_done(channel_id(tile, 22));
    wait_armed(older, 200);
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      check_parked(tile, p, 1, "release-arm under cover: load into O's region while O is armed");
    end
    dma_done(older);
    drain(60, "release-arm under cover: loads into O's region after O's DONE");
    for (int p = 0; p < PORTS; p++) begin
      if (last_local_cycle[tile * PORTS + p] <= channel_done_cycle[older]) begin
        fail($sformatf("release-arm under cover: load of port %0d.%0d into O's region reached the local store at cycle %0d, before O's DONE at %0d",
                       tile, p, last_local_cycle[tile * PORTS + p], channel_done_cycle[older]));
      end
    end
    $display("release-arm under cover: DONE at %0d, Z ARMED at %0d, A ARMED at %0d, O ARMED at %0d and done at %0d, loads at the local store at %0d",
             at, channel_armed_cycle[first], channel_armed_cycle[second], channel_armed_cycle[older], channel_done_cycle[older],
             last_local_cycle[tile * PORTS]);
    release_all_channels(2000);
  endtask

  // SECOND ARM BEHIND A FULL QUEUE
  // Port 0 of tile 5 holds four loads parked on channel A, a fifth in its skid register and a store at
  // its input. Channel B starts on the same region while A is armed, and A's DONE follows one to five
  // cycles later. B must be ARMED, because parked and waiting accesses do not hold the acknowledge, and
  // every access must reach the local store in order after B's DONE.
  task automatic case_second_arm_behind_full_queue();
    int tile;
    int index;
    int first;
    int second;
    int unsigned at;
    logic [25:0] region;

    tile = 5;
    index = tile * PORTS;
    region = 26'h000_5C00;
    for (int k = 0; k <= 4; k++) begin
      first = channel_id(tile, 2 * k);
      second = channel_id(tile, 2 * k + 1);
      dma_start(first, 1'b1, region, region + 26'd15);
      wait_armed(first, 300);
      for (int j = 0; j < 6; j++) begin
        send(tile, 0, granule_address(region + 26'(j)) | 32'(k * 4), j == 5 ? OP_STORE : OP_LOAD);
      end
      send(tile, 1, granule_address(region + 26'd8), OP_STORE);
      wait_cycles(30);
      check_parked(tile, 0, 6, $sformatf("second arm k=%0d: four parked loads, one in the skid register, one at the input", k));
      if (cluster_req_ready[index]) begin
        fail($sformatf("second arm k=%0d: port 5.0 ready with a full replay queue and a load in its skid register", k));
      end
      @(negedge clk);
      at = cycle + 2;
      dma_start(second, 1'b1, region, region + 26'd15, at);
      dma_done(first, at + 1 + 32'(k));
      wait_armed(second, 100);
      if (channel_start_cycle[second] != at || channel_done_cycle[first] != at + 1 + 32'(k)) begin
        fail($sformatf("second arm k=%0d: START at cycle %0d and DONE at %0d, planned %0d and %0d", k, channel_start_cycle[second],
                       channel_done_cycle[first], at, at + 1 + k));
      end
      if (channel_state[second] != CHANNEL_ARMED) begin
        fail($sformatf("second arm k=%0d: channel %h on the region of a full replay queue not ARMED within 100 cycles; the held accesses block its acknowledge",
                       k, second));
      end
      wait_cycles(20);
      check_parked(tile, 0, 6, $sformatf("second arm k=%0d: accesses held while the second channel is armed", k));
      dma_done(second);
      while (channel_state[second] != CHANNEL_FREE) begin
        @(negedge clk);
      end
      drain(60, $sformatf("second arm k=%0d: accesses of the full port, 60 cycles after the second DONE", k));
      if (last_local_cycle[index] <= channel_done_cycle[second]) begin
        fail($sformatf("second arm k=%0d: port 5.0 reached the local store at cycle %0d, before the second DONE at %0d", k,
                       last_local_cycle[index], channel_done_cycle[second]));
      end
      $display("second arm k=%0d: START at %0d, first DONE at %0d, ARMED at %0d, second DONE at %0d, last access at the local store at %0d", k,
               channel_start_cycle[second], channel_done_cycle[first], channel_armed_cycle[second], channel_done_cycle[second],
               last_local_cycle[index]);
    end
  endtask

  // ORDER-ONLY PARK AFTER A RELEASE
  // Load A of port 6.0 is parked on channel X. The RELEASE of channel Y replays A, which stalls again,
  // and load N to a free address is parked behind A for order only. A DONE taken at edge d has its
  // RELEASE in the tile's update register in the cycle up to edge d + 5, and a load taken at edge h is
  // at T2 in the cycle up to edge h + 3. N is therefore taken at d + 3 + gap, so that gap 0 decides it
  // in the cycle after the RELEASE, while A's replay is starting. X's DONE follows Y's by 40 cycles,
  // once N is parked, or by three to eight, while N may still be on its way to the queue. Once X's
  // DONE lets A pass, N must follow without any further RELEASE.
  task automatic case_order_park_after_release();
    int tile;
    int index;
    int x;
    int y;
    int x_after;
    int unsigned at;
    int unsigned taken;
    logic [25:0] region;
    logic [25:0] other;

    tile = 6;
    index = tile * PORTS;
    region = 26'h000_5D00;
    other = 26'h000_5E00;
    for (int gap = 0; gap <= 6; gap++) begin
      for (int round = 0; round < 7; round++) begin
        x_after = round == 0 ? 40 : round + 2;
        x = channel_id(tile, 2 * round);
        y = x + 1;
        dma_start(x, 1'b1, region, region + 26'd15);
        dma_start(y, 1'b1, other, other + 26'd15);
        wait_armed(x, 300);
        wait_armed(y, 300);
        send(tile, 0, granule_address(region + 26'(gap)), OP_LOAD);
        wait_cycles(30);
        check_parked(tile, 0, 1, $sformatf("order-only park, gap %0d: load A on channel X", gap));
        @(negedge clk);
        at = cycle + 2;
        taken = at + 3 + 32'(gap);
        dma_done(y, at);
        dma_done(x, at + 32'(x_after));
        send(tile, 0, granule_address(26'h000_5F00 + 26'(gap)), OP_LOAD, taken);
        if (round == 0) begin
          wait_until(at + 32'(x_after) - 1);
          check_parked(tile, 0, 2, $sformatf("order-only park, gap %0d: A stalled again and N behind it", gap));
        end
        while (channel_state[x] != CHANNEL_FREE || cycle <= taken) begin
          @(negedge clk);
        end
        if (channel_done_cycle[y] != at || last_accept_cycle[index] != taken || channel_done_cycle[x] != at + 32'(x_after)) begin
          fail($sformatf("order-only park, gap %0d: DONEs of Y and X at cycles %0d and %0d, load N taken at %0d, planned %0d, %0d and %0d",
                         gap, channel_done_cycle[y], channel_done_cycle[x], last_accept_cycle[index], at, at + x_after, taken));
        end
        drain(40, $sformatf("order-only park, gap %0d, X's DONE %0d cycles after Y's: A and N, 40 cycles after the DONE of X", gap, x_after));
      end
    end
  endtask

  // ORDER PAST A DIRECTORY-ONLY ACCESS
  // Each port of tile 4 holds one access parked on an inbound transfer. An evict or an invalidate
  // acknowledge then passes it to the directory, and a load to a free address follows. The queue
  // holds one entry that is not leaving, so the load must park behind it and reach the local store
  // only after the DONE, in order.
  task automatic check_order_past_directory_only();
    int tile;
    int channel;
    logic [25:0] region;

    tile = 4;
    channel = channel_id(tile, 62);
    region = 26'h000_4300;
    dma_start(channel, 1'b1, region, region + 26'd15);
    wait_armed(channel, 300);
    for (int p = 0; p < ports_per_tile; p++) begin
      send(tile, p, granule_address(region + 26'(p)), p % 2 == 0 ? OP_LOAD : OP_STORE);
    end
    wait_cycles(30);
    for (int p = 0; p < ports_per_tile; p++) begin
      check_parked(tile, p, 1, "order past a directory-only access: the access on the inbound transfer");
      send(tile, p, cluster_line_address(tile, p), p < 2 ? OP_EVICT : OP_INV_ACK);
      send(tile, p, granule_address(26'h000_4880 + 26'(p)), OP_LOAD);
    end
    wait_cycles(30);
    for (int p = 0; p < ports_per_tile; p++) begin
      check_parked(tile, p, 2, $sformatf("order past %0s: the load behind the parked access",
                                         p < 2 ? "an evict" : "an invalidate acknowledge"));
    end
    dma_done(channel);
    while (channel_state[channel] != CHANNEL_FREE) begin
      @(negedge clk);
    end
    drain(40, "order past a directory-only access, 40 cycles after the DONE");
  endtask

  // EVICTION HANDS SHARERS BACK
  // Clusters 1 and 2 share line L, which then leaves as the victim of its set, handing both back to
  // the home in its eviction flit. Cluster 3 reads L shared and then exclusive, and clusters 1 and 2
  // must be invalidated before cluster 3 holds L exclusive.
  task automatic case_evict_hands_back_sharers();
    logic [25:0] line;
    int unsigned start;

    line = 26'h010_0037;
    send(1, 0, granule_address(line), OP_LOAD);
    drain(400, "evicted sharers: line L shared by cluster 1");
    send(2, 0, granule_address(line), OP_LOAD);
    drain(400, "evicted sharers: line L shared by cluster 2");
    for (int k = 0; k < 8 && !evict_flit_cycle_of.exists(line); k++) begin
      send(4 + k % 4, 0, granule_address(26'h011_0037 + 26'(k) * 26'h100), OP_LOAD);
      drain(400, $sformatf("evicted sharers: line %0d of L's set", k));
    end
    if (!evict_flit_cycle_of.exists(line) || evict_sharers_of[line] != 8'h06) begin
      fail($sformatf("evicted sharers: no eviction flit of line %h with sharer vector 06 after eight further lines of its set", line));
    end
    send(3, 0, granule_address(line), OP_LOAD);
    drain(600, "evicted sharers: load of L by cluster 3");
    @(negedge clk);
    start = cycle;
    send(3, 0, granule_address(line), OP_STORE);
    drain(600, "evicted sharers: store of L by cluster 3");
    if (last_exclusive_cycle[3] <= start) begin
      fail("evicted sharers: cluster 3's store of L was not granted exclusive");
    end
    for (int t = 1; t <= 2; t++) begin
      if (!logged(t, line, 1)) begin
        fail($sformatf("evicted sharers: cluster %0d, handed back by the eviction flit of line %h, was never invalidated, yet cluster 3 holds the line exclusive since cycle %0d",
                       t, line, last_exclusive_cycle[3]));
      end else if (invalidate_cycle_of[{3'(t), line}] > last_exclusive_cycle[3]) begin
        fail($sformatf("evicted sharers: cluster %0d invalidated at cycle %0d, after cluster 3's grant exclusive of line %h at %0d",
                       t, invalidate_cycle_of[{3'(t), line}], line, last_exclusive_cycle[3]));
      end
    end
    $display("evicted sharers: eviction flit of %h at %0d, invalidates of clusters 1 and 2 at %0d and %0d, grant exclusive to cluster 3 at %0d",
             line, evict_flit_cycle_of.exists(line) ? evict_flit_cycle_of[line] : 0, logged(1, line, 1) ? invalidate_cycle_of[{3'd1, line}] : 0,
             logged(2, line, 1) ? invalidate_cycle_of[{3'd2, line}] : 0, last_exclusive_cycle[3]);
  endtask

  // RECALL PAST FULL PORTS
  // Every port of cluster 3 holds four loads parked on an inbound transfer, a fifth in its skid register
  // and a sixth at its input, and the home recalls line M, which the cluster holds. The DMA engine holds
  // the transfer's DONE back, so recall done must leave without it: the invalidate acknowledge goes on
  // the acknowledge channel, since every request port is closed.
  task automatic case_recall_past_full_ports();
    int tile;
    int channel;
    int unsigned start;
    int unsigned recall_at;
    logic [25:0] line;
    logic [25:0] region;

    tile = 3;
    line = 26'h013_0041;
    region = 26'h000_4400;
    channel = channel_id(tile, 5);
    set_window(tile, WINDOW_LOW, WINDOW_HIGH);
    send(tile, 0, granule_address(line), OP_LOAD);
    drain(400, "recall past full ports: line M shared by cluster 3");
    dma_start(channel, 1'b1, region, region + 26'd63);
    wait_armed(channel, 300);
    for (int p = 0; p < ports_per_tile; p++) begin
      for (int j = 0; j < 6; j++) begin
        send(tile, p, granule_address(region + 26'(p * 8 + j)), OP_LOAD);
      end
    end
    wait_cycles(40);
    for (int p = 0; p < ports_per_tile; p++) begin
      check_parked(tile, p, 6, "recall past full ports: loads on the inbound transfer");
      if (cluster_req_ready[tile * PORTS + p]) begin
        fail($sformatf("recall past full ports: port 3.%0d ready with a full replay queue and a load in its skid register", p));
      end
    end
    inv_ack_port[tile] = INV_ACK_CHANNEL;
    @(negedge clk);
    recall_at = cycle + 1;
    recall_send.push_back(line);
    while (!recall_done_cycle_of.exists(line) && cycle < recall_at + 200) begin
      @(negedge clk);
    end
    if (!recall_done_cycle_of.exists(line)) begin
      fail($sformatf("recall past full ports: no recall done for line %h within 200 cycles of the recall (invalidate %0s, acknowledge %0s); it waits for the DONE of channel %h",
                     line, logged(tile, line, 1) ? "received" : "not received", logged(tile, line, 2) ? "taken" : "not taken", channel));
    end else if (!logged(tile, line, 2) || inv_ack_cycle_of[{3'(tile), line}] > recall_done_cycle_of[line]) begin
      fail("recall past full ports: recall done left before cluster 3's invalidate acknowledge was taken");
    end
    if (channel_state[channel] != CHANNEL_ARMED) begin
      fail("recall past full ports: the transfer ended before the recall was answered");
    end
    for (int p = 0; p < ports_per_tile; p++) begin
      check_parked(tile, p, 6, "recall past full ports: loads held through the recall");
    end
    dma_done(channel);
    drain(400, "recall past full ports: loads after the DONE");
    start = cycle;
    while (recall_open_line.size() != 0 && cycle - start < 200) begin
      @(negedge clk);
    end
    inv_ack_port[tile] = -1;
    if (recall_done_cycle_of.exists(line) && recall_done_cycle_of[line] > channel_done_cycle[channel]) begin
      fail($sformatf("recall past full ports: recall done of line %h at cycle %0d, after the DONE at %0d", line,
                     recall_done_cycle_of[line], channel_done_cycle[channel]));
    end
    $display("recall past full ports: recall at %0d, invalidate at %0d, acknowledge taken at %0d, recall done at %0d, DONE at %0d", recall_at,
             logged(tile, line, 1) ? invalidate_cycle_of[{3'(tile), line}] : 0, logged(tile, line, 2) ? inv_ack_cycle_of[{3'(tile), line}] : 0,
             recall_done_cycle_of.exists(line) ? recall_done_cycle_of[line] : 0, channel_done_cycle[channel]);
  endtask

  // STORE TO A SHARED LINE
  // The block holds a shared line only shared at the home, so a store to it must ask the home for
  // exclusive and be granted only on the home's answer. Misses that the home holds keep the lower
  // request trackers open, so in round k the store takes tracker k. Cluster 2 holds the line, and
  // in odd rounds cluster 3 shares it too and must be invalidated before the request leaves.
  task automatic case_store_to_shared_line();
    logic [25:0] line;
    int unsigned filler;
    int unsigned requests_before;
    int unsigned start;
    int id;

    filler = 0;
    for (int k = 0; k < TRACKERS - 1; k++) begin
      line = 26'h015_0031 + 26'(k) * 26'h100;
      send(2, 0, granule_address(line), OP_LOAD);
      drain(400, $sformatf("store to a shared line, round %0d: load by cluster 2", k));
      if (k % 2 == 1) begin
        send(3, 0, granule_address(line), OP_LOAD);
        drain(400, $sformatf("store to a shared line, round %0d: load by cluster 3", k));
      end

      // lower trackers held open by misses
      home_hold = 1'b1;
      requests_before = home_requests;
      for (int m = 0; m < k; m++) begin
        send(4 + m % 4, m / 4, granule_address(26'h016_0050 + 26'(filler)), OP_LOAD);
        filler++;
      end
      start = cycle;
      while (home_requests - requests_before < k && cycle - start < 400) begin
        @(negedge clk);
      end
      if (home_requests - requests_before != k) begin
        fail($sformatf("store to a shared line, round %0d: %0d of %0d misses reached the home", k, home_requests - requests_before, k));
      end

      // the store waits for the home's exclusive grant
      @(negedge clk);
      start = cycle;
      grant_cycle_of.delete({3'd2, line});
      send(2, 1, granule_address(line), OP_STORE);
      wait_request_flit(line, 200, $sformatf("store to a shared line, round %0d", k));
      id = home_transaction(line);
      if (id >= 0 && !home_exclusive[id]) begin
        fail($sformatf("store to a shared line, round %0d: the home was asked for line %h shared, not exclusive", k, line));
      end
      if (k % 2 == 1 && (!logged(3, line, 2) || inv_ack_cycle_of[{3'd3, line}] > request_flit_cycle_of[line])) begin
        fail($sformatf("store to a shared line, round %0d: request for line %h left before cluster 3's invalidate acknowledge", k, line));
      end
      wait_cycles(40);
      if (logged(2, line, 0)) begin
        fail($sformatf("store to a shared line, round %0d: grant of line %h at cycle %0d, while the home holds its answer", k, line,
                       grant_cycle_of[{3'd2, line}]));
      end
      home_hold = 1'b0;
      drain(600, $sformatf("store to a shared line, round %0d: misses and the store", k));
      if (last_exclusive_cycle[2] <= start) begin
        fail($sformatf("store to a shared line, round %0d: cluster 2's store of line %h was not granted exclusive", k, line));
      end
    end
  endtask

  // ACKNOWLEDGES WITHOUT PORT TRAFFIC
  // Cluster h holds two lines, which cluster h + 1 then stores to. Cluster h answers both invalidates
  // on its acknowledge channel while its ports send nothing, so the second acknowledge finds no port
  // request to take turns with and must still enter the redirect FIFO. Even clusters hold lines in
  // the first round and odd ones in the second, so a holder's tile never stores at the same time.
  task automatic case_acks_without_port_traffic();
    logic [25:0] line [TILES][2];
    int storer;

    for (int round = 0; round < 2; round++) begin
      for (int h = round; h < tile_total; h += 2) begin
        for (int j = 0; j < 2; j++) begin
          line[h][j] = 26'h014_0040 + 26'(h * 2 + j) + 26'(round) * 26'h400;
          send(h, j, granule_address(line[h][j]), OP_LOAD);
        end
      end
      drain(600, $sformatf("acknowledges without port traffic, round %0d: lines of the holders", round));
      for (int h = round; h < tile_total; h += 2) begin
        storer = (h + 1) % TILES;
        inv_ack_port[h] = INV_ACK_CHANNEL;
        for (int j = 0; j < 2; j++) begin
          grant_cycle_of.delete({3'(storer), line[h][j]});
          send(storer, 2 + j, granule_address(line[h][j]), OP_STORE);
        end
      end
      drain(600, $sformatf("acknowledges without port traffic, round %0d: stores to both lines of each holder", round));
      for (int h = round; h < tile_total; h += 2) begin
        storer = (h + 1) % TILES;
        inv_ack_port[h] = -1;
        for (int j = 0; j < 2; j++) begin
          if (!logged(h, line[h][j], 2) || !logged(storer, line[h][j], 0)) begin
            fail($sformatf("acknowledges without port traffic: line %h of cluster %0d, acknowledge %0s, store of cluster %0d %0s",
                           line[h][j], h, logged(h, line[h][j], 2) ? "taken" : "not taken", storer,
                           logged(storer, line[h][j], 0) ? "granted" : "not granted"));
          end
        end
      end
    end
  endtask

  // EVICT AND RELOAD OF ONE LINE
  // Cluster 0 evicts line L and loads it again two cycles later on port 1. The evict is held in the
  // tile, behind port 0's full output buffer or behind evicts of other lines on a full redirect FIFO,
  // while the load may reach the directory first. Once the load is granted, cluster 0 holds L, so
  // cluster 1's later store must invalidate cluster 0 before its grant exclusive.
  // Three further parts load L where the evict count is easiest to lose. In one, port 2 holds an
  // evict of line M and then the evict of L behind its full output buffer, so port 1 counts two
  // evicts of port 2 for the load. In another the load parks behind a parked access of port 1 and is
  // replayed after a DONE that comes while the evict still waits. In the last the load is taken on
  // port 0 while the acknowledge channel holds two evicts, the second of them the evict of L.
  function automatic logic [25:0] busy_line(int tile, int port);
    return 26'h018_0010 + 26'(tile * PORTS + port);
  endfunction

  task automatic hold_busy_lines();
    for (int t = 2; t < tile_total; t++) begin
      for (int p = 0; p < ports_per_tile; p++) begin
        send(t, p, granule_address(busy_line(t, p)), OP_LOAD);
      end
    end
    drain(1000, "evict order: lines of the busy clusters");
  endtask

  // directory hits from clusters 2 to 7
  function automatic void keep_directory_busy(int count);
    for (int t = 2; t < tile_total; t++) begin
      for (int p = 0; p < ports_per_tile; p++) begin
        for (int k = 0; k < count; k++) begin
          send(t, p, granule_address(busy_line(t, p)), OP_LOAD);
        end
      end
    end
  endfunction

  task automatic wait_evict_taken(logic [25:0] line, int unsigned timeout, string what, output int unsigned taken);
    int unsigned start;
    start = cycle;
    while (!evict_cycle_of.exists({3'd0, line}) && cycle - start < timeout) begin
      @(negedge clk);
    end
    taken = evict_cycle_of.exists({3'd0, line}) ? evict_cycle_of[{3'd0, line}] : 0;
    if (taken == 0) begin
      fail($sformatf("%0s: evict of line %h not taken within %0d cycles", what, line, timeout));
    end
  endtask

  task automatic check_store_after_reload(logic [25:0] line, int unsigned evict_at, string what);
    int unsigned start;
    int unsigned load_grant;
    int unsigned store_grant;

    start = cycle;
    while (!logged(0, line, 0) && cycle - start < 1500) begin
      @(negedge clk);
    end
    drain(1500, $sformatf("%0s: evict, load and busy traffic", what));
    if (!logged(0, line, 0)) begin
      fail($sformatf("%0s: cluster 0's load of line %h never granted", what, line));
      return;
    end
    load_grant = grant_cycle_of[{3'd0, line}];
    send(1, 0, granule_address(line), OP_STORE);
    drain(800, $sformatf("%0s: store of cluster 1", what));
    if (!logged(1, line, 0)) begin
      fail($sformatf("%0s: cluster 1's store of line %h never granted", what, line));
      return;
    end
    store_grant = grant_cycle_of[{3'd1, line}];
    if (!logged(0, line, 1) || invalidate_cycle_of[{3'd0, line}] < load_grant) begin
      fail($sformatf("%0s: cluster 0 holds line %h since its grant shared at cycle %0d (evict taken at %0d), yet cluster 1 received grant exclusive at %0d and cluster 0 was never invalidated",
                     what, line, load_grant, evict_at, store_grant));
    end else if (invalidate_cycle_of[{3'd0, line}] > store_grant) begin
      fail($sformatf("%0s: cluster 0 invalidated of line %h at cycle %0d, after cluster 1's grant exclusive at %0d",
                     what, line, invalidate_cycle_of[{3'd0, line}], store_grant));
    end
    $display("%0s: evict of %h taken at %0d, load granted at %0d, invalidate of cluster 0 at %0d, grant exclusive to cluster 1 at %0d",
             what, line, evict_at, load_grant, logged(0, line, 1) ? invalidate_cycle_of[{3'd0, line}] : 0, store_grant);
  endtask

  // Cluster 0 shares L and the filler lines after it, then evicts the fillers and L on its
  // acknowledge channel while the other clusters keep the directory busy, so L's evict waits there.
  task automatic evict_behind_fillers(logic [25:0] line, int fillers, string what, output int unsigned evict_at);
    send(0, 0, granule_address(line), OP_LOAD);
    for (int f = 0; f < fillers; f++) begin
      send(0, 1 + f % 3, granule_address(line + 26'h20 + 26'(f)), OP_LOAD);
    end
    drain(800, $sformatf("%0s: lines of cluster 0", what));
    keep_directory_busy(12);
    wait_cycles(12);
    grant_cycle_of.delete({3'd0, line});
    invalidate_cycle_of.delete({3'd0, line});
    for (int f = 0; f < fillers; f++) begin
      send_ack(0, line + 26'h20 + 26'(f), ACK_EVICT);
    end
    send_ack(0, line, ACK_EVICT);
    wait_evict_taken(line, 300, what, evict_at);
  endtask

  task automatic test_evict_order();
    int unsigned evict_at;
    logic [25:0] line;
    logic [25:0] filler;
    logic [25:0] region;
    int channel;
    int two_held_rounds;
    bit two_held;
    string what;

    setup_functional();
    hold_busy_lines();

    // evict held behind port 0's full output buffer
    line = 26'h019_0043;
    what = "evict order on port 0";
    send(0, 0, granule_address(line), OP_LOAD);
    drain(400, $sformatf("%0s: line L shared by cluster 0", what));
    local_low_from[0] = 0;
    local_low_until[0] = 32'hFFFF_FFFF;
    for (int k = 0; k < 4; k++) begin
      send(0, 0, granule_address(WINDOW_LOW + 26'(k)), OP_LOAD);
    end
    wait_cycles(20);
    keep_directory_busy(8);
    wait_cycles(10);
    grant_cycle_of.delete({3'd0, line});
    invalidate_cycle_of.delete({3'd0, line});
    send(0, 0, granule_address(line), OP_EVICT);
    wait_evict_taken(line, 100, what, evict_at);
    local_low_until[0] = evict_at + 42;
    send(0, 1, granule_address(line), OP_LOAD, evict_at + 2);
    check_store_after_reload(line, evict_at, what);

    // two evicts held on port 2, the second of L, as the load of L enters port 1
    line = 26'h019_0047;
    filler = 26'h019_0049;
    what = "evict order on port 2, two evicts held";
    send(0, 2, granule_address(line), OP_LOAD);
    send(0, 2, granule_address(filler), OP_LOAD);
    drain(400, $sformatf("%0s: lines L and M shared by cluster 0", what));
    local_low_from[2] = 0;
    local_low_until[2] = 32'hFFFF_FFFF;
    for (int k = 0; k < 4; k++) begin
      send(0, 2, granule_address(WINDOW_LOW + 26'(k)), OP_LOAD);
    end
    wait_cycles(20);
    grant_cycle_of.delete({3'd0, line});
    invalidate_cycle_of.delete({3'd0, line});
    send(0, 2, granule_address(filler), OP_EVICT);
    send(0, 2, granule_address(line), OP_EVICT);
    wait_evict_taken(line, 100, what, evict_at);
    if (!evict_cycle_of.exists({3'd0, filler}) || evict_cycle_of[{3'd0, filler}] >= evict_at) begin
      fail($sformatf("%0s: evict of M not taken ahead of the evict of L at cycle %0d", what, evict_at));
    end
    local_low_until[2] = evict_at + 42;
    send(0, 1, granule_address(line), OP_LOAD, evict_at + 2);
    check_store_after_reload(line, evict_at, what);

    // evict held on the acknowledge channel behind evicts of other lines
    for (int round = 0; round < 3; round++) begin
      line = 26'h019_0051 + 26'(round) * 26'h100;
      what = $sformatf("evict order on the acknowledge channel, %0d evicts ahead", 6 + round * 5);
      evict_behind_fillers(line, 6 + round * 5, what, evict_at);
      send(0, 1, granule_address(line), OP_LOAD, evict_at + 2);
      check_store_after_reload(line, evict_at, what);
    end

    // evict held on port 0 while the load of L parks on port 1
    line = 26'h019_0445;
    what = "evict order through a parked load";
    channel = channel_id(0, 0);
    region = WINDOW_LOW + 26'h40;
    send(0, 0, granule_address(line), OP_LOAD);
    drain(400, $sformatf("%0s: line L shared by cluster 0", what));
    dma_start(channel, 1'b1, region, region + 26'h3);
    wait_armed(channel, 300);
    send(0, 1, granule_address(region), OP_LOAD);
    wait_cycles(20);
    check_parked(0, 1, 1, $sformatf("%0s: load on the inbound region", what));
    local_low_from[0] = 0;
    local_low_until[0] = 32'hFFFF_FFFF;
    for (int k = 0; k < 4; k++) begin
      send(0, 0, granule_address(WINDOW_LOW + 26'(k)), OP_LOAD);
    end
    wait_cycles(20);
    grant_cycle_of.delete({3'd0, line});
    invalidate_cycle_of.delete({3'd0, line});
    send(0, 0, granule_address(line), OP_EVICT);
    wait_evict_taken(line, 100, what, evict_at);
    local_low_until[0] = evict_at + 60;
    send(0, 1, granule_address(line), OP_LOAD, evict_at + 2);
    dma_done(channel, evict_at + 12);
    check_store_after_reload(line, evict_at, what);

    // two evicts on the acknowledge channel, the second of L, as the load of L enters port 0
    two_held_rounds = 0;
    for (int round = 0; round < 4; round++) begin
      line = 26'h019_0655 + 26'(round) * 26'h104;
      what = $sformatf("evict order on the acknowledge channel, load on port 0, %0d evicts ahead", 6 + round * 3);
      evict_behind_fillers(line, 6 + round * 3, what, evict_at);
      send(0, 0, granule_address(line), OP_LOAD, evict_at + 2);

      // A low cluster_ack_ready means a full skid register, so both evicts are still held.
      two_held = 1'b1;
      while (last_accept_cycle[0] < evict_at + 2 && cycle < evict_at + 100) begin
        two_held = two_held && !cluster_ack_ready[0];
        @(negedge clk);
      end
      two_held = two_held && !cluster_ack_ready[0];
      if (two_held) begin
        two_held_rounds++;
      end
      $display("%0s: load of L taken at %0d with the acknowledge channel %0s", what, last_accept_cycle[0],
               two_held ? "holding two evicts" : "no longer full");
      check_store_after_reload(line, evict_at, what);
    end
    if (two_held_rounds == 0) begin
      fail("evict order on the acknowledge channel, load on port 0: in no round was the load taken while the channel held two evicts");
    end
  endtask

  // COVER LIVENESS
  // Tile 3 holds twenty armed channels, and two queued channels at window lines 0x800 and 0x0F0
  // stretch the cover over a load at 0x400, which lies in no region. Every 100 cycles the DMA engine
  // ends the oldest armed channel and starts a new one-line channel in the cover, so one channel is
  // always queued. The load must leave within COVER_LEAVE_CYCLES of the first DONE that arms one of
  // the two straddling channels. Loads sent into freshly queued regions must stay parked until their
  // own channel's DONE.
  localparam int COVER_LEAVE_CYCLES = 3000;
  localparam int COVER_PATTERN_CYCLES = 15000;

  task automatic test_cover_liveness();
    int tile;
    int index;
    int low;
    int high;
    int armed_pick;
    int free_pick;
    int next_free;
    int starts;
    int probes;
    int probe_channel [PORTS];
    int unsigned probe_taken [PORTS];
    int unsigned load_at;
    int unsigned pattern_start;
    int unsigned bound_from;
    int unsigned left_at;
    int unsigned last_done;
    int unsigned straddle_armed;
    logic [25:0] offset;

    tile = 3;
    index = tile * PORTS;
    setup_functional();
    for (int c = 0; c < GUARD_ENTRIES; c++) begin
      dma_start(channel_id(tile, c), 1'b1, WINDOW_LOW + 26'h100 + 26'(c * 4), WINDOW_LOW + 26'h100 + 26'(c * 4));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 1000);
    wait_dma_idle(200);

    // two queued channels on either side of the load
    low = channel_id(tile, GUARD_ENTRIES + 1);
    high = channel_id(tile, GUARD_ENTRIES);
    dma_start(high, 1'b1, WINDOW_LOW + 26'h800, WINDOW_LOW + 26'h800);
    dma_start(low, 1'b1, WINDOW_LOW + 26'h0F0, WINDOW_LOW + 26'h0F0);
    wait_dma_idle(50);
    wait_cycles(COVER_CYCLES);
    send(tile, 0, granule_address(WINDOW_LOW + 26'h400), OP_LOAD);
    while (last_accept_cycle[index] == 0 || presenting[index]) begin
      @(negedge clk);
    end
    load_at = last_accept_cycle[index];

    // DMA pattern
    for (int p = 0; p < PORTS; p++) begin
      probe_channel[p] = -1;
      probe_taken[p] = 0;
    end
    pattern_start = cycle;
    bound_from = 0;
    straddle_armed = 0;
    left_at = 0;
    last_done = 0;
    next_free = GUARD_ENTRIES + 2;
    starts = 0;
    probes = 0;
    while (cycle < pattern_start + COVER_PATTERN_CYCLES && (left_at == 0 || probe_channel[1] >= 0 || probe_channel[2] >= 0
                                                           || probe_channel[3] >= 0)) begin
      armed_pick = -1;
      for (int c = 0; c < channels_per_tile; c++) begin
        if (channel_state[channel_id(tile, c)] == CHANNEL_ARMED && !channel_done_queued[channel_id(tile, c)]
            && (armed_pick < 0 || channel_armed_cycle[channel_id(tile, c)] < channel_armed_cycle[armed_pick])) begin
          armed_pick = channel_id(tile, c);
        end
      end
      if (armed_pick >= 0) begin
        dma_done(armed_pick);
      end
      free_pick = -1;
      for (int k = 0; k < channels_per_tile && free_pick < 0; k++) begin
        if (channel_state[channel_id(tile, (next_free + k) % 64)] == CHANNEL_FREE
            && !channel_start_queued[channel_id(tile, (next_free + k) % 64)]) begin
          free_pick = channel_id(tile, (next_free + k) % 64);
          next_free = (next_free + k + 1) % 64;
        end
      end
      offset = 26'h180 + 26'((starts * 28) % 1600);
      if (offset >= 26'h3F8 && offset <= 26'h408) begin
        offset = offset + 26'h20;
      end
      if (free_pick >= 0) begin
        dma_start(free_pick, 1'b1, WINDOW_LOW + offset, WINDOW_LOW + offset, cycle + 2);
        starts++;
      end
      wait_cycles(20);

      // a load into a queued region, one at a time on ports 1 to 3
      if (free_pick >= 0 && channel_state[free_pick] == CHANNEL_STARTED && starts % 25 == 1 && probes < PORTS - 1) begin
        probes++;
        probe_channel[probes] = free_pick;
        send(tile, probes, granule_address(WINDOW_LOW + offset), OP_LOAD);
      end
      wait_cycles(80);
      if (armed_pick >= 0 && channel_state[armed_pick] == CHANNEL_FREE) begin
        last_done = channel_done_cycle[armed_pick];
      end
      if (bound_from == 0 && (channel_state[low] == CHANNEL_ARMED || channel_state[high] == CHANNEL_ARMED)) begin
        bound_from = last_done;
        straddle_armed = channel_armed_cycle[channel_state[low] == CHANNEL_ARMED ? low : high];
      end
      if (expected_local[index].size() == 0 && !presenting[index]) begin
        left_at = last_local_cycle[index];
      end
      for (int p = 1; p < PORTS; p++) begin
        if (probe_channel[p] >= 0 && probe_taken[p] == 0 && last_accept_cycle[index + p] != 0) begin
          probe_taken[p] = last_accept_cycle[index + p];
        end
        if (probe_channel[p] >= 0 && expected_local[index + p].size() == 0 && !presenting[index + p] && probe_taken[p] != 0) begin
          if (channel_state[probe_channel[p]] != CHANNEL_FREE || channel_done_cycle[probe_channel[p]] < probe_taken[p]
              || last_local_cycle[index + p] <= channel_done_cycle[probe_channel[p]]) begin
            fail($sformatf("cover liveness: load into the region of queued channel %h, taken at cycle %0d, reached the local store at %0d before the channel's DONE",
                           probe_channel[p], probe_taken[p], last_local_cycle[index + p]));
          end
          probe_channel[p] = -1;
        end
      end
    end

    $display("cover liveness: load taken at %0d, first straddling channel ARMED at %0d, bound from the DONE at %0d, %0d STARTs, %0d loads into queued regions, load %0s",
             load_at, straddle_armed, bound_from, starts, probes,
             left_at != 0 ? $sformatf("at the local store at %0d", left_at) : "still parked");
    if (bound_from == 0) begin
      fail("cover liveness: neither straddling queued channel was ARMED by the DMA pattern");
    end else if (left_at == 0) begin
      fail($sformatf("cover liveness: load of window line 0x400, in no pending region, still parked %0d cycles after the DONE at cycle %0d that armed a straddling channel, bound %0d; %0d transfers started while a channel of tile 3 stayed queued",
                     cycle - bound_from, bound_from, COVER_LEAVE_CYCLES, starts));
    end else if (left_at > bound_from + COVER_LEAVE_CYCLES) begin
      fail($sformatf("cover liveness: load of window line 0x400 reached the local store %0d cycles after the DONE at cycle %0d that armed a straddling channel, bound %0d",
                     left_at - bound_from, bound_from, COVER_LEAVE_CYCLES));
    end
    if (probes == 0) begin
      fail("cover liveness: no load was sent into a queued region");
    end
    release_all_channels(20000);
    drain(400, "cover liveness: loads after every channel is done");
  endtask

  // COVER GENERATIONS
  // Tile 6 holds twenty armed channels and queues four more at window lines 0x200, 0x600, 0x180 and
  // 0x700, so both generations straddle a load at 0x400, which lies in no region. Every 100 cycles
  // the DMA engine queues one line below the load and one above it and ends the two oldest armed
  // channels, so four channels stay queued and every generation has a region on either side of the
  // load. The load must reach the local store within GENERATIONS_DONES DONEs of tile 6 after it was
  // taken, two laps of the search for queued channels. Every fifth step, four loads into a new region
  // fill the replay queue of one of ports 1 to 3. Two such groups are sent before the step's DONEs,
  // the next two as the DONEs go out, and so on. Each group must stay parked until its channel's DONE
  // and then leave together.
  localparam int GENERATIONS_DONES = 128;
  localparam int GENERATIONS_STEP = 100;
  localparam int GENERATIONS_PATTERN_CYCLES = 15900;
  localparam int GENERATIONS_PROBES = 8;
  localparam int GENERATIONS_BURST = 4;

  // The DONEs of a step wait 40 cycles, so the early loads into a new region are taken before the
  // narrowing that those DONEs can bring, while their channel is still in the younger generation.
  localparam int GENERATIONS_DONE_DELAY = 40;

  // The margin runs from the last counted DONE to the local store. The DONE's update is on the tile's
  // bus 4 cycles after the DONE is taken. A successor that is not read ahead yet takes up to 20 more
  // (8 for the search, 8 for a read slot, 3 to read and check it, 1 for its ARM), and the narrowing
  // COVER follows 1 cycle later. The tile's update register adds 1 and the replay pass with the
  // output buffer 8. That is 34 cycles, rounded up to 40.
  localparam int GENERATIONS_MARGIN = 40;

  // One replay pass decides the four loads back to back, so they reach the local store in
  // consecutive cycles. Two cycles are spare.
  localparam int GENERATIONS_BURST_SPREAD = GENERATIONS_BURST + 2;

  function automatic string queued_extent(int tile);
    int count;
    logic [25:0] low;
    logic [25:0] high;
    count = 0;
    low = '1;
    high = '0;
    for (int c = 0; c < channels_per_tile; c++) begin
      if (channel_state[channel_id(tile, c)] == CHANNEL_STARTED) begin
        count++;
        if (channel_base[channel_id(tile, c)] < low) begin
          low = channel_base[channel_id(tile, c)];
        end
        if (channel_limit[channel_id(tile, c)] > high) begin
          high = channel_limit[channel_id(tile, c)];
        end
      end
    end
    if (count == 0) begin
      return $sformatf("no channel of tile %0d queued, %0d armed", tile, armed_count[tile]);
    end
    return $sformatf("%0d channels of tile %0d queued over window lines 0x%0h to 0x%0h, %0d armed", count, tile,
                     low - WINDOW_LOW, high - WINDOW_LOW, armed_count[tile]);
  endfunction

  function automatic bit line_shared(int tile, int channel, logic [25:0] line);
    for (int c = 0; c < channels_per_tile; c++) begin
      if (channel_id(tile, c) != channel && channel_state[channel_id(tile, c)] != CHANNEL_FREE
          && line >= channel_base[channel_id(tile, c)] && line <= channel_limit[channel_id(tile, c)]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic test_cover_generations();
    int tile;
    int index;
    int step;
    int starts;
    int probes;
    int port;
    int target;
    int channel;
    int pick [2];
    int next_free;
    int probe_channel [PORTS];
    logic [25:0] probe_line [PORTS];
    int unsigned probe_sent [PORTS];
    int unsigned probe_taken [PORTS];
    int unsigned probe_dones_before [PORTS];
    int unsigned probe_bound [PORTS];
    int unsigned probe_done [PORTS];
    int unsigned probe_first [PORTS];
    logic [25:0] line [2];
    int unsigned load_at;
    int unsigned dones_before;
    int unsigned dones;
    int unsigned bound_at;
    int unsigned left_at;
    int unsigned left_dones;
    bit busy;
    bit stop;

    tile = 6;
    index = tile * PORTS;
    setup_functional();
    for (int c = 0; c < GUARD_ENTRIES; c++) begin
      dma_start(channel_id(tile, c), 1'b1, WINDOW_LOW + 26'h100 + 26'(c * 4), WINDOW_LOW + 26'h100 + 26'(c * 4));
    end
    wait_tile_armed(tile, GUARD_ENTRIES, 1000);
    wait_dma_idle(200);

    // four queued channels on both sides of the load
    dma_start(channel_id(tile, GUARD_ENTRIES), 1'b1, WINDOW_LOW + 26'h200, WINDOW_LOW + 26'h200);
    dma_start(channel_id(tile, GUARD_ENTRIES + 1), 1'b1, WINDOW_LOW + 26'h600, WINDOW_LOW + 26'h600);
    dma_start(channel_id(tile, GUARD_ENTRIES + 2), 1'b1, WINDOW_LOW + 26'h180, WINDOW_LOW + 26'h180);
    dma_start(channel_id(tile, GUARD_ENTRIES + 3), 1'b1, WINDOW_LOW + 26'h700, WINDOW_LOW + 26'h700);
    wait_dma_idle(50);
    wait_cycles(COVER_CYCLES);
    for (int c = GUARD_ENTRIES; c < GUARD_ENTRIES + 4; c++) begin
      if (channel_state[channel_id(tile, c)] != CHANNEL_STARTED) begin
        fail($sformatf("cover generations: channel %h was ARMED beside twenty armed channels, expected it queued", channel_id(tile, c)));
      end
    end
    send(tile, 0, granule_address(WINDOW_LOW + 26'h400), OP_LOAD);
    while (last_accept_cycle[index] == 0 || presenting[index]) begin
      @(negedge clk);
    end
    load_at = last_accept_cycle[index];
    dones_before = tile_dones[tile];

    // DMA pattern
    for (int p = 0; p < PORTS; p++) begin
      probe_channel[p] = -1;
      probe_line[p] = '0;
      probe_sent[p] = 0;
      probe_taken[p] = 0;
      probe_dones_before[p] = 0;
      probe_bound[p] = 0;
      probe_done[p] = 0;
      probe_first[p] = 0;
    end
    next_free = GUARD_ENTRIES + 4;
    step = 0;
    starts = 0;
    probes = 0;
    dones = 0;
    bound_at = 0;
    left_at = 0;
    left_dones = 0;
    stop = 1'b0;
    while (!stop) begin
      line[0] = 26'h0F0 + 26'((step * 44) % 752);
      line[1] = 26'h420 + 26'((step * 60) % 976);
      for (int k = 0; k < 2; k++) begin
        pick[k] = -1;
        for (int n = 0; n < channels_per_tile && pick[k] < 0; n++) begin
          channel = channel_id(tile, (next_free + n) % 64);
          busy = channel_state[channel] != CHANNEL_FREE || channel_start_queued[channel];
          for (int p = 1; p < PORTS; p++) begin
            busy = busy || probe_channel[p] == channel;
          end
          if (!busy) begin
            pick[k] = channel;
            next_free = (next_free + n + 1) % 64;
          end
        end
        if (pick[k] >= 0) begin
          dma_start(pick[k], 1'b1, WINDOW_LOW + line[k], WINDOW_LOW + line[k]);
          starts++;
        end
      end
      for (int k = 0; k < 2; k++) begin
        channel = -1;
        for (int c = 0; c < channels_per_tile; c++) begin
          if (channel_state[channel_id(tile, c)] == CHANNEL_ARMED && !channel_done_queued[channel_id(tile, c)]
              && (channel < 0 || channel_armed_cycle[channel_id(tile, c)] < channel_armed_cycle[channel])) begin
            channel = channel_id(tile, c);
          end
        end
        if (channel >= 0) begin
          dma_done(channel, cycle + GENERATIONS_DONE_DELAY);
        end
      end

      // a region of this step that no other channel holds, for ports 1 to 3 in turn
      port = 0;
      target = -1;
      if (step % 5 == 1 && probes < GENERATIONS_PROBES && probe_channel[1 + probes % 3] < 0) begin
        for (int k = 0; k < 2; k++) begin
          if (target < 0 && pick[(probes + k) % 2] >= 0
              && !line_shared(tile, pick[(probes + k) % 2], WINDOW_LOW + line[(probes + k) % 2])) begin
            target = (probes + k) % 2;
            port = 1 + probes % 3;
          end
        end
      end

      for (int k = 0; k < GENERATIONS_STEP && !stop; k++) begin
        @(negedge clk);
        if (port != 0 && channel_state[pick[target]] == CHANNEL_STARTED && k >= ((probes / 2) % 2) * GENERATIONS_DONE_DELAY
            && cycle >= channel_start_cycle[pick[target]] + COVER_CYCLES) begin
          probe_channel[port] = pick[target];
          probe_line[port] = line[target];
          probe_sent[port] = cycle;
          probe_taken[port] = 0;
          probe_bound[port] = 0;
          probe_done[port] = 0;
          probe_first[port] = 0;
          for (int n = 0; n < GENERATIONS_BURST; n++) begin
            send(tile, port, granule_address(WINDOW_LOW + line[target]) + 32'(n * 16), OP_LOAD);
          end
          probes++;
          port = 0;
        end

        dones = tile_dones[tile] - dones_before;
        if (bound_at == 0 && dones >= GENERATIONS_DONES) begin
          bound_at = cycle;
        end
        if (left_at == 0 && expected_local[index].size() == 0 && !presenting[index]) begin
          left_at = last_local_cycle[index];
          left_dones = dones;
        end

        // loads into queued regions
        for (int p = 1; p < PORTS; p++) begin
          if (probe_channel[p] < 0) begin
            continue;
          end
          if (probe_taken[p] == 0 && last_accept_cycle[index + p] > probe_sent[p]) begin
            probe_taken[p] = last_accept_cycle[index + p];
            probe_dones_before[p] = tile_dones[tile];
          end
          if (probe_taken[p] != 0 && probe_bound[p] == 0 && tile_dones[tile] - probe_dones_before[p] >= GENERATIONS_DONES) begin
            probe_bound[p] = cycle;
          end
          if (probe_done[p] == 0 && probe_taken[p] != 0 && channel_state[probe_channel[p]] == CHANNEL_FREE
              && channel_done_cycle[probe_channel[p]] >= probe_taken[p]) begin
            probe_done[p] = channel_done_cycle[probe_channel[p]];
          end
          if (probe_first[p] == 0 && last_local_cycle[index + p] > probe_sent[p]) begin
            probe_first[p] = last_local_cycle[index + p];
            if (probe_done[p] == 0) begin
              fail($sformatf("cover generations: load of window line 0x%0h into queued channel %h, taken at cycle %0d, reached the local store at %0d before the channel's DONE",
                             probe_line[p], probe_channel[p], probe_taken[p], probe_first[p]));
              probe_channel[p] = -1;
              continue;
            end
          end
          if (probe_taken[p] != 0 && test_stimulus[index + p].size() == 0 && !presenting[index + p]
              && expected_local[index + p].size() == 0) begin
            if (last_local_cycle[index + p] - probe_first[p] >= GENERATIONS_BURST_SPREAD) begin
              fail($sformatf("cover generations: %0d loads of window line 0x%0h on port %0d.%0d reached the local store from cycle %0d to %0d after the DONE at %0d, expected within %0d cycles",
                             GENERATIONS_BURST, probe_line[p], tile, p, probe_first[p], last_local_cycle[index + p], probe_done[p],
                             GENERATIONS_BURST_SPREAD));
            end
            probe_channel[p] = -1;
          end else if (probe_done[p] != 0 && probe_bound[p] != 0
                       && cycle >= (probe_bound[p] > probe_done[p] ? probe_bound[p] : probe_done[p]) + GENERATIONS_MARGIN) begin
            fail($sformatf("cover generations: loads of window line 0x%0h on port %0d.%0d, taken at cycle %0d, still parked after the channel's DONE at %0d and %0d DONEs of tile %0d; %0s",
                           probe_line[p], tile, p, probe_taken[p], probe_done[p], tile_dones[tile] - probe_dones_before[p], tile,
                           queued_extent(tile)));
            probe_channel[p] = -1;
          end
        end

        if (left_at == 0 && bound_at != 0 && cycle >= bound_at + GENERATIONS_MARGIN) begin
          fail($sformatf("cover generations: load of window line 0x400, in no region, taken at cycle %0d, still parked %0d cycles after the %0dth DONE of tile %0d since then (cycle %0d), bound %0d DONEs and %0d cycles; %0s",
                         load_at, cycle - bound_at, GENERATIONS_DONES, tile, bound_at, GENERATIONS_DONES, GENERATIONS_MARGIN,
                         queued_extent(tile)));
          stop = 1'b1;
        end else if (left_at == 0 && cycle >= load_at + GENERATIONS_PATTERN_CYCLES) begin
          fail($sformatf("cover generations: load of window line 0x400, in no region, taken at cycle %0d, still parked %0d cycles later after %0d DONEs of tile %0d; %0s",
                         load_at, cycle - load_at, dones, tile, queued_extent(tile)));
          stop = 1'b1;
        end else if (left_at != 0 && (probes == GENERATIONS_PROBES || cycle >= load_at + GENERATIONS_PATTERN_CYCLES)) begin
          stop = probe_channel[1] < 0 && probe_channel[2] < 0 && probe_channel[3] < 0;
        end
      end
      step++;
    end

    $display("cover generations: load taken at %0d, %0s, %0d STARTs in %0d steps, %0d groups of %0d loads into queued regions",
             load_at, left_at != 0 ? $sformatf("at the local store at %0d after %0d DONEs of tile %0d", left_at, left_dones, tile)
                                   : $sformatf("still parked after %0d DONEs of tile %0d", dones, tile),
             starts, step, probes, GENERATIONS_BURST);
    if (probes == 0) begin
      fail("cover generations: no load was sent into a queued region");
    end
    for (int p = 1; p < PORTS; p++) begin
      local_cycles[index + p].delete();
    end
    log_local = 1'b1;
    release_all_channels(20000);
    drain(400, "cover generations: loads after every channel is done");
    log_local = 1'b0;

    // loads into queued regions that were still parked when the pattern stopped
    for (int p = 1; p < PORTS; p++) begin
      if (probe_channel[p] >= 0 && probe_taken[p] != 0) begin
        if (probe_done[p] == 0) begin
          probe_done[p] = channel_done_cycle[probe_channel[p]];
        end
        if (probe_first[p] == 0 && local_cycles[index + p].size() != 0) begin
          probe_first[p] = local_cycles[index + p][0];
        end
        if (probe_done[p] < probe_taken[p] || probe_first[p] <= probe_done[p]) begin
          fail($sformatf("cover generations: load of window line 0x%0h into queued channel %h, taken at cycle %0d, reached the local store at %0d before the channel's DONE",
                         probe_line[p], probe_channel[p], probe_taken[p], probe_first[p]));
        end
      end
    end
  endtask

  // NARROWING HOLDS THE YOUNGER GENERATION
  // Tile 6 holds twenty armed channels. Channel O queues alone and opens the older generation, then
  // Y0 to Y3 join the younger one, and port p parks one load into Yp's region. DONEs go out one at a
  // time until O is armed, so the first NARROW reaches the tile while the Y channels are still queued.
  // The narrowed cover is the younger box, and every load must stay parked until its channel's DONE.
  // Each round parks exactly one load per port, so four rounds put each port's load once into each
  // of its four replay-queue slots, wherever the queues start.
  localparam int HOLD_ROUNDS = 4;
  localparam int HOLD_SETTLE_CYCLES = 40;   // from O's ARMED, past the NARROW and the replay it starts

  task automatic test_narrowing_holds_younger();
    int tile;
    int index;
    int older;                          // O
    int younger [PORTS];                // Y0 to Y3
    int dones;
    logic [25:0] region [PORTS];

    setup_functional();
    tile = 6;
    index = tile * PORTS;
    older = channel_id(tile, 20);
    for (int p = 0; p < PORTS; p++) begin
      younger[p] = channel_id(tile, 21 + p);
      region[p] = WINDOW_LOW + 26'h400 + 26'(p * 'h100);
    end

    for (int round = 0; round < HOLD_ROUNDS; round++) begin
      for (int c = 0; c < GUARD_ENTRIES; c++) begin
        dma_start(channel_id(tile, c), 1'b1, WINDOW_LOW + 26'h100 + 26'(c * 4), WINDOW_LOW + 26'h100 + 26'(c * 4));
      end
      wait_tile_armed(tile, GUARD_ENTRIES, 1000);
      wait_dma_idle(200);

      // O alone, then the younger generation
      dma_start(older, 1'b1, WINDOW_LOW + 26'h200, WINDOW_LOW + 26'h20F);
      wait_dma_idle(50);
      wait_cycles(20);
      for (int p = 0; p < PORTS; p++) begin
        dma_start(younger[p], 1'b1, region[p], region[p] + 26'hF);
      end
      wait_dma_idle(50);
      wait_cycles(COVER_CYCLES);
      for (int p = 0; p < PORTS; p++) begin
        send(tile, p, granule_address(region[p] + 26'(round)), OP_LOAD);
      end
      wait_cycles(30);
      for (int p = 0; p < PORTS; p++) begin
        check_parked(tile, p, 1, $sformatf("narrowing holds younger, round %0d: load into Y%0d's region before any narrowing", round, p));
      end

      // DONEs one at a time until O is armed
      dones = 0;
      while (channel_state[older] != CHANNEL_ARMED && dones <= PORTS) begin
        dma_done(channel_id(tile, dones));
        wait_dma_idle(50);
        wait_tile_armed(tile, GUARD_ENTRIES, 200);
        dones++;
      end
      if (channel_state[older] != CHANNEL_ARMED) begin
        fail($sformatf("narrowing holds younger, round %0d: channel O (%h) not ARMED after %0d DONEs of tile %0d", round, older, dones, tile));
      end

      // The search order is not specified. A Y armed ahead of O holds its load with its own entry, so
      // that load meets the first narrowing outside any queued region and its slot goes untested.
      for (int p = 0; p < PORTS; p++) begin
        if (channel_state[younger[p]] != CHANNEL_STARTED) begin
          fail($sformatf("narrowing holds younger, round %0d: Y%0d (%h) was ARMED at cycle %0d and no longer queued when O was ARMED at %0d, so port %0d.%0d's load did not meet the first narrowing in a queued region",
                         round, p, younger[p], channel_armed_cycle[younger[p]], channel_armed_cycle[older], tile, p));
        end
      end
      wait_cycles(HOLD_SETTLE_CYCLES);
      for (int p = 0; p < PORTS; p++) begin
        if (channel_state[younger[p]] == CHANNEL_STARTED) begin
          check_parked(tile, p, 1, $sformatf("narrowing holds younger, round %0d: load into queued Y%0d's region after the first NARROW, O ARMED at cycle %0d",
                                             round, p, channel_armed_cycle[older]));
        end
      end

      release_all_channels(2000);
      drain(200, $sformatf("narrowing holds younger, round %0d: loads after every channel is done", round));
      $display("narrowing holds younger, round %0d: O ARMED at %0d after %0d DONEs, Y0 to Y3 ARMED at %0d %0d %0d %0d, loads at the local store at %0d %0d %0d %0d",
               round, channel_armed_cycle[older], dones, channel_armed_cycle[younger[0]], channel_armed_cycle[younger[1]],
               channel_armed_cycle[younger[2]], channel_armed_cycle[younger[3]], last_local_cycle[index], last_local_cycle[index + 1],
               last_local_cycle[index + 2], last_local_cycle[index + 3]);
    end
  endtask

  // RECALLS BEHIND A SLOW CLUSTER
  // The home recalls line L1 from a cluster that cannot acknowledge yet, then line L3, then grants
  // line L2 to another cluster. The grant must reach its cluster within RECALL_GRANT_CYCLES of the
  // grant flit. In phase A cluster 2 answers on a request port held by full replay queues, and in
  // phase B cluster 3 keeps cluster_rsp_ready low.
  localparam int RECALL_GRANT_CYCLES = 200;
  localparam logic [25:0] RECALL_FIRST = 26'h01A_0061;
  localparam logic [25:0] RECALL_SECOND = 26'h01A_0073;
  localparam logic [25:0] RECALL_GRANTED = 26'h01A_0085;

  task automatic share_recalled_lines(int holder, int other, string what);
    send(holder, 0, granule_address(RECALL_FIRST), OP_LOAD);
    send(other, 0, granule_address(RECALL_SECOND), OP_LOAD);
    drain(600, $sformatf("%0s: lines L1 and L3 shared", what));
  endtask

  task automatic wait_recalls_done(int unsigned timeout, string what);
    int unsigned start;
    start = cycle;
    while ((recall_send.size() != 0 || recall_open_line.size() != 0) && cycle - start < timeout) begin
      @(negedge clk);
    end
    if (recall_send.size() != 0 || recall_open_line.size() != 0) begin
      fail($sformatf("%0s: recalls still open %0d cycles later", what, timeout));
    end
  endtask

  task automatic check_grant_past_recalls(int requester, string what);
    logic [25:0] first;
    logic [25:0] second;
    logic [25:0] granted;
    int unsigned recall_at;
    int unsigned start;

    first = RECALL_FIRST;
    second = RECALL_SECOND;
    granted = RECALL_GRANTED;
    home_line_held[granted] = 1'b1;
    send(requester, 0, granule_address(granted), OP_LOAD);
    wait_request_flit(granted, 300, $sformatf("%0s: miss of line L2", what));
    wait_cycles(10);

    @(negedge clk);
    recall_at = cycle + 1;
    recall_send.push_back(first);
    wait_until(recall_at + 20);
    recall_send.push_back(second);
    wait_until(recall_at + 40);
    home_line_held.delete(granted);
    start = cycle;
    while (!grant_flit_cycle_of.exists(granted) && cycle - start < 500) begin
      @(negedge clk);
    end
    if (!grant_flit_cycle_of.exists(granted)) begin
      fail($sformatf("%0s: the home could not send the grant of line L2 within 500 cycles, no noc_rx credit", what));
      return;
    end
    while (!logged(requester, granted, 0) && cycle < grant_flit_cycle_of[granted] + 1000) begin
      @(negedge clk);
    end
    if (!logged(requester, granted, 0)) begin
      fail($sformatf("%0s: cluster %0d's grant of line L2, sent by the home at cycle %0d, not received 1000 cycles later, bound %0d; recall of L1 %0s, recall of L3 %0s",
                     what, requester, grant_flit_cycle_of[granted], RECALL_GRANT_CYCLES,
                     recall_done_cycle_of.exists(first) ? "done" : "open", recall_done_cycle_of.exists(second) ? "done" : "open"));
    end else if (grant_cycle_of[{3'(requester), granted}] > grant_flit_cycle_of[granted] + RECALL_GRANT_CYCLES) begin
      fail($sformatf("%0s: cluster %0d received its grant of line L2 %0d cycles after the home sent it, bound %0d", what, requester,
                     grant_cycle_of[{3'(requester), granted}] - grant_flit_cycle_of[granted], RECALL_GRANT_CYCLES));
    end
    $display("%0s: recalls of L1 and L3 at %0d and %0d, grant flit of L2 at %0d, grant to cluster %0d at %0d", what, recall_at,
             recall_at + 20, grant_flit_cycle_of[granted], requester,
             logged(requester, granted, 0) ? grant_cycle_of[{3'(requester), granted}] : 0);
  endtask

  task automatic test_recall_block();
    int channel;
    logic [25:0] region;

    // phase A, acknowledge on a full request port
    setup_functional();
    recall_bound = 32'hFFFF_FFFF;
    share_recalled_lines(2, 4, "recall block, phase A");
    channel = channel_id(2, 0);
    region = WINDOW_LOW + 26'h10;
    dma_start(channel, 1'b1, region, region + 26'hF);
    wait_armed(channel, 300);
    for (int p = 0; p < ports_per_tile; p++) begin
      for (int j = 0; j < 6; j++) begin
        send(2, p, granule_address(region + 26'(p * 4 + j % 4)), OP_STORE);
      end
    end
    wait_cycles(40);
    for (int p = 0; p < ports_per_tile; p++) begin
      check_parked(2, p, 6, "recall block, phase A: stores on the inbound transfer");
    end
    inv_ack_port[2] = 0;
    check_grant_past_recalls(5, "recall block, phase A");
    dma_done(channel);
    drain(2000, "recall block, phase A: stores after the DONE");
    wait_recalls_done(1000, "recall block, phase A: after the DONE");
    inv_ack_port[2] = -1;

    // phase B, cluster_rsp_ready held low
    fresh_directory();
    share_recalled_lines(3, 1, "recall block, phase B");
    response_low_from[3] = 0;
    response_low_until[3] = 32'hFFFF_FFFF;
    check_grant_past_recalls(6, "recall block, phase B");
    response_low_until[3] = 0;
    drain(2000, "recall block, phase B: invalidate of cluster 3 taken");
    wait_recalls_done(1000, "recall block, phase B: after cluster_rsp_ready is high again");
  endtask

  // ACKNOWLEDGE OF A DISABLED CLUSTER
  // Cluster 3 shares line L and is then disabled in CONTROL. Cluster 5's store to L invalidates
  // cluster 3, which answers on its acknowledge channel, and the store must be granted within
  // DISABLED_GRANT_CYCLES of the acknowledge. A BIST run must still close every acknowledge channel.
  localparam int DISABLED_GRANT_CYCLES = 500;
  localparam int BIST_ACK_CLOSE_CYCLES = 2;

  task automatic test_disabled_ack();
    logic [25:0] line;
    int unsigned start;
    int unsigned ack_at;
    int unsigned closed_from;
    bit opened;

    setup_functional();
    line = 26'h01B_0047;
    send(3, 0, granule_address(line), OP_LOAD);
    drain(400, "disabled acknowledge: line L shared by cluster 3");
    inv_ack_port[3] = INV_ACK_CHANNEL;
    set_control(8'hF7);
    wait_cycles(20);
    send(5, 0, granule_address(line), OP_STORE);
    start = cycle;
    while (!logged(3, line, 1) && cycle - start < 500) begin
      @(negedge clk);
    end
    if (!logged(3, line, 1)) begin
      fail("disabled acknowledge: cluster 3 received no invalidate of line L within 500 cycles of cluster 5's store");
    end else begin
      wait_cycles(2);
      ack_at = last_inv_ack_present[3];
      while (!logged(5, line, 0) && cycle < ack_at + 3000) begin
        @(negedge clk);
      end
      if (!logged(5, line, 0)) begin
        fail($sformatf("disabled acknowledge: cluster 5's store of line L not granted 3000 cycles after cluster 3 presented its acknowledge at cycle %0d, bound %0d; acknowledge %0s, cluster_ack_ready %b",
                       ack_at, DISABLED_GRANT_CYCLES, logged(3, line, 2) ? "taken" : "not taken", cluster_ack_ready[3]));
      end else if (grant_cycle_of[{3'd5, line}] > ack_at + DISABLED_GRANT_CYCLES) begin
        fail($sformatf("disabled acknowledge: cluster 5's store of line L granted %0d cycles after cluster 3's acknowledge, bound %0d",
                       grant_cycle_of[{3'd5, line}] - ack_at, DISABLED_GRANT_CYCLES));
      end
      $display("disabled acknowledge: invalidate of cluster 3 at %0d, acknowledge presented at %0d, taken at %0d, grant exclusive to cluster 5 at %0d",
               invalidate_cycle_of[{3'd3, line}], ack_at, logged(3, line, 2) ? inv_ack_cycle_of[{3'd3, line}] : 0,
               logged(5, line, 0) ? grant_cycle_of[{3'd5, line}] : 0);
    end
    set_control(8'hFF);
    drain(600, "disabled acknowledge: store after the tile is enabled again");
    inv_ack_port[3] = -1;

    // acknowledge channels closed through a BIST run, with cluster 3 disabled
    set_control(8'hF7);
    wait_cycles(20);
    tap_reset();
    bist_control(2'b00);
    ports_locked = 1'b1;
    ports_locked_from = 32'hFFFF_FFFF;
    bist_control(2'b01);
    ports_locked_from = cycle;
    start = cycle;
    while (dma_msg_ready && cycle - start < 200) begin
      @(negedge clk);
    end
    if (dma_msg_ready) begin
      fail("disabled acknowledge: dma_msg_ready still high 200 cycles after the BIST start, the run did not start");
    end

    // the acknowledge channels close with the other ports, allowing for their extra register
    wait_cycles(BIST_ACK_CLOSE_CYCLES);
    closed_from = cycle;
    for (int t = 0; t < tile_total; t++) begin
      send_ack(t, 26'h01B_0100 + 26'(t), ACK_EVICT);
    end
    opened = 1'b0;
    while (cycle < closed_from + 300) begin
      if (cluster_ack_ready != 0 && !opened) begin
        fail($sformatf("disabled acknowledge: cluster_ack_ready %b during a BIST run, %0d cycles after dma_msg_ready fell",
                       cluster_ack_ready, cycle - closed_from + BIST_ACK_CLOSE_CYCLES));
        opened = 1'b1;
      end
      @(negedge clk);
    end
    fresh_directory();
    if (cluster_ack_ready != '1) begin
      fail($sformatf("disabled acknowledge: cluster_ack_ready %b after the rst_n that ends the BIST run, expected all high", cluster_ack_ready));
    end
  endtask


  // MAIN SEQUENCE
  initial begin
    port_total = PORT_COUNT;
    tile_total = TILES;
    ports_per_tile = PORTS;
    channels_per_tile = 64;
    channel_total = CHANNEL_COUNT;
    source_total = SOURCES;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_on = $value$plusargs("trace_line=%h", trace_line);
    tck_held = test_name == "bist";
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end
    reset_bench_state();
    initial_reset();
    bench_ready = 1'b1;
    if (!(test_name inside {"workload", "arm_race", "replay", "backpressure", "region_table", "directory", "directory_rate",
                            "bist", "bist_fault", "resets", "registers", "random", "evict_order", "cover_liveness",
                            "cover_generations", "narrowing_holds_younger", "recall_block", "disabled_ack"})) begin
      fail($sformatf("unknown test %0s", test_name));
      test_done = 1'b1;
    end
    wait (test_done);
    @(negedge clk);
    finish_test();
  end

  // TESTS
  // Each test runs in its own process, which keeps the compiled bench small. The sign-off bench takes
  // at most twelve runs, so the region table, directory and register runs go on with the dropped
  // channel and cover, the evict and recall, and the disabled-cluster tests after a core reset.
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "arm_race") begin
      test_arm_race();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "replay") begin
      test_replay();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "region_table") begin
      test_region_table();
      fresh_directory();
      case_dropped_younger_channel();
      test_cover_liveness();
      fresh_directory();
      test_cover_generations();
      test_narrowing_holds_younger();
      fresh_directory();
      case_uncover_after_drop();
      case_release_arm_under_cover();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "directory") begin
      test_directory();
      fresh_directory();
      test_evict_order();
      fresh_directory();
      test_recall_block();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "directory_rate") begin
      test_directory_rate();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "bist") begin
      test_bist();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "bist_fault") begin
      test_bist_fault();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "registers") begin
      test_registers();
      fresh_directory();
      test_disabled_ack();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "evict_order") begin
      test_evict_order();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "cover_liveness") begin
      test_cover_liveness();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "cover_generations") begin
      test_cover_generations();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "narrowing_holds_younger") begin
      test_narrowing_holds_younger();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "recall_block") begin
      test_recall_block();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "disabled_ack") begin
      test_disabled_ack();
      test_done = 1'b1;
    end
  end

  // WATCHDOG
  initial begin
    string name;
    int unsigned limit;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    limit = 20000;
    if (name == "bist" || name == "bist_fault") begin
      limit = 60000;
    end
    if (name == "resets") begin
      limit = 45000;
    end
    if (name == "cover_liveness" || name == "cover_generations") begin
      limit = 45000;
    end
    if (name == "region_table" || name == "directory" || name == "registers") begin
      limit = 80000;
    end
    wait (cycle >= limit);
    fail($sformatf("watchdog: test %0s still running after %0d cycles", name, limit));
    $finish;
  end

endmodule
