// Issue stamps, per-core head ages and the find-oldest tree of the slice.
module fpa_age_tracker
  import fpa_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               req_r0_valid,
  input  logic [OWNER_W-1:0] req_r0_owner,
  input  logic               cpl_r0_valid,
  input  logic [OWNER_W-1:0] cpl_r0_owner,
  input  logic [15:0]        cfg_age_threshold,
  output logic               oldest_valid,
  output logic [OWNER_W-1:0] oldest_owner,
  output logic               oldest_over
);

  localparam int BANKS = 4;
  localparam int LANES = 4;
  localparam int TXNS = 1 << TXN_W;

  // Stamps are compared by the sign of their difference modulo 2^16, so the second one is older only while the two
  // lie less than 2^15 ticks apart. A tie goes to the first, which is the lower index.
  function automatic logic second_older(input logic [15:0] first_stamp, input logic [15:0] second_stamp);
    return (first_stamp[15] ^ second_stamp[15]) ^ (second_stamp[14:0] < first_stamp[14:0]);
  endfunction

  // Oldest of four by a two-level tree
  function automatic logic [1:0] oldest_of_four(input logic [3:0] valid, input logic [3:0][15:0] stamp);
    logic        low_pick;
    logic        high_pick;
    logic        top_pick;
    logic [15:0] low_stamp;
    logic [15:0] high_stamp;
    low_pick = valid[1] & (~valid[0] | second_older(stamp[0], stamp[1]));
    high_pick = valid[3] & (~valid[2] | second_older(stamp[2], stamp[3]));
    low_stamp = low_pick ? stamp[1] : stamp[0];
    high_stamp = high_pick ? stamp[3] : stamp[2];
    top_pick = (valid[2] | valid[3]) & (~(valid[0] | valid[1]) | second_older(low_stamp, high_stamp));
    return {top_pick, top_pick ? high_pick : low_pick};
  endfunction

  // Oldest of four with the cross compares made beside the pair compares, where the inputs arrive late. It gives the
  // same result as oldest_of_four, one compare level sooner, for three more compares.
  function automatic logic [1:0] oldest_of_four_parallel(input logic [3:0] valid, input logic [3:0][15:0] stamp);
    logic            low_pick;
    logic            high_pick;
    logic            top_pick;
    logic [1:0][1:0] cross_older;   // [low][high]: stamp[2+high] is older than stamp[low]
    low_pick = valid[1] & (~valid[0] | second_older(stamp[0], stamp[1]));
    high_pick = valid[3] & (~valid[2] | second_older(stamp[2], stamp[3]));
    for (int low = 0; low < 2; low++) begin
      for (int high = 0; high < 2; high++) begin
        cross_older[low][high] = second_older(stamp[low], stamp[2+high]);
      end
    end
    top_pick = (valid[2] | valid[3]) & (~(valid[0] | valid[1]) | cross_older[low_pick][high_pick]);
    return {top_pick, top_pick ? high_pick : low_pick};
  endfunction

  // Lowest set bit of four, with a flag for any
  function automatic logic [2:0] lowest_of_four(input logic [3:0] bits);
    return {|bits, ~bits[0] & ~bits[1], ~bits[0] & (bits[1] | ~bits[2])};
  endfunction

  // Lowest set bit of 64 by a tree of fours, with a flag for any
  function automatic logic [6:0] lowest_of_64(input logic [63:0] bits);
    logic [15:0]      group_any;
    logic [15:0][1:0] group_low;
    logic [3:0]       block_any;
    logic [3:0][3:0]  block_low;
    logic [1:0]       group_pick;
    logic             any;
    logic [1:0]       block_pick;
    for (int group = 0; group < 16; group++) begin
      {group_any[group], group_low[group]} = lowest_of_four(bits[4*group +: 4]);
    end
    for (int block = 0; block < 4; block++) begin
      {block_any[block], group_pick} = lowest_of_four(group_any[4*block +: 4]);
      block_low[block] = {group_pick, group_low[4*block + 32'(group_pick)]};
    end
    {any, block_pick} = lowest_of_four(block_any);
    return {any, block_pick, block_low[block_pick]};
  endfunction

  // TICK COUNT
  logic [15:0] tick;
  logic [7:0]  tick_phase;
  logic        tick_moved;   // tick changed at the last edge

  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= '0;
      tick_phase <= '0;
      tick_moved <= 1'b0;
    end else begin
      tick_phase <= tick_phase + 8'd1;
      tick_moved <= tick_phase == 8'hFF;
      if (tick_phase == 8'hFF) begin
        tick <= tick + 16'd1;
      end
    end
  end

  // INPUT REGISTERS (A)
  logic              a_request_valid;
  logic              a_completion_valid;
  logic [CORE_W-1:0] a_request_core;
  logic [TXN_W-1:0]  a_request_txn;
  logic [CORE_W-1:0] a_completion_core;
  logic [TXN_W-1:0]  a_completion_txn;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_request_valid <= 1'b0;
      a_completion_valid <= 1'b0;
    end else begin
      a_request_valid <= req_r0_valid;
      a_completion_valid <= cpl_r0_valid;
    end
  end

  always_ff @(posedge clk) begin
    {a_request_core, a_request_txn} <= req_r0_owner;
    {a_completion_core, a_completion_txn} <= cpl_r0_owner;
  end

  // OUTSTANDING BITS
  logic [CORES-1:0][TXNS-1:0] outstanding;
  logic [TXNS-1:0]            request_row;
  logic [TXNS-1:0]            request_row_after;
  logic [TXNS-1:0]            request_bit;
  logic [TXNS-1:0]            completion_bit;
  logic                       same_core;
  logic                       first_request;
  logic                       core_idle;

  for (genvar txn = 0; txn < TXNS; txn++) begin : g_txn_decode
    assign request_bit[txn] = a_request_txn == 4'(txn);
    assign completion_bit[txn] = a_completion_txn == 4'(txn);
  end

  // A completion and a request of one core in the same cycle are taken in that order, so the request sees the row
  // after the completion and a reused transaction ID starts again as a first request.
  assign request_row = outstanding[a_request_core];
  assign same_core = a_completion_valid & (a_completion_core == a_request_core);
  assign request_row_after = request_row & ~(same_core ? completion_bit : '0);
  assign first_request = a_request_valid & ~|(request_row_after & request_bit);
  assign core_idle = ~|request_row_after;

  // The request row bus already holds the completion's clear when both name the core.
  logic [TXNS-1:0] request_row_next;

  assign request_row_next = request_row_after | request_bit;

  // A row loads the request row bus on every request of its core, first or not, because the bus of a retry holds the
  // row unchanged. The gate enable then comes from flops through a decoder, without the first-request test, since
  // the gate's clock pin sees the tree ahead of the flops behind it.
  for (genvar core = 0; core < CORES; core++) begin : g_row
    logic            request_row_here;
    logic            clear_row;
    logic            row_clk;
    logic [TXNS-1:0] row;

    assign request_row_here = a_request_valid & (a_request_core == 6'(core));
    assign clear_row = a_completion_valid & (a_completion_core == 6'(core));

    fpa_clock_gate u_gate (
      .clk(clk),
      .enable(rst | request_row_here | clear_row),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst) begin
        row <= '0;
      end else begin
        row <= request_row_here ? request_row_next : row & ~completion_bit;
      end
    end

    assign outstanding[core] = row;
  end

  // STAMP BANKS
  // Word is the core, bank is the transaction ID [3:2] and the 16-bit lane is ID [1:0]. A stamp write to the word
  // that is being read waits in its bank's hold register, because a read and a write of one word in one cycle
  // leave the read undefined. The held write goes out in the next cycle in which its word is not read, together
  // with a new write to the same word, and the lane minimum takes held stamps in place of the bank's data.
  logic [BANKS-1:0][63:0]             read_data;
  logic                               read_valid;
  logic [CORE_W-1:0]                  read_core;
  logic [LANES-1:0]                   request_lane;
  logic                               request_blocked;
  logic [BANKS-1:0]                   hold_valid;
  logic [BANKS-1:0][CORE_W-1:0]       hold_core;
  logic [BANKS-1:0][LANES-1:0]        hold_mask;
  logic [BANKS-1:0][LANES-1:0][15:0]  hold_stamp;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request_lane
    assign request_lane[lane] = a_request_txn[1:0] == 2'(lane);
  end

  assign request_blocked = read_valid & (a_request_core == read_core);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic              new_write;
    logic              hold_blocked;
    logic              same_word;
    logic              write_hold;
    logic              write_new;
    logic              keep_new;
    logic              hold_clk;
    logic [CORE_W-1:0] write_address;
    logic [63:0]       write_data;
    logic [63:0]       write_mask;

    // HOLD REGISTER
    assign new_write = first_request & (a_request_txn[3:2] == 2'(bank));
    assign hold_blocked = read_valid & (hold_core[bank] == read_core);
    assign same_word = hold_valid[bank] & (hold_core[bank] == a_request_core);
    assign write_hold = hold_valid[bank] & ~hold_blocked;
    assign write_new = new_write & ~request_blocked & (same_word | ~hold_valid[bank] | hold_blocked);
    assign keep_new = new_write & ~write_new;

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid[bank] <= 1'b0;
      end else begin
        hold_valid[bank] <= (hold_valid[bank] & ~write_hold) | keep_new;
      end
    end

    fpa_clock_gate u_hold_gate (
      .clk(clk),
      .enable(keep_new),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    // A new write either starts the register, after its held write went out or when it was empty, or joins the
    // write that waits for the same word.
    always_ff @(posedge hold_clk) begin
      hold_core[bank] <= a_request_core;
      for (int lane = 0; lane < LANES; lane++) begin
        if (request_lane[lane]) begin
          hold_mask[bank][lane] <= 1'b1;
          hold_stamp[bank][lane] <= tick;
        end else if (write_hold | ~hold_valid[bank]) begin
          hold_mask[bank][lane] <= 1'b0;
        end
      end
    end

    // BANK WRITE
    assign write_address = write_hold ? hold_core[bank] : a_request_core;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_write_lane
      logic new_lane;

      assign new_lane = write_new & request_lane[lane];
      assign write_data[16*lane +: 16] = new_lane ? tick : hold_stamp[bank][lane];
      assign write_mask[16*lane +: 16] = {16{new_lane | (write_hold & hold_mask[bank][lane])}};
    end

    fpa_sram_64x64 u_bank (
      .clk(clk),
      .read_enable(read_valid),
      .read_address(read_core),
      .read_data(read_data[bank]),
      .write_enable(write_hold | write_new),
      .write_address(write_address),
      .write_data(write_data),
      .write_mask(write_mask)
    );
  end

  // FIRST REQUEST, ONE CYCLE ON (B)
  logic              b_valid;
  logic [CORE_W-1:0] b_core;
  logic [TXN_W-1:0]  b_txn;
  logic [15:0]       b_stamp;
  logic              b_idle;
  logic              b_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= first_request;
    end
  end

  // The fields load on every request and are read only under b_valid.
  fpa_clock_gate u_b_gate (
    .clk(clk),
    .enable(a_request_valid),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_core <= a_request_core;
    b_txn <= a_request_txn;
    b_stamp <= tick;
    b_idle <= core_idle;
  end

  // RECOMPUTE REQUESTS
  // Every completion marks its core. One marked core is read per cycle, and a completion arriving with nothing marked
  // is read at once.
  logic [CORES-1:0] pending;
  logic [CORES-1:0] completion_core_bit;
  logic [CORES-1:0] read_core_bit;
  logic [CORES-1:0] pending_above;
  logic             pending_any;
  logic             upper_any;
  logic [CORE_W-1:0] upper_pick;
  logic [CORE_W-1:0] lower_pick;
  logic [CORE_W-1:0] pending_pick;
  logic [CORE_W-1:0] last_read;       // last core read from the marks

  // Round robin from the last core read, so that a marked core waits at most one turn of the marks
  assign pending_above[0] = 1'b0;

  for (genvar core = 1; core < CORES; core++) begin : g_above
    assign pending_above[core] = pending[core] & (6'(core) > last_read);
  end

  assign {upper_any, upper_pick} = lowest_of_64(pending_above);
  assign {pending_any, lower_pick} = lowest_of_64(pending);
  assign pending_pick = upper_any ? upper_pick : lower_pick;

  assign read_valid = pending_any | a_completion_valid;
  assign read_core = pending_any ? pending_pick : a_completion_core;

  for (genvar core = 0; core < CORES; core++) begin : g_core_bits
    assign completion_core_bit[core] = a_completion_valid & (a_completion_core == 6'(core));
    assign read_core_bit[core] = read_valid & (read_core == 6'(core));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      last_read <= '0;
    end else begin
      pending <= (pending | completion_core_bit) & ~read_core_bit;
      if (pending_any) begin
        last_read <= read_core;
      end
    end
  end

  // LANE MINIMUM (S1)
  // The mask is the core's row in the cycle after the read, which holds the completion and any first request of the
  // read cycle. The stamp of such a request is still in its bank's hold register, so the mask matches the stamps,
  // and the row multiplexer runs beside the macro's clock to output.
  logic                    s1_valid;
  logic [CORE_W-1:0]       s1_core;
  logic [TXNS-1:0]         s1_mask;
  logic [BANKS-1:0]        bank_valid;
  logic [BANKS-1:0][15:0]  bank_stamp;
  logic [BANKS-1:0][1:0]   bank_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_core <= read_core;
  end

  assign s1_mask = outstanding[s1_core];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_lane_min
    logic [3:0]       lane_valid;
    logic [3:0][15:0] lane_stamp;

    logic             hold_hit;

    assign hold_hit = hold_valid[bank] & (hold_core[bank] == s1_core);
    assign lane_valid = s1_mask[LANES*bank +: LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_stamp[lane] = hold_hit & hold_mask[bank][lane] ? hold_stamp[bank][lane] : read_data[bank][16*lane +: 16];
    end

    assign bank_valid[bank] = |lane_valid;
    assign bank_lane[bank] = oldest_of_four_parallel(lane_valid, lane_stamp);
    assign bank_stamp[bank] = lane_stamp[bank_lane[bank]];
  end

  // BANK MINIMUM AND MERGE (S2)
  logic                    s2_valid;
  logic [CORE_W-1:0]       s2_core;
  logic [BANKS-1:0]        s2_bank_valid;
  logic [BANKS-1:0][15:0]  s2_bank_stamp;
  logic [BANKS-1:0][1:0]   s2_bank_lane;
  logic                    s2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  fpa_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_core <= s1_core;
    s2_bank_valid <= bank_valid;
    s2_bank_stamp <= bank_stamp;
    s2_bank_lane <= bank_lane;
  end

  // The first request of the core made in the cycle after the read is not in the stamps that were read, and it is
  // merged here. Its stamp is the newest, so it wins a tie with a higher transaction ID, an empty result, or a
  // result that lies 2^15 ticks or more behind it, which the modulo comparison then takes as the younger. A first
  // request in this cycle is applied to the head in the next cycle instead.
  logic [1:0]         bank_pick;
  logic [BANKS-1:0]   request_beats;
  logic [BANKS-1:0]   stamp_current;
  logic               request_merges;

  assign bank_pick = oldest_of_four_parallel(s2_bank_valid, s2_bank_stamp);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_merge
    assign request_beats[bank] = ~s2_bank_valid[bank]
                               | second_older(s2_bank_stamp[bank], b_stamp)
                               | ((s2_bank_stamp[bank] == b_stamp) & (b_txn < {2'(bank), s2_bank_lane[bank]}));
    assign stamp_current[bank] = s2_bank_stamp[bank] == tick;
  end

  assign request_merges = b_valid & (b_core == s2_core) & request_beats[bank_pick];

  // HEAD REGISTERS
  // A head is current when its stamp equals the tick of the previous cycle, which is the stamp of the first request
  // now in B. Such a request replaces a valid current head when its transaction ID is lower, and one of a core with
  // nothing outstanding sets the head directly. It also replaces a head left outstanding for 2^15 ticks or more,
  // which the modulo comparison takes as the younger. A recompute landing on the same core takes precedence, since
  // it has merged the request.
  logic [CORES-1:0]            head_valid;
  logic [CORES-1:0][15:0]      head_stamp;
  logic [CORES-1:0][TXN_W-1:0] head_txn;
  logic                        land_valid;
  logic                        land_current;
  logic [15:0]                 land_stamp;
  logic [TXN_W-1:0]            land_txn;
  logic [CORES-1:0]            request_write;

  assign land_valid = request_merges | (|s2_bank_valid);
  assign land_current = request_merges ? ~tick_moved : stamp_current[bank_pick];
  assign land_stamp = request_merges ? b_stamp : s2_bank_stamp[bank_pick];
  assign land_txn = request_merges ? b_txn : {bank_pick, s2_bank_lane[bank_pick]};

  logic request_older;   // the first request in B is older than its core's head

  assign request_older = second_older(head_stamp[b_core], b_stamp);

  for (genvar core = 0; core < CORES; core++) begin : g_head
    logic             land_here;
    logic             request_here;
    logic             head_clk;
    logic             valid;
    logic             current;
    logic [15:0]      stamp;
    logic [TXN_W-1:0] txn;

    // Each head compares the request with its own registers, so that no select by b_core precedes the gate enable.
    assign land_here = s2_valid & (s2_core == 6'(core));
    assign request_here = b_valid
                        & (b_core == 6'(core))
                        & ~land_here
                        & (b_idle | (valid & current & (b_txn < txn)) | (valid & request_older));
    assign request_write[core] = request_here;

    fpa_clock_gate u_gate (
      .clk(clk),
      .enable(rst | land_here | request_here),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= land_here ? land_valid : 1'b1;
      end
    end

    always_ff @(posedge head_clk) begin
      stamp <= land_here ? land_stamp : b_stamp;
      txn <= land_here ? land_txn : b_txn;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        current <= 1'b0;
      end else if (land_here) begin
        current <= land_current;
      end else if (request_here) begin
        current <= ~tick_moved;
      end else begin
        current <= current & ~tick_moved;
      end
    end

    assign head_valid[core] = valid;
    assign head_stamp[core] = stamp;
    assign head_txn[core] = txn;
  end

  // FIND-OLDEST TREE
  // First level: sixteen groups of four cores. At most two heads are written in a cycle, one by a landing and one by
  // a first request, so two units recompute the groups that hold them in the next cycle and the other groups keep
  // their results. Both units read the heads after both writes, so they agree when they share a group.
  // The group of each unit is registered one-hot, in two copies for the head select (slots 0 and 1, slots 2 and 3)
  // and one for the result load, so that neither a decoder nor a wide fanout precedes the compares or a gate enable.
  logic [1:0][1:0][15:0]   update_select;   // [unit][copy][group]
  logic [1:0][15:0]        update_load;     // [unit][group]
  logic [1:0]              update_any;
  logic [1:0][15:0]        update_stamp;
  logic [1:0][1:0]         update_core;
  logic [1:0][TXN_W-1:0]   update_txn;

  logic [1:0][15:0]        update_group_next;

  for (genvar group = 0; group < 16; group++) begin : g_update_group
    assign update_group_next[0][group] = s2_valid & (s2_core[5:2] == 4'(group));
    assign update_group_next[1][group] = |request_write[4*group +: 4];
  end

  // keep stops synthesis from merging the equal copies back into one flop with the whole fanout.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      update_select <= '0;
    end else begin
      for (int unit = 0; unit < 2; unit++) begin
        for (int copy = 0; copy < 2; copy++) begin
          update_select[unit][copy] <= update_group_next[unit];
        end
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      update_load <= '0;
    end else begin
      update_load <= update_group_next;
    end
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_update
    logic [3:0]             group_valid;
    logic [3:0][15:0]       group_stamp;
    logic [3:0][TXN_W-1:0]  group_txn;
    logic [1:0]             pick;

    always_comb begin
      group_valid = '0;
      group_stamp = '0;
      group_txn = '0;
      for (int slot = 0; slot < 4; slot++) begin
        for (int group = 0; group < 16; group++) begin
          if (update_select[unit][slot/2][group]) begin
            group_valid[slot] = group_valid[slot] | head_valid[4*group + slot];
            group_stamp[slot] = group_stamp[slot] | head_stamp[4*group + slot];
            group_txn[slot] = group_txn[slot] | head_txn[4*group + slot];
          end
        end
      end
    end

    assign pick = oldest_of_four_parallel(group_valid, group_stamp);
    assign update_any[unit] = |group_valid;
    assign update_stamp[unit] = group_stamp[pick];
    assign update_core[unit] = pick;
    assign update_txn[unit] = group_txn[pick];
  end

  logic [15:0]             t1_valid;
  logic [15:0][15:0]       t1_stamp;
  logic [15:0][1:0]        t1_core;
  logic [15:0][TXN_W-1:0]  t1_txn;

  for (genvar group = 0; group < 16; group++) begin : g_tree_first
    logic             land_load;
    logic             request_load;
    logic             group_clk;
    logic             valid;
    logic [15:0]      stamp;
    logic [1:0]       core;
    logic [TXN_W-1:0] txn;

    assign land_load = update_load[0][group];
    assign request_load = update_load[1][group];

    fpa_clock_gate u_gate (
      .clk(clk),
      .enable(rst | land_load | request_load),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= land_load ? update_any[0] : update_any[1];
      end
    end

    always_ff @(posedge group_clk) begin
      stamp <= land_load ? update_stamp[0] : update_stamp[1];
      core <= land_load ? update_core[0] : update_core[1];
      txn <= land_load ? update_txn[0] : update_txn[1];
    end

    assign t1_valid[group] = valid;
    assign t1_stamp[group] = stamp;
    assign t1_core[group] = core;
    assign t1_txn[group] = txn;
  end

  // Second level: four groups of sixteen cores, recomputed every cycle
  logic [3:0]              t2_valid;
  logic [3:0][15:0]        t2_stamp;
  logic [3:0][3:0]         t2_core;
  logic [3:0][TXN_W-1:0]   t2_txn;

  for (genvar group = 0; group < 4; group++) begin : g_tree_second
    logic [1:0] pick;

    assign pick = oldest_of_four(t1_valid[4*group +: 4], t1_stamp[4*group +: 4]);

    always_ff @(posedge clk) begin
      if (rst) begin
        t2_valid[group] <= 1'b0;
      end else begin
        t2_valid[group] <= |t1_valid[4*group +: 4];
      end
    end

    always_ff @(posedge clk) begin
      t2_stamp[group] <= t1_stamp[4*group + 32'(pick)];
      t2_core[group] <= {pick, t1_core[4*group + 32'(pick)]};
      t2_txn[group] <= t1_txn[4*group + 32'(pick)];
    end
  end

  // Last level, with the age test of each candidate beside the compare
  logic [1:0] final_pick;
  logic [3:0] candidate_over;

  assign final_pick = oldest_of_four(t2_valid, t2_stamp);

  for (genvar group = 0; group < 4; group++) begin : g_age
    logic [15:0] age;

    assign age = tick - t2_stamp[group];
    assign candidate_over[group] = t2_valid[group] & (age > cfg_age_threshold);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_valid <= 1'b0;
      oldest_over <= 1'b0;
    end else begin
      oldest_valid <= |t2_valid;
      oldest_over <= candidate_over[final_pick];
    end
  end

  always_ff @(posedge clk) begin
    oldest_owner <= owner_of({final_pick, t2_core[final_pick]}, t2_txn[final_pick]);
  end

endmodule
