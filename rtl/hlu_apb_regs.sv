module hlu_apb_regs (
  input  logic pclk,
  input  logic prst,
  input  logic scan_en,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0] paddr,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic core_down,
  input  logic [4:1] status,
  output logic [2:0] ctrl,
  output logic [15:0] seed_a,
  output logic [15:0] seed_b,
  output logic write_cfg,
  output logic arm_set,
  output logic read_request,
  output logic [1:0] read_index,
  input  logic read_done,
  input  logic [31:0] snapshot
);

  localparam logic [2:0] ADDR_CTRL = 3'd0;
  localparam logic [2:0] ADDR_STATUS = 3'd1;
  localparam logic [2:0] ADDR_SEED_A = 3'd2;
  localparam logic [2:0] ADDR_SEED_B = 3'd3;

  logic pready_q;
  logic pslverr_q;
  logic [31:0] prdata_q;
  logic busy_q;
  logic [1:0] index_q;
  logic [3:0] ctrl_q;
  logic [15:0] seed_a_q;
  logic [15:0] seed_b_q;

  // decode
  // An access starts in its setup phase, or in its access phase when the setup phase fell inside reset.
  // Writes take effect in the cycle that completes them.
  logic start;
  logic commit;
  logic [2:0] word;
  logic mapped;
  logic counter_word;
  logic writable;
  logic error;
  logic counter_read;
  logic write_ctrl;
  logic write_seed_a;
  logic write_seed_b;

  assign start = psel & ~pready_q & ~busy_q & ~prst;
  assign word = paddr[4:2];
  assign mapped = paddr[7:5] == 3'd0;
  assign counter_word = word[2];
  assign writable = (word == ADDR_CTRL) | (word == ADDR_SEED_A) | (word == ADDR_SEED_B);
  assign error = ~mapped | (pwrite & ~writable) | (~pwrite & counter_word & core_down);
  assign counter_read = start & ~error & ~pwrite & counter_word;

  assign commit = psel & penable & pready_q & pwrite & mapped;
  assign write_ctrl = commit & (word == ADDR_CTRL);
  assign write_seed_a = commit & (word == ADDR_SEED_A);
  assign write_seed_b = commit & (word == ADDR_SEED_B);

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (word)
      ADDR_CTRL: read_value = {28'd0, ctrl_q};
      ADDR_STATUS: read_value = {27'd0, status, ~core_down};
      ADDR_SEED_A: read_value = {16'd0, seed_a_q};
      ADDR_SEED_B: read_value = {16'd0, seed_b_q};
      default: read_value = '0;
    endcase
  end

  // response
  always_ff @(posedge pclk) begin
    if (prst) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      busy_q <= 1'b0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      if (counter_read) begin
        busy_q <= 1'b1;
      end else if (start) begin
        pready_q <= 1'b1;
        pslverr_q <= error;
        if (!error && !pwrite) begin
          prdata_q <= read_value;
        end
      end

      // a core reset seen during a counter read ends it with an error
      if (busy_q) begin
        if (core_down) begin
          busy_q <= 1'b0;
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
        end else if (read_done) begin
          busy_q <= 1'b0;
          pready_q <= 1'b1;
          prdata_q <= snapshot;
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (counter_read) begin
      index_q <= word[1:0];
    end
  end

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign read_request = busy_q;
  assign read_index = index_q;

  // register file behind clock gates
  logic ctrl_clk;
  logic seed_a_clk;
  logic seed_b_clk;

  hlu_icg u_ctrl_icg (
    .clk(pclk),
    .en(write_ctrl),
    .rst(prst),
    .scan_en(scan_en),
    .gclk(ctrl_clk)
  );

  hlu_icg u_seed_a_icg (
    .clk(pclk),
    .en(write_seed_a),
    .rst(prst),
    .scan_en(scan_en),
    .gclk(seed_a_clk)
  );

  hlu_icg u_seed_b_icg (
    .clk(pclk),
    .en(write_seed_b),
    .rst(prst),
    .scan_en(scan_en),
    .gclk(seed_b_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (prst) begin
      ctrl_q <= '0;
    end else begin
      ctrl_q <= pwdata[3:0];
    end
  end

  always_ff @(posedge seed_a_clk) begin
    if (prst) begin
      seed_a_q <= '0;
    end else begin
      seed_a_q <= pwdata[15:0];
    end
  end

  always_ff @(posedge seed_b_clk) begin
    if (prst) begin
      seed_b_q <= '0;
    end else begin
      seed_b_q <= pwdata[15:0];
    end
  end

  assign ctrl = ctrl_q[2:0];
  assign seed_a = seed_a_q;
  assign seed_b = seed_b_q;
  assign write_cfg = write_ctrl | write_seed_a | write_seed_b;
  assign arm_set = write_ctrl & pwdata[3] & ~ctrl_q[3];

endmodule
