module hlu_control
  import hlu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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
  input  logic sweep_done,
  input  logic pipeline_empty,
  input  logic update_idle,
  input  logic core_idle,
  input  logic [3:0] ev_hit,
  input  logic [3:0] ev_miss,
  input  logic [4:0] ev_replay,
  input  logic [5:0] ev_parity,
  output logic rst,
  output logic [NUM_BANKS-1:0] bank_rst_n,
  output logic port_open,
  output logic lookup_open,
  output logic update_en,
  output logic parity_en,
  output logic [15:0] seed_a,
  output logic [15:0] seed_b,
  output logic cfg_ready,
  output logic inject_arm
);

  // resets
  logic prst;
  logic core_down;

  hlu_reset_tree u_reset_tree (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_mode(scan_mode),
    .rst(rst),
    .bank_rst_n(bank_rst_n),
    .port_open(port_open),
    .prst(prst),
    .core_down(core_down)
  );

  // registers
  logic [4:1] status;
  logic [2:0] ctrl;
  logic [15:0] reg_seed_a;
  logic [15:0] reg_seed_b;
  logic write_cfg;
  logic arm_set;
  logic read_request;
  logic [1:0] read_index;
  logic read_done;
  logic [31:0] snapshot;

  hlu_apb_regs u_apb_regs (
    .pclk(pclk),
    .prst(prst),
    .scan_en(scan_en),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .core_down(core_down),
    .status(status),
    .ctrl(ctrl),
    .seed_a(reg_seed_a),
    .seed_b(reg_seed_b),
    .write_cfg(write_cfg),
    .arm_set(arm_set),
    .read_request(read_request),
    .read_index(read_index),
    .read_done(read_done),
    .snapshot(snapshot)
  );

  // configuration copy
  logic copied;
  logic capture;
  logic need_cfg;
  logic [2:0] hold_ctrl;
  logic hold_arm;
  logic [15:0] hold_seed_a;
  logic [15:0] hold_seed_b;

  hlu_cfg_copy u_cfg_copy (
    .pclk(pclk),
    .prst(prst),
    .scan_en(scan_en),
    .core_down(core_down),
    .write_cfg(write_cfg),
    .arm_set(arm_set),
    .ctrl(ctrl),
    .seed_a(reg_seed_a),
    .seed_b(reg_seed_b),
    .copied(copied),
    .clk(clk),
    .rst(rst),
    .capture(capture),
    .need_cfg(need_cfg),
    .hold_ctrl(hold_ctrl),
    .hold_arm(hold_arm),
    .hold_seed_a(hold_seed_a),
    .hold_seed_b(hold_seed_b)
  );

  logic seed_pending;

  hlu_core_cfg u_core_cfg (
    .clk(clk),
    .rst(rst),
    .capture(capture),
    .need_cfg(need_cfg),
    .hold_ctrl(hold_ctrl),
    .hold_arm(hold_arm),
    .hold_seed_a(hold_seed_a),
    .hold_seed_b(hold_seed_b),
    .sweep_done(sweep_done),
    .pipeline_empty(pipeline_empty),
    .lookup_open(lookup_open),
    .update_en(update_en),
    .parity_en(parity_en),
    .seed_a(seed_a),
    .seed_b(seed_b),
    .cfg_ready(cfg_ready),
    .inject_arm(inject_arm),
    .seed_pending(seed_pending)
  );

  // counters
  logic [3:0] clear;
  logic [3:0][31:0] count;

  hlu_counters u_counters (
    .clk(clk),
    .rst(rst),
    .ev_hit(ev_hit),
    .ev_miss(ev_miss),
    .ev_replay(ev_replay),
    .ev_parity(ev_parity),
    .clear(clear),
    .count(count)
  );

  hlu_counter_read u_counter_read (
    .pclk(pclk),
    .prst(prst),
    .core_down(core_down),
    .read_request(read_request),
    .read_index(read_index),
    .read_done(read_done),
    .clk(clk),
    .rst(rst),
    .count(count),
    .clear(clear),
    .snapshot(snapshot)
  );

  // status
  // Each bit leaves the core from a register of its own, so that its synchroniser sees one clean source.
  logic sweep_done_q;
  logic idle_q;
  logic sweep_sync;
  logic pending_sync;
  logic idle_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_done_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      sweep_done_q <= sweep_done;
      idle_q <= pipeline_empty & update_idle & core_idle;
    end
  end

  hlu_sync u_sweep_sync (
    .clk(pclk),
    .d(sweep_done_q),
    .q(sweep_sync)
  );

  hlu_sync u_pending_sync (
    .clk(pclk),
    .d(seed_pending),
    .q(pending_sync)
  );

  hlu_sync u_idle_sync (
    .clk(pclk),
    .d(idle_q),
    .q(idle_sync)
  );

  assign status = {idle_sync, pending_sync, copied, sweep_sync};

endmodule
