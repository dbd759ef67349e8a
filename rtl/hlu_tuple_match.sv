(* keep_hierarchy *)
module hlu_tuple_match
  import hlu_pkg::*;
(
  input  logic [TUPLE_W-1:0] lane_tuple,
  input  logic [TUPLE_W-1:0] stored_tuple,
  output logic equal
);

  assign equal = &(lane_tuple ~^ stored_tuple);

endmodule
