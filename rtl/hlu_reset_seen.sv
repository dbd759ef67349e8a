module hlu_reset_seen (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic seen
);

  // Set once the synchronised reset has been high for eight cycles. A netlist run from a random start
  // holds random reset registers for a few cycles, and the checks that read this flag must wait for
  // the reset that the design's inputs give. Scan shift loads every register behind an open clock gate,
  // so the flag is cleared while scan_en is high and the checks wait for the reset that ends the shift.
  // The flag feeds assertions only, so synthesis removes it.
  logic [2:0] cycles = '0;
  logic seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en || !rst) begin
      cycles <= '0;
    end else if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      seen_q <= 1'b0;
    end else if (cycles == 3'd7) begin
      seen_q <= 1'b1;
    end
  end

  assign seen = seen_q && !scan_en;

endmodule
