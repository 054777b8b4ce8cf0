// Transaction trackers of the directory with their response, write-back and NoC link sides.
module lsg_dir_trackers
  import lsg_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                active,              // clearing pass done, ports open

  // TABLE VIEW FOR THE LOOKUP
  output logic [TRACKERS-1:0]                 open,
  output logic [TRACKERS-1:0][GRANULE_W-1:0]  line,
  output logic [TRACKERS-1:0][1:0]            way,
  output logic [TRACKERS-1:0]                 way_held,
  output logic [TRACKERS-1:0]                 holds_recall,        // a recall of the line must wait
  output logic [TRACKERS-1:0][TILES-1:0]      wait_ack,

  // ALLOCATION FROM D4
  input  logic [TRACKERS-2:0]                 alloc_select,        // one-hot over the request trackers
  input  logic                                alloc_miss,
  input  logic                                alloc_exclusive,
  input  logic                                alloc_upgrade,       // ask the home for exclusive after the acknowledges
  input  logic [TILES-1:0]                    alloc_requester,
  input  logic [SOURCE_W-1:0]                 alloc_source,
  input  logic [GRANULE_W-1:0]                alloc_line,
  input  logic [1:0]                          alloc_way,
  input  logic [TILES-1:0]                    alloc_invalidate,
  input  logic                                alloc_evict,
  input  logic [TAG_W-1:0]                    alloc_victim_tag,
  input  logic [TILES-1:0]                    alloc_victim_sharers,

  // ACKNOWLEDGES FROM D4
  input  logic [TRACKERS-1:0]                 ack_select,
  input  logic [TILES-1:0]                    ack_tile,

  // RECALL LOOKUP
  output logic                                recall_request,
  input  logic                                recall_issue,
  input  logic                                recall_result,
  input  logic                                recall_blocked,
  input  logic                                recall_present,
  input  logic [1:0]                          recall_way,
  input  logic [TILES-1:0]                    recall_sharers,

  // RESPONSES AND WRITE-BACKS
  input  logic [TILES-1:0]                    sendable,
  input  logic                                write_back_allowed,
  output logic [TILES-1:0]                    demand,              // tiles that a tracker waits to answer
  output logic [TILES-1:0]                    response_send,
  output logic [1:0]                          response_type,
  output logic [GRANULE_W-1:0]                response_line,
  output logic [SOURCE_W-1:0]                 response_source,
  output logic                                write_back,
  output logic [1:0]                          write_back_way,
  output logic [2:0]                          write_back_state,
  output logic [TILES-1:0]                    write_back_sharers,

  // NOC LINK
  output logic                                noc_tx_valid,
  output logic [FLIT_W-1:0]                   noc_tx_flit,
  input  logic                                noc_tx_credit,
  input  logic                                noc_rx_valid,
  input  logic [FLIT_W-1:0]                   noc_rx_flit,
  output logic                                noc_rx_credit,

  output logic                                rx_empty,
  output logic                                tx_idle
);

  localparam int REQUESTS = TRACKERS - 1;
  localparam int RECALL = TRACKERS - 1;
  localparam int RX_DEPTH = NOC_CREDITS;

  typedef enum logic [2:0] {
    RECALL_IDLE,
    RECALL_LOOKUP,
    RECALL_FLIGHT,
    RECALL_BLOCKED,
    RECALL_INVALIDATE,
    RECALL_WRITE,
    RECALL_DONE
  } recall_state_e;

  // REQUEST TRACKER CONTROL
  logic [REQUESTS-1:0]                request_open;
  logic [REQUESTS-1:0]                miss;
  logic [REQUESTS-1:0]                exclusive;           // final state, or the home's grant
  logic [REQUESTS-1:0]                granted;
  logic [REQUESTS-1:0]                upgrade;             // a hit on a shared line, home not asked yet
  logic [REQUESTS-1:0]                ask_home;
  logic [REQUESTS-1:0]                request_pending;
  logic [REQUESTS-1:0]                evict_pending;
  logic [TRACKERS-1:0][TILES-1:0]     to_send;

  // REQUEST TRACKER FIELDS
  logic [REQUESTS-1:0][TILES-1:0]     requester;
  logic [REQUESTS-1:0][SOURCE_W-1:0]  source;
  logic [REQUESTS-1:0][GRANULE_W-1:0] request_line;
  logic [REQUESTS-1:0][1:0]           request_way;
  logic [REQUESTS-1:0][TAG_W-1:0]     victim_tag;
  logic [REQUESTS-1:0][TILES-1:0]     victim_sharers;

  for (genvar k = 0; k < REQUESTS; k++) begin : gen_request
    logic                 entry_clk;
    logic [TILES-1:0]     stored_requester;
    logic [SOURCE_W-1:0]  stored_source;
    logic [GRANULE_W-1:0] stored_line;
    logic [1:0]           stored_way;
    logic [TAG_W-1:0]     stored_victim_tag;
    logic [TILES-1:0]     stored_victim_sharers;

    lsg_clock_gate u_gate (
      .clk(clk),
      .enable(alloc_select[k]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_requester <= alloc_requester;
      stored_source <= alloc_source;
      stored_line <= alloc_line;
      stored_way <= alloc_way;
      stored_victim_tag <= alloc_victim_tag;
      stored_victim_sharers <= alloc_victim_sharers;
    end

    assign requester[k] = stored_requester;
    assign source[k] = stored_source;
    assign request_line[k] = stored_line;
    assign request_way[k] = stored_way;
    assign victim_tag[k] = stored_victim_tag;
    assign victim_sharers[k] = stored_victim_sharers;
  end

  // RECALL TRACKER
  recall_state_e        recall_state;
  logic                 recall_held;               // the line was present, its way is held
  logic                 close_seen;                // a request tracker closed during the lookup
  logic [GRANULE_W-1:0] recall_line;
  logic [1:0]           recall_way_held;
  logic [TILES-1:0]     recall_vector;             // clusters that the home's recall names
  logic                 recall_line_clk;
  logic                 recall_take;

  lsg_clock_gate u_gate_recall (
    .clk(clk),
    .enable(recall_take),
    .scan_en(scan_en),
    .gated_clk(recall_line_clk)
  );

  // TABLE VIEW
  assign open = {recall_state != RECALL_IDLE, request_open};
  assign way_held = {recall_held & (recall_state != RECALL_IDLE), request_open};
  // A recall waits for a request that invalidates local holders or that the home has already granted,
  // so that its answer covers the grant. A miss still waiting for the home never holds a recall back.
  assign holds_recall = {1'b0, request_open & (~miss | granted)};
  assign recall_request = (recall_state == RECALL_LOOKUP);

  always_comb begin
    for (int k = 0; k < REQUESTS; k++) begin
      line[k] = request_line[k];
      way[k] = request_way[k];
    end
    line[RECALL] = recall_line;
    way[RECALL] = recall_way_held;
  end

  // RESPONSE CANDIDATES
  // The pick runs over trackers with work and leaves the tiles' credits out, so that they only gate the picked
  // tracker. A picked tracker whose tiles cannot take a response this cycle waits for its next turn.
  logic [TRACKERS-1:0] acks_done;
  logic [TRACKERS-1:0] grant_ready;
  logic                final_ready;
  logic [TRACKERS-1:0] want;
  logic [TRACKERS-1:0] send_pick;

  always_comb begin
    for (int k = 0; k < TRACKERS; k++) begin
      acks_done[k] = ~|to_send[k] & ~|wait_ack[k];
    end
    for (int k = 0; k < REQUESTS; k++) begin
      ask_home[k] = request_open[k] & upgrade[k] & acks_done[k];
      grant_ready[k] = request_open[k] & (miss[k] ? granted[k] : acks_done[k] & ~upgrade[k]);
    end
    grant_ready[RECALL] = 1'b0;
    for (int k = 0; k < TRACKERS; k++) begin
      want[k] = (|to_send[k]) | grant_ready[k];
    end
    want[RECALL] = want[RECALL] | final_ready;
  end

  assign final_ready = (recall_state == RECALL_WRITE);

  lsg_dir_round_robin #(
    .WIDTH(TRACKERS)
  ) u_send_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(want),
    .advance(|want),
    .grant(send_pick)
  );

  // PICKED TRACKER
  logic                 pick_invalidate;
  logic                 pick_grant;
  logic                 pick_final;
  logic [TILES-1:0]     picked_to_send;
  logic [GRANULE_W-1:0] picked_line;
  logic [1:0]           picked_way;
  logic [TILES-1:0]     picked_requester;
  logic [SOURCE_W-1:0]  picked_source;
  logic                 picked_exclusive;

  always_comb begin
    picked_to_send = '0;
    picked_line = '0;
    picked_way = '0;
    picked_requester = '0;
    picked_source = '0;
    picked_exclusive = 1'b0;
    for (int k = 0; k < TRACKERS; k++) begin
      picked_to_send = picked_to_send | (to_send[k] & {TILES{send_pick[k]}});
      picked_line = picked_line | (line[k] & {GRANULE_W{send_pick[k]}});
      picked_way = picked_way | (way[k] & {2{send_pick[k]}});
    end
    for (int k = 0; k < REQUESTS; k++) begin
      picked_requester = picked_requester | (requester[k] & {TILES{send_pick[k]}});
      picked_source = picked_source | (source[k] & {SOURCE_W{send_pick[k]}});
      picked_exclusive = picked_exclusive | (exclusive[k] & send_pick[k]);
    end
  end

  assign pick_invalidate = |(picked_to_send & sendable);
  assign pick_grant = (|(send_pick & grant_ready)) & (|(picked_requester & sendable)) & write_back_allowed;
  assign pick_final = send_pick[RECALL] & final_ready & write_back_allowed;

  // RESPONSE AND WRITE-BACK
  always_comb begin
    if (pick_invalidate) begin
      response_send = picked_to_send & sendable;
    end else if (pick_grant) begin
      response_send = picked_requester;
    end else begin
      response_send = '0;
    end
  end

  assign response_type = pick_invalidate ? RSP_INVALIDATE : (picked_exclusive ? RSP_GRANT_EXCLUSIVE : RSP_GRANT_SHARED);
  assign response_line = picked_line;
  assign response_source = pick_grant ? picked_source : '0;

  assign write_back = pick_grant | pick_final;
  assign write_back_way = picked_way;
  assign write_back_state = pick_grant ? (picked_exclusive ? LINE_EXCLUSIVE : LINE_SHARED) : LINE_INVALID;
  assign write_back_sharers = pick_grant ? picked_requester : '0;

  // DEMAND
  logic [TILES-1:0] demand_next;

  always_comb begin
    demand_next = '0;
    for (int k = 0; k < TRACKERS; k++) begin
      demand_next = demand_next | to_send[k];
    end
    for (int k = 0; k < REQUESTS; k++) begin
      demand_next = demand_next | (requester[k] & {TILES{grant_ready[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand <= '0;
    end else begin
      demand <= demand_next;
    end
  end

  // NOC RECEIVE BUFFER
  logic [1:0]           rx_write;
  logic [1:0]           rx_read;
  logic [2:0]           rx_count;
  logic [RX_DEPTH-1:0]  rx_entry_write;
  logic [3:0]           rx_type [RX_DEPTH];
  logic [2:0]           rx_id [RX_DEPTH];
  logic [GRANULE_W-1:0] rx_line [RX_DEPTH];
  logic [TILES-1:0]     rx_sharers [RX_DEPTH];

  // The link leaves less than half the period inside, and the buffer's clock gates take their
  // enable some 150 ps before the registers' clock, so the received flit is registered at the NoC
  // edge first. A flit in this register holds a credit, so the buffer still never overflows.
  localparam int RX_LINK_W = 4 + 3 + GRANULE_W + TILES;

  logic                 rx_valid_q;
  logic [RX_LINK_W-1:0] rx_link_q;

  always_ff @(posedge clk) begin
    rx_link_q <= noc_rx_flit[127:87];
  end

  always_comb begin
    for (int e = 0; e < RX_DEPTH; e++) begin
      rx_entry_write[e] = rx_valid_q & (rx_write == 2'(e));
    end
  end

  for (genvar e = 0; e < RX_DEPTH; e++) begin : gen_rx_entry
    logic                 entry_clk;
    logic [3:0]           stored_type;
    logic [2:0]           stored_id;
    logic [GRANULE_W-1:0] stored_line;
    logic [TILES-1:0]     stored_sharers;

    lsg_clock_gate u_gate (
      .clk(clk),
      .enable(rx_entry_write[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      {stored_type, stored_id, stored_line, stored_sharers} <= rx_link_q;
    end

    assign rx_type[e] = stored_type;
    assign rx_id[e] = stored_id;
    assign rx_line[e] = stored_line;
    assign rx_sharers[e] = stored_sharers;
  end

  // RECEIVE HEAD
  logic [3:0]           head_type;
  logic [2:0]           head_id;
  logic [GRANULE_W-1:0] head_line;
  logic [TILES-1:0]     head_sharers;
  logic                 rx_process;
  logic                 head_grant;
  logic                 head_recall;
  logic                 rx_pop;
  logic [REQUESTS-1:0]  home_grant;
  logic                 home_grant_exclusive;

  assign head_type = rx_type[rx_read];
  assign head_id = rx_id[rx_read];
  assign head_line = rx_line[rx_read];
  assign head_sharers = rx_sharers[rx_read];

  assign rx_process = active & (rx_count != 3'd0);
  assign head_grant = (head_type == FLIT_GRANT_SHARED) | (head_type == FLIT_GRANT_EXCLUSIVE);
  assign head_recall = (head_type == FLIT_RECALL);
  assign rx_pop = rx_process;
  assign home_grant_exclusive = (head_type == FLIT_GRANT_EXCLUSIVE);

  // A grant that names no request tracker waiting for the home is dropped.
  always_comb begin
    for (int k = 0; k < REQUESTS; k++) begin
      home_grant[k] = rx_pop & head_grant & (head_id == 3'(k)) & request_open[k] & miss[k] & ~request_pending[k] & ~granted[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_write <= 2'd0;
      rx_read <= 2'd0;
      rx_count <= 3'd0;
      rx_valid_q <= 1'b0;
    end else begin
      rx_write <= rx_write + {1'b0, rx_valid_q};
      rx_read <= rx_read + {1'b0, rx_pop};
      rx_count <= rx_count + {2'b00, rx_valid_q} - {2'b00, rx_pop};
      rx_valid_q <= noc_rx_valid;
    end
  end

  // RECALL QUEUE
  // Every recall leaves the receive buffer at once, so a recall that waits for the kept transaction
  // never holds the grants behind it. Its credit is returned only when the recall starts, so the
  // queue, like the buffer, can never hold more flits than the home has credits.
  localparam int RECALL_DEPTH = NOC_CREDITS;

  logic [1:0]              recall_write;
  logic [1:0]              recall_read;
  logic [2:0]              recall_count;
  logic                    recall_push;
  logic [RECALL_DEPTH-1:0] recall_entry_write;
  logic [GRANULE_W-1:0]    queued_line [RECALL_DEPTH];
  logic [TILES-1:0]        queued_sharers [RECALL_DEPTH];
  logic [2:0]              credit_due;
  logic [2:0]              credit_owed;            // earned but not yet returned

  assign recall_push = rx_pop & head_recall;
  assign recall_take = active & (recall_count != 3'd0) & (recall_state == RECALL_IDLE);

  always_comb begin
    for (int e = 0; e < RECALL_DEPTH; e++) begin
      recall_entry_write[e] = recall_push & (recall_write == 2'(e));
    end
  end

  for (genvar e = 0; e < RECALL_DEPTH; e++) begin : gen_recall_entry
    logic                 entry_clk;
    logic [GRANULE_W-1:0] stored_line;
    logic [TILES-1:0]     stored_sharers;

    lsg_clock_gate u_gate (
      .clk(clk),
      .enable(recall_entry_write[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_line <= head_line;
      stored_sharers <= head_sharers;
    end

    assign queued_line[e] = stored_line;
    assign queued_sharers[e] = stored_sharers;
  end

  // A grant and a recall start can both earn a credit in one cycle, and the link returns one per cycle.
  assign credit_due = credit_owed + {2'b00, rx_pop & ~head_recall} + {2'b00, recall_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recall_write <= 2'd0;
      recall_read <= 2'd0;
      recall_count <= 3'd0;
      credit_owed <= 3'd0;
      noc_rx_credit <= 1'b0;
    end else begin
      recall_write <= recall_write + {1'b0, recall_push};
      recall_read <= recall_read + {1'b0, recall_take};
      recall_count <= recall_count + {2'b00, recall_push} - {2'b00, recall_take};
      credit_owed <= credit_due - {2'b00, credit_due != 3'd0};
      noc_rx_credit <= credit_due != 3'd0;
    end
  end

  assign rx_empty = (rx_count == 3'd0) & ~rx_valid_q & (recall_count == 3'd0) & (credit_owed == 3'd0);

  always_ff @(posedge recall_line_clk) begin
    recall_line <= queued_line[recall_read];
    recall_vector <= queued_sharers[recall_read];
  end

  // NOC TRANSMIT SELECT
  // Evictions go first, so that the home sees a victim leave before any later request or recall answer for it.
  logic [TRACKERS-1:0] evict_wanted;
  logic [TRACKERS-1:0] request_wanted;
  logic                done_wanted;
  logic                tx_evict;
  logic                tx_done;
  logic [TRACKERS-1:0] tx_candidate;
  logic [TRACKERS-1:0] tx_pick;
  logic                tx_go;
  logic [2:0]          tx_credits;

  assign evict_wanted = {1'b0, evict_pending};
  assign request_wanted = {1'b0, request_pending};
  assign done_wanted = (recall_state == RECALL_DONE);
  assign tx_evict = |evict_wanted;
  assign tx_done = ~tx_evict & done_wanted;

  always_comb begin
    if (tx_evict) begin
      tx_candidate = evict_wanted;
    end else if (done_wanted) begin
      tx_candidate = {1'b1, {REQUESTS{1'b0}}};
    end else begin
      tx_candidate = request_wanted;
    end
  end

  assign tx_go = (|tx_candidate) & (tx_credits != 3'd0) & active;

  lsg_dir_round_robin #(
    .WIDTH(TRACKERS)
  ) u_tx_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(tx_candidate),
    .advance(tx_go),
    .grant(tx_pick)
  );

  // FLIT FIELDS
  logic [2:0]           tx_id;
  logic [GRANULE_W-1:0] tx_tracker_line;
  logic                 tx_exclusive;
  logic [TAG_W-1:0]     tx_victim_tag;
  logic [TILES-1:0]     tx_victim_sharers;
  logic [3:0]           flit_type;
  logic [GRANULE_W-1:0] flit_line;
  logic [TILES-1:0]     flit_sharers;

  always_comb begin
    tx_id = '0;
    tx_tracker_line = '0;
    tx_exclusive = 1'b0;
    tx_victim_tag = '0;
    tx_victim_sharers = '0;
    for (int k = 0; k < TRACKERS; k++) begin
      tx_id = tx_id | (3'(k) & {3{tx_pick[k]}});
      tx_tracker_line = tx_tracker_line | (line[k] & {GRANULE_W{tx_pick[k]}});
    end
    for (int k = 0; k < REQUESTS; k++) begin
      tx_exclusive = tx_exclusive | (exclusive[k] & tx_pick[k]);
      tx_victim_tag = tx_victim_tag | (victim_tag[k] & {TAG_W{tx_pick[k]}});
      tx_victim_sharers = tx_victim_sharers | (victim_sharers[k] & {TILES{tx_pick[k]}});
    end
  end

  always_comb begin
    if (tx_evict) begin
      flit_type = FLIT_EVICT;
      flit_line = {tx_victim_tag, tx_tracker_line[7:0]};
      flit_sharers = tx_victim_sharers;
    end else if (tx_done) begin
      flit_type = FLIT_RECALL_DONE;
      flit_line = tx_tracker_line;
      flit_sharers = '0;
    end else begin
      flit_type = tx_exclusive ? FLIT_REQ_EXCLUSIVE : FLIT_REQ_SHARED;
      flit_line = tx_tracker_line;
      flit_sharers = '0;
    end
  end

  // NOC TRANSMIT REGISTER
  logic                 tx_clk;
  logic [3:0]           tx_type_q;
  logic [2:0]           tx_id_q;
  logic [GRANULE_W-1:0] tx_line_q;
  logic [TILES-1:0]     tx_sharers_q;

  lsg_clock_gate u_gate_tx (
    .clk(clk),
    .enable(tx_go),
    .scan_en(scan_en),
    .gated_clk(tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_type_q <= flit_type;
    tx_id_q <= tx_id;
    tx_line_q <= flit_line;
    tx_sharers_q <= flit_sharers;
  end

  logic tx_valid_q;
  logic tx_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
      tx_credits <= 3'(NOC_CREDITS);
    end else begin
      tx_valid_q <= tx_go;
      tx_credits <= tx_credits - {2'b00, tx_go} + {2'b00, tx_credit_q};
    end
  end

  // NOC LINK STAGE
  // The trackers sit at the middle of the spine, far from the NoC edge, and the link leaves less
  // than half the period inside. The flit passes one more register, placed at the edge, and the
  // returned credit is registered there before it is counted.
  localparam int LINK_W = 4 + 3 + GRANULE_W + TILES;

  logic              link_clk;
  logic [LINK_W-1:0] link_flit_q;

  lsg_clock_gate u_gate_link (
    .clk(clk),
    .enable(tx_valid_q),
    .scan_en(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_flit_q <= {tx_type_q, tx_id_q, tx_line_q, tx_sharers_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_tx_valid <= 1'b0;
      tx_credit_q <= 1'b0;
    end else begin
      noc_tx_valid <= tx_valid_q;
      tx_credit_q <= noc_tx_credit;
    end
  end

  assign noc_tx_flit = {link_flit_q, 87'd0};
  assign tx_idle = (tx_credits == 3'(NOC_CREDITS));

  // INVALIDATE AND ACKNOWLEDGE MASKS
  logic [TRACKERS-1:0][TILES-1:0] to_send_next;
  logic [TRACKERS-1:0][TILES-1:0] wait_ack_next;
  logic                           recall_loads;

  // A recall invalidates every cluster that its flit names, as well as the sharers of a present line,
  // because the home may still count a cluster that an eviction flit handed back to it.
  assign recall_loads = recall_result & ~recall_blocked & (recall_present | (|recall_vector)) &
                        (recall_state == RECALL_FLIGHT);

  always_comb begin
    for (int k = 0; k < TRACKERS; k++) begin
      logic [TILES-1:0] sent;
      logic [TILES-1:0] acked;
      sent = to_send[k] & sendable & {TILES{send_pick[k] & pick_invalidate}};
      acked = ack_tile & {TILES{ack_select[k]}};
      to_send_next[k] = to_send[k] & ~sent;
      wait_ack_next[k] = (wait_ack[k] | sent) & ~acked;
    end
    for (int k = 0; k < REQUESTS; k++) begin
      if (alloc_select[k]) begin
        to_send_next[k] = alloc_invalidate;
        wait_ack_next[k] = '0;
      end
    end
    if (recall_loads) begin
      to_send_next[RECALL] = (recall_sharers & {TILES{recall_present}}) | recall_vector;
      wait_ack_next[RECALL] = '0;
    end
  end

  // REQUEST TRACKER UPDATE
  logic [REQUESTS-1:0] tx_sent;

  assign tx_sent = tx_pick[REQUESTS-1:0] & {REQUESTS{tx_go}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_open <= '0;
      miss <= '0;
      exclusive <= '0;
      granted <= '0;
      upgrade <= '0;
      request_pending <= '0;
      evict_pending <= '0;
      to_send <= '0;
      wait_ack <= '0;
    end else begin
      for (int k = 0; k < REQUESTS; k++) begin
        if (alloc_select[k]) begin
          request_open[k] <= 1'b1;
          miss[k] <= alloc_miss;
          exclusive[k] <= alloc_exclusive;
          granted[k] <= 1'b0;
          upgrade[k] <= alloc_upgrade;
          request_pending[k] <= alloc_miss;
          evict_pending[k] <= alloc_evict;
        end else begin
          // Once every acknowledge is in, an upgrade goes on as a miss that waits for the home's grant.
          if (ask_home[k]) begin
            miss[k] <= 1'b1;
            upgrade[k] <= 1'b0;
            request_pending[k] <= 1'b1;
          end
          if (send_pick[k] & pick_grant) begin
            request_open[k] <= 1'b0;
          end
          if (home_grant[k]) begin
            granted[k] <= 1'b1;
            exclusive[k] <= home_grant_exclusive;
          end
          if (tx_sent[k] & tx_evict) begin
            evict_pending[k] <= 1'b0;
          end
          if (tx_sent[k] & ~tx_evict) begin
            request_pending[k] <= 1'b0;
          end
        end
      end
      to_send <= to_send_next;
      wait_ack <= wait_ack_next;
    end
  end

  // RECALL SEQUENCE
  // An upgrade that turns to the home stops holding a recall back, as a closing tracker does, because
  // the home may hold its grant until the recall is answered.
  logic request_close;

  assign request_close = pick_grant | (|ask_home);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recall_state <= RECALL_IDLE;
      recall_held <= 1'b0;
      close_seen <= 1'b0;
      recall_way_held <= 2'd0;
    end else begin
      case (recall_state)
        RECALL_IDLE: begin
          if (recall_take) begin
            recall_state <= RECALL_LOOKUP;
            recall_held <= 1'b0;
          end
        end
        RECALL_LOOKUP: begin
          if (recall_issue) begin
            recall_state <= RECALL_FLIGHT;
            close_seen <= 1'b0;
          end
        end
        RECALL_FLIGHT: begin
          if (request_close) begin
            close_seen <= 1'b1;
          end
          // A request tracker that closed after the lookup sampled the table sends the recall round again.
          if (recall_result) begin
            if (recall_blocked) begin
              if (close_seen | request_close) begin
                recall_state <= RECALL_LOOKUP;
              end else begin
                recall_state <= RECALL_BLOCKED;
              end
            end else if (recall_present) begin
              recall_state <= RECALL_INVALIDATE;
              recall_held <= 1'b1;
              recall_way_held <= recall_way;
            end else if (|recall_vector) begin
              recall_state <= RECALL_INVALIDATE;
            end else begin
              recall_state <= RECALL_DONE;
            end
          end
        end
        RECALL_BLOCKED: begin
          if (request_close) begin
            recall_state <= RECALL_LOOKUP;
          end
        end
        RECALL_INVALIDATE: begin
          if (acks_done[RECALL] & recall_held) begin
            recall_state <= RECALL_WRITE;
          end else if (acks_done[RECALL]) begin
            recall_state <= RECALL_DONE;
          end
        end
        RECALL_WRITE: begin
          if (pick_final) begin
            recall_state <= RECALL_DONE;
          end
        end
        RECALL_DONE: begin
          if (tx_go & tx_done) begin
            recall_state <= RECALL_IDLE;
          end
        end
        default: begin
          recall_state <= RECALL_IDLE;
        end
      endcase
    end
  end

endmodule
