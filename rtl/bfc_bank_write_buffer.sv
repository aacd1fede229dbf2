// Bank write buffer: eight slots of bucket, way and the whole way's entry
//
// A slot is free, dirty, or retiring (drained but still seen by the one
// compare whose read came before the drain). In a cycle when the macros are
// not read, one dirty slot of each way is written back, taken in turn from
// just above the way's last drained slot, so a slot that is merged again
// before every free cycle can't hold the way's other slots back. The merge
// stage loads a slot with an early enable and commits it later in the cycle,
// so the slot's clock gate does not wait for the merge decision.
module bfc_bank_write_buffer
  import bfc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // drain
  input  logic                drain_enable,
  input  logic                drain_retire,
  output logic [WAYS-1:0]     drain_valid,
  output logic [WAYS-1:0]     drain_key,
  output logic [WAYS-1:0][7:0] drain_bucket,
  output entry_t [WAYS-1:0]   drain_entry,

  // merge stage
  input  logic [WRITE_BUFFER_SLOTS-1:0] load_slot,
  input  logic [7:0]          load_bucket,
  input  logic [1:0]          load_way,
  input  entry_t              load_entry,
  input  logic                commit,
  input  logic                commit_key,
  input  logic                release_valid,
  input  logic [WRITE_BUFFER_SLOTS-1:0] release_slot,

  // slot state
  output logic [WRITE_BUFFER_SLOTS-1:0] slot_busy,
  output logic [WRITE_BUFFER_SLOTS-1:0][7:0] slot_bucket,
  output logic [WRITE_BUFFER_SLOTS-1:0][1:0] slot_way,
  output entry_t [WRITE_BUFFER_SLOTS-1:0] slot_entry,
  output logic [3:0]          free_count
);

  localparam int SLOTS = WRITE_BUFFER_SLOTS;

  logic [SLOTS-1:0] slot_dirty;
  logic [SLOTS-1:0] slot_key_dirty;
  logic [SLOTS-1:0][WAYS-1:0] slot_way_onehot;

  // drain selection
  // The select drives the write data of every macro, the bank's longest path,
  // so each way's slot is chosen a cycle ahead and registered. The choice
  // takes the first dirty slot above the one the way drained last, or the
  // lowest when none lies above, from the slots that stay dirty without this
  // cycle's merges. A chosen slot is therefore still dirty when it is used,
  // and a slot first written in this cycle can drain from the next but one.
  logic [WAYS-1:0][SLOTS-1:0] drain_select;
  logic [WAYS-1:0][SLOTS-1:0] drain_choice;
  logic [WAYS-1:0][SLOTS-1:0] drain_above;
  logic [WAYS-1:0][SLOTS-1:0] above_next;
  logic [WAYS-1:0][SLOTS-1:0] choice_request;
  logic [WAYS-1:0][SLOTS-1:0] choice_upper;
  logic [WAYS-1:0] upper_none;
  logic [SLOTS-1:0] dirty_next;
  logic [SLOTS-1:0] drained;

  assign drain_select = drain_choice;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      above_next[way] = drain_above[way];
      if (drain_enable && drain_valid[way]) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          above_next[way][slot] = 1'b0;
          for (int lower = 0; lower < slot; lower++) begin
            if (drain_select[way][lower]) above_next[way][slot] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      dirty_next[slot] = slot_dirty[slot] && !drained[slot] && !(release_valid && release_slot[slot]);
    end
    for (int way = 0; way < WAYS; way++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        choice_request[way][slot] = dirty_next[slot] && slot_way_onehot[slot][way];
        choice_upper[way][slot] = choice_request[way][slot] && above_next[way][slot];
      end
      upper_none[way] = !(|choice_upper[way]);
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (!reset_n) begin
        drain_above[way] <= '0;
        drain_choice[way] <= '0;
      end else begin
        drain_above[way] <= above_next[way];
        for (int slot = 0; slot < SLOTS; slot++) begin
          drain_choice[way][slot] <= (choice_upper[way][slot] && !(|(choice_upper[way] & SLOTS'((1 << slot) - 1))))
            || (choice_request[way][slot] && upper_none[way] && !(|(choice_request[way] & SLOTS'((1 << slot) - 1))));
        end
      end
    end
  end

  always_comb begin
    drained = '0;
    for (int way = 0; way < WAYS; way++) begin
      drain_valid[way] = |drain_select[way];
      drain_key[way] = |(drain_select[way] & slot_key_dirty);
      drain_bucket[way] = '0;
      drain_entry[way] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        drain_bucket[way] = drain_bucket[way] | (slot_bucket[slot] & {8{drain_select[way][slot]}});
        drain_entry[way] = drain_entry[way] | (slot_entry[slot] & {ENTRY_BITS{drain_select[way][slot]}});
      end
      drained = drained | (drain_select[way] & {SLOTS{drain_enable}});
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n) begin
        slot_busy[slot] <= 1'b0;
        slot_dirty[slot] <= 1'b0;
        slot_key_dirty[slot] <= 1'b0;
      end else if (commit && load_slot[slot]) begin
        slot_busy[slot] <= 1'b1;
        slot_dirty[slot] <= 1'b1;
        slot_key_dirty[slot] <= commit_key | (slot_key_dirty[slot] & slot_dirty[slot] & !drained[slot]);
      end else if (release_valid && release_slot[slot]) begin
        slot_busy[slot] <= 1'b0;
        slot_dirty[slot] <= 1'b0;
        slot_key_dirty[slot] <= 1'b0;
      end else if (drained[slot]) begin
        slot_busy[slot] <= drain_retire;
        slot_dirty[slot] <= 1'b0;
        slot_key_dirty[slot] <= 1'b0;
      end else if (!slot_dirty[slot]) begin
        slot_busy[slot] <= 1'b0;
      end
    end
  end

  // slot contents, one clock gate per slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       slot_clk;
    logic [7:0] bucket;
    logic [1:0] way;
    logic [WAYS-1:0] way_onehot;
    entry_t     entry;

    bfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bucket <= load_bucket;
      way <= load_way;
      way_onehot <= WAYS'(1) << load_way;
      entry <= load_entry;
    end

    assign slot_bucket[slot] = bucket;
    assign slot_way[slot] = way;
    assign slot_way_onehot[slot] = way_onehot;
    assign slot_entry[slot] = entry;
  end

  // free slots for the busy check
  always_comb begin
    free_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_count = free_count + {3'd0, !slot_busy[slot]};
    end
  end

endmodule
