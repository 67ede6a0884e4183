module fpa_tb;

  // BENCH CONSTANTS
  localparam int CORES = 64;
  localparam int SLOTS = 16;
  localparam int QUEUE = 64;
  localparam int IDS = 1024;
  localparam int INF = 32'h3fffffff;
  localparam int PROCEED = 0;
  localparam int HOLD = 1;
  localparam int NAK = 2;

  // Bounds that the bench assumes where the interface leaves the timing free
  localparam int FREE_BOUND = 8;        // slot freed after its last deactivation acknowledgment
  localparam int PRIORITY_BOUND = 8;    // priority escalation takes a free slot
  localparam int QUEUE_BOUND = 16;      // wait-queue head allocated or dropped
  localparam int LAG = 12;              // find-oldest lag, from the interface
  localparam int IDLE_BOUND = 8;        // idle link cycles while a deactivation is owed
  localparam int READY_BOUND = 8;       // dir_ready after the last reset acknowledgment
  localparam int REG_BOUND = 10;        // reg_clk cycles for each half of a handshake

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         dir_req_valid;
  logic [63:0]  dir_req_data;
  logic         dir_cpl_valid;
  logic [63:0]  dir_cpl_data;
  logic         dir_vrd_valid;
  logic [1:0]   dir_vrd_code;
  logic [5:0]   dir_vrd_core;
  logic [3:0]   dir_vrd_txn;
  logic         dir_ready;
  logic         net_tx_valid;
  logic [127:0] net_tx_data;
  logic         net_tx_ready;
  logic         net_ack_valid;
  logic [5:0]   net_ack_core;
  logic [3:0]   net_ack_slot;
  logic         net_ack_phase;
  logic         drn_rd_valid;
  logic [5:0]   drn_rd_index;
  logic         drn_rd_ready;
  logic         drn_rsp_valid;
  logic [60:0]  drn_rsp_data;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  fpa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .dir_req_valid (dir_req_valid),
    .dir_req_data  (dir_req_data),
    .dir_cpl_valid (dir_cpl_valid),
    .dir_cpl_data  (dir_cpl_data),
    .dir_vrd_valid (dir_vrd_valid),
    .dir_vrd_code  (dir_vrd_code),
    .dir_vrd_core  (dir_vrd_core),
    .dir_vrd_txn   (dir_vrd_txn),
    .dir_ready     (dir_ready),
    .net_tx_valid  (net_tx_valid),
    .net_tx_data   (net_tx_data),
    .net_tx_ready  (net_tx_ready),
    .net_ack_valid (net_ack_valid),
    .net_ack_core  (net_ack_core),
    .net_ack_slot  (net_ack_slot),
    .net_ack_phase (net_ack_phase),
    .drn_rd_valid  (drn_rd_valid),
    .drn_rd_index  (drn_rd_index),
    .drn_rd_ready  (drn_rd_ready),
    .drn_rsp_valid (drn_rsp_valid),
    .drn_rsp_data  (drn_rsp_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  string test;
  int    seed;
  bit    trace;
  real   period_ns;
  int    cycle;
  int    errors;
  int    watchdog;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // WORDS
  function automatic int line_hash(bit [49:0] line);
    bit [11:0] folded;
    folded = line[11:0] ^ line[23:12] ^ line[35:24] ^ line[47:36] ^ {10'd0, line[49:48]};
    return int'(folded);
  endfunction

  function automatic int op_class(int op);
    if (op <= 3) return 0;
    if (op <= 8) return 1;
    if (op <= 11) return 2;
    return 3;
  endfunction

  function automatic bit [63:0] request_word(bit [49:0] line, int core, int txn, int op);
    return {4'(op), 4'(txn), 6'(core), line};
  endfunction

  function automatic bit [63:0] completion_word(bit [49:0] line, int core, int txn, int kind, int cls);
    return {2'(cls), 2'(kind), 4'(txn), 6'(core), line};
  endfunction

  function automatic bit [49:0] random_line();
    return {18'($urandom), $urandom};
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // CONFIGURATION MODEL
  bit cfg_enable;
  bit cfg_age_enable;
  int cfg_reserve;
  int cfg_persist;
  int cfg_age;

  // EXPECTED EVENT COUNTS
  int ev_nak;
  int ev_grant;
  int ev_hold;
  int ev_nakv;
  int ev_count_esc;
  int ev_age_esc;
  int ev_age_maybe;   // escalations by age that the find-oldest lag allows with or without
  int ev_qfull;
  int ev_drain_lo;
  int ev_drain_hi;
  int ev_stale_lo;
  int ev_stale_hi;
  int ev_proto;

  // RETRY COUNTERS
  int counter [4096];

  // TOKENS
  localparam int TOKREC = 64;
  int        token_entries;   // read from CONFIG at boot
  bit        tok_used    [TOKREC];
  bit [49:0] tok_line    [TOKREC];
  int        tok_core    [TOKREC];
  int        tok_txn     [TOKREC];
  int        tok_grant   [TOKREC];
  int        tok_release [TOKREC];

  // PERSISTENT REQUESTS
  localparam int PRS = 96;
  localparam int ORIGIN_DIRECT = 0;
  localparam int ORIGIN_QUEUE = 1;
  localparam int ORIGIN_PRIORITY = 2;
  bit        pr_used        [PRS];
  bit [49:0] pr_line        [PRS];
  int        pr_core        [PRS];
  int        pr_txn         [PRS];
  int        pr_class       [PRS];
  int        pr_origin      [PRS];
  int        pr_enq         [PRS];
  int        pr_alloc_lo    [PRS];
  int        pr_alloc_hi    [PRS];
  int        pr_free_lo     [PRS];
  int        pr_free_hi     [PRS];
  int        pr_end         [PRS];
  bit        pr_cancelled   [PRS];
  bit        pr_withdrawn   [PRS];
  bit        pr_inq         [PRS];
  bit        pr_maybe       [PRS];   // queue head may have taken a slot already
  int        pr_blocked     [PRS];
  int        pr_slot        [PRS];
  int        pr_act_offer   [PRS];
  int        pr_act_xfer    [PRS];
  int        pr_act_done    [PRS];
  int        pr_deact_offer [PRS];
  int        pr_deact_done  [PRS];
  int        pr_idle        [PRS];
  bit [63:0] pr_seen        [PRS];
  int        pr_serial      [PRS];
  int        serial;
  int        queue_list [$];
  int        queue_head_since;
  int        priority_pr;

  // SLOTS AND COLLECTIONS
  localparam int KIND_RESET = 0;
  localparam int KIND_ACTIVATE = 1;
  localparam int KIND_DEACTIVATE = 2;
  int        slot_phase   [SLOTS];
  bit        coll_active  [SLOTS];
  int        coll_phase   [SLOTS];
  int        coll_xfer    [SLOTS];
  int        coll_pr      [SLOTS];
  int        coll_kind    [SLOTS];
  bit [63:0] coll_mask    [SLOTS];
  int        coll_count   [SLOTS];

  // REQUESTS AND COMPLETIONS IN FLIGHT
  bit        rq_valid  [8];
  int        rq_cycle  [8];
  bit [49:0] rq_line   [8];
  int        rq_core   [8];
  int        rq_txn    [8];
  int        rq_op     [8];
  int        rq_mask   [8];
  bit        rq_decided[8];
  bit        rq_loose  [8];
  int        rq_base   [8];
  int        rq_npos   [8];
  int        rq_pos    [8][4];
  bit        rq_window [8];

  bit        cr_valid [8];
  int        cr_cycle [8];
  bit [49:0] cr_line  [8];
  int        cr_core  [8];
  int        cr_txn   [8];
  int        cr_kind  [8];
  int        cr_class [8];

  bit        ae_valid [8];
  bit [49:0] ae_line  [8];
  int        ae_core  [8];
  int        ae_txn   [8];
  int        ae_class [8];

  // AGE TRACKING
  localparam int TICK_MARGIN = 40;     // cycles kept clear of a measured tick boundary
  bit out_valid [IDS];
  int out_first [IDS];
  int out_end   [IDS];
  bit ticks_known;
  int tick_base;                       // a cycle at which the tick count advances, within 13 cycles
  int age_free_id;                     // transaction whose verdicts are not judged, or -1
  bit reads_unjudged;                  // table reads may belong to a slot the bench does not follow

  // RESET TRACKING
  localparam int RS_BOOT = 0;
  localparam int RS_LOW = 1;
  localparam int RS_SWEEP = 2;
  localparam int RS_RUN = 3;
  int rs_state;
  int rs_low;
  int rs_fall;
  int rs_release;
  int reset_next_slot;
  int reset_done;
  int reset_last_ack;
  int ready_cycle;

  // First cycle in which the read now on drn_rd_index was offered
  int         rd_offer;
  bit         rd_held;

  // FLIT OBSERVATION
  bit         tx_pending;
  bit [127:0] tx_pending_data;

  // DRAIN WALKS
  localparam int WALKS = 16;
  int        walk_current;
  int        walk_next_index;
  int        walk_first [WALKS];
  int        walk_reads [WALKS];
  int        walk_done  [WALKS];
  int        walk_count [WALKS];
  bit [49:0] walk_line  [WALKS][64];
  int        walk_core  [WALKS][64];
  int        walk_txn   [WALKS][64];
  int        walk_serial;

  // Expected drain log, kept while a single drain is known to be running.
  bit        log_known;
  int        log_count;
  int        log_core  [$];
  int        log_txn   [$];
  int        log_index [$];
  int        log_pr    [$];
  int        log_slot  [$];
  int        log_cycle [$];

  // DIRECTORY MODEL
  localparam int TX_IDLE = 0;
  localparam int TX_READY = 1;
  localparam int TX_SENT = 2;
  localparam int TX_WORK = 3;
  localparam int TX_DONE = 4;
  localparam int TX_PARK = 5;
  int        tx_state  [IDS];
  bit [49:0] tx_line   [IDS];
  int        tx_op     [IDS];
  int        tx_due    [IDS];
  int        tx_kind   [IDS];
  int        tx_vcode  [IDS];
  int        tx_vcycle [IDS];
  int        tx_taken  [IDS];
  int        tx_cpl    [IDS];
  bit        tx_auto   [IDS];
  bit        tx_probe  [IDS];
  int        tx_expect [IDS];
  int        ready_list [$];
  int        cpl_list   [$];

  int        dreq_id   [$];
  int        dreq_at   [$];
  int        dcpl_id   [$];
  int        dcpl_at   [$];
  int        dcpl_kind [$];
  bit        cur_req_directed;
  int        cur_req_id;
  int        cur_cpl_id;
  int        cur_cpl_kind;

  bit        auto_on;
  bit        auto_new;
  bit        ports_paused;
  int        hot_percent;
  bit [49:0] hot_line [8];
  int        nak_percent_hot;
  int        nak_percent_holder;
  int        nak_percent_cold;
  int        work_min;
  int        work_max;
  int        backoff_max;

  // TRANSACTION TABLE
  bit        tbl_valid [64];
  bit [49:0] tbl_line  [64];
  int        tbl_id    [64];
  int        tbl_class [64];
  int        ins_id [$];
  int        ins_at [$];
  bit [60:0] rsp_data  [$];
  int        rsp_due   [$];
  int        rsp_walk  [$];
  int        rsp_index [$];
  int        cur_rsp_walk;
  int        cur_rsp_index;
  int        rd_ready_percent;
  int        rsp_spread;
  bit        drain_race;
  int        race_count;

  // NETWORK MODEL
  int  nq_slot  [CORES][32];
  int  nq_phase [CORES][32];
  int  nq_kind  [CORES][32];
  int  nq_due   [CORES][32];
  int  nq_head  [CORES];
  int  nq_count [CORES];
  int  nq_last  [CORES];
  bit [SLOTS-1:0] core_active [CORES];
  int  ack_spread;
  int  tx_ready_percent;
  bit  ack_pause;
  int  inj_at    [$];
  int  inj_core  [$];
  int  inj_slot  [$];
  int  inj_phase [$];

  bit first_taken;
  bit test_done;

  // WORKLOAD FIGURE
  int window_start;
  int window_end;
  int window_requests;
  int window_verdicts;

  // Loops with a constant count carry unroll_disable. Verilator unrolls them inside every inlined call, which had
  // made the per-cycle block one C++ function of about 31,500 lines and the build more than twice as slow.

  // INITIAL STATE
  task automatic clear_model();
    cfg_enable = 1;
    cfg_age_enable = 1;
    cfg_reserve = 4;
    cfg_persist = 12;
    cfg_age = 64;
    ev_nak = 0;
    ev_grant = 0;
    ev_hold = 0;
    ev_nakv = 0;
    ev_count_esc = 0;
    ev_age_esc = 0;
    ev_age_maybe = 0;
    ev_qfull = 0;
    ev_drain_lo = 0;
    ev_drain_hi = 0;
    ev_stale_lo = 0;
    ev_stale_hi = 0;
    ev_proto = 0;
    for (int i = 0; i < 4096; i++) counter[i] = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < TOKREC; i++) tok_used[i] = 0;
    for (int i = 0; i < PRS; i++) begin
      pr_used[i] = 0;
      pr_inq[i] = 0;
      pr_seen[i] = 0;
    end
    queue_list.delete();
    queue_head_since = 0;
    priority_pr = -1;
    /* verilator unroll_disable */
    for (int s = 0; s < SLOTS; s++) begin
      slot_phase[s] = 0;
      coll_active[s] = 0;
      coll_count[s] = 0;
      coll_mask[s] = 0;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      cr_valid[i] = 0;
      ae_valid[i] = 0;
    end
    for (int i = 0; i < IDS; i++) begin
      out_valid[i] = 0;
      out_first[i] = 0;
      out_end[i] = -INF;
    end
    walk_current = -1;
    walk_next_index = 0;
    /* verilator unroll_disable */
    for (int w = 0; w < WALKS; w++) begin
      walk_first[w] = INF;
      walk_done[w] = INF;
      walk_reads[w] = 0;
      walk_count[w] = 0;
    end
    ticks_known = 0;
    age_free_id = -1;
    reads_unjudged = 0;
    log_known = 1;
    log_count = 0;
    log_core.delete();
    log_txn.delete();
    log_index.delete();
    log_pr.delete();
    log_slot.delete();
    log_cycle.delete();
  endtask

  task automatic init_bench();
    cycle = 0;
    errors = 0;
    rs_state = RS_BOOT;
    rs_low = 0;
    rs_fall = 0;
    rs_release = 0;
    reset_next_slot = 0;
    reset_done = 0;
    reset_last_ack = 0;
    ready_cycle = 0;
    tx_pending = 0;
    tx_pending_data = 0;
    rd_offer = 0;
    rd_held = 0;
    walk_serial = 0;
    serial = 0;
    auto_cores = 64;
    stale_same_cycle = 0;
    duplicate_core = 0;
    ack_hold_core = -1;
    park_core = -1;
    parked_slot = -1;
    parked_phase = 0;
    first_taken = 0;
    test_done = 0;
    clear_model();
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      rq_valid[i] = 0;
      rq_decided[i] = 0;
      rq_loose[i] = 0;
      rq_window[i] = 0;
    end
    for (int i = 0; i < IDS; i++) begin
      tx_state[i] = TX_IDLE;
      tx_line[i] = 0;
      tx_op[i] = 0;
      tx_due[i] = 0;
      tx_kind[i] = 0;
      tx_vcode[i] = -1;
      tx_vcycle[i] = 0;
      tx_taken[i] = 0;
      tx_cpl[i] = 0;
      tx_auto[i] = 0;
      tx_probe[i] = 0;
      tx_expect[i] = -1;
    end
    ready_list.delete();
    cpl_list.delete();
    dreq_id.delete();
    dreq_at.delete();
    dcpl_id.delete();
    dcpl_at.delete();
    dcpl_kind.delete();
    cur_req_directed = 0;
    cur_req_id = -1;
    cur_cpl_id = -1;
    cur_cpl_kind = 0;
    auto_on = 0;
    auto_new = 0;
    ports_paused = 0;
    hot_percent = 30;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) hot_line[i] = random_line();
    nak_percent_hot = 40;
    nak_percent_holder = 30;
    nak_percent_cold = 3;
    work_min = 5;
    work_max = 30;
    backoff_max = 12;
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) begin
      tbl_valid[i] = 0;
      tbl_line[i] = 0;
      tbl_id[i] = 0;
      tbl_class[i] = 0;
    end
    ins_id.delete();
    ins_at.delete();
    rsp_data.delete();
    rsp_due.delete();
    rsp_walk.delete();
    rsp_index.delete();
    cur_rsp_walk = -1;
    cur_rsp_index = 0;
    rd_ready_percent = 80;
    rsp_spread = 3;
    drain_race = 0;
    race_count = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < CORES; c++) begin
      nq_head[c] = 0;
      nq_count[c] = 0;
      nq_last[c] = 0;
      core_active[c] = 0;
    end
    ack_spread = 24;
    tx_ready_percent = 75;
    ack_pause = 0;
    inj_at.delete();
    inj_core.delete();
    inj_slot.delete();
    inj_phase.delete();
    window_start = INF;
    window_end = INF;
    window_requests = 0;
    window_verdicts = 0;
    dir_req_valid = 0;
    dir_req_data = 0;
    dir_cpl_valid = 0;
    dir_cpl_data = 0;
    net_tx_ready = 0;
    net_ack_valid = 0;
    net_ack_core = 0;
    net_ack_slot = 0;
    net_ack_phase = 0;
    drn_rd_ready = 0;
    drn_rsp_valid = 0;
    drn_rsp_data = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_in = 0;
  endtask

  // TOKEN QUERIES
  function automatic int token_live(bit [49:0] line);
    /* verilator unroll_disable */
    for (int i = 0; i < TOKREC; i++)
      if (tok_used[i] && tok_release[i] == INF && tok_line[i] == line) return i;
    return -1;
  endfunction

  function automatic int tokens_held();
    int n = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < TOKREC; i++)
      if (tok_used[i] && tok_release[i] == INF) n++;
    return n;
  endfunction

  function automatic bit token_other(bit [49:0] line, int core, int txn, int d);
    /* verilator unroll_disable */
    for (int i = 0; i < TOKREC; i++)
      if (tok_used[i] && tok_line[i] == line && tok_grant[i] <= d && d <= tok_release[i] &&
          !(tok_core[i] == core && tok_txn[i] == txn)) return 1;
    return 0;
  endfunction

  function automatic bit holds_token(bit [49:0] line, int core, int txn);
    int i = token_live(line);
    return i >= 0 && tok_core[i] == core && tok_txn[i] == txn;
  endfunction

  // PERSISTENT REQUEST QUERIES
  function automatic bit pr_possible(int p, int d);
    return pr_used[p] && pr_alloc_lo[p] <= d && d <= pr_free_hi[p];
  endfunction

  function automatic bit pr_certain(int p, int d);
    return pr_used[p] && pr_alloc_hi[p] <= d && d <= pr_free_lo[p];
  endfunction

  function automatic bit pr_in_queue(int p);
    return pr_inq[p];
  endfunction

  // Slot state of a line in cycle d: 0 none, 1 standing, 2 unknown.
  function automatic int line_state(bit [49:0] line, int d, int skip);
    int certain = 0;
    int possible = 0;
    for (int p = 0; p < PRS; p++) begin
      if (p == skip || !pr_used[p] || pr_line[p] != line) continue;
      if (pr_certain(p, d)) certain++;
      else if (pr_possible(p, d)) possible++;
    end
    if (certain > 0) return 1;
    if (possible > 0) return 2;
    return 0;
  endfunction

  function automatic int line_owner_pr(bit [49:0] line, int core, int txn);
    for (int p = 0; p < PRS; p++)
      if (pr_used[p] && pr_line[p] == line && pr_core[p] == core && pr_txn[p] == txn &&
          pr_end[p] == INF) return p;
    return -1;
  endfunction

  function automatic int owner_pr(int core, int txn);
    for (int p = 0; p < PRS; p++)
      if (pr_used[p] && pr_core[p] == core && pr_txn[p] == txn && pr_end[p] == INF) return p;
    return -1;
  endfunction

  // Slots standing in cycle d, counting only requests outside the wait queue.
  function automatic void slot_counts(int d, int skip, output int certain, output int possible);
    certain = 0;
    possible = 0;
    for (int p = 0; p < PRS; p++) begin
      if (p == skip || !pr_used[p]) continue;
      if (pr_certain(p, d)) certain++;
      else if (pr_possible(p, d) && !(pr_in_queue(p) && !pr_maybe[p])) possible++;
    end
    possible += certain;
  endfunction

  // The priority escalation can take a slot in cycle d.
  function automatic bit priority_may_allocate(int d);
    int p = priority_pr;
    if (p < 0) return 0;
    if (pr_alloc_hi[p] < d) return 0;
    if (pr_cancelled[p]) return 0;
    return 1;
  endfunction

  // Queue entries that certainly have not left by cycle d.
  function automatic int queue_min(int d);
    int leaving = 0;
    foreach (queue_list[i]) begin
      int p = queue_list[i];
      if (pr_cancelled[p] || pr_maybe[p] || line_state(pr_line[p], d, p) != 0) leaving++;
      else break;
    end
    return queue_list.size() - leaving;
  endfunction

  // ALLOCATION
  function automatic int new_pr(bit [49:0] line, int core, int txn, int cls, int origin, int k);
    for (int p = 0; p < PRS; p++) begin
      if (pr_used[p]) continue;
      pr_used[p] = 1;
      pr_line[p] = line;
      pr_core[p] = core;
      pr_txn[p] = txn;
      pr_class[p] = cls;
      pr_origin[p] = origin;
      pr_enq[p] = k;
      pr_alloc_lo[p] = (origin == ORIGIN_QUEUE) ? INF : k;
      pr_alloc_hi[p] = (origin == ORIGIN_DIRECT) ? k : INF;
      pr_free_lo[p] = INF;
      pr_free_hi[p] = INF;
      pr_end[p] = INF;
      pr_cancelled[p] = 0;
      pr_withdrawn[p] = 0;
      pr_maybe[p] = 0;
      pr_inq[p] = 0;
      pr_blocked[p] = INF;
      pr_slot[p] = -1;
      pr_act_offer[p] = INF;
      pr_act_xfer[p] = INF;
      pr_act_done[p] = INF;
      pr_deact_offer[p] = INF;
      pr_deact_done[p] = INF;
      pr_idle[p] = 0;
      pr_seen[p] = 0;
      serial++;
      pr_serial[p] = serial;
      return p;
    end
    fail("bench record table of persistent requests is full");
    return 0;
  endfunction

  // Escalation of (core, txn) on line in cycle k; by_age selects the age path.
  function automatic void escalate(bit [49:0] line, int core, int txn, int cls, int k, bit by_age);
    int p;
    int state;
    int busy_certain;
    int busy_possible;
    int qmin;
    int qmax;
    p = owner_pr(core, txn);
    if (p >= 0) begin
      if (pr_in_queue(p) && !pr_maybe[p] && line_state(pr_line[p], k, p) != 0)
        fail($sformatf("bench: escalation of %0d.%0d depends on an unknown queue drop", core, txn));
      return;
    end
    if (by_age && priority_pr >= 0 && pr_alloc_hi[priority_pr] != INF) begin
      fail($sformatf("bench: age escalation of %0d.%0d meets a priority escalation that may have left", core, txn));
      return;
    end
    if (by_age && priority_pr < 0) begin
      priority_pr = new_pr(line, core, txn, cls, ORIGIN_PRIORITY, k);
      pr_alloc_lo[priority_pr] = k;
      ev_age_esc++;
      return;
    end
    state = line_state(line, k, -1);
    if (state == 2) begin
      fail($sformatf("bench: escalation on line %h meets an unknown slot", line));
      return;
    end
    if (!by_age && state == 1) return;
    slot_counts(k, -1, busy_certain, busy_possible);
    qmax = queue_list.size();
    qmin = queue_min(k);
    if (state == 0 && busy_possible < SLOTS && qmax == 0 && !priority_may_allocate(k)) begin
      void'(new_pr(line, core, txn, cls, ORIGIN_DIRECT, k));
    end else if (state == 1 || busy_certain >= SLOTS || qmin > 0) begin
      if (qmin >= QUEUE) begin
        ev_qfull++;
        return;
      end
      if (qmax >= QUEUE) begin
        fail("bench: escalation meets a wait queue that may be full");
        return;
      end
      p = new_pr(line, core, txn, cls, ORIGIN_QUEUE, k);
      queue_list.push_back(p);
      pr_inq[p] = 1;
      if (queue_list.size() == 1) queue_head_since = k + 1;
    end else begin
      fail($sformatf("bench: escalation of %0d.%0d in cycle %0d has an unknown outcome", core, txn, k));
      return;
    end
    if (by_age) ev_age_esc++;
    else ev_count_esc++;
  endfunction

  // AGE
  // Returns 2 when (core, txn) is certainly the over-age oldest in cycle d, 1 when it may be, 0 when not.
  // Tick of a first request, known once the tick phase has been measured and the request lies clear of a boundary.
  function automatic bit tick_sure(int first, output int tick);
    int offset = first - tick_base;
    tick = offset >= 0 ? offset / 256 : -((255 - offset) / 256);
    offset = offset - 256 * tick;
    return ticks_known && offset >= TICK_MARGIN && offset <= 256 - TICK_MARGIN;
  endfunction

  // A stamp taken difference ticks before another is the older one while the difference modulo 2^16 is below 2^15.
  function automatic bit tick_older(int difference, bit tie);
    int modular = difference & 32'hffff;
    return (modular != 0 && modular < 32768) || (modular == 0 && tie);
  endfunction

  // Whether a first request in cycle a is taken as older than one in cycle b, for every tick phase: 2 always, 1 for
  // some phases, 0 never. An equal tick goes to a when tie is set.
  function automatic int stamp_order(int a, int b, bit tie);
    int d = b - a;
    int low = d >= 0 ? d / 256 : -((255 - d) / 256);
    int high = d % 256 == 0 ? low : low + 1;
    return int'(tick_older(low, tie)) + int'(tick_older(high, tie));
  endfunction

  function automatic int age_state(int core, int txn, int d);
    int id = core * 16 + txn;
    int f;
    int f_tick;
    bit f_sure;
    bit certain;
    bit possible;
    if (!cfg_enable || !cfg_age_enable) return 0;
    if (!out_valid[id]) return 0;
    f = out_first[id];
    if (d - f <= 256 * cfg_age - LAG) return 0;
    certain = (d - f - LAG >= 256 * (cfg_age + 1)) && (d - f >= LAG);
    possible = 1;
    f_sure = tick_sure(f, f_tick);
    for (int other = 0; other < IDS; other++) begin
      int oc = other / 16;
      int of;
      int o_tick;
      bit live;
      bit recent;
      bit older;
      if (other == id) continue;
      live = out_valid[other];
      recent = !live && (d - out_end[other] <= LAG);
      if (!live && !recent) continue;
      of = out_first[other];
      if (f_sure && tick_sure(of, o_tick)) begin
        older = tick_older(f_tick - o_tick, oc < core || (oc == core && other % 16 < txn));
        if (older) certain = 0;
        if (live && (d - of >= LAG) && older) possible = 0;
      end else begin
        if (stamp_order(f, of, core < oc) != 2) certain = 0;
        if (live && (d - of >= LAG) && stamp_order(of, f, oc < core) == 2) possible = 0;
      end
    end
    if (!possible) return 0;
    return certain ? 2 : 1;
  endfunction

  // COMPLETION EFFECTS
  function automatic void end_pr(int p, int k);
    if (pr_in_queue(p) || (p == priority_pr && pr_alloc_hi[p] == INF)) begin
      if (pr_maybe[p] || p == priority_pr) ev_drain_hi++;
      pr_cancelled[p] = 1;
      pr_end[p] = k;
      if (pr_free_hi[p] > k) pr_free_hi[p] = k;
      pr_free_lo[p] = k;
      pr_withdrawn[p] = 1;
      return;
    end
    pr_end[p] = k;
    if (pr_act_offer[p] == INF) begin
      pr_withdrawn[p] = 1;
      pr_free_lo[p] = k;
      pr_free_hi[p] = k;
      ev_drain_hi++;
    end
  endfunction

  function automatic void apply_completion(int k, bit [49:0] line, int core, int txn, int kind, int cls);
    int h = line_hash(line);
    int count;
    int t;
    int p;
    int age;
    bit by_count;
    bit by_age;
    if (kind >= 2) begin
      ev_proto++;
      return;
    end
    if (kind == 0) begin
      t = token_live(line);
      p = line_owner_pr(line, core, txn);
      if (t >= 0 && tok_core[t] == core && tok_txn[t] == txn) begin
        tok_release[t] = k;
        counter[h] = 0;
      end
      if (p >= 0) begin
        end_pr(p, k);
        counter[h] = 0;
      end
      foreach (queue_list[i]) begin
        int q = queue_list[i];
        if (pr_core[q] == core && pr_txn[q] == txn && !pr_cancelled[q]) end_pr(q, k);
      end
      if (priority_pr >= 0 && pr_core[priority_pr] == core && pr_txn[priority_pr] == txn) begin
        if (pr_end[priority_pr] == INF) end_pr(priority_pr, k);
        priority_pr = -1;
      end
      return;
    end
    ev_nak++;
    count = counter[h] + 1;
    if (count > 255) count = 255;
    counter[h] = count;
    if (!cfg_enable) return;
    by_count = count >= cfg_persist;
    age = age_state(core, txn, k);
    if (age == 1) fail($sformatf("bench: age escalation of %0d.%0d in cycle %0d is uncertain", core, txn, k));
    by_age = age == 2;
    if (count >= cfg_reserve && !by_count && !by_age && token_live(line) < 0 &&
        !(priority_pr >= 0 && pr_line[priority_pr] == line &&
          !(pr_core[priority_pr] == core && pr_txn[priority_pr] == txn)) &&
        tokens_held() < token_entries) begin
      case (line_state(line, k - 1, -1))
        0: begin
          /* verilator unroll_disable */
          for (int i = 0; i < TOKREC; i++) begin
            if (tok_used[i]) continue;
            tok_used[i] = 1;
            tok_line[i] = line;
            tok_core[i] = core;
            tok_txn[i] = txn;
            tok_grant[i] = k;
            tok_release[i] = INF;
            ev_grant++;
            break;
          end
        end
        2: fail($sformatf("bench: token grant on line %h meets an unknown slot", line));
        default: ;
      endcase
    end
    if (by_count && by_age)
      fail("bench: escalation by count and by age at once");
    else if (by_count || by_age)
      escalate(line, core, txn, cls, k, by_age);
  endfunction

  // PENDING ALLOCATIONS
  // A queue entry may hold a slot once it may be the head while a slot may be free. The head is known
  // only while every entry before it has certainly left.
  function automatic void update_allocations(int k);
    int busy_certain;
    int busy_possible;
    int p;
    int since;
    int leave;
    int state;
    int index;
    bit certain_head;
    bit line_ahead;
    int free_may;
    int candidates;

    // The priority escalation empties once it has certainly taken its slot.
    p = priority_pr;
    if (p >= 0 && pr_alloc_hi[p] == INF && !pr_cancelled[p]) begin
      slot_counts(k, p, busy_certain, busy_possible);
      if (line_state(pr_line[p], k, p) == 0 && busy_possible < SLOTS)
        pr_alloc_hi[p] = k + PRIORITY_BOUND;
    end
    if (p >= 0 && pr_alloc_hi[p] <= k) priority_pr = -1;
    // At most as many live entries as there may be free slots can have taken one.
    slot_counts(k, -1, busy_certain, busy_possible);
    free_may = SLOTS - busy_certain;
    candidates = 0;
    index = 0;
    certain_head = 1;
    while (index < queue_list.size()) begin
      p = queue_list[index];
      since = queue_head_since > pr_enq[p] + 1 ? queue_head_since : pr_enq[p] + 1;
      slot_counts(k, p, busy_certain, busy_possible);
      state = line_state(pr_line[p], k, p);

      // An entry behind a live entry of its own line is dropped once that one takes its slot, so it never allocates.
      line_ahead = 0;
      for (int i = 0; i < index; i++)
        if (!pr_cancelled[queue_list[i]] && pr_line[queue_list[i]] == pr_line[p]) line_ahead = 1;
      if (!pr_cancelled[p] && !line_ahead) candidates++;
      if (!pr_cancelled[p] && !pr_maybe[p] && !line_ahead && state != 1 && busy_certain < SLOTS &&
          candidates <= free_may && (!certain_head || k >= since)) begin
        pr_maybe[p] = 1;
        if (pr_alloc_lo[p] > k) pr_alloc_lo[p] = k;
      end
      if (certain_head) begin
        leave = INF;
        if (pr_cancelled[p]) begin
          leave = (since > pr_end[p] ? since : pr_end[p]) + QUEUE_BOUND;
        end else if (state == 1) begin
          if (pr_blocked[p] == INF) pr_blocked[p] = since > k ? since : k;
          if (!pr_maybe[p] && k >= pr_blocked[p] + QUEUE_BOUND) begin
            leave = k;
            pr_alloc_lo[p] = INF;
            pr_alloc_hi[p] = INF;
          end
        end else begin
          pr_blocked[p] = INF;
          if (pr_alloc_hi[p] == INF && k >= since && state == 0 && busy_possible < SLOTS && !priority_may_allocate(k))
            pr_alloc_hi[p] = k + QUEUE_BOUND;
          leave = pr_alloc_hi[p];
        end
        if (leave <= k) begin
          pr_inq[p] = 0;
          queue_list.delete(index);
          queue_head_since = leave;
          continue;
        end
      end
      if (!(pr_cancelled[p] || pr_maybe[p] || state != 0)) break;
      certain_head = 0;
      index++;
    end
  endfunction

  // VERDICT DECISION
  function automatic int owner_code(int p, int core, int txn);
    return (pr_core[p] == core && pr_txn[p] == txn) ? PROCEED : NAK;
  endfunction

  function automatic void decide(int slot, int d);
    bit [49:0] line = rq_line[slot];
    int core = rq_core[slot];
    int txn = rq_txn[slot];
    int certain = -1;
    int ncertain = 0;
    int mask;
    int age;
    rq_npos[slot] = 0;
    rq_base[slot] = token_other(line, core, txn, d) ? HOLD : PROCEED;
    if (core * 16 + txn == age_free_id) begin
      rq_mask[slot] = 7;
      rq_decided[slot] = 1;
      return;
    end
    if (!cfg_enable || op_class(rq_op[slot]) == 3) begin
      rq_mask[slot] = 1 << PROCEED;
      rq_decided[slot] = 1;
      return;
    end
    for (int p = 0; p < PRS; p++) begin
      if (!pr_used[p] || pr_line[p] != line) continue;
      if (pr_certain(p, d)) begin
        ncertain++;
        certain = p;
      end else if (pr_possible(p, d) && rq_npos[slot] < 4) begin
        rq_pos[slot][rq_npos[slot]] = p;
        rq_npos[slot]++;
      end
    end
    if (ncertain > 1) fail($sformatf("bench: two persistent requests stand on line %h", line));
    if (ncertain > 0) begin
      mask = 1 << owner_code(certain, core, txn);
      rq_npos[slot] = 0;
    end else begin
      mask = 1 << rq_base[slot];
      for (int i = 0; i < rq_npos[slot]; i++) mask |= 1 << owner_code(rq_pos[slot][i], core, txn);
    end
    rq_mask[slot] = mask;
    rq_decided[slot] = 1;
    if ((mask & 6) != 0) begin
      age = age_state(core, txn, d);
      if (age != 0 && (age == 1 || (mask & 1) != 0))
        fail($sformatf("bench: age escalation of %0d.%0d after decision %0d is uncertain", core, txn, d));
      else if (age == 2) begin
        ae_valid[(d + 1) % 8] = 1;
        ae_line[(d + 1) % 8] = line;
        ae_core[(d + 1) % 8] = core;
        ae_txn[(d + 1) % 8] = txn;
        ae_class[(d + 1) % 8] = op_class(rq_op[slot]);
      end
    end
  endfunction

  // A seen verdict narrows the allocation and free windows that it depends on.
  function automatic void narrow(int slot, int code, int d);
    int core = rq_core[slot];
    int txn = rq_txn[slot];
    int nak_count = 0;
    int nak_pr = -1;
    if (rq_npos[slot] == 0) return;
    for (int i = 0; i < rq_npos[slot]; i++) begin
      int p = rq_pos[slot][i];
      if (owner_code(p, core, txn) == NAK) begin
        nak_count++;
        nak_pr = p;
      end
    end
    if (code == NAK && nak_count == 1 && rq_base[slot] != NAK) begin
      if (pr_alloc_hi[nak_pr] > d) pr_alloc_hi[nak_pr] = d;
      if (pr_free_lo[nak_pr] < d) pr_free_lo[nak_pr] = d;
    end
    if (code != NAK) begin
      for (int i = 0; i < rq_npos[slot]; i++) begin
        int p = rq_pos[slot][i];
        if (owner_code(p, core, txn) != NAK) continue;
        if (pr_alloc_lo[p] <= d && d < pr_alloc_hi[p]) pr_alloc_lo[p] = d + 1;
        else if (pr_free_lo[p] < d && d <= pr_free_hi[p]) pr_free_hi[p] = d - 1;
      end
    end
  endfunction

  // COLLECTIONS
  function automatic void collection_done(int k, int slot);
    int p = coll_pr[slot];
    coll_active[slot] = 0;
    case (coll_kind[slot])
      KIND_RESET: begin
        reset_done++;
        reset_last_ack = k;
      end
      KIND_ACTIVATE: if (p >= 0) pr_act_done[p] = k;
      default: if (p >= 0) begin
        pr_deact_done[p] = k;
        pr_free_lo[p] = k;
        pr_free_hi[p] = k + FREE_BOUND;
      end
    endcase
  endfunction

  function automatic void ack_taken(int k, int core, int slot, int phase);
    if (coll_active[slot] && coll_phase[slot] == phase && k > coll_xfer[slot]) begin
      if (!coll_mask[slot][core]) begin
        coll_mask[slot][core] = 1;
        coll_count[slot]++;
        if (coll_count[slot] == CORES) collection_done(k, slot);
      end
    end else begin
      ev_stale_hi++;
      if (rs_state == RS_RUN) ev_stale_lo++;
    end
  endfunction

  // FLITS
  function automatic bit walk_clean(int w, bit [49:0] line, int core, int txn);
    for (int i = 0; i < walk_count[w]; i++)
      if (walk_line[w][i] == line && !(walk_core[w][i] == core && walk_txn[w][i] == txn)) return 0;
    return 1;
  endfunction

  function automatic void activation_offer(int k, int slot, int phase, bit [49:0] line, int core, int txn, int cls);
    int p = -1;
    int limit;
    bit clean = 0;
    int owner = core * 16 + txn;
    for (int q = 0; q < PRS; q++)
      if (pr_used[q] && pr_line[q] == line && pr_core[q] == core && pr_txn[q] == txn &&
          pr_act_offer[q] == INF && pr_alloc_lo[q] <= k && !pr_cancelled[q]) p = q;
    if (p < 0) begin
      fail($sformatf("activation of line %h for %0d.%0d matches no persistent request", line, core, txn));
      return;
    end
    if (pr_class[p] != cls) fail($sformatf("activation carries class %0d, expected %0d", cls, pr_class[p]));
    if (pr_withdrawn[p]) begin
      if (pr_end[p] == k) begin
        pr_withdrawn[p] = 0;
        pr_free_lo[p] = INF;
        pr_free_hi[p] = INF;
        ev_drain_hi--;
      end else
        fail($sformatf("activation on line %h offered after its owner completed in cycle %0d", line, pr_end[p]));
    end
    if (phase != (slot_phase[slot] ^ 1))
      fail($sformatf("activation on slot %0d carries phase %0d", slot, phase));
    if (coll_active[slot]) fail($sformatf("activation on slot %0d while it still collects", slot));
    for (int q = 0; q < PRS; q++)
      if (q != p && pr_used[q] && pr_slot[q] == slot && pr_free_hi[q] >= k)
        fail($sformatf("activation on slot %0d, which still serves line %h", slot, pr_line[q]));
    pr_slot[p] = slot;
    pr_act_offer[p] = k;
    foreach (log_pr[i])
      if (log_pr[i] == pr_serial[p]) log_slot[i] = slot;
    limit = k - 8 - 64;
    if (limit < pr_alloc_lo[p])
      fail($sformatf("activation on line %h too soon after its allocation in cycle %0d", line, pr_alloc_lo[p]));
    else if (pr_alloc_hi[p] > limit) pr_alloc_hi[p] = limit;
    if (pr_inq[p]) begin
      foreach (queue_list[i])
        if (queue_list[i] == p) begin
          if (i == 0) queue_head_since = pr_alloc_hi[p];
          queue_list.delete(i);
          break;
        end
      pr_inq[p] = 0;
    end
    /* verilator unroll_disable */
    for (int w = 0; w < WALKS; w++)
      if (walk_done[w] < k && walk_reads[w] == 64 && walk_first[w] >= pr_alloc_lo[p] + 8 &&
          walk_clean(w, line, core, txn)) clean = 1;
    if (!clean) fail($sformatf("activation on line %h without a clean walk after its allocation", line));
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      if (tbl_valid[i] && tbl_line[i] == line && tbl_id[i] != owner && tbl_class[i] != 3)
        fail($sformatf("activation on line %h while entry %0d of the table holds %0d.%0d",
                       line, i, tbl_id[i] / 16, tbl_id[i] % 16));
    foreach (ins_id[i])
      if (tx_line[ins_id[i]] == line && ins_id[i] != owner && op_class(tx_op[ins_id[i]]) != 3)
        fail($sformatf("activation on line %h while %0d.%0d is entering the table", line, ins_id[i] / 16, ins_id[i] % 16));
    ev_drain_lo++;
    ev_drain_hi++;
  endfunction

  function automatic void deactivation_offer(int k, int slot, int phase, bit [49:0] line, int core, int txn, int cls);
    int p = -1;
    for (int q = 0; q < PRS; q++)
      if (pr_used[q] && pr_slot[q] == slot && pr_act_offer[q] != INF && pr_deact_offer[q] == INF) p = q;
    if (p < 0) begin
      fail($sformatf("deactivation on slot %0d, which has no activated request", slot));
      return;
    end
    if (pr_line[p] != line || pr_core[p] != core || pr_txn[p] != txn || pr_class[p] != cls)
      fail($sformatf("deactivation on slot %0d names %h %0d.%0d class %0d, expected %h %0d.%0d class %0d",
                     slot, line, core, txn, cls, pr_line[p], pr_core[p], pr_txn[p], pr_class[p]));
    if (pr_end[p] == INF || k <= pr_end[p])
      fail($sformatf("deactivation on slot %0d before its owner completed", slot));
    else if (pr_act_done[p] == INF || k <= pr_act_done[p])
      fail($sformatf("deactivation on slot %0d before the last activation acknowledgment", slot));
    if (phase != (slot_phase[slot] ^ 1))
      fail($sformatf("deactivation on slot %0d carries phase %0d", slot, phase));
    pr_deact_offer[p] = k;
  endfunction

  function automatic void flit_offer(int k, bit [127:0] flit);
    int kind = int'(flit[1:0]);
    int slot = int'(flit[5:2]);
    int phase = int'(flit[6]);
    bit [49:0] line = flit[57:8];
    int core = int'(flit[63:58]);
    int txn = int'(flit[67:64]);
    int cls = int'(flit[69:68]);
    if (flit[127:70] != 0) fail($sformatf("reserved flit bits set: %h", flit));
    if (kind != 1 && kind != 2) fail($sformatf("flit kind %0d", kind));
    if (rs_state == RS_SWEEP) begin
      if (!flit[7] || kind != 2 || phase != 0 || line != 0 || core != 0 || txn != 0 || cls != 0 ||
          slot != reset_next_slot)
        fail($sformatf("expected the reset deactivation of slot %0d, seen %h", reset_next_slot, flit));
      return;
    end
    if (flit[7]) begin
      fail("reset deactivation after dir_ready rose");
      return;
    end
    if (kind == 1) activation_offer(k, slot, phase, line, core, txn, cls);
    else if (kind == 2) deactivation_offer(k, slot, phase, line, core, txn, cls);
  endfunction

  function automatic void flit_transfer(int k, bit [127:0] flit);
    int slot = int'(flit[5:2]);
    int phase = int'(flit[6]);
    int kind = flit[7] ? KIND_RESET : int'(flit[1:0]);
    int p = -1;
    int due;
    if (coll_active[slot]) fail($sformatf("broadcast on slot %0d while it still collects", slot));
    if (kind == KIND_ACTIVATE) begin
      for (int q = 0; q < PRS; q++)
        if (pr_used[q] && pr_slot[q] == slot && pr_act_offer[q] != INF && pr_act_xfer[q] == INF) p = q;
      if (p >= 0) pr_act_xfer[p] = k;
    end else if (kind == KIND_DEACTIVATE) begin
      for (int q = 0; q < PRS; q++)
        if (pr_used[q] && pr_slot[q] == slot && pr_deact_offer[q] != INF && pr_deact_done[q] == INF) p = q;
    end else
      reset_next_slot++;
    slot_phase[slot] = phase;
    coll_active[slot] = 1;
    coll_phase[slot] = phase;
    coll_xfer[slot] = k;
    coll_mask[slot] = 0;
    coll_count[slot] = 0;
    coll_kind[slot] = kind;
    coll_pr[slot] = p;
    /* verilator unroll_disable */
    for (int c = 0; c < CORES; c++) begin
      int n;
      if (nq_count[c] >= 32) begin
        fail("bench: acknowledgment queue of a core is full");
        continue;
      end
      if (c == park_core && kind == KIND_ACTIVATE) begin
        park_core = -1;
        parked_slot = slot;
        parked_phase = phase;
        continue;
      end
      due = k + 1 + $urandom_range(ack_spread);
      if (due < nq_last[c]) due = nq_last[c];
      nq_last[c] = due;
      n = (nq_head[c] + nq_count[c]) % 32;
      nq_slot[c][n] = slot;
      nq_phase[c][n] = phase;
      nq_kind[c][n] = kind;
      nq_due[c][n] = due;
      nq_count[c]++;
    end
  endfunction

  // DRAIN WALKS
  function automatic int draining_pr(int first, int k);
    int found = -1;
    int n = 0;
    for (int p = 0; p < PRS; p++)
      if (pr_used[p] && pr_alloc_lo[p] != INF && pr_alloc_lo[p] + 8 <= first && pr_act_offer[p] >= k &&
          !(pr_withdrawn[p] && pr_end[p] < first)) begin
        found = p;
        n++;
      end
    return n == 1 ? found : (n == 0 ? -1 : -2);
  endfunction

  function automatic void read_taken(int k, int index);
    int w;
    int due;
    int id;
    bit eligible = 0;
    bit race = 0;
    for (int p = 0; p < PRS; p++)
      if (pr_used[p] && pr_alloc_lo[p] != INF && pr_alloc_lo[p] + 8 <= k && pr_act_offer[p] >= rd_offer &&
          !(pr_withdrawn[p] && pr_end[p] + 2 < rd_offer)) eligible = 1;
    if (!eligible && !reads_unjudged)
      fail($sformatf("table read of entry %0d with no slot waiting for its drain", index));
    if (index == 0) begin
      walk_serial++;
      w = walk_serial % WALKS;
      walk_current = w;
      walk_first[w] = k;
      walk_reads[w] = 1;
      walk_done[w] = INF;
      walk_count[w] = 0;
      walk_next_index = 1;
    end else if (walk_current >= 0 && index == walk_next_index) begin
      w = walk_current;
      walk_reads[w]++;
      walk_next_index++;
    end else begin
      fail($sformatf("table read of entry %0d, expected %0d", index, walk_next_index));
      w = -1;
      walk_current = -1;
    end
    due = k + 1 + $urandom_range(rsp_spread);
    id = tbl_id[index];
    if (drain_race && tbl_valid[index] && !tx_auto[id] && tx_state[id] == TX_PARK) begin
      for (int p = 0; p < PRS; p++)
        if (pr_used[p] && pr_line[p] == tbl_line[index] && pr_act_offer[p] == INF && pr_end[p] == INF &&
            !(pr_core[p] * 16 + pr_txn[p] == id)) race = 1;
      if (race) begin
        dcpl_id.push_front(id);
        dcpl_at.push_front(k + 1);
        dcpl_kind.push_front(0);
        tx_state[id] = TX_DONE;
        due = k + 2 + $urandom_range(2);
        race_count++;
      end
    end
    if (rsp_due.size() > 0 && due <= rsp_due[rsp_due.size() - 1]) due = rsp_due[rsp_due.size() - 1] + 1;
    rsp_data.push_back({tbl_valid[index], tbl_line[index], 6'(id / 16), 4'(id % 16)});
    rsp_due.push_back(due);
    rsp_walk.push_back(w);
    rsp_index.push_back(index);
  endfunction

  function automatic void response_taken(int k, bit [60:0] data, int w, int index);
    int p;
    int n;
    if (w < 0) return;
    if (data[60]) begin
      n = walk_count[w];
      walk_line[w][n] = data[59:10];
      walk_core[w][n] = int'(data[9:4]);
      walk_txn[w][n] = int'(data[3:0]);
      walk_count[w]++;
      p = draining_pr(walk_first[w], k);
      if (p == -2) log_known = 0;
      else if (p >= 0 && data[59:10] == pr_line[p] &&
               !(int'(data[9:4]) == pr_core[p] && int'(data[3:0]) == pr_txn[p]) && !pr_seen[p][index]) begin
        pr_seen[p][index] = 1;
        log_core.push_back(int'(data[9:4]));
        log_txn.push_back(int'(data[3:0]));
        log_index.push_back(index);
        log_pr.push_back(pr_serial[p]);
        log_slot.push_back(-1);
        log_cycle.push_back(k);
        log_count++;
      end
    end
    if (index == 63 && walk_reads[w] == 64) walk_done[w] = k;
  endfunction

  // VERDICT CHECK
  function automatic void check_verdict(int k, bit loose);
    int s = (k - 4) & 7;
    bit expected = rq_valid[s] && rq_cycle[s] == k - 4;
    int code = int'(dir_vrd_code);
    int id;
    if (dir_vrd_valid === 1'b1) begin
      if (trace) $display("T %0d V %0d %0d %0d", k, dir_vrd_core, dir_vrd_txn, code);
      if (!expected) fail("verdict with no request four cycles before");
      else begin
        id = rq_core[s] * 16 + rq_txn[s];
        if (int'(dir_vrd_core) != rq_core[s] || int'(dir_vrd_txn) != rq_txn[s])
          fail($sformatf("verdict names %0d.%0d, the request was %0d.%0d", dir_vrd_core, dir_vrd_txn,
                         rq_core[s], rq_txn[s]));
        else if (rq_decided[s] && ((rq_mask[s] >> code) & 1) == 0)
          fail($sformatf("verdict %0d for %0d.%0d on line %h (request %0d), expected mask %0d",
                         code, rq_core[s], rq_txn[s], rq_line[s], k - 4, rq_mask[s]));
        else if (!rq_decided[s] && code == 3)
          fail("verdict code 3");
        if (rq_decided[s]) narrow(s, code, k - 2);
        if (code == HOLD) ev_hold++;
        if (code == NAK) ev_nakv++;
        if (rq_window[s]) window_verdicts++;
        verdict_seen(id, code, k);
      end
    end else if (dir_vrd_valid !== 1'b0) begin
      fail("dir_vrd_valid unknown");
    end else if (expected && !loose && !rq_loose[s]) begin
      fail($sformatf("no verdict for %0d.%0d requested in cycle %0d", rq_core[s], rq_txn[s], k - 4));
    end
    rq_valid[s] = 0;
  endfunction

  // RESET START
  function automatic void reset_start(int k);
    int pending = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      rq_loose[i] = 1;
      cr_valid[i] = 0;
      ae_valid[i] = 0;
    end
    /* verilator unroll_disable */
    for (int c = 0; c < CORES; c++) pending += nq_count[c];
    ev_stale_hi += pending;
    tx_pending = 0;
    if (trace) $display("T %0d X", k);
  endfunction

  // PER-CYCLE SCORING
  task automatic score();
    int k = cycle;
    bit req_taken;
    bit cpl_taken;
    int s;
    int dd;
    req_taken = dir_req_valid && dir_ready === 1'b1;
    cpl_taken = dir_cpl_valid && dir_ready === 1'b1;

    // Core reset
    if (!rst_n) begin
      if (rs_state == RS_RUN || rs_state == RS_SWEEP) begin
        rs_fall = k;
        reset_start(k);
      end
      if (rs_state != RS_LOW) rs_low = 0;
      rs_state = RS_LOW;
      rs_low++;
      if (rs_low >= 4) begin
        if (dir_ready !== 1'b0) fail("dir_ready high while the core reset is asserted");
        if (dir_vrd_valid !== 1'b0) fail("verdict while the core reset is asserted");
        if (net_tx_valid !== 1'b0) fail("flit offered while the core reset is asserted");
        if (drn_rd_valid !== 1'b0) fail("table read while the core reset is asserted");
        if (rs_low == 4) directory_reset();
      end else if (rs_fall != 0) begin
        check_verdict(k, 1);
        if (req_taken) begin
          s = k & 7;
          rq_valid[s] = 1;
          rq_cycle[s] = k;
          rq_line[s] = dir_req_data[49:0];
          rq_core[s] = int'(dir_req_data[55:50]);
          rq_txn[s] = int'(dir_req_data[59:56]);
          rq_op[s] = int'(dir_req_data[63:60]);
          rq_decided[s] = 0;
          rq_loose[s] = 1;
          rq_window[s] = 0;
          request_taken(rq_core[s] * 16 + rq_txn[s], k);
        end
        if (cpl_taken) completion_taken(int'(dir_cpl_data[55:50]) * 16 + int'(dir_cpl_data[59:56]), k);
      end
      return;
    end
    if (rs_state == RS_BOOT) return;
    if (rs_state == RS_LOW) begin
      rs_state = RS_SWEEP;
      rs_release = k;
      reset_next_slot = 0;
      reset_done = 0;
      reset_last_ack = 0;
      clear_model();
    end

    // Flit stability
    if (tx_pending && (net_tx_valid !== 1'b1 || net_tx_data !== tx_pending_data))
      fail($sformatf("flit changed or withdrawn before it was taken: %h", tx_pending_data));
    if (net_tx_valid === 1'b1) begin
      if (!tx_pending) begin
        if (trace) $display("T %0d O %h", k, net_tx_data);
        flit_offer(k, net_tx_data);
      end
      if (net_tx_ready) begin
        if (trace) $display("T %0d F %h", k, net_tx_data);
        flit_transfer(k, net_tx_data);
        tx_pending = 0;
      end else begin
        tx_pending = 1;
        tx_pending_data = net_tx_data;
      end
    end else begin
      if (net_tx_valid !== 1'b0) fail("net_tx_valid unknown");
      tx_pending = 0;
    end

    // Acknowledgments
    if (net_ack_valid) begin
      if (trace) $display("T %0d A %0d %0d %0d", k, net_ack_core, net_ack_slot, net_ack_phase);
      ack_taken(k, int'(net_ack_core), int'(net_ack_slot), int'(net_ack_phase));
    end

    // Reset sweep
    if (rs_state == RS_SWEEP) begin
      if (dir_vrd_valid !== 1'b0) fail("verdict before dir_ready rose");
      if (drn_rd_valid !== 1'b0) fail("table read before dir_ready rose");
      if (dir_ready === 1'b1) begin
        if (reset_done != SLOTS)
          fail($sformatf("dir_ready rose after %0d of 16 reset deactivations", reset_done));
        if (k < rs_release + 128) fail("dir_ready rose before the 128-cycle sweep");
        /* verilator unroll_disable */
        for (int c = 0; c < CORES; c++)
          if (core_active[c] != 0) fail($sformatf("core %0d still has a slot in effect after reset", c));
        rs_state = RS_RUN;
        ready_cycle = k;
        if (trace) $display("T %0d D", k);
      end else begin
        dd = reset_last_ack > rs_release + 130 ? reset_last_ack : rs_release + 130;
        if (reset_done == SLOTS && k == dd + READY_BOUND + 1) fail("dir_ready did not rise after the reset");
        return;
      end
    end
    if (dir_ready !== 1'b1) fail("dir_ready fell without a reset");

    // Completion effects and escalations of this cycle
    s = (k - 3) & 7;
    if (cr_valid[s] && cr_cycle[s] == k - 3) begin
      apply_completion(k, cr_line[s], cr_core[s], cr_txn[s], cr_kind[s], cr_class[s]);
      cr_valid[s] = 0;
    end
    s = k & 7;
    if (ae_valid[s]) begin
      ae_valid[s] = 0;
      escalate(ae_line[s], ae_core[s], ae_txn[s], ae_class[s], k, 1);
    end
    update_allocations(k);

    // Verdicts
    s = (k - 2) & 7;
    if (rq_valid[s] && rq_cycle[s] == k - 2 && !rq_loose[s]) decide(s, k);
    check_verdict(k, 0);

    // Drain interface
    if (drn_rd_valid === 1'b1 && !rd_held) rd_offer = k;
    rd_held = drn_rd_valid === 1'b1 && !drn_rd_ready;
    if (drn_rd_valid === 1'b1 && drn_rd_ready) begin
      if (trace) $display("T %0d R %0d", k, drn_rd_index);
      read_taken(k, int'(drn_rd_index));
    end else if (drn_rd_valid !== 1'b0 && drn_rd_valid !== 1'b1)
      fail("drn_rd_valid unknown");
    if (drn_rsp_valid) begin
      if (trace) $display("T %0d S %h", k, drn_rsp_data);
      response_taken(k, drn_rsp_data, cur_rsp_walk, cur_rsp_index);
    end

    // Completions and requests taken
    if (cpl_taken) begin
      s = k & 7;
      cr_valid[s] = 1;
      cr_cycle[s] = k;
      cr_line[s] = dir_cpl_data[49:0];
      cr_core[s] = int'(dir_cpl_data[55:50]);
      cr_txn[s] = int'(dir_cpl_data[59:56]);
      cr_kind[s] = int'(dir_cpl_data[61:60]);
      cr_class[s] = int'(dir_cpl_data[63:62]);
      if (trace) $display("T %0d C %0d %0d %h %0d %0d", k, cr_core[s], cr_txn[s], cr_line[s], cr_kind[s], cr_class[s]);
      if (cr_kind[s] == 0) begin
        out_valid[cr_core[s] * 16 + cr_txn[s]] = 0;
        out_end[cr_core[s] * 16 + cr_txn[s]] = k;
      end
      completion_taken(cr_core[s] * 16 + cr_txn[s], k);
    end
    if (req_taken) begin
      s = k & 7;
      rq_valid[s] = 1;
      rq_cycle[s] = k;
      rq_line[s] = dir_req_data[49:0];
      rq_core[s] = int'(dir_req_data[55:50]);
      rq_txn[s] = int'(dir_req_data[59:56]);
      rq_op[s] = int'(dir_req_data[63:60]);
      rq_decided[s] = 0;
      rq_loose[s] = 0;
      rq_window[s] = k >= window_start && k < window_end;
      if (k == ready_cycle) first_taken = 1;
      if (rq_window[s]) window_requests++;
      if (trace) $display("T %0d Q %0d %0d %h %0d", k, rq_core[s], rq_txn[s], rq_line[s], rq_op[s]);
      if (!out_valid[rq_core[s] * 16 + rq_txn[s]]) begin
        out_valid[rq_core[s] * 16 + rq_txn[s]] = 1;
        out_first[rq_core[s] * 16 + rq_txn[s]] = k;
      end
      request_taken(rq_core[s] * 16 + rq_txn[s], k);
    end

    // Owed deactivations
    for (int p = 0; p < PRS; p++) begin
      if (!pr_used[p] || pr_end[p] == INF || pr_withdrawn[p] || pr_act_done[p] == INF ||
          pr_deact_offer[p] != INF) continue;
      dd = pr_end[p] > pr_act_done[p] ? pr_end[p] : pr_act_done[p];
      if (k > dd + 1 && net_tx_valid !== 1'b1) begin
        pr_idle[p]++;
        if (pr_idle[p] == IDLE_BOUND + 1)
          fail($sformatf("deactivation of line %h owed since cycle %0d is not offered", pr_line[p], dd));
      end
    end

    // Retire records
    for (int p = 0; p < PRS; p++) begin
      if (!pr_used[p] || pr_inq[p] || p == priority_pr) continue;
      if ((pr_free_hi[p] != INF && pr_free_hi[p] + 16 < k) || pr_alloc_lo[p] == INF) pr_used[p] = 0;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < TOKREC; i++)
      if (tok_used[i] && tok_release[i] != INF && tok_release[i] + 8 < k) tok_used[i] = 0;
  endtask

  // DIRECTORY MODEL
  int auto_cores;
  int work_list [$];

  function automatic bit is_hot(bit [49:0] line);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      if (hot_line[i] == line) return 1;
    return 0;
  endfunction

  function automatic void table_remove(int id);
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      if (tbl_valid[i] && tbl_id[i] == id) tbl_valid[i] = 0;
    for (int i = ins_id.size() - 1; i >= 0; i--)
      if (ins_id[i] == id) begin
        ins_id.delete(i);
        ins_at.delete(i);
      end
  endfunction

  function automatic void verdict_seen(int id, int code, int k);
    int percent;
    bit [49:0] line = tx_line[id];
    tx_vcode[id] = code;
    tx_vcycle[id] = k;
    if (tx_expect[id] >= 0 && code != tx_expect[id])
      fail($sformatf("directed request of %0d.%0d on line %h got verdict %0d, expected %0d",
                     id / 16, id % 16, line, code, tx_expect[id]));
    tx_expect[id] = -1;
    if (tx_state[id] != TX_SENT) return;
    if (code == PROCEED && !tx_probe[id]) begin
      ins_id.push_back(id);
      ins_at.push_back(k + 1 + $urandom_range(3));
    end
    if (!tx_auto[id]) begin
      tx_state[id] = TX_PARK;
      return;
    end
    if (code == PROCEED) begin
      if (op_class(tx_op[id]) == 3 || !is_hot(line)) percent = nak_percent_cold;
      else if (holds_token(line, id / 16, id % 16) || line_owner_pr(line, id / 16, id % 16) >= 0)
        percent = nak_percent_holder;
      else percent = nak_percent_hot;
      tx_kind[id] = chance(percent) ? 1 : 0;
      tx_state[id] = TX_WORK;
      tx_due[id] = k + $urandom_range(work_max, work_min);
      work_list.push_back(id);
    end else begin
      tx_state[id] = TX_READY;
      tx_due[id] = k + 1 + $urandom_range(backoff_max);
      ready_list.push_back(id);
    end
  endfunction

  function automatic void request_taken(int id, int k);
    tx_taken[id] = k;
    tx_vcode[id] = -1;
  endfunction

  function automatic void completion_taken(int id, int k);
    int kind = int'(dir_cpl_data[61:60]);
    if (kind >= 2) return;
    table_remove(id);
    tx_cpl[id] = k;
    if (!tx_auto[id]) begin
      tx_state[id] = kind == 0 ? TX_IDLE : TX_PARK;
      return;
    end
    if (kind == 1) begin
      tx_state[id] = TX_READY;
      tx_due[id] = k + 1 + $urandom_range(backoff_max);
      ready_list.push_back(id);
    end else
      tx_state[id] = TX_IDLE;
  endfunction

  // Requests that got no verdict around a core reset are replayed.
  function automatic void directory_reset();
    for (int id = 0; id < IDS; id++) begin
      if (tx_state[id] != TX_SENT || (dir_req_valid && id == cur_req_id)) continue;
      if (tx_auto[id]) begin
        tx_state[id] = TX_READY;
        tx_due[id] = 0;
        ready_list.push_back(id);
      end else begin
        tx_state[id] = TX_PARK;
        tx_vcode[id] = -2;
      end
    end
  endfunction

  // Whether a directory NAK taken in cycle m has effects that the bench can predict.
  function automatic bit window_uncertain(int p, int m);
    if (pr_inq[p] && !pr_cancelled[p]) return 1;
    if (pr_alloc_lo[p] != pr_alloc_hi[p] && pr_alloc_lo[p] <= m + 4 && pr_alloc_hi[p] >= m - 1) return 1;
    if (pr_end[p] != INF && !pr_withdrawn[p] && pr_free_lo[p] != pr_free_hi[p] &&
        (pr_free_hi[p] == INF || pr_free_hi[p] >= m - 1)) return 1;
    return 0;
  endfunction

  function automatic bit nak_safe(int id, int m);
    bit [49:0] line = tx_line[id];
    int h = line_hash(line);
    int most = counter[h] + 1;
    int certain;
    int possible;
    for (int p = 0; p < PRS; p++)
      if (pr_used[p] && pr_line[p] == line && window_uncertain(p, m)) return 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      if (cr_valid[i] && cr_kind[i] == 1 && line_hash(cr_line[i]) == h) most++;
    if (age_state(id / 16, id % 16, m + 3) != 0) return 0;
    if (!cfg_enable || most < cfg_persist) return 1;
    for (int p = 0; p < PRS; p++)
      if (pr_used[p] && !pr_inq[p] && window_uncertain(p, m)) return 0;
    if (priority_pr >= 0 && (pr_alloc_hi[priority_pr] == INF || pr_alloc_hi[priority_pr] >= m - 1)) return 0;
    if (queue_list.size() > 0) begin
      slot_counts(m + 4, -1, certain, possible);
      if (certain < SLOTS || queue_min(m) != queue_list.size()) return 0;
    end
    return 1;
  endfunction

  function automatic int pick_request(int k);
    int id = -1;
    int core;
    int start;
    foreach (ready_list[i])
      if (tx_due[ready_list[i]] <= k + 1) begin
        id = ready_list[i];
        ready_list.delete(i);
        break;
      end
    if (id >= 0 || !auto_new) return id;
    /* verilator unroll_disable */
    for (int tries = 0; tries < 8 && id < 0; tries++) begin
      core = $urandom_range(auto_cores - 1);
      start = $urandom_range(15);
      /* verilator unroll_disable */
      for (int j = 0; j < 16; j++)
        if (tx_state[core * 16 + (start + j) % 16] == TX_IDLE) begin
          id = core * 16 + (start + j) % 16;
          break;
        end
    end
    if (id < 0) return id;
    tx_auto[id] = 1;
    tx_line[id] = chance(hot_percent) ? hot_line[$urandom_range(7)] : random_line();
    tx_op[id] = $urandom_range(15);
    return id;
  endfunction

  task automatic directory_drive(int k);
    bit req_taken = dir_req_valid && dir_ready === 1'b1;
    bit cpl_taken = dir_cpl_valid && dir_ready === 1'b1;
    int id;
    int index;
    int start;

    // Table insertions visible from the next cycle
    for (int i = ins_id.size() - 1; i >= 0; i--) begin
      if (ins_at[i] > k + 1) continue;
      id = ins_id[i];
      index = -1;
      start = $urandom_range(63);
      /* verilator unroll_disable */
      for (int j = 0; j < 64; j++)
        if (!tbl_valid[(start + j) % 64]) begin
          index = (start + j) % 64;
          break;
        end
      if (index < 0) fail("bench: directory transaction table is full");
      else begin
        tbl_valid[index] = 1;
        tbl_line[index] = tx_line[id];
        tbl_id[index] = id;
        tbl_class[index] = op_class(tx_op[id]);
      end
      ins_id.delete(i);
      ins_at.delete(i);
    end

    // Finished work joins the completion queue. The owner of a persistent request is served until its
    // request is in effect, as a directory would, so that drains and broadcasts run to the end.
    for (int i = work_list.size() - 1; i >= 0; i--) begin
      id = line_owner_pr(tx_line[work_list[i]], work_list[i] / 16, work_list[i] % 16);
      if (id >= 0 && pr_act_done[id] == INF && tx_due[work_list[i]] <= k + 1) tx_due[work_list[i]] = k + 2;
      if (tx_due[work_list[i]] <= k + 1 && tx_state[work_list[i]] == TX_WORK) begin
        tx_state[work_list[i]] = TX_DONE;
        cpl_list.push_back(work_list[i]);
        work_list.delete(i);
      end
    end

    // Request for the next cycle
    if (!(dir_req_valid && !req_taken)) begin
      dir_req_valid <= 0;
      id = -1;
      if (!ports_paused) begin
        if (dreq_id.size() > 0 && dreq_at[0] <= k + 1) begin
          id = dreq_id.pop_front();
          void'(dreq_at.pop_front());
        end else if (auto_on)
          id = pick_request(k);
      end
      if (id >= 0) begin
        tx_state[id] = TX_SENT;
        cur_req_id = id;
        dir_req_valid <= 1;
        dir_req_data <= request_word(tx_line[id], id / 16, id % 16, tx_op[id]);
      end
    end

    // Completion for the next cycle
    if (!(dir_cpl_valid && !cpl_taken)) begin
      dir_cpl_valid <= 0;
      id = -1;
      if (!ports_paused) begin
        if (dcpl_id.size() > 0 && dcpl_at[0] <= k + 1) begin
          id = dcpl_id.pop_front();
          void'(dcpl_at.pop_front());
          cur_cpl_kind = dcpl_kind.pop_front();
        end else if (auto_on)
          foreach (cpl_list[i]) begin
            if (tx_kind[cpl_list[i]] == 1 && !nak_safe(cpl_list[i], k + 1)) continue;
            id = cpl_list[i];
            cur_cpl_kind = tx_kind[id];
            cpl_list.delete(i);
            break;
          end
      end
      if (id >= 0) begin
        cur_cpl_id = id;
        dir_cpl_valid <= 1;
        dir_cpl_data <= completion_word(tx_line[id], id / 16, id % 16, cur_cpl_kind, op_class(tx_op[id]));
      end
    end
  endtask

  // NETWORK MODEL
  bit stale_same_cycle;
  int duplicate_core;
  int ack_hold_core;   // core whose acknowledgments are held back, or -1
  int park_core;       // core whose next activation acknowledgment is kept aside, or -1
  int parked_slot;
  int parked_phase;

  task automatic network_drive(int k);
    int start;
    int c;
    int n;
    bit sent = 0;
    bit ready;
    net_ack_valid <= 0;
    ready = chance(tx_ready_percent);
    if (stale_same_cycle && net_tx_valid === 1'b1 && !net_tx_ready) begin
      ready = 1;
      net_ack_valid <= 1;
      net_ack_core <= 6'(duplicate_core);
      net_ack_slot <= net_tx_data[5:2];
      net_ack_phase <= net_tx_data[6];
      stale_same_cycle = 0;
      sent = 1;
    end
    net_tx_ready <= ready;
    if (!sent && inj_at.size() > 0 && inj_at[0] <= k + 1) begin
      void'(inj_at.pop_front());
      net_ack_valid <= 1;
      net_ack_core <= 6'(inj_core.pop_front());
      net_ack_slot <= 4'(inj_slot.pop_front());
      net_ack_phase <= inj_phase.pop_front();
      sent = 1;
    end
    if (!sent && !ack_pause) begin
      start = $urandom_range(CORES - 1);
      /* verilator unroll_disable */
      for (int j = 0; j < CORES; j++) begin
        c = (start + j) % CORES;
        if (nq_count[c] == 0 || nq_due[c][nq_head[c]] > k + 1 || c == ack_hold_core) continue;
        n = nq_head[c];
        net_ack_valid <= 1;
        net_ack_core <= 6'(c);
        net_ack_slot <= 4'(nq_slot[c][n]);
        net_ack_phase <= nq_phase[c][n] != 0;
        core_active[c][nq_slot[c][n]] = nq_kind[c][n] == KIND_ACTIVATE;
        nq_head[c] = (n + 1) % 32;
        nq_count[c]--;
        break;
      end
    end
  endtask

  // TRANSACTION TABLE READS
  task automatic drain_drive(int k);
    drn_rd_ready <= chance(rd_ready_percent);
    if (rsp_due.size() > 0 && rsp_due[0] <= k + 1) begin
      drn_rsp_valid <= 1;
      drn_rsp_data <= rsp_data.pop_front();
      void'(rsp_due.pop_front());
      cur_rsp_walk = rsp_walk.pop_front();
      cur_rsp_index = rsp_index.pop_front();
    end else begin
      drn_rsp_valid <= 0;
      cur_rsp_walk = -1;
    end
  endtask

  // CORE CYCLE
  // In an idle stretch the scoring and the port models stop, and every output must stay quiet. It saves the few
  // percent of simulation time that the scoring takes over millions of idle cycles.
  bit idle_stretch;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (idle_stretch) begin
      if (dir_vrd_valid !== 1'b0 || net_tx_valid !== 1'b0 || drn_rd_valid !== 1'b0 || dir_ready !== 1'b1)
        fail("output active or dir_ready low in an idle stretch");
    end else begin
      score();
      network_drive(cycle);
      drain_drive(cycle);
      directory_drive(cycle);
    end
    if (cycle > watchdog) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // REGISTER MASTER
  localparam int A_CONTROL = 12'h000;
  localparam int A_RESERVE = 12'h001;
  localparam int A_PERSIST = 12'h002;
  localparam int A_AGE = 12'h003;
  localparam int A_STATUS = 12'h004;
  localparam int A_CONFIG = 12'h005;
  localparam int A_LOG_POINTER = 12'h006;
  localparam int A_NAK_EVENTS = 12'h010;
  localparam int A_LOG = 12'h100;

  int    reg_ack_cycle;
  int    reg_go = 0;
  int    reg_done = 0;
  bit    reg_cmd_write;
  int    reg_cmd_addr;
  int    reg_cmd_data;
  bit    reg_cmd_patient;
  bit    reg_cmd_check;
  int    reg_cmd_expected;
  string reg_cmd_name;
  int    reg_cmd_rdata;

  initial begin : register_master
    int n;
    bit [31:0] held;
    #2;
    forever begin
      wait (reg_go != reg_done);
      @(posedge reg_clk);
      reg_we <= reg_cmd_write;
      reg_addr <= 12'(reg_cmd_addr);
      reg_wdata <= reg_cmd_data;
      reg_req <= 1;
      n = 0;
      forever begin
        @(posedge reg_clk);
        n++;
        if (reg_ack === 1'b1) break;
        if (!reg_cmd_patient && n == REG_BOUND + 1)
          fail($sformatf("no reg_ack within %0d cycles at address %h", REG_BOUND, reg_cmd_addr));
        if (n > 20000) begin
          fail("reg_ack never rose");
          break;
        end
      end
      reg_ack_cycle = cycle;
      held = reg_rdata;
      reg_cmd_rdata = int'(reg_rdata);
      reg_req <= 0;
      n = 0;
      forever begin
        @(posedge reg_clk);
        n++;
        if (reg_ack !== 1'b1) break;
        if (reg_rdata !== held) fail("reg_rdata changed while reg_ack was high");
        if (n == REG_BOUND + 1) fail($sformatf("reg_ack still high %0d cycles after reg_req fell", REG_BOUND));
      end
      if (reg_ack !== 1'b0) fail("reg_ack unknown");
      if (reg_cmd_check && reg_cmd_rdata != reg_cmd_expected)
        fail($sformatf("%s reads %h, expected %h", reg_cmd_name, reg_cmd_rdata, reg_cmd_expected));
      if (trace)
        $display("T %0d %s %h %h", cycle, reg_cmd_write ? "W" : "G", reg_cmd_addr,
                 reg_cmd_write ? reg_cmd_data : reg_cmd_rdata);
      reg_done = reg_go;
    end
  end

  task automatic reg_command(bit write, int addr, int data, bit check, int expected, string name, bit patient);
    wait (reg_go == reg_done);
    reg_cmd_write = write;
    reg_cmd_addr = addr;
    reg_cmd_data = data;
    reg_cmd_check = check;
    reg_cmd_expected = expected;
    reg_cmd_name = name;
    reg_cmd_patient = patient;
    reg_go++;
    wait (reg_go == reg_done);
  endtask

  task automatic reg_write(int addr, int data);
    reg_command(1, addr, data, 0, 0, "", 0);
  endtask

  task automatic reg_read(int addr, output int data);
    reg_command(0, addr, 0, 0, 0, "", 0);
    data = reg_cmd_rdata;
  endtask

  task automatic reg_expect(int addr, int expected, string name);
    reg_command(0, addr, 0, 1, expected, name, 0);
  endtask

  // Configuration is written with the directory ports quiet, so no decision meets the change.
  task automatic configure(int control, int reserve, int persist, int age);
    bit paused = ports_paused;
    ports_paused = 1;
    wait_cycles(8);
    reg_write(A_CONTROL, control);
    reg_write(A_RESERVE, reserve);
    reg_write(A_PERSIST, persist);
    reg_write(A_AGE, age);
    cfg_enable = control[0];
    cfg_age_enable = control[1];
    cfg_reserve = reserve;
    cfg_persist = persist;
    cfg_age = age;
    wait_cycles(4);
    ports_paused = paused;
  endtask

  // TEST HELPERS
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic int ident(int core, int txn);
    return core * 16 + txn;
  endfunction

  task automatic send_at(int core, int txn, bit [49:0] line, int op, int at, int expected = -1);
    int id = ident(core, txn);
    int i;
    tx_expect[id] = expected;
    if (at < cycle + 2) at = cycle + 2;
    tx_line[id] = line;
    tx_op[id] = op;
    tx_auto[id] = 0;
    tx_state[id] = TX_READY;
    tx_vcode[id] = -1;
    i = dreq_at.size();
    while (i > 0 && dreq_at[i - 1] > at) i--;
    dreq_id.insert(i, id);
    dreq_at.insert(i, at);
  endtask

  task automatic complete_at(int core, int txn, int kind, int at);
    int id = ident(core, txn);
    int i;
    if (at < cycle + 2) at = cycle + 2;
    tx_auto[id] = 0;
    i = dcpl_at.size();
    while (i > 0 && dcpl_at[i - 1] > at) i--;
    dcpl_id.insert(i, id);
    dcpl_at.insert(i, at);
    dcpl_kind.insert(i, kind);
  endtask

  task automatic wait_verdict(int core, int txn);
    int id = ident(core, txn);
    int limit = cycle + 200;
    while (tx_vcode[id] == -1 && cycle < limit) wait_cycles(1);
    if (tx_vcode[id] < 0) fail($sformatf("no verdict for directed request of %0d.%0d", core, txn));
  endtask

  task automatic expect_request(int core, int txn, bit [49:0] line, int op, int expected);
    send_at(core, txn, line, op, cycle + 2, expected);
    wait_verdict(core, txn);
  endtask

  // Directed completion: waits until the port has taken it.
  task automatic complete(int core, int txn, int kind);
    int id = ident(core, txn);
    int previous = tx_cpl[id];
    int limit = cycle + 200;
    complete_at(core, txn, kind, cycle + 2);
    if (kind >= 2) begin
      wait_cycles(3);
      return;
    end
    while (tx_cpl[id] == previous && cycle < limit) wait_cycles(1);
    if (tx_cpl[id] == previous) fail($sformatf("directed completion of %0d.%0d not taken", core, txn));
  endtask

  function automatic int find_pr(int core, int txn);
    for (int p = 0; p < PRS; p++)
      if (pr_used[p] && pr_core[p] == core && pr_txn[p] == txn && pr_end[p] == INF) return p;
    return -1;
  endfunction

  // The persistent request appears in its completion's decision cycle.
  task automatic wait_pr(int core, int txn, output int p);
    int stop = cycle + 8;
    p = find_pr(core, txn);
    while (p < 0 && cycle < stop) begin
      wait_cycles(1);
      p = find_pr(core, txn);
    end
    if (p < 0) fail($sformatf("no persistent request for %0d.%0d", core, txn));
  endtask

  task automatic wait_active(int core, int txn, int limit);
    int p;
    int stop = cycle + limit;
    forever begin
      p = find_pr(core, txn);
      if (p >= 0 && pr_act_done[p] != INF) return;
      if (cycle >= stop) begin
        fail($sformatf("persistent request of %0d.%0d did not take effect within %0d cycles", core, txn, limit));
        return;
      end
      wait_cycles(1);
    end
  endtask

  function automatic bit model_idle();
    for (int p = 0; p < PRS; p++)
      if (pr_used[p]) return 0;
    return queue_list.size() == 0 && priority_pr < 0;
  endfunction

  function automatic bit directory_idle();
    for (int id = 0; id < IDS; id++)
      if (tx_auto[id] && tx_state[id] != TX_IDLE) return 0;
    return !dir_req_valid && !dir_cpl_valid && dreq_id.size() == 0 && dcpl_id.size() == 0;
  endfunction

  // Waits until no persistent request remains and the network has delivered every acknowledgment.
  task automatic settle(int limit);
    int stop = cycle + limit;
    bit busy;
    forever begin
      busy = !model_idle() || !directory_idle();
      /* verilator unroll_disable */
      for (int c = 0; c < CORES; c++)
        if (nq_count[c] != 0) busy = 1;
      if (!busy) break;
      if (cycle >= stop) begin
        fail("the arbiter did not settle");
        break;
      end
      wait_cycles(1);
    end
    wait_cycles(8);
  endtask

  function automatic int slots_busy();
    int n = 0;
    for (int p = 0; p < PRS; p++)
      if (pr_certain(p, cycle)) n++;
    return n;
  endfunction

  task automatic check_status();
    int data;
    int expected;
    reg_read(A_STATUS, data);
    expected = 1 | (tokens_held() << 1) | (slots_busy() << 7) | (queue_list.size() << 12) |
               ((priority_pr >= 0) << 19);
    if (data != expected) fail($sformatf("STATUS reads %h, expected %h", data, expected));
  endtask

  task automatic check_counters();
    int data;
    int expected [10];
    string names [10] = '{"NAK_EVENTS", "TOKEN_GRANTS", "HOLD_VERDICTS", "NAK_VERDICTS", "COUNT_ESCALATIONS",
                          "AGE_ESCALATIONS", "QUEUE_FULL_RETRIES", "DRAINS", "STALE_ACKS", "PROTOCOL_ERRORS"};
    expected = '{ev_nak, ev_grant, ev_hold, ev_nakv, ev_count_esc, ev_age_esc, ev_qfull, ev_drain_lo, ev_stale_lo, ev_proto};
    /* verilator unroll_disable */
    for (int a = 0; a < 10; a++) begin
      reg_read(A_NAK_EVENTS + a, data);
      if (a == 7 && (data < ev_drain_lo || data > ev_drain_hi))
        fail($sformatf("DRAINS reads %0d, expected %0d to %0d", data, ev_drain_lo, ev_drain_hi));
      else if (a == 8 && (data < ev_stale_lo || data > ev_stale_hi))
        fail($sformatf("STALE_ACKS reads %0d, expected %0d to %0d", data, ev_stale_lo, ev_stale_hi));
      else if (a == 5 && (data < ev_age_esc || data > ev_age_esc + ev_age_maybe))
        fail($sformatf("AGE_ESCALATIONS reads %0d, expected %0d to %0d", data, ev_age_esc, ev_age_esc + ev_age_maybe));
      else if (a != 5 && a != 7 && a != 8 && data != expected[a])
        fail($sformatf("%s reads %0d, expected %0d", names[a], data, expected[a]));
    end
  endtask

  task automatic boot();
    rst_n = 0;
    reg_rst_n = 0;
    repeat (3) @(posedge reg_clk);
    #(3.1);
    reg_rst_n = 1;
    wait_cycles(4);
    #(0.3);
    rst_n = 1;
    while (rs_state != RS_RUN && cycle < watchdog) wait_cycles(1);
    wait_cycles(2);

    // Token entries
    reg_read(A_CONFIG, token_entries);
    if (token_entries < 16 || token_entries > 48 || token_entries > TOKREC)
      fail($sformatf("CONFIG gives %0d token entries, outside 16 to 48", token_entries));
  endtask

  task automatic finish_run();
    wait_cycles(4);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // DIRECTED LINES
  bit [63:0] case_lines [128];

  function automatic bit [49:0] row(int i);
    return case_lines[i][49:0];
  endfunction

  task automatic load_lines();
    for (int i = 0; i < 128; i++) case_lines[i] = 0;
    $readmemh("tests/cases/lines.hex", case_lines);
    for (int i = 0; i < 128; i++)
      if (line_hash(case_lines[i][49:0]) != int'(case_lines[i][61:50]))
        fail($sformatf("bench hash of case line %0d disagrees with the model", i));
    if (case_lines[0] == 0) fail("tests/cases/lines.hex not read");
  endtask

  task automatic wait_no_pr(int limit);
    int stop = cycle + limit;
    while (!model_idle() && cycle < stop) wait_cycles(1);
    if (!model_idle()) fail("persistent requests did not finish");
  endtask

  // Directed transactions that proceeded are completed, so the table empties.
  task automatic complete_parked();
    for (int id = 0; id < IDS; id++)
      if (!tx_auto[id] && tx_state[id] == TX_PARK && tx_vcode[id] == PROCEED) complete(id / 16, id % 16, 0);
  endtask

  task automatic complete_outstanding();
    for (int id = 0; id < IDS; id++)
      if (out_valid[id]) complete(id / 16, id % 16, 0);
  endtask

  task automatic inject_ack(int core, int slot, int phase);
    inj_at.push_back(cycle + 2);
    inj_core.push_back(core);
    inj_slot.push_back(slot);
    inj_phase.push_back(phase);
    wait_cycles(3);
  endtask

  // Sixteen slots, each held in its drain by a transaction of another core on its line.
  task automatic fill_slots(int first_row);
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) expect_request(i, 1, row(first_row + i), 0, PROCEED);
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) expect_request(i, 0, row(first_row + i), 4, PROCEED);
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) complete(i, 0, 1);
    wait_cycles(4);
    if (slots_busy() != SLOTS) fail("bench: sixteen slots not busy");
  endtask

  task automatic check_log();
    int data;
    int low;
    int high;
    int first;
    int pos;
    int previous_time;
    int time_now;
    bit [45:0] entry;
    reg_expect(A_LOG_POINTER, (log_count % 32) | ((log_count >= 32) << 5), "LOG_POINTER");
    if (!log_known) begin
      fail("bench: drain log contents unknown");
      return;
    end
    first = log_count > 32 ? log_count - 32 : 0;
    for (int n = first; n < log_count; n++) begin
      pos = n % 32;
      reg_read(A_LOG + 2 * pos, low);
      reg_read(A_LOG + 2 * pos + 1, high);
      entry = {high[13:0], low};
      if (high[31:14] != 0) fail($sformatf("LOG_HIGH[%0d] has bits above 13 set", pos));
      if (int'(entry[45:40]) != log_core[n] || int'(entry[39:36]) != log_txn[n] || int'(entry[35:30]) != log_index[n])
        fail($sformatf("drain log %0d holds %0d.%0d index %0d, expected %0d.%0d index %0d", pos,
                       entry[45:40], entry[39:36], entry[35:30], log_core[n], log_txn[n], log_index[n]));
      if (log_slot[n] >= 0 && int'(entry[29:26]) != log_slot[n])
        fail($sformatf("drain log %0d holds slot %0d, expected %0d", pos, entry[29:26], log_slot[n]));
      time_now = int'(entry[25:0]);
      if (n > first) begin
        data = (time_now - previous_time) & 32'h3ffffff;
        if (data < log_cycle[n] - log_cycle[n - 1] - 2 || data > log_cycle[n] - log_cycle[n - 1] + 2)
          fail($sformatf("drain log %0d time advances %0d, the responses were %0d cycles apart", pos, data,
                         log_cycle[n] - log_cycle[n - 1]));
      end
      previous_time = time_now;
    end
    if (log_count < 32) begin
      reg_expect(A_LOG + 2 * log_count, 0, "unwritten LOG_LOW");
      reg_expect(A_LOG + 63, 0, "unwritten LOG_HIGH[31]");
    end
  endtask

  task automatic end_run();
    auto_new = 0;
    complete_parked();
    settle(8000);
    check_status();
    check_counters();
  endtask

  // WORKLOAD
  task automatic test_workload();
    boot();
    configure(3, 3, 6, 64);
    auto_on = 1;
    auto_new = 1;
    wait_cycles(300);
    window_start = cycle + 2;
    window_end = window_start + 10000;
    while (cycle < window_end + 6) wait_cycles(1);
    if (window_requests != window_end - window_start)
      fail($sformatf("%0d requests in a window of %0d cycles", window_requests, window_end - window_start));
    $display("FIGURE verdicts_per_kcycle %0d", 1000 * window_verdicts / (window_end - window_start));
    $display("workload: %0d tokens, %0d escalations, %0d drains, %0d hold and %0d NAK verdicts",
             ev_grant, ev_count_esc, ev_drain_lo, ev_hold, ev_nakv);
  endtask

  // TOKEN AND SLOT ON ONE LINE
  task automatic test_review1();
    bit [49:0] line;
    int m;
    boot();
    load_lines();

    // Token first, then the slot of another transaction
    configure(1, 4, 5, 64);
    line = row(0);
    expect_request(2, 2, line, 4, PROCEED);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      expect_request(1, 1, line, 4, PROCEED);
      complete(1, 1, 1);
    end
    expect_request(1, 1, line, 4, PROCEED);
    m = cycle + 4;
    complete_at(1, 1, 1, m);
    send_at(3, 3, line, 0, m, PROCEED);
    send_at(3, 4, line, 0, m + 1, HOLD);
    wait_verdict(3, 3);
    wait_verdict(3, 4);
    expect_request(1, 1, line, 4, PROCEED);
    m = cycle + 4;
    complete_at(2, 2, 1, m);
    send_at(3, 4, line, 0, m, HOLD);
    send_at(3, 5, line, 0, m + 1, NAK);
    wait_verdict(3, 4);
    wait_verdict(3, 5);
    complete(1, 1, 1);
    expect_request(1, 1, line, 4, NAK);
    expect_request(2, 2, line, 4, PROCEED);
    complete(3, 3, 0);
    wait_active(2, 2, 3000);
    expect_request(1, 1, line, 4, NAK);
    complete(2, 2, 0);
    wait_no_pr(2000);
    expect_request(1, 1, line, 4, PROCEED);
    expect_request(3, 5, line, 0, HOLD);
    complete(1, 1, 0);
    wait_cycles(4);
    expect_request(3, 5, line, 0, PROCEED);
    complete(3, 5, 0);

    // Slot first, and a NAK during its drain grants no token
    configure(1, 3, 3, 64);
    line = row(1);
    expect_request(5, 1, line, 4, PROCEED);
    expect_request(6, 2, line, 4, PROCEED);
    expect_request(7, 3, line, 4, PROCEED);
    complete(7, 3, 1);
    expect_request(7, 3, line, 4, PROCEED);
    complete(7, 3, 1);
    expect_request(7, 3, line, 4, PROCEED);
    m = cycle + 4;
    complete_at(6, 2, 1, m);
    send_at(8, 1, line, 0, m, PROCEED);
    send_at(8, 2, line, 0, m + 1, NAK);
    wait_verdict(8, 1);
    wait_verdict(8, 2);
    expect_request(6, 2, line, 4, PROCEED);
    complete(5, 1, 1);
    wait_cycles(4);
    check_status();
    expect_request(5, 1, line, 4, NAK);
    complete(7, 3, 0);
    complete(8, 1, 0);
    wait_active(6, 2, 3000);
    complete(6, 2, 0);
    wait_no_pr(2000);
    expect_request(5, 1, line, 4, PROCEED);
    expect_request(8, 3, line, 0, PROCEED);
  endtask

  // WAIT QUEUE
  task automatic test_review2();
    int m;
    int id;
    int p;
    int n;
    int limit;
    int reuses;
    int stale_seen;
    int probes;
    int owners [$];
    boot();
    load_lines();
    configure(1, 200, 1, 64);
    fill_slots(0);
    check_status();

    // A queued transaction completes, and its ID is used again on another line
    expect_request(16, 0, row(16), 4, PROCEED);
    complete(16, 0, 1);
    wait_cycles(4);
    complete(16, 0, 0);
    wait_cycles(QUEUE_BOUND + 4);
    expect_request(16, 0, row(17), 4, PROCEED);
    complete(16, 0, 1);

    // Two escalations on one line
    expect_request(17, 0, row(18), 4, PROCEED);
    expect_request(18, 0, row(18), 4, PROCEED);
    complete(17, 0, 1);
    complete(18, 0, 1);
    wait_cycles(4);
    check_status();

    // Freed slots go to the queue head, and the second entry of a line is dropped
    complete(0, 0, 0);
    wait_cycles(QUEUE_BOUND + 6);
    expect_request(19, 1, row(17), 0, NAK);
    complete(1, 0, 0);
    wait_cycles(QUEUE_BOUND + 6);
    expect_request(19, 2, row(18), 0, NAK);
    wait_cycles(QUEUE_BOUND + 6);
    complete(2, 0, 0);
    wait_cycles(QUEUE_BOUND + 6);
    if (queue_list.size() != 0) fail("bench: wait queue not empty");
    expect_request(20, 0, row(19), 4, PROCEED);
    m = cycle + 4;
    complete_at(20, 0, 1, m);
    send_at(19, 3, row(19), 0, m + 1, NAK);
    wait_verdict(19, 3);

    // Fill the queue, then one more escalation is a queue-full retry
    /* verilator unroll_disable */
    for (int half = 0; half < 2; half++) begin
      /* verilator unroll_disable */
      for (int i = 32 * half; i < 32 * half + 32; i++)
        send_at(24 + i / 16, i % 16, row(20 + i), 4, cycle + 2 + i - 32 * half, PROCEED);
      wait_cycles(40);
      /* verilator unroll_disable */
      for (int i = 32 * half; i < 32 * half + 32; i++) complete_at(24 + i / 16, i % 16, 1, cycle + 2 + i - 32 * half);
      wait_cycles(40);
    end
    expect_request(28, 0, row(84), 4, PROCEED);
    complete(28, 0, 1);
    wait_cycles(4);
    check_status();

    // Entry 40 completes deep in the queue, and its ID is used again while the queue is full
    complete(26, 8, 0);
    expect_request(26, 8, row(85), 4, PROCEED);
    complete(26, 8, 1);

    // Drain the queue slot by slot
    /* verilator unroll_disable */
    for (int i = 3; i < SLOTS; i++) owners.push_back(ident(i, 0));
    owners.push_back(ident(16, 0));
    owners.push_back(ident(17, 0));
    owners.push_back(ident(20, 0));
    // While the queue drains, 26.8 is queued again on rows 85 to 89, each entry cancelled by a completion
    // before the next. Five uses of one ID would wrap a 2-bit generation, so every stale entry is probed.
    reuses = 0;
    stale_seen = 0;
    probes = 0;
    limit = cycle + 8000;
    while (queue_list.size() > 0 && cycle < limit) begin
      p = queue_list[0];
      n = queue_list.size();
      if (owners.size() > 0) begin
        id = owners.pop_front();
        complete(id / 16, id % 16, 0);
      end
      while (queue_list.size() == n && cycle < limit) wait_cycles(1);
      if (!pr_cancelled[p] && pr_alloc_lo[p] != INF) begin
        owners.push_back(ident(pr_core[p], pr_txn[p]));
        expect_request(42 + probes / 16, probes % 16, pr_line[p], 0, NAK);
        probes++;
      end
      if (pr_core[p] == 26 && pr_txn[p] == 8 && pr_cancelled[p]) begin
        stale_seen++;
        expect_request(29, stale_seen, pr_line[p], 0, PROCEED);
      end
      if (reuses < 5 && queue_list.size() <= QUEUE - 4) begin
        if (reuses > 0) begin
          complete(26, 8, 0);
          expect_request(26, 8, row(85 + reuses), 4, PROCEED);
        end
        complete(26, 8, 1);
        reuses++;
      end
    end
    if (queue_list.size() != 0) fail("wait queue did not drain");
    if (stale_seen != 5) fail($sformatf("%0d stale entries of 26.8 reached the queue head, expected 5", stale_seen));
    foreach (owners[i]) complete(owners[i] / 16, owners[i] % 16, 0);
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) complete(i, 1, 0);
    complete_parked();
    wait_no_pr(8000);

    // Every position in turn as the head of a full queue, whose write position is the head's. The head's transaction
    // completes once the queue has been full for eight cycles since another transaction's request, and its entry
    // must be dropped, so that the next escalation is queued and not counted as a queue-full retry.
    fill_slots(101);
    /* verilator unroll_disable */
    for (int half = 0; half < 2; half++) begin
      /* verilator unroll_disable */
      for (int i = 32 * half; i < 32 * half + 32; i++)
        send_at(32 + i / 16, i % 16, random_line(), 4, cycle + 2 + i - 32 * half, PROCEED);
      wait_cycles(40);
      /* verilator unroll_disable */
      for (int i = 32 * half; i < 32 * half + 32; i++) complete_at(32 + i / 16, i % 16, 1, cycle + 2 + i - 32 * half);
      wait_cycles(40);
    end
    if (queue_list.size() != QUEUE) fail("bench: wait queue not full");
    /* verilator unroll_disable */
    for (int i = 0; i < QUEUE; i++) begin
      p = queue_list[0];
      complete(pr_core[p], pr_txn[p], 0);
      wait_cycles(QUEUE_BOUND + 4);
      expect_request(36 + i / 16, i % 16, random_line(), 4, PROCEED);
      complete(36 + i / 16, i % 16, 1);
      wait_cycles(8);
    end
    wait_cycles(8);
    check_status();
    check_counters();
    /* verilator unroll_disable */
    for (int i = 0; i < QUEUE; i++) complete(36 + i / 16, i % 16, 0);
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) complete(i, 0, 0);
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) complete(i, 1, 0);
  endtask

  // OWNER COMPLETION AT EACH STEP
  task automatic test_review3();
    bit [49:0] line;
    int m;
    int p;
    int w;
    int limit;
    bit clean;
    boot();
    load_lines();
    configure(1, 200, 1, 64);

    // Queued, then cancelled, and the freed slot goes to the next escalation
    fill_slots(0);
    expect_request(16, 0, row(16), 4, PROCEED);
    complete(16, 0, 1);
    wait_cycles(4);
    complete(16, 0, 0);
    complete(0, 0, 0);
    wait_cycles(QUEUE_BOUND + 8);
    expect_request(17, 0, row(17), 4, PROCEED);
    m = cycle + 4;
    complete_at(17, 0, 1, m);
    send_at(18, 0, row(17), 0, m + 1, NAK);
    wait_verdict(18, 0);
    expect_request(18, 1, row(16), 0, PROCEED);
    /* verilator unroll_disable */
    for (int i = 1; i < SLOTS; i++) complete(i, 0, 0);
    complete(17, 0, 0);
    /* verilator unroll_disable */
    for (int i = 0; i < SLOTS; i++) complete(i, 1, 0);
    complete_parked();
    wait_no_pr(3000);

    // Allocated and waiting for the drain
    line = row(30);
    expect_request(40, 0, line, 4, PROCEED);
    m = cycle + 4;
    complete_at(40, 0, 1, m);
    complete_at(40, 0, 0, m + 1);
    send_at(41, 0, line, 0, m + 2, NAK);
    send_at(41, 1, line, 0, m + 3, PROCEED);
    wait_verdict(41, 0);
    wait_verdict(41, 1);

    // Draining
    line = row(31);
    expect_request(42, 1, line, 0, PROCEED);
    expect_request(42, 0, line, 4, PROCEED);
    complete(42, 0, 1);
    wait_pr(42, 0, p);
    limit = cycle + 1000;
    while (cycle < limit && !(walk_current >= 0 && walk_first[walk_current] >= pr_alloc_lo[p] + 8 &&
                              walk_reads[walk_current] >= 10)) wait_cycles(1);
    if (cycle >= limit) fail("no drain walk started");
    m = cycle + 4;
    complete_at(42, 0, 0, m);
    send_at(43, 0, line, 0, m + 1, NAK);
    send_at(43, 1, line, 0, m + 2, PROCEED);
    wait_verdict(43, 0);
    wait_verdict(43, 1);
    complete(42, 1, 0);

    // Activation waiting behind another flit on a stalled link
    tx_ready_percent = 0;
    expect_request(44, 0, row(32), 4, PROCEED);
    complete(44, 0, 1);
    wait_pr(44, 0, p);
    limit = cycle + 2000;
    while (pr_act_offer[p] == INF && cycle < limit) wait_cycles(1);
    expect_request(45, 0, row(33), 4, PROCEED);
    complete(45, 0, 1);
    wait_pr(45, 0, p);
    clean = 0;
    while (!clean && cycle < limit) begin
      wait_cycles(1);
      /* verilator unroll_disable */
      for (w = 0; w < WALKS; w++)
        if (walk_done[w] < cycle && walk_first[w] >= pr_alloc_lo[p] + 8 && walk_clean(w, row(33), 45, 0)) clean = 1;
    end
    if (!clean) fail("no clean walk for the second slot");
    wait_cycles(10);
    m = cycle + 4;
    complete_at(45, 0, 0, m);
    send_at(46, 1, row(33), 0, m + 1, NAK);
    send_at(46, 2, row(33), 0, m + 2, PROCEED);
    wait_verdict(46, 1);
    wait_verdict(46, 2);
    tx_ready_percent = 75;
    wait_active(44, 0, 2000);
    complete(44, 0, 0);

    // Collecting activation acknowledgments
    expect_request(46, 0, row(34), 4, PROCEED);
    complete(46, 0, 1);
    wait_pr(46, 0, p);
    limit = cycle + 2000;
    while (!(pr_act_xfer[p] != INF && coll_active[pr_slot[p]] && coll_count[pr_slot[p]] >= 20) && cycle < limit)
      wait_cycles(1);
    ack_pause = 1;
    complete(46, 0, 0);
    wait_cycles(60);
    if (pr_deact_offer[p] != INF) fail("deactivation sent before the last activation acknowledgment");
    ack_pause = 0;

    // In effect
    expect_request(47, 0, row(35), 4, PROCEED);
    complete(47, 0, 1);
    wait_active(47, 0, 3000);
    complete(47, 0, 0);
    wait_no_pr(3000);

    // A new use of an ID escalates while the slot of its earlier use still waits for the deactivation
    // acknowledgment of core 3
    configure(1, 1, 2, 64);
    line = row(36);
    m = cycle + 4;
    nak_at(48, 0, line, m);
    nak_at(48, 0, line, m + 1);
    wait_active(48, 0, 3000);
    p = find_pr(48, 0);
    ack_hold_core = 3;
    complete(48, 0, 0);
    wait_cycles(10);
    expect_request(48, 0, row(37), 4, PROCEED);
    m = cycle + 4;
    nak_at(48, 0, row(37), m);
    nak_at(48, 0, row(37), m + 1);
    wait_cycles(8);
    expect_request(49, 0, row(37), 0, NAK);
    expect_request(49, 1, line, 0, NAK);
    check_status();
    ack_hold_core = -1;
    limit = cycle + 200;
    while (pr_deact_done[p] == INF && cycle < limit) wait_cycles(1);
    wait_cycles(FREE_BOUND + 2);
    expect_request(49, 1, line, 0, PROCEED);
    complete(48, 0, 0);
    wait_no_pr(3000);

    // The owner completes one cycle after its retry, so the completion is decided in the cycle after its hold
    // verdict's escalation by age loaded the priority escalation. The completion cancels it, and the token holder
    // then proceeds. The lag of the find-oldest result allows the escalation to be counted or not.
    complete_outstanding();
    configure(3, 1, 200, 1);
    line = row(38);
    expect_request(50, 0, line, 4, PROCEED);
    m = tx_taken[ident(50, 0)];
    wait_cycles(260);
    expect_request(51, 1, line, 4, PROCEED);
    complete(51, 1, 1);
    wait_until(m + 540);
    m = cycle + 4;
    send_at(50, 0, line, 4, m, HOLD);
    complete_at(50, 0, 0, m + 1);
    wait_verdict(50, 0);
    ev_age_maybe++;
    if (tx_taken[ident(50, 0)] != m || tx_cpl[ident(50, 0)] != m + 1)
      fail($sformatf("bench: 50.0 retried in cycle %0d and completed in cycle %0d, planned for %0d and %0d",
                     tx_taken[ident(50, 0)], tx_cpl[ident(50, 0)], m, m + 1));
    wait_cycles(PRIORITY_BOUND + 4);
    expect_request(51, 1, line, 4, PROCEED);
    check_status();
    complete(51, 1, 0);
    expect_request(52, 0, line, 0, PROCEED);
  endtask

  // COMPLETION BETWEEN A TABLE READ AND ITS RESPONSE
  task automatic test_review4();
    bit [49:0] line;
    int limit;
    bit seen;
    boot();
    load_lines();
    configure(1, 200, 1, 64);
    line = row(40);
    /* verilator unroll_disable */
    for (int t = 1; t <= 3; t++) expect_request(50, t, line, 0, PROCEED);
    expect_request(50, 4, row(41), 0, PROCEED);
    expect_request(51, 0, line, 4, PROCEED);
    drain_race = 1;
    complete(51, 0, 1);
    wait_active(51, 0, 4000);
    drain_race = 0;
    if (race_count < 3) fail($sformatf("only %0d completions fell between a table read and its response", race_count));
    complete(51, 0, 0);
    wait_no_pr(2000);
    check_log();

    // A drain with 34 transactions in flight wraps the log
    line = row(42);
    /* verilator unroll_disable */
    for (int i = 0; i < 34; i++) send_at(52 + i / 16, i % 16, line, 1, cycle + 2 + i, PROCEED);
    wait_cycles(40);
    expect_request(55, 0, line, 4, PROCEED);
    complete(55, 0, 1);
    limit = cycle + 2000;
    seen = 0;
    while (!seen && cycle < limit) begin
      wait_cycles(1);
      /* verilator unroll_disable */
      for (int w = 0; w < WALKS; w++)
        if (walk_done[w] < cycle && walk_count[w] >= 34) seen = 1;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 34; i++) complete_at(52 + i / 16, i % 16, 0, cycle + 2 + i);
    wait_active(55, 0, 4000);
    complete(55, 0, 0);
    wait_no_pr(2000);
    check_log();
  endtask

  // OTHERS' COMPLETIONS DO NOT CLEAR A COUNTER
  task automatic test_review5();
    bit [49:0] line;
    bit [49:0] alias_line;
    int m;
    boot();
    load_lines();
    configure(1, 4, 12, 64);
    line = row(96);
    alias_line = row(98);
    expect_request(56, 1, line, 4, PROCEED);
    expect_request(56, 2, line, 4, PROCEED);
    expect_request(56, 3, line, 4, PROCEED);
    expect_request(56, 4, alias_line, 4, PROCEED);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      m = cycle + 4;
      complete_at(56, 1, 1, m);
      complete_at(56, 2 + i, 0, m + 1);
      wait_cycles(6);
      expect_request(56, 1, line, 4, PROCEED);
    end
    m = cycle + 4;
    complete_at(56, 1, 1, m);
    send_at(57, 1, line, 0, m, PROCEED);
    send_at(57, 2, line, 0, m + 1, HOLD);
    wait_verdict(57, 1);
    wait_verdict(57, 2);
    expect_request(56, 1, line, 4, PROCEED);
    m = cycle + 4;
    complete_at(56, 1, 0, m);
    send_at(57, 3, line, 0, m + 1, HOLD);
    send_at(57, 2, line, 0, m + 2, PROCEED);
    wait_verdict(57, 3);
    wait_verdict(57, 2);
  endtask

  // NEW USE OF A SLOT OWNER'S ID
  // The new use of 6.3 completes while the old slot still deactivates, so it ends nothing and the counter that 7.1
  // shares keeps its two NAKs. 7.1 runs on an aliasing line first, then on owner_line itself.
  task automatic test_reuse_completion();
    bit [49:0] owner_line = 50'h2e3112cfa8253;
    bit [49:0] alias_line = 50'h1e3112ffa8253;   // same counter as owner_line
    bit [49:0] line;
    int p;
    int m;
    int limit;
    configure(1, 255, 3, 64);
    /* verilator unroll_disable */
    for (int variant = 0; variant < 2; variant++) begin
      line = variant == 0 ? alias_line : owner_line;

      // Slot of 6.3 in effect, deactivation held at core 3
      m = cycle + 4;
      nak_at(6, 3, owner_line, m);
      nak_at(6, 3, owner_line, m + 1);
      nak_at(6, 3, owner_line, m + 2);
      wait_active(6, 3, 3000);
      p = find_pr(6, 3);
      ack_hold_core = 3;
      complete(6, 3, 0);

      // Two NAKs of 7.1, then a new use of 6.3
      m = cycle + 4;
      nak_at(7, 1, line, m);
      nak_at(7, 1, line, m + 1);
      wait_cycles(6);
      expect_request(6, 3, owner_line, 4, PROCEED);
      complete(6, 3, 0);
      wait_cycles(4);

      // Old slot freed
      ack_hold_core = -1;
      limit = cycle + 400;
      while (p >= 0 && pr_deact_done[p] == INF && cycle < limit) wait_cycles(1);
      if (p < 0 || pr_deact_done[p] == INF) fail("deactivation of 6.3 not acknowledged");
      wait_cycles(FREE_BOUND + 2);

      // Third NAK of 7.1 escalates by count
      m = cycle + 4;
      nak_at(7, 1, line, m);
      send_at(8, 2, line, 0, m + 10);
      wait_verdict(8, 2);
      if (tx_vcode[ident(8, 2)] != NAK)
        fail($sformatf("request of 8.2 on line %h after the third NAK of 7.1 got verdict %0d, expected NAK",
                       line, tx_vcode[ident(8, 2)]));
      wait_active(7, 1, 3000);
      p = find_pr(7, 1);
      if (p < 0 || pr_act_offer[p] == INF)
        fail($sformatf("no activation for 7.1 on line %h, expected its persistent request by count", line));
      complete(7, 1, 0);
      wait_no_pr(3000);
    end
    reg_expect(A_NAK_EVENTS + 4, ev_count_esc, "COUNT_ESCALATIONS after the new uses of 6.3");
  endtask

  // CORE RESET IN MID-TRAFFIC
  int pending_data;
  bit pending_done;

  task automatic test_core_reset();
    int data;
    int value;
    int reset_cycle;
    int p;
    int limit;
    boot();
    load_lines();
    configure(1, 200, 1, 64);
    auto_cores = 48;
    hot_percent = 0;
    nak_percent_cold = 0;
    auto_on = 1;
    auto_new = 1;
    wait_cycles(200);
    expect_request(60, 0, row(50), 4, PROCEED);
    complete(60, 0, 1);
    wait_active(60, 0, 3000);
    reg_write(A_AGE, 100);
    cfg_age = 100;
    pending_done = 0;
    fork
      begin
        reg_command(0, A_AGE, 0, 0, 0, "", 1);
        pending_data = reg_cmd_rdata;
        pending_done = 1;
      end
    join_none
    @(posedge reg_clk);
    @(posedge reg_clk);
    #(0.37);
    rst_n = 0;
    wait_cycles(10);
    #(0.29);
    rst_n = 1;
    while (rs_state != RS_RUN && cycle < watchdog) wait_cycles(1);
    while (!pending_done && cycle < watchdog) wait_cycles(1);
    reg_expect(A_CONTROL, 3, "CONTROL after the core reset");
    if (pending_data != 100 && pending_data != 64)
      fail($sformatf("register read across the core reset returned %0d", pending_data));
    if (!first_taken) fail("no request taken in the first cycle after dir_ready rose");
    reg_expect(A_PERSIST, 12, "PERSIST_THRESHOLD after the core reset");
    configure(1, 200, 1, 64);
    reg_expect(A_PERSIST, 1, "PERSIST_THRESHOLD written after the core reset");

    // Register reads with the core reset asserted 1 to 37 core cycles after reg_req rises. A read that the
    // core answered before the reset returns the value written before it, and any other the reset value.
    /* verilator unroll_disable */
    for (int step = 0; step < 10; step++) begin
      value = 101 + step;
      reg_write(A_AGE, value);
      cfg_age = value;
      pending_done = 0;
      fork
        begin
          reg_command(0, A_AGE, 0, 0, 0, "", 1);
          pending_data = reg_cmd_rdata;
          pending_done = 1;
        end
      join_none
      @(posedge reg_clk);
      wait_cycles(1 + 4 * step);
      reset_cycle = cycle;
      rst_n = 0;
      wait_cycles(10);
      rst_n = 1;
      first_taken = 0;
      while (rs_state != RS_RUN && cycle < watchdog) wait_cycles(1);
      while (!pending_done && cycle < watchdog) wait_cycles(1);
      if (pending_data != value && pending_data != 64)
        fail($sformatf("read of AGE_THRESHOLD across a core reset %0d cycles after reg_req returned %0d",
                       1 + 4 * step, pending_data));
      else if (reg_ack_cycle <= reset_cycle && pending_data != value)
        fail($sformatf("read acknowledged before the core reset returned %0d, expected %0d", pending_data, value));
      if (!first_taken) fail("no request taken in the first cycle after dir_ready rose");
    end

    // Core 5's acknowledgment of an activation is held by the network across a core reset. It arrives just
    // after the slot's first activation after the reset, which carries the same phase, and counts for it.
    configure(1, 200, 1, 64);
    park_core = 5;
    expect_request(61, 0, row(51), 4, PROCEED);
    complete(61, 0, 1);
    wait_pr(61, 0, p);
    limit = cycle + 3000;
    while (!(pr_act_xfer[p] != INF && coll_active[pr_slot[p]] && coll_count[pr_slot[p]] == CORES - 1) &&
           cycle < limit) wait_cycles(1);
    if (parked_slot < 0) fail("bench: no activation acknowledgment was kept aside");
    rst_n = 0;
    wait_cycles(10);
    rst_n = 1;
    while (rs_state != RS_RUN && cycle < watchdog) wait_cycles(1);
    configure(1, 200, 1, 64);
    expect_request(62, 0, row(52), 4, PROCEED);
    complete(62, 0, 1);
    wait_pr(62, 0, p);
    limit = cycle + 3000;
    while (pr_act_xfer[p] == INF && cycle < limit) wait_cycles(1);
    if (pr_slot[p] != parked_slot || slot_phase[parked_slot] != parked_phase)
      fail($sformatf("bench: the first activation after the reset went to slot %0d, not slot %0d",
                     pr_slot[p], parked_slot));
    else
      inject_ack(5, parked_slot, parked_phase);
    wait_active(62, 0, 3000);
    complete(62, 0, 0);
    wait_no_pr(3000);
    wait_cycles(400);
  endtask

  // CORE RESET ACROSS A HELD REGISTER ACCESS
  // The offset counts core cycles from the reg_clk edge before the one that raises reg_req. Once reg_ack rises, the
  // master puts a write of 0x55 to PERSIST_THRESHOLD on the pins, as the handshake allows, and holds reg_req for 60
  // more reg_clk cycles.
  task automatic held_access(int offset, int width);
    int rises = 0;
    int falls = 0;
    int held = -1;
    int n = 0;
    int data = 0;
    int ack_cycle = INF;
    int release_cycle = INF;
    bit previous = 0;
    bit pending = 0;
    reg_write(A_AGE, 32'h1010);
    cfg_age = 32'h1010;
    @(posedge reg_clk);
    fork
      begin
        wait_cycles(offset);
        rst_n = 0;
        wait_cycles(width);
        rst_n = 1;
        release_cycle = cycle;
      end
      begin
        @(posedge reg_clk);
        reg_we <= 0;
        reg_addr <= A_AGE;
        reg_wdata <= 0;
        reg_req <= 1;
        pending = !rst_n || release_cycle != INF;
        while (held < 60 && n < 400) begin
          @(posedge reg_clk);
          n++;
          if (reg_ack === 1'b1 && !previous) begin
            rises++;
            if (rises == 1) begin
              data = int'(reg_rdata);
              ack_cycle = cycle;
              held = 0;
              reg_we <= 1;
              reg_addr <= A_PERSIST;
              reg_wdata <= 32'h55;
            end
          end else if (reg_ack !== 1'b1 && previous)
            falls++;
          previous = reg_ack === 1'b1;
          if (held >= 0) held++;
        end
        reg_req <= 0;
        n = 0;
        do begin
          @(posedge reg_clk);
          n++;
        end while (reg_ack === 1'b1 && n <= REG_BOUND);
      end
    join

    // One access, acknowledged until reg_req fell
    if (rises == 0)
      fail($sformatf("reg_ack never rose for a read with the core reset at %0d", offset));
    if (rises > 1)
      fail($sformatf("reg_ack rose %0d times while reg_req was high (reset at %0d for %0d cycles), expected once",
                     rises, offset, width));
    if (falls > 0)
      fail($sformatf("reg_ack fell while reg_req was high (reset at %0d for %0d cycles), %s", offset, width,
                     "expected it high until reg_req fell"));
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack still high %0d cycles after reg_req fell", REG_BOUND));

    // The core starts no access before the reset sweep ends, so an earlier acknowledge is of the access it had
    // taken before the reset, and a request raised after rst_n fell is acknowledged only after the sweep.
    if (rises > 0 && pending && ack_cycle < release_cycle + 128)
      fail($sformatf("read raised after the core reset at %0d acknowledged before the reset sweep, expected after it",
                     offset));
    else if (rises > 0 && ack_cycle < release_cycle + 128 && data != 32'h1010)
      fail($sformatf("read of AGE_THRESHOLD acknowledged before the reset sweep returned 0x%0h, expected 0x1010",
                     data));
    else if (rises > 0 && ack_cycle >= release_cycle + 128 && data != 64)
      fail($sformatf("read of AGE_THRESHOLD pending across the reset returned 0x%0h, expected its reset value 0x40",
                     data));

    while (rs_state != RS_RUN && cycle < watchdog) wait_cycles(1);
    reg_expect(A_PERSIST, 12, $sformatf("PERSIST_THRESHOLD after a held read with the reset at %0d", offset));
  endtask

  // Widths start at three cycles, because the bench's reset tracking expects dir_ready low once rst_n has risen.
  task automatic test_reset_after_ack();
    int offsets [6] = '{4, 11, 14, 30, 44, 50};
    auto_new = 0;
    settle(8000);

    // Reset just after the core acknowledges
    held_access(17, 3);

    // Offsets from a pending request to one already acknowledged at the port
    foreach (offsets[i]) held_access(offsets[i], 3 + i % 3);
  endtask

  // REGISTER RESET IN MID-ACCESS
  task automatic test_reg_reset();
    int data;
    boot();
    load_lines();
    configure(1, 4, 12, 64);
    auto_cores = 48;
    hot_percent = 0;
    nak_percent_cold = 0;
    auto_on = 1;
    auto_new = 1;
    reg_write(A_RESERVE, 9);
    cfg_reserve = 9;
    reg_expect(A_RESERVE, 9, "RESERVE_THRESHOLD");

    // Reset during a write, then a request raised while reset is held
    @(posedge reg_clk);
    reg_we <= 1;
    reg_addr <= A_PERSIST;
    reg_wdata <= 20;
    reg_req <= 1;
    repeat (2) @(posedge reg_clk);
    #(2.3);
    reg_rst_n = 0;
    reg_req = 0;
    repeat (3) @(posedge reg_clk);
    reg_we <= 1;
    reg_addr <= A_AGE;
    reg_wdata <= 77;
    reg_req <= 1;
    repeat (4) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack high while reg_rst_n is asserted");
    end
    reg_req <= 0;
    @(posedge reg_clk);
    #(1.7);
    reg_rst_n = 1;
    reg_expect(A_RESERVE, 9, "RESERVE_THRESHOLD in the first access after the register reset");
    reg_read(A_PERSIST, data);
    if (data != 12 && data != 20) fail($sformatf("PERSIST_THRESHOLD reads %0d after a reset in mid-write", data));
    reg_expect(A_AGE, 64, "AGE_THRESHOLD written while reg_rst_n was asserted");

    // Reset while reg_ack is high
    @(posedge reg_clk);
    reg_we <= 0;
    reg_addr <= A_RESERVE;
    reg_req <= 1;
    while (reg_ack !== 1'b1) @(posedge reg_clk);
    #(1.1);
    reg_rst_n = 0;
    reg_req = 0;
    repeat (4) @(posedge reg_clk);
    if (reg_ack !== 1'b0) fail("reg_ack high while reg_rst_n is asserted");
    #(2.2);
    reg_rst_n = 1;
    reg_expect(A_RESERVE, 9, "RESERVE_THRESHOLD after a reset with reg_ack high");
    configure(1, 4, 13, 64);
    reg_expect(A_PERSIST, 13, "PERSIST_THRESHOLD");
    wait_cycles(200);
  endtask

  // COUNTER WORDS
  task automatic probe_lines(int first, int count, bit [49:0] a, bit [49:0] b, bit [49:0] c, bit [49:0] d);
    bit [49:0] lines [4];
    lines[0] = a;
    lines[1] = b;
    lines[2] = c;
    lines[3] = d;
    for (int i = 0; i < count; i++) begin
      tx_probe[ident(62 + (i / 16) % 2, i % 16)] = 1;
      send_at(62 + (i / 16) % 2, i % 16, lines[i % 4], 0, first + i);
    end
  endtask

  task automatic nak_at(int core, int txn, bit [49:0] line, int at);
    tx_line[ident(core, txn)] = line;
    tx_op[ident(core, txn)] = 4;
    complete_at(core, txn, 1, at);
  endtask

  // The completion of core.1 reads the core's stamps while the first request of core.2 writes one of them,
  // offset cycles later. The victim 9.0 is a tick older than every stamp of core, so a head recompute that took
  // an undefined read as an older stamp would stop the victim's age escalation.
  task automatic age_collision(int core, int offset, int first_row);
    bit [49:0] line = row(first_row);
    int start;
    int m;
    expect_request(9, 0, line, 4, PROCEED);
    start = tx_taken[ident(9, 0)];
    wait_cycles(260);
    expect_request(core, 0, row(first_row + 1), 4, PROCEED);
    expect_request(core, 1, row(first_row + 2), 4, PROCEED);
    expect_request(40, 1, line, 4, PROCEED);
    complete(40, 1, 1);
    m = cycle + 8;
    complete_at(core, 1, 0, m);
    send_at(core, 2, row(first_row + 3), 4, m + offset, PROCEED);
    wait_verdict(core, 2);
    wait_until(start + 540);
    expect_request(9, 0, line, 4, HOLD);
    wait_cycles(PRIORITY_BOUND + 4);
    expect_request(41, 1, line, 0, NAK);
    expect_request(9, 0, line, 4, PROCEED);
    complete(40, 1, 0);
    wait_active(9, 0, 3000);
    complete(9, 0, 0);
    wait_no_pr(2000);
    complete(core, 0, 0);
    complete(core, 2, 0);
    complete(41, 1, 0);
  endtask

  task automatic test_review9();
    bit [49:0] a;
    bit [49:0] b;
    bit [49:0] c;
    bit [49:0] d;
    bit [49:0] e;
    int t;
    int m;
    boot();
    load_lines();
    configure(1, 3, 255, 64);
    a = row(96);
    b = row(97);
    c = row(98);
    d = row(99);
    e = row(100);
    t = cycle + 10;
    probe_lines(t, 110, a, b, c, d);

    // Different bytes of one word, back to back
    nak_at(40, 1, a, t);
    nak_at(41, 1, b, t + 1);
    nak_at(40, 2, a, t + 2);
    nak_at(41, 2, b, t + 3);
    nak_at(40, 3, a, t + 4);
    nak_at(41, 3, b, t + 5);

    // One byte: a holder's completion, then NAKs in the next cycles
    t = t + 14;
    complete_at(40, 3, 0, t);
    nak_at(42, 1, c, t + 1);
    nak_at(42, 2, c, t + 2);
    nak_at(42, 3, c, t + 4);

    // One byte: a NAK, then a holder's completion in the next cycle
    t = t + 14;
    nak_at(40, 4, a, t);
    complete_at(42, 3, 0, t + 1);
    nak_at(40, 5, a, t + 3);
    nak_at(42, 4, c, t + 4);
    nak_at(42, 5, c, t + 7);

    // Two bytes with gaps of one to four cycles
    t = t + 16;
    nak_at(41, 4, b, t);
    nak_at(43, 1, d, t + 1);
    nak_at(41, 5, b, t + 3);
    nak_at(43, 2, d, t + 4);
    nak_at(43, 3, d, t + 8);
    complete_at(41, 3, 0, t + 9);
    nak_at(41, 6, b, t + 10);
    nak_at(41, 7, b, t + 12);
    nak_at(41, 8, b, t + 13);
    wait_cycles(130);

    // Release every token
    complete(40, 4, 0);
    complete(42, 5, 0);
    complete(43, 3, 0);
    complete(41, 8, 0);
    wait_cycles(8);
    check_status();

    // Two NAKs at the reserve threshold on one line, one or two cycles apart, grant one token
    configure(1, 1, 255, 64);
    t = cycle + 4;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      nak_at(50, i, row(40 + i), t + 4 * i);
      nak_at(51, i, row(40 + i), t + 4 * i + 1 + i % 2);
    end
    wait_cycles(44);
    check_status();
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) expect_request(51, i, row(40 + i), 0, HOLD);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) complete(50, i, 0);

    // Saturation at 255 while the arbiter is disabled, seen by escalation at 255
    configure(0, 250, 255, 64);
    for (int i = 0; i < 300; i++) nak_at(44 + (i / 16) % 4, i % 16, e, cycle + 2 + i);
    wait_cycles(310);
    configure(1, 250, 255, 64);
    m = cycle + 4;
    nak_at(48, 0, e, m);
    tx_probe[ident(62, 0)] = 1;
    tx_probe[ident(62, 1)] = 1;
    send_at(62, 0, e, 0, m, PROCEED);
    send_at(62, 1, e, 0, m + 1, NAK);
    wait_verdict(62, 0);
    wait_verdict(62, 1);
    complete(48, 0, 0);
    wait_no_pr(2000);

    // Stamp reads colliding with stamp writes of the same core
    complete_outstanding();
    configure(3, 1, 200, 1);
    /* verilator unroll_disable */
    for (int offset = -4; offset <= 4; offset++) age_collision(14 + offset, offset, 4 * (offset + 4));
    if (ev_age_esc != 9) fail($sformatf("%0d age escalations, expected 9", ev_age_esc));
  endtask

  // OLDEST TRANSACTION
  task automatic wait_until(int at);
    while (cycle < at) wait_cycles(1);
  endtask

  task automatic head_recompute(int core, int gap, int first_row);
    bit [49:0] line = row(first_row + 2);
    int start;
    int m;
    expect_request(core, 1, row(first_row), 4, PROCEED);
    expect_request(core, 2, row(first_row + 1), 4, PROCEED);
    wait_cycles(260);
    expect_request(core, 3, line, 4, PROCEED);
    start = tx_taken[ident(core, 3)];
    m = cycle + 4;
    complete_at(core, 1, 0, m);
    complete_at(core, 2, 0, m + gap);
    wait_cycles(14);
    expect_request(8, 4, line, 4, PROCEED);
    complete(8, 4, 1);
    complete(core, 3, 1);
    wait_until(start + 540);
    expect_request(core, 3, line, 4, HOLD);
    wait_cycles(PRIORITY_BOUND + 4);
    expect_request(8, 4, line, 4, NAK);
    expect_request(core, 3, line, 4, PROCEED);
    wait_active(core, 3, 3000);
    complete(core, 3, 0);
    wait_no_pr(2000);
    expect_request(8, 4, line, 4, PROCEED);
    complete(8, 4, 0);
  endtask

  task automatic test_oldest();
    bit [49:0] line;
    int start;
    int p;
    int m;
    int limit;
    int last_hold;
    boot();
    load_lines();

    // Each slot of the sixteen groups of four cores in turn as the slice's oldest, while the other three cores
    // of every group make first requests a tick later. Each group's minimum must still pick the older slot. The
    // runs fall in the first ticks after reset, where stamp bit 5 is still 0.
    configure(3, 1, 200, 1);
    line = row(84);
    nak_at(63, 13, line, cycle + 2);
    wait_cycles(8);
    /* verilator unroll_disable */
    for (int slot = 0; slot < 4; slot++) begin
      start = cycle + 2;
      /* verilator unroll_disable */
      for (int group = 0; group < 16; group++) send_at(4 * group + slot, 12, line, 4, start + group, HOLD);
      wait_until(start + 280);
      /* verilator unroll_disable */
      for (int c = 0; c < CORES; c++)
        if (c % 4 != slot) send_at(c, 12, line, 4, cycle + 2 + c, HOLD);
      wait_until(start + 560);
      /* verilator unroll_disable */
      for (int group = 0; group < 16; group++) begin
        expect_request(4 * group + slot, 12, line, 4, HOLD);
        wait_cycles(PRIORITY_BOUND + 4);
        expect_request(62, slot, line, 0, NAK);
        complete(4 * group + slot, 12, 0);
        wait_cycles(LAG + 2);
      end
      complete_outstanding();
    end
    complete(63, 13, 0);

    // Held by another's token until the age escalation
    line = row(60);
    expect_request(0, 5, line, 4, PROCEED);
    start = tx_taken[ident(0, 5)];
    wait_cycles(12);
    expect_request(1, 1, line, 4, PROCEED);
    complete(1, 1, 1);
    expect_request(1, 1, line, 4, PROCEED);
    complete(0, 5, 1);
    wait_until(start + 540);
    expect_request(0, 5, line, 4, HOLD);
    wait_cycles(PRIORITY_BOUND + 4);
    expect_request(2, 1, line, 0, NAK);
    check_status();
    expect_request(0, 5, line, 4, PROCEED);
    complete(1, 1, 0);
    wait_active(0, 5, 3000);
    complete(0, 5, 0);
    wait_no_pr(2000);
    expect_request(2, 1, line, 0, PROCEED);
    complete(2, 1, 0);

    // NAKed by another's slot until the age escalation
    configure(3, 200, 1, 1);
    line = row(61);
    expect_request(0, 7, line, 4, PROCEED);
    start = tx_taken[ident(0, 7)];
    wait_cycles(12);
    expect_request(2, 2, line, 4, PROCEED);
    complete(2, 2, 1);
    complete(0, 7, 1);
    wait_active(2, 2, 3000);
    wait_until(start + 540);
    expect_request(0, 7, line, 4, NAK);
    wait_cycles(4);
    check_status();
    complete(2, 2, 0);
    p = priority_pr;
    limit = cycle + 2000;
    while (p >= 0 && (pr_alloc_hi[p] == INF || pr_alloc_hi[p] >= cycle) && cycle < limit) wait_cycles(1);
    expect_request(0, 7, line, 4, PROCEED);
    wait_active(0, 7, 3000);
    complete(0, 7, 0);
    wait_no_pr(2000);

    // Completions of the head and the next transaction one to three cycles apart, so that the second lands
    // during the recompute started by the first. Both finished transactions are a tick older than the survivor.
    configure(3, 1, 200, 1);
    /* verilator unroll_disable */
    for (int gap = 1; gap <= 3; gap++) head_recompute(4 + gap, gap, 64 + 3 * gap);

    // A completion and a first request of one ID in one cycle
    expect_request(3, 1, row(65), 4, PROCEED);
    tx_line[ident(3, 1)] = row(65);
    complete_at(3, 1, 0, cycle + 4);
    send_at(3, 1, row(66), 4, cycle + 4, PROCEED);
    wait_verdict(3, 1);
    start = tx_taken[ident(3, 1)];
    wait_cycles(14);
    expect_request(4, 1, row(66), 4, PROCEED);
    complete(4, 1, 1);
    complete(3, 1, 1);
    wait_until(start + 540);
    expect_request(3, 1, row(66), 4, HOLD);
    wait_cycles(PRIORITY_BOUND + 4);
    expect_request(4, 1, row(66), 4, NAK);
    expect_request(3, 1, row(66), 4, PROCEED);
    wait_active(3, 1, 3000);
    complete(3, 1, 0);
    wait_no_pr(2000);
    expect_request(4, 1, row(66), 4, PROCEED);

    // A directory NAK of the oldest transaction past its age, while the slot of another holds its line. The
    // escalation waits in the priority escalation, not in the wait queue.
    complete_outstanding();
    configure(3, 200, 2, 1);
    line = row(81);
    expect_request(20, 6, line, 4, PROCEED);
    start = tx_taken[ident(20, 6)];
    wait_cycles(12);
    expect_request(22, 1, line, 4, PROCEED);
    complete(22, 1, 1);
    expect_request(22, 1, line, 4, PROCEED);
    complete(22, 1, 1);
    wait_cycles(4);
    configure(3, 1, 200, 1);
    wait_until(start + 540);
    complete(20, 6, 1);
    wait_cycles(PRIORITY_BOUND + 4);
    check_status();
    complete(22, 1, 0);
    p = priority_pr;
    limit = cycle + 2000;
    while (p >= 0 && (pr_alloc_hi[p] == INF || pr_alloc_hi[p] >= cycle) && cycle < limit) wait_cycles(1);
    expect_request(21, 1, line, 0, NAK);
    expect_request(20, 6, line, 4, PROCEED);
    wait_active(20, 6, 3000);
    complete(20, 6, 0);
    wait_no_pr(2000);

    // A directory NAK of the oldest transaction and a hold verdict to its replay in one cycle escalate it once
    complete_outstanding();
    configure(3, 1, 200, 1);
    line = row(82);
    expect_request(23, 0, line, 0, PROCEED);
    start = tx_taken[ident(23, 0)];
    nak_at(24, 0, line, cycle + 4);
    wait_until(start + 600);
    m = cycle + 4;
    complete_at(23, 0, 1, m);
    send_at(23, 0, line, 0, m, HOLD);
    wait_verdict(23, 0);
    wait_cycles(PRIORITY_BOUND + 4);
    check_status();
    expect_request(23, 0, line, 0, PROCEED);
    expect_request(24, 0, line, 0, NAK);
    wait_active(23, 0, 3000);
    complete(23, 0, 0);
    complete(24, 0, 0);
    wait_no_pr(2000);

    // Each core in turn is the slice's oldest. Its transaction 8 + core % 8 is stamped a tick before its
    // transactions core % 8 and (core + 4) % 8, and is held by the token of 62.3, which never sends a request.
    // The second younger one completes before the escalation, so that the recompute must find the oldest again.
    // The next core's transaction is retried before each escalation, so that a retry that took a new stamp shows.
    complete_outstanding();
    configure(3, 1, 200, 1);
    line = row(80);
    nak_at(62, 3, line, cycle + 2);
    wait_cycles(8);
    /* verilator unroll_disable */
    for (int c = 0; c < CORES; c++) send_at(c, 8 + c % 8, line, 4, cycle + 2 + c, HOLD);
    wait_cycles(CORES + 8);
    start = tx_taken[ident(0, 8)];
    wait_until(start + 340);
    /* verilator unroll_disable */
    for (int c = 0; c < CORES; c++) send_at(c, c % 8, line, 4, cycle + 2 + c, HOLD);
    wait_cycles(CORES + 8);
    /* verilator unroll_disable */
    for (int c = 0; c < CORES; c++) send_at(c, (c + 4) % 8, line, 4, cycle + 2 + c, HOLD);
    wait_until(start + 540);
    /* verilator unroll_disable */
    for (int c = 0; c < CORES; c++) begin
      complete(c, (c + 4) % 8, 0);
      if (c + 1 < CORES) expect_request(c + 1, 8 + (c + 1) % 8, line, 4, HOLD);
      expect_request(c, 8 + c % 8, line, 4, HOLD);
      wait_cycles(PRIORITY_BOUND + 4);
      expect_request(61, 2, line, 0, NAK);
      complete(c, 8 + c % 8, 0);
      wait_cycles(LAG + 2);
    end
    complete_outstanding();
    complete(62, 3, 0);

    // Tick phase, from the first hold verdict that escalates a transaction at an age threshold of 0. The bench
    // does not follow the slot that this escalation takes, so no table read is taken until the completion has
    // freed it, and a read offered before that is not judged.
    configure(3, 1, 200, 0);
    line = row(83);
    nak_at(40, 0, line, cycle + 2);
    wait_cycles(8);
    age_free_id = ident(30, 0);
    reads_unjudged = 1;
    rd_ready_percent = 0;
    last_hold = 0;
    limit = cycle + 800;
    do begin
      expect_request(30, 0, line, 4, -1);
      if (tx_vcode[ident(30, 0)] == HOLD) last_hold = tx_vcycle[ident(30, 0)] - 2;
    end while (tx_vcode[ident(30, 0)] != PROCEED && cycle < limit);
    complete(30, 0, 0);
    wait_cycles(20);
    rd_ready_percent = 80;
    wait_cycles(20);
    reads_unjudged = 0;
    age_free_id = -1;
    ev_age_esc++;
    if (cycle >= limit || last_hold == 0) fail("bench: the tick phase was not found");
    tick_base = last_hold - 13;
    ticks_known = 1;

    // Two first requests of every core in one tick, 63 or 65 cycles apart and the higher ID first. The lower ID
    // is the core's head, so a hold of the higher one escalates nothing until the lower one has completed.
    configure(3, 1, 200, 1);
    while ((cycle + 2 - tick_base) % 256 != 48) wait_cycles(1);
    start = cycle + 2;
    /* verilator unroll_disable */
    for (int c = 0; c < CORES; c++) begin
      send_at(c, 9, line, 4, start + c, HOLD);
      send_at(c, 3, line, 4, start + CORES + (c ^ 1), HOLD);
    end
    wait_until(start + CORES + 560);
    /* verilator unroll_disable */
    for (int c = 0; c < CORES; c++) begin
      expect_request(c, 9, line, 4, HOLD);
      expect_request(c, 3, line, 4, HOLD);
      wait_cycles(PRIORITY_BOUND + 4);
      expect_request(61, 4, line, 0, NAK);
      complete(c, 3, 0);
      wait_cycles(LAG + 2);
      expect_request(c, 9, line, 4, HOLD);
      wait_cycles(PRIORITY_BOUND + 4);
      expect_request(61, 4, line, 0, NAK);
      complete(c, 9, 0);
      wait_cycles(LAG + 2);
    end
    complete_outstanding();
    complete(40, 0, 0);
    if (ev_age_esc != 9 + 4 * CORES)
      fail($sformatf("%0d age escalations, expected %0d", ev_age_esc, 9 + 4 * CORES));
  endtask

  // OLDEST TRANSACTION AFTER A BURST OF FIRST REQUESTS
  // Core x sends first requests in every cycle from m - 4 to m - 5 + count, using its IDs 1 to 15, then 0, then
  // again from 1. Each use that is needed again is completed five cycles after its request (one after its
  // verdict). Transaction x.0, a tick older than y.0, completes in cycle m. The burst starts 4 cycles before the
  // completion, so that a stamp write of x meets the recompute's stamp read from an offset of -4 cycles on (the
  // offsets that review9's collision scenarios try one at a time).
  task automatic first_burst(int x, int m, int count, int row0);
    int c;
    int j;
    /* verilator unroll_disable */
    for (j = 0; j < count + 5; j++) begin
      c = m - 4 + j;
      wait_until(c - 2);
      if (j < count) send_at(x, (j + 1) % 16, row(row0 + 2 + (j + 1) % 16), 4, c, PROCEED);
      if (j >= 5 && (j - 5 + 16 < count || count <= 16)) complete_at(x, (j - 5 + 1) % 16, 0, c);
    end
  endtask

  // One case: x.0 is the slice's oldest, y.0 (a tick younger, past the age threshold) the next oldest, held off
  // line L by the token of z.1. x.0 completes in cycle m while x makes a burst of count first requests; y.0's
  // directory NAK is decided in cycle m + 22, past the interface's lag bound whether its 12 cycles count from the
  // completion's port cycle m (as the bench's age model does) or from its decision cycle m + 3, so y.0 must
  // escalate by age. The probe w.0 on L must then be NAKed
  // by the slot of the priority escalation. Returns 1 when the escalation was seen.
  task automatic burst_case(string name, int x, int y, int z, int w, int count, int row0, output bit seen);
    bit [49:0] line = row(row0 + 1);
    int t0;
    int start;
    int m;
    int n;
    expect_request(x, 0, row(row0 + 2), 4, PROCEED);
    t0 = tx_taken[ident(x, 0)];
    wait_until(t0 + 270);
    expect_request(y, 0, line, 4, PROCEED);
    start = tx_taken[ident(y, 0)];
    wait_cycles(12);
    expect_request(z, 1, line, 4, PROCEED);
    complete(z, 1, 1);
    expect_request(z, 1, line, 4, PROCEED);
    m = start + 520;
    n = m + 19;
    complete_at(x, 0, 0, m);
    complete_at(y, 0, 1, n);
    first_burst(x, m, count, row0);
    wait_until(n + 3 + PRIORITY_BOUND + 4);
    $display("oldest_burst %s: %0d.0 first requested in cycle %0d, %0d.0 in cycle %0d; %0d.0 completes in cycle %0d, first requests of core %0d in cycles %0d to %0d (%0d after the completion); directory NAK of %0d.0 decided in cycle %0d (%0d cycles after the completion)",
             name, x, t0, y, start, x, m, x, m - 4, m + count - 5, count - 4, y, n + 3, n + 3 - m);
    expect_request(w, 0, line, 0, NAK);
    seen = tx_vcode[ident(w, 0)] == NAK;
    if (seen) begin
      $display("oldest_burst %s: %0d.0 escalated by age in cycle %0d; probe %0d.0 NAKed, verdict in cycle %0d",
               name, y, n + 3, w, tx_vcycle[ident(w, 0)]);
      expect_request(y, 0, line, 4, PROCEED);
      complete(z, 1, 0);
      wait_active(y, 0, 3000);
      complete(y, 0, 0);
      wait_no_pr(2000);
      expect_request(w, 0, line, 0, PROCEED);
      complete(w, 0, 0);
    end else begin
      fail($sformatf("oldest_burst %s: no escalation by age of %0d.0 at its directory NAK decided in cycle %0d, %0d cycles after %0d.0 completed (lag bound %0d), while core %0d sent first requests in every cycle from %0d to %0d; probe %0d.0 got verdict %0d in cycle %0d",
                     name, y, n + 3, n + 3 - m, x, LAG, x, m - 4, m + count - 5, w, tx_vcode[ident(w, 0)],
                     tx_vcycle[ident(w, 0)]));
      // Leave the arbiter and the bench consistent: y.0 completes before any further verdict of its own.
      complete(y, 0, 0);
      complete(z, 1, 0);
      wait_no_pr(2000);
      complete(w, 0, 0);
    end
    complete_outstanding();
    wait_cycles(LAG + 2);
  endtask

  // Runs after test_oldest in the same run, since the bench's runs are full.
  task automatic test_oldest_burst();
    bit seen_short;
    bit seen_long;
    configure(3, 1, 200, 1);
    // Control: a burst of 10 first requests, 6 of them after the completion, shorter than the lag bound.
    burst_case("control", 10, 12, 13, 62, 10, 0, seen_short);
    // Burst: 32 first requests, in every cycle from 4 before the completion to 27 after it.
    burst_case("burst", 20, 22, 23, 61, 32, 20, seen_long);
    $display("oldest_burst: escalation by age seen in the control case %0d, in the burst case %0d", seen_short, seen_long);
  endtask

  // HELD STAMP WRITES
  // The old transaction x.txn, held off line by the token of z.1, must escalate by age at a hold verdict. The
  // token holder is then probed and must be NAKed by the slot. Returns 1 when the escalation was seen. Messages
  // start with name.
  task automatic held_escalation(string name, int x, int txn, int z, bit [49:0] line, int start, output bit seen);
    wait_until(start + 540);
    expect_request(x, txn, line, 4, HOLD);
    wait_cycles(PRIORITY_BOUND + 4);
    expect_request(z, 1, line, 4, NAK);
    seen = tx_vcode[ident(z, 1)] == NAK;
    if (seen) begin
      $display("%s: %0d.%0d escalated by age at its hold verdict in cycle %0d; probe %0d.1 NAKed",
               name, x, txn, tx_vcycle[ident(x, txn)], z);
      expect_request(x, txn, line, 4, PROCEED);
      wait_active(x, txn, 3000);
    end else begin
      fail($sformatf("%s: no escalation by age of %0d.%0d (first requested in cycle %0d) at its hold verdict in cycle %0d; probe %0d.1 got verdict %0d",
                     name, x, txn, start, tx_vcycle[ident(x, txn)], z, tx_vcode[ident(z, 1)]));
    end

    // The bench's priority escalation is cancelled by the completion when the arbiter made none.
    complete(x, txn, 0);
    wait_no_pr(2000);
    expect_request(z, 1, line, 4, PROCEED);
    complete_outstanding();
    wait_cycles(LAG + 2);
  endtask

  // x.3 is the slice's oldest. In cycle m, x.1 completes and x.2 makes its first request, so that x.2's stamp
  // waits in bank 0's hold register while the recompute reads core x. x.0 follows in the next cycle and joins the
  // held write. Only lanes 2 and 0 are held, so x.3 keeps its stamp and stays the head of core x.
  task automatic held_lanes(int x, int z, int row0, output bit seen);
    bit [49:0] line = row(row0);
    int start;
    int m;
    expect_request(x, 3, line, 4, PROCEED);
    start = tx_taken[ident(x, 3)];
    wait_cycles(12);
    expect_request(z, 1, line, 4, PROCEED);
    complete(z, 1, 1);
    complete(x, 3, 1);
    expect_request(x, 1, row(row0 + 1), 4, PROCEED);

    wait_until(start + 400);
    m = cycle + 4;
    complete_at(x, 1, 0, m);
    send_at(x, 2, row(row0 + 2), 4, m, PROCEED);
    send_at(x, 0, row(row0 + 3), 4, m + 1, PROCEED);
    wait_verdict(x, 2);
    wait_verdict(x, 0);
    $display("oldest_hold lanes: %0d.3 first requested in cycle %0d; %0d.1 completes and %0d.2 first requested in cycle %0d, %0d.0 in cycle %0d",
             x, start, x, x, m, x, m + 1);
    held_escalation("oldest_hold lanes", x, 3, z, line, start, seen);
  endtask

  // x.5's first request waits in bank 1's hold register while x.1's completion reads core x, and goes out in the
  // next cycle. x.5 completes, and after y.0 has become the slice's oldest it is first-requested again and written
  // to the bank directly. x.2's completion then recomputes core x, which must find x.5's new stamp, not the one
  // held before y.0 was first requested, so y.0 stays the slice's oldest.
  task automatic held_write_retired(int x, int y, int z, int row0, output bit seen);
    bit [49:0] line = row(row0);
    int start;
    int m;
    expect_request(x, 1, row(row0 + 1), 4, PROCEED);
    m = cycle + 4;
    complete_at(x, 1, 0, m);
    send_at(x, 5, row(row0 + 2), 4, m, PROCEED);
    wait_verdict(x, 5);
    complete(x, 5, 0);

    wait_until(m + 300);
    expect_request(y, 0, line, 4, PROCEED);
    start = tx_taken[ident(y, 0)];
    wait_cycles(12);
    expect_request(z, 1, line, 4, PROCEED);
    complete(z, 1, 1);
    complete(y, 0, 1);

    wait_until(start + 300);
    expect_request(x, 2, row(row0 + 3), 4, PROCEED);
    expect_request(x, 5, row(row0 + 2), 4, PROCEED);
    complete(x, 2, 0);
    $display("oldest_hold retired: %0d.5 held in cycle %0d, %0d.0 first requested in cycle %0d, %0d.5 again in cycle %0d, %0d.2 completes in cycle %0d",
             x, m, y, start, x, tx_taken[ident(x, 5)], x, tx_cpl[ident(x, 2)]);
    held_escalation("oldest_hold retired", y, 0, z, line, start, seen);
  endtask

  // Runs after test_oldest_burst, in the same run.
  task automatic test_oldest_hold();
    bit seen_lanes;
    bit seen_retired;
    configure(3, 1, 200, 1);
    held_lanes(44, 45, 40, seen_lanes);
    held_write_retired(46, 47, 48, 44, seen_retired);
    $display("oldest_hold: escalation by age seen in the lanes case %0d, in the retired case %0d", seen_lanes,
             seen_retired);
  endtask

  // HELD STAMPS ACROSS A TICK
  // Core x first-requests its lane 3 transactions x.3, x.7, x.11 and x.15 (one in each bank) 43 to 40 cycles
  // before the measured tick boundary, while it completes a transaction in every cycle. Their stamps then wait in
  // the hold registers past the boundary, and first requests of the other lanes of each bank join them on both
  // sides. y.0 (y below x) is first requested 264 cycles after x.3, in the next tick, so each of the four is one
  // tick older than y.0 and must escalate by age in turn. A held lane 3 that took the tick of a later join would
  // tie with y.0, which wins as the lower core. The stamps come out as planned for a true boundary from 34 cycles
  // before the measured one to 44 after it, against the 13 that the measurement allows. Runs after
  // test_oldest_hold, in the same run.
  task automatic test_oldest_tick();
    int x = 52;
    int y = 49;
    int z = 54;
    bit [49:0] line = row(48);
    int order [12] = '{0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14};
    int waiting [$];
    int requested [16];
    int completed [16];
    int start;
    int next;
    int txn;
    int last_join;
    int last_completion;
    int seen;
    configure(3, 1, 200, 1);

    // First requests of core x in every cycle from start - 16 to start + 90, with the lane 3 transactions alone
    // from start to start + 3. Uses requested before start complete nine cycles later and the others five, so x
    // completes in every cycle from start - 7 until the last use.
    while ((cycle + 45 - tick_base) % 256 != 213) wait_cycles(1);
    start = cycle + 45;
    next = 0;
    last_join = 0;
    last_completion = 0;
    /* verilator unroll_disable */
    for (int c = start - 16; waiting.size() > 0 || c <= start + 90; c++) begin
      wait_until(c - 2);
      if (c >= start && c < start + 4) begin
        txn = 4 * (c - start) + 3;
        send_at(x, txn, line, 4, c, PROCEED);
        requested[txn] = c;
      end else if (c <= start + 90) begin
        txn = order[next % 12];
        next++;
        send_at(x, txn, row(50 + txn % 4), 4, c, PROCEED);
        requested[txn] = c;
        waiting.push_back(txn);
        last_join = c;
      end
      if (c >= start - 7 && waiting.size() > 0) begin
        txn = waiting.pop_front();
        complete_at(x, txn, 0, c);
        completed[txn] = c;
        last_completion = c;
      end
    end
    wait_cycles(8);
    /* verilator unroll_disable */
    for (int t = 3; t < 16; t += 4) completed[t] = tx_cpl[ident(x, t)];
    /* verilator unroll_disable */
    for (int t = 0; t < 16; t++)
      if (tx_taken[ident(x, t)] != requested[t] || tx_cpl[ident(x, t)] != completed[t])
        fail($sformatf("bench: %0d.%0d requested in cycle %0d and completed in cycle %0d, planned for %0d and %0d", x,
                       t, tx_taken[ident(x, t)], tx_cpl[ident(x, t)], requested[t], completed[t]));

    // Token of z.1 on the line, and the lane 3 transactions parked off it
    expect_request(z, 1, line, 4, PROCEED);
    complete(z, 1, 1);
    /* verilator unroll_disable */
    for (int t = 3; t < 16; t += 4) complete(x, t, 1);

    wait_until(start + 262);
    send_at(y, 0, row(49), 4, start + 264, PROCEED);
    wait_verdict(y, 0);
    if (tx_taken[ident(y, 0)] != start + 264)
      fail($sformatf("bench: %0d.0 not first requested 264 cycles after %0d.3", y, x));
    $display("oldest_tick: %0d.3, %0d.7, %0d.11 and %0d.15 first requested in cycles %0d to %0d, tick boundary measured near cycle %0d; core %0d completes in every cycle from %0d to %0d, first requests of its other lanes until cycle %0d; %0d.0 first requested in cycle %0d",
             x, x, x, x, start, start + 3, start + 43, x, start - 7, last_completion, last_join, y,
             tx_taken[ident(y, 0)]);

    // Each lane 3 transaction in turn is the slice's oldest. The token holder's probe must be NAKed by the slot of
    // its escalation. Without the escalation the probe proceeds, and a directory NAK takes it out of the table
    // again, so that the next drain can finish. After the last one the bench cannot tell z.1 from y.0 as the
    // slice's oldest, so z.1 gets no directory NAK there.
    seen = 0;
    wait_until(start + 540);
    /* verilator unroll_disable */
    for (int t = 3; t < 16; t += 4) begin
      expect_request(x, t, line, 4, HOLD);
      wait_cycles(PRIORITY_BOUND + 4);
      expect_request(z, 1, line, 4, NAK);
      if (tx_vcode[ident(z, 1)] == NAK) begin
        $display("oldest_tick: %0d.%0d escalated by age at its hold verdict in cycle %0d; probe %0d.1 NAKed", x, t,
                 tx_vcycle[ident(x, t)], z);
        seen++;
        expect_request(x, t, line, 4, PROCEED);
        wait_active(x, t, 3000);
        complete(x, t, 0);
        wait_no_pr(2000);
      end else begin
        fail($sformatf("oldest_tick: no escalation by age of %0d.%0d (first requested in cycle %0d, %0d.0 in cycle %0d) at its hold verdict in cycle %0d; probe %0d.1 got verdict %0d",
                       x, t, requested[t], y, tx_taken[ident(y, 0)], tx_vcycle[ident(x, t)], z,
                       tx_vcode[ident(z, 1)]));
        complete(x, t, 0);
        wait_no_pr(2000);
        if (t < 15) complete(z, 1, 1);
      end
      wait_cycles(LAG + 2);
    end
    $display("oldest_tick: %0d of 4 lane 3 transactions escalated by age", seen);
    expect_request(z, 1, line, 4, PROCEED);
    complete_outstanding();
    wait_cycles(LAG + 2);
  endtask

  // MERGED FIRST REQUEST AS A CURRENT HEAD
  // x.2 is the only transaction of core x and completes in cycle m. x.9 is first requested in cycle m + 1, so that it
  // reaches the head registers as the recompute started by the completion lands, with nothing else of x outstanding,
  // and is merged into the result. x.4 is first requested seven cycles later in the same tick, and is then the head
  // of x by its lower ID. Both lie clear of the measured tick boundary. x.4 is the slice's oldest, so it must escalate
  // by age at a hold verdict, which the token holder's probe sees as a NAK. Runs after test_oldest_tick, in the same
  // run.
  task automatic test_oldest_current();
    int x = 57;
    int z = 58;
    bit [49:0] line = row(56);
    int start;
    int m;
    configure(3, 1, 200, 1);
    expect_request(x, 2, row(57), 4, PROCEED);
    while ((cycle + 5 - tick_base) % 256 != 60) wait_cycles(1);
    m = cycle + 4;
    complete_at(x, 2, 0, m);
    send_at(x, 9, row(58), 4, m + 1, PROCEED);
    send_at(x, 4, line, 4, m + 8, PROCEED);
    wait_verdict(x, 9);
    wait_verdict(x, 4);
    start = tx_taken[ident(x, 4)];
    if (tx_cpl[ident(x, 2)] != m || tx_taken[ident(x, 9)] != m + 1 || start != m + 8)
      fail($sformatf("bench: %0d.2 completed in cycle %0d, %0d.9 and %0d.4 first requested in cycles %0d and %0d, planned for %0d, %0d and %0d",
                     x, tx_cpl[ident(x, 2)], x, x, tx_taken[ident(x, 9)], start, m, m + 1, m + 8));
    $display("oldest_current: %0d.2 completes in cycle %0d, %0d.9 first requested in cycle %0d, %0d.4 in cycle %0d",
             x, m, x, m + 1, x, start);

    // Token of z.1, a tick younger, on the line of x.4
    wait_until(start + 260);
    expect_request(z, 1, line, 4, PROCEED);
    complete(z, 1, 1);

    wait_until(start + 540);
    expect_request(x, 4, line, 4, HOLD);
    wait_cycles(PRIORITY_BOUND + 4);
    expect_request(z, 1, line, 4, NAK);
    if (tx_vcode[ident(z, 1)] == NAK)
      $display("oldest_current: %0d.4 escalated by age at its hold verdict in cycle %0d; probe %0d.1 NAKed", x,
               tx_vcycle[ident(x, 4)], z);
    else
      fail($sformatf("oldest_current: no escalation by age of %0d.4 at its hold verdict in cycle %0d, while %0d.9 of the same tick and a higher ID is outstanding; probe %0d.1 got verdict %0d",
                     x, tx_vcycle[ident(x, 4)], x, z, tx_vcode[ident(z, 1)]));

    // The completion frees the slot during its drain
    complete(x, 4, 0);
    wait_no_pr(2000);
    expect_request(z, 1, line, 4, PROCEED);
    complete_outstanding();
    wait_cycles(LAG + 2);
  endtask

  // RECOMPUTED HEAD, CURRENT OR NOT
  // One case for stamp bank b: x.c, of another bank, is outstanding. x.(4b + 3) is first requested in cycle f and
  // x.c completes in cycle m, so that the recompute started by the completion finds x.(4b + 3) alone and has no first
  // request to merge. x.(4b) is first requested in cycle m + 8, once the recompute has landed. f lies 52 cycles and
  // m 60 cycles after a measured tick boundary, and every first request lies clear of one.
  // - current: m = f + 8, so x.(4b + 3) lands with a stamp of the tick then running. x.(4b), of the same tick, is
  //   then the head of x by its lower ID, and it is the slice's oldest.
  // - not current: m = f + 264, so x.(4b + 3) lands a tick older than the tick then running. It stays the head of x,
  //   since x.(4b) is a tick younger, and it is the slice's oldest.
  // The slice's oldest must escalate by age at a hold verdict on a line that the token of z.1 holds, which the token
  // holder's probe sees as a NAK. Returns 1 when the escalation was seen.
  task automatic landed_case(int b, bit current, output bit seen);
    int x = 59;
    int z = 60;
    int c = 4 * ((b + 1) % 4) + 1;
    int l = 4 * b + 3;
    int r = 4 * b;
    int oldest = current ? r : l;
    string name = current ? "current" : "not current";
    bit [49:0] line = row(88 + b);
    int f;
    int m;
    int start;
    expect_request(x, c, row(86), 4, PROCEED);
    while ((cycle + 2 - tick_base) % 256 != 52) wait_cycles(1);
    f = cycle + 2;
    m = f + (current ? 8 : 264);
    send_at(x, l, current ? row(87) : line, 4, f, PROCEED);
    complete_at(x, c, 0, m);
    send_at(x, r, current ? line : row(87), 4, m + 8, PROCEED);
    wait_verdict(x, l);
    wait_until(m + 8);
    wait_verdict(x, r);
    start = tx_taken[ident(x, oldest)];
    if (tx_taken[ident(x, l)] != f || tx_cpl[ident(x, c)] != m || tx_taken[ident(x, r)] != m + 8)
      fail($sformatf("bench: %0d.%0d first requested in cycle %0d, %0d.%0d completed in cycle %0d, %0d.%0d first requested in cycle %0d, planned for %0d, %0d and %0d",
                     x, l, tx_taken[ident(x, l)], x, c, tx_cpl[ident(x, c)], x, r, tx_taken[ident(x, r)], f, m, m + 8));
    $display("oldest_landed bank %0d %s: %0d.%0d first requested in cycle %0d, %0d.%0d completes in cycle %0d, %0d.%0d first requested in cycle %0d",
             b, name, x, l, f, x, c, m, x, r, m + 8);

    // Token of z.1, a tick younger than the slice's oldest, on its line
    wait_until(current ? start + 260 : m + 30);
    expect_request(z, 1, line, 4, PROCEED);
    complete(z, 1, 1);

    held_escalation($sformatf("oldest_landed bank %0d %s", b, name), x, oldest, z, line, start, seen);
  endtask

  // Both cases in each stamp bank. Runs after test_oldest_current, in the same run.
  task automatic test_oldest_landed();
    bit seen;
    int current_seen;
    int older_seen;
    configure(3, 1, 200, 1);
    current_seen = 0;
    older_seen = 0;
    /* verilator unroll_disable */
    for (int b = 0; b < 4; b++) begin
      landed_case(b, 1, seen);
      current_seen += int'(seen);
      landed_case(b, 0, seen);
      older_seen += int'(seen);
    end
    $display("oldest_landed: escalation by age seen in %0d of 4 banks for a current head, in %0d of 4 for an older one",
             current_seen, older_seen);
  endtask

  // IDLE STRETCH
  function automatic bit ports_quiet();
    if (!model_idle() || !directory_idle() || net_ack_valid || drn_rsp_valid || tx_pending) return 0;
    if (rsp_due.size() > 0 || ins_id.size() > 0 || inj_at.size() > 0) return 0;
    /* verilator unroll_disable */
    for (int c = 0; c < CORES; c++)
      if (nq_count[c] != 0) return 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      if (rq_valid[i] || cr_valid[i] || ae_valid[i]) return 0;
    return 1;
  endfunction

  // Runs to cycle at with the scoring off. The clock period rounds to whole picoseconds, so each delay is taken
  // short by 1% and the last cycles are counted one by one.
  task automatic idle_until(int at);
    int step;
    wait_cycles(8);
    if (!ports_quiet()) fail("bench: idle stretch with work in flight");
    idle_stretch = 1;
    while (at - cycle > 1000) begin
      step = at - cycle - 500 > 1000000 ? 1000000 : at - cycle - 500;
      #(step * period_ns * 0.99);
    end
    wait_until(at);
    idle_stretch = 0;
  endtask

  // STAMPS HALF THE TICK RANGE APART
  // x.8 is first requested in tick 16 and stays outstanding through both sides. Ticks are compared modulo 2^16, so a
  // stamp taken up to 2^15 ticks after that of x.8 is younger than it, and a later one is older. On the first side, just
  // after tick 2^15, core x makes first requests in every stamp bank, three of them in x.8's bank, and one core at each
  // level of the find-oldest tree makes one, so every compare on the path of x.8 meets a stamp with bit 15 set while that
  // of x.8 is clear. A completion of x then recomputes its head. x.8 must be the slice's oldest: it escalates by age at a
  // hold verdict, and the token holder's probe is NAKed by its slot. On the second side, x.10 is first requested more
  // than 2^15 ticks after x.8, in the same bank, and is then the older of the two. It must escalate by age at a NAK
  // verdict from x.8's slot, before any completion of x and again after a recompute of x, and take the line's slot once
  // x.8 completes.
  task automatic test_stamp_wrap();
    int x = 21;
    int z = 40;
    int others [9] = '{20, 23, 22, 17, 29, 25, 5, 53, 37};
    int family [6] = '{9, 10, 11, 1, 5, 13};
    bit [49:0] line;
    int old_first;
    int new_first;
    int data;
    int p;
    int limit;
    boot();
    load_lines();
    configure(3, 1, 200, 1);
    watchdog = rs_release + 256 * 32800 + 40000;
    line = row(0);

    // x.8, and nothing else until bit 15 of the tick count is set
    wait_until(rs_release + 256 * 16 + 64);
    expect_request(x, 8, line, 4, PROCEED);
    old_first = tx_taken[ident(x, 8)];
    idle_until(rs_release + 256 * 32769);
    $display("stamp_wrap: %0d.8 first requested in cycle %0d, %0d cycles after the reset; first side from cycle %0d",
             x, old_first, old_first - rs_release, cycle);

    // First side. The others of x are x with bits 0, 1, 0-1, 2, 3, 2-3, 4, 5 and 4-5 flipped.
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) send_at(x, family[i], row(1 + i), 4, cycle + 2 + i, PROCEED);
    /* verilator unroll_disable */
    for (int i = 0; i < 9; i++) send_at(others[i], 0, row(10 + i), 4, cycle + 8 + i, PROCEED);
    send_at(x, 0, row(7), 4, cycle + 17, PROCEED);
    wait_verdict(x, 0);
    complete(x, 0, 0);
    expect_request(z, 1, line, 4, PROCEED);
    complete(z, 1, 1);
    wait_cycles(LAG + 2);
    expect_request(x, 8, line, 4, HOLD);
    wait_cycles(PRIORITY_BOUND + 4);
    expect_request(z, 1, line, 4, NAK);
    if (tx_vcode[ident(z, 1)] == NAK)
      $display("stamp_wrap: %0d.8 escalated by age at its hold verdict in cycle %0d, %0d ticks after its first request; probe %0d.1 NAKed",
               x, tx_vcycle[ident(x, 8)], (tx_vcycle[ident(x, 8)] - old_first) / 256, z);
    else
      fail($sformatf("stamp_wrap: no escalation by age of %0d.8 at its hold verdict in cycle %0d, with stamps from just after tick 2^15 outstanding in core %0d and across the tree; probe %0d.1 got verdict %0d",
                     x, tx_vcycle[ident(x, 8)], x, z, tx_vcode[ident(z, 1)]));
    expect_request(x, 8, line, 4, PROCEED);
    wait_active(x, 8, 3000);
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) complete(x, family[i], 0);
    /* verilator unroll_disable */
    for (int i = 0; i < 9; i++) complete(others[i], 0, 0);
    complete(z, 1, 0);

    // Second side, before a recompute of x
    wait_until(old_first + 256 * 32772);
    expect_request(x, 10, line, 4, NAK);
    new_first = tx_taken[ident(x, 10)];
    wait_until(new_first + 540);
    expect_request(x, 10, line, 4, NAK);
    wait_cycles(PRIORITY_BOUND + 4);
    reg_read(A_STATUS, data);
    if (data[19])
      $display("stamp_wrap: %0d.10, first requested %0d ticks after %0d.8, escalated by age at its NAK verdict in cycle %0d",
               x, (new_first - old_first) / 256, x, tx_vcycle[ident(x, 10)]);
    else
      fail($sformatf("stamp_wrap: %0d.10, first requested in cycle %0d, %0d ticks after %0d.8, has no escalation by age at its NAK verdict in cycle %0d, with no completion of core %0d since its first request (STATUS %h)",
                     x, new_first, (new_first - old_first) / 256, x, tx_vcycle[ident(x, 10)], x, data));
    check_status();

    // After a recompute of x
    expect_request(x, 0, row(8), 4, PROCEED);
    complete(x, 0, 0);
    wait_cycles(LAG + 2);
    expect_request(x, 10, line, 4, NAK);
    wait_cycles(PRIORITY_BOUND + 4);
    reg_read(A_STATUS, data);
    if (!data[19])
      fail($sformatf("stamp_wrap: %0d.10 has no escalation by age at its NAK verdict in cycle %0d, after a recompute of core %0d (STATUS %h)",
                     x, tx_vcycle[ident(x, 10)], x, data));
    check_status();

    // x.8 completes, and the priority escalation of x.10 takes the line's slot
    complete(x, 8, 0);
    p = priority_pr;
    limit = cycle + 2000;
    while (p >= 0 && (pr_alloc_hi[p] == INF || pr_alloc_hi[p] >= cycle) && cycle < limit) wait_cycles(1);
    expect_request(42, 0, line, 0, NAK);
    expect_request(x, 10, line, 4, PROCEED);
    wait_active(x, 10, 3000);
    complete(x, 10, 0);
    wait_no_pr(2000);
    expect_request(42, 0, line, 0, PROCEED);
    complete_outstanding();
  endtask

  // REGISTER MAP
  task automatic test_registers();
    int unlisted [8] = '{12'h007, 12'h00F, 12'h01A, 12'h0FF, 12'h140, 12'h800, 12'hFFE, 12'hFFF};
    int p;
    int limit;
    int last;
    boot();
    load_lines();

    // Reset values
    reg_expect(A_CONTROL, 3, "CONTROL");
    reg_expect(A_RESERVE, 4, "RESERVE_THRESHOLD");
    reg_expect(A_PERSIST, 12, "PERSIST_THRESHOLD");
    reg_expect(A_AGE, 64, "AGE_THRESHOLD");
    reg_expect(A_STATUS, 1, "STATUS");
    reg_expect(A_CONFIG, token_entries, "CONFIG");
    reg_expect(A_LOG_POINTER, 0, "LOG_POINTER");
    /* verilator unroll_disable */
    for (int a = 0; a < 10; a++) reg_expect(A_NAK_EVENTS + a, 0, "event counter");
    foreach (unlisted[i]) reg_expect(unlisted[i], 0, "unlisted address");
    reg_expect(A_LOG, 0, "LOG_LOW[0]");
    reg_expect(A_LOG + 1, 0, "LOG_HIGH[0]");
    reg_expect(A_LOG + 62, 0, "LOG_LOW[31]");
    reg_expect(A_LOG + 63, 0, "LOG_HIGH[31]");

    // Field widths, read-only and unlisted writes
    reg_write(A_CONTROL, -1);
    reg_expect(A_CONTROL, 3, "CONTROL written with ones");
    reg_write(A_CONTROL, 0);
    reg_expect(A_CONTROL, 0, "CONTROL written with 0");
    reg_write(A_RESERVE, 32'h1ff);
    reg_expect(A_RESERVE, 32'hff, "RESERVE_THRESHOLD");
    reg_write(A_PERSIST, 32'habc);
    reg_expect(A_PERSIST, 32'hbc, "PERSIST_THRESHOLD");
    reg_write(A_AGE, 32'h12345);
    reg_expect(A_AGE, 32'h2345, "AGE_THRESHOLD");
    reg_write(A_STATUS, -1);
    reg_write(A_CONFIG, -1);
    reg_write(A_LOG_POINTER, -1);
    reg_write(A_LOG + 5, -1);
    reg_write(12'h007, 5);
    reg_expect(A_STATUS, 1, "STATUS after a write");
    reg_expect(A_CONFIG, token_entries, "CONFIG after a write");
    reg_expect(A_LOG_POINTER, 0, "LOG_POINTER after a write");
    reg_expect(A_LOG + 5, 0, "LOG_HIGH[2] after a write");
    reg_expect(12'h007, 0, "unlisted address after a write");

    // Tokens, a slot, holds, NAK verdicts, protocol errors and stale acknowledgments
    configure(1, 1, 3, 64);
    expect_request(30, 1, row(70), 4, PROCEED);
    complete(30, 1, 1);
    expect_request(30, 2, row(71), 4, PROCEED);
    complete(30, 2, 1);
    expect_request(30, 3, row(72), 4, PROCEED);
    expect_request(30, 4, row(72), 4, PROCEED);
    expect_request(30, 5, row(72), 4, PROCEED);
    complete(30, 3, 1);
    complete(30, 4, 1);
    complete(30, 5, 1);
    expect_request(31, 1, row(70), 0, HOLD);
    expect_request(31, 2, row(72), 0, NAK);
    complete(32, 1, 2);
    complete(32, 2, 3);
    wait_active(30, 5, 3000);
    p = find_pr(30, 5);
    inject_ack(3, (pr_slot[p] + 1) % SLOTS, 0);
    inject_ack(4, (pr_slot[p] + 1) % SLOTS, 1);
    check_status();
    check_counters();

    // Clearing every counter
    /* verilator unroll_disable */
    for (int a = 0; a < 10; a++) reg_write(A_NAK_EVENTS + a, 32'h1234);
    /* verilator unroll_disable */
    for (int a = 0; a < 10; a++) reg_expect(A_NAK_EVENTS + a, 0, "event counter after its clear");
    ev_nak = 0;
    ev_grant = 0;
    ev_hold = 0;
    ev_nakv = 0;
    ev_count_esc = 0;
    ev_age_esc = 0;
    ev_qfull = 0;
    ev_drain_lo = 0;
    ev_drain_hi = 0;
    ev_stale_lo = 0;
    ev_stale_hi = 0;
    ev_proto = 0;

    // Disabled with tokens and a slot held
    configure(0, 1, 3, 64);
    expect_request(31, 3, row(70), 0, PROCEED);
    expect_request(31, 4, row(72), 0, PROCEED);
    expect_request(33, 1, row(73), 4, PROCEED);
    complete(33, 1, 1);
    complete(30, 1, 0);
    complete(30, 2, 0);
    complete(30, 3, 0);
    complete(30, 5, 0);
    wait_no_pr(2000);
    complete_parked();
    configure(3, 1, 3, 64);
    expect_request(31, 5, row(73), 0, PROCEED);
    expect_request(31, 6, row(70), 0, PROCEED);
    check_status();

    // Every token entry held, so a NAK at the threshold grants nothing until one is released
    configure(1, 1, 200, 64);
    last = token_entries;
    for (int i = 0; i <= last; i++) send_at(34 + i / 16, i % 16, row(i), 4, cycle + 2 + i, PROCEED);
    wait_cycles(last + 12);
    for (int i = 0; i <= last; i++) complete_at(34 + i / 16, i % 16, 1, cycle + 2 + i);
    wait_cycles(last + 12);
    if (tokens_held() != token_entries) fail("bench: token table not full");
    check_status();
    for (int i = 0; i < last; i++) send_at(39 + i / 16, i % 16, row(i), 0, cycle + 2 + i, HOLD);
    wait_cycles(last + 12);
    expect_request(38, 1, row(last), 0, PROCEED);
    expect_request(38, 2, row(0), 0, HOLD);
    complete(34, 0, 0);
    expect_request(34 + last / 16, last % 16, row(last), 4, PROCEED);
    complete(34 + last / 16, last % 16, 1);
    wait_cycles(4);
    expect_request(38, 3, row(last), 0, HOLD);
    expect_request(38, 4, row(0), 0, PROCEED);
    check_status();
    for (int i = 1; i <= last; i++) complete(34 + i / 16, i % 16, 0);
  endtask

  // ERROR INPUTS
  task automatic test_errors();
    int p;
    int s;
    int limit;
    int core;
    boot();
    load_lines();
    configure(1, 1, 3, 64);

    // Completion kinds 2 and 3 neither release a token nor end a persistent request
    expect_request(30, 1, row(80), 4, PROCEED);
    complete(30, 1, 1);
    complete(30, 1, 2);
    complete(30, 1, 3);
    expect_request(31, 1, row(80), 0, HOLD);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      expect_request(30, 2, row(81), 4, PROCEED);
      complete(30, 2, 1);
    end
    wait_active(30, 2, 3000);
    complete(30, 2, 2);
    expect_request(31, 2, row(81), 0, NAK);
    wait_cycles(40);
    p = find_pr(30, 2);
    s = pr_slot[p];

    // Acknowledgments for a free slot
    inject_ack(3, (s + 1) % SLOTS, 0);
    inject_ack(4, (s + 1) % SLOTS, 1);

    // One in the transfer cycle, one with the wrong phase, a duplicate, and one after the collection
    tx_ready_percent = 0;
    complete(30, 2, 0);
    limit = cycle + 200;
    while (pr_deact_offer[p] == INF && cycle < limit) wait_cycles(1);
    duplicate_core = 7;
    stale_same_cycle = 1;
    while (stale_same_cycle && cycle < limit) wait_cycles(1);
    tx_ready_percent = 75;
    while (!(coll_active[s] && coll_count[s] >= 10) && cycle < limit) wait_cycles(1);
    inject_ack(8, s, coll_phase[s] ^ 1);
    core = 0;
    while (!coll_mask[s][core]) core++;
    inject_ack(core, s, coll_phase[s]);
    while (pr_deact_done[p] == INF && cycle < limit) wait_cycles(1);
    inject_ack(9, s, slot_phase[s]);
    if (cycle >= limit) fail("deactivation did not finish");
    complete(30, 1, 0);
  endtask

  // MAIN
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    reg_clk = 0;
    #(1.0 + (seed % 7) * 1.13);
    forever #5.0 reg_clk = ~reg_clk;
  end

  initial begin
    rst_n = 0;
    reg_rst_n = 0;
    init_bench();
    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    watchdog = 40000;
    #1;
    wait (test_done);
    end_run();
    finish_run();
  end

  // Each run is its own process, so that Verilator builds twelve moderate coroutines instead of one very large one.
  initial begin
    #1;
    case (test)
      "workload", "review1", "review2", "review3", "review4", "review5", "core_reset", "reg_reset", "review9",
      "oldest", "registers", "errors", "stamp_wrap": ;
      default: begin
        fail($sformatf("unknown test %s", test));
        test_done = 1;
      end
    endcase
  end

  initial begin
    #1;
    if (test == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    #1;
    if (test == "review1") begin
      test_review1();
      test_done = 1;
    end
  end

  initial begin
    #1;
    if (test == "review2") begin
      test_review2();
      test_done = 1;
    end
  end

  initial begin
    #1;
    if (test == "review3") begin
      test_review3();
      test_done = 1;
    end
  end

  initial begin
    #1;
    if (test == "review4") begin
      test_review4();
      test_done = 1;
    end
  end

  initial begin
    #1;
    if (test == "review5") begin
      test_review5();
      test_reuse_completion();
      test_done = 1;
    end
  end

  initial begin
    #1;
    if (test == "core_reset") begin
      test_core_reset();
      test_reset_after_ack();
      test_done = 1;
    end
  end

  initial begin
    #1;
    if (test == "reg_reset") begin
      test_reg_reset();
      test_done = 1;
    end
  end

  initial begin
    #1;
    if (test == "review9") begin
      test_review9();
      test_done = 1;
    end
  end

  initial begin
    #1;
    if (test == "oldest") begin
      // The longest of the short runs: its last case ends near cycle 44,600.
      watchdog = 50000;
      test_oldest();
      test_oldest_burst();
      test_oldest_hold();
      test_oldest_tick();
      test_oldest_current();
      test_oldest_landed();
      test_done = 1;
    end
  end

  initial begin
    #1;
    if (test == "registers") begin
      test_registers();
      end_run();
      test_errors();
      test_done = 1;
    end
  end

  initial begin
    #1;
    if (test == "errors") begin
      test_errors();
      test_done = 1;
    end
  end

  initial begin
    #1;
    if (test == "stamp_wrap") begin
      test_stamp_wrap();
      test_done = 1;
    end
  end

endmodule
