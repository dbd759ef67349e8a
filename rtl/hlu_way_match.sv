(* keep_hierarchy *)
module hlu_way_match
  import hlu_pkg::*;
(
  input  logic [KEY_W-1:0] lane_key,
  input  logic [KEY_W-1:0] stored_key,
  input  logic stored_valid,
  input  logic [KEY_W/8:0] check_pass,
  output logic match
);

  logic tuple_equal;
  logic table_equal;

  hlu_tuple_match u_tuple (
    .lane_tuple(lane_key[TUPLE_W-1:0]),
    .stored_tuple(stored_key[TUPLE_W-1:0]),
    .equal(tuple_equal)
  );

  hlu_tid_match u_table (
    .lane_table(lane_key[KEY_W-1:TUPLE_W]),
    .stored_table(stored_key[KEY_W-1:TUPLE_W]),
    .equal(table_equal)
  );

  assign match = tuple_equal & table_equal & stored_valid & (&check_pass);

endmodule
