module hlu_counters (
  input  logic clk,
  input  logic rst,
  input  logic [3:0] ev_hit,
  input  logic [3:0] ev_miss,
  input  logic [4:0] ev_replay,
  input  logic [5:0] ev_parity,
  input  logic [3:0] clear,
  output logic [3:0][31:0] count
);

  logic [3:0][5:0] increment;

  assign increment[0] = 6'(ev_hit);
  assign increment[1] = 6'(ev_miss);
  assign increment[2] = 6'(ev_replay);
  assign increment[3] = ev_parity;

  for (genvar i = 0; i < 4; i++) begin : gen_counter
    logic [32:0] sum;
    logic [31:0] count_q;

    assign sum = {1'b0, count_q} + 33'(increment[i]);

    // a clear keeps this cycle's events, so none is lost at a read
    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= '0;
      end else if (clear[i]) begin
        count_q <= 32'(increment[i]);
      end else if (sum[32]) begin
        count_q <= '1;
      end else begin
        count_q <= sum[31:0];
      end
    end

    assign count[i] = count_q;
  end

endmodule
