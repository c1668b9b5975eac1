// =============================================================================
// rae_config.sv : configuration registers and slice settings
// =============================================================================

module rae_config
  import rae_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              access_apply,
  input  logic              access_write,
  input  logic [7:0]        access_offset,
  input  logic [63:0]       access_data,
  output logic [63:0]       access_value,

  input  logic              write_error,
  input  logic              read_error,

  output logic [3:0]        axi_cache,
  output logic [2:0]        axi_prot,
  output logic [3:0]        axi_qos,
  output logic [SLICES-1:0] slice_replay_enable,
  output logic [SLICES-1:0] slice_flush
);

  logic [3:0]  cache_q;
  logic [2:0]  prot_q;
  logic [3:0]  qos_q;
  logic        replay_enable_q;
  logic        write_error_q;
  logic        read_error_q;
  logic        flush_q;

  logic        select_attr;
  logic        select_control;
  logic        select_status;
  logic [3:0]  cache_after;
  logic [2:0]  prot_after;
  logic [3:0]  qos_after;
  logic        replay_enable_after;
  logic        write_error_after;
  logic        read_error_after;

  // ---------------------------------------------------------------------------
  // Register values after the access
  // ---------------------------------------------------------------------------
  // These do not depend on access_apply, which arrives late from the barrier
  assign select_attr    = access_write & (access_offset == CFG_AXI_ATTR);
  assign select_control = access_write & (access_offset == CFG_CONTROL);
  assign select_status  = access_write & (access_offset == CFG_STATUS);

  assign cache_after         = select_attr    ? access_data[3:0]  : cache_q;
  assign prot_after          = select_attr    ? access_data[6:4]  : prot_q;
  assign qos_after           = select_attr    ? access_data[11:8] : qos_q;
  assign replay_enable_after = select_control ? access_data[0]    : replay_enable_q;

  // Error bits are sticky, and a new error wins over a clear in the same cycle
  assign write_error_after = write_error | (write_error_q & !(select_status & access_data[0]));
  assign read_error_after  = read_error  | (read_error_q  & !(select_status & access_data[1]));

  always_comb begin
    access_value = 64'd0;
    case (access_offset)
      CFG_AXI_ATTR: access_value[11:0] = {qos_after, 1'b0, prot_after, cache_after};
      CFG_CONTROL:  access_value[0]    = replay_enable_after;
      CFG_STATUS:   access_value[1:0]  = {read_error_after, write_error_after};
      default:      access_value       = 64'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_q         <= AXI_ATTR_RESET[3:0];
      prot_q          <= AXI_ATTR_RESET[6:4];
      qos_q           <= AXI_ATTR_RESET[11:8];
      replay_enable_q <= CONTROL_RESET[0];
      write_error_q   <= 1'b0;
      read_error_q    <= 1'b0;
      flush_q         <= 1'b0;
    end else begin
      if (access_apply) begin
        cache_q         <= cache_after;
        prot_q          <= prot_after;
        qos_q           <= qos_after;
        replay_enable_q <= replay_enable_after;
      end
      write_error_q <= access_apply ? write_error_after : (write_error | write_error_q);
      read_error_q  <= access_apply ? read_error_after  : (read_error  | read_error_q);
      flush_q       <= access_apply & select_control & access_data[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Settings to the AXI master and the slices
  // ---------------------------------------------------------------------------
  assign axi_cache = cache_q;
  assign axi_prot  = prot_q;
  assign axi_qos   = qos_q;

  // One register per slice, placed at the slice's port group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_replay_enable <= {SLICES{CONTROL_RESET[0]}};
      slice_flush         <= '0;
    end else begin
      slice_replay_enable <= {SLICES{replay_enable_q}};
      slice_flush         <= {SLICES{flush_q}};
    end
  end

endmodule
