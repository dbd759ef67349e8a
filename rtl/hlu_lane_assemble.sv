module hlu_lane_assemble
  import hlu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic [NUM_BANKS-1:0]               served,
  input  logic [NUM_BANKS-1:0]               bank_hit,
  input  logic [NUM_BANKS-1:0][WAY_W-1:0]    bank_way,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0] bank_value,
  input  logic                               done,
  input  logic                               placeholder,
  output logic                               push,
  output logic                               result_hit,
  output logic                               result_bucket,
  output logic [WAY_W-1:0]                   result_way,
  output logic [ACTION_W-1:0]                result_action,
  output logic                               lookup_hit,
  output logic                               lookup_miss
);

  // bucket a from the lower half of the banks, bucket b from the upper half
  logic [NUM_BANKS-1:0] found;
  logic [1:0]           bucket_served;
  logic [1:0]           bucket_found;

  assign found = served & bank_hit;

  always_comb begin
    for (int bucket = 0; bucket < 2; bucket++) begin
      bucket_served[bucket] = |served[bucket*HALF_BANKS +: HALF_BANKS];
      bucket_found[bucket] = |found[bucket*HALF_BANKS +: HALF_BANKS];
    end
  end

  // one select per bank and way, a hit in bucket a masks bucket b
  localparam int WORDS = NUM_BANKS * NUM_WAYS;

  logic [NUM_BANKS-1:0]             winner;
  logic [WORDS-1:0]                 select;
  logic [WORDS-1:0][ACTION_W-1:0]   word;
  logic                             current_hit;
  logic                             current_bucket;
  logic [WAY_W-1:0]                 current_way;
  logic [ACTION_W-1:0]              current_action;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign winner[bank] = found[bank] & (bank < HALF_BANKS || !bucket_found[0]);
    for (genvar way = 0; way < NUM_WAYS; way++) begin : g_way
      assign select[bank*NUM_WAYS+way] = winner[bank] && bank_way[bank] == WAY_W'(way);
      assign word[bank*NUM_WAYS+way] = bank_value[bank][way*ACTION_W +: ACTION_W];
    end
  end

  always_comb begin
    current_way = '0;
    current_action = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      current_way |= {WAY_W{winner[bank]}} & bank_way[bank];
    end
    for (int index = 0; index < WORDS; index++) begin
      current_action |= {ACTION_W{select[index]}} & word[index];
    end
  end

  assign current_hit = bucket_found[0] | bucket_found[1];
  assign current_bucket = ~bucket_found[0] & bucket_found[1];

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
