module hlu_icg (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  logic enable;

  // reset opens the gate so that gated registers see their synchronous reset
  assign enable = en | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK(gclk),
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
