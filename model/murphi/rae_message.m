-- =============================================================================
-- rae_message.m : slice message protocol model
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
const
  LINES          : 2;
  WAYS           : 1;
  WORDS          : 2;
  VALUES         : 4;
  IOT_DEPTH      : 2;
  REQUESTS       : 3;
  REPLAY_ROWS    : 2;

  ADD_VALUE      : 1;
  COMPARE_VALUE  : 1;
  SWAP_VALUE     : 3;
  HOST_DELTA     : 2;

  HOST_WRITES    : 1;
  READ_ERRORS    : 1;
  WRITE_ERRORS   : 1;
  FLUSHES        : 1;

  -- rule switches, both true in the design
  READ_WAITS_FOR_WRITES   : true;
  INVALIDATION_DROPS_FILL : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------
type
  LineId      : 0..LINES-1;
  WordId      : 0..WORDS-1;
  Value       : 0..VALUES-1;
  WayId       : 0..WAYS-1;
  OpIndex     : 0..REQUESTS-1;
  OpCount     : 0..REQUESTS;
  ChainSlot   : 0..IOT_DEPTH-1;
  ChainCount  : 0..IOT_DEPTH;
  RowId       : 0..REPLAY_ROWS-1;
  LineData    : array [WordId] of Value;

  Opcode      : enum { FETCH_ADD, COMPARE_SWAP };
  Status      : enum { OK, REPLAYED, REPLAY_MISS, MEMORY_ERROR };
  ReadState   : enum { NO_READ, READ_OUT, READ_DISCARD };
  WriteState  : enum { QUEUED, SENT, ACKED };
  InvState    : enum { INV_IDLE, INV_SENT, INV_APPLIED };

  Request : record
    opcode    : Opcode;
    duplicate : boolean;
    key       : OpIndex;
    line      : LineId;
    word      : WordId;
  end;

  Result : record
    answered  : boolean;
    status    : Status;
    value     : Value;
  end;

  Way : record
    valid     : boolean;
    line      : LineId;
    data      : LineData;
    stale     : boolean;
  end;

  Chain : record
    count     : ChainCount;
    ops       : array [ChainSlot] of OpIndex;
    has_line  : boolean;
    data      : LineData;
    stale     : boolean;
    held      : boolean;
    way       : WayId;
    read      : ReadState;
    install   : boolean;
  end;

  Fill : record
    pending   : boolean;
    data      : LineData;
    stale     : boolean;
  end;

  Write : record
    line      : LineId;
    word      : WordId;
    value     : Value;
    state     : WriteState;
    failed    : boolean;
  end;

  ReplayRow : record
    valid     : boolean;
    key       : OpIndex;
    value     : Value;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  replay_enable      : boolean;

  accepted           : OpCount;
  request            : array [OpIndex] of Request;
  result             : array [OpIndex] of Result;
  reference          : array [LineId] of LineData;
  memory             : array [LineId] of LineData;

  input_valid        : boolean;
  input_index        : OpIndex;
  cache              : array [WayId] of Way;
  lru                : WayId;
  chain              : array [LineId] of Chain;
  fill               : array [LineId] of Fill;
  writes             : array [OpIndex] of Write;
  write_count        : OpCount;
  replay             : array [RowId] of ReplayRow;

  inv_state          : InvState;
  inv_line           : LineId;
  inv_word           : WordId;

  host_writes_left   : 0..HOST_WRITES;
  read_errors_left   : 0..READ_ERRORS;
  write_errors_left  : 0..WRITE_ERRORS;
  flushes_left       : 0..FLUSHES;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
function row_of(key: OpIndex): RowId;
begin
  return key % REPLAY_ROWS;
end;

function iot_used(): OpCount;
var total: OpCount;
begin
  total := 0;
  for l: LineId do
    total := total + chain[l].count;
  end;
  return total;
end;

function line_cached(l: LineId): boolean;
begin
  return exists w: WayId do cache[w].valid & cache[w].line = l end;
end;

function write_pending(l: LineId): boolean;
begin
  return exists j: OpIndex do j < write_count & writes[j].line = l end;
end;

function word_busy(l: LineId; w: WordId): boolean;
begin
  for i: OpIndex do
    if i < accepted then
      if request[i].line = l & request[i].word = w & !result[i].answered then
        return true;
      end;
    end;
  end;
  for j: OpIndex do
    if j < write_count then
      if writes[j].line = l & writes[j].word = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function head_is_replayed(l: LineId): boolean;
begin
  return replay_enable & request[chain[l].ops[0]].duplicate;
end;

function slice_idle(): boolean;
begin
  return !input_valid & iot_used() = 0 & write_count = 0
         & forall l: LineId do !chain[l].install & chain[l].read = NO_READ end;
end;

function quiescent(): boolean;
begin
  return accepted = REQUESTS & slice_idle() & inv_state = INV_IDLE;
end;

-- chain upkeep
procedure clear_chain(l: LineId);
begin
  undefine chain[l];
  chain[l].count := 0;
  chain[l].has_line := false;
  chain[l].held := false;
  chain[l].read := NO_READ;
  chain[l].install := false;
end;

procedure drop_line(l: LineId);
begin
  chain[l].has_line := false;
  chain[l].held := false;
  chain[l].install := false;
  undefine chain[l].data;
  undefine chain[l].stale;
  undefine chain[l].way;
end;

procedure pop_head(l: LineId);
begin
  for s: ChainSlot do
    if s + 1 < chain[l].count then
      chain[l].ops[s] := chain[l].ops[s + 1];
    end;
  end;
  chain[l].count := chain[l].count - 1;
  undefine chain[l].ops[chain[l].count];

  -- the line register goes with the last operation unless an install still needs it
  if chain[l].count = 0 & !chain[l].install & chain[l].read = NO_READ then
    clear_chain(l);
  end;
end;

-- response and its checks
procedure respond(i: OpIndex; s: Status; v: Value);
begin
  assert !result[i].answered "response to an operation that is not outstanding";
  for j: OpIndex do
    if j < i then
      if request[j].line = request[i].line then
        assert result[j].answered "same-line response out of acceptance order";
      end;
    end;
  end;
  result[i].answered := true;
  result[i].status := s;
  result[i].value := v;
end;

procedure write_replay(i: OpIndex; v: Value);
var row: RowId;
begin
  if replay_enable then
    row := row_of(request[i].key);
    replay[row].valid := true;
    replay[row].key := request[i].key;
    replay[row].value := v;
  end;
end;

procedure answer_from_replay(i: OpIndex);
var k: OpIndex; row: RowId;
begin
  k := request[i].key;
  row := row_of(k);
  assert result[k].answered "duplicate executed before its original";
  if replay[row].valid & replay[row].key = k then
    respond(i, REPLAYED, replay[row].value);
  else
    respond(i, REPLAY_MISS, 0);
  end;
end;

procedure enqueue_write(l: LineId; w: WordId; v: Value);
var last: OpIndex;
begin
  if write_count > 0 then
    last := write_count - 1;
    if writes[last].state = QUEUED & writes[last].line = l & writes[last].word = w then
      writes[last].value := v;
      return;
    end;
  end;
  assert write_count < REQUESTS "write tracker overflow";
  writes[write_count].line := l;
  writes[write_count].word := w;
  writes[write_count].value := v;
  writes[write_count].state := QUEUED;
  writes[write_count].failed := false;
  write_count := write_count + 1;
end;

-- invalidation as seen by the slice
procedure invalidate_line(l: LineId);
begin
  for w: WayId do
    if cache[w].valid & cache[w].line = l then
      undefine cache[w];
      cache[w].valid := false;
    end;
  end;
  if chain[l].has_line & (INVALIDATION_DROPS_FILL | !chain[l].install) then
    drop_line(l);
  end;
  if chain[l].read = READ_OUT then
    chain[l].read := READ_DISCARD;
  end;
  if chain[l].count = 0 & chain[l].read = NO_READ then
    clear_chain(l);
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
ruleset enable: boolean do
  startstate "reset"
  begin
    undefine request;
    undefine result;
    for i: OpIndex do
      result[i].answered := false;
    end;
    for l: LineId do
      for w: WordId do
        memory[l][w] := 0;
        reference[l][w] := 0;
      end;
    end;

    replay_enable := enable;
    accepted := 0;
    input_valid := false;
    undefine input_index;
    undefine cache;
    for w: WayId do
      cache[w].valid := false;
    end;
    lru := 0;
    for l: LineId do
      clear_chain(l);
      undefine fill[l];
      fill[l].pending := false;
    end;
    undefine writes;
    write_count := 0;
    undefine replay;
    for r: RowId do
      replay[r].valid := false;
    end;

    inv_state := INV_IDLE;
    undefine inv_line;
    undefine inv_word;

    host_writes_left := HOST_WRITES;
    read_errors_left := READ_ERRORS;
    write_errors_left := WRITE_ERRORS;
    flushes_left := FLUSHES;
  end;
end;

-- -----------------------------------------------------------------------------
-- Request source
-- -----------------------------------------------------------------------------
ruleset l: LineId; w: WordId; op: Opcode do
  rule "accept original"
    accepted < REQUESTS & !input_valid
    & !(inv_state != INV_IDLE & inv_line = l & inv_word = w)
  ==>
  begin
    request[accepted].opcode := op;
    request[accepted].duplicate := false;
    request[accepted].key := accepted;
    request[accepted].line := l;
    request[accepted].word := w;
    input_valid := true;
    input_index := accepted;
    accepted := accepted + 1;
  end;
end;

ruleset k: OpIndex do
  rule "accept duplicate"
    accepted < REQUESTS & !input_valid & k < accepted
    & !request[k].duplicate
    & !(inv_state != INV_IDLE & inv_line = request[k].line & inv_word = request[k].word)
  ==>
  begin
    request[accepted] := request[k];
    request[accepted].duplicate := true;
    input_valid := true;
    input_index := accepted;
    accepted := accepted + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- IOT: allocate and link
-- -----------------------------------------------------------------------------
rule "allocate"
  input_valid & iot_used() < IOT_DEPTH
==>
var l: LineId;
begin
  l := request[input_index].line;
  chain[l].ops[chain[l].count] := input_index;
  chain[l].count := chain[l].count + 1;
  input_valid := false;
  undefine input_index;
end;

-- -----------------------------------------------------------------------------
-- Chain head
-- -----------------------------------------------------------------------------
ruleset l: LineId do

  rule "lookup hit"
    chain[l].count > 0 & !head_is_replayed(l)
    & !chain[l].has_line & chain[l].read = NO_READ & line_cached(l)
  ==>
  begin
    for w: WayId do
      if cache[w].valid & cache[w].line = l then
        chain[l].has_line := true;
        chain[l].data := cache[w].data;
        chain[l].stale := cache[w].stale;
        chain[l].held := true;
        chain[l].way := w;
        if WAYS > 1 then
          lru := (w + 1) % WAYS;
        end;
      end;
    end;
  end;

  -- A read waits for every write of its line, queued or in flight, because host
  -- memory has none of them before its write response.
  rule "issue read"
    chain[l].count > 0 & !head_is_replayed(l)
    & !chain[l].has_line & chain[l].read = NO_READ & !line_cached(l)
    & (!READ_WAITS_FOR_WRITES | !write_pending(l))
  ==>
  begin
    chain[l].read := READ_OUT;
    fill[l].pending := true;
    fill[l].data := memory[l];
    fill[l].stale := false;
  end;

  rule "execute"
    chain[l].count > 0 & !head_is_replayed(l) & chain[l].has_line
  ==>
  var i: OpIndex; w: WordId; old: Value; new: Value; changed: boolean;
  begin
    i := chain[l].ops[0];
    w := request[i].word;
    old := chain[l].data[w];
    assert old = reference[l][w] "value differs from the sequential reference";

    changed := false;
    if request[i].opcode = FETCH_ADD then
      new := (old + ADD_VALUE) % VALUES;
      changed := true;
    elsif old = COMPARE_VALUE then
      new := SWAP_VALUE;
      changed := true;
    end;

    if changed then
      chain[l].data[w] := new;
      reference[l][w] := new;
      if chain[l].held then
        cache[chain[l].way].data[w] := new;
      end;
      enqueue_write(l, w, new);
    end;

    write_replay(i, old);
    respond(i, OK, old);
    pop_head(l);
  end;

  rule "answer duplicate"
    chain[l].count > 0 & head_is_replayed(l)
  ==>
  begin
    answer_from_replay(chain[l].ops[0]);
    pop_head(l);
  end;

  -- victim among unheld ways, invalid first
  rule "install"
    chain[l].install
  ==>
  var victim: WayId; found: boolean;
  begin
    found := false;
    for w: WayId do
      if !found & !cache[w].valid then
        victim := w;
        found := true;
      end;
    end;
    if !found then
      if !exists m: LineId do chain[m].held & chain[m].way = lru end then
        victim := lru;
        found := true;
      else
        for w: WayId do
          if !found & !exists m: LineId do chain[m].held & chain[m].way = w end then
            victim := w;
            found := true;
          end;
        end;
      end;
    end;

    chain[l].install := false;
    if found then
      cache[victim].valid := true;
      cache[victim].line := l;
      cache[victim].data := chain[l].data;
      cache[victim].stale := chain[l].stale;
      chain[l].held := true;
      chain[l].way := victim;
      if WAYS > 1 then
        lru := (victim + 1) % WAYS;
      end;
    end;
    if chain[l].count = 0 then
      clear_chain(l);
    end;
  end;

end;

-- -----------------------------------------------------------------------------
-- Host memory: reads
-- -----------------------------------------------------------------------------
ruleset l: LineId; bad: boolean do
  rule "fill"
    fill[l].pending & (!bad | read_errors_left > 0)
  ==>
  var i: OpIndex;
  begin
    assert chain[l].read != NO_READ "fill for a line with no read outstanding";

    if chain[l].read = READ_DISCARD then
      chain[l].read := NO_READ;
      if chain[l].count = 0 then
        clear_chain(l);
      end;

    elsif bad then
      -- every waiting operation is answered in chain order, duplicates from the replay table
      read_errors_left := read_errors_left - 1;
      chain[l].read := NO_READ;
      while chain[l].count > 0 do
        i := chain[l].ops[0];
        if head_is_replayed(l) then
          answer_from_replay(i);
        else
          respond(i, MEMORY_ERROR, 0);
        end;
        pop_head(l);
      end;

    else
      assert chain[l].read = READ_OUT & chain[l].count > 0 "fill with no waiting operation";
      chain[l].read := NO_READ;
      chain[l].has_line := true;
      chain[l].data := fill[l].data;
      chain[l].stale := fill[l].stale;
      chain[l].install := true;
    end;

    undefine fill[l];
    fill[l].pending := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Host memory: write-through
-- -----------------------------------------------------------------------------
rule "send write"
  exists j: OpIndex do j < write_count & writes[j].state = QUEUED end
==>
var done: boolean;
begin
  done := false;
  for j: OpIndex do
    if !done & j < write_count then
      if writes[j].state = QUEUED then
        writes[j].state := SENT;
        done := true;
      end;
    end;
  end;
end;

ruleset bad: boolean do
  rule "memory takes write"
    exists j: OpIndex do j < write_count & writes[j].state = SENT end
    & (!bad | write_errors_left > 0)
  ==>
  var done: boolean;
  begin
    done := false;
    for j: OpIndex do
      if !done & j < write_count then
        if writes[j].state = SENT then
          if bad then
            writes[j].failed := true;
            write_errors_left := write_errors_left - 1;
          else
            memory[writes[j].line][writes[j].word] := writes[j].value;
          end;
          writes[j].state := ACKED;
          done := true;
        end;
      end;
    end;
  end;
end;

rule "write response"
  write_count > 0 & writes[0].state = ACKED
==>
var head: Write; last: Value; covered: boolean;
begin
  head := writes[0];
  for j: OpIndex do
    if j + 1 < write_count then
      writes[j] := writes[j + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];

  -- a failed write loses its update, so the reference follows what memory will hold
  if head.failed then
    covered := false;
    for j: OpIndex do
      if j < write_count then
        if writes[j].line = head.line & writes[j].word = head.word then
          last := writes[j].value;
          covered := true;
        end;
      end;
    end;
    if covered then
      reference[head.line][head.word] := last;
    else
      reference[head.line][head.word] := memory[head.line][head.word];
    end;
    invalidate_line(head.line);
  end;
end;

-- -----------------------------------------------------------------------------
-- Host writes and invalidation
-- -----------------------------------------------------------------------------
ruleset l: LineId; w: WordId do
  rule "host write"
    inv_state = INV_IDLE & host_writes_left > 0 & !word_busy(l, w)
  ==>
  begin
    host_writes_left := host_writes_left - 1;
    memory[l][w] := (memory[l][w] + HOST_DELTA) % VALUES;
    reference[l][w] := memory[l][w];

    for v: WayId do
      if cache[v].valid & cache[v].line = l then
        cache[v].stale := true;
      end;
    end;
    if chain[l].has_line then
      chain[l].stale := true;
    end;
    if fill[l].pending then
      fill[l].stale := true;
    end;

    inv_state := INV_SENT;
    inv_line := l;
    inv_word := w;
  end;
end;

rule "apply invalidation"
  inv_state = INV_SENT
==>
begin
  invalidate_line(inv_line);
  inv_state := INV_APPLIED;
end;

rule "complete invalidation"
  inv_state = INV_APPLIED
==>
begin
  inv_state := INV_IDLE;
  undefine inv_line;
  undefine inv_word;
end;

-- -----------------------------------------------------------------------------
-- Configuration barrier and flush
-- -----------------------------------------------------------------------------
rule "flush"
  flushes_left > 0 & slice_idle()
  & forall i: OpIndex do i >= accepted | result[i].answered end
==>
begin
  flushes_left := flushes_left - 1;
  for w: WayId do
    undefine cache[w];
    cache[w].valid := false;
  end;
end;

rule "quiescent"
  quiescent()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Ownership
-- -----------------------------------------------------------------------------
invariant "one copy of a line"
  forall a: WayId do forall b: WayId do
    (a < b & cache[a].valid & cache[b].valid) -> cache[a].line != cache[b].line
  end end;

invariant "held way keeps its line"
  forall l: LineId do
    chain[l].held ->
      (cache[chain[l].way].valid & cache[chain[l].way].line = l
       & cache[chain[l].way].data = chain[l].data)
  end;

invariant "IOT within its depth"
  iot_used() <= IOT_DEPTH;

-- -----------------------------------------------------------------------------
-- Data
-- -----------------------------------------------------------------------------
invariant "no stale line cached after its invalidation"
  forall w: WayId do
    (cache[w].valid & cache[w].stale) -> (inv_state = INV_SENT & inv_line = cache[w].line)
  end;

invariant "no stale line forwarded after its invalidation"
  forall l: LineId do
    (chain[l].has_line & chain[l].stale) -> (inv_state = INV_SENT & inv_line = l)
  end;

invariant "no stale fill taken after its invalidation"
  forall l: LineId do
    (fill[l].pending & fill[l].stale & chain[l].read = READ_OUT) -> (inv_state = INV_SENT & inv_line = l)
  end;

invariant "replay rows hold their original results"
  forall r: RowId do
    replay[r].valid ->
      (result[replay[r].key].answered & result[replay[r].key].status = OK
       & result[replay[r].key].value = replay[r].value)
  end;

-- -----------------------------------------------------------------------------
-- Reached cases
-- -----------------------------------------------------------------------------
cover "IOT full with a request waiting"
  input_valid & iot_used() = IOT_DEPTH;

cover "fill outstanding under invalidation"
  exists l: LineId do chain[l].read = READ_DISCARD end;

cover "chain running from an uninstalled buffer"
  exists l: LineId do chain[l].count > 0 & chain[l].has_line & !chain[l].held & !chain[l].install end;

cover "duplicate replayed"
  exists i: OpIndex do result[i].answered & result[i].status = REPLAYED end;

cover "duplicate missed"
  exists i: OpIndex do result[i].answered & result[i].status = REPLAY_MISS end;

cover "memory error answered"
  exists i: OpIndex do result[i].answered & result[i].status = MEMORY_ERROR end;

cover "three writes tracked"
  write_count = 3;
