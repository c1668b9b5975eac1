--- a/tb/rae_tb.sv
+++ b/tb/rae_tb.sv
@@ -140,6 +140,9 @@
     bit              measure;
     int              held_by;
     logic [1:0]      status_window;
+    int              count_epoch;
+    int              count_misses;
+    int              count_errors;
   } op_t;
 
   typedef struct {
@@ -212,6 +215,15 @@
   int              rsp_stall_cycles = 0;
   bit              barrier_reported[int];
 
+  // Counted responses by clear epoch. Each ERROR_COUNT write starts an epoch,
+  // and the request held behind it already belongs to the new one.
+  int              count_epoch = 0;
+  int              epoch_misses[int];
+  int              epoch_errors[int];
+  int              count_readers[$];
+  int              count_values_checked = 0;
+  int              held_ahead = 0;
+
   logic [415:0]    case_table[0:1023];
   int              case_count = 0;
 
@@ -327,7 +339,7 @@
   // Acceptance
   // ===========================================================================
 
-  // Every earlier request must leave the unit soon after its barrier is seen
+  // Every earlier request must have been answered when its barrier is seen
   // done, and no transfer of it may be open, apart from the held requests'
   // own line traffic.
   function automatic void close_barrier(string event_text);
@@ -356,7 +368,11 @@
       barrier_fail($sformatf("%s while the barrier of %s waits for %0d transfers (%0d writes, %0d reads in all)",
                              event_text, op_text(ops[config_id]), u_memory.outstanding_except(lines),
                              u_memory.outstanding_writes(), u_memory.outstanding_reads()));
-    end else if (waiting_ops == 0) begin
+    end else if (waiting_ops != 0) begin
+      barrier_reported[config_id] = 1;
+      barrier_fail($sformatf("%s while %0d requests accepted before %s are not answered",
+                             event_text, waiting_ops, op_text(ops[config_id])));
+    end else begin
       commit_attributes(config_id + 1);
     end
     void'(barriers.pop_front());
@@ -465,6 +481,49 @@
     end
   endfunction
 
+  // ===========================================================================
+  // Error counts
+  // ===========================================================================
+
+  function automatic int epoch_count(ref int counts[int], input int epoch);
+    if (!counts.exists(epoch)) begin
+      return 0;
+    end
+    return counts[epoch];
+  endfunction
+
+  // A counted response belongs to the reads of its epoch accepted after it
+  function automatic void count_response(op_t op, logic [3:0] status);
+    int field;
+    if (status != REPLAY_MISS && status != MEMORY_ERROR) begin
+      return;
+    end
+    field = status == REPLAY_MISS ? 0 : 1;
+    if (field == 0) begin
+      epoch_misses[op.count_epoch] = epoch_count(epoch_misses, op.count_epoch) + 1;
+    end else begin
+      epoch_errors[op.count_epoch] = epoch_count(epoch_errors, op.count_epoch) + 1;
+    end
+    foreach (count_readers[k]) begin
+      if (ops.exists(count_readers[k]) && count_readers[k] > op.id
+          && ops[count_readers[k]].count_epoch == op.count_epoch) begin
+        if (field == 0) begin
+          ops[count_readers[k]].count_misses++;
+        end else begin
+          ops[count_readers[k]].count_errors++;
+        end
+      end
+    end
+  endfunction
+
+  function automatic void count_reader_done(int id);
+    int found[$];
+    found = count_readers.find_first_index(x) with (x == id);
+    if (found.size() > 0) begin
+      count_readers.delete(found[0]);
+    end
+  endfunction
+
   function automatic void accept(request_t request, int table_index, bit measure);
     op_t         op;
     int          waiting_ops;
@@ -497,11 +556,15 @@
     op.replay_write = 0;
     op.held_by = held_by;
     op.status_window = 0;
+    op.count_epoch = count_epoch;
+    op.count_misses = 0;
+    op.count_errors = 0;
 
     atomic = request.opcode == FETCH_ADD || request.opcode == COMPARE_SWAP;
     offset = request.address[7:0];
     if (request.opcode == CONFIG_WRITE || request.opcode == CONFIG_READ) begin
-      op.configuration = offset == REG_AXI_ATTR || offset == REG_CONTROL || offset == REG_STATUS;
+      op.configuration = offset == REG_AXI_ATTR || offset == REG_CONTROL || offset == REG_STATUS
+                         || offset == REG_ERROR_COUNT;
       op.request_error = !op.configuration;
     end else begin
       op.request_error = !atomic || request.address[2:0] != 0;
@@ -528,6 +591,14 @@
         op.config_value = 64'(reg_attr);
       end else if (offset == REG_CONTROL) begin
         op.config_value = 64'(reg_replay_enable);
+      end else if (offset == REG_ERROR_COUNT) begin
+        if (request.opcode == CONFIG_READ) begin
+          op.count_misses = epoch_count(epoch_misses, count_epoch);
+          op.count_errors = epoch_count(epoch_errors, count_epoch);
+          count_readers.push_back(op.id);
+        end else begin
+          count_epoch++;
+        end
       end
     end
 
@@ -799,6 +870,8 @@
       if (offset == REG_STATUS) begin
         op.config_value = 64'(op.request.opcode == CONFIG_WRITE ? status_bits & ~op.request.operand[1:0] : status_bits);
         unsure = 64'((op.status_window | status_maybe) & ~(op.request.opcode == CONFIG_WRITE ? op.request.operand[1:0] : 2'b00));
+      end else if (offset == REG_ERROR_COUNT) begin
+        op.config_value = op.request.opcode == CONFIG_READ ? error_count_value(op.count_misses, op.count_errors) : 0;
       end
       expected = unsure == 0 ? $sformatf("OK %h", op.config_value)
                              : $sformatf("OK %h with bits %h either way", op.config_value, unsure);
@@ -807,6 +880,10 @@
         if (offset == REG_STATUS) begin
           update_status(op, response.value[1:0]);
         end
+        if (offset == REG_ERROR_COUNT) begin
+          count_reader_done(op.id);
+          count_values_checked++;
+        end
         barriers_answered(op);
         commit_attributes(op.id + 1);
         check_barrier(op);
@@ -1038,6 +1115,10 @@
 
     op = ops[chosen];
     status_count[response.status]++;
+    count_response(op, response.status);
+    if (op.held_by != 0 && ops.exists(op.held_by)) begin
+      held_ahead++;
+    end
     answers[key] = response;
     if (op.barrier_after != 0 && cycle > op.barrier_after + BARRIER_SLACK + longint'(rsp_stall_cycles - op.barrier_stall)
         && !barrier_reported.exists(op.barrier_op)) begin
@@ -1118,6 +1199,10 @@
     u_memory.attr_current = AXI_ATTR_RESET;
     u_memory.read_error_events.delete();
     u_memory.write_error_events.delete();
+    count_epoch = 0;
+    epoch_misses.delete();
+    epoch_errors.delete();
+    count_readers.delete();
     resets_done++;
   endfunction
 
@@ -1578,11 +1663,14 @@
   int              error_percent = 0;
   int              config_percent = 0;
   int              invalidate_percent = 0;
+  int              count_percent = 0;
 
   task automatic traffic(int count);
     request_t request;
     for (int k = 0; k < count; k++) begin
-      if (recent.size() > 0 && chance(duplicate_percent)) begin
+      if (count_percent > 0 && chance(count_percent)) begin
+        request = make_request(chance(70) ? CONFIG_READ : CONFIG_WRITE, 64'(REG_ERROR_COUNT), {$urandom, $urandom}, 0);
+      end else if (recent.size() > 0 && chance(duplicate_percent)) begin
         request = duplicate_of_recent();
       end else if (chance(error_percent)) begin
         request = random_atomic(pool[$urandom_range(pool.size() - 1)]);
@@ -1615,6 +1703,7 @@
     error_percent = 0;
     config_percent = 0;
     invalidate_percent = 0;
+    count_percent = 0;
     request_gap_percent = 0;
     rsp_ready_percent = 100;
     u_memory.read_error_percent = 0;
@@ -1625,11 +1714,14 @@
   task automatic run_table(string name);
     request_t request;
     logic [31:0] control;
+    response_t want;
+    int superseded;
     for (int k = 0; k < 1024; k++) begin
       case_table[k] = '0;
     end
     $readmemh({"tests/cases/", name, ".hex"}, case_table);
     case_count = 0;
+    superseded = 0;
     for (int k = 0; k < 1024 && case_table[k][415]; k++) begin
       control = case_table[k][415:384];
       request = case_table[k][255:0];
@@ -1640,10 +1732,23 @@
       if (control[1]) begin
         u_memory.fail_read_line[line_of(request.address)] = 1;
       end
-      send(request, k);
+      // Rows that a revision 1.1 model wrote for the then undefined offset 0x18
+      // are left to the scoreboard, which expects ERROR_COUNT there.
+      want = case_table[k][383:256];
+      if ((request.opcode == CONFIG_READ || request.opcode == CONFIG_WRITE)
+          && request.address[7:0] == REG_ERROR_COUNT && want.status == REQUEST_ERROR) begin
+        send(request);
+        superseded++;
+      end else begin
+        send(request, k);
+      end
       case_count++;
     end
     drain();
+    if (superseded > 0) begin
+      $display("NOTE %0d rows of tests/cases/%s.hex expect REQUEST_ERROR at ERROR_COUNT and are checked by the scoreboard alone",
+               superseded, name);
+    end
     if (case_count == 0) begin
       fail({"no cases read from tests/cases/", name, ".hex"});
     end
@@ -3255,6 +3360,286 @@
     drain();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Error count run
+  // ---------------------------------------------------------------------------
+  // Duplicates of PSNs never sent miss the replay table and read no line.
+  // While every line read fails, each operation on a line that is not cached
+  // ends with MEMORY_ERROR, and the lines of sets 52 and 53 are never cached.
+  // The directed expectation counts what was sent since the last clear.
+
+  int count_misses_sent = 0;
+  int count_errors_sent = 0;
+  int count_directed = 0;
+
+  function automatic request_t missing_duplicate(int slice);
+    request_t request;
+    request = make_request(FETCH_ADD, word_address(line_at(slice, 50, 0), int'($urandom_range(7))), 1, 0);
+    request.duplicate = 1;
+    return request;
+  endfunction
+
+  function automatic request_t failing_request(int slice);
+    longint unsigned address;
+    address = word_address(line_at(slice, 52 + int'($urandom_range(1)), 1), int'($urandom_range(7)));
+    if (chance(50)) begin
+      return make_request(FETCH_ADD, address, 1, 0);
+    end
+    return make_request(COMPARE_SWAP, address, 2, 1);
+  endfunction
+
+  task automatic send_counted(int misses, int memory_errors, int slice = 0);
+    for (int k = 0; k < misses || k < memory_errors; k++) begin
+      if (k < misses) begin
+        send(missing_duplicate((slice + k) % SLICES));
+        count_misses_sent++;
+      end
+      if (k < memory_errors) begin
+        send(failing_request((slice + k + 3) % SLICES));
+        count_errors_sent++;
+      end
+    end
+  endtask
+
+  function automatic request_t count_request(bit clear);
+    if (clear) begin
+      return make_request(CONFIG_WRITE, 64'(REG_ERROR_COUNT), {$urandom, $urandom}, 0);
+    end
+    return make_request(CONFIG_READ, 64'(REG_ERROR_COUNT), 0, 0);
+  endfunction
+
+  function automatic void expect_count(string name, request_t request, int misses, int memory_errors);
+    count_directed++;
+    expect_answer(name, request, OK, error_count_value(misses, memory_errors));
+  endfunction
+
+  task automatic count_read(string name);
+    request_t request;
+    request = count_request(0);
+    send(request);
+    drain();
+    expect_count(name, request, count_misses_sent, count_errors_sent);
+  endtask
+
+  task automatic count_clear(string name);
+    request_t request;
+    request = count_request(1);
+    send(request);
+    drain();
+    expect_count(name, request, 0, 0);
+    count_misses_sent = 0;
+    count_errors_sent = 0;
+  endtask
+
+  // Each status once, then the two counted ones
+  task automatic case_count_statuses();
+    request_t originals[$];
+    request_t request;
+
+    count_read("count after reset");
+    for (int slice = 0; slice < SLICES; slice++) begin
+      request = make_request(FETCH_ADD, word_address(line_at(slice, 51, 0), slice), 1, 0);
+      originals.push_back(request);
+      send(request);
+    end
+    drain();
+    foreach (originals[k]) begin
+      request = originals[k];
+      request.duplicate = 1;
+      send(request);
+    end
+    drain();
+    foreach (originals[k]) begin
+      request = originals[k];
+      request.duplicate = 1;
+      if (!answers.exists({request.qpn, request.psn}) || answers[{request.qpn, request.psn}].status != REPLAYED) begin
+        fail($sformatf("error count: duplicate %s not answered REPLAYED", request_text(request)));
+      end
+    end
+    count_read("count after OK and REPLAYED responses");
+
+    send(make_request(4'h3, word_address(line_at(0, 51, 0), 1), 1, 0));
+    send(make_request(4'hF, word_address(line_at(1, 51, 0), 1), 1, 0));
+    send(make_request(FETCH_ADD, word_address(line_at(2, 51, 0), 1) + 4, 1, 0));
+    send(make_request(CONFIG_READ, 64'h20, 0, 0));
+    send(make_request(CONFIG_WRITE, 64'h1C, 64'hFFFF, 0));
+    config_read(REG_STATUS);
+    config_read(REG_AXI_ATTR);
+    config_write(REG_CONTROL, 64'h1);
+    drain();
+    count_read("count after REQUEST_ERROR and configuration responses");
+
+    u_memory.read_error_percent = 100;
+    send_counted(7, 0);
+    count_read("count of REPLAY_MISS responses");
+    send_counted(0, 5);
+    count_read("count of MEMORY_ERROR responses");
+
+    // A duplicate ahead of a failing read is still answered from the replay table
+    request = make_request(FETCH_ADD, word_address(line_at(2, 52, 1), 3), 1, 0);
+    request.duplicate = 1;
+    send(request);
+    send(make_request(FETCH_ADD, word_address(line_at(2, 52, 1), 3), 1, 0));
+    count_misses_sent++;
+    count_errors_sent++;
+    drain();
+
+    // Address bits above 7:0 and the duplicate flag of the access are ignored
+    request = make_request(CONFIG_READ, 64'hABCD_0000_0000_FF18, 0, 0);
+    request.duplicate = 1;
+    send(request);
+    drain();
+    expect_count("ERROR_COUNT read with upper address bits set", request, count_misses_sent, count_errors_sent);
+
+    count_clear("clear");
+    count_read("count after a clear");
+    send_counted(3, 2, 4);
+    count_read("count after a clear and new errors");
+  endtask
+
+  // Counted requests, then a read or clear, then one counted request right
+  // behind it, which must land in the next count. Responses are held for
+  // hold cycles after the access is presented, then taken at the given rate.
+  task automatic count_access(string name, bit clear, int misses, int memory_errors, int slice, int hold_cycles,
+                              int ready_percent);
+    request_t access;
+    request_t behind;
+
+    rsp_hold = hold_cycles > 0;
+    send_counted(misses, memory_errors, slice);
+    access = count_request(clear);
+    send(access);
+    if (slice % 2 == 0) begin
+      behind = missing_duplicate(slice % SLICES);
+    end else begin
+      behind = failing_request(slice % SLICES);
+    end
+    send(behind);
+    while (send_queue.size() > 0) begin
+      @(posedge clk);
+    end
+    wait_cycles(hold_cycles);
+    rsp_ready_percent = ready_percent;
+    rsp_hold = 0;
+    drain();
+    rsp_ready_percent = 100;
+    if (clear) begin
+      expect_count(name, access, 0, 0);
+      count_misses_sent = 0;
+      count_errors_sent = 0;
+    end else begin
+      expect_count(name, access, count_misses_sent, count_errors_sent);
+    end
+    if (slice % 2 == 0) begin
+      count_misses_sent++;
+    end else begin
+      count_errors_sent++;
+    end
+  endtask
+
+  task automatic case_count_barrier();
+    int rounds[$];
+    int round;
+    while (rounds.size() < 36) begin
+      rounds.push_back(rounds.size());
+    end
+    foreach (rounds[n]) begin
+      round = rounds[n];
+      if (round < 12) begin
+        count_access("clear behind held responses", round % 3 != 2, 4, 2, round, round + 1, round < 6 ? 100 : 25);
+      end else begin
+        count_access("access under response back-pressure", round % 2 == 0, 1 + round % 5, round % 3, round, 0,
+                     round < 24 ? 100 : 40);
+      end
+      count_read("count after the access");
+    end
+  endtask
+
+  // Reset with counted responses held or in flight. The read posted during
+  // the reset is taken at the first edge with req_ready high.
+  task automatic case_count_reset();
+    request_t access;
+    int       rounds[$];
+    while (rounds.size() < 4) begin
+      rounds.push_back(rounds.size());
+    end
+    foreach (rounds[round]) begin
+      set_memory(round < 2 ? 40 : 2, round < 2 ? 40 : 4, 4, 20);
+      rsp_hold = round % 2 == 0;
+      send_counted(6, 4, round);
+      while (send_queue.size() > 0 || req_valid) begin
+        @(posedge clk);
+      end
+      wait_cycles(round);
+      access = count_request(round == 3);
+      fork
+        pulse_reset(0);
+        begin
+          wait_cycles(8);
+          post(access);
+        end
+      join
+      rsp_hold = 0;
+      drain();
+      count_misses_sent = 0;
+      count_errors_sent = 0;
+      expect_count("ERROR_COUNT access in the first cycle after reset", access, 0, 0);
+      send_counted(2, 1, round);
+      count_read("count after reset and new errors");
+    end
+    set_memory(4, 8, 4, 20);
+  endtask
+
+  // The miss field saturates first, one response ahead of the error field
+  task automatic case_count_saturation();
+    set_memory(1, 2, 4, 12);
+    count_clear("clear before saturation");
+    send_counted(COUNT_LIMIT - 1, COUNT_LIMIT - 2);
+    count_read("count below saturation");
+    send_counted(1, 1);
+    count_read("REPLAY_MISS field saturated");
+    send_counted(2, 1);
+    count_read("both fields saturated");
+    send_counted(3, 4, 2);
+    count_read("saturated fields hold");
+    count_clear("clear of saturated fields");
+    send_counted(1, 0);
+    count_read("count after clearing saturated fields");
+    set_memory(4, 8, 4, 20);
+  endtask
+
+  task automatic run_error_count();
+    set_memory(4, 8, 4, 20);
+    case_count_statuses();
+    case_count_barrier();
+    case_count_reset();
+    case_count_saturation();
+    u_memory.read_error_percent = 0;
+
+    // Random traffic with reads and clears of ERROR_COUNT mixed in
+    set_memory(1, 100, 1, 128);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      for (int k = 0; k < 4; k++) begin
+        pool.push_back(line_at(slice, 58 + k, k % 3));
+      end
+    end
+    duplicate_percent = 25;
+    error_percent = 3;
+    config_percent = 2;
+    count_percent = 4;
+    invalidate_percent = 5;
+    request_gap_percent = 10;
+    rsp_ready_percent = 70;
+    u_memory.read_error_percent = 5;
+    traffic(2000);
+    drain();
+    clear_mix();
+    config_write(REG_STATUS, 64'h3);
+    drain();
+    $display("NOTE error_count: %0d checks (%0d ERROR_COUNT responses against the scoreboard, %0d directed values), %0d held requests answered ahead of their configuration response",
+             count_values_checked + count_directed, count_values_checked, count_directed, held_ahead);
+  endtask
+
   // ===========================================================================
   // Main sequence
   // ===========================================================================
@@ -3284,6 +3669,7 @@
       "errors":       run_errors();
       "reset":        run_reset();
       "random":       run_random();
+      "error_count":  run_error_count();
       default:        fail({"unknown test ", test_name});
     endcase
 
--- a/tb/rae_tb_pkg.sv
+++ b/tb/rae_tb_pkg.sv
@@ -21,12 +21,14 @@
   localparam logic [3:0] MEMORY_ERROR  = 4'h3;
   localparam logic [3:0] REQUEST_ERROR = 4'h4;
 
-  localparam logic [7:0] REG_AXI_ATTR  = 8'h00;
-  localparam logic [7:0] REG_CONTROL   = 8'h08;
-  localparam logic [7:0] REG_STATUS    = 8'h10;
+  localparam logic [7:0] REG_AXI_ATTR    = 8'h00;
+  localparam logic [7:0] REG_CONTROL     = 8'h08;
+  localparam logic [7:0] REG_STATUS      = 8'h10;
+  localparam logic [7:0] REG_ERROR_COUNT = 8'h18;
 
   localparam logic [11:0] AXI_ATTR_RESET = 12'h002;
   localparam logic [11:0] AXI_ATTR_MASK  = 12'hF7F;
+  localparam int          COUNT_LIMIT    = 65535;
 
   localparam int SLICES = 6;
   localparam int SETS   = 64;
@@ -89,6 +91,15 @@
     return x;
   endfunction
 
+  // ERROR_COUNT value for the given numbers of counted responses
+  function automatic logic [63:0] error_count_value(int misses, int memory_errors);
+    logic [15:0] miss_field;
+    logic [15:0] error_field;
+    miss_field = 16'(misses < COUNT_LIMIT ? misses : COUNT_LIMIT);
+    error_field = 16'(memory_errors < COUNT_LIMIT ? memory_errors : COUNT_LIMIT);
+    return {32'b0, error_field, miss_field};
+  endfunction
+
   function automatic string opcode_name(logic [3:0] opcode);
     case (opcode)
       FETCH_ADD:    return "FETCH_ADD";
