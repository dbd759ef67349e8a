module hlu_bank_tb;

  import hlu_pkg::*;
  import hlu_ref_model::*;
  import hlu_tb_keys::*;

  localparam int LANES = NUM_LANES;
  localparam int ROWS = 1 << ROW_W;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_ERRORS = 20;

  // a few rows take most operations, so that lookups meet the entries written before them
  localparam int BUSY_ROWS = 6;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] look_op = OP_IDLE;
  logic [ROW_W-1:0] look_row = '0;
  logic [LANES-1:0] look_lanes = '0;
  logic look_parity_en = 1'b0;
  logic [LANES*KEY_W-1:0] key_lane = '0;
  logic [WAY_W-1:0] wr_way = '0;
  logic [KEY_W-1:0] wr_key = '0;
  logic [ACTION_W-1:0] wr_action = '0;
  logic wr_inject = 1'b0;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;
  logic [LANES-1:0] resp_hit;
  logic [LANES*WAY_W-1:0] resp_way;
  logic [ROW_BITS-1:0] resp_value;
  logic [2:0] resp_parity_errors;

  hlu_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .look_op(look_op),
    .look_row(look_row),
    .look_lanes(look_lanes),
    .look_parity_en(look_parity_en),
    .key_lane(key_lane),
    .wr_way(wr_way),
    .wr_key(wr_key),
    .wr_action(wr_action),
    .wr_inject(wr_inject),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .resp_hit(resp_hit),
    .resp_way(resp_way),
    .resp_value(resp_value),
    .resp_parity_errors(resp_parity_errors)
  );

  // run settings
  string test_name = "operations";
  longint unsigned seed = 0;
  real clk_period = 1.0;
  int count = 20000;
  int errors = 0;
  longint cycle = 0;
  key_source source = new();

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

  initial begin
    #(real'(source.below(1000)) * clk_period / 1000.0);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // key and value macro contents; value words are known only once written, since the sweep leaves them alone
  row_t key_rows [ROWS][NUM_WAYS];
  action_t actions [ROWS][NUM_WAYS];
  bit action_known [ROWS][NUM_WAYS];

  // the response that an operation must leave after the following edge
  typedef struct {
    bit lookup;
    logic [LANES-1:0] hit;
    logic [LANES*WAY_W-1:0] way;
    logic [2:0] parity_errors;
    logic [ROW_BITS-1:0] value;
    logic [NUM_WAYS-1:0] value_known;
  } expect_t;

  expect_t expected [$];
  int lookups = 0;
  int hits = 0;
  int bad_reads = 0;
  int idle_codes = 0;

  function automatic expect_t respond(logic [2:0] op, int row, logic [LANES-1:0] lanes, bit parity_en,
                                      logic [LANES*KEY_W-1:0] keys);
    expect_t result;
    int bad;
    result.lookup = op == OP_LOOKUP;
    result.hit = '0;
    result.way = '0;
    result.parity_errors = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      result.value[ACTION_W*w +: ACTION_W] = actions[row][w];
      result.value_known[w] = action_known[row][w];
    end
    if (!result.lookup) begin
      return result;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int w = NUM_WAYS - 1; w >= 0; w--) begin
        if (lanes[lane] && row_matches(key_rows[row][w], keys[KEY_W*lane +: KEY_W], parity_en)) begin
          result.hit[lane] = 1'b1;
          result.way[WAY_W*lane +: WAY_W] = WAY_W'(w);
        end
      end
    end
    bad = 0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      bad += row_intact(key_rows[row][w]) ? 0 : 1;
    end
    result.parity_errors = parity_en ? 3'(bad) : 3'd0;
    return result;
  endfunction

  task automatic check(expect_t want);
    if (resp_hit != want.hit) begin
      fail($sformatf("%s: resp_hit %b, expected %b", want.lookup ? "lookup" : "other operation", resp_hit, want.hit));
    end
    if (resp_parity_errors != want.parity_errors) begin
      fail($sformatf("%s: resp_parity_errors %0d, expected %0d", want.lookup ? "lookup" : "other operation",
                     resp_parity_errors, want.parity_errors));
    end
    if (!want.lookup) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (want.hit[lane] && resp_way[WAY_W*lane +: WAY_W] != want.way[WAY_W*lane +: WAY_W]) begin
        fail($sformatf("lane %0d: resp_way %0d, expected %0d", lane, resp_way[WAY_W*lane +: WAY_W],
                       want.way[WAY_W*lane +: WAY_W]));
      end
    end
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (want.value_known[w] && resp_value[ACTION_W*w +: ACTION_W] != want.value[ACTION_W*w +: ACTION_W]) begin
        fail($sformatf("way %0d: value %08x, expected %08x", w, resp_value[ACTION_W*w +: ACTION_W],
                       want.value[ACTION_W*w +: ACTION_W]));
      end
    end
    lookups++;
    hits += $countones(want.hit);
    bad_reads += (want.parity_errors != 0) ? 1 : 0;
  endtask

  // one operation a cycle, driven between edges; the response of each is checked two falling edges later
  task automatic issue(logic [2:0] op, int row, logic [LANES-1:0] lanes, bit parity_en,
                       logic [LANES*KEY_W-1:0] keys, int way, key_t key, action_t action, bit inject);
    @(negedge clk);
    cycle++;
    if (expected.size() == 2) begin
      check(expected.pop_front());
    end
    expected.push_back(respond(op, row, lanes, parity_en, keys));
    look_op = op;
    look_row = ROW_W'(row);
    look_lanes = lanes;
    look_parity_en = parity_en;
    key_lane = keys;
    wr_way = WAY_W'(way);
    wr_key = key;
    wr_action = action;
    wr_inject = inject;
  endtask

  // inputs that the operation does not use
  task automatic issue_other(logic [2:0] op, int row);
    issue(op, row, LANES'(source.next32()), source.below(2), noise_keys(), source.below(NUM_WAYS), source.key(),
          source.next32(), source.below(2));
  endtask

  function automatic logic [LANES*KEY_W-1:0] noise_keys();
    logic [LANES*KEY_W-1:0] keys;
    for (int i = 0; i < LANES * KEY_W / 32; i++) begin
      keys[32*i +: 32] = source.next32();
    end
    return keys;
  endfunction

  // write bus held through the value read and the write
  task automatic write_entry(int row, int way, key_t key, action_t action, bit inject);
    issue(OP_VALUE_READ, row, LANES'(source.next32()), source.below(2), noise_keys(), way, key, action, inject);
    key_rows[row][way] = written_row(key, inject);
    actions[row][way] = action;
    action_known[row][way] = 1'b1;
    issue(OP_WRITE, row, LANES'(source.next32()), source.below(2), noise_keys(), way, key, action, inject);
  endtask

  task automatic clear_entry(int row, int way);
    key_rows[row][way] = cleared_row();
    issue(OP_CLEAR, row, LANES'(source.next32()), source.below(2), noise_keys(), way, source.key(), source.next32(),
          source.below(2));
  endtask

  task automatic sweep_row(int row);
    for (int w = 0; w < NUM_WAYS; w++) begin
      key_rows[row][w] = cleared_row();
    end
    issue_other(OP_SWEEP, row);
  endtask

  // idle codes 0, 6 and 7 with every other input at random
  task automatic idle();
    logic [2:0] op;
    op = (source.below(3) == 0) ? OP_IDLE : 3'(6 + source.below(2));
    idle_codes += (op != OP_IDLE) ? 1 : 0;
    issue_other(op, source.below(ROWS));
  endtask

  // a lane key: a key stored in the row, one bit away from one, or unrelated
  function automatic key_t lane_key(int row);
    key_t key;
    int way;
    int flip;
    way = source.below(NUM_WAYS);
    key = key_rows[row][way][KEY_W-1:0];
    case (source.below(4))
      0: key = source.key();
      1: begin
        flip = source.below(KEY_W);
        key[flip] = ~key[flip];
      end
      default: ;
    endcase
    return key;
  endfunction

  task automatic lookup(int row);
    logic [LANES*KEY_W-1:0] keys;
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      keys[KEY_W*lane +: KEY_W] = lane_key(row);
    end
    lanes = (source.below(3) == 0) ? '1 : LANES'(source.next32());
    issue(OP_LOOKUP, row, lanes, source.below(4) != 0, keys, source.below(NUM_WAYS), source.key(), source.next32(),
          source.below(2));
  endtask

  // a write of a key already in the row leaves duplicates for the way choice
  task automatic random_write(int row);
    key_t key;
    key = source.key();
    if (source.below(3) == 0) begin
      key = key_rows[row][source.below(NUM_WAYS)][KEY_W-1:0];
    end
    write_entry(row, source.below(NUM_WAYS), key, source.next32(), source.below(6) == 0);
  endtask

  task automatic run_operations();
    int rows [BUSY_ROWS];
    int row;
    int pick;
    foreach (rows[i]) begin
      rows[i] = source.below(ROWS);
    end

    // synchronous reset with random inputs, the outputs unjudged
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      idle();
      expected.delete();
    end
    rst_n = 1'b1;

    // every key row cleared before the first lookup, as the top does after its reset
    for (int r = 0; r < ROWS; r++) begin
      sweep_row(r);
    end

    for (int n = 0; n < count; n++) begin
      row = source.below(8) == 0 ? source.below(ROWS) : rows[source.below(BUSY_ROWS)];
      pick = source.below(100);
      if (pick < 40) begin
        lookup(row);
      end else if (pick < 65) begin
        random_write(row);
      end else if (pick < 75) begin
        clear_entry(row, source.below(NUM_WAYS));
      end else if (pick < 77) begin
        sweep_row(row);
      end else begin
        idle();
      end
    end
    repeat (2) begin
      idle();
    end

    $display("%0d lookups, %0d lane hits, %0d reads with bad ways, %0d idle cycles with codes 6 and 7", lookups, hits,
             bad_reads, idle_codes);
    if (lookups < count / 4 || hits < count / 4 || bad_reads == 0 || idle_codes == 0) begin
      fail("too few lookups, hits, bad reads or idle codes 6 and 7");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("operations=%d", count));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = {$urandom, $urandom};
    end
    source.reseed(seed);
    $timeformat(-9, 1, " ns", 0);
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
    for (int r = 0; r < ROWS; r++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        key_rows[r][w] = cleared_row();
        actions[r][w] = '0;
        action_known[r][w] = 1'b0;
      end
    end

    case (test_name)
      "operations": run_operations();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(1_000_000.0 * clk_period);
    $display("BENCH FAIL: watchdog, test %s still running after %0d cycles", test_name, cycle);
    $finish;
  end

endmodule
