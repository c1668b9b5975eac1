// =============================================================================
// rae_fifo.sv : synchronous FIFO in flip-flops
// =============================================================================

module rae_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic                       replace_last,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic [WIDTH-1:0]           last_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] head_pointer;
  logic [POINTER_BITS-1:0] tail_pointer;
  logic [POINTER_BITS-1:0] last_pointer;
  logic [DEPTH-1:0]        write_entry;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign last_pointer = (tail_pointer == '0) ? POINTER_BITS'(DEPTH - 1) : tail_pointer - 1'b1;
  assign empty        = (count == '0);

  // Reads select among the DEPTH entries only, as DEPTH need not be a power of two.
  always_comb begin
    head_data = '0;
    last_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | ({WIDTH{head_pointer == POINTER_BITS'(entry)}} & storage[entry]);
      last_data = last_data | ({WIDTH{last_pointer == POINTER_BITS'(entry)}} & storage[entry]);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      count        <= '0;
    end else begin
      if (push) begin
        tail_pointer <= next_pointer(tail_pointer);
      end
      if (pop) begin
        head_pointer <= next_pointer(head_pointer);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    assign write_entry[entry] = (push && tail_pointer == POINTER_BITS'(entry))
                              || (replace_last && last_pointer == POINTER_BITS'(entry));

    if (GATED) begin : gen_gated
      logic             entry_clk;
      logic [WIDTH-1:0] value;

      rae_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_entry[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end

      assign storage[entry] = value;
    end else begin : gen_plain
      logic [WIDTH-1:0] value;
      logic             unused_scan_en;

      always_ff @(posedge clk) begin
        if (write_entry[entry]) begin
          value <= push_data;
        end
      end

      assign storage[entry] = value;
      assign unused_scan_en = scan_en;
    end
  end

endmodule
