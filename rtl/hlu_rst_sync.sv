module hlu_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= rst_n_in;
    second_q <= first_q;
  end

  // scan_mode keeps the reset released while the chains shift
  assign rst = ~second_q & ~scan_mode;

endmodule
