// =============================================================================
// rae_arbiter_order.sv : grant order checker for rae_arbiter
// =============================================================================

module rae_arbiter_order #(
  parameter int N = 4
) (
  input logic         clk,
  input logic         rst_n,
  input logic [N-1:0] request,
  input logic         advance,
  input logic [N-1:0] grant
);

  int last_grant;
  int expected;
  int checked;

  // Turn passes to the next requester above the last grant
  always @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= -1;
    end else if (advance && |request) begin
      if (last_grant >= 0) begin
        expected = -1;
        for (int step = 1; step <= N; step++) begin
          if (expected < 0 && request[(last_grant + step) % N]) begin
            expected = (last_grant + step) % N;
          end
        end
        if (grant !== N'(1) << expected) begin
          $error("ARBITER ORDER %m: last grant %0d, request %b, grant %b, expected entry %0d",
                 last_grant, request, grant, expected);
        end
        checked++;
      end
      for (int entry = 0; entry < N; entry++) begin
        if (grant[entry]) last_grant <= entry;
      end
    end
  end

  final $display("ARBITER ORDER %m: %0d grants checked", checked);

endmodule
