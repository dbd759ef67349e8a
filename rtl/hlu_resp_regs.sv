module hlu_resp_regs
  import hlu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic [NUM_BANKS-1:0][2:0]                 bank_op,
  input  logic [NUM_BANKS-1:0][NUM_LANES-1:0]       bank_lanes,
  input  logic [NUM_LANES-1:0]                      lane_done,
  input  logic [NUM_LANES-1:0]                      lane_placeholder,
  input  logic [NUM_BANKS-1:0][NUM_LANES-1:0]       resp_hit,
  input  logic [NUM_BANKS-1:0][NUM_LANES*WAY_W-1:0] resp_way,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0]        resp_value,
  input  logic [NUM_BANKS-1:0][2:0]                 resp_parity_errors,
  output logic [NUM_BANKS-1:0][NUM_LANES-1:0]       served_e6,
  output logic [NUM_BANKS-1:0][NUM_LANES-1:0]       hit_e6,
  output logic [NUM_BANKS-1:0][NUM_LANES*WAY_W-1:0] way_e6,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]        value_e6,
  output logic [NUM_LANES-1:0]                      done_e6,
  output logic [NUM_LANES-1:0]                      placeholder_e6,
  output logic [5:0]                                ev_parity
);

  // grant information, e3 to e6
  logic [NUM_BANKS-1:0]                lookup_e4;
  logic [NUM_BANKS-1:0]                lookup_e5;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] served_e4;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] served_e5;
  logic [NUM_LANES-1:0]                done_e4;
  logic [NUM_LANES-1:0]                done_e5;
  logic [NUM_LANES-1:0]                placeholder_e4;
  logic [NUM_LANES-1:0]                placeholder_e5;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_e4 <= '0;
      lookup_e5 <= '0;
      served_e4 <= '0;
      served_e5 <= '0;
      served_e6 <= '0;
      done_e4 <= '0;
      done_e5 <= '0;
      done_e6 <= '0;
      placeholder_e4 <= '0;
      placeholder_e5 <= '0;
      placeholder_e6 <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        lookup_e4[bank] <= bank_op[bank] == OP_LOOKUP;
        served_e4[bank] <= (bank_op[bank] == OP_LOOKUP) ? bank_lanes[bank] : '0;
      end
      lookup_e5 <= lookup_e4;
      served_e5 <= served_e4;
      served_e6 <= served_e5;
      done_e4 <= lane_done;
      done_e5 <= done_e4;
      done_e6 <= done_e5;
      placeholder_e4 <= lane_placeholder;
      placeholder_e5 <= placeholder_e4;
      placeholder_e6 <= placeholder_e5;
    end
  end

  // e6 response registers, loaded only for a lookup
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic                       response_clk;
    logic [NUM_LANES-1:0]       hit_q;
    logic [NUM_LANES*WAY_W-1:0] way_q;
    logic [ROW_BITS-1:0]        value_q;

    hlu_icg u_response_icg (
      .clk     (clk),
      .en      (lookup_e5[bank]),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (response_clk)
    );

    always_ff @(posedge response_clk) begin
      hit_q <= resp_hit[bank];
      way_q <= resp_way[bank];
      value_q <= resp_value[bank];
    end

    assign hit_e6[bank] = hit_q;
    assign way_e6[bank] = way_q;
    assign value_e6[bank] = value_q;
  end

  // parity errors of lookup reads
  logic [NUM_BANKS-1:0][2:0] parity_e6;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      parity_e6[bank] <= lookup_e5[bank] ? resp_parity_errors[bank] : 3'd0;
    end
  end

  logic [5:0] parity_sum;

  always_comb begin
    parity_sum = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      parity_sum += 6'(parity_e6[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_parity <= '0;
    end else begin
      ev_parity <= parity_sum;
    end
  end

endmodule
