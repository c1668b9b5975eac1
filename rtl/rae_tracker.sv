// =============================================================================
// rae_tracker.sv : write tracker line table and issue-order index
// =============================================================================

module rae_tracker
  import rae_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // write entering the write-through queue
  input  logic                          push,
  input  logic [LINE_BITS-1:0]          push_line,

  // write response
  input  logic                          pop,
  input  logic                          pop_error,

  // line read check
  input  logic [LINE_BITS-1:0]          query_line,
  output logic                          query_hit,

  // lines whose write failed
  output logic                          error_pending,
  output logic [LINE_BITS-1:0]          error_line,
  output logic [TRACKER_INDEX_BITS-1:0] error_index,
  input  logic                          error_clear,
  input  logic [TRACKER_INDEX_BITS-1:0] error_clear_index,

  input  logic [2:0]                    writes_in_flight,
  output logic                          room,
  output logic                          busy
);

  localparam int LB = TRACKER_INDEX_BITS;
  localparam int CB = TRACKER_COUNT_BITS;

  function automatic logic [LB-1:0] index_of(input logic [TRACKER_LINES-1:0] onehot);
    logic [LB-1:0] index;
    index = '0;
    for (int i = 0; i < TRACKER_LINES; i++) begin
      index = index | ({LB{onehot[i]}} & LB'(i));
    end
    return index;
  endfunction

  logic [TRACKER_LINES-1:0] line_valid;
  logic [TRACKER_LINES-1:0] line_error;
  logic [LINE_BITS-1:0]     line_address [TRACKER_LINES];
  logic [CB-1:0]            line_count [TRACKER_LINES];

  // ---------------------------------------------------------------------------
  // Push lookup
  // ---------------------------------------------------------------------------
  logic [TRACKER_LINES-1:0] push_match;
  logic [TRACKER_LINES-1:0] free_line;
  logic [TRACKER_LINES-1:0] allocate;
  logic [LB-1:0]            push_index;
  logic [TRACKER_LINES-1:0] push_line_select;
  logic [TRACKER_LINES-1:0] query_match;

  always_comb begin
    for (int i = 0; i < TRACKER_LINES; i++) begin
      push_match[i]  = line_valid[i] && line_address[i] == push_line;
      query_match[i] = line_valid[i] && line_address[i] == query_line;
    end
  end

  assign free_line  = ~line_valid & (line_valid + 1'b1);
  assign allocate   = free_line & {TRACKER_LINES{push && !(|push_match)}};
  assign push_index = (|push_match) ? index_of(push_match) : index_of(free_line);
  assign push_line_select = push_match | allocate;
  assign query_hit  = |query_match;

  // ---------------------------------------------------------------------------
  // Issue-order index of every tracked write
  // ---------------------------------------------------------------------------
  logic [LB-1:0] pop_index;
  logic [CB-1:0] index_count;
  logic          index_empty;
  logic          pop_effective;
  logic [LB-1:0] unused_last_index;

  rae_fifo #(
    .WIDTH (LB),
    .DEPTH (TRACKER_DEPTH),
    .GATED (1'b0)
  ) u_index (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .replace_last (1'b0),
    .push_data    (push_index),
    .pop          (pop_effective),
    .head_data    (pop_index),
    .last_data    (unused_last_index),
    .count        (index_count),
    .empty        (index_empty)
  );

  assign pop_effective = pop && !index_empty;

  // The count of the answered line drops one cycle after the write response,
  // so the index queue read is kept apart from the line counters.
  logic [TRACKER_LINES-1:0] answered_q;
  logic                     answered_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered_q <= '0;
    end else begin
      for (int i = 0; i < TRACKER_LINES; i++) begin
        answered_q[i] <= pop_effective && pop_index == LB'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    answered_error_q <= pop_error;
  end

  // ---------------------------------------------------------------------------
  // Line table
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < TRACKER_LINES; i++) begin : gen_line
    logic          increment;
    logic          decrement;
    logic          clear;
    logic [CB-1:0] count_next;
    logic          error_next;

    assign increment  = push && push_line_select[i];
    assign decrement  = answered_q[i];
    assign clear      = error_clear && error_clear_index == LB'(i);
    logic [CB-1:0] count_kept;
    logic [CB-1:0] count_raised;

    // The push arrives late, so both counts are formed ahead of it.
    assign count_kept   = line_count[i] - CB'(decrement);
    assign count_raised = line_count[i] + CB'(!decrement);
    assign count_next   = increment ? count_raised : count_kept;
    assign error_next   = (line_error[i] || (decrement && answered_error_q)) && !clear;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_valid[i] <= 1'b0;
        line_error[i] <= 1'b0;
        line_count[i] <= '0;
      end else begin
        line_valid[i] <= increment || (count_kept != '0) || error_next;
        line_error[i] <= error_next;
        line_count[i] <= count_next;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[i]) begin
        line_address[i] <= push_line;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Failed writes
  // ---------------------------------------------------------------------------
  logic [TRACKER_LINES-1:0] first_error;

  assign first_error   = line_error & (~line_error + 1'b1);
  assign error_pending = |line_error;
  assign error_index   = index_of(first_error);

  always_comb begin
    error_line = '0;
    for (int i = 0; i < TRACKER_LINES; i++) begin
      error_line = error_line | ({LINE_BITS{first_error[i]}} & line_address[i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Room for writes already in the pipeline
  // ---------------------------------------------------------------------------
  logic [LB:0] free_lines;

  always_comb begin
    free_lines = '0;
    for (int i = 0; i < TRACKER_LINES; i++) begin
      free_lines = free_lines + (LB+1)'(!line_valid[i]);
    end
  end

  assign room = (free_lines >= (LB+1)'(writes_in_flight) + (LB+1)'(ISSUE_RESERVE))
             && (index_count + CB'(writes_in_flight) + CB'(ISSUE_RESERVE) <= CB'(TRACKER_DEPTH));
  assign busy = |line_valid;

endmodule
