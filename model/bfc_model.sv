// Reference model of bfc_top as seen at its ports
//
// The model follows every flow through its lives. A life starts with a result
// of status new or restart and ends with an export, so each result is checked
// against the flow's running copy and each export against the life it ends.
// What the ports cannot show (where a flow sits, when a walk or a flush ends a
// life, which setting a record met inside its window) is bounded, not guessed.
package bfc_model;
  import bfc_pkg::*;

  localparam int RESULT_LATENCY = 13;

  // result statuses
  localparam logic [2:0] STATUS_HIT = 3'd0;
  localparam logic [2:0] STATUS_TRANSIT = 3'd1;
  localparam logic [2:0] STATUS_NEW = 3'd2;
  localparam logic [2:0] STATUS_RESTART_TABLE = 3'd3;
  localparam logic [2:0] STATUS_RESTART_TRANSIT = 3'd4;
  localparam logic [2:0] STATUS_UNMERGED_BUFFER = 3'd5;
  localparam logic [2:0] STATUS_UNMERGED_QUEUE = 3'd6;
  localparam logic [2:0] STATUS_UNMERGED_LIMIT = 3'd7;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_PKT_LIMIT = 8'h03;
  localparam logic [7:0] REG_RECORDS = 8'h10;
  localparam logic [7:0] REG_HITS = 8'h11;
  localparam logic [7:0] REG_TRANSITS = 8'h12;
  localparam logic [7:0] REG_NEW_FLOWS = 8'h13;
  localparam logic [7:0] REG_RESTARTS = 8'h14;
  localparam logic [7:0] REG_UNMERGED_BUF = 8'h15;
  localparam logic [7:0] REG_UNMERGED_QUEUE = 8'h16;
  localparam logic [7:0] REG_UNMERGED_FLUSH = 8'h17;
  localparam logic [7:0] REG_UNMERGED_LIMIT = 8'h18;
  localparam logic [7:0] REG_INSERTS = 8'h19;
  localparam logic [7:0] REG_KICKS = 8'h1A;
  localparam logic [7:0] REG_WALK_EXPORTS = 8'h1B;
  localparam logic [7:0] REG_SAT_EXPORTS = 8'h1C;
  localparam logic [7:0] REG_FLUSH_EXPORTS = 8'h1D;
  localparam logic [7:0] REG_EXPORT_DROPS = 8'h1E;
  localparam logic [7:0] REG_EXPORTS = 8'h1F;

  localparam logic [31:0] ID_VALUE = 32'h42464301;
  localparam logic [23:0] LIMIT_RESET = 24'hFFFFFF;

  // ring command bits
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_UNKNOWN = 8'h40;
  localparam logic [7:0] COMMAND_SERVED = 8'h80;

  localparam int FRAME_BYTES = 7;
  localparam int RING_DELAY = 2;

  function automatic bit register_known(logic [7:0] address);
    return address <= REG_PKT_LIMIT || (address >= REG_RECORDS && address <= REG_EXPORTS);
  endfunction

  function automatic bit register_writable(logic [7:0] address);
    return address == REG_CONTROL || address == REG_PKT_LIMIT;
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      REG_CONTROL: return 32'h0000_0001;
      REG_STATUS: return 32'h0000_0003;
      REG_PKT_LIMIT: return 32'h00FF_FFFF;
      default: return register_known(address) ? 32'hFFFF_FFFF : 32'h0;
    endcase
  endfunction

  // Byte that one block sends for an input byte at a frame position. For a
  // frame that is not served only byte 0 changes.
  function automatic logic [7:0] ring_forward(int position, logic [7:0] in_byte, logic [7:0] hop,
                                              logic [7:0] command, logic [7:0] address,
                                              logic [31:0] read_value);
    if (position == 0) begin
      return in_byte - 8'd1;
    end
    if (hop != 8'd0) begin
      return in_byte;
    end
    if (position == 1) begin
      return in_byte | COMMAND_SERVED | (register_known(address) ? 8'h00 : COMMAND_UNKNOWN);
    end
    if (position == 2 || command[0]) begin
      return in_byte;
    end
    return read_value[8 * (position - 3) +: 8];
  endfunction

  // entry after merging a record
  function automatic entry_t merge_record(entry_t entry, record_t record);
    entry_t merged;
    merged = entry;
    merged.packets = entry.packets + 24'd1;
    merged.bytes = entry.bytes + {24'd0, record.length};
    merged.last_ts = record.timestamp[31:0];
    merged.flags = entry.flags | record.flags;
    return merged;
  endfunction

  function automatic string entry_text(entry_t entry);
    return $sformatf("key=%030h packets=%0d bytes=%0d first=%08h last=%08h flags=%02h",
                     entry.key, entry.packets, entry.bytes, entry.first_ts, entry.last_ts,
                     entry.flags);
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("status=%0d table=%0d bank=%0d bucket=%0d way=%0d flags=%02h bytes=%0d",
                     result.status, result.table_b, result.bank, result.bucket, result.way,
                     result.flags, result.bytes);
  endfunction

  // one ended life waiting for its export
  typedef struct {
    entry_t  entry;
    longint  id;
  } ended_life_t;

  class flow_state;
    bit          held;
    entry_t      live;
    longint      live_start;
    ended_life_t ended[$];
  endclass

  // packet limit values that the core may use over a range of record cycles
  typedef struct {
    logic [23:0] value;
    longint      first;
    longint      last;
  } limit_window_t;

  typedef struct {
    entry_t entry;
    longint cycle;
  } seen_export_t;

  typedef struct {
    longint id;
    longint ready_count;
    logic [119:0] key;
  } overdue_t;

  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  class flow_checker;
    flow_state     flows[logic [119:0]];
    int            singles[entry_t];
    limit_window_t limits[$];
    seen_export_t  seen[$];
    overdue_t      overdue[$];
    bit            pending_ids[longint];
    longint        next_id;
    longint        ready_count;

    // Exports are matched this many cycles after their transfer, once every
    // record that can be inside them has had its result.
    int            export_delay = RESULT_LATENCY + 3;
    // An ended life must leave within this many cycles with exp_ready high.
    int            export_bound = 1024;

    int            errors;
    int            error_limit = 20;

    // counts since the core's last reset
    longint        status_count[8];
    longint        records;
    longint        record_bytes;
    longint        exports;
    longint        export_packets;
    longint        export_bytes;
    longint        single_exports;
    longint        life_exports;
    longint        restart_exports;
    longint        unseen_ends;
    longint        unmerged_records;
    longint        unmerged_bytes;
    longint        held_lives_lost;

    // counts over the whole run
    longint        total_status[8];
    longint        total_results;

    // Held flows for each table A bucket. A flow can sit in table B, be
    // displaced or be carried by the walk only when its table A bucket was
    // full, so with fewer than five held flows on a bucket (four in the table
    // and the one arriving) none of that can have happened.
    int            bucket_held[1024];
    bit            bucket_crowded[1024];
    bit            flush_active;

    // Places reported by hits and restarts in table since the last quiet
    // point. Entries move only when the walk displaces a victim, and leave
    // only through a flush or a reset, so with KICKS unchanged and no flush a
    // flow keeps its place and no two flows share one.
    // The holders are kept in plain arrays, because exists() on an
    // associative array with a 13-bit index returned 1 for every index in
    // the two-state simulator.
    logic [12:0]   place_of[logic [119:0]];
    bit            holder_valid[8192];
    logic [119:0]  holder_key[8192];
    string         place_faults[$];
    bit            walk_possible;
    bit            interval_flushed;
    logic [31:0]   kicks_before;
    logic [31:0]   walk_exports_before;

    function new();
      limits.push_back('{LIMIT_RESET, 0, FOREVER});
      clear_counts();
    endfunction

    function void fail(longint cycle, string message);
      errors++;
      if (errors <= error_limit) begin
        $display("BENCH ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    function void clear_counts();
      foreach (status_count[index]) status_count[index] = 0;
      records = 0;
      record_bytes = 0;
      exports = 0;
      export_packets = 0;
      export_bytes = 0;
      single_exports = 0;
      life_exports = 0;
      restart_exports = 0;
      unseen_ends = 0;
      unmerged_records = 0;
      unmerged_bytes = 0;
    endfunction

    // Core reset. The table, transit set and export FIFO are emptied without
    // exports, so every pending expectation goes.
    function void core_reset(longint cycle);
      foreach (flows[key]) begin
        if (flows[key].held) held_lives_lost++;
      end
      flows.delete();
      foreach (bucket_held[index]) begin
        bucket_held[index] = 0;
        bucket_crowded[index] = 0;
      end
      clear_places();
      walk_possible = 0;
      kicks_before = 0;
      walk_exports_before = 0;
      singles.delete();
      seen.delete();
      overdue.delete();
      pending_ids.delete();
      clear_counts();
    endfunction

    // packet limit windows
    function void limit_change(logic [23:0] value, longint from_cycle, longint old_until);
      foreach (limits[index]) begin
        if (limits[index].last == FOREVER) limits[index].last = old_until;
      end
      limits.push_back('{value, from_cycle, FOREVER});
    endfunction

    function void limit_allow(logic [23:0] value, longint from_cycle, longint until_cycle);
      limits.push_back('{value, from_cycle, until_cycle});
    endfunction

    function bit limit_may_merge(longint packets, longint cycle);
      foreach (limits[index]) begin
        if (cycle >= limits[index].first && cycle <= limits[index].last &&
            packets < longint'(limits[index].value)) return 1;
      end
      return 0;
    endfunction

    function bit limit_may_restart(longint packets, longint cycle);
      foreach (limits[index]) begin
        if (cycle >= limits[index].first && cycle <= limits[index].last &&
            packets >= longint'(limits[index].value)) return 1;
      end
      return 0;
    endfunction

    function string limit_text(longint cycle);
      string text;
      text = "";
      foreach (limits[index]) begin
        if (cycle >= limits[index].first && cycle <= limits[index].last) begin
          text = {text, $sformatf(" %0d", limits[index].value)};
        end
      end
      return text;
    endfunction

    function void limit_prune(longint cycle);
      for (int index = limits.size() - 1; index >= 0; index--) begin
        if (limits[index].last < cycle - 64) limits.delete(index);
      end
    endfunction

    // every change of a flow's held bit goes through here
    function void set_held(flow_state state, logic [119:0] key, bit value);
      logic [9:0] bucket;
      bucket = hash_a(key_t'(key));
      if (state.held == value) return;
      state.held = value;
      if (value) begin
        bucket_held[bucket]++;
        if (bucket_held[bucket] >= 5) begin
          bucket_crowded[bucket] = 1;
          walk_possible = 1;
        end
      end else begin
        bucket_held[bucket]--;
      end
    endfunction

    // A flow that never met a full table A bucket is only ever in that bucket.
    function bit never_walked(logic [119:0] key);
      return !bucket_crowded[hash_a(key_t'(key))] && !flush_active;
    endfunction

    function void flush_requested();
      flush_active = 1;
      interval_flushed = 1;
    endfunction

    function void clear_places();
      place_of.delete();
      foreach (holder_valid[index]) holder_valid[index] = 0;
      place_faults.delete();
      interval_flushed = flush_active;
    endfunction

    function string place_text(logic [12:0] place);
      return $sformatf("table %0d bank %0d bucket %0d way %0d", place[12], place[11:10], place[9:2], place[1:0]);
    endfunction

    function void note_place(logic [119:0] key, logic [12:0] place, longint cycle);
      if (place_of.exists(key) && place_of[key] != place) begin
        place_faults.push_back($sformatf("cycle %0d: key %030h moved from %s to %s", cycle, key,
                                         place_text(place_of[key]), place_text(place)));
      end
      if (holder_valid[place] && holder_key[place] != key) begin
        place_faults.push_back($sformatf("cycle %0d: keys %030h and %030h both at %s", cycle,
                                         holder_key[place], key, place_text(place)));
      end
      place_of[key] = place;
      holder_valid[place] = 1;
      holder_key[place] = key;
    endfunction

    // At a quiet point, with the counters just read. Judges the places and
    // the walk counters of the interval since the previous quiet point.
    function void close_interval(logic [31:0] kicks, logic [31:0] walk_exports, longint cycle, string label);
      if (kicks == kicks_before && !interval_flushed) begin
        foreach (place_faults[index]) begin
          if (index < 5) fail(cycle, {label, ": place changed with no kick and no flush, ", place_faults[index]});
          else errors++;
        end
      end
      if (!walk_possible && (kicks != kicks_before || walk_exports != walk_exports_before)) begin
        fail(cycle, $sformatf("%s: KICKS %0d to %0d and WALK_EXPORTS %0d to %0d although no table A bucket was ever full",
                              label, kicks_before, kicks, walk_exports_before, walk_exports));
      end
      kicks_before = kicks;
      walk_exports_before = walk_exports;
      walk_possible = 0;
      flush_active = 0;
      clear_places();
    endfunction

    function flow_state flow(logic [119:0] key);
      if (!flows.exists(key)) flows[key] = new();
      return flows[key];
    endfunction

    // a life ends and its export is now owed
    function void end_life(flow_state state, logic [119:0] key, entry_t entry);
      longint id;
      id = next_id++;
      state.ended.push_back('{entry, id});
      pending_ids[id] = 1;
      overdue.push_back('{id, ready_count, key});
    endfunction

    // One result, checked against the flow's copy. The record was presented in
    // record_cycle. Returns 1 when the status merged or inserted the record.
    function bit check_result(record_t record, result_t result, longint record_cycle);
      flow_state state;
      entry_t own;
      logic [9:0] hash;
      longint packets_before;
      bit located;
      string where;

      where = $sformatf("record of cycle %0d (%s): %s", record_cycle,
                        entry_text(record_entry(record)), result_text(result));
      state = flow(record.key);
      own = record_entry(record);
      records++;
      record_bytes += record.length;
      status_count[result.status]++;
      total_status[result.status]++;
      total_results++;
      packets_before = state.held ? longint'(state.live.packets) : 0;

      located = result.status == STATUS_HIT || result.status == STATUS_RESTART_TABLE;
      if (located) begin
        hash = result.table_b ? hash_b(record.key) : hash_a(record.key);
        if ({result.bank, result.bucket} != hash) begin
          fail(record_cycle + RESULT_LATENCY,
               $sformatf("location is not the flow's bucket in its table (hash %03h), %s", hash, where));
        end
        if (result.table_b && never_walked(record.key)) begin
          fail(record_cycle + RESULT_LATENCY, {"in table B although its table A bucket was never full, ", where});
        end
        note_place(record.key, {result.table_b, result.bank, result.bucket, result.way}, record_cycle);
      end else if ({result.table_b, result.bank, result.bucket, result.way} != '0) begin
        fail(record_cycle + RESULT_LATENCY, {"location fields not 0, ", where});
      end

      case (result.status)
        STATUS_HIT, STATUS_TRANSIT: begin
          if (!state.held) begin
            fail(record_cycle + RESULT_LATENCY, {"merged into a flow that the block does not hold, ", where});
            set_held(state, record.key, 1);
            state.live = own;
          end else begin
            if (!limit_may_merge(packets_before, record_cycle)) begin
              fail(record_cycle + RESULT_LATENCY,
                   $sformatf("merged at %0d packets over the limit (%s), %s", packets_before,
                             limit_text(record_cycle), where));
            end
            state.live = merge_record(state.live, record);
          end
          check_running(state.live, result, record_cycle, where);
          return 1;
        end

        STATUS_RESTART_TABLE, STATUS_RESTART_TRANSIT: begin
          if (!state.held) begin
            fail(record_cycle + RESULT_LATENCY, {"restart of a flow that the block does not hold, ", where});
          end else begin
            if (!limit_may_restart(packets_before, record_cycle)) begin
              fail(record_cycle + RESULT_LATENCY,
                   $sformatf("restart at %0d packets under the limit (%s), %s", packets_before,
                             limit_text(record_cycle), where));
            end
            end_life(state, record.key, state.live);
          end
          set_held(state, record.key, 1);
          state.live = own;
          state.live_start = record_cycle;
          check_running(own, result, record_cycle, where);
          return 1;
        end

        STATUS_NEW: begin
          if (state.held) begin
            // a walk or flush ended the old life unseen
            lost_check(record.key, where, record_cycle);
            end_life(state, record.key, state.live);
            unseen_ends++;
          end
          set_held(state, record.key, 1);
          state.live = own;
          state.live_start = record_cycle;
          check_running(own, result, record_cycle, where);
          return 1;
        end

        STATUS_UNMERGED_BUFFER, STATUS_UNMERGED_LIMIT: begin
          if (!state.held) begin
            fail(record_cycle + RESULT_LATENCY, {"unmerged status for a flow that the block does not hold, ", where});
          end else if (result.status == STATUS_UNMERGED_LIMIT &&
                       !limit_may_restart(packets_before, record_cycle)) begin
            fail(record_cycle + RESULT_LATENCY,
                 $sformatf("unmerged by limit at %0d packets (%s), %s", packets_before,
                           limit_text(record_cycle), where));
          end
          owe_single(own);
          check_running(own, result, record_cycle, where);
          return 0;
        end

        default: begin
          if (state.held) begin
            lost_check(record.key, where, record_cycle);
            end_life(state, record.key, state.live);
            unseen_ends++;
            set_held(state, record.key, 0);
          end
          owe_single(own);
          check_running(own, result, record_cycle, where);
          return 0;
        end
      endcase
    endfunction

    // Only the walk and a flush end a life unseen.
    function void lost_check(logic [119:0] key, string where, longint record_cycle);
      if (never_walked(key)) begin
        fail(record_cycle + RESULT_LATENCY,
             {"a held flow was not found although its table A bucket was never full and no flush ran, ", where});
      end
    endfunction

    function void owe_single(entry_t own);
      unmerged_records++;
      unmerged_bytes += own.bytes;
      if (singles.exists(own)) singles[own]++;
      else singles[own] = 1;
    endfunction

    function void check_running(entry_t entry, result_t result, longint record_cycle, string where);
      if (result.bytes !== entry.bytes || result.flags !== entry.flags) begin
        fail(record_cycle + RESULT_LATENCY,
             $sformatf("running count wrong, expected bytes=%0d flags=%02h, %s",
                       entry.bytes, entry.flags, where));
      end
    endfunction

    // an export transferred on exp_
    function void export_seen(entry_t entry, longint cycle);
      seen.push_back('{entry, cycle});
      exports++;
      export_packets += entry.packets;
      export_bytes += entry.bytes;
    endfunction

    // once a cycle, after the cycle's results
    function void tick(longint cycle, bit ready);
      if (ready) ready_count++;
      while (seen.size() > 0 && seen[0].cycle + export_delay <= cycle) begin
        match_export(seen[0].entry, seen[0].cycle);
        void'(seen.pop_front());
      end
      while (overdue.size() > 0) begin
        if (!pending_ids.exists(overdue[0].id)) begin
          void'(overdue.pop_front());
        end else if (ready_count - overdue[0].ready_count > export_bound) begin
          fail(cycle, $sformatf("ended life of key %030h not exported after %0d cycles with exp_ready high",
                                overdue[0].key, export_bound));
          pending_ids.delete(overdue[0].id);
          void'(overdue.pop_front());
        end else begin
          break;
        end
      end
      if (cycle % 1024 == 0) limit_prune(cycle);
    endfunction

    // drain the export queue at the end of a phase
    function void match_all();
      while (seen.size() > 0) begin
        match_export(seen[0].entry, seen[0].cycle);
        void'(seen.pop_front());
      end
    endfunction

    function void match_export(entry_t entry, longint cycle);
      flow_state state;
      if (singles.exists(entry)) begin
        singles[entry]--;
        if (singles[entry] == 0) singles.delete(entry);
        single_exports++;
        return;
      end
      if (!flows.exists(entry.key)) begin
        fail(cycle, {"export of a flow never seen, ", entry_text(entry)});
        return;
      end
      state = flows[entry.key];
      if (state.ended.size() > 0) begin
        if (state.ended[0].entry == entry) begin
          pending_ids.delete(state.ended[0].id);
          void'(state.ended.pop_front());
          life_exports++;
          return;
        end
        for (int index = 1; index < state.ended.size(); index++) begin
          if (state.ended[index].entry == entry) begin
            fail(cycle, {"exports of one flow out of order, ", entry_text(entry),
                         " left before ", entry_text(state.ended[0].entry)});
            pending_ids.delete(state.ended[index].id);
            state.ended.delete(index);
            return;
          end
        end
      end
      if (state.held && state.live == entry) begin
        if (state.ended.size() > 0) begin
          fail(cycle, {"live copy exported before an earlier life, ", entry_text(entry)});
        end
        if (never_walked(entry.key)) begin
          fail(cycle, {"exported with no flush although its table A bucket was never full, ", entry_text(entry)});
        end
        set_held(state, entry.key, 0);
        life_exports++;
        return;
      end
      fail(cycle, {"export matches no life of its flow: ", entry_text(entry),
                   state.held ? {"; live copy ", entry_text(state.live)} : "; flow not held",
                   state.ended.size() > 0 ? {"; oldest ended life ", entry_text(state.ended[0].entry)} : ""});
    endfunction

    // Count of restarts seen since the core's reset, as SAT_EXPORTS must show.
    function longint restarts();
      return status_count[STATUS_RESTART_TABLE] + status_count[STATUS_RESTART_TRANSIT];
    endfunction

    function longint singles_owed();
      longint count;
      count = 0;
      foreach (singles[entry]) count += singles[entry];
      return count;
    endfunction

    function longint lives_owed();
      longint count;
      count = 0;
      foreach (flows[key]) count += flows[key].ended.size();
      return count;
    endfunction

    function longint flows_held();
      longint count;
      count = 0;
      foreach (flows[key]) count += flows[key].held;
      return count;
    endfunction

    // Lives that started before a cycle and are still held. A flush
    // requested at that cycle must have ended all of them.
    function longint held_since_before(longint cycle, bit report);
      longint count;
      count = 0;
      foreach (flows[key]) begin
        if (flows[key].held && flows[key].live_start < cycle) begin
          if (report && count < 5) fail(cycle, {"flush left an entry held, ", entry_text(flows[key].live)});
          count++;
        end
      end
      return count;
    endfunction

    // After a flush has ended and the FIFO has drained: nothing is held and
    // every ended life has left. Singles still owed were dropped.
    function void check_empty(longint cycle);
      flow_state state;
      longint shown;
      match_all();
      shown = 0;
      foreach (bucket_crowded[index]) bucket_crowded[index] = bucket_held[index] >= 5;
      foreach (flows[key]) begin
        state = flows[key];
        if (state.held) begin
          if (shown < 5) fail(cycle, {"flow still held after the flush, ", entry_text(state.live)});
          else errors++;
          shown++;
        end
        foreach (state.ended[index]) begin
          if (shown < 5) fail(cycle, {"ended life never exported, ", entry_text(state.ended[index].entry)});
          else errors++;
          shown++;
        end
      end
    endfunction

    // Packets and bytes of accepted records against exports, drops and what is held.
    function void check_conservation(longint cycle, string label);
      flow_state state;
      longint held_packets;
      longint held_bytes;
      longint owed_packets;
      longint owed_bytes;
      longint dropped_packets;
      longint dropped_bytes;
      match_all();
      held_packets = 0;
      held_bytes = 0;
      owed_packets = 0;
      owed_bytes = 0;
      foreach (flows[key]) begin
        state = flows[key];
        if (state.held) begin
          held_packets += state.live.packets;
          held_bytes += state.live.bytes;
        end
        foreach (state.ended[index]) begin
          owed_packets += state.ended[index].entry.packets;
          owed_bytes += state.ended[index].entry.bytes;
        end
      end
      dropped_packets = 0;
      dropped_bytes = 0;
      foreach (singles[entry]) begin
        dropped_packets += singles[entry];
        dropped_bytes += singles[entry] * longint'(entry.bytes);
      end
      $display("BENCH %s: records %0d bytes %0d, exported %0d entries with %0d packets %0d bytes, dropped %0d packets %0d bytes, held %0d packets, owed %0d packets",
               label, records, record_bytes, exports, export_packets, export_bytes,
               dropped_packets, dropped_bytes, held_packets, owed_packets);
      if (records != export_packets + dropped_packets + held_packets + owed_packets ||
          record_bytes != export_bytes + dropped_bytes + held_bytes + owed_bytes) begin
        fail(cycle, $sformatf("%s: packets or bytes not conserved", label));
      end
    endfunction
  endclass

endpackage
