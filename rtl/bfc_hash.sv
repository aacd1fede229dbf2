// Hash register at the hub. It folds the record key into the table A and
// table B hashes and registers them with the lookup fields of the record. The
// lookup entry (the record as a one-packet entry) is formed from the register
// outputs by wiring alone.
module bfc_hash (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                record_valid,
  input  bfc_pkg::key_t       record_key,
  input  logic [15:0]         record_length,
  input  logic [31:0]         record_timestamp,
  input  logic [7:0]          record_flags,
  output logic                lookup_valid,
  output bfc_pkg::entry_t     lookup_entry,
  output logic [9:0]          lookup_hash_a,
  output logic [9:0]          lookup_hash_b
);

  import bfc_pkg::*;

  logic        data_clk;
  key_t        key;
  logic [15:0] length;
  logic [31:0] timestamp;
  logic [7:0]  flags;
  record_t     record;

  bfc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= record_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    key <= record_key;
    length <= record_length;
    timestamp <= record_timestamp;
    flags <= record_flags;
    lookup_hash_a <= hash_a(record_key);
    lookup_hash_b <= hash_b(record_key);
  end

  // one-packet entry
  always_comb begin
    record = '0;
    record.key = key;
    record.length = length;
    record.timestamp[31:0] = timestamp;
    record.flags = flags;
    lookup_entry = record_entry(record);
  end

endmodule
