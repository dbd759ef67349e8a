module hlu
  import hlu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic [NUM_LANES*KEY_W-1:0] req_key,
  input  logic [NUM_LANES-1:0] req_lane_valid,
  input  logic [NUM_LANES*TAG_W-1:0] req_tag,
  output logic res_valid,
  input  logic res_ready,
  output logic [NUM_LANES-1:0] res_lane_valid,
  output logic [NUM_LANES-1:0] res_hit,
  output logic [NUM_LANES-1:0] res_bucket,
  output logic [NUM_LANES*WAY_W-1:0] res_way,
  output logic [NUM_LANES*ACTION_W-1:0] res_action,
  output logic [NUM_LANES*TAG_W-1:0] res_tag,
  input  logic upd_valid,
  output logic upd_ready,
  input  logic upd_clear,
  input  logic [BANK_W-1:0] upd_bank,
  input  logic [ROW_W-1:0] upd_row,
  input  logic [WAY_W-1:0] upd_way,
  input  logic [KEY_W-1:0] upd_key,
  input  logic [ACTION_W-1:0] upd_action,
  input  logic pclk,
  input  logic presetn,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [7:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic scan_en,
  input  logic scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BAND_CHAINS = SCAN_CHAINS - NUM_BANKS - 1;

  // control, registers and resets
  logic rst;
  logic [NUM_BANKS-1:0] bank_rst_n;
  logic port_open;
  logic lookup_open;
  logic update_en;
  logic parity_en;
  logic [HASH_W-1:0] seed_a;
  logic [HASH_W-1:0] seed_b;
  logic cfg_ready;
  logic inject_arm;
  logic sweep_done;
  logic pipeline_empty;
  logic update_idle;
  logic core_idle;
  logic [3:0] ev_hit;
  logic [3:0] ev_miss;
  logic [4:0] ev_replay;
  logic [5:0] ev_parity;

  hlu_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .sweep_done(sweep_done),
    .pipeline_empty(pipeline_empty),
    .update_idle(update_idle),
    .core_idle(core_idle),
    .ev_hit(ev_hit),
    .ev_miss(ev_miss),
    .ev_replay(ev_replay),
    .ev_parity(ev_parity),
    .rst(rst),
    .bank_rst_n(bank_rst_n),
    .port_open(port_open),
    .lookup_open(lookup_open),
    .update_en(update_en),
    .parity_en(parity_en),
    .seed_a(seed_a),
    .seed_b(seed_b),
    .cfg_ready(cfg_ready),
    .inject_arm(inject_arm)
  );

  // reset leaves beside the units
  // The core reset passes one more register, replicated beside each unit, so that no single net carries it
  // along the band. The control unit takes rst itself, and the port gate closes the ports from the edge at
  // which rst rises, one edge ahead of the units.
  logic rst_core_q;
  logic rst_result_q;
  logic [NUM_LANES-1:0] rst_lane_q;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_core_q <= rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_result_q <= rst;
  end

  for (genvar i = 0; i < NUM_LANES; i++) begin : gen_lane_reset
    logic rst_q;

    (* keep *)
    always_ff @(posedge clk) begin
      rst_q <= rst;
    end

    assign rst_lane_q[i] = rst_q;
  end

  // request handshake
  logic credit_ok;
  logic batch_ok;
  logic accept;

  assign req_ready = credit_ok & batch_ok & lookup_open & port_open;
  assign accept = req_valid & req_ready;

  // lane front ends
  logic [NUM_LANES-1:0] fe_valid;
  logic [NUM_LANES-1:0] fe_lane_valid;
  logic [NUM_LANES-1:0][KEY_W-1:0] fe_key;
  logic [NUM_LANES-1:0][ROW_W-1:0] fe_row_a;
  logic [NUM_LANES-1:0][HALF_BANK_W-1:0] fe_bank_a;
  logic [NUM_LANES-1:0][ROW_W-1:0] fe_row_b;
  logic [NUM_LANES-1:0][HALF_BANK_W-1:0] fe_bank_b;

  for (genvar i = 0; i < NUM_LANES; i++) begin : gen_lane
    hlu_lane_front u_lane_front (
      .clk(clk),
      .rst(rst_lane_q[i]),
      .scan_en(scan_en),
      .accept(accept),
      .key_in(req_key[KEY_W*i +: KEY_W]),
      .lane_valid_in(req_lane_valid[i]),
      .seed_a(seed_a),
      .seed_b(seed_b),
      .fe_valid(fe_valid[i]),
      .fe_lane_valid(fe_lane_valid[i]),
      .fe_key(fe_key[i]),
      .fe_row_a(fe_row_a[i]),
      .fe_bank_a(fe_bank_a[i]),
      .fe_row_b(fe_row_b[i]),
      .fe_bank_b(fe_bank_b[i])
    );
  end

  // lookup core
  logic [NUM_BANKS-1:0][2:0] bank_op;
  logic [NUM_BANKS-1:0][ROW_W-1:0] bank_row;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] bank_lanes;
  logic [NUM_LANES-1:0][KEY_W-1:0] key_bcast;
  logic [WAY_W-1:0] wr_way;
  logic [KEY_W-1:0] wr_key;
  logic [ACTION_W-1:0] wr_action;
  logic wr_inject;
  logic [NUM_LANES-1:0] lane_done;
  logic [NUM_LANES-1:0] lane_placeholder;
  logic update_ready;

  hlu_lookup_core u_lookup_core (
    .clk(clk),
    .rst(rst_core_q),
    .scan_en(scan_en),
    .req_accept(accept),
    .fe_valid(fe_valid),
    .fe_lane_valid(fe_lane_valid),
    .fe_key(fe_key),
    .fe_row_a(fe_row_a),
    .fe_bank_a(fe_bank_a),
    .fe_row_b(fe_row_b),
    .fe_bank_b(fe_bank_b),
    .upd_valid(upd_valid),
    .upd_clear(upd_clear),
    .upd_bank(upd_bank),
    .upd_row(upd_row),
    .upd_way(upd_way),
    .upd_key(upd_key),
    .upd_action(upd_action),
    .update_en(update_en),
    .cfg_ready(cfg_ready),
    .inject_arm(inject_arm),
    .upd_ready(update_ready),
    .credit_ok(credit_ok),
    .bank_op(bank_op),
    .bank_row(bank_row),
    .bank_lanes(bank_lanes),
    .key_bcast(key_bcast),
    .wr_way(wr_way),
    .wr_key(wr_key),
    .wr_action(wr_action),
    .wr_inject(wr_inject),
    .lane_done(lane_done),
    .lane_placeholder(lane_placeholder),
    .ev_replay(ev_replay),
    .sweep_done(sweep_done),
    .update_idle(update_idle),
    .core_idle(core_idle)
  );

  // bank partitions
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] resp_hit;
  logic [NUM_BANKS-1:0][NUM_LANES*WAY_W-1:0] resp_way;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] resp_value;
  logic [NUM_BANKS-1:0][2:0] resp_parity_errors;
  logic [NUM_BANKS-1:0] bank_scan_out;

  // wire stage beside each pair of partitions, so that no broadcast net spans the die
  localparam int PAIRS = NUM_BANKS / 2;

  logic [NUM_BANKS-1:0][2:0] feed_op;
  logic [NUM_BANKS-1:0][ROW_W-1:0] feed_row;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] feed_lanes;
  logic [PAIRS-1:0][NUM_LANES*KEY_W-1:0] feed_key;
  logic [PAIRS-1:0][WAY_W-1:0] feed_way;
  logic [PAIRS-1:0][KEY_W-1:0] feed_write_key;
  logic [PAIRS-1:0][ACTION_W-1:0] feed_action;
  logic [PAIRS-1:0] feed_inject;
  logic [PAIRS-1:0] feed_parity_en;

  // PARITY_EN passes two registers between the control unit at the west end and the feeds, which span the
  // die; a bucket read may take either value around a change.
  logic parity_en_stage_q;
  logic parity_en_q;

  always_ff @(posedge clk) begin
    parity_en_stage_q <= parity_en;
    parity_en_q <= parity_en_stage_q;
  end

  for (genvar p = 0; p < PAIRS; p++) begin : gen_feed
    hlu_pair_feed u_feed (
      .clk(clk),
      .op_in(bank_op[2*p +: 2]),
      .row_in(bank_row[2*p +: 2]),
      .lanes_in(bank_lanes[2*p +: 2]),
      .key_in(key_bcast),
      .way_in(wr_way),
      .write_key_in(wr_key),
      .action_in(wr_action),
      .inject_in(wr_inject),
      .parity_en_in(parity_en_q),
      .op_q(feed_op[2*p +: 2]),
      .row_q(feed_row[2*p +: 2]),
      .lanes_q(feed_lanes[2*p +: 2]),
      .key_q(feed_key[p]),
      .way_q(feed_way[p]),
      .write_key_q(feed_write_key[p]),
      .action_q(feed_action[p]),
      .inject_q(feed_inject[p]),
      .parity_en_q(feed_parity_en[p])
    );
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    hlu_bank u_bank (
      .clk(clk),
      .rst_n(bank_rst_n[b]),
      .look_op(feed_op[b]),
      .look_row(feed_row[b]),
      .look_lanes(feed_lanes[b]),
      .look_parity_en(feed_parity_en[b / 2]),
      .key_lane(feed_key[b / 2]),
      .wr_way(feed_way[b / 2]),
      .wr_key(feed_write_key[b / 2]),
      .wr_action(feed_action[b / 2]),
      .wr_inject(feed_inject[b / 2]),
      .scan_en(scan_en),
      .scan_in(scan_in[BAND_CHAINS + b]),
      .scan_out(bank_scan_out[b]),
      .resp_hit(resp_hit[b]),
      .resp_way(resp_way[b]),
      .resp_value(resp_value[b]),
      .resp_parity_errors(resp_parity_errors[b])
    );
  end

  // grant information delayed by the wire stage, to line up with the responses
  // no reset, since the lookup core's own registers are reset and flush this stage
  logic [NUM_BANKS-1:0][2:0] grant_op_q;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] grant_lanes_q;
  logic [NUM_LANES-1:0] lane_done_q;
  logic [NUM_LANES-1:0] lane_placeholder_q;

  always_ff @(posedge clk) begin
    grant_op_q <= bank_op;
    grant_lanes_q <= bank_lanes;
    lane_done_q <= lane_done;
    lane_placeholder_q <= lane_placeholder;
  end

  // result path
  logic result_valid;
  logic [NUM_LANES-1:0] result_lane_valid;
  logic [NUM_LANES-1:0] result_hit;
  logic [NUM_LANES-1:0] result_bucket;
  logic [NUM_LANES*WAY_W-1:0] result_way;
  logic [NUM_LANES*ACTION_W-1:0] result_action;
  logic [NUM_LANES*TAG_W-1:0] result_tag;

  hlu_result_path u_result_path (
    .clk(clk),
    .rst(rst_result_q),
    .scan_en(scan_en),
    .req_accept(accept),
    .req_tag(req_tag),
    .req_lane_valid(req_lane_valid),
    .bank_op(grant_op_q),
    .bank_lanes(grant_lanes_q),
    .lane_done(lane_done_q),
    .lane_placeholder(lane_placeholder_q),
    .resp_hit(resp_hit),
    .resp_way(resp_way),
    .resp_value(resp_value),
    .resp_parity_errors(resp_parity_errors),
    .res_ready(res_ready),
    .res_valid(result_valid),
    .res_lane_valid(result_lane_valid),
    .res_hit(result_hit),
    .res_bucket(result_bucket),
    .res_way(result_way),
    .res_action(result_action),
    .res_tag(result_tag),
    .batch_ok(batch_ok),
    .pipeline_empty(pipeline_empty),
    .ev_hit(ev_hit),
    .ev_miss(ev_miss),
    .ev_parity(ev_parity)
  );

  // update and result ports closed in the first cycle of the core reset
  // The units' ready and valid flops are reset one edge after rst rises, so the port gate covers that cycle. An
  // update that the lookup core takes in it is cleared by the same reset.
  assign upd_ready = update_ready & port_open;
  assign res_valid = result_valid & port_open;
  assign res_lane_valid = result_lane_valid & {NUM_LANES{port_open}};
  assign res_hit = result_hit & {NUM_LANES{port_open}};
  assign res_bucket = result_bucket & {NUM_LANES{port_open}};
  assign res_way = result_way & {(NUM_LANES*WAY_W){port_open}};
  assign res_action = result_action & {(NUM_LANES*ACTION_W){port_open}};
  assign res_tag = result_tag & {(NUM_LANES*TAG_W){port_open}};

  // scan chains
  // The band's chains come first and the pclk chain last, stitched by the flow. The partitions' own
  // chains lie between them.
  assign scan_out[BAND_CHAINS-1:0] = '0;
  assign scan_out[BAND_CHAINS+NUM_BANKS-1:BAND_CHAINS] = bank_scan_out;
  assign scan_out[SCAN_CHAINS-1] = 1'b0;

endmodule
