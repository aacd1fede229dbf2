// Blueberry-FC bank partition: 256 buckets of four ways, one operation a cycle
//
// An operation is registered at the pins, reads its bucket from all eight
// macros, compares the four keys in the way columns and merges at the pin
// edge, five cycles after it arrived. Every write goes through the write
// buffer, which drains in cycles without a read. The compare and merge stages
// take the bucket as every earlier operation left it, from the operation
// ahead, the write buffer and the macros, in that order.
module bfc_bank
  import bfc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out,
  input  logic                     req_valid,
  input  logic [1:0]               req_op,
  input  logic [7:0]               req_bucket,
  input  logic [1:0]               req_way,
  input  logic                     req_grant,
  input  logic [ENTRY_BITS-1:0]    req_entry,
  input  logic [LIMIT_BITS-1:0]    req_limit,
  output logic                     rsp_valid,
  output logic [3:0]               rsp_status,
  output logic [1:0]               rsp_way,
  output logic [WAYS-1:0]          rsp_mask,
  output logic [ENTRY_BITS-1:0]    rsp_entry,
  input  logic [REQUEST_BITS-1:0]  ft_req_in,
  output logic [REQUEST_BITS-1:0]  ft_req_out,
  input  logic [RESPONSE_BITS-1:0] ft_rsp_in,
  output logic [RESPONSE_BITS-1:0] ft_rsp_out
);

  localparam int SLOTS = WRITE_BUFFER_SLOTS;

  // feedthrough and scan
  assign ft_req_out = ft_req_in;
  assign ft_rsp_out = ft_rsp_in;

  // The chains are stitched in the layout.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // reset and input register
  logic             reset_n;
  logic             in_valid;
  op_t              in_op;
  logic [7:0]       in_bucket;
  logic [1:0]       in_way;
  logic             in_grant;
  entry_t           in_entry;
  logic [23:0]      in_limit;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    in_valid <= req_valid & rst_n;
    in_op <= op_t'(req_op);
    in_bucket <= req_bucket;
    in_way <= req_way;
    in_grant <= req_grant;
    in_entry <= req_entry;
    in_limit <= req_limit;
  end

  // write buffer state seen by every stage
  logic [SLOTS-1:0]         slot_busy;
  logic [SLOTS-1:0][7:0]    slot_bucket;
  logic [SLOTS-1:0][1:0]    slot_way;
  entry_t [SLOTS-1:0]       slot_entry;
  logic [3:0]               free_count;

  // merge stage commands, applied at the next edge
  logic [SLOTS-1:0]         candidate_slot;
  logic [SLOTS-1:0]         load_slot;
  entry_t                   write_entry;
  logic                     commit;
  logic                     commit_key;
  logic                     release_valid;
  logic [SLOTS-1:0]         release_slot;
  logic                     valid_write;
  logic                     valid_value;

  // pipeline registers
  logic                     sram_valid;
  op_t                      sram_op;
  logic [7:0]               sram_bucket;
  logic [1:0]               sram_way;
  logic                     sram_grant;
  logic                     sram_busy;
  logic                     sram_taker;
  logic                     sram_same_prev;
  entry_t                   sram_entry;
  logic [23:0]              sram_limit;

  logic                     read_valid;
  op_t                      read_op;
  logic [7:0]               read_bucket;
  logic [1:0]               read_way;
  logic                     read_grant;
  logic                     read_busy;
  logic                     read_taker;
  logic                     read_same_prev;
  logic [WAYS-1:0]          read_mask;
  logic [WAYS-1:0][SLOTS-1:0] read_match;
  logic [SLOTS-1:0]         read_slot_equal;
  logic                     read_forward_equal;
  entry_t                   read_entry;
  logic [23:0]              read_limit;

  logic                     cmp_valid;
  logic [7:0]               cmp_bucket;
  logic                     cmp_grant;
  logic                     cmp_taker;
  rsp_status_t              cmp_status;
  logic [WAYS-1:0]          cmp_select;
  logic [1:0]               cmp_way;
  logic [WAYS-1:0]          cmp_mask;
  logic [WAYS-1:0][SLOTS-1:0] cmp_match;
  logic [SLOTS-1:0]         cmp_free_slot;
  logic [WAYS-1:0]          cmp_bypass_way;
  entry_t                   cmp_entry;
  entry_t                   cmp_base;
  logic [23:0]              cmp_limit;

  // busy check at the bank input, with the operations ahead counted one cycle early
  logic [1:0] ahead_takers;
  logic       in_slot_op;
  logic       in_busy;
  logic       in_reads;
  logic       in_taker;
  logic       in_same_prev;

  assign in_slot_op = in_valid && (in_op == OP_INSERT || in_op == OP_SWAP);
  assign in_busy = in_slot_op && free_count <= {2'd0, ahead_takers};
  assign in_reads = in_valid && !in_busy;
  assign in_taker = in_valid && (in_op == OP_LOOKUP || (in_slot_op && !in_busy));
  assign in_same_prev = sram_valid && in_bucket == sram_bucket;

  // SRAM stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_valid <= 1'b0;
    end else begin
      sram_valid <= in_valid;
    end
    sram_op <= in_op;
    sram_bucket <= in_bucket;
    sram_way <= in_way;
    sram_grant <= in_grant;
    sram_busy <= in_busy;
    sram_taker <= in_taker;
    sram_same_prev <= in_same_prev;
    ahead_takers <= 2'(in_taker) + 2'(sram_taker) + 2'(read_taker);
  end

  logic sram_clk;

  bfc_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  always_ff @(posedge sram_clk) begin
    sram_entry <= in_entry;
    sram_limit <= in_limit;
  end

  // slot matches and valid bits of the bucket, as the next edge leaves them
  logic                       sram_reads;
  logic [WAYS-1:0][SLOTS-1:0] sram_slot_hits;
  logic [WAYS-1:0][SLOTS-1:0] sram_match;
  logic [WAYS-1:0]            valid_mask;
  logic [WAYS-1:0]            sram_mask;

  assign sram_reads = sram_valid && !sram_busy;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        sram_slot_hits[way][slot] = slot_busy[slot] && slot_bucket[slot] == sram_bucket && slot_way[slot] == 2'(way);
      end
    end
  end

  bfc_bank_match_update u_sram_match (
    .match_in      (sram_slot_hits),
    .bucket        (sram_bucket),
    .write         (commit),
    .write_slot    (load_slot),
    .release_valid (release_valid),
    .merge_bucket  (cmp_bucket),
    .merge_way     (cmp_way),
    .match_out     (sram_match)
  );

  bfc_bank_valid u_valid (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .read_bucket  (sram_bucket),
    .read_mask    (valid_mask),
    .write        (valid_write),
    .write_bucket (cmp_bucket),
    .write_way    (cmp_way),
    .write_value  (valid_value)
  );

  always_comb begin
    sram_mask = valid_mask;
    if (valid_write && cmp_bucket == sram_bucket) begin
      sram_mask[cmp_way] = valid_value;
    end
  end

  // Slot keys and the key of the operation ahead are compared one stage
  // early. Every slot loaded at the next edge takes the key of the operation
  // in the merge stage, whatever the outcome, because that operation either
  // matched this key or writes its own entry.
  logic [SLOTS-1:0] sram_slot_equal;
  logic             sram_forward_equal;
  logic             merge_key_equal;

  assign merge_key_equal = cmp_entry.key == sram_entry.key;
  assign sram_forward_equal = read_entry.key == sram_entry.key;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      sram_slot_equal[slot] = load_slot[slot] ? merge_key_equal : slot_entry[slot].key == sram_entry.key;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sram_valid;
    end
    read_op <= sram_op;
    read_bucket <= sram_bucket;
    read_way <= sram_way;
    read_grant <= sram_grant;
    read_busy <= sram_busy;
    read_taker <= sram_taker;
    read_same_prev <= sram_same_prev;
    read_mask <= sram_mask;
    read_match <= sram_match;
    read_slot_equal <= sram_slot_equal;
    read_forward_equal <= sram_forward_equal;
  end

  logic read_clk;

  bfc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (sram_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= sram_entry;
    read_limit <= sram_limit;
  end

  // forwarding from the operation one cycle ahead
  logic            ahead_writes;
  logic            ahead_evicts;
  logic [WAYS-1:0] forward_insert;
  logic [WAYS-1:0] forward_evict;
  logic [WAYS-1:0] compare_mask;
  logic [WAYS-1:0] held;

  assign ahead_writes = read_same_prev && (cmp_status == RSP_INSERTED || cmp_status == RSP_SWAPPED);
  assign ahead_evicts = read_same_prev && cmp_status == RSP_EVICTED;
  assign forward_insert = cmp_select & {WAYS{ahead_writes}};
  assign forward_evict = cmp_select & {WAYS{ahead_evicts}};
  assign compare_mask = (read_mask | forward_insert) & ~forward_evict;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      held[way] = |read_match[way];
    end
  end

  // way groups
  logic [WAYS-1:0]          drain_valid;
  logic [WAYS-1:0]          drain_key;
  logic [WAYS-1:0][7:0]     drain_bucket;
  entry_t [WAYS-1:0]        drain_entry;
  entry_t [WAYS-1:0]        view;
  logic [WAYS-1:0]          hit;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    bfc_bank_way u_way (
      .clk           (clk),
      .scan_en       (scan_en),
      .read          (in_reads),
      .read_bucket   (in_bucket),
      .drain         (drain_valid[way]),
      .drain_key     (drain_key[way]),
      .drain_bucket  (drain_bucket[way]),
      .drain_entry   (drain_entry[way]),
      .capture       (sram_reads),
      .slot_match    (read_match[way]),
      .slot_entry    (slot_entry),
      .slot_equal    (read_slot_equal),
      .forward_valid (forward_insert[way]),
      .forward_equal (read_forward_equal),
      .lookup_key    (read_entry.key),
      .way_valid     (compare_mask[way]),
      .view          (view[way]),
      .hit           (hit[way])
    );
  end

  // write buffer
  bfc_bank_write_buffer u_write_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .drain_enable  (!in_reads),
    .drain_retire  (sram_reads),
    .drain_valid   (drain_valid),
    .drain_key     (drain_key),
    .drain_bucket  (drain_bucket),
    .drain_entry   (drain_entry),
    .load_slot     (load_slot),
    .load_bucket   (cmp_bucket),
    .load_way      (cmp_way),
    .load_entry    (write_entry),
    .commit        (commit),
    .commit_key    (commit_key),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .slot_busy     (slot_busy),
    .slot_bucket   (slot_bucket),
    .slot_way      (slot_way),
    .slot_entry    (slot_entry),
    .free_count    (free_count)
  );

  // compare stage
  rsp_status_t                compare_status;
  logic [WAYS-1:0]            compare_select;
  logic [1:0]                 compare_way;
  entry_t                     compare_base;
  logic [WAYS-1:0][SLOTS-1:0] compare_match;
  logic [SLOTS-1:0]           claimed_slot;
  logic [SLOTS-1:0]           free_slot;
  logic [WAYS-1:0]            bypass_way;

  bfc_bank_compare u_compare (
    .valid       (read_valid),
    .op          (read_op),
    .busy        (read_busy),
    .request_way (read_way),
    .mask        (compare_mask),
    .hit         (hit),
    .held        (held),
    .view        (view),
    .status      (compare_status),
    .select      (compare_select),
    .way         (compare_way),
    .base        (compare_base)
  );

  bfc_bank_match_update u_compare_match (
    .match_in      (read_match),
    .bucket        (read_bucket),
    .write         (commit),
    .write_slot    (load_slot),
    .release_valid (release_valid),
    .merge_bucket  (cmp_bucket),
    .merge_way     (cmp_way),
    .match_out     (compare_match)
  );

  // The free slot for this operation skips the slot that the merge ahead may
  // take at this edge, so two operations never claim the same free slot.
  assign claimed_slot = candidate_slot & {SLOTS{cmp_valid && cmp_taker}};

  always_comb begin
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot] && !claimed_slot[slot]) begin
        free_slot = '0;
        free_slot[slot] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      bypass_way[way] = read_same_prev && commit && cmp_way == 2'(way);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= read_valid;
    end
    cmp_bucket <= read_bucket;
    cmp_grant <= read_grant;
    cmp_taker <= read_taker;
    cmp_status <= compare_status;
    cmp_select <= compare_select;
    cmp_way <= compare_way;
    cmp_mask <= compare_mask;
    cmp_match <= compare_match;
    cmp_free_slot <= free_slot;
    cmp_bypass_way <= bypass_way;
  end

  logic cmp_clk;

  bfc_clock_gate u_cmp_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (cmp_clk)
  );

  always_ff @(posedge cmp_clk) begin
    cmp_entry <= read_entry;
    cmp_base <= compare_base;
    cmp_limit <= read_limit;
  end

  // merge stage and response
  rsp_status_t response_status;

  bfc_bank_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .valid          (cmp_valid),
    .grant          (cmp_grant),
    .limit          (cmp_limit),
    .entry          (cmp_entry),
    .found          (cmp_status),
    .select         (cmp_select),
    .way            (cmp_way),
    .mask           (cmp_mask),
    .base           (cmp_base),
    .match          (cmp_match),
    .free_slot      (cmp_free_slot),
    .bypass_way     (cmp_bypass_way),
    .candidate_slot (candidate_slot),
    .load_slot      (load_slot),
    .write_entry    (write_entry),
    .commit         (commit),
    .commit_key     (commit_key),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .valid_write    (valid_write),
    .valid_value    (valid_value),
    .rsp_valid      (rsp_valid),
    .rsp_status     (response_status),
    .rsp_way        (rsp_way),
    .rsp_mask       (rsp_mask),
    .rsp_entry      (rsp_entry)
  );

  assign rsp_status = response_status;

endmodule
