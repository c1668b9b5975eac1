// =============================================================================
// rae_tb_memory.sv : AXI4 slave with per-word host memory
// =============================================================================

`timescale 1ns/1ps

module rae_tb_memory
  import rae_tb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  longint unsigned        cycle,

  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [7:0]             axi_awid,
  input  logic [63:0]            axi_awaddr,
  input  logic [7:0]             axi_awlen,
  input  logic [2:0]             axi_awsize,
  input  logic [1:0]             axi_awburst,
  input  logic                   axi_awlock,
  input  logic [3:0]             axi_awcache,
  input  logic [2:0]             axi_awprot,
  input  logic [3:0]             axi_awqos,

  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [511:0]           axi_wdata,
  input  logic [63:0]            axi_wstrb,
  input  logic                   axi_wlast,

  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [7:0]             axi_bid,
  output logic [1:0]             axi_bresp,

  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [7:0]             axi_arid,
  input  logic [63:0]            axi_araddr,
  input  logic [7:0]             axi_arlen,
  input  logic [2:0]             axi_arsize,
  input  logic [1:0]             axi_arburst,
  input  logic                   axi_arlock,
  input  logic [3:0]             axi_arcache,
  input  logic [2:0]             axi_arprot,
  input  logic [3:0]             axi_arqos,

  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [7:0]             axi_rid,
  output logic [511:0]           axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   axi_rlast
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Settings, written by the testbench between phases
  // ---------------------------------------------------------------------------

  int read_latency_min   = 20;
  int read_latency_max   = 40;
  int write_latency_min  = 20;
  int write_latency_max  = 40;
  int ar_ready_percent   = 100;
  int aw_ready_percent   = 100;
  int w_ready_percent    = 100;
  int read_error_percent = 0;
  bit aw_hold            = 0;

  // 0 oldest first, 1 any order across IDs, 2 held and returned youngest first
  int read_order         = 1;

  // Lines whose reads take this many cycles, whatever the range above
  int read_latency_line[longint unsigned];

  bit fail_read_line[longint unsigned];
  bit fail_write_word[longint unsigned];

  // Attributes that an AR or AW may carry now
  logic [11:0] attr_current = AXI_ATTR_RESET;
  logic [11:0] attr_pending[$];

  // ---------------------------------------------------------------------------
  // Host memory and transactions
  // ---------------------------------------------------------------------------

  logic [63:0] words[longint unsigned];

  typedef struct {
    logic [7:0]      id;
    longint unsigned line;
    logic [511:0]    data;
    bit              error;
    longint unsigned due;
  } read_t;

  typedef struct {
    logic [7:0]      id;
    longint unsigned word;
    longint unsigned accepted;
  } address_t;

  typedef struct {
    logic [7:0]      id;
    longint unsigned word;
    bit              error;
    longint unsigned due;
  } write_t;

  typedef struct {
    longint unsigned word;
    longint unsigned cycle;
  } write_error_t;

  typedef struct {
    longint unsigned line;
    longint unsigned cycle;
  } read_error_t;

  read_t           reads[$];
  address_t        addresses[$];
  write_t          writes[$];
  int              line_writes[longint unsigned];
  int              word_writes[longint unsigned];
  bit              read_busy[256];
  longint unsigned last_read_cycle[longint unsigned];
  longint unsigned last_fill_cycle[longint unsigned];
  longint unsigned read_error_cycle[longint unsigned];
  write_error_t    write_error_events[$];
  read_error_t     read_error_events[$];
  longint unsigned last_ar_cycle;

  int              read_errors;
  int              write_errors;
  int              reads_accepted;
  int              writes_accepted;
  int              errors;

  bit              trace = 0;
  bit              r_busy;
  int              r_index;
  bit              b_busy;
  int              b_index;

  logic            ar_was_waiting;
  logic [63:0]     ar_held_addr;
  logic [7:0]      ar_held_id;
  logic            aw_was_waiting;
  logic [63:0]     aw_held_addr;
  logic            w_was_waiting;
  logic [511:0]    w_held_data;

  function automatic logic [63:0] peek(longint unsigned word);
    if (words.exists(word)) begin
      return words[word];
    end
    return initial_word(word);
  endfunction

  function automatic void poke(longint unsigned word, logic [63:0] value);
    words[word] = value;
  endfunction

  function automatic void clear_memory();
    words.delete();
  endfunction

  function automatic int outstanding_writes();
    return addresses.size() + writes.size();
  endfunction

  function automatic int outstanding_reads();
    return reads.size();
  endfunction

  function automatic bit write_open(longint unsigned word);
    foreach (addresses[k]) begin
      if (addresses[k].word == word) begin
        return 1;
      end
    end
    foreach (writes[k]) begin
      if (writes[k].word == word) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit listed(longint unsigned line, longint unsigned lines[$]);
    foreach (lines[k]) begin
      if (lines[k] == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Transactions outside the given lines, which belong to held requests
  function automatic int outstanding_except(longint unsigned lines[$]);
    int count;
    count = 0;
    foreach (reads[k]) begin
      count += int'(!listed(reads[k].line, lines));
    end
    foreach (addresses[k]) begin
      count += int'(!listed(addresses[k].word >> 3, lines));
    end
    foreach (writes[k]) begin
      count += int'(!listed(writes[k].word >> 3, lines));
    end
    return count;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ns cycle %0d: memory: %s", $realtime, cycle, text);
    end
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic bit attr_allowed(logic [3:0] cache, logic [2:0] prot, logic [3:0] qos);
    logic [11:0] attr;
    attr = {qos, 1'b0, prot, cache};
    if (attr == attr_current) begin
      return 1;
    end
    foreach (attr_pending[k]) begin
      if (attr == attr_pending[k]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Channel handlers
  // ---------------------------------------------------------------------------

  function automatic void accept_read();
    read_t           read;
    longint unsigned line;
    line = line_of(axi_araddr);
    if (axi_arlen != 0 || axi_arsize != 3'd6 || axi_arburst != 2'b01 || axi_arlock != 0) begin
      fail($sformatf("AR len %0d size %0d burst %0d lock %0d", axi_arlen, axi_arsize, axi_arburst, axi_arlock));
    end
    if (axi_araddr[5:0] != 0) begin
      fail($sformatf("AR address %h not line aligned", axi_araddr));
    end
    if (axi_arid[7:5] != 3'(slice_of(line))) begin
      fail($sformatf("ARID %h for line %h of slice %0d", axi_arid, line, slice_of(line)));
    end
    if (axi_arid[4:0] >= 20) begin
      fail($sformatf("ARID %h names an IOT entry beyond 19", axi_arid));
    end
    if (read_busy[axi_arid]) begin
      fail($sformatf("ARID %h reused while its read is outstanding (line %h)", axi_arid, line));
    end
    if (!attr_allowed(axi_arcache, axi_arprot, axi_arqos)) begin
      fail($sformatf("AR attributes cache %h prot %h qos %h, expected %h", axi_arcache, axi_arprot, axi_arqos,
                     attr_current));
    end
    foreach (reads[k]) begin
      if (reads[k].line == line) begin
        fail($sformatf("read of line %h (ARID %h) while its read with ARID %h is outstanding", line, axi_arid,
                       reads[k].id));
      end
    end
    if (!line_writes.exists(line)) begin
      line_writes[line] = 0;
    end
    if (line_writes[line] > 0) begin
      fail($sformatf("read of line %h while %0d writes to it wait for their response", line, line_writes[line]));
    end

    read.id = axi_arid;
    read.line = line;
    read.error = chance(read_error_percent);
    if (fail_read_line.exists(line)) begin
      read.error = 1;
      fail_read_line.delete(line);
    end
    for (int k = 0; k < 8; k++) begin
      read.data[64 * k +: 64] = read.error ? {$urandom, $urandom} : peek((line << 3) + longint'(k));
    end
    read.due = cycle + longint'(pick(read_latency_min, read_latency_max));
    if (read_latency_line.exists(line)) begin
      read.due = cycle + longint'(read_latency_line[line]);
    end
    if (trace) begin
      $display("TRACE cycle %0d AR id %h line %h attr %h%h%h%s", cycle, axi_arid, line, axi_arqos, axi_arprot,
               axi_arcache, read.error ? " (will fail)" : "");
    end
    reads.push_back(read);
    read_busy[axi_arid] = 1;
    last_read_cycle[line] = cycle;
    last_ar_cycle = cycle;
    reads_accepted++;
  endfunction

  function automatic void accept_address();
    address_t address;
    longint unsigned line;
    line = line_of(axi_awaddr);
    if (axi_awlen != 0 || axi_awsize != 3'd3 || axi_awburst != 2'b01 || axi_awlock != 0) begin
      fail($sformatf("AW len %0d size %0d burst %0d lock %0d", axi_awlen, axi_awsize, axi_awburst, axi_awlock));
    end
    if (axi_awaddr[2:0] != 0) begin
      fail($sformatf("AW address %h not word aligned", axi_awaddr));
    end
    if (axi_awid != {3'(slice_of(line)), 5'b0}) begin
      fail($sformatf("AWID %h for line %h of slice %0d", axi_awid, line, slice_of(line)));
    end
    if (!attr_allowed(axi_awcache, axi_awprot, axi_awqos)) begin
      fail($sformatf("AW attributes cache %h prot %h qos %h, expected %h", axi_awcache, axi_awprot, axi_awqos,
                     attr_current));
    end
    address.id = axi_awid;
    address.word = axi_awaddr >> 3;
    address.accepted = cycle;
    addresses.push_back(address);
    if (trace) begin
      $display("TRACE cycle %0d AW id %h addr %h attr %h%h%h", cycle, axi_awid, axi_awaddr, axi_awqos, axi_awprot,
               axi_awcache);
    end
    if (line_writes.exists(line)) begin
      line_writes[line] = line_writes[line] + 1;
    end else begin
      line_writes[line] = 1;
    end
    if (word_writes.exists(address.word)) begin
      word_writes[address.word] = word_writes[address.word] + 1;
    end else begin
      word_writes[address.word] = 1;
    end
  endfunction

  function automatic void accept_data();
    address_t    address;
    write_t      write;
    logic [2:0]  lane;
    logic [63:0] strobe;
    logic [511:0] others;
    if (addresses.size() == 0) begin
      fail("W beat before its AW");
      return;
    end
    address = addresses.pop_front();
    lane = address.word[2:0];
    strobe = 64'hFF << (8 * lane);
    if (axi_wstrb != strobe || axi_wlast != 1) begin
      fail($sformatf("W strobe %h last %0d for word %h, expected strobe %h", axi_wstrb, axi_wlast,
                     address.word << 3, strobe));
    end
    others = axi_wdata;
    others[64 * lane +: 64] = 0;
    if (others != 0) begin
      fail($sformatf("W data outside lane %0d not zero for word %h", lane, address.word << 3));
    end

    write.id = address.id;
    write.word = address.word;
    write.error = 0;
    if (fail_write_word.exists(address.word)) begin
      write.error = 1;
      fail_write_word.delete(address.word);
    end
    if (!write.error) begin
      words[address.word] = axi_wdata[64 * lane +: 64];
    end
    write.due = address.accepted + longint'(pick(write_latency_min, write_latency_max));
    writes.push_back(write);
    writes_accepted++;
  endfunction

  function automatic int choose_read();
    int chosen;
    int due_count;
    chosen = -1;
    due_count = 0;
    foreach (reads[k]) begin
      if (reads[k].due <= cycle) begin
        due_count++;
      end
    end
    if (due_count == 0) begin
      return -1;
    end
    if (read_order == 2 && due_count < 6 && cycle - last_ar_cycle < 24) begin
      return -1;
    end
    foreach (reads[k]) begin
      if (reads[k].due <= cycle) begin
        if (chosen < 0 || read_order == 2 || (read_order == 1 && chance(40))) begin
          chosen = k;
        end
        if (read_order == 0) begin
          break;
        end
      end
    end
    return chosen;
  endfunction

  // Write responses of one ID return in order, others in any order.
  function automatic int choose_write();
    int chosen;
    bit seen[256];
    chosen = -1;
    foreach (writes[k]) begin
      if (!seen[writes[k].id]) begin
        seen[writes[k].id] = 1;
        if (writes[k].due <= cycle && (chosen < 0 || chance(50))) begin
          chosen = k;
        end
      end
    end
    return chosen;
  endfunction

  function automatic void abandon();
    reads.delete();
    addresses.delete();
    writes.delete();
    line_writes.delete();
    read_busy = '{default: 0};
    r_busy = 0;
    b_busy = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocked behaviour
  // ---------------------------------------------------------------------------

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_bvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_bid = 0;
    axi_bresp = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      abandon();
      ar_was_waiting <= 0;
      aw_was_waiting <= 0;
      w_was_waiting <= 0;
      axi_arready <= 0;
      axi_awready <= 0;
      axi_wready <= 0;
      axi_rvalid <= 0;
      axi_bvalid <= 0;
    end else begin

      // Master outputs hold until accepted
      if (ar_was_waiting && (!axi_arvalid || axi_araddr != ar_held_addr || axi_arid != ar_held_id)) begin
        fail($sformatf("AR valid or payload changed before acceptance (was %h id %h)", ar_held_addr, ar_held_id));
      end
      if (aw_was_waiting && (!axi_awvalid || axi_awaddr != aw_held_addr)) begin
        fail($sformatf("AW valid or payload changed before acceptance (was %h)", aw_held_addr));
      end
      if (w_was_waiting && (!axi_wvalid || axi_wdata != w_held_data)) begin
        fail("W valid or data changed before acceptance");
      end
      ar_was_waiting <= axi_arvalid && !axi_arready;
      ar_held_addr <= axi_araddr;
      ar_held_id <= axi_arid;
      aw_was_waiting <= axi_awvalid && !axi_awready;
      aw_held_addr <= axi_awaddr;
      w_was_waiting <= axi_wvalid && !axi_wready;
      w_held_data <= axi_wdata;

      // Handshakes of this edge
      if (axi_arvalid && axi_arready) begin
        accept_read();
      end
      if (axi_awvalid && axi_awready) begin
        accept_address();
      end
      if (axi_wvalid && axi_wready) begin
        accept_data();
      end
      if (axi_rvalid && axi_rready && r_busy && trace) begin
        $display("TRACE cycle %0d R id %h line %h%s", cycle, reads[r_index].id, reads[r_index].line,
                 reads[r_index].error ? " SLVERR" : "");
      end
      if (axi_bvalid && axi_bready && b_busy && trace) begin
        $display("TRACE cycle %0d B id %h word %h%s", cycle, writes[b_index].id, writes[b_index].word << 3,
                 writes[b_index].error ? " SLVERR" : "");
      end
      if (axi_rvalid && axi_rready && r_busy) begin
        if (reads[r_index].error) begin
          read_error_t event_record;
          read_errors++;
          read_error_cycle[reads[r_index].line] = cycle;
          event_record.line = reads[r_index].line;
          event_record.cycle = cycle;
          read_error_events.push_back(event_record);
        end
        read_busy[reads[r_index].id] = 0;
        last_fill_cycle[reads[r_index].line] = cycle;
        reads.delete(r_index);
        r_busy = 0;
      end
      if (axi_bvalid && axi_bready && b_busy) begin
        longint unsigned line;
        line = writes[b_index].word >> 3;
        line_writes[line] = line_writes[line] - 1;
        if (writes[b_index].error) begin
          write_error_t event_record;
          write_errors++;
          event_record.word = writes[b_index].word;
          event_record.cycle = cycle;
          write_error_events.push_back(event_record);
        end
        writes.delete(b_index);
        b_busy = 0;
      end

      // Next R beat
      if (!r_busy) begin
        r_index = choose_read();
        if (r_index >= 0) begin
          r_busy = 1;
          axi_rvalid <= 1;
          axi_rid <= reads[r_index].id;
          axi_rdata <= reads[r_index].data;
          axi_rresp <= reads[r_index].error ? RESP_SLVERR : RESP_OKAY;
          axi_rlast <= 1;
        end else begin
          axi_rvalid <= 0;
        end
      end

      // Next B
      if (!b_busy) begin
        b_index = choose_write();
        if (b_index >= 0) begin
          b_busy = 1;
          axi_bvalid <= 1;
          axi_bid <= writes[b_index].id;
          axi_bresp <= writes[b_index].error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          axi_bvalid <= 0;
        end
      end

      axi_arready <= chance(ar_ready_percent);
      axi_awready <= !aw_hold && chance(aw_ready_percent);
      axi_wready <= chance(w_ready_percent);
    end
  end

endmodule
