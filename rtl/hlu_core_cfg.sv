module hlu_core_cfg (
  input  logic clk,
  input  logic rst,
  input  logic capture,
  input  logic need_cfg,
  input  logic [2:0] hold_ctrl,
  input  logic hold_arm,
  input  logic [15:0] hold_seed_a,
  input  logic [15:0] hold_seed_b,
  input  logic sweep_done,
  input  logic pipeline_empty,
  output logic lookup_open,
  output logic update_en,
  output logic parity_en,
  output logic [15:0] seed_a,
  output logic [15:0] seed_b,
  output logic cfg_ready,
  output logic inject_arm,
  output logic seed_pending
);

  // core copy of the registers
  logic lookup_en_q;
  logic update_en_q;
  logic parity_en_q;
  logic [15:0] copy_seed_a_q;
  logic [15:0] copy_seed_b_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_en_q <= 1'b0;
      update_en_q <= 1'b0;
      parity_en_q <= 1'b0;
      copy_seed_a_q <= '0;
      copy_seed_b_q <= '0;
    end else if (capture) begin
      lookup_en_q <= hold_ctrl[0];
      update_en_q <= hold_ctrl[1];
      parity_en_q <= hold_ctrl[2];
      copy_seed_a_q <= hold_seed_a;
      copy_seed_b_q <= hold_seed_b;
    end
  end

  assign cfg_ready = ~need_cfg;

  // injection arm, one cycle for each arming copy
  logic inject_arm_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_arm_q <= 1'b0;
    end else begin
      inject_arm_q <= capture & hold_arm;
    end
  end

  // hash seeds
  // They move whenever the lookup gate is closed and no batch is in flight, whatever the copied LOOKUP_EN, because a
  // pending change closes the gate by itself. A capture in that state loads them from the holding register at once.
  logic [15:0] seed_a_q;
  logic [15:0] seed_b_q;
  logic lookup_open_q;
  logic seed_move;

  assign seed_move = ~lookup_open_q & pipeline_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_a_q <= '0;
      seed_b_q <= '0;
    end else if (seed_move) begin
      seed_a_q <= capture ? hold_seed_a : copy_seed_a_q;
      seed_b_q <= capture ? hold_seed_b : copy_seed_b_q;
    end
  end

  assign seed_a = seed_a_q;
  assign seed_b = seed_b_q;

  // seed change pending and lookup gate
  logic pending;
  logic seed_pending_q;

  assign pending = (copy_seed_a_q != seed_a_q) | (copy_seed_b_q != seed_b_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_pending_q <= 1'b0;
      lookup_open_q <= 1'b0;
    end else begin
      seed_pending_q <= pending;
      lookup_open_q <= lookup_en_q & ~pending & sweep_done & cfg_ready;
    end
  end

  assign lookup_open = lookup_open_q;
  assign update_en = update_en_q;
  assign parity_en = parity_en_q;
  assign inject_arm = inject_arm_q;
  assign seed_pending = seed_pending_q;

endmodule
