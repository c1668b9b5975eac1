// =============================================================================
// rae_replay.sv : replay table index, valid bits and lookup
// =============================================================================

module rae_replay
  import rae_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         replay_enable,

  // access in the write-back stage
  input  logic                         access,
  input  logic                         write,
  input  logic [QPN_BITS-1:0]          qpn,
  input  logic [PSN_BITS-1:0]          psn,
  input  logic [WORD_BITS-1:0]         value,

  // replay SRAM
  output logic                         sram_chip_enable,
  output logic                         sram_write_enable,
  output logic [REPLAY_INDEX_BITS-1:0] sram_address,
  output logic [REPLAY_ROW_BITS-1:0]   sram_write_data,
  input  logic [REPLAY_ROW_BITS-1:0]   sram_read_data,

  // result in the response stage
  input  logic [QPN_BITS-1:0]          check_qpn,
  input  logic [PSN_BITS-1:0]          check_psn,
  output logic                         match,
  output logic [WORD_BITS-1:0]         stored_value
);

  logic [REPLAY_INDEX_BITS-1:0] index;
  logic                         enabled_access;
  logic [(1<<REPLAY_INDEX_BITS)-1:0] entry_valid;
  logic                         read_valid;
  logic [REPLAY_ROW_BITS-QPN_BITS-PSN_BITS-WORD_BITS-1:0] unused_row_status;

  assign index = qpn[7:0] ^ qpn[15:8] ^ qpn[23:16] ^ psn[7:0] ^ psn[15:8] ^ psn[23:16];
  assign enabled_access = access && replay_enable;

  // Reads and writes share the write-back stage, so a write from either of
  // the two previous cycles is already in the array when a duplicate reads.
  assign sram_chip_enable  = enabled_access;
  assign sram_write_enable = enabled_access && write;
  assign sram_address      = index;
  assign sram_write_data   = {12'b0, STATUS_OK, value, psn, qpn};

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (enabled_access && write) begin
      entry_valid[index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= enabled_access && !write && entry_valid[index];
    end
  end

  // ---------------------------------------------------------------------------
  // Match
  // ---------------------------------------------------------------------------
  assign match        = read_valid
                     && sram_read_data[QPN_BITS-1:0] == check_qpn
                     && sram_read_data[QPN_BITS +: PSN_BITS] == check_psn;
  assign stored_value = sram_read_data[QPN_BITS+PSN_BITS +: WORD_BITS];

  assign unused_row_status = sram_read_data[REPLAY_ROW_BITS-1:QPN_BITS+PSN_BITS+WORD_BITS];

endmodule
