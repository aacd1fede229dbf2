// Blueberry-FC sizes, formats and codes
package bfc_pkg;

  // table size
  localparam int WAYS = 4;
  localparam int BANKS = 4;
  localparam int BUCKETS = 256;
  localparam int BUCKET_BITS = 8;
  localparam int WAY_BITS = 2;
  localparam int BANK_BITS = 2;

  // fixed record-to-result latency in clk cycles
  localparam int LATENCY = 13;

  // bank pipeline: request at the pins in cycle n, response at the pins in cycle n + BANK_LATENCY
  localparam int BANK_LATENCY = 5;

  // transit set and buffers
  localparam int INSERT_QUEUE_DEPTH = 8;
  localparam int WRITE_BUFFER_SLOTS = 8;
  localparam int MAX_KICKS = 8;
  localparam int HOLD_LIMIT = 16;

  // field widths
  localparam int KEY_BITS = 120;
  localparam int RECORD_BITS = 192;
  localparam int ENTRY_BITS = 256;
  localparam int RESULT_BITS = 64;
  localparam int PACKET_BITS = 24;
  localparam int BYTE_BITS = 40;
  localparam int LIMIT_BITS = 24;

  // flow key: IPv4 five-tuple and VRF
  typedef struct packed {
    logic [15:0] vrf;
    logic [7:0]  protocol;
    logic [15:0] dst_port;
    logic [15:0] src_port;
    logic [31:0] dst_addr;
    logic [31:0] src_addr;
  } key_t;

  // telemetry record on rec_data
  typedef struct packed {
    logic [7:0]  flags;
    logic [47:0] timestamp;
    logic [15:0] length;
    key_t        key;
  } record_t;

  // table entry
  typedef struct packed {
    logic [7:0]  flags;
    logic [31:0] last_ts;
    logic [31:0] first_ts;
    logic [39:0] bytes;
    logic [23:0] packets;
    key_t        key;
  } entry_t;

  // bank operations
  typedef enum logic [1:0] {
    OP_LOOKUP = 2'd0,
    OP_INSERT = 2'd1,
    OP_SWAP   = 2'd2,
    OP_EVICT  = 2'd3
  } op_t;

  // bank response codes
  typedef enum logic [3:0] {
    RSP_MISS     = 4'd0,
    RSP_HIT      = 4'd1,
    RSP_UNMERGED = 4'd2,
    RSP_RESTART  = 4'd3,
    RSP_NOGRANT  = 4'd4,
    RSP_INSERTED = 4'd5,
    RSP_FULL     = 4'd6,
    RSP_BUSY     = 4'd7,
    RSP_SWAPPED  = 4'd8,
    RSP_EVICTED  = 4'd9,
    RSP_EMPTY    = 4'd10
  } rsp_status_t;

  // result status on res_data[63:61]
  typedef enum logic [2:0] {
    RES_HIT              = 3'd0,
    RES_TRANSIT          = 3'd1,
    RES_NEW              = 3'd2,
    RES_RESTART          = 3'd3,
    RES_RESTART_TRANSIT  = 3'd4,
    RES_UNMERGED_BUFFER  = 3'd5,
    RES_UNMERGED_QUEUE   = 3'd6,
    RES_UNMERGED_LIMIT   = 3'd7
  } res_status_t;

  // result word
  typedef struct packed {
    res_status_t status;
    logic        table_b;
    logic [1:0]  bank;
    logic [7:0]  bucket;
    logic [1:0]  way;
    logic [7:0]  flags;
    logic [39:0] bytes;
  } result_t;

  // request and response bundles, in the order of the ft_ buses
  typedef struct packed {
    logic [23:0] limit;
    entry_t      entry;
    logic        grant;
    logic [1:0]  way;
    logic [7:0]  bucket;
    op_t         op;
    logic        valid;
  } request_t;

  typedef struct packed {
    entry_t      entry;
    logic [3:0]  mask;
    logic [1:0]  way;
    rsp_status_t status;
    logic        valid;
  } response_t;

  localparam int REQUEST_BITS = $bits(request_t);
  localparam int RESPONSE_BITS = $bits(response_t);

  // one-packet entry made from a record
  function automatic entry_t record_entry(record_t record);
    entry_t entry;
    entry.key = record.key;
    entry.packets = 24'd1;
    entry.bytes = {24'd0, record.length};
    entry.first_ts = record.timestamp[31:0];
    entry.last_ts = record.timestamp[31:0];
    entry.flags = record.flags;
    return entry;
  endfunction

  // table A hash: ten-bit fold of the key
  function automatic logic [9:0] hash_a(key_t key);
    logic [119:0] bits;
    logic [9:0] folded;
    bits = key;
    folded = '0;
    for (int chunk = 0; chunk < 12; chunk++) begin
      folded = folded ^ bits[chunk*10 +: 10];
    end
    return folded;
  endfunction

  // table B hash: fold of each chunk rotated left by (3 * chunk + 1) mod 10,
  // inverted, with the low ten bits of the source port folded in once more.
  // Every key bit counted once would tie the parity of hash B to that of hash
  // A, and half of the bucket pairs could then never occur.
  function automatic logic [9:0] hash_b(key_t key);
    logic [119:0] bits;
    logic [9:0] folded;
    logic [9:0] piece;
    int turn;
    bits = key;
    folded = key.src_port[9:0];
    for (int chunk = 0; chunk < 12; chunk++) begin
      piece = bits[chunk*10 +: 10];
      turn = (chunk * 3 + 1) % 10;
      folded = folded ^ ((piece << turn) | (piece >> (10 - turn)));
    end
    return ~folded;
  endfunction

endpackage
