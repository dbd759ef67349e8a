  // helpers shared by the runs

  task automatic send(batch_t batch);
    request_queue.push_back(batch);
  endtask

  task automatic send_and_wait(batch_t batch);
    batch.wait_idle = 1;
    request_queue.push_back(batch);
    wait_drained();
  endtask

  task automatic wait_results(int limit = 20000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || req_offering || outstanding.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("batches not returned after %0d cycles", limit));
        break;
      end
    end
  endtask

  function automatic batch_t batch_of(key_t keys [LANES]);
    batch_t batch;
    batch = new_batch();
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane(batch, lane, keys[lane]);
    end
    return batch;
  endfunction

  // four distinct keys and four lanes that repeat one of them, in random lanes
  function automatic batch_t repeat_batch(key_t distinct [4]);
    key_t keys [LANES];
    int order [LANES];
    int swap_with;
    int held;
    for (int lane = 0; lane < LANES; lane++) begin
      order[lane] = lane;
    end
    for (int lane = LANES - 1; lane > 0; lane--) begin
      swap_with = below(lane + 1);
      held = order[lane];
      order[lane] = order[swap_with];
      order[swap_with] = held;
    end
    for (int i = 0; i < LANES; i++) begin
      keys[order[i]] = (i < 4) ? distinct[i] : distinct[below(4)];
    end
    return batch_of(keys);
  endfunction

  function automatic void random_updates(int count);
    key_t key;
    int index;
    for (int i = 0; i < count; i++) begin
      if (flows.size() > 0 && chance(30)) begin
        index = below(flows.size());
        queue_update(1'b1, flows[index].bank, flows[index].row, flows[index].way, '0, '0);
        flows.delete(index);
      end else begin
        key = random_key();
        void'(install(key));
      end
    end
  endfunction

  task automatic traffic(int batches, int valid_percent, int updates);
    for (int i = 0; i < batches; i++) begin
      send(mixed_batch(valid_percent));
    end
    random_updates(updates);
  endtask

  task automatic clear_counters();
    logic [31:0] value;
    wait_drained();
    apb_read(ADDR_HIT, value);
    apb_read(ADDR_MISS, value);
    apb_read(ADDR_REPLAY, value);
    apb_read(ADDR_PARITY, value);
    total_hits = 0;
    total_misses = 0;
    read_hits = 0;
    read_misses = 0;
  endtask

  task automatic expect_counter(logic [7:0] addr, longint expected, string what);
    logic [31:0] value;
    apb_read(addr, value);
    if (value != expected) begin
      fail($sformatf("%s: counter %02x reads %0d, expected %0d", what, addr, value, expected));
    end
  endtask

  function automatic int distinct_bad_ways(batch_t batch);
    int count;
    place_t place;
    bit [ROWS-1:0] read_rows [NUM_BANKS];
    count = 0;
    foreach (read_rows[b]) begin
      read_rows[b] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!batch.lane_valid[lane]) begin
        continue;
      end
      for (int half = 0; half < 2; half++) begin
        place = place_of(batch.keys[KEY_W*lane +: KEY_W], half[0]);
        if (!read_rows[place.bank][place.row]) begin
          read_rows[place.bank][place.row] = 1'b1;
          count += model.bad_ways(place.bank, place.row);
        end
      end
    end
    return count;
  endfunction

  task automatic wait_core_release();
    while (!rst_n) begin
      @(negedge clk);
    end
    wait_until_ready();
  endtask

  task automatic core_reset_pulse(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  task automatic random_phase();
    #(real'(below(1000)) * clk_period / 1000.0);
  endtask

  // after a core reset the table is empty
  task automatic forget_flows();
    flows.delete();
  endtask

  // a key in each way of each bank, found from every lane
  task automatic lookup_every_way();
    localparam int ENTRIES = NUM_BANKS * NUM_WAYS;
    key_t stored [ENTRIES];
    key_t keys [LANES];
    int row;
    int half_bank;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      row = below(ROWS);
      half_bank = bank % HALF_BANKS;
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (bank < HALF_BANKS) begin
          stored[NUM_WAYS*bank + w] = make_key(half_bank, row, below(HALF_BANKS), below(ROWS));
        end else begin
          stored[NUM_WAYS*bank + w] = make_key(below(HALF_BANKS), below(ROWS), half_bank, row);
        end
        queue_update(1'b0, bank, row, w, stored[NUM_WAYS*bank + w], random32());
      end
    end
    wait_updates();
    for (int n = 0; n < ENTRIES; n++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = stored[(n + 5 * lane) % ENTRIES];
      end
      send(batch_of(keys));
    end
    wait_drained();
  endtask

  // The unit stores an entry wherever the update port puts it, so a key one bit away from the lane key can be
  // written into the lane key's own buckets. Over the loop each way of each bank holds every one-bit neighbour once.
  task automatic near_misses();
    int rows_a [HALF_BANKS];
    int rows_b [HALF_BANKS];
    int flip;
    key_t key;
    key_t neighbour;
    key_t keys [LANES];
    foreach (rows_a[b]) begin
      rows_a[b] = below(ROWS);
      rows_b[b] = below(ROWS);
    end
    for (int step = 0; step < KEY_W; step++) begin
      for (int b = 0; b < HALF_BANKS; b++) begin
        key = make_key(b, rows_a[b], b, rows_b[b]);
        for (int w = 0; w < NUM_WAYS; w++) begin
          flip = (step + w * KEY_W / NUM_WAYS) % KEY_W;
          neighbour = key;
          neighbour[flip] = ~neighbour[flip];
          queue_update(1'b0, b, rows_a[b], w, neighbour, random32());
          flip = (flip + KEY_W / 8) % KEY_W;
          neighbour = key;
          neighbour[flip] = ~neighbour[flip];
          queue_update(1'b0, HALF_BANKS + b, rows_b[b], w, neighbour, random32());
        end
        for (int lane = 0; lane < LANES; lane++) begin
          keys[lane] = key;
        end
        send_and_wait(batch_of(keys));
      end
    end
  endtask

  // one key in several ways of a bucket, the others holding keys of the same buckets
  task automatic duplicate_ways();
    key_t key;
    key_t keys [LANES];
    int row;
    int half_bank;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      row = below(ROWS);
      half_bank = bank % HALF_BANKS;
      for (int ways = 1; ways < (1 << NUM_WAYS); ways++) begin
        if (bank < HALF_BANKS) begin
          key = make_key(half_bank, row, below(HALF_BANKS), below(ROWS));
        end else begin
          key = make_key(below(HALF_BANKS), below(ROWS), half_bank, row);
        end
        for (int w = 0; w < NUM_WAYS; w++) begin
          queue_update(1'b0, bank, row, w, ways[w] ? key : twin_key(key), random32());
        end
        for (int lane = 0; lane < LANES; lane++) begin
          keys[lane] = key;
        end
        send_and_wait(batch_of(keys));
      end
    end
  endtask

  // hits and misses in both buckets and every way
  task automatic run_lookup();
    key_t key;
    int bank;
    int row;
    batch_t batch;
    start_up(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // one full bucket in each half
    for (int half = 0; half < 2; half++) begin
      bank = below(HALF_BANKS);
      row = below(ROWS);
      for (int w = 0; w < NUM_WAYS; w++) begin
        key = half ? make_key(below(HALF_BANKS), below(ROWS), bank, row) : make_key(bank, row, below(HALF_BANKS), below(ROWS));
        void'(install(key, half));
      end
    end

    // duplicates: two ways of bucket A and bucket B hold one key
    key = random_key();
    void'(install(key, 0));
    void'(install(key, 0));
    void'(install(key, 1));
    install_random(48);
    clear_counters();

    for (int i = 0; i < 600; i++) begin
      batch = mixed_batch((i % 10 == 0) ? 50 : 90);
      if (i % 37 == 5) begin
        batch.lane_valid = '0;
      end
      send(batch);
    end
    wait_drained();
    for (int half = 0; half < 2; half++) begin
      if (seen_hit[half] != '1) begin
        fail($sformatf("bucket %s hits seen only in ways %b", half ? "B" : "A", seen_hit[half]));
      end
    end
    if (seen_misses == 0 || seen_empty_batches == 0) begin
      fail("no miss or no batch without valid lanes was seen");
    end

    // every bank, way and lane, near misses and duplicates
    lookup_every_way();
    near_misses();
    duplicate_ways();
    check_counters("lookup");
  endtask

  // sustained workload: eight valid lanes, four distinct installed flows and four repeats
  task automatic run_workload();
    key_t distinct [4];
    key_t groups [4][4];
    int count;
    int first;
    int skip;
    real batch_cycles;
    realtime window_start;
    realtime window_end;
    bit fresh;
    logic [31:0] value;
    start_up(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    ready_mode = READY_ALWAYS;
    install_random(128);

    // groups whose four flows lie in four distinct banks in each half, for the latency figure
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 4; i++) begin
        groups[g][i] = make_key(i, below(ROWS), (i + g) % HALF_BANKS, below(ROWS));
        void'(install(groups[g][i]));
      end
    end
    wait_updates();
    clear_counters();

    count = 2000;
    void'($value$plusargs("batches=%d", count));
    done_cycles.delete();
    record_done = 1;
    window_start = $realtime;
    for (int n = 0; n < count; n++) begin
      for (int i = 0; i < 4; i++) begin
        do begin
          distinct[i] = flow_key();
          fresh = 1;
          for (int j = 0; j < i; j++) begin
            fresh &= distinct[j] != distinct[i];
          end
        end while (!fresh);
      end
      send(repeat_batch(distinct));
    end
    wait_drained(40 * count);
    window_end = $realtime;
    record_done = 0;

    skip = 16;
    if (done_cycles.size() < skip + 2) begin
      fail("too few batches completed in the workload window");
      batch_cycles = 0.0;
    end else begin
      batch_cycles = real'(done_cycles[done_cycles.size() - 1] - done_cycles[skip]) / real'(done_cycles.size() - 1 - skip);
    end

    // batches issued to an idle unit, each bank asked for one row only
    latency_max = -1;
    latency_count = 0;
    for (int n = 0; n < 16; n++) begin
      distinct = groups[n % 4];
      send_and_wait(repeat_batch(distinct));
    end
    if (latency_count != 16) begin
      fail($sformatf("%0d of 16 batches built free of bank conflicts were recognised as such", latency_count));
    end

    $display("FIGURE batch_cycles %0.3f", batch_cycles);
    $display("FIGURE banks %0d", NUM_BANKS);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE workload_from_ns %0.1f", window_start);
    $display("FIGURE workload_to_ns %0.1f", window_end);
    check_counters("workload");
    apb_read(ADDR_PARITY, value);
    if (value != 0) begin
      fail($sformatf("PARITY_COUNT %0d without any bad row", value));
    end
  endtask

  // The bench's copy of each bank's round-robin pointer, and the replays of a burst of batches offered to an idle
  // unit. Each lookup enters its lane's queue two edges after its request transfer, becomes the slot at once when the
  // lane's slot is free, and otherwise at the edge where the slot ahead of it frees. A bank that an update holds has
  // no requesters, so it grants nothing, counts no replay and keeps its pointer.
  int rr_pointer [NUM_BANKS];
  int held_contests [NUM_BANKS];

  function automatic bit bank_held(int bank, longint now);
    foreach (reservations[i]) begin
      if (reservations[i].bank == bank && now > reservations[i].start &&
          now <= reservations[i].start + (reservations[i].clear ? 1 : 2)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int arbitrate(batch_t batches [$], longint accepts [$]);
    int waiting [LANES][$];
    int slot [LANES];
    bit pending [LANES][2];
    place_t place [LANES][2];
    bit busy;
    int replays;
    int winner;
    int lane;
    int half;
    int first_row;
    bit contested;
    longint now;
    replays = 0;
    for (int l = 0; l < LANES; l++) begin
      slot[l] = -1;
    end
    now = accepts[0] + 2;
    do begin
      // grants from the slots of the previous cycle
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        half = (bank >= HALF_BANKS) ? 1 : 0;
        if (bank_held(bank, now)) begin
          first_row = -1;
          contested = 0;
          for (int l = 0; l < LANES; l++) begin
            if (slot[l] >= 0 && pending[l][half] && place[l][half].bank == bank) begin
              contested |= first_row >= 0 && first_row != place[l][half].row;
              first_row = place[l][half].row;
            end
          end
          held_contests[bank] += contested;
          continue;
        end
        winner = -1;
        for (int step = 0; step < LANES; step++) begin
          lane = (rr_pointer[bank] + step) % LANES;
          if (winner < 0 && slot[lane] >= 0 && pending[lane][half] && place[lane][half].bank == bank) begin
            winner = lane;
          end
        end
        if (winner < 0) begin
          continue;
        end
        for (int l = 0; l < LANES; l++) begin
          if (slot[l] >= 0 && pending[l][half] && place[l][half].bank == bank) begin
            if (place[l][half].row == place[winner][half].row) begin
              pending[l][half] = 0;
            end else begin
              replays++;
            end
          end
        end
        rr_pointer[bank] = (winner + 1) % LANES;
      end

      // slots whose halves are served free, and the queues take the lookups transferred two edges before
      for (int l = 0; l < LANES; l++) begin
        if (slot[l] >= 0 && !pending[l][0] && !pending[l][1]) begin
          slot[l] = -1;
        end
        foreach (accepts[k]) begin
          if (accepts[k] + 2 == now) begin
            waiting[l].push_back(k);
          end
        end
        if (slot[l] < 0 && waiting[l].size() > 0) begin
          slot[l] = waiting[l].pop_front();
          for (int h = 0; h < 2; h++) begin
            place[l][h] = place_of(batches[slot[l]].keys[KEY_W*l +: KEY_W], h[0]);
            pending[l][h] = batches[slot[l]].lane_valid[l];
          end
        end
      end
      now++;
      busy = now <= accepts[accepts.size() - 1] + 2;
      for (int l = 0; l < LANES; l++) begin
        busy |= slot[l] >= 0;
      end
    end while (busy);
    return replays;
  endfunction

  // a burst of batches offered back to back to an idle unit, with its replays checked
  task automatic replay_burst(batch_t batches [$], string what);
    int expected;
    int accepted_before;
    accepted_before = batches_accepted;
    accept_cycles.delete();
    reservations.delete();
    foreach (batches[i]) begin
      batches[i].wait_idle = i == 0;
      send(batches[i]);
    end
    wait_drained();
    if (batches_accepted != accepted_before + batches.size() || accept_cycles.size() != batches.size()) begin
      fail($sformatf("%s: %0d of %0d batches accepted", what, batches_accepted - accepted_before, batches.size()));
      return;
    end
    expected = arbitrate(batches, accept_cycles);
    expect_counter(ADDR_REPLAY, expected, what);
  endtask

  // one lane alone at each bank moves every pointer to a known lane
  task automatic set_pointers();
    key_t keys [LANES];
    int order [LANES];
    int held;
    int swap_with;
    int shift;
    batch_t batch;
    batch_t burst [$];
    for (int lane = 0; lane < LANES; lane++) begin
      order[lane] = lane;
    end
    for (int lane = LANES - 1; lane > 0; lane--) begin
      swap_with = below(lane + 1);
      held = order[lane];
      order[lane] = order[swap_with];
      order[swap_with] = held;
    end
    shift = below(HALF_BANKS);
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = random_key();
    end
    for (int b = 0; b < HALF_BANKS; b++) begin
      keys[order[b]] = make_key(b, below(ROWS), (b + shift) % HALF_BANKS, below(ROWS));
    end
    batch = batch_of(keys);
    batch.lane_valid = '0;
    for (int b = 0; b < HALF_BANKS; b++) begin
      batch.lane_valid[order[b]] = 1'b1;
    end
    burst.push_back(batch);
    replay_burst(burst, "replays of lanes alone at their banks");
  endtask

  // bursts of one to three batches on a few rows of two banks in each half, so that fresh and replayed lookups meet
  task automatic replay_order(int count);
    key_t keys [LANES];
    int banks_a [2];
    int banks_b [2];
    int rows [2][3];
    batch_t batch;
    batch_t burst [$];
    set_pointers();
    for (int n = 0; n < count; n++) begin
      banks_a[0] = below(HALF_BANKS);
      banks_a[1] = (banks_a[0] + 1 + below(HALF_BANKS - 1)) % HALF_BANKS;
      banks_b[0] = below(HALF_BANKS);
      banks_b[1] = (banks_b[0] + 1 + below(HALF_BANKS - 1)) % HALF_BANKS;
      for (int half = 0; half < 2; half++) begin
        for (int r = 0; r < 3; r++) begin
          rows[half][r] = below(ROWS);
        end
      end
      burst.delete();
      for (int k = 0; k <= n % 3; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          keys[lane] = make_key(banks_a[below(2)], rows[0][below(3)], banks_b[below(2)], rows[1][below(3)]);
          if (chance(40)) begin
            void'(install(keys[lane]));
          end
        end
        batch = batch_of(keys);
        if (chance(25)) begin
          batch.lane_valid[below(LANES)] = 1'b0;
        end
        burst.push_back(batch);
      end
      wait_updates();
      replay_burst(burst, $sformatf("replays of burst %0d served in round-robin order", n));
    end
  endtask

  // a key whose bucket in the half of bank lies at (bank, row), and whose other bucket is (other_bank, other_row) in
  // the other half
  function automatic key_t key_at(int bank, int row, int other_bank, int other_row);
    if (bank < HALF_BANKS) begin
      return make_key(bank, row, other_bank, other_row);
    end
    return make_key(other_bank, other_row, bank - HALF_BANKS, row);
  endfunction

  // a burst offered to an idle unit with one update that arrives offset cycles after the first batch
  task automatic held_burst(batch_t batches [$], bit clear, int bank, int row, int way, key_t key, action_t action,
                            int offset, string what);
    int expected;
    int accepted_before;
    longint start;
    wait_drained();
    accepted_before = batches_accepted;
    accept_cycles.delete();
    reservations.delete();
    start = cycle + 3;
    foreach (batches[i]) begin
      batches[i].not_before = start;
      send(batches[i]);
    end
    queue_update(clear, bank, row, way, key, action, start + offset);
    wait_drained();
    if (batches_accepted != accepted_before + batches.size() || accept_cycles.size() != batches.size() ||
        reservations.size() != 1) begin
      fail($sformatf("%s: %0d of %0d batches and %0d of 1 update accepted", what, batches_accepted - accepted_before,
                     batches.size(), reservations.size()));
      return;
    end
    expected = arbitrate(batches, accept_cycles);
    expect_counter(ADDR_REPLAY, expected, what);
  endtask

  // Every lane asks one bank at two or three rows while an update holds that bank, so the service order after the
  // hold shows whether the pointer moved during it. Half of the updates arrive in the first arbitration cycle.
  task automatic reservation_order(int count);
    key_t keys [LANES];
    int rows [3];
    int bank;
    int other_bank;
    int other_row;
    int half;
    int offset;
    int row;
    int way;
    bit clear;
    key_t key;
    flow_t flow;
    batch_t burst [$];
    set_pointers();
    foreach (held_contests[b]) begin
      held_contests[b] = 0;
    end
    for (int n = 0; n < count; n++) begin
      bank = n % NUM_BANKS;
      half = (bank >= HALF_BANKS) ? 1 : 0;
      other_bank = below(HALF_BANKS);
      other_row = below(ROWS);
      rows[0] = below(ROWS);
      rows[1] = (rows[0] + 1 + below(ROWS - 1)) % ROWS;
      rows[2] = chance(50) ? rows[below(2)] : below(ROWS);
      burst.delete();
      for (int k = 0; k <= (n / NUM_BANKS) % 2; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          row = (lane < 2) ? rows[(lane + k) % 2] : rows[below(3)];
          keys[lane] = key_at(bank, row, other_bank, other_row);
          if (chance(30)) begin
            void'(install(keys[lane]));
          end
        end
        burst.push_back(batch_of(keys));
      end
      wait_updates();

      // a write of a burst key into its own bucket, or a clear of a way on one of the rows
      key = burst[0].keys[KEY_W*below(LANES) +: KEY_W];
      clear = chance(50) || !place_flow(key, half, flow);
      if (clear) begin
        row = rows[below(3)];
        way = below(NUM_WAYS);
        for (int i = flows.size() - 1; i >= 0; i--) begin
          if (flows[i].bank == bank && flows[i].row == row && flows[i].way == way) begin
            flows.delete(i);
          end
        end
        flow.key = '0;
        flow.action = '0;
      end else begin
        row = flow.row;
        way = flow.way;
        flows.push_back(flow);
      end
      offset = ((n / NUM_BANKS) % 4 < 2) ? (clear ? 2 : 1 + below(2)) : 1 + below(6);
      held_burst(burst, clear, bank, row, way, flow.key, flow.action, offset,
                 $sformatf("replays of burst %0d around a %s of bank %0d, %0d cycles after the first batch", n,
                           clear ? "clear" : "write", bank, offset));
    end
    foreach (held_contests[b]) begin
      if (held_contests[b] == 0) begin
        fail($sformatf("no update held bank %0d while lanes at two rows waited for it", b));
      end
    end
  endtask

  // every lane on one row in each half, so that each lane in turn wins and merges the others
  task automatic merge_rounds(int row_a, int row_b);
    key_t keys [LANES];
    int bank_a;
    int bank_b;
    bank_a = below(HALF_BANKS);
    bank_b = below(HALF_BANKS);
    for (int n = 0; n < LANES; n++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = make_key(bank_a, row_a, bank_b, row_b);
        if (n == 0 && lane % 2 == 0) begin
          void'(install(keys[lane]));
        end
      end
      wait_updates();
      send_and_wait(batch_of(keys));
    end
    expect_counter(ADDR_REPLAY, 0, $sformatf("replays with all lanes on rows %02x and %02x", row_a, row_b));
  endtask

  // eight lanes on eight rows of one bank, back to back, with merges inside and across batches
  task automatic run_conflict();
    batch_t batches [$];
    batch_t batch;
    key_t keys [LANES];
    int rows [LANES];
    int previous_rows [LANES];
    int bank;
    int row_b;
    int bank_b;
    logic [31:0] value;
    bit fresh;
    start_up(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    for (int lane = 0; lane < LANES; lane++) begin
      previous_rows[lane] = below(ROWS);
    end

    for (int n = 0; n < 150; n++) begin
      bank = (n < 50) ? 0 : below(HALF_BANKS);
      for (int lane = 0; lane < LANES; lane++) begin
        do begin
          rows[lane] = below(ROWS);
          fresh = 1;
          for (int j = 0; j < lane; j++) begin
            fresh &= rows[j] != rows[lane];
          end
        end while (!fresh);
      end
      if (n % 3 == 1) begin
        // merges: rows repeated inside the batch and taken from the previous batch
        for (int lane = 0; lane < LANES; lane += 2) begin
          rows[lane + 1] = rows[lane];
        end
        rows[below(LANES)] = previous_rows[below(LANES)];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = make_key(bank, rows[lane], below(HALF_BANKS), below(ROWS));
        if (chance(50)) begin
          void'(install(keys[lane]));
        end
        previous_rows[lane] = rows[lane];
      end
      batches.push_back(batch_of(keys));
    end
    wait_updates();
    clear_counters();
    foreach (batches[i]) begin
      send(batches[i]);
    end
    wait_drained();
    apb_read(ADDR_REPLAY, value);
    if (value == 0) begin
      fail("REPLAY_COUNT stayed 0 through conflicting batches");
    end
    check_counters("conflict");

    // replays of single batches: every pass that a requester loses is one replay
    bank = below(HALF_BANKS);
    bank_b = below(HALF_BANKS);
    row_b = below(ROWS);
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        case (pattern)
          0: keys[lane] = make_key(bank, 16 * lane + 3, bank_b, row_b);
          1: keys[lane] = make_key(bank, 16 * (lane / 2) + 5, bank_b, row_b);
          2: keys[lane] = make_key(bank, 7, bank_b, row_b);
          default: keys[lane] = make_key(bank, 9, bank_b, 16 * lane + 1);
        endcase
      end
      send_and_wait(batch_of(keys));
      expect_counter(ADDR_REPLAY, (pattern == 0 || pattern == 3) ? 28 : (pattern == 1) ? 12 : 0,
                     $sformatf("replays of single batch pattern %0d", pattern));
    end

    // merges on rows of all ones and all zeros, and replays in round-robin order
    merge_rounds(ROWS - 1, 0);
    merge_rounds(0, ROWS - 1);
    replay_order(48);
    reservation_order(96);
  endtask

  // writes, clears, read-modify-write, back-to-back updates, visibility and moves
  task automatic run_update();
    key_t keys [LANES];
    key_t bucket_keys [NUM_WAYS];
    key_t key;
    key_t other;
    batch_t batch;
    flow_t flow;
    int bank;
    int row;
    int way;
    int exact_moves;
    int gap_one_before;
    longint first_update;
    longint update_cycles [$];
    int accepted_before;
    start_up(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    ready_mode = READY_ALWAYS;

    // write, look up, clear, look up
    for (int i = 0; i < 6; i++) begin
      key = random_key();
      void'(install(key, i % 2));
      wait_updates();
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = key;
      end
      send_and_wait(batch_of(keys));
      flow = flows.pop_back();
      queue_update(1'b1, flow.bank, flow.row, flow.way, '0, '0);
      wait_updates();
      send_and_wait(batch_of(keys));
    end

    // read-modify-write keeps the other ways' action words
    bank = below(HALF_BANKS);
    row = below(ROWS);
    for (int w = 0; w < NUM_WAYS; w++) begin
      bucket_keys[w] = make_key(bank, row, below(HALF_BANKS), below(ROWS));
      queue_update(1'b0, bank, row, w, bucket_keys[w], random32());
    end
    wait_updates();
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = bucket_keys[lane % NUM_WAYS];
    end
    send_and_wait(batch_of(keys));
    key = make_key(bank, row, below(HALF_BANKS), below(ROWS));
    queue_update(1'b0, bank, row, 1, key, random32());
    queue_update(1'b0, bank, row, 2, bucket_keys[2], random32());
    wait_updates();
    keys[4] = key;
    keys[5] = bucket_keys[1];
    send_and_wait(batch_of(keys));

    // back-to-back updates to one row, with lookups of that row throughout
    bank = HALF_BANKS + below(HALF_BANKS);
    row = below(ROWS);
    for (int w = 0; w < NUM_WAYS; w++) begin
      bucket_keys[w] = make_key(below(HALF_BANKS), below(ROWS), bank - HALF_BANKS, row);
    end
    for (int n = 0; n < 24; n++) begin
      way = below(NUM_WAYS);
      queue_update(chance(25), bank, row, way, bucket_keys[below(NUM_WAYS)], random32());
    end
    for (int n = 0; n < 30; n++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = bucket_keys[below(NUM_WAYS)];
      end
      send(batch_of(keys));
    end
    wait_drained();

    // visibility: batches accepted from two cycles before to three cycles after an update's handshake
    gap_one_before = gap_one_batches;
    for (int i = 0; i < 72; i++) begin
      key = random_key();
      if (i % 3 != 0) begin
        void'(install(key, below(2)));
        wait_updates();
      end
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = (lane % 2 == 0) ? key : random_key();
      end
      batch = batch_of(keys);
      batch.not_before = cycle + 12 + (i % 6) - 2;
      if (i % 3 == 0) begin
        void'(place_flow(key, below(2), flow));
        queue_update(1'b0, flow.bank, flow.row, flow.way, key, random32(), cycle + 12);
        flows.push_back(flow);
      end else if (i % 3 == 1) begin
        flow = flows[flows.size() - 1];
        queue_update(1'b0, flow.bank, flow.row, flow.way, key, random32(), cycle + 12);
      end else begin
        flow = flows.pop_back();
        queue_update(1'b1, flow.bank, flow.row, flow.way, '0, '0, cycle + 12);
      end
      send(batch);
      wait_drained();
    end
    if (gap_one_batches - gap_one_before < 6) begin
      fail($sformatf("only %0d batches were accepted one cycle after an update", gap_one_batches - gap_one_before));
    end

    // moves between the buckets under heavy conflicts, removing the old copy exactly the move gap after the write
    exact_moves = 0;
    for (int m = 0; m < 16; m++) begin
      int old_half;
      int old_bank;
      int bank_a;
      int bank_b;
      int row_a;
      int row_b;
      flow_t old_copy;
      flow_t new_copy;
      bank_a = below(HALF_BANKS);
      bank_b = below(HALF_BANKS);
      row_a = below(ROWS);
      row_b = below(ROWS);
      key = make_key(bank_a, row_a, bank_b, row_b);
      old_half = m % 2;
      void'(place_flow(key, old_half, old_copy));
      queue_update(1'b0, old_copy.bank, old_copy.row, old_copy.way, key, old_copy.action);
      wait_updates();
      must_hit.push_back(key);

      // the other lanes crowd the bank of the old copy, so its read comes late
      old_bank = old_copy.bank % HALF_BANKS;
      for (int n = 0; n < 40; n++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane == n % LANES || lane == (n + 3) % LANES) begin
            keys[lane] = key;
          end else if (old_half == 0) begin
            keys[lane] = make_key(old_bank, (row_a + 1 + lane + n) % ROWS, below(HALF_BANKS), below(ROWS));
          end else begin
            keys[lane] = make_key(below(HALF_BANKS), below(ROWS), old_bank, (row_b + 1 + lane + n) % ROWS);
          end
        end
        send(batch_of(keys));
      end

      void'(place_flow(key, 1 - old_half, new_copy));
      new_copy.action = old_copy.action;
      first_update = cycle + 40;
      queue_update(1'b0, new_copy.bank, new_copy.row, new_copy.way, key, new_copy.action, first_update);
      if (m / 2 % 2 == 0) begin
        queue_update(1'b1, old_copy.bank, old_copy.row, old_copy.way, '0, '0, 0, move_gap);
      end else begin
        other = (old_half == 0) ? make_key(bank_a, row_a, below(HALF_BANKS), below(ROWS)) :
                                  make_key(below(HALF_BANKS), below(ROWS), bank_b, row_b);
        queue_update(1'b0, old_copy.bank, old_copy.row, old_copy.way, other, random32(), 0, move_gap);
      end
      accepted_before = updates_accepted;
      update_cycles.delete();
      while (updates_accepted < accepted_before + 2) begin
        @(negedge clk);
        if (updates_accepted > accepted_before + update_cycles.size()) begin
          update_cycles.push_back(last_update);
        end
      end
      if (update_cycles[1] - update_cycles[0] == move_gap) begin
        exact_moves++;
      end
      wait_drained();
      must_hit.delete();
      queue_update(1'b1, new_copy.bank, new_copy.row, new_copy.way, '0, '0);
      wait_updates();
    end
    if (exact_moves < 8) begin
      fail($sformatf("only %0d of 16 moves removed the old copy exactly %0d cycles after the write", exact_moves,
                     move_gap));
    end
    if (must_hit_checked == 0) begin
      fail("no lookup of a moving flow was checked");
    end
    $display("moves at exactly %0d cycles: %0d, lookups of moving flows: %0d", move_gap, exact_moves, must_hit_checked);

    // UPDATE_EN low holds the update port
    set_ctrl(LOOKUP_EN | PARITY_EN);
    accepted_before = updates_accepted;
    void'(install(random_key()));
    clk_cycles(300);
    if (updates_accepted != accepted_before || upd_ready) begin
      fail("update port accepted with UPDATE_EN low");
    end
    set_ctrl(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    wait_updates();

    // updates offered while UPDATE_EN falls: those accepted complete, the rest wait for the enable
    for (int i = 0; i < 12; i++) begin
      key = random_key();
      fork
        apb_write(ADDR_CTRL, LOOKUP_EN | PARITY_EN);
        begin
          clk_cycles(5 * i);
          void'(install(key));
        end
      join
      pclk_cycles(SETTLE_PCLK);
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = key;
      end
      send(batch_of(keys));
      wait_results();
      set_ctrl(LOOKUP_EN | UPDATE_EN | PARITY_EN);
      wait_updates();
      send_and_wait(batch_of(keys));
    end
  endtask

  // result port held off for long stretches
  task automatic run_backpressure();
    int most_in_flight;
    int held_cycles;
    int bursts;
    int bursts_before;
    int held_before;
    start_up(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    install_random(64);
    clear_counters();
    ready_mode = READY_STRETCH;
    most_in_flight = 0;
    for (int n = 0; n < 60; n++) begin
      traffic(10, 90, 2);
    end
    bursts_before = full_bursts;
    held_before = held_total;
    while (request_queue.size() > 0 || outstanding.size() > 0) begin
      @(negedge clk);
      if (outstanding.size() > most_in_flight) begin
        most_in_flight = outstanding.size();
      end
    end
    held_cycles = held_total - held_before;
    bursts = full_bursts - bursts_before;
    ready_mode = READY_ALWAYS;
    wait_drained();
    $display("back-pressure: %0d cycles held, at most %0d batches in flight, %0d full bursts", held_cycles,
             most_in_flight, bursts);
    if (most_in_flight != RESULT_DEPTH || held_cycles < 1000 || bursts == 0) begin
      fail("back-pressure did not fill the unit");
    end
    check_counters("backpressure");
  endtask

  // lane-valid mixes, batches without valid lanes, one-hot lanes
  task automatic run_lanes();
    batch_t batch;
    int mode;
    start_up(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    install_random(48);
    clear_counters();
    for (int n = 0; n < 480; n++) begin
      mode = below(6);
      batch = mixed_batch(mode * 20);
      if (n % 40 < 4) begin
        batch.lane_valid = '0;
      end else if (n % 40 < 12) begin
        batch.lane_valid = LANES'(1) << (n % LANES);
      end
      send(batch);
      if (n % 20 == 0) begin
        random_updates(3);
      end
    end
    wait_drained();
    if (seen_empty_batches < 20 || seen_placeholders == 0) begin
      fail("too few batches without valid lanes");
    end
    check_counters("lanes");
  endtask

  // injected parity errors
  task automatic arm_injection();
    if (reg_ctrl[3]) begin
      set_ctrl(reg_ctrl & ~PARITY_INJECT);
    end
    set_ctrl(reg_ctrl | PARITY_INJECT);
    inject_armed = 1;
  endtask

  task automatic parity_lookup(key_t lane_keys [LANES], string what);
    batch_t batch;
    int expected;
    batch = batch_of(lane_keys);
    expected = use_parity ? distinct_bad_ways(batch) : 0;
    send_and_wait(batch);
    expect_counter(ADDR_PARITY, expected, what);
  endtask

  task automatic expect_injected(int expected, string what);
    if (injected_writes != expected) begin
      fail($sformatf("%s: %0d writes stored bad parity, expected %0d", what, injected_writes, expected));
    end
  endtask

  // A bad row in each way of each bank, read by every lane, with a good copy in the next way. Only the parity bit of
  // key byte 0 can be stored inverted through the ports, so the checks of the other bytes and of the valid pair meet
  // a bad row only after an upset in a macro.
  task automatic parity_every_way();
    key_t keys [LANES];
    key_t key;
    int row;
    int half_bank;
    int injected_before;
    injected_before = injected_writes;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      row = below(ROWS);
      half_bank = bank % HALF_BANKS;
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (bank < HALF_BANKS) begin
          key = make_key(half_bank, row, below(HALF_BANKS), below(ROWS));
        end else begin
          key = make_key(below(HALF_BANKS), below(ROWS), half_bank, row);
        end
        arm_injection();
        queue_update(1'b0, bank, row, w, key, random32());
        if (w + 1 < NUM_WAYS) begin
          queue_update(1'b0, bank, row, w + 1, key, random32());
        end
        wait_updates();
        for (int lane = 0; lane < LANES; lane++) begin
          keys[lane] = key;
        end
        parity_lookup(keys, $sformatf("bad way %0d of bank %0d", w, bank));
      end
    end
    expect_injected(injected_before + NUM_BANKS * NUM_WAYS, "a bad row in each way");
  endtask

  task automatic run_parity();
    key_t keys [LANES];
    key_t bad_a;
    key_t bad_way;
    key_t bad_only;
    key_t late;
    key_t plain;
    flow_t flow;
    start_up(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    ready_mode = READY_ALWAYS;
    install_random(16);
    clear_counters();

    // bad copy in bucket A, good duplicate in bucket B
    bad_a = random_key();
    arm_injection();
    void'(install(bad_a, 0));
    void'(install(bad_a, 1));
    wait_updates();
    expect_injected(1, "bad copy in bucket A");

    // bad way and a good duplicate in a higher way of one bucket
    bad_way = random_key();
    arm_injection();
    void'(install(bad_way, 1));
    void'(install(bad_way, 1));
    wait_updates();
    expect_injected(2, "bad way with a good duplicate");

    // bad entry alone
    bad_only = random_key();
    arm_injection();
    void'(install(bad_only, 0));
    wait_updates();
    expect_injected(3, "bad entry alone");

    // an armed injection passes over a clear and lands on the next write
    arm_injection();
    flow = flows[0];
    queue_update(1'b1, flow.bank, flow.row, flow.way, '0, '0);
    flows.delete(0);
    late = random_key();
    void'(install(late, 1));
    wait_updates();
    expect_injected(4, "injection after a clear");

    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = (lane < 2) ? bad_a : (lane < 4) ? bad_way : (lane < 6) ? bad_only : (lane == 6) ? late : flow_key();
    end
    parity_lookup(keys, "with PARITY_EN");

    // without checking, bad ways hit and nothing is counted
    set_ctrl(LOOKUP_EN | UPDATE_EN | PARITY_INJECT);
    parity_lookup(keys, "without PARITY_EN");
    set_ctrl(LOOKUP_EN | UPDATE_EN | PARITY_EN | PARITY_INJECT);

    // a clear leaves a row with good parity, a good write repairs a bad one
    flow = flows[flows.size() - 2];
    queue_update(1'b1, flow.bank, flow.row, flow.way, '0, '0);
    for (int i = 0; i < flows.size(); i++) begin
      if (flows[i].key == late) begin
        queue_update(1'b0, flows[i].bank, flows[i].row, flows[i].way, late, random32());
      end
    end
    wait_updates();
    parity_lookup(keys, "after clear and rewrite");

    // no injection from a CTRL write that leaves the bit at 1, from a seed copy or from a core reset
    set_ctrl(LOOKUP_EN | UPDATE_EN | PARITY_EN | PARITY_INJECT);
    plain = random_key();
    void'(install(plain));
    wait_updates();
    apb_write(ADDR_SEED_A, reg_seed_a);
    pclk_cycles(SETTLE_PCLK);
    void'(install(random_key()));
    wait_updates();
    expect_injected(4, "CTRL rewrite and seed copy");
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = flows[flows.size() - 1 - lane % 4].key;
    end
    parity_lookup(keys, "after CTRL rewrite and seed copy");

    random_phase();
    core_reset_pulse(RESET_NS);
    wait_core_release();
    forget_flows();
    install_random(8);
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = flows[lane].key;
    end
    parity_lookup(keys, "after core reset");
    expect_injected(4, "core reset");

    // a fresh 0 to 1 write arms again
    arm_injection();
    bad_only = random_key();
    void'(install(bad_only));
    wait_updates();
    expect_injected(5, "rearmed after core reset");
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = (lane < 4) ? bad_only : flows[lane].key;
    end
    parity_lookup(keys, "rearmed after core reset");

    // two arming writes in quick succession arm one injection
    apb_write(ADDR_CTRL, reg_ctrl & ~PARITY_INJECT);
    apb_write(ADDR_CTRL, reg_ctrl | PARITY_INJECT);
    apb_write(ADDR_CTRL, reg_ctrl & ~PARITY_INJECT);
    apb_write(ADDR_CTRL, reg_ctrl | PARITY_INJECT);
    pclk_cycles(SETTLE_PCLK);
    inject_armed = 1;
    void'(install(random_key()));
    void'(install(random_key()));
    wait_updates();
    expect_injected(6, "two arming writes");

    // an APB reset keeps an injection that the core already holds
    arm_injection();
    random_phase();
    apb_reset_pulse(RESET_NS);
    pclk_cycles(2);
    configure(LOOKUP_EN | UPDATE_EN | PARITY_EN, use_seed_a, use_seed_b);
    wait_until_ready();
    bad_only = random_key();
    void'(install(bad_only));
    void'(install(random_key()));
    wait_updates();
    expect_injected(7, "injection held through an APB reset");
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = flows[flows.size() - 1 - lane % 4].key;
    end
    parity_lookup(keys, "after two arming writes and an APB reset");
    parity_every_way();
    check_counters("parity");
  endtask

  // registers, counters and configuration changes in traffic
  task automatic run_registers();
    logic [31:0] value;
    longint reads_hits;
    longint reads_misses;
    bit traffic_done;
    int accepted_before;
    key_t keys [LANES];
    batch_t batch;
    flow_t flow;
    logic [7:0] unmapped [6] = '{8'h20, 8'h24, 8'h3C, 8'h40, 8'h80, 8'hFC};
    logic [7:0] config_regs [3] = '{ADDR_CTRL, ADDR_SEED_A, ADDR_SEED_B};
    logic [7:0] addr;

    // reset values and status after the sweep
    drive_random = 1;
    fork
      begin
        #(RESET_NS + real'(below(3000)) / 1000.0);
        rst_n = 1'b1;
      end
      begin
        #(RESET_NS + real'(below(3000)) / 1000.0);
        presetn = 1'b1;
      end
    join
    @(negedge clk);
    drive_random = 0;
    pclk_cycles(2);
    check_copy("release of both resets");
    apb_expect(ADDR_CTRL, 0, "CTRL after reset");
    apb_expect(ADDR_SEED_A, 0, "SEED_A after reset");
    apb_expect(ADDR_SEED_B, 0, "SEED_B after reset");
    // the counters are read during the wait for the sweep, which they must not lengthen
    fork
      clk_cycles(SWEEP_CYCLES + 100);
      expect_no_events("reset values");
    join
    apb_expect(ADDR_STATUS, STATUS_OUT_OF_RESET | STATUS_SWEEP_DONE | STATUS_COPIED | STATUS_IDLE, "STATUS when idle");
    if (req_ready || upd_ready) begin
      fail("ports ready with CTRL at zero");
    end

    // errors and their lack of effect
    apb_write(ADDR_SEED_A, 32'h1234, 0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
    for (int i = 0; i < 6; i++) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
      apb_read(unmapped[i], value, 1);
    end
    apb_expect(ADDR_CTRL, 0, "CTRL after writes that failed");
    apb_expect(ADDR_SEED_A, 32'h1234, "SEED_A after writes that failed");
    apb_expect(ADDR_SEED_B, 0, "SEED_B after writes that failed");

    // field widths, and paddr[1:0] ignored
    apb_write(ADDR_SEED_B | 8'h3, 32'hFFFF_FFFF);
    apb_expect(ADDR_SEED_B, 32'h0000_FFFF, "SEED_B written through an unaligned address");
    apb_write(ADDR_SEED_A | 8'h1, 32'hA5A5_5A5A);
    apb_expect(ADDR_SEED_A | 8'h2, 32'h0000_5A5A, "SEED_A read through an unaligned address");
    apb_write(ADDR_CTRL, 32'hFFFF_FFF0);
    apb_expect(ADDR_CTRL, 0, "CTRL with only unused bits written");

    // CONFIG_COPIED after a write to each register, and not after writes that fail
    write_and_check_copy(ADDR_CTRL, UPDATE_EN, "CTRL write");
    write_and_check_copy(ADDR_SEED_A, random32(), "SEED_A write");
    write_and_check_copy(ADDR_SEED_B, random32(), "SEED_B write");
    write_and_check_copy(ADDR_CTRL, reg_ctrl, "CTRL written with its own value");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
    apb_write(ADDR_HIT, 32'hFFFF_FFFF, 1);
    apb_write(unmapped[below(6)], 32'hFFFF_FFFF, 1);
    apb_read(ADDR_STATUS, value);
    if (!(value & STATUS_COPIED)) begin
      fail($sformatf("STATUS %02x, CONFIG_COPIED 0 after writes that failed", value));
    end

    // a second write at each point of the copy that the first started, then the ports under the copied CTRL
    for (int gap = 0; gap < 16; gap++) begin
      apb_write(ADDR_CTRL, random32() & (LOOKUP_EN | UPDATE_EN | PARITY_EN));
      pclk_cycles(gap);
      addr = config_regs[below(3)];
      write_and_check_copy(addr, (addr == ADDR_CTRL) ? random32() & (LOOKUP_EN | UPDATE_EN | PARITY_EN) : random32(),
                           $sformatf("write to %02x %0d pclk periods after a CTRL write", addr, gap));
      clk_cycles(8);
      if (req_ready != reg_ctrl[0] || upd_ready != reg_ctrl[1]) begin
        fail($sformatf("CTRL %02x copied, req_ready %0d upd_ready %0d", reg_ctrl, req_ready, upd_ready));
      end
    end
    apb_write(ADDR_CTRL, 0);

    configure(LOOKUP_EN | UPDATE_EN | PARITY_EN, HASH_W'(random32()), HASH_W'(random32()));
    wait_until_ready();
    install_random(48);
    clear_counters();

    // counters read throughout traffic lose no event
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    traffic_done = 0;
    reads_hits = 0;
    reads_misses = 0;
    wait_copied("before traffic", value);
    fork
      begin
        traffic(200, 90, 10);
        wait_drained();
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          apb_read(ADDR_HIT, value);
          reads_hits += value;
          apb_read(ADDR_MISS, value);
          reads_misses += value;
          apb_read(ADDR_REPLAY, value);
          apb_read(ADDR_STATUS, value);
          if (!(value & STATUS_COPIED)) begin
            fail($sformatf("STATUS %02x, CONFIG_COPIED 0 in traffic with no configuration write", value));
          end
          pclk_cycles(below(8));
        end
      end
    join
    read_hits = reads_hits;
    read_misses = reads_misses;
    check_counters("counters read during traffic");
    expect_counter(ADDR_HIT, 0, "HIT_COUNT read twice");

    // writes to counters fail and do not clear them
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = flows[lane].key;
    end
    send_and_wait(batch_of(keys));
    apb_write(ADDR_HIT, 0, 1);
    apb_write(ADDR_MISS, 0, 1);
    apb_write(ADDR_REPLAY, 0, 1);
    apb_write(ADDR_PARITY, 0, 1);
    expect_counter(ADDR_HIT, LANES, "HIT_COUNT after a write");
    total_hits = 0;
    expect_counter(ADDR_PARITY, 0, "PARITY_COUNT without bad rows");

    // replays counted under conflicts
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = make_key(1, 40 + lane, lane % HALF_BANKS, below(ROWS));
    end
    send_and_wait(batch_of(keys));
    apb_read(ADDR_REPLAY, value);
    if (value == 0) begin
      fail("REPLAY_COUNT 0 after a batch on one bank");
    end

    // LOOKUP_EN low holds the request port
    set_ctrl(UPDATE_EN | PARITY_EN);
    accepted_before = batches_accepted;
    send(mixed_batch(100));
    clk_cycles(300);
    if (batches_accepted != accepted_before || req_ready) begin
      fail("request port accepted with LOOKUP_EN low");
    end
    set_ctrl(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    wait_drained();

    // seeds written in traffic: the port closes by itself, and every batch uses one pair of seeds
    seed_change_in_traffic(0);
    seed_change_in_traffic(1);
    seed_change_in_traffic(2);

    // a seed written while disabled and idle is put in use without a pending state
    set_ctrl(UPDATE_EN | PARITY_EN);
    apb_write(ADDR_SEED_B, reg_seed_b ^ 32'h0000_0F0F);
    pclk_cycles(SETTLE_PCLK + STATUS_LAG_PCLK);
    apb_read(ADDR_STATUS, value);
    if (value & STATUS_SEED_PENDING) begin
      fail("seed change pending while disabled and idle");
    end
    use_seed_b = reg_seed_b[15:0];
    set_ctrl(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    traffic(20, 90, 0);
    wait_drained();

    // a batch's events are counted before its result is presented
    for (int i = 0; i < 5; i++) begin
      void'(install(random_key()));
    end
    clear_counters();
    ready_mode = READY_HOLD;
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = (lane < 5) ? flows[flows.size() - 5 + lane].key : random_key();
    end
    send(batch_of(keys));
    while (!res_valid) begin
      @(negedge clk);
    end
    expect_counter(ADDR_HIT, 5, "HIT_COUNT with the result presented and not taken");
    expect_counter(ADDR_MISS, 3, "MISS_COUNT with the result presented and not taken");
    ready_mode = READY_ALWAYS;
    wait_drained();
    total_hits = 0;
    total_misses = 0;
    check_counters("registers");
  endtask

  // Mode 0 leaves LOOKUP_EN at 1, mode 1 disables, drains and enables again, and mode 2 holds the result port
  // so that the pending change can be seen.
  task automatic seed_change_in_traffic(int mode);
    logic [31:0] status;
    logic [HASH_W-1:0] keep_a;
    logic [HASH_W-1:0] keep_b;
    int accepted_before;
    keep_a = use_seed_a;
    keep_b = use_seed_b;
    next_seed_a = (mode == 1) ? use_seed_a : use_seed_a ^ HASH_W'(1 + below(16'hFFFE));
    next_seed_b = (mode == 0) ? use_seed_b : use_seed_b ^ HASH_W'(1 + below(16'hFFFE));

    // entries at their buckets under the next seeds, beside those under the current ones
    use_seed_a = next_seed_a;
    use_seed_b = next_seed_b;
    for (int i = 0; i < 24; i++) begin
      void'(install(random_key()));
    end
    use_seed_a = keep_a;
    use_seed_b = keep_b;
    wait_updates();
    old_seed_batches = 0;
    new_seed_batches = 0;
    last_old_seed_done = -1;
    first_new_seed_accept = -1;

    accepted_before = batches_accepted;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    traffic(80, 100, 0);
    while (batches_accepted < accepted_before + 12) begin
      @(negedge clk);
    end
    seed_change = 1;
    if (mode == 2) begin
      ready_mode = READY_HOLD;
    end
    if (next_seed_a != keep_a) begin
      apb_write(ADDR_SEED_A, {16'h0, next_seed_a});
    end
    if (next_seed_b != keep_b) begin
      apb_write(ADDR_SEED_B, {16'h0, next_seed_b});
    end
    if (mode == 1) begin
      apb_write(ADDR_CTRL, UPDATE_EN | PARITY_EN);
    end
    pclk_cycles(SETTLE_PCLK + STATUS_LAG_PCLK);
    if (mode == 2) begin
      apb_read(ADDR_STATUS, status);
      if (!(status & STATUS_SEED_PENDING) || (status & STATUS_IDLE)) begin
        fail($sformatf("STATUS %02x with a seed change and batches in flight", status));
      end
      accepted_before = batches_accepted;
      clk_cycles(100);
      if (batches_accepted != accepted_before || req_ready) begin
        fail("request port accepted while a seed change was pending");
      end
      ready_mode = READY_RANDOM;
    end
    if (mode == 1) begin
      while (outstanding.size() > 0) begin
        @(negedge clk);
      end
      pclk_cycles(STATUS_LAG_PCLK);
      apb_read(ADDR_STATUS, status);
      if (status != (STATUS_OUT_OF_RESET | STATUS_SWEEP_DONE | STATUS_COPIED | STATUS_IDLE)) begin
        fail($sformatf("STATUS %02x when disabled and drained after a seed change", status));
      end
      apb_write(ADDR_CTRL, LOOKUP_EN | UPDATE_EN | PARITY_EN);
    end
    wait_drained();
    seed_change = 0;
    use_seed_a = next_seed_a;
    use_seed_b = next_seed_b;
    $display("seed change in traffic, mode %0d: %0d batches with the old seeds, %0d with the new", mode,
             old_seed_batches, new_seed_batches);
    if (old_seed_batches == 0 || new_seed_batches == 0) begin
      fail($sformatf("seed change in traffic, mode %0d: batches not seen under both seed pairs", mode));
    end
    pclk_cycles(STATUS_LAG_PCLK);
    apb_read(ADDR_STATUS, status);
    if (status != (STATUS_OUT_OF_RESET | STATUS_SWEEP_DONE | STATUS_COPIED | STATUS_IDLE)) begin
      fail($sformatf("STATUS %02x after the seed change", status));
    end
  endtask

  // batches free of bank conflicts, each within the latency limit
  task automatic run_latency();
    key_t groups [4][4];
    key_t keys [LANES];
    key_t distinct [4];
    batch_t batch;
    int sent;
    start_up(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    ready_mode = READY_ALWAYS;
    latency_strict = 1;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 4; i++) begin
        groups[g][i] = make_key(i, below(ROWS), (i + g) % HALF_BANKS, below(ROWS));
        if (chance(75)) begin
          void'(install(groups[g][i]));
        end
      end
    end
    wait_updates();
    latency_count = 0;
    latency_max = -1;
    sent = 0;
    for (int n = 0; n < 96; n++) begin
      distinct = groups[n % 4];
      if (n % 3 == 0) begin
        batch = repeat_batch(distinct);
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          keys[lane] = (lane % 2 == 0) ? distinct[lane / 2] : twin_key(distinct[lane / 2]);
        end
        batch = batch_of(keys);
        if (n % 3 == 2) begin
          batch.lane_valid = LANES'(random32());
        end
        if (n % 16 == 7) begin
          batch.lane_valid = '0;
        end
        if (n % 2 == 1) begin
          for (int lane = 1; lane < LANES; lane += 2) begin
            if (chance(50)) begin
              void'(install(batch.keys[KEY_W*lane +: KEY_W]));
            end
          end
          wait_updates();
        end
      end
      send_and_wait(batch);
      sent++;
    end
    if (latency_count != sent) begin
      fail($sformatf("%0d of %0d batches built free of bank conflicts were recognised as such", latency_count, sent));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    check_counters("latency");
  endtask

  // resets of the core alone
  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] ctrl;
    logic [31:0] seed_a;
    logic [31:0] seed_b;
    bit error;
    bit aborted;
    int span;
    int cut;
    int passed;
    longint start;
    key_t keys [LANES];
    start_up(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    // in mid-traffic, with the ports offered a transfer through the reset and its first cycle after
    for (int k = 0; k < 3; k++) begin
      install_random(24);
      clear_counters();
      traffic(40, 90, 8);
      clk_cycles(40 + below(150));
      random_phase();
      ctrl = reg_ctrl;
      seed_a = reg_seed_a;
      seed_b = reg_seed_b;
      core_reset_pulse(RESET_NS);
      forget_flows();
      read_hits = 0;
      read_misses = 0;
      check_copy("release of a core reset in traffic");
      wait_core_release();
      wait_drained();
      apb_expect(ADDR_CTRL, ctrl, "CTRL after a core reset");
      apb_expect(ADDR_SEED_A, seed_a, "SEED_A after a core reset");
      apb_expect(ADDR_SEED_B, seed_b, "SEED_B after a core reset");
      check_counters("after a core reset in traffic");
    end

    // a longer core reset: counter reads fail, other registers answer
    rst_n = 1'b0;
    pclk_cycles(8);
    apb_read(ADDR_HIT, value, 1);
    apb_read(ADDR_STATUS, value);
    if (value & (STATUS_OUT_OF_RESET | STATUS_SWEEP_DONE | STATUS_COPIED)) begin
      fail($sformatf("STATUS %02x during a core reset", value));
    end
    apb_expect(ADDR_CTRL, reg_ctrl, "CTRL during a core reset");
    rst_n = 1'b1;
    check_copy("release of a core reset");
    wait_core_release();

    // the reset swept through each cycle of a counter read
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = random_key();
    end
    send_and_wait(batch_of(keys));
    start = cycle;
    apb_read(ADDR_MISS, value);
    span = int'(cycle - start) + 4;
    if (value != LANES) begin
      fail($sformatf("MISS_COUNT %0d, expected %0d", value, LANES));
    end
    cut = 0;
    passed = 0;
    for (int offset = 0; offset < span; offset++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = random_key();
      end
      send_and_wait(batch_of(keys));
      fork
        apb_transfer(1'b0, ADDR_MISS, 0, value, error, aborted);
        begin
          @(negedge pclk);
          clk_cycles(offset);
          core_reset_pulse(RESET_NS);
        end
      join
      if (aborted || (!error && value != LANES)) begin
        fail($sformatf("counter read cut by a core reset %0d cycles in: value %0d error %0d", offset, value, error));
      end
      cut += error;
      passed += !error;
      wait_core_release();
      expect_counter(ADDR_MISS, 0, $sformatf("MISS_COUNT after a core reset %0d cycles into a read", offset));
    end
    $display("core reset through a counter read: %0d reads failed, %0d completed", cut, passed);
    if (cut == 0 || passed == 0) begin
      fail("the core reset sweep did not cross the counter read");
    end

    // the reset swept through each cycle of a configuration copy
    span = 64;
    for (int offset = 0; offset < span; offset++) begin
      ctrl = (offset % 2) ? (LOOKUP_EN | UPDATE_EN | PARITY_EN) : (UPDATE_EN | PARITY_EN);
      fork
        apb_write(ADDR_CTRL, ctrl);
        begin
          @(negedge pclk);
          clk_cycles(offset);
          core_reset_pulse(RESET_NS);
        end
      join
      forget_flows();
      while (!upd_ready) begin
        @(negedge clk);
      end
      clk_cycles(100);
      if (req_ready != ctrl[0]) begin
        fail($sformatf("req_ready %0d after a core reset %0d cycles into a copy of CTRL %02x", req_ready, offset,
                       ctrl));
      end
      wait_copied($sformatf("core reset %0d cycles into a copy", offset), value);
      if (ctrl[0] && offset % 8 == 1) begin
        key_t key;
        key = random_key();
        void'(install(key));
        wait_updates();
        for (int lane = 0; lane < LANES; lane++) begin
          keys[lane] = (lane < 4) ? key : random_key();
        end
        send_and_wait(batch_of(keys));
      end
    end
    set_ctrl(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    traffic(10, 90, 4);
    wait_drained();
  endtask

  // resets of the APB side alone
  task automatic run_reset_apb();
    logic [31:0] value;
    logic [31:0] seed_a;
    logic [31:0] seed_b;
    logic [31:0] write_data;
    bit error;
    bit aborted;
    int span;
    int accepted_before;
    int completed;
    int lost;
    bit hold;
    key_t keys [LANES];
    start_up(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    install_random(32);
    clear_counters();

    // in mid-traffic: batches in flight complete, registers clear, lookups stop
    for (int k = 0; k < 3; k++) begin
      traffic(40, 90, 0);
      clk_cycles(30 + below(100));
      random_phase();
      seed_a = reg_seed_a;
      seed_b = reg_seed_b;
      apb_reset_pulse(RESET_NS);
      check_copy("release of an APB reset in traffic");
      apb_expect(ADDR_CTRL, 0, "CTRL after an APB reset");
      apb_expect(ADDR_SEED_A, 0, "SEED_A after an APB reset");
      apb_expect(ADDR_SEED_B, 0, "SEED_B after an APB reset");
      pclk_cycles(SETTLE_PCLK);
      while (outstanding.size() > 0) begin
        @(negedge clk);
      end
      accepted_before = batches_accepted;
      clk_cycles(200);
      if (batches_accepted != accepted_before || req_ready || upd_ready) begin
        fail("ports accepted after an APB reset cleared CTRL");
      end
      configure(LOOKUP_EN | UPDATE_EN | PARITY_EN, seed_a[15:0], seed_b[15:0]);
      wait_drained();
      check_counters("after an APB reset in traffic");
    end

    // an access set up during the APB reset completes after it
    write_data = {16'h0, 16'(random32())};
    presetn = 1'b0;
    pclk_cycles(4);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = ADDR_SEED_A;
    pwdata = write_data;
    @(negedge pclk);
    penable = 1'b1;
    pclk_cycles(2);
    presetn = 1'b1;
    for (int i = 0; i < APB_TIMEOUT; i++) begin
      @(posedge pclk);
      if (pready) begin
        if (pslverr) begin
          fail("access set up during the APB reset ended with pslverr");
        end
        break;
      end
      if (i == APB_TIMEOUT - 1) begin
        fail("access set up during the APB reset never completed");
      end
    end
    @(negedge pclk);
    apb_idle_values();
    apb_expect(ADDR_SEED_A, write_data, "SEED_A written by an access set up during the APB reset");
    reg_seed_a = write_data;
    configure(LOOKUP_EN | UPDATE_EN | PARITY_EN, seed_a[15:0], seed_b[15:0]);

    // a counter read set up in the first cycle after the release completes with the count
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = random_key();
    end
    send_and_wait(batch_of(keys));
    @(negedge pclk);
    presetn = 1'b0;
    pclk_cycles(8);
    presetn = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = ADDR_MISS;
    @(negedge pclk);
    penable = 1'b1;
    for (int i = 0; i < APB_TIMEOUT; i++) begin
      @(posedge pclk);
      if (pready) begin
        if (pslverr || prdata != LANES) begin
          fail($sformatf("counter read set up in the first cycle after an APB reset: pslverr %0d prdata %0d", pslverr,
                         prdata));
        end
        break;
      end
      if (i == APB_TIMEOUT - 1) begin
        fail("counter read set up in the first cycle after an APB reset never completed");
      end
    end
    @(negedge pclk);
    apb_idle_values();
    total_misses = 0;
    configure(LOOKUP_EN | UPDATE_EN | PARITY_EN, seed_a[15:0], seed_b[15:0]);

    // the reset swept through each cycle of a counter read, the access abandoned or held through it
    span = 70;
    completed = 0;
    lost = 0;
    for (int offset = 0; offset < span; offset++) begin
      hold = offset % 2;
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = random_key();
      end
      send_and_wait(batch_of(keys));
      fork
        apb_transfer(1'b0, ADDR_MISS, 0, value, error, aborted, hold);
        begin
          @(negedge pclk);
          clk_cycles(offset / 2 * 2);
          apb_reset_pulse(RESET_NS);
        end
      join
      if (error || (!aborted && !hold && value != LANES) || (hold && value != 0 && value != LANES)) begin
        fail($sformatf("counter read %s an APB reset %0d cycles in: value %0d error %0d",
                       hold ? "held through" : "cut by", offset / 2 * 2, value, error));
      end
      while (!presetn) begin
        @(negedge pclk);
      end
      pclk_cycles(1);
      apb_read(ADDR_MISS, value);
      if (aborted) begin
        lost++;
        if (value != 0 && value != LANES) begin
          fail($sformatf("MISS_COUNT %0d after a read cut %0d cycles in, expected 0 or %0d", value, offset, LANES));
        end
      end else begin
        completed++;
        if (value != 0) begin
          fail($sformatf("MISS_COUNT %0d after a completed read, expected 0", value));
        end
      end
      total_misses = 0;
      configure(LOOKUP_EN | UPDATE_EN | PARITY_EN, seed_a[15:0], seed_b[15:0]);
    end
    $display("APB reset through a counter read: %0d reads cut, %0d completed", lost, completed);
    if (lost == 0 || completed == 0) begin
      fail("the APB reset sweep did not cross the counter read");
    end

    // the reset swept through each cycle of a configuration copy
    for (int offset = 0; offset < 64; offset += 2) begin
      fork
        apb_write(ADDR_CTRL, LOOKUP_EN | UPDATE_EN | (offset % 4 == 0 ? 0 : PARITY_EN));
        begin
          @(negedge pclk);
          clk_cycles(offset);
          apb_reset_pulse(RESET_NS);
        end
      join
      while (!presetn) begin
        @(negedge pclk);
      end
      check_copy($sformatf("APB reset %0d cycles into a copy", offset));
      while (outstanding.size() > 0) begin
        @(negedge clk);
      end
      clk_cycles(20);
      if (req_ready || upd_ready) begin
        fail($sformatf("ports ready after an APB reset %0d cycles into a copy", offset));
      end
      configure(LOOKUP_EN | UPDATE_EN | PARITY_EN, seed_a[15:0], seed_b[15:0]);
      wait_until_ready();
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = flows[below(flows.size())].key;
      end
      send_and_wait(batch_of(keys));
    end
    check_counters("APB reset sweeps");
  endtask

  // both resets together
  task automatic run_reset_both();
    logic [31:0] value;
    bit error;
    bit aborted;
    start_up(LOOKUP_EN | UPDATE_EN | PARITY_EN);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int k = 0; k < 6; k++) begin
      install_random(16);
      clear_counters();
      traffic(30, 90, 6);
      clk_cycles(20 + below(200));
      random_phase();
      fork
        begin
          #(real'(below(5000)) / 1000.0);
          core_reset_pulse(RESET_NS);
        end
        begin
          #(real'(below(5000)) / 1000.0);
          apb_reset_pulse(RESET_NS);
        end
        begin
          if (k % 2 == 1) begin
            apb_transfer(1'b0, ADDR_HIT, 0, value, error, aborted);
          end
        end
      join
      if (k == 5) begin
        // one reset following the other
        core_reset_pulse(RESET_NS);
        apb_reset_pulse(RESET_NS);
      end
      forget_flows();
      read_hits = 0;
      read_misses = 0;
      while (!presetn || !rst_n) begin
        @(negedge pclk);
      end
      pclk_cycles(2);
      check_copy("release of both resets");
      apb_expect(ADDR_CTRL, 0, "CTRL after both resets");
      // LOOKUP_EN is 0 until the configuration below, so no batch has entered since the core reset
      expect_no_events($sformatf("both resets in traffic, round %0d", k));
      configure(LOOKUP_EN | UPDATE_EN | PARITY_EN, HASH_W'(random32()), HASH_W'(random32()));
      wait_until_ready();
      wait_drained();
      check_counters("after both resets");
    end
  endtask

  // scan shift entered with a result held, with the inputs still and then toggling, and left through both resets
  task automatic run_scan_shift();
    key_t keys [LANES];
    real functional_ns;
    start_up(LOOKUP_EN | UPDATE_EN);
    functional_ns = clk_period;
    for (int phase = 0; phase < 2; phase++) begin
      // one batch presented and held
      install_random(8);
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = (lane % 2 == 0) ? flow_key() : random_key();
      end
      ready_mode = READY_HOLD;
      send(batch_of(keys));
      while (!res_valid) begin
        @(negedge clk);
      end
      clk_cycles(4);

      // shift
      scanning = 1;
      drive_still = phase == 0;
      drive_random = phase == 1;
      scan_mode = 1'b1;
      scan_en = 1'b1;
      clk_period = SHIFT_NS;
      fork
        repeat (SHIFT_CYCLES) begin
          @(negedge clk);
          if (phase == 1) begin
            scan_in = SCAN_CHAINS'(random32());
          end
        end
        repeat (SHIFT_CYCLES) begin
          @(negedge pclk);
          if (phase == 1) begin
            psel = random32() % 2;
            penable = random32() % 2;
            pwrite = random32() % 2;
            paddr = 8'(random32());
            pwdata = random32();
          end
        end
      join
      @(negedge pclk);
      apb_idle_values();

      // The resets follow the return to the functional clocks, because their minimum length assumes clk at its
      // functional rate.
      scan_en = 1'b0;
      scan_mode = 1'b0;
      clk_period = functional_ns;
      clk_cycles(2);
      fork
        begin
          #(real'(below(5000)) / 1000.0);
          core_reset_pulse(RESET_NS);
          scanning = 0;
        end
        begin
          #(real'(below(5000)) / 1000.0);
          apb_reset_pulse(RESET_NS);
        end
      join
      drive_random = 0;
      drive_still = 0;
      forget_flows();
      pclk_cycles(2);
      check_copy("return from scan shift");
      apb_expect(ADDR_CTRL, 0, "CTRL after a return from scan shift");
      expect_counter(ADDR_HIT, 0, "HIT_COUNT after a return from scan shift");
      configure(LOOKUP_EN | UPDATE_EN, HASH_W'(random32()), HASH_W'(random32()));
      wait_until_ready();

      // lookups against the model
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      install_random(16);
      clear_counters();
      traffic(40, 90, 4);
      wait_drained();
      check_counters($sformatf("after a return from scan shift, phase %0d", phase));
    end
  endtask
