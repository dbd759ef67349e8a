package hlu_pkg;

  localparam int NUM_BANKS = 8;
  localparam int HALF_BANKS = NUM_BANKS / 2;
  localparam int NUM_LANES = 8;
  localparam int KEY_W = 112;
  localparam int TUPLE_W = 104;
  localparam int TID_W = 8;
  localparam int HASH_W = 16;
  localparam int ROW_W = 8;
  localparam int BANK_W = 3;
  localparam int HALF_BANK_W = 2;
  localparam int WAY_W = 2;
  localparam int NUM_WAYS = 4;
  localparam int ACTION_W = 32;
  localparam int TAG_W = 4;
  localparam int ROW_BITS = 128;
  localparam int QUEUE_DEPTH = 3;
  localparam int RESULT_DEPTH = 8;
  localparam int SCAN_CHAINS = 23;

  // partition operation codes
  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_VALUE_READ = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd3;
  localparam logic [2:0] OP_CLEAR = 3'd4;
  localparam logic [2:0] OP_SWEEP = 3'd5;

  // key macro row layout
  localparam int VALID_BIT = 112;
  localparam int PARITY_LSB = 113;
  localparam int NOT_VALID_BIT = 127;

  // bank within a half: h[9:8] at 8 banks, h[15:8] mod 3 at 6 banks
  function automatic logic [HALF_BANK_W-1:0] half_bank(input logic [HASH_W-1:0] hash);
    if (NUM_BANKS == 8) begin
      return hash[9:8];
    end
    return HALF_BANK_W'(hash[15:8] % 3);
  endfunction

endpackage
