// One way of a bank: key and counter macros, read register and key compare
//
// The two macros share an address. A read clocks both; a drain writes the
// counter macro, and the key macro only when the slot changed the key word.
// In the compare cycle the way's entry is taken from its write buffer slot
// when it holds one, else from the read register, and the key from the
// operation one cycle ahead when that one writes this way. The slot and
// forwarded keys are compared once for all ways, outside, so the key compare
// does not wait for the slot mux.
module bfc_bank_way
  import bfc_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // SRAM port
  input  logic                read,
  input  logic [7:0]          read_bucket,
  input  logic                drain,
  input  logic                drain_key,
  input  logic [7:0]          drain_bucket,
  input  entry_t              drain_entry,

  // read register
  input  logic                capture,

  // compare
  input  logic [WRITE_BUFFER_SLOTS-1:0] slot_match,
  input  entry_t [WRITE_BUFFER_SLOTS-1:0] slot_entry,
  input  logic [WRITE_BUFFER_SLOTS-1:0] slot_equal,
  input  logic                forward_valid,
  input  logic                forward_equal,
  input  key_t                lookup_key,
  input  logic                way_valid,
  output entry_t              view,
  output logic                hit
);

  // macro controls
  logic         write_counter;
  logic         write_key;
  logic         enable_counter;
  logic         enable_key;
  logic [7:0]   address;
  logic [127:0] key_write_word;
  logic [127:0] counter_write_word;
  logic [127:0] key_read_word;
  logic [127:0] counter_read_word;

  assign write_counter = drain & !read;
  assign write_key = drain & drain_key & !read;
  assign enable_counter = read | write_counter;
  assign enable_key = read | write_key;
  assign address = read ? read_bucket : drain_bucket;
  assign key_write_word = {drain_entry.flags, drain_entry.key};
  assign counter_write_word = {drain_entry.last_ts, drain_entry.first_ts, drain_entry.bytes, drain_entry.packets};

  bfc_sram_256x128 u_key_macro (
    .clk        (clk),
    .enable     (enable_key),
    .write      (write_key),
    .address    (address),
    .write_data (key_write_word),
    .read_data  (key_read_word)
  );

  bfc_sram_256x128 u_counter_macro (
    .clk        (clk),
    .enable     (enable_counter),
    .write      (write_counter),
    .address    (address),
    .write_data (counter_write_word),
    .read_data  (counter_read_word)
  );

  // read register, clocked only after a read
  logic   read_clk;
  entry_t read_word;

  bfc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= {key_read_word[127:120], counter_read_word, key_read_word[119:0]};
  end

  // entry as every earlier operation left it
  logic held;

  assign held = |slot_match;

  always_comb begin
    view = read_word & {ENTRY_BITS{!held}};
    for (int slot = 0; slot < WRITE_BUFFER_SLOTS; slot++) begin
      view = view | (slot_entry[slot] & {ENTRY_BITS{slot_match[slot]}});
    end
  end

  // key compare
  logic read_equal;
  logic equal;

  assign read_equal = read_word.key == lookup_key;

  always_comb begin
    if (forward_valid) begin
      equal = forward_equal;
    end else if (held) begin
      equal = |(slot_match & slot_equal);
    end else begin
      equal = read_equal;
    end
  end

  assign hit = way_valid & equal;

endmodule
