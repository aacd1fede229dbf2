// Merge stage and response register of a bank
//
// The entry of the chosen way comes from the compare stage, or from this
// stage's own last write when the operation just ahead wrote the same way,
// so back-to-back merges of one flow need no stall. A hit below the limit
// adds the record; at or above it, a granted hit restarts the way with the
// record. The written way goes to its write buffer slot, the one that already
// holds the way or the free slot chosen in the compare stage.
module bfc_bank_merge
  import bfc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reset_n,
  input  logic                scan_en,

  // operation in the merge stage
  input  logic                valid,
  input  logic                grant,
  input  logic [23:0]         limit,
  input  entry_t              entry,
  input  rsp_status_t         found,
  input  logic [WAYS-1:0]     select,
  input  logic [1:0]          way,
  input  logic [WAYS-1:0]     mask,
  input  entry_t              base,
  input  logic [WAYS-1:0][WRITE_BUFFER_SLOTS-1:0] match,
  input  logic [WRITE_BUFFER_SLOTS-1:0] free_slot,
  input  logic [WAYS-1:0]     bypass_way,

  // write buffer
  output logic [WRITE_BUFFER_SLOTS-1:0] candidate_slot,
  output logic [WRITE_BUFFER_SLOTS-1:0] load_slot,
  output entry_t              write_entry,
  output logic                commit,
  output logic                commit_key,
  output logic                release_valid,
  output logic [WRITE_BUFFER_SLOTS-1:0] release_slot,

  // valid bits
  output logic                valid_write,
  output logic                valid_value,

  // response
  output logic                rsp_valid,
  output rsp_status_t         rsp_status,
  output logic [1:0]          rsp_way,
  output logic [WAYS-1:0]     rsp_mask,
  output entry_t              rsp_entry
);

  // single-cycle bypass
  entry_t last_write;
  entry_t current;
  logic   bypass;

  assign bypass = |(bypass_way & select);
  assign current = bypass ? last_write : base;

  // slot
  logic [WRITE_BUFFER_SLOTS-1:0] held_slot;
  logic has_slot;

  always_comb begin
    held_slot = '0;
    for (int index = 0; index < WAYS; index++) begin
      held_slot = held_slot | (match[index] & {WRITE_BUFFER_SLOTS{select[index]}});
    end
  end

  assign candidate_slot = |held_slot ? held_slot : free_slot;
  assign has_slot = |candidate_slot;

  // merged entry
  entry_t merged;
  logic   at_limit;

  always_comb begin
    merged = current;
    merged.packets = current.packets + 24'd1;
    merged.bytes = current.bytes + entry.bytes;
    merged.last_ts = entry.last_ts;
    merged.flags = current.flags | entry.flags;
  end

  assign at_limit = current.packets >= limit;

  // outcome
  rsp_status_t status;
  logic        merge_hit;
  logic        replace;
  logic        loads;

  always_comb begin
    status = found;
    if (found == RSP_HIT) begin
      if (at_limit && !grant) begin
        status = RSP_NOGRANT;
      end else if (!has_slot) begin
        status = RSP_UNMERGED;
      end else if (at_limit) begin
        status = RSP_RESTART;
      end
    end
  end

  assign merge_hit = status == RSP_HIT;
  assign replace = status == RSP_RESTART || status == RSP_INSERTED || status == RSP_SWAPPED;
  assign loads = valid && (found == RSP_HIT || found == RSP_INSERTED || found == RSP_SWAPPED);

  // write buffer commands
  always_comb begin
    if (merge_hit) begin
      write_entry = merged;
    end else if (replace) begin
      write_entry = entry;
    end else begin
      write_entry = current;
    end
  end

  // A lookup that ends up not writing still loads its candidate slot, with
  // the way's current entry, because the load enable must not wait for the
  // restart decision. The slot keeps its state, so nothing changes.
  assign load_slot = candidate_slot & {WRITE_BUFFER_SLOTS{loads}};
  assign commit = valid && (merge_hit || replace);
  assign commit_key = merge_hit ? |(entry.flags & ~current.flags) : 1'b1;
  assign release_valid = valid && found == RSP_EVICTED;
  assign release_slot = held_slot;

  // valid bits
  assign valid_write = valid && (found == RSP_INSERTED || found == RSP_SWAPPED || found == RSP_EVICTED);
  assign valid_value = found != RSP_EVICTED;

  logic last_write_clk;

  bfc_clock_gate u_last_write_gate (
    .clk         (clk),
    .enable      (loads),
    .test_enable (scan_en),
    .gated_clk   (last_write_clk)
  );

  always_ff @(posedge last_write_clk) begin
    last_write <= write_entry;
  end

  // response register
  logic   returns_base;
  logic   inserts;
  logic   evicts;

  assign returns_base = status == RSP_RESTART || status == RSP_UNMERGED || status == RSP_NOGRANT
                     || status == RSP_SWAPPED || status == RSP_EVICTED;
  assign inserts = status == RSP_INSERTED;
  assign evicts = status == RSP_EVICTED;

  // The response valid also drops on the pin's reset, so no response leaves
  // in the first cycle after reset is sampled.
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= valid;
    end
  end

  logic response_clk;

  bfc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_status <= status;
    rsp_way <= way;
    rsp_mask <= (mask | (select & {WAYS{inserts}})) & ~(select & {WAYS{evicts}});
    if (merge_hit) begin
      rsp_entry <= merged;
    end else if (returns_base) begin
      rsp_entry <= current;
    end else begin
      rsp_entry <= entry;
    end
  end

endmodule
