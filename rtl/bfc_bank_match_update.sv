// Slot matches of one bucket, carried across the merge of the next edge
module bfc_bank_match_update
  import bfc_pkg::*;
(
  input  logic [WAYS-1:0][WRITE_BUFFER_SLOTS-1:0] match_in,
  input  logic [7:0]          bucket,
  input  logic                write,
  input  logic [WRITE_BUFFER_SLOTS-1:0] write_slot,
  input  logic                release_valid,
  input  logic [7:0]          merge_bucket,
  input  logic [1:0]          merge_way,
  output logic [WAYS-1:0][WRITE_BUFFER_SLOTS-1:0] match_out
);

  logic same_bucket;

  assign same_bucket = bucket == merge_bucket;

  // A slot holds one way of one bucket, so a write replaces the way's match
  // and an eviction clears it.
  always_comb begin
    match_out = match_in;
    if (same_bucket && write) begin
      match_out[merge_way] = write_slot;
    end
    if (same_bucket && release_valid) begin
      match_out[merge_way] = '0;
    end
  end

endmodule
