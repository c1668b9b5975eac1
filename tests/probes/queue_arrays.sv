// =============================================================================
// queue_arrays.sv : the testbench's forms of arrays of queues, self-checked
// =============================================================================
// A probe of the simulators, not part of the testbench. Each form prints
// "FORM <name> ok" or "FORM <name> wrong: <what was read>". The first form is
// the one that the failed-head sweep first used (pushes into the elements of
// a fixed array of queues in a loop over the index); the others are the forms
// in which the testbench keeps its arrays of queues (rae_tb.sv: ops_by_key,
// line_order and need_read by associative index, replay_history read and
// written whole through a local queue and cleared by foreach).
module queue_arrays;
  typedef struct {
    int              id;
    longint unsigned line;
  } entry_t;

  longint unsigned fixed_lines[3][$];
  int              keyed[longint unsigned][$];
  entry_t          history[6 * 256][$];
  int              wrong;

  function automatic void report(string name, bit ok, string seen);
    if (ok) begin
      $display("FORM %s ok", name);
    end else begin
      $display("FORM %s wrong: %s", name, seen);
      wrong++;
    end
  endfunction

  function automatic void add_history(int slot, int id);
    entry_t entry;
    entry_t local_copy[$];
    entry.id = id;
    entry.line = longint'(slot);
    local_copy = history[slot];
    local_copy.push_back(entry);
    history[slot] = local_copy;
  endfunction

  function automatic int history_total();
    int total;
    total = 0;
    foreach (history[k]) begin
      total += history[k].size();
    end
    return total;
  endfunction

  initial begin
    wrong = 0;

    // Fixed array of queues, one push per element in a loop over the index
    for (int s = 0; s < 3; s++) fixed_lines[s].push_back(longint'(10 + s));
    report("fixed_push_in_loop",
           fixed_lines[0].size() == 1 && fixed_lines[1].size() == 1 && fixed_lines[2].size() == 1
           && fixed_lines[2][0] == 12,
           $sformatf("sizes %0d %0d %0d", fixed_lines[0].size(), fixed_lines[1].size(),
                     fixed_lines[2].size()));

    // Associative array of queues, pushes in a loop over the key
    for (int s = 0; s < 3; s++) keyed[longint'(s)].push_back(10 + s);
    report("keyed_push_in_loop",
           keyed[0].size() == 1 && keyed[1].size() == 1 && keyed[2].size() == 1 && keyed[2][0] == 12,
           $sformatf("sizes %0d %0d %0d", keyed[0].size(), keyed[1].size(), keyed[2].size()));

    // Fixed array of queues written whole through a local copy, cleared by foreach
    for (int i = 0; i < 5000; i++) add_history((i * 37) % (6 * 256), i);
    report("whole_copy_fill", history_total() == 5000 && history[37].size() == 4,
           $sformatf("total %0d, slot 37 holds %0d", history_total(), history[37].size()));
    foreach (history[k]) begin
      history[k].delete();
    end
    report("foreach_delete", history_total() == 0, $sformatf("total %0d", history_total()));
    for (int i = 0; i < 10; i++) add_history(i, i);
    report("whole_copy_refill", history_total() == 10 && history[3][0].id == 3,
           $sformatf("total %0d", history_total()));

    $display("FORMS %0d wrong", wrong);
    $finish;
  end
endmodule
