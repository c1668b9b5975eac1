--- a/rtl/rae.f
+++ b/rtl/rae.f
@@ -16,6 +16,7 @@
 rtl/rae_clock_mux.sv
 rtl/rae_sync.sv
 rtl/rae_hash.sv
+rtl/rae_error_counter.sv
 rtl/rae_config.sv
 rtl/rae_dispatch.sv
 rtl/rae_merge.sv
--- a/rtl/rae.sv
+++ b/rtl/rae.sv
@@ -171,6 +171,13 @@
   logic [3:0]                 axi_qos;
   logic                       write_error;
   logic                       read_error;
+  logic                       merger_empty;
+  logic                       count_idle;
+  logic                       response_idle;
+  logic                       response_taken;
+  logic [3:0]                 response_status;
+  logic                       count_replay_miss;
+  logic                       count_memory_error;
 
   rae_dispatch u_dispatch (
     .clk             (core_clk),
@@ -184,6 +191,7 @@
     .slice_req_data  (slice_req_data),
     .slice_idle      (slice_idle),
     .response_pop    (response_pop),
+    .response_idle   (response_idle),
     .own_valid       (own_valid),
     .own_ready       (own_ready),
     .own_data        (own_data),
@@ -204,6 +212,9 @@
     .access_value        (config_value),
     .write_error         (write_error),
     .read_error          (read_error),
+    .count_replay_miss   (count_replay_miss),
+    .count_memory_error  (count_memory_error),
+    .count_idle          (count_idle),
     .axi_cache           (axi_cache),
     .axi_prot            (axi_prot),
     .axi_qos             (axi_qos),
@@ -219,6 +230,7 @@
     .slice_rsp_ready (slice_rsp_ready),
     .slice_rsp_data  (slice_rsp_data),
     .response_pop    (response_pop),
+    .empty           (merger_empty),
     .own_valid       (own_valid),
     .own_ready       (own_ready),
     .own_data        (own_data),
@@ -227,6 +239,23 @@
     .rsp_data        (rsp_data)
   );
 
+  // Responses counted in ERROR_COUNT, as they are taken on the port
+  assign response_taken     = core_rsp_valid & rsp_ready;
+  assign response_status    = rsp_data[RSP_STATUS_LSB +: 4];
+  assign count_replay_miss  = response_taken & (response_status == STATUS_REPLAY_MISS);
+  assign count_memory_error = response_taken & (response_status == STATUS_MEMORY_ERROR);
+
+  // Configuration accesses wait until every response has left and been
+  // counted. The register keeps the merger's state off the barrier's path, and
+  // a response that enters the merger behind it is one that no count waits for.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      response_idle <= 1'b0;
+    end else begin
+      response_idle <= merger_empty & count_idle;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // AXI master and invalidations
   // ---------------------------------------------------------------------------
--- a/rtl/rae_config.sv
+++ b/rtl/rae_config.sv
@@ -16,6 +16,9 @@
 
   input  logic              write_error,
   input  logic              read_error,
+  input  logic              count_replay_miss,
+  input  logic              count_memory_error,
+  output logic              count_idle,
 
   output logic [3:0]        axi_cache,
   output logic [2:0]        axi_prot,
@@ -31,10 +34,14 @@
   logic        write_error_q;
   logic        read_error_q;
   logic        flush_q;
+  logic [15:0] replay_miss_count;
+  logic        clear_count_q;
+  logic [15:0] memory_error_count;
 
   logic        select_attr;
   logic        select_control;
   logic        select_status;
+  logic        select_count;
   logic [3:0]  cache_after;
   logic [2:0]  prot_after;
   logic [3:0]  qos_after;
@@ -49,6 +56,7 @@
   assign select_attr    = access_write & (access_offset == CFG_AXI_ATTR);
   assign select_control = access_write & (access_offset == CFG_CONTROL);
   assign select_status  = access_write & (access_offset == CFG_STATUS);
+  assign select_count   = access_write & (access_offset == CFG_ERROR_COUNT);
 
   assign cache_after         = select_attr    ? access_data[3:0]  : cache_q;
   assign prot_after          = select_attr    ? access_data[6:4]  : prot_q;
@@ -65,6 +73,7 @@
       CFG_AXI_ATTR: access_value[11:0] = {qos_after, 1'b0, prot_after, cache_after};
       CFG_CONTROL:  access_value[0]    = replay_enable_after;
       CFG_STATUS:   access_value[1:0]  = {read_error_after, write_error_after};
+      CFG_ERROR_COUNT: access_value[31:0] = (select_count | clear_count_q) ? 32'd0 : {memory_error_count, replay_miss_count};
       default:      access_value       = 64'd0;
     endcase
   end
@@ -95,6 +104,46 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Error counts
+  // ---------------------------------------------------------------------------
+  // A response is counted one edge after it is taken, so that the port's
+  // ready reaches only a register. The barrier waits until count_idle is high.
+  logic count_replay_q;
+  logic count_memory_q;
+
+  // The clear is registered too, to keep the barrier's path short. A read in
+  // the next cycle returns zero while the clear is still pending.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count_replay_q <= 1'b0;
+      count_memory_q <= 1'b0;
+      clear_count_q  <= 1'b0;
+    end else begin
+      count_replay_q <= count_replay_miss;
+      count_memory_q <= count_memory_error;
+      clear_count_q  <= access_apply & select_count;
+    end
+  end
+
+  assign count_idle = !count_replay_q & !count_memory_q;
+
+  rae_error_counter u_replay_miss_count (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .clear (clear_count_q),
+    .count (count_replay_q),
+    .value (replay_miss_count)
+  );
+
+  rae_error_counter u_memory_error_count (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .clear (clear_count_q),
+    .count (count_memory_q),
+    .value (memory_error_count)
+  );
+
+  // ---------------------------------------------------------------------------
   // Settings to the AXI master and the slices
   // ---------------------------------------------------------------------------
   assign axi_cache = cache_q;
--- a/rtl/rae_dispatch.sv
+++ b/rtl/rae_dispatch.sv
@@ -18,6 +18,7 @@
   output logic [SLICES-1:0][REQ_BITS-1:0]     slice_req_data,
   input  logic [SLICES-1:0]                   slice_idle,
   input  logic [SLICES-1:0]                   response_pop,
+  input  logic                                response_idle,
 
   output logic                                own_valid,
   input  logic                                own_ready,
@@ -44,7 +45,8 @@
     logic [7:0] offset;
     offset = record[ADDR_LSB +: 8];
     return ((record[3:0] == OP_CONFIG_WRITE) | (record[3:0] == OP_CONFIG_READ)) &
-           ((offset == CFG_AXI_ATTR) | (offset == CFG_CONTROL) | (offset == CFG_STATUS));
+           ((offset == CFG_AXI_ATTR) | (offset == CFG_CONTROL) | (offset == CFG_STATUS) |
+            (offset == CFG_ERROR_COUNT));
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -135,7 +137,8 @@
 
   assign is_atomic    = (opcode == OP_FETCH_ADD) | (opcode == OP_COMPARE_SWAP);
   assign is_config    = (opcode == OP_CONFIG_WRITE) | (opcode == OP_CONFIG_READ);
-  assign offset_known = (address[7:0] == CFG_AXI_ATTR) | (address[7:0] == CFG_CONTROL) | (address[7:0] == CFG_STATUS);
+  assign offset_known = (address[7:0] == CFG_AXI_ATTR) | (address[7:0] == CFG_CONTROL) | (address[7:0] == CFG_STATUS) |
+                        (address[7:0] == CFG_ERROR_COUNT);
   assign head_atomic  = is_atomic & (address[2:0] == 3'd0);
   assign head_config  = is_config & offset_known;
 
@@ -165,7 +168,9 @@
     end
   end
 
-  assign quiet = &slice_empty;
+  // Every response must also have left the merger and been counted, so that
+  // the error counts hold the responses of every earlier request
+  assign quiet = &slice_empty & response_idle;
 
   // ---------------------------------------------------------------------------
   // Head out: to a slice, the own response stream or the registers
--- a/rtl/rae_error_counter.sv
+++ b/rtl/rae_error_counter.sv
@@ -0,0 +1,47 @@
+// =============================================================================
+// rae_error_counter.sv : saturating 16-bit response counter
+// =============================================================================
+
+module rae_error_counter (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        clear,
+  input  logic        count,
+  output logic [15:0] value
+);
+
+  // The count is kept as two bytes with registered all-ones flags, so that no
+  // path crosses more than an 8-bit increment
+  logic [7:0] low_q;
+  logic [7:0] high_q;
+  logic       low_full_q;
+  logic       full_q;
+  logic       step;
+
+  assign step = count & !full_q;
+
+  // A count in the cycle of a clear is kept
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      low_q      <= 8'd0;
+      high_q     <= 8'd0;
+      low_full_q <= 1'b0;
+      full_q     <= 1'b0;
+    end else if (clear) begin
+      low_q      <= {7'd0, count};
+      high_q     <= 8'd0;
+      low_full_q <= 1'b0;
+      full_q     <= 1'b0;
+    end else if (step) begin
+      low_q      <= low_q + 8'd1;
+      low_full_q <= (low_q == 8'hFE);
+      full_q     <= (low_q == 8'hFE) & (high_q == 8'hFF);
+      if (low_full_q) begin
+        high_q <= high_q + 8'd1;
+      end
+    end
+  end
+
+  assign value = {high_q, low_q};
+
+endmodule
--- a/rtl/rae_merge.sv
+++ b/rtl/rae_merge.sv
@@ -13,6 +13,7 @@
   output logic [SLICES-1:0]                      slice_rsp_ready,
   input  logic [SLICES-1:0][RSP_BITS-1:0]        slice_rsp_data,
   output logic [SLICES-1:0]                      response_pop,
+  output logic                                   empty,
 
   input  logic                                   own_valid,
   output logic                                   own_ready,
@@ -226,6 +227,8 @@
     out_skid_q <= merged_data;
   end
 
+  assign empty = !(|head_valid_q) & !(|skid_valid_q) & !out_valid_q & !out_skid_valid_q;
+
   assign rsp_valid = out_valid_q;
   assign rsp_data  = {{(RSP_BITS-RSP_RECORD_BITS){1'b0}}, out_q};
 
--- a/rtl/rae_pkg.sv
+++ b/rtl/rae_pkg.sv
@@ -73,6 +73,7 @@
   localparam logic [7:0]  CFG_AXI_ATTR       = 8'h00;
   localparam logic [7:0]  CFG_CONTROL        = 8'h08;
   localparam logic [7:0]  CFG_STATUS         = 8'h10;
+  localparam logic [7:0]  CFG_ERROR_COUNT    = 8'h18;
   localparam logic [11:0] AXI_ATTR_RESET     = 12'h002;
   localparam logic [1:0]  CONTROL_RESET      = 2'b01;
 
