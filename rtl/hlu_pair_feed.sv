(* keep_hierarchy *)
module hlu_pair_feed
  import hlu_pkg::*;
(
  input  logic clk,
  input  logic [1:0][2:0] op_in,
  input  logic [1:0][ROW_W-1:0] row_in,
  input  logic [1:0][NUM_LANES-1:0] lanes_in,
  input  logic [NUM_LANES*KEY_W-1:0] key_in,
  input  logic [WAY_W-1:0] way_in,
  input  logic [KEY_W-1:0] write_key_in,
  input  logic [ACTION_W-1:0] action_in,
  input  logic inject_in,
  input  logic parity_en_in,
  output logic [1:0][2:0] op_q,
  output logic [1:0][ROW_W-1:0] row_q,
  output logic [1:0][NUM_LANES-1:0] lanes_q,
  output logic [NUM_LANES*KEY_W-1:0] key_q,
  output logic [WAY_W-1:0] way_q,
  output logic [KEY_W-1:0] write_key_q,
  output logic [ACTION_W-1:0] action_q,
  output logic inject_q,
  output logic parity_en_q
);

  // grants, keys and write bus
  // No reset: the grant operations arrive reset to idle, so the stage is idle from the second edge of the
  // core reset, and the partitions are in reset meanwhile.
  always_ff @(posedge clk) begin
    op_q <= op_in;
    row_q <= row_in;
    lanes_q <= lanes_in;
    key_q <= key_in;
    way_q <= way_in;
    write_key_q <= write_key_in;
    action_q <= action_in;
    inject_q <= inject_in;
    parity_en_q <= parity_en_in;
  end

endmodule
