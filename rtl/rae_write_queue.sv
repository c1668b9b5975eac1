// =============================================================================
// rae_write_queue.sv : write-through queue with same-word merge
// =============================================================================

module rae_write_queue
  import rae_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // write from the write-back stage
  input  logic                                  push,
  input  logic [WORD_ADDR_BITS-1:0]             address,
  input  logic [WORD_BITS-1:0]                  data,

  // new write for the tracker
  output logic                                  tracker_push,

  // write-through port
  output logic                                  wr_valid,
  input  logic                                  wr_ready,
  output logic [WORD_ADDR_BITS-1:0]             wr_addr,
  output logic [WORD_BITS-1:0]                  wr_data,

  output logic [$clog2(WRITE_QUEUE_DEPTH+2)-1:0] occupancy
);

  localparam int ENTRY_WIDTH = WORD_ADDR_BITS + WORD_BITS;
  localparam int COUNT_BITS  = $clog2(WRITE_QUEUE_DEPTH + 1);

  logic [ENTRY_WIDTH-1:0]    head;
  logic [ENTRY_WIDTH-1:0]    unused_last;
  logic [COUNT_BITS-1:0]     count;
  logic                      empty;
  logic                      pop;
  logic                      merge;
  logic                      merge_head;
  logic [WORD_ADDR_BITS-1:0] last_address;
  logic                      output_clk;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  // A write merges into the last queued write of the same word, also when that
  // write leaves for the output register in this cycle, which then takes the
  // merged data. The merge is thereby kept clear of wr_ready, which arrives
  // late and would otherwise reach the tracker.
  assign pop          = !empty && (!wr_valid || wr_ready);
  assign merge        = push && !empty && last_address == address;
  assign merge_head   = merge && count == COUNT_BITS'(1);
  assign tracker_push = push && !merge;

  always_ff @(posedge clk) begin
    if (tracker_push) begin
      last_address <= address;
    end
  end

  rae_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (WRITE_QUEUE_DEPTH),
    .GATED (1'b1)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (tracker_push),
    .replace_last (merge),
    .push_data    ({address, data}),
    .pop          (pop),
    .head_data    (head),
    .last_data    (unused_last),
    .count        (count),
    .empty        (empty)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (pop) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  rae_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    wr_addr <= head[ENTRY_WIDTH-1:WORD_BITS];
    wr_data <= merge_head ? data : head[WORD_BITS-1:0];
  end

  assign occupancy = ($clog2(WRITE_QUEUE_DEPTH+2))'(count) + ($clog2(WRITE_QUEUE_DEPTH+2))'(wr_valid);

endmodule
