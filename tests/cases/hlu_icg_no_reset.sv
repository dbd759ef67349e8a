// the clock gate without its reset term, the fault of design review finding DR-3: registers behind the gate whose
// enable stays low through the reset are never reset, and the four-state run must find them unknown
module hlu_icg (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK(gclk),
    .ENA(en),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
