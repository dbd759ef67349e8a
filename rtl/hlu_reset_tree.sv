module hlu_reset_tree
  import hlu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_mode,
  output logic rst,
  output logic [NUM_BANKS-1:0] bank_rst_n,
  output logic port_open,
  output logic prst,
  output logic core_down
);

  // core domain
  logic core_sync;
  logic core_stage_q;
  logic core_rst_q;

  hlu_rst_sync u_core_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst(core_sync)
  );

  always_ff @(posedge clk) begin
    core_stage_q <= core_sync;
    core_rst_q <= core_stage_q;
  end

  assign rst = core_rst_q;

  // port gate
  // It takes the stage before rst, so that it falls at the edge at which rst rises, one edge before the units' own
  // ready and valid flops are reset. Keep holds it apart from the partition registers, which share its input.
  logic port_open_q;

  (* keep *)
  always_ff @(posedge clk) begin
    port_open_q <= ~core_stage_q;
  end

  assign port_open = port_open_q;

  // two registers for each partition
  // The far partitions lie up to 800 um from the control unit, so each partition's reset passes two registers,
  // one of which can sit halfway. The keep attribute stops synthesis from merging them across partitions.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank_reset
    logic bank_stage_q;
    logic bank_rst_n_q;

    (* keep *)
    always_ff @(posedge clk) begin
      bank_stage_q <= ~core_stage_q;
      bank_rst_n_q <= bank_stage_q;
    end

    assign bank_rst_n[b] = bank_rst_n_q;
  end

  // apb domain
  // The apb logic is small and slow, so it takes the synchronised reset without a pipeline.
  hlu_rst_sync u_apb_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .scan_mode(scan_mode),
    .rst(prst)
  );

  // core reset as seen from the apb domain
  // The apb side follows the core's own reset rather than rst_n, so that it never sees the core up before the core
  // has left reset, even with clk slow or stopped around the release.
  logic core_up_q;
  logic core_up_sync;

  always_ff @(posedge clk) begin
    if (core_rst_q) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
    end
  end

  hlu_sync u_core_up_sync (
    .clk(pclk),
    .d(core_up_q),
    .q(core_up_sync)
  );

  assign core_down = ~core_up_sync;

endmodule
