module hlu_gather
  import hlu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [NUM_LANES-1:0]          lane_nonempty,
  input  logic [NUM_LANES-1:0]          head_lane_valid,
  input  logic [NUM_LANES-1:0]          head_hit,
  input  logic [NUM_LANES-1:0]          head_bucket,
  input  logic [NUM_LANES*WAY_W-1:0]    head_way,
  input  logic [NUM_LANES*ACTION_W-1:0] head_action,
  input  logic [NUM_LANES*TAG_W-1:0]    head_tag,
  output logic                          pop,
  input  logic                          res_ready,
  output logic                          res_valid,
  output logic [NUM_LANES-1:0]          res_lane_valid,
  output logic [NUM_LANES-1:0]          res_hit,
  output logic [NUM_LANES-1:0]          res_bucket,
  output logic [NUM_LANES*WAY_W-1:0]    res_way,
  output logic [NUM_LANES*ACTION_W-1:0] res_action,
  output logic [NUM_LANES*TAG_W-1:0]    res_tag
);

  localparam int LANE_W = 3 + WAY_W + ACTION_W + TAG_W;

  // two-entry skid buffer, the output register and one spare
  logic skid_valid;
  logic load_output;
  logic load_skid;

  assign pop = (&lane_nonempty) & ~skid_valid;
  assign load_output = res_ready | ~res_valid;
  assign load_skid = pop & res_valid & ~res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      res_valid <= pop | skid_valid | (res_valid & ~res_ready);
      skid_valid <= (skid_valid | load_skid) & ~res_ready;
    end
  end

  // result registers under each lane's pins
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic              skid_clk;
    logic              output_clk;
    logic [LANE_W-1:0] incoming;
    logic [LANE_W-1:0] skid_q;
    logic [LANE_W-1:0] output_q;

    assign incoming = {head_lane_valid[lane], head_hit[lane], head_bucket[lane],
                       head_way[lane*WAY_W +: WAY_W], head_action[lane*ACTION_W +: ACTION_W],
                       head_tag[lane*TAG_W +: TAG_W]};

    hlu_icg u_skid_icg (
      .clk     (clk),
      .en      (load_skid),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    hlu_icg u_output_icg (
      .clk     (clk),
      .en      (load_output),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (output_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_q <= incoming;
    end

    // zeros whenever res_valid is low
    // No reset term: the gate is open during reset, and from the second reset edge neither the skid nor
    // a pop is valid, so the register loads zeros.
    always_ff @(posedge output_clk) begin
      if (skid_valid) begin
        output_q <= skid_q;
      end else if (pop) begin
        output_q <= incoming;
      end else begin
        output_q <= '0;
      end
    end

    assign {res_lane_valid[lane], res_hit[lane], res_bucket[lane], res_way[lane*WAY_W +: WAY_W],
            res_action[lane*ACTION_W +: ACTION_W], res_tag[lane*TAG_W +: TAG_W]} = output_q;
  end

  logic [NUM_LANES*LANE_W-1:0] result_bits;

  assign result_bits = {res_lane_valid, res_hit, res_bucket, res_way, res_action, res_tag};

  // checks
  logic reset_seen;

  hlu_reset_seen u_reset_seen (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .seen(reset_seen)
  );

  held_while_stalled : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !$past(res_valid && !res_ready) || (res_valid && result_bits == $past(result_bits)));
  zero_while_idle : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    res_valid || result_bits == '0);

endmodule
