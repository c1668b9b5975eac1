// =============================================================================
// rae_alu.sv : fetch-add and compare-swap datapath
// =============================================================================

module rae_alu
  import rae_pkg::*;
(
  input  logic                 is_compare_swap,
  input  logic [WORD_BITS-1:0] old_value,
  input  logic [WORD_BITS-1:0] operand,
  input  logic [WORD_BITS-1:0] compare_value,
  output logic [WORD_BITS-1:0] new_value,
  output logic                 write
);

  logic [WORD_BITS-1:0] sum;
  logic                 equal;

  assign sum       = old_value + operand;
  assign equal     = (old_value == compare_value);
  assign new_value = is_compare_swap ? operand : sum;
  assign write     = !is_compare_swap || equal;

endmodule
