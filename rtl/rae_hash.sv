// =============================================================================
// rae_hash.sv : line address to slice index (line mod 6)
// =============================================================================

module rae_hash
  import rae_pkg::*;
(
  input  logic [LINE_BITS-1:0]  line,
  output logic [SLICE_BITS-1:0] slice
);

  // Four is one modulo three, so the residue of the line is the sum of its
  // base-4 digits. The 29 digits are padded to 32 to balance the tree.
  localparam int DIGITS = 32;

  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  logic [DIGITS-1:0][1:0]    digit;
  logic [DIGITS/2-1:0][1:0]  level_1;
  logic [DIGITS/4-1:0][1:0]  level_2;
  logic [DIGITS/8-1:0][1:0]  level_3;
  logic [DIGITS/16-1:0][1:0] level_4;
  logic [1:0]                residue;

  // ---------------------------------------------------------------------------
  // Residue tree
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      if (2 * i < LINE_BITS) begin
        digit[i] = (line[2*i +: 2] == 2'd3) ? 2'd0 : line[2*i +: 2];
      end else begin
        digit[i] = 2'd0;
      end
    end

    for (int i = 0; i < DIGITS / 2; i++) begin
      level_1[i] = add_mod3(digit[2*i], digit[2*i+1]);
    end

    for (int i = 0; i < DIGITS / 4; i++) begin
      level_2[i] = add_mod3(level_1[2*i], level_1[2*i+1]);
    end

    for (int i = 0; i < DIGITS / 8; i++) begin
      level_3[i] = add_mod3(level_2[2*i], level_2[2*i+1]);
    end

    for (int i = 0; i < DIGITS / 16; i++) begin
      level_4[i] = add_mod3(level_3[2*i], level_3[2*i+1]);
    end

    residue = add_mod3(level_4[0], level_4[1]);
  end

  // ---------------------------------------------------------------------------
  // Residues modulo 3 and 2 to slice
  // ---------------------------------------------------------------------------
  always_comb begin
    case ({residue, line[0]})
      3'b000:  slice = 3'd0;
      3'b011:  slice = 3'd1;
      3'b100:  slice = 3'd2;
      3'b001:  slice = 3'd3;
      3'b010:  slice = 3'd4;
      3'b101:  slice = 3'd5;
      default: slice = 3'd0;
    endcase
  end

endmodule
