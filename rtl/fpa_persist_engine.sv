// Persistent-request engine with its slots, wait queue, broadcasts and acknowledgment collection.
module fpa_persist_engine
  import fpa_pkg::*;
#(
  parameter int TOKENS = 16,
  localparam int REPLICAS = replica_count(TOKENS)
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // Request pipeline, R2 compare
  input  logic                            req_r1_valid,
  input  logic [OWNER_W-1:0]              req_r1_owner,
  input  logic [REPLICAS-1:0][LINE_W-1:0] req_r1_line_rep,
  output logic                            slot_hit_own_r3,
  output logic                            slot_hit_other_r3,

  // Completion path lookup in C2, results in C3
  input  logic [LINE_W-1:0]               lookup_line,
  input  logic [OWNER_W-1:0]              lookup_owner,
  output logic                            slot_lookup_hit_r,
  output logic                            slot_lookup_own_r,

  // Escalation from the completion path in C3
  input  logic                            esc_valid,
  input  logic                            esc_by_count,
  input  logic [LINE_W-1:0]               esc_line,
  input  logic [OWNER_W-1:0]              esc_owner,
  input  logic [CLASS_W-1:0]              esc_class,

  // Escalation by age from a verdict in R3
  input  logic                            age_esc_valid,
  input  logic [LINE_W-1:0]               age_esc_line,
  input  logic [OWNER_W-1:0]              age_esc_owner,
  input  logic [CLASS_W-1:0]              age_esc_class,

  // Owner completion in C3, of the owner looked up in C2
  input  logic                            cpl_valid,

  // Priority escalation
  output logic                            prio_valid,
  output logic [LINE_W-1:0]               prio_line,
  output logic [OWNER_W-1:0]              prio_owner,

  // Drain sequencer
  output logic                            drain_start,
  output logic [SLOT_W-1:0]               drain_slot,
  output logic [LINE_W-1:0]               drain_line,
  output logic [OWNER_W-1:0]              drain_owner,
  output logic                            drain_abort,
  input  logic                            drain_busy,
  input  logic                            drain_done,
  input  logic [SLOT_W-1:0]               drain_done_slot,

  // Network link
  output logic                            net_tx_valid,
  output logic [FLIT_W-1:0]               net_tx_data,
  input  logic                            net_tx_ready,
  input  logic                            net_ack_valid,
  input  logic [CORE_W-1:0]               net_ack_core,
  input  logic [SLOT_W-1:0]               net_ack_slot,
  input  logic                            net_ack_phase,

  // Reset deactivations, events and status
  output logic                            init_done,
  output logic                            event_escalation_count,
  output logic                            event_escalation_age,
  output logic                            event_queue_full,
  output logic                            event_stale_ack,
  output logic [4:0]                      slots_busy,
  output logic [6:0]                      queue_count
);

  typedef enum logic [3:0] {
    FREE          = 4'd0,
    WAIT_DRAIN    = 4'd1,
    DRAINING      = 4'd2,
    ACT_WAIT      = 4'd3,
    ACT_SENT      = 4'd4,
    ACT_COLLECT   = 4'd5,
    IN_EFFECT     = 4'd6,
    DEACT_WAIT    = 4'd7,
    DEACT_SENT    = 4'd8,
    DEACT_COLLECT = 4'd9
  } slot_state_t;

  // The first table read comes two cycles after the drain starts, so a count of five puts it eight cycles after the
  // allocation.
  localparam logic [2:0] SETTLE_COUNT = 3'd5;
  localparam int BYPASS_REPLICA = (TOKENS + SLOTS) / 8;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH);

  // SELECTION HELPERS
  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] below;
    below[0] = 1'b0;
    for (int index = 1; index < SLOTS; index++) begin
      below[index] = below[index-1] | bits[index-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [SLOTS-1:0] round_robin(input logic [SLOTS-1:0] requests, input logic [SLOT_W-1:0] last);
    logic [SLOTS-1:0] after_last;
    after_last = requests & ~((SLOTS'(2) << last) - SLOTS'(1));
    return after_last != '0 ? lowest_one(after_last) : lowest_one(requests);
  endfunction

  function automatic logic [SLOT_W-1:0] index_of(input logic [SLOTS-1:0] one_hot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      index = index | (one_hot[slot] ? SLOT_W'(slot) : '0);
    end
    return index;
  endfunction

  // SLOT RECORDS
  slot_state_t                   slot_state [SLOTS];
  logic [SLOTS-1:0]              slot_ended;    // owner completed while the activation was out
  logic [SLOTS-1:0]              slot_phase;    // phase of the last broadcast
  logic [SLOTS-1:0][LINE_W-1:0]  slot_line;
  logic [SLOTS-1:0][OWNER_W-1:0] slot_owner;
  logic [SLOTS-1:0][CLASS_W-1:0] slot_class;
  logic [SLOTS-1:0][CORES-1:0]   slot_acked;
  logic [SLOTS-1:0][2:0]         slot_settle;
  logic                          init_busy;

  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] holds_line;
  logic [SLOTS-1:0] free_slot;
  logic [SLOTS-1:0] owner_open;
  logic [SLOTS-1:0] drain_ready;
  logic [SLOTS-1:0] draining;
  logic [SLOTS-1:0] send_wait;
  logic [SLOTS-1:0] activation_wait;
  logic [SLOTS-1:0] collecting;
  logic [SLOTS-1:0] all_acked;

  // Slot lines read as random data until the first allocation, so no compare uses them before init is done.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_status
    assign live[slot] = slot_state[slot] != FREE;
    assign holds_line[slot] = live[slot] && !init_busy;
    assign free_slot[slot] = slot_state[slot] == FREE;
    assign owner_open[slot] = !slot_ended[slot]
                           && (slot_state[slot] == WAIT_DRAIN
                            || slot_state[slot] == DRAINING
                            || slot_state[slot] == ACT_WAIT
                            || slot_state[slot] == ACT_SENT
                            || slot_state[slot] == ACT_COLLECT
                            || slot_state[slot] == IN_EFFECT);
    assign drain_ready[slot] = slot_state[slot] == WAIT_DRAIN && slot_settle[slot] == SETTLE_COUNT;
    assign draining[slot] = slot_state[slot] == DRAINING;
    assign send_wait[slot] = slot_state[slot] == ACT_WAIT || slot_state[slot] == DEACT_WAIT;
    assign activation_wait[slot] = slot_state[slot] == ACT_WAIT;
    assign collecting[slot] = slot_state[slot] == ACT_COLLECT || slot_state[slot] == DEACT_COLLECT;
    assign all_acked[slot] = &slot_acked[slot];
  end

  logic             any_free;
  logic [SLOTS-1:0] free_first;

  assign any_free = free_slot != '0;
  assign free_first = lowest_one(free_slot);

  // QUEUE POSITIONS
  // Each position keeps its owner in flops, so that a completion cancels the entry wherever it stands.
  logic [QUEUE_DEPTH-1:0]              position_valid;
  logic [QUEUE_DEPTH-1:0][OWNER_W-1:0] position_owner;
  logic [QUEUE_W-1:0]                  write_pointer;
  logic [QUEUE_W-1:0]                  read_pointer;
  logic                                queue_empty;
  logic                                queue_full;

  assign queue_empty = queue_count == '0;
  assign queue_full = queue_count[QUEUE_W];

  // QUEUE HEAD
  logic                  head_valid;
  logic [LINE_W-1:0]     head_line;
  logic [OWNER_W-1:0]    head_owner;
  logic [CLASS_W-1:0]    head_class;

  // EARLY OWNER MATCHES
  // The owner of a C3 decision is the C2 lookup owner, and that of an R3 escalation is the R2 request owner, so both
  // are compared a cycle early against slots, queue positions and the priority escalation. Changes made in that
  // cycle are added by bypass, and anything that ended since is masked by the current state in C3 or R3.
  logic [SLOTS-1:0]       lookup_slot_r;
  logic [QUEUE_DEPTH-1:0] lookup_queue_r;
  logic                   lookup_prio_r;
  logic [SLOTS-1:0]       request_slot_r;
  logic [QUEUE_DEPTH-1:0] request_queue_r;
  logic                   request_prio_r;
  logic                   same_owner_r;     // the R3 escalation and the C3 decision are of one owner
  logic [SLOTS-1:0]       lookup_match_r;   // slots on the C2 lookup line
  logic [SLOTS-1:0]       request_match_r;  // slots on the R2 request line

  // COMPLETION
  logic [SLOTS-1:0]       slot_end;
  logic [QUEUE_DEPTH-1:0] queue_cancel;
  logic                   prio_cancel;
  logic                   head_cancel;

  assign slot_end = cpl_valid ? lookup_match_r & lookup_slot_r & owner_open : '0;
  assign queue_cancel = cpl_valid ? lookup_queue_r : '0;
  assign prio_cancel = cpl_valid && lookup_prio_r;
  assign head_cancel = cpl_valid && lookup_queue_r[read_pointer];

  // PRIORITY ESCALATION AND HEAD CHECKS
  // The priority escalation keeps the set of slots on its line instead of comparing its line every cycle. While it
  // waits, no other allocation can land on that line, because the priority escalation would take the free slot
  // first, so the set only loses slots as they are freed.
  logic [SLOTS-1:0] prio_slots;
  logic [SLOTS-1:0] head_line_hit;
  logic             prio_alloc;
  logic             head_drop;
  logic             head_alloc;
  logic             head_pop;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_line_check
    assign head_line_hit[slot] = holds_line[slot] && slot_line[slot] == head_line;
  end

  assign prio_alloc = prio_valid && !prio_cancel && (prio_slots & live) == '0 && any_free;
  assign head_drop = head_valid && (!position_valid[read_pointer] || head_cancel || head_line_hit != '0);
  assign head_alloc = head_valid && !head_drop && any_free && !prio_alloc;
  assign head_pop = head_drop || head_alloc;

  // ESCALATION FROM THE COMPLETION PATH
  // A count escalation on a line that has a slot is dropped, because that slot already holds off every other
  // requester.
  logic esc_known;
  logic esc_take;
  logic esc_age;
  logic esc_to_prio;
  logic esc_on_slot;
  logic esc_direct;
  logic esc_queue;

  assign esc_known = (lookup_slot_r & owner_open) != '0
                  || (lookup_queue_r & position_valid) != '0
                  || (lookup_prio_r && prio_valid);
  assign esc_take = esc_valid && !esc_known;
  assign esc_age = esc_take && !esc_by_count;
  assign esc_to_prio = esc_age && !prio_valid;
  assign esc_on_slot = esc_take && esc_by_count && slot_lookup_hit_r;
  assign esc_direct = esc_take && !esc_to_prio && !esc_on_slot
                   && !slot_lookup_hit_r && any_free && queue_empty && !prio_alloc;
  assign esc_queue = esc_take && !esc_to_prio && !esc_on_slot && !esc_direct;

  // ESCALATION BY AGE FROM A VERDICT
  // It yields the queue to an escalation of the completion path in the same cycle, and is made again at the
  // transaction's next hold or NAK verdict.
  logic age_known;
  logic age_take;
  logic age_to_prio;
  logic age_queue;

  assign age_known = (request_slot_r & owner_open) != '0
                  || (request_queue_r & position_valid) != '0
                  || (request_prio_r && prio_valid)
                  || ((cpl_valid || esc_valid) && same_owner_r);
  assign age_take = age_esc_valid && !age_known;
  assign age_to_prio = age_take && !prio_valid && !esc_to_prio;
  assign age_queue = age_take && !age_to_prio && !esc_queue;

  // PRIORITY REGISTER
  // The slots on a new priority line come from the lookup of its C2 or R2 compare, with the allocation of the
  // loading cycle added.
  logic               prio_load;
  logic [OWNER_W-1:0] prio_load_owner;
  logic               prio_clk;
  logic [CLASS_W-1:0] prio_class;
  logic [SLOTS-1:0]   prio_slots_load;

  assign prio_load = esc_to_prio || age_to_prio;
  assign prio_load_owner = esc_to_prio ? esc_owner : age_esc_owner;

  always_comb begin
    if (esc_to_prio) begin
      prio_slots_load = (lookup_match_r & live) | (head_alloc && head_line == esc_line ? free_first : '0);
    end else begin
      prio_slots_load = (request_match_r & live)
                      | (esc_direct && esc_line == age_esc_line ? free_first : '0)
                      | (head_alloc && head_line == age_esc_line ? free_first : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prio_valid <= 1'b0;
      prio_slots <= '0;
    end else if (prio_load) begin
      prio_valid <= 1'b1;
      prio_slots <= prio_slots_load;
    end else begin
      prio_valid <= prio_valid && !prio_alloc && !prio_cancel;
      prio_slots <= prio_slots & live;
    end
  end

  // The fields load whenever the register is empty and an escalation arrives, and are read only under prio_valid.
  fpa_clock_gate u_prio_gate (
    .clk(clk),
    .enable(!prio_valid && (esc_valid || age_esc_valid)),
    .test_enable(scan_en),
    .gated_clk(prio_clk)
  );

  always_ff @(posedge prio_clk) begin
    prio_line <= esc_to_prio ? esc_line : age_esc_line;
    prio_owner <= prio_load_owner;
    prio_class <= esc_to_prio ? esc_class : age_esc_class;
  end

  // ALLOCATION
  // At most one slot is allocated in a cycle: the priority escalation first, then a direct allocation, then the
  // queue head.
  logic                alloc_valid;
  logic [SLOTS-1:0]    alloc_slot;
  logic [LINE_W-1:0]   alloc_line;
  logic [OWNER_W-1:0]  alloc_owner;
  logic [CLASS_W-1:0]  alloc_class;

  assign alloc_valid = prio_alloc || esc_direct || head_alloc;
  assign alloc_slot = alloc_valid ? free_first : '0;

  // The record of the lowest free slot loads whenever some source could allocate, so that the late allocation choice
  // stays off the gate enables. A free slot's record is read by nothing.
  logic [SLOTS-1:0] record_load;

  assign record_load = (prio_valid || esc_valid || head_valid) ? free_first : '0;

  always_comb begin
    if (prio_alloc) begin
      alloc_line = prio_line;
      alloc_owner = prio_owner;
      alloc_class = prio_class;
    end else if (esc_direct) begin
      alloc_line = esc_line;
      alloc_owner = esc_owner;
      alloc_class = esc_class;
    end else begin
      alloc_line = head_line;
      alloc_owner = head_owner;
      alloc_class = head_class;
    end
  end

  // REQUEST COMPARE
  // Slot s takes comparator TOKENS+s. Each source of an allocation has its own bypass compare, so that the late
  // allocation choice only selects a result.
  logic [SLOTS-1:0] request_line_hit;
  logic [SLOTS-1:0] request_owner_hit;
  logic             request_alloc_hit;
  logic             request_alloc_own;
  logic [LINE_W-1:0] bypass_line;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_request
    assign request_line_hit[slot] = holds_line[slot] && slot_line[slot] == req_r1_line_rep[(TOKENS+slot)/8];
    assign request_owner_hit[slot] = slot_owner[slot] == req_r1_owner;
  end

  assign bypass_line = req_r1_line_rep[BYPASS_REPLICA];
  assign request_alloc_hit = (prio_alloc && prio_line == bypass_line)
                          || (esc_direct && esc_line == bypass_line)
                          || (head_alloc && head_line == bypass_line);
  assign request_alloc_own = (prio_alloc && prio_owner == req_r1_owner)
                          || (esc_direct && esc_owner == req_r1_owner)
                          || (head_alloc && head_owner == req_r1_owner);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_hit_own_r3 <= 1'b0;
      slot_hit_other_r3 <= 1'b0;
      request_match_r <= '0;
    end else begin
      request_match_r <= request_line_hit | (request_alloc_hit ? free_first : '0);
      slot_hit_own_r3 <= req_r1_valid
                      && ((request_line_hit & request_owner_hit) != '0 || (request_alloc_hit && request_alloc_own));
      slot_hit_other_r3 <= req_r1_valid
                        && ((request_line_hit & ~request_owner_hit) != '0 || (request_alloc_hit && !request_alloc_own));
    end
  end

  // LOOKUP COMPARE
  // The registered match also marks the slot that the owner's completion ends in C3. A slot owns its line for the
  // counter clear only while its owner is open, so a completion ended in this cycle is masked, and an allocation made
  // in this cycle is added.
  logic [SLOTS-1:0] lookup_line_hit;
  logic [SLOTS-1:0] lookup_owner_hit;
  logic             lookup_alloc_hit;
  logic             lookup_alloc_own;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_lookup
    assign lookup_line_hit[slot] = holds_line[slot] && slot_line[slot] == lookup_line;
    assign lookup_owner_hit[slot] = slot_owner[slot] == lookup_owner;
  end

  assign lookup_alloc_hit = (prio_alloc && prio_line == lookup_line)
                         || (esc_direct && esc_line == lookup_line)
                         || (head_alloc && head_line == lookup_line);
  assign lookup_alloc_own = (prio_alloc && prio_owner == lookup_owner)
                         || (esc_direct && esc_owner == lookup_owner)
                         || (head_alloc && head_owner == lookup_owner);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_lookup_hit_r <= 1'b0;
      slot_lookup_own_r <= 1'b0;
      lookup_match_r <= '0;
    end else begin
      slot_lookup_hit_r <= lookup_line_hit != '0 || lookup_alloc_hit;
      slot_lookup_own_r <= (lookup_line_hit & lookup_owner_hit & owner_open & ~slot_end) != '0
                        || (lookup_alloc_hit && lookup_alloc_own);
      lookup_match_r <= lookup_line_hit | (lookup_alloc_hit ? free_first : '0);
    end
  end

  // WAIT QUEUE
  // Enqueues are written to the macro one cycle late from flops. The head is fetched only when no such write is
  // pending on its word, since a read of a word being written returns nothing usable.
  logic                write_valid;
  logic [QUEUE_W-1:0]  write_address;
  logic [61:0]         write_word;
  logic                write_clk;
  logic                fetch;
  logic                fetch_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         read_word;       // bits [63:62] are written 0 and never read
  /* verilator lint_on UNUSEDSIGNAL */
  logic                head_clk;
  logic                enqueue;
  logic [OWNER_W-1:0]  queue_owner;
  logic [QUEUE_DEPTH-1:0] enqueue_position;

  assign enqueue = (esc_queue || age_queue) && !queue_full;
  assign queue_owner = esc_queue ? esc_owner : age_esc_owner;

  // The owner flops of the free position at the write pointer load whenever an enqueue may come, because the late
  // enqueue decision would reach their gate enables after the gates' own clock. An owner loaded with no enqueue
  // stays behind an invalid position.
  logic                   enqueue_possible;
  logic [QUEUE_DEPTH-1:0] owner_load;

  assign enqueue_possible = (esc_valid || age_esc_valid) && !queue_full;

  for (genvar position = 0; position < QUEUE_DEPTH; position++) begin : g_enqueue
    assign enqueue_position[position] = enqueue && write_pointer == QUEUE_W'(position);
    assign owner_load[position] = enqueue_possible && write_pointer == QUEUE_W'(position);
  end

  assign fetch = !head_valid && !fetch_pending && !queue_empty && !(write_valid && write_address == read_pointer);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      write_valid <= 1'b0;
      fetch_pending <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      write_valid <= enqueue;
      fetch_pending <= fetch;
      if (enqueue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (enqueue && !head_pop) begin
        queue_count <= queue_count + 7'd1;
      end else if (!enqueue && head_pop) begin
        queue_count <= queue_count - 7'd1;
      end
      if (fetch_pending) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // The write word may load with no enqueue. It is written only under write_valid.
  fpa_clock_gate u_write_gate (
    .clk(clk),
    .enable(enqueue_possible),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= write_pointer;
    write_word[QUEUE_LINE_LSB +: LINE_W] <= esc_queue ? esc_line : age_esc_line;
    write_word[QUEUE_CORE_LSB +: CORE_W] <= queue_owner[TXN_W +: CORE_W];
    write_word[QUEUE_TXN_LSB +: TXN_W] <= queue_owner[0 +: TXN_W];
    write_word[QUEUE_CLASS_LSB +: CLASS_W] <= esc_queue ? esc_class : age_esc_class;
  end

  fpa_sram_64x64 u_queue (
    .clk(clk),
    .read_enable(fetch),
    .read_address(read_pointer),
    .read_data(read_word),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data({2'b00, write_word}),
    .write_mask('1)
  );

  fpa_clock_gate u_head_gate (
    .clk(clk),
    .enable(fetch_pending),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_line <= read_word[QUEUE_LINE_LSB +: LINE_W];
    head_owner <= owner_of(read_word[QUEUE_CORE_LSB +: CORE_W], read_word[QUEUE_TXN_LSB +: TXN_W]);
    head_class <= read_word[QUEUE_CLASS_LSB +: CLASS_W];
  end

  for (genvar position = 0; position < QUEUE_DEPTH; position++) begin : g_position
    logic position_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        position_valid[position] <= 1'b0;
      end else if (enqueue_position[position]) begin
        position_valid[position] <= 1'b1;
      end else if (queue_cancel[position]) begin
        position_valid[position] <= 1'b0;
      end else if (head_pop && read_pointer == QUEUE_W'(position)) begin
        position_valid[position] <= 1'b0;
      end
    end

    fpa_clock_gate u_gate (
      .clk(clk),
      .enable(owner_load[position]),
      .test_enable(scan_en),
      .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk) begin
      position_owner[position] <= queue_owner;
    end
  end

  // EARLY OWNER COMPARES
  logic [SLOTS-1:0]       lookup_slot_hit;
  logic [QUEUE_DEPTH-1:0] lookup_queue_hit;
  logic [SLOTS-1:0]       request_slot_hit;
  logic [QUEUE_DEPTH-1:0] request_queue_hit;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_owner
    assign lookup_slot_hit[slot] = owner_open[slot] && lookup_owner_hit[slot];
    assign request_slot_hit[slot] = owner_open[slot] && request_owner_hit[slot];
  end

  for (genvar position = 0; position < QUEUE_DEPTH; position++) begin : g_queue_owner
    assign lookup_queue_hit[position] = position_valid[position] && position_owner[position] == lookup_owner;
    assign request_queue_hit[position] = position_valid[position] && position_owner[position] == req_r1_owner;
  end

  // The bypass compares both possible sources, so that the late choice between them only selects a result.
  logic lookup_esc_own;
  logic lookup_age_own;
  logic request_esc_own;
  logic request_age_own;
  logic lookup_enqueue_own;
  logic lookup_load_own;
  logic request_enqueue_own;
  logic request_load_own;

  assign lookup_esc_own = esc_owner == lookup_owner;
  assign lookup_age_own = age_esc_owner == lookup_owner;
  assign request_esc_own = esc_owner == req_r1_owner;
  assign request_age_own = age_esc_owner == req_r1_owner;
  assign lookup_enqueue_own = esc_queue ? lookup_esc_own : lookup_age_own;
  assign lookup_load_own = prio_load && (esc_to_prio ? lookup_esc_own : lookup_age_own);
  assign request_enqueue_own = esc_queue ? request_esc_own : request_age_own;
  assign request_load_own = prio_load && (esc_to_prio ? request_esc_own : request_age_own);

  always_ff @(posedge clk) begin
    lookup_slot_r <= lookup_slot_hit | (lookup_alloc_own ? alloc_slot : '0);
    lookup_queue_r <= lookup_queue_hit | (lookup_enqueue_own ? enqueue_position : '0);
    lookup_prio_r <= (prio_valid && prio_owner == lookup_owner) || lookup_load_own;
    request_slot_r <= request_slot_hit | (request_alloc_own ? alloc_slot : '0);
    request_queue_r <= request_queue_hit | (request_enqueue_own ? enqueue_position : '0);
    request_prio_r <= (prio_valid && prio_owner == req_r1_owner) || request_load_own;
    same_owner_r <= lookup_owner == req_r1_owner;
  end

  // DRAIN CONTROL
  logic [SLOTS-1:0] drain_pick;
  logic [SLOTS-1:0] drain_finish;
  logic             drain_launch;
  logic             drain_begin;

  // A slot whose owner completes in the cycle that it is picked is freed instead, and the start is dropped.
  assign drain_launch = !drain_busy && !drain_start && drain_ready != '0;
  assign drain_pick = drain_launch ? round_robin(drain_ready, drain_slot) : '0;
  assign drain_begin = drain_launch && (drain_pick & slot_end) == '0;
  assign drain_abort = (slot_end & draining) != '0;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_drain_finish
    assign drain_finish[slot] = drain_done && drain_done_slot == SLOT_W'(slot);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_start <= 1'b0;
      drain_slot <= SLOT_W'(SLOTS - 1);
    end else begin
      drain_start <= drain_begin;
      if (drain_begin) begin
        drain_slot <= index_of(drain_pick);
      end
    end
  end

  assign drain_line = slot_line[drain_slot];
  assign drain_owner = slot_owner[drain_slot];

  // BROADCAST
  // net_tx_ready reaches only the valid and taken flops. The flit register loads while valid is low, so the link
  // carries at most one flit in two cycles.
  logic [SLOTS-1:0]        send_pick;
  logic                    send_load;
  logic [SLOT_W-1:0]       send_last;
  logic [FLIT_USED_W-1:0]  flit;
  logic [FLIT_USED_W-1:0]  flit_next;
  logic                    flit_taken;
  logic [SLOTS-1:0]        taken_slot;
  logic                    flit_clk;
  logic                    send_withdrawn;
  logic [SLOT_W-1:0]       send_index;
  logic                    send_activate;
  logic [LINE_W-1:0]       send_line;
  logic [OWNER_W-1:0]      send_owner;
  logic [CLASS_W-1:0]      send_class;

  // An activation withdrawn in the cycle that it is picked is not loaded, and the pick is made again.
  assign send_load = !net_tx_valid && send_wait != '0;
  assign send_pick = send_load ? round_robin(send_wait, send_last) : '0;
  assign send_withdrawn = (send_pick & slot_end) != '0;
  assign send_index = index_of(send_pick);
  assign send_activate = (send_pick & activation_wait) != '0;

  always_comb begin
    send_line = '0;
    send_owner = '0;
    send_class = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      send_line = send_line | (send_pick[slot] ? slot_line[slot] : '0);
      send_owner = send_owner | (send_pick[slot] ? slot_owner[slot] : '0);
      send_class = send_class | (send_pick[slot] ? slot_class[slot] : '0);
    end
  end

  // A reset deactivation clears the slot at every core whatever its line, and carries no line or owner.
  always_comb begin
    flit_next = '0;
    flit_next[FLIT_KIND_LSB +: 2] = send_activate ? FLIT_ACTIVATE : FLIT_DEACTIVATE;
    flit_next[FLIT_SLOT_LSB +: SLOT_W] = send_index;
    flit_next[FLIT_PHASE_BIT] = (send_pick & ~slot_phase) != '0;
    flit_next[FLIT_RESET_BIT] = init_busy;
    if (!init_busy) begin
      flit_next[FLIT_LINE_LSB +: LINE_W] = send_line;
      flit_next[FLIT_CORE_LSB +: CORE_W] = send_owner[TXN_W +: CORE_W];
      flit_next[FLIT_TXN_LSB +: TXN_W] = send_owner[0 +: TXN_W];
      flit_next[FLIT_CLASS_LSB +: CLASS_W] = send_class;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      net_tx_valid <= 1'b0;
      flit_taken <= 1'b0;
      send_last <= SLOT_W'(SLOTS - 1);
    end else begin
      net_tx_valid <= net_tx_valid ? !net_tx_ready : send_load && !send_withdrawn;
      flit_taken <= net_tx_valid && net_tx_ready;
      if (send_load && !send_withdrawn) begin
        send_last <= send_index;
      end
    end
  end

  // A withdrawn activation may still load the flit register, which is not offered, since valid stays low.
  fpa_clock_gate u_flit_gate (
    .clk(clk),
    .enable(rst || send_load),
    .test_enable(scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (rst) begin
      flit <= '0;
    end else begin
      flit <= flit_next;
    end
  end

  assign net_tx_data = {{(FLIT_W - FLIT_USED_W){1'b0}}, flit};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_taken
    assign taken_slot[slot] = flit_taken && flit[FLIT_SLOT_LSB +: SLOT_W] == SLOT_W'(slot);
  end

  // ACKNOWLEDGMENTS
  // Acknowledgments are registered at the port. One that arrives in the cycle of its flit's transfer is checked
  // while the slot still waits for the transfer, and is stale.
  logic              ack_valid;
  logic [CORE_W-1:0] ack_core;
  logic [SLOT_W-1:0] ack_slot;
  logic              ack_phase;
  logic              ack_clk;
  logic              ack_counts;
  logic [CORES-1:0]  ack_bit;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= net_ack_valid;
    end
  end

  fpa_clock_gate u_ack_gate (
    .clk(clk),
    .enable(net_ack_valid),
    .test_enable(scan_en),
    .gated_clk(ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_core <= net_ack_core;
    ack_slot <= net_ack_slot;
    ack_phase <= net_ack_phase;
  end

  assign ack_counts = collecting[ack_slot] && slot_phase[ack_slot] == ack_phase;
  assign ack_bit = CORES'(1) << ack_core;

  // SLOT STATE
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                ack_set;
    logic                acked_clk;
    logic                record_clk;
    logic [LINE_W-1:0]   line_q;
    logic [OWNER_W-1:0]  owner_q;
    logic [CLASS_W-1:0]  class_q;
    logic [CORES-1:0]    acked_q;

    assign ack_set = ack_valid && ack_counts && ack_slot == SLOT_W'(slot);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_state[slot] <= DEACT_WAIT;
        slot_ended[slot] <= 1'b0;
        slot_phase[slot] <= 1'b1;
        slot_settle[slot] <= '0;
      end else begin
        case (slot_state[slot])
          FREE: begin
            if (alloc_slot[slot]) begin
              slot_state[slot] <= WAIT_DRAIN;
              slot_ended[slot] <= 1'b0;
              slot_settle[slot] <= '0;
            end
          end
          WAIT_DRAIN: begin
            if (slot_end[slot]) begin
              slot_state[slot] <= FREE;
            end else if (drain_pick[slot]) begin
              slot_state[slot] <= DRAINING;
            end else if (slot_settle[slot] != SETTLE_COUNT) begin
              slot_settle[slot] <= slot_settle[slot] + 3'd1;
            end
          end
          DRAINING: begin
            if (slot_end[slot]) begin
              slot_state[slot] <= FREE;
            end else if (drain_finish[slot]) begin
              slot_state[slot] <= ACT_WAIT;
            end
          end
          ACT_WAIT: begin
            if (slot_end[slot]) begin
              slot_state[slot] <= FREE;
            end else if (send_pick[slot]) begin
              slot_state[slot] <= ACT_SENT;
              slot_phase[slot] <= !slot_phase[slot];
            end
          end
          ACT_SENT: begin
            if (slot_end[slot]) begin
              slot_ended[slot] <= 1'b1;
            end
            if (taken_slot[slot]) begin
              slot_state[slot] <= ACT_COLLECT;
            end
          end
          ACT_COLLECT: begin
            if (all_acked[slot] && (slot_ended[slot] || slot_end[slot])) begin
              slot_state[slot] <= DEACT_WAIT;
            end else if (all_acked[slot]) begin
              slot_state[slot] <= IN_EFFECT;
            end else if (slot_end[slot]) begin
              slot_ended[slot] <= 1'b1;
            end
          end
          IN_EFFECT: begin
            if (slot_end[slot]) begin
              slot_state[slot] <= DEACT_WAIT;
            end
          end
          DEACT_WAIT: begin
            if (send_pick[slot]) begin
              slot_state[slot] <= DEACT_SENT;
              slot_phase[slot] <= !slot_phase[slot];
            end
          end
          DEACT_SENT: begin
            if (taken_slot[slot]) begin
              slot_state[slot] <= DEACT_COLLECT;
            end
          end
          DEACT_COLLECT: begin
            if (all_acked[slot]) begin
              slot_state[slot] <= FREE;
            end
          end
          default: begin
            slot_state[slot] <= FREE;
          end
        endcase
      end
    end

    fpa_clock_gate u_record_gate (
      .clk(clk),
      .enable(record_load[slot]),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      line_q <= alloc_line;
      owner_q <= alloc_owner;
      class_q <= alloc_class;
    end

    assign slot_line[slot] = line_q;
    assign slot_owner[slot] = owner_q;
    assign slot_class[slot] = class_q;

    // A broadcast's acknowledgments start from none when its flit is taken.
    fpa_clock_gate u_acked_gate (
      .clk(clk),
      .enable(taken_slot[slot] || ack_set),
      .test_enable(scan_en),
      .gated_clk(acked_clk)
    );

    always_ff @(posedge acked_clk) begin
      if (taken_slot[slot]) begin
        acked_q <= '0;
      end else begin
        acked_q <= acked_q | ack_bit;
      end
    end

    assign slot_acked[slot] = acked_q;
  end

  // RESET DEACTIVATIONS
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
    end else if (free_slot == '1) begin
      init_busy <= 1'b0;
    end
  end

  assign init_done = !init_busy;

  // EVENTS AND STATUS
  logic [4:0] live_count;

  always_comb begin
    live_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      live_count = live_count + 5'(live[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_escalation_count <= 1'b0;
      event_escalation_age <= 1'b0;
      event_queue_full <= 1'b0;
      event_stale_ack <= 1'b0;
      slots_busy <= '0;
    end else begin
      event_escalation_count <= esc_take && esc_by_count && (esc_direct || (esc_queue && !queue_full));
      event_escalation_age <= (esc_age && (esc_to_prio || esc_direct || (esc_queue && !queue_full)))
                           || age_to_prio
                           || (age_queue && !queue_full);
      event_queue_full <= (esc_queue || age_queue) && queue_full;
      event_stale_ack <= ack_valid && !ack_counts;
      slots_busy <= live_count;
    end
  end

endmodule
