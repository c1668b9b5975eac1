// =============================================================================
// rae_axi.sv : AXI4 master, fill and write response routing, invalidations
// =============================================================================

module rae_axi
  import rae_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [3:0]                            axi_cache,
  input  logic [2:0]                            axi_prot,
  input  logic [3:0]                            axi_qos,
  output logic                                  write_error,
  output logic                                  read_error,

  input  logic [SLICES-1:0]                     slice_rd_valid,
  output logic [SLICES-1:0]                     slice_rd_ready,
  input  logic [SLICES-1:0][LINE_BITS-1:0]      slice_rd_line,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]     slice_rd_tag,

  output logic [SLICES-1:0]                     slice_fill_valid,
  output logic [SLICES-1:0][ENTRY_BITS-1:0]     slice_fill_tag,
  output logic [SLICES-1:0]                     slice_fill_error,
  output logic [SLICES-1:0][LINE_DATA_BITS-1:0] slice_fill_data,

  input  logic [SLICES-1:0]                     slice_wr_valid,
  output logic [SLICES-1:0]                     slice_wr_ready,
  input  logic [SLICES-1:0][WORD_ADDR_BITS-1:0] slice_wr_addr,
  input  logic [SLICES-1:0][63:0]               slice_wr_data,

  output logic [SLICES-1:0]                     slice_wrsp_valid,
  output logic [SLICES-1:0]                     slice_wrsp_error,

  output logic [SLICES-1:0]                     slice_inv_valid,
  input  logic [SLICES-1:0]                     slice_inv_ready,
  output logic [SLICES-1:0][LINE_BITS-1:0]      slice_inv_line,

  output logic                                  axi_awvalid,
  input  logic                                  axi_awready,
  output logic [AXI_ID_BITS-1:0]                axi_awid,
  output logic [ADDR_BITS-1:0]                  axi_awaddr,
  output logic [7:0]                            axi_awlen,
  output logic [2:0]                            axi_awsize,
  output logic [1:0]                            axi_awburst,
  output logic                                  axi_awlock,
  output logic [3:0]                            axi_awcache,
  output logic [2:0]                            axi_awprot,
  output logic [3:0]                            axi_awqos,

  output logic                                  axi_wvalid,
  input  logic                                  axi_wready,
  output logic [LINE_DATA_BITS-1:0]             axi_wdata,
  output logic [LINE_DATA_BITS/8-1:0]           axi_wstrb,
  output logic                                  axi_wlast,

  input  logic                                  axi_bvalid,
  output logic                                  axi_bready,
  input  logic [AXI_ID_BITS-1:0]                axi_bid,
  input  logic [1:0]                            axi_bresp,

  output logic                                  axi_arvalid,
  input  logic                                  axi_arready,
  output logic [AXI_ID_BITS-1:0]                axi_arid,
  output logic [ADDR_BITS-1:0]                  axi_araddr,
  output logic [7:0]                            axi_arlen,
  output logic [2:0]                            axi_arsize,
  output logic [1:0]                            axi_arburst,
  output logic                                  axi_arlock,
  output logic [3:0]                            axi_arcache,
  output logic [2:0]                            axi_arprot,
  output logic [3:0]                            axi_arqos,

  input  logic                                  axi_rvalid,
  output logic                                  axi_rready,
  input  logic [AXI_ID_BITS-1:0]                axi_rid,
  input  logic [LINE_DATA_BITS-1:0]             axi_rdata,
  input  logic [1:0]                            axi_rresp,

  input  logic                                  inv_valid,
  output logic                                  inv_ready,
  input  logic [ADDR_BITS-1:0]                  inv_addr
);

  // Read entry {slice, IOT entry, line} and write entry {slice, data, word address}
  localparam int RD_IN_BITS  = ENTRY_BITS + LINE_BITS;
  localparam int RD_BITS     = SLICE_BITS + RD_IN_BITS;
  localparam int WR_IN_BITS  = 64 + WORD_ADDR_BITS;
  localparam int WR_BITS     = SLICE_BITS + WR_IN_BITS;
  localparam int LANES       = LINE_DATA_BITS / 64;
  localparam int LANE_BITS   = 3;
  localparam int W_BITS      = LANE_BITS + 64;

  // ---------------------------------------------------------------------------
  // Attribute and handshake registers at the pins
  // ---------------------------------------------------------------------------
  logic [3:0] ar_cache_q;
  logic [2:0] ar_prot_q;
  logic [3:0] ar_qos_q;
  logic [3:0] aw_cache_q;
  logic [2:0] aw_prot_q;
  logic [3:0] aw_qos_q;
  logic       rready_q;
  logic       bready_q;

  always_ff @(posedge clk) begin
    ar_cache_q <= axi_cache;
    ar_prot_q  <= axi_prot;
    ar_qos_q   <= axi_qos;
    aw_cache_q <= axi_cache;
    aw_prot_q  <= axi_prot;
    aw_qos_q   <= axi_qos;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      bready_q <= 1'b1;
    end
  end

  assign axi_rready = rready_q;
  assign axi_bready = bready_q;

  // ===========================================================================
  // Line reads
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Read input registers, two per slice
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                 rd_accept;
  logic [SLICES-1:0]                 rd_head_valid_q;
  logic [SLICES-1:0][RD_IN_BITS-1:0] rd_head_q;
  logic [SLICES-1:0]                 rd_skid_valid_q;
  logic [SLICES-1:0][RD_IN_BITS-1:0] rd_skid_q;
  logic [SLICES-1:0]                 rd_ready_q;
  logic [SLICES-1:0]                 rd_pop;
  logic [SLICES-1:0]                 rd_head_free;
  logic [SLICES-1:0]                 rd_skid_next;
  logic [SLICES-1:0][RD_IN_BITS-1:0] rd_in;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      rd_in[s]        = {slice_rd_tag[s], slice_rd_line[s]};
      rd_accept[s]    = slice_rd_valid[s] & rd_ready_q[s];
      rd_head_free[s] = !rd_head_valid_q[s] | rd_pop[s];
      rd_skid_next[s] = !rd_head_free[s] & (rd_skid_valid_q[s] | rd_accept[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_head_valid_q <= '0;
      rd_skid_valid_q <= '0;
      rd_ready_q      <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (rd_head_free[s]) begin
          rd_head_valid_q[s] <= rd_skid_valid_q[s] | rd_accept[s];
        end
      end
      rd_skid_valid_q <= rd_skid_next;
      rd_ready_q      <= ~rd_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (rd_head_free[s]) begin
        rd_head_q[s] <= rd_skid_valid_q[s] ? rd_skid_q[s] : rd_in[s];
      end
      if (!rd_skid_valid_q[s]) begin
        rd_skid_q[s] <= rd_in[s];
      end
    end
  end

  assign slice_rd_ready = rd_ready_q;

  // ---------------------------------------------------------------------------
  // Read column merge and column registers at the read port
  // ---------------------------------------------------------------------------
  logic [COLUMNS-1:0]              rd_far_turn_q;
  logic [COLUMNS-1:0]              rd_far;
  logic [COLUMNS-1:0]              rd_send;
  logic [COLUMNS-1:0][RD_BITS-1:0] rd_column_in;
  logic [COLUMNS-1:0]              rd_column_valid_q;
  logic [COLUMNS-1:0][RD_BITS-1:0] rd_column_q;
  logic [COLUMNS-1:0]              rd_column_skid_valid_q;
  logic [COLUMNS-1:0][RD_BITS-1:0] rd_column_skid_q;
  logic [COLUMNS-1:0]              rd_column_ready_q;
  logic [COLUMNS-1:0]              rd_column_free;
  logic [COLUMNS-1:0]              rd_column_skid_next;
  logic [COLUMNS-1:0]              rd_grant;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      rd_far[c]       = rd_head_valid_q[c+COLUMNS] & (!rd_head_valid_q[c] | rd_far_turn_q[c]);
      rd_send[c]      = (rd_head_valid_q[c] | rd_head_valid_q[c+COLUMNS]) & rd_column_ready_q[c];
      rd_column_in[c] = rd_far[c] ? {SLICE_BITS'(c + COLUMNS), rd_head_q[c+COLUMNS]} : {SLICE_BITS'(c), rd_head_q[c]};
      rd_pop[c]         = rd_send[c] & !rd_far[c];
      rd_pop[c+COLUMNS] = rd_send[c] & rd_far[c];
      rd_column_free[c]      = !rd_column_valid_q[c] | rd_grant[c];
      rd_column_skid_next[c] = !rd_column_free[c] & (rd_column_skid_valid_q[c] | rd_send[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_far_turn_q          <= '0;
      rd_column_valid_q      <= '0;
      rd_column_skid_valid_q <= '0;
      rd_column_ready_q      <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (rd_send[c]) begin
          rd_far_turn_q[c] <= !rd_far[c];
        end
        if (rd_column_free[c]) begin
          rd_column_valid_q[c] <= rd_column_skid_valid_q[c] | rd_send[c];
        end
      end
      rd_column_skid_valid_q <= rd_column_skid_next;
      rd_column_ready_q      <= ~rd_column_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (rd_column_free[c]) begin
        rd_column_q[c] <= rd_column_skid_valid_q[c] ? rd_column_skid_q[c] : rd_column_in[c];
      end
      if (!rd_column_skid_valid_q[c]) begin
        rd_column_skid_q[c] <= rd_column_in[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read round robin
  // ---------------------------------------------------------------------------
  logic [COLUMNS-1:0] rd_last_q;
  logic [COLUMNS-1:0] rd_higher;
  logic [COLUMNS-1:0] rd_candidates;
  logic               ar_space;
  logic               rd_merged_valid;
  logic [RD_BITS-1:0] rd_merged;

  always_comb begin
    rd_higher     = rd_column_valid_q & ~(rd_last_q | (rd_last_q - 1'b1));
    rd_candidates = (rd_higher != '0) ? rd_higher : rd_column_valid_q;
    rd_grant      = ar_space ? (rd_candidates & (~rd_candidates + 1'b1)) : '0;
  end

  always_comb begin
    rd_merged = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      rd_merged = rd_merged | (rd_column_q[c] & {RD_BITS{rd_grant[c]}});
    end
  end

  assign rd_merged_valid = |rd_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_last_q <= '0;
    end else if (rd_merged_valid) begin
      rd_last_q <= rd_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Read address register and skid
  // ---------------------------------------------------------------------------
  // The address register is loaded in groups, each with its own copy of the
  // valid register, so that the late axi_arready sees a small load.
  localparam int AXI_GROUPS    = 8;
  localparam int AR_GROUP_BITS = (RD_BITS + AXI_GROUPS - 1) / AXI_GROUPS;

  logic                  ar_valid_q;
  logic [RD_BITS-1:0]    ar_q;
  logic                  ar_skid_valid_q;
  logic [RD_BITS-1:0]    ar_skid_q;
  logic                  ar_free;
  logic [AXI_GROUPS-1:0] ar_valid_copy_q;
  logic [AXI_GROUPS-1:0] ar_group_free;
  logic [RD_BITS-1:0]    ar_next;

  assign ar_free  = !ar_valid_q | axi_arready;
  assign ar_space = !ar_skid_valid_q;
  assign ar_next  = ar_skid_valid_q ? ar_skid_q : rd_merged;

  always_comb begin
    for (int g = 0; g < AXI_GROUPS; g++) begin
      ar_group_free[g] = !ar_valid_copy_q[g] | axi_arready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q      <= 1'b0;
      ar_skid_valid_q <= 1'b0;
      ar_valid_copy_q <= '0;
    end else begin
      if (ar_free) begin
        ar_valid_q <= ar_skid_valid_q | rd_merged_valid;
      end
      ar_skid_valid_q <= !ar_free & (ar_skid_valid_q | rd_merged_valid);
      for (int g = 0; g < AXI_GROUPS; g++) begin
        if (ar_group_free[g]) begin
          ar_valid_copy_q[g] <= ar_skid_valid_q | rd_merged_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < RD_BITS; b++) begin
      if (ar_group_free[b / AR_GROUP_BITS]) begin
        ar_q[b] <= ar_next[b];
      end
    end
    if (!ar_skid_valid_q) begin
      ar_skid_q <= rd_merged;
    end
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_arid    = {ar_q[RD_BITS-1:LINE_BITS]};
  assign axi_araddr  = {ar_q[LINE_BITS-1:0], 6'd0};
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd6;
  assign axi_arburst = 2'b01;
  assign axi_arlock  = 1'b0;
  assign axi_arcache = ar_cache_q;
  assign axi_arprot  = ar_prot_q;
  assign axi_arqos   = ar_qos_q;

  // ---------------------------------------------------------------------------
  // Read data register and fill routing
  // ---------------------------------------------------------------------------
  logic                      r_valid_q;
  logic [AXI_ID_BITS-1:0]    r_id_q;
  logic                      r_error_q;
  logic [LINE_DATA_BITS-1:0] r_data_q;
  logic [SLICES-1:0]         fill_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= axi_rvalid & rready_q;
    end
  end

  always_ff @(posedge clk) begin
    r_id_q    <= axi_rid;
    r_error_q <= axi_rresp[1];
    r_data_q  <= axi_rdata;
  end

  assign read_error = r_valid_q & r_error_q;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      fill_select[s] = r_valid_q & (r_id_q[AXI_ID_BITS-1:ENTRY_BITS] == SLICE_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_fill_valid <= '0;
    end else begin
      slice_fill_valid <= fill_select;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_fill
    logic                      fill_clk;
    logic [ENTRY_BITS-1:0]     fill_tag;
    logic                      fill_error;
    logic [LINE_DATA_BITS-1:0] fill_data;

    rae_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_select[s]),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill_tag   <= r_id_q[ENTRY_BITS-1:0];
      fill_error <= r_error_q;
      fill_data  <= r_data_q;
    end

    assign slice_fill_tag[s]   = fill_tag;
    assign slice_fill_error[s] = fill_error;
    assign slice_fill_data[s]  = fill_data;
  end

  // ===========================================================================
  // Write-through
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Write input registers, two per slice
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                 wr_accept;
  logic [SLICES-1:0]                 wr_head_valid_q;
  logic [SLICES-1:0][WR_IN_BITS-1:0] wr_head_q;
  logic [SLICES-1:0]                 wr_skid_valid_q;
  logic [SLICES-1:0][WR_IN_BITS-1:0] wr_skid_q;
  logic [SLICES-1:0]                 wr_ready_q;
  logic [SLICES-1:0]                 wr_pop;
  logic [SLICES-1:0]                 wr_head_free;
  logic [SLICES-1:0]                 wr_skid_next;
  logic [SLICES-1:0][WR_IN_BITS-1:0] wr_in;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      wr_in[s]        = {slice_wr_data[s], slice_wr_addr[s]};
      wr_accept[s]    = slice_wr_valid[s] & wr_ready_q[s];
      wr_head_free[s] = !wr_head_valid_q[s] | wr_pop[s];
      wr_skid_next[s] = !wr_head_free[s] & (wr_skid_valid_q[s] | wr_accept[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_head_valid_q <= '0;
      wr_skid_valid_q <= '0;
      wr_ready_q      <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (wr_head_free[s]) begin
          wr_head_valid_q[s] <= wr_skid_valid_q[s] | wr_accept[s];
        end
      end
      wr_skid_valid_q <= wr_skid_next;
      wr_ready_q      <= ~wr_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (wr_head_free[s]) begin
        wr_head_q[s] <= wr_skid_valid_q[s] ? wr_skid_q[s] : wr_in[s];
      end
      if (!wr_skid_valid_q[s]) begin
        wr_skid_q[s] <= wr_in[s];
      end
    end
  end

  assign slice_wr_ready = wr_ready_q;

  // ---------------------------------------------------------------------------
  // Write column merge and column registers at the write port
  // ---------------------------------------------------------------------------
  logic [COLUMNS-1:0]              wr_far_turn_q;
  logic [COLUMNS-1:0]              wr_far;
  logic [COLUMNS-1:0]              wr_send;
  logic [COLUMNS-1:0][WR_BITS-1:0] wr_column_in;
  logic [COLUMNS-1:0]              wr_column_valid_q;
  logic [COLUMNS-1:0][WR_BITS-1:0] wr_column_q;
  logic [COLUMNS-1:0]              wr_column_skid_valid_q;
  logic [COLUMNS-1:0][WR_BITS-1:0] wr_column_skid_q;
  logic [COLUMNS-1:0]              wr_column_ready_q;
  logic [COLUMNS-1:0]              wr_column_free;
  logic [COLUMNS-1:0]              wr_column_skid_next;
  logic [COLUMNS-1:0]              wr_grant;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      wr_far[c]       = wr_head_valid_q[c+COLUMNS] & (!wr_head_valid_q[c] | wr_far_turn_q[c]);
      wr_send[c]      = (wr_head_valid_q[c] | wr_head_valid_q[c+COLUMNS]) & wr_column_ready_q[c];
      wr_column_in[c] = wr_far[c] ? {SLICE_BITS'(c + COLUMNS), wr_head_q[c+COLUMNS]} : {SLICE_BITS'(c), wr_head_q[c]};
      wr_pop[c]         = wr_send[c] & !wr_far[c];
      wr_pop[c+COLUMNS] = wr_send[c] & wr_far[c];
      wr_column_free[c]      = !wr_column_valid_q[c] | wr_grant[c];
      wr_column_skid_next[c] = !wr_column_free[c] & (wr_column_skid_valid_q[c] | wr_send[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_far_turn_q          <= '0;
      wr_column_valid_q      <= '0;
      wr_column_skid_valid_q <= '0;
      wr_column_ready_q      <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (wr_send[c]) begin
          wr_far_turn_q[c] <= !wr_far[c];
        end
        if (wr_column_free[c]) begin
          wr_column_valid_q[c] <= wr_column_skid_valid_q[c] | wr_send[c];
        end
      end
      wr_column_skid_valid_q <= wr_column_skid_next;
      wr_column_ready_q      <= ~wr_column_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (wr_column_free[c]) begin
        wr_column_q[c] <= wr_column_skid_valid_q[c] ? wr_column_skid_q[c] : wr_column_in[c];
      end
      if (!wr_column_skid_valid_q[c]) begin
        wr_column_skid_q[c] <= wr_column_in[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write round robin
  // ---------------------------------------------------------------------------
  logic [COLUMNS-1:0] wr_last_q;
  logic [COLUMNS-1:0] wr_higher;
  logic [COLUMNS-1:0] wr_candidates;
  logic               aw_space;
  logic               wr_merged_valid;
  logic [WR_BITS-1:0] wr_merged;

  always_comb begin
    wr_higher     = wr_column_valid_q & ~(wr_last_q | (wr_last_q - 1'b1));
    wr_candidates = (wr_higher != '0) ? wr_higher : wr_column_valid_q;
    wr_grant      = aw_space ? (wr_candidates & (~wr_candidates + 1'b1)) : '0;
  end

  always_comb begin
    wr_merged = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      wr_merged = wr_merged | (wr_column_q[c] & {WR_BITS{wr_grant[c]}});
    end
  end

  assign wr_merged_valid = |wr_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_last_q <= '0;
    end else if (wr_merged_valid) begin
      wr_last_q <= wr_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Write address register and skid
  // ---------------------------------------------------------------------------
  // An AW is offered only while the W queue has room for its beat, and the
  // beat enters that queue when the AW is accepted. So W never goes before
  // its AW, and one write per cycle still passes.
  logic               aw_valid_q;
  logic [WR_BITS-1:0] aw_q;
  logic               aw_skid_valid_q;
  logic [WR_BITS-1:0] aw_skid_q;
  logic               aw_take;
  logic               aw_free;
  logic               aw_load;
  logic               w_valid_q;
  logic               w_skid_valid_q;
  logic               w_take;
  logic [1:0]         w_count_next;

  assign aw_take      = aw_valid_q & axi_awready;
  assign w_take       = w_valid_q & axi_wready;
  assign w_count_next = 2'(w_valid_q) + 2'(w_skid_valid_q) + 2'(aw_take) - 2'(w_take);
  assign aw_free      = !aw_valid_q | aw_take;
  assign aw_load      = aw_free & (w_count_next < 2'd2);
  assign aw_space     = !aw_skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q      <= 1'b0;
      aw_skid_valid_q <= 1'b0;
    end else begin
      if (aw_load) begin
        aw_valid_q      <= aw_skid_valid_q | wr_merged_valid;
        aw_skid_valid_q <= 1'b0;
      end else begin
        if (aw_free) begin
          aw_valid_q <= 1'b0;
        end
        if (wr_merged_valid) begin
          aw_skid_valid_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      aw_q <= aw_skid_valid_q ? aw_skid_q : wr_merged;
    end
    if (!aw_skid_valid_q) begin
      aw_skid_q <= wr_merged;
    end
  end

  assign axi_awvalid = aw_valid_q;
  assign axi_awid    = {aw_q[WR_BITS-1:WR_IN_BITS], 5'd0};
  assign axi_awaddr  = {aw_q[WORD_ADDR_BITS-1:0], 3'd0};
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_awlock  = 1'b0;
  assign axi_awcache = aw_cache_q;
  assign axi_awprot  = aw_prot_q;
  assign axi_awqos   = aw_qos_q;

  // ---------------------------------------------------------------------------
  // Write data register and queue
  // ---------------------------------------------------------------------------
  logic [W_BITS-1:0]         aw_beat;
  logic [W_BITS-1:0]         w_skid_q;
  logic [W_BITS-1:0]         w_source;
  logic                      w_free;
  logic                      w_clk;
  logic [LINE_DATA_BITS-1:0] wdata_q;
  logic [LANES*8-1:0]        wstrb_q;

  assign aw_beat  = {aw_q[WR_IN_BITS-1:WORD_ADDR_BITS], aw_q[LANE_BITS-1:0]};
  assign w_free   = !w_valid_q | w_take;
  assign w_source = w_skid_valid_q ? w_skid_q : aw_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q      <= 1'b0;
      w_skid_valid_q <= 1'b0;
    end else begin
      if (w_free) begin
        w_valid_q      <= w_skid_valid_q | aw_take;
        w_skid_valid_q <= w_skid_valid_q & aw_take;
      end else if (aw_take) begin
        w_skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      w_skid_q <= aw_beat;
    end
  end

  rae_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_free & (w_skid_valid_q | aw_take)),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (w_source[LANE_BITS-1:0] == LANE_BITS'(lane)) begin
        wdata_q[64*lane +: 64] <= w_source[W_BITS-1:LANE_BITS];
        wstrb_q[8*lane +: 8]   <= 8'hFF;
      end else begin
        wdata_q[64*lane +: 64] <= 64'd0;
        wstrb_q[8*lane +: 8]   <= 8'h00;
      end
    end
  end

  assign axi_wvalid = w_valid_q;
  assign axi_wdata  = wdata_q;
  assign axi_wstrb  = wstrb_q;
  assign axi_wlast  = 1'b1;

  // ---------------------------------------------------------------------------
  // Write response register and routing
  // ---------------------------------------------------------------------------
  logic                  b_valid_q;
  logic [SLICE_BITS-1:0] b_slice_q;
  logic                  b_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= axi_bvalid & bready_q;
    end
  end

  always_ff @(posedge clk) begin
    b_slice_q <= axi_bid[AXI_ID_BITS-1:ENTRY_BITS];
    b_error_q <= axi_bresp[1];
  end

  assign write_error = b_valid_q & b_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_wrsp_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_wrsp_valid[s] <= b_valid_q & (b_slice_q == SLICE_BITS'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_wrsp_error <= {SLICES{b_error_q}};
  end

  // ===========================================================================
  // Invalidations
  // ===========================================================================
  // One invalidation at a time. inv_ready rises only after the owning slice
  // has applied it, and the pin is not sampled again until that handshake
  // has ended, because inv_valid stays high until then.
  logic                  inv_busy_q;
  logic                  inv_idle_copy_q;
  logic                  inv_ready_q;
  logic                  inv_hashed_q;
  logic                  inv_routed_q;
  logic [SLICE_BITS-1:0] inv_target_q;
  logic [LINE_BITS-1:0]  inv_line_q;
  logic                  inv_capture;
  logic [SLICE_BITS-1:0] inv_target;
  logic [SLICES-1:0]     inv_select;
  logic [SLICES-1:0]     inv_valid_q;
  logic [SLICES-1:0]     inv_applied;

  assign inv_capture = inv_valid & !inv_busy_q;

  // The line register follows the pins while no invalidation is in progress,
  // so the late inv_valid drives only the control registers.
  always_ff @(posedge clk) begin
    if (inv_idle_copy_q) begin
      inv_line_q <= inv_addr[ADDR_BITS-1:6];
    end
  end

  rae_hash u_inv_hash (
    .line  (inv_line_q),
    .slice (inv_target)
  );

  // The slice index is registered before the slice is selected.
  always_ff @(posedge clk) begin
    inv_target_q <= inv_target;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      inv_select[s]  = inv_routed_q & (inv_target_q == SLICE_BITS'(s));
      inv_applied[s] = inv_valid_q[s] & slice_inv_ready[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_busy_q      <= 1'b0;
      inv_idle_copy_q <= 1'b1;
      inv_ready_q     <= 1'b0;
      inv_hashed_q    <= 1'b0;
      inv_routed_q    <= 1'b0;
      inv_valid_q     <= '0;
    end else begin
      if (inv_ready_q) begin
        inv_busy_q      <= 1'b0;
        inv_idle_copy_q <= 1'b1;
      end else if (inv_capture) begin
        inv_busy_q      <= 1'b1;
        inv_idle_copy_q <= 1'b0;
      end
      inv_hashed_q <= inv_capture;
      inv_routed_q <= inv_hashed_q;
      inv_ready_q  <= |inv_applied;
      inv_valid_q  <= (inv_valid_q & ~inv_applied) | inv_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (inv_select[s]) begin
        slice_inv_line[s] <= inv_line_q;
      end
    end
  end

  assign inv_ready       = inv_ready_q;
  assign slice_inv_valid = inv_valid_q;

endmodule
