-- =============================================================================
-- rae_pipeline.m : slice pipeline model, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
const
  LINES          : 3;
  WAYS           : 2;
  IOT_DEPTH      : 3;
  REQUESTS       : 5;
  VALUES         : 4;
  REPLAY_ROWS    : 2;

  -- schedule switches, all true in the design
  ISSUE_RULES    : true;
  REPLAY_STAGE   : true;
  BYPASS_BY_ROW  : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------
type
  LineId      : 0..LINES-1;
  WayId       : 0..WAYS-1;
  Value       : 0..VALUES-1;
  OpIndex     : 0..REQUESTS-1;
  OpCount     : 0..REQUESTS;
  ChainSlot   : 0..IOT_DEPTH-1;
  ChainCount  : 0..IOT_DEPTH;
  Arrival     : 0..LINES+REQUESTS;
  FillChoice  : 0..LINES;
  RowId       : 0..REPLAY_ROWS-1;

  HeadState   : enum { TURN, LOOKUP, PIPELINE, READ, INSTALL };
  OpKind      : enum { HIT, INSTALLED, CHAINED, DUPLICATE };
  PassKind    : enum { LOOK, FILL };

  Row : record
    valid     : array [WayId] of boolean;
    tag       : array [WayId] of LineId;
  end;

  Request : record
    line      : LineId;
    duplicate : boolean;
    key       : OpIndex;
  end;

  Chain : record
    count     : ChainCount;
    ops       : array [ChainSlot] of OpIndex;
    head      : HeadState;
    present   : boolean;
    line_reg  : Value;
    held      : boolean;
    way       : WayId;
  end;

  Pass : record
    valid     : boolean;
    kind      : PassKind;
    op        : OpIndex;
    line      : LineId;
    row       : Row;
  end;

  Stage : record
    valid     : boolean;
    kind      : OpKind;
    op        : OpIndex;
    line      : LineId;
    value     : Value;
    held      : boolean;
    way       : WayId;
  end;

  ReplayEntry : record
    valid     : boolean;
    key       : OpIndex;
    value     : Value;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  accepted        : OpCount;
  request         : array [OpIndex] of Request;
  executed        : array [OpIndex] of boolean;
  memory          : array [LineId] of Value;
  expected_replay : array [RowId] of ReplayEntry;

  input_valid     : boolean;
  input_op        : OpIndex;
  tags            : Row;
  data            : array [WayId] of Value;
  data_line       : array [WayId] of LineId;
  plru            : WayId;
  chain           : array [LineId] of Chain;

  hit_stage       : Pass;
  read_stage      : Stage;
  line_stage      : Stage;
  exec_stage      : Stage;
  write_stage     : Stage;

  replay_rows     : array [RowId] of ReplayEntry;
  replay_history  : array [0..1] of ReplayEntry;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
function iot_used(): OpCount;
var total: OpCount;
begin
  total := 0;
  for l: LineId do
    total := total + chain[l].count;
  end;
  if exec_stage.valid then
    total := total + 1;
  end;
  return total;
end;

function chain_busy(l: LineId): boolean;
begin
  return chain[l].count > 0
         | (hit_stage.valid & hit_stage.line = l)
         | (read_stage.valid & read_stage.line = l)
         | (line_stage.valid & line_stage.line = l)
         | (exec_stage.valid & exec_stage.line = l);
end;

function row_way(row: Row; l: LineId; var w: WayId): boolean;
begin
  for v: WayId do
    if row.valid[v] then
      if row.tag[v] = l then
        w := v;
        return true;
      end;
    end;
  end;
  return false;
end;

function ready(l: LineId): boolean;
begin
  if chain[l].count = 0 then
    return false;
  end;
  return chain[l].head = TURN & (request[chain[l].ops[0]].duplicate | chain[l].present);
end;

function owner(s: Stage): boolean;
begin
  return s.valid & (s.kind = HIT | s.kind = INSTALLED);
end;

function held_way(w: WayId): boolean;
begin
  return exists m: LineId do chain[m].held & chain[m].way = w end;
end;

function row_of(key: OpIndex): RowId;
begin
  return key % REPLAY_ROWS;
end;

procedure clear_chain(l: LineId);
begin
  undefine chain[l];
  chain[l].count := 0;
  chain[l].present := false;
  chain[l].held := false;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_pass(var p: Pass);
begin
  undefine p;
  p.valid := false;
end;

-- the next operation gets its turn when its predecessor enters execute
procedure pop_head(l: LineId);
begin
  for s: ChainSlot do
    if s + 1 < chain[l].count then
      chain[l].ops[s] := chain[l].ops[s + 1];
    end;
  end;
  chain[l].count := chain[l].count - 1;
  undefine chain[l].ops[chain[l].count];
  if chain[l].count > 0 then
    chain[l].head := TURN;
  else
    undefine chain[l].head;
  end;
end;

-- array_read tells whether the SRAM itself had to be read
procedure check_duplicate(op: OpIndex; window: ReplayEntry; older: ReplayEntry; var array_read: boolean);
var found: boolean; value: Value; key: OpIndex; row: RowId;
begin
  key := request[op].key;
  row := row_of(key);
  found := false;
  array_read := false;
  if BYPASS_BY_ROW & window.valid & row_of(window.key) = row then
    found := window.key = key;
    value := window.value;
  elsif BYPASS_BY_ROW & older.valid & row_of(older.key) = row then
    found := older.key = key;
    value := older.value;
  elsif !BYPASS_BY_ROW & window.valid & window.key = key then
    value := window.value;
    found := true;
  elsif !BYPASS_BY_ROW & older.valid & older.key = key then
    value := older.value;
    found := true;
  else
    array_read := true;
    if replay_rows[row].valid & replay_rows[row].key = key then
      value := replay_rows[row].value;
      found := true;
    end;
  end;

  if expected_replay[row].valid & expected_replay[row].key = key then
    assert found "duplicate got REPLAY_MISS while its original is in the table";
    assert value = expected_replay[row].value "duplicate got a wrong replayed value";
  else
    assert !found "duplicate found a row that execute order had overwritten";
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
ruleset warm: boolean do
  startstate "reset"
  begin
    accepted := 0;
    undefine request;
    for i: OpIndex do
      executed[i] := false;
    end;
    for l: LineId do
      memory[l] := 0;
      clear_chain(l);
    end;
    undefine expected_replay;
    for r: RowId do
      expected_replay[r].valid := false;
    end;

    input_valid := false;
    undefine input_op;
    undefine tags;
    undefine data;
    undefine data_line;
    for w: WayId do
      tags.valid[w] := warm;
      if warm then
        tags.tag[w] := w;
        data[w] := 0;
        data_line[w] := w;
      end;
    end;
    plru := 0;

    clear_pass(hit_stage);
    clear_stage(read_stage);
    clear_stage(line_stage);
    clear_stage(exec_stage);
    clear_stage(write_stage);

    undefine replay_rows;
    for r: RowId do
      replay_rows[r].valid := false;
    end;
    for h: 0..1 do
      undefine replay_history[h];
      replay_history[h].valid := false;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------
ruleset arrival: Arrival; fill: FillChoice; pick: LineId do
  rule "cycle"
    (arrival = 0 | (accepted < REQUESTS & (!input_valid | iot_used() < IOT_DEPTH)))
    & (arrival <= LINES | (arrival - LINES - 1 < accepted & !request[arrival - LINES - 1].duplicate))
    & (fill = 0 | (chain[fill - 1].count > 0 & chain[fill - 1].head = READ))
    & (ready(pick) | !exists l: LineId do ready(l) end)
  ==>
  var
    now_hit       : Pass;
    now_read      : Stage;
    now_line      : Stage;
    now_exec      : Stage;
    now_write     : Stage;
    now_chain     : array [LineId] of Chain;
    room          : boolean;
    linked        : boolean;
    bank_read     : boolean;
    bank_write    : boolean;
    way           : WayId;
    victim        : WayId;
    found         : boolean;
    picked        : boolean;
    issue_open    : boolean;
    issued        : boolean;
    l             : LineId;
    op            : OpIndex;
    old           : Value;
    replay_write  : ReplayEntry;
    replay_read   : boolean;
  begin
    now_hit := hit_stage;
    now_read := read_stage;
    now_line := line_stage;
    now_exec := exec_stage;
    now_write := write_stage;
    now_chain := chain;
    room := iot_used() < IOT_DEPTH;
    undefine replay_write;
    replay_write.valid := false;
    replay_read := false;

    -- data banks: a hit reads in R, a write-back writes in W
    bank_read := now_read.valid & now_read.kind = HIT;
    bank_write := now_write.valid & now_write.held
                  & (now_write.kind = HIT | now_write.kind = INSTALLED | now_write.kind = CHAINED);
    assert !(bank_read & bank_write) "data banks read and written in one cycle";

    if bank_read then
      assert tags.valid[now_read.way] & tags.tag[now_read.way] = now_read.line
             & data_line[now_read.way] = now_read.line "hit read a way that no longer holds its line";
    end;

    -- write-back
    clear_stage(write_stage);
    if bank_write then
      assert tags.valid[now_write.way] & tags.tag[now_write.way] = now_write.line
             "write-back to a way that no longer holds its line";
      if now_write.kind != INSTALLED then
        assert data_line[now_write.way] = now_write.line "write-back into another line's data";
      end;
      data[now_write.way] := (now_write.value + 1) % VALUES;
      data_line[now_write.way] := now_write.line;
    end;

    if now_write.valid then
      if now_write.kind = DUPLICATE then
        if REPLAY_STAGE then
          check_duplicate(now_write.op, replay_history[0], replay_history[1], replay_read);
          replay_read := true;
        end;
      else
        replay_write.valid := true;
        replay_write.key := request[now_write.op].key;
        replay_write.value := now_write.value;
      end;
    end;

    -- execute
    if now_exec.valid then
      l := now_exec.line;
      op := now_exec.op;
      for j: OpIndex do
        if j < op & request[j].line = l then
          assert executed[j] "same-line execution out of acceptance order";
        end;
      end;
      executed[op] := true;
      write_stage := now_exec;

      if now_exec.kind = DUPLICATE then
        write_stage.held := false;

        -- read in the execute cycle, with the write of this cycle and of the one before as bypass
        if !REPLAY_STAGE then
          check_duplicate(op, replay_write, replay_history[0], replay_read);
        end;
      else
        if now_exec.kind = HIT then
          old := now_exec.value;
        else
          old := now_chain[l].line_reg;
        end;
        assert old = memory[l] "value differs from the sequential reference";
        memory[l] := (old + 1) % VALUES;
        chain[l].line_reg := memory[l];
        chain[l].present := true;
        write_stage.value := old;
        write_stage.held := chain[l].held;
        if chain[l].held then
          write_stage.way := chain[l].way;
        else
          undefine write_stage.way;
        end;

        expected_replay[row_of(request[op].key)].valid := true;
        expected_replay[row_of(request[op].key)].key := request[op].key;
        expected_replay[row_of(request[op].key)].value := old;
      end;
    end;
    assert !(replay_write.valid & replay_read) "replay SRAM read and written in one cycle";

    -- hit stage: compare, victim, install tag write
    clear_stage(read_stage);
    if now_hit.valid then
      l := now_hit.line;
      op := now_hit.op;
      read_stage.valid := true;
      read_stage.op := op;
      read_stage.line := l;

      if now_hit.kind = LOOK then
        if row_way(now_hit.row, l, way) then
          assert tags.valid[way] & tags.tag[way] = l "lookup hit a way that no longer holds its line";
          chain[l].held := true;
          chain[l].way := way;
          chain[l].present := true;
          plru := (way + 1) % WAYS;
          read_stage.kind := HIT;
          read_stage.way := way;
        else
          chain[l].head := READ;
          clear_stage(read_stage);
        end;

      else
        found := false;
        for w: WayId do
          if !found & !tags.valid[w] & !held_way(w) then
            victim := w;
            found := true;
          end;
        end;
        if !found & !held_way(plru) then
          victim := plru;
          found := true;
        end;
        for w: WayId do
          if !found & !held_way(w) then
            victim := w;
            found := true;
          end;
        end;

        read_stage.kind := INSTALLED;
        if found then
          tags := now_hit.row;
          tags.valid[victim] := true;
          tags.tag[victim] := l;
          chain[l].held := true;
          chain[l].way := victim;
          plru := (victim + 1) % WAYS;
        end;
      end;
    end;

    -- read and line stages
    line_stage := now_read;
    if bank_read then
      line_stage.value := data[now_read.way];
    end;

    -- execute slot: an owner in the line stage takes it, else the chain scheduler
    clear_stage(exec_stage);
    picked := false;
    if owner(now_line) then
      exec_stage := now_line;
      pop_head(now_line.line);
    elsif ready(pick) then
      picked := true;
      op := chain[pick].ops[0];
      exec_stage.valid := true;
      exec_stage.op := op;
      exec_stage.line := pick;
      if request[op].duplicate then
        exec_stage.kind := DUPLICATE;
      else
        exec_stage.kind := CHAINED;
      end;
      pop_head(pick);
    end;

    -- issue: installs, then lookups again, then new heads
    issue_open := !(now_hit.valid & now_hit.kind = FILL);
    if ISSUE_RULES then
      issue_open := issue_open & !owner(now_line) & !picked;
    end;
    clear_pass(hit_stage);
    issued := false;

    if !(now_hit.valid & now_hit.kind = FILL) then
      for m: LineId do
        if !issued & chain[m].count > 0 then
          if chain[m].head = INSTALL then
            chain[m].head := PIPELINE;
            hit_stage.valid := true;
            hit_stage.kind := FILL;
            hit_stage.op := chain[m].ops[0];
            hit_stage.line := m;
            hit_stage.row := tags;
            issued := true;
          end;
        end;
      end;
    end;

    for m: LineId do
      if !issued & issue_open & chain[m].count > 0 then
        if chain[m].head = LOOKUP
           | (now_chain[m].count > 0 & now_chain[m].head = TURN & chain[m].head = TURN
              & !now_chain[m].present & !request[now_chain[m].ops[0]].duplicate) then
          chain[m].head := PIPELINE;
          hit_stage.valid := true;
          hit_stage.kind := LOOK;
          hit_stage.op := chain[m].ops[0];
          hit_stage.line := m;
          hit_stage.row := tags;
          issued := true;
        end;
      end;
    end;

    -- allocate the input register into the IOT; a tail still in execute keeps its chain
    if input_valid & room then
      l := request[input_op].line;
      linked := now_chain[l].count > 0 | (now_exec.valid & now_exec.line = l);
      if !linked then
        clear_chain(l);
      end;
      chain[l].ops[chain[l].count] := input_op;
      chain[l].count := chain[l].count + 1;
      if chain[l].count = 1 then
        chain[l].head := TURN;
        if !request[input_op].duplicate & !chain[l].present then
          if !issued & issue_open then
            chain[l].head := PIPELINE;
            hit_stage.valid := true;
            hit_stage.kind := LOOK;
            hit_stage.op := input_op;
            hit_stage.line := l;
            hit_stage.row := tags;
            issued := true;
          else
            chain[l].head := LOOKUP;
          end;
        end;
      end;
      input_valid := false;
      undefine input_op;
    end;

    -- fill from host memory
    if fill > 0 then
      l := fill - 1;
      chain[l].head := INSTALL;
      chain[l].present := true;
      chain[l].line_reg := memory[l];
    end;

    -- input register
    if arrival > 0 then
      if arrival <= LINES then
        request[accepted].line := arrival - 1;
        request[accepted].duplicate := false;
        request[accepted].key := accepted;
      else
        request[accepted] := request[arrival - LINES - 1];
        request[accepted].duplicate := true;
      end;
      input_valid := true;
      input_op := accepted;
      accepted := accepted + 1;
    end;

    -- replay SRAM write and history
    if replay_write.valid then
      replay_rows[row_of(replay_write.key)] := replay_write;
    end;
    replay_history[1] := replay_history[0];
    replay_history[0] := replay_write;

    -- a chain record is freed when its tail has left execute
    for m: LineId do
      if !chain_busy(m) then
        clear_chain(m);
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Tables
-- -----------------------------------------------------------------------------
invariant "valid way holds its line or its install"
  forall w: WayId do
    tags.valid[w] ->
      ((exists l: LineId do chain[l].held & chain[l].way = w & l = tags.tag[w] end)
       | (write_stage.valid & write_stage.kind = INSTALLED & write_stage.held
          & write_stage.way = w & write_stage.line = tags.tag[w])
       | (!isundefined(data_line[w]) & data_line[w] = tags.tag[w]))
  end;

invariant "one copy of a line"
  forall a: WayId do forall b: WayId do
    (a < b & tags.valid[a] & tags.valid[b]) -> tags.tag[a] != tags.tag[b]
  end end;

invariant "held way keeps its line"
  forall l: LineId do
    chain[l].held -> (tags.valid[chain[l].way] & tags.tag[chain[l].way] = l)
  end;

invariant "IOT within its depth"
  iot_used() <= IOT_DEPTH;

-- -----------------------------------------------------------------------------
-- Reached cases
-- -----------------------------------------------------------------------------
cover "owner in the line stage while another chain is ready"
  owner(line_stage) & exists l: LineId do ready(l) & l != line_stage.line end;

cover "successor ready right behind its predecessor"
  exec_stage.valid & exec_stage.kind != DUPLICATE & ready(exec_stage.line);

cover "duplicate right behind its original"
  exec_stage.valid & exec_stage.kind != DUPLICATE
  & exists l: LineId do ready(l) & request[chain[l].ops[0]].duplicate
                        & request[chain[l].ops[0]].key = exec_stage.op end;

cover "install with every way held"
  hit_stage.valid & hit_stage.kind = FILL & forall w: WayId do held_way(w) end;

cover "install while a hit of another line is in flight"
  hit_stage.valid & hit_stage.kind = FILL & (read_stage.valid | line_stage.valid);

cover "chain head looks up again after a duplicate"
  write_stage.valid & write_stage.kind = DUPLICATE
  & hit_stage.valid & hit_stage.kind = LOOK & hit_stage.line = write_stage.line;

cover "lookup waits for the tag stage"
  exists l: LineId do chain[l].count > 0 & chain[l].head = LOOKUP end;

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------
liveness "all requests answered"
  accepted = REQUESTS & iot_used() = 0 & !input_valid
  & !hit_stage.valid & !read_stage.valid & !line_stage.valid & !exec_stage.valid;
