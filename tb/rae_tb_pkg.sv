// =============================================================================
// rae_tb_pkg.sv : testbench records, codes and address functions
// =============================================================================

`timescale 1ns/1ps

package rae_tb_pkg;

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [3:0] FETCH_ADD     = 4'h1;
  localparam logic [3:0] COMPARE_SWAP  = 4'h2;
  localparam logic [3:0] CONFIG_WRITE  = 4'h8;
  localparam logic [3:0] CONFIG_READ   = 4'h9;

  localparam logic [3:0] OK            = 4'h0;
  localparam logic [3:0] REPLAYED      = 4'h1;
  localparam logic [3:0] REPLAY_MISS   = 4'h2;
  localparam logic [3:0] MEMORY_ERROR  = 4'h3;
  localparam logic [3:0] REQUEST_ERROR = 4'h4;

  localparam logic [7:0] REG_AXI_ATTR  = 8'h00;
  localparam logic [7:0] REG_CONTROL   = 8'h08;
  localparam logic [7:0] REG_STATUS    = 8'h10;

  localparam logic [11:0] AXI_ATTR_RESET = 12'h002;
  localparam logic [11:0] AXI_ATTR_MASK  = 12'hF7F;

  localparam int SLICES = 6;
  localparam int SETS   = 64;

  // Lines that differ by this many share slice and set.
  localparam longint unsigned SAME_SET_STRIDE = 384;

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  reserved_high;
    logic [23:0] psn;
    logic [23:0] qpn;
    logic [63:0] compare;
    logic [63:0] operand;
    logic [63:0] address;
    logic [2:0]  reserved_low;
    logic        duplicate;
    logic [3:0]  opcode;
  } request_t;

  typedef struct packed {
    logic [7:0]  reserved;
    logic [63:0] value;
    logic [23:0] psn;
    logic [23:0] qpn;
    logic [3:0]  status;
    logic [3:0]  opcode;
  } response_t;

  // ---------------------------------------------------------------------------
  // Address functions
  // ---------------------------------------------------------------------------

  function automatic longint unsigned line_of(longint unsigned address);
    return address >> 6;
  endfunction

  function automatic int slice_of(longint unsigned line);
    return int'(line % SLICES);
  endfunction

  function automatic int set_of(longint unsigned line);
    return int'((line >> 1) & (SETS - 1));
  endfunction

  function automatic logic [7:0] replay_index(logic [23:0] qpn, logic [23:0] psn);
    return qpn[7:0] ^ qpn[15:8] ^ qpn[23:16] ^ psn[7:0] ^ psn[15:8] ^ psn[23:16];
  endfunction

  // Host memory before any write; the reference model uses the same function.
  function automatic logic [63:0] initial_word(longint unsigned word);
    longint unsigned x;
    x = word * 64'h9E3779B97F4A7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 32);
    return x;
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      FETCH_ADD:    return "FETCH_ADD";
      COMPARE_SWAP: return "COMPARE_SWAP";
      CONFIG_WRITE: return "CONFIG_WRITE";
      CONFIG_READ:  return "CONFIG_READ";
      default:      return $sformatf("OPCODE_%h", opcode);
    endcase
  endfunction

  function automatic string status_name(logic [3:0] status);
    case (status)
      OK:            return "OK";
      REPLAYED:      return "REPLAYED";
      REPLAY_MISS:   return "REPLAY_MISS";
      MEMORY_ERROR:  return "MEMORY_ERROR";
      REQUEST_ERROR: return "REQUEST_ERROR";
      default:       return $sformatf("STATUS_%h", status);
    endcase
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("%s%s addr=%h operand=%h compare=%h qpn=%h psn=%h",
                     opcode_name(request.opcode), request.duplicate ? " dup" : "",
                     request.address, request.operand, request.compare, request.qpn, request.psn);
  endfunction

  function automatic string response_text(response_t response);
    return $sformatf("%s %s value=%h qpn=%h psn=%h", opcode_name(response.opcode),
                     status_name(response.status), response.value, response.qpn, response.psn);
  endfunction

endpackage
