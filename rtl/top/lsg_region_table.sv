// DMA region table: descriptors, channel state, read-ahead and the guard-update buses of the eight tiles.
module lsg_region_table
  import lsg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,                   // synchronized core reset
  input  logic                          scan_en,

  input  logic                          dma_msg_valid,
  output logic                          dma_msg_ready,
  input  logic [63:0]                   dma_msg_data,
  output logic                          dma_ack_valid,
  input  logic                          dma_ack_ready,
  output logic [DMA_CHANNEL_W-1:0]      dma_ack_channel,

  output logic [TILES-1:0]              guard_update_valid,
  output logic [TILES*UPDATE_OP_W-1:0]  guard_update_op,
  output logic [TILES*CHANNEL_W-1:0]    guard_update_release_channel,
  output logic [TILES*CHANNEL_W-1:0]    guard_update_channel,
  output logic [TILES-1:0]              guard_update_inbound,
  output logic [TILES*GRANULE_W-1:0]    guard_update_base,
  output logic [TILES*GRANULE_W-1:0]    guard_update_limit,
  input  logic [TILES-1:0]              guard_ack_valid,
  input  logic [TILES*CHANNEL_W-1:0]    guard_ack_channel,

  input  logic                          ports_closed,            // BIST running or run since reset
  output logic                          idle,                    // no channel armed or queued, no update in flight

  output logic                          error_done_not_armed,    // one-cycle pulses
  output logic                          error_start_busy,
  output logic                          error_parity,
  output logic                          error_type,
  output logic [DMA_CHANNEL_W-1:0]      error_channel,           // valid with any pulse

  // MEMORY BIST, broadcast to every collar
  input  logic                          bist_enable,
  input  logic                          bist_ce,
  input  logic                          bist_we,
  input  logic [7:0]                    bist_addr,
  input  logic [63:0]                   bist_wdata,
  input  logic                          bist_check,
  input  logic [63:0]                   bist_expect,
  input  logic                          bist_diagnosis,
  input  logic                          bist_clear,
  output logic [1:0]                    bist_fail,               // bank 0, bank 1
  output logic [2*8-1:0]                bist_fail_addr,
  output logic [2*6-1:0]                bist_fail_bit
);

  localparam int CHANNELS = 1 << CHANNEL_W;                       // per tile
  localparam int TILE_W = DMA_CHANNEL_W - CHANNEL_W;
  localparam int DESCRIPTOR_W = 1 + 2 * GRANULE_W;                // inbound, base, limit
  localparam int UPDATE_W = UPDATE_OP_W + 2 * CHANNEL_W + DESCRIPTOR_W;
  localparam int COUNT_W = $clog2(GUARD_ENTRIES + 1);
  localparam int WAIT_W = CHANNEL_W + 1;
  localparam int LABEL_BIT = DESCRIPTOR_W + 1;                     // three copies above the parity bit

  // INPUT STAGE
  logic                      ready_q;
  logic                      take;
  logic                      input_valid;
  logic [63:0]               input_message;
  logic [TILES-1:0]          input_tile;                          // one-hot
  logic [CHANNELS-1:0]       input_channel;                       // one-hot, channel within the tile
  logic [DMA_CHANNEL_W-1:0]  input_number;
  logic                      input_start;
  logic                      input_done;
  logic                      stored_free;
  logic                      stored_armed;
  logic                      input_free;
  logic                      input_armed;

  // DECISION STAGE
  logic                      decision_valid;
  logic                      decision_start;
  logic                      decision_done;
  logic [DMA_CHANNEL_W-1:0]  decision_channel;
  logic [TILES-1:0]          decision_tile;                       // one-hot
  logic [DESCRIPTOR_W-1:0]   decision_descriptor;
  logic                      decision_parity;
  logic                      decision_free;
  logic                      decision_armed;
  logic                      decision_clk;
  logic                      start_ok;
  logic                      done_ok;
  logic                      tile_has_free;
  logic                      tile_waiting;
  logic                      tile_ahead_ready;
  logic                      arm_now;
  logic                      queue_now;
  logic                      merge;
  logic [CHANNEL_W-1:0]      successor_channel;
  logic [DESCRIPTOR_W-1:0]   successor_descriptor;
  logic [GRANULE_W-1:0]      selected_cover_base;
  logic [GRANULE_W-1:0]      selected_cover_limit;
  logic                      selected_label;
  logic                      start_label;                         // generation written with the descriptor
  logic [GRANULE_W-1:0]      start_base;
  logic [GRANULE_W-1:0]      start_limit;
  logic [GRANULE_W-1:0]      widened_base;
  logic [GRANULE_W-1:0]      widened_limit;

  // ACTION STAGE
  logic                      action_valid;
  logic                      action_push;
  logic                      action_state_write;
  logic                      action_sram_write;
  logic                      action_busy_error;
  logic                      action_armed_error;
  logic                      action_type_error;
  logic [UPDATE_OP_W-1:0]    action_op;
  logic [TILES-1:0]          action_tile;                         // one-hot
  logic [DMA_CHANNEL_W-1:0]  action_channel;
  logic [CHANNEL_W-1:0]      action_arm_channel;
  logic [DESCRIPTOR_W-1:0]   action_descriptor;
  logic                      action_cover;
  logic [2*GRANULE_W-1:0]    action_range;                        // widened cover range
  logic                      action_parity;
  logic                      action_label;
  logic                      action_start;
  logic                      action_arm;
  logic                      action_clk;
  logic [UPDATE_W-1:0]       action_entry;

  // PER-TILE ACCOUNTING
  logic [COUNT_W-1:0]        free_count [TILES];                  // entries neither armed nor reserved
  logic [COUNT_W-1:0]        reserved_count [TILES];              // entries freed for waiting channels
  logic [WAIT_W-1:0]         waiting_count [TILES];               // queued channels, read ahead one included
  logic [TILES-1:0]          free_available;
  logic [TILES-1:0]          reserved_available;
  logic [TILES-1:0]          waiting;
  logic [TILES-1:0]          ahead_busy;                          // read ahead issued or done
  logic [TILES-1:0]          ahead_ready;                         // descriptor checked
  logic [CHANNEL_W-1:0]      ahead_channel [TILES];
  logic [DESCRIPTOR_W-1:0]   ahead_descriptor [TILES];
  logic [TILES-1:0]          dispatch;                            // ARM into a reserved entry
  logic [TILES-1:0]          cover_valid;                         // range of the queued channels
  logic [GRANULE_W-1:0]      cover_base [TILES];
  logic [GRANULE_W-1:0]      cover_limit [TILES];
  logic [WAIT_W-1:0]         older_count [TILES];                 // queued channels of the older generation
  logic [TILES-1:0]          younger_empty;
  logic [TILES-1:0]          younger_label;
  logic [TILES-1:0]          ahead_label;
  logic [TILES-1:0]          update_valid;
  logic [UPDATE_W-1:0]       update_entry [TILES];

  // READ AHEAD
  logic [TILES*CHANNELS-1:0] queued;
  logic [TILES-1:0]          scan_found;
  logic [CHANNEL_W-1:0]      scan_channel [TILES];
  logic [1:0]                bank_busy;
  logic [TILES-1:0]          pick_request;
  logic [TILES-1:0]          pick_grant;
  logic [TILE_W-1:0]         pick_tile;
  logic [CHANNEL_W-1:0]      pick_channel;
  logic                      read_valid;
  logic [DMA_CHANNEL_W-1:0]  read_channel;
  logic                      return_valid;
  logic [DMA_CHANNEL_W-1:0]  return_channel;
  logic [TILES-1:0]          return_tile;
  logic [63:0]               return_data;
  logic                      check_valid;
  logic [DMA_CHANNEL_W-1:0]  check_channel;
  logic [TILES-1:0]          check_tile;
  logic [7:0]                check_parity;                        // parity of each byte
  logic                      parity_error;
  logic                      drop_valid;
  logic [DMA_CHANNEL_W-1:0]  drop_channel;

  // DESCRIPTOR BANKS
  logic [1:0]                bank_write;
  logic [1:0]                bank_read;
  logic [7:0]                write_addr;
  logic [7:0]                read_addr;
  logic [63:0]               write_data;
  logic [63:0]               bank_rdata [2];

  // ACKNOWLEDGES
  logic [TILES-1:0]          ack_in_valid;
  logic [CHANNEL_W-1:0]      ack_in_channel [TILES];
  logic [TILES-1:0]          ack_head_valid;
  logic [CHANNEL_W-1:0]      ack_head_channel [TILES];
  logic [TILES-1:0]          ack_grant;
  logic                      fetch;
  logic [DMA_CHANNEL_W-1:0]  fetched_channel;
  logic                      send;
  logic                      out_valid;
  logic [DMA_CHANNEL_W-1:0]  out_channel;
  logic                      spare_valid;
  logic [DMA_CHANNEL_W-1:0]  spare_channel;
  logic                      armed_valid;                         // ARMED sent last cycle
  logic [DMA_CHANNEL_W-1:0]  armed_channel;

  logic [TILES-1:0]          tile_settled;
  logic                      idle_q;

  // INPUT STAGE
  // A message never waits inside the table, so ready only follows ports_closed.
  assign take = dma_msg_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      ready_q <= !ports_closed;
      input_valid <= take;
    end
  end

  // Channel decoded at the port, so the state lookup starts from one-hot selects.
  // The input registers load by enable rather than through a clock gate. A gate's clock comes a
  // subtree early, and take, which starts at the DMA port, missed setup into its enable.
  always_ff @(posedge clk) begin
    if (take) begin
      input_message <= dma_msg_data;
      input_tile <= {{(TILES-1){1'b0}}, 1'b1} << dma_msg_data[61:59];
      input_channel <= {{(CHANNELS-1){1'b0}}, 1'b1} << dma_msg_data[58:53];
    end
  end

  assign dma_msg_ready = ready_q;
  assign input_number = input_message[61:53];
  assign input_start = input_message[63:62] == DMA_START;
  assign input_done = input_message[63:62] == DMA_DONE;

  // Channel state lookup
  lsg_rt_channel_state u_channel_state (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_tile(input_tile),
    .lookup_channel(input_channel),
    .lookup_free(stored_free),
    .lookup_armed(stored_armed),
    .message_write(action_state_write),
    .message_channel(action_channel),
    .message_start(action_start),
    .message_arm(action_arm),
    .pick_write(read_valid),
    .pick_channel(read_channel),
    .armed_write(armed_valid),
    .armed_channel(armed_channel),
    .drop_write(drop_valid),
    .drop_channel(drop_channel),
    .queued(queued)
  );

  // Forward the decision of the message ahead and every write of this cycle, so the next
  // decision sees the state exactly as the messages before it left it.
  always_comb begin
    if ((start_ok || done_ok) && decision_channel == input_number) begin
      input_free = done_ok;
      input_armed = 1'b0;
    end else if (action_state_write && action_channel == input_number) begin
      input_free = !action_start;
      input_armed = 1'b0;
    end else if (drop_valid && drop_channel == input_number) begin
      input_free = 1'b1;
      input_armed = 1'b0;
    end else if (armed_valid && armed_channel == input_number) begin
      input_free = 1'b0;
      input_armed = 1'b1;
    end else begin
      input_free = stored_free;
      input_armed = stored_armed;
    end
  end

  // DECISION STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= input_valid;
    end
  end

  lsg_clock_gate u_decision_gate (
    .clk(clk),
    .enable(input_valid),
    .scan_en(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_start <= input_start;
    decision_done <= input_done;
    decision_channel <= input_number;
    decision_tile <= input_tile;
    decision_descriptor <= input_message[DESCRIPTOR_W-1:0];
    decision_parity <= ^input_message[DESCRIPTOR_W-1:0];
    decision_free <= input_free;
    decision_armed <= input_armed;
  end

  assign start_ok = decision_valid && decision_start && decision_free;
  assign done_ok = decision_valid && decision_done && decision_armed;
  assign tile_has_free = |(decision_tile & free_available);
  assign tile_waiting = |(decision_tile & waiting);
  assign tile_ahead_ready = |(decision_tile & ahead_ready);
  assign arm_now = start_ok && tile_has_free;
  assign queue_now = start_ok && !tile_has_free;
  assign merge = done_ok && tile_waiting && tile_ahead_ready;

  // Successor read ahead for the decision's tile
  always_comb begin
    successor_channel = '0;
    successor_descriptor = '0;
    for (int t = 0; t < TILES; t++) begin
      successor_channel = successor_channel | ({CHANNEL_W{decision_tile[t]}} & ahead_channel[t]);
      successor_descriptor = successor_descriptor | ({DESCRIPTOR_W{decision_tile[t]}} & ahead_descriptor[t]);
    end
  end

  // Cover widened by a queued START, for the COVER update. Each tile's own cover and younger box
  // widen against their own registers (PER-TILE ACCOUNTING).
  always_comb begin
    selected_cover_base = '0;
    selected_cover_limit = '0;
    for (int t = 0; t < TILES; t++) begin
      selected_cover_base = selected_cover_base | ({GRANULE_W{decision_tile[t]}} & cover_base[t]);
      selected_cover_limit = selected_cover_limit | ({GRANULE_W{decision_tile[t]}} & cover_limit[t]);
    end
  end

  assign selected_label = |(decision_tile & younger_label);
  assign start_base = decision_descriptor[GRANULE_W +: GRANULE_W];
  assign start_limit = decision_descriptor[0 +: GRANULE_W];

  // A START that queues while no channel of its tile waits opens the older generation on its own
  // region. A cover left from the channels before it is dropped, since their ARMs are already out.
  assign start_label = tile_waiting ? selected_label : !selected_label;
  assign widened_base = (!tile_waiting || start_base < selected_cover_base) ? start_base : selected_cover_base;
  assign widened_limit = (!tile_waiting || start_limit > selected_cover_limit) ? start_limit : selected_cover_limit;

  // ACTION STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_valid <= 1'b0;
      action_push <= 1'b0;
      action_state_write <= 1'b0;
      action_sram_write <= 1'b0;
      action_busy_error <= 1'b0;
      action_armed_error <= 1'b0;
      action_type_error <= 1'b0;
    end else begin
      action_valid <= decision_valid;
      action_push <= start_ok || done_ok;
      action_state_write <= start_ok || done_ok;
      action_sram_write <= start_ok;
      action_busy_error <= decision_valid && decision_start && !decision_free;
      action_armed_error <= decision_valid && decision_done && !decision_armed;
      action_type_error <= decision_valid && !decision_start && !decision_done;
    end
  end

  lsg_clock_gate u_action_gate (
    .clk(clk),
    .enable(decision_valid),
    .scan_en(scan_en),
    .gated_clk(action_clk)
  );

  always_ff @(posedge action_clk) begin
    if (arm_now) begin
      action_op <= UPDATE_ARM;
    end else if (queue_now) begin
      action_op <= UPDATE_COVER;
    end else if (merge) begin
      action_op <= UPDATE_RELEASE_ARM;
    end else begin
      action_op <= UPDATE_RELEASE;
    end
    action_tile <= decision_tile;
    action_channel <= decision_channel;
    action_arm_channel <= merge ? successor_channel : decision_channel[CHANNEL_W-1:0];
    action_descriptor <= merge ? successor_descriptor : decision_descriptor;
    action_cover <= queue_now;
    action_range <= {widened_base, widened_limit};
    action_parity <= decision_parity;
    action_label <= start_label;
    action_start <= decision_start;
    action_arm <= arm_now;
  end

  // The descriptor bank still takes the START's own region, so COVER swaps in the range only here.
  assign action_entry = {action_op, action_channel[CHANNEL_W-1:0], action_arm_channel, action_descriptor[DESCRIPTOR_W-1],
                         action_cover ? action_range : action_descriptor[2*GRANULE_W-1:0]};

  // PER-TILE ACCOUNTING
  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    logic on_tile;
    logic arm_here;
    logic queue_here;
    logic done_here;
    logic merge_here;
    logic reserve_here;
    logic release_here;
    logic give_back;
    logic loaded;
    logic dropped;
    logic leave;
    logic older_leave;
    logic queue_older;
    logic queue_younger;
    logic update_free;
    logic uncover;
    logic narrow;
    logic cover_clk;
    logic [GRANULE_W-1:0] cover_base_q;
    logic [GRANULE_W-1:0] cover_limit_q;
    logic younger_clk;
    logic [GRANULE_W-1:0] younger_base_q;
    logic [GRANULE_W-1:0] younger_limit_q;
    logic ahead_clk;
    logic [DESCRIPTOR_W-1:0] descriptor_q;
    logic label_q;
    logic [UPDATE_W-1:0] dispatch_entry;
    logic update_load;
    logic update_clk;
    logic [UPDATE_W-1:0] update_q;
    logic [GRANULE_W-1:0] own_widened_base;
    logic [GRANULE_W-1:0] own_widened_limit;
    logic [GRANULE_W-1:0] own_younger_base;
    logic [GRANULE_W-1:0] own_younger_limit;

    assign free_available[t] = free_count[t] != '0;
    assign reserved_available[t] = reserved_count[t] != '0;
    assign waiting[t] = waiting_count[t] != '0;

    // A free entry never coexists with a waiting channel: while one waits, every released entry is
    // reserved. A START therefore arms whenever its tile has a free entry.
    assign on_tile = decision_valid && decision_tile[t];
    assign arm_here = start_ok && decision_tile[t] && free_available[t];
    assign queue_here = start_ok && decision_tile[t] && !free_available[t];
    assign done_here = done_ok && decision_tile[t];
    assign merge_here = done_here && waiting[t] && ahead_ready[t];
    assign reserve_here = done_here && waiting[t] && !ahead_ready[t];
    assign release_here = done_here && !waiting[t];
    assign loaded = check_valid && check_tile[t] && !parity_error;
    assign dropped = check_valid && check_tile[t] && parity_error;

    // A reserved ARM gives way to a DONE of its tile, which merges the same successor, and to
    // the update of the message ahead of it, so one update per cycle reaches the tile's bus.
    assign dispatch[t] = ahead_ready[t] && reserved_available[t] && !done_here
                       && !(action_push && action_tile[t]);

    // Reserved entries return to the free count once no channel of the tile waits.
    assign give_back = !waiting[t] && reserved_available[t] && !on_tile;

    assign leave = merge_here || dispatch[t] || dropped;
    assign older_leave = leave && (ahead_label[t] != younger_label[t]);
    assign queue_older = queue_here && !waiting[t];
    assign queue_younger = queue_here && waiting[t];
    assign younger_empty[t] = waiting_count[t] == older_count[t];

    // UNCOVER and the narrowing COVER take only a cycle in which the update register loads nothing
    // else, so they follow the ARM of the last channel of the older generation.
    assign update_free = !(action_push && action_tile[t]) && !dispatch[t];
    assign uncover = cover_valid[t] && !waiting[t] && !queue_here && update_free;

    // Once the older generation has no channel left, the younger one takes its place and the cover
    // shrinks to the younger box. Waiting for a quiet cycle keeps both counts exact at the swap.
    assign narrow = older_count[t] == '0 && waiting[t] && !queue_here && !merge_here && !dropped && update_free;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_count[t] <= COUNT_W'(GUARD_ENTRIES);
        reserved_count[t] <= '0;
        waiting_count[t] <= '0;
        ahead_busy[t] <= 1'b0;
        ahead_ready[t] <= 1'b0;
        cover_valid[t] <= 1'b0;
        older_count[t] <= '0;
        younger_label[t] <= 1'b0;
      end else begin
        if (release_here || give_back) begin
          free_count[t] <= free_count[t] + 1'b1;
        end else if (arm_here) begin
          free_count[t] <= free_count[t] - 1'b1;
        end

        if (reserve_here) begin
          reserved_count[t] <= reserved_count[t] + 1'b1;
        end else if (dispatch[t] || give_back) begin
          reserved_count[t] <= reserved_count[t] - 1'b1;
        end

        if (queue_here && !leave) begin
          waiting_count[t] <= waiting_count[t] + 1'b1;
        end else if (leave && !queue_here) begin
          waiting_count[t] <= waiting_count[t] - 1'b1;
        end

        if (pick_grant[t]) begin
          ahead_busy[t] <= 1'b1;
        end else if (leave) begin
          ahead_busy[t] <= 1'b0;
        end

        if (loaded) begin
          ahead_ready[t] <= 1'b1;
        end else if (merge_here || dispatch[t]) begin
          ahead_ready[t] <= 1'b0;
        end

        if (queue_here) begin
          cover_valid[t] <= 1'b1;
        end else if (uncover) begin
          cover_valid[t] <= 1'b0;
        end

        if (narrow) begin
          older_count[t] <= waiting_count[t];
          younger_label[t] <= !younger_label[t];
        end else if (queue_older) begin
          older_count[t] <= older_count[t] + 1'b1;
        end else if (older_leave) begin
          older_count[t] <= older_count[t] - 1'b1;
        end
      end
    end

    // The cover and the younger box load on a START of this tile alone (queue_here, queue_younger)
    // or on a narrowing, and decision_tile is one-hot, so the START widens them against their own
    // registers: the values that selecting this tile's registers by decision_tile would give,
    // without the eight-way selection in the path.
    assign own_widened_base = (!waiting[t] || start_base < cover_base_q) ? start_base : cover_base_q;
    assign own_widened_limit = (!waiting[t] || start_limit > cover_limit_q) ? start_limit : cover_limit_q;
    assign own_younger_base = (younger_empty[t] || start_base < younger_base_q) ? start_base : younger_base_q;
    assign own_younger_limit = (younger_empty[t] || start_limit > younger_limit_q) ? start_limit : younger_limit_q;

    // Cover range
    lsg_clock_gate u_cover_gate (
      .clk(clk),
      .enable(queue_here || narrow),
      .scan_en(scan_en),
      .gated_clk(cover_clk)
    );

    always_ff @(posedge cover_clk) begin
      cover_base_q <= narrow ? younger_base_q : own_widened_base;
      cover_limit_q <= narrow ? younger_limit_q : own_widened_limit;
    end

    assign cover_base[t] = cover_base_q;
    assign cover_limit[t] = cover_limit_q;

    // Younger generation box
    lsg_clock_gate u_younger_gate (
      .clk(clk),
      .enable(queue_younger),
      .scan_en(scan_en),
      .gated_clk(younger_clk)
    );

    always_ff @(posedge younger_clk) begin
      younger_base_q <= own_younger_base;
      younger_limit_q <= own_younger_limit;
    end


    always_ff @(posedge clk) begin
      if (pick_grant[t]) begin
        ahead_channel[t] <= scan_channel[t];
      end
    end

    // Read-ahead descriptor
    lsg_clock_gate u_ahead_gate (
      .clk(clk),
      .enable(return_valid && return_tile[t]),
      .scan_en(scan_en),
      .gated_clk(ahead_clk)
    );

    // The label is stored three times and read by majority, so a single-bit error that drops the
    // descriptor still counts the channel in its own generation.
    always_ff @(posedge ahead_clk) begin
      descriptor_q <= return_data[DESCRIPTOR_W-1:0];
      label_q <= (return_data[LABEL_BIT] && return_data[LABEL_BIT+1])
               || (return_data[LABEL_BIT] && return_data[LABEL_BIT+2])
               || (return_data[LABEL_BIT+1] && return_data[LABEL_BIT+2]);
    end

    assign ahead_descriptor[t] = descriptor_q;
    assign ahead_label[t] = label_q;

    lsg_rt_scanner u_scanner (
      .clk(clk),
      .rst_n(rst_n),
      .enable(waiting[t]),
      .queued(queued[t*CHANNELS +: CHANNELS]),
      .picked(pick_grant[t]),
      .found(scan_found[t]),
      .channel(scan_channel[t])
    );

    assign pick_request[t] = scan_found[t] && !ahead_busy[t] && !bank_busy[scan_channel[t][0]];

    // Guard-update bus
    // UNCOVER carries no fields and NARROW only the younger box, so both share the read-ahead entry.
    // NARROW is COVER with its own code, since a tile counts narrowings to free the accesses that
    // its cover has held since before the older generation was queued.
    always_comb begin
      if (dispatch[t]) begin
        dispatch_entry = {UPDATE_ARM, {CHANNEL_W{1'b0}}, ahead_channel[t], descriptor_q};
      end else begin
        dispatch_entry = {narrow ? UPDATE_NARROW : UPDATE_UNCOVER, {CHANNEL_W{1'b0}}, ahead_channel[t],
                          descriptor_q[DESCRIPTOR_W-1], younger_base_q, younger_limit_q};
      end
    end

    assign update_load = (action_push && action_tile[t]) || dispatch[t] || uncover || narrow;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_valid[t] <= 1'b0;
      end else begin
        update_valid[t] <= update_load;
      end
    end

    lsg_clock_gate u_update_gate (
      .clk(clk),
      .enable(update_load),
      .scan_en(scan_en),
      .gated_clk(update_clk)
    );

    always_ff @(posedge update_clk) begin
      update_q <= (action_push && action_tile[t]) ? action_entry : dispatch_entry;
    end

    assign update_entry[t] = update_q;

    assign guard_update_valid[t] = update_valid[t];
    assign guard_update_op[t*UPDATE_OP_W +: UPDATE_OP_W] = update_entry[t][UPDATE_W-1 -: UPDATE_OP_W];
    assign guard_update_release_channel[t*CHANNEL_W +: CHANNEL_W] = update_entry[t][DESCRIPTOR_W+CHANNEL_W +: CHANNEL_W];
    assign guard_update_channel[t*CHANNEL_W +: CHANNEL_W] = update_entry[t][DESCRIPTOR_W +: CHANNEL_W];
    assign guard_update_inbound[t] = update_entry[t][DESCRIPTOR_W-1];
    assign guard_update_base[t*GRANULE_W +: GRANULE_W] = update_entry[t][GRANULE_W +: GRANULE_W];
    assign guard_update_limit[t*GRANULE_W +: GRANULE_W] = update_entry[t][0 +: GRANULE_W];

    // Guard acknowledges
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_in_valid[t] <= 1'b0;
      end else begin
        ack_in_valid[t] <= guard_ack_valid[t];
      end
    end

    always_ff @(posedge clk) begin
      ack_in_channel[t] <= guard_ack_channel[t*CHANNEL_W +: CHANNEL_W];
    end

    lsg_rt_ack_queue #(
      .WIDTH(CHANNEL_W),
      .DEPTH(GUARD_ENTRIES)
    ) u_ack_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(ack_in_valid[t]),
      .push_data(ack_in_channel[t]),
      .pop(fetch && ack_grant[t]),
      .head_valid(ack_head_valid[t]),
      .head_data(ack_head_channel[t])
    );

    assign tile_settled[t] = free_count[t] == COUNT_W'(GUARD_ENTRIES)
                           && !waiting[t]
                           && !cover_valid[t]
                           && !update_valid[t]
                           && !ack_in_valid[t]
                           && !ack_head_valid[t];
  end

  // READ AHEAD
  // A START in the decision stage writes its bank in the next cycle, so a read of that bank waits.
  assign bank_busy[0] = decision_valid && decision_start && !decision_channel[0];
  assign bank_busy[1] = decision_valid && decision_start && decision_channel[0];

  lsg_rt_round_robin #(
    .WIDTH(TILES)
  ) u_pick_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(pick_request),
    .advance(|pick_request),
    .grant(pick_grant)
  );

  always_comb begin
    pick_tile = '0;
    pick_channel = '0;
    for (int t = 0; t < TILES; t++) begin
      pick_tile = pick_tile | ({TILE_W{pick_grant[t]}} & TILE_W'(t));
      pick_channel = pick_channel | ({CHANNEL_W{pick_grant[t]}} & scan_channel[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      return_valid <= 1'b0;
      check_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      read_valid <= |pick_request;
      return_valid <= read_valid;
      check_valid <= return_valid;
      drop_valid <= check_valid && parity_error;
    end
  end

  always_ff @(posedge clk) begin
    read_channel <= {pick_tile, pick_channel};
    return_channel <= read_channel;
    check_channel <= return_channel;
    drop_channel <= check_channel;
    for (int g = 0; g < 8; g++) begin
      check_parity[g] <= ^return_data[g*8 +: 8];
    end
  end

  assign return_tile = {{(TILES-1){1'b0}}, 1'b1} << return_channel[DMA_CHANNEL_W-1 -: TILE_W];
  assign check_tile = {{(TILES-1){1'b0}}, 1'b1} << check_channel[DMA_CHANNEL_W-1 -: TILE_W];
  assign return_data = return_channel[0] ? bank_rdata[1] : bank_rdata[0];
  assign parity_error = ^check_parity;

  // DESCRIPTOR BANKS
  // Bank is channel bit 0, the address within the bank the rest of the channel.
  assign bank_write[0] = action_sram_write && !action_channel[0];
  assign bank_write[1] = action_sram_write && action_channel[0];
  assign bank_read[0] = read_valid && !read_channel[0];
  assign bank_read[1] = read_valid && read_channel[0];
  assign write_addr = action_channel[DMA_CHANNEL_W-1:1];
  assign read_addr = read_channel[DMA_CHANNEL_W-1:1];
  assign write_data = {{(64-LABEL_BIT-3){1'b0}}, {3{action_label}}, action_parity ^ action_label, action_descriptor};

  lsg_sram_256x64 u_bank_0 (
    .clk(clk),
    .ce(bank_write[0] || bank_read[0]),
    .we(bank_write[0]),
    .addr(bank_write[0] ? write_addr : read_addr),
    .wdata(write_data),
    .rdata(bank_rdata[0]),
    .bist_enable(bist_enable),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_diagnosis(bist_diagnosis),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0]),
    .bist_fail_addr(bist_fail_addr[0 +: 8]),
    .bist_fail_bit(bist_fail_bit[0 +: 6])
  );

  lsg_sram_256x64 u_bank_1 (
    .clk(clk),
    .ce(bank_write[1] || bank_read[1]),
    .we(bank_write[1]),
    .addr(bank_write[1] ? write_addr : read_addr),
    .wdata(write_data),
    .rdata(bank_rdata[1]),
    .bist_enable(bist_enable),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_diagnosis(bist_diagnosis),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1]),
    .bist_fail_addr(bist_fail_addr[8 +: 8]),
    .bist_fail_bit(bist_fail_bit[6 +: 6])
  );

  // ACKNOWLEDGE OUTPUT
  // Fetches look only at the registered buffer state, so dma_ack_ready reaches the two
  // buffer registers and never the eight queues.
  assign fetch = !spare_valid && |ack_head_valid;
  assign send = out_valid && dma_ack_ready;

  lsg_rt_round_robin #(
    .WIDTH(TILES)
  ) u_ack_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(ack_head_valid),
    .advance(fetch),
    .grant(ack_grant)
  );

  always_comb begin
    fetched_channel = '0;
    for (int t = 0; t < TILES; t++) begin
      fetched_channel = fetched_channel
                      | ({DMA_CHANNEL_W{ack_grant[t]}} & {TILE_W'(t), ack_head_channel[t]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      armed_valid <= 1'b0;
    end else begin
      if (!out_valid || send) begin
        out_valid <= spare_valid || fetch;
        spare_valid <= 1'b0;
      end else if (fetch) begin
        spare_valid <= 1'b1;
      end
      armed_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || send) begin
      out_channel <= spare_valid ? spare_channel : fetched_channel;
    end
    if (out_valid && !send && fetch) begin
      spare_channel <= fetched_channel;
    end
    armed_channel <= out_channel;
  end

  assign dma_ack_valid = out_valid;
  assign dma_ack_channel = out_channel;

  // ERRORS
  // A message error and a parity drop in one cycle report the message's channel.
  assign error_start_busy = action_busy_error;
  assign error_done_not_armed = action_armed_error;
  assign error_type = action_type_error;
  assign error_parity = drop_valid;
  assign error_channel = (action_busy_error || action_armed_error || action_type_error) ? action_channel : drop_channel;

  // IDLE
  // take starts at the DMA port, at the die's edge, and reaches this register last, so it meets the
  // AND of the local terms at the last gate: the kept net bounds synthesis's restructuring.
  (* keep *) logic idle_local;
  assign idle_local = !input_valid
                   && !decision_valid
                   && !action_valid
                   && !drop_valid
                   && !armed_valid
                   && !out_valid
                   && !spare_valid
                   && &tile_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= !take && idle_local;
    end
  end

  assign idle = idle_q;

endmodule
