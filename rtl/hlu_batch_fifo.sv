module hlu_batch_fifo
  import hlu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       accept,
  input  logic [NUM_LANES*TAG_W-1:0] tag_in,
  input  logic [NUM_LANES-1:0]       lane_valid_in,
  input  logic                       pop,
  output logic [NUM_LANES*TAG_W-1:0] head_tag,
  output logic [NUM_LANES-1:0]       head_lane_valid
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
  localparam int ENTRY_W = NUM_LANES * TAG_W + NUM_LANES;
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(RESULT_DEPTH - 1);

  // e0 capture, free running
  // the entry is written one edge later, so that no enable fans out from the request handshake
  logic                       accept_q;
  logic [NUM_LANES*TAG_W-1:0] tag_q;
  logic [NUM_LANES-1:0]       lane_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= tag_in;
    lane_valid_q <= lane_valid_in;
  end

  // pointers
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (accept_q) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // entries, one clock gate each
  logic [RESULT_DEPTH-1:0][ENTRY_W-1:0] entry;

  for (genvar index = 0; index < RESULT_DEPTH; index++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    hlu_icg u_entry_icg (
      .clk     (clk),
      .en      (accept_q && write_pointer == POINTER_W'(index)),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {tag_q, lane_valid_q};
    end

    assign entry[index] = entry_q;
  end

  assign {head_tag, head_lane_valid} = entry[read_pointer];

endmodule
