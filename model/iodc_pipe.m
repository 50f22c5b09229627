const
  LINES: 3;
  WAYS: 2;
  MAIN_ENTRIES: 2;
  WB_ENTRIES: 1;
  RECALL_ENTRIES: 2;
  QUEUE_DEPTH: 2;
  SNOOPS: 1;
  -- true keeps a snoop out of S0 while another snoop of the bank is in S2, whose write
  -- slot would fall on the new snoop's read
  SNOOP_SPACING: true;
  -- true makes C4 count the recall entry that the op in C5 takes (expected to fail when false)
  RECALL_BYPASS: true;

  -- false drops the pinned bypass from the op in C5 (expected to fail)
  PIN_BYPASS: true;
  -- false drops the forwarding from the op in C5 into C4 (expected to fail)
  FORWARD: true;
  -- true lets dispatch compare with the op in C5 in its own cycle
  C2_WATCH: true;
  -- true keeps the completion picker off an entry that a snoop decided at S3 to take back
  HOLD_HELD_NEW: true;
  -- true holds the general request a cycle when the writeback beside it takes its bank queue
  SAME_BANK_HOLD: true;
  -- false keeps a request and a writeback from reaching C2 in one cycle, to bound the two-snoop run
  C2_PAIRS: true;

type
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  MainIndex: 0..MAIN_ENTRIES-1;
  WbIndex: 0..WB_ENTRIES-1;
  RecallIndex: 0..RECALL_ENTRIES-1;

  DirWay: record
    valid: boolean;
    line: Line;
  end;
  Word: array [Way] of DirWay;

  EntryState: enum { Free, Bank, Home, HeldNew, HeldOld, Finish };
  Entry: record
    state: EntryState;
    line: Line;
    way: Way;
  end;

  WbEntry: record
    valid: boolean;
    line: Line;
    passed: boolean;
  end;

  RecallEntry: record
    valid: boolean;
    line: Line;
    way: Way;
    snoop: boolean;
    sent: boolean;
  end;

  OpKind: enum { Request, Snoop, WbEnd, WbVol };

  Action: enum { ActHit, ActAlloc, ActEvict, ActRetry,
                 ActWait, ActWbPend, ActConflict, ActHeldNew, ActRecall, ActRspI, ActRspRetry,
                 ActEnd, ActInvalidate };

  -- what an op did at C5, as seen by younger ops
  Effect: record
    valid: boolean;
    line: Line;
    victim_valid: boolean;
    victim: Line;
    pin_valid: boolean;
    pin_way: Way;
    freed: boolean;
    entry_valid: boolean;
    entry_state: EntryState;
  end;

  Op: record
    valid: boolean;
    kind: OpKind;
    line: Line;
    entry: MainIndex;
    wb: WbIndex;
    reads: boolean;
    word: Word;
    -- snoop match at S1, or the queue's watch for others
    m_recall: boolean;
    m_recall_index: RecallIndex;
    m_wb: boolean;
    m_wb_index: WbIndex;
    m_main: boolean;
    m_main_index: MainIndex;
    watch_victim: boolean;
    watch_freed: boolean;
    -- decision at C4
    action: Action;
    way: Way;
    victim: Line;
    writes: boolean;
    new_word: Word;
  end;

  SnoopStage: record
    valid: boolean;
    line: Line;
  end;

  -- queue heads at C2
  Head: record
    valid: boolean;
    line: Line;
  end;

var
  dir: Word;
  main: array [MainIndex] of Entry;
  wbe: array [WbIndex] of WbEntry;
  general_head: Head;
  writeback_head: Head;
  recall: array [RecallIndex] of RecallEntry;
  queue: array [0..QUEUE_DEPTH-1] of Op;
  queue_count: 0..QUEUE_DEPTH;
  s0: SnoopStage;
  s1: SnoopStage;
  s2: Op;
  c4: Op;
  c5: Op;
  prev1: Effect;
  prev2: Effect;
  reserved_now: boolean;
  reserved_next: boolean;

  -- i/o stack
  held: array [Line] of boolean;
  held_way: array [Line] of Way;
  returning: array [Line] of boolean;

function recall_of(l: Line): boolean;
begin
  return exists r: RecallIndex do recall[r].valid & recall[r].line = l endexists;
end;

function wb_of(l: Line): boolean;
begin
  return exists b: WbIndex do wbe[b].valid & wbe[b].line = l endexists;
end;

function main_of(l: Line): boolean;
begin
  return exists i: MainIndex do main[i].state != Free & main[i].line = l endexists;
end;

function recall_count(): 0..RECALL_ENTRIES;
var n: 0..RECALL_ENTRIES;
begin
  n := 0;
  for r: RecallIndex do
    if recall[r].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- recall entries in use as seen from C4, with the one the op in C5 takes
function recalls_used(e: Effect): 0..RECALL_ENTRIES+1;
begin
  if RECALL_BYPASS & e.valid & e.victim_valid then
    return recall_count() + 1;
  endif;
  return recall_count();
end;

function has_way(s: EntryState): boolean;
begin
  return s = Home | s = HeldNew | s = HeldOld;
end;

procedure clear_effect(var e: Effect);
begin
  e.valid := false;
  undefine e.line;
  e.victim_valid := false;
  undefine e.victim;
  e.pin_valid := false;
  undefine e.pin_way;
  e.freed := false;
  e.entry_valid := false;
  undefine e.entry_state;
end;

procedure clear_op(var o: Op);
begin
  undefine o;
  o.valid := false;
end;

-- a younger op learns from an older op's C5
procedure watch(var o: Op; e: Effect);
begin
  if e.valid then
    if e.victim_valid then
      if e.victim = o.line then
        o.watch_victim := true;
        o.watch_freed := false;
      endif;
    endif;
    if e.freed & e.line = o.line then
      o.watch_freed := true;
      o.watch_victim := false;
    endif;
  endif;
end;

procedure new_recall(l: Line; w: Way; snoop: boolean);
var done: boolean;
begin
  done := false;
  for r: RecallIndex do
    if !done & !recall[r].valid then
      recall[r].valid := true;
      recall[r].line := l;
      recall[r].way := w;
      recall[r].snoop := snoop;
      recall[r].sent := false;
      done := true;
    endif;
  end;
  assert done "recall entry overflow";
end;

procedure retry_held_old(l: Line);
begin
  for i: MainIndex do
    if main[i].state = HeldOld & main[i].line = l then
      main[i].state := Finish;
      undefine main[i].way;
    endif;
  end;
end;

-- C4 decision of a request
procedure decide_request(var o: Op; word: Word; e: Effect);
var pinned: array [Way] of boolean; found: boolean; w: Way;
begin
  o.writes := false;
  if o.watch_victim then
    o.action := ActRetry;
    return;
  endif;

  for x: Way do
    if word[x].valid & word[x].line = o.line then
      o.action := ActHit;
      o.way := x;
      o.new_word := word;
      o.writes := true;
      return;
    endif;
  end;

  for x: Way do
    if !word[x].valid then
      o.action := ActAlloc;
      o.way := x;
      o.new_word := word;
      o.new_word[x].valid := true;
      o.new_word[x].line := o.line;
      o.writes := true;
      return;
    endif;
  end;

  for x: Way do
    pinned[x] := exists i: MainIndex do has_way(main[i].state) & main[i].way = x endexists;
    if PIN_BYPASS & e.valid & e.pin_valid then
      if e.pin_way = x then
        pinned[x] := true;
      endif;
    endif;
  end;
  found := false;
  for x: Way do
    if !found & !pinned[x] then
      found := true;
      w := x;
    endif;
  end;
  if !found | recalls_used(e) > RECALL_ENTRIES - 2 then
    o.action := ActRetry;
    return;
  endif;
  o.action := ActEvict;
  o.way := w;
  o.victim := word[w].line;
  o.new_word := word;
  o.new_word[w].line := o.line;
  o.writes := true;
end;

-- S3 decision of a snoop
procedure decide_snoop(var o: Op; word: Word; e: Effect);
var rec: boolean; wbm: boolean; conflict: boolean; w: Way; hit: boolean; heldnew: boolean;
begin
  o.writes := false;

  rec := false;
  if o.m_recall then
    rec := recall[o.m_recall_index].valid & recall[o.m_recall_index].line = o.line;
  endif;
  if o.watch_victim then
    rec := true;
  endif;
  if o.watch_freed then
    rec := false;
  endif;
  if e.valid then
    if e.victim_valid then
      if e.victim = o.line then
        rec := true;
      endif;
    endif;
    if e.freed & e.line = o.line then
      rec := false;
    endif;
  endif;

  if rec then
    o.action := ActWait;
    for r: RecallIndex do
      if recall[r].valid & recall[r].line = o.line & recall[r].snoop then
        o.action := ActRspRetry;
      endif;
    end;
    return;
  endif;

  wbm := false;
  if o.m_wb then
    wbm := wbe[o.m_wb_index].valid & wbe[o.m_wb_index].line = o.line;
  endif;
  if wbm then
    assert wb_of(o.line) "writeback pending answered with no writeback";
    o.action := ActWbPend;
    return;
  endif;

  conflict := false;
  heldnew := false;
  if o.m_main then
    if main[o.m_main_index].state != Free & main[o.m_main_index].line = o.line then
      conflict := main[o.m_main_index].state = Home;
      heldnew := main[o.m_main_index].state = HeldNew;
      if e.valid & e.entry_valid & e.line = o.line then
        conflict := e.entry_state = Home;
      endif;
    endif;
  endif;
  if conflict then
    assert main_of(o.line) "conflict answered with no request";
    o.action := ActConflict;
    return;
  endif;

  hit := false;
  for x: Way do
    if word[x].valid & word[x].line = o.line then
      hit := true;
      w := x;
    endif;
  end;
  if !hit then
    o.action := ActRspI;
    return;
  endif;

  o.way := w;
  o.new_word := word;
  o.new_word[w].valid := false;
  undefine o.new_word[w].line;
  o.writes := true;
  if heldnew then
    o.action := ActHeldNew;
  elsif recalls_used(e) < RECALL_ENTRIES then
    o.action := ActRecall;
  else
    o.action := ActRspRetry;
    o.writes := false;
  endif;
end;

-- C4 decision of a writeback that read the set
procedure decide_wb(var o: Op; word: Word);
var hit: boolean;
begin
  o.writes := false;
  if o.watch_victim then
    o.action := ActEnd;
    return;
  endif;
  hit := false;
  for x: Way do
    if word[x].valid & word[x].line = o.line then
      hit := true;
      o.way := x;
    endif;
  end;
  assert hit "writeback for a line the directory does not hold";
  o.action := ActInvalidate;
  o.new_word := word;
  o.new_word[o.way].valid := false;
  undefine o.new_word[o.way].line;
  o.writes := true;
end;

-- C5: directory write and table effects of one op
procedure commit(o: Op; var e: Effect);
var found: boolean;
begin
  clear_effect(e);
  if !o.valid then
    return;
  endif;
  e.valid := true;
  e.line := o.line;
  if o.writes then
    dir := o.new_word;
  endif;

  switch o.kind
  case Request:
    e.entry_valid := true;
    switch o.action
    case ActRetry:
      main[o.entry].state := Finish;
    case ActHit:
      assert held[o.line] & held_way[o.line] = o.way "hit on a line the stack does not hold";
      main[o.entry].state := HeldOld;
      main[o.entry].way := o.way;
      e.pin_valid := true;
      e.pin_way := o.way;
    case ActAlloc, ActEvict:
      assert !held[o.line] & !returning[o.line] & !recall_of(o.line) & !wb_of(o.line)
        "ownership request to the home for a line the block owns";
      main[o.entry].state := Home;
      main[o.entry].way := o.way;
      e.pin_valid := true;
      e.pin_way := o.way;
      if o.action = ActEvict then
        assert (held[o.victim] & held_way[o.victim] = o.way) | returning[o.victim] | wb_of(o.victim)
          "victim not yet owned by the stack";
        new_recall(o.victim, o.way, false);
        e.victim_valid := true;
        e.victim := o.victim;
      endif;
    endswitch;
    e.entry_state := main[o.entry].state;

  case Snoop:
    switch o.action
    case ActWait:
      found := false;
      for r: RecallIndex do
        if recall[r].valid & recall[r].line = o.line then
          recall[r].snoop := true;
          found := true;
        endif;
      end;
      assert found "snoop waits on a recall entry that is gone";
    case ActRspRetry, ActWbPend, ActConflict:
    case ActRspI:
      assert !held[o.line] & !returning[o.line] & !recall_of(o.line) & !wb_of(o.line)
        "snoop answered not held while the block owns the line";
    case ActHeldNew:
      for i: MainIndex do
        if main[i].state = HeldNew & main[i].line = o.line then
          main[i].state := Finish;
          undefine main[i].way;
        endif;
      end;
    case ActRecall:
      assert (held[o.line] & held_way[o.line] = o.way) | returning[o.line] | wb_of(o.line)
        "recall of a line the stack does not hold";
      new_recall(o.line, o.way, true);
      retry_held_old(o.line);
      e.victim_valid := true;
      e.victim := o.line;
    endswitch;

  case WbEnd, WbVol:
    if o.action = ActEnd then
      found := false;
      for r: RecallIndex do
        if recall[r].valid & recall[r].line = o.line then
          recall[r].valid := false;
          undefine recall[r].line;
          undefine recall[r].way;
          undefine recall[r].snoop;
          undefine recall[r].sent;
          found := true;
        endif;
      end;
      assert found "writeback ends no recall";
      e.freed := true;
    endif;
    wbe[o.wb].passed := true;
  endswitch;
end;

startstate "reset"
begin
  for w: Way do
    dir[w].valid := false;
    undefine dir[w].line;
  end;
  for i: MainIndex do
    main[i].state := Free;
    undefine main[i].line;
    undefine main[i].way;
  end;
  for b: WbIndex do
    wbe[b].valid := false;
    undefine wbe[b].line;
    undefine wbe[b].passed;
  end;
  general_head.valid := false;
  undefine general_head.line;
  writeback_head.valid := false;
  undefine writeback_head.line;
  for r: RecallIndex do
    recall[r].valid := false;
    undefine recall[r].line;
    undefine recall[r].way;
    undefine recall[r].snoop;
    undefine recall[r].sent;
  end;
  for q: 0..QUEUE_DEPTH-1 do
    clear_op(queue[q]);
  end;
  queue_count := 0;
  s0.valid := false;
  undefine s0.line;
  s1.valid := false;
  undefine s1.line;
  clear_op(s2);
  clear_op(c4);
  clear_op(c5);
  clear_effect(prev1);
  clear_effect(prev2);
  reserved_now := false;
  reserved_next := false;
  for l: Line do
    held[l] := false;
    undefine held_way[l];
    returning[l] := false;
  end;
end;

-- one clock cycle, with what arrives at C2 and S0 in it
procedure clock(request_in: boolean; rl: Line; writeback_in: boolean; wl: Line; snoop_in: boolean; sl: Line);
var now: Effect; c3: Op; next4: Op; word: Word; reads: boolean; writes: boolean;
    idx: MainIndex; b: WbIndex; found: boolean; m: Op; ret: boolean;
    waiting: 0..QUEUE_DEPTH; space: 0..QUEUE_DEPTH; wb_go: boolean; request_go: boolean;
begin
    -- arrivals at the queue heads
    if writeback_in then
      writeback_head.valid := true;
      writeback_head.line := wl;
    endif;
    if request_in then
      general_head.valid := true;
      general_head.line := rl;
    endif;
    space := QUEUE_DEPTH - queue_count;

    -- S0 capture
    if snoop_in then
      s0.valid := true;
      s0.line := sl;
    endif;

    -- C3: the snoop from S1 wins, else the queue head
    clear_op(c3);
    reads := false;
    if s2.valid then
      c3 := s2;
      reads := true;
    elsif queue_count > 0 then
      if queue[0].reads then
        if !reserved_now & !s0.valid then
          c3 := queue[0];
          reads := true;
        endif;
      else
        c3 := queue[0];
      endif;
      if c3.valid then
        for q: 0..QUEUE_DEPTH-1 do
          if q + 1 < QUEUE_DEPTH then
            queue[q] := queue[q + 1];
          endif;
        end;
        clear_op(queue[QUEUE_DEPTH - 1]);
        queue_count := queue_count - 1;
      endif;
    endif;
    writes := c5.valid & c5.writes;
    assert !(reads & writes) "read and write in one cycle on a single-port macro";
    assert !(reads & reserved_now) "read in a reserved write cycle";
    if reads then
      c3.word := dir;
    endif;

    -- C4 decision, with forwarding from C5 and the compare window
    next4 := c4;
    if c4.valid then
      word := c4.word;
      if FORWARD & c5.valid & c5.writes then
        word := c5.new_word;
      endif;
      watch(next4, prev2);
      watch(next4, prev1);
      clear_effect(now);
      if c5.valid then
        -- effect of the op in C5 this cycle, before its table write lands
        now.valid := true;
        now.line := c5.line;
        now.victim_valid := false;
        if c5.kind = Request & c5.action = ActEvict then
          now.victim_valid := true;
          now.victim := c5.victim;
        endif;
        if c5.kind = Snoop & c5.action = ActRecall then
          now.victim_valid := true;
          now.victim := c5.line;
        endif;
        if c5.kind = Request & (c5.action = ActHit | c5.action = ActAlloc | c5.action = ActEvict) then
          now.pin_valid := true;
          now.pin_way := c5.way;
        endif;
        if (c5.kind = WbEnd | c5.kind = WbVol) & c5.action = ActEnd then
          now.freed := true;
        endif;
        if c5.kind = Request then
          now.entry_valid := true;
          if c5.action = ActRetry then
            now.entry_state := Finish;
          elsif c5.action = ActHit then
            now.entry_state := HeldOld;
          else
            now.entry_state := Home;
          endif;
        endif;
      endif;
      switch c4.kind
      case Request:
        watch(next4, now);
        decide_request(next4, word, now);
      case Snoop:
        decide_snoop(next4, word, now);
      case WbVol:
        watch(next4, now);
        decide_wb(next4, word);
      case WbEnd:
        next4.action := ActEnd;
        next4.writes := false;
      endswitch;
    endif;

    -- S1 table match of the snoop
    clear_op(m);
    if s1.valid then
      m.valid := true;
      m.kind := Snoop;
      m.line := s1.line;
      m.reads := true;
      m.watch_victim := false;
      m.watch_freed := false;
      m.m_recall := false;
      m.m_wb := false;
      m.m_main := false;
      for r: RecallIndex do
        if recall[r].valid & recall[r].line = s1.line then
          m.m_recall := true;
          m.m_recall_index := r;
        endif;
      end;
      for x: WbIndex do
        if wbe[x].valid & wbe[x].line = s1.line then
          m.m_wb := true;
          m.m_wb_index := x;
        endif;
      end;
      for i: MainIndex do
        if main[i].state != Free & main[i].line = s1.line then
          m.m_main := true;
          m.m_main_index := i;
        endif;
      end;
    endif;

    -- C2 dispatch of both heads. The bank queue takes one operation a cycle, so the writeback
    -- enters and the general request waits; the general request's match does not see a claim
    -- made in the same cycle.
    waiting := queue_count;
    wb_go := writeback_head.valid & space > 0 & exists x: WbIndex do !wbe[x].valid endexists;
    request_go := general_head.valid & (exists i: MainIndex do main[i].state = Free endexists)
      & (wb_go -> (!SAME_BANK_HOLD & space > 1))
      & (!wb_go -> space > 0);
    if request_go then
      ret := main_of(general_head.line) | recall_of(general_head.line) | wb_of(general_head.line);
    endif;

    if wb_go then
      found := false;
      for x: WbIndex do
        if !found & !wbe[x].valid then
          found := true;
          b := x;
        endif;
      end;
      wbe[b].valid := true;
      wbe[b].line := writeback_head.line;
      wbe[b].passed := false;
      returning[writeback_head.line] := false;
      clear_op(queue[queue_count]);
      queue[queue_count].valid := true;
      queue[queue_count].line := writeback_head.line;
      queue[queue_count].wb := b;
      queue[queue_count].watch_victim := false;
      queue[queue_count].watch_freed := false;
      if recall_of(writeback_head.line) then
        queue[queue_count].kind := WbEnd;
        queue[queue_count].reads := false;
      else
        queue[queue_count].kind := WbVol;
        queue[queue_count].reads := true;
      endif;
      queue_count := queue_count + 1;
      writeback_head.valid := false;
      undefine writeback_head.line;
    endif;

    if request_go then
      if !ret then
        found := false;
        for i: MainIndex do
          if !found & main[i].state = Free then
            found := true;
            idx := i;
          endif;
        end;
        main[idx].state := Bank;
        main[idx].line := general_head.line;
        clear_op(queue[queue_count]);
        queue[queue_count].valid := true;
        queue[queue_count].kind := Request;
        queue[queue_count].line := general_head.line;
        queue[queue_count].entry := idx;
        queue[queue_count].reads := true;
        queue[queue_count].watch_victim := false;
        queue[queue_count].watch_freed := false;
        queue_count := queue_count + 1;
      endif;
      general_head.valid := false;
      undefine general_head.line;
    endif;

    -- C5 write and table effects
    commit(c5, now);

    -- queue entries watch C5
    for q: 0..QUEUE_DEPTH-1 do
      if q < waiting | (C2_WATCH & q < queue_count) then
        watch(queue[q], now);
      endif;
    end;

    -- advance
    c5 := next4;
    c4 := c3;
    s2 := m;
    s1 := s0;
    s0.valid := false;
    undefine s0.line;
    prev2 := prev1;
    prev1 := now;
    reserved_now := reserved_next;
    reserved_next := reads;
end;

-- A head arrives only when its entry and bank queue are free, since a later arrival stands for
-- any wait; a general request may still meet a writeback at C2. A request for a line may follow
-- the stack's writeback of that line at once.
function arrivals_ok(request_in: boolean; rl: Line; writeback_in: boolean; wl: Line): boolean;
begin
  if writeback_in then
    if writeback_head.valid | !returning[wl] | queue_count = QUEUE_DEPTH
       | !(exists x: WbIndex do !wbe[x].valid endexists) then
      return false;
    endif;
  endif;
  if request_in then
    if general_head.valid | queue_count = QUEUE_DEPTH
       | !(exists i: MainIndex do main[i].state = Free endexists) then
      return false;
    endif;
    if returning[rl] & !(writeback_head.valid & writeback_head.line = rl) & !(writeback_in & wl = rl) then
      return false;
    endif;
  endif;
  return true;
end;

function snoop_free(): boolean;
var n: 0..5;
begin
  n := 0;
  if s1.valid then n := n + 1; endif;
  if s2.valid then n := n + 1; endif;
  if c4.valid & c4.kind = Snoop then n := n + 1; endif;
  if c5.valid & c5.kind = Snoop then n := n + 1; endif;
  return !s0.valid & n < SNOOPS & !(SNOOP_SPACING & s2.valid);
end;

-- one line argument stands for every unused one, and symmetry reduction folds the repeats

ruleset l: Line do
  rule "clock"
    true
  ==>
  begin
    clock(false, l, false, l, false, l);
  end;

  rule "clock with snoop"
    snoop_free()
  ==>
  begin
    clock(false, l, false, l, true, l);
  end;

  rule "clock with request"
    arrivals_ok(true, l, false, l)
  ==>
  begin
    clock(true, l, false, l, false, l);
  end;

  rule "clock with writeback"
    arrivals_ok(false, l, true, l)
  ==>
  begin
    clock(false, l, true, l, false, l);
  end;
endruleset;

ruleset l: Line; sl: Line do
  rule "clock with request and snoop"
    arrivals_ok(true, l, false, l) & snoop_free()
  ==>
  begin
    clock(true, l, false, l, true, sl);
  end;

  rule "clock with writeback and snoop"
    arrivals_ok(false, l, true, l) & snoop_free()
  ==>
  begin
    clock(false, l, true, l, true, sl);
  end;
endruleset;

ruleset rl: Line; wl: Line do
  rule "clock with request and writeback"
    C2_PAIRS & arrivals_ok(true, rl, true, wl)
  ==>
  begin
    clock(true, rl, true, wl, false, rl);
  end;
endruleset;

ruleset rl: Line; wl: Line; sl: Line do
  rule "clock with request, writeback and snoop"
    C2_PAIRS & arrivals_ok(true, rl, true, wl) & snoop_free()
  ==>
  begin
    clock(true, rl, true, wl, true, sl);
  end;
endruleset;

-- neighbours, between clock edges

ruleset i: MainIndex do
  rule "home grant"
    main[i].state = Home
  ==>
  begin
    main[i].state := HeldNew;
  end;

  rule "completion"
    (main[i].state = HeldNew | main[i].state = HeldOld | main[i].state = Finish)
    & !(exists r: RecallIndex do recall[r].valid & !recall[r].sent endexists)
    & !(HOLD_HELD_NEW & c5.valid & c5.kind = Snoop & c5.action = ActHeldNew & c5.m_main_index = i)
  ==>
  begin
    if main[i].state = HeldNew then
      assert !held[main[i].line] "line granted twice";
      held[main[i].line] := true;
      held_way[main[i].line] := main[i].way;
    endif;
    main[i].state := Free;
    undefine main[i].line;
    undefine main[i].way;
  end;
endruleset;

ruleset r: RecallIndex do
  rule "recall beat"
    recall[r].valid & !recall[r].sent
  ==>
  var l: Line;
  begin
    recall[r].sent := true;
    l := recall[r].line;
    if held[l] & held_way[l] = recall[r].way then
      held[l] := false;
      undefine held_way[l];
      returning[l] := true;
    endif;
  end;
endruleset;

ruleset l: Line do
  rule "stack gives up a line"
    held[l] & !main_of(l) & !(general_head.valid & general_head.line = l)
  ==>
  begin
    held[l] := false;
    undefine held_way[l];
    returning[l] := true;
  end;
endruleset;

ruleset b: WbIndex do
  rule "writeback ack"
    wbe[b].valid & wbe[b].passed
  ==>
  begin
    wbe[b].valid := false;
    undefine wbe[b].line;
    undefine wbe[b].passed;
  end;
endruleset;

invariant "held line is in the directory or recalled"
  forall l: Line do
    held[l] -> ((dir[held_way[l]].valid & dir[held_way[l]].line = l) | recall_of(l))
  endforall;

invariant "allocated way is in the directory"
  forall i: MainIndex do
    (main[i].state = Home | main[i].state = HeldNew)
      -> (dir[main[i].way].valid & dir[main[i].way].line = main[i].line)
  endforall;

invariant "directory way has an owner"
  forall w: Way do
    dir[w].valid ->
      ((held[dir[w].line] & held_way[dir[w].line] = w)
       | (exists i: MainIndex do has_way(main[i].state) & main[i].way = w & main[i].line = dir[w].line endexists)
       | returning[dir[w].line] | wb_of(dir[w].line))
  endforall;

invariant "one location per line"
  forall w: Way do forall x: Way do
    (w != x & dir[w].valid & dir[x].valid) -> dir[w].line != dir[x].line
  endforall endforall;
