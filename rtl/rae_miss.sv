// =============================================================================
// rae_miss.sv : line reads, write-through and write tracking
// =============================================================================

module rae_miss
  import rae_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // read requests from the table
  input  logic [IOT_DEPTH-1:0]          read_wanted,
  input  logic [LINE_BITS-1:0]          entry_line [IOT_DEPTH],
  output logic [IOT_DEPTH-1:0]          read_pick,
  output logic                          read_retry,
  output logic [ENTRY_INDEX_BITS-1:0]   read_retry_entry,

  // line read port
  output logic                          rd_valid,
  input  logic                          rd_ready,
  output logic [LINE_BITS-1:0]          rd_line,
  output logic [ENTRY_BITS-1:0]         rd_tag,

  // write from the write-back stage
  input  logic                          write_push,
  input  logic [WORD_ADDR_BITS-1:0]     write_address,
  input  logic [WORD_BITS-1:0]          write_data,

  // write-through port
  output logic                          wr_valid,
  input  logic                          wr_ready,
  output logic [WORD_ADDR_BITS-1:0]     wr_addr,
  output logic [WORD_BITS-1:0]          wr_data,

  // write response, registered at the slice edge
  input  logic                          wrsp_valid,
  input  logic                          wrsp_error,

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

  localparam int IB = ENTRY_INDEX_BITS;
  localparam int OB = $clog2(WRITE_QUEUE_DEPTH + 2);

  // ---------------------------------------------------------------------------
  // Read pick
  // ---------------------------------------------------------------------------
  logic                 check_valid;
  logic [IB-1:0]        check_entry;
  logic [LINE_BITS-1:0] check_line;
  logic                 pick_any;

  assign pick_any = |read_wanted;

  rae_arbiter #(
    .N (IOT_DEPTH)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_wanted),
    .advance (pick_any),
    .grant   (read_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      check_entry <= '0;
      check_line  <= '0;
      for (int e = 0; e < IOT_DEPTH; e++) begin
        if (read_pick[e]) begin
          check_entry <= IB'(e);
          check_line  <= entry_line[e];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check against tracked writes
  // ---------------------------------------------------------------------------
  // A read waits while any write to its line is queued or unanswered. It goes
  // back to the table and is picked again, so other reads pass it meanwhile.
  logic tracked;
  logic entering;
  logic blocked;
  logic read_load;
  logic read_clk;

  assign entering         = write_push && write_address[WORD_ADDR_BITS-1:WORD_INDEX_BITS] == check_line;
  assign blocked          = tracked || entering || (rd_valid && !rd_ready);
  assign read_load        = check_valid && !blocked;
  assign read_retry       = check_valid && blocked;
  assign read_retry_entry = check_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (read_load) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  rae_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_line <= check_line;
    rd_tag  <= ENTRY_BITS'(check_entry);
  end

  // ---------------------------------------------------------------------------
  // Write-through queue
  // ---------------------------------------------------------------------------
  logic          tracker_push;
  logic [OB-1:0] queue_occupancy;
  logic          tracker_room;
  logic          tracker_busy;

  rae_write_queue u_write_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (write_push),
    .address      (write_address),
    .data         (write_data),
    .tracker_push (tracker_push),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .occupancy    (queue_occupancy)
  );

  rae_tracker u_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .push              (tracker_push),
    .push_line         (write_address[WORD_ADDR_BITS-1:WORD_INDEX_BITS]),
    .pop               (wrsp_valid),
    .pop_error         (wrsp_error),
    .query_line        (check_line),
    .query_hit         (tracked),
    .error_pending     (error_pending),
    .error_line        (error_line),
    .error_index       (error_index),
    .error_clear       (error_clear),
    .error_clear_index (error_clear_index),
    .writes_in_flight  (writes_in_flight),
    .room              (tracker_room),
    .busy              (tracker_busy)
  );

  assign room = tracker_room
             && (6'(queue_occupancy) + 6'(writes_in_flight) + 6'(ISSUE_RESERVE) <= 6'(WRITE_QUEUE_DEPTH + 1));
  assign busy = check_valid || rd_valid || wr_valid || (queue_occupancy != '0) || tracker_busy;

endmodule
