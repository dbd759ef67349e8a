module hlu_lane_assemble
  import hlu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [1:0]                 bucket_served,
  input  logic [1:0]                 bucket_found,
  input  logic [1:0][WAY_W-1:0]      bucket_way,
  input  logic [1:0][ACTION_W-1:0]   bucket_action,
  input  logic                       done,
  input  logic                       placeholder,
  output logic                       push,
  output logic                       result_hit,
  output logic                       result_bucket,
  output logic [WAY_W-1:0]           result_way,
  output logic [ACTION_W-1:0]        result_action,
  output logic                       lookup_hit,
  output logic                       lookup_miss
);

  // a hit in bucket a masks bucket b
  logic                current_hit;
  logic                current_bucket;
  logic [WAY_W-1:0]    current_way;
  logic [ACTION_W-1:0] current_action;

  assign current_hit = bucket_found[0] | bucket_found[1];
  assign current_bucket = ~bucket_found[0] & bucket_found[1];
  assign current_way = bucket_found[0] ? bucket_way[0] : bucket_way[1];
  assign current_action = bucket_found[0] ? bucket_action[0] : bucket_action[1];

  // first half of a replayed lookup, kept until its other half arrives
  logic                partial_clk;
  logic                partial_hit;
  logic [WAY_W-1:0]    partial_way;
  logic [ACTION_W-1:0] partial_action;

  hlu_icg u_partial_icg (
    .clk     (clk),
    .en      (|bucket_served),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_hit <= current_hit;
    partial_way <= current_way;
    partial_action <= current_action;
  end

  // the earlier half wins when it is bucket a and hit, or when it is bucket b and bucket a missed
  logic only_a;
  logic only_b;
  logic use_partial;

  assign only_a = bucket_served[0] & ~bucket_served[1];
  assign only_b = ~bucket_served[0] & bucket_served[1];
  assign use_partial = (only_a & ~bucket_found[0]) | (only_b & partial_hit);

  // a placeholder has no half served, so it gives zeros
  assign push = done;
  assign result_hit = use_partial ? partial_hit : current_hit;
  assign result_bucket = use_partial ? only_a & partial_hit : current_bucket;
  assign result_way = use_partial ? partial_way : current_way;
  assign result_action = use_partial ? partial_action : current_action;

  assign lookup_hit = done & result_hit;
  assign lookup_miss = done & ~placeholder & ~result_hit;

endmodule
