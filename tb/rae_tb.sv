// =============================================================================
// rae_tb.sv : Putney-RAE self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module rae_tb;

  import rae_tb_pkg::*;

  localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF_FFFF;

  // A failed fill may still answer operations accepted this many cycles after
  // its beat, because the beat needs a few cycles to reach the slice's chain.
  localparam int MEMORY_ERROR_MARGIN = 8;

  // A failed write's B beat reaches its slice on the same kind of path as a
  // read beat, so requests accepted this long after it must see host memory.
  localparam int WRITE_ERROR_SETTLE = MEMORY_ERROR_MARGIN;

  // A slice's answer reaches the response port within this many cycles of
  // leaving the slice, since the merger may still hold one response of each
  // slice and of the configuration stream when the barrier completes.
  localparam int BARRIER_SLACK = 12;

  localparam int HIT_LATENCY_LIMIT = 12;
  localparam int READY_AFTER_RESET = 16;
  localparam int MAX_ERRORS = 20;

  // ===========================================================================
  // Clocks, reset and ports
  // ===========================================================================

  logic clk = 0;
  logic scan_clk = 0;
  bit   clk_stopped = 0;
  logic rst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire  [7:0] scan_out;

  logic         req_valid = 0;
  wire          req_ready;
  logic [255:0] req_data = 0;

  wire          rsp_valid;
  logic         rsp_ready = 0;
  wire  [127:0] rsp_data;

  logic         inv_valid = 0;
  wire          inv_ready;
  logic [63:0]  inv_addr = 0;

  wire          axi_awvalid;
  wire          axi_awready;
  wire  [7:0]   axi_awid;
  wire  [63:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_awlock;
  wire  [3:0]   axi_awcache;
  wire  [2:0]   axi_awprot;
  wire  [3:0]   axi_awqos;
  wire          axi_wvalid;
  wire          axi_wready;
  wire  [511:0] axi_wdata;
  wire  [63:0]  axi_wstrb;
  wire          axi_wlast;
  wire          axi_bvalid;
  wire          axi_bready;
  wire  [7:0]   axi_bid;
  wire  [1:0]   axi_bresp;
  wire          axi_arvalid;
  wire          axi_arready;
  wire  [7:0]   axi_arid;
  wire  [63:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_arlock;
  wire  [3:0]   axi_arcache;
  wire  [2:0]   axi_arprot;
  wire  [3:0]   axi_arqos;
  wire          axi_rvalid;
  wire          axi_rready;
  wire  [7:0]   axi_rid;
  wire  [511:0] axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rlast;

  real             period_ns = 0.909;
  real             high_ns;
  real             low_ns;
  longint unsigned cycle = 0;
  string           test_name = "random";
  bit              trace = 0;
  int              seed = 1;

  rae dut (.*);

  rae_tb_memory u_memory (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = !clk_stopped;
      #(high_ns) clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================

  typedef struct {
    int              id;
    request_t        request;
    longint unsigned accepted;
    longint unsigned line;
    longint unsigned word;
    bit              free_order;
    longint unsigned barrier_after;
    int              barrier_stall;
    int              barrier_op;
    bit              request_error;
    bit              configuration;
    bit              executes;
    bit              replay_read;
    bit              replay_write;
    logic [63:0]     config_value;
    int              table_index;
    bit              measure;
    int              held_by;
    logic [1:0]      status_window;
  } op_t;

  typedef struct {
    logic [63:0]     value;
    int              outstanding;
    longint unsigned last_accept;
    bit              open;
    logic [63:0]     host;
    longint unsigned host_cycle;
    longint unsigned handshake;
    bit              overlap;
  } word_t;

  typedef struct {
    int              id;
    logic [23:0]     qpn;
    logic [23:0]     psn;
    longint unsigned line;
    longint unsigned accepted;
    longint unsigned answered;
    bit              done;
    logic [63:0]     value;
  } replay_write_t;

  typedef struct {
    longint unsigned from;
    longint unsigned after;
    string           cause;
  } need_read_t;

  op_t             ops[int];
  int              ops_by_key[logic [47:0]][$];
  int              line_order[longint unsigned][$];
  word_t           words[longint unsigned];
  replay_write_t   replay_history[SLICES * 256][$];
  need_read_t      need_read[longint unsigned][$];
  longint unsigned flushes[$];
  longint unsigned flush_checked[longint unsigned];
  int              next_id = 1;

  // Open barriers and the request held behind each
  typedef struct {
    int              config_id;
    longint unsigned accepted;
    int              held;
    bit              held_traffic;
    longint unsigned held_line;
  } barrier_t;

  typedef struct {
    int              id;
    int              config_id;
    longint unsigned line;
    longint unsigned word;
    bit              line_free;
    bit              word_free;
    logic [11:0]     attr;
  } held_t;

  barrier_t        barriers[$];
  held_t           held_watch[$];
  int              held_count = 0;
  int              held_started = 0;

  logic [11:0]     reg_attr = AXI_ATTR_RESET;
  bit              reg_replay_enable = 1;
  logic [1:0]      status_bits = 0;
  logic [1:0]      status_maybe = 0;
  int              attr_ids[$];
  int              rsp_stall_cycles = 0;
  bit              barrier_reported[int];

  logic [415:0]    case_table[0:1023];
  int              case_count = 0;

  int              errors = 0;
  int              accepted_count = 0;
  int              answered_count = 0;
  int              hit_latency_max = 0;
  int              measured_count = 0;
  response_t       answers[logic [47:0]];
  int              latency_of[logic [47:0]];
  int              table_checked = 0;
  int              req_stall_cycles = 0;
  int              invalidations_done = 0;
  int              pokes_done = 0;
  int              status_count[16];
  int              window_host = 0;
  int              window_old = 0;
  int              reads_checked = 0;
  int              same_edge_count = 0;
  int              overlaps_done = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("NOTE stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  // Each configuration request can break its barrier once; only the first
  // few are printed so that the run goes on to show other faults.
  int barrier_violations = 0;

  function automatic void barrier_fail(string text);
    barrier_violations++;
    if (barrier_violations <= 3) begin
      fail(text);
    end
  endfunction

  function automatic void finish_run();
    if (barrier_violations > 3) begin
      $display("ERROR %0d further configuration requests passed their barrier early", barrier_violations - 3);
      errors += barrier_violations - 3;
      barrier_violations = 0;
    end
    $display("NOTE test %s: %0d accepted, %0d answered, %0d table checks, %0d reads, %0d writes, %0d invalidations",
             test_name, accepted_count, answered_count, table_checked, u_memory.reads_accepted,
             u_memory.writes_accepted, invalidations_done);
    $display("NOTE statuses: %0d OK, %0d REPLAYED, %0d REPLAY_MISS, %0d MEMORY_ERROR, %0d REQUEST_ERROR",
             status_count[OK], status_count[REPLAYED], status_count[REPLAY_MISS], status_count[MEMORY_ERROR],
             status_count[REQUEST_ERROR]);
    $display("NOTE races: %0d host writes, %0d saw the host value, %0d saw the older value; %0d line reads required, %0d read errors, %0d write errors",
             pokes_done, window_host, window_old, reads_checked, u_memory.read_errors, u_memory.write_errors);
    $display("NOTE barriers: %0d held requests, %0d seen starting; %0d acceptances on an invalidation handshake; %0d overlapping host writes",
             held_count, held_started, same_edge_count, overlaps_done);
    if (errors + u_memory.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors + u_memory.errors);
    end
    $finish;
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic string op_text(op_t op);
    return $sformatf("#%0d %s accepted at cycle %0d", op.id, request_text(op.request), op.accepted);
  endfunction

  function automatic logic [63:0] model_word(longint unsigned word);
    if (words.exists(word)) begin
      return words[word].value;
    end
    return u_memory.peek(word);
  endfunction

  function automatic void touch_word(longint unsigned word);
    word_t state;
    if (!words.exists(word)) begin
      state.value = u_memory.peek(word);
      state.outstanding = 0;
      state.last_accept = 0;
      state.open = 0;
      state.host = 0;
      state.host_cycle = 0;
      state.handshake = NEVER;
      state.overlap = 0;
      words[word] = state;
    end
  endfunction

  // A word may be written by the host only when nothing of the unit can still
  // reach it: no operation in flight and its last write-through landed.
  function automatic bit word_quiet(longint unsigned word);
    if (!words.exists(word)) begin
      return 1;
    end
    return words[word].outstanding == 0 && !words[word].open && u_memory.peek(word) == words[word].value;
  endfunction

  function automatic void resolve_open(longint unsigned word);
    if (words[word].open && !words[word].overlap && words[word].handshake != NEVER && words[word].outstanding == 0) begin
      words[word].value = words[word].host;
      words[word].open = 0;
    end
  endfunction

  // ===========================================================================
  // Acceptance
  // ===========================================================================

  // Every earlier request must leave the unit soon after its barrier is seen
  // done, and no transfer of it may be open, apart from the held requests'
  // own line traffic.
  function automatic void close_barrier(string event_text);
    longint unsigned lines[$];
    int              waiting_ops;
    int              config_id;
    config_id = barriers[0].config_id;
    foreach (barriers[k]) begin
      if (barriers[k].held_traffic) begin
        lines.push_back(barriers[k].held_line);
      end
    end
    waiting_ops = 0;
    foreach (ops[id]) begin
      if (!ops[id].free_order && ops[id].accepted < barriers[0].accepted) begin
        if (ops[id].barrier_after == 0) begin
          ops[id].barrier_after = cycle;
          ops[id].barrier_stall = rsp_stall_cycles;
          ops[id].barrier_op = config_id;
        end
        waiting_ops++;
      end
    end
    if (u_memory.outstanding_except(lines) != 0) begin
      barrier_reported[config_id] = 1;
      barrier_fail($sformatf("%s while the barrier of %s waits for %0d transfers (%0d writes, %0d reads in all)",
                             event_text, op_text(ops[config_id]), u_memory.outstanding_except(lines),
                             u_memory.outstanding_writes(), u_memory.outstanding_reads()));
    end else if (waiting_ops == 0) begin
      commit_attributes(config_id + 1);
    end
    void'(barriers.pop_front());
  endfunction

  function automatic void close_through(int config_id, string event_text);
    while (barriers.size() > 0 && barriers[0].config_id <= config_id) begin
      close_barrier(event_text);
    end
  endfunction

  // One request may be accepted in the cycle after a configuration request
  // and is held until the access. Any later acceptance shows the access done.
  function automatic int close_passed_barriers();
    int holder;
    holder = 0;
    if (barriers.size() > 0 && barriers[$].accepted + 1 == cycle && barriers[$].held == 0) begin
      holder = barriers[$].config_id;
    end
    while (barriers.size() > 0 && barriers[0].config_id != holder) begin
      close_barrier($sformatf("request accepted at cycle %0d", cycle));
    end
    return holder;
  endfunction

  function automatic void hold(op_t op);
    held_t watch;
    foreach (barriers[k]) begin
      if (barriers[k].config_id == op.held_by) begin
        barriers[k].held = op.id;
        barriers[k].held_traffic = op.executes;
        barriers[k].held_line = op.line;
      end
    end
    held_count++;
    watch.id = op.id;
    watch.config_id = op.held_by;
    watch.line = op.line;
    watch.word = op.word;
    watch.line_free = 0;
    watch.word_free = 0;
    if (op.executes) begin
      watch.line_free = line_order[op.line].size() == 1;
      watch.word_free = words[op.word].outstanding == 1 && u_memory.peek(op.word) == words[op.word].value
                        && !u_memory.write_open(op.word);
    end
    watch.attr = reg_attr;
    held_watch.push_back(watch);
  endfunction

  // The held request's first line read or write-through shows that the
  // access is done, and must carry the attributes in force after it.
  function automatic void monitor_held();
    logic [11:0] attr;
    string       kind;
    bit          started;
    for (int k = held_watch.size() - 1; k >= 0; k--) begin
      started = 0;
      if (held_watch[k].line_free && axi_arvalid && axi_arready && line_of(axi_araddr) == held_watch[k].line) begin
        started = 1;
        kind = "line read";
        attr = {axi_arqos, 1'b0, axi_arprot, axi_arcache};
      end else if (held_watch[k].word_free && axi_awvalid && axi_awready
                   && (axi_awaddr >> 3) == held_watch[k].word) begin
        started = 1;
        kind = "write-through";
        attr = {axi_awqos, 1'b0, axi_awprot, axi_awcache};
      end
      if (started) begin
        held_started++;
        if (attr != held_watch[k].attr) begin
          fail($sformatf("%s: %s with attributes %h, expected %h after the configuration access",
                         op_text(ops[held_watch[k].id]), kind, attr, held_watch[k].attr));
        end
        close_through(held_watch[k].config_id, $sformatf("%s of the held request %s", kind,
                                                         op_text(ops[held_watch[k].id])));
        held_watch.delete(k);
      end
    end
  endfunction

  function automatic void release_held(op_t op);
    for (int k = held_watch.size() - 1; k >= 0; k--) begin
      if (held_watch[k].id == op.id) begin
        held_watch.delete(k);
      end
    end
    close_through(op.held_by, $sformatf("response to the held request %s", op_text(op)));
  endfunction

  function automatic void note_status(int bit_index);
    foreach (ops[id]) begin
      if (ops[id].configuration && ops[id].request.address[7:0] == REG_STATUS) begin
        ops[id].status_window[bit_index] = 1;
      end
    end
    status_bits[bit_index] = 1;
    status_maybe[bit_index] = 0;
  endfunction

  // AXI_ATTR writes accepted before request id are in effect on the AXI port.
  function automatic void commit_attributes(int id);
    while (attr_ids.size() > 0 && attr_ids[0] < id) begin
      u_memory.attr_current = u_memory.attr_pending.pop_front();
      void'(attr_ids.pop_front());
    end
  endfunction

  function automatic void accept(request_t request, int table_index, bit measure);
    op_t         op;
    int          waiting_ops;
    logic [47:0] key;
    logic [7:0]  offset;
    bit          atomic;
    int          held_by;

    accepted_count++;

    held_by = close_passed_barriers();
    if (inv_valid && inv_ready) begin
      same_edge_count++;
    end

    op.id = next_id++;
    op.request = request;
    op.accepted = cycle;
    op.line = line_of(request.address);
    op.word = request.address >> 3;
    op.table_index = table_index;
    op.measure = measure;
    op.config_value = 0;
    op.barrier_after = 0;
    op.barrier_stall = 0;
    op.configuration = 0;
    op.request_error = 0;
    op.executes = 0;
    op.replay_read = 0;
    op.replay_write = 0;
    op.held_by = held_by;
    op.status_window = 0;

    atomic = request.opcode == FETCH_ADD || request.opcode == COMPARE_SWAP;
    offset = request.address[7:0];
    if (request.opcode == CONFIG_WRITE || request.opcode == CONFIG_READ) begin
      op.configuration = offset == REG_AXI_ATTR || offset == REG_CONTROL || offset == REG_STATUS;
      op.request_error = !op.configuration;
    end else begin
      op.request_error = !atomic || request.address[2:0] != 0;
    end
    op.free_order = op.configuration || op.request_error;

    // Barrier effects apply to every later acceptance
    if (op.configuration && request.opcode == CONFIG_WRITE) begin
      if (offset == REG_AXI_ATTR) begin
        attr_ids.push_back(op.id);
        u_memory.attr_pending.push_back(request.operand[11:0] & AXI_ATTR_MASK);
      end else if (offset == REG_CONTROL) begin
        reg_replay_enable = request.operand[0];
        if (request.operand[1]) begin
          flushes.push_back(cycle);
        end
      end
    end
    if (op.configuration) begin
      if (offset == REG_AXI_ATTR) begin
        if (request.opcode == CONFIG_WRITE) begin
          reg_attr = request.operand[11:0] & AXI_ATTR_MASK;
        end
        op.config_value = 64'(reg_attr);
      end else if (offset == REG_CONTROL) begin
        op.config_value = 64'(reg_replay_enable);
      end
    end

    if (!op.free_order) begin
      op.replay_read = request.duplicate && reg_replay_enable;
      op.executes = !op.replay_read;
      op.replay_write = op.executes && reg_replay_enable;
      line_order[op.line].push_back(op.id);
      if (op.executes) begin
        touch_word(op.word);
        words[op.word].outstanding++;
        words[op.word].last_accept = cycle;
      end
      if (op.replay_write) begin
        add_replay_write(op);
      end
    end

    key = {request.qpn, request.psn};
    ops_by_key[key].push_back(op.id);
    ops[op.id] = op;
    if (held_by != 0) begin
      hold(op);
    end
    if (op.configuration) begin
      barrier_t barrier;
      barrier.config_id = op.id;
      barrier.accepted = cycle;
      barrier.held = 0;
      barrier.held_traffic = 0;
      barrier.held_line = 0;
      barriers.push_back(barrier);
    end
    if (trace) begin
      $display("TRACE cycle %0d accept %s", cycle, op_text(op));
    end
  endfunction

  // ===========================================================================
  // Replay table
  // ===========================================================================

  function automatic int replay_slot(op_t op);
    return slice_of(op.line) * 256 + int'(replay_index(op.request.qpn, op.request.psn));
  endfunction

  function automatic bit surely_before(replay_write_t write, op_t op);
    return (write.line == op.line && write.accepted < op.accepted) || (write.done && write.answered <= op.accepted);
  endfunction

  function automatic bit surely_after(replay_write_t later, replay_write_t earlier);
    return (later.line == earlier.line && later.accepted > earlier.accepted)
        || (earlier.done && later.accepted >= earlier.answered);
  endfunction

  function automatic void add_replay_write(op_t op);
    replay_write_t   write;
    int              slot;
    longint unsigned oldest;
    bit              covered;
    replay_write_t   history[$];
    int              first;
    slot = replay_slot(op);
    write.id = op.id;
    write.qpn = op.request.qpn;
    write.psn = op.request.psn;
    write.line = op.line;
    write.accepted = op.accepted;
    write.answered = NEVER;
    write.done = 0;
    write.value = 0;
    history = replay_history[slot];
    history.push_back(write);

    // Drop writes that a later, answered write hides from every open request
    if (history.size() > 8) begin
      oldest = cycle;
      if (ops.size() > 0) begin
        void'(ops.first(first));
        oldest = ops[first].accepted;
      end
      for (int k = history.size() - 1; k >= 0; k--) begin
        covered = 0;
        foreach (history[j]) begin
          if (j != k && history[j].done && history[j].answered <= oldest && surely_after(history[j], history[k])) begin
            covered = 1;
          end
        end
        if (covered) begin
          history.delete(k);
        end
      end
    end
    replay_history[slot] = history;
  endfunction

  function automatic void finish_replay_write(op_t op, bit written, logic [63:0] value);
    int            slot;
    replay_write_t history[$];
    slot = replay_slot(op);
    history = replay_history[slot];
    foreach (history[k]) begin
      if (history[k].id == op.id) begin
        if (written) begin
          history[k].done = 1;
          history[k].answered = cycle;
          history[k].value = value;
        end else begin
          history.delete(k);
        end
        break;
      end
    end
    replay_history[slot] = history;
  endfunction

  // The duplicate reads whichever write was last in its slot when it
  // executed. Writes whose order against it is known from acceptance and
  // response times narrow the set of entries that it may find.
  function automatic bit replay_allowed(op_t op, response_t response, output string expected);
    int            slot;
    bit            possible[$];
    bit            miss_allowed;
    bit            any_before;
    bit            last;
    replay_write_t history[$];
    replay_write_t write;
    slot = replay_slot(op);
    history = replay_history[slot];
    miss_allowed = 0;
    any_before = 0;
    expected = "";
    foreach (history[k]) begin
      write = history[k];
      possible.push_back(write.id != op.id
                         && ((write.line == op.line) ? write.accepted < op.accepted : write.accepted < cycle));
      if (possible[k] && surely_before(write, op)) begin
        any_before = 1;
      end
    end
    if (!any_before) begin
      miss_allowed = 1;
      expected = {expected, " REPLAY_MISS(empty)"};
    end
    foreach (history[k]) begin
      if (possible[k]) begin
        last = 1;
        foreach (history[j]) begin
          if (j != k && possible[j] && surely_before(history[j], op)
              && surely_after(history[j], history[k])) begin
            last = 0;
          end
        end
        if (last) begin
          if (history[k].qpn == op.request.qpn && history[k].psn == op.request.psn) begin
            if (!history[k].done) begin
              expected = {expected, " REPLAYED(any)"};
              if (response.status == REPLAYED) begin
                return 1;
              end
            end else begin
              expected = {expected, $sformatf(" REPLAYED %h", history[k].value)};
              if (response.status == REPLAYED && response.value == history[k].value) begin
                return 1;
              end
            end
          end else begin
            miss_allowed = 1;
            expected = {expected, $sformatf(" REPLAY_MISS(#%0d)", history[k].id)};
          end
        end
      end
    end
    return miss_allowed && response.status == REPLAY_MISS && response.value == 0;
  endfunction

  // ===========================================================================
  // Line reads required after invalidations, flushes and errors
  // ===========================================================================

  function automatic void require_read(longint unsigned line, longint unsigned from, longint unsigned after,
                                       string cause);
    need_read_t need;
    need.from = from;
    need.after = after;
    need.cause = cause;
    need_read[line].push_back(need);
  endfunction

  // Reads of absent keys are kept apart from exists() because some simulators
  // insert the key when both sit in one expression.
  function automatic bit read_since(longint unsigned line, longint unsigned from);
    if (!u_memory.last_read_cycle.exists(line)) begin
      return 0;
    end
    return u_memory.last_read_cycle[line] > from;
  endfunction

  function automatic void check_line_read(op_t op);
    longint unsigned flush;
    need_read_t      needs[$];
    flush = NEVER;
    for (int k = flushes.size() - 1; k >= 0; k--) begin
      if (flushes[k] < op.accepted) begin
        flush = flushes[k];
        break;
      end
    end
    if (flush != NEVER && !flush_checked.exists(op.line)) begin
      flush_checked[op.line] = 0;
    end
    if (flush != NEVER && flush_checked[op.line] < flush) begin
      reads_checked++;
      if (!read_since(op.line, flush)) begin
        fail($sformatf("%s: line %h not read again after the flush accepted at cycle %0d",
                       op_text(op), op.line, flush));
      end
      flush_checked[op.line] = flush;
    end
    if (need_read.exists(op.line)) begin
      needs = need_read[op.line];
      for (int k = needs.size() - 1; k >= 0; k--) begin
        if (needs[k].after != NEVER && op.accepted > needs[k].after) begin
          reads_checked++;
          if (!read_since(op.line, needs[k].from)) begin
            fail($sformatf("%s: line %h not read again after the %s at cycle %0d", op_text(op), op.line,
                           needs[k].cause, needs[k].from));
          end
          needs.delete(k);
        end
      end
      need_read[op.line] = needs;
    end
  endfunction

  // ===========================================================================
  // Responses
  // ===========================================================================

  function automatic bit memory_error_allowed(op_t op);
    longint unsigned beat;
    if (!u_memory.read_error_cycle.exists(op.line)) begin
      return 0;
    end
    beat = u_memory.read_error_cycle[op.line];
    return op.accepted <= beat + MEMORY_ERROR_MARGIN && beat < cycle;
  endfunction

  // Checks a response against one operation; with commit set it also moves
  // the model past the operation, taking the response as seen.
  function automatic bit evaluate(op_t op, response_t response, bit commit, output string expected);
    word_t       state;
    bit          after_handshake;
    bit          ok;
    logic [63:0] base;
    logic [63:0] result;
    bit          writes;
    logic [7:0]  offset;
    logic [63:0] unsure;

    if (op.request_error) begin
      expected = "REQUEST_ERROR 0";
      return response.status == REQUEST_ERROR && response.value == 0;
    end

    if (op.configuration) begin
      offset = op.request.address[7:0];
      unsure = 0;
      if (offset == REG_STATUS) begin
        op.config_value = 64'(op.request.opcode == CONFIG_WRITE ? status_bits & ~op.request.operand[1:0] : status_bits);
        unsure = 64'((op.status_window | status_maybe) & ~(op.request.opcode == CONFIG_WRITE ? op.request.operand[1:0] : 2'b00));
      end
      expected = unsure == 0 ? $sformatf("OK %h", op.config_value)
                             : $sformatf("OK %h with bits %h either way", op.config_value, unsure);
      ok = response.status == OK && ((response.value ^ op.config_value) & ~unsure) == 0;
      if (commit) begin
        if (offset == REG_STATUS) begin
          update_status(op, response.value[1:0]);
        end
        barriers_answered(op);
        commit_attributes(op.id + 1);
        check_barrier(op);
      end
      return ok;
    end

    if (op.replay_read) begin
      return replay_allowed(op, response, expected);
    end

    // Executed fetch-add or compare-swap
    state = words[op.word];
    after_handshake = state.open && state.handshake != NEVER && op.accepted > state.handshake;
    if (response.status == MEMORY_ERROR) begin
      expected = "MEMORY_ERROR 0 after a failed line read";
      ok = response.value == 0 && memory_error_allowed(op);
      if (commit) begin
        words[op.word].outstanding--;
        finish_replay_write(op, 0, 0);
        check_line_read(op);
        resolve_open(op.word);
      end
      return ok;
    end

    if (state.overlap) begin
      expected = $sformatf("OK %h or %h (host write overlapping)", state.value, state.host);
      ok = response.value == state.value || response.value == state.host;
    end else if (after_handshake) begin
      expected = $sformatf("OK %h (host write)", state.host);
      ok = response.value == state.host;
    end else if (state.open) begin
      expected = $sformatf("OK %h or %h (host write racing)", state.value, state.host);
      ok = response.value == state.value || response.value == state.host;
    end else begin
      expected = $sformatf("OK %h", state.value);
      ok = response.value == state.value;
    end
    ok = ok && response.status == OK;
    if (!ok) begin
      expected = {expected, $sformatf(" [word %h: %0d open, host write %0d at cycle %0d, handshake %0d, last accepted %0d]",
                                      op.word << 3, state.outstanding, state.open, state.host_cycle,
                                      state.handshake, state.last_accept)};
    end
    if (commit) begin
      base = response.status == OK ? response.value : state.value;
      if (state.open && !after_handshake) begin
        if (base == state.host && base != state.value) begin
          window_host++;
        end else begin
          window_old++;
        end
      end
      if (state.open && !state.overlap && (after_handshake || (base == state.host && base != state.value))) begin
        words[op.word].open = 0;
      end
      if (op.request.opcode == FETCH_ADD) begin
        result = base + op.request.operand;
        writes = 1;
      end else begin
        writes = base == op.request.compare;
        result = writes ? op.request.operand : base;
      end
      if (writes && !state.overlap) begin
        words[op.word].open = 0;
      end
      words[op.word].value = result;
      words[op.word].outstanding--;
      if (op.replay_write) begin
        finish_replay_write(op, 1, base);
      end
      check_line_read(op);
      resolve_open(op.word);
    end
    return ok;
  endfunction

  // An error that arrives while a STATUS access waits may come after a held
  // request's access, so such bits are accepted either way and stay unsure
  // until a later access shows them.
  function automatic void update_status(op_t op, logic [1:0] seen);
    logic [1:0] cleared;
    cleared = op.request.opcode == CONFIG_WRITE ? op.request.operand[1:0] : 2'b00;
    for (int b = 0; b < 2; b++) begin
      if (cleared[b]) begin
        status_bits[b] = 0;
        status_maybe[b] = op.status_window[b];
      end else if (op.status_window[b]) begin
        status_bits[b] = 1;
        status_maybe[b] = 0;
      end else if (status_maybe[b]) begin
        status_bits[b] = seen[b];
        status_maybe[b] = 0;
      end
    end
  endfunction

  function automatic void barriers_answered(op_t op);
    for (int k = barriers.size() - 1; k >= 0; k--) begin
      if (barriers[k].config_id <= op.id) begin
        barriers.delete(k);
      end
    end
  endfunction

  // Everything accepted before a configuration request has been answered and
  // every write-through of it has landed.
  function automatic void check_barrier(op_t op);
    int late;
    late = 0;
    foreach (line_order[line]) begin
      if (line_order[line].size() > 0 && ops[line_order[line][0]].accepted < op.accepted) begin
        fail($sformatf("configuration response %s before the response of %s", op_text(op),
                       op_text(ops[line_order[line][0]])));
        return;
      end
    end
    foreach (words[word]) begin
      if (!words[word].open && words[word].outstanding == 0 && words[word].last_accept < op.accepted
          && u_memory.peek(word) != words[word].value) begin
        if (late < 4) begin
          fail($sformatf("configuration response %s while word %h holds %h in host memory, expected %h",
                         op_text(op), word << 3, u_memory.peek(word), words[word].value));
        end
        late++;
      end
    end
  endfunction

  function automatic void remove_op(int id);
    op_t         op;
    logic [47:0] key;
    int          ids[$];
    int          found[$];
    op = ops[id];
    key = {op.request.qpn, op.request.psn};
    ids = ops_by_key[key];
    found = ids.find_first_index(x) with (x == id);
    if (found.size() > 0) begin
      ids.delete(found[0]);
    end
    if (ids.size() == 0) begin
      ops_by_key.delete(key);
    end else begin
      ops_by_key[key] = ids;
    end
    if (!op.free_order) begin
      ids = line_order[op.line];
      found = ids.find_first_index(x) with (x == id);
      if (found.size() > 0) begin
        ids.delete(found[0]);
      end
      if (ids.size() == 0) begin
        line_order.delete(op.line);
      end else begin
        line_order[op.line] = ids;
      end
    end
    ops.delete(id);
  endfunction

  function automatic void handle_response(response_t response);
    logic [47:0] key;
    int          chosen;
    int          mismatch;
    int          waiting;
    string       expected;
    string       mismatch_expected;
    op_t         op;
    int          latency;
    int          candidates[$];
    int          ids[$];
    int          found[$];

    answered_count++;
    if (response.reserved != 0) begin
      fail($sformatf("response reserved bits %h set: %s", response.reserved, response_text(response)));
    end
    key = {response.qpn, response.psn};
    if (!ops_by_key.exists(key)) begin
      fail($sformatf("response to no open request: %s", response_text(response)));
      return;
    end

    chosen = 0;
    mismatch = 0;
    waiting = 0;
    candidates = ops_by_key[key];
    foreach (candidates[k]) begin
      op = ops[candidates[k]];
      if (op.request.opcode != response.opcode) begin
        continue;
      end
      if (!op.free_order && line_order[op.line][0] != op.id) begin
        if (waiting == 0) begin
          waiting = op.id;
        end
        continue;
      end
      if (evaluate(op, response, 0, expected)) begin
        chosen = op.id;
        break;
      end
      if (mismatch == 0) begin
        mismatch = op.id;
        mismatch_expected = expected;
      end
    end

    if (chosen == 0 && mismatch != 0) begin
      fail($sformatf("%s: got %s, expected %s", op_text(ops[mismatch]), response_text(response), mismatch_expected));
      chosen = mismatch;
    end
    if (chosen == 0 && waiting != 0) begin
      fail($sformatf("%s answered before %s on line %h (got %s)", op_text(ops[waiting]),
                     op_text(ops[line_order[ops[waiting].line][0]]), ops[waiting].line, response_text(response)));
      chosen = waiting;
      ids = line_order[ops[waiting].line];
      found = ids.find_first_index(x) with (x == waiting);
      ids.delete(found[0]);
      ids.push_front(waiting);
      line_order[ops[waiting].line] = ids;
    end
    if (chosen == 0) begin
      fail($sformatf("response with an opcode that no open request has: %s", response_text(response)));
      return;
    end

    op = ops[chosen];
    status_count[response.status]++;
    answers[key] = response;
    if (op.barrier_after != 0 && cycle > op.barrier_after + BARRIER_SLACK + longint'(rsp_stall_cycles - op.barrier_stall)
        && !barrier_reported.exists(op.barrier_op)) begin
      barrier_reported[op.barrier_op] = 1;
      barrier_fail($sformatf("%s answered at cycle %0d, so the barrier of configuration request #%0d was passed at cycle %0d",
                     op_text(op), cycle, op.barrier_op, op.barrier_after));
    end
    if (trace) begin
      $display("TRACE cycle %0d answer #%0d %s", cycle, op.id, response_text(response));
    end
    if (op.held_by != 0) begin
      release_held(op);
    end
    void'(evaluate(op, response, 1, expected));
    if (op.table_index >= 0) begin
      response_t want;
      want = case_table[op.table_index][383:256];
      table_checked++;
      if (response.status != want.status || response.value != want.value) begin
        fail($sformatf("%s: got %s, reference model gives %s", op_text(op), response_text(response),
                       response_text(want)));
      end
    end
    if (op.measure) begin
      latency = int'(cycle - 1 - op.accepted);
      measured_count++;
      latency_of[key] = latency;
      if (latency > hit_latency_max) begin
        hit_latency_max = latency;
      end
      if (latency > HIT_LATENCY_LIMIT) begin
        fail($sformatf("%s: hit answered after %0d cycles", op_text(op), latency));
      end
    end
    remove_op(chosen);
  endfunction

  // ===========================================================================
  // Reset
  // ===========================================================================

  bit              reset_low = 1;
  bit              reset_memory_too = 0;
  longint unsigned reset_fall = 0;
  longint unsigned reset_rise = NEVER;
  int              resets_done = 0;
  bit              ready_after_reset = 0;
  bit [2:0]        valid_at_fall = 0;

  function automatic void scoreboard_reset();
    ops.delete();
    ops_by_key.delete();
    line_order.delete();
    need_read.delete();
    flushes.delete();
    flush_checked.delete();
    foreach (replay_history[k]) begin
      replay_history[k].delete();
    end
    if (reset_memory_too) begin
      u_memory.clear_memory();
    end
    foreach (words[word]) begin
      words[word].value = u_memory.peek(word);
      words[word].outstanding = 0;
      words[word].open = 0;
      words[word].handshake = NEVER;
      words[word].overlap = 0;
    end
    reg_attr = AXI_ATTR_RESET;
    reg_replay_enable = 1;
    status_bits = 0;
    status_maybe = 0;
    attr_ids.delete();
    u_memory.attr_pending.delete();
    barriers.delete();
    held_watch.delete();
    u_memory.attr_current = AXI_ATTR_RESET;
    u_memory.read_error_events.delete();
    u_memory.write_error_events.delete();
    resets_done++;
  endfunction

  // Ports are checked quiet from the first edge that sees rst_n low until the
  // second edge after it rises, the widest window of a 2 to 3 cycle synchronizer.
  // The readies of the AXI responses must be high from the third edge on.
  function automatic void monitor_reset();
    bit quiet;
    bit running;
    if (!rst_n && !reset_low) begin
      reset_low = 1;
      reset_fall = cycle;
    end else if (rst_n && reset_low) begin
      reset_low = 0;
      reset_rise = cycle;
      ready_after_reset = 0;
    end
    quiet = reset_low || cycle <= reset_rise + 2;
    running = !reset_low && reset_rise != NEVER && cycle >= reset_rise + 3;

    // req_ready within 16 cycles of the release
    if (!reset_low && reset_rise != NEVER && cycle > reset_rise && cycle <= reset_rise + READY_AFTER_RESET) begin
      if (req_ready === 1) begin
        ready_after_reset = 1;
      end
      if (cycle == reset_rise + READY_AFTER_RESET && !ready_after_reset) begin
        fail($sformatf("req_ready not high within %0d cycles after rst_n was released (first seen high at cycle %0d)",
                       READY_AFTER_RESET, reset_rise));
      end
    end
    if (quiet && cycle >= 4 && (req_ready !== 0 || inv_ready !== 0 || axi_rready !== 0 || axi_bready !== 0
                                || rsp_valid !== 0 || axi_arvalid !== 0 || axi_awvalid !== 0
                                || axi_wvalid !== 0)) begin
      fail($sformatf("port active in reset: req_ready %b inv_ready %b rready %b bready %b rsp_valid %b arvalid %b awvalid %b wvalid %b",
                     req_ready, inv_ready, axi_rready, axi_bready, rsp_valid, axi_arvalid, axi_awvalid, axi_wvalid));
    end
    if (running && (axi_rready !== 1 || axi_bready !== 1)) begin
      fail($sformatf("rready %b bready %b low outside reset", axi_rready, axi_bready));
    end
    if (running && $isunknown({req_ready, rsp_valid, inv_ready, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready,
                               axi_bready})) begin
      fail($sformatf("control output unknown: req_ready %b rsp_valid %b inv_ready %b arvalid %b awvalid %b wvalid %b",
                     req_ready, rsp_valid, inv_ready, axi_arvalid, axi_awvalid, axi_wvalid));
    end
    if (reset_low && cycle == reset_fall + 3) begin
      scoreboard_reset();
    end
  endfunction

  // Handshake outputs while rst_n is low
  // Sampled 1 ps after each clock edge and after rst_n falls, so that a fall
  // in mid-cycle must clear the ports before the next edge of clk.
  wire [7:0] handshake_out = {req_ready, rsp_valid, inv_ready, axi_arvalid, axi_awvalid, axi_wvalid,
                              axi_rready, axi_bready};

  always @(posedge clk or negedge clk or negedge rst_n) begin
    #0.001;
    if (!rst_n && handshake_out !== 8'b0) begin
      fail($sformatf("handshake output active with rst_n low: req_ready %b rsp_valid %b inv_ready %b arvalid %b awvalid %b wvalid %b rready %b bready %b",
                     req_ready, rsp_valid, inv_ready, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
    end
  end

  // ===========================================================================
  // Request driver and response monitor
  // ===========================================================================

  request_t send_queue[$];
  int       send_table[$];
  bit       send_measure[$];
  int       send_gap[$];
  int       current_table = -1;
  bit       current_measure = 0;
  int       request_gap_percent = 0;
  bit       hold_requests = 0;
  int       rsp_ready_percent = 100;
  bit       rsp_hold = 0;
  bit       rsp_was_waiting = 0;
  logic [127:0] rsp_held;

  function automatic void drive_requests();
    if (req_valid && req_ready && resets_done > 0) begin
      accept(request_t'(req_data), current_table, current_measure);
    end
    if (req_valid && !req_ready) begin
      req_stall_cycles++;
    end
    if (!(req_valid && !req_ready)) begin
      if (send_gap.size() > 0 && send_gap[0] > 0) begin
        send_gap[0] = send_gap[0] - 1;
        req_valid <= 0;
      end else if (send_queue.size() > 0 && !hold_requests && !chance(request_gap_percent)) begin
        req_valid <= 1;
        req_data <= send_queue.pop_front();
        current_table = send_table.pop_front();
        current_measure = send_measure.pop_front();
        void'(send_gap.pop_front());
      end else begin
        req_valid <= 0;
      end
    end
  endfunction

  // Outputs are judged only once the first reset has acted, because a
  // netlist may start from any state.
  function automatic void monitor_responses();
    if (resets_done == 0) begin
      rsp_ready <= 1;
      return;
    end
    if (rsp_valid === 1 && !rsp_ready) begin
      rsp_stall_cycles++;
    end
    if (rsp_was_waiting && !reset_low && (rsp_valid !== 1 || rsp_data !== rsp_held)) begin
      fail($sformatf("rsp_valid or rsp_data changed before acceptance (was %h)", rsp_held));
    end
    rsp_was_waiting = rsp_valid === 1 && !rsp_ready;
    rsp_held = rsp_data;
    if (rsp_valid === 1 && rsp_ready) begin
      handle_response(response_t'(rsp_data));
    end
    rsp_ready <= !rsp_hold && chance(rsp_ready_percent);
  endfunction

  // ===========================================================================
  // Invalidation source
  // ===========================================================================

  typedef struct {
    longint unsigned line;
    int              word;
    bit              poke;
    logic [63:0]     value;
  } invalidation_t;

  invalidation_t   inv_queue[$];
  bit              inv_busy = 0;
  bit              inv_poked = 0;
  longint unsigned inv_word;
  longint unsigned inv_from;
  longint unsigned inv_line;
  longint unsigned last_inv_handshake = 0;

  function automatic void drive_invalidations();
    invalidation_t item;
    need_read_t    needs[$];
    if (inv_valid && inv_ready && resets_done > 0) begin
      invalidations_done++;
      last_inv_handshake = cycle;
      if (need_read.exists(inv_line)) begin
        needs = need_read[inv_line];
        foreach (needs[k]) begin
          if (needs[k].from == inv_from && needs[k].after == NEVER) begin
            needs[k].after = cycle;
          end
        end
        need_read[inv_line] = needs;
      end
      if (inv_poked && words.exists(inv_word)) begin
        if (words[inv_word].open && words[inv_word].handshake == NEVER) begin
          words[inv_word].handshake = cycle;
          resolve_open(inv_word);
        end
      end
      inv_busy = 0;
      inv_valid <= 0;
    end
    if (!inv_busy && inv_queue.size() > 0 && rst_n) begin
      item = inv_queue.pop_front();
      inv_line = item.line;
      inv_word = (item.line << 3) + longint'(item.word);
      inv_from = cycle;
      inv_poked = 0;
      if (item.poke && word_quiet(inv_word)) begin
        touch_word(inv_word);
        u_memory.poke(inv_word, item.value);
        words[inv_word].open = 1;
        words[inv_word].host = item.value;
        words[inv_word].host_cycle = cycle;
        words[inv_word].handshake = NEVER;
        inv_poked = 1;
        pokes_done++;
      end
      require_read(item.line, cycle, NEVER, "invalidation");
      inv_busy = 1;
      inv_valid <= 1;
      inv_addr <= (item.line << 6) | 64'($urandom_range(63));
    end
  endfunction

  // ===========================================================================
  // Error events from the memory model
  // ===========================================================================

  int error_reads_seen = 0;

  function automatic void poll_memory();
    if (u_memory.read_errors != error_reads_seen) begin
      error_reads_seen = u_memory.read_errors;
      note_status(1);
    end
    while (u_memory.read_error_events.size() > 0) begin
      require_read(u_memory.read_error_events[0].line, u_memory.read_error_events[0].cycle,
                   u_memory.read_error_events[0].cycle + MEMORY_ERROR_MARGIN, "failed line read");
      void'(u_memory.read_error_events.pop_front());
    end
    while (u_memory.write_error_events.size() > 0) begin
      longint unsigned word;
      longint unsigned beat;
      word = u_memory.write_error_events[0].word;
      beat = u_memory.write_error_events[0].cycle;
      void'(u_memory.write_error_events.pop_front());
      note_status(0);
      touch_word(word);
      if (words[word].outstanding != 0 || words[word].open) begin
        fail($sformatf("testbench: write error injected on word %h with requests in flight", word << 3));
      end
      words[word].open = 1;
      words[word].host = u_memory.peek(word);
      words[word].host_cycle = beat;
      words[word].handshake = beat + WRITE_ERROR_SETTLE;
      require_read(word >> 3, beat, beat + WRITE_ERROR_SETTLE, "write error");
    end
  endfunction

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  longint unsigned run_limit = 400000;
  int              answer_limit = 20000;

  function automatic void watchdog();
    int first;
    if (u_memory.errors >= MAX_ERRORS) begin
      $display("NOTE stopping after %0d memory model errors", u_memory.errors);
      finish_run();
    end
    if (cycle > run_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", run_limit));
      finish_run();
    end
    if (cycle % 256 == 0 && ops.size() > 0) begin
      void'(ops.first(first));
      if (cycle - ops[first].accepted > longint'(answer_limit)) begin
        fail($sformatf("watchdog: %s not answered after %0d cycles (%0d open)", op_text(ops[first]),
                       answer_limit, ops.size()));
        finish_run();
      end
    end
  endfunction

  always @(posedge clk) begin
    monitor_reset();
    monitor_held();
    drive_requests();
    monitor_responses();
    drive_invalidations();
    poll_memory();
    watchdog();
  end

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================

  longint unsigned region;
  int              set_offset[SLICES][SETS];
  int              next_psn = 1;
  request_t        recent[$];

  function automatic void choose_region();
    longint unsigned base;
    base = {$urandom, $urandom} & 64'h0000_3FFF_FFFF_FFFF;
    region = (base / SAME_SET_STRIDE) * SAME_SET_STRIDE;
  endfunction

  function automatic void build_offsets();
    for (int offset = 0; offset < int'(SAME_SET_STRIDE); offset++) begin
      set_offset[slice_of(longint'(offset))][set_of(longint'(offset))] = offset;
    end
  endfunction

  // Lines with the same slice and set differ in way_index only.
  function automatic longint unsigned line_at(int slice, int set, int way_index);
    return region + SAME_SET_STRIDE * longint'(way_index) + longint'(set_offset[slice][set]);
  endfunction

  function automatic longint unsigned word_address(longint unsigned line, int word);
    return (line << 6) + 8 * longint'(word);
  endfunction

  function automatic request_t make_request(logic [3:0] opcode, longint unsigned address, logic [63:0] operand,
                                            logic [63:0] compare);
    request_t request;
    request = '0;
    request.opcode = opcode;
    request.address = address;
    request.operand = operand;
    request.compare = compare;
    request.qpn = 24'h100000 | 24'($urandom_range(255));
    request.psn = 24'(next_psn);
    next_psn++;
    return request;
  endfunction

  function automatic logic [63:0] random_operand();
    if (chance(50)) begin
      return 64'($urandom_range(255)) + 1;
    end
    return {$urandom, $urandom} | 64'h1;
  endfunction

  function automatic request_t random_atomic(longint unsigned line);
    longint unsigned address;
    address = word_address(line, int'($urandom_range(7)));
    if (chance(70)) begin
      return make_request(FETCH_ADD, address, random_operand(), 0);
    end
    return make_request(COMPARE_SWAP, address, {$urandom, $urandom},
                        chance(50) ? model_word(address >> 3) : {$urandom, $urandom});
  endfunction

  function automatic request_t duplicate_of_recent();
    request_t request;
    request = recent[$urandom_range(recent.size() - 1)];
    request.duplicate = 1;
    return request;
  endfunction

  function automatic void remember(request_t request);
    if (!request.duplicate && (request.opcode == FETCH_ADD || request.opcode == COMPARE_SWAP)) begin
      recent.push_back(request);
      if (recent.size() > 48) begin
        void'(recent.pop_front());
      end
    end
  endfunction

  task automatic send(request_t request, int table_index = -1, bit measure = 0, int gap = 0);
    while (send_queue.size() >= 4) begin
      @(posedge clk);
    end
    send_queue.push_back(request);
    send_table.push_back(table_index);
    send_measure.push_back(measure);
    send_gap.push_back(gap);
    remember(request);
  endtask

  function automatic void post(request_t request);
    send_queue.push_back(request);
    send_table.push_back(-1);
    send_measure.push_back(0);
    send_gap.push_back(0);
    remember(request);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int limit = 30000);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || req_valid || ops.size() > 0 || inv_busy || inv_queue.size() > 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("drain: %0d requests still open after %0d cycles", ops.size(), limit));
      finish_run();
    end
    @(posedge clk);
  endtask

  // Every write-through has landed once no write is outstanding and every
  // settled word in host memory equals the model.
  task automatic check_memory(int limit = 4000);
    int waited;
    int mismatches;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      mismatches = 0;
      if (u_memory.outstanding_writes() == 0) begin
        foreach (words[word]) begin
          if (!words[word].open && words[word].outstanding == 0 && u_memory.peek(word) != words[word].value) begin
            mismatches++;
          end
        end
      end
    end while ((u_memory.outstanding_writes() != 0 || mismatches != 0) && waited < limit);
    if (waited >= limit) begin
      mismatches = 0;
      foreach (words[word]) begin
        if (!words[word].open && words[word].outstanding == 0 && u_memory.peek(word) != words[word].value) begin
          if (mismatches < 4) begin
            fail($sformatf("host memory word %h holds %h, expected %h", word << 3, u_memory.peek(word),
                           words[word].value));
          end
          mismatches++;
        end
      end
      fail($sformatf("%0d writes outstanding and %0d words differ after %0d cycles",
                     u_memory.outstanding_writes(), mismatches, limit));
    end
  endtask

  task automatic send_alone(request_t request, int table_index = -1, bit measure = 0);
    drain();
    send(request, table_index, measure);
    drain();
  endtask

  task automatic invalidate(longint unsigned line, bit poke, int word = -1, logic [63:0] value = 0);
    invalidation_t item;
    item.line = line;
    item.word = word < 0 ? int'($urandom_range(7)) : word;
    item.poke = poke;
    item.value = value != 0 ? value : {$urandom, $urandom};
    inv_queue.push_back(item);
  endtask

  task automatic wait_invalidations();
    while (inv_busy || inv_queue.size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic set_memory(int read_min, int read_max, int write_min, int write_max);
    u_memory.read_latency_min = read_min;
    u_memory.read_latency_max = read_max;
    u_memory.write_latency_min = write_min;
    u_memory.write_latency_max = write_max;
  endtask

  task automatic set_ready(int ar, int aw, int w);
    u_memory.ar_ready_percent = ar;
    u_memory.aw_ready_percent = aw;
    u_memory.w_ready_percent = w;
  endtask

  task automatic config_write(logic [7:0] offset, logic [63:0] value);
    send(make_request(CONFIG_WRITE, 64'(offset), value, 0));
  endtask

  task automatic config_read(logic [7:0] offset);
    send(make_request(CONFIG_READ, 64'(offset), 0, 0));
  endtask

  // Random operations over a pool of lines, with duplicates, request errors,
  // configuration requests and invalidations mixed in by percentage.
  longint unsigned pool[$];
  int              duplicate_percent = 0;
  int              error_percent = 0;
  int              config_percent = 0;
  int              invalidate_percent = 0;

  task automatic traffic(int count);
    request_t request;
    for (int k = 0; k < count; k++) begin
      if (recent.size() > 0 && chance(duplicate_percent)) begin
        request = duplicate_of_recent();
      end else if (chance(error_percent)) begin
        request = random_atomic(pool[$urandom_range(pool.size() - 1)]);
        if (chance(50)) begin
          request.opcode = 4'($urandom_range(3, 7));
        end else begin
          request.address[2:0] = 3'($urandom_range(1, 7));
        end
      end else if (chance(config_percent)) begin
        case ($urandom_range(9))
          0, 1, 2, 3: request = make_request(CONFIG_READ, 64'(8 * $urandom_range(2)), 0, 0);
          4, 5:       request = make_request(CONFIG_WRITE, 64'(REG_AXI_ATTR), {$urandom, $urandom}, 0);
          6:          request = make_request(CONFIG_WRITE, 64'(REG_CONTROL), 64'h3, 0);
          7:          request = make_request(CONFIG_WRITE, 64'(REG_CONTROL), 64'($urandom_range(1)), 0);
          8:          request = make_request(CONFIG_WRITE, 64'(REG_STATUS), 64'($urandom_range(3)), 0);
          default:    request = make_request(CONFIG_READ, 64'(REG_STATUS), 0, 0);
        endcase
      end else begin
        request = random_atomic(pool[$urandom_range(pool.size() - 1)]);
      end
      if (chance(invalidate_percent) && inv_queue.size() < 2) begin
        invalidate(pool[$urandom_range(pool.size() - 1)], chance(70));
      end
      send(request);
    end
  endtask

  task automatic clear_mix();
    duplicate_percent = 0;
    error_percent = 0;
    config_percent = 0;
    invalidate_percent = 0;
    request_gap_percent = 0;
    rsp_ready_percent = 100;
    u_memory.read_error_percent = 0;
    u_memory.read_order = 1;
    set_ready(100, 100, 100);
  endtask

  task automatic run_table(string name);
    request_t request;
    logic [31:0] control;
    for (int k = 0; k < 1024; k++) begin
      case_table[k] = '0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_table);
    case_count = 0;
    for (int k = 0; k < 1024 && case_table[k][415]; k++) begin
      control = case_table[k][415:384];
      request = case_table[k][255:0];
      if (control[0]) begin
        drain();
      end
      wait_cycles(int'(control[15:8]));
      if (control[1]) begin
        u_memory.fail_read_line[line_of(request.address)] = 1;
      end
      send(request, k);
      case_count++;
    end
    drain();
    if (case_count == 0) begin
      fail({"no cases read from tests/cases/", name, ".hex"});
    end
    $display("NOTE %0d directed cases from tests/cases/%s.hex", case_count, name);
  endtask


  // ===========================================================================
  // Directed cases from the protocol models
  // ===========================================================================
  // Lines A, B and C share slice 0 and set 0. Keys K1 and K3 share replay
  // index 0x11.

  localparam longint unsigned LINE_A = 64'h000;
  localparam longint unsigned LINE_B = 64'h180;
  localparam logic [23:0]     KEY_QPN = 24'h000010;
  localparam logic [23:0]     K1_PSN = 24'h000001;
  localparam logic [23:0]     K2_PSN = 24'h000002;
  localparam logic [23:0]     K3_PSN = 24'h000100;

  task automatic quiesce();
    drain();
    check_memory();
  endtask

  task automatic host_set(longint unsigned address, logic [63:0] value);
    if (!word_quiet(address >> 3)) begin
      fail($sformatf("testbench: host write to word %h with requests in flight", address));
    end
    touch_word(address >> 3);
    words[address >> 3].value = value;
    u_memory.poke(address >> 3, value);
  endtask

  // The outcome is free until the word is quiet again, when host memory
  // holds what every later operation must see.
  task automatic overlap_write(longint unsigned address, logic [63:0] value);
    longint unsigned word;
    word = address >> 3;
    touch_word(word);
    u_memory.poke(word, value);
    words[word].open = 1;
    words[word].overlap = 1;
    words[word].host = value;
    words[word].host_cycle = cycle;
    words[word].handshake = NEVER;
    overlaps_done++;
  endtask

  task automatic settle_overlap(longint unsigned address);
    longint unsigned word;
    word = address >> 3;
    drain();
    while (u_memory.write_open(word)) begin
      @(posedge clk);
    end
    wait_cycles(40);
    words[word].value = u_memory.peek(word);
    words[word].open = 0;
    words[word].overlap = 0;
  endtask

  task automatic uncache(longint unsigned line);
    invalidate(line, 0);
    wait_invalidations();
  endtask

  task automatic wait_read(longint unsigned line, longint unsigned since);
    while (!read_since(line, since)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_fill(longint unsigned line, longint unsigned since);
    while (!u_memory.last_fill_cycle.exists(line)) begin
      @(posedge clk);
    end
    while (u_memory.last_fill_cycle[line] <= since) begin
      @(posedge clk);
    end
  endtask

  function automatic request_t keyed(logic [3:0] opcode, longint unsigned address, logic [23:0] psn, bit duplicate);
    request_t request;
    request = make_request(opcode, address, 1, 0);
    request.qpn = KEY_QPN;
    request.psn = psn;
    request.duplicate = duplicate;
    return request;
  endfunction

  function automatic void expect_answer(string name, request_t request, logic [3:0] status, logic [63:0] value);
    logic [47:0] key;
    key = {request.qpn, request.psn};
    if (!answers.exists(key)) begin
      fail($sformatf("%s: no response to %s", name, request_text(request)));
    end else if (answers[key].status != status || answers[key].value != value) begin
      fail($sformatf("%s: %s answered %s, expected %s %h", name, request_text(request), response_text(answers[key]),
                     status_name(status), value));
    end
  endfunction

  // Read again after an invalidation waits for queued writes
  task automatic case_read_after_invalidation();
    request_t first;
    request_t second;
    request_t third;
    longint unsigned start;
    for (int offset = 0; offset <= 10; offset++) begin
      quiesce();
      host_set(word_address(LINE_A, 0), 64'h10);
      host_set(word_address(LINE_A, 1), 64'h20);
      uncache(LINE_A);
      set_memory(1, 1, 20, 40);
      u_memory.aw_hold = 1;
      start = cycle;
      first = make_request(FETCH_ADD, word_address(LINE_A, 0), 1, 0);
      second = make_request(FETCH_ADD, word_address(LINE_A, 0), 1, 0);
      send(first);
      send(second);
      wait_fill(LINE_A, start);
      wait_cycles(offset);
      invalidate(LINE_A, 1, 1, 64'h99);
      wait_invalidations();

      // The re-read for a third request must wait for both write responses
      third = make_request(FETCH_ADD, word_address(LINE_A, 1), 1, 0);
      send(third);
      wait_cycles(40);
      u_memory.aw_hold = 0;
      quiesce();
      expect_answer("read after invalidation", first, OK, 64'h10);
      expect_answer("read after invalidation", second, OK, 64'h11);
      expect_answer("read after invalidation", third, OK, 64'h99);
      if (u_memory.peek(LINE_A << 3) != 64'h12 || u_memory.peek((LINE_A << 3) + 1) != 64'h9A) begin
        fail($sformatf("read after invalidation, offset %0d: host A.0 %h A.1 %h, expected 12 and 9a", offset,
                       u_memory.peek(LINE_A << 3), u_memory.peek((LINE_A << 3) + 1)));
      end
    end
    $display("NOTE model case: read again after an invalidation, 11 offsets");
  endtask

  // A fill that arrived before an invalidation is not used
  task automatic case_fill_before_invalidation();
    request_t first;
    request_t second;
    longint unsigned start;
    for (int offset = 0; offset <= 10; offset++) begin
      quiesce();
      host_set(word_address(LINE_A, 0), 64'h10);
      host_set(word_address(LINE_A, 1), 64'h20);
      uncache(LINE_A);
      set_memory(20, 20, 20, 40);
      start = cycle;
      first = make_request(FETCH_ADD, word_address(LINE_A, 0), 1, 0);
      send(first);
      wait_read(LINE_A, start);

      // The beat is due 21 cycles after its AR; the sweep covers two cycles
      // before it to eight after.
      wait_cycles(18 + offset);
      invalidate(LINE_A, 1, 1, 64'h99);
      wait_invalidations();
      second = make_request(FETCH_ADD, word_address(LINE_A, 1), 1, 0);
      send(second);
      quiesce();
      expect_answer("fill before invalidation", first, OK, 64'h10);
      expect_answer("fill before invalidation", second, OK, 64'h99);
    end
    $display("NOTE model case: fill that arrived before an invalidation, 11 offsets");
  endtask

  // A hit's bank read against an earlier hit's write-back
  task automatic case_hit_after_hit();
    request_t first;
    request_t second;
    quiesce();
    send(make_request(FETCH_ADD, word_address(LINE_A, 0), 1, 0));
    send(make_request(FETCH_ADD, word_address(LINE_B, 0), 1, 0));
    quiesce();
    for (int distance = 1; distance <= 6; distance++) begin
      wait_cycles(20);
      first = make_request(FETCH_ADD, word_address(LINE_A, 0), 1, 0);
      second = make_request(FETCH_ADD, word_address(LINE_B, 0), 1, 0);
      send(first, -1, 1);
      send(second, -1, 1, distance - 1);
      drain();
      if (latency_of[{second.qpn, second.psn}] > latency_of[{first.qpn, first.psn}] + 1) begin
        fail($sformatf("hit after hit at distance %0d: latencies %0d and %0d", distance,
                       latency_of[{first.qpn, first.psn}], latency_of[{second.qpn, second.psn}]));
      end
    end
    quiesce();
    $display("NOTE model case: hit after hit at distances 1 to 6");
  endtask

  // Duplicates behind other operations on the replay SRAM
  task automatic case_replay_order();
    request_t original;
    request_t other;
    request_t duplicate;
    logic [63:0] value;

    quiesce();
    send(make_request(FETCH_ADD, word_address(LINE_A, 0), 1, 0));
    quiesce();
    value = model_word(LINE_A << 3);
    original = keyed(FETCH_ADD, word_address(LINE_A, 0), K1_PSN, 0);
    send(original);
    quiesce();
    expect_answer("duplicate after another operation", original, OK, value);
    other = keyed(FETCH_ADD, word_address(LINE_A, 0), K2_PSN, 0);
    duplicate = keyed(FETCH_ADD, word_address(LINE_A, 0), K1_PSN, 1);
    send(other);
    send(duplicate);
    quiesce();
    expect_answer("duplicate after another operation", other, OK, value + 1);
    expect_answer("duplicate after another operation", duplicate, REPLAYED, value);
    duplicate = keyed(FETCH_ADD, word_address(LINE_A, 0), K2_PSN, 1);
    send(duplicate);
    quiesce();
    expect_answer("duplicate after another operation", duplicate, REPLAYED, value + 1);

    value = model_word(LINE_A << 3);
    original = keyed(FETCH_ADD, word_address(LINE_A, 0), K1_PSN, 0);
    other = keyed(FETCH_ADD, word_address(LINE_A, 0), K3_PSN, 0);
    duplicate = keyed(FETCH_ADD, word_address(LINE_A, 0), K1_PSN, 1);
    send(original);
    send(other);
    send(duplicate);
    quiesce();
    expect_answer("duplicate behind a later write of its index", other, OK, value + 1);
    expect_answer("duplicate behind a later write of its index", duplicate, REPLAY_MISS, 0);
    duplicate = keyed(FETCH_ADD, word_address(LINE_A, 0), K3_PSN, 1);
    send(duplicate);
    quiesce();
    expect_answer("duplicate behind a later write of its index", duplicate, REPLAYED, value + 1);
    $display("NOTE model cases: duplicate after another operation, duplicate behind a later write of its index");
  endtask

  // ===========================================================================
  // Sweeps over every set, way and table index
  // ===========================================================================

  // The sweeps walk queues, not constant loops, because the simulator would
  // unroll a constant loop around a blocking task into one huge function.
  function automatic void every_way(output longint unsigned lines[$], output int slots[$]);
    int k;
    lines.delete();
    slots.delete();
    k = 0;
    while (k < 4 * SETS * SLICES) begin
      lines.push_back(line_at(k % SLICES, (k / SLICES) % SETS, k / (SLICES * SETS)));
      slots.push_back(k / (SLICES * SETS));
      k++;
    end
  endfunction

  // Four lines fill the four ways of every set of every slice
  task automatic fill_every_way();
    longint unsigned lines[$];
    int              slots[$];
    every_way(lines, slots);
    foreach (lines[k]) begin
      send(make_request(FETCH_ADD, word_address(lines[k], slots[k]), 1, 0));
    end
    drain();
  endtask

  // Valid bits of every way: cleared by reset, set by an install, cleared by
  // a flush and by an invalidation, and kept by a hit.
  task automatic sweep_ways();
    int              reads_before;
    longint unsigned lines[$];
    int              slots[$];
    set_memory(4, 12, 4, 20);
    fill_every_way();
    quiesce();
    wait_cycles(int'($urandom_range(5)));
    reset_memory_too = 1;
    pulse_reset(1);
    wait_cycles(8);
    fill_every_way();
    quiesce();

    config_write(REG_CONTROL, 64'h3);
    quiesce();
    every_way(lines, slots);
    foreach (lines[k]) begin
      host_set(word_address(lines[k], slots[k]), {$urandom, $urandom});
    end
    fill_every_way();
    quiesce();

    reads_before = u_memory.reads_accepted;
    fill_every_way();
    quiesce();
    if (u_memory.reads_accepted != reads_before) begin
      fail($sformatf("%0d line reads for %0d lines that fill their sets exactly and were just read",
                     u_memory.reads_accepted - reads_before, 4 * SETS * SLICES));
    end

    foreach (lines[k]) begin
      invalidate(lines[k], 1, slots[k]);
      if (k % SLICES == SLICES - 1) begin
        wait_invalidations();
      end
    end
    fill_every_way();
    quiesce();
    $display("NOTE sweep: %0d lines through reset, flush, hits and invalidations", 4 * SETS * SLICES);
  endtask

  // Every replay index of slice 0 is written, then a reset must leave every
  // duplicate without an entry.
  task automatic sweep_replay_reset();
    longint unsigned address;
    int              indices[$];

    address = word_address(line_at(0, 60, 0), 2);
    while (indices.size() < 256) begin
      indices.push_back(indices.size());
    end
    foreach (indices[k]) begin
      send(keyed(FETCH_ADD, address, 24'(indices[k] ^ 8'h10), 0));
    end
    quiesce();
    pulse_reset(0);
    wait_cycles(8);
    foreach (indices[k]) begin
      send(keyed(FETCH_ADD, address, 24'(indices[k] ^ 8'h10), 1));
    end
    quiesce();
    $display("NOTE sweep: 256 replay indices through reset");
  endtask

  // Failed reads on alternate in-flight entries of every slice, so that each
  // entry fails once while its neighbour does not.
  task automatic sweep_failed_entries();
    request_t        requests[$];
    longint unsigned line;
    int              rounds[$];
    int              round;
    int              slice;

    set_memory(30, 30, 20, 40);
    while (rounds.size() < 2 * SLICES) begin
      rounds.push_back(rounds.size());
    end
    foreach (rounds[r]) begin
      round = rounds[r] / SLICES;
      slice = rounds[r] % SLICES;
      quiesce();
      requests.delete();
      while (requests.size() < 6) begin
        line = line_at(slice, 56 + requests.size(), 4 + round);
        if (requests.size() % 2 == round) begin
          u_memory.fail_read_line[line] = 1;
        end
        requests.push_back(make_request(FETCH_ADD, word_address(line, requests.size()), 1, 0));
      end
      foreach (requests[k]) begin
        send(requests[k]);
      end
      quiesce();
      foreach (requests[k]) begin
        if (k % 2 == round) begin
          expect_answer("failed read on one entry", requests[k], MEMORY_ERROR, 0);
        end
      end
    end
    config_write(REG_STATUS, 64'h3);
    drain();
    $display("NOTE sweep: failed reads on every in-flight entry");
  endtask

  // Entry e of slice 0 joins the chain of record c, and the chain's read
  // fails, for every e and c. The table hands out the lowest free entry and
  // the lowest free record, so the failing head takes entry c and record c
  // behind c other heads. Heads on more lines take the entries up to e, or,
  // for e below c, a short read frees entry e before the successor comes.
  task automatic sweep_failed_chains();
    request_t        failing;
    request_t        joining;
    longint unsigned lines[$];
    longint unsigned target;
    int              pairs[$];
    int              entry;
    int              chain;

    set_memory(100, 100, 20, 40);
    while (pairs.size() < 36) begin
      pairs.push_back(pairs.size());
    end
    foreach (pairs[n]) begin
      entry = pairs[n] / 6;
      chain = pairs[n] % 6;
      quiesce();
      lines.delete();
      while (lines.size() < 7) begin
        lines.push_back(line_at(0, lines.size(), 8 + n));
      end
      target = lines[6];
      u_memory.fail_read_line[target] = 1;
      u_memory.read_latency_line[target] = 70;
      if (entry < chain) begin
        u_memory.read_latency_line[lines[entry]] = 8;
      end
      for (int k = 0; k < chain; k++) begin
        send(make_request(FETCH_ADD, word_address(lines[k], k), 1, 0));
      end
      failing = make_request(FETCH_ADD, word_address(target, 0), 1, 0);
      send(failing);
      for (int k = chain + 1; k < entry; k++) begin
        send(make_request(FETCH_ADD, word_address(lines[k], k), 1, 0));
      end
      joining = make_request(FETCH_ADD, word_address(target, 1), 1, 0);
      if (entry != chain) begin
        wait_cycles(entry < chain ? 40 : 0);
        send(joining);
      end
      quiesce();
      expect_answer("failed read of a chain", failing, MEMORY_ERROR, 0);
      if (entry != chain) begin
        expect_answer("failed read of a chain", joining, MEMORY_ERROR, 0);
      end
    end
    u_memory.read_latency_line.delete();
    config_write(REG_STATUS, 64'h3);
    drain();
    $display("NOTE sweep: failed reads with every entry in every chain record");
  endtask

  // Every tracked line of slice 0 holds a write that waits for a slow write
  // response, while its cached copy is invalidated and used again. The hits
  // are spaced, so writes enter the tracker in the order they are sent.
  task automatic sweep_tracker_lines();
    longint unsigned lines[$];
    int              windows[$];

    set_memory(4, 8, 20, 40);
    while (lines.size() < 24) begin
      lines.push_back(line_at(0, lines.size(), 9));
      send(make_request(FETCH_ADD, word_address(lines[$], 0), 1, 0));
    end
    quiesce();
    set_memory(4, 8, 300, 300);
    while (windows.size() < 4) begin
      windows.push_back(windows.size());
    end
    foreach (windows[w]) begin
      foreach (lines[k]) begin
        send(make_request(FETCH_ADD, word_address(lines[k], 1), 1, 0), -1, 0, 2);
      end
      drain();
      for (int k = 6 * w; k < 6 * w + 6; k++) begin
        uncache(lines[k]);
        send(make_request(FETCH_ADD, word_address(lines[k], 2), 1, 0));
      end
      quiesce();
    end
    $display("NOTE sweep: line reads held by each of 24 tracked lines");
  endtask

  // Operations on one word of every slice queue their writes behind a held
  // AWREADY, so the queue must merge them into fewer writes than operations.
  task automatic case_merge_behind_hold();
    longint unsigned words_used[SLICES];
    int              writes_before[SLICES];
    int              writes;

    set_memory(4, 8, 4, 20);
    for (int slice = 0; slice < SLICES; slice++) begin
      words_used[slice] = word_address(line_at(slice, 12, 0), 5) >> 3;
      send(make_request(FETCH_ADD, words_used[slice] << 3, 1, 0));
    end
    quiesce();
    for (int slice = 0; slice < SLICES; slice++) begin
      writes_before[slice] = 0;
      if (u_memory.word_writes.exists(words_used[slice])) begin
        writes_before[slice] = u_memory.word_writes[words_used[slice]];
      end
    end
    u_memory.aw_hold = 1;
    for (int k = 0; k < 24 * SLICES; k++) begin
      send(make_request(FETCH_ADD, words_used[k % SLICES] << 3, 1, 0));
    end
    drain();
    u_memory.aw_hold = 0;
    quiesce();
    for (int slice = 0; slice < SLICES; slice++) begin
      writes = u_memory.word_writes[words_used[slice]] - writes_before[slice];
      if (writes >= 24) begin
        fail($sformatf("merge: %0d writes for 24 operations on word %h held behind AWREADY", writes,
                       words_used[slice] << 3));
      end
    end
    $display("NOTE merge: 24 operations on one word of each slice behind a held AWREADY");
  endtask

  // Lines spread over the whole address space, six at a time in every slice,
  // so that each entry of the in-flight table carries every line address bit
  // at both values, through a miss and then a hit.
  task automatic sweep_address_bits();
    longint unsigned lines[$];
    longint unsigned line;
    int              bursts[$];

    set_memory(6, 16, 4, 20);
    while (bursts.size() < 16) begin
      bursts.push_back(bursts.size());
    end
    foreach (bursts[b]) begin
      lines.delete();
      while (lines.size() < 6 * SLICES) begin
        line = {$urandom, $urandom} >> 6;
        line = line - line % SLICES + longint'(lines.size() % SLICES);
        if (line >= 64'h0400_0000_0000_0000) begin
          line = line - SLICES;
        end
        lines.push_back(line);
      end
      foreach (lines[k]) begin
        send(make_request(FETCH_ADD, word_address(lines[k], k % 8), 1, 0));
      end
      drain();
      foreach (lines[k]) begin
        send(make_request(FETCH_ADD, word_address(lines[k], (k + 3) % 8), 1, 0));
      end
      drain();
    end
    quiesce();
    $display("NOTE sweep: 576 lines spread over the address space");
  endtask

  // ---------------------------------------------------------------------------
  // Replacement order
  // ---------------------------------------------------------------------------
  // With one request per set in flight no way is held, so the victim is the
  // first invalid way, else the pseudo-LRU way. A hit must read nothing and a
  // miss must read its line.
  longint unsigned policy_line[SLICES][SETS][4];
  bit              policy_valid[SLICES][SETS][4];
  logic [2:0]      policy_lru[SLICES][SETS];

  function automatic void policy_clear();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < 4; way++) begin
          policy_valid[slice][set][way] = 0;
        end
      end
    end
  endfunction

  function automatic void policy_touch(int slice, int set, int way);
    policy_lru[slice][set][0] = !way[1];
    if (way[1]) begin
      policy_lru[slice][set][2] = !way[0];
    end else begin
      policy_lru[slice][set][1] = !way[0];
    end
  endfunction

  function automatic int policy_victim(int slice, int set);
    logic [2:0] lru;
    for (int way = 0; way < 4; way++) begin
      if (!policy_valid[slice][set][way]) begin
        return way;
      end
    end
    lru = policy_lru[slice][set];
    return lru[0] ? 2 + int'(lru[2]) : int'(lru[1]);
  endfunction

  // Returns 1 when the model holds the line
  function automatic bit policy_access(int slice, int set, longint unsigned line);
    int way;
    for (way = 0; way < 4; way++) begin
      if (policy_valid[slice][set][way] && policy_line[slice][set][way] == line) begin
        policy_touch(slice, set, way);
        return 1;
      end
    end
    way = policy_victim(slice, set);
    policy_line[slice][set][way] = line;
    policy_valid[slice][set][way] = 1;
    policy_touch(slice, set, way);
    return 0;
  endfunction

  // One access in each listed set of the two slices, then the read check
  task automatic policy_phase(longint unsigned lines[$], int slots[$], string step);
    longint unsigned start;
    bit              hit[$];
    int              slice;
    int              set;
    drain();
    start = cycle;
    foreach (lines[k]) begin
      slice = slice_of(lines[k]);
      set = set_of(lines[k]);
      hit.push_back(policy_access(slice, set, lines[k]));
      send(make_request(FETCH_ADD, word_address(lines[k], slots[k]), 1, 0));
    end
    drain();
    foreach (lines[k]) begin
      if (hit[k] && read_since(lines[k], start)) begin
        fail($sformatf("replacement, %s: line %h of set %0d read, expected a hit", step, lines[k],
                       set_of(lines[k])));
      end else if (!hit[k] && !read_since(lines[k], start)) begin
        fail($sformatf("replacement, %s: line %h of set %0d not read, expected a miss", step, lines[k],
                       set_of(lines[k])));
      end
    end
  endtask

  // Each round makes way t the pseudo-LRU way of a set by hits on its
  // neighbour and on the other pair, then a new line must replace it and the
  // old line must miss. Sets one address bit apart aim at different ways,
  // and each group of sets misses first in two of the four rounds.
  task automatic sweep_replacement();
    longint unsigned lines[$];
    longint unsigned evicted[SLICES][SETS];
    int              slots[$];
    int              cells[$];
    int              slices[2];
    int              slice;
    int              set;
    int              way;
    int              target;

    slices[0] = 0;
    slices[1] = 3;
    set_memory(4, 10, 4, 20);
    config_write(REG_CONTROL, 64'h3);
    drain();
    policy_clear();
    while (cells.size() < 2 * SETS) begin
      cells.push_back(cells.size());
    end

    for (int way_index = 0; way_index < 4; way_index++) begin
      lines.delete();
      slots.delete();
      foreach (cells[k]) begin
        lines.push_back(line_at(slices[k % 2], k / 2, way_index));
        slots.push_back(way_index);
      end
      policy_phase(lines, slots, "fill");
    end

    for (int round = 0; round < 4; round++) begin
      for (int step = 0; step < 5; step++) begin
        lines.delete();
        slots.delete();
        foreach (cells[k]) begin
          slice = slices[k % 2];
          set = k / 2;
          target = 2 * (round / 2 ^ int'(^set[5:0])) + round % 2;
          case (step)
            0: way = target ^ 1;
            1: way = target ^ 2;
            default: way = target;
          endcase
          case (step)
            0, 1: begin
              lines.push_back(policy_line[slice][set][way]);
              slots.push_back(step);
            end
            2, 3: begin
              if ((int'(^set[5:0]) == round / 2) == (step == 2)) begin
                evicted[slice][set] = policy_line[slice][set][policy_victim(slice, set)];
                lines.push_back(line_at(slice, set, 4 + round));
                slots.push_back(round);
              end
            end
            default: begin
              lines.push_back(evicted[slice][set]);
              slots.push_back(7);
            end
          endcase
        end
        policy_phase(lines, slots, $sformatf("round %0d step %0d", round, step));
      end
    end
    $display("NOTE sweep: replacement order in every set of slices 0 and 3");
    case_install_beside_held();
  endtask

  // A fill lands while hits on ways 0, 1 and 2 of its set are in flight, in
  // that order, so the two least recent ways are held and the install must
  // take way 3. The hits follow the miss by 4 to 43 cycles, one set each.
  task automatic case_install_beside_held();
    longint unsigned line;
    int              slice;
    for (int set = 0; set < 40; set++) begin
      slice = set < 20 ? 0 : 3;
      line = line_at(slice, set, 10);
      u_memory.read_latency_line[line] = 10;
      send(make_request(FETCH_ADD, word_address(line, 0), 1, 0));
      wait_cycles(4 + set);
      for (int way = 0; way < 3; way++) begin
        send(make_request(FETCH_ADD, word_address(policy_line[slice][set][way], 6), 1, 0));
      end
      drain();
    end
    u_memory.read_latency_line.delete();
    quiesce();
    $display("NOTE case: install beside two held ways, 40 offsets");
  endtask

  // ===========================================================================
  // Held ways, arbiter turns and reset state
  // ===========================================================================

  // Port watch for the cases below: acceptance cycle and slice of every
  // request, the slice of every response in order, the longest wait, and
  // the slice of every AW in order.
  bit              watch_on = 0;
  longint unsigned watch_accepted[logic [47:0]];
  int              watch_slice[logic [47:0]];
  int              watch_order[$];
  int              watch_wait_max = 0;
  int              aw_order[$];

  always @(posedge clk) begin
    request_t    request;
    response_t   response;
    logic [47:0] key;
    if (watch_on && req_valid && req_ready) begin
      request = request_t'(req_data);
      key = {request.qpn, request.psn};
      watch_accepted[key] = cycle;
      watch_slice[key] = slice_of(line_of(request.address));
    end
    if (watch_on && rsp_valid === 1 && rsp_ready) begin
      response = response_t'(rsp_data);
      key = {response.qpn, response.psn};
      if (watch_accepted.exists(key)) begin
        watch_order.push_back(watch_slice[key]);
        if (int'(cycle - watch_accepted[key]) > watch_wait_max) begin
          watch_wait_max = int'(cycle - watch_accepted[key]);
        end
        watch_accepted.delete(key);
      end
    end
    if (watch_on && axi_awvalid === 1 && axi_awready) begin
      aw_order.push_back(int'(axi_awid[7:5]));
    end
  end

  task automatic watch_start();
    watch_accepted.delete();
    watch_slice.delete();
    watch_order.delete();
    aw_order.delete();
    watch_wait_max = 0;
    watch_on = 1;
  endtask

  // Responses are held back while every slice queues eight answers on one
  // line, then released. The merger takes the three columns in turn and each
  // column alternates between its near and far slice, so while every slice
  // still has answers queued each one must send one response in every six.
  task automatic case_merge_turns();
    longint unsigned lines[SLICES];
    int              last[SLICES];
    int              sent[SLICES];
    int              slice;

    set_memory(20, 20, 20, 40);
    for (int s = 0; s < SLICES; s++) begin
      lines[s] = line_at(s, 61, 12);
      send(make_request(FETCH_ADD, word_address(lines[s], 0), 1, 0));
      last[s] = -1;
      sent[s] = 0;
    end
    drain();

    watch_start();
    rsp_hold = 1;
    for (int k = 0; k < 8 * SLICES; k++) begin
      send(make_request(FETCH_ADD, word_address(lines[k % SLICES], k / SLICES), 1, 0));
    end
    while (send_queue.size() > 0 || req_valid) begin
      @(posedge clk);
    end
    wait_cycles(60);
    rsp_hold = 0;
    drain();
    watch_on = 0;

    if (watch_order.size() != 8 * SLICES) begin
      fail($sformatf("merge turns: %0d of %0d responses seen", watch_order.size(), 8 * SLICES));
    end
    foreach (watch_order[k]) begin
      if (k >= 4 * SLICES) begin
        break;
      end
      slice = watch_order[k];
      if (k - last[slice] > SLICES) begin
        fail($sformatf("merge turns: response %0d of the released queue is slice %0d's first after %0d others",
                       k, slice, k - last[slice] - 1));
      end
      last[slice] = k;
      sent[slice]++;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (sent[s] < 4) begin
        fail($sformatf("merge turns: slice %0d sent %0d of the first %0d released responses", s, sent[s],
                       4 * SLICES));
      end
    end
    $display("NOTE case: merge turns over %0d held responses", 8 * SLICES);
  endtask

  // After a reset the write arbiter starts again from column 0. Before the
  // reset the last write comes from slice 0, in column 0. After it, a
  // failing compare-swap on line X of slice 1 holds back the lookup of a
  // fetch-add on line Y of slice 1, sent two cycles later, by one cycle. Its
  // write then meets the write of a fetch-add in slice 0 sent right after it,
  // and slice 0 must win. At the other spacings slice 1 writes first.
  task automatic case_write_turn_after_reset();
    longint unsigned lines[3];
    request_t        request;

    set_memory(20, 20, 20, 20);
    lines[0] = line_at(1, 62, 12);
    lines[1] = line_at(1, 63, 12);
    lines[2] = line_at(0, 62, 12);
    quiesce();
    send(make_request(FETCH_ADD, word_address(lines[2], 7), 1, 0));
    quiesce();
    pulse_reset(0);
    wait_cycles(20);

    foreach (lines[k]) begin
      request = make_request(COMPARE_SWAP, word_address(lines[k], 0), 1, ~model_word(word_address(lines[k], 0) >> 3));
      send(request);
    end
    drain();

    watch_start();
    request = make_request(COMPARE_SWAP, word_address(lines[0], 0), 1, ~model_word(word_address(lines[0], 0) >> 3));
    send(request);
    send(make_request(FETCH_ADD, word_address(lines[1], 1), 1, 0), -1, 0, 2);
    send(make_request(FETCH_ADD, word_address(lines[2], 1), 1, 0));
    quiesce();
    watch_on = 0;
    if (aw_order.size() != 2) begin
      fail($sformatf("write turn after reset: %0d writes, expected 2", aw_order.size()));
    end else if (aw_order[0] != 0) begin
      fail($sformatf("write turn after reset: slice %0d wrote before slice 0 when both met the fresh arbiter",
                     aw_order[0]));
    end
    $display("NOTE case: write arbiter turn after reset, AW slices %p", aw_order);
  endtask

  // In scan mode every register runs on scan_clk, and rst_n acts directly.
  // With clk stopped, a reset given on rst_n must take req_ready low and
  // release it again within 16 shift cycles. rst_n also gates req_ready, so
  // the port is low during the reset whatever the registers do, and the
  // registers are seen to take the reset by req_ready staying low just
  // after the release.
  task automatic case_scan_clock();
    int waited;

    quiesce();
    @(negedge clk);
    clk_stopped = 1;
    scan_mode = 1;
    fork
      begin
        while (scan_mode) begin
          #2.5 scan_clk = !scan_clk;
        end
        scan_clk = 0;
      end
    join_none

    repeat (4) @(posedge scan_clk);
    rst_n = 0;
    repeat (8) @(posedge scan_clk);
    if (req_ready !== 0) begin
      fail("scan mode: req_ready still high after 8 shift cycles of reset");
    end
    rst_n = 1;
    #1;
    if (req_ready !== 0) begin
      fail("scan mode: req_ready high at the release, so the registers took no reset on scan_clk");
    end
    waited = 0;
    while (req_ready !== 1 && waited < 16) begin
      @(posedge scan_clk);
      waited++;
    end
    if (req_ready !== 1) begin
      fail("scan mode: req_ready not high within 16 shift cycles of the release");
    end

    rst_n = 0;
    @(negedge scan_clk);
    scan_mode = 0;
    #5.0;
    clk_stopped = 0;
    wait_cycles(16);
    rst_n = 1;
    wait_cycles(20);
    $display("NOTE case: reset and release in scan mode on scan_clk, req_ready after %0d shift cycles", waited);
  endtask

  // A stream of hits on 24 lines of one slice, or on four hot lines of one
  // slice, keeps several lookups or chained operations waiting at once. The
  // table serves them in turn, so no request waits longer than the backlog
  // ahead of it at one operation every two cycles, plus the hit latency. At
  // most 12 requests are ahead (dispatch register, input queue of 4, input
  // register and 6 table entries), which gives 36 cycles, rounded up to 40.
  localparam int STREAM_WAIT_LIMIT = 40;

  task automatic case_stream_turns();
    longint unsigned lines[$];
    int              slices[$];
    int              slice;

    set_memory(20, 20, 20, 40);
    slices = '{0, 1, 4};
    foreach (slices[n]) begin
      slice = slices[n];
      lines.delete();
      while (lines.size() < 24) begin
        lines.push_back(line_at(slice, 24 + lines.size() % 6, 12 + lines.size() / 6));
        send(make_request(FETCH_ADD, word_address(lines[$], 0), 1, 0));
      end
      drain();

      watch_start();
      for (int k = 0; k < 240; k++) begin
        send(make_request(FETCH_ADD, word_address(lines[(k * 7) % 24], k % 8), 1, 0));
      end
      drain();
      for (int k = 0; k < 240; k++) begin
        send(make_request(FETCH_ADD, word_address(lines[k % 4], k % 8), 1, 0));
      end
      drain();
      watch_on = 0;
      $display("NOTE stream turns, slice %0d: longest wait %0d cycles", slice, watch_wait_max);
      if (watch_wait_max > STREAM_WAIT_LIMIT) begin
        fail($sformatf("stream turns: a request in slice %0d waited %0d cycles, more than %0d", slice,
                       watch_wait_max, STREAM_WAIT_LIMIT));
      end
    end
  endtask

  // Three hits and one install can hold every way of a set while a second
  // install of that set picks its victim. Lines A, B and C fill three ways of
  // a set and D and E miss into it with 30-cycle reads. A, B and C are then
  // hit back to back, each with one successor, so that their chains are
  // still busy when the fills land. At a start 39 cycles after the misses
  // the install of E finds all four ways held and must wait for a chain to
  // end. The start is swept around that point. The chain of C takes record 4
  // behind D, E, A and B, and its successor writes its row after the fill of
  // E would have been written, so a way taken from a busy chain shows up in
  // the values read back afterwards.
  task automatic case_install_while_set_held();
    longint unsigned lines[$];
    int              slices[$];
    int              starts[$];
    int              slice;

    set_memory(30, 30, 20, 40);
    slices = '{3, 1};
    starts = '{36, 37, 38, 39, 40, 41};
    foreach (slices[n]) begin
      slice = slices[n];
      foreach (starts[m]) begin
        lines.delete();
        while (lines.size() < 6) begin
          lines.push_back(line_at(slice, 5 + m, 12 + lines.size()));
        end
        for (int k = 0; k < 4; k++) begin
          send(make_request(FETCH_ADD, word_address(lines[k], 0), 1, 0));
        end
        drain();

        u_memory.read_latency_line[lines[4]] = 30;
        u_memory.read_latency_line[lines[5]] = 30;
        send(make_request(FETCH_ADD, word_address(lines[4], 1), 1, 0));
        send(make_request(FETCH_ADD, word_address(lines[5], 1), 1, 0));
        wait_cycles(starts[m]);
        send(make_request(FETCH_ADD, word_address(lines[0], 2), 1, 0));
        send(make_request(FETCH_ADD, word_address(lines[1], 2), 1, 0));
        send(make_request(FETCH_ADD, word_address(lines[2], 2), 1, 0));
        send(make_request(FETCH_ADD, word_address(lines[0], 3), 1, 0));
        send(make_request(FETCH_ADD, word_address(lines[1], 3), 1, 0));
        send(make_request(FETCH_ADD, word_address(lines[2], 3), 1, 0));
        drain();

        foreach (lines[k]) begin
          for (int word = 0; word < 4; word++) begin
            send(make_request(FETCH_ADD, word_address(lines[k], word), 1, 0));
          end
        end
        drain();
      end
    end
    u_memory.read_latency_line.delete();
    quiesce();
    $display("NOTE case: install into a set with every way held, 6 starts in slices 3 and 1");
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_workload();
    longint unsigned start;
    int              answered_before;
    int              window;
    real             mops;
    set_memory(128, 128, 128, 128);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < 2; way++) begin
          pool.push_back(line_at(slice, set, way));
        end
      end
    end
    pool.shuffle();
    foreach (pool[k]) begin
      send(make_request(FETCH_ADD, word_address(pool[k], k % 8), 1, 0));
    end
    drain();

    window = 4000;
    fork
      traffic(window + 600);
      begin
        wait_cycles(300);
        start = cycle;
        answered_before = answered_count;
        wait_cycles(window);
        mops = real'(answered_count - answered_before) * 1000.0 / (real'(cycle - start) * period_ns);
        $display("FIGURE atomic_mops %0.1f", mops);
        $display("NOTE workload window %0d cycles, %0d answered, %0d stalled request cycles",
                 cycle - start, answered_count - answered_before, req_stall_cycles);
      end
    join
    drain();
  endtask

  task automatic run_latency();
    request_t original;
    int       reads_before;
    set_memory(40, 40, 128, 128);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 4; k++) begin
        pool.push_back(line_at(slice, 7 + 13 * k, k));
      end
    end
    foreach (pool[k]) begin
      send(make_request(FETCH_ADD, word_address(pool[k], 0), 1, 0));
    end
    drain();
    wait_cycles(200);
    reads_before = u_memory.reads_accepted;
    foreach (pool[k]) begin
      longint unsigned address;
      address = word_address(pool[k], k % 8);
      original = make_request(FETCH_ADD, address, 5, 0);
      send_alone(original, -1, 1);
      wait_cycles(16);
      send_alone(make_request(COMPARE_SWAP, address, 64'h77, model_word(address >> 3)), -1, 1);
      wait_cycles(16);
      send_alone(make_request(COMPARE_SWAP, address, 64'h78, ~model_word(address >> 3)), -1, 1);
      wait_cycles(16);
      original.duplicate = 1;
      send_alone(original, -1, 1);
      wait_cycles(16);
    end
    if (u_memory.reads_accepted != reads_before) begin
      fail($sformatf("latency: %0d line reads on lines that were installed and never evicted",
                     u_memory.reads_accepted - reads_before));
    end
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("NOTE %0d hits measured", measured_count);
    if (measured_count != 4 * pool.size()) begin
      fail($sformatf("latency: %0d of %0d hits measured", measured_count, 4 * pool.size()));
    end
  endtask

  task automatic run_chains();
    set_memory(30, 60, 20, 128);
    run_table("chains");
    case_hit_after_hit();
    for (int slice = 0; slice < SLICES; slice++) begin
      pool.delete();
      for (int k = 0; k < 4; k++) begin
        pool.push_back(line_at(slice, 3 + 17 * k, k));
      end
      foreach (pool[k]) begin
        send(make_request(FETCH_ADD, word_address(pool[k], 1), 1, 0));
      end
      drain();

      // Hot line against hits on other lines of the slice
      for (int k = 0; k < 240; k++) begin
        int word;
        word = int'($urandom_range(2)) == 0 ? 2 : int'($urandom_range(7));
        if (chance(60)) begin
          send(make_request(chance(80) ? FETCH_ADD : COMPARE_SWAP, word_address(pool[0], word), random_operand(),
                            model_word(word_address(pool[0], word) >> 3)));
        end else begin
          send(random_atomic(pool[1 + $urandom_range(2)]));
        end
      end

      // Chains on a cold line
      for (int k = 0; k < 8; k++) begin
        send(make_request(FETCH_ADD, word_address(line_at(slice, 40, 5), k % 2 == 0 ? 4 : 5), random_operand(), 0));
      end
    end
    drain();
    case_install_while_set_held();
    case_stream_turns();
  endtask

  task automatic run_misses();
    set_memory(10, 128, 20, 128);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int way = 0; way < 7; way++) begin
        pool.push_back(line_at(slice, 9, way));
        pool.push_back(line_at(slice, 50, way));
      end
    end

    // Several misses per set, fills returned youngest first
    u_memory.read_order = 2;
    traffic(1500);
    drain();

    // Fills landing on sets that are being hit
    u_memory.read_order = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int round = 0; round < 3; round++) begin
        send(make_request(FETCH_ADD, word_address(line_at(slice, 21, 0), 0), 1, 0));
        send(make_request(FETCH_ADD, word_address(line_at(slice, 21, 1), 0), 1, 0));
        drain();
        for (int k = 0; k < 24; k++) begin
          send(random_atomic(line_at(slice, 21, k % 2)));
          send(make_request(FETCH_ADD, word_address(line_at(slice, 21, 2 + (k + round) % 6), k % 8),
                            random_operand(), 0));
        end
      end
    end
    drain();

    pool.delete();
    for (int k = 0; k < 96; k++) begin
      pool.push_back(line_at(k % SLICES, 30 + k % 3, k / 18));
    end
    u_memory.read_order = 0;
    set_memory(1, 12, 1, 30);
    traffic(1500);
    drain();
    case_read_after_eviction();
    sweep_tracker_lines();
    sweep_replacement();
    sweep_address_bits();
  endtask

  // Line A is evicted by four misses of its set while its write still waits for B.
  // The memory model fails any AR of A before that B arrives.
  task automatic case_read_after_eviction();
    longint unsigned line;
    set_memory(8, 8, 260, 260);
    for (int slice = 0; slice < SLICES; slice++) begin
      line = line_at(slice, 61, 0);
      send(make_request(FETCH_ADD, word_address(line, 3), 1, 0));
      wait_cycles(40);
      for (int way = 1; way < 5; way++) begin
        send(make_request(FETCH_ADD, word_address(line_at(slice, 61, way), way), 1, 0));
        wait_cycles(30);
      end
      send(make_request(FETCH_ADD, word_address(line, 3), 1, 0));
      wait_cycles(20);
    end
    drain();
    quiesce();
  endtask

  task automatic run_invalidate();
    longint unsigned line;
    case_read_after_invalidation();
    case_fill_before_invalidation();
    set_memory(20, 128, 20, 128);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 6; k++) begin
        pool.push_back(line_at(slice, 11 + (k % 3), k));
      end
    end

    // Host write then invalidation, and the next request right after the handshake
    foreach (pool[k]) begin
      if (k % 6 == 0) begin
        send(make_request(FETCH_ADD, word_address(pool[k], 3), 1, 0));
      end
    end
    drain();
    wait_cycles(300);
    foreach (pool[k]) begin
      if (k % 6 == 0) begin
        invalidate(pool[k], 1, 3);
        wait_invalidations();
        send(make_request(FETCH_ADD, word_address(pool[k], 3), 1, 0));
        drain();
      end
    end

    // Invalidations against chains, fills and installs
    for (int round = 0; round < 24; round++) begin
      line = pool[$urandom_range(pool.size() - 1)];
      for (int k = 0; k < 6; k++) begin
        send(make_request(FETCH_ADD, word_address(line, k % 3), random_operand(), 0));
      end
      invalidate(line, 1, 3 + round % 5);
      for (int k = 0; k < 4; k++) begin
        send(make_request(FETCH_ADD, word_address(line, 3 + round % 5), random_operand(), 0));
        send(random_atomic(line));
      end
      wait_cycles(int'($urandom_range(40)));
    end
    drain();
    wait_cycles(300);

    // Host writes to words with operations in flight, then an invalidation
    for (int round = 0; round < 24; round++) begin
      longint unsigned address;
      line = pool[$urandom_range(pool.size() - 1)];
      address = word_address(line, int'($urandom_range(7)));
      u_memory.aw_hold = round % 3 == 0;
      for (int k = 0; k < 4; k++) begin
        send(make_request(FETCH_ADD, address, random_operand(), 0));
      end
      wait_cycles(int'($urandom_range(2, 30)));
      overlap_write(address, {$urandom, $urandom});
      invalidate(line, 0);
      wait_invalidations();
      wait_cycles(int'($urandom_range(40)));
      u_memory.aw_hold = 0;
      settle_overlap(address);
      send(make_request(FETCH_ADD, address, 1, 0));
      send(make_request(COMPARE_SWAP, address, 64'h5, model_word(address >> 3) + 1));
      drain();
    end

    invalidate_percent = 12;
    traffic(2500);
    drain();
  endtask

  task automatic run_replay();
    request_t sequence_sent[$];
    request_t request;
    longint unsigned counter;
    set_memory(20, 100, 20, 128);
    run_table("replay");
    case_replay_order();

    for (int slice = 0; slice < SLICES; slice++) begin
      for (int way = 0; way < 6; way++) begin
        pool.push_back(line_at(slice, 33, way));
      end
      pool.push_back(line_at(slice, 2, 0));
    end
    duplicate_percent = 30;
    traffic(1500);
    drain();

    // Retransmitted PSN runs after the counter's line was evicted
    for (int slice = 0; slice < SLICES; slice++) begin
      counter = word_address(line_at(slice, 44, 0), 6);
      sequence_sent.delete();
      for (int k = 0; k < 8; k++) begin
        request = make_request(FETCH_ADD, counter, 1, 0);
        sequence_sent.push_back(request);
        send(request);
      end
      for (int way = 1; way < 6; way++) begin
        send(make_request(FETCH_ADD, word_address(line_at(slice, 44, way), 0), 1, 0));
      end
      drain();
      for (int k = 4; k < 8; k++) begin
        request = sequence_sent[k];
        request.duplicate = 1;
        send(request);
      end
      send(make_request(FETCH_ADD, counter, 1, 0));
      request = sequence_sent[7];
      request.duplicate = 1;
      send(request);
    end
    drain();
    duplicate_percent = 40;
    traffic(1000);
    drain();
  endtask

  task automatic run_config();
    request_t request;
    set_memory(20, 128, 64, 128);
    run_table("config");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 4; k++) begin
        pool.push_back(line_at(slice, 5 + 9 * k, k));
      end
    end

    // Barrier right behind a request in transit
    for (int slice = 0; slice < SLICES; slice++) begin
      drain();
      send(make_request(FETCH_ADD, word_address(pool[4 * slice], 2), 1, 0));
      config_write(REG_AXI_ATTR, 64'h100 * slice + 64'h13);
      send(make_request(FETCH_ADD, word_address(pool[4 * slice + 1], 2), 1, 0));
      config_read(REG_STATUS);
      send(make_request(FETCH_ADD, word_address(pool[4 * slice + 2], 2), 1, 0));
      config_write(REG_CONTROL, 64'h3);
    end
    drain();

    // One request in each of the four cycles after a configuration request,
    // with reads and write-throughs of earlier requests still open
    for (int gap = 0; gap < 4; gap++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        drain();
        set_memory(60, 60, 60, 60);
        send(make_request(FETCH_ADD, word_address(line_at(slice, 48 + gap, 1 + slice % 4), 3), 1, 0));
        send(make_request(FETCH_ADD, word_address(pool[4 * slice + 3], 1), 1, 0));
        if (slice % 2 == 0) begin
          config_read(REG_STATUS);
        end else begin
          config_write(REG_AXI_ATTR, 64'h10 * gap + 64'h100 * slice + 64'h3);
        end
        send(make_request(FETCH_ADD, word_address(line_at(slice, 52 + gap, 1), 0), 1, 0), -1, 0, gap);
        send(make_request(FETCH_ADD, word_address(pool[4 * slice + 1], 0), 1, 0));
      end
    end
    drain();
    set_memory(20, 128, 64, 128);

    // Attribute write while write-throughs wait behind a low AWREADY
    traffic(200);
    u_memory.aw_hold = 1;
    traffic(60);
    config_write(REG_AXI_ATTR, 64'h5A3);
    fork
      begin
        wait_cycles(400);
        u_memory.aw_hold = 0;
      end
    join_none
    traffic(220);
    drain();

    // Flush under traffic; host words written without invalidation meanwhile
    for (int round = 0; round < 4; round++) begin
      int flushes_before;
      traffic(150);
      while (send_queue.size() > 0) begin
        @(posedge clk);
      end
      flushes_before = flushes.size();
      hold_requests = 1;
      config_write(REG_CONTROL, 64'h3);
      hold_requests = 0;
      while (flushes.size() == flushes_before) begin
        @(posedge clk);
      end
      hold_requests = 1;
      foreach (pool[k]) begin
        longint unsigned word;
        word = (pool[k] << 3) + longint'($urandom_range(7));
        if (word_quiet(word)) begin
          touch_word(word);
          words[word].value = {$urandom, $urandom};
          u_memory.poke(word, words[word].value);
          pokes_done++;
        end
      end
      hold_requests = 0;
    end
    drain();

    // Replay enable switched under traffic
    duplicate_percent = 30;
    for (int round = 0; round < 4; round++) begin
      traffic(150);
      config_write(REG_CONTROL, 64'(round % 2));
    end
    config_write(REG_CONTROL, 64'h1);
    config_write(REG_AXI_ATTR, 64'(AXI_ATTR_RESET));
    config_read(REG_AXI_ATTR);
    drain();
    case_write_turn_after_reset();
    case_scan_clock();
  endtask

  task automatic run_backpressure();
    longint unsigned line;
    set_memory(1, 128, 1, 128);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 8; k++) begin
        pool.push_back(line_at(slice, 14 + 2 * (k % 4), k / 4));
      end
    end
    set_ready(40, 30, 50);
    rsp_ready_percent = 60;
    request_gap_percent = 10;
    duplicate_percent = 10;
    traffic(1500);

    // Responses held back
    rsp_hold = 1;
    fork
      begin
        wait_cycles(300);
        rsp_hold = 0;
      end
    join_none
    traffic(200);
    drain();
    clear_mix();

    // Eviction while the write-through waits for AWREADY
    for (int slice = 0; slice < SLICES; slice++) begin
      line = line_at(slice, 27, 0);
      send_alone(make_request(FETCH_ADD, word_address(line, 5), 1, 0));
      u_memory.aw_hold = 1;
      fork
        begin
          wait_cycles(400);
          u_memory.aw_hold = 0;
        end
      join_none
      send(make_request(FETCH_ADD, word_address(line, 5), 1, 0));
      for (int way = 1; way < 6; way++) begin
        send(make_request(FETCH_ADD, word_address(line_at(slice, 27, way), 0), 1, 0));
      end
      wait_cycles(200);
      send(make_request(FETCH_ADD, word_address(line, 5), 1, 0));
      drain();
    end
    case_merge_behind_hold();
    case_merge_turns();

    // Full in-flight table and input queue behind slow reads
    set_memory(400, 400, 20, 60);
    for (int k = 0; k < 48; k++) begin
      send(make_request(FETCH_ADD, word_address(line_at(0, k % SETS, 2 + k / SETS), 0), 1, 0));
    end
    for (int k = 0; k < 16; k++) begin
      send(make_request(FETCH_ADD, word_address(line_at(1 + k % 5, k, 3), 0), 1, 0));
    end
    drain();
    $display("NOTE %0d cycles with a request waiting for req_ready", req_stall_cycles);
  endtask

  task automatic run_errors();
    longint unsigned address;
    set_memory(100, 128, 20, 128);
    run_table("errors");
    sweep_failed_entries();
    sweep_failed_chains();
    set_memory(20, 100, 20, 128);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 6; k++) begin
        pool.push_back(line_at(slice, 19 + k, k % 3));
      end
    end

    // Failed reads under traffic; invalidations keep the lines missing
    u_memory.read_error_percent = 15;
    duplicate_percent = 15;
    error_percent = 4;
    invalidate_percent = 25;
    traffic(1500);
    drain();
    u_memory.read_error_percent = 0;
    clear_mix();
    config_read(REG_STATUS);
    config_write(REG_STATUS, 64'h3);
    drain();

    // Write errors: the line is invalidated and host memory keeps the old word
    foreach (pool[k]) begin
      if (k % 3 == 0) begin
        address = word_address(pool[k], k % 8);
        send_alone(make_request(FETCH_ADD, address, 1, 0));
        check_memory();
        u_memory.fail_write_word[address >> 3] = 1;
        send(make_request(FETCH_ADD, address, 64'h1000, 0));
      end
    end
    drain();
    check_memory();
    wait_cycles(WRITE_ERROR_SETTLE + 10);
    config_read(REG_STATUS);
    foreach (pool[k]) begin
      if (k % 3 == 0) begin
        send(make_request(FETCH_ADD, word_address(pool[k], k % 8), 1, 0));
      end
    end
    drain();
    config_write(REG_STATUS, 64'h1);
    config_read(REG_STATUS);
    drain();
  endtask

  task automatic pulse_reset(bit memory_too);
    #(period_ns * real'($urandom_range(90, 10)) / 100.0);
    reset_memory_too = memory_too;
    valid_at_fall |= {axi_arvalid, axi_awvalid, axi_wvalid};
    rst_n = 0;
    #(period_ns * 16.0);
    rst_n = 1;
  endtask

  task automatic run_reset();
    longint unsigned release_cycle;
    int              accepted_before;
    set_memory(10, 128, 20, 128);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 6; k++) begin
        pool.push_back(line_at(slice, 40 + k, k % 5));
      end
    end
    duplicate_percent = 15;
    invalidate_percent = 5;

    for (int round = 0; round < 6; round++) begin
      traffic(300 + 50 * round);

      // Traffic continues into the reset; the request and invalidation held
      // valid across it are taken in the first cycles after it.
      case (round)
        1: rsp_hold = 1;
        2: u_memory.aw_hold = 1;
        3: post(make_request(CONFIG_WRITE, 64'(REG_AXI_ATTR), 64'h3F5, 0));
        4: set_ready(30, 30, 30);
        // AR, AW and W held valid into the reset. The read is of a line
        // that no write holds back.
        5: begin
          set_ready(0, 0, 0);
          post(random_atomic(line_at(1, 60, 6)));
        end
        default: ;
      endcase
      post(random_atomic(pool[0]));
      wait_cycles(int'($urandom_range(5, 40)));
      fork
        pulse_reset(round % 2);
        begin
          wait_cycles(8);
          post(random_atomic(pool[2]));
          invalidate(pool[1], 1);
        end
      join
      release_cycle = cycle;
      accepted_before = accepted_count;
      rsp_hold = 0;
      u_memory.aw_hold = 0;
      set_ready(100, 100, 100);
      while (accepted_count == accepted_before && cycle < release_cycle + READY_AFTER_RESET) begin
        @(posedge clk);
      end
      if (accepted_count == accepted_before) begin
        fail($sformatf("request held across reset not accepted within %0d cycles after it", READY_AFTER_RESET));
      end
      traffic(200);
      drain();
      check_memory();
    end
    clear_mix();
    sweep_replay_reset();
    sweep_ways();
    $display("NOTE %0d resets in traffic", resets_done - 1);
    if (valid_at_fall != 3'b111) begin
      fail($sformatf("no reset fell with each AXI valid high (arvalid, awvalid, wvalid seen %b)", valid_at_fall));
    end
  endtask

  task automatic run_random();
    set_memory(1, 128, 1, 128);
    for (int k = 0; k < 60 + $urandom_range(120); k++) begin
      pool.push_back(line_at(int'($urandom_range(5)), int'($urandom_range(63)), int'($urandom_range(6))));
    end
    for (int phase = 0; phase < 6; phase++) begin
      duplicate_percent = int'($urandom_range(30));
      error_percent = int'($urandom_range(3));
      config_percent = int'($urandom_range(2));
      invalidate_percent = int'($urandom_range(10));
      request_gap_percent = int'($urandom_range(40));
      rsp_ready_percent = 50 + int'($urandom_range(50));
      u_memory.read_error_percent = int'($urandom_range(3));
      u_memory.read_order = int'($urandom_range(2));
      set_ready(40 + int'($urandom_range(60)), 40 + int'($urandom_range(60)), 40 + int'($urandom_range(60)));
      traffic(700);
    end
    drain();
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    u_memory.trace = trace;
    void'($urandom(seed));
    build_offsets();
    choose_region();
    rst_n = 0;
    #(period_ns * 20.3);
    rst_n = 1;
    wait_cycles(8);

    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "chains":       run_chains();
      "misses":       run_misses();
      "invalidate":   run_invalidate();
      "replay":       run_replay();
      "config":       run_config();
      "backpressure": run_backpressure();
      "errors":       run_errors();
      "reset":        run_reset();
      "random":       run_random();
      default:        fail({"unknown test ", test_name});
    endcase

    clear_mix();
    drain();
    check_memory();
    finish_run();
  end

endmodule
