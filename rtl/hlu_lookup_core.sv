module hlu_lookup_core
  import hlu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  req_accept,
  input  logic [NUM_LANES-1:0]                  fe_valid,
  input  logic [NUM_LANES-1:0]                  fe_lane_valid,
  input  logic [NUM_LANES-1:0][KEY_W-1:0]       fe_key,
  input  logic [NUM_LANES-1:0][ROW_W-1:0]       fe_row_a,
  input  logic [NUM_LANES-1:0][HALF_BANK_W-1:0] fe_bank_a,
  input  logic [NUM_LANES-1:0][ROW_W-1:0]       fe_row_b,
  input  logic [NUM_LANES-1:0][HALF_BANK_W-1:0] fe_bank_b,
  input  logic                                  upd_valid,
  input  logic                                  upd_clear,
  input  logic [BANK_W-1:0]                     upd_bank,
  input  logic [ROW_W-1:0]                      upd_row,
  input  logic [WAY_W-1:0]                      upd_way,
  input  logic [KEY_W-1:0]                      upd_key,
  input  logic [ACTION_W-1:0]                   upd_action,
  input  logic                                  update_en,
  input  logic                                  cfg_ready,
  input  logic                                  inject_arm,
  output logic                                  upd_ready,
  output logic                                  credit_ok,
  output logic [NUM_BANKS-1:0][2:0]             bank_op,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]       bank_row,
  output logic [NUM_BANKS-1:0][NUM_LANES-1:0]   bank_lanes,
  output logic [NUM_LANES-1:0][KEY_W-1:0]       key_bcast,
  output logic [WAY_W-1:0]                      wr_way,
  output logic [KEY_W-1:0]                      wr_key,
  output logic [ACTION_W-1:0]                   wr_action,
  output logic                                  wr_inject,
  output logic [NUM_LANES-1:0]                  lane_done,
  output logic [NUM_LANES-1:0]                  lane_placeholder,
  output logic [4:0]                            ev_replay,
  output logic                                  sweep_done,
  output logic                                  update_idle,
  output logic                                  core_idle
);

  logic [NUM_LANES-1:0]                  pending_a;
  logic [NUM_LANES-1:0]                  pending_b;
  logic [NUM_LANES-1:0]                  slot_lane_valid;
  logic [NUM_LANES-1:0][ROW_W-1:0]       row_a;
  logic [NUM_LANES-1:0][ROW_W-1:0]       row_b;
  logic [NUM_LANES-1:0][HALF_BANKS-1:0]  select_a;
  logic [NUM_LANES-1:0][HALF_BANKS-1:0]  select_b;
  logic [NUM_LANES-1:0][KEY_W-1:0]       slot_key;
  logic [NUM_LANES-1:0]                  free;
  logic [NUM_LANES-1:0]                  credit_next_ok;
  logic [NUM_LANES-1:0]                  empty_next;
  logic [NUM_LANES-1:0]                  won_a;
  logic [NUM_LANES-1:0]                  won_b;
  logic [NUM_LANES-1:0]                  lost_a;
  logic [NUM_LANES-1:0]                  lost_b;
  logic [NUM_LANES-1:0]                  lost_a_q;
  logic [NUM_LANES-1:0]                  lost_b_q;

  logic [NUM_LANES-1:0][NUM_LANES-1:0]   equal_a;
  logic [NUM_LANES-1:0][NUM_LANES-1:0]   equal_b;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]   request;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]   live;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]   served;

  logic [NUM_BANKS-1:0]                  reserved;
  logic [NUM_BANKS-1:0]                  bank_open;
  logic [2:0]                            update_op;
  logic [ROW_W-1:0]                      update_row;
  logic                                  sweep;
  logic [ROW_W-1:0]                      sweep_row;

  // lane queues and slots
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    hlu_lane_queue u_queue (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .accept           (req_accept),
      .write            (fe_valid[lane]),
      .write_lane_valid (fe_lane_valid[lane]),
      .write_key        (fe_key[lane]),
      .write_row_a      (fe_row_a[lane]),
      .write_bank_a     (fe_bank_a[lane]),
      .write_row_b      (fe_row_b[lane]),
      .write_bank_b     (fe_bank_b[lane]),
      .won_a            (won_a[lane]),
      .won_b            (won_b[lane]),
      .pending_a        (pending_a[lane]),
      .pending_b        (pending_b[lane]),
      .slot_lane_valid  (slot_lane_valid[lane]),
      .row_a            (row_a[lane]),
      .select_a         (select_a[lane]),
      .row_b            (row_b[lane]),
      .select_b         (select_b[lane]),
      .slot_key         (slot_key[lane]),
      .free             (free[lane]),
      .credit_next_ok   (credit_next_ok[lane]),
      .empty_next       (empty_next[lane])
    );
  end

  // pairwise row equality of the slots, beside the pick
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int other = 0; other < NUM_LANES; other++) begin
        equal_a[lane][other] = row_a[lane] == row_a[other];
        equal_b[lane][other] = row_b[lane] == row_b[other];
      end
    end
  end

  // requesters of each bank: bucket A in the lower half, bucket B in the upper
  always_comb begin
    for (int bank = 0; bank < HALF_BANKS; bank++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        request[bank][lane] = pending_a[lane] && select_a[lane][bank];
        request[bank + HALF_BANKS][lane] = pending_b[lane] && select_b[lane][bank];
      end
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    hlu_bank_arbiter u_arbiter (
      .clk        (clk),
      .rst        (rst),
      .request    (request[bank]),
      .row_equal  (bank < HALF_BANKS ? equal_a : equal_b),
      .row        (bank < HALF_BANKS ? row_a : row_b),
      .reserved   (reserved[bank]),
      .open       (bank_open[bank]),
      .update_op  (update_op),
      .update_row (update_row),
      .sweep      (sweep),
      .sweep_row  (sweep_row),
      .live       (live[bank]),
      .served     (served[bank]),
      .op_q       (bank_op[bank]),
      .row_q      (bank_row[bank]),
      .lanes_q    (bank_lanes[bank])
    );
  end

  // a lane asks one bank in each half
  always_comb begin
    won_a = '0;
    won_b = '0;
    lost_a = '0;
    lost_b = '0;
    for (int bank = 0; bank < HALF_BANKS; bank++) begin
      won_a = won_a | served[bank];
      won_b = won_b | served[bank + HALF_BANKS];
      lost_a = lost_a | (live[bank] & ~served[bank]);
      lost_b = lost_b | (live[bank + HALF_BANKS] & ~served[bank + HALF_BANKS]);
    end
  end

  // lane done and port status at E3
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_done <= '0;
      lane_placeholder <= '0;
      credit_ok <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      lane_done <= free;
      lane_placeholder <= free & ~slot_lane_valid;
      credit_ok <= &credit_next_ok;
      core_idle <= &empty_next;
    end
  end

  // replay count one edge later, to keep the adder out of the arbitration cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      lost_a_q <= '0;
      lost_b_q <= '0;
      ev_replay <= '0;
    end else begin
      lost_a_q <= lost_a;
      lost_b_q <= lost_b;
      ev_replay <= 5'($countones({lost_a_q, lost_b_q}));
    end
  end

  hlu_key_bcast u_key_bcast (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .load     (pending_a | pending_b),
    .slot_key (slot_key),
    .key_q    (key_bcast)
  );

  hlu_update_port u_update (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .upd_valid   (upd_valid),
    .upd_clear   (upd_clear),
    .upd_bank    (upd_bank),
    .upd_row     (upd_row),
    .upd_way     (upd_way),
    .upd_key     (upd_key),
    .upd_action  (upd_action),
    .update_en   (update_en),
    .cfg_ready   (cfg_ready),
    .sweep_done  (sweep_done),
    .inject_arm  (inject_arm),
    .upd_ready   (upd_ready),
    .reserved    (reserved),
    .bank_open   (bank_open),
    .update_op   (update_op),
    .update_row  (update_row),
    .wr_way      (wr_way),
    .wr_key      (wr_key),
    .wr_action   (wr_action),
    .wr_inject   (wr_inject),
    .update_idle (update_idle)
  );

  hlu_sweep u_sweep (
    .clk        (clk),
    .rst        (rst),
    .sweep      (sweep),
    .sweep_row  (sweep_row),
    .sweep_done (sweep_done)
  );

endmodule
