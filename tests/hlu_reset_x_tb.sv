`timescale 1ns / 1ps

module hlu_reset_x_tb;
  import hlu_pkg::*;

  // both resets held for their minimum length of 8 pclk periods
  localparam real RESET_NS = 80.0;
  localparam int READY_TIMEOUT_CYCLES = 2000;
  localparam int RESULT_TIMEOUT_CYCLES = 100;
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [31:0] STATUS_SWEEP_DONE = 32'h02;
  localparam logic [31:0] STATUS_COPIED = 32'h04;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic req_valid = 1'b0;
  logic req_ready;
  logic [NUM_LANES*KEY_W-1:0] req_key = '0;
  logic [NUM_LANES-1:0] req_lane_valid = '0;
  logic [NUM_LANES*TAG_W-1:0] req_tag = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [NUM_LANES-1:0] res_lane_valid;
  logic [NUM_LANES-1:0] res_hit;
  logic [NUM_LANES-1:0] res_bucket;
  logic [NUM_LANES*WAY_W-1:0] res_way;
  logic [NUM_LANES*ACTION_W-1:0] res_action;
  logic [NUM_LANES*TAG_W-1:0] res_tag;
  logic upd_valid = 1'b0;
  logic upd_ready;
  logic upd_clear = 1'b0;
  logic [BANK_W-1:0] upd_bank = '0;
  logic [ROW_W-1:0] upd_row = '0;
  logic [WAY_W-1:0] upd_way = '0;
  logic [KEY_W-1:0] upd_key = '0;
  logic [ACTION_W-1:0] upd_action = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [7:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  hlu dut (.*);

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // checking starts when both resets end, or at once for the early-read case
  logic checking = 1'b0;
  int unknowns = 0;

  task automatic unknown(input string name);
    if (unknowns < 20) begin
      $display("unknown at %t: %s", $realtime, name);
    end
    unknowns++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(req_ready)) unknown("req_ready");
      if ($isunknown(upd_ready)) unknown("upd_ready");
      if ($isunknown(res_valid)) unknown("res_valid");
      if ($isunknown(res_lane_valid)) unknown("res_lane_valid");
      if (res_valid === 1'b1 && $isunknown({res_hit, res_bucket, res_way, res_tag, res_action})) begin
        unknown("result data of a presented batch");
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown(pready)) unknown("pready");
      if ($isunknown(pslverr)) unknown("pslverr");
      if (pready === 1'b1 && $isunknown(prdata)) unknown("prdata");
    end
  end

  task automatic apb(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 100) begin
        $display("FAIL: APB access to %h never completed (pready %b)", address, pready);
        $fatal(1);
      end
    end while (pready !== 1'b1);
    read_data = prdata;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  logic [31:0] status;
  logic [31:0] ignored;
  int cycles;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if ($test$plusargs("early_check")) begin
      checking = 1'b1;
    end

    // both resets from time zero, with every register unknown
    if (!$test$plusargs("no_core_reset")) rst_n = 1'b0;
    if (!$test$plusargs("no_apb_reset")) presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // the first access after the reset reads the status flags
    apb(1'b0, ADDR_STATUS, '0, status);
    if ($isunknown(status)) unknown("STATUS after reset");

    // sweep and configuration copy
    cycles = 0;
    while ((status & (STATUS_SWEEP_DONE | STATUS_COPIED)) !== (STATUS_SWEEP_DONE | STATUS_COPIED)) begin
      repeat (20) @(posedge clk);
      cycles += 20;
      if (cycles > READY_TIMEOUT_CYCLES) begin
        $display("FAIL: sweep done and configuration copied not seen in STATUS (%h)", status);
        $fatal(1);
      end
      apb(1'b0, ADDR_STATUS, '0, status);
      if ($isunknown(status)) unknown("STATUS");
    end

    // lookups and updates enabled, one batch through the unit
    apb(1'b1, ADDR_CTRL, 32'h3, ignored);
    cycles = 0;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      cycles++;
      if (cycles > READY_TIMEOUT_CYCLES) begin
        $display("FAIL: req_ready did not rise after LOOKUP_EN (%b)", req_ready);
        $fatal(1);
      end
    end
    @(negedge clk);
    req_valid = 1'b1;
    req_lane_valid = '1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      req_key[lane*KEY_W +: KEY_W] = {8'd1, 104'(lane * 32'h9e3779b9 + 1)};
      req_tag[lane*TAG_W +: TAG_W] = TAG_W'(lane);
    end
    @(posedge clk);
    @(negedge clk);
    req_valid = 1'b0;
    cycles = 0;
    while (res_valid !== 1'b1) begin
      @(posedge clk);
      cycles++;
      if (cycles > RESULT_TIMEOUT_CYCLES) begin
        $display("FAIL: no result within %0d cycles (res_valid %b)", RESULT_TIMEOUT_CYCLES, res_valid);
        $fatal(1);
      end
    end
    if (res_lane_valid !== '1 || res_hit !== '0) begin
      $display("FAIL: batch on an empty table returned lane_valid %b hit %b", res_lane_valid, res_hit);
      $fatal(1);
    end
    repeat (20) @(posedge clk);

    if (unknowns > 0) begin
      $display("FAIL: %0d unknown control outputs after reset", unknowns);
      $fatal(1);
    end
    $display("PASS: no control output unknown after reset, run ended at %t", $realtime);
    $finish;
  end

endmodule
