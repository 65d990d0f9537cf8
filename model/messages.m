const
  QUEUES: 2;
  ALLOWANCE: 2;          -- largest allowance, in cells
  MAXWORDS: 4;           -- packets of one word or of two cells
  SIZES: 2;
  INGRESS: 7;            -- ingress FIFO entries
  THRESHOLD: 7;          -- ing_ready needs at least this many free entries
  SKID: 4;               -- cycles the engine may go on sending after it samples ing_ready low
  QUIET: 7;              -- count at which the quiet marker is written, five cycles after ing_ready falls
  CREDIT: 4;             -- credit FIFO entries
  STORED: 3;             -- stored packets per queue

type
  queue_t: 0..QUEUES-1;
  cells_t: 0..ALLOWANCE+2;
  credit_t: -ALLOWANCE-2..ALLOWANCE+2;

  entry_kind_t: enum { WORD, MARKER };
  entry_t: record
    kind: entry_kind_t;
    sop: boolean;
    eop: boolean;
    queue: queue_t;      -- carried on every word here, on the start word alone in the block
    first: boolean;      -- first word of a cell, on which the engine spends a credit
  end;

  message_kind_t: enum { GIVE, SET, HOLD, RELEASE };
  message_t: record
    kind: message_kind_t;
    queue: queue_t;
    cells: cells_t;
    fresh: boolean;      -- absolute computed after the last event that broke the count
  end;

  resync_t: enum { R_IDLE, R_HOLD, R_SWEEP };

var
  -- packet engine
  credit: array[queue_t] of credit_t;
  sending: boolean;
  send_queue: queue_t;
  send_len: 1..MAXWORDS;
  send_count: 0..MAXWORDS;
  sampled_ready: boolean;
  low_cycles: 0..SKID;

  -- packet domain
  ready: boolean;
  holding: boolean;
  quiet_count: 0..QUIET;
  ingress: array[0..INGRESS-1] of entry_t;
  ingress_fill: 0..INGRESS;
  credits: array[0..CREDIT-1] of message_t;
  credit_fill: 0..CREDIT;

  -- core domain
  allowance: array[queue_t] of 0..ALLOWANCE;
  stored: array[queue_t] of array[0..STORED-1] of 1..2;
  stored_count: array[queue_t] of 0..STORED;
  open: boolean;
  open_queue: queue_t;
  open_cells: 0..2;
  withheld: array[queue_t] of cells_t;
  resync: resync_t;
  sweep_queue: queue_t;
  resync_wanted: boolean;
  software_due: boolean; -- software issues the command after it changes an allowance

  -- count known exact by the engine
  synced: array[queue_t] of boolean;

function length_of(n: 0..SIZES-1): 1..MAXWORDS;
begin
  if n = 0 then return 1; else return 4; end;
end;

function cells_of(words: 1..MAXWORDS): 1..2;
begin
  return (words + 1) / 2;
end;

function held(q: queue_t): cells_t;
var n: 0..10;
begin
  n := 0;
  for i: 0..STORED-1 do
    if i < stored_count[q] then n := n + stored[q][i]; end;
  end;
  if open & open_queue = q then n := n + open_cells; end;
  assert n <= ALLOWANCE + 2 "block holds more than the engine could send";
  return n;
end;

function spent_in_ingress(q: queue_t): cells_t;
var n: 0..INGRESS;
begin
  n := 0;
  for i: 0..INGRESS-1 do
    if i < ingress_fill then
      if ingress[i].kind = WORD & ingress[i].queue = q & ingress[i].first then n := n + 1; end;
    end;
  end;
  return n;
end;

function returns_in_flight(q: queue_t): cells_t;
var n: 0..10;
begin
  n := 0;
  for i: 0..CREDIT-1 do
    if i < credit_fill then
      if credits[i].kind = GIVE & credits[i].queue = q then n := n + credits[i].cells; end;
    end;
  end;
  return n;
end;

function absolute_in_flight(q: queue_t): boolean;
begin
  for i: 0..CREDIT-1 do
    if i < credit_fill then
      if credits[i].kind = SET & credits[i].queue = q then return true; end;
    end;
  end;
  return false;
end;

-- an event after which the engine's count is wrong until the next absolute message
procedure break_count(q: queue_t);
begin
  synced[q] := false;
  for i: 0..CREDIT-1 do
    if i < credit_fill then
      if credits[i].kind = SET & credits[i].queue = q then credits[i].fresh := false; end;
    end;
  end;
end;

procedure send_credit(m: message_t);
begin
  assert credit_fill < CREDIT "credit FIFO overflow";
  credits[credit_fill] := m;
  credit_fill := credit_fill + 1;
end;

procedure push_ingress(e: entry_t);
begin
  assert ingress_fill < INGRESS "ingress FIFO overflow";
  ingress[ingress_fill] := e;
  ingress_fill := ingress_fill + 1;
end;

procedure pop_ingress();
begin
  for i: 0..INGRESS-2 do
    if i + 1 < ingress_fill then ingress[i] := ingress[i+1]; else undefine ingress[i]; end;
  end;
  undefine ingress[INGRESS-1];
  ingress_fill := ingress_fill - 1;
end;

procedure pop_credit();
begin
  for i: 0..CREDIT-2 do
    if i + 1 < credit_fill then credits[i] := credits[i+1]; else undefine credits[i]; end;
  end;
  undefine credits[CREDIT-1];
  credit_fill := credit_fill - 1;
end;

procedure empty_fifos();
begin
  undefine ingress; ingress_fill := 0;
  undefine credits; credit_fill := 0;
end;

procedure clear_core();
begin
  for q: queue_t do
    allowance[q] := 0;
    undefine stored[q]; stored_count[q] := 0;
    withheld[q] := 0;
  end;
  open := false; undefine open_queue; open_cells := 0;
  resync := R_IDLE; undefine sweep_queue; resync_wanted := false;
  software_due := true;
end;

procedure drop_open();
begin
  if open then
    open := false; undefine open_queue; open_cells := 0;
  end;
end;

startstate
begin
  for q: queue_t do credit[q] := 0; synced[q] := false; end;
  sending := false; undefine send_queue; undefine send_len; send_count := 0;
  sampled_ready := false; low_cycles := SKID;
  ready := false; holding := true; quiet_count := 0;
  empty_fifos();
  clear_core();
end;

-- packet engine and packet domain, one pkt_clk cycle
-- action: 0 nothing, 1 next word, 2.. start a packet (queue, length)
ruleset action: 0..1+QUEUES*SIZES do
rule "pkt_clk"
  (action = 0)
  | (action = 1 & sending & (sampled_ready | low_cycles < SKID))
  | (action >= 2 & !sending & (sampled_ready | low_cycles < SKID)
     & credit[(action - 2) / SIZES] >= cells_of(length_of((action - 2) % SIZES)))
==>
var e: entry_t; m: message_t; q: queue_t;
begin
  -- engine word
  if action >= 2 then
    sending := true;
    send_queue := (action - 2) / SIZES;
    send_len := length_of((action - 2) % SIZES);
    send_count := 0;
  end;
  if action >= 1 then
    undefine e;
    e.kind := WORD;
    e.sop := send_count = 0;
    e.eop := send_count = send_len - 1;
    e.queue := send_queue;
    e.first := send_count % 2 = 0;
    if e.first then credit[send_queue] := credit[send_queue] - 1; end;
    push_ingress(e);
    send_count := send_count + 1;
    if e.eop then
      sending := false; undefine send_queue; undefine send_len; send_count := 0;
    end;
  end;
  if sampled_ready then low_cycles := 0;
  elsif low_cycles < SKID then low_cycles := low_cycles + 1;
  end;

  -- credit port, one message a cycle
  if credit_fill > 0 then
    m := credits[0];
    pop_credit();
    switch m.kind
    case GIVE:
      credit[m.queue] := credit[m.queue] + m.cells;
    case SET:
      credit[m.queue] := m.cells;
      if m.fresh then synced[m.queue] := true; end;
    case HOLD:
      assert quiet_count = 0 "hold while a hold is open";
      holding := true;
      quiet_count := 1;
    case RELEASE:
      assert holding & quiet_count = QUIET "release without a hold";
      holding := false;
      quiet_count := 0;
    end;
  end;

  -- quiet marker once the engine can send no more skid words
  if quiet_count > 0 & quiet_count < QUIET then
    quiet_count := quiet_count + 1;
    if quiet_count = QUIET then
      undefine e;
      e.kind := MARKER;
      push_ingress(e);
    end;
  end;

  -- ing_ready register, sampled by the engine in the next cycle
  sampled_ready := ready;
  ready := !holding & INGRESS - ingress_fill >= THRESHOLD;
end;
end;

-- core domain, one core_clk cycle
-- egress: 0 no packet leaves, 1.. a packet of that queue leaves
ruleset egress: 0..QUEUES do
rule "core_clk"
  egress = 0 | (stored_count[egress - 1] > 0 & credit_fill < CREDIT - 1)
==>
var e: entry_t; m: message_t; q: queue_t; n: cells_t; h: cells_t;
begin
  -- cell writer, one ingress entry a cycle
  if ingress_fill > 0 then
    e := ingress[0];
    pop_ingress();
    if e.kind = MARKER then
      assert resync = R_HOLD "quiet marker outside a resync";
      resync := R_SWEEP;
      sweep_queue := 0;
    elsif e.sop then
      if open then break_count(open_queue); drop_open(); end;
      open := true; open_queue := e.queue; open_cells := 1;
    elsif open then
      assert e.queue = open_queue "word of another packet";
      if e.first then open_cells := open_cells + 1; end;
    else
      -- words before a start word after a reset
      if e.first then break_count(e.queue); end;
      if e.eop then resync_wanted := true; end;
    end;
    if open & e.kind = WORD & e.eop then
      assert stored_count[open_queue] < STORED "too many stored packets";
      stored[open_queue][stored_count[open_queue]] := open_cells;
      stored_count[open_queue] := stored_count[open_queue] + 1;
      drop_open();
    end;
  end;

  -- egress, returns less any withheld cells
  if egress > 0 then
    q := egress - 1;
    n := stored[q][0];
    for i: 0..STORED-2 do
      if i + 1 < stored_count[q] then stored[q][i] := stored[q][i+1]; else undefine stored[q][i]; end;
    end;
    undefine stored[q][STORED-1];
    stored_count[q] := stored_count[q] - 1;
    if withheld[q] >= n then
      withheld[q] := withheld[q] - n;
    else
      undefine m;
      m.kind := GIVE; m.queue := q; m.cells := n - withheld[q]; m.fresh := false;
      withheld[q] := 0;
      send_credit(m);
    end;
  end;

  -- resync sequence
  if resync = R_SWEEP & credit_fill < CREDIT - 1 then
    q := sweep_queue;
    h := held(q);
    undefine m;
    m.kind := SET; m.queue := q; m.fresh := true;
    if h <= allowance[q] then
      m.cells := allowance[q] - h; withheld[q] := 0;
    else
      m.cells := 0; withheld[q] := h - allowance[q];
    end;
    send_credit(m);
    if q = QUEUES - 1 then
      undefine m;
      m.kind := RELEASE;
      send_credit(m);
      resync := R_IDLE; undefine sweep_queue;
    else
      sweep_queue := q + 1;
    end;
  elsif resync = R_IDLE & resync_wanted & credit_fill < CREDIT - 1 then
    undefine m;
    m.kind := HOLD;
    send_credit(m);
    resync := R_HOLD;
    resync_wanted := false;
  end;
end;
end;

-- software: allowance writes and the resync command
ruleset q: queue_t; value: 1..ALLOWANCE do
rule "allowance write"
  allowance[q] != value
==>
begin
  allowance[q] := value;
  break_count(q);
  software_due := true;
end;
end;

rule "resync command"
  software_due
==>
begin
  resync_wanted := true;
  software_due := false;
end;

-- resets, each long enough to clear every synchronizer and handshake on both sides
rule "core reset"
begin
  clear_core();
  empty_fifos();
  holding := true; quiet_count := 0; ready := false;
  for q: queue_t do break_count(q); end;
end;

rule "packet reset"
begin
  empty_fifos();
  holding := true; quiet_count := 0; ready := false;
  if open then drop_open(); end;
  if resync != R_IDLE then resync := R_IDLE; undefine sweep_queue; end;
  resync_wanted := true;
  for q: queue_t do break_count(q); end;
end;

invariant "credit exact once synced"
  forall q: queue_t do
    (synced[q] & !absolute_in_flight(q))
    -> credit[q] + held(q) + spent_in_ingress(q) + returns_in_flight(q) = allowance[q] + withheld[q]
  end;

invariant "credit never above the allowance once synced"
  forall q: queue_t do
    (synced[q] & !absolute_in_flight(q)) -> credit[q] <= allowance[q]
  end;

liveness "a resync completes and ingress opens"
  !holding & resync = R_IDLE & forall q: queue_t do synced[q] end;
