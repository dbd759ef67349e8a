module hlu_bank_way_select
  import hlu_pkg::*;
(
  input  logic serve,
  input  logic [NUM_WAYS-1:0] match,
  output logic hit,
  output logic [WAY_W-1:0] way
);

  // flat priority, lowest way first
  assign hit = serve & (|match);
  assign way[0] = serve & ~match[0] & (match[1] | (~match[2] & match[3]));
  assign way[1] = serve & ~match[0] & ~match[1] & (match[2] | match[3]);

endmodule
