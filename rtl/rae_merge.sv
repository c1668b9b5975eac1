// =============================================================================
// rae_merge.sv : round-robin merge of the response streams
// =============================================================================

module rae_merge
  import rae_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [SLICES-1:0]                      slice_rsp_valid,
  output logic [SLICES-1:0]                      slice_rsp_ready,
  input  logic [SLICES-1:0][RSP_BITS-1:0]        slice_rsp_data,
  output logic [SLICES-1:0]                      response_pop,

  input  logic                                   own_valid,
  output logic                                   own_ready,
  input  logic [RSP_RECORD_BITS-1:0]             own_data,

  output logic                                   rsp_valid,
  input  logic                                   rsp_ready,
  output logic [RSP_BITS-1:0]                    rsp_data
);

  // Streams 0 to 5 are the slices, stream 6 is the top's own
  localparam int STREAMS = SLICES + 1;
  localparam int OWN     = SLICES;
  localparam int SOURCES = COLUMNS + 1;

  // ---------------------------------------------------------------------------
  // Merger input registers, two per stream
  // ---------------------------------------------------------------------------
  logic [STREAMS-1:0]                      in_valid;
  logic [STREAMS-1:0][RSP_RECORD_BITS-1:0] in_data;
  logic [STREAMS-1:0]                      head_valid_q;
  logic [STREAMS-1:0][RSP_RECORD_BITS-1:0] head_q;
  logic [STREAMS-1:0]                      skid_valid_q;
  logic [STREAMS-1:0]                      ready_q;
  logic [STREAMS-1:0]                      pop;
  logic [STREAMS-1:0]                      head_free;
  logic [STREAMS-1:0]                      skid_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      in_valid[s] = slice_rsp_valid[s];
      in_data[s]  = slice_rsp_data[s][RSP_RECORD_BITS-1:0];
    end
    in_valid[OWN] = own_valid;
    in_data[OWN]  = own_data;
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      head_free[s] = !head_valid_q[s] | pop[s];
      skid_next[s] = !head_free[s] & (skid_valid_q[s] | (in_valid[s] & ready_q[s]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= '0;
      skid_valid_q <= '0;
      ready_q      <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (head_free[s]) begin
          head_valid_q[s] <= skid_valid_q[s] | (in_valid[s] & ready_q[s]);
        end
      end
      skid_valid_q <= skid_next;
      ready_q      <= ~skid_next;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream
    logic                       head_clk;
    logic                       skid_clk;
    logic [RSP_RECORD_BITS-1:0] head;
    logic [RSP_RECORD_BITS-1:0] skid;

    rae_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_free[s] & (skid_valid_q[s] | (in_valid[s] & ready_q[s]))),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    rae_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (!head_free[s] & in_valid[s] & ready_q[s]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= skid_valid_q[s] ? skid : in_data[s];
    end

    always_ff @(posedge skid_clk) begin
      skid <= in_data[s];
    end

    assign head_q[s] = head;
  end

  assign slice_rsp_ready = ready_q[SLICES-1:0];
  assign own_ready       = ready_q[OWN];
  assign response_pop    = pop[SLICES-1:0];

  // ---------------------------------------------------------------------------
  // Column merge
  // ---------------------------------------------------------------------------
  // Each column alternates between its near slice (c) and far slice (c + 3)
  // before its stream crosses the spine to the centre.
  logic [COLUMNS-1:0]                      far_turn_q;
  logic [COLUMNS-1:0]                      column_far;
  logic [SOURCES-1:0]                      source_valid;
  logic [SOURCES-1:0][RSP_RECORD_BITS-1:0] source_data;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_far[c]   = head_valid_q[c+COLUMNS] & (!head_valid_q[c] | far_turn_q[c]);
      source_valid[c] = head_valid_q[c] | head_valid_q[c+COLUMNS];
      source_data[c]  = column_far[c] ? head_q[c+COLUMNS] : head_q[c];
    end
    source_valid[COLUMNS] = head_valid_q[OWN];
    source_data[COLUMNS]  = head_q[OWN];
  end

  // ---------------------------------------------------------------------------
  // Round robin at the centre
  // ---------------------------------------------------------------------------
  logic [SOURCES-1:0] last_q;
  logic [SOURCES-1:0] higher;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] grant;
  logic               out_space;
  logic               merged_valid;
  logic [RSP_RECORD_BITS-1:0] merged_data;

  always_comb begin
    higher     = source_valid & ~(last_q | (last_q - 1'b1));
    candidates = (higher != '0) ? higher : source_valid;
    grant      = out_space ? (candidates & (~candidates + 1'b1)) : '0;
  end

  always_comb begin
    merged_data = '0;
    for (int r = 0; r < SOURCES; r++) begin
      merged_data = merged_data | (source_data[r] & {RSP_RECORD_BITS{grant[r]}});
    end
  end

  assign merged_valid = |grant;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      pop[c]         = grant[c] & !column_far[c];
      pop[c+COLUMNS] = grant[c] & column_far[c];
    end
    pop[OWN] = grant[COLUMNS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q     <= '0;
      far_turn_q <= '0;
    end else begin
      if (merged_valid) begin
        last_q <= grant;
      end
      for (int c = 0; c < COLUMNS; c++) begin
        if (grant[c]) begin
          far_turn_q[c] <= !column_far[c];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response output register and skid
  // ---------------------------------------------------------------------------
  logic                       out_valid_q;
  logic [RSP_RECORD_BITS-1:0] out_q;
  logic                       out_skid_valid_q;
  logic [RSP_RECORD_BITS-1:0] out_skid_q;
  logic                       out_free;
  logic                       out_clk;
  logic                       out_skid_clk;

  assign out_free  = !out_valid_q | rsp_ready;
  assign out_space = !out_skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q      <= 1'b0;
      out_skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= out_skid_valid_q | merged_valid;
      end
      out_skid_valid_q <= !out_free & (out_skid_valid_q | merged_valid);
    end
  end

  rae_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free & (out_skid_valid_q | merged_valid)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  rae_clock_gate u_out_skid_gate (
    .clk         (clk),
    .enable      (!out_free & merged_valid),
    .test_enable (scan_en),
    .gated_clk   (out_skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= out_skid_valid_q ? out_skid_q : merged_data;
  end

  always_ff @(posedge out_skid_clk) begin
    out_skid_q <= merged_data;
  end

  assign rsp_valid = out_valid_q;
  assign rsp_data  = {{(RSP_BITS-RSP_RECORD_BITS){1'b0}}, out_q};

endmodule
