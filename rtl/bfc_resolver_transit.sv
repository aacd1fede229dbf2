// Transit set: nine identical slots, of which up to eight form the insert
// queue and one holds the walk's carried entry. A queue entry is sent as an
// INSERT to table A, then table B, then waits for the walk, whose SWAPs write
// each victim back into the same slot. One slot is read per cycle, either for
// an operation or for an export, chosen a cycle ahead so that its key can be
// compared with the lookups in flight (rule 2) from registers.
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

  // slot state
  logic [SLOTS-1:0]       valid;
  logic [SLOTS-1:0]       walk;
  logic [SLOTS-1:0]       table_b;
  logic [SLOTS-1:0]       waiting;
  logic [SLOTS-1:0]       in_flight;
  logic [SLOTS-1:0]       export_pending;
  logic [SLOTS-1:0]       export_walk;
  logic [SLOTS-1:0]       match;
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
  logic                   candidate_blocked;
  logic [3:0]             round_robin;

  // operations in flight
  logic [FLIGHT:1]        flight_valid;
  logic [FLIGHT:1][3:0]   flight_slot;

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
  logic [SLOTS-1:0]       key_match;
  logic [SLOTS-1:0]       at_limit;

  // per-cycle decisions
  logic                   candidate_ready_export;
  logic                   candidate_ready_op;
  logic                   candidate_walk;
  logic [9:0]             candidate_hash;
  logic                   conflict;
  logic                   issue;
  logic                   walk_active;
  logic                   walk_ready;
  logic                   walk_issue;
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

  // next candidate
  logic [SLOTS-1:0]       export_choice;
  logic [SLOTS-1:0]       walk_choice;
  logic [SLOTS-1:0]       queue_choice;
  logic [SLOTS-1:0]       queue_upper;
  logic                   next_valid;
  logic                   next_export;
  logic [3:0]             next_index;
  logic [SLOTS-1:0]       next_onehot;
  key_t                   next_key;
  logic                   next_blocked;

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
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (candidate_onehot[slot]) begin
        slot_entry = slot_entry | entry[slot];
        candidate_hash = table_b[slot] ? slot_hash_b[slot] : slot_hash_a[slot];
        candidate_walk = walk[slot];
        op_table = table_b[slot];
        candidate_ready_export = valid[slot] && !in_flight[slot] && (export_pending[slot] || flush_busy);
        candidate_ready_op = ready_op[slot];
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

  // The limit compare runs on every slot from registers, in parallel with the
  // match select, to keep it out of the merge loop.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      at_limit[slot] = entry[slot].packets >= pkt_limit;
    end
  end

  // match with the lookup at its decision
  always_comb begin
    match_vector = match & valid & ~leave;
    match_any = |match_vector;
    match_at_limit = |(match_vector & at_limit);
    match_entry = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (match_vector[slot]) begin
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

  assign response = op_response[|(response_onehot & table_b)];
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
  assign kicks_next = kicks + 4'd1;

  // The hold exit re-queues the carried entry ahead of any new flow, so a new
  // flow in the same cycle sees the queue with that entry already in it.
  assign hold_exit = walk_ready && !walk_issue && (hold == 5'(HOLD_LIMIT - 1));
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
      if (walk_ready && !walk_issue && !hold_exit) begin
        hold <= hold + 5'd1;
      end else begin
        hold <= '0;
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

  // Match bits for the next decision, compared one cycle early. A slot written
  // in this cycle takes its bit from the key it receives instead.
  assign victim_match = window_valid[6] && (response.entry.key == window_key[6]);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      key_match[slot] = window_valid[6] && (entry[slot].key == window_key[6]);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (new_onehot[slot]) begin
        match[slot] <= window_valid[6] && window_same_key;
      end else if (victim_write[slot]) begin
        match[slot] <= victim_match;
      end else begin
        match[slot] <= key_match[slot];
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

  always_ff @(posedge clk) begin
    flight_slot <= {flight_slot[FLIGHT-1:1], candidate};
  end

  // Next candidate. The current candidate is always passed over, so a blocked
  // entry lets the others go first and is tried again a cycle later.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      export_choice[slot] = valid[slot] && !in_flight[slot] && (export_pending[slot] || flush_busy) && !candidate_onehot[slot];
      walk_choice[slot] = ready_op[slot] && walk[slot] && !candidate_onehot[slot];
      queue_choice[slot] = ready_op[slot] && !walk[slot] && !candidate_onehot[slot];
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
    end else begin
      next_valid = 1'b0;
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_onehot[slot] = (next_index == 4'(slot));
    end
  end

  always_comb begin
    next_key = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (next_onehot[slot]) begin
        next_key = next_key | entry[slot].key;
      end
    end
  end

  // rule 2 compare
  always_comb begin
    next_blocked = 1'b0;
    for (int stage = 0; stage < 7; stage++) begin
      if (window_valid[stage] && (window_key[stage] == next_key)) begin
        next_blocked = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      candidate_export <= 1'b0;
      candidate <= '0;
      candidate_blocked <= 1'b0;
      round_robin <= '0;
    end else begin
      candidate_valid <= next_valid;
      candidate_export <= next_export;
      candidate <= next_index;
      candidate_blocked <= next_blocked;
      if (next_valid && !next_export && !(|walk_choice)) begin
        round_robin <= (next_index == 4'(SLOTS - 1)) ? 4'd0 : next_index + 4'd1;
      end
    end
  end

  // status and events
  assign idle = !(|valid);
  assign insert_event = response_inserted;
  assign kick_event = response_swapped;
  assign walk_export_event = slot_export && (|(candidate_onehot & export_walk));
  assign flush_export_event = slot_export && !(|(candidate_onehot & export_walk));

endmodule
