`timescale 1ns/1ps

// Testbench of the bank partition alone, judged at its response port by bfc_bank_model
module bfc_bank_tb;
  import bfc_pkg::*;
  import bfc_bank_model::*;

  // clock and ports
  real                      period_ns;
  logic                     clk;
  logic                     rst_n;
  logic                     scan_en;
  logic [1:0]               scan_in;
  logic [1:0]               scan_out;
  logic                     req_valid;
  logic [1:0]               req_op;
  logic [7:0]               req_bucket;
  logic [1:0]               req_way;
  logic                     req_grant;
  logic [ENTRY_BITS-1:0]    req_entry;
  logic [LIMIT_BITS-1:0]    req_limit;
  logic                     rsp_valid;
  logic [3:0]               rsp_status;
  logic [1:0]               rsp_way;
  logic [3:0]               rsp_mask;
  logic [ENTRY_BITS-1:0]    rsp_entry;
  logic [REQUEST_BITS-1:0]  ft_req_in;
  logic [REQUEST_BITS-1:0]  ft_req_out;
  logic [RESPONSE_BITS-1:0] ft_rsp_in;
  logic [RESPONSE_BITS-1:0] ft_rsp_out;

  bfc_bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_op     (req_op),
    .req_bucket (req_bucket),
    .req_way    (req_way),
    .req_grant  (req_grant),
    .req_entry  (req_entry),
    .req_limit  (req_limit),
    .rsp_valid  (rsp_valid),
    .rsp_status (rsp_status),
    .rsp_way    (rsp_way),
    .rsp_mask   (rsp_mask),
    .rsp_entry  (rsp_entry),
    .ft_req_in  (ft_req_in),
    .ft_req_out (ft_req_out),
    .ft_rsp_in  (ft_rsp_in),
    .ft_rsp_out (ft_rsp_out)
  );

  bank_checker model = new();

  string       test_name;
  int unsigned seed;
  int          latency;
  bit          trace;
  real         watchdog_us;

  // random numbers, one generator for the stimulus and one for idle bits
  logic [63:0] test_random;
  logic [63:0] noise_random;

  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [31:0] random32();
    test_random = xorshift(test_random);
    return test_random[63:32];
  endfunction

  function automatic logic [31:0] noise32();
    noise_random = xorshift(noise_random);
    return noise_random[63:32];
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return limit == 0 ? 0 : random32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  // stimulus, one item per cycle
  typedef struct {
    bit            reset;
    bank_request_t request;
    bit            watch;
    logic [3:0]    wanted;
    int            tag;
  } drive_t;

  drive_t drive_queue [$];

  // what each cycle presented, by cycle number
  localparam int HISTORY = 64;
  bank_request_t presented [HISTORY];
  bit            reset_seen [HISTORY];
  bit            watched [HISTORY];
  logic [3:0]    wanted [HISTORY];
  int            tags [HISTORY];
  longint        cycle;
  bit            judged;
  longint        responses;
  longint        resets;

  // operations whose status a run requires, whatever the model can know
  bit            drive_watch;
  logic [3:0]    drive_wanted;
  string         watch_label;
  int            watch_judged;

  // statuses of tagged operations, kept for a run to judge afterwards
  int            drive_tag;
  logic [3:0]    tagged_status [int];
  longint        tagged_cycle [int];

  // keys issued into each bucket, for lookups that should hit
  logic [119:0] bucket_keys [256][$];
  int unsigned  key_serial;

  function automatic void fail(string message);
    model.fail(cycle, message);
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition) fail({"coverage: ", message});
  endfunction

  // driver
  always @(negedge clk) begin
    drive_t item;
    if (drive_queue.size() > 0) begin
      item = drive_queue.pop_front();
    end else begin
      item.reset = 0;
      item.request.valid = 0;
      item.watch = 0;
      item.tag = 0;
    end
    rst_n = !item.reset;
    req_valid = item.request.valid;
    drive_watch = item.request.valid && item.watch;
    drive_wanted = item.wanted;
    drive_tag = item.request.valid ? item.tag : 0;
    if (item.request.valid) begin
      req_op = item.request.op;
      req_bucket = item.request.bucket;
      req_way = item.request.way;
      req_grant = item.request.grant;
      req_entry = item.request.entry;
      req_limit = item.request.limit;
    end else begin
      {req_op, req_bucket, req_way, req_grant} = 13'(noise32());
      req_entry = {8{noise32()}};
      req_limit = 24'(noise32());
    end
    ft_req_in = {10{noise32()}};
    ft_rsp_in = {9{noise32()}};
    scan_in = 2'(noise32());
  end

  // monitor
  always @(posedge clk) begin
    bank_request_t  request;
    bank_response_t response;
    bit             expected;
    bit             dropped;
    int             slot;
    cycle++;

    slot = int'(cycle % HISTORY);
    reset_seen[slot] = rst_n !== 1'b1;
    presented[slot].valid = req_valid === 1'b1 && rst_n === 1'b1;
    presented[slot].op = req_op;
    presented[slot].bucket = req_bucket;
    presented[slot].way = req_way;
    presented[slot].grant = req_grant;
    presented[slot].entry = req_entry;
    presented[slot].limit = req_limit;
    watched[slot] = drive_watch && presented[slot].valid;
    wanted[slot] = drive_wanted;
    tags[slot] = presented[slot].valid ? drive_tag : 0;

    if (judged) begin
      // An operation gets its response only when rst_n stayed high until then.
      dropped = 0;
      for (int back = 1; back < latency; back++) begin
        if (reset_seen[(cycle - back) % HISTORY]) dropped = 1;
      end
      request = presented[(cycle - latency) % HISTORY];
      expected = cycle > latency && request.valid && !dropped;

      if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1) begin
        fail("rsp_valid is unknown");
      end else if (rsp_valid && !expected) begin
        fail($sformatf("response with no operation %0d cycles earlier", latency));
      end else if (!rsp_valid && expected) begin
        fail($sformatf("no response for the %s of cycle %0d", op_name(request.op), cycle - latency));
      end else if (expected) begin
        response.status = rsp_status;
        response.way = rsp_way;
        response.mask = rsp_mask;
        response.entry = rsp_entry;
        if ($isunknown({rsp_status, rsp_way, rsp_mask})) begin
          fail($sformatf("response fields unknown: status %h way %h mask %h", rsp_status, rsp_way, rsp_mask));
        end else begin
          if (trace) begin
            $display("TRACE %0d %s bucket %0d way %0d -> %s way %0d mask %b", cycle, op_name(request.op),
                     request.bucket, request.way, status_name(rsp_status), rsp_way, rsp_mask);
          end
          if (watched[(cycle - latency) % HISTORY]) begin
            $display("BENCH %s: %s of cycle %0d, bucket %0d, got %s", watch_label, op_name(request.op),
                     cycle - latency, request.bucket, status_name(rsp_status));
            if (rsp_status != wanted[(cycle - latency) % HISTORY]) begin
              fail($sformatf("%s: %s of cycle %0d, bucket %0d, got %s, expected %s", watch_label,
                             op_name(request.op), cycle - latency, request.bucket, status_name(rsp_status),
                             status_name(wanted[(cycle - latency) % HISTORY])));
            end
            watch_judged++;
          end
          if (tags[(cycle - latency) % HISTORY] != 0) begin
            tagged_status[tags[(cycle - latency) % HISTORY]] = rsp_status;
            tagged_cycle[tags[(cycle - latency) % HISTORY]] = cycle - latency;
          end
          model.operate(cycle - latency, request, response);
          responses++;
        end
      end else if (!dropped && cycle > latency) begin
        model.idle(cycle - latency);
      end

      if (ft_req_out !== ft_req_in) fail("ft_req_out differs from ft_req_in");
      if (ft_rsp_out !== ft_rsp_in) fail("ft_rsp_out differs from ft_rsp_in");
    end

    // A reset empties the bank; the edge that samples it low arms the judge.
    if (reset_seen[slot]) begin
      model.reset();
      judged = 1;
    end
  end

  // stimulus helpers
  task automatic send(logic [1:0] op, int bucket, int way, bit grant, entry_t entry, logic [23:0] limit);
    drive_t item;
    item.reset = 0;
    item.request.valid = 1;
    item.request.op = op;
    item.request.bucket = 8'(bucket);
    item.request.way = 2'(way);
    item.request.grant = grant;
    item.request.entry = entry;
    item.request.limit = limit;
    item.watch = 0;
    item.tag = 0;
    drive_queue.push_back(item);
    if (op == 2'd1 || op == 2'd2) bucket_keys[bucket].push_back(entry.key);
  endtask

  task automatic pause(int cycles);
    drive_t item;
    item.reset = 0;
    item.request.valid = 0;
    item.watch = 0;
    item.tag = 0;
    repeat (cycles) drive_queue.push_back(item);
  endtask

  task automatic reset_pulse(int cycles);
    drive_t item;
    item.reset = 1;
    item.request.valid = 0;
    item.watch = 0;
    item.tag = 0;
    repeat (cycles) drive_queue.push_back(item);
    resets++;
  endtask

  // The operation queued last must get this status.
  task automatic expect_status(logic [3:0] status);
    drive_queue[drive_queue.size() - 1].watch = 1;
    drive_queue[drive_queue.size() - 1].wanted = status;
  endtask

  // The status of the operation queued last is kept under this tag.
  task automatic tag_last(int tag);
    drive_queue[drive_queue.size() - 1].tag = tag;
  endtask

  // Waits until every queued cycle has been driven and judged.
  task automatic finish_queue();
    while (drive_queue.size() > 0) @(negedge clk);
    repeat (latency + 2) @(negedge clk);
  endtask

  // a quiet bank with every slot written back, and the model up to date
  task automatic settle();
    pause(QUIET_CYCLES + 4);
    finish_queue();
  endtask

  // entries
  function automatic entry_t new_entry();
    entry_t entry;
    key_serial++;
    entry.key = {key_serial, random32(), random32(), 24'(random32())};
    entry.packets = chance(20) ? 24'hFFFF00 + 24'(below(256)) : 24'(1 + below(6));
    entry.bytes = {6'd0, random32(), 2'(random32())};
    entry.first_ts = random32();
    entry.last_ts = random32();
    entry.flags = 8'(random32());
    return entry;
  endfunction

  function automatic entry_t record_of(logic [119:0] key);
    entry_t entry;
    entry.key = key;
    entry.packets = 24'd1;
    entry.bytes = {24'd0, 16'(random32())};
    entry.first_ts = random32();
    entry.last_ts = entry.first_ts;
    entry.flags = chance(70) ? 8'h10 : 8'(random32());
    return entry;
  endfunction

  // a key that is likely held in the bucket, or a new one
  function automatic logic [119:0] lookup_key(int bucket);
    int count;
    int back;
    count = bucket_keys[bucket].size();
    if (count > 0 && chance(80)) begin
      back = int'(below(count < 8 ? count : 8));
      return bucket_keys[bucket][count - 1 - back];
    end
    key_serial++;
    return {key_serial, random32(), random32(), 24'(random32())};
  endfunction

  function automatic logic [23:0] random_limit();
    case (below(4))
      0: return 24'hFFFFFF;
      1: return 24'(below(8));
      2: return 24'hFFFF00 + 24'(below(256));
      default: return 24'(2 + below(4));
    endcase
  endfunction

  // a held key of the model, in a bucket and way it has filled
  function automatic logic [119:0] held_key(int bucket, int way);
    if (!model.valid[bucket][way]) fail($sformatf("set-up: bucket %0d way %0d is empty", bucket, way));
    return model.stored[bucket][way].key;
  endfunction

  task automatic lookup(int bucket, int way, logic [23:0] limit = 24'hFFFFFF, bit grant = 1);
    send(2'd0, bucket, below(4), grant, record_of(held_key(bucket, way)), limit);
  endtask

  task automatic miss(int bucket);
    send(2'd0, bucket, below(4), 1, record_of(lookup_key(bucket) ^ 120'h1), 24'hFFFFFF);
  endtask

  task automatic fill(int first, int last);
    for (int bucket = first; bucket <= last; bucket++) begin
      for (int way = 0; way < 4; way++) send(2'd1, bucket, below(4), 1, new_entry(), 24'hFFFFFF);
      pause(6);
    end
    settle();
    for (int bucket = first; bucket <= last; bucket++) begin
      require(model.mask_of(bucket) == 4'hF, $sformatf("bucket %0d not filled", bucket));
    end
  endtask

  // random traffic: rounds on a few hot buckets, with gaps, limits and resets
  task automatic run_random();
    int hot [4];
    int hot_count;
    int length;
    int gap_percent;
    int bucket;
    int pick;
    logic [23:0] limit;

    for (int round = 0; round < 500; round++) begin
      hot_count = 1 + below(4);
      foreach (hot[index]) hot[index] = chance(50) ? int'(below(256)) : int'(below(8)) * 32 + index;
      length = 20 + below(160);
      gap_percent = chance(60) ? 0 : 1 + below(25);
      limit = random_limit();
      for (int step = 0; step < length; step++) begin
        if (gap_percent > 0 && chance(gap_percent)) pause(1 + below(3));
        bucket = chance(85) ? hot[below(hot_count)] : int'(below(256));
        pick = below(100);
        if (chance(10)) limit = random_limit();
        if (pick < 45) begin
          send(2'd0, bucket, below(4), chance(70), record_of(lookup_key(bucket)), limit);
        end else if (pick < 63) begin
          send(2'd1, bucket, below(4), chance(50), new_entry(), limit);
        end else if (pick < 81) begin
          send(2'd2, bucket, below(4), chance(50), new_entry(), limit);
        end else begin
          send(2'd3, bucket, below(4), chance(50), record_of(lookup_key(bucket)), limit);
        end
      end
      if (chance(6)) begin
        pause(below(3));
        reset_pulse(1 + below(6));
      end
      if (chance(45)) settle();
      else pause(below(6));
    end
    settle();
    // The buffer run requires an unmerged lookup, which random bursts seldom reach.
    for (int status = 0; status <= 10; status++) begin
      if (status != BANK_UNMERGED) begin
        require(model.exact_count[status] > 0, $sformatf("no %s while the slots were known", status_name(4'(status))));
      end
    end
    require(model.loose_count.sum() > 0, "no operation while the slots were unknown");
    require(resets > 3, "fewer than four resets");
  endtask

  // write buffer, victim and forwarding cases from a quiet bank
  task automatic run_buffer();
    int earlier [16];
    int way;

    fill(0, 23);

    // Eight merges into different ways take the eight slots; a ninth finds
    // none, a merge into a way that holds one still goes in.
    earlier = model.exact_count;
    for (int index = 0; index < 9; index++) lookup(index, index % 4);
    lookup(0, 0);
    lookup(9, 1);
    settle();
    require(model.exact_count[BANK_HIT] - earlier[BANK_HIT] == 9, "nine merges expected");
    require(model.exact_count[BANK_UNMERGED] - earlier[BANK_UNMERGED] == 2, "two unmerged lookups expected");

    // Back-to-back INSERTs: eight get a slot, the ninth is busy at the input.
    earlier = model.exact_count;
    for (int index = 0; index < 12; index++) send(2'd1, 100 + index, below(4), 1, new_entry(), 24'hFFFFFF);
    settle();
    require(model.exact_count[BANK_INSERTED] - earlier[BANK_INSERTED] == 8, "eight inserts before busy expected");
    require(model.exact_count[BANK_BUSY] - earlier[BANK_BUSY] >= 1, "a busy insert expected");

    // Busy SWAPs behind merges, then an EVICT that frees a slot.
    earlier = model.exact_count;
    for (int index = 0; index < 6; index++) lookup(10 + index, index % 4);
    send(2'd2, 16, 0, 1, new_entry(), 24'hFFFFFF);
    send(2'd2, 17, 1, 1, new_entry(), 24'hFFFFFF);
    send(2'd3, 10, 0, 1, record_of(120'h0), 24'hFFFFFF);
    send(2'd2, 18, 2, 1, new_entry(), 24'hFFFFFF);
    send(2'd1, 10, 3, 1, new_entry(), 24'hFFFFFF);
    settle();
    require(model.exact_count[BANK_BUSY] - earlier[BANK_BUSY] >= 1, "a busy swap expected");

    // victims: none held, ways 0 to 2 held, ways 0 and 1 held, all held
    earlier[0] = model.victim_skipped;
    earlier[1] = model.victim_requested;
    send(2'd2, 19, 2, 1, new_entry(), 24'hFFFFFF);
    settle();
    for (way = 0; way < 3; way++) lookup(20, way);
    for (int index = 0; index < 3; index++) miss(200 + index);
    send(2'd2, 20, 1, 1, new_entry(), 24'hFFFFFF);
    settle();
    lookup(21, 1);
    lookup(21, 0);
    for (int index = 0; index < 3; index++) miss(200 + index);
    send(2'd2, 21, 3, 1, new_entry(), 24'hFFFFFF);
    settle();
    for (way = 0; way < 4; way++) lookup(22, way);
    for (int index = 0; index < 3; index++) miss(200 + index);
    send(2'd2, 22, 2, 1, new_entry(), 24'hFFFFFF);
    send(2'd0, 22, 0, 1, record_of(bucket_keys[22][bucket_keys[22].size() - 1]), 24'hFFFFFF);
    settle();
    require(model.victim_skipped - earlier[0] >= 2, "victims past held ways expected");
    require(model.victim_requested - earlier[1] >= 1, "a victim named by req_way expected");

    // restarts at the limit, with and without the grant, and a limit of 0
    earlier = model.exact_count;
    lookup(23, 0, 24'd1, 1);
    lookup(23, 1, 24'd1, 0);
    lookup(23, 0, 24'hFFFFFF, 1);
    lookup(23, 2, 24'd0, 1);
    lookup(23, 2, 24'd0, 1);
    lookup(23, 2, 24'd0, 0);
    settle();
    require(model.exact_count[BANK_RESTART] - earlier[BANK_RESTART] == 3, "three restarts expected");
    require(model.exact_count[BANK_NO_GRANT] - earlier[BANK_NO_GRANT] == 2, "two lookups without a grant expected");

    // forwarding at every distance: one bucket, operations 1 to 6 cycles apart
    for (int distance = 1; distance <= 6; distance++) begin
      send(2'd3, 3, 1, 1, record_of(120'h0), 24'hFFFFFF);
      pause(distance - 1);
      send(2'd1, 3, 0, 1, new_entry(), 24'hFFFFFF);
      pause(distance - 1);
      send(2'd0, 3, 0, 1, record_of(bucket_keys[3][bucket_keys[3].size() - 1]), 24'hFFFFFF);
      pause(distance - 1);
      send(2'd0, 3, 0, 1, record_of(bucket_keys[3][bucket_keys[3].size() - 1]), 24'hFFFFFF);
      pause(distance - 1);
      send(2'd2, 3, 1, 1, new_entry(), 24'hFFFFFF);
      pause(distance - 1);
      send(2'd0, 3, 0, 1, record_of(bucket_keys[3][bucket_keys[3].size() - 1]), 24'hFFFFFF);
      pause(distance - 1);
      send(2'd3, 3, 2, 1, record_of(120'h0), 24'hFFFFFF);
      pause(distance - 1);
      send(2'd3, 3, 2, 1, record_of(120'h0), 24'hFFFFFF);
      settle();
    end

    drain_turns();
    drain_order_buckets();
    for (way = 0; way < 4; way++) drain_order(way);

    // a reset in the middle of a burst empties the bank
    for (int index = 0; index < 6; index++) lookup(4 + index, index % 4);
    reset_pulse(1);
    for (int index = 0; index < 6; index++) miss(4 + index);
    settle();
    for (int bucket = 0; bucket < 256; bucket++) require(model.mask_of(bucket) == 4'h0, "bank not empty after reset");
  endtask

  // Slots of way 0 must drain while a slot of that way taken earlier merges
  // again between every two free cycles. Way 0 of buckets 160 to 168 holds one
  // entry each. Buckets 160 and 161 merge in five cycles of every six, 162 to
  // 167 take the other six slots in periods 2 to 7, and eight free cycles
  // later a LOOKUP of 168, and in a second round an INSERT into the empty
  // bucket 170, must find a slot.
  task automatic drain_turns();
    entry_t entry;
    int last_period;
    int judged_before;

    for (int bucket = 160; bucket <= 170; bucket++) begin
      require(model.mask_of(bucket) == 4'h0, $sformatf("drain turns: bucket %0d not empty", bucket));
    end
    for (int bucket = 160; bucket <= 168; bucket++) begin
      entry = new_entry();
      entry.packets = 24'd1;
      send(2'd1, bucket, 0, 1, entry, 24'hFFFFFF);
      pause(6);
    end
    settle();

    last_period = 16;
    watch_label = "drain turns";
    judged_before = watch_judged;
    for (int round = 0; round < 2; round++) begin
      for (int period = 0; period <= last_period; period++) begin
        if (round == 0 && period == last_period) begin
          lookup(168, 0);
          expect_status(BANK_HIT);
          break;
        end
        lookup(160, 0);
        lookup(161, 0);
        lookup(period >= 2 && period <= 7 ? 160 + period : 160, 0);
        lookup(161, 0);
        lookup(160, 0);
        if (round == 1 && period == last_period) begin
          send(2'd1, 170, 0, 1, new_entry(), 24'hFFFFFF);
          expect_status(BANK_INSERTED);
          break;
        end
        pause(1);
      end
      settle();
    end
    require(watch_judged - judged_before == 2, "drain turns: both watched operations judged");
  endtask

  // Every way of buckets 224 to 247, with one-packet entries so that no
  // merge of the drain order cases reaches the limit
  task automatic drain_order_buckets();
    entry_t entry;

    for (int bucket = 224; bucket <= 247; bucket++) begin
      require(model.mask_of(bucket) == 4'h0, $sformatf("drain order: bucket %0d not empty", bucket));
    end
    require(model.mask_of(250) == 4'h0, "drain order: bucket 250 not empty");
    for (int bucket = 224; bucket <= 247; bucket++) begin
      for (int way = 0; way < 4; way++) begin
        entry = new_entry();
        entry.packets = 24'd1;
        send(2'd1, bucket, way, 1, entry, 24'hFFFFFF);
      end
      pause(6);
    end
    settle();
    for (int bucket = 224; bucket <= 247; bucket++) begin
      require(model.mask_of(bucket) == 4'hF, $sformatf("drain order: bucket %0d not filled", bucket));
    end
  endtask

  // Only one way holds slots, all eight of them, so each free cycle drains
  // exactly one. Buckets 224 to 231 take the slots of a quiet bank. Each
  // round then has a free cycle, a LOOKUP of the next new bucket, which must
  // merge into the slot just drained, the only free one, and a LOOKUP of
  // every bucket used so far, in which the bucket that lost the slot is the
  // one unmerged. The new bucket's slot comes last in the way's turn, so the
  // buckets must drain in the order in which they took their slots, the
  // first eight in any order. Four to six misses come before each free
  // cycle, so that no LOOKUP of a held bucket is in flight when its slot
  // drains, and their count varies the busy cycles between two drains.
  task automatic drain_order(int way);
    localparam int ROUNDS = 16;
    localparam int FIRST = 224;
    localparam int NEW_TAG = 99;
    int          taken_round [8 + ROUNDS];
    bit          holds [8 + ROUNDS];
    int          drained;
    int          lost;
    int          oldest;
    int          tag;
    logic [3:0]  status;
    string       label;
    string       order;

    label = $sformatf("drain order, way %0d", way);

    // stimulus
    tagged_status.delete();
    tagged_cycle.delete();
    for (int place = 0; place < 8; place++) lookup(FIRST + place, way);
    for (int round = 1; round <= ROUNDS; round++) begin
      for (int index = 0; index < 4 + round % 3; index++) miss(250);
      pause(1);
      lookup(FIRST + 7 + round, way);
      tag_last(round * 100 + NEW_TAG);
      for (int place = 0; place < 8 + round; place++) begin
        lookup(FIRST + place, way);
        tag_last(round * 100 + place);
      end
    end
    for (int index = 0; index < 4; index++) miss(250);
    settle();

    // judged from the statuses
    foreach (holds[place]) begin
      holds[place] = place < 8;
      taken_round[place] = 0;
    end
    order = "";
    for (int round = 1; round <= ROUNDS; round++) begin
      tag = round * 100 + NEW_TAG;
      if (!tagged_status.exists(tag)) begin
        fail($sformatf("%s: round %0d, no response for the LOOKUP of bucket %0d", label, round, FIRST + 7 + round));
        return;
      end
      if (tagged_status[tag] != BANK_HIT) begin
        fail($sformatf("%s: LOOKUP of cycle %0d, bucket %0d, got %s, expected hit in the slot drained just before",
                       label, tagged_cycle[tag], FIRST + 7 + round, status_name(tagged_status[tag])));
      end

      drained = -1;
      lost = 0;
      for (int place = 0; place < 8 + round; place++) begin
        tag = round * 100 + place;
        if (!tagged_status.exists(tag)) begin
          fail($sformatf("%s: round %0d, no response for the LOOKUP of bucket %0d", label, round, FIRST + place));
          return;
        end
        status = tagged_status[tag];
        if (holds[place] || place == 7 + round) begin
          if (status == BANK_UNMERGED && place != 7 + round) begin
            drained = place;
            lost++;
          end else if (status != BANK_HIT) begin
            fail($sformatf("%s: LOOKUP of cycle %0d, bucket %0d, got %s, expected hit in its slot",
                           label, tagged_cycle[tag], FIRST + place, status_name(status)));
          end
        end else if (status != BANK_UNMERGED) begin
          fail($sformatf("%s: LOOKUP of cycle %0d, bucket %0d, got %s, expected unmerged (no slot of its own and none free)",
                         label, tagged_cycle[tag], FIRST + place, status_name(status)));
        end
      end
      if (lost != 1) begin
        fail($sformatf("%s: round %0d (free cycle before cycle %0d), %0d buckets lost their slot, expected one",
                       label, round, tagged_cycle[round * 100 + NEW_TAG], lost));
        return;
      end

      oldest = drained;
      foreach (holds[place]) begin
        if (holds[place] && taken_round[place] < taken_round[oldest]) oldest = place;
      end
      if (taken_round[oldest] < taken_round[drained]) begin
        fail($sformatf("%s: the free cycle before cycle %0d drained bucket %0d, slot taken in round %0d, ahead of bucket %0d, slot taken in round %0d",
                       label, tagged_cycle[round * 100 + NEW_TAG], FIRST + drained, taken_round[drained],
                       FIRST + oldest, taken_round[oldest]));
      end
      order = {order, $sformatf(" %0d", FIRST + drained)};
      holds[drained] = 0;
      holds[7 + round] = 1;
      taken_round[7 + round] = round;
    end
    $display("BENCH %s: buckets drained%s", label, order);
  endtask

  // every bucket and way filled, merged into and evicted, then a long reset
  task automatic run_fill();
    int order [256];
    fill(0, 255);
    foreach (order[index]) order[index] = index;
    for (int index = 255; index > 0; index--) begin
      int other;
      int keep;
      other = below(index + 1);
      keep = order[index];
      order[index] = order[other];
      order[other] = keep;
    end
    for (int index = 0; index < 256; index++) begin
      for (int way = 0; way < 4; way++) lookup(order[index], way, random_limit(), chance(50));
      if (chance(30)) pause(1 + below(4));
    end
    settle();
    for (int index = 0; index < 256; index++) begin
      for (int way = 0; way < 4; way++) send(2'd3, order[index], way, 1, record_of(120'h0), 24'hFFFFFF);
      if (chance(20)) pause(1);
    end
    settle();
    for (int bucket = 0; bucket < 256; bucket++) require(model.mask_of(bucket) == 4'h0, "bucket left valid after the evictions");
    fill(0, 31);
    reset_pulse(12);
    for (int bucket = 0; bucket < 32; bucket++) miss(bucket);
    settle();
  endtask

  task automatic run_selected();
    case (test_name)
      "random": run_random();
      "buffer": run_buffer();
      "fill": run_fill();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  // start-up
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("latency=%d", latency)) latency = RESPONSE_LATENCY;
    trace = $test$plusargs("trace");
    test_random = {32'h85EBCA6B, seed} ^ 64'h2545F4914F6CDD1D;
    noise_random = test_random ^ 64'h3C6E_F372_FE94_F82B;
    void'(random32());

    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_op = '0;
    req_bucket = '0;
    req_way = '0;
    req_grant = 1'b0;
    req_entry = '0;
    req_limit = '0;
    ft_req_in = '0;
    ft_rsp_in = '0;
    $display("BENCH run %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        watchdog_us = 100.0;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.1f us", watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
      begin
        reset_pulse(8);
        settle();
        run_selected();
        settle();
        $display("BENCH %s: %0d cycles, %0d responses, %0d resets; slots known: %0d hit, %0d unmerged, %0d restart, %0d no grant, %0d inserted, %0d full, %0d busy, %0d swapped, %0d evicted, %0d empty, %0d miss; slots unknown: %0d",
                 test_name, cycle, responses, resets,
                 model.exact_count[BANK_HIT], model.exact_count[BANK_UNMERGED], model.exact_count[BANK_RESTART],
                 model.exact_count[BANK_NO_GRANT], model.exact_count[BANK_INSERTED], model.exact_count[BANK_FULL],
                 model.exact_count[BANK_BUSY], model.exact_count[BANK_SWAPPED], model.exact_count[BANK_EVICTED],
                 model.exact_count[BANK_EMPTY], model.exact_count[BANK_MISS],
                 model.loose_count.sum());
        if (model.errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH %0d errors", model.errors);
          $display("BENCH FAIL");
        end
        $finish;
      end
    join_none
  end

endmodule
