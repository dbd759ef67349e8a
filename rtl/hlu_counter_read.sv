module hlu_counter_read (
  input  logic pclk,
  input  logic prst,
  input  logic core_down,
  input  logic read_request,
  input  logic [1:0] read_index,
  output logic read_done,
  input  logic clk,
  input  logic rst,
  input  logic [3:0][31:0] count,
  output logic [3:0] clear,
  output logic [31:0] snapshot
);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_LOAD,
    READ_REQUEST,
    READ_RETURN
  } read_state_t;

  read_state_t state_q;
  logic request_q;
  logic [1:0] select_q;
  logic ack_q;
  logic ack_sync;
  logic launch;

  // apb side
  hlu_sync u_ack_sync (
    .clk(pclk),
    .d(ack_q),
    .q(ack_sync)
  );

  assign launch = (state_q == READ_IDLE) & read_request & ~core_down & ~ack_sync & ~prst;

  always_ff @(posedge pclk) begin
    if (prst) begin
      state_q <= READ_IDLE;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        READ_IDLE: begin
          if (launch) begin
            state_q <= READ_LOAD;
          end
        end
        READ_LOAD: begin
          if (core_down) begin
            state_q <= READ_IDLE;
          end else begin
            request_q <= 1'b1;
            state_q <= READ_REQUEST;
          end
        end
        READ_REQUEST: begin
          if (core_down | ack_sync) begin
            request_q <= 1'b0;
            state_q <= READ_RETURN;
          end
        end
        default: begin
          if (!ack_sync) begin
            state_q <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // select is held data, loaded only while request and ack are both low
  always_ff @(posedge pclk) begin
    if (launch) begin
      select_q <= read_index;
    end
  end

  assign read_done = (state_q == READ_REQUEST) & ack_sync & ~core_down;

  // core side
  logic request_sync;
  logic seen_low_q;
  logic capture;

  hlu_sync u_request_sync (
    .clk(clk),
    .d(request_q),
    .q(request_sync)
  );

  // a request still high from before a core reset is ignored until it falls
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_low_q <= 1'b0;
    end else if (!request_sync) begin
      seen_low_q <= 1'b1;
    end
  end

  assign capture = request_sync & seen_low_q & ~ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
    end else if (capture) begin
      ack_q <= 1'b1;
    end else if (!request_sync) begin
      ack_q <= 1'b0;
    end
  end

  // no reset, so that the apb side never samples it while it changes
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= count[select_q];
    end
  end

  always_comb begin
    clear = '0;
    clear[select_q] = capture;
  end

endmodule
