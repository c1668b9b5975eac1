// =============================================================================
// rae_arbiter.sv : round-robin arbiter with one-hot grant
// =============================================================================

module rae_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] above_last;
  logic [N-1:0] upper_request;

  function automatic logic [N-1:0] lowest_one(input logic [N-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  assign upper_request = request & above_last;
  assign grant         = (|upper_request) ? lowest_one(upper_request) : lowest_one(request);

  // Requests above the last grant win first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (advance && |request) begin
      above_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
