module hlu_sweep
  import hlu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  output logic             sweep,
  output logic [ROW_W-1:0] sweep_row,
  output logic             sweep_done
);

  // one row of every bank per cycle from the first edge after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep <= 1'b1;
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (sweep) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == '1) begin
        sweep <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

endmodule
