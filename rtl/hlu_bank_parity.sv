module hlu_bank_parity
  import hlu_pkg::*;
(
  input  logic [ROW_BITS-1:0] row,
  output logic [KEY_W/8:0] error
);

  localparam int KEY_BYTES = KEY_W / 8;

  // byte parity
  for (genvar j = 0; j < KEY_BYTES; j++) begin : g_byte
    assign error[j] = ^{row[8*j +: 8], row[PARITY_LSB+j]};
  end

  // valid and its complement
  assign error[KEY_BYTES] = ~(row[VALID_BIT] ^ row[NOT_VALID_BIT]);

endmodule
