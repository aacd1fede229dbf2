`timescale 1ns/1ps

// Self-checking testbench of bfc_top. Drivers and monitors sit here, the
// runs are in bfc_runs.svh, and bfc_model judges every result and export.
module bfc_tb;
  import bfc_pkg::*;
  import bfc_model::*;

  // clocks and ports
  real          period_ns;
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         rec_valid;
  logic [191:0] rec_data;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         exp_valid;
  logic         exp_ready;
  logic [255:0] exp_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  bfc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .exp_valid      (exp_valid),
    .exp_ready      (exp_ready),
    .exp_data       (exp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  flow_checker model = new();

  string       test_name;
  bit          trace;
  int unsigned seed;
  real         watchdog_us;

  // random numbers
  // Each process draws from its own generator, so a seed gives the same
  // stimulus in every simulator whatever order it runs processes in.
  logic [63:0] test_random;
  logic [63:0] noise_random;
  logic [63:0] ready_random;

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

  function automatic logic [31:0] ready32();
    ready_random = xorshift(ready_random);
    return ready_random[63:32];
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return limit == 0 ? 0 : random32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  // core side state
  longint cycle;
  int     core_high;
  int     core_low;
  bit     core_judged;
  longint core_low_last;
  int     limit_window;

  // A falling reset pin has no stated latency, so outputs are judged from
  // this many edges into a reset.
  localparam int RESET_GRACE = 8;

  localparam int HISTORY = 32;
  bit      history_valid [HISTORY];
  record_t history_record [HISTORY];
  longint  accepted_cycles [$];

  // result statistics
  int      latency_min;
  int      latency_max;
  int      bank_latency [8];
  longint  window_first;
  longint  window_last;
  longint  window_merged;
  longint  phase_status [8];

  // last place that a hit or restart in table reported for each flow
  logic [12:0] last_place [logic [119:0]];

  // results in order, while a run asks for them
  bit          result_logging;
  result_t     result_log [$];

  // latest status of chosen flows, and the cycle at which one of them was
  // last transferred on exp_
  int          watched_status [logic [119:0]];
  longint      watched_export;

  // export checking
  bit           exp_valid_at_negedge;
  bit           exp_held;
  logic [255:0] exp_held_data;

  // stimulus queues
  typedef struct {
    bit      valid;
    record_t record;
  } slot_t;

  slot_t       record_queue [$];
  logic [47:0] stamp_base;

  int ready_mode;
  int ready_percent;
  int ready_burst;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_BURSTS = 3;

  // ring side state
  longint ring_cycle;
  int     ring_high;
  int     ring_low;
  bit     ring_judged;
  longint ring_low_last;
  longint ring_reset_start;

  typedef struct {
    bit         valid;
    logic [7:0] data;
    int         position;
  } ring_byte_t;

  ring_byte_t ring_in_history [64];
  bit         ring_out_history_valid [64];
  logic [7:0] ring_out_history [64];

  // receive side mirror of the frame parser
  int         mirror_position;
  bit         mirror_previous;
  logic [7:0] mirror_frame [7];

  // output side frame collection
  logic [7:0] check_in [7];
  logic [7:0] check_out [7];
  int         check_count;
  bit         check_broken;

  logic [23:0] ring_limit;
  bit          ring_busy;
  longint      flush_requests;
  longint      flushes_since_reset;
  longint      frames_served;
  longint      frames_forwarded;
  longint      frames_cut;

  // checks
  function automatic void fail(string message);
    model.fail(cycle, message);
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition) fail({"coverage: ", message});
  endfunction

  // record driver
  always @(negedge clk) begin
    slot_t slot;
    exp_valid_at_negedge = exp_valid;
    if (record_queue.size() > 0) begin
      slot = record_queue.pop_front();
      rec_valid = slot.valid;
      slot.record.timestamp = stamp_base + 48'(cycle);
      rec_data = slot.valid ? slot.record : {noise32(), noise32(),
                                             noise32(), noise32(),
                                             noise32(), noise32()};
    end else begin
      rec_valid = 1'b0;
      rec_data = {6{noise32()}};
    end
  end

  // collector
  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: exp_ready = 1'b1;
      READY_LOW: exp_ready = 1'b0;
      READY_RANDOM: exp_ready = (ready32() % 100) < ready_percent;
      default: begin
        // congestor: low for a random stretch now and then
        if (ready_burst > 0) begin
          ready_burst--;
          exp_ready = 1'b0;
        end else if ((ready32() % 100) < ready_percent) begin
          ready_burst = ready32() % 200;
          exp_ready = 1'b0;
        end else begin
          exp_ready = 1'b1;
        end
      end
    endcase
  end

  // core monitor
  always @(posedge clk) begin
    record_t record;
    result_t result;
    bit      expected;
    bit      optional;
    bit      merged;
    int      latency;
    cycle++;

    if (rst_n === 1'b1) begin
      core_high = core_high < 1000000 ? core_high + 1 : core_high;
      core_low = 0;
    end else begin
      core_low++;
      core_high = 0;
      core_low_last = cycle;
    end
    if (core_low == RESET_GRACE) begin
      core_judged = 1;
      model.core_reset(cycle);
      flushes_since_reset = 0;
      accepted_cycles.delete();
      exp_held = 0;
    end
    if (core_high == 3) begin
      // the core reloads its settings, with its own reset value meanwhile
      model.limit_allow(LIMIT_RESET, cycle - RESULT_LATENCY, cycle + limit_window);
    end

    history_valid[cycle % HISTORY] = rec_valid === 1'b1 && core_high >= 3;
    history_record[cycle % HISTORY] = rec_data;
    if (history_valid[cycle % HISTORY]) accepted_cycles.push_back(cycle);

    if (core_judged) begin
      expected = cycle > RESULT_LATENCY && history_valid[(cycle - RESULT_LATENCY) % HISTORY];
      optional = core_low_last >= cycle - RESULT_LATENCY;
      if (res_valid !== 1'b0 && res_valid !== 1'b1) begin
        fail("res_valid is unknown");
      end else if (res_valid) begin
        if (accepted_cycles.size() > 0) begin
          latency = int'(cycle - accepted_cycles.pop_front());
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
        if (core_low >= RESET_GRACE) begin
          fail($sformatf("res_valid high %0d edges into a core reset", core_low));
        end else if (!expected) begin
          fail("result with no record 13 cycles earlier");
        end else if ($isunknown(res_data)) begin
          fail($sformatf("res_data unknown: %h", res_data));
        end else begin
          record = history_record[(cycle - RESULT_LATENCY) % HISTORY];
          result = res_data;
          if (trace) $display("TRACE %0d result %s for %s", cycle, result_text(result), entry_text(record_entry(record)));
          merged = model.check_result(record, result, cycle - RESULT_LATENCY);
          if (result.status == STATUS_HIT || result.status == STATUS_RESTART_TABLE) begin
            last_place[record.key] = {result.table_b, result.bank, result.bucket, result.way};
          end
          if (result_logging) result_log.push_back(result);
          if (watched_status.exists(record.key)) watched_status[record.key] = result.status;
          phase_status[result.status]++;
          if (result.status == STATUS_HIT || result.status == STATUS_RESTART_TABLE) begin
            bank_latency[{result.table_b, result.bank}] = latency;
          end
          if (cycle - RESULT_LATENCY >= window_first && cycle - RESULT_LATENCY <= window_last && merged) begin
            window_merged++;
          end
        end
      end else if (expected && !optional) begin
        fail($sformatf("no result for the record of cycle %0d", cycle - RESULT_LATENCY));
        if (accepted_cycles.size() > 0) void'(accepted_cycles.pop_front());
      end else if (expected) begin
        if (accepted_cycles.size() > 0) void'(accepted_cycles.pop_front());
      end

      // export handshake
      if (exp_valid !== 1'b0 && exp_valid !== 1'b1) begin
        fail("exp_valid is unknown");
      end else begin
        if (core_low >= RESET_GRACE && exp_valid) fail($sformatf("exp_valid high %0d edges into a core reset", core_low));
        if (exp_held && core_low == 0) begin
          if (!exp_valid) fail("exp_valid fell before the transfer");
          else if (exp_data !== exp_held_data) fail("exp_data changed before the transfer");
        end
        if (exp_valid !== exp_valid_at_negedge && core_low == 0 && core_high > 3) begin
          fail("exp_valid changed within its cycle after exp_ready was driven");
        end
        if (exp_valid && exp_ready === 1'b1) begin
          if ($isunknown(exp_data)) fail($sformatf("exp_data unknown: %h", exp_data));
          else begin
            if (trace) $display("TRACE %0d export %s", cycle, entry_text(exp_data));
            model.export_seen(exp_data, cycle);
            if (watched_status.exists(exp_data[119:0])) watched_export = cycle;
          end
        end
        exp_held = exp_valid && exp_ready !== 1'b1;
        exp_held_data = exp_data;
      end
    end
    model.tick(cycle, exp_ready === 1'b1);
  end

  // ring monitor
  always @(posedge ring_clk) begin
    ring_byte_t sent;
    ring_byte_t arrived;
    bit         accepted;
    bit         optional;
    ring_cycle++;

    if (ring_rst_n === 1'b1) begin
      ring_high = ring_high < 1000000 ? ring_high + 1 : ring_high;
      ring_low = 0;
    end else begin
      if (ring_low == 0) ring_reset_start = cycle;
      ring_low++;
      ring_high = 0;
      ring_low_last = ring_cycle;
    end
    if (ring_low == RESET_GRACE) begin
      ring_judged = 1;
      ring_limit = LIMIT_RESET;
    end
    if (ring_high == 3) begin
      model.limit_change(LIMIT_RESET, ring_reset_start - RESULT_LATENCY, cycle + limit_window);
    end

    // receive side: frame position and register writes
    accepted = ring_in_valid === 1'b1 && ring_high >= 3;
    arrived.valid = accepted;
    arrived.data = ring_in_data;
    arrived.position = -1;
    if (ring_low > 0) begin
      mirror_previous = 0;
    end else if (accepted) begin
      mirror_position = (mirror_previous && mirror_position < FRAME_BYTES - 1) ? mirror_position + 1 : 0;
      arrived.position = mirror_position;
      mirror_frame[mirror_position] = ring_in_data;
      if (mirror_position == FRAME_BYTES - 1 && mirror_frame[0] == 8'd0 && mirror_frame[1][0]) begin
        serve_write(mirror_frame[2], {mirror_frame[6], mirror_frame[5], mirror_frame[4], mirror_frame[3]});
      end
      mirror_previous = 1;
    end else begin
      mirror_previous = 0;
    end
    ring_in_history[ring_cycle % 64] = arrived;

    // send side: two cycles later
    sent = ring_cycle > RING_DELAY ? ring_in_history[(ring_cycle - RING_DELAY) % 64] : '{0, 8'd0, -1};
    ring_out_history_valid[ring_cycle % 64] = ring_out_valid === 1'b1;
    ring_out_history[ring_cycle % 64] = ring_out_data;
    if (ring_judged) begin
      optional = ring_low_last >= ring_cycle - RING_DELAY - RESET_GRACE;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        fail("ring_out_valid is unknown");
      end else if (ring_low >= RESET_GRACE && ring_out_valid) begin
        fail("ring_out_valid high while the ring is in reset");
      end else if (optional) begin
        check_broken = 1;
      end else begin
        if (ring_out_valid != sent.valid) begin
          fail($sformatf("ring_out_valid is %0d, the byte two ring cycles earlier had valid %0d",
                         ring_out_valid, sent.valid));
          check_broken = 1;
        end
        if (check_count > 0 && (!sent.valid || sent.position == 0)) frame_done(0);
        if (sent.valid) begin
          if (sent.position == 0) begin
            check_count = 0;
            check_broken = 0;
          end
          check_in[sent.position] = sent.data;
          check_out[sent.position] = ring_out_data;
          check_count = sent.position + 1;
          if (sent.position == FRAME_BYTES - 1) frame_done(1);
        end
      end
    end
  end

  // register write taken when byte 6 arrives
  function automatic void serve_write(logic [7:0] address, logic [31:0] data);
    if (address == REG_PKT_LIMIT) begin
      ring_limit = data[23:0];
      model.limit_change(data[23:0], cycle - RESULT_LATENCY, cycle + limit_window);
    end
    if (address == REG_CONTROL && data[0]) begin
      flush_requests++;
      flushes_since_reset++;
      model.flush_requested();
    end
  endfunction

  // Check one frame as it left. A frame cut short is not served, but its
  // bytes leave before the cut is known, so either form of each is taken.
  function automatic void frame_done(bit complete);
    logic [7:0] hop;
    logic [7:0] command;
    logic [7:0] address;
    logic [7:0] served;
    logic [31:0] value;
    bit exact;
    if (check_broken) begin
      check_count = 0;
      return;
    end
    hop = check_in[0];
    command = check_in[1];
    address = check_count > 2 ? check_in[2] : 8'h00;
    exact = !register_known(address) || address == REG_ID || address == REG_PKT_LIMIT;
    value = address == REG_ID ? ID_VALUE : address == REG_PKT_LIMIT ? {8'd0, ring_limit} : 32'd0;
    if (complete) begin
      if (hop == 8'd0) frames_served++;
      else frames_forwarded++;
    end else begin
      frames_cut++;
    end
    for (int position = 0; position < check_count; position++) begin
      served = ring_forward(position, check_in[position], hop, command, address, value);
      if (position == 1 && check_count < 3 && hop == 8'd0) begin
        // address never arrived
        served = check_in[1] | COMMAND_SERVED | (check_out[1] & COMMAND_UNKNOWN);
      end
      if (hop != 8'd0 || position == 0) begin
        if (check_out[position] !== served) begin
          fail($sformatf("ring byte %0d of a frame with hop %0d left as %02h, expected %02h",
                         position, hop, check_out[position], served));
        end
      end else if (complete) begin
        if (check_out[position] !== served && (position < 3 || command[0] || exact)) begin
          fail($sformatf("ring byte %0d of a served frame (command %02h address %02h) left as %02h, expected %02h",
                         position, command, address, check_out[position], served));
        end
      end else if (check_out[position] !== check_in[position] && check_out[position] !== served &&
                   (position < 3 || command[0] || exact)) begin
        fail($sformatf("ring byte %0d of a cut frame left as %02h, expected %02h or %02h",
                       position, check_out[position], check_in[position], served));
      end
    end
    check_count = 0;
  endfunction

  // ring transfers
  // Drives a frame of up to seven bytes and returns what left two cycles
  // behind each byte.
  task automatic ring_transfer(input logic [7:0] frame [7], input int length, output logic [7:0] reply [7]);
    longint first;
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1;
    for (int index = 0; index < length; index++) begin
      @(negedge ring_clk);
      if (index == 0) first = ring_cycle + 1;
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'(noise32());
    while (ring_cycle < first + length + RING_DELAY) @(negedge ring_clk);
    for (int index = 0; index < FRAME_BYTES; index++) begin
      reply[index] = ring_out_history[(first + RING_DELAY + index) % 64];
    end
    ring_busy = 0;
  endtask

  function automatic logic [7:0] command_bits(logic write);
    return {2'b00, 5'(random32()), write};
  endfunction

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] frame [7];
    logic [7:0] reply [7];
    frame[0] = 8'd0;
    frame[1] = command_bits(1'b0);
    frame[2] = address;
    for (int index = 3; index < FRAME_BYTES; index++) frame[index] = 8'(random32());
    ring_transfer(frame, FRAME_BYTES, reply);
    value = {reply[6], reply[5], reply[4], reply[3]};
    if ($isunknown(value)) fail($sformatf("ring read of %02h returned unknown data", address));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [7:0] frame [7];
    logic [7:0] reply [7];
    frame[0] = 8'd0;
    frame[1] = command_bits(1'b1);
    frame[2] = address;
    frame[3] = value[7:0];
    frame[4] = value[15:8];
    frame[5] = value[23:16];
    frame[6] = value[31:24];
    ring_transfer(frame, FRAME_BYTES, reply);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string label);
    logic [31:0] read;
    ring_read(address, read);
    if (read !== value) fail($sformatf("%s: register %02h reads %08h, expected %08h", label, address, read, value));
  endtask

  // record stimulus
  task automatic put(input record_t record);
    while (record_queue.size() >= 16) @(posedge clk);
    record_queue.push_back('{1'b1, record});
  endtask

  task automatic put_idle(input int count);
    slot_t slot;
    slot.valid = 0;
    slot.record = '0;
    for (int index = 0; index < count; index++) begin
      while (record_queue.size() >= 16) @(posedge clk);
      record_queue.push_back(slot);
    end
  endtask

  task automatic drain_records();
    while (record_queue.size() > 0) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_limit_window();
    wait_cycles(limit_window + 8);
  endtask

  function automatic record_t make_record(key_t key, logic [15:0] length, logic [7:0] flags);
    record_t record;
    record.key = key;
    record.length = length;
    record.flags = flags;
    record.timestamp = '0;
    return record;
  endfunction

  // packet sizes of a data-center mix
  function automatic logic [15:0] packet_length();
    int unsigned pick;
    pick = below(100);
    if (pick < 45) return 16'(64 + below(64));
    if (pick < 60) return 16'(576 + below(200));
    return 16'(1400 + below(119));
  endfunction

  function automatic logic [7:0] tcp_flags(key_t key);
    int unsigned pick;
    if (key.protocol != 8'd6) return 8'h00;
    pick = below(100);
    if (pick < 3) return 8'h02;
    if (pick < 6) return 8'h11;
    if (pick < 40) return 8'h18;
    if (pick < 45) return 8'(random32());
    return 8'h10;
  endfunction

  function automatic record_t traffic_record(key_t key);
    return make_record(key, packet_length(), tcp_flags(key));
  endfunction

  logic [31:0] run_salt;

  // A distinct key for each index. The index sits in the low bits of the
  // source address and VRF, and the other fields are mixed from it, so every
  // key bit takes both values in a run. Most flows are TCP or UDP.
  function automatic key_t flow_key(int unsigned index);
    key_t key;
    logic [31:0] mix;
    logic [31:0] more;
    mix = (index ^ run_salt) * 32'h9E3779B1;
    mix = mix ^ (mix >> 15);
    more = (mix ^ 32'h7F4A_7C15) * 32'h85EB_CA6B;
    more = more ^ (more >> 13);
    key.src_addr = {more[31:24], 24'(index)};
    key.dst_addr = {more[23:8], mix[15:0]};
    key.src_port = mix[31:16];
    key.dst_port = mix[16] ? (mix[17] ? 16'd443 : 16'd4791) : {more[7:0], mix[7:0]};
    case (mix[20:18])
      3'd0, 3'd1, 3'd2: key.protocol = 8'd6;
      3'd3, 3'd4: key.protocol = 8'd17;
      3'd5: key.protocol = more[15:8];
      3'd6: key.protocol = more[16] ? 8'd132 : 8'd47;
      default: key.protocol = more[16] ? 8'd50 : 8'd58;
    endcase
    key.vrf = {more[7:0] ^ mix[27:20], run_salt[7:0] ^ 8'(index >> 24)};
    return key;
  endfunction

  longint fresh_count;

  function automatic key_t fresh_key();
    fresh_count++;
    return flow_key(32'h00C0_0000 + 32'(fresh_count));
  endfunction

  // Keys with given table A and table B hashes. Piece 1 fixes hash A and a
  // search over piece 0 meets hash B. Rotation keeps the parity of each
  // piece, so the two hashes of a key always have equal parity, and bit 0 of
  // target_b is adjusted to match.
  function automatic key_t key_with_hashes(logic [9:0] target_a, logic [9:0] target_b);
    key_t key;
    logic [119:0] bits;
    logic [9:0] rest;
    if (^target_a != ^target_b) target_b[0] = ~target_b[0];
    for (int attempt = 0; attempt < 256; attempt++) begin
      key = flow_key(32'h00A0_0000 + 32'(random32() & 32'h000F_FFFF));
      bits = key;
      for (int piece0 = 0; piece0 < 1024; piece0++) begin
        bits[9:0] = 10'(piece0);
        rest = 10'd0;
        for (int chunk = 0; chunk < 12; chunk++) begin
          if (chunk != 1) rest = rest ^ bits[chunk * 10 +: 10];
        end
        bits[19:10] = rest ^ target_a;
        if (hash_b(key_t'(bits)) == target_b) begin
          key = bits;
          return key;
        end
      end
    end
    fail($sformatf("no key found with hashes %03h and %03h", target_a, target_b));
    return key;
  endfunction

  // keys whose two lookups go to given banks
  function automatic key_t key_in_banks(logic [1:0] bank_a, logic [1:0] bank_b);
    key_t key;
    logic [9:0] hash_a_value;
    logic [9:0] hash_b_value;
    forever begin
      key = fresh_key();
      hash_a_value = hash_a(key);
      hash_b_value = hash_b(key);
      if (hash_a_value[9:8] == bank_a && hash_b_value[9:8] == bank_b) return key;
    end
  endfunction

  // distinct keys, either given or fresh
  function automatic bit key_listed(key_t key, key_t keys [$]);
    foreach (keys[index]) if (keys[index] == key) return 1;
    return 0;
  endfunction

  task automatic hash_family(input logic [9:0] target_a, input logic [9:0] target_b, input int count,
                             ref key_t keys [$]);
    key_t key;
    while (keys.size() < count) begin
      key = key_with_hashes(target_a, target_b);
      if (!key_listed(key, keys)) keys.push_back(key);
    end
  endtask

  // resets at exactly their minimum length
  task automatic core_reset_pulse();
    longint first_cycle;
    longint first_ring;
    @(negedge clk);
    rst_n = 1'b0;
    first_cycle = cycle;
    first_ring = ring_cycle;
    while (cycle - first_cycle < 64 || ring_cycle - first_ring < 6) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    longint first_cycle;
    longint first_ring;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    first_cycle = cycle;
    first_ring = ring_cycle;
    while (cycle - first_cycle < 64 || ring_cycle - first_ring < 16) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (core_high < 3) @(negedge clk);
  endtask

  task automatic wait_ring_ready();
    while (ring_high < 3) @(negedge ring_clk);
  endtask

  // quiet state and exact counters
  task automatic settle();
    int quiet;
    int saved_mode;
    drain_records();
    saved_mode = ready_mode;
    ready_mode = READY_HIGH;
    if (flushes_since_reset > 0) wait_flush_end("settle");
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      quiet = exp_valid === 1'b1 ? 0 : quiet + 1;
    end
    // counters are exact a microsecond after the last event
    wait_cycles(int'(1300.0 / period_ns) + 1);
    model.match_all();
    ready_mode = saved_mode;
  endtask

  logic [31:0] counter_value [16];

  task automatic read_counters();
    for (int index = 0; index < 16; index++) begin
      ring_read(REG_RECORDS + 8'(index), counter_value[index]);
    end
  endtask

  function automatic void expect_count(int index, longint value, string name);
    if (counter_value[index] !== 32'(value)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, counter_value[index], 32'(value)));
    end
  endfunction

  // Checks after settle(). With flushed set, a full flush ran since the
  // core's reset and nothing was held when it ended.
  task automatic check_counters(input bit flushed, input string label);
    longint owed;
    longint ended;
    logic [31:0] value;
    read_counters();
    owed = model.lives_owed();
    if (owed != 0) fail($sformatf("%s: %0d ended lives not exported after the export FIFO drained", label, owed));
    model.close_interval(counter_value[10], counter_value[11], cycle, label);
    expect_count(0, model.records, "RECORDS");
    expect_count(1, model.status_count[STATUS_HIT], "HITS");
    expect_count(2, model.status_count[STATUS_TRANSIT], "TRANSITS");
    expect_count(3, model.status_count[STATUS_NEW], "NEW_FLOWS");
    expect_count(4, model.restarts(), "RESTARTS");
    expect_count(5, model.status_count[STATUS_UNMERGED_BUFFER], "UNMERGED_BUF");
    if (counter_value[6] + counter_value[7] !== 32'(model.status_count[STATUS_UNMERGED_QUEUE])) begin
      fail($sformatf("UNMERGED_QUEUE %0d and UNMERGED_FLUSH %0d do not add up to %0d results with status 6",
                     counter_value[6], counter_value[7], model.status_count[STATUS_UNMERGED_QUEUE]));
    end
    expect_count(8, model.status_count[STATUS_UNMERGED_LIMIT], "UNMERGED_LIMIT");
    expect_count(12, model.restarts(), "SAT_EXPORTS");
    expect_count(14, model.singles_owed(), "EXPORT_DROPS");
    expect_count(15, model.exports, "EXPORTS");
    ended = model.life_exports - model.restarts();
    if (counter_value[11] + counter_value[13] !== 32'(ended)) begin
      fail($sformatf("WALK_EXPORTS %0d and FLUSH_EXPORTS %0d do not add up to %0d exported lives",
                     counter_value[11], counter_value[13], ended));
    end
    if (longint'(counter_value[9]) > longint'(counter_value[3]) + longint'(counter_value[10])) begin
      fail($sformatf("INSERTS %0d above NEW_FLOWS %0d plus KICKS %0d",
                     counter_value[9], counter_value[3], counter_value[10]));
    end
    if (flushed) begin
      if (counter_value[3] !== counter_value[11] + counter_value[13]) begin
        fail($sformatf("after a full flush NEW_FLOWS %0d differs from WALK_EXPORTS %0d plus FLUSH_EXPORTS %0d",
                       counter_value[3], counter_value[11], counter_value[13]));
      end
    end else if (flushes_since_reset == 0) begin
      if (counter_value[3] !== counter_value[9] + counter_value[11]) begin
        fail($sformatf("inserts not complete: NEW_FLOWS %0d, INSERTS %0d, WALK_EXPORTS %0d",
                       counter_value[3], counter_value[9], counter_value[11]));
      end
      if (counter_value[13] !== 32'd0 || counter_value[7] !== 32'd0) fail("flush counters moved without a flush");
    end
    ring_read(REG_STATUS, value);
    if (value !== 32'd0) fail($sformatf("%s: STATUS reads %08h while idle", label, value));
    expect_register(REG_PKT_LIMIT, {8'd0, ring_limit}, label);
    $display("BENCH %s: records %0d hits %0d transits %0d new %0d restarts %0d unmerged %0d/%0d/%0d/%0d inserts %0d kicks %0d walk %0d sat %0d flush %0d drops %0d exports %0d",
             label, counter_value[0], counter_value[1], counter_value[2], counter_value[3], counter_value[4],
             counter_value[5], counter_value[6], counter_value[7], counter_value[8], counter_value[9],
             counter_value[10], counter_value[11], counter_value[12], counter_value[13], counter_value[14],
             counter_value[15]);
  endtask

  // flush and wait for CONTROL to read 0
  task automatic flush(input string label);
    ring_write(REG_CONTROL, 32'd1);
    wait_flush_end(label);
  endtask

  task automatic wait_flush_end(input string label);
    logic [31:0] value;
    longint started;
    started = cycle;
    do begin
      wait_ring(8);
      ring_read(REG_CONTROL, value);
      if (cycle - started > 60000) begin
        fail({label, ": flush did not end"});
        break;
      end
    end while (value[0] === 1'b1);
    if (value !== 32'd0) fail($sformatf("%s: CONTROL reads %08h after the flush", label, value));
  endtask

  // full flush, then every life must have left
  task automatic flush_and_check(input string label);
    flush(label);
    settle();
    model.check_empty(cycle);
    model.check_conservation(cycle, label);
    check_counters(1, label);
  endtask

  task automatic clear_phase();
    foreach (phase_status[index]) phase_status[index] = 0;
  endtask

  task automatic set_limit(input logic [23:0] value);
    ring_write(REG_PKT_LIMIT, {8'd0, value});
    wait_limit_window();
  endtask

  `include "bfc_runs.svh"

  // start
  initial begin
    real ring_phase;
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    test_random = {32'h9E3779B9, seed} ^ 64'h5851F42D4C957F2D;
    noise_random = test_random ^ 64'hA5A5_5A5A_0F0F_F0F0;
    ready_random = test_random ^ 64'h1234_5678_9ABC_DEF1;
    void'(random32());
    run_salt = random32();
    stamp_base = {random32(), 16'h0000};
    limit_window = int'((32.0 * 4.0 + 16.0) / period_ns) + RESULT_LATENCY + 8;
    latency_min = 1000;
    latency_max = 0;
    foreach (bank_latency[index]) bank_latency[index] = -1;
    window_first = 64'h7FFF_FFFF_FFFF_FFFF;
    window_last = 0;
    ring_limit = LIMIT_RESET;
    core_low_last = -1000;
    ring_low_last = -1000;

    // both resets asserted from the random start state
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rec_valid = 1'b0;
    rec_data = '0;
    exp_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    scan_en = 1'b0;
    scan_in = '0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ring_phase = 0.1 + real'(random32() % 3900) / 1000.0;
    $display("BENCH run %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          #2.0;
          ring_clk = ~ring_clk;
        end
      end
      begin
        watchdog_us = 200.0;
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.1f us", watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
      begin
        fork
          begin
            while (cycle < 64 || ring_cycle < 6) @(negedge clk);
            rst_n = 1'b1;
          end
          begin
            while (cycle < 64 || ring_cycle < 16) @(negedge ring_clk);
            ring_rst_n = 1'b1;
          end
        join
        wait_core_ready();
        wait_ring_ready();
        run_selected();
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
