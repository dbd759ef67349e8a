module hlu_update_port
  import hlu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 upd_valid,
  input  logic                 upd_clear,
  input  logic [BANK_W-1:0]    upd_bank,
  input  logic [ROW_W-1:0]     upd_row,
  input  logic [WAY_W-1:0]     upd_way,
  input  logic [KEY_W-1:0]     upd_key,
  input  logic [ACTION_W-1:0]  upd_action,
  input  logic                 update_en,
  input  logic                 cfg_ready,
  input  logic                 sweep_done,
  input  logic                 inject_arm,
  output logic                 upd_ready,
  output logic [NUM_BANKS-1:0] reserved,
  output logic [NUM_BANKS-1:0] bank_open,
  output logic [2:0]           update_op,
  output logic [ROW_W-1:0]     update_row,
  output logic [WAY_W-1:0]     wr_way,
  output logic [KEY_W-1:0]     wr_key,
  output logic [ACTION_W-1:0]  wr_action,
  output logic                 wr_inject,
  output logic                 update_idle
);

  typedef enum logic [1:0] {
    UPDATE_IDLE,
    UPDATE_FIRST,
    UPDATE_SECOND
  } update_state_t;

  update_state_t state;
  update_state_t state_next;
  logic          handshake;
  logic          clear;
  logic          inject_pending;
  logic          buffer_clk;

  assign handshake = upd_valid && upd_ready;

  // write: value read then write, two cycles; clear: one cycle
  always_comb begin
    state_next = state;
    case (state)
      UPDATE_IDLE: begin
        if (handshake) begin
          state_next = UPDATE_FIRST;
        end
      end
      UPDATE_FIRST: begin
        state_next = clear ? UPDATE_IDLE : UPDATE_SECOND;
      end
      default: begin
        state_next = UPDATE_IDLE;
      end
    endcase
  end

  // ready only from the edge after the last op, so the bank serves lookups in between
  // bank_open is the complement of reserved, kept in its own flops for the arbitration loop
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= UPDATE_IDLE;
      upd_ready <= 1'b0;
      reserved <= '0;
      bank_open <= '1;
      update_idle <= 1'b0;
    end else begin
      state <= state_next;
      upd_ready <= state_next == UPDATE_IDLE && update_en && cfg_ready && sweep_done;
      if (handshake) begin
        reserved <= NUM_BANKS'(1) << upd_bank;
        bank_open <= ~(NUM_BANKS'(1) << upd_bank);
      end else if (state_next == UPDATE_IDLE) begin
        reserved <= '0;
        bank_open <= '1;
      end
      update_idle <= state == UPDATE_IDLE && !handshake;
    end
  end

  assign update_op = state == UPDATE_SECOND ? OP_WRITE : clear ? OP_CLEAR : OP_VALUE_READ;

  // the buffer is the write bus, held for the whole update
  hlu_icg u_buffer_icg (
    .clk     (clk),
    .en      (handshake),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      clear <= 1'b0;
      wr_way <= '0;
      wr_inject <= 1'b0;
    end else begin
      clear <= upd_clear;
      wr_way <= upd_way;
      wr_inject <= inject_pending && !upd_clear;
    end
  end

  always_ff @(posedge buffer_clk) begin
    update_row <= upd_row;
    wr_key <= upd_key;
    wr_action <= upd_action;
  end

  // parity injection applies to the next write
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_pending <= 1'b0;
    end else if (inject_arm) begin
      inject_pending <= 1'b1;
    end else if (handshake && !upd_clear) begin
      inject_pending <= 1'b0;
    end
  end

endmodule
