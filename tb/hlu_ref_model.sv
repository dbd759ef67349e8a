package hlu_ref_model;

  import hlu_pkg::*;
  import hlu_hash_pkg::*;

  typedef logic [KEY_W-1:0] key_t;
  typedef logic [TUPLE_W-1:0] tuple_t;
  typedef logic [ROW_BITS-1:0] row_t;
  typedef logic [ACTION_W-1:0] action_t;

  typedef struct packed {
    logic lane_valid;
    logic hit;
    logic bucket;
    logic [WAY_W-1:0] way;
    action_t action;
  } lane_result_t;

  typedef struct packed {
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row;
  } place_t;

  // a batch accepted this many cycles after an update's handshake sees the update
  localparam int VISIBILITY = 1;

  // hashes
  function automatic logic [HASH_W-1:0] hash_a(tuple_t tuple, logic [HASH_W-1:0] seed);
    logic [HASH_W-1:0] hash;
    for (int r = 0; r < HASH_W; r++) begin
      hash[r] = ^(HASH_MA[r*TUPLE_W +: TUPLE_W] & tuple);
    end
    return hash ^ seed;
  endfunction

  function automatic logic [HASH_W-1:0] hash_b(tuple_t tuple, logic [HASH_W-1:0] seed);
    logic [HASH_W-1:0] hash;
    for (int r = 0; r < HASH_W; r++) begin
      hash[r] = ^(HASH_MB[r*TUPLE_W +: TUPLE_W] & tuple);
    end
    return hash ^ seed;
  endfunction

  function automatic place_t bucket_of(key_t key, bit half, logic [HASH_W-1:0] seed_a, logic [HASH_W-1:0] seed_b);
    logic [HASH_W-1:0] hash;
    place_t place;
    hash = half ? hash_b(key[TUPLE_W-1:0], seed_b) : hash_a(key[TUPLE_W-1:0], seed_a);
    place.row = hash[ROW_W-1:0];
    place.bank = BANK_W'(half_bank(hash)) + (half ? BANK_W'(HALF_BANKS) : '0);
    return place;
  endfunction

  // key macro rows
  function automatic row_t written_row(key_t key, bit inject);
    row_t row;
    row = '0;
    row[KEY_W-1:0] = key;
    row[VALID_BIT] = 1'b1;
    for (int j = 0; j < KEY_W / 8; j++) begin
      row[PARITY_LSB + j] = ^key[8*j +: 8];
    end
    row[NOT_VALID_BIT] = 1'b0;
    if (inject) begin
      row[PARITY_LSB] = ~row[PARITY_LSB];
    end
    return row;
  endfunction

  function automatic row_t cleared_row();
    row_t row;
    row = '0;
    row[NOT_VALID_BIT] = 1'b1;
    return row;
  endfunction

  function automatic bit row_intact(row_t row);
    for (int j = 0; j < KEY_W / 8; j++) begin
      if (row[PARITY_LSB + j] != ^row[8*j +: 8]) begin
        return 0;
      end
    end
    return row[NOT_VALID_BIT] == ~row[VALID_BIT];
  endfunction

  function automatic bit row_matches(row_t row, key_t key, bit parity_en);
    if (!row[VALID_BIT] || row[KEY_W-1:0] != key) begin
      return 0;
    end
    return !parity_en || row_intact(row);
  endfunction

  function automatic lane_result_t miss_result();
    lane_result_t result;
    result = '0;
    result.lane_valid = 1'b1;
    return result;
  endfunction

  function automatic lane_result_t combine(lane_result_t in_a, lane_result_t in_b);
    if (in_a.hit) begin
      return in_a;
    end
    return in_b;
  endfunction

  typedef struct {
    longint stamp;
    int bank;
    int row;
    int way;
    row_t old_row;
    action_t old_action;
  } undo_t;

  class hlu_table;

    row_t key_row [NUM_BANKS][1 << ROW_W][NUM_WAYS];
    action_t action [NUM_BANKS][1 << ROW_W][NUM_WAYS];
    undo_t history [$];

    function new();
      sweep();
    endfunction

    // core reset: every key row cleared, value rows keep their contents
    function void sweep();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int r = 0; r < (1 << ROW_W); r++) begin
          for (int w = 0; w < NUM_WAYS; w++) begin
            key_row[b][r][w] = cleared_row();
          end
        end
      end
      history.delete();
    endfunction

    function void remember(longint stamp, int bank, int row, int way);
      undo_t entry;
      entry.stamp = stamp;
      entry.bank = bank;
      entry.row = row;
      entry.way = way;
      entry.old_row = key_row[bank][row][way];
      entry.old_action = action[bank][row][way];
      history.push_back(entry);
    endfunction

    function void write(longint stamp, int bank, int row, int way, key_t key, action_t value, bit inject);
      remember(stamp, bank, row, way);
      key_row[bank][row][way] = written_row(key, inject);
      action[bank][row][way] = value;
    endfunction

    function void clear(longint stamp, int bank, int row, int way);
      remember(stamp, bank, row, way);
      key_row[bank][row][way] = cleared_row();
    endfunction

    // history older than every lookup still in flight is of no further use
    function void forget(longint oldest);
      while (history.size() > 0 && history[0].stamp < oldest) begin
        void'(history.pop_front());
      end
    endfunction

    function bit way_valid(int bank, int row, int way);
      return key_row[bank][row][way][VALID_BIT];
    endfunction

    function int free_way(int bank, int row);
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (!key_row[bank][row][w][VALID_BIT]) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int bad_ways(int bank, int row);
      int count;
      count = 0;
      for (int w = 0; w < NUM_WAYS; w++) begin
        count += row_intact(key_row[bank][row][w]) ? 0 : 1;
      end
      return count;
    endfunction

    // bucket contents seen by a read at virtual time now: updates stamped now - VISIBILITY or earlier
    function void bucket_at(int bank, int row, longint now, output row_t rows [NUM_WAYS], output action_t values [NUM_WAYS]);
      for (int w = 0; w < NUM_WAYS; w++) begin
        rows[w] = key_row[bank][row][w];
        values[w] = action[bank][row][w];
      end
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].bank == bank && history[i].row == row && history[i].stamp + VISIBILITY > now) begin
          rows[history[i].way] = history[i].old_row;
          values[history[i].way] = history[i].old_action;
        end
      end
    endfunction

    function lane_result_t bucket_result(int bank, int row, bit half, key_t key, bit parity_en, longint now);
      row_t rows [NUM_WAYS];
      action_t values [NUM_WAYS];
      lane_result_t result;
      bucket_at(bank, row, now, rows, values);
      result = miss_result();
      for (int w = NUM_WAYS - 1; w >= 0; w--) begin
        if (row_matches(rows[w], key, parity_en)) begin
          result.hit = 1'b1;
          result.bucket = half;
          result.way = WAY_W'(w);
          result.action = values[w];
        end
      end
      return result;
    endfunction

    // virtual times at which a bucket changes while a lookup is in flight
    function void versions(int bank, int row, longint accept, longint done, ref longint starts [$]);
      starts.delete();
      starts.push_back(accept);
      foreach (history[i]) begin
        if (history[i].bank == bank && history[i].row == row) begin
          if (history[i].stamp + VISIBILITY > accept && history[i].stamp + VISIBILITY <= done) begin
            starts.push_back(history[i].stamp + VISIBILITY);
          end
        end
      end
      starts.sort();
    endfunction

    // result of a lookup against the table as it stands
    function lane_result_t lookup(key_t key, logic [HASH_W-1:0] seed_a, logic [HASH_W-1:0] seed_b, bit parity_en,
                                  longint now);
      place_t place_a;
      place_t place_b;
      place_a = bucket_of(key, 1'b0, seed_a, seed_b);
      place_b = bucket_of(key, 1'b1, seed_a, seed_b);
      return combine(bucket_result(place_a.bank, place_a.row, 1'b0, key, parity_en, now),
                     bucket_result(place_b.bank, place_b.row, 1'b1, key, parity_en, now));
    endfunction

    // Every result a lane may legally return. A bucket read sees some version of the bucket between the batch's
    // acceptance and its result, and the two reads of one lookup lie at most gap cycles apart (gap < 0: unbounded).
    function void allowed(key_t key, bit lane_valid, logic [HASH_W-1:0] seed_a, logic [HASH_W-1:0] seed_b,
                          bit parity_en, longint accept, longint done, int gap, ref lane_result_t results [$]);
      place_t place_a;
      place_t place_b;
      longint starts_a [$];
      longint starts_b [$];
      longint end_a;
      longint end_b;
      lane_result_t result;
      bit seen;
      results.delete();
      if (!lane_valid) begin
        results.push_back('0);
        return;
      end
      place_a = bucket_of(key, 1'b0, seed_a, seed_b);
      place_b = bucket_of(key, 1'b1, seed_a, seed_b);
      versions(place_a.bank, place_a.row, accept, done, starts_a);
      versions(place_b.bank, place_b.row, accept, done, starts_b);
      foreach (starts_a[i]) begin
        end_a = (i + 1 < starts_a.size()) ? starts_a[i + 1] - 1 : done;
        foreach (starts_b[j]) begin
          end_b = (j + 1 < starts_b.size()) ? starts_b[j + 1] - 1 : done;
          if (gap >= 0 && (starts_a[i] - end_b > gap || starts_b[j] - end_a > gap)) begin
            continue;
          end
          result = combine(bucket_result(place_a.bank, place_a.row, 1'b0, key, parity_en, starts_a[i]),
                           bucket_result(place_b.bank, place_b.row, 1'b1, key, parity_en, starts_b[j]));
          seen = 0;
          foreach (results[k]) begin
            seen |= results[k] == result;
          end
          if (!seen) begin
            results.push_back(result);
          end
        end
      end
    endfunction

  endclass

endpackage
