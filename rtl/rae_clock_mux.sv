// =============================================================================
// rae_clock_mux.sv : functional and scan clock select
// =============================================================================

module rae_clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock
);

  // The ASAP7 library has no two-input mux cell, so this is a plain mux that
  // synthesis maps to a few gates. select is static in each mode.
  assign clock = select ? clock_1 : clock_0;

endmodule
