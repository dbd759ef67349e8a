module hlu_resp_regs
  import hlu_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic [HALF_BANKS-1:0][2:0]                 bank_op,
  input  logic [HALF_BANKS-1:0][NUM_LANES-1:0]       bank_lanes,
  input  logic [HALF_BANKS-1:0][NUM_LANES-1:0]       resp_hit,
  input  logic [HALF_BANKS-1:0][NUM_LANES*WAY_W-1:0] resp_way,
  input  logic [HALF_BANKS-1:0][ROW_BITS-1:0]        resp_value,
  input  logic [HALF_BANKS-1:0][2:0]                 resp_parity_errors,
  output logic [NUM_LANES-1:0]                       served,
  output logic [NUM_LANES-1:0]                       found,
  output logic [NUM_LANES-1:0][WAY_W-1:0]            way,
  output logic [NUM_LANES-1:0][ACTION_W-1:0]         action,
  output logic [4:0]                                 parity_sum
);

  // grant information, e3 to e6
  // No reset: the sources are reset, so these registers are flushed within the first few cycles of the core
  // reset, which lasts far longer.
  logic [HALF_BANKS-1:0]                lookup_e4;
  logic [HALF_BANKS-1:0]                lookup_e5;
  logic [HALF_BANKS-1:0][NUM_LANES-1:0] served_e4;
  logic [HALF_BANKS-1:0][NUM_LANES-1:0] served_e5;
  logic [NUM_LANES-1:0]                 served_any_e5;

  always_comb begin
    served_any_e5 = '0;
    for (int bank = 0; bank < HALF_BANKS; bank++) begin
      served_any_e5 |= served_e5[bank];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < HALF_BANKS; bank++) begin
      lookup_e4[bank] <= bank_op[bank] == OP_LOOKUP;
      served_e4[bank] <= (bank_op[bank] == OP_LOOKUP) ? bank_lanes[bank] : '0;
    end
    lookup_e5 <= lookup_e4;
    served_e5 <= served_e4;
    served <= served_any_e5;
  end

  // e6 response registers
  // A served lane's hit and way are stored as one select bit for each way. The selects load at every edge and
  // are zero for lanes that the bank did not serve, and the value row loads only for a lookup.
  logic [HALF_BANKS-1:0][NUM_LANES-1:0][NUM_WAYS-1:0] select_e6;
  logic [HALF_BANKS-1:0][ROW_BITS-1:0]                value_e6;

  for (genvar bank = 0; bank < HALF_BANKS; bank++) begin : g_bank
    logic                                     response_clk;
    logic [NUM_LANES-1:0][NUM_WAYS-1:0]       select_d;
    logic [NUM_LANES-1:0][NUM_WAYS-1:0]       select_q;
    logic [ROW_BITS-1:0]                      value_q;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
        assign select_d[lane][w] = served_e5[bank][lane] && resp_hit[bank][lane]
                                   && resp_way[bank][lane*WAY_W +: WAY_W] == WAY_W'(w);
      end
    end

    hlu_icg u_response_icg (
      .clk     (clk),
      .en      (lookup_e5[bank]),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (response_clk)
    );

    always_ff @(posedge clk) begin
      select_q <= select_d;
    end

    always_ff @(posedge response_clk) begin
      value_q <= resp_value[bank];
    end

    assign select_e6[bank] = select_q;
    assign value_e6[bank] = value_q;
  end

  // bucket result of each lane
  // A lane is served by one bank of the half and a bank reports one way, so the selects are one-hot and the
  // selected words are simply ORed.
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      found[lane] = 1'b0;
      way[lane] = '0;
      action[lane] = '0;
      for (int bank = 0; bank < HALF_BANKS; bank++) begin
        for (int w = 0; w < NUM_WAYS; w++) begin
          found[lane] |= select_e6[bank][lane][w];
          way[lane] |= {WAY_W{select_e6[bank][lane][w]}} & WAY_W'(w);
          action[lane] |= {ACTION_W{select_e6[bank][lane][w]}} & value_e6[bank][w*ACTION_W +: ACTION_W];
        end
      end
    end
  end

  // parity errors of lookup reads
  logic [HALF_BANKS-1:0][2:0] parity_e6;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < HALF_BANKS; bank++) begin
      parity_e6[bank] <= lookup_e5[bank] ? resp_parity_errors[bank] : 3'd0;
    end
  end

  always_comb begin
    parity_sum = '0;
    for (int bank = 0; bank < HALF_BANKS; bank++) begin
      parity_sum += 5'(parity_e6[bank]);
    end
  end

endmodule
