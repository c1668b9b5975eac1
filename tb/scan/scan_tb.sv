// =============================================================================
// scan_tb.sv : scan shift bench for a gate-level netlist
// =============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 5.0;

  // The pattern file holds one line of scan_in bits (chain 7 first) for
  // each of the +cycles shift cycles.
  string pattern_file;
  string record_file;
  int cycles;
  int record;
  logic [CHAINS-1:0] pattern [];

  logic scan_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------------------
  // Netlist under shift
  // ---------------------------------------------------------------------------
`ifdef SCAN_TOP
  // The functional clock stays low, so every flop must see scan_clk through
  // the clock select.
  rae u_dut (
    .clk       (1'b0),
    .scan_clk  (scan_clk),
    .rst_n     (1'b0),
    .scan_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  rae_slice u_dut (
    .clk      (scan_clk),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // scan_out is sampled just before each rising edge, so the bit sampled in
  // cycle c left scan_in in cycle c - length.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("record=%s", record_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb needs +pattern, +record and +cycles");
    end
    pattern = new[cycles];
    $readmemb(pattern_file, pattern);
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $fatal(1, "cannot write %s", record_file);
    end

    scan_clk = 1'b0;
    scan_en  = 1'b1;
    scan_in  = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD / 4);
      $fwrite(record, "%b\n", scan_out);
      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end

    $fclose(record);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
