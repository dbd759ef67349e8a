module hlu_bank
  import hlu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] look_op,
  input  logic [ROW_W-1:0] look_row,
  input  logic [NUM_LANES-1:0] look_lanes,
  input  logic look_parity_en,
  input  logic [NUM_LANES*KEY_W-1:0] key_lane,
  input  logic [WAY_W-1:0] wr_way,
  input  logic [KEY_W-1:0] wr_key,
  input  logic [ACTION_W-1:0] wr_action,
  input  logic wr_inject,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic scan_out,
  output logic [NUM_LANES-1:0] resp_hit,
  output logic [NUM_LANES*WAY_W-1:0] resp_way,
  output logic [ROW_BITS-1:0] resp_value,
  output logic [2:0] resp_parity_errors
);

  logic rst;

  assign rst = ~rst_n;

  // operation decode
  logic op_lookup;
  logic op_value_read;
  logic op_write;
  logic op_clear;
  logic op_sweep;

  assign op_lookup = look_op == OP_LOOKUP;
  assign op_value_read = look_op == OP_VALUE_READ;
  assign op_write = look_op == OP_WRITE;
  assign op_clear = look_op == OP_CLEAR;
  assign op_sweep = look_op == OP_SWEEP;

  // macro enables
  logic [NUM_WAYS-1:0] key_ce;
  logic [NUM_WAYS-1:0] key_we;
  logic value_ce;
  logic value_we;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      key_we[w] = op_sweep | ((op_write | op_clear) & (wr_way == WAY_W'(w)));
      key_ce[w] = op_lookup | key_we[w];
    end
  end

  assign value_ce = op_lookup | op_value_read | op_write;
  assign value_we = op_write;

  // write bus, captured at the value read
  logic write_clk;
  logic [KEY_W-1:0] write_key_q;
  logic [ACTION_W-1:0] write_action_q;
  logic write_inject_q;
  logic [WAY_W-1:0] write_way_q;
  logic write_next_q;

  hlu_icg u_write_icg (
    .clk(clk),
    .en(op_value_read),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_key_q <= wr_key;
    write_action_q <= wr_action;
    write_inject_q <= wr_inject;
    write_way_q <= wr_way;
  end

  // a write always follows its value read, so the write data select is registered there
  always_ff @(posedge clk) begin
    if (rst) begin
      write_next_q <= 1'b0;
    end else begin
      write_next_q <= op_value_read;
    end
  end

  // write data
  logic [ROW_BITS-1:0] key_row;
  logic [ROW_BITS-1:0] value_row;
  logic [ROW_BITS-1:0] value_data;

  hlu_bank_write u_write (
    .write(write_next_q),
    .way(write_way_q),
    .key(write_key_q),
    .inject(write_inject_q),
    .action(write_action_q),
    .value_old(value_data),
    .key_row(key_row),
    .value_row(value_row)
  );

  // key macros, way w in macro w
  logic [ROW_BITS-1:0] key_data [NUM_WAYS];

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_key_macro
    hlu_sram u_sram (
      .clk(clk),
      .ce(key_ce[w]),
      .we(key_we[w]),
      .addr(look_row),
      .wdata(key_row),
      .rdata(key_data[w])
    );
  end

  // value macro
  hlu_sram u_value_sram (
    .clk(clk),
    .ce(value_ce),
    .we(value_we),
    .addr(look_row),
    .wdata(value_row),
    .rdata(value_data)
  );

  // lookup stage control
  logic lookup_q;
  logic [NUM_LANES-1:0] lanes_q;
  logic parity_en_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q <= 1'b0;
      lanes_q <= '0;
      parity_en_q <= 1'b0;
    end else begin
      lookup_q <= op_lookup;
      lanes_q <= look_lanes;
      parity_en_q <= look_parity_en;
    end
  end

  // parity check, beside the compare
  localparam int CHECK_W = KEY_W / 8 + 1;

  logic [CHECK_W-1:0] row_error [NUM_WAYS];
  logic [CHECK_W-1:0] check_pass [NUM_WAYS];
  logic [NUM_WAYS-1:0] way_bad;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_parity
    hlu_bank_parity u_parity (
      .row(key_data[w]),
      .error(row_error[w])
    );

    // each byte check reaches the final and of every match on its own,
    // which keeps the parity path no deeper than the compare
    assign check_pass[w] = ~(row_error[w] & {CHECK_W{parity_en_q}});
    assign way_bad[w] = |row_error[w];
  end

  // lane key registers, compare and way select
  logic [NUM_LANES-1:0] hit;
  logic [WAY_W-1:0] way [NUM_LANES];

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    logic key_clk;
    logic [KEY_W-1:0] key_q;
    logic [NUM_WAYS-1:0] match;

    hlu_icg u_key_icg (
      .clk(clk),
      .en(op_lookup),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= key_lane[KEY_W*i +: KEY_W];
    end

    for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
      hlu_way_match u_match (
        .lane_key(key_q),
        .stored_key(key_data[w][KEY_W-1:0]),
        .stored_valid(key_data[w][VALID_BIT]),
        .check_pass(check_pass[w]),
        .match(match[w])
      );
    end

    hlu_bank_way_select u_select (
      .serve(lookup_q & lanes_q[i]),
      .match(match),
      .hit(hit[i]),
      .way(way[i])
    );
  end

  // bad ways of the bucket
  logic [2:0] error_count;

  always_comb begin
    error_count = '0;
    if (lookup_q & parity_en_q) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        error_count = error_count + {2'b00, way_bad[w]};
      end
    end
  end

  // responses
  always_ff @(posedge clk) begin
    resp_hit <= hit;
    resp_parity_errors <= error_count;
    for (int i = 0; i < NUM_LANES; i++) begin
      resp_way[WAY_W*i +: WAY_W] <= way[i];
    end
  end

  // value row, held until the next lookup
  logic value_clk;

  hlu_icg u_value_icg (
    .clk(clk),
    .en(lookup_q),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    resp_value <= value_data;
  end

  // the flow stitches the scan chain
  assign scan_out = 1'b0;

endmodule
