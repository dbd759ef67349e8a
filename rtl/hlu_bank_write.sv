module hlu_bank_write
  import hlu_pkg::*;
(
  input  logic write,
  input  logic [WAY_W-1:0] way,
  input  logic [KEY_W-1:0] key,
  input  logic inject,
  input  logic [ACTION_W-1:0] action,
  input  logic [ROW_BITS-1:0] value_old,
  output logic [ROW_BITS-1:0] key_row,
  output logic [ROW_BITS-1:0] value_row
);

  localparam int KEY_BYTES = KEY_W / 8;
  localparam logic [ROW_BITS-1:0] CLEARED_ROW = {1'b1, {(ROW_BITS-1){1'b0}}};

  logic [KEY_BYTES-1:0] parity;
  logic [KEY_BYTES-1:0] stored_parity;

  // byte parity of the new key
  always_comb begin
    for (int j = 0; j < KEY_BYTES; j++) begin
      parity[j] = ^key[8*j +: 8];
    end
  end

  // injection inverts the byte 0 parity bit
  assign stored_parity = parity ^ {{(KEY_BYTES-1){1'b0}}, inject};

  // new entry, or the cleared row for clear and sweep
  assign key_row = write ? {1'b0, stored_parity, 1'b1, key} : CLEARED_ROW;

  // value row merge, the macro has no write mask
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (way == WAY_W'(w)) begin
        value_row[ACTION_W*w +: ACTION_W] = action;
      end else begin
        value_row[ACTION_W*w +: ACTION_W] = value_old[ACTION_W*w +: ACTION_W];
      end
    end
  end

endmodule
