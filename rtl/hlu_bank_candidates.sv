(* keep_hierarchy *)
module hlu_bank_candidates
  import hlu_pkg::*;
(
  input  logic [NUM_LANES-1:0] request,
  input  logic                 open,
  output logic [NUM_LANES-1:0] candidate
);

  assign candidate = request & {NUM_LANES{open}};

endmodule
