// Transit set: nine identical slots, of which up to eight form the insert
// queue and one holds the walk's carried entry. A queue entry is sent as an
// INSERT to table A, then table B, then waits for the walk, whose SWAPs write
// each victim back into the same slot. One slot is read per cycle, either for
// an operation or for an export, chosen a cycle ahead. Every slot keeps its own
// compares with the lookups in flight (rule 2) and with the packet limit, so the
// choice and the decision read only registered bits.
module bfc_resolver_transit (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  // rule 2 window: the hash register (0) and the delay stages 1 to 6
  input  logic [6:0]               window_valid,
  input  bfc_pkg::key_t [6:0]      window_key,
  input  logic                     window_same_key,
  input  logic                     lookup_valid,
  input  logic [1:0][1:0]          lookup_bank,
  // decision
  input  logic [23:0]              pkt_limit,
  output logic                     match_any,
  output logic                     match_at_limit,
  output bfc_pkg::entry_t          match_entry,
  output logic                     queue_room,
  input  logic                     write_matched,
  input  logic                     write_new,
  input  bfc_pkg::entry_t          write_entry,
  input  logic [9:0]               new_hash_a,
  input  logic [9:0]               new_hash_b,
  // operation
  output logic                     op_valid,
  output logic                     op_table,
  output bfc_pkg::op_t             op_code,
  output logic [1:0]               op_bank,
  output logic [7:0]               op_bucket,
  output logic [1:0]               op_way,
  output bfc_pkg::entry_t          slot_entry,
  input  bfc_pkg::response_t [1:0] op_response,
  // export and flush
  input  logic                     flush_busy,
  input  logic                     second_room,
  input  logic                     room_hint,
  output logic                     slot_export,
  output logic                     export_waiting,
  output logic                     idle,
  // events
  output logic                     insert_event,
  output logic                     kick_event,
  output logic                     walk_export_event,
  output logic                     flush_export_event
);

  import bfc_pkg::*;

  localparam int SLOTS = INSERT_QUEUE_DEPTH + 1;
  localparam int FLIGHT = BANK_LATENCY + 2;

  // Count at or above a bound, combined from four-bit groups as a tree. A
  // plain >= was synthesized as a ripple chain, the longest path of the top.
  function automatic logic at_or_above(logic [23:0] count, logic [23:0] bound);
    logic [5:0] above;
    logic [5:0] equal;
    logic [2:0] pair_above;
    logic [2:0] pair_equal;
    for (int group = 0; group < 6; group++) begin
      above[group] = count[4*group +: 4] > bound[4*group +: 4];
      equal[group] = count[4*group +: 4] == bound[4*group +: 4];
    end
    for (int pair = 0; pair < 3; pair++) begin
      pair_above[pair] = above[2*pair+1] || (equal[2*pair+1] && above[2*pair]);
      pair_equal[pair] = equal[2*pair+1] && equal[2*pair];
    end
    return pair_above[2] || (pair_equal[2] && (pair_above[1] || (pair_equal[1] && (pair_above[0] || pair_equal[0]))));
  endfunction

  // slot state
  logic [SLOTS-1:0]       valid;
  logic [SLOTS-1:0]       walk;
  logic [SLOTS-1:0]       table_b;
  logic [SLOTS-1:0]       waiting;
  logic [SLOTS-1:0]       in_flight;
  logic [SLOTS-1:0]       export_pending;
  logic [SLOTS-1:0]       export_walk;
  logic [SLOTS-1:0]       match;
  logic [SLOTS-1:0][6:1]  window_hit;
  logic [SLOTS-1:0]       blocked;
  logic [SLOTS-1:0]       at_limit;
  entry_t [SLOTS-1:0]     entry;
  logic [SLOTS-1:0][9:0]  slot_hash_a;
  logic [SLOTS-1:0][9:0]  slot_hash_b;
  logic [SLOTS-1:0]       slot_clk;
  logic [SLOTS-1:0]       slot_load;

  // walk state
  logic [3:0]             kicks;
  logic [4:0]             hold;

  // candidate read a cycle ahead
  logic                   candidate_valid;
  logic                   candidate_export;
  logic [3:0]             candidate;
  logic [3:0]             round_robin;
  logic [2:0]             retries;

  // operations in flight
  logic [FLIGHT:1]        flight_valid;
  logic [FLIGHT:1][3:0]   flight_slot;
  logic [FLIGHT:1]        flight_table;

  // slot selectors
  logic [SLOTS-1:0]       candidate_onehot;
  logic [SLOTS-1:0]       ready_op;
  logic [SLOTS-1:0]       match_vector;
  logic [SLOTS-1:0]       free_onehot;
  logic [SLOTS-1:0]       new_onehot;
  logic [SLOTS-1:0]       matched_onehot;
  logic [SLOTS-1:0]       leave;
  logic [SLOTS-1:0]       response_onehot;
  logic [SLOTS-1:0]       victim_write;
  logic [SLOTS-1:0]       inserted;
  logic [SLOTS-1:0]       walk_onehot;
  logic [SLOTS-1:0]       waiting_ready;
  logic [SLOTS-1:0]       start_onehot;
  logic [SLOTS-1:0]       lookup_hit;
  logic [SLOTS-1:0]       blocked_next;
  logic [SLOTS-1:0]       limit_reached;
  logic [SLOTS-1:0]       limit_after_merge;

  // per-cycle decisions
  logic                   candidate_ready_export;
  logic                   candidate_ready_op;
  logic                   candidate_walk;
  logic [9:0]             candidate_hash;
  logic                   candidate_blocked;
  logic                   conflict;
  logic                   issue;
  logic                   walk_active;
  logic                   walk_ready;
  logic                   walk_issue;
  logic                   walk_held;
  logic                   hold_exit;
  logic                   hold_requeue;
  logic                   start_walk;
  logic [3:0]             queue_count;
  logic [3:0]             kicks_next;

  // response
  logic                   response_valid;
  logic [3:0]             response_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  response_t              response;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   response_inserted;
  logic                   response_full;
  logic                   response_swapped;
  logic [9:0]             victim_hash_a;
  logic [9:0]             victim_hash_b;
  logic                   victim_match;
  logic [5:0]             victim_hit;
  logic                   victim_at_limit;

  // compares of the key and count that a slot receives
  logic [5:0]             write_hit;
  logic                   write_merged;

  // packet limit beside the slots
  logic [23:0]            limit;
  logic [23:0]            limit_less_one;
  logic                   limit_zero;
  logic                   limit_at_one;

  // next candidate
  logic [SLOTS-1:0]       export_choice;
  logic [SLOTS-1:0]       walk_choice;
  logic [SLOTS-1:0]       queue_choice;
  logic [SLOTS-1:0]       queue_upper;
  logic                   next_valid;
  logic                   next_export;
  logic [3:0]             next_index;
  logic                   candidate_lost;
  logic                   keep;
  logic                   keep_queue;
  logic                   take_again;
  logic [SLOTS-1:0]       passed_over;
  logic [SLOTS-1:0]       held_next;

  // one-hot of the candidate
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      candidate_onehot[slot] = candidate_valid && (candidate == 4'(slot));
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      ready_op[slot] = valid[slot] && !in_flight[slot] && !export_pending[slot] && !waiting[slot] && !flush_busy;
    end
  end

  // slot read port
  always_comb begin
    slot_entry = '0;
    candidate_hash = '0;
    candidate_walk = 1'b0;
    op_table = 1'b0;
    candidate_ready_export = 1'b0;
    candidate_ready_op = 1'b0;
    candidate_blocked = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (candidate_onehot[slot]) begin
        slot_entry = slot_entry | entry[slot];
        candidate_hash = table_b[slot] ? slot_hash_b[slot] : slot_hash_a[slot];
        candidate_walk = walk[slot];
        op_table = table_b[slot];
        candidate_ready_export = valid[slot] && !in_flight[slot] && (export_pending[slot] || flush_busy);
        candidate_ready_op = ready_op[slot];
        candidate_blocked = blocked[slot];
      end
    end
  end

  assign conflict = lookup_valid && (lookup_bank[op_table] == candidate_hash[9:8]);
  assign issue = !candidate_export && candidate_ready_op && !candidate_blocked && !conflict;
  assign slot_export = candidate_export && candidate_ready_export && second_room && reset_n;

  assign op_valid = issue && reset_n;
  assign op_code = candidate_walk ? OP_SWAP : OP_INSERT;
  assign op_bank = candidate_hash[9:8];
  assign op_bucket = candidate_hash[7:0];
  assign op_way = candidate_walk ? kicks[1:0] : 2'd0;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      leave[slot] = slot_export && candidate_onehot[slot];
    end
  end

  // Match with the lookup at its decision. The entry is selected without the
  // export of this cycle, which only clears match_any, to keep the export
  // choice out of the merge add.
  always_comb begin
    match_vector = match & valid & ~leave;
    match_any = |match_vector;
    match_at_limit = |(match_vector & at_limit);
    match_entry = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (match[slot] && valid[slot]) begin
        match_entry = match_entry | entry[slot];
      end
    end
  end

  // free slot for a new flow
  always_comb begin
    free_onehot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!valid[slot]) begin
        free_onehot = '0;
        free_onehot[slot] = 1'b1;
      end
    end
  end

  assign new_onehot = write_new ? free_onehot : '0;
  assign matched_onehot = write_matched ? match_vector : '0;

  // operation responses
  assign response_valid = flight_valid[FLIGHT];
  assign response_slot = flight_slot[FLIGHT];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      response_onehot[slot] = response_valid && (response_slot == 4'(slot));
    end
  end

  assign response = op_response[flight_table[FLIGHT]];
  assign response_inserted = response_valid && response.valid && (response.status == RSP_INSERTED);
  assign response_full = response_valid && response.valid && (response.status == RSP_FULL) && !(|(response_onehot & walk));
  assign response_swapped = response_valid && response.valid && (response.status == RSP_SWAPPED) && (|(response_onehot & walk));
  assign victim_write = response_swapped ? response_onehot : '0;
  assign inserted = response_inserted ? response_onehot : '0;
  assign victim_hash_a = hash_a(response.entry.key);
  assign victim_hash_b = hash_b(response.entry.key);

  // walk
  always_comb begin
    queue_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      queue_count = queue_count + {3'd0, valid[slot] && !walk[slot]};
    end
  end

  assign walk_onehot = valid & walk;
  assign walk_active = |walk_onehot;
  assign walk_ready = |(walk_onehot & ready_op);
  assign walk_issue = issue && candidate_walk;
  assign walk_held = |(walk_onehot & blocked);
  assign kicks_next = kicks + 4'd1;

  // The hold counts only cycles in which rule 2 holds the carried entry. A
  // cycle that the bank's lookup or another entry takes neither counts nor
  // clears it, so a walk under busy banks still finishes. The hold exit
  // re-queues the carried entry ahead of any new flow, so a new flow in the
  // same cycle sees the queue with that entry already in it.
  assign hold_exit = walk_ready && walk_held && (hold == 5'(HOLD_LIMIT - 1));
  assign hold_requeue = hold_exit && (queue_count < 4'(INSERT_QUEUE_DEPTH));
  assign queue_room = (queue_count + {3'd0, hold_requeue}) < 4'(INSERT_QUEUE_DEPTH);

  assign waiting_ready = valid & waiting & ~in_flight & ~export_pending;
  assign start_walk = !walk_active && !flush_busy && (|waiting_ready);

  always_comb begin
    start_onehot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (waiting_ready[slot]) begin
        start_onehot = '0;
        start_onehot[slot] = start_walk;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kicks <= '0;
      hold <= '0;
    end else begin
      if (start_walk) begin
        kicks <= '0;
      end else if (response_swapped) begin
        kicks <= kicks_next;
      end
      if (!walk_ready || walk_issue || hold_exit) begin
        hold <= '0;
      end else if (walk_held) begin
        hold <= hold + 5'd1;
      end
    end
  end

  // slot control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      walk <= '0;
      table_b <= '0;
      waiting <= '0;
      in_flight <= '0;
      export_pending <= '0;
      export_walk <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (leave[slot] || inserted[slot]) begin
          valid[slot] <= 1'b0;
          walk[slot] <= 1'b0;
          in_flight[slot] <= 1'b0;
          export_pending[slot] <= 1'b0;
          export_walk[slot] <= 1'b0;
        end else if (new_onehot[slot]) begin
          valid[slot] <= 1'b1;
          walk[slot] <= 1'b0;
          table_b[slot] <= 1'b0;
          waiting[slot] <= 1'b0;
          in_flight[slot] <= 1'b0;
          export_pending[slot] <= 1'b0;
          export_walk[slot] <= 1'b0;
        end else begin
          if (issue && candidate_onehot[slot]) begin
            in_flight[slot] <= 1'b1;
          end
          if (response_onehot[slot]) begin
            in_flight[slot] <= 1'b0;
          end
          if (response_full && response_onehot[slot]) begin
            if (table_b[slot]) begin
              waiting[slot] <= 1'b1;
            end
            table_b[slot] <= 1'b1;
          end
          if (victim_write[slot]) begin
            table_b[slot] <= !table_b[slot];
            if (flush_busy) begin
              export_pending[slot] <= 1'b1;
            end else if (kicks_next == 4'(MAX_KICKS)) begin
              export_pending[slot] <= 1'b1;
              export_walk[slot] <= 1'b1;
            end
          end
          if (start_onehot[slot]) begin
            walk[slot] <= 1'b1;
            waiting[slot] <= 1'b0;
            table_b[slot] <= 1'b0;
          end
          if (hold_exit && walk_onehot[slot]) begin
            if (hold_requeue) begin
              walk[slot] <= 1'b0;
              table_b[slot] <= 1'b0;
            end else begin
              export_pending[slot] <= 1'b1;
              export_walk[slot] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // slot data
  assign slot_load = new_onehot | matched_onehot | victim_write;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    bfc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    entry_t     held_entry;
    logic [9:0] held_hash_a;
    logic [9:0] held_hash_b;

    always_ff @(posedge slot_clk[slot]) begin
      if (victim_write[slot]) begin
        held_entry <= response.entry;
        held_hash_a <= victim_hash_a;
        held_hash_b <= victim_hash_b;
      end else begin
        held_entry <= write_entry;
        if (new_onehot[slot]) begin
          held_hash_a <= new_hash_a;
          held_hash_b <= new_hash_b;
        end
      end
    end

    assign entry[slot] = held_entry;
    assign slot_hash_a[slot] = held_hash_a;
    assign slot_hash_b[slot] = held_hash_b;
  end

  // Window hits. Bit k of a slot is set when its key equals the key of delay
  // stage k, and the bits move down with the stages. Only the lookup entering
  // the window is compared with every slot. A slot written in this cycle takes
  // its bits from the key it receives, compared with stages 0 to 5. The bit
  // leaving stage 6 becomes the match for the next decision. The blocked bit
  // of every slot is registered for the candidate chosen in this cycle, which
  // is never a slot written in this cycle.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      lookup_hit[slot] = window_valid[0] && (entry[slot].key == window_key[0]);
      blocked_next[slot] = lookup_hit[slot] || (|window_hit[slot]);
    end
  end

  always_comb begin
    for (int stage = 0; stage < 6; stage++) begin
      write_hit[stage] = window_valid[stage] && (write_entry.key == window_key[stage]);
      victim_hit[stage] = window_valid[stage] && (response.entry.key == window_key[stage]);
    end
  end

  assign victim_match = window_valid[6] && (response.entry.key == window_key[6]);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (new_onehot[slot]) begin
        window_hit[slot] <= write_hit;
        match[slot] <= window_valid[6] && window_same_key;
      end else if (victim_write[slot]) begin
        window_hit[slot] <= victim_hit;
        match[slot] <= victim_match;
      end else begin
        window_hit[slot] <= {window_hit[slot][5:1], lookup_hit[slot]};
        match[slot] <= window_hit[slot][6];
      end
    end
  end

  always_ff @(posedge clk) begin
    blocked <= blocked_next;
  end

  // At-limit bits for the next decision, from the count each slot will hold.
  // A merged count is compared as count >= limit - 1 beside the add. The limit
  // is copied here because its register stands far away, so the bits see a
  // new pkt_limit two cycles late, which the settings path allows.
  always_ff @(posedge clk) begin
    limit <= pkt_limit;
    limit_less_one <= pkt_limit - 24'd1;
    limit_zero <= pkt_limit == '0;
    limit_at_one <= pkt_limit <= 24'd1;
  end

  assign write_merged = match_any && !match_at_limit;
  assign victim_at_limit = at_or_above(response.entry.packets, limit);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      limit_reached[slot] = at_or_above(entry[slot].packets, limit);
      limit_after_merge[slot] = limit_zero || at_or_above(entry[slot].packets, limit_less_one);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (victim_write[slot]) begin
        at_limit[slot] <= victim_at_limit;
      end else if (new_onehot[slot] || matched_onehot[slot]) begin
        at_limit[slot] <= write_merged ? limit_after_merge[slot] : limit_at_one;
      end else begin
        at_limit[slot] <= limit_reached[slot];
      end
    end
  end

  // operations in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT-1:1], issue};
    end
  end

  // The table of an operation travels with it, because the slot's table bit
  // holds still while it is in flight, and this keeps the slot decode out of
  // the response select.
  always_ff @(posedge clk) begin
    flight_slot <= {flight_slot[FLIGHT-1:1], candidate};
    flight_table <= {flight_table[FLIGHT-1:1], op_table};
  end

  // Next candidate. A candidate that lost its turn only to the bank's lookup
  // of the same cycle, or an export only to FIFO space, stays the candidate
  // for up to eight cycles in a row, so that it meets a free cycle of its bank
  // whatever their phase. Any other candidate is passed over once, so a
  // blocked entry lets the others go first. An entry whose window bits
  // already show that rule 2 holds it in the next cycle gets no turn, and
  // when no other entry can take the turn, the candidate takes it again. So
  // an entry's turns never fall into a fixed pattern against the traffic.
  assign candidate_lost = candidate_export ? (candidate_ready_export && !second_room)
                                           : (candidate_ready_op && !candidate_blocked && conflict);
  assign keep = candidate_valid && candidate_lost && (retries != 3'd7);
  assign keep_queue = keep && !candidate_export && !candidate_walk;
  assign passed_over = keep ? '0 : candidate_onehot;
  assign take_again = candidate_valid && (candidate_export ? (candidate_ready_export && room_hint) : candidate_ready_op);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      export_choice[slot] = valid[slot] && !in_flight[slot] && (export_pending[slot] || flush_busy) && !passed_over[slot];
      held_next[slot] = |window_hit[slot];
      walk_choice[slot] = ready_op[slot] && walk[slot] && !held_next[slot] && !passed_over[slot];
      queue_choice[slot] = ready_op[slot] && !walk[slot] && !held_next[slot] && !candidate_onehot[slot];
      queue_upper[slot] = queue_choice[slot] && (4'(slot) >= round_robin);
    end
  end

  always_comb begin
    next_valid = 1'b1;
    next_export = 1'b0;
    next_index = '0;
    if ((|export_choice) && room_hint) begin
      next_export = 1'b1;
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (export_choice[slot]) begin
          next_index = 4'(slot);
        end
      end
    end else if (|walk_choice) begin
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (walk_choice[slot]) begin
          next_index = 4'(slot);
        end
      end
    end else if (keep_queue) begin
      next_index = candidate;
    end else if (|queue_upper) begin
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (queue_upper[slot]) begin
          next_index = 4'(slot);
        end
      end
    end else if (|queue_choice) begin
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (queue_choice[slot]) begin
          next_index = 4'(slot);
        end
      end
    end else if (take_again) begin
      next_export = candidate_export;
      next_index = candidate;
    end else begin
      next_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      candidate_export <= 1'b0;
      candidate <= '0;
      round_robin <= '0;
      retries <= '0;
    end else begin
      candidate_valid <= next_valid;
      candidate_export <= next_export;
      candidate <= next_index;
      if (next_valid && !next_export && !(|walk_choice) && !keep_queue && (|queue_choice)) begin
        round_robin <= (next_index == 4'(SLOTS - 1)) ? 4'd0 : next_index + 4'd1;
      end
      if (next_valid && keep && (next_index == candidate) && (next_export == candidate_export)) begin
        retries <= retries + 3'd1;
      end else begin
        retries <= '0;
      end
    end
  end

  // status and events
  assign export_waiting = |(valid & ~in_flight & (export_pending | {SLOTS{flush_busy}}));
  assign idle = !(|valid);
  assign insert_event = response_inserted;
  assign kick_event = response_swapped;
  assign walk_export_event = slot_export && (|(candidate_onehot & export_walk));
  assign flush_export_event = slot_export && !(|(candidate_onehot & export_walk));

endmodule
