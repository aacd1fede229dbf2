// Export FIFO of the resolver. It holds sixteen entries, counting the staging
// register that takes the decision's export one cycle before it is written
// and the head register that feeds the export port, and keeps the free space that is not reserved for granted lookups and
// EVICTs in flight. Two entries can be written per cycle: the staged decision
// export first, then a transit slot export or an EVICT response. While a
// transit slot export or an EVICT waits, new grants and records exported
// alone leave two free entries to it.
module bfc_resolver_export_fifo (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  // restart grant of the lookup in the hash register
  input  logic            lookup_valid,
  output logic            lookup_grant,
  // decision
  input  logic            decided_grant,
  input  logic            decision_export,
  input  bfc_pkg::entry_t decision_entry,
  output logic            record_room,
  // second write port
  input  logic            slot_export,
  input  logic            evict_export,
  input  bfc_pkg::entry_t second_entry,
  output logic            second_room,
  output logic            room_hint,
  input  logic            export_waiting,
  // EVICT reservations
  input  logic            evict_reserve,
  input  logic            evict_release,
  // head
  output logic            export_valid,
  input  logic            export_ready,
  output bfc_pkg::entry_t export_entry
);

  import bfc_pkg::*;

  localparam int ENTRIES = 16;

  logic [4:0]        avail;
  logic [4:0]        avail_next;
  logic              grant;
  logic              hold_back;
  logic [4:0]        held_back;
  logic              pop;
  logic              stage_valid;
  entry_t            stage_entry;
  logic              stage_clk;
  logic              second_valid;
  logic [1:0]        write_count;
  entry_t            first_data;
  entry_t [1:0]      bank_data;
  logic [4:0]        write_pointer;
  logic [4:0]        read_pointer;
  logic [3:0]        first_index;
  logic [3:0]        second_index;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_clk;
  entry_t [ENTRIES-1:0] entries;
  logic              array_valid;
  logic              head_load;
  logic              head_valid;
  logic              head_clk;
  entry_t            head_entry;

  // space checks
  // A record exported alone may use the entry that its own grant releases in
  // this cycle. Slot exports and EVICTs leave one unreserved entry to it. The
  // waiting flag is registered, so the checks stay as short as the plain ones.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_back <= 1'b0;
    end else begin
      hold_back <= export_waiting;
    end
  end

  assign held_back = hold_back ? 5'd2 : 5'd0;
  assign grant = lookup_valid && (avail > held_back);
  assign lookup_grant = grant && reset_n;
  assign record_room = ({1'b0, avail} + {5'd0, decided_grant}) > ({1'b0, held_back} + {5'd0, grant});
  assign second_room = avail >= (5'd2 + {4'd0, grant});
  assign room_hint = avail >= 5'd3;

  assign pop = export_valid && export_ready;
  assign second_valid = slot_export || evict_export;

  always_comb begin
    avail_next = avail;
    avail_next = avail_next + {4'd0, pop};
    avail_next = avail_next + {4'd0, decided_grant};
    avail_next = avail_next + {4'd0, evict_release};
    avail_next = avail_next - {4'd0, grant};
    avail_next = avail_next - {4'd0, decision_export};
    avail_next = avail_next - {4'd0, slot_export};
    avail_next = avail_next - {4'd0, evict_reserve};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      avail <= 5'(ENTRIES);
    end else begin
      avail <= avail_next;
    end
  end

  // staging register
  bfc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (decision_export),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= decision_export;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_entry <= decision_entry;
  end

  // write side, two interleaved banks
  assign write_count = {1'b0, stage_valid} + {1'b0, second_valid};
  assign first_data = stage_valid ? stage_entry : second_entry;
  assign first_index = write_pointer[3:0];
  assign second_index = write_pointer[3:0] + 4'd1;

  always_comb begin
    if (write_pointer[0]) begin
      bank_data[1] = first_data;
      bank_data[0] = second_entry;
    end else begin
      bank_data[0] = first_data;
      bank_data[1] = second_entry;
    end
  end

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_write[index] = ((write_count != 2'd0) && (first_index == 4'(index))) || ((write_count == 2'd2) && (second_index == 4'(index)));
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    bfc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    entry_t held;

    always_ff @(posedge entry_clk[index]) begin
      held <= bank_data[index % 2];
    end

    assign entries[index] = held;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + {3'd0, write_count};
      read_pointer <= read_pointer + {4'd0, head_load};
    end
  end

  // head register
  // The head leaves the hub for the east edge through about 360 um of wire, so
  // the 16:1 read select is kept in the cycle before it.
  assign array_valid = write_pointer != read_pointer;
  assign head_load = array_valid && (!head_valid || pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  bfc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= entries[read_pointer[3:0]];
  end

  assign export_valid = head_valid;
  assign export_entry = head_entry;

endmodule
