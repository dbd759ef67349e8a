module hlu_bank_arbiter
  import hlu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [NUM_LANES-1:0]                request,
  input  logic [NUM_LANES-1:0][NUM_LANES-1:0] row_equal,
  input  logic [NUM_LANES-1:0][ROW_W-1:0]     row,
  input  logic                                reserved,
  input  logic                                open,
  input  logic [2:0]                          update_op,
  input  logic [ROW_W-1:0]                    update_row,
  input  logic                                sweep,
  input  logic [ROW_W-1:0]                    sweep_row,
  output logic [NUM_LANES-1:0]                live,
  output logic [NUM_LANES-1:0]                served,
  output logic [2:0]                          op_q,
  output logic [ROW_W-1:0]                    row_q,
  output logic [NUM_LANES-1:0]                lanes_q
);

  logic [NUM_LANES-1:0] mask;
  logic [NUM_LANES-1:0] candidate;
  logic [NUM_LANES-1:0] above;
  logic [NUM_LANES-1:0] before_above;
  logic [NUM_LANES-1:0] before_any;
  logic [NUM_LANES-1:0] winner;
  logic [NUM_LANES-1:0] mask_next;
  logic [ROW_W-1:0]     winner_row;
  logic                 any_above;
  logic                 grant;

  // an update holds the bank
  assign live = request & {NUM_LANES{open}};

  // The pick's input is computed again in its own kept module, apart from live, so that the placed
  // netlist keeps a net for it. B0 narrows the pick there and the merge still takes every live requester.
  hlu_bank_candidates u_candidates (
    .request   (request),
    .open      (open),
    .candidate (candidate)
  );

  assign grant = |candidate;

  // round robin: mask holds the lanes at or after the pointer
  assign above = candidate & mask;
  assign any_above = |above;

  assign before_above[0] = 1'b0;
  assign before_any[0] = 1'b0;

  for (genvar lane = 1; lane < NUM_LANES; lane++) begin : g_before
    assign before_above[lane] = before_above[lane-1] | above[lane-1];
    assign before_any[lane] = before_any[lane-1] | candidate[lane-1];
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (mask[lane]) begin
        winner[lane] = candidate[lane] & ~before_above[lane];
      end else begin
        winner[lane] = candidate[lane] & ~any_above & ~before_any[lane];
      end
    end
  end

  // merge: every requester on the winner's row is served with it
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      served[lane] = live[lane] & |(winner & row_equal[lane]);
    end
  end

  // pointer moves past the winner
  assign mask_next[0] = 1'b0;

  for (genvar lane = 1; lane < NUM_LANES; lane++) begin : g_mask
    assign mask_next[lane] = mask_next[lane-1] | winner[lane-1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= '1;
    end else if (grant) begin
      mask <= mask_next;
    end
  end

  always_comb begin
    winner_row = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      winner_row = winner_row | (row[lane] & {ROW_W{winner[lane]}});
    end
  end

  // grant register at E3
  // Only the operation is reset. Row and lanes matter only with an operation that uses them, and they
  // take the sweep row and no lanes while the sweep is held on during reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      op_q <= OP_IDLE;
    end else if (sweep) begin
      op_q <= OP_SWEEP;
    end else if (reserved) begin
      op_q <= update_op;
    end else begin
      op_q <= grant ? OP_LOOKUP : OP_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep) begin
      row_q <= sweep_row;
      lanes_q <= '0;
    end else if (reserved) begin
      row_q <= update_row;
      lanes_q <= '0;
    end else begin
      row_q <= winner_row;
      lanes_q <= served;
    end
  end

endmodule
