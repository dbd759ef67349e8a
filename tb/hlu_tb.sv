module hlu_tb;

  import hlu_pkg::*;
  import hlu_ref_model::*;
  import hlu_tb_keys::*;

  localparam int LANES = NUM_LANES;
  localparam int ROWS = 1 << ROW_W;
  localparam real RESET_NS = 80.0;
  localparam int SWEEP_CYCLES = ROWS;
  localparam int LATENCY_LIMIT = 11;
  localparam int APB_TIMEOUT = 300;
  localparam int MAX_ERRORS = 20;

  // scan shift runs both clocks at 100 MHz
  localparam real SHIFT_NS = 10.0;
  localparam int SHIFT_CYCLES = 300;

  // The internal resets act within 5 clk or 3 pclk edges of the reset input falling, and the ports are judged from
  // the next sample.
  localparam int RESET_ACT_CYCLES = 6;
  localparam int RESET_ACT_PCLK = 4;

  // the core acts on a configuration write within 10 pclk periods after its end, and STATUS follows the core
  // within 3
  localparam int SETTLE_PCLK = 10;
  localparam int STATUS_LAG_PCLK = 4;

  // A configuration write can wait for a copy already under way, so CONFIG_COPIED may rise only about 17 pclk
  // periods after its end. That figure is derived rather than a limit, and STATUS is read every 3 periods or more,
  // so CONFIG_COPIED is given 30 periods.
  localparam int COPY_PCLK = 30;

  // T, the longest gap between the two bucket reads of one lookup, and so the shortest spacing between the write of
  // a moved entry and the removal of its old copy
  localparam int MOVE_GAP = 26;

  // registers
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_SEED_A = 8'h08;
  localparam logic [7:0] ADDR_SEED_B = 8'h0C;
  localparam logic [7:0] ADDR_HIT = 8'h10;
  localparam logic [7:0] ADDR_MISS = 8'h14;
  localparam logic [7:0] ADDR_REPLAY = 8'h18;
  localparam logic [7:0] ADDR_PARITY = 8'h1C;

  localparam logic [31:0] LOOKUP_EN = 32'h1;
  localparam logic [31:0] UPDATE_EN = 32'h2;
  localparam logic [31:0] PARITY_EN = 32'h4;
  localparam logic [31:0] PARITY_INJECT = 32'h8;

  localparam logic [31:0] STATUS_OUT_OF_RESET = 32'h01;
  localparam logic [31:0] STATUS_SWEEP_DONE = 32'h02;
  localparam logic [31:0] STATUS_COPIED = 32'h04;
  localparam logic [31:0] STATUS_SEED_PENDING = 32'h08;
  localparam logic [31:0] STATUS_IDLE = 32'h10;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [LANES*KEY_W-1:0] req_key = '0;
  logic [LANES-1:0] req_lane_valid = '0;
  logic [LANES*TAG_W-1:0] req_tag = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [LANES-1:0] res_lane_valid;
  logic [LANES-1:0] res_hit;
  logic [LANES-1:0] res_bucket;
  logic [LANES*WAY_W-1:0] res_way;
  logic [LANES*ACTION_W-1:0] res_action;
  logic [LANES*TAG_W-1:0] res_tag;
  logic upd_valid = 1'b0;
  logic upd_ready;
  logic upd_clear = 1'b0;
  logic [BANK_W-1:0] upd_bank = '0;
  logic [ROW_W-1:0] upd_row = '0;
  logic [WAY_W-1:0] upd_way = '0;
  logic [KEY_W-1:0] upd_key = '0;
  logic [ACTION_W-1:0] upd_action = '0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [7:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  hlu dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_key(req_key),
    .req_lane_valid(req_lane_valid),
    .req_tag(req_tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_lane_valid(res_lane_valid),
    .res_hit(res_hit),
    .res_bucket(res_bucket),
    .res_way(res_way),
    .res_action(res_action),
    .res_tag(res_tag),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_clear(upd_clear),
    .upd_bank(upd_bank),
    .upd_row(upd_row),
    .upd_way(upd_way),
    .upd_key(upd_key),
    .upd_action(upd_action),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "lookup";
  longint unsigned seed = 0;
  real clk_period = 1.0;
  real pclk_period = 10.0;
  int move_gap = MOVE_GAP;
  int errors = 0;
  longint cycle = 0;
  key_source keys = new();

  function automatic logic [31:0] random32();
    return keys.next32();
  endfunction

  function automatic int below(int limit);
    return keys.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return keys.below(100) < percent;
  endfunction

  function automatic key_t random_key();
    return keys.key();
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, text);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // current hash seeds of the lookups, as the bench has programmed them
  logic [HASH_W-1:0] use_seed_a = '0;
  logic [HASH_W-1:0] use_seed_b = '0;
  bit use_parity = 1'b0;

  // A seed written in traffic is put in use at a cycle that the bench cannot see. Until the run closes the change,
  // each batch is checked against both pairs of seeds, and the pair it used is found from its results.
  bit seed_change = 0;
  logic [HASH_W-1:0] next_seed_a = '0;
  logic [HASH_W-1:0] next_seed_b = '0;
  int old_seed_batches = 0;
  int new_seed_batches = 0;
  longint last_old_seed_done = -1;
  longint first_new_seed_accept = -1;

  // a key whose bucket A is (bank_a, row_a) and bucket B is (HALF_BANKS + bank_b, row_b) under the current seeds
  function automatic key_t make_key(int bank_a, int row_a, int bank_b, int row_b);
    key_t key;
    bit ok;
    key = keys.make(bank_a, row_a, bank_b, row_b, use_seed_a, use_seed_b, ok);
    if (!ok) begin
      fail("key construction missed its buckets");
    end
    return key;
  endfunction

  function automatic key_t twin_key(key_t key);
    return keys.twin(key);
  endfunction

  function automatic place_t place_of(key_t key, bit half);
    return bucket_of(key, half, use_seed_a, use_seed_b);
  endfunction

  // clocks
  initial begin
    #(real'(below(1000)) * clk_period / 1000.0);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(real'(below(1000)) * pclk_period / 1000.0);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // core clock monitor and scoreboard
  typedef struct {
    logic [LANES*KEY_W-1:0] keys;
    logic [LANES-1:0] lane_valid;
    logic [LANES*TAG_W-1:0] tag;
    longint accept;
    longint present;
    logic [HASH_W-1:0] seed_a;
    logic [HASH_W-1:0] seed_b;
    bit seed_change;
    logic [HASH_W-1:0] next_seed_a;
    logic [HASH_W-1:0] next_seed_b;
    bit parity_en;
    bit conflict_free;
    int id;
  } batch_record_t;

  // table contents as the bench has queued them
  typedef struct {
    key_t key;
    action_t action;
    int bank;
    int row;
    int way;
  } flow_t;

  bit [NUM_WAYS-1:0] shadow [NUM_BANKS][ROWS];
  flow_t flows [$];

  longint read_hits = 0;
  longint read_misses = 0;
  hlu_table model;
  batch_record_t outstanding [$];
  int core_low = 0;
  bit core_released = 0;
  longint core_release = 0;
  bit core_acted = 0;
  bit judge = 0;

  // Nothing at the ports is promised in scan shift, nor after it until a reset has acted, so the monitors judge
  // only the reset while this is set.
  bit scanning = 0;

  int batches_accepted = 0;
  int batches_done = 0;
  int updates_accepted = 0;
  longint last_update = -1000;
  bit last_update_clear = 0;
  longint last_accept = -1000;
  longint accept_cycles [$];
  longint done_cycles [$];

  // updates accepted, each holding its bank for one cycle (clear) or two (write) after the handshake
  typedef struct {
    longint start;
    int bank;
    bit clear;
  } reservation_t;

  reservation_t reservations [$];
  bit record_done = 0;
  bit latency_strict = 0;
  int latency_max = -1;
  int latency_count = 0;
  bit inject_armed = 0;
  int injected_writes = 0;
  int gap_one_batches = 0;
  longint quiet_cycles = 0;
  int ready_low_run = 0;
  int burst_left = 0;
  int full_bursts = 0;
  int held_total = 0;

  // result statistics since the last core reset
  longint total_hits = 0;
  longint total_misses = 0;
  bit [NUM_WAYS-1:0] seen_hit [2];
  int seen_misses = 0;
  int seen_placeholders = 0;
  int seen_empty_batches = 0;
  key_t must_hit [$];
  int must_hit_checked = 0;

  logic hold_valid = 1'b0;
  logic [LANES-1:0] hold_lane_valid;
  logic [LANES-1:0] hold_hit;
  logic [LANES-1:0] hold_bucket;
  logic [LANES*WAY_W-1:0] hold_way;
  logic [LANES*ACTION_W-1:0] hold_action;
  logic [LANES*TAG_W-1:0] hold_tag;

  function automatic bit single_row_per_bank(logic [LANES*KEY_W-1:0] keys, logic [LANES-1:0] lane_valid,
                                             logic [HASH_W-1:0] seed_a, logic [HASH_W-1:0] seed_b);
    int row_of [NUM_BANKS];
    place_t place;
    foreach (row_of[b]) begin
      row_of[b] = -1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_valid[lane]) begin
        continue;
      end
      for (int half = 0; half < 2; half++) begin
        place = bucket_of(keys[KEY_W*lane +: KEY_W], half[0], seed_a, seed_b);
        if (row_of[place.bank] < 0) begin
          row_of[place.bank] = place.row;
        end else if (row_of[place.bank] != place.row) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic string show(lane_result_t result);
    return $sformatf("valid %0d hit %0d bucket %0d way %0d action %08x", result.lane_valid, result.hit,
                     result.bucket, result.way, result.action);
  endfunction

  function automatic void core_reset_done();
    outstanding.delete();
    model.sweep();
    inject_armed = 0;
    total_hits = 0;
    total_misses = 0;
    read_hits = 0;
    read_misses = 0;
    hold_valid = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        shadow[b][r] = '0;
      end
    end
  endfunction

  function automatic void accept_batch();
    batch_record_t record;
    record.keys = req_key;
    record.lane_valid = req_lane_valid;
    record.tag = req_tag;
    record.accept = cycle;
    record.present = -1;
    record.seed_a = use_seed_a;
    record.seed_b = use_seed_b;
    record.seed_change = seed_change;
    record.next_seed_a = next_seed_a;
    record.next_seed_b = next_seed_b;
    record.parity_en = use_parity;
    record.id = batches_accepted;
    // The ports cannot show arbitration, so a batch counts as free of bank conflicts by construction: accepted with
    // no batch in flight (slots free, result port free) and no update in the 4 cycles before, each bank asked for at
    // one row only (every half wins or merges at its first request), and no update accepted until its result is
    // presented (checked on completion).
    record.conflict_free = outstanding.size() == 0 && cycle - last_update >= 4 &&
                           single_row_per_bank(req_key, req_lane_valid, use_seed_a, use_seed_b);
    if (core_acted || cycle <= core_release + SWEEP_CYCLES) begin
      fail($sformatf("batch accepted %0d cycles after the core reset was released, during reset or sweep",
                     cycle - core_release));
    end
    if (cycle - last_update == 1) begin
      gap_one_batches++;
    end
    outstanding.push_back(record);
    batches_accepted++;
    last_accept = cycle;
    accept_cycles.push_back(cycle);
    if (outstanding.size() > RESULT_DEPTH) begin
      fail($sformatf("%0d batches in flight, over the %0d allowed", outstanding.size(), RESULT_DEPTH));
    end
  endfunction

  function automatic void accept_update();
    bit inject;
    if (core_acted || cycle <= core_release + SWEEP_CYCLES) begin
      fail($sformatf("update accepted %0d cycles after the core reset was released, during reset or sweep",
                     cycle - core_release));
    end
    if (cycle - last_update < (last_update_clear ? 2 : 3) && last_update > core_release) begin
      fail($sformatf("update accepted %0d cycles after a %s", cycle - last_update, last_update_clear ? "clear" : "write"));
    end
    last_update_clear = upd_clear;
    inject = !upd_clear && inject_armed;
    if (inject) begin
      inject_armed = 0;
      injected_writes++;
    end
    if (upd_clear) begin
      model.clear(cycle, upd_bank, upd_row, upd_way);
    end else begin
      model.write(cycle, upd_bank, upd_row, upd_way, upd_key, upd_action, inject);
    end
    reservations.push_back('{start: cycle, bank: int'(upd_bank), clear: upd_clear});
    updates_accepted++;
    last_update = cycle;
  endfunction

  function automatic lane_result_t seen_result(int lane);
    lane_result_t seen;
    seen.lane_valid = res_lane_valid[lane];
    seen.hit = res_hit[lane];
    seen.bucket = res_bucket[lane];
    seen.way = res_way[WAY_W*lane +: WAY_W];
    seen.action = res_action[ACTION_W*lane +: ACTION_W];
    return seen;
  endfunction

  // lanes whose result is not among the allowed ones under a pair of seeds; the first is described in text
  function automatic int lanes_wrong(batch_record_t record, logic [HASH_W-1:0] seed_a, logic [HASH_W-1:0] seed_b,
                                     output string text);
    lane_result_t allowed [$];
    lane_result_t seen;
    key_t key;
    bit found;
    int wrong;
    wrong = 0;
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      key = record.keys[KEY_W*lane +: KEY_W];
      model.allowed(key, record.lane_valid[lane], seed_a, seed_b, record.parity_en, record.accept, record.present,
                    move_gap, allowed);
      seen = seen_result(lane);
      found = 0;
      foreach (allowed[i]) begin
        found |= allowed[i] == seen;
      end
      if (!found) begin
        if (wrong == 0) begin
          text = $sformatf("lane %0d key %028x: expected %s%s, seen %s", lane, key, show(allowed[0]),
                           allowed.size() > 1 ? $sformatf(" or %0d others", allowed.size() - 1) : "", show(seen));
        end
        wrong++;
      end
    end
    return wrong;
  endfunction

  function automatic void complete_batch();
    batch_record_t record;
    lane_result_t seen;
    key_t key;
    string text;
    string text_new;
    int wrong_old;
    int wrong_new;
    int latency;
    record = outstanding.pop_front();

    // scoreboard
    wrong_old = lanes_wrong(record, record.seed_a, record.seed_b, text);
    if (!record.seed_change) begin
      if (wrong_old != 0) begin
        fail($sformatf("batch %0d (accepted at cycle %0d), %0d lanes wrong, %s", record.id, record.accept, wrong_old,
                       text));
      end
    end else begin
      wrong_new = lanes_wrong(record, record.next_seed_a, record.next_seed_b, text_new);
      if (wrong_old != 0 && wrong_new != 0) begin
        fail($sformatf("batch %0d (accepted at cycle %0d) matches neither seed pair: old seeds %s; new seeds %s",
                       record.id, record.accept, text, text_new));
      end else if (wrong_old == 0 && wrong_new != 0) begin
        old_seed_batches++;
        last_old_seed_done = cycle;
        if (first_new_seed_accept >= 0) begin
          fail($sformatf("batch %0d used the old seeds after a batch with the new seeds", record.id));
        end
      end else if (wrong_new == 0 && wrong_old != 0) begin
        new_seed_batches++;
        if (first_new_seed_accept < 0) begin
          first_new_seed_accept = record.accept;
          if (record.accept <= last_old_seed_done) begin
            fail($sformatf("seeds changed with a batch in flight: batch %0d with new seeds accepted at cycle %0d, a batch with old seeds returned at %0d",
                           record.id, record.accept, last_old_seed_done));
          end
        end
      end
    end

    // statistics
    for (int lane = 0; lane < LANES; lane++) begin
      key = record.keys[KEY_W*lane +: KEY_W];
      seen = seen_result(lane);
      if (record.lane_valid[lane]) begin
        if (seen.hit) begin
          total_hits++;
          seen_hit[seen.bucket][seen.way] = 1'b1;
        end else begin
          total_misses++;
          seen_misses++;
        end
        foreach (must_hit[i]) begin
          if (must_hit[i] == key) begin
            must_hit_checked++;
            if (!seen.hit) begin
              fail($sformatf("batch %0d lane %0d: flow %028x, present throughout a move, missed", record.id,
                             lane, key));
            end
          end
        end
      end else begin
        seen_placeholders++;
      end
    end
    if (record.lane_valid == '0) begin
      seen_empty_batches++;
    end
    if (res_tag != record.tag) begin
      fail($sformatf("batch %0d: tag %08x, expected %08x", record.id, res_tag, record.tag));
    end
    latency = int'(record.present - record.accept);
    if (record.conflict_free && last_update <= record.accept - 4) begin
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency_strict && latency > LATENCY_LIMIT) begin
        fail($sformatf("batch %0d free of bank conflicts took %0d cycles, over %0d", record.id, latency,
                       LATENCY_LIMIT));
      end
    end
    if (record_done) begin
      done_cycles.push_back(cycle);
    end
    batches_done++;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // core reset as seen at the ports
    if (!rst_n) begin
      core_low++;
    end else if (core_low != 0) begin
      core_low = 0;
      core_released = 1;
      core_release = cycle;
      core_reset_done();
    end
    core_acted = !rst_n && core_low >= RESET_ACT_CYCLES;
    judge = (core_released && !scanning) || core_acted;

    if (judge) begin
      if ($isunknown({req_ready, upd_ready, res_valid})) begin
        fail("req_ready, upd_ready or res_valid unknown");
      end
      if (core_acted && (req_ready || upd_ready || res_valid)) begin
        fail("req_ready, upd_ready or res_valid high while the core is in reset");
      end
      if (rst_n && cycle <= core_release + SWEEP_CYCLES && (req_ready || upd_ready)) begin
        fail($sformatf("request or update port ready %0d cycles after the core reset, before the sweep",
                       cycle - core_release));
      end

      // results
      if (!res_valid) begin
        if (res_lane_valid != '0 || res_hit != '0 || res_bucket != '0 || res_way != '0 || res_action != '0 ||
            res_tag != '0) begin
          fail("result data not zero while res_valid is low");
        end
      end else begin
        if ($isunknown({res_lane_valid, res_hit, res_bucket, res_way, res_action, res_tag})) begin
          fail("result data unknown while res_valid is high");
        end
        if (outstanding.size() == 0) begin
          fail("res_valid high with no batch in flight");
        end else if (outstanding[0].present < 0) begin
          outstanding[0].present = cycle - 1;
        end
      end
      if (hold_valid && rst_n) begin
        if (!res_valid || res_lane_valid != hold_lane_valid || res_hit != hold_hit || res_bucket != hold_bucket ||
            res_way != hold_way || res_action != hold_action || res_tag != hold_tag) begin
          fail("result changed while res_valid was high and res_ready low");
        end
      end
      // a full unit held off for 250 cycles or more returns its batches one a cycle
      if (res_ready && rst_n && ready_low_run >= 250 && outstanding.size() == RESULT_DEPTH) begin
        burst_left = RESULT_DEPTH;
      end
      if (burst_left > 0) begin
        if (!res_ready || !rst_n) begin
          burst_left = 0;
        end else begin
          if (!res_valid) begin
            fail($sformatf("result port idle %0d cycles into the return of a full unit", RESULT_DEPTH - burst_left));
          end
          burst_left--;
          full_bursts += (burst_left == 0) ? 1 : 0;
        end
      end
      ready_low_run = res_ready ? 0 : ready_low_run + 1;
      held_total += (res_valid && !res_ready) ? 1 : 0;

      if (res_valid && res_ready && outstanding.size() > 0) begin
        complete_batch();
        quiet_cycles = 0;
      end else if (outstanding.size() > 0 && res_ready && rst_n) begin
        quiet_cycles++;
        if (quiet_cycles == 3000) begin
          fail($sformatf("no result for 3000 cycles with %0d batches in flight and res_ready high",
                         outstanding.size()));
        end
      end
      hold_valid = res_valid && !res_ready && rst_n;
      hold_lane_valid = res_lane_valid;
      hold_hit = res_hit;
      hold_bucket = res_bucket;
      hold_way = res_way;
      hold_action = res_action;
      hold_tag = res_tag;

      // requests and updates
      if (req_valid && req_ready) begin
        accept_batch();
      end
      if (upd_valid && upd_ready) begin
        accept_update();
      end
      model.forget(outstanding.size() > 0 ? outstanding[0].accept : cycle);
    end
  end

  // APB monitor
  longint pcycle = 0;
  int apb_low = 0;
  bit apb_released = 0;
  longint apb_release = 0;
  bit apb_acted = 0;
  logic [31:0] reg_ctrl = '0;
  logic [31:0] reg_seed_a = '0;
  logic [31:0] reg_seed_b = '0;

  always @(posedge pclk) begin
    pcycle++;
    if (!presetn) begin
      apb_low++;
    end else if (apb_low != 0) begin
      apb_low = 0;
      apb_released = 1;
      apb_release = pcycle;
      reg_ctrl = '0;
      reg_seed_a = '0;
      reg_seed_b = '0;
    end
    apb_acted = !presetn && apb_low >= RESET_ACT_PCLK;
    if ((apb_released && !scanning) || apb_acted) begin
      if ($isunknown(pready)) begin
        fail("pready unknown");
      end
      if (apb_acted && pready) begin
        fail("pready high during the APB reset");
      end
      if (presetn && pcycle == apb_release && pready) begin
        fail("pready high in the first cycle after the APB reset");
      end
      if (presetn && pready && !(psel && penable)) begin
        fail($sformatf("pready high outside the access phase of a transfer (psel %0d penable %0d presetn %0d, %0d pclk since its fall)", psel, penable, presetn, apb_low));
      end
      if (!pready && (prdata != '0 || pslverr)) begin
        fail($sformatf("prdata %08x pslverr %0d while pready is low", prdata, pslverr));
      end
      if (pready && $isunknown({prdata, pslverr})) begin
        fail("prdata or pslverr unknown with pready high");
      end
    end
  end

  // drivers
  typedef struct {
    logic [LANES*KEY_W-1:0] keys;
    logic [LANES-1:0] lane_valid;
    logic [LANES*TAG_W-1:0] tag;
    longint not_before;
    bit wait_idle;
  } batch_t;

  typedef struct {
    bit clear;
    int bank;
    int row;
    int way;
    key_t key;
    action_t action;
    longint not_before;
    int after_previous;
  } update_t;

  batch_t request_queue [$];
  update_t update_queue [$];
  bit req_offering = 0;
  bit upd_offering = 0;
  bit drive_random = 1;
  bit drive_still = 0;
  int ready_mode = 0;
  int ready_percent = 100;
  int stretch_left = 0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_HOLD = 3;

  function automatic bit unit_idle();
    return outstanding.size() == 0 && cycle - last_update >= 4 && !upd_offering && update_queue.size() == 0;
  endfunction

  always @(negedge clk) begin
    // request port
    if (req_offering && last_accept == cycle) begin
      void'(request_queue.pop_front());
      req_offering = 0;
    end
    if (!req_offering && request_queue.size() > 0 && !drive_random) begin
      if (cycle + 1 >= request_queue[0].not_before && (!request_queue[0].wait_idle || unit_idle())) begin
        req_offering = 1;
      end
    end
    if (req_offering) begin
      req_valid = 1'b1;
      req_key = request_queue[0].keys;
      req_lane_valid = request_queue[0].lane_valid;
      req_tag = request_queue[0].tag;
    end else if (!drive_still) begin
      req_valid = drive_random ? random32() % 2 : 1'b0;
      for (int i = 0; i < LANES * KEY_W / 32; i++) begin
        req_key[32*i +: 32] = random32();
      end
      req_lane_valid = LANES'(random32());
      req_tag = random32();
    end

    // update port
    if (upd_offering && last_update == cycle) begin
      void'(update_queue.pop_front());
      upd_offering = 0;
    end
    if (!upd_offering && update_queue.size() > 0 && !drive_random) begin
      if (cycle + 1 >= update_queue[0].not_before &&
          (update_queue[0].after_previous < 0 || cycle + 1 >= last_update + update_queue[0].after_previous)) begin
        upd_offering = 1;
      end
    end
    if (upd_offering) begin
      upd_valid = 1'b1;
      upd_clear = update_queue[0].clear;
      upd_bank = BANK_W'(update_queue[0].bank);
      upd_row = ROW_W'(update_queue[0].row);
      upd_way = WAY_W'(update_queue[0].way);
      upd_key = update_queue[0].key;
      upd_action = update_queue[0].action;
    end else if (!drive_still) begin
      upd_valid = drive_random ? random32() % 2 : 1'b0;
      upd_clear = random32() % 2;
      upd_bank = BANK_W'(random32());
      upd_row = ROW_W'(random32());
      upd_way = WAY_W'(random32());
      upd_key = random_key();
      upd_action = random32();
    end

    // result port
    if (drive_random) begin
      res_ready = random32() % 2;
    end else if (ready_mode == READY_ALWAYS) begin
      res_ready = 1'b1;
    end else if (ready_mode == READY_RANDOM) begin
      res_ready = chance(ready_percent);
    end else if (ready_mode == READY_HOLD) begin
      res_ready = 1'b0;
    end else begin
      if (stretch_left == 0) begin
        res_ready = ~res_ready;
        stretch_left = res_ready ? 10 + below(150) : 150 + below(400);
      end
      stretch_left--;
    end
  end

  // APB master
  task automatic apb_idle_values();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = random32() % 2;
    paddr = 8'(random32());
    pwdata = random32();
  endtask

  // The transfers run in one process, which the tasks below hand their accesses to. This keeps the transfer code
  // in one place rather than copied into every caller.
  bit apb_busy = 0;
  bit apb_go = 0;
  bit apb_done = 0;
  bit apb_command_write = 0;
  logic [7:0] apb_command_addr = '0;
  logic [31:0] apb_command_data = '0;
  bit apb_command_through = 0;
  logic [31:0] apb_response_data = '0;
  bit apb_response_error = 0;
  bit apb_response_aborted = 0;

  // one transfer; aborted when the APB reset cuts it, unless it is held through the reset
  task automatic apb_transfer(input bit write, input logic [7:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              input bit through_reset = 0);
    wait (!apb_busy);
    apb_busy = 1;
    apb_command_write = write;
    apb_command_addr = addr;
    apb_command_data = data;
    apb_command_through = through_reset;
    apb_go = 1;
    wait (apb_done);
    read_data = apb_response_data;
    error = apb_response_error;
    aborted = apb_response_aborted;
    apb_go = 0;
    wait (!apb_done);
    apb_busy = 0;
  endtask

  always begin : apb_master
    int waited;
    wait (apb_go && !apb_done);
    apb_response_data = '0;
    apb_response_error = 0;
    apb_response_aborted = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = apb_command_write;
    paddr = apb_command_addr;
    pwdata = apb_command_data;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn && !apb_command_through) begin
        apb_response_aborted = 1;
        break;
      end
      if (pready) begin
        apb_response_data = prdata;
        apb_response_error = pslverr;
        break;
      end
      waited++;
      if (waited == APB_TIMEOUT) begin
        fail($sformatf("APB access to %02x had no pready in %0d cycles", apb_command_addr, APB_TIMEOUT));
        apb_response_aborted = 1;
        break;
      end
    end
    @(negedge pclk);
    apb_idle_values();
    if (apb_command_write && !apb_response_error && !apb_response_aborted) begin
      case (apb_command_addr & 8'hFC)
        ADDR_CTRL: reg_ctrl = apb_command_data & 32'hF;
        ADDR_SEED_A: reg_seed_a = apb_command_data & 32'hFFFF;
        ADDR_SEED_B: reg_seed_b = apb_command_data & 32'hFFFF;
        default: ;
      endcase
    end
    apb_done = 1;
    wait (!apb_go);
    apb_done = 0;
  end

  task automatic apb_write(input logic [7:0] addr, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1'b1, addr, data, unused, error, aborted);
    if (!aborted && error != expect_error) begin
      fail($sformatf("APB write to %02x: pslverr %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [7:0] addr, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    apb_transfer(1'b0, addr, 32'h0, data, error, aborted);
    if (!aborted && error != expect_error) begin
      fail($sformatf("APB read of %02x: pslverr %0d, expected %0d", addr, error, expect_error));
    end
    if (!aborted && error && data != 0) begin
      fail($sformatf("APB read of %02x failed with prdata %08x, not 0", addr, data));
    end
  endtask

  task automatic apb_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data != expected) begin
      fail($sformatf("%s: read %08x, expected %08x", what, data, expected));
    end
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(negedge pclk);
  endtask

  // configuration copy status
  int copy_checks = 0;
  int copy_longest = 0;

  // CONFIG_COPIED reads 1 within COPY_PCLK, counted from the given pclk cycle or from the first read that sees the
  // core out of reset, and never while the core is seen in reset
  task automatic wait_copied(input string what, output logic [31:0] status, input longint since = -1);
    longint start;
    start = (since < 0) ? pcycle : since;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (!(status & STATUS_OUT_OF_RESET)) begin
        start = pcycle;
        if (status & STATUS_COPIED) begin
          fail($sformatf("%s: STATUS %02x, CONFIG_COPIED with the core in reset", what, status));
        end
      end else if (status & STATUS_COPIED) begin
        break;
      end
      if (pcycle - start > COPY_PCLK) begin
        fail($sformatf("%s: CONFIG_COPIED still 0 after %0d pclk periods (STATUS %02x)", what, pcycle - start,
                       status));
        break;
      end
    end
    copy_checks++;
    if (pcycle - start > copy_longest) begin
      copy_longest = int'(pcycle - start);
    end
  endtask

  // called at the end of a configuration write or at the release of a reset: 0 at once, then 1, and 1 throughout
  // a spell with no write
  task automatic check_copy(input string what);
    logic [31:0] status;
    longint start;
    start = pcycle;
    apb_read(ADDR_STATUS, status);
    if (status & STATUS_COPIED) begin
      fail($sformatf("%s: STATUS %02x, CONFIG_COPIED 1 before the copy could complete", what, status));
    end
    wait_copied(what, status, (status & STATUS_OUT_OF_RESET) ? start : -1);
    repeat (3) begin
      pclk_cycles(below(12));
      apb_read(ADDR_STATUS, status);
      if (!(status & STATUS_COPIED)) begin
        fail($sformatf("%s: STATUS %02x, CONFIG_COPIED fell with no configuration write", what, status));
      end
    end
  endtask

  task automatic write_and_check_copy(input logic [7:0] addr, input logic [31:0] data, input string what);
    apb_write(addr, data);
    check_copy(what);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // waits
  task automatic wait_until_ready(int limit = 4000);
    int waited;
    waited = 0;
    while (!(req_ready && upd_ready)) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("ports not ready %0d cycles after reset or configuration (req_ready %0d upd_ready %0d)", limit,
                       req_ready, upd_ready));
        break;
      end
    end
  endtask

  task automatic wait_drained(int limit = 20000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || update_queue.size() > 0 || outstanding.size() > 0 || req_offering ||
           upd_offering || cycle - last_update < 4) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("traffic not drained after %0d cycles: %0d batches queued, %0d in flight, %0d updates queued",
                       limit, request_queue.size(), outstanding.size(), update_queue.size()));
        break;
      end
    end
  endtask

  task automatic wait_updates(int limit = 20000);
    int waited;
    waited = 0;
    while (update_queue.size() > 0 || upd_offering || cycle - last_update < 4) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("updates not accepted after %0d cycles", limit));
        break;
      end
    end
  endtask

  function automatic void queue_update(bit clear, int bank, int row, int way, key_t key, action_t action,
                                       longint not_before = 0, int after_previous = -1);
    update_t update;
    update.clear = clear;
    update.bank = bank;
    update.row = row;
    update.way = way;
    update.key = key;
    update.action = action;
    update.not_before = not_before;
    update.after_previous = after_previous;
    update_queue.push_back(update);
    shadow[bank][row][way] = !clear;
  endfunction

  // a free way in the key's bucket of the given half (-1 either), or 0 when both are full
  function automatic bit place_flow(key_t key, int half, output flow_t flow);
    place_t place;
    int first;
    first = (half < 0) ? below(2) : half;
    for (int i = 0; i < 2; i++) begin
      if (half >= 0 && i > 0) begin
        break;
      end
      place = place_of(key, first[0] ^ i[0]);
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (!shadow[place.bank][place.row][w]) begin
          flow.key = key;
          flow.action = random32();
          flow.bank = place.bank;
          flow.row = place.row;
          flow.way = w;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic bit install(key_t key, int half = -1);
    flow_t flow;
    if (!place_flow(key, half, flow)) begin
      return 0;
    end
    queue_update(1'b0, flow.bank, flow.row, flow.way, flow.key, flow.action);
    flows.push_back(flow);
    return 1;
  endfunction

  task automatic install_random(int count);
    int placed;
    placed = 0;
    while (placed < count) begin
      placed += install(random_key());
    end
    wait_updates();
  endtask

  function automatic batch_t new_batch();
    batch_t batch;
    batch.keys = '0;
    batch.lane_valid = '1;
    batch.tag = random32();
    batch.not_before = 0;
    batch.wait_idle = 0;
    return batch;
  endfunction

  function automatic void set_lane(ref batch_t batch, input int lane, input key_t key);
    batch.keys[KEY_W*lane +: KEY_W] = key;
  endfunction

  function automatic key_t flow_key();
    return flows[below(flows.size())].key;
  endfunction

  // a lane key: an installed flow, a fresh key, the tuple of a flow under another table ID, or a flow one bit off
  function automatic key_t mixed_key();
    key_t key;
    int pick;
    int bit_index;
    pick = below(100);
    if (flows.size() == 0 || pick < 25) begin
      return random_key();
    end
    key = flow_key();
    if (pick < 35) begin
      key[KEY_W-1:TUPLE_W] = key[KEY_W-1:TUPLE_W] + TID_W'(1 + below(255));
    end else if (pick < 42) begin
      bit_index = below(KEY_W);
      key[bit_index] = ~key[bit_index];
    end else if (pick < 47) begin
      key = twin_key(key);
    end
    return key;
  endfunction

  function automatic batch_t mixed_batch(int valid_percent);
    batch_t batch;
    batch = new_batch();
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane(batch, lane, mixed_key());
      batch.lane_valid[lane] = chance(valid_percent);
    end
    return batch;
  endfunction

  // Software waits for the seeds to be taken before it enables lookups, so that no batch is offered while the
  // change is pending and the bench always knows the seeds in use.
  task automatic wait_seeds_taken();
    logic [31:0] status;
    pclk_cycles(SETTLE_PCLK);
    for (int i = 0; i < 100; i++) begin
      apb_read(ADDR_STATUS, status);
      if (!(status & STATUS_SEED_PENDING) || !presetn) begin
        return;
      end
      pclk_cycles(4);
    end
    fail("seed change still pending with lookups disabled");
  endtask

  // CTRL and seeds; seeds are written while lookups are off, so they take effect before the enable
  task automatic configure(logic [31:0] ctrl, logic [HASH_W-1:0] seed_a, logic [HASH_W-1:0] seed_b);
    if (reg_ctrl[0]) begin
      apb_write(ADDR_CTRL, reg_ctrl & ~LOOKUP_EN);
    end
    apb_write(ADDR_SEED_A, {16'h0, seed_a});
    apb_write(ADDR_SEED_B, {16'h0, seed_b});
    wait_seeds_taken();
    use_seed_a = seed_a;
    use_seed_b = seed_b;
    use_parity = ctrl[2];
    apb_write(ADDR_CTRL, ctrl);
    pclk_cycles(SETTLE_PCLK);
  endtask

  task automatic set_ctrl(logic [31:0] ctrl);
    apb_write(ADDR_CTRL, ctrl);
    use_parity = ctrl[2];
    pclk_cycles(SETTLE_PCLK);
  endtask

  // the start of every run: random inputs, both resets at their minimum length from a random phase
  task automatic start_up(logic [31:0] ctrl);
    drive_random = 1;
    scan_in = SCAN_CHAINS'(random32());
    flows.delete();
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(RESET_NS + real'(below(3000)) / 1000.0);
        rst_n = 1'b1;
      end
      begin
        #(RESET_NS + real'(below(3000)) / 1000.0);
        presetn = 1'b1;
      end
      begin
        while (!rst_n || !presetn) begin
          @(negedge pclk);
          psel = 1'b0;
          penable = 1'b0;
          paddr = 8'(random32());
          pwdata = random32();
          pwrite = random32() % 2;
        end
      end
    join
    @(negedge clk);
    drive_random = 0;
    pclk_cycles(2);
    configure(ctrl, HASH_W'(random32()), HASH_W'(random32()));
    wait_until_ready();
    expect_no_events("start-up");
  endtask

  // counters against the results seen since their last read
  task automatic check_counters(string where);
    logic [31:0] hits;
    logic [31:0] misses;
    apb_read(ADDR_HIT, hits);
    apb_read(ADDR_MISS, misses);
    if (read_hits + hits != total_hits || read_misses + misses != total_misses) begin
      fail($sformatf("%s: counters give %0d hits and %0d misses, results gave %0d and %0d", where,
                     read_hits + hits, read_misses + misses, total_hits, total_misses));
    end
    read_hits = 0;
    read_misses = 0;
    total_hits = 0;
    total_misses = 0;
  endtask

  // A core reset clears all four counters, and only lookups make their events. With no batch sent since the
  // reset, each counter must read 0, however the slots stood when the reset came.
  task automatic expect_no_events(string where);
    logic [31:0] value;
    apb_read(ADDR_HIT, value);
    if (value != 0) begin
      fail($sformatf("%s: HIT_COUNT %0d with no batch sent since the core reset", where, value));
    end
    apb_read(ADDR_MISS, value);
    if (value != 0) begin
      fail($sformatf("%s: MISS_COUNT %0d with no batch sent since the core reset", where, value));
    end
    apb_read(ADDR_REPLAY, value);
    if (value != 0) begin
      fail($sformatf("%s: REPLAY_COUNT %0d with no batch sent since the core reset", where, value));
    end
    apb_read(ADDR_PARITY, value);
    if (value != 0) begin
      fail($sformatf("%s: PARITY_COUNT %0d with no batch sent since the core reset", where, value));
    end
    read_hits = 0;
    read_misses = 0;
    total_hits = 0;
    total_misses = 0;
  endtask

  // runs
  `include "hlu_tb_runs.svh"

  initial begin
    bit finished;
    string tests [$];
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("move_gap=%d", move_gap));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = {$urandom, $urandom};
    end
    keys.reseed(seed);
    $timeformat(-9, 1, " ns", 0);
    $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns move gap %0d", test_name, seed, clk_period, pclk_period,
             move_gap);
    model = new();
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        shadow[b][r] = '0;
      end
    end
    seen_hit[0] = '0;
    seen_hit[1] = '0;
    apb_idle_values();

    // tests named with commas between them run one after another
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    foreach (tests[i]) begin
      case (tests[i])
        "lookup": run_lookup();
        "workload": run_workload();
        "conflict": run_conflict();
        "update": run_update();
        "backpressure": run_backpressure();
        "lanes": run_lanes();
        "parity": run_parity();
        "registers": run_registers();
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "reset_both": run_reset_both();
        "latency": run_latency();
        "scan_shift": run_scan_shift();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end

    $display("%0d cycles, %0d batches and %0d updates accepted, %0d batches checked", cycle, batches_accepted,
             updates_accepted, batches_done);
    if (copy_checks > 0) begin
      $display("%0d configuration copies checked, CONFIG_COPIED read 1 within %0d pclk periods", copy_checks,
               copy_longest);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000.0 * clk_period);
    $display("BENCH FAIL: watchdog, test %s still running after %0d cycles", test_name, cycle);
    $finish;
  end

endmodule
