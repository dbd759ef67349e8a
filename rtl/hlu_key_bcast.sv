module hlu_key_bcast
  import hlu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic [NUM_LANES-1:0]            load,
  input  logic [NUM_LANES-1:0][KEY_W-1:0] slot_key,
  output logic [NUM_LANES-1:0][KEY_W-1:0] key_q
);

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic lane_clk;

    hlu_icg u_icg (
      .clk     (clk),
      .en      (load[lane]),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    logic [KEY_W-1:0] lane_key_q;

    always_ff @(posedge lane_clk) begin
      lane_key_q <= slot_key[lane];
    end

    assign key_q[lane] = lane_key_q;
  end

endmodule
