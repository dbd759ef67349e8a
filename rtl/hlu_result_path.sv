module hlu_result_path
  import hlu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic                                      req_accept,
  input  logic [NUM_LANES*TAG_W-1:0]                req_tag,
  input  logic [NUM_LANES-1:0]                      req_lane_valid,
  input  logic [NUM_BANKS-1:0][2:0]                 bank_op,
  input  logic [NUM_BANKS-1:0][NUM_LANES-1:0]       bank_lanes,
  input  logic [NUM_LANES-1:0]                      lane_done,
  input  logic [NUM_LANES-1:0]                      lane_placeholder,
  input  logic [NUM_BANKS-1:0][NUM_LANES-1:0]       resp_hit,
  input  logic [NUM_BANKS-1:0][NUM_LANES*WAY_W-1:0] resp_way,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0]        resp_value,
  input  logic [NUM_BANKS-1:0][2:0]                 resp_parity_errors,
  input  logic                                      res_ready,
  output logic                                      res_valid,
  output logic [NUM_LANES-1:0]                      res_lane_valid,
  output logic [NUM_LANES-1:0]                      res_hit,
  output logic [NUM_LANES-1:0]                      res_bucket,
  output logic [NUM_LANES*WAY_W-1:0]                res_way,
  output logic [NUM_LANES*ACTION_W-1:0]             res_action,
  output logic [NUM_LANES*TAG_W-1:0]                res_tag,
  output logic                                      batch_ok,
  output logic                                      pipeline_empty,
  output logic [3:0]                                ev_hit,
  output logic [3:0]                                ev_miss,
  output logic [5:0]                                ev_parity
);

  function automatic int count_width(input int limit);
    int width;
    width = 1;
    while ((1 << width) <= limit) begin
      width++;
    end
    return width;
  endfunction

  // e6 response registers of each half, with each lane's bucket result
  logic [1:0][NUM_LANES-1:0]               bucket_served;
  logic [1:0][NUM_LANES-1:0]               bucket_found;
  logic [1:0][NUM_LANES-1:0][WAY_W-1:0]    bucket_way;
  logic [1:0][NUM_LANES-1:0][ACTION_W-1:0] bucket_action;
  logic [1:0][4:0]                         bucket_parity;

  for (genvar bucket = 0; bucket < 2; bucket++) begin : g_bucket
    hlu_resp_regs u_resp_regs (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .bank_op            (bank_op[bucket*HALF_BANKS +: HALF_BANKS]),
      .bank_lanes         (bank_lanes[bucket*HALF_BANKS +: HALF_BANKS]),
      .resp_hit           (resp_hit[bucket*HALF_BANKS +: HALF_BANKS]),
      .resp_way           (resp_way[bucket*HALF_BANKS +: HALF_BANKS]),
      .resp_value         (resp_value[bucket*HALF_BANKS +: HALF_BANKS]),
      .resp_parity_errors (resp_parity_errors[bucket*HALF_BANKS +: HALF_BANKS]),
      .served             (bucket_served[bucket]),
      .found              (bucket_found[bucket]),
      .way                (bucket_way[bucket]),
      .action             (bucket_action[bucket]),
      .parity_sum         (bucket_parity[bucket])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_parity <= '0;
    end else begin
      ev_parity <= 6'(bucket_parity[0]) + 6'(bucket_parity[1]);
    end
  end

  // lane completion, e3 to e6, flushed by the core reset like the grant information
  logic [NUM_LANES-1:0] done_e4;
  logic [NUM_LANES-1:0] done_e5;
  logic [NUM_LANES-1:0] done_e6;
  logic [NUM_LANES-1:0] placeholder_e4;
  logic [NUM_LANES-1:0] placeholder_e5;
  logic [NUM_LANES-1:0] placeholder_e6;

  always_ff @(posedge clk) begin
    done_e4 <= lane_done;
    done_e5 <= done_e4;
    done_e6 <= done_e5;
    placeholder_e4 <= lane_placeholder;
    placeholder_e5 <= placeholder_e4;
    placeholder_e6 <= placeholder_e5;
  end

  // e7 lane assembly and result fifos
  logic                          pop;
  logic [NUM_LANES-1:0]          lane_nonempty;
  logic [NUM_LANES-1:0]          lookup_hit;
  logic [NUM_LANES-1:0]          lookup_miss;
  logic [NUM_LANES-1:0]          head_hit;
  logic [NUM_LANES-1:0]          head_bucket;
  logic [NUM_LANES*WAY_W-1:0]    head_way;
  logic [NUM_LANES*ACTION_W-1:0] head_action;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic                            push;
    logic                            result_hit;
    logic                            result_bucket;
    logic [WAY_W-1:0]                result_way;
    logic [ACTION_W-1:0]             result_action;

    hlu_lane_assemble u_assemble (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .bucket_served ({bucket_served[1][lane], bucket_served[0][lane]}),
      .bucket_found  ({bucket_found[1][lane], bucket_found[0][lane]}),
      .bucket_way    ({bucket_way[1][lane], bucket_way[0][lane]}),
      .bucket_action ({bucket_action[1][lane], bucket_action[0][lane]}),
      .done          (done_e6[lane]),
      .placeholder   (placeholder_e6[lane]),
      .push          (push),
      .result_hit    (result_hit),
      .result_bucket (result_bucket),
      .result_way    (result_way),
      .result_action (result_action),
      .lookup_hit    (lookup_hit[lane]),
      .lookup_miss   (lookup_miss[lane])
    );

    hlu_result_fifo u_fifo (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .push        (push),
      .push_hit    (result_hit),
      .push_bucket (result_bucket),
      .push_way    (result_way),
      .push_action (result_action),
      .pop         (pop),
      .nonempty    (lane_nonempty[lane]),
      .head_hit    (head_hit[lane]),
      .head_bucket (head_bucket[lane]),
      .head_way    (head_way[lane*WAY_W +: WAY_W]),
      .head_action (head_action[lane*ACTION_W +: ACTION_W])
    );
  end

  // tag and lane-valid bits of every accepted batch
  logic [NUM_LANES*TAG_W-1:0] head_tag;
  logic [NUM_LANES-1:0]       head_lane_valid;

  hlu_batch_fifo u_batch_fifo (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .accept          (req_accept),
    .tag_in          (req_tag),
    .lane_valid_in   (req_lane_valid),
    .pop             (pop),
    .head_tag        (head_tag),
    .head_lane_valid (head_lane_valid)
  );

  // e8 gather and result registers
  hlu_gather u_gather (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lane_nonempty   (lane_nonempty),
    .head_lane_valid (head_lane_valid),
    .head_hit        (head_hit),
    .head_bucket     (head_bucket),
    .head_way        (head_way),
    .head_action     (head_action),
    .head_tag        (head_tag),
    .pop             (pop),
    .res_ready       (res_ready),
    .res_valid       (res_valid),
    .res_lane_valid  (res_lane_valid),
    .res_hit         (res_hit),
    .res_bucket      (res_bucket),
    .res_way         (res_way),
    .res_action      (res_action),
    .res_tag         (res_tag)
  );

  // batches in flight, from request handshake to result handshake
  // both flags are decoded from the old count and picked by this cycle's handshakes, which arrive late
  localparam int FLIGHT_W = count_width(RESULT_DEPTH);

  logic [FLIGHT_W-1:0] in_flight;
  logic                batch_in;
  logic                batch_out;

  assign batch_in = req_accept;
  assign batch_out = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      batch_ok <= 1'b1;
      pipeline_empty <= 1'b1;
    end else if (batch_in && !batch_out) begin
      in_flight <= in_flight + 1'b1;
      batch_ok <= in_flight < FLIGHT_W'(RESULT_DEPTH - 1);
      pipeline_empty <= 1'b0;
    end else if (batch_out && !batch_in) begin
      in_flight <= in_flight - 1'b1;
      batch_ok <= 1'b1;
      pipeline_empty <= in_flight == FLIGHT_W'(1);
    end
  end

  // checks
  logic reset_seen;

  hlu_reset_seen u_reset_seen (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .seen(reset_seen)
  );

  no_over_commit : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(batch_in && !batch_out && in_flight == FLIGHT_W'(RESULT_DEPTH)));

  // hit and miss events, lane flags at e7 and counts at e8
  logic [NUM_LANES-1:0] hit_e7;
  logic [NUM_LANES-1:0] miss_e7;
  logic [3:0]           hit_count;
  logic [3:0]           miss_count;

  always_comb begin
    hit_count = '0;
    miss_count = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      hit_count += 4'(hit_e7[lane]);
      miss_count += 4'(miss_e7[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_e7 <= '0;
      miss_e7 <= '0;
      ev_hit <= '0;
      ev_miss <= '0;
    end else begin
      hit_e7 <= lookup_hit;
      miss_e7 <= lookup_miss;
      ev_hit <= hit_count;
      ev_miss <= miss_count;
    end
  end

endmodule
