package hlu_tb_keys;

  import hlu_pkg::*;
  import hlu_ref_model::*;

  // Random numbers and keys with chosen buckets. Both matrices are brought to reduced row echelon form once, so a
  // tuple with any pair of raw hashes is the sum of the pivot columns selected by the row combinations.
  class key_source;

    longint unsigned state;
    tuple_t solve_unit [2*HASH_W];
    logic [2*HASH_W-1:0] solve_combination [2*HASH_W];
    int rank;

    function new();
      state = 64'h9E3779B97F4A7C15;
      prepare();
    endfunction

    function void reseed(longint unsigned seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function logic [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(next32() % limit);
    endfunction

    function key_t key();
      key_t value;
      for (int i = 0; i < 4; i++) begin
        value[32*i +: 32] = next32();
      end
      return value;
    endfunction

    function void prepare();
      tuple_t rows [2*HASH_W];
      tuple_t swap_row;
      logic [2*HASH_W-1:0] swap_combination;
      int pivot;
      for (int i = 0; i < 2 * HASH_W; i++) begin
        rows[i] = (i < HASH_W) ? hlu_hash_pkg::HASH_MA[i*TUPLE_W +: TUPLE_W] : hlu_hash_pkg::HASH_MB[(i - HASH_W)*TUPLE_W +: TUPLE_W];
        solve_combination[i] = '0;
        solve_combination[i][i] = 1'b1;
        solve_unit[i] = '0;
      end
      rank = 0;
      for (int column = 0; column < TUPLE_W && rank < 2 * HASH_W; column++) begin
        pivot = -1;
        for (int i = rank; i < 2 * HASH_W; i++) begin
          if (pivot < 0 && rows[i][column]) begin
            pivot = i;
          end
        end
        if (pivot < 0) begin
          continue;
        end
        swap_row = rows[pivot];
        rows[pivot] = rows[rank];
        rows[rank] = swap_row;
        swap_combination = solve_combination[pivot];
        solve_combination[pivot] = solve_combination[rank];
        solve_combination[rank] = swap_combination;
        for (int i = 0; i < 2 * HASH_W; i++) begin
          if (i != rank && rows[i][column]) begin
            rows[i] ^= rows[rank];
            solve_combination[i] ^= solve_combination[rank];
          end
        end
        solve_unit[rank][column] = 1'b1;
        rank++;
      end
    endfunction

    function logic [2*HASH_W-1:0] raw_hashes(tuple_t tuple);
      return {hash_b(tuple, '0), hash_a(tuple, '0)};
    endfunction

    function tuple_t solve_tuple(logic [2*HASH_W-1:0] target);
      tuple_t tuple;
      tuple = '0;
      for (int i = 0; i < 2 * HASH_W; i++) begin
        if (^(solve_combination[i] & target)) begin
          tuple ^= solve_unit[i];
        end
      end
      return tuple;
    endfunction

    function logic [HASH_W-1:0] hash_for(int bank_in_half, int row);
      logic [HASH_W-1:0] hash;
      do begin
        hash = HASH_W'(next32());
        hash[ROW_W-1:0] = ROW_W'(row);
      end while (int'(half_bank(hash)) != bank_in_half);
      return hash;
    endfunction

    // a tuple of zero raw hashes
    function tuple_t noise();
      tuple_t value;
      value = key();
      return value ^ solve_tuple(raw_hashes(value));
    endfunction

    // a key whose bucket A is (bank_a, row_a) and bucket B is (HALF_BANKS + bank_b, row_b); 0 in ok when the
    // construction failed
    function key_t make(int bank_a, int row_a, int bank_b, int row_b, logic [HASH_W-1:0] seed_a,
                        logic [HASH_W-1:0] seed_b, output bit ok);
      logic [2*HASH_W-1:0] target;
      key_t value;
      place_t place_a;
      place_t place_b;
      target = {hash_for(bank_b, row_b) ^ seed_b, hash_for(bank_a, row_a) ^ seed_a};
      value = {TID_W'(next32()), solve_tuple(target) ^ noise()};
      place_a = bucket_of(value, 1'b0, seed_a, seed_b);
      place_b = bucket_of(value, 1'b1, seed_a, seed_b);
      ok = rank == 2 * HASH_W && place_a.bank == bank_a && place_a.row == row_a &&
           place_b.bank == HALF_BANKS + bank_b && place_b.row == row_b;
      return value;
    endfunction

    // another key with the same buckets
    function key_t twin(key_t value);
      return {TID_W'(next32()), value[TUPLE_W-1:0] ^ noise()};
    endfunction

  endclass

endpackage
