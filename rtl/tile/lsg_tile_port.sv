// Access port of a guard tile: input skid, guard pipeline, replay queue and local-store output buffer.
module lsg_tile_port
  import lsg_pkg::*;
#(
  parameter int ENTRIES = GUARD_ENTRIES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         port_enable,

  // CLUSTER REQUEST
  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [ADDR_W-1:0]            req_addr,
  input  logic [CMD_W-1:0]             req_cmd,
  input  logic [SOURCE_W-1:0]          req_source,

  // LOCAL STORE
  output logic                         local_valid,
  input  logic                         local_ready,
  output logic [ADDR_W-1:0]            local_addr,
  output logic [CMD_W-1:0]             local_cmd,
  output logic [SOURCE_W-1:0]          local_source,

  // GUARD STATE
  input  logic [ENTRIES*GRANULE_W-1:0] entry_base,
  input  logic [ENTRIES*GRANULE_W-1:0] entry_limit,
  input  logic [ENTRIES-1:0]           entry_inbound,
  input  logic [ENTRIES-1:0]           entry_pending,
  input  logic                         cover_valid,
  input  logic [GRANULE_W-1:0]         cover_base,
  input  logic [GRANULE_W-1:0]         cover_limit,
  input  logic [GRANULE_W-1:0]         window_base,
  input  logic [GRANULE_W-1:0]         window_limit,
  input  logic                         release_now,           // a release, COVER or UNCOVER lands at this edge
  input  logic                         narrow_now,            // NARROW or UNCOVER lands at this edge
  input  logic                         fence_set,             // mark every access past T0
  output logic                         fence_any,

  // REDIRECT
  output logic                         redirect_request,
  output logic                         redirect_dir_only,
  output logic [1:0]                   redirect_type,
  output logic [GRANULE_W-1:0]         redirect_addr,
  output logic [SOURCE_W-1:0]          redirect_source,
  input  logic                         redirect_grant,

  // EVICT ORDER
  input  logic [PORTS*3-1:0]           peer_evicts,           // held by the other ports, then the acknowledge channel
  input  logic [PORTS-1:0]             peer_evict_sent,
  output logic [2:0]                   evicts_held,           // evicts taken and not yet in the redirect FIFO
  output logic                         evict_sent
);

  localparam int HALF_W = GRANULE_W / 2;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] DEST_LOCAL = 2'd0;
  localparam logic [1:0] DEST_REDIRECT = 2'd1;
  localparam logic [1:0] DEST_PARK = 2'd2;              // new access enters the replay queue
  localparam logic [1:0] DEST_STAY = 2'd3;              // replayed access keeps its queue slot

  // PIPELINE REGISTERS
  logic                 t0_valid;
  logic                 t0_replay;
  logic                 t0_dir_only;
  logic                 t0_last;                        // last access of a replay pass
  logic [1:0]           t0_slot;                        // queue slot of a replayed access
  logic [ADDR_W-1:0]    t0_addr;
  logic [CMD_W-1:0]     t0_cmd;
  logic [SOURCE_W-1:0]  t0_source;

  logic                 t1_valid;
  logic                 t1_replay;
  logic                 t1_dir_only;
  logic                 t1_last;
  logic [1:0]           t1_slot;
  logic                 t1_released;                    // a release came after the compare
  logic                 t1_exempt;                      // decided without the cover
  logic                 t1_fence;
  logic [ADDR_W-1:0]    t1_addr;
  logic [CMD_W-1:0]     t1_cmd;
  logic [SOURCE_W-1:0]  t1_source;
  logic [ENTRIES-1:0]   t1_base_high_greater;
  logic [ENTRIES-1:0]   t1_base_high_equal;
  logic [ENTRIES-1:0]   t1_base_low_at_least;
  logic [ENTRIES-1:0]   t1_limit_high_less;
  logic [ENTRIES-1:0]   t1_limit_high_equal;
  logic [ENTRIES-1:0]   t1_limit_low_at_most;
  logic [ENTRIES-1:0]   t1_armed;                       // pending and stalling this command
  logic                 t1_cover_valid;
  logic [5:0]           t1_cover_bounds;
  logic [5:0]           t1_window;

  logic                 t2_valid;
  logic                 t2_replay;
  logic                 t2_dir_only;
  logic                 t2_last;
  logic [1:0]           t2_slot;
  logic                 t2_released;
  logic                 t2_fence;
  logic                 t2_own_stall;
  logic                 t2_window_inside;
  logic [ADDR_W-1:0]    t2_addr;
  logic [CMD_W-1:0]     t2_cmd;
  logic [SOURCE_W-1:0]  t2_source;

  logic                 t3_valid;
  logic                 t3_replay;
  logic                 t3_dir_only;
  logic                 t3_last;
  logic [1:0]           t3_slot;
  logic                 t3_released;
  logic                 t3_fence;
  logic                 t3_own_stall;
  logic [1:0]           t3_dest;
  logic [ADDR_W-1:0]    t3_addr;
  logic [CMD_W-1:0]     t3_cmd;
  logic [SOURCE_W-1:0]  t3_source;

  // REPLAY QUEUE
  logic [ADDR_W-1:0]      queue_addr [QUEUE_DEPTH];
  logic [CMD_W-1:0]       queue_cmd [QUEUE_DEPTH];
  logic [SOURCE_W-1:0]    queue_source [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_stale;                  // a release came after the entry's last compare
  logic [1:0]             queue_narrowed [QUEUE_DEPTH];    // narrowings since parked, saturating
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [2:0]             queue_count;

  logic                   replay_busy;                  // a replay pass is injecting or in flight
  logic                   replay_blocked;               // an earlier access of the pass stalled again
  logic [1:0]             inject_slot;
  logic [2:0]             inject_left;
  logic [2:0]             claimed;                      // queue entries plus new guarded accesses at T0 to T3

  // OUTPUT BUFFER
  logic [1:0]             out_valid;
  logic [1:0]             out_fence;
  logic [ADDR_W-1:0]      out_addr [2];
  logic [CMD_W-1:0]       out_cmd [2];
  logic [SOURCE_W-1:0]    out_source [2];

  // FLOW CONTROL
  logic advance;
  logic t0_free;
  logic out_full;
  logic t4_move;
  logic to_local;
  logic push;
  logic stay;
  logic pop;
  logic stale_on_write;
  logic t3_leaving;
  logic t3_clear;                                       // no older evict is held elsewhere in the tile

  assign out_full = out_valid[0] & out_valid[1];

  // Every stage moves together. The replay queue never holds T3, since slot accounting at T0
  // guarantees a free slot to every access that can park.
  assign advance = !t3_valid
                 | ((t3_dest == DEST_LOCAL) & !out_full)
                 | ((t3_dest == DEST_REDIRECT) & redirect_grant)
                 | ((t3_dest == DEST_PARK) & t3_clear)
                 | (t3_dest == DEST_STAY);

  assign t0_free = !t0_valid | advance;

  assign t4_move = advance & t3_valid;
  assign to_local = t4_move & (t3_dest == DEST_LOCAL);
  assign push = t4_move & (t3_dest == DEST_PARK);
  assign stay = t4_move & (t3_dest == DEST_STAY);
  assign pop = t4_move & t3_replay & ((t3_dest == DEST_LOCAL) | (t3_dest == DEST_REDIRECT));
  assign stale_on_write = t3_released | release_now | !t3_own_stall;

  // T3 holds a guarded access that leaves the port without needing a queue slot
  assign t3_leaving = t3_valid & !t3_dir_only & ((t3_dest == DEST_LOCAL) | (t3_dest == DEST_REDIRECT));

  // INPUT SKID
  logic                 skid_valid;
  logic                 skid_valid_next;
  logic [ADDR_W-1:0]    skid_addr;
  logic [CMD_W-1:0]     skid_cmd;
  logic [SOURCE_W-1:0]  skid_source;

  logic                 accept;
  logic                 incoming_valid;
  logic                 incoming_dir_only;
  logic [ADDR_W-1:0]    incoming_addr;
  logic [CMD_W-1:0]     incoming_cmd;
  logic [SOURCE_W-1:0]  incoming_source;

  logic                 replay_start;
  logic                 inject_pending;
  logic                 inject_now;
  logic                 admit;
  logic                 new_ready;
  logic                 load_new;

  assign accept = req_valid & req_ready;
  assign incoming_valid = skid_valid | accept;
  assign incoming_addr = skid_valid ? skid_addr : req_addr;
  assign incoming_cmd = skid_valid ? skid_cmd : req_cmd;
  assign incoming_source = skid_valid ? skid_source : req_source;
  assign incoming_dir_only = (incoming_cmd[1:0] == OP_EVICT) | (incoming_cmd[1:0] == OP_INV_ACK);

  // T0 ADMISSION
  assign replay_start = !replay_busy & (queue_count != 3'd0) & queue_stale[queue_head];
  assign inject_pending = (inject_left != 3'd0);

  // A leaving T3 access gives up its claim before any access behind it can park
  assign admit = (claimed < 3'd4) | ((claimed == 3'd4) & t3_leaving);

  // A guarded access waits while a replay pass is under way, so that the pass can empty the queue.
  assign new_ready = incoming_valid & (incoming_dir_only | (!replay_busy & !replay_start & admit));

  assign inject_now = t0_free & inject_pending;
  assign load_new = t0_free & !inject_pending & new_ready;

  assign skid_valid_next = incoming_valid & !load_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      req_ready <= port_enable & !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_addr <= req_addr;
      skid_cmd <= req_cmd;
      skid_source <= req_source;
    end
  end

  // T0 INPUT REGISTER
  // Each quarter of the entry array compares against its own copy of the granule. Every copy
  // has its own clock gate, so synthesis keeps the copies apart.
  logic                 t0_load;
  logic [3:0]           t0_clk;
  logic [GRANULE_W-1:0] load_granule;
  logic [GRANULE_W-1:0] t0_copy [4];

  assign t0_load = t0_free & (inject_pending | new_ready);
  assign load_granule = inject_pending ? queue_addr[inject_slot][ADDR_W-1 -: GRANULE_W]
                                       : incoming_addr[ADDR_W-1 -: GRANULE_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t0_valid <= 1'b0;
    end else begin
      t0_valid <= t0_load | (t0_valid & !advance);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_t0_gate
    lsg_clock_gate u_clock_gate (
      .clk(clk),
      .enable(t0_load),
      .scan_en(scan_en),
      .gated_clk(t0_clk[q])
    );
  end

  // The gate opens only on a load, so a pending injection is the one being loaded
  always_ff @(posedge t0_clk[0]) begin
    if (inject_pending) begin
      t0_replay <= 1'b1;
      t0_dir_only <= 1'b0;
      t0_last <= (inject_left == 3'd1);
      t0_slot <= inject_slot;
      t0_addr <= queue_addr[inject_slot];
      t0_cmd <= queue_cmd[inject_slot];
      t0_source <= queue_source[inject_slot];
    end else begin
      t0_replay <= 1'b0;
      t0_dir_only <= incoming_dir_only;
      t0_last <= 1'b0;
      t0_addr <= incoming_addr;
      t0_cmd <= incoming_cmd;
      t0_source <= incoming_source;
    end
  end

  // COVER AGE
  // The cover holds a parked access only for the channels queued before it parked. The second
  // NARROW or UNCOVER after that follows the ARM of the last of them, whose entries then guard their
  // regions, so from then on a replay of the access is decided without the cover. Each queue slot
  // counts in two thermometer bits from its push, also while its access is replayed.
  function automatic logic [1:0] aged(logic [1:0] count);
    return {count[1] | (count[0] & narrow_now), count[0] | narrow_now};
  endfunction

  logic t0_exempt;

  assign t0_exempt = t0_replay & queue_narrowed[t0_slot][1];

  assign t0_copy[0] = t0_addr[ADDR_W-1 -: GRANULE_W];

  for (genvar q = 1; q < 4; q++) begin : g_t0_copy
    logic [GRANULE_W-1:0] granule;

    always_ff @(posedge t0_clk[q]) begin
      granule <= load_granule;
    end

    assign t0_copy[q] = granule;
  end

  // T1 HALF COMPARES
  logic [GRANULE_W-1:0] t0_granule;
  logic                 t0_store;
  logic [ENTRIES-1:0]   base_high_greater;
  logic [ENTRIES-1:0]   base_high_equal;
  logic [ENTRIES-1:0]   base_low_at_least;
  logic [ENTRIES-1:0]   limit_high_less;
  logic [ENTRIES-1:0]   limit_high_equal;
  logic [ENTRIES-1:0]   limit_low_at_most;
  logic [ENTRIES-1:0]   armed;
  logic [GRANULE_W-1:0] cover_granule;
  logic [5:0]           cover_bounds;
  logic [5:0]           window;

  assign t0_granule = t0_copy[0];
  assign t0_store = (t0_cmd[1:0] == OP_STORE);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    localparam int QUARTER = i * 4 / ENTRIES;

    logic [GRANULE_W-1:0] granule;
    logic [GRANULE_W-1:0] base;
    logic [GRANULE_W-1:0] limit;

    assign granule = t0_copy[QUARTER];
    assign base = entry_base[i*GRANULE_W +: GRANULE_W];
    assign limit = entry_limit[i*GRANULE_W +: GRANULE_W];

    assign base_high_greater[i] = granule[GRANULE_W-1:HALF_W] > base[GRANULE_W-1:HALF_W];
    assign base_high_equal[i] = granule[GRANULE_W-1:HALF_W] == base[GRANULE_W-1:HALF_W];
    assign base_low_at_least[i] = granule[HALF_W-1:0] >= base[HALF_W-1:0];
    assign limit_high_less[i] = granule[GRANULE_W-1:HALF_W] < limit[GRANULE_W-1:HALF_W];
    assign limit_high_equal[i] = granule[GRANULE_W-1:HALF_W] == limit[GRANULE_W-1:HALF_W];
    assign limit_low_at_most[i] = granule[HALF_W-1:0] <= limit[HALF_W-1:0];

    // An inbound transfer stalls every command, an outbound one stores only
    assign armed[i] = entry_pending[i] & (entry_inbound[i] | t0_store);
  end

  // The cover register stalls every command, like an inbound entry. It compares on the last copy,
  // because the first one also feeds the window check.
  assign cover_granule = t0_copy[3];

  assign cover_bounds[0] = cover_granule[GRANULE_W-1:HALF_W] > cover_base[GRANULE_W-1:HALF_W];
  assign cover_bounds[1] = cover_granule[GRANULE_W-1:HALF_W] == cover_base[GRANULE_W-1:HALF_W];
  assign cover_bounds[2] = cover_granule[HALF_W-1:0] >= cover_base[HALF_W-1:0];
  assign cover_bounds[3] = cover_granule[GRANULE_W-1:HALF_W] < cover_limit[GRANULE_W-1:HALF_W];
  assign cover_bounds[4] = cover_granule[GRANULE_W-1:HALF_W] == cover_limit[GRANULE_W-1:HALF_W];
  assign cover_bounds[5] = cover_granule[HALF_W-1:0] <= cover_limit[HALF_W-1:0];

  assign window[0] = t0_granule[GRANULE_W-1:HALF_W] > window_base[GRANULE_W-1:HALF_W];
  assign window[1] = t0_granule[GRANULE_W-1:HALF_W] == window_base[GRANULE_W-1:HALF_W];
  assign window[2] = t0_granule[HALF_W-1:0] >= window_base[HALF_W-1:0];
  assign window[3] = t0_granule[GRANULE_W-1:HALF_W] < window_limit[GRANULE_W-1:HALF_W];
  assign window[4] = t0_granule[GRANULE_W-1:HALF_W] == window_limit[GRANULE_W-1:HALF_W];
  assign window[5] = t0_granule[HALF_W-1:0] <= window_limit[HALF_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_released <= 1'b0;
      t1_fence <= 1'b0;
    end else if (advance) begin
      t1_valid <= t0_valid;
      t1_released <= release_now;
      t1_fence <= t0_valid & fence_set;
    end else begin
      t1_released <= t1_released | release_now;
      t1_fence <= t1_fence | (t1_valid & fence_set);
    end
  end

  logic t1_clk;

  lsg_clock_gate u_t1_gate (
    .clk(clk),
    .enable(advance & t0_valid),
    .scan_en(scan_en),
    .gated_clk(t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_replay <= t0_replay;
    t1_dir_only <= t0_dir_only;
    t1_last <= t0_last;
    t1_slot <= t0_slot;
    t1_addr <= t0_addr;
    t1_cmd <= t0_cmd;
    t1_source <= t0_source;
    t1_base_high_greater <= base_high_greater;
    t1_base_high_equal <= base_high_equal;
    t1_base_low_at_least <= base_low_at_least;
    t1_limit_high_less <= limit_high_less;
    t1_limit_high_equal <= limit_high_equal;
    t1_limit_low_at_most <= limit_low_at_most;
    t1_armed <= armed;
    t1_cover_valid <= cover_valid;
    t1_exempt <= t0_exempt;
    t1_cover_bounds <= cover_bounds;
    t1_window <= window;
  end

  // T2 RANGE AND WINDOW
  logic [ENTRIES-1:0] hit;
  logic               cover_hit;
  logic               window_inside;

  assign hit = t1_armed
             & (t1_base_high_greater | (t1_base_high_equal & t1_base_low_at_least))
             & (t1_limit_high_less | (t1_limit_high_equal & t1_limit_low_at_most));

  assign cover_hit = t1_cover_valid & !t1_exempt
                   & (t1_cover_bounds[0] | (t1_cover_bounds[1] & t1_cover_bounds[2]))
                   & (t1_cover_bounds[3] | (t1_cover_bounds[4] & t1_cover_bounds[5]));

  assign window_inside = (t1_window[0] | (t1_window[1] & t1_window[2]))
                       & (t1_window[3] | (t1_window[4] & t1_window[5]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t2_released <= 1'b0;
      t2_fence <= 1'b0;
    end else if (advance) begin
      t2_valid <= t1_valid;
      t2_released <= t1_released | release_now;
      t2_fence <= t1_fence | (t1_valid & fence_set);
    end else begin
      t2_released <= t2_released | release_now;
      t2_fence <= t2_fence | (t2_valid & fence_set);
    end
  end

  logic t2_clk;

  lsg_clock_gate u_t2_gate (
    .clk(clk),
    .enable(advance & t1_valid),
    .scan_en(scan_en),
    .gated_clk(t2_clk)
  );

  // Guard regions lie in the local store, so an access outside the window never stalls
  always_ff @(posedge t2_clk) begin
    t2_replay <= t1_replay;
    t2_dir_only <= t1_dir_only;
    t2_last <= t1_last;
    t2_slot <= t1_slot;
    t2_addr <= t1_addr;
    t2_cmd <= t1_cmd;
    t2_source <= t1_source;
    t2_own_stall <= window_inside & ((|hit) | cover_hit);
    t2_window_inside <= window_inside;
  end

  // T3 MERGE
  logic       t3_parks;
  logic       t3_pops;
  logic       queue_occupied;
  logic       replay_held;
  logic [1:0] merge_dest;

  assign t3_parks = t3_valid & (t3_dest == DEST_PARK);
  assign t3_pops = t3_valid & t3_replay & ((t3_dest == DEST_LOCAL) | (t3_dest == DEST_REDIRECT));

  // An older access of the port is still parked once T3 has moved on
  assign queue_occupied = t3_parks | (queue_count > 3'd1) | ((queue_count == 3'd1) & !t3_pops);

  // An earlier access of this replay pass stalled again, so this one keeps its slot too
  assign replay_held = replay_blocked | (t3_valid & t3_replay & (t3_dest == DEST_STAY));

  always_comb begin
    if (t2_dir_only) begin
      merge_dest = DEST_REDIRECT;
    end else if (t2_replay & (t2_own_stall | replay_held)) begin
      merge_dest = DEST_STAY;
    end else if (!t2_replay & (t2_own_stall | queue_occupied)) begin
      merge_dest = DEST_PARK;
    end else if (t2_window_inside) begin
      merge_dest = DEST_LOCAL;
    end else begin
      merge_dest = DEST_REDIRECT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
      t3_released <= 1'b0;
      t3_fence <= 1'b0;
    end else if (advance) begin
      t3_valid <= t2_valid;
      t3_released <= t2_released | release_now;
      t3_fence <= t2_fence | (t2_valid & fence_set);
    end else begin
      t3_released <= t3_released | release_now;
      t3_fence <= t3_fence | (t3_valid & fence_set);
    end
  end

  logic t3_clk;

  lsg_clock_gate u_t3_gate (
    .clk(clk),
    .enable(advance & t2_valid),
    .scan_en(scan_en),
    .gated_clk(t3_clk)
  );

  always_ff @(posedge t3_clk) begin
    t3_replay <= t2_replay;
    t3_dir_only <= t2_dir_only;
    t3_last <= t2_last;
    t3_slot <= t2_slot;
    t3_own_stall <= t2_own_stall;
    t3_dest <= merge_dest;
    t3_addr <= t2_addr;
    t3_cmd <= t2_cmd;
    t3_source <= t2_source;
  end

  // T4 REDIRECT REQUEST
  assign redirect_request = t3_valid & (t3_dest == DEST_REDIRECT) & (t3_dir_only | t3_clear);
  assign redirect_dir_only = t3_dir_only;
  assign redirect_type = t3_cmd[1:0];
  assign redirect_addr = t3_addr[ADDR_W-1 -: GRANULE_W];
  assign redirect_source = t3_source;

  // T4 REPLAY QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      queue_stale <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b0, push} - {2'b0, pop};
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if ((push & (queue_tail == 2'(i))) | (stay & (t3_slot == 2'(i)))) begin
          queue_stale[i] <= stale_on_write;
        end else begin
          queue_stale[i] <= queue_stale[i] | release_now;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push & (queue_tail == 2'(i))) begin
        queue_narrowed[i] <= 2'b00;
      end else begin
        queue_narrowed[i] <= aged(queue_narrowed[i]);
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_entry
    logic                entry_clk;
    logic [ADDR_W-1:0]   addr;
    logic [CMD_W-1:0]    cmd;
    logic [SOURCE_W-1:0] source;

    lsg_clock_gate u_clock_gate (
      .clk(clk),
      .enable(push & (queue_tail == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= t3_addr;
      cmd <= t3_cmd;
      source <= t3_source;
    end

    assign queue_addr[i] = addr;
    assign queue_cmd[i] = cmd;
    assign queue_source[i] = source;
  end

  // REPLAY PASS
  // A pass re-decides every entry present when it starts, head first and back to back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_busy <= 1'b0;
      replay_blocked <= 1'b0;
      inject_left <= 3'd0;
    end else if (replay_start) begin
      replay_busy <= 1'b1;
      replay_blocked <= 1'b0;
      inject_left <= queue_count;
    end else begin
      if (inject_now) begin
        inject_left <= inject_left - 3'd1;
      end
      if (t4_move & t3_replay & t3_last) begin
        replay_busy <= 1'b0;
      end
      if (stay) begin
        replay_blocked <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      inject_slot <= queue_head;
    end else if (inject_now) begin
      inject_slot <= inject_slot + 2'd1;
    end
  end

  // SLOT ACCOUNTING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= 3'd0;
    end else begin
      claimed <= claimed + {2'b0, load_new & !incoming_dir_only} - {2'b0, advance & t3_leaving};
    end
  end

  // EVICT ORDER
  // A load or store leaves T3 for the directory or the replay queue only once every evict that a
  // peer held at its T0 load has entered the redirect FIFO, so no later request overtakes an evict.
  // The peer counts are sampled one cycle after the load, so that an evict taken in that cycle also
  // goes first.
  logic evict_taken;
  logic t0_fresh;                                       // a new access, a replay counts no evict

  assign evict_taken = accept & (req_cmd[1:0] == OP_EVICT);
  assign evict_sent = redirect_grant & t3_dir_only & (t3_cmd[1:0] == OP_EVICT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evicts_held <= 3'd0;
      t0_fresh <= 1'b0;
    end else begin
      evicts_held <= evicts_held + {2'b0, evict_taken} - {2'b0, evict_sent};
      t0_fresh <= t0_load & !inject_pending;
    end
  end

  logic [PORTS-1:0] t3_waiting;

  for (genvar p = 0; p < PORTS; p++) begin : g_peer
    localparam int W = (p == PORTS - 1) ? 2 : 3;        // the acknowledge channel holds at most two

    logic [W-1:0] held;
    logic [W-1:0] t0_count;
    logic [W-1:0] t0_older;
    logic [W-1:0] t1_count;
    logic [W-1:0] t2_count;
    logic [W-1:0] t3_count;
    logic [W-1:0] t0_next;
    logic [W-1:0] t1_next;
    logic [W-1:0] t2_next;
    logic [W-1:0] t3_next;

    assign held = peer_evicts[p*3 +: W];
    assign t0_older = t0_fresh ? held : t0_count;

    assign t0_next = t0_older - W'(peer_evict_sent[p] & (t0_older != '0));
    assign t1_next = t1_count - W'(peer_evict_sent[p] & (t1_count != '0));
    assign t2_next = t2_count - W'(peer_evict_sent[p] & (t2_count != '0));
    assign t3_next = t3_count - W'(peer_evict_sent[p] & (t3_count != '0));

    always_ff @(posedge clk) begin
      t0_count <= t0_load ? '0 : t0_next;
      t1_count <= advance ? t0_next : t1_next;
      t2_count <= advance ? t1_next : t2_next;
      t3_count <= advance ? t2_next : t3_next;
    end

    assign t3_waiting[p] = (t3_count != '0);
  end

  assign t3_clear = (t3_waiting == '0);

  // T4 OUTPUT BUFFER
  logic out_shift;

  assign out_shift = !out_valid[0] | local_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
      out_fence <= 2'b00;
    end else if (out_shift) begin
      out_valid[0] <= out_valid[1] | to_local;
      out_valid[1] <= out_valid[1] & to_local;
      out_fence[0] <= out_valid[1] ? (out_fence[1] | fence_set) : (to_local & (t3_fence | fence_set));
      out_fence[1] <= out_valid[1] & to_local & (t3_fence | fence_set);
    end else begin
      out_valid[1] <= out_valid[1] | to_local;
      out_fence[0] <= out_fence[0] | fence_set;
      out_fence[1] <= out_valid[1] ? (out_fence[1] | fence_set) : (to_local & (t3_fence | fence_set));
    end
  end

  always_ff @(posedge clk) begin
    if (out_shift) begin
      out_addr[0] <= out_valid[1] ? out_addr[1] : t3_addr;
      out_cmd[0] <= out_valid[1] ? out_cmd[1] : t3_cmd;
      out_source[0] <= out_valid[1] ? out_source[1] : t3_source;
    end
    if (to_local) begin
      out_addr[1] <= t3_addr;
      out_cmd[1] <= t3_cmd;
      out_source[1] <= t3_source;
    end
  end

  assign local_valid = out_valid[0];
  assign local_addr = out_addr[0];
  assign local_cmd = out_cmd[0];
  assign local_source = out_source[0];

  // ARM FENCE
  assign fence_any = t1_fence | t2_fence | t3_fence | out_fence[0] | out_fence[1];

endmodule
