// =============================================================================
// rae.sv : Putney-RAE top level
// =============================================================================

module rae
  import rae_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out,

  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [REQ_BITS-1:0]           req_data,

  output logic                          rsp_valid,
  input  logic                          rsp_ready,
  output logic [RSP_BITS-1:0]           rsp_data,

  output logic                          axi_awvalid,
  input  logic                          axi_awready,
  output logic [AXI_ID_BITS-1:0]        axi_awid,
  output logic [ADDR_BITS-1:0]          axi_awaddr,
  output logic [7:0]                    axi_awlen,
  output logic [2:0]                    axi_awsize,
  output logic [1:0]                    axi_awburst,
  output logic                          axi_awlock,
  output logic [3:0]                    axi_awcache,
  output logic [2:0]                    axi_awprot,
  output logic [3:0]                    axi_awqos,

  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [LINE_DATA_BITS-1:0]     axi_wdata,
  output logic [LINE_DATA_BITS/8-1:0]   axi_wstrb,
  output logic                          axi_wlast,

  input  logic                          axi_bvalid,
  output logic                          axi_bready,
  input  logic [AXI_ID_BITS-1:0]        axi_bid,
  input  logic [1:0]                    axi_bresp,

  output logic                          axi_arvalid,
  input  logic                          axi_arready,
  output logic [AXI_ID_BITS-1:0]        axi_arid,
  output logic [ADDR_BITS-1:0]          axi_araddr,
  output logic [7:0]                    axi_arlen,
  output logic [2:0]                    axi_arsize,
  output logic [1:0]                    axi_arburst,
  output logic                          axi_arlock,
  output logic [3:0]                    axi_arcache,
  output logic [2:0]                    axi_arprot,
  output logic [3:0]                    axi_arqos,

  input  logic                          axi_rvalid,
  output logic                          axi_rready,
  input  logic [AXI_ID_BITS-1:0]        axi_rid,
  input  logic [LINE_DATA_BITS-1:0]     axi_rdata,
  input  logic [1:0]                    axi_rresp,
  input  logic                          axi_rlast,

  input  logic                          inv_valid,
  output logic                          inv_ready,
  input  logic [ADDR_BITS-1:0]          inv_addr
);

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------
  logic              core_clk;
  logic              rst_n_synced;
  logic              core_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  rae_clock_mux u_clock_mux (
    .clock_0 (clk),
    .clock_1 (scan_clk),
    .select  (scan_mode),
    .clock   (core_clk)
  );

  rae_sync u_reset_sync (
    .clk      (core_clk),
    .data_in  (rst_n),
    .data_out (rst_n_synced)
  );

  // The tester drives the reset directly in scan mode
  assign core_rst_n = scan_mode ? rst_n : rst_n_synced;

  always_ff @(posedge core_clk) begin
    slice_rst_n <= {SLICES{core_rst_n}};
  end

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Handshake outputs in reset
  // ---------------------------------------------------------------------------
  // rst_n is also the interconnect's ARESETn, and the logic sees it only after
  // u_reset_sync. Every valid and ready output is gated by the pin itself, so
  // it drops as rst_n falls and no transfer is offered or taken in between.
  logic core_req_ready;
  logic core_rsp_valid;
  logic core_inv_ready;
  logic core_axi_awvalid;
  logic core_axi_wvalid;
  logic core_axi_bready;
  logic core_axi_arvalid;
  logic core_axi_rready;

  assign req_ready   = rst_n & core_req_ready;
  assign rsp_valid   = rst_n & core_rsp_valid;
  assign inv_ready   = rst_n & core_inv_ready;
  assign axi_awvalid = rst_n & core_axi_awvalid;
  assign axi_wvalid  = rst_n & core_axi_wvalid;
  assign axi_bready  = rst_n & core_axi_bready;
  assign axi_arvalid = rst_n & core_axi_arvalid;
  assign axi_rready  = rst_n & core_axi_rready;

  // ---------------------------------------------------------------------------
  // Slice-facing nets
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                     slice_req_valid;
  logic [SLICES-1:0]                     slice_req_ready;
  logic [SLICES-1:0][REQ_BITS-1:0]       slice_req_data;
  logic [SLICES-1:0]                     slice_rsp_valid;
  logic [SLICES-1:0]                     slice_rsp_ready;
  logic [SLICES-1:0][RSP_BITS-1:0]       slice_rsp_data;
  logic [SLICES-1:0]                     slice_rd_valid;
  logic [SLICES-1:0]                     slice_rd_ready;
  logic [SLICES-1:0][LINE_BITS-1:0]      slice_rd_line;
  logic [SLICES-1:0][ENTRY_BITS-1:0]     slice_rd_tag;
  logic [SLICES-1:0]                     slice_fill_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0]     slice_fill_tag;
  logic [SLICES-1:0]                     slice_fill_error;
  logic [SLICES-1:0][LINE_DATA_BITS-1:0] slice_fill_data;
  logic [SLICES-1:0]                     slice_wr_valid;
  logic [SLICES-1:0]                     slice_wr_ready;
  logic [SLICES-1:0][WORD_ADDR_BITS-1:0] slice_wr_addr;
  logic [SLICES-1:0][63:0]               slice_wr_data;
  logic [SLICES-1:0]                     slice_wrsp_valid;
  logic [SLICES-1:0]                     slice_wrsp_error;
  logic [SLICES-1:0]                     slice_inv_valid;
  logic [SLICES-1:0]                     slice_inv_ready;
  logic [SLICES-1:0][LINE_BITS-1:0]      slice_inv_line;
  logic [SLICES-1:0]                     slice_replay_enable;
  logic [SLICES-1:0]                     slice_flush;
  logic [SLICES-1:0]                     slice_idle;
  logic [SLICES-1:0][7:0]                slice_scan_out;

  // ---------------------------------------------------------------------------
  // Dispatcher, registers and merger
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]          response_pop;
  logic                       own_valid;
  logic                       own_ready;
  logic [RSP_RECORD_BITS-1:0] own_data;
  logic                       config_apply;
  logic                       config_write;
  logic [7:0]                 config_offset;
  logic [63:0]                config_data;
  logic [63:0]                config_value;
  logic [3:0]                 axi_cache;
  logic [2:0]                 axi_prot;
  logic [3:0]                 axi_qos;
  logic                       write_error;
  logic                       read_error;

  rae_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (core_req_ready),
    .req_data        (req_data),
    .slice_req_valid (slice_req_valid),
    .slice_req_ready (slice_req_ready),
    .slice_req_data  (slice_req_data),
    .slice_idle      (slice_idle),
    .response_pop    (response_pop),
    .own_valid       (own_valid),
    .own_ready       (own_ready),
    .own_data        (own_data),
    .config_apply    (config_apply),
    .config_write    (config_write),
    .config_offset   (config_offset),
    .config_data     (config_data),
    .config_value    (config_value)
  );

  rae_config u_config (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .access_apply        (config_apply),
    .access_write        (config_write),
    .access_offset       (config_offset),
    .access_data         (config_data),
    .access_value        (config_value),
    .write_error         (write_error),
    .read_error          (read_error),
    .axi_cache           (axi_cache),
    .axi_prot            (axi_prot),
    .axi_qos             (axi_qos),
    .slice_replay_enable (slice_replay_enable),
    .slice_flush         (slice_flush)
  );

  rae_merge u_merge (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slice_rsp_valid (slice_rsp_valid),
    .slice_rsp_ready (slice_rsp_ready),
    .slice_rsp_data  (slice_rsp_data),
    .response_pop    (response_pop),
    .own_valid       (own_valid),
    .own_ready       (own_ready),
    .own_data        (own_data),
    .rsp_valid       (core_rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data)
  );

  // ---------------------------------------------------------------------------
  // AXI master and invalidations
  // ---------------------------------------------------------------------------
  rae_axi u_axi (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .axi_cache        (axi_cache),
    .axi_prot         (axi_prot),
    .axi_qos          (axi_qos),
    .write_error      (write_error),
    .read_error       (read_error),
    .slice_rd_valid   (slice_rd_valid),
    .slice_rd_ready   (slice_rd_ready),
    .slice_rd_line    (slice_rd_line),
    .slice_rd_tag     (slice_rd_tag),
    .slice_fill_valid (slice_fill_valid),
    .slice_fill_tag   (slice_fill_tag),
    .slice_fill_error (slice_fill_error),
    .slice_fill_data  (slice_fill_data),
    .slice_wr_valid   (slice_wr_valid),
    .slice_wr_ready   (slice_wr_ready),
    .slice_wr_addr    (slice_wr_addr),
    .slice_wr_data    (slice_wr_data),
    .slice_wrsp_valid (slice_wrsp_valid),
    .slice_wrsp_error (slice_wrsp_error),
    .slice_inv_valid  (slice_inv_valid),
    .slice_inv_ready  (slice_inv_ready),
    .slice_inv_line   (slice_inv_line),
    .axi_awvalid      (core_axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awlock       (axi_awlock),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_awqos        (axi_awqos),
    .axi_wvalid       (core_axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (core_axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (core_axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arlock       (axi_arlock),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_arqos        (axi_arqos),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (core_axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .inv_valid        (inv_valid),
    .inv_ready        (core_inv_ready),
    .inv_addr         (inv_addr)
  );

  // ---------------------------------------------------------------------------
  // Slices, near row 0 to 2 and far row 3 to 5
  // ---------------------------------------------------------------------------
  // In RTL every slice takes the top's scan_in. The chains are rewired
  // through the top's segments and the slices when they are stitched.

  rae_slice u_slice_0 (
    .clk               (core_clk),
    .rst_n             (slice_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (slice_scan_out[0]),
    .req_valid         (slice_req_valid[0]),
    .req_ready         (slice_req_ready[0]),
    .req_data          (slice_req_data[0]),
    .rsp_valid         (slice_rsp_valid[0]),
    .rsp_ready         (slice_rsp_ready[0]),
    .rsp_data          (slice_rsp_data[0]),
    .rd_valid          (slice_rd_valid[0]),
    .rd_ready          (slice_rd_ready[0]),
    .rd_line           (slice_rd_line[0]),
    .rd_tag            (slice_rd_tag[0]),
    .fill_valid        (slice_fill_valid[0]),
    .fill_tag          (slice_fill_tag[0]),
    .fill_error        (slice_fill_error[0]),
    .fill_data         (slice_fill_data[0]),
    .wr_valid          (slice_wr_valid[0]),
    .wr_ready          (slice_wr_ready[0]),
    .wr_addr           (slice_wr_addr[0]),
    .wr_data           (slice_wr_data[0]),
    .wrsp_valid        (slice_wrsp_valid[0]),
    .wrsp_error        (slice_wrsp_error[0]),
    .inv_valid         (slice_inv_valid[0]),
    .inv_ready         (slice_inv_ready[0]),
    .inv_line          (slice_inv_line[0]),
    .cfg_replay_enable (slice_replay_enable[0]),
    .cfg_flush         (slice_flush[0]),
    .idle              (slice_idle[0])
  );

  rae_slice u_slice_1 (
    .clk               (core_clk),
    .rst_n             (slice_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (slice_scan_out[1]),
    .req_valid         (slice_req_valid[1]),
    .req_ready         (slice_req_ready[1]),
    .req_data          (slice_req_data[1]),
    .rsp_valid         (slice_rsp_valid[1]),
    .rsp_ready         (slice_rsp_ready[1]),
    .rsp_data          (slice_rsp_data[1]),
    .rd_valid          (slice_rd_valid[1]),
    .rd_ready          (slice_rd_ready[1]),
    .rd_line           (slice_rd_line[1]),
    .rd_tag            (slice_rd_tag[1]),
    .fill_valid        (slice_fill_valid[1]),
    .fill_tag          (slice_fill_tag[1]),
    .fill_error        (slice_fill_error[1]),
    .fill_data         (slice_fill_data[1]),
    .wr_valid          (slice_wr_valid[1]),
    .wr_ready          (slice_wr_ready[1]),
    .wr_addr           (slice_wr_addr[1]),
    .wr_data           (slice_wr_data[1]),
    .wrsp_valid        (slice_wrsp_valid[1]),
    .wrsp_error        (slice_wrsp_error[1]),
    .inv_valid         (slice_inv_valid[1]),
    .inv_ready         (slice_inv_ready[1]),
    .inv_line          (slice_inv_line[1]),
    .cfg_replay_enable (slice_replay_enable[1]),
    .cfg_flush         (slice_flush[1]),
    .idle              (slice_idle[1])
  );

  rae_slice u_slice_2 (
    .clk               (core_clk),
    .rst_n             (slice_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (slice_scan_out[2]),
    .req_valid         (slice_req_valid[2]),
    .req_ready         (slice_req_ready[2]),
    .req_data          (slice_req_data[2]),
    .rsp_valid         (slice_rsp_valid[2]),
    .rsp_ready         (slice_rsp_ready[2]),
    .rsp_data          (slice_rsp_data[2]),
    .rd_valid          (slice_rd_valid[2]),
    .rd_ready          (slice_rd_ready[2]),
    .rd_line           (slice_rd_line[2]),
    .rd_tag            (slice_rd_tag[2]),
    .fill_valid        (slice_fill_valid[2]),
    .fill_tag          (slice_fill_tag[2]),
    .fill_error        (slice_fill_error[2]),
    .fill_data         (slice_fill_data[2]),
    .wr_valid          (slice_wr_valid[2]),
    .wr_ready          (slice_wr_ready[2]),
    .wr_addr           (slice_wr_addr[2]),
    .wr_data           (slice_wr_data[2]),
    .wrsp_valid        (slice_wrsp_valid[2]),
    .wrsp_error        (slice_wrsp_error[2]),
    .inv_valid         (slice_inv_valid[2]),
    .inv_ready         (slice_inv_ready[2]),
    .inv_line          (slice_inv_line[2]),
    .cfg_replay_enable (slice_replay_enable[2]),
    .cfg_flush         (slice_flush[2]),
    .idle              (slice_idle[2])
  );

  rae_slice u_slice_3 (
    .clk               (core_clk),
    .rst_n             (slice_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (slice_scan_out[3]),
    .req_valid         (slice_req_valid[3]),
    .req_ready         (slice_req_ready[3]),
    .req_data          (slice_req_data[3]),
    .rsp_valid         (slice_rsp_valid[3]),
    .rsp_ready         (slice_rsp_ready[3]),
    .rsp_data          (slice_rsp_data[3]),
    .rd_valid          (slice_rd_valid[3]),
    .rd_ready          (slice_rd_ready[3]),
    .rd_line           (slice_rd_line[3]),
    .rd_tag            (slice_rd_tag[3]),
    .fill_valid        (slice_fill_valid[3]),
    .fill_tag          (slice_fill_tag[3]),
    .fill_error        (slice_fill_error[3]),
    .fill_data         (slice_fill_data[3]),
    .wr_valid          (slice_wr_valid[3]),
    .wr_ready          (slice_wr_ready[3]),
    .wr_addr           (slice_wr_addr[3]),
    .wr_data           (slice_wr_data[3]),
    .wrsp_valid        (slice_wrsp_valid[3]),
    .wrsp_error        (slice_wrsp_error[3]),
    .inv_valid         (slice_inv_valid[3]),
    .inv_ready         (slice_inv_ready[3]),
    .inv_line          (slice_inv_line[3]),
    .cfg_replay_enable (slice_replay_enable[3]),
    .cfg_flush         (slice_flush[3]),
    .idle              (slice_idle[3])
  );

  rae_slice u_slice_4 (
    .clk               (core_clk),
    .rst_n             (slice_rst_n[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (slice_scan_out[4]),
    .req_valid         (slice_req_valid[4]),
    .req_ready         (slice_req_ready[4]),
    .req_data          (slice_req_data[4]),
    .rsp_valid         (slice_rsp_valid[4]),
    .rsp_ready         (slice_rsp_ready[4]),
    .rsp_data          (slice_rsp_data[4]),
    .rd_valid          (slice_rd_valid[4]),
    .rd_ready          (slice_rd_ready[4]),
    .rd_line           (slice_rd_line[4]),
    .rd_tag            (slice_rd_tag[4]),
    .fill_valid        (slice_fill_valid[4]),
    .fill_tag          (slice_fill_tag[4]),
    .fill_error        (slice_fill_error[4]),
    .fill_data         (slice_fill_data[4]),
    .wr_valid          (slice_wr_valid[4]),
    .wr_ready          (slice_wr_ready[4]),
    .wr_addr           (slice_wr_addr[4]),
    .wr_data           (slice_wr_data[4]),
    .wrsp_valid        (slice_wrsp_valid[4]),
    .wrsp_error        (slice_wrsp_error[4]),
    .inv_valid         (slice_inv_valid[4]),
    .inv_ready         (slice_inv_ready[4]),
    .inv_line          (slice_inv_line[4]),
    .cfg_replay_enable (slice_replay_enable[4]),
    .cfg_flush         (slice_flush[4]),
    .idle              (slice_idle[4])
  );

  rae_slice u_slice_5 (
    .clk               (core_clk),
    .rst_n             (slice_rst_n[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (slice_scan_out[5]),
    .req_valid         (slice_req_valid[5]),
    .req_ready         (slice_req_ready[5]),
    .req_data          (slice_req_data[5]),
    .rsp_valid         (slice_rsp_valid[5]),
    .rsp_ready         (slice_rsp_ready[5]),
    .rsp_data          (slice_rsp_data[5]),
    .rd_valid          (slice_rd_valid[5]),
    .rd_ready          (slice_rd_ready[5]),
    .rd_line           (slice_rd_line[5]),
    .rd_tag            (slice_rd_tag[5]),
    .fill_valid        (slice_fill_valid[5]),
    .fill_tag          (slice_fill_tag[5]),
    .fill_error        (slice_fill_error[5]),
    .fill_data         (slice_fill_data[5]),
    .wr_valid          (slice_wr_valid[5]),
    .wr_ready          (slice_wr_ready[5]),
    .wr_addr           (slice_wr_addr[5]),
    .wr_data           (slice_wr_data[5]),
    .wrsp_valid        (slice_wrsp_valid[5]),
    .wrsp_error        (slice_wrsp_error[5]),
    .inv_valid         (slice_inv_valid[5]),
    .inv_ready         (slice_inv_ready[5]),
    .inv_line          (slice_inv_line[5]),
    .cfg_replay_enable (slice_replay_enable[5]),
    .cfg_flush         (slice_flush[5]),
    .idle              (slice_idle[5])
  );

endmodule
