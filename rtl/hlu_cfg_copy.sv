module hlu_cfg_copy (
  input  logic pclk,
  input  logic prst,
  input  logic scan_en,
  input  logic core_down,
  input  logic write_cfg,
  input  logic arm_set,
  input  logic [2:0] ctrl,
  input  logic [15:0] seed_a,
  input  logic [15:0] seed_b,
  output logic copied,
  input  logic clk,
  input  logic rst,
  output logic capture,
  output logic need_cfg,
  output logic [2:0] hold_ctrl,
  output logic hold_arm,
  output logic [15:0] hold_seed_a,
  output logic [15:0] hold_seed_b
);

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_LOAD,
    COPY_REQUEST,
    COPY_RETURN
  } copy_state_t;

  copy_state_t state_q;
  logic request_q;
  logic dirty_q;
  logic arm_pending_q;
  logic ack_q;
  logic need_q;
  logic ack_sync;
  logic need_sync;
  logic load;

  // apb side
  hlu_sync u_ack_sync (
    .clk(pclk),
    .d(ack_q),
    .q(ack_sync)
  );

  hlu_sync u_need_sync (
    .clk(pclk),
    .d(need_q),
    .q(need_sync)
  );

  assign load = (state_q == COPY_IDLE) & (dirty_q | need_sync) & ~core_down & ~ack_sync & ~prst;

  always_ff @(posedge pclk) begin
    if (prst) begin
      state_q <= COPY_IDLE;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        COPY_IDLE: begin
          if (load) begin
            state_q <= COPY_LOAD;
          end
        end
        COPY_LOAD: begin
          if (core_down) begin
            state_q <= COPY_IDLE;
          end else begin
            request_q <= 1'b1;
            state_q <= COPY_REQUEST;
          end
        end
        COPY_REQUEST: begin
          if (core_down | ack_sync) begin
            request_q <= 1'b0;
            state_q <= COPY_RETURN;
          end
        end
        default: begin
          if (!ack_sync) begin
            state_q <= COPY_IDLE;
          end
        end
      endcase
    end
  end

  // an apb reset asks for a copy, so the core takes the reset values
  always_ff @(posedge pclk) begin
    if (prst) begin
      dirty_q <= 1'b1;
    end else begin
      dirty_q <= write_cfg | (dirty_q & ~load);
    end
  end

  // injection arm
  // An arming write counts only while the core is seen out of reset, because a core reset clears the core's own
  // pending injection. A second arming write before the load merges with the first.
  always_ff @(posedge pclk) begin
    if (prst | core_down) begin
      arm_pending_q <= 1'b0;
    end else begin
      arm_pending_q <= arm_set | (arm_pending_q & ~load);
    end
  end

  assign copied = (state_q == COPY_IDLE) & ~dirty_q & ~need_sync;

  // holding register, written only while request and ack are both low
  logic hold_clk;

  hlu_icg u_hold_icg (
    .clk(pclk),
    .en(load),
    .rst(1'b0),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_ctrl <= ctrl;
    hold_seed_a <= seed_a;
    hold_seed_b <= seed_b;
  end

  // The arm field takes the pending arm at every load, so only the copy that follows an arming write carries it.
  // A core reset seen here or an apb reset drops it. Either clear comes before the request rises or at least a pclk
  // period after, and the core takes the field within a few clk cycles, so it never changes under a capture.
  logic hold_arm_q;

  always_ff @(posedge pclk) begin
    if (prst | core_down) begin
      hold_arm_q <= 1'b0;
    end else if (load) begin
      hold_arm_q <= arm_pending_q;
    end
  end

  assign hold_arm = hold_arm_q;

  // core side
  logic request_sync;
  logic seen_low_q;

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

  always_ff @(posedge clk) begin
    if (rst) begin
      need_q <= 1'b1;
    end else if (capture) begin
      need_q <= 1'b0;
    end
  end

  assign need_cfg = need_q;

endmodule
