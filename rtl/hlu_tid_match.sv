(* keep_hierarchy *)
module hlu_tid_match
  import hlu_pkg::*;
(
  input  logic [TID_W-1:0] lane_table,
  input  logic [TID_W-1:0] stored_table,
  output logic equal
);

  assign equal = &(lane_table ~^ stored_table);

endmodule
