module hlu_result_fifo
  import hlu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                push,
  input  logic                push_hit,
  input  logic                push_bucket,
  input  logic [WAY_W-1:0]    push_way,
  input  logic [ACTION_W-1:0] push_action,
  input  logic                pop,
  output logic                nonempty,
  output logic                head_hit,
  output logic                head_bucket,
  output logic [WAY_W-1:0]    head_way,
  output logic [ACTION_W-1:0] head_action
);

  function automatic int count_width(input int limit);
    int width;
    width = 1;
    while ((1 << width) <= limit) begin
      width++;
    end
    return width;
  endfunction

  localparam int POINTER_W = count_width(RESULT_DEPTH - 1);
  localparam int LEVEL_W = count_width(RESULT_DEPTH);
  localparam int ENTRY_W = 2 + WAY_W + ACTION_W;
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(RESULT_DEPTH - 1);

  // pointers and fill level
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [LEVEL_W-1:0]   level;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      nonempty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      level <= level + LEVEL_W'(push) - LEVEL_W'(pop);
      nonempty <= push | (nonempty & ~pop) | (level > LEVEL_W'(1));
    end
  end

  // entries, one clock gate each
  logic [RESULT_DEPTH-1:0][ENTRY_W-1:0] entry;

  for (genvar index = 0; index < RESULT_DEPTH; index++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    hlu_icg u_entry_icg (
      .clk     (clk),
      .en      (push && write_pointer == POINTER_W'(index)),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {push_hit, push_bucket, push_way, push_action};
    end

    assign entry[index] = entry_q;
  end

  assign {head_hit, head_bucket, head_way, head_action} = entry[read_pointer];

  // checks
  logic reset_seen;

  hlu_reset_seen u_reset_seen (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .seen(reset_seen)
  );

  no_overflow : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(push && !pop && level == LEVEL_W'(RESULT_DEPTH)));
  no_underflow : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(pop && !nonempty));

endmodule
