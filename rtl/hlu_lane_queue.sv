module hlu_lane_queue
  import hlu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   accept,
  input  logic                   write,
  input  logic                   write_lane_valid,
  input  logic [KEY_W-1:0]       write_key,
  input  logic [ROW_W-1:0]       write_row_a,
  input  logic [HALF_BANK_W-1:0] write_bank_a,
  input  logic [ROW_W-1:0]       write_row_b,
  input  logic [HALF_BANK_W-1:0] write_bank_b,
  input  logic                   won_a,
  input  logic                   won_b,
  output logic                   pending_a,
  output logic                   pending_b,
  output logic                   slot_lane_valid,
  output logic [ROW_W-1:0]       row_a,
  output logic [HALF_BANKS-1:0]  select_a,
  output logic [ROW_W-1:0]       row_b,
  output logic [HALF_BANKS-1:0]  select_b,
  output logic [KEY_W-1:0]       slot_key,
  output logic                   free,
  output logic                   credit_next_ok,
  output logic                   empty_next
);

  typedef struct packed {
    logic                   lane_valid;
    logic [ROW_W-1:0]       row_a;
    logic [HALF_BANK_W-1:0] bank_a;
    logic [ROW_W-1:0]       row_b;
    logic [HALF_BANK_W-1:0] bank_b;
  } slot_t;

  typedef struct packed {
    slot_t            slot;
    logic [KEY_W-1:0] key;
  } entry_t;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    if (index == 2'(QUEUE_DEPTH - 1)) begin
      return 2'd0;
    end
    return index + 2'd1;
  endfunction

  entry_t     entry [QUEUE_DEPTH];
  entry_t     write_entry;
  slot_t      second;
  slot_t      candidate;
  logic [1:0] head;
  logic [1:0] count;
  logic [1:0] credits;
  logic [1:0] tail;
  logic       slot_valid;
  logic       remain_a;
  logic       remain_b;
  logic       load;
  logic       candidate_pending;

  assign write_entry.slot = '{
    lane_valid: write_lane_valid,
    row_a: write_row_a,
    bank_a: write_bank_a,
    row_b: write_row_b,
    bank_b: write_bank_b
  };
  assign write_entry.key = write_key;

  // tail is head + count, modulo the depth
  always_comb begin
    tail = head;
    for (int step = 0; step < QUEUE_DEPTH; step++) begin
      if (2'(step) < count) begin
        tail = next_index(tail);
      end
    end
  end

  // entry registers, written at E2
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic entry_clk;

    hlu_icg u_icg (
      .clk     (clk),
      .en      (write && tail == 2'(k)),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    entry_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= write_entry;
    end

    assign entry[k] = entry_q;
  end

  assign slot_key = entry[head].key;
  assign second = entry[next_index(head)].slot;

  // slot release: a half stays pending until its bank serves it
  assign slot_valid = count != 2'd0;
  assign remain_a = pending_a && !won_a;
  assign remain_b = pending_b && !won_b;
  assign load = !remain_a && !remain_b;
  assign free = slot_valid && load;

  // next slot: the entry behind the head, else the lookup written at this edge
  // the slot keeps its banks one-hot, so that a request is a single gate
  assign candidate = count[1] ? second : write_entry.slot;
  assign candidate_pending = (count[1] || write) && candidate.lane_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_a <= 1'b0;
      pending_b <= 1'b0;
    end else begin
      pending_a <= remain_a || (candidate_pending && !remain_b);
      pending_b <= remain_b || (candidate_pending && !remain_a);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot_lane_valid <= candidate.lane_valid;
      row_a <= candidate.row_a;
      select_a <= HALF_BANKS'(1) << candidate.bank_a;
      row_b <= candidate.row_b;
      select_b <= HALF_BANKS'(1) << candidate.bank_b;
    end
  end

  // occupancy and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      count <= 2'd0;
      credits <= 2'(QUEUE_DEPTH);
    end else begin
      if (free) begin
        head <= next_index(head);
      end
      count <= count + 2'(write) - 2'(free);
      credits <= credits - 2'(accept) + 2'(free);
    end
  end

  assign credit_next_ok = credits != 2'(accept) || free;
  assign empty_next = !write && (count == 2'd0 || (count == 2'd1 && free));

endmodule
