// =============================================================================
// rae_invalidate.sv : invalidation sequencer
// =============================================================================

module rae_invalidate
  import rae_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // invalidation port, registered at the slice edge
  input  logic                          inv_valid,
  input  logic [LINE_BITS-1:0]          inv_line,
  output logic                          inv_ready,

  // lines whose write failed
  input  logic                          error_pending,
  input  logic [LINE_BITS-1:0]          error_line,
  input  logic [TRACKER_INDEX_BITS-1:0] error_index,
  output logic                          error_clear,
  output logic [TRACKER_INDEX_BITS-1:0] error_clear_index,

  // pipeline
  input  logic                          front_empty,
  output logic                          hold,
  output logic                          issue,
  output logic [LINE_BITS-1:0]          line,
  input  logic                          apply,

  output logic                          busy
);

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_DRAIN  = 3'd1;
  localparam logic [2:0] STATE_APPLY  = 3'd2;
  localparam logic [2:0] STATE_ACK    = 3'd3;
  localparam logic [2:0] STATE_SETTLE = 3'd4;

  logic [2:0] state;
  logic       from_port;

  assign issue             = (state == STATE_DRAIN) && front_empty;
  assign error_clear       = (state == STATE_APPLY) && apply && !from_port;
  assign busy              = (state != STATE_IDLE);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // The port valid stays high through the ready pulse and the cycle after it,
  // so it is not sampled again until the settle cycle has passed.
  // hold is a register of its own (high in DRAIN and APPLY), because it
  // selects the line CAM input and fans out widely.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      from_port <= 1'b0;
      inv_ready <= 1'b0;
      hold      <= 1'b0;
    end else begin
      inv_ready <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (inv_valid) begin
            state     <= STATE_DRAIN;
            from_port <= 1'b1;
            hold      <= 1'b1;
          end else if (error_pending) begin
            state     <= STATE_DRAIN;
            from_port <= 1'b0;
            hold      <= 1'b1;
          end
        end
        STATE_DRAIN: begin
          if (front_empty) begin
            state <= STATE_APPLY;
          end
        end
        STATE_APPLY: begin
          hold <= 1'b0;
          if (from_port) begin
            state     <= STATE_ACK;
            inv_ready <= 1'b1;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_ACK: begin
          state <= STATE_SETTLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      line              <= inv_valid ? inv_line : error_line;
      error_clear_index <= error_index;
    end
  end

endmodule
