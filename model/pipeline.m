const
  CELLS: 4;              -- cells in both pairs
  HALF: 2;               -- cells per pair, so per link macro
  DEPTH: 3;              -- write buffer entries per link macro
  SEQS: CELLS + 2;             -- packet tags per queue, counted from the next to leave
  OPEN: CELLS + 1;             -- tag of the packet being sent
  SIZES: 6;              -- packet lengths tried: 1 to 6 words
  MAXWORDS: 6;           -- packets of 1 to 3 cells
  EARLY: 0;              -- 1 reads a look-ahead in the cycle after its request, with no reservation cycle
  LINK_ROOM: 1;          -- 1 issues an append only when both write buffers have two free entries
  OTHERS: 0;             -- 1 adds look-ahead reads of other containers, with packets of class 0 only
  DEFERRAL: 1;           -- 1 may defer a look-ahead to its container's next request, 0 reserves each at once (release 1.2)
  DEFERRED: 1;           -- other containers that may hold a deferred look-ahead at once
  TAKE_BOUND: 2 + OTHERS * DEFERRED;   -- a container requested twice in a row, then each deferred look-ahead
  APPEND_BOUND: 5 + OTHERS * DEFERRED; -- four cycles to drain two entries, then each deferred look-ahead

type
  cell_t: 0..CELLS-1;
  macro_t: 0..1;
  queue_t: 0..1;         -- queue 0 is class 0, queue 1 is the round-robin class
  seq_t: 0..SEQS-1;
  words_t: 1..MAXWORDS;
  index_t: 0..2;

  link_t: record
    a: cell_t;           -- next cell
    b: cell_t;           -- first link: next packet, self until appended; other link: cell after next
    len: words_t;        -- first link only
  end;

  entry_t: record
    addr: cell_t;
    word: link_t;
  end;

  tag_t: record
    queue: queue_t;
    seq: seq_t;
    index: index_t;
  end;

  command_t: enum { NONE, TAKE, APPEND };

  stage_t: record
    kind: command_t;
    queue: queue_t;
    cell: cell_t;        -- take: hinted head; append: new packet
    word: link_t;        -- take: link read; append: first link of the new packet
    tail: cell_t;        -- append: u_qtail read
    copy: link_t;
    tailvalid: boolean;
    hint: boolean;       -- append found the queue empty
  end;

  slot_state_t: enum { EMPTY, WANT, PENDING, READY, WAIT };

  slot_t: record
    state: slot_state_t;
    first: cell_t;
    second: cell_t;
    len: words_t;
  end;

  hint_t: record
    valid: boolean;
    cell: cell_t;
  end;

  writer_state_t: enum { W_IDLE, W_ALLOC, W_LINK1, W_LINK0, W_APPEND };

var
  -- free maps and cell data
  free: array[cell_t] of boolean;
  data: array[cell_t] of tag_t;
  engine_cells: 0..CELLS;

  -- cell writer
  writer: writer_state_t;
  writer_queue: queue_t;
  writer_seq: array[queue_t] of seq_t;
  writer_len: words_t;
  writer_cells: array[index_t] of cell_t;
  writer_count: 0..3;

  append_valid: boolean;
  append_queue: queue_t;
  append_cell: cell_t;
  append_word: link_t;

  -- link store
  memory: array[cell_t] of link_t;
  buffer: array[macro_t] of array[0..DEPTH-1] of entry_t;
  fill: array[macro_t] of 0..DEPTH;

  -- queue manager
  tail: array[queue_t] of cell_t;
  copy: array[queue_t] of link_t;
  tailvalid: array[queue_t] of boolean;
  untaken: array[queue_t] of boolean;
  q1: stage_t;
  q2: stage_t;

  -- refill
  lookahead_stage: 0..4;                 -- 1 requested, 2 read, 3 merged, 4 deferred
  lookahead_cell: cell_t;
  lookahead_word: link_t;

  -- look-ahead reads of other containers: requested, deferred or reserved, then read
  other_request: boolean;
  other_request_macro: macro_t;
  deferred: array[macro_t] of 0..DEFERRED;
  other_read: boolean;
  other_read_macro: macro_t;

  -- cycles that the offered take of each queue has lost to a look-ahead reservation,
  -- and that the append has waited for link_room
  take_wait: array[queue_t] of 0..TAKE_BOUND + 1;
  append_wait: 0..APPEND_BOUND + 1;

  -- descriptor
  active: boolean;
  current_queue: queue_t;
  current_len: words_t;
  current_word: 0..MAXWORDS-1;
  current_cells: array[index_t] of cell_t;
  known: array[index_t] of boolean;
  lookahead_done: boolean;
  slot: array[queue_t] of slot_t;
  hint: array[queue_t] of hint_t;

  -- cell release, one cycle after the last word of a cell
  release_valid: boolean;
  release_cell: cell_t;
  release_credit: 0..3;

function macro_of(c: cell_t): macro_t;
begin
  return c / HALF;
end;

function length_of(n: 0..SIZES-1): words_t;
begin
  return n + 1;
end;

function cells_of(len: words_t): 1..3;
begin
  return (len + 1) / 2;
end;

function free_count(m: macro_t): 0..HALF;
var n: 0..HALF;
begin
  n := 0;
  for c: cell_t do
    if macro_of(c) = m & free[c] then n := n + 1; end;
  end;
  return n;
end;

-- newest buffered word for an address, else the macro
function link_read(c: cell_t): link_t;
var m: macro_t; w: link_t; hit: boolean;
begin
  m := macro_of(c);
  hit := false;
  for i: 0..DEPTH-1 do
    if i < fill[m] then
      if buffer[m][i].addr = c then w := buffer[m][i].word; hit := true; end;
    end;
  end;
  if !hit then w := memory[c]; end;
  assert !isundefined(w.len) | !isundefined(w.a) "link read of a word never written";
  return w;
end;

procedure push(m: macro_t; e: entry_t);
begin
  assert fill[m] < DEPTH "link write buffer overflow";
  buffer[m][fill[m]] := e;
  fill[m] := fill[m] + 1;
end;

-- a word that drains into a free cell is dropped, since no owner may read it
procedure drain(m: macro_t);
begin
  if free[buffer[m][0].addr] then
    undefine memory[buffer[m][0].addr];
  else
    memory[buffer[m][0].addr] := buffer[m][0].word;
  end;
  for i: 0..DEPTH-2 do
    buffer[m][i] := buffer[m][i+1];
  end;
  undefine buffer[m][DEPTH-1];
  fill[m] := fill[m] - 1;
end;

-- pair with more free cells, pair 0 on a tie, lowest free address
function allocate(): cell_t;
var m: macro_t; r: cell_t;
begin
  if free_count(0) >= free_count(1) then m := 0; else m := 1; end;
  for c: cell_t do
    if macro_of(c) = m & free[c] then r := c; return r; end;
  end;
  assert false "no free cell";
  return 0;
end;

startstate
begin
  for c: cell_t do free[c] := true; undefine data[c]; undefine memory[c]; end;
  engine_cells := 0;
  writer := W_IDLE;
  undefine writer_queue; undefine writer_len; undefine writer_cells; writer_count := 0;
  for q: queue_t do writer_seq[q] := 0; end;
  append_valid := false; undefine append_queue; undefine append_cell; undefine append_word;
  undefine buffer;
  for m: macro_t do fill[m] := 0; end;
  for q: queue_t do
    undefine tail[q]; undefine copy[q]; tailvalid[q] := false; untaken[q] := false;
    slot[q].state := EMPTY; undefine slot[q].first; undefine slot[q].second; undefine slot[q].len;
    hint[q].valid := false; undefine hint[q].cell;
  end;
  undefine q1; q1.kind := NONE;
  undefine q2; q2.kind := NONE;
  lookahead_stage := 0; undefine lookahead_cell; undefine lookahead_word;
  other_request := false; undefine other_request_macro;
  for m: macro_t do deferred[m] := 0; end;
  other_read := false; undefine other_read_macro;
  for q: queue_t do take_wait[q] := 0; end;
  append_wait := 0;
  active := false; undefine current_queue; undefine current_len;
  current_word := 0; undefine current_cells;
  for i: index_t do known[i] := false; end;
  lookahead_done := false;
  release_valid := false; undefine release_cell; release_credit := 0;
end;

-- request: a mapper request reaches the descriptor this cycle
-- input: 0 no new packet, 1.. start of a packet (queue, length)
-- positive: the round-robin class may go on with its turn after the packet that starts
-- other: 0 none, 1 + m another container asks for a look-ahead of macro m,
-- 3 the container that asked in the last cycle is requested again,
-- 4 + m a container whose look-ahead of macro m is deferred is requested
ruleset request: boolean; positive: boolean; input: 0..2*SIZES; other: 0..5*OTHERS do
rule "core_clk"
  (other = 0 | !request)
  & (other != 3 | DEFERRAL = 1 & other_request)
  & (other < 4 | DEFERRAL = 1 & deferred[other - 4] > 0)
  & (OTHERS = 0 | (!positive & input <= SIZES))
  & ((input = 0 & (request | !positive))
     | (input >= 1 & (request | !positive) & writer = W_IDLE
        & engine_cells + cells_of(length_of((input - 1) % SIZES)) <= CELLS))
==>
var
  old1: stage_t;
  old2: stage_t;
  old_untaken: array[queue_t] of boolean;
  read_used: array[macro_t] of boolean;
  take_held: array[macro_t] of boolean;
  target: macro_t;
  take_word: link_t;
  lookahead_read: link_t;
  qm_write: entry_t;
  qm_write_valid: boolean;
  writer_write: entry_t;
  writer_write_valid: boolean;
  cleared: boolean;
  k: queue_t;
  c: cell_t;
  i: index_t;
  w: 0..MAXWORDS-1;
  chosen: command_t;
  chosen_queue: queue_t;
  chosen_cell: cell_t;
  next_release_valid: boolean;
  next_release_cell: cell_t;
  next_release_credit: 0..3;
  s: stage_t;
  e: entry_t;
begin
  old1 := q1;
  old2 := q2;
  old_untaken := untaken;
  for m: macro_t do read_used[m] := false; end;
  qm_write_valid := false;
  writer_write_valid := false;
  next_release_valid := false;
  undefine next_release_cell;
  next_release_credit := 0;

  -- link macro reads of this cycle
  if lookahead_stage = 2 then
    lookahead_read := link_read(lookahead_cell);
    read_used[macro_of(lookahead_cell)] := true;
  end;
  if other_read then
    assert lookahead_stage != 2 "two look-ahead reads in one cycle";
    read_used[other_read_macro] := true;
  end;
  if old1.kind = TAKE then
    assert !read_used[macro_of(old1.cell)] "take read meets a look-ahead read";
    take_word := link_read(old1.cell);
    read_used[macro_of(old1.cell)] := true;
  end;

  -- request loop
  if request then
    if !active then
      if slot[0].state = READY then k := 0; active := true;
      elsif slot[1].state = READY then k := 1; active := true;
      end;
      if active then
        c := slot[k].first;
        assert data[c].queue = k & data[c].index = 0 "candidate does not start a packet";
        assert data[c].seq = 0 "packets of a queue out of order";
        for x: cell_t do
          if !free[x] then
            if data[x].queue = k & data[x].seq != OPEN then
              if data[x].seq = 0 then data[x].seq := OPEN; else data[x].seq := data[x].seq - 1; end;
            end;
          end;
        end;
        writer_seq[k] := writer_seq[k] - 1;
        current_queue := k;
        current_len := slot[k].len;
        current_word := 0;
        undefine current_cells;
        current_cells[0] := c;
        known[0] := true;
        known[1] := false;
        known[2] := false;
        if slot[k].len > 2 then current_cells[1] := slot[k].second; known[1] := true; end;
        lookahead_done := false;
        -- a round-robin class that may go on but has no next packet waits for the late choice
        if hint[k].valid then
          slot[k].state := WANT;
        elsif k = 1 & positive & slot[k].len > 5 then
          slot[k].state := WAIT;
        else
          slot[k].state := EMPTY;
        end;
        undefine slot[k].first; undefine slot[k].second; undefine slot[k].len;
      end;
    end;

    if active then
      w := current_word;
      i := w / 2;
      assert known[i] "request meets a missing cell inside a packet";
      c := current_cells[i];
      if slot[1].state = WAIT & current_len - w - 1 = 4 then
        slot[1].state := EMPTY;
      end;
      assert data[c].queue = current_queue & data[c].seq = OPEN & data[c].index = i
        "word read from a cell of another packet";
      if w % 2 = 1 | w = current_len - 1 then
        next_release_valid := true;
        next_release_cell := c;
        if w = current_len - 1 then next_release_credit := cells_of(current_len); end;
      end;
      if w = current_len - 1 then
        active := false;
        undefine current_queue; undefine current_len;
        current_word := 0;
        undefine current_cells;
        for j: index_t do known[j] := false; end;
        lookahead_done := false;
      else
        current_word := w + 1;
      end;
    end;
  end;

  -- look-ahead result, merged with the request loop's update
  if lookahead_stage = 3 then
    assert active & cells_of(current_len) = 3 & !known[2] "look-ahead result without its packet";
    current_cells[2] := lookahead_word.a;
    known[2] := true;
    lookahead_stage := 0;
    undefine lookahead_cell; undefine lookahead_word;
  elsif lookahead_stage = 2 then
    lookahead_word := lookahead_read;
    lookahead_stage := 3;
  end;

  -- takes that stage 0 may admit this cycle, by link macro
  -- the model offers a promotion's take in its own update, so the deferral counts it there
  for m: macro_t do take_held[m] := false; end;
  if old2.kind != TAKE then
    for q: queue_t do
      if slot[q].state = WANT then take_held[macro_of(hint[q].cell)] := true; end;
    end;
  end;

  -- look-ahead reservation for the read of the next cycle
  other_read := false;
  undefine other_read_macro;
  -- a deferred look-ahead keeps no cell, so the update names it from the descriptor
  if DEFERRAL = 1 & request & lookahead_stage = 4 then
    assert active & known[1] & !known[2] "deferred look-ahead without its cell";
    lookahead_cell := current_cells[1];
    lookahead_stage := 2;
    if other_request then deferred[other_request_macro] := deferred[other_request_macro] + 1; end;
  elsif other >= 4 then
    deferred[other - 4] := deferred[other - 4] - 1;
    other_read := true;
    other_read_macro := other - 4;
    if lookahead_stage = 1 then lookahead_stage := 4; undefine lookahead_cell; end;
    if other_request then deferred[other_request_macro] := deferred[other_request_macro] + 1; end;
  elsif lookahead_stage = 1 then
    target := macro_of(lookahead_cell);
    if DEFERRAL = 1 & !request & (take_held[target] | fill[target] + 2 > DEPTH) then
      lookahead_stage := 4;
      undefine lookahead_cell;
    else
      lookahead_stage := 2;
    end;
  elsif other_request then
    target := other_request_macro;
    if DEFERRAL = 1 & other != 3 & (take_held[target] | fill[target] + 2 > DEPTH) then
      deferred[target] := deferred[target] + 1;
    else
      other_read := true;
      other_read_macro := target;
    end;
  end;

  -- queue manager stage 2: take result, u_qtail write, empty-queue hint
  cleared := false;
  if old2.kind = TAKE then
    k := old2.queue;
    assert slot[k].state = PENDING "take result for a slot that is not waiting";
    slot[k].state := READY;
    slot[k].first := old2.cell;
    slot[k].len := old2.word.len;
    if old2.word.len > 2 then slot[k].second := old2.word.a; end;
    if old2.word.b = old2.cell then
      cleared := true;
      untaken[k] := false;
      tailvalid[k] := false; undefine tail[k]; undefine copy[k];
    else
      hint[k].valid := true;
      hint[k].cell := old2.word.b;
    end;
  elsif old2.kind = APPEND then
    k := old2.queue;
    tail[k] := old2.cell;
    copy[k] := old2.word;
    tailvalid[k] := true;
    if old2.hint then
      assert !hint[k].valid & slot[k].state != PENDING "hint for a queue with a known head";
      hint[k].valid := true;
      hint[k].cell := old2.cell;
    end;
  end;

  -- queue manager stage 1: append decision with forwarding from stage 2
  s := old1;
  if s.kind = APPEND then
    k := s.queue;
    if old2.kind = APPEND & old2.queue = k then
      s.tail := old2.cell; s.copy := old2.word; s.tailvalid := true;
    end;
    if old_untaken[k] & !(cleared & old2.queue = k) then
      assert s.tailvalid "append to a queue without a tail";
      e.addr := s.tail;
      e.word := s.copy;
      e.word.b := s.cell;
      qm_write := e;
      qm_write_valid := true;
      s.hint := false;
    else
      s.hint := true;
    end;
    untaken[k] := true;
  elsif s.kind = TAKE then
    s.word := take_word;
  end;
  q2 := s;
  if q2.kind = NONE then undefine q2; q2.kind := NONE; end;

  -- look-ahead request for the cell after the second, when the packet has three cells
  if active & !lookahead_done & cells_of(current_len) = 3 & known[1] & !known[2] then
    assert lookahead_stage = 0 "look-ahead register busy";
    if EARLY = 1 then lookahead_stage := 2; else lookahead_stage := 1; end;
    lookahead_cell := current_cells[1];
    lookahead_done := true;
  end;

  -- queue manager stage 0: one command a cycle, takes before appends, class 0 first
  chosen := NONE;
  for q: queue_t do
    if chosen = NONE & slot[q].state = WANT & old2.kind != TAKE then
      target := macro_of(hint[q].cell);
      if (lookahead_stage = 2 & macro_of(lookahead_cell) = target)
         | (other_read & other_read_macro = target) then
        take_wait[q] := take_wait[q] + 1;
      else
        chosen := TAKE; chosen_queue := q; chosen_cell := hint[q].cell;
        slot[q].state := PENDING;
        hint[q].valid := false; undefine hint[q].cell;
        take_wait[q] := 0;
      end;
    end;
  end;
  if chosen = NONE & append_valid & old2.kind != APPEND then
    if LINK_ROOM = 0 | (fill[0] + 2 <= DEPTH & fill[1] + 2 <= DEPTH) then
      chosen := APPEND; chosen_queue := append_queue; chosen_cell := append_cell;
      append_wait := 0;
    else
      append_wait := append_wait + 1;
    end;
  end;
  undefine s;
  s.kind := chosen;
  if chosen = TAKE then
    s.queue := chosen_queue; s.cell := chosen_cell;
  elsif chosen = APPEND then
    s.queue := chosen_queue; s.cell := chosen_cell; s.word := append_word;
    if tailvalid[chosen_queue] then
      s.tail := tail[chosen_queue]; s.copy := copy[chosen_queue];
    end;
    s.tailvalid := tailvalid[chosen_queue];
    append_valid := false; undefine append_queue; undefine append_cell; undefine append_word;
  end;
  q1 := s;

  -- empty slot whose queue has a known head
  for q: queue_t do
    if slot[q].state = EMPTY & hint[q].valid then slot[q].state := WANT; end;
  end;

  -- cell writer
  if writer = W_APPEND then
    if !append_valid then
      append_valid := true;
      append_queue := writer_queue;
      append_cell := writer_cells[0];
      undefine append_word;
      if writer_len > 2 then append_word.a := writer_cells[1]; end;
      append_word.b := writer_cells[0];
      append_word.len := writer_len;
      writer := W_IDLE;
      undefine writer_queue; undefine writer_len; undefine writer_cells; writer_count := 0;
    end;
  elsif writer = W_LINK0 | writer = W_LINK1 then
    undefine e;
    if writer = W_LINK1 then
      e.addr := writer_cells[1]; e.word.a := writer_cells[2];
    else
      e.addr := writer_cells[0]; e.word.b := writer_cells[0]; e.word.len := writer_len;
      if writer_len > 2 then e.word.a := writer_cells[1]; end;
    end;
    if fill[macro_of(e.addr)] + 2 <= DEPTH then
      writer_write := e;
      writer_write_valid := true;
      if writer = W_LINK1 then writer := W_LINK0; else writer := W_APPEND; end;
    end;
  elsif input >= 1 then
    writer_queue := (input - 1) / SIZES;
    writer_len := length_of((input - 1) % SIZES);
    engine_cells := engine_cells + cells_of(writer_len);
    undefine writer_cells;
    writer_count := 0;
    writer := W_ALLOC;
  end;
  if writer = W_ALLOC then
    c := allocate();
    assert free[c] "cell allocated twice";
    free[c] := false;
    data[c].queue := writer_queue;
    data[c].seq := writer_seq[writer_queue];
    data[c].index := writer_count;
    writer_cells[writer_count] := c;
    writer_count := writer_count + 1;
    if writer_count = cells_of(writer_len) then
      assert writer_seq[writer_queue] < OPEN "too many packets of one queue";
      writer_seq[writer_queue] := writer_seq[writer_queue] + 1;
      if writer_count = 3 then writer := W_LINK1; else writer := W_LINK0; end;
    end;
  end;

  -- link store: drain where no read, then accept this cycle's writes
  for m: macro_t do
    if !read_used[m] & fill[m] > 0 then drain(m); end;
  end;
  if qm_write_valid then push(macro_of(qm_write.addr), qm_write); end;
  if writer_write_valid then push(macro_of(writer_write.addr), writer_write); end;

  -- another container asks only while fewer than DEFERRED hold a deferred look-ahead
  other_request := (other = 1 | other = 2) & (DEFERRAL = 0 | deferred[0] + deferred[1] < DEFERRED);
  if other_request then other_request_macro := other - 1; else undefine other_request_macro; end;

  -- cell release and credit
  if release_valid then
    assert !free[release_cell] "cell released twice";
    free[release_cell] := true;
    undefine data[release_cell];
    undefine memory[release_cell];
    for m: macro_t do
      for j: 0..DEPTH-1 do
        if j < fill[m] then
          if buffer[m][j].addr = release_cell then undefine buffer[m][j].word; end;
        end;
      end;
    end;
    engine_cells := engine_cells - release_credit;
  end;
  release_valid := next_release_valid;
  release_credit := next_release_credit;
  if release_valid then release_cell := next_release_cell; else undefine release_cell; end;
end;
end;

-- with other containers the search is too large for the liveness pass
liveness "every stored packet leaves and every cell returns"
  OTHERS = 1
  | writer = W_IDLE & !append_valid & q1.kind = NONE & q2.kind = NONE 
  & lookahead_stage = 0 & !other_request & !other_read & !active & !release_valid & engine_cells = 0
  & (forall c: cell_t do free[c] end)
  & (forall q: queue_t do slot[q].state = EMPTY & !hint[q].valid end)
  & fill[0] = 0 & fill[1] = 0;

invariant "take wait behind look-ahead reservations within the bound"
  forall q: queue_t do take_wait[q] <= TAKE_BOUND end;

invariant "append wait for link_room within the bound"
  append_wait <= APPEND_BOUND;
