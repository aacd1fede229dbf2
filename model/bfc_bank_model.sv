// Reference model of bfc_bank as seen at its request and response ports
//
// The model keeps the valid bits and entries of every bucket, and the ways
// that hold write buffer slots while it can know them. That is from a quiet
// bank or a reset up to the first cycle in which the bank is not read while a
// slot is taken, because the drain order is the design's. Until the next
// quiet stretch, an outcome that hangs on a free slot is taken from the
// response, and only what follows from it is checked.
package bfc_bank_model;
  import bfc_pkg::*;

  localparam int RESPONSE_LATENCY = 5;
  localparam int SLOT_COUNT = 8;

  // Eight slots of one way drain in nine cycles without a read and are free
  // once the last earlier read has passed the compare, well inside this.
  localparam int QUIET_CYCLES = 20;

  // bank response codes
  localparam logic [3:0] BANK_MISS = 4'd0;
  localparam logic [3:0] BANK_HIT = 4'd1;
  localparam logic [3:0] BANK_UNMERGED = 4'd2;
  localparam logic [3:0] BANK_RESTART = 4'd3;
  localparam logic [3:0] BANK_NO_GRANT = 4'd4;
  localparam logic [3:0] BANK_INSERTED = 4'd5;
  localparam logic [3:0] BANK_FULL = 4'd6;
  localparam logic [3:0] BANK_BUSY = 4'd7;
  localparam logic [3:0] BANK_SWAPPED = 4'd8;
  localparam logic [3:0] BANK_EVICTED = 4'd9;
  localparam logic [3:0] BANK_EMPTY = 4'd10;

  typedef struct {
    bit          valid;
    logic [1:0]  op;
    logic [7:0]  bucket;
    logic [1:0]  way;
    bit          grant;
    entry_t      entry;
    logic [23:0] limit;
  } bank_request_t;

  typedef struct {
    logic [3:0] status;
    logic [1:0] way;
    logic [3:0] mask;
    entry_t     entry;
  } bank_response_t;

  function automatic string status_name(logic [3:0] status);
    case (status)
      BANK_MISS: return "miss";
      BANK_HIT: return "hit";
      BANK_UNMERGED: return "unmerged";
      BANK_RESTART: return "restart";
      BANK_NO_GRANT: return "no grant";
      BANK_INSERTED: return "inserted";
      BANK_FULL: return "full";
      BANK_BUSY: return "busy";
      BANK_SWAPPED: return "swapped";
      BANK_EVICTED: return "evicted";
      BANK_EMPTY: return "empty";
      default: return $sformatf("code %0d", status);
    endcase
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      2'd0: return "LOOKUP";
      2'd1: return "INSERT";
      2'd2: return "SWAP";
      default: return "EVICT";
    endcase
  endfunction

  // a record merged into an entry (interface, Formats)
  function automatic entry_t merge_record(entry_t current, entry_t record);
    entry_t merged;
    merged = current;
    merged.packets = current.packets + 24'd1;
    merged.bytes = current.bytes + record.bytes;
    merged.last_ts = record.last_ts;
    merged.flags = current.flags | record.flags;
    return merged;
  endfunction

  class bank_checker;
    int errors;

    // table
    bit     valid [256][4];
    entry_t stored [256][4];

    // write buffer slots, by bucket and way, while known
    bit known;
    bit held [1024];
    int held_count;

    typedef struct {
      longint cycle;
      int     place;
      bit     take;
    } slot_event_t;

    slot_event_t slot_events [$];
    longint      taker_cycles [$];
    int          quiet;

    // outcomes, counted apart while the slots are known
    int exact_count [16];
    int loose_count [16];
    int victim_skipped;
    int victim_requested;

    function new();
      reset();
    endfunction

    function void fail(longint cycle, string message);
      errors++;
      if (errors <= 20) $display("BENCH ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void reset();
      foreach (valid[bucket, way]) valid[bucket][way] = 0;
      clear_slots();
    endfunction

    function void clear_slots();
      foreach (held[place]) held[place] = 0;
      held_count = 0;
      slot_events.delete();
      taker_cycles.delete();
      known = 1;
      quiet = QUIET_CYCLES;
    endfunction

    function logic [3:0] mask_of(int bucket);
      logic [3:0] mask;
      for (int way = 0; way < 4; way++) mask[way] = valid[bucket][way];
      return mask;
    endfunction

    // slot history of the last cycles, undone back to the end of cycle k
    function bit held_at(int place, longint k);
      bit state;
      state = held[place];
      for (int index = slot_events.size() - 1; index >= 0; index--) begin
        if (slot_events[index].cycle <= k) break;
        if (slot_events[index].place == place) state = !slot_events[index].take;
      end
      return state;
    endfunction

    function int count_at(longint k);
      int count;
      count = held_count;
      for (int index = slot_events.size() - 1; index >= 0; index--) begin
        if (slot_events[index].cycle <= k) break;
        count += slot_events[index].take ? -1 : 1;
      end
      return count;
    endfunction

    function int takers_ahead(longint cycle);
      int count;
      count = 0;
      foreach (taker_cycles[index]) begin
        if (taker_cycles[index] >= cycle - 3 && taker_cycles[index] < cycle) count++;
      end
      return count;
    endfunction

    function bit taker_at(longint cycle);
      foreach (taker_cycles[index]) if (taker_cycles[index] == cycle) return 1;
      return 0;
    endfunction

    function void take_slot(longint cycle, int place);
      slot_event_t event_item;
      if (!known || held[place]) return;
      held[place] = 1;
      held_count++;
      event_item = '{cycle, place, 1'b1};
      slot_events.push_back(event_item);
    endfunction

    function void release_slot(longint cycle, int place);
      slot_event_t event_item;
      if (!known || !held[place]) return;
      held[place] = 0;
      held_count--;
      event_item = '{cycle, place, 1'b0};
      slot_events.push_back(event_item);
    endfunction

    function void prune(longint cycle);
      while (slot_events.size() > 0 && slot_events[0].cycle < cycle - 8) void'(slot_events.pop_front());
      while (taker_cycles.size() > 0 && taker_cycles[0] < cycle - 8) void'(taker_cycles.pop_front());
    endfunction

    // A cycle with no operation drains the buffer when a slot is taken.
    function void idle(longint cycle);
      if (quiet < QUIET_CYCLES) quiet++;
      if (quiet == QUIET_CYCLES) begin
        if (!known || held_count > 0) clear_slots();
      end else if (known && held_count > 0) begin
        known = 0;
      end
    endfunction

    function void count_outcome(logic [3:0] status);
      if (known) exact_count[status]++;
      else loose_count[status]++;
    endfunction

    // one operation and its response, in the order presented
    function void operate(longint cycle, bank_request_t request, bank_response_t response);
      int         bucket;
      int         way;
      int         found;
      int         free_way;
      int         place;
      bit         at_limit;
      bit         reuse;
      bit         slot_possible;
      bit         slot_certain;
      bit         busy;
      bit         status_ok;
      bit         drains_after;
      int         free_low;
      int         free_high;
      logic [3:0] mask_after;
      logic [3:0] expected_status;
      string      where;

      bucket = int'(request.bucket);
      quiet = 0;
      drains_after = 0;
      prune(cycle);
      where = $sformatf("%s of cycle %0d, bucket %0d, way %0d: got %s way %0d mask %b",
                        op_name(request.op), cycle, bucket, request.way,
                        status_name(response.status), response.way, response.mask);

      case (request.op)
        2'd0: begin
          found = -1;
          for (int index = 0; index < 4; index++) begin
            if (valid[bucket][index] && stored[bucket][index].key == request.entry.key) found = index;
          end
          taker_cycles.push_back(cycle);
          if (found < 0) begin
            if (response.status != BANK_MISS) fail(cycle, {where, ", expected a miss"});
          end else begin
            place = bucket * 4 + found;
            at_limit = stored[bucket][found].packets >= request.limit;

            // A merge may also lose the last free slot to the operation just
            // ahead, which claims one before its own outcome is known.
            if (known) begin
              reuse = held[place];
              free_high = SLOT_COUNT - count_at(cycle - 1);
              free_low = SLOT_COUNT - count_at(cycle - 2) - (taker_at(cycle - 1) ? 1 : 0);
              slot_possible = reuse || free_high > 0;
              slot_certain = reuse || free_low > 0;
            end else begin
              slot_possible = 1;
              slot_certain = 0;
            end

            if (at_limit && !request.grant) begin
              expected_status = BANK_NO_GRANT;
            end else if (!slot_possible) begin
              expected_status = BANK_UNMERGED;
            end else if (at_limit) begin
              expected_status = BANK_RESTART;
            end else begin
              expected_status = BANK_HIT;
            end
            status_ok = response.status == expected_status ||
                        (response.status == BANK_UNMERGED && !slot_certain);
            if (!status_ok) begin
              fail(cycle, {where, ", expected ", status_name(expected_status),
                           $sformatf(" in way %0d (packets %0d, limit %0d, grant %0d)", found,
                                     stored[bucket][found].packets, request.limit, request.grant)});
            end else begin
              if (response.way != 2'(found)) fail(cycle, {where, $sformatf(", the key is in way %0d", found)});
              case (response.status)
                BANK_HIT: begin
                  stored[bucket][found] = merge_record(stored[bucket][found], request.entry);
                  if (response.entry !== stored[bucket][found]) fail(cycle, {where, ", merged entry differs"});
                  take_slot(cycle, place);
                end
                BANK_RESTART: begin
                  if (response.entry !== stored[bucket][found]) fail(cycle, {where, ", old entry differs"});
                  stored[bucket][found] = request.entry;
                  take_slot(cycle, place);
                end
                default: begin
                  if (response.entry !== stored[bucket][found]) fail(cycle, {where, ", unchanged entry differs"});
                end
              endcase
            end
          end
        end

        2'd1, 2'd2: begin
          if (known) begin
            busy = SLOT_COUNT - count_at(cycle - 4) <= takers_ahead(cycle);
          end else begin
            busy = response.status == BANK_BUSY;
          end
          free_way = -1;
          for (int index = 3; index >= 0; index--) if (!valid[bucket][index]) free_way = index;

          if (busy) begin
            if (response.status != BANK_BUSY) fail(cycle, {where, ", expected busy"});
            drains_after = 1;
          end else begin
            taker_cycles.push_back(cycle);
            if (free_way >= 0) begin
              if (response.status != BANK_INSERTED || response.way != 2'(free_way)) begin
                fail(cycle, {where, $sformatf(", expected inserted in way %0d", free_way)});
              end
              valid[bucket][free_way] = 1;
              stored[bucket][free_way] = request.entry;
              take_slot(cycle, bucket * 4 + free_way);
            end else if (request.op == 2'd1) begin
              if (response.status != BANK_FULL) fail(cycle, {where, ", expected full"});
            end else begin
              way = int'(response.way);
              if (response.status != BANK_SWAPPED) begin
                fail(cycle, {where, ", expected swapped"});
              end else begin
                if (known) check_victim(cycle, request, way, where);
                if (response.entry !== stored[bucket][way]) fail(cycle, {where, ", victim entry differs"});
                stored[bucket][way] = request.entry;
                take_slot(cycle, bucket * 4 + way);
              end
            end
          end
        end

        default: begin
          way = int'(request.way);
          if (valid[bucket][way]) begin
            if (response.status != BANK_EVICTED || response.way != request.way) begin
              fail(cycle, {where, ", expected evicted"});
            end else if (response.entry !== stored[bucket][way]) begin
              fail(cycle, {where, ", evicted entry differs"});
            end
            valid[bucket][way] = 0;
            release_slot(cycle, bucket * 4 + way);
          end else if (response.status != BANK_EMPTY) begin
            fail(cycle, {where, ", expected empty"});
          end
        end
      endcase

      mask_after = mask_of(bucket);
      if (response.mask !== mask_after) fail(cycle, {where, $sformatf(", valid bits are %b", mask_after)});
      count_outcome(response.status);

      // A busy operation reads nothing, so its cycle drains the buffer.
      if (drains_after && known && held_count > 0) known = 0;
    endfunction

    // A SWAP's victim is the lowest way that holds no slot when the SWAP
    // reads the bucket, or req_way when every way holds one. The read is
    // taken to lie within the three cycles after the operations ahead.
    function void check_victim(longint cycle, bank_request_t request, int way, string where);
      bit allowed;
      int victim;
      allowed = 0;
      for (longint k = cycle - 3; k < cycle; k++) begin
        victim = int'(request.way);
        for (int index = 3; index >= 0; index--) begin
          if (!held_at(int'(request.bucket) * 4 + index, k)) victim = index;
        end
        if (victim == way) allowed = 1;
      end
      if (!allowed) fail(cycle, {where, ", not the lowest way without a buffer slot"});
      else if (held_at(int'(request.bucket) * 4 + way, cycle - 1)) victim_requested++;
      else if (way > 0) victim_skipped++;
    endfunction
  endclass

endpackage
