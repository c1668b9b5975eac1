// =============================================================================
// rae_dispatch.sv : request decode, slice select and configuration barrier
// =============================================================================

module rae_dispatch
  import rae_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                req_valid,
  output logic                                req_ready,
  input  logic [REQ_BITS-1:0]                 req_data,

  output logic [SLICES-1:0]                   slice_req_valid,
  input  logic [SLICES-1:0]                   slice_req_ready,
  output logic [SLICES-1:0][REQ_BITS-1:0]     slice_req_data,
  input  logic [SLICES-1:0]                   slice_idle,
  input  logic [SLICES-1:0]                   response_pop,

  output logic                                own_valid,
  input  logic                                own_ready,
  output logic [RSP_RECORD_BITS-1:0]          own_data,

  output logic                                config_apply,
  output logic                                config_write,
  output logic [7:0]                          config_offset,
  output logic [63:0]                         config_data,
  input  logic [63:0]                         config_value
);

  // Request record without its reserved bits, and the part a slice needs
  localparam int RECORD_BITS      = 245;
  localparam int ADDR_LSB         = 5;
  localparam int OPERAND_LSB      = 69;
  localparam int QPN_LSB          = 197;
  localparam int PSN_LSB          = 221;
  localparam int SLICE_ENTRY_BITS = 242;
  localparam int OUTSTANDING_BITS = 8;
  localparam int SETTLE_CYCLES    = 2;

  function automatic logic record_is_config(input logic [RECORD_BITS-1:0] record);
    logic [7:0] offset;
    offset = record[ADDR_LSB +: 8];
    return ((record[3:0] == OP_CONFIG_WRITE) | (record[3:0] == OP_CONFIG_READ)) &
           ((offset == CFG_AXI_ATTR) | (offset == CFG_CONTROL) | (offset == CFG_STATUS));
  endfunction

  // ---------------------------------------------------------------------------
  // Request input register and skid
  // ---------------------------------------------------------------------------
  logic                   head_valid_q;
  logic [RECORD_BITS-1:0] head_q;
  logic                   skid_valid_q;
  logic [RECORD_BITS-1:0] skid_q;
  logic                   ready_q;
  logic                   accept;
  logic                   advance;
  logic                   head_free;
  logic                   skid_valid_next;
  logic [RECORD_BITS-1:0] pin_record;
  logic                   head_clk;
  logic                   skid_clk;

  assign pin_record      = {req_data[REQ_PSN_LSB+PSN_BITS-1:REQ_ADDR_LSB], req_data[REQ_DUPLICATE_BIT:0]};
  assign accept          = req_valid & ready_q;
  assign head_free       = !head_valid_q | advance;
  assign skid_valid_next = !head_free & (skid_valid_q | accept);
  assign req_ready       = ready_q;

  // A configuration request that waits at the head, or enters it at this
  // edge, holds the pin off. The registered ready can still take one request
  // in the cycle after the configuration request was accepted.
  logic barrier_wait;
  logic skid_config;
  logic pin_config;
  logic enter_config;

  assign skid_config  = record_is_config(skid_q);
  assign pin_config   = record_is_config(pin_record);
  assign enter_config = head_free & (skid_valid_q ? skid_config : (accept & pin_config));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid_q <= skid_valid_q | accept;
      end
      skid_valid_q <= skid_valid_next;
      ready_q      <= !skid_valid_next & !barrier_wait;
    end
  end

  rae_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free & (skid_valid_q | accept)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  rae_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!head_free & accept),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= skid_valid_q ? skid_q : pin_record;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= pin_record;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic [3:0]            opcode;
  logic [ADDR_BITS-1:0]  address;
  logic                  is_atomic;
  logic                  is_config;
  logic                  offset_known;
  logic                  head_atomic;
  logic                  head_config;
  logic [SLICE_BITS-1:0] target;
  logic [SLICES-1:0]     target_select;

  assign opcode  = head_q[3:0];
  assign address = head_q[ADDR_LSB +: ADDR_BITS];

  assign is_atomic    = (opcode == OP_FETCH_ADD) | (opcode == OP_COMPARE_SWAP);
  assign is_config    = (opcode == OP_CONFIG_WRITE) | (opcode == OP_CONFIG_READ);
  assign offset_known = (address[7:0] == CFG_AXI_ATTR) | (address[7:0] == CFG_CONTROL) | (address[7:0] == CFG_STATUS);
  assign head_atomic  = is_atomic & (address[2:0] == 3'd0);
  assign head_config  = is_config & offset_known;

  rae_hash u_hash (
    .line  (address[ADDR_BITS-1:6]),
    .slice (target)
  );

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      target_select[s] = (target == SLICE_BITS'(s));
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration barrier
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0][OUTSTANDING_BITS-1:0] outstanding_q;
  logic [SLICES-1:0]                       idle_q;
  logic [SLICES-1:0]                       slice_empty;
  logic [1:0]                              settle_q;
  logic                                    quiet;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_empty[s] = (outstanding_q[s] == '0) & idle_q[s];
    end
  end

  assign quiet = &slice_empty;

  // ---------------------------------------------------------------------------
  // Head out: to a slice, the own response stream or the registers
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0] space_q;
  logic [SLICES-1:0] push;
  logic              push_atomic;
  logic              push_error;
  logic              apply;

  assign push_atomic = head_valid_q & head_atomic & |(target_select & space_q) & (settle_q == 2'd0);
  assign push        = {SLICES{push_atomic}} & target_select;
  assign push_error  = head_valid_q & !head_atomic & !head_config & own_ready;
  assign apply       = head_valid_q & head_config & quiet & own_ready;
  assign advance     = push_atomic | push_error | apply;

  assign barrier_wait = (head_valid_q & head_config & !apply) | enter_config;

  assign config_apply  = apply;
  assign config_write  = (opcode == OP_CONFIG_WRITE);
  assign config_offset = address[7:0];
  assign config_data   = head_q[OPERAND_LSB +: 64];

  assign own_valid = push_error | apply;
  assign own_data  = {head_config ? config_value : 64'd0,
                      head_q[PSN_LSB +: PSN_BITS],
                      head_q[QPN_LSB +: QPN_BITS],
                      head_config ? STATUS_OK : STATUS_REQUEST_ERROR,
                      opcode};

  // The flush pulse and the replay enable reach every slice's port register
  // before the next request does, because dispatch waits two cycles after
  // every configuration access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
    end else if (apply) begin
      settle_q <= 2'(SETTLE_CYCLES);
    end else if (settle_q != 2'd0) begin
      settle_q <= settle_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      idle_q        <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (push[s] & !response_pop[s]) begin
          outstanding_q[s] <= outstanding_q[s] + 1'b1;
        end else if (!push[s] & response_pop[s]) begin
          outstanding_q[s] <= outstanding_q[s] - 1'b1;
        end
      end
      idle_q <= slice_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch registers, two per slice
  // ---------------------------------------------------------------------------
  logic [SLICE_ENTRY_BITS-1:0]                   head_entry;
  logic [SLICES-1:0]                             entry_valid_q;
  logic [SLICES-1:0]                             entry_skid_valid_q;
  logic [SLICES-1:0]                             entry_free;
  logic [SLICES-1:0]                             entry_skid_next;

  // Address bits 2:0 are zero for every atomic and are not carried
  assign head_entry = {head_q[RECORD_BITS-1:ADDR_LSB+3], head_q[ADDR_LSB-1:0]};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      entry_free[s]      = !entry_valid_q[s] | slice_req_ready[s];
      entry_skid_next[s] = !entry_free[s] & (entry_skid_valid_q[s] | push[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q      <= '0;
      entry_skid_valid_q <= '0;
      space_q            <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (entry_free[s]) begin
          entry_valid_q[s] <= entry_skid_valid_q[s] | push[s];
        end
      end
      entry_skid_valid_q <= entry_skid_next;
      space_q            <= ~entry_skid_next;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_entry
    logic                        entry_clk;
    logic                        entry_skid_clk;
    logic [SLICE_ENTRY_BITS-1:0] entry_q;
    logic [SLICE_ENTRY_BITS-1:0] entry_skid_q;

    rae_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_free[s] & (entry_skid_valid_q[s] | push[s])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    rae_clock_gate u_entry_skid_gate (
      .clk         (clk),
      .enable      (!entry_free[s] & push[s]),
      .test_enable (scan_en),
      .gated_clk   (entry_skid_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_skid_valid_q[s] ? entry_skid_q : head_entry;
    end

    always_ff @(posedge entry_skid_clk) begin
      entry_skid_q <= head_entry;
    end

    assign slice_req_valid[s] = entry_valid_q[s];
    assign slice_req_data[s]  = {8'h00, entry_q[SLICE_ENTRY_BITS-1:ADDR_LSB], 6'd0, entry_q[ADDR_LSB-1:0]};
  end

endmodule
