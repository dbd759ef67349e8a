module hlu_lane_front
  import hlu_pkg::*;
  import hlu_hash_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   accept,
  input  logic [KEY_W-1:0]       key_in,
  input  logic                   lane_valid_in,
  input  logic [HASH_W-1:0]      seed_a,
  input  logic [HASH_W-1:0]      seed_b,
  output logic                   fe_valid,
  output logic                   fe_lane_valid,
  output logic [KEY_W-1:0]       fe_key,
  output logic [ROW_W-1:0]       fe_row_a,
  output logic [HALF_BANK_W-1:0] fe_bank_a,
  output logic [ROW_W-1:0]       fe_row_b,
  output logic [HALF_BANK_W-1:0] fe_bank_b
);

  // e0 capture, free running
  logic             accept_q;
  logic             lane_valid_q;
  logic [KEY_W-1:0] key_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    lane_valid_q <= lane_valid_in;
    key_q <= key_in;
  end

  // hash bit r is one xor tree over the tuple bits that row r selects and seed bit r
  logic [HASH_W-1:0] hash_a;
  logic [HASH_W-1:0] hash_b;

  for (genvar r = 0; r < HASH_W; r++) begin : g_hash
    assign hash_a[r] = ^{key_q[TUPLE_W-1:0] & HASH_MA[r*TUPLE_W +: TUPLE_W], seed_a[r]};
    assign hash_b[r] = ^{key_q[TUPLE_W-1:0] & HASH_MB[r*TUPLE_W +: TUPLE_W], seed_b[r]};
  end

  // e1 registers, loaded after an accepted batch
  logic front_clk;

  hlu_icg u_front_icg (
    .clk     (clk),
    .en      (accept_q),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_valid <= 1'b0;
    end else begin
      fe_valid <= accept_q;
    end
  end

  always_ff @(posedge front_clk) begin
    fe_lane_valid <= lane_valid_q;
    fe_key <= key_q;
    fe_row_a <= hash_a[ROW_W-1:0];
    fe_bank_a <= half_bank(hash_a);
    fe_row_b <= hash_b[ROW_W-1:0];
    fe_bank_b <= half_bank(hash_b);
  end

endmodule
