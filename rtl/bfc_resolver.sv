// Resolver at the hub. Every lookup is held in a seven-stage delay line until
// both tables have answered, then decided from the two responses and the
// transit set: merged in a table, merged or restarted in transit, queued as a
// new flow, or exported alone. The decision writes the result register, the
// transit slot and at most one export into the FIFO's staging register.
module bfc_resolver (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     lookup_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bfc_pkg::entry_t          lookup_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]               lookup_hash_a,
  input  logic [9:0]               lookup_hash_b,
  output logic                     lookup_grant,
  output logic [1:0]               op_valid,
  output bfc_pkg::op_t [1:0]       op_code,
  output logic [1:0][1:0]          op_bank,
  output logic [1:0][7:0]          op_bucket,
  output logic [1:0][1:0]          op_way,
  output bfc_pkg::entry_t [1:0]    op_entry,
  input  bfc_pkg::response_t [1:0] lookup_response,
  input  bfc_pkg::response_t [1:0] op_response,
  output logic                     result_valid,
  output bfc_pkg::result_t         result,
  output logic                     export_valid,
  input  logic                     export_ready,
  output bfc_pkg::entry_t          export_entry,
  input  logic [23:0]              pkt_limit,
  input  logic                     flush_start,
  output logic                     flush_busy,
  output logic [15:0][1:0]         count_increment,
  input  logic                     export_transferred
);

  import bfc_pkg::*;

  localparam int DEPTH = BANK_LATENCY + 2;

  // result status, numbered as in the interface
  localparam logic [2:0] STATUS_HIT = 3'd0;
  localparam logic [2:0] STATUS_TRANSIT = 3'd1;
  localparam logic [2:0] STATUS_NEW = 3'd2;
  localparam logic [2:0] STATUS_RESTART_TABLE = 3'd3;
  localparam logic [2:0] STATUS_RESTART_TRANSIT = 3'd4;
  localparam logic [2:0] STATUS_UNMERGED_BUFFER = 3'd5;
  localparam logic [2:0] STATUS_UNMERGED_QUEUE = 3'd6;
  localparam logic [2:0] STATUS_UNMERGED_LIMIT = 3'd7;

  // counter indices, register address minus 0x10
  localparam int COUNT_RECORDS = 0;
  localparam int COUNT_HITS = 1;
  localparam int COUNT_TRANSITS = 2;
  localparam int COUNT_NEW_FLOWS = 3;
  localparam int COUNT_RESTARTS = 4;
  localparam int COUNT_UNMERGED_BUFFER = 5;
  localparam int COUNT_UNMERGED_QUEUE = 6;
  localparam int COUNT_UNMERGED_FLUSH = 7;
  localparam int COUNT_UNMERGED_LIMIT = 8;
  localparam int COUNT_INSERTS = 9;
  localparam int COUNT_KICKS = 10;
  localparam int COUNT_WALK_EXPORTS = 11;
  localparam int COUNT_SAT_EXPORTS = 12;
  localparam int COUNT_FLUSH_EXPORTS = 13;
  localparam int COUNT_EXPORT_DROPS = 14;
  localparam int COUNT_EXPORTS = 15;

  // a lookup while its banks work on it
  typedef struct packed {
    logic        same_key;
    logic        grant;
    logic [9:0]  hash_b;
    logic [9:0]  hash_a;
    logic [7:0]  flags;
    logic [31:0] timestamp;
    logic [15:0] length;
    key_t        key;
  } pending_t;

  // delay line
  logic [DEPTH:0]       stage_valid;
  pending_t [DEPTH:0]   stage;
  logic [DEPTH:1]       stage_clk;

  assign stage_valid[0] = lookup_valid;

  always_comb begin
    stage[0].key = lookup_entry.key;
    stage[0].length = lookup_entry.bytes[15:0];
    stage[0].timestamp = lookup_entry.last_ts;
    stage[0].flags = lookup_entry.flags;
    stage[0].hash_a = lookup_hash_a;
    stage[0].hash_b = lookup_hash_b;
    stage[0].grant = lookup_grant;
    stage[0].same_key = stage_valid[1] && (lookup_entry.key == stage[1].key);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid[DEPTH:1] <= '0;
    end else begin
      stage_valid[DEPTH:1] <= stage_valid[DEPTH-1:0];
    end
  end

  for (genvar index = 1; index <= DEPTH; index++) begin : gen_stage
    bfc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_valid[index-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[index])
    );

    pending_t held;

    always_ff @(posedge stage_clk[index]) begin
      held <= stage[index-1];
    end

    assign stage[index] = held;
  end

  // rule 2 window for the transit set
  logic [6:0]      window_valid;
  key_t [6:0]      window_key;

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      window_valid[index] = stage_valid[index];
      window_key[index] = stage[index].key;
    end
  end

  // the record under decision
  /* verilator lint_off UNUSEDSIGNAL */
  pending_t  decided;
  /* verilator lint_on UNUSEDSIGNAL */
  logic      decided_valid;
  entry_t    record;

  assign decided = stage[DEPTH];
  assign decided_valid = stage_valid[DEPTH];

  always_comb begin
    record.key = decided.key;
    record.packets = 24'd1;
    record.bytes = {24'd0, decided.length};
    record.first_ts = decided.timestamp;
    record.last_ts = decided.timestamp;
    record.flags = decided.flags;
  end

  // table responses
  logic [1:0]  found;
  logic        in_table;
  logic        found_b;
  /* verilator lint_off UNUSEDSIGNAL */
  response_t   table_response;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      found[index] = lookup_response[index].valid && (lookup_response[index].status inside {RSP_HIT, RSP_UNMERGED, RSP_RESTART, RSP_NOGRANT});
    end
  end

  assign in_table = |found;
  assign found_b = !found[0];
  assign table_response = found[0] ? lookup_response[0] : lookup_response[1];

  // transit set
  logic         match_any;
  entry_t       match_entry;
  logic         queue_room;
  logic         write_matched;
  logic         write_new;
  entry_t       write_entry;
  entry_t       merged;
  logic         at_limit;
  logic         slot_op_valid;
  logic         slot_op_table;
  op_t          slot_op_code;
  logic [1:0]   slot_op_bank;
  logic [7:0]   slot_op_bucket;
  logic [1:0]   slot_op_way;
  entry_t       slot_entry;
  logic         slot_export;
  logic         slot_waiting;
  logic         evict_waiting;
  logic         transit_idle;
  logic         insert_event;
  logic         kick_event;
  logic         walk_export_event;
  logic         flush_export_event;
  logic         second_room;
  logic         room_hint;
  logic         record_room;

  // Merge into the transit copy. The matched copy holds the record's own key,
  // so the key is taken from the record and the slot write needs no key select.
  always_comb begin
    merged = match_entry;
    merged.key = decided.key;
    merged.packets = match_entry.packets + 24'd1;
    merged.bytes = match_entry.bytes + {24'd0, decided.length};
    merged.last_ts = decided.timestamp;
    merged.flags = match_entry.flags | decided.flags;
  end

  // decision
  logic [2:0]  status;
  logic        export_old_table;
  logic        export_old_transit;
  logic        export_record;
  logic        decision_export;
  entry_t      decision_entry;
  logic        dropped;

  always_comb begin
    status = STATUS_NEW;
    export_old_table = 1'b0;
    export_old_transit = 1'b0;
    export_record = 1'b0;
    write_matched = 1'b0;
    write_new = 1'b0;
    if (in_table) begin
      case (table_response.status)
        RSP_HIT: begin
          status = STATUS_HIT;
        end
        RSP_RESTART: begin
          status = STATUS_RESTART_TABLE;
          export_old_table = 1'b1;
        end
        RSP_NOGRANT: begin
          status = STATUS_UNMERGED_LIMIT;
          export_record = 1'b1;
        end
        default: begin
          status = STATUS_UNMERGED_BUFFER;
          export_record = 1'b1;
        end
      endcase
    end else if (match_any) begin
      if (!at_limit) begin
        status = STATUS_TRANSIT;
        write_matched = 1'b1;
      end else if (decided.grant) begin
        status = STATUS_RESTART_TRANSIT;
        export_old_transit = 1'b1;
        write_matched = 1'b1;
      end else begin
        status = STATUS_UNMERGED_LIMIT;
        export_record = 1'b1;
      end
    end else if (queue_room && !flush_busy) begin
      status = STATUS_NEW;
      write_new = 1'b1;
    end else begin
      status = STATUS_UNMERGED_QUEUE;
      export_record = 1'b1;
    end
    if (!decided_valid) begin
      export_old_table = 1'b0;
      export_old_transit = 1'b0;
      export_record = 1'b0;
      write_matched = 1'b0;
      write_new = 1'b0;
    end
  end

  assign write_entry = (match_any && !at_limit) ? merged : record;
  assign dropped = export_record && !record_room;
  assign decision_export = export_old_table || export_old_transit || (export_record && record_room);

  always_comb begin
    if (export_old_table) begin
      decision_entry = table_response.entry;
    end else if (export_old_transit) begin
      decision_entry = match_entry;
    end else begin
      decision_entry = record;
    end
  end

  bfc_resolver_transit u_transit (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .window_valid       (window_valid),
    .window_key         (window_key),
    .window_same_key    (stage[DEPTH-1].same_key),
    .lookup_valid       (lookup_valid),
    .lookup_bank        ({lookup_hash_b[9:8], lookup_hash_a[9:8]}),
    .pkt_limit          (pkt_limit),
    .match_any          (match_any),
    .match_at_limit     (at_limit),
    .match_entry        (match_entry),
    .queue_room         (queue_room),
    .write_matched      (write_matched),
    .write_new          (write_new),
    .write_entry        (write_entry),
    .new_hash_a         (decided.hash_a),
    .new_hash_b         (decided.hash_b),
    .op_valid           (slot_op_valid),
    .op_table           (slot_op_table),
    .op_code            (slot_op_code),
    .op_bank            (slot_op_bank),
    .op_bucket          (slot_op_bucket),
    .op_way             (slot_op_way),
    .slot_entry         (slot_entry),
    .op_response        (op_response),
    .flush_busy         (flush_busy),
    .second_room        (second_room),
    .room_hint          (room_hint),
    .slot_export        (slot_export),
    .export_waiting     (slot_waiting),
    .idle               (transit_idle),
    .insert_event       (insert_event),
    .kick_event         (kick_event),
    .walk_export_event  (walk_export_event),
    .flush_export_event (flush_export_event)
  );

  // flush engine
  logic        evict_valid;
  logic        evict_table;
  logic [1:0]  evict_bank;
  logic [7:0]  evict_bucket;
  logic [1:0]  evict_way;
  logic        evict_export;
  logic        evict_release;
  entry_t      evict_entry;

  bfc_resolver_flush u_flush (
    .clk           (clk),
    .reset_n       (reset_n),
    .flush_start   (flush_start),
    .flush_busy    (flush_busy),
    .transit_idle  (transit_idle),
    .lookup_valid  (lookup_valid),
    .lookup_bank   ({lookup_hash_b[9:8], lookup_hash_a[9:8]}),
    .second_room   (second_room),
    .evict_valid   (evict_valid),
    .evict_waiting (evict_waiting),
    .evict_table   (evict_table),
    .evict_bank    (evict_bank),
    .evict_bucket  (evict_bucket),
    .evict_way     (evict_way),
    .op_response   (op_response),
    .evict_export  (evict_export),
    .evict_release (evict_release),
    .evict_entry   (evict_entry)
  );

  // operation outputs; slot operations stop before the first EVICT
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      op_valid[index] = (slot_op_valid && (slot_op_table == index[0])) || (evict_valid && (evict_table == index[0]));
      op_code[index] = evict_valid ? OP_EVICT : slot_op_code;
      op_bank[index] = evict_valid ? evict_bank : slot_op_bank;
      op_bucket[index] = evict_valid ? evict_bucket : slot_op_bucket;
      op_way[index] = evict_valid ? evict_way : slot_op_way;
      op_entry[index] = slot_entry;
    end
  end

  // export FIFO
  bfc_resolver_export_fifo u_export_fifo (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_grant    (lookup_grant),
    .decided_grant   (decided_valid && decided.grant),
    .decision_export (decision_export),
    .decision_entry  (decision_entry),
    .record_room     (record_room),
    .slot_export     (slot_export),
    .evict_export    (evict_export),
    .second_entry    (evict_export ? evict_entry : slot_entry),
    .second_room     (second_room),
    .room_hint       (room_hint),
    .export_waiting  (slot_waiting || evict_waiting),
    .evict_reserve   (evict_valid),
    .evict_release   (evict_release),
    .export_valid    (export_valid),
    .export_ready    (export_ready),
    .export_entry    (export_entry)
  );

  // result register
  result_t  result_next;
  logic     result_clk;
  logic     result_valid_q;

  always_comb begin
    result_next = '0;
    result_next.status = res_status_t'(status);
    if ((status == STATUS_HIT) || (status == STATUS_RESTART_TABLE)) begin
      result_next.table_b = found_b;
      result_next.bank = found_b ? decided.hash_b[9:8] : decided.hash_a[9:8];
      result_next.bucket = found_b ? decided.hash_b[7:0] : decided.hash_a[7:0];
      result_next.way = table_response.way;
    end
    if (status == STATUS_HIT) begin
      result_next.bytes = table_response.entry.bytes;
      result_next.flags = table_response.entry.flags;
    end else if (status == STATUS_TRANSIT) begin
      result_next.bytes = merged.bytes;
      result_next.flags = merged.flags;
    end else begin
      result_next.bytes = {24'd0, decided.length};
      result_next.flags = decided.flags;
    end
  end

  bfc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (decided_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= decided_valid;
    end
  end

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

  assign result_valid = result_valid_q && reset_n;

  // counter increments, registered
  logic [15:0][1:0] increment;

  always_comb begin
    increment = '0;
    if (decided_valid) begin
      increment[COUNT_RECORDS] = 2'd1;
      increment[COUNT_HITS] = {1'b0, status == STATUS_HIT};
      increment[COUNT_TRANSITS] = {1'b0, status == STATUS_TRANSIT};
      increment[COUNT_NEW_FLOWS] = {1'b0, status == STATUS_NEW};
      increment[COUNT_RESTARTS] = {1'b0, (status == STATUS_RESTART_TABLE) || (status == STATUS_RESTART_TRANSIT)};
      increment[COUNT_UNMERGED_BUFFER] = {1'b0, status == STATUS_UNMERGED_BUFFER};
      increment[COUNT_UNMERGED_QUEUE] = {1'b0, (status == STATUS_UNMERGED_QUEUE) && !flush_busy};
      increment[COUNT_UNMERGED_FLUSH] = {1'b0, (status == STATUS_UNMERGED_QUEUE) && flush_busy};
      increment[COUNT_UNMERGED_LIMIT] = {1'b0, status == STATUS_UNMERGED_LIMIT};
      increment[COUNT_SAT_EXPORTS] = {1'b0, export_old_table || export_old_transit};
      increment[COUNT_EXPORT_DROPS] = {1'b0, dropped};
    end
    increment[COUNT_INSERTS] = {1'b0, insert_event};
    increment[COUNT_KICKS] = {1'b0, kick_event};
    increment[COUNT_WALK_EXPORTS] = {1'b0, walk_export_event};
    increment[COUNT_FLUSH_EXPORTS] = {1'b0, flush_export_event} + {1'b0, evict_export};
    increment[COUNT_EXPORTS] = {1'b0, export_transferred};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_increment <= '0;
    end else begin
      count_increment <= increment;
    end
  end

endmodule
