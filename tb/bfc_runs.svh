// Runs of the bfc_top testbench, one per +test= value

  // Zipf-like draw over a set of flows, with packet trains
  int unsigned zipf_bound [$];
  int unsigned zipf_total;
  int unsigned last_flow;

  task automatic zipf_setup(input int unsigned flows);
    real weight;
    real sum;
    zipf_bound.delete();
    sum = 0.0;
    for (int index = 0; index < flows; index++) sum += 1.0 / real'(index + 1);
    zipf_total = 0;
    for (int index = 0; index < flows; index++) begin
      weight = 1.0 / real'(index + 1);
      zipf_total += int'(weight / sum * 1.0e6) + 1;
      zipf_bound.push_back(zipf_total);
    end
  endtask

  function automatic int unsigned zipf_draw();
    int unsigned pick;
    int low;
    int high;
    int middle;
    pick = below(zipf_total);
    low = 0;
    high = zipf_bound.size() - 1;
    while (low < high) begin
      middle = (low + high) / 2;
      if (zipf_bound[middle] > pick) high = middle;
      else low = middle + 1;
    end
    return low;
  endfunction

  function automatic int unsigned traffic_flow(int unsigned train_percent);
    if (!chance(train_percent)) last_flow = zipf_draw();
    return last_flow;
  endfunction

  // flows that the model holds, in random order
  task automatic held_keys(input key_t keys [$], ref key_t held [$]);
    key_t swap;
    int unsigned other;
    held.delete();
    foreach (keys[index]) begin
      if (model.flows.exists(keys[index]) && model.flows[keys[index]].held) held.push_back(keys[index]);
    end
    for (int index = held.size() - 1; index > 0; index--) begin
      other = below(index + 1);
      swap = held[index];
      held[index] = held[other];
      held[other] = swap;
    end
  endtask

  // Second part of the workload: a nearly full table, so that every bank,
  // bucket and way of both tables holds flows, walks run in every bank and
  // every bank's buffer fills.
  task automatic fill_table();
    key_t keys [$];
    key_t held [$];
    key_t hot [$];
    logic [12:0] place;
    int fill;

    // Fill. New flows come more slowly as the table fills and walks grow
    // longer, with records of known flows in between.
    fill = 7600;
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    while (keys.size() < fill) begin
      keys.push_back(fresh_key());
      put(traffic_record(keys[keys.size() - 1]));
      repeat (1 + keys.size() * 6 / fill) put(traffic_record(keys[below(keys.size())]));
    end
    settle();
    check_counters(0, "fill");
    require(counter_value[10] >= 200, "victims displaced while the table fills");

    // every held flow once, back to back, with no new flow: nothing may move
    last_place.delete();
    held_keys(keys, held);
    foreach (held[index]) put(traffic_record(held[index]));
    settle();
    check_counters(0, "every flow");
    for (int bank = 0; bank < 8; bank++) begin
      for (int way = 0; way < 4; way++) begin
        int count;
        count = 0;
        foreach (last_place[key]) if (last_place[key][12:10] == 3'(bank) && last_place[key][1:0] == 2'(way)) count++;
        require(count >= 64, $sformatf("flows in way %0d of bank %0d of table %0d", way, bank % 4, bank / 4));
      end
    end

    // Each bank in turn is read in every cycle by flows that it holds, so
    // its buffer fills, and then with gaps, so it drains between reads.
    for (int bank = 0; bank < 8; bank++) begin
      hot.delete();
      foreach (last_place[key]) begin
        place = last_place[key];
        if (place[12:10] == 3'(bank) && hot.size() < 24) hot.push_back(key_t'(key));
      end

      // After an idle stretch all eight slots are free. Eight flows at
      // different places of the bank merge back to back, and the ninth and
      // tenth find no slot, because the bank is read in every cycle and so
      // cannot drain.
      put_idle(16);
      drain_records();
      result_log.delete();
      result_logging = 1;
      for (int index = 0; index < 10; index++) put(traffic_record(hot[index]));
      drain_records();
      wait_cycles(RESULT_LATENCY + 2);
      result_logging = 0;
      if (result_log.size() != 10) fail($sformatf("%0d results for ten records", result_log.size()));
      foreach (result_log[index]) begin
        if (result_log[index].status != (index < 8 ? STATUS_HIT : STATUS_UNMERGED_BUFFER)) begin
          fail($sformatf("record %0d of ten to bank %0d of table %0d after an idle stretch got status %0d",
                         index + 1, bank % 4, bank / 4, result_log[index].status));
        end
      end

      clear_phase();
      for (int step = 0; step < 72; step++) put(traffic_record(hot[step % hot.size()]));
      for (int step = 0; step < 96; step++) begin
        put(traffic_record(hot[below(hot.size())]));
        put_idle(below(3));
      end
      put_idle(24);
      drain_records();
      wait_cycles(RESULT_LATENCY + 2);
      require(phase_status[STATUS_UNMERGED_BUFFER] >= 1,
              $sformatf("a full buffer in bank %0d of table %0d", bank % 4, bank / 4));
    end
    settle();
    check_counters(0, "hot banks");

    // Near-maximum lengths on the way-2 flow of each bank, so the byte counts
    // written back to the macros pass 2**27.
    hot.delete();
    for (int bank = 0; bank < 8; bank++) begin
      foreach (last_place[key]) begin
        place = last_place[key];
        if (place[12:10] == 3'(bank) && place[1:0] == 2'd2) begin
          hot.push_back(key_t'(key));
          break;
        end
      end
    end
    for (int step = 0; step < 2200 * hot.size(); step++) begin
      put(make_record(hot[step % hot.size()], 16'(60000 + below(5536)), 8'h10));
    end
    settle();
    check_counters(0, "long packets");

    // every held flow again under a limit that restarts each entry in place
    set_limit(24'd2);
    held_keys(keys, held);
    foreach (held[index]) begin
      put(traffic_record(held[index]));
      if (index % 2) put_idle(1);
    end
    drain_records();
    set_limit(LIMIT_RESET);
    settle();
    check_counters(0, "restarts");

    // A flush while held flows keep arriving. Each merges until its entry is
    // evicted, so EVICTs also meet ways whose buffer slots are still dirty.
    held_keys(keys, held);
    fork
      flush("table");
      for (int step = 0; step < 4000; step++) put(traffic_record(held[below(held.size())]));
    join
    settle();
    model.check_empty(cycle);
    model.check_conservation(cycle, "table");
    check_counters(1, "table");
  endtask

  // run 1: sustained workload
  task automatic run_workload();
    int unsigned flows;
    int warmup;
    int window;
    flows = 2500;
    warmup = 4000;
    window = 20000;
    zipf_setup(flows);
    ready_mode = READY_RANDOM;
    ready_percent = 97;
    for (int step = 0; step < warmup + window; step++) begin
      if (step == warmup) begin
        // the window is the records that the driver applies from here on
        drain_records();
        window_first = cycle + 1;
        window_last = cycle + window;
      end
      put(traffic_record(flow_key(traffic_flow(30))));
    end
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    $display("FIGURE records_per_cycle %0.4f", real'(window_merged) / real'(window));
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_latency[bank] >= 0 && bank_latency[bank] != RESULT_LATENCY) begin
        fail($sformatf("latency %0d in bank %0d of table %0d", bank_latency[bank], bank % 4, bank / 4));
      end
      require(bank_latency[bank] >= 0, $sformatf("a hit in bank %0d of table %0d", bank % 4, bank / 4));
    end
    if (latency_min != latency_max) fail($sformatf("latency ranges from %0d to %0d", latency_min, latency_max));
    $display("FIGURE latency_cycles %0d", latency_max);
    ready_mode = READY_HIGH;
    settle();
    check_counters(0, "workload");
    flush_and_check("workload");
    fill_table();
  endtask

  // run 2: back-to-back and new flows
  task automatic run_flows();
    key_t key;
    key_t behind [$];
    key_t first;
    key_t second;
    key_t third;
    key_t keys [$];

    // one new flow every cycle stays in the insert queue
    clear_phase();
    first = fresh_key();
    for (int index = 0; index < 200; index++) put(traffic_record(first));
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    require(phase_status[STATUS_TRANSIT] >= 150, "same new flow every cycle merges in transit");
    put_idle(40);
    for (int index = 0; index < 100; index++) put(traffic_record(first));
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    require(phase_status[STATUS_HIT] >= 50, "the flow hits once inserted");

    // An active flow that cannot leave the insert queue must not hold back
    // the new flows behind it.
    clear_phase();
    key = fresh_key();
    for (int step = 0; step < 400; step++) begin
      if (step % 10 == 5) begin
        behind.push_back(fresh_key());
        put(traffic_record(behind[behind.size() - 1]));
      end else if (step % 2 == 0) begin
        put(traffic_record(key));
      end else begin
        put_idle(1);
      end
    end
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    if (phase_status[STATUS_UNMERGED_QUEUE] != 0) begin
      fail($sformatf("insert queue stopped behind an active flow: %0d of %0d new flows with status 6",
                     phase_status[STATUS_UNMERGED_QUEUE], behind.size()));
    end
    put_idle(40);
    clear_phase();
    foreach (behind[index]) put(traffic_record(behind[index]));
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    require(phase_status[STATUS_HIT] == longint'(behind.size()), "flows behind an active queue entry inserted");

    // two and three keys alternating
    clear_phase();
    second = fresh_key();
    third = fresh_key();
    for (int index = 0; index < 200; index++) put(traffic_record(index % 2 ? second : third));
    put_idle(40);
    for (int index = 0; index < 200; index++) put(traffic_record(index % 2 ? second : third));
    for (int index = 0; index < 300; index++) begin
      case (below(3))
        0: put(traffic_record(first));
        1: put(traffic_record(second));
        default: put(traffic_record(third));
      endcase
    end

    // a new flow every cycle
    for (int index = 0; index < 300; index++) begin
      keys.push_back(fresh_key());
      put(traffic_record(keys[index]));
    end
    put_idle(50);
    for (int index = 0; index < 300; index++) put(traffic_record(keys[index]));

    // new flows repeating one to four times in a row, mixed with known ones
    for (int index = 0; index < 400; index++) begin
      key_t key;
      key = chance(50) ? fresh_key() : keys[below(keys.size())];
      keys.push_back(key);
      repeat (1 + below(4)) put(traffic_record(key));
    end

    // one flow at every spacing from 1 to 24 cycles
    for (int gap = 1; gap <= 24; gap++) begin
      key_t key;
      key = fresh_key();
      for (int index = 0; index < 6; index++) begin
        put(traffic_record(key));
        put_idle(gap - 1);
      end
    end
    settle();
    check_counters(0, "flows");
    flush_and_check("flows");
  endtask

  // The walk's last carried entry waits for FIFO space, and must get it while
  // records of held flows restart their entries at limit 1 in every cycle.
  // The newcomer meets a full pair, and the collector stalls for 100 cycles
  // from its record on, so the FIFO is full when the eighth kick is made. The
  // entry should leave about 20 cycles after exp_ready rises.
  task automatic walk_under_restarts();
    key_t family [$];
    key_t hot [$];
    logic [9:0] bucket_a;
    logic [9:0] bucket_b;
    logic [31:0] kicks_start;
    logic [31:0] walk_exports_start;
    logic [31:0] kicks_now;
    logic [31:0] walk_exports_now;
    longint risen;
    longint left;
    int bound;
    bit due;
    bit stop;

    bound = 60;
    do begin
      bucket_a = 10'(random32());
    end while (model.bucket_held[bucket_a] != 0);
    bucket_b = 10'(random32());
    hash_family(bucket_a, bucket_b, 9, family);
    for (int index = 0; index < 8; index++) begin
      put(traffic_record(family[index]));
      put_idle(30);
    end
    for (int index = 0; index < 300; index++) begin
      hot.push_back(fresh_key());
      put(traffic_record(hot[index]));
      put_idle(1);
    end
    put_idle(300);
    set_limit(24'd1);
    settle();
    ring_read(REG_KICKS, kicks_start);
    ring_read(REG_WALK_EXPORTS, walk_exports_start);
    watched_status.delete();
    foreach (family[index]) watched_status[family[index]] = -1;
    watched_export = -1;

    due = 0;
    stop = 0;
    fork
      while (!stop) begin
        if (due) begin
          put(traffic_record(family[8]));
          due = 0;
        end else begin
          put(traffic_record(hot[below(300)]));
        end
      end
      begin
        wait_cycles(200);
        due = 1;
        do @(posedge clk); while (!(rec_valid === 1'b1 && rec_data[119:0] == family[8]));
        ready_mode = READY_LOW;
        wait_cycles(100);
        ready_mode = READY_HIGH;
        risen = cycle;
        while (watched_export < 0 && cycle - risen < bound) @(posedge clk);
        left = watched_export;
        if (left < 0) begin
          ring_read(REG_KICKS, kicks_now);
          ring_read(REG_WALK_EXPORTS, walk_exports_now);
        end
        stop = 1;
      end
    join
    watched_status.delete();

    if (left < 0) begin
      fail($sformatf("walk under restarts: the walk's entry did not leave within %0d cycles after exp_ready rose (KICKS moved by %0d, WALK_EXPORTS by %0d)",
                     bound, kicks_now - kicks_start, walk_exports_now - walk_exports_start));
    end else begin
      $display("BENCH walk under restarts: the walk's entry left at cycle %0d, %0d cycles after exp_ready rose",
               left, left - risen);
    end
    set_limit(LIMIT_RESET);
    settle();
    check_counters(0, "walk under restarts");
    $display("BENCH walk under restarts: KICKS moved by %0d, WALK_EXPORTS by %0d",
             counter_value[10] - kicks_start, counter_value[11] - walk_exports_start);
    if (counter_value[10] - kicks_start < 32'd8 || counter_value[11] == walk_exports_start) begin
      fail("walk under restarts: expected a walk of eight kicks and its export");
    end
  endtask

  // run 3: cuckoo walks and the hold bound
  task automatic run_walks();
    key_t family [$];
    key_t cluster [$];
    key_t residents [$];
    key_t others [$];
    logic [9:0] bucket_a;
    logic [9:0] bucket_b;

    // a pair of buckets that ping-pong: every walk reaches eight kicks
    bucket_a = 10'(random32());
    bucket_b = 10'(random32());
    hash_family(bucket_a, bucket_b, 20, family);
    for (int index = 0; index < 8; index++) begin
      put(traffic_record(family[index]));
      put_idle(30);
    end
    for (int index = 8; index < 20; index++) begin
      put(traffic_record(family[index]));
      put_idle(150);
    end
    // every flow of the family again, each once or in a train
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 20; index++) begin
        repeat (1 + below(3)) put(traffic_record(family[below(20)]));
        put_idle(below(12));
      end
    end
    settle();
    check_counters(0, "walks");
    require(counter_value[10] >= 8, "a walk of eight kicks");
    require(counter_value[11] >= 1, "a walk export");

    // a small cluster of buckets, far more flows than ways
    clear_phase();
    for (int index = 0; index < 48; index++) begin
      cluster.push_back(key_with_hashes({bucket_a[9:2], 2'(below(2))} ^ 10'h155,
                                        {bucket_b[9:2], 2'(below(2))} ^ 10'h0AA));
    end
    for (int step = 0; step < 2500; step++) begin
      if (chance(70)) put(traffic_record(cluster[below(cluster.size())]));
      else put_idle(1);
    end
    settle();
    check_counters(0, "cluster");

    // Hold bound: the residents of a full pair are each active every four
    // cycles, so any victim is active. New flows behind the walk must still
    // get in.
    clear_phase();
    bucket_a = bucket_a ^ 10'h2C3;
    bucket_b = bucket_b ^ 10'h1D9;
    hash_family(bucket_a, bucket_b, 14, residents);
    for (int index = 0; index < 8; index++) begin
      put(traffic_record(residents[index]));
      put_idle(30);
    end
    wait_cycles(100);
    // Each table A resident has a record every six cycles, so one of its
    // lookups is always in flight, and two idle slots let the walk's SWAP and
    // the buffer drains in. Only two flows join the full pair, because an
    // active victim may stay in the insert queue.
    for (int step = 0; step < 3000; step++) begin
      if (step % 6 < 4) begin
        put(traffic_record(residents[step % 6]));
      end else if (step == 148 || step == 1504) begin
        put(traffic_record(residents[step < 1000 ? 8 : 9]));
      end else if (step % 6 == 4 && step / 6 % 4 == 0) begin
        others.push_back(fresh_key());
        put(traffic_record(others[others.size() - 1]));
      end else begin
        put_idle(1);
      end
    end
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    require(phase_status[STATUS_TRANSIT] >= 20, "an active victim merging in transit");
    if (phase_status[STATUS_UNMERGED_QUEUE] != 0) begin
      fail($sformatf("insert queue stopped draining behind an active victim: %0d records with status 6",
                     phase_status[STATUS_UNMERGED_QUEUE]));
    end
    clear_phase();
    foreach (others[index]) put(traffic_record(others[index]));
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    require(phase_status[STATUS_HIT] >= longint'(others.size()) - 2, "new flows behind the walk were inserted");
    settle();
    check_counters(0, "hold");
    require(counter_value[10] >= 1, "kicks behind an active victim");
    walk_under_restarts();
    flush_and_check("walks");
  endtask

  // run 4: full write buffer, full insert queue and saturation
  task automatic run_limits();
    key_t hot [$];
    key_t family [$];
    key_t saturating [$];
    key_t key;

    // each bank pair in turn read every cycle, so its buffer can never drain
    for (int bank = 0; bank < 4; bank++) begin
      key_t pair [$];
      clear_phase();
      for (int index = 0; index < 24; index++) begin
        pair.push_back(key_in_banks(2'(bank), 2'(bank)));
        put(traffic_record(pair[index]));
        put_idle(20);
      end
      for (int step = 0; step < 300; step++) put(traffic_record(pair[step % 24]));
      drain_records();
      wait_cycles(RESULT_LATENCY + 2);
      require(phase_status[STATUS_UNMERGED_BUFFER] >= 1, $sformatf("status 5 with bank %0d read every cycle", bank));
      if (bank == 1) hot = pair;
    end
    settle();
    check_counters(0, "buffer");

    // the hot pair hit every other cycle while inserts target it, then
    // traffic stops and every insert must complete
    for (int step = 0; step < 1500; step++) begin
      if (step % 2) put(traffic_record(hot[below(24)]));
      else if (step % 6 == 0) put(traffic_record(key_in_banks(2'd1, 2'd1)));
      else put(traffic_record(key_in_banks(2'd2, 2'd0)));
    end
    settle();
    check_counters(0, "busy retries");

    // new flows into a full pair back to back
    clear_phase();
    hash_family(10'(random32()), 10'(random32()), 48, family);
    for (int index = 0; index < 8; index++) begin
      put(traffic_record(family[index]));
      put_idle(30);
    end
    for (int index = 8; index < 48; index++) put(traffic_record(family[index]));
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    require(phase_status[STATUS_UNMERGED_QUEUE] >= 1, "status 6 with a full insert queue");
    settle();
    check_counters(0, "queue");

    // small packet limit: restarts in the table and in transit
    clear_phase();
    set_limit(24'd3);
    for (int index = 0; index < 16; index++) begin
      saturating.push_back(fresh_key());
      put(traffic_record(saturating[index]));
      put_idle(20);
    end
    for (int step = 0; step < 400; step++) put(traffic_record(saturating[below(16)]));
    key = fresh_key();
    for (int step = 0; step < 20; step++) put(traffic_record(key));
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    require(phase_status[STATUS_RESTART_TABLE] >= 1, "status 3");
    require(phase_status[STATUS_RESTART_TRANSIT] >= 1, "status 4");

    // the limit reached while the collector holds exp_ready low
    clear_phase();
    ready_mode = READY_LOW;
    for (int step = 0; step < 600; step++) put(traffic_record(saturating[below(16)]));
    drain_records();
    wait_cycles(200);
    require(phase_status[STATUS_UNMERGED_LIMIT] >= 1, "status 7 with exp_ready low");
    ready_mode = READY_HIGH;
    settle();
    check_counters(0, "saturation");

    // limit 0 restarts every later record
    clear_phase();
    set_limit(24'd0);
    for (int step = 0; step < 200; step++) put(traffic_record(saturating[below(4)]));
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    require(phase_status[STATUS_HIT] + phase_status[STATUS_TRANSIT] == 0, "no merge under limit 0");
    set_limit(LIMIT_RESET);
    settle();
    check_counters(0, "limit 0");
    flush_and_check("limits");
  endtask

  // run 5: export backpressure and drops
  task automatic run_backpressure();
    zipf_setup(600);
    set_limit(24'd12);
    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: begin
          ready_mode = READY_RANDOM;
          ready_percent = 50;
        end
        1: begin
          ready_mode = READY_BURSTS;
          ready_percent = 2;
        end
        2: begin
          ready_mode = READY_LOW;
        end
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = 10;
        end
      endcase
      for (int step = 0; step < 2500; step++) begin
        if (chance(85)) put(traffic_record(flow_key(traffic_flow(40))));
        else put_idle(1);
      end
      settle();
      check_counters(0, $sformatf("backpressure %0d", phase));
    end
    require(counter_value[14] > 0, "drops counted in EXPORT_DROPS");

    // Restarts in transit while the FIFO is nearly full, mixed with records
    // exported alone that are dropped. A restart has its entry reserved, so
    // it never adds to EXPORT_DROPS.
    clear_phase();
    set_limit(24'd2);
    ready_mode = READY_RANDOM;
    ready_percent = 15;
    for (int round = 0; round < 300; round++) begin
      key_t key;
      key = fresh_key();
      repeat (3 + below(4)) put(traffic_record(key));
      put(traffic_record(flow_key(traffic_flow(40))));
    end
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    require(phase_status[STATUS_RESTART_TRANSIT] >= 50, "restarts in transit under backpressure");
    set_limit(24'd12);
    settle();
    check_counters(0, "transit restarts");
    ready_mode = READY_BURSTS;
    ready_percent = 3;
    flush_and_check("backpressure");
  endtask

  // Polls FLUSH until it reads 0 or more than limit cycles have passed since
  // started. ended is the cycle of the read that saw 0, or -1.
  task automatic flush_end_within(input longint started, input int limit, output longint ended);
    logic [31:0] value;
    ended = -1;
    while (cycle - started <= limit) begin
      wait_ring(8);
      ring_read(REG_CONTROL, value);
      if (value[0] === 1'b0) begin
        ended = cycle;
        break;
      end
    end
  endtask

  // Closes a flush that met traffic. Flows that arrived after its end may be
  // held, but nothing held before the request.
  task automatic flush_traffic_end(input string label, input longint requested, input longint ended,
                                   input int limit, input logic [31:0] drops_before);
    if (ended < 0) begin
      fail($sformatf("%s: FLUSH still reads 1 %0d cycles after the request", label, limit));
      wait_flush_end(label);
    end else begin
      $display("BENCH %s: FLUSH read 0 at cycle %0d, %0d cycles after the request", label, ended,
               ended - requested);
    end
    settle();
    void'(model.held_since_before(requested, 1));
    model.check_conservation(cycle, label);
    check_counters(0, label);
    $display("BENCH %s: %0d exports dropped", label, counter_value[14] - drops_before);
    if (counter_value[14] == drops_before) begin
      fail($sformatf("%s: no record exported alone was dropped while flush exports waited", label));
    end
  endtask

  // A flush must end while a record exported alone arrives in every cycle.
  // The records are of flows that the block does not hold, so each gets
  // status 6 and may be dropped, and the flush exports, which wait for FIFO
  // space, must still get it. Such a flush takes about 11,000 cycles, and
  // 20,000 bound it.
  task automatic flush_under_singles();
    key_t held [$];
    key_t others [$];
    longint requested;
    longint ended;
    logic [31:0] drops_before;
    int step;
    bit stop;

    for (int index = 0; index < 200; index++) begin
      held.push_back(fresh_key());
      put(traffic_record(held[index]));
      put_idle(1);
    end
    for (int index = 0; index < 400; index++) others.push_back(fresh_key());
    put_idle(300);
    drain_records();
    ring_read(REG_EXPORT_DROPS, drops_before);
    ring_write(REG_CONTROL, 32'd1);
    requested = cycle;
    wait_ring(40);
    step = 0;
    stop = 0;
    fork
      while (!stop) begin
        put(traffic_record(others[step % 400]));
        step++;
      end
      begin
        flush_end_within(requested, 20000, ended);
        stop = 1;
      end
    join
    flush_traffic_end("flush under new flows", requested, ended, 20000, drops_before);
  endtask

  // The same with records of held flows in every cycle at limit 1, so each
  // restarts its entry and holds a FIFO entry for the old one until the flush
  // evicts it.
  task automatic flush_under_restarts();
    key_t held [$];
    longint requested;
    longint ended;
    logic [31:0] drops_before;
    bit stop;

    for (int index = 0; index < 300; index++) begin
      held.push_back(fresh_key());
      put(traffic_record(held[index]));
      put_idle(1);
    end
    put_idle(300);
    drain_records();
    ring_read(REG_EXPORT_DROPS, drops_before);
    set_limit(24'd1);
    stop = 0;
    fork
      while (!stop) put(traffic_record(held[below(300)]));
      begin
        wait_cycles(1000);
        ring_write(REG_CONTROL, 32'd1);
        requested = cycle;
        flush_end_within(requested, 20000, ended);
        stop = 1;
      end
    join
    set_limit(LIMIT_RESET);
    flush_traffic_end("flush under restarts", requested, ended, 20000, drops_before);
  endtask

  // run 6: flush
  task automatic run_flush();
    key_t tcp [$];
    key_t family [$];
    key_t waiting [$];
    longint requested;
    logic [31:0] value;

    // TCP flows whose flags change, read back by the flush
    for (int index = 0; index < 400; index++) begin
      key_t key;
      key = fresh_key();
      key.protocol = 8'd6;
      tcp.push_back(key);
    end
    foreach (tcp[index]) put(make_record(tcp[index], 16'd74, 8'h02));
    for (int step = 0; step < 2000; step++) begin
      put(make_record(tcp[below(400)], packet_length(), chance(50) ? 8'h10 : 8'h18));
    end
    foreach (tcp[index]) if (index % 2) put(make_record(tcp[index], 16'd66, 8'h11));
    settle();
    check_counters(0, "tcp");
    flush_and_check("flush idle");

    // A flush while new flows wait in the insert queue, kept there by their
    // own records in flight. No table A bucket is ever full, so no walk runs
    // and the queued flows must leave as flush exports.
    for (int index = 0; index < 7; index++) waiting.push_back(fresh_key());
    fork
      for (int step = 0; step < 700; step++) put(traffic_record(waiting[step % 7]));
      begin
        wait_cycles(300);
        ring_write(REG_CONTROL, 32'd1);
      end
    join
    settle();
    check_counters(0, "flush with a busy queue");
    require(counter_value[13] >= 7, "queued flows exported by the flush");

    // flush with the collector holding exp_ready low, so evictions meet a full FIFO
    foreach (tcp[index]) put(make_record(tcp[index], packet_length(), 8'h10));
    settle();
    ready_mode = READY_LOW;
    ring_write(REG_CONTROL, 32'd1);
    wait_cycles(3000);
    ready_mode = READY_BURSTS;
    ready_percent = 5;
    wait_flush_end("flush with exp_ready low");
    ready_mode = READY_HIGH;
    settle();
    model.check_empty(cycle);
    check_counters(1, "flush with exp_ready low");

    // flush while traffic, inserts and walks are live
    hash_family(10'(random32()), 10'(random32()), 30, family);
    for (int index = 0; index < 8; index++) begin
      put(traffic_record(family[index]));
      put_idle(30);
    end
    zipf_setup(1500);
    for (int step = 0; step < 3000; step++) put(traffic_record(flow_key(traffic_flow(20))));
    drain_records();
    // New flows into the full pair just before and while the flush starts,
    // so walks are live when it does.
    for (int index = 8; index < 16; index++) begin
      put(traffic_record(family[index]));
      put_idle(6);
    end
    drain_records();
    requested = cycle;
    fork
      flush("flush live");
      begin
        for (int step = 0; step < 4000; step++) begin
          if (step < 200 && step % 12 == 0) put(traffic_record(family[16 + step / 12 % 14]));
          else if (step % 40 == 0) put(traffic_record(family[8 + below(22)]));
          else if (chance(10)) put(traffic_record(fresh_key()));
          else put(traffic_record(flow_key(traffic_flow(20))));
        end
      end
    join
    // nothing held from before the request may survive the flush
    settle();
    void'(model.held_since_before(requested, 1));
    flush_and_check("flush after live");
    require(counter_value[10] >= 8, "walks live around the flush");

    // flush requested while the core is in reset
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(12);
    ring_write(REG_CONTROL, 32'd1);
    ring_read(REG_CONTROL, value);
    if (value !== 32'd1) fail($sformatf("CONTROL reads %08h with a flush pending in reset", value));
    ring_read(REG_STATUS, value);
    if (value[1] !== 1'b1) fail($sformatf("STATUS reads %08h while the core is in reset", value));
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    clear_phase();
    for (int step = 0; step < 1500; step++) put(traffic_record(fresh_key()));
    drain_records();
    do begin
      ring_read(REG_CONTROL, value);
    end while (value[0] === 1'b1);
    settle();
    check_counters(0, "flush after reset");
    require(counter_value[7] > 0, "a flush pending in reset runs after it");
    flush_and_check("flush end");

    // flushes that meet an export in every cycle
    flush_under_singles();
    flush_under_restarts();
    flush_and_check("flush after traffic");
  endtask

  // run 7: the register ring
  task automatic run_ring();
    logic [7:0] frame [7];
    logic [7:0] reply [7];
    logic [31:0] value;
    logic [7:0] address;

    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'd0, "CONTROL");
    expect_register(REG_STATUS, 32'd0, "STATUS");
    expect_register(REG_PKT_LIMIT, 32'h00FF_FFFF, "PKT_LIMIT");
    for (int index = 0; index < 16; index++) expect_register(REG_RECORDS + 8'(index), 32'd0, "counter");

    // unknown addresses read 0 and take no write
    for (int index = 0; index < 24; index++) begin
      address = index < 12 ? 8'h04 + 8'(index) : 8'(8'h20 + random32() % 8'hE0);
      ring_write(address, random32());
      expect_register(address, 32'd0, "unknown");
    end
    expect_register(REG_PKT_LIMIT, 32'h00FF_FFFF, "PKT_LIMIT after unknown writes");

    // read-only registers take no write, unnamed bits read 0
    ring_write(REG_ID, 32'h0BAD_F00D);
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_write(REG_RECORDS, 32'h0000_1234);
    ring_write(REG_EXPORTS, 32'h0000_0042);
    expect_register(REG_ID, ID_VALUE, "ID after write");
    expect_register(REG_STATUS, 32'd0, "STATUS after write");
    expect_register(REG_RECORDS, 32'd0, "RECORDS after write");
    expect_register(REG_EXPORTS, 32'd0, "EXPORTS after write");
    ring_write(REG_PKT_LIMIT, 32'h1234_5678);
    expect_register(REG_PKT_LIMIT, 32'h0034_5678, "PKT_LIMIT bits 23:0");
    ring_write(REG_PKT_LIMIT, 32'hFFFF_FFFF);
    expect_register(REG_PKT_LIMIT, 32'h00FF_FFFF, "PKT_LIMIT all ones");
    ring_write(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 32'd0, "CONTROL bit 0 clear");

    // hop counts other than 0 are forwarded, not served
    for (int index = 0; index < 12; index++) begin
      frame[0] = index < 4 ? 8'(index + 1) : 8'(random32() | 32'h1);
      frame[1] = {1'(random32()), 6'(random32()), 1'b1};
      frame[2] = REG_PKT_LIMIT;
      for (int position = 3; position < 7; position++) frame[position] = 8'(random32());
      ring_transfer(frame, 7, reply);
      frame[1][0] = 1'b0;
      ring_transfer(frame, 7, reply);
    end
    expect_register(REG_PKT_LIMIT, 32'h00FF_FFFF, "PKT_LIMIT after forwarded writes");

    // frames cut short are not served, the next valid byte starts a frame
    for (int length = 1; length < 7; length++) begin
      frame[0] = 8'd0;
      frame[1] = command_bits(1'b1);
      frame[2] = REG_PKT_LIMIT;
      frame[3] = 8'h05;
      frame[4] = 8'h00;
      frame[5] = 8'h00;
      frame[6] = 8'h00;
      ring_transfer(frame, length, reply);
      expect_register(REG_PKT_LIMIT, 32'h00FF_FFFF, $sformatf("PKT_LIMIT after a frame cut at %0d bytes", length));
    end

    // back-to-back frames and random streams, checked byte by byte
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1;
    for (int index = 0; index < 5 * 7; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      case (index % 7)
        0: ring_in_data = 8'(index / 7 % 2);
        1: ring_in_data = 8'h00;
        2: ring_in_data = index / 7 % 2 ? REG_ID : 8'h30;
        default: ring_in_data = 8'(random32());
      endcase
    end
    for (int index = 0; index < 3000; index++) begin
      @(negedge ring_clk);
      ring_in_valid = chance(80);
      ring_in_data = chance(30) ? 8'd0 : 8'(random32());
      // keep the stream from writing settings
      if (ring_in_valid && mirror_previous && mirror_position == 0 && ring_in_data[0]) ring_in_data[0] = 1'b0;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    wait_ring(4);
    ring_busy = 0;
    expect_register(REG_PKT_LIMIT, 32'h00FF_FFFF, "PKT_LIMIT after random stream");
    expect_register(REG_ID, ID_VALUE, "ID after random stream");
    require(frames_cut > 20 && frames_forwarded > 20 && frames_served > 50, "served, forwarded and cut frames");

    // counters over the ring after some traffic
    zipf_setup(200);
    for (int step = 0; step < 2000; step++) put(traffic_record(flow_key(traffic_flow(30))));
    settle();
    check_counters(0, "ring");
    flush_and_check("ring");
  endtask

  // limit probe: a fresh flow with a few records back to back, judged by the
  // model against the limit in force
  task automatic probe_limit(input int records);
    key_t key;
    key = fresh_key();
    for (int index = 0; index < records; index++) put(traffic_record(key));
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
  endtask

  // run 8: resets
  task automatic run_resets();
    logic [31:0] value;
    logic [7:0] frame [7];
    logic [7:0] reply [7];
    zipf_setup(300);

    // rst_n alone in mid traffic, records every cycle through it
    set_limit(24'd5);
    fork
      for (int step = 0; step < 1500; step++) put(traffic_record(flow_key(traffic_flow(30))));
      begin
        wait_cycles(500);
        core_reset_pulse();
      end
      begin
        wait_cycles(520);
        ring_read(REG_STATUS, value);
        if (value[1] !== 1'b1) fail($sformatf("STATUS reads %08h while the core is in reset", value));
      end
    join
    settle();
    check_counters(0, "core reset");
    probe_limit(8);

    // ring_rst_n alone in mid traffic; the core then uses the reset limit
    fork
      for (int step = 0; step < 1500; step++) put(traffic_record(flow_key(traffic_flow(30))));
      begin
        wait_cycles(500);
        ring_reset_pulse();
        wait_ring_ready();
        ring_read(REG_ID, value);
        if (value !== ID_VALUE) fail("first frame after the ring reset not served");
        expect_register(REG_PKT_LIMIT, 32'h00FF_FFFF, "PKT_LIMIT after the ring reset");
      end
    join
    wait_limit_window();
    probe_limit(8);
    settle();
    check_counters(0, "ring reset");

    // both together and in either order
    for (int order = 0; order < 3; order++) begin
      set_limit(24'd4);
      fork
        for (int step = 0; step < 800; step++) put(traffic_record(flow_key(traffic_flow(30))));
        begin
          wait_cycles(300);
          case (order)
            0: fork
                 core_reset_pulse();
                 ring_reset_pulse();
               join
            1: fork
                 core_reset_pulse();
                 begin
                   wait_cycles(30);
                   ring_reset_pulse();
                 end
               join
            default: fork
                 ring_reset_pulse();
                 begin
                   wait_cycles(30);
                   core_reset_pulse();
                 end
               join
          endcase
        end
      join
      wait_limit_window();
      probe_limit(8);
      settle();
      check_counters(0, $sformatf("both resets %0d", order));
    end

    // an access in the first cycle after each reset ends
    fork
      core_reset_pulse();
      begin
        // records every cycle from before the end of the reset on
        wait_cycles(50);
        for (int step = 0; step < 60; step++) put(traffic_record(fresh_key()));
      end
    join
    drain_records();
    ring_reset_pulse();
    // ring_transfer drives at the second falling edge from here, so byte 0
    // is sampled at the third rising edge with ring_rst_n high
    @(negedge ring_clk);
    ring_read(REG_ID, value);
    if (value !== ID_VALUE) fail("read in the first ring cycle after reset not served");

    // ring reset in each cycle of a frame: the write is dropped
    for (int offset = 0; offset < 8; offset++) begin
      frame[0] = 8'd0;
      frame[1] = 8'h01;
      frame[2] = REG_PKT_LIMIT;
      frame[3] = 8'd7;
      frame[4] = 8'd0;
      frame[5] = 8'd0;
      frame[6] = 8'd0;
      fork
        ring_transfer(frame, 7, reply);
        begin
          repeat (offset + 1) @(negedge ring_clk);
          ring_reset_pulse();
        end
      join
      wait_ring_ready();
      expect_register(REG_PKT_LIMIT, 32'h00FF_FFFF, $sformatf("PKT_LIMIT after a ring reset at frame byte %0d", offset));
    end
    wait_limit_window();
    probe_limit(9);

    // core reset in each cycle of a frame: the ring serves it and the core takes the value
    for (int offset = 0; offset < 8; offset++) begin
      fork
        ring_write(REG_PKT_LIMIT, 32'd2 + 32'(offset % 3));
        begin
          repeat (offset + 1) @(negedge ring_clk);
          core_reset_pulse();
        end
      join
      wait_core_ready();
      wait_limit_window();
      expect_register(REG_PKT_LIMIT, 32'd2 + 32'(offset % 3), "PKT_LIMIT written during a core reset");
      probe_limit(6);
    end

    // a reset in each cycle of the settings handshake and around the core's reset edges
    for (int offset = -6; offset < 40; offset += (offset < 12 ? 1 : 7)) begin
      logic [31:0] limit;
      limit = 32'd2 + 32'(offset & 3);
      fork
        begin
          if (offset < 0) repeat (-offset) @(negedge ring_clk);
          ring_write(REG_PKT_LIMIT, limit);
        end
        begin
          if (offset > 0) repeat (offset) @(negedge ring_clk);
          if (offset % 2) core_reset_pulse();
          else begin
            @(negedge clk);
            rst_n = 1'b0;
            wait_cycles(64);
            // the write lands around the rising edge
            fork
              ring_write(REG_PKT_LIMIT, limit + 32'd1);
              begin
                repeat (3 + (offset & 7)) @(negedge ring_clk);
                @(negedge clk);
                rst_n = 1'b1;
              end
            join
            limit = limit + 32'd1;
          end
        end
      join
      wait_core_ready();
      wait_limit_window();
      expect_register(REG_PKT_LIMIT, limit, $sformatf("PKT_LIMIT around a core reset at %0d", offset));
      probe_limit(6);
    end
    for (int offset = 0; offset < 20; offset += (offset < 10 ? 1 : 3)) begin
      fork
        ring_write(REG_PKT_LIMIT, 32'd3);
        begin
          repeat (7 + offset) @(negedge ring_clk);
          ring_reset_pulse();
        end
      join
      wait_ring_ready();
      wait_limit_window();
      expect_register(REG_PKT_LIMIT, 32'h00FF_FFFF, $sformatf("PKT_LIMIT after a ring reset %0d cycles behind a write", offset));
      probe_limit(6);
    end
    settle();
    check_counters(0, "resets");
    flush_and_check("resets");
  endtask

  // table place of each flow, from one spaced record per flow
  task automatic locate(input key_t keys [$], ref logic [12:0] places [$]);
    foreach (keys[index]) begin
      last_place.delete(keys[index]);
      put(traffic_record(keys[index]));
      put_idle(5);
    end
    put_idle(40);
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    places.delete();
    foreach (keys[index]) begin
      if (last_place.exists(keys[index])) begin
        places.push_back(last_place[keys[index]]);
      end else begin
        fail($sformatf("flow %0d of a directed case did not hit in the table", index));
        places.push_back('1);
      end
    end
  endtask

  function automatic logic [12:0] place_code(logic table_b, logic [9:0] hash, logic [1:0] way);
    return {table_b, hash, way};
  endfunction

  // Records of the given flows back to back, each with its expected status.
  task automatic burst_statuses(input key_t keys [$], input logic [2:0] statuses [$], input string label);
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    result_log.delete();
    result_logging = 1;
    foreach (keys[index]) put(traffic_record(keys[index]));
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    result_logging = 0;
    if (result_log.size() != keys.size()) begin
      fail($sformatf("%s: %0d results for %0d records", label, result_log.size(), keys.size()));
    end else begin
      foreach (result_log[index]) begin
        if (result_log[index].status != statuses[index]) begin
          fail($sformatf("%s: record %0d of %0d got status %0d, expected %0d", label, index + 1,
                         keys.size(), result_log[index].status, statuses[index]));
        end
      end
    end
  endtask

  // Three kicks through buckets in which no way holds a write buffer slot,
  // after an idle stretch. Each SWAP must then displace way 0, whatever way
  // the walk names, and each victim moves on to its other table.
  task automatic walk_victims();
    key_t first [$];
    key_t second [$];
    key_t third [$];
    key_t everyone [$];
    logic [12:0] old_places [$];
    logic [12:0] new_places [$];
    logic [12:0] expected [$];
    logic [9:0] bucket_a;
    logic [9:0] bucket_g;
    logic [9:0] bucket_r;
    logic [9:0] bucket_h;
    logic [31:0] kicks_start;
    logic [31:0] kicks_end;
    logic [31:0] walk_exports_start;
    logic [31:0] walk_exports_end;
    int victim [3];
    key_t newcomer;

    // Table A buckets a and g in bank 0, table B buckets r and h. A key's
    // two hashes have equal parity.
    bucket_r = 10'(random32());
    bucket_a = {2'd0, 8'(random32())};
    if (^bucket_a != ^bucket_r) bucket_a[0] = ~bucket_a[0];
    do begin
      bucket_g = {2'd0, 8'(random32())};
      if (^bucket_g != ^bucket_r) bucket_g[0] = ~bucket_g[0];
    end while (bucket_g == bucket_a);
    do begin
      bucket_h = 10'(random32());
      if (^bucket_h != ^bucket_g) bucket_h[0] = ~bucket_h[0];
    end while (bucket_h == bucket_r);

    // g holds the third group, so the second group goes to r in table B,
    // and a holds the first group
    hash_family(bucket_g, bucket_h, 4, third);
    hash_family(bucket_g, bucket_r, 4, second);
    hash_family(bucket_a, bucket_r, 5, first);
    newcomer = first.pop_back();
    foreach (third[index]) begin
      put(traffic_record(third[index]));
      put_idle(30);
    end
    foreach (second[index]) begin
      put(traffic_record(second[index]));
      put_idle(40);
    end
    foreach (first[index]) begin
      put(traffic_record(first[index]));
      put_idle(30);
    end
    everyone = {first, second, third};
    locate(everyone, old_places);
    victim = '{-1, -1, -1};
    foreach (everyone[index]) begin
      if (old_places[index] == place_code(1'b0, bucket_a, 2'd0)) victim[0] = index;
      if (old_places[index] == place_code(1'b1, bucket_r, 2'd0)) victim[1] = index;
      if (old_places[index] == place_code(1'b0, bucket_g, 2'd0)) victim[2] = index;
    end
    if (victim[0] < 0 || victim[1] < 0 || victim[2] < 0) begin
      fail("walk victims: the three full buckets were not filled as planned");
      return;
    end
    settle();
    ring_read(REG_KICKS, kicks_start);
    ring_read(REG_WALK_EXPORTS, walk_exports_start);

    // The newcomer finds both of its buckets full and starts a walk of
    // three kicks: a, then r, then g, and the last victim goes to h.
    put(traffic_record(newcomer));
    put_idle(200);
    settle();
    ring_read(REG_KICKS, kicks_end);
    ring_read(REG_WALK_EXPORTS, walk_exports_end);
    if (kicks_end - kicks_start != 32'd3 || walk_exports_end != walk_exports_start) begin
      fail($sformatf("walk victims: KICKS moved by %0d and WALK_EXPORTS by %0d, expected 3 and 0",
                     kicks_end - kicks_start, walk_exports_end - walk_exports_start));
    end

    expected = old_places;
    expected[victim[0]] = old_places[victim[1]];
    expected[victim[1]] = old_places[victim[2]];
    expected[victim[2]] = place_code(1'b1, bucket_h, 2'd0);
    everyone.push_back(newcomer);
    expected.push_back(old_places[victim[0]]);
    locate(everyone, new_places);
    foreach (everyone[index]) begin
      if (new_places[index] !== expected[index]) begin
        fail($sformatf("walk victims: flow %0d found at %s, expected at %s", index,
                       model.place_text(new_places[index]), model.place_text(expected[index])));
      end
    end
    held_victim(bucket_r, bucket_h);
  endtask

  // A walk into a bucket whose ways 0 to 2 merge in every period of five
  // cycles, with the fifth cycle free for operations. Those ways then hold
  // write buffer slots whenever the SWAP can enter, so it must displace way 3.
  // The period is odd so that the free cycle meets either phase of a resolver
  // that offers a lone transit entry only every other cycle.
  task automatic held_victim(input logic [9:0] full_b, input logic [9:0] other_b);
    key_t family [$];
    key_t newcomer [$];
    key_t by_way [4];
    logic [12:0] old_places [$];
    logic [12:0] new_places [$];
    logic [9:0] bucket_a;
    logic [9:0] bucket_s;
    logic [31:0] kicks_start;
    logic [31:0] kicks_end;
    bit found [4];

    do begin
      bucket_a = {2'd0, 8'(random32())};
      if (^bucket_a != ^full_b) bucket_a[0] = ~bucket_a[0];
    end while (model.bucket_held[bucket_a] != 0);
    do begin
      bucket_s = 10'(random32());
      if (^bucket_s != ^bucket_a) bucket_s[0] = ~bucket_s[0];
    end while (bucket_s == full_b || bucket_s == other_b);
    hash_family(bucket_a, bucket_s, 4, family);
    hash_family(bucket_a, full_b, 1, newcomer);
    foreach (family[index]) begin
      put(traffic_record(family[index]));
      put_idle(30);
    end
    locate(family, old_places);
    foreach (family[index]) begin
      if (old_places[index][12] == 1'b0 && old_places[index][11:2] == bucket_a) begin
        by_way[old_places[index][1:0]] = family[index];
        found[old_places[index][1:0]] = 1;
      end
    end
    foreach (found[way]) begin
      if (!found[way]) begin
        fail("held victim: the bucket was not filled as planned");
        return;
      end
    end
    settle();
    ring_read(REG_KICKS, kicks_start);

    // The newcomer meets both buckets full, and its INSERTs and the SWAP can
    // only use the last cycle of a period.
    for (int period = 0; period < 120; period++) begin
      for (int way = 0; way < 3; way++) put(traffic_record(by_way[way]));
      put(traffic_record(by_way[0]));
      if (period == 4) put(traffic_record(newcomer[0]));
      else put_idle(1);
    end
    settle();
    ring_read(REG_KICKS, kicks_end);
    if (kicks_end - kicks_start != 32'd1) begin
      fail($sformatf("held victim: KICKS moved by %0d, expected 1", kicks_end - kicks_start));
    end
    family = {by_way[0], by_way[1], by_way[2], by_way[3], newcomer[0]};
    locate(family, new_places);
    for (int index = 0; index < 3; index++) begin
      if (new_places[index] !== place_code(1'b0, bucket_a, 2'(index))) begin
        fail($sformatf("held victim: the flow of way %0d, which held a slot, moved to %s", index,
                       model.place_text(new_places[index])));
      end
    end
    if (new_places[3] !== place_code(1'b1, bucket_s, 2'd0)) begin
      fail($sformatf("held victim: the flow of way 3 found at %s, expected in its empty table B bucket",
                     model.place_text(new_places[3])));
    end
    if (new_places[4] !== place_code(1'b0, bucket_a, 2'd3)) begin
      fail($sformatf("held victim: the newcomer found at %s, expected in way 3", model.place_text(new_places[4])));
    end
  endtask

  // Eight places of one bank take all eight write buffer slots, in the order
  // in which they merge, and each merges again into its own slot while the
  // bank is read in every cycle. Two more places find no slot. The last slot
  // is given way 2 once and way 3 once.
  task automatic slot_order();
    key_t family [$];
    key_t everyone [$];
    logic [12:0] places [$];
    key_t by_way [3][4];
    logic [2:0] statuses [$];
    key_t order [$];
    key_t burst [$];
    bit found [3][4];

    for (int group = 0; group < 3; group++) begin
      logic [9:0] target;
      do begin
        target = {2'd0, 8'(random32())};
      end while (model.bucket_held[target] != 0);
      family.delete();
      hash_family(target, 10'(random32()), 4, family);
      foreach (family[index]) begin
        put(traffic_record(family[index]));
        put_idle(30);
        everyone.push_back(family[index]);
      end
    end
    locate(everyone, places);
    foreach (everyone[index]) begin
      int group;
      group = index / 4;
      if (places[index][12] != 1'b0 || places[index][11:2] != hash_a(everyone[index])) begin
        fail($sformatf("slot order: flow %0d not in its table A bucket", index));
        return;
      end
      by_way[group][places[index][1:0]] = everyone[index];
      found[group][places[index][1:0]] = 1;
    end
    foreach (found[group, way]) begin
      if (!found[group][way]) begin
        fail("slot order: a bucket was not filled as planned");
        return;
      end
    end

    for (int round = 0; round < 2; round++) begin
      order.delete();
      for (int way = 0; way < 4; way++) order.push_back(by_way[0][way]);
      order.push_back(by_way[1][0]);
      order.push_back(by_way[1][1]);
      order.push_back(by_way[1][round ? 2 : 3]);
      order.push_back(by_way[1][round ? 3 : 2]);
      burst = {order, order, by_way[2][0], by_way[2][1]};
      statuses.delete();
      foreach (burst[index]) statuses.push_back(index < 16 ? STATUS_HIT : STATUS_UNMERGED_BUFFER);
      put_idle(40);
      burst_statuses(burst, statuses, $sformatf("slot order %0d", round));
    end
  endtask

  // A new flow must be inserted while its bank is read in four cycles of
  // every five by flows that keep four write buffer slots. At each free cycle
  // three lookups are ahead of the INSERT and four slots are free, so one is
  // left for it. The kept slots are 0 to 3 in the first case. In the second a
  // flow of another bucket takes slot 0 first and then lets it go, so they
  // are 1 to 4. The period is odd for the same reason as in held_victim.
  task automatic spare_slot();
    for (int variant = 0; variant < 2; variant++) begin
      key_t family [$];
      key_t extra;
      key_t newcomer;
      logic [12:0] places [$];
      logic [9:0] target;
      do begin
        target = {2'd0, 8'(random32())};
      end while (model.bucket_held[target] != 0);
      hash_family(target, 10'(random32()), 4, family);
      foreach (family[index]) begin
        put(traffic_record(family[index]));
        put_idle(30);
      end
      if (variant == 1) begin
        do begin
          extra = key_in_banks(2'd0, 2'(random32()));
        end while (model.bucket_held[hash_a(extra)] != 0 || hash_a(extra) == target);
        put(traffic_record(extra));
        put_idle(30);
        family.push_front(extra);
      end
      locate(family, places);
      if (variant == 1) void'(family.pop_front());
      foreach (places[index]) begin
        if (places[index][12] != 1'b0 || places[index][11:10] != 2'd0) begin
          fail("spare slot: a flow was not placed in table A bank 0");
          return;
        end
      end
      do begin
        newcomer = key_in_banks(2'd0, 2'(random32()));
      end while (model.bucket_held[hash_a(newcomer)] != 0);

      result_log.delete();
      result_logging = 1;
      if (variant == 1) put(traffic_record(extra));
      for (int period = 0; period < 100; period++) begin
        foreach (family[index]) put(traffic_record(family[index]));
        if (period == 2) put(traffic_record(newcomer));
        else put_idle(1);
      end
      put(traffic_record(newcomer));
      drain_records();
      wait_cycles(RESULT_LATENCY + 2);
      result_logging = 0;
      if (result_log.size() == 0 || result_log[result_log.size() - 1].status != STATUS_HIT) begin
        fail($sformatf("spare slot %0d: a new flow was not inserted while its bank had a free cycle in five and a slot for it",
                       variant));
      end
      put_idle(40);
    end
  endtask

  // A fresh key whose table A bucket lies in the bank, is empty and is not
  // the table A bucket of any key in taken
  function automatic key_t lone_key(logic [1:0] bank, key_t taken [$]);
    key_t key;
    bit clash;
    do begin
      key = key_in_banks(bank, 2'(random32()));
      clash = model.bucket_held[hash_a(key)] != 0;
      foreach (taken[index]) if (hash_a(taken[index]) == hash_a(key)) clash = 1;
    end while (clash);
    return key;
  endfunction

  // Inserts flows that are alone in their table A buckets, so each must be
  // found in way 0 of that bucket.
  task automatic place_lone(input key_t keys [$], input string label, output bit placed);
    logic [12:0] places [$];
    foreach (keys[index]) begin
      put(traffic_record(keys[index]));
      put_idle(30);
    end
    locate(keys, places);
    placed = 1;
    foreach (keys[index]) begin
      if (places[index] !== place_code(1'b0, hash_a(keys[index]), 2'd0)) begin
        fail($sformatf("%s: flow %0d found at %s, expected in way 0 of its table A bucket", label, index,
                       model.place_text(places[index])));
        placed = 0;
      end
    end
  endtask

  // Records of the two hot flows in every cycle of a period but its last,
  // which is free. The new flows are sent once, three cycles apart from
  // arrival on, and again free_cycles periods after the lookup of the last
  // one has left the pipeline, each in place of a hot record. Returns the
  // status of each second record.
  task automatic free_cycle_pattern(input key_t hot [$], input key_t fresh [$], input int period,
                                    input int arrival, input int free_cycles, ref int statuses [$]);
    int check;
    int sent;
    int checked;
    int hot_count;
    watched_status.delete();
    foreach (fresh[index]) watched_status[fresh[index]] = -1;
    check = arrival + 3 * (fresh.size() - 1) + 8 + free_cycles * period;
    sent = 0;
    checked = 0;
    hot_count = 0;
    for (int step = 0; checked < fresh.size(); step++) begin
      if (sent < fresh.size() && step == arrival + 3 * sent) begin
        put(traffic_record(fresh[sent]));
        sent++;
      end else if (step % period == period - 1) begin
        put_idle(1);
      end else if (step >= check) begin
        put(traffic_record(fresh[checked]));
        checked++;
      end else begin
        put(traffic_record(hot[hot_count % 2]));
        hot_count++;
      end
    end
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    statuses.delete();
    foreach (fresh[index]) statuses.push_back(watched_status[fresh[index]]);
    watched_status.delete();
  endtask

  // A queued flow must be inserted while its bank has a free cycle in every
  // two to eight and a slot to spare, whatever the phase of its arrival
  // against the free cycles. Two flows held in the bank take every cycle but
  // the last of each period. A new flow arrives in any of eight cycles, or
  // three arrive together, and each must hit eight free cycles after its
  // lookup has left the pipeline. It is sent only once before that, because
  // a flow whose records come eight cycles apart or closer stays queued.
  task automatic queued_phases();
    key_t hot [$];
    key_t fresh [$];
    key_t taken [$];
    int statuses [$];
    int periods [4];
    int free_cycles;
    int arrival;
    logic [1:0] bank;
    string seen;
    string missed;
    bit placed;

    periods = '{2, 4, 6, 8};
    free_cycles = 8;
    bank = 2'(random32());
    for (int index = 0; index < 2; index++) hot.push_back(lone_key(bank, hot));
    place_lone(hot, "queued phases", placed);
    if (!placed) return;
    foreach (periods[choice]) begin
      seen = "";
      missed = "";
      for (int variant = 0; variant < 9; variant++) begin
        arrival = 40 + (variant < 8 ? variant : 0);
        fresh.delete();
        repeat (variant < 8 ? 1 : 3) begin
          taken = hot;
          foreach (fresh[index]) taken.push_back(fresh[index]);
          fresh.push_back(lone_key(bank, taken));
        end
        free_cycle_pattern(hot, fresh, periods[choice], arrival, free_cycles, statuses);
        seen = {seen, variant == 8 ? ", three flows" : "", $sformatf(" %0d", statuses[0])};
        for (int index = 1; index < statuses.size(); index++) seen = {seen, $sformatf(" %0d", statuses[index])};
        foreach (statuses[index]) begin
          if (statuses[index] != STATUS_HIT) begin
            missed = {missed, $sformatf(" %0d", arrival + 3 * index), variant == 8 ? " (one of three)" : ""};
          end
        end
        put_idle(40);
      end
      $display("BENCH queued phases, a free cycle in every %0d, arrivals 40 to 47:%s", periods[choice], seen);
      if (missed != "") begin
        fail($sformatf("queued phases: a free cycle in every %0d, new flows sent in cycles%s not inserted %0d free cycles later",
                       periods[choice], missed, free_cycles));
      end
    end
  endtask

  // Records of two held flows in every cycle of a period but the first, which
  // is free. Each new flow is sent once at its arrival step, and again in
  // place of a held record once the given step is reached. Returns the
  // status of each second record.
  task automatic free_first_pattern(input key_t hot [$], input key_t fresh [$], input int arrivals [$],
                                    input int period, input int check, ref int statuses [$]);
    int sent;
    int checked;
    int hot_count;
    bit arriving;
    watched_status.delete();
    foreach (fresh[index]) watched_status[fresh[index]] = -1;
    sent = 0;
    checked = 0;
    hot_count = 0;
    for (int step = 0; checked < fresh.size(); step++) begin
      arriving = 0;
      foreach (arrivals[index]) begin
        if (arrivals[index] == step) begin
          put(traffic_record(fresh[index]));
          arriving = 1;
        end
      end
      if (arriving) continue;
      if (step % period == 0) begin
        put_idle(1);
      end else if (step >= check) begin
        put(traffic_record(fresh[checked]));
        checked++;
      end else begin
        put(traffic_record(hot[hot_count % 2]));
        hot_count++;
      end
    end
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    statuses.delete();
    foreach (fresh[index]) statuses.push_back(watched_status[fresh[index]]);
    watched_status.delete();
  endtask

  // A lone queued flow must be inserted in any free cycle of its bank, not
  // only in those that fall on its turns. Two held flows of the bank take
  // eight cycles of every nine, and a new flow of the bank arrives once in
  // each of the eight busy phases. Then two or three new flows arrive at
  // random phases under a free cycle in every 9 or every 18. Last, a new flow
  // alone in an idle block comes every nine cycles, so that rule 2 leaves it
  // one cycle in nine, and it must be inserted while it keeps coming.
  task automatic lone_turns();
    key_t hot [$];
    key_t fresh [$];
    key_t taken [$];
    int arrivals [$];
    int statuses [$];
    int periods [2];
    int status;
    int arrival;
    int last_queued;
    bit clash;
    logic [1:0] bank;
    string seen;
    bit placed;

    bank = 2'(random32());
    for (int index = 0; index < 2; index++) hot.push_back(lone_key(bank, hot));
    place_lone(hot, "lone turns", placed);
    if (!placed) return;

    seen = "";
    for (int phase = 1; phase < 9; phase++) begin
      taken = hot;
      fresh.delete();
      fresh.push_back(lone_key(bank, taken));
      arrivals.delete();
      arrivals.push_back(45 + phase);
      free_first_pattern(hot, fresh, arrivals, 9, 1800, statuses);
      seen = {seen, $sformatf(" %0d", statuses[0])};
      if (statuses[0] != STATUS_HIT) begin
        fail($sformatf("lone turns: a new flow sent in cycle %0d, a free cycle in every 9, got status %0d in cycle 1800, expected 0",
                       45 + phase, statuses[0]));
      end
      put_idle(40);
    end
    $display("BENCH lone turns, a free cycle in every 9, one new flow in cycles 46 to 53:%s", seen);

    // A second new flow of the bank, whose records come seven or eight
    // cycles apart, stays queued under rule 2 and must not take the first
    // one's turns.
    seen = "";
    for (int phase = 1; phase < 9; phase++) begin
      taken = hot;
      fresh.delete();
      for (int index = 0; index < 2; index++) begin
        fresh.push_back(lone_key(bank, taken));
        taken.push_back(fresh[index]);
      end
      watched_status.delete();
      watched_status[fresh[0]] = -1;
      last_queued = 0;
      for (int step = 0; step <= 1801; step++) begin
        if (step % 9 == 0) begin
          put_idle(1);
        end else if (step == 45 + phase || step == 1801) begin
          put(traffic_record(fresh[0]));
        end else if (step >= 40 && step - last_queued >= 7) begin
          put(traffic_record(fresh[1]));
          last_queued = step;
        end else begin
          put(traffic_record(hot[step % 2]));
        end
      end
      drain_records();
      wait_cycles(RESULT_LATENCY + 2);
      status = watched_status[fresh[0]];
      watched_status.delete();
      seen = {seen, $sformatf(" %0d", status)};
      if (status != STATUS_HIT) begin
        fail($sformatf("lone turns: a new flow sent in cycle %0d beside a queued flow held by rule 2, a free cycle in every 9, got status %0d in cycle 1800, expected 0",
                       45 + phase, status));
      end
      put_idle(40);
    end
    $display("BENCH lone turns, beside a flow held by rule 2, one new flow in cycles 46 to 53:%s", seen);

    periods = '{9, 18};
    foreach (periods[choice]) begin
      for (int round = 0; round < 3; round++) begin
        taken = hot;
        fresh.delete();
        arrivals.delete();
        repeat (2 + round % 2) begin
          fresh.push_back(lone_key(bank, taken));
          taken.push_back(fresh[fresh.size() - 1]);
          do begin
            arrival = 40 + below(3 * periods[choice]);
            clash = arrival % periods[choice] == 0;
            foreach (arrivals[index]) if (arrivals[index] == arrival) clash = 1;
          end while (clash);
          arrivals.push_back(arrival);
        end
        free_first_pattern(hot, fresh, arrivals, periods[choice], 1800, statuses);
        seen = "";
        foreach (statuses[index]) begin
          seen = {seen, $sformatf(" %0d (cycle %0d)", statuses[index], arrivals[index])};
          if (statuses[index] != STATUS_HIT) begin
            fail($sformatf("lone turns: new flow %0d of %0d sent in cycle %0d, a free cycle in every %0d, got status %0d in cycle 1800, expected 0",
                           index + 1, fresh.size(), arrivals[index], periods[choice], statuses[index]));
          end
        end
        $display("BENCH lone turns, a free cycle in every %0d, new flows:%s", periods[choice], seen);
        put_idle(40);
      end
    end

    taken.delete();
    fresh.delete();
    fresh.push_back(lone_key(2'(random32()), taken));
    watched_status.delete();
    watched_status[fresh[0]] = -1;
    for (int index = 0; index < 40; index++) begin
      put(traffic_record(fresh[0]));
      put_idle(8);
    end
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    status = watched_status[fresh[0]];
    watched_status.delete();
    $display("BENCH lone turns, a new flow every 9 cycles in an idle block: status %0d at its 40th record", status);
    if (status != STATUS_HIT) begin
      fail($sformatf("lone turns: a new flow sent every 9 cycles in an idle block got status %0d at its 40th record, expected 0",
                     status));
    end
    put_idle(40);
  endtask

  // A flow held alone in its table A bucket of bank_a, whose table B bucket
  // lies in bank_b, outside the given buckets
  function automatic key_t busy_key(logic [1:0] bank_a, logic [1:0] bank_b, logic [9:0] avoid_a, logic [9:0] avoid_b);
    key_t key;
    do key = key_in_banks(bank_a, bank_b);
    while (model.bucket_held[hash_a(key)] != 0 || hash_a(key) == avoid_a || hash_b(key) == avoid_b);
    return key;
  endfunction

  // Eight flows fill one table A bucket and one table B bucket, in banks
  // walk_bank_a and walk_bank_b, so that a ninth flow of the pair starts a
  // walk. Returns the family, its ninth flow last.
  task automatic walk_family(output logic [1:0] walk_bank_a, output logic [1:0] walk_bank_b, ref key_t family [$]);
    logic [9:0] bucket_a;
    logic [9:0] bucket_b;
    do begin
      bucket_a = 10'(random32());
      bucket_b = 10'(random32());
      if (^bucket_a != ^bucket_b) bucket_b[0] = ~bucket_b[0];
    end while (model.bucket_held[bucket_a] != 0 || model.bucket_held[bucket_b] != 0);
    walk_bank_a = bucket_a[9:8];
    walk_bank_b = bucket_b[9:8];
    family.delete();
    hash_family(bucket_a, bucket_b, 9, family);
    for (int index = 0; index < 8; index++) begin
      put(traffic_record(family[index]));
      put_idle(30);
    end
  endtask

  // Records of a held flow in every cycle of a period of 64 but the first,
  // whose lookups take the walk's banks in both tables. The walk's SWAPs
  // must wait for the free cycles, which neither count towards the 16-cycle
  // hold nor let it end the walk. The ninth flow comes once in cycle 65 and
  // again in cycle 4000, and must then hit. The counters are read while the
  // traffic lasts.
  task automatic walk_busy_banks();
    key_t family [$];
    key_t hot;
    logic [1:0] bank_a;
    logic [1:0] bank_b;
    logic [31:0] kicks_start;
    logic [31:0] kicks_end;
    logic [31:0] walk_exports_start;
    logic [31:0] walk_exports_end;
    longint traffic_end;
    longint read_end;
    int status;

    walk_family(bank_a, bank_b, family);
    hot = busy_key(bank_a, bank_b, hash_a(family[0]), hash_b(family[0]));
    put(traffic_record(hot));
    put_idle(30);
    settle();
    ring_read(REG_KICKS, kicks_start);
    ring_read(REG_WALK_EXPORTS, walk_exports_start);

    watched_status.delete();
    watched_status[family[8]] = -1;
    fork
      begin
        for (int step = 0; step <= 4000; step++) begin
          if (step % 64 == 0) put_idle(1);
          else if (step == 65 || step == 4000) put(traffic_record(family[8]));
          else put(traffic_record(hot));
        end
        drain_records();
        traffic_end = cycle;
      end
      begin
        wait_cycles(2800);
        ring_read(REG_KICKS, kicks_end);
        ring_read(REG_WALK_EXPORTS, walk_exports_end);
        read_end = cycle;
      end
    join
    wait_cycles(RESULT_LATENCY + 2);
    status = watched_status[family[8]];
    watched_status.delete();
    $display("BENCH walk under busy banks: KICKS moved by %0d and WALK_EXPORTS by %0d by cycle 2800, the ninth flow got status %0d in cycle 4000",
             kicks_end - kicks_start, walk_exports_end - walk_exports_start, status);
    if (read_end > traffic_end) fail("walk under busy banks: the counters were read after the traffic ended");
    if (kicks_end - kicks_start != 32'd8 || walk_exports_end - walk_exports_start != 32'd1) begin
      fail($sformatf("walk under busy banks: KICKS moved by %0d and WALK_EXPORTS by %0d under traffic, expected 8 and 1",
                     kicks_end - kicks_start, walk_exports_end - walk_exports_start));
    end
    if (status != STATUS_HIT) begin
      fail($sformatf("walk under busy banks: the ninth flow got status %0d in cycle 4000, expected 0", status));
    end
    put_idle(40);
  endtask

  // The same traffic, with a flush written as the walk of a ninth flow
  // starts. The flush must end and export every life it finds.
  task automatic walk_flush_start();
    key_t family [$];
    key_t hot;
    logic [1:0] bank_a;
    logic [1:0] bank_b;

    walk_family(bank_a, bank_b, family);
    hot = busy_key(bank_a, bank_b, hash_a(family[0]), hash_b(family[0]));
    put(traffic_record(hot));
    put_idle(30);
    settle();
    fork
      for (int step = 0; step < 3000; step++) begin
        if (step % 64 == 0) put_idle(1);
        else if (step == 65) put(traffic_record(family[8]));
        else put(traffic_record(hot));
      end
      begin
        wait_cycles(200);
        flush("walk flush");
      end
    join
    settle();
    model.check_conservation(cycle, "walk flush");
  endtask

  // Write buffer slots of one way must drain while a slot of that way taken
  // earlier merges again between every two free cycles. Nine flows sit in
  // way 0 of their own buckets of one bank. The first two merge in five
  // cycles of every six, the next six take the other six slots in periods 2
  // to 7, and eight free cycles later the ninth must find a slot. In the
  // second part five new flows of the bank are queued under the same pattern
  // and must all be inserted.
  task automatic drain_order();
    key_t lone [$];
    key_t fresh [$];
    key_t taken [$];
    logic [1:0] bank;
    int last_period;
    int status;
    bit placed;
    string seen;

    bank = 2'(random32());
    for (int index = 0; index < 9; index++) lone.push_back(lone_key(bank, lone));
    place_lone(lone, "drain order", placed);
    if (!placed) return;

    last_period = 16;
    watched_status.delete();
    watched_status[lone[8]] = -1;
    for (int period = 0; period < last_period; period++) begin
      put(traffic_record(lone[0]));
      put(traffic_record(lone[1]));
      put(traffic_record(period >= 2 && period <= 7 ? lone[period] : lone[0]));
      put(traffic_record(lone[1]));
      put(traffic_record(lone[0]));
      put_idle(1);
    end
    put(traffic_record(lone[8]));
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    status = watched_status[lone[8]];
    watched_status.delete();
    $display("BENCH drain order: a held flow of the bank in period %0d, %0d free cycles after six slots were taken, got status %0d",
             last_period, last_period - 8, status);
    if (status != STATUS_HIT) begin
      fail($sformatf("drain order: a held flow of the bank got status %0d %0d free cycles after six slots were taken, expected 0",
                     status, last_period - 8));
    end
    put_idle(40);

    taken = lone;
    for (int index = 0; index < 5; index++) begin
      fresh.push_back(lone_key(bank, taken));
      taken.push_back(fresh[index]);
    end
    watched_status.delete();
    foreach (fresh[index]) watched_status[fresh[index]] = -1;
    for (int period = 0; period < last_period + 5; period++) begin
      put(traffic_record(lone[0]));
      put(traffic_record(lone[1]));
      if (period >= 2 && period < 7) put(traffic_record(fresh[period - 2]));
      else if (period >= last_period) put(traffic_record(fresh[period - last_period]));
      else put(traffic_record(lone[0]));
      put(traffic_record(lone[1]));
      put(traffic_record(lone[0]));
      put_idle(1);
    end
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    seen = "";
    foreach (fresh[index]) begin
      status = watched_status[fresh[index]];
      seen = {seen, $sformatf(" %0d", status)};
      if (status != STATUS_HIT) begin
        fail($sformatf("drain order: queued flow %0d of 5 got status %0d in period %0d, expected 0",
                       index + 1, status, last_period + index));
      end
    end
    watched_status.delete();
    $display("BENCH drain order: five flows queued in periods 2 to 6 got statuses%s in periods %0d to %0d",
             seen, last_period, last_period + 4);
    put_idle(40);
  endtask

  // run 9: directed cases of the plan review
  task automatic run_review();
    key_t family [$];
    key_t bank_flows [$];
    key_t others [$];
    key_t key;
    key_t neighbour;
    logic [9:0] hash;

    walk_victims();
    slot_order();
    spare_slot();
    drain_order();
    queued_phases();
    lone_turns();
    walk_busy_banks();
    settle();
    check_counters(0, "victims and slots");

    // lookups 1 to 12 cycles behind an INSERT of the same bucket
    for (int gap = 1; gap <= 12; gap++) begin
      for (int variant = 0; variant < 2; variant++) begin
        key = fresh_key();
        hash = hash_a(key);
        neighbour = key_with_hashes(hash, hash_b(fresh_key()));
        put(traffic_record(neighbour));
        put_idle(30);
        put(traffic_record(key));
        put_idle(gap - 1);
        put(traffic_record(variant ? neighbour : key));
        put(traffic_record(key));
        put_idle(gap);
        put(traffic_record(key));
        put(traffic_record(neighbour));
        put_idle(30);
      end
    end

    // lookups of the residents behind a SWAP; their victim is any of them
    hash_family(10'(random32()), 10'(random32()), 24, family);
    for (int index = 0; index < 8; index++) begin
      put(traffic_record(family[index]));
      put_idle(30);
    end
    for (int index = 8; index < 24; index++) begin
      put(traffic_record(family[index]));
      for (int gap = 0; gap < 40; gap++) begin
        if (chance(40)) put(traffic_record(family[below(index + 1)]));
        else put_idle(1);
      end
      put_idle(100);
    end
    settle();
    check_counters(0, "swap races");

    // reads around buffer drains: one bank pair, random gaps
    for (int index = 0; index < 6; index++) bank_flows.push_back(key_in_banks(2'd2, 2'd3));
    foreach (bank_flows[index]) begin
      put(traffic_record(bank_flows[index]));
      put_idle(20);
    end
    for (int step = 0; step < 3000; step++) begin
      case (below(4))
        0: put_idle(1);
        1: put(traffic_record(key_in_banks(2'd0, 2'd0)));
        default: put(traffic_record(bank_flows[below(6)]));
      endcase
    end
    settle();
    check_counters(0, "drains");

    // a hot bank with a full buffer while inserts and a walk target it;
    // then traffic stops and every insert must complete
    family.delete();
    hash_family({2'd1, 8'(random32())}, {2'd1, 8'(random32())}, 16, family);
    for (int index = 0; index < 24; index++) bank_flows.push_back(key_in_banks(2'd1, 2'd1));
    foreach (bank_flows[index]) begin
      if (index >= 6) put(traffic_record(bank_flows[index]));
      put_idle(10);
    end
    for (int index = 0; index < 8; index++) begin
      put(traffic_record(family[index]));
      put_idle(30);
    end
    clear_phase();
    for (int step = 0; step < 3000; step++) begin
      if (step % 50 == 25 && step / 50 < 8) put(traffic_record(family[8 + step / 50]));
      else if (step % 10 == 5) put(traffic_record(key_in_banks(2'd1, 2'd1)));
      else put(traffic_record(bank_flows[6 + below(18)]));
    end
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    require(phase_status[STATUS_UNMERGED_BUFFER] >= 1, "full buffer in the hot bank");
    settle();
    check_counters(0, "hot bank");

    // traffic to one bank every other cycle plus inserts to it, then nothing
    for (int step = 0; step < 2000; step++) begin
      if (step % 2) put(traffic_record(bank_flows[6 + below(18)]));
      else if (step % 8 == 0) put(traffic_record(key_in_banks(2'd1, 2'd1)));
      else put(traffic_record(key_in_banks(2'd3, 2'd0)));
    end
    settle();
    check_counters(0, "busy retries");

    // a flow held in the insert queue for more records than the limit
    clear_phase();
    set_limit(24'd3);
    key = fresh_key();
    for (int index = 0; index < 40; index++) put(traffic_record(key));
    drain_records();
    wait_cycles(RESULT_LATENCY + 2);
    require(phase_status[STATUS_RESTART_TRANSIT] >= 5, "transit copy restarts at the limit");
    set_limit(LIMIT_RESET);
    settle();
    check_counters(0, "transit limit");
    walk_flush_start();
    flush_and_check("review");
  endtask

  // run 10: random mix of everything
  task automatic run_random();
    key_t family [$];
    zipf_setup(800);
    hash_family(10'(random32()), 10'(random32()), 24, family);
    for (int round = 0; round < 6; round++) begin
      ready_mode = below(4);
      ready_percent = ready_mode == READY_BURSTS ? 2 + below(4) : 30 + below(70);
      fork
        begin
          for (int step = 0; step < 2000; step++) begin
            case (below(10))
              0: put_idle(1 + below(4));
              1: put(traffic_record(family[below(24)]));
              2: put(traffic_record(fresh_key()));
              default: put(traffic_record(flow_key(traffic_flow(40))));
            endcase
          end
        end
        begin
          wait_cycles(below(1000));
          case (below(4))
            0: ring_write(REG_PKT_LIMIT, 32'(1 + below(20)));
            1: ring_write(REG_PKT_LIMIT, 32'h00FF_FFFF);
            2: ring_write(REG_CONTROL, 32'd1);
            default: ;
          endcase
        end
      join
      settle();
      check_counters(0, $sformatf("random %0d", round));
    end
    // a flush cannot end while the collector holds exp_ready low
    ready_mode = READY_BURSTS;
    ready_percent = 3;
    flush_and_check("random");
  endtask

  task automatic run_selected();
    case (test_name)
      "workload": run_workload();
      "flows": run_flows();
      "walks": run_walks();
      "limits": run_limits();
      "backpressure": run_backpressure();
      "flush": run_flush();
      "ring": run_ring();
      "resets": run_resets();
      "review": run_review();
      "random": run_random();
      default: fail({"unknown run ", test_name});
    endcase
  endtask
