const
  LINES: 2;
  WAYS: 1;
  STREAMS: 2;
  STREAM_LIMIT: 2;
  IOS_LIMIT: 2;
  BANKS: 1;
  WRITEBACK_KEEP: 2;
  -- the stack can fill every entry that general requests may claim
  MAIN_ENTRIES: IOS_LIMIT + WRITEBACK_KEEP;
  RECALL_ENTRIES: 2;
  SNOOP_BUFFERS: 1;
  CMP_DEPTH: 1;
  INQ_DEPTH: 1;
  WBQ_DEPTH: 3;
  RSP_DEPTH: SNOOP_BUFFERS + RECALL_ENTRIES;
  -- stack writeback buffer: one answer per recall entry besides its own writebacks
  IOS_WB_DEPTH: RECALL_ENTRIES + WAYS;

  -- true restores the deferral of a snoop behind a posted write awaiting commit, in this
  -- block and in the other agent, which deadlocks the two (expected to fail)
  SNOOP_DEFER: false;
  -- false answers a younger granted request with a plain Retry (expected to fail)
  RETRY_GRANTED: true;
  -- false drops the retrying state of a stream, so only claimed requests are retried
  -- (expected to fail)
  RESTART_MARKER: true;
  -- false lets a request already marked to retry retry its younger requests again
  -- (expected to fail with two ways)
  RETRY_ONCE: true;
  -- false makes the stack treat a recall for a location it already gave up as an error
  STALE_RECALL_DROP: true;
  -- false lets a request leave the stack ahead of its own writeback of the line
  WRITEBACK_FIRST: true;
  -- the other agent answers the home only while it has no request of its own outstanding, as a
  -- second block would whose table holds only general requests
  OTHER_WAITS: true;
  -- false lets a general request dispatch beside a writeback of its own bank, with its
  -- inbound match taken before the writeback's claim (expected to fail with WRITEBACK_ORDER
  -- also false)
  SAME_BANK_HOLD: true;
  -- false lets a general request dispatch before or beside a writeback that reached the port
  -- before it, leaving only the same-bank hold (expected to fail with two banks)
  WRITEBACK_ORDER: true;

type
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  Bank: 0..BANKS-1;
  Stream: scalarset(STREAMS);
  MainIndex: 0..MAIN_ENTRIES-1;
  MainCount: 0..MAIN_ENTRIES;
  RecallIndex: 0..RECALL_ENTRIES-1;
  RecallCount: 0..RECALL_ENTRIES;
  SentIndex: 0..STREAM_LIMIT-1;
  SentCount: 0..STREAM_LIMIT;

  Op: enum { RdCur, RdOwn, WrPosted, WbMod, Release };
  Move: enum { MoveWriteback, MoveRequest, MovePair };

  Request: record
    op: Op;
    line: Line;
    stream: Stream;
    marker: boolean;
    data: boolean;
  end;

  EntryState: enum { Send, Wait, Ready };
  Hold: enum { HoldNone, HoldOld, HoldNew };

  Entry: record
    writeback: boolean;
    op: Op;
    line: Line;
    stream: Stream;
    state: EntryState;
    hold: Hold;
    way: Way;
    retry: boolean;
    data: boolean;
    stale: boolean;
    snoop: boolean;
  end;

  BeatKind: enum { Grant, Commit, RetryGranted, Done, Retry, Recall };

  Beat: record
    kind: BeatKind;
    line: Line;
    way: Way;
    stream: Stream;
    op: Op;
    hit: boolean;
    data: boolean;
    stale: boolean;
  end;

  RecallEntry: record
    line: Line;
    way: Way;
    snoop: boolean;
  end;

  Location: record
    line: Line;
    way: Way;
  end;

  RspKind: enum { RspI, RspIWb, RspIRel, RspConflict, RspWbPend, RspRetry };

  Response: record
    kind: RspKind;
    line: Line;
  end;

  DirWay: record
    valid: boolean;
    line: Line;
  end;

  Owner: enum { Nobody, Block, Other };
  HomeBusy: enum { Idle, SnoopBlock, SnoopAgain, WaitWriteback, SnoopOther };
  ReplyKind: enum { CmpGrant, CmpData };

  HomeRequest: record
    valid: boolean;
    op: Op;
    data: boolean;
  end;

  HomeReply: record
    valid: boolean;
    kind: ReplyKind;
    data: boolean;
  end;

  Held: record
    valid: boolean;
    line: Line;
    dirty: boolean;
    data: boolean;
  end;

  Sent: record
    op: Op;
    line: Line;
    stale: boolean;
  end;

  Todo: record
    op: Op;
    line: Line;
  end;

  StreamState: record
    sent: array [SentIndex] of Sent;
    sent_count: SentCount;
    todo: array [SentIndex] of Todo;
    todo_count: SentCount;
    marker: boolean;
  end;

  OtherRequest: record
    valid: boolean;
    line: Line;
  end;

var
  -- i/o stack
  held: array [Way] of Held;
  ios: array [Stream] of StreamState;
  ios_wb: array [0..IOS_WB_DEPTH-1] of Request;
  ios_wb_count: 0..IOS_WB_DEPTH;

  -- inbound queues
  inq: array [0..INQ_DEPTH-1] of Request;
  inq_count: 0..INQ_DEPTH;
  wbq: array [0..WBQ_DEPTH-1] of Request;
  wbq_count: 0..WBQ_DEPTH;
  -- general requests that reached the port ahead of each queued writeback and are not yet dispatched
  wbq_ahead: array [0..WBQ_DEPTH-1] of 0..INQ_DEPTH;

  -- block; way w belongs to bank w % BANKS
  line_bank: array [Line] of Bank;
  dir: array [Way] of DirWay;
  main: array [MainIndex] of Entry;
  main_count: MainCount;
  recall: array [RecallIndex] of RecallEntry;
  recall_count: RecallCount;
  recall_beats: array [RecallIndex] of Location;
  recall_beat_count: RecallCount;
  retrying: array [Stream] of boolean;
  snoop_buffer: array [0..SNOOP_BUFFERS-1] of Line;
  snoop_count: 0..SNOOP_BUFFERS;
  rspq: array [0..RSP_DEPTH-1] of Response;
  rsp_count: 0..RSP_DEPTH;

  -- completion path to the i/o stack
  cmpq: array [0..CMP_DEPTH-1] of Beat;
  cmp_count: 0..CMP_DEPTH;

  -- home and other agent
  owner: array [Line] of Owner;
  memory: array [Line] of boolean;
  busy: array [Line] of HomeBusy;
  home_req: array [Line] of HomeRequest;
  home_wb: array [Line] of HomeRequest;
  home_reply: array [Line] of HomeReply;
  home_ack: array [Line] of boolean;
  other_write: array [Line] of boolean;
  other_req: OtherRequest;

-- queue helpers

procedure pop_main(i: MainIndex);
begin
  for j := i to MAIN_ENTRIES - 1 do
    if j + 1 < MAIN_ENTRIES then
      main[j] := main[j + 1];
    endif;
  end;
  undefine main[MAIN_ENTRIES - 1];
  main_count := main_count - 1;
end;

procedure pop_recall(i: RecallIndex);
begin
  for j := i to RECALL_ENTRIES - 1 do
    if j + 1 < RECALL_ENTRIES then
      recall[j] := recall[j + 1];
    endif;
  end;
  undefine recall[RECALL_ENTRIES - 1];
  recall_count := recall_count - 1;
end;

procedure push_beat(b: Beat);
begin
  assert cmp_count < CMP_DEPTH "completion path overflow";
  cmpq[cmp_count] := b;
  cmp_count := cmp_count + 1;
end;

procedure push_response(kind: RspKind; line: Line);
begin
  assert rsp_count < RSP_DEPTH "response queue overflow";
  rspq[rsp_count].kind := kind;
  rspq[rsp_count].line := line;
  rsp_count := rsp_count + 1;
end;

procedure push_recall(line: Line; way: Way; snoop: boolean);
begin
  assert recall_count < RECALL_ENTRIES "recall entry overflow";
  recall[recall_count].line := line;
  recall[recall_count].way := way;
  recall[recall_count].snoop := snoop;
  recall_count := recall_count + 1;
  recall_beats[recall_beat_count].line := line;
  recall_beats[recall_beat_count].way := way;
  recall_beat_count := recall_beat_count + 1;
end;

function port_ready(): boolean;
begin
  return inq_count < INQ_DEPTH & wbq_count < WBQ_DEPTH;
end;

-- table lookups

function recall_match(l: Line): boolean;
begin
  return exists i: RecallIndex do i < recall_count & recall[i].line = l endexists;
end;

function writeback_match(l: Line): boolean;
begin
  return exists i: MainIndex do i < main_count & main[i].writeback & main[i].line = l endexists;
end;

function request_match(l: Line): boolean;
begin
  return exists i: MainIndex do i < main_count & !main[i].writeback & main[i].line = l endexists;
end;

function dir_hit(l: Line): boolean;
begin
  return exists w: Way do dir[w].valid & dir[w].line = l endexists;
end;

function hit_way(l: Line): Way;
begin
  for w: Way do
    if dir[w].valid & dir[w].line = l then
      return w;
    endif;
  end;
  error "no hit way";
end;

function pinned(w: Way): boolean;
begin
  return exists i: MainIndex do
    i < main_count & !main[i].writeback & main[i].hold != HoldNone & main[i].way = w
  endexists;
end;

function in_bank(w: Way; l: Line): boolean;
begin
  return w % BANKS = line_bank[l];
end;

function has_invalid(l: Line): boolean;
begin
  return exists w: Way do in_bank(w, l) & !dir[w].valid endexists;
end;

function first_invalid(l: Line): Way;
begin
  for w: Way do
    if in_bank(w, l) & !dir[w].valid then
      return w;
    endif;
  end;
  error "no invalid way";
end;

function evictable(w: Way; l: Line): boolean;
begin
  return in_bank(w, l) & !pinned(w);
end;

-- retry of entry i: every younger claimed request of its stream follows, and the stream retries
procedure retry_from(i: MainIndex);
var s: Stream;
begin
  -- a request already marked to retry was sent before the restart, so the requests
  -- claimed after it belong to the reissue and keep going
  if RETRY_ONCE & main[i].retry then
    return;
  endif;
  s := main[i].stream;
  main[i].retry := true;
  for j := i + 1 to MAIN_ENTRIES - 1 do
    if j < main_count then
      if !main[j].writeback & main[j].stream = s then
        main[j].retry := true;
      endif;
    endif;
  end;
  retrying[s] := RESTART_MARKER;
end;

-- recall of a line the i/o stack holds, for a snoop
procedure snoop_recall(l: Line);
var w: Way;
begin
  w := hit_way(l);
  dir[w].valid := false;
  undefine dir[w].line;
  push_recall(l, w, true);
  for i: MainIndex do
    if i < main_count then
      if !main[i].writeback & main[i].line = l & main[i].hold = HoldOld then
        main[i].hold := HoldNone;
        undefine main[i].way;
        retry_from(i);
      endif;
    endif;
  end;
end;

-- outcome of the request at the head of the general queue
type Outcome: enum { OutStreamRetry, OutMatchRetry, OutHit, OutReadMiss, OutAllocate, OutEvict, OutFullRetry };

function line_busy(l: Line): boolean;
begin
  return recall_match(l) | writeback_match(l) | request_match(l);
end;

-- busy is the inbound match at C2, which does not see a claim made in the same cycle
function classify(r: Request; busy: boolean): Outcome;
begin
  if retrying[r.stream] & !r.marker then
    return OutStreamRetry;
  endif;
  if busy then
    return OutMatchRetry;
  endif;
  if dir_hit(r.line) then
    return OutHit;
  endif;
  if r.op = RdCur then
    return OutReadMiss;
  endif;
  if has_invalid(r.line) then
    return OutAllocate;
  endif;
  if !(exists w: Way do evictable(w, r.line) endexists) | recall_count > RECALL_ENTRIES - 2 then
    return OutFullRetry;
  endif;
  return OutEvict;
end;

-- i/o stack helpers

function ios_holds(l: Line): boolean;
begin
  return exists w: Way do held[w].valid & held[w].line = l endexists;
end;

function ios_outstanding(l: Line): boolean;
begin
  return exists s: Stream do
    (exists i: SentIndex do i < ios[s].sent_count & ios[s].sent[i].line = l endexists)
    | (exists i: SentIndex do i < ios[s].todo_count & ios[s].todo[i].line = l endexists)
  endexists;
end;

function logical_count(s: Stream): 0..2*STREAM_LIMIT;
var n: 0..2*STREAM_LIMIT;
begin
  n := ios[s].todo_count;
  for i: SentIndex do
    if i < ios[s].sent_count then
      if !ios[s].sent[i].stale then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- a writeback leaves the stack ahead of any later request for its line
function ios_wb_pending(l: Line): boolean;
begin
  return WRITEBACK_FIRST & exists i: 0..IOS_WB_DEPTH-1 do i < ios_wb_count & ios_wb[i].line = l endexists;
end;

function total_count(): 0..2*STREAMS*STREAM_LIMIT;
var n: 0..2*STREAMS*STREAM_LIMIT;
begin
  n := 0;
  for s: Stream do
    n := n + ios[s].sent_count + ios[s].todo_count;
  end;
  return n;
end;

procedure ios_send(s: Stream; op: Op; l: Line; marker: boolean);
begin
  assert inq_count < INQ_DEPTH "request port overflow";
  inq[inq_count].op := op;
  inq[inq_count].line := l;
  inq[inq_count].stream := s;
  inq[inq_count].marker := marker;
  undefine inq[inq_count].data;
  inq_count := inq_count + 1;
  ios[s].sent[ios[s].sent_count].op := op;
  ios[s].sent[ios[s].sent_count].line := l;
  ios[s].sent[ios[s].sent_count].stale := false;
  ios[s].sent_count := ios[s].sent_count + 1;
end;

procedure ios_give_up(w: Way);
begin
  assert ios_wb_count < IOS_WB_DEPTH "i/o stack writeback buffer overflow";
  if held[w].dirty then
    ios_wb[ios_wb_count].op := WbMod;
    ios_wb[ios_wb_count].data := held[w].data;
  else
    ios_wb[ios_wb_count].op := Release;
    undefine ios_wb[ios_wb_count].data;
  endif;
  ios_wb[ios_wb_count].line := held[w].line;
  undefine ios_wb[ios_wb_count].stream;
  ios_wb[ios_wb_count].marker := false;
  ios_wb_count := ios_wb_count + 1;
  held[w].valid := false;
  undefine held[w].line;
  undefine held[w].dirty;
  undefine held[w].data;
end;

procedure ios_take(l: Line; w: Way; data: boolean);
begin
  if held[w].valid then
    assert held[w].line = l "grant names a location that holds another line";
  else
    assert !ios_holds(l) "line granted at a second location";
    assert data "granted line carries stale data";
    held[w].valid := true;
    held[w].line := l;
    held[w].dirty := false;
    held[w].data := true;
  endif;
end;

-- a committed write makes every other copy and every earlier read of the stream stale
procedure ios_write(l: Line; w: Way; s: Stream);
begin
  held[w].dirty := true;
  held[w].data := true;
  memory[l] := false;
  for i: MainIndex do
    if i < main_count then
      if !main[i].writeback & main[i].op = RdCur & main[i].stream = s & main[i].line = l then
        main[i].stale := true;
      endif;
    endif;
  end;
  for i: 0..CMP_DEPTH-1 do
    if i < cmp_count then
      if cmpq[i].kind = Done & cmpq[i].stream = s & cmpq[i].line = l then
        cmpq[i].stale := true;
      endif;
    endif;
  end;
end;

-- home helpers

procedure grant_other(l: Line);
begin
  assert memory[l] "other agent granted stale data";
  assert !ios_holds(l) "two owners";
  owner[l] := Other;
  other_req.valid := false;
  undefine other_req.line;
  for k: Line do
    if other_write[k] then
      memory[k] := false;
      other_write[k] := false;
    endif;
  end;
  busy[l] := Idle;
end;

procedure home_serve(l: Line);
begin
  assert owner[l] = Nobody "home request from the block for a line the home gave it";
  assert !home_reply[l].valid "second home completion for one line";
  home_reply[l].valid := true;
  home_reply[l].data := memory[l];
  if home_req[l].op = RdCur then
    home_reply[l].kind := CmpData;
  else
    home_reply[l].kind := CmpGrant;
    owner[l] := Block;
  endif;
  home_req[l].valid := false;
  undefine home_req[l].op;
  busy[l] := Idle;
end;

procedure send_snoop(l: Line);
begin
  assert snoop_count < SNOOP_BUFFERS "snoop without credit";
  snoop_buffer[snoop_count] := l;
  snoop_count := snoop_count + 1;
  busy[l] := SnoopBlock;
end;

function quiet(): boolean;
begin
  return main_count = 0 & recall_count = 0 & recall_beat_count = 0 & cmp_count = 0
    & inq_count = 0 & wbq_count = 0 & ios_wb_count = 0 & snoop_count = 0 & rsp_count = 0
    & !other_req.valid
    & (forall s: Stream do ios[s].sent_count = 0 & ios[s].todo_count = 0 endforall)
    & (forall l: Line do busy[l] = Idle & !home_req[l].valid & !home_wb[l].valid
         & !home_reply[l].valid & !home_ack[l] endforall);
end;

-- with two banks the start state puts line first in bank 0 and the other line in bank 1
ruleset first: Line do
startstate "reset"
begin
  for l: Line do
    if l = first then
      line_bank[l] := 0;
    else
      line_bank[l] := BANKS - 1;
    endif;
  end;
  for w: Way do
    held[w].valid := false;
    undefine held[w].line;
    undefine held[w].dirty;
    undefine held[w].data;
    dir[w].valid := false;
    undefine dir[w].line;
  end;
  undefine ios_wb;
  ios_wb_count := 0;
  for s: Stream do
    undefine ios[s].sent;
    undefine ios[s].todo;
    ios[s].sent_count := 0;
    ios[s].todo_count := 0;
    ios[s].marker := false;
    retrying[s] := false;
  end;
  undefine inq;
  inq_count := 0;
  undefine wbq;
  undefine wbq_ahead;
  wbq_count := 0;
  undefine main;
  main_count := 0;
  undefine recall;
  recall_count := 0;
  undefine recall_beats;
  recall_beat_count := 0;
  undefine snoop_buffer;
  snoop_count := 0;
  undefine rspq;
  rsp_count := 0;
  undefine cmpq;
  cmp_count := 0;
  for l: Line do
    owner[l] := Nobody;
    memory[l] := true;
    busy[l] := Idle;
    home_req[l].valid := false;
    undefine home_req[l].op;
    undefine home_req[l].data;
    home_wb[l].valid := false;
    undefine home_wb[l].op;
    undefine home_wb[l].data;
    home_reply[l].valid := false;
    undefine home_reply[l].kind;
    undefine home_reply[l].data;
    home_ack[l] := false;
    other_write[l] := false;
  end;
  other_req.valid := false;
  undefine other_req.line;
end;
endruleset;

-- i/o stack: new request
ruleset s: Stream; op: Op; l: Line do
  rule "ios request"
    (op = RdCur | op = RdOwn | op = WrPosted)
    & ios[s].todo_count = 0 & ios[s].sent_count < STREAM_LIMIT
    & logical_count(s) < STREAM_LIMIT & total_count() < IOS_LIMIT
    & port_ready() & !ios_wb_pending(l)
  ==>
  begin
    ios_send(s, op, l, false);
  end;
endruleset;

-- i/o stack: reissue after a retry, the first one with the restart marker
ruleset s: Stream do
  rule "ios reissue"
    ios[s].todo_count > 0 & ios[s].sent_count < STREAM_LIMIT & port_ready()
    & !ios_wb_pending(ios[s].todo[0].line)
  ==>
  var op: Op; l: Line;
  begin
    op := ios[s].todo[0].op;
    l := ios[s].todo[0].line;
    ios_send(s, op, l, ios[s].marker);
    ios[s].marker := false;
    for i := 0 to STREAM_LIMIT - 1 do
      if i + 1 < STREAM_LIMIT then
        ios[s].todo[i] := ios[s].todo[i + 1];
      endif;
    end;
    undefine ios[s].todo[STREAM_LIMIT - 1];
    ios[s].todo_count := ios[s].todo_count - 1;
  end;
endruleset;

-- i/o stack: own writeback or release of a line with no request on it
ruleset w: Way do
  rule "ios give up"
    held[w].valid & !ios_outstanding(held[w].line) & ios_wb_count < WAYS
  ==>
  begin
    ios_give_up(w);
  end;
endruleset;

rule "ios writeback to port"
  ios_wb_count > 0 & port_ready()
==>
begin
  wbq[wbq_count] := ios_wb[0];
  wbq_ahead[wbq_count] := inq_count;
  wbq_count := wbq_count + 1;
  for i := 0 to IOS_WB_DEPTH - 1 do
    if i + 1 < IOS_WB_DEPTH then
      ios_wb[i] := ios_wb[i + 1];
    endif;
  end;
  undefine ios_wb[IOS_WB_DEPTH - 1];
  ios_wb_count := ios_wb_count - 1;
end;

-- i/o stack: completion path
rule "ios receive"
  cmp_count > 0
==>
var b: Beat; s: Stream; h: Sent; n: SentCount;
begin
  b := cmpq[0];
  for i := 0 to CMP_DEPTH - 1 do
    if i + 1 < CMP_DEPTH then
      cmpq[i] := cmpq[i + 1];
    endif;
  end;
  undefine cmpq[CMP_DEPTH - 1];
  cmp_count := cmp_count - 1;

  if b.kind = Recall then
    -- the stack may have given the line up on its own before the recall came
    if held[b.way].valid then
      assert held[b.way].line = b.line "recall names a location holding another line";
      ios_give_up(b.way);
    else
      assert STALE_RECALL_DROP "recall for a location the stack already gave up";
    endif;
  else
    s := b.stream;
    assert ios[s].sent_count > 0 "completion with no request outstanding";
    h := ios[s].sent[0];
    assert h.op = b.op & h.line = b.line "completion out of stream order";
    for i := 0 to STREAM_LIMIT - 1 do
      if i + 1 < STREAM_LIMIT then
        ios[s].sent[i] := ios[s].sent[i + 1];
      endif;
    end;
    undefine ios[s].sent[STREAM_LIMIT - 1];
    ios[s].sent_count := ios[s].sent_count - 1;

    if h.stale then
      assert b.kind = Retry | b.kind = RetryGranted "request sent after a retry was performed";
      if b.kind = RetryGranted then
        ios_take(b.line, b.way, b.data);
      endif;
    else
      switch b.kind
      case Done:
        assert h.op = RdCur "done for an ownership request";
        if b.hit then
          assert ios_holds(b.line) "read hit on a line the stack does not hold";
        else
          assert b.data "read returned stale data";
          assert !b.stale "read passed an earlier write of its stream";
        endif;
      case Grant, Commit:
        if b.kind = Grant then
          assert h.op = RdOwn "grant for another opcode";
        else
          assert h.op = WrPosted "commit for another opcode";
        endif;
        if b.hit then
          assert held[b.way].valid & held[b.way].line = b.line "hit completion for a line not held";
        else
          ios_take(b.line, b.way, b.data);
        endif;
        if b.kind = Commit then
          ios_write(b.line, b.way, s);
        endif;
      case Retry:
        -- reissue this request and every later one, in order
        n := 0;
        for i: SentIndex do
          if i < ios[s].sent_count then
            if !ios[s].sent[i].stale then
              n := n + 1;
            endif;
          endif;
        end;
        assert 1 + n + ios[s].todo_count <= STREAM_LIMIT "reissue list overflow";
        for i := STREAM_LIMIT - 1 to 0 by -1 do
          if i < ios[s].todo_count then
            ios[s].todo[i + 1 + n] := ios[s].todo[i];
          endif;
        end;
        ios[s].todo[0].op := h.op;
        ios[s].todo[0].line := h.line;
        n := 1;
        for i: SentIndex do
          if i < ios[s].sent_count then
            if !ios[s].sent[i].stale then
              ios[s].todo[n].op := ios[s].sent[i].op;
              ios[s].todo[n].line := ios[s].sent[i].line;
              n := n + 1;
              ios[s].sent[i].stale := true;
            endif;
          endif;
        end;
        ios[s].todo_count := ios[s].todo_count + n;
        ios[s].marker := true;
      else
        error "unexpected completion";
      endswitch;
    endif;
  endif;
end;

-- block: dispatch of the two queue heads

procedure claim_writeback(r: Request);
var idx: MainIndex; w: Way; done: boolean;
begin
  assert main_count < MAIN_ENTRIES "two claims of one main entry";
  idx := main_count;
  main_count := main_count + 1;
  main[idx].writeback := true;
  main[idx].op := r.op;
  main[idx].line := r.line;
  main[idx].state := Send;
  main[idx].hold := HoldNone;
  main[idx].retry := false;
  main[idx].stale := false;
  main[idx].snoop := false;
  if r.op = WbMod then
    main[idx].data := r.data;
  endif;

  if recall_match(r.line) then
    done := false;
    for i: RecallIndex do
      if i < recall_count & !done then
        if recall[i].line = r.line then
          if recall[i].snoop then
            if r.op = WbMod then
              push_response(RspIWb, r.line);
            else
              push_response(RspIRel, r.line);
            endif;
          endif;
          pop_recall(i);
          done := true;
        endif;
      endif;
    end;
  elsif dir_hit(r.line) then
    w := hit_way(r.line);
    assert !pinned(w) "writeback of a line with a request in flight";
    dir[w].valid := false;
    undefine dir[w].line;
  else
    error "writeback for a line the block does not track";
  endif;
end;

-- a general request's dispatch and bank pass in one step
procedure claim_request(r: Request; busy: boolean; v: Way);
var idx: MainIndex; w: Way; outcome: Outcome;
begin
  assert main_count < MAIN_ENTRIES "two claims of one main entry";
  outcome := classify(r, busy);
  idx := main_count;
  main_count := main_count + 1;
  main[idx].writeback := false;
  main[idx].op := r.op;
  main[idx].line := r.line;
  main[idx].stream := r.stream;
  main[idx].state := Ready;
  main[idx].hold := HoldNone;
  main[idx].retry := false;
  main[idx].stale := false;
  main[idx].snoop := false;

  if r.marker then
    retrying[r.stream] := false;
  endif;

  switch outcome
  case OutStreamRetry:
    main[idx].retry := true;
  case OutMatchRetry, OutFullRetry:
    retry_from(idx);
  case OutHit:
    main[idx].hold := HoldOld;
    main[idx].way := hit_way(r.line);
  case OutReadMiss:
    main[idx].state := Send;
  case OutAllocate, OutEvict:
    if outcome = OutAllocate then
      w := first_invalid(r.line);
    else
      w := v;
      -- a writeback passed the bank in the same step (probe only), so the chosen way may be taken
      if !evictable(w, r.line) then
        for x: Way do
          if evictable(x, r.line) then
            w := x;
          endif;
        end;
      endif;
      push_recall(dir[w].line, w, false);
    endif;
    dir[w].valid := true;
    dir[w].line := r.line;
    main[idx].state := Send;
    main[idx].hold := HoldNew;
    main[idx].way := w;
  endswitch;
end;

function writeback_may_claim(): boolean;
begin
  return wbq_count > 0 & main_count < MAIN_ENTRIES;
end;

function request_may_claim(): boolean;
begin
  return inq_count > 0 & MAIN_ENTRIES - main_count > WRITEBACK_KEEP;
end;

-- the general head reached the port before the writeback head
function request_older(): boolean;
begin
  return wbq_count = 0 | wbq_ahead[0] > 0;
end;

-- both heads need the same bank queue; a tracked line has one bank
function heads_share_bank(): boolean;
begin
  return wbq_count > 0 & inq_count > 0 & line_bank[wbq[0].line] = line_bank[inq[0].line];
end;

-- the writeback and the general request claim from the count at the start of the cycle, and when
-- both need one bank queue the writeback enters it and the general request waits
function dispatch_ok(move: Move; v: Way): boolean;
begin
  switch move
  case MoveWriteback:
    return writeback_may_claim() & v = 0;
  case MoveRequest:
    return request_may_claim() & !(writeback_may_claim() & heads_share_bank())
      & (WRITEBACK_ORDER -> request_older())
      & (classify(inq[0], line_busy(inq[0].line)) = OutEvict -> evictable(v, inq[0].line))
      & (classify(inq[0], line_busy(inq[0].line)) != OutEvict -> v = 0);
  case MovePair:
    return writeback_may_claim() & request_may_claim() & (!heads_share_bank() | !SAME_BANK_HOLD)
      & (WRITEBACK_ORDER -> request_older()) & v = 0;
  endswitch;
end;

ruleset move: Move; v: Way do
  rule "dispatch"
    dispatch_ok(move, v)
  ==>
  var wb: Request; r: Request; busy: boolean;
  begin
    if move != MoveWriteback then
      r := inq[0];
      busy := line_busy(r.line);
      for i := 0 to INQ_DEPTH - 1 do
        if i + 1 < INQ_DEPTH then
          inq[i] := inq[i + 1];
        endif;
      end;
      undefine inq[INQ_DEPTH - 1];
      inq_count := inq_count - 1;
    endif;

    -- the writeback is ahead of the general request in a shared bank queue
    if move != MoveRequest then
      wb := wbq[0];
      for i := 0 to WBQ_DEPTH - 1 do
        if i + 1 < WBQ_DEPTH then
          wbq[i] := wbq[i + 1];
        endif;
      end;
      for i := 0 to WBQ_DEPTH - 1 do
        if i + 1 < wbq_count then
          wbq_ahead[i] := wbq_ahead[i + 1];
        endif;
      end;
      undefine wbq[WBQ_DEPTH - 1];
      undefine wbq_ahead[wbq_count - 1];
      wbq_count := wbq_count - 1;
      claim_writeback(wb);
    endif;

    -- a count already at zero belongs to an older writeback, which only the probe passes
    if move != MoveWriteback then
      for i: 0..WBQ_DEPTH-1 do
        if i < wbq_count then
          if wbq_ahead[i] > 0 then
            wbq_ahead[i] := wbq_ahead[i] - 1;
          endif;
        endif;
      end;
      claim_request(r, busy, v);
    endif;
  end;
endruleset;

-- block: home request picker
ruleset i: MainIndex do
  rule "home request"
    i < main_count & main[i].state = Send
  ==>
  var l: Line;
  begin
    l := main[i].line;
    main[i].state := Wait;
    if main[i].writeback then
      assert !home_wb[l].valid "second writeback at the home";
      home_wb[l].valid := true;
      home_wb[l].op := main[i].op;
      if main[i].op = WbMod then
        home_wb[l].data := main[i].data;
      endif;
    else
      assert !home_req[l].valid "second request at the home";
      home_req[l].valid := true;
      home_req[l].op := main[i].op;
    endif;
  end;
endruleset;

-- block: home completions
ruleset l: Line do
  rule "home completion"
    home_reply[l].valid
  ==>
  var found: boolean;
  begin
    found := false;
    for i: MainIndex do
      if i < main_count & !found then
        if !main[i].writeback & main[i].line = l & main[i].state = Wait then
          found := true;
          if home_reply[l].kind = CmpGrant then
            assert main[i].op = RdOwn | main[i].op = WrPosted "grant for a snapshot read";
            assert main[i].hold = HoldNew "grant for an entry without a way";
          else
            assert main[i].op = RdCur "data completion for an ownership request";
          endif;
          main[i].state := Ready;
          main[i].data := home_reply[l].data;
        endif;
      endif;
    end;
    assert found "home completion matches no entry";
    home_reply[l].valid := false;
    undefine home_reply[l].kind;
    undefine home_reply[l].data;
  end;

  rule "home writeback ack"
    home_ack[l]
  ==>
  var found: boolean;
  begin
    found := false;
    for i: MainIndex do
      if i < main_count & !found then
        if main[i].writeback & main[i].line = l & main[i].state = Wait then
          found := true;
          pop_main(i);
        endif;
      endif;
    end;
    assert found "writeback ack matches no entry";
    home_ack[l] := false;
  end;
endruleset;

-- block: recall beats go ahead of every completion
rule "issue recall"
  recall_beat_count > 0 & cmp_count < CMP_DEPTH
==>
var b: Beat;
begin
  b.kind := Recall;
  b.line := recall_beats[0].line;
  b.way := recall_beats[0].way;
  for i := 0 to RECALL_ENTRIES - 1 do
    if i + 1 < RECALL_ENTRIES then
      recall_beats[i] := recall_beats[i + 1];
    endif;
  end;
  undefine recall_beats[RECALL_ENTRIES - 1];
  recall_beat_count := recall_beat_count - 1;
  push_beat(b);
end;

-- block: completions in stream order
ruleset i: MainIndex do
  rule "issue completion"
    i < main_count & !main[i].writeback & main[i].state = Ready
    & recall_beat_count = 0 & cmp_count < CMP_DEPTH
    & !(exists j: MainIndex do j < i & !main[j].writeback & main[j].stream = main[i].stream endexists)
  ==>
  var b: Beat; e: Entry; w: Way;
  begin
    e := main[i];
    b.line := e.line;
    b.stream := e.stream;
    b.op := e.op;
    b.hit := e.hold = HoldOld;
    b.stale := e.stale;
    if e.retry then
      if e.hold = HoldNew & RETRY_GRANTED then
        b.kind := RetryGranted;
        b.way := e.way;
        b.data := e.data;
      else
        b.kind := Retry;
      endif;
    else
      switch e.op
      case RdCur:
        b.kind := Done;
        if e.hold = HoldNone then
          b.data := e.data;
        endif;
      case RdOwn:
        b.kind := Grant;
        b.way := e.way;
        if e.hold = HoldNew then
          b.data := e.data;
        endif;
      case WrPosted:
        b.kind := Commit;
        b.way := e.way;
        if e.hold = HoldNew then
          b.data := e.data;
        endif;
      endswitch;
    endif;
    push_beat(b);
    pop_main(i);

    -- deferred snoop: the line is recalled once the posted write has committed
    if e.snoop then
      if dir_hit(e.line) & recall_count < RECALL_ENTRIES then
        snoop_recall(e.line);
      else
        push_response(RspRetry, e.line);
      endif;
    endif;
  end;
endruleset;

-- block: snoop decision
rule "snoop"
  snoop_count > 0
==>
var l: Line; done: boolean;
begin
  l := snoop_buffer[0];
  for i := 0 to SNOOP_BUFFERS - 1 do
    if i + 1 < SNOOP_BUFFERS then
      snoop_buffer[i] := snoop_buffer[i + 1];
    endif;
  end;
  undefine snoop_buffer[SNOOP_BUFFERS - 1];
  snoop_count := snoop_count - 1;

  if recall_match(l) then
    for i: RecallIndex do
      if i < recall_count then
        if recall[i].line = l then
          if recall[i].snoop then
            push_response(RspRetry, l);
          else
            recall[i].snoop := true;
          endif;
        endif;
      endif;
    end;
    return;
  endif;

  if writeback_match(l) then
    push_response(RspWbPend, l);
    return;
  endif;

  if exists i: MainIndex do
       i < main_count & !main[i].writeback & main[i].line = l & main[i].state != Ready
       & (main[i].op = RdOwn | main[i].op = WrPosted)
     endexists then
    push_response(RspConflict, l);
    return;
  endif;

  if dir_hit(l) then
    -- granted but not yet delivered: take the way back and retry the request
    done := false;
    for i: MainIndex do
      if i < main_count & !done then
        if !main[i].writeback & main[i].line = l & main[i].hold = HoldNew then
          assert main[i].state = Ready "snoop hit on an allocation still at the home";
          dir[main[i].way].valid := false;
          undefine dir[main[i].way].line;
          main[i].hold := HoldNone;
          undefine main[i].way;
          retry_from(i);
          push_response(RspI, l);
          done := true;
        endif;
      endif;
    end;
    if done then
      return;
    endif;

    if SNOOP_DEFER then
      for i: MainIndex do
        if i < main_count & !done then
          if !main[i].writeback & main[i].line = l & main[i].hold = HoldOld
             & main[i].op = WrPosted & !main[i].retry then
            done := true;
            if main[i].snoop then
              push_response(RspRetry, l);
            else
              main[i].snoop := true;
            endif;
          endif;
        endif;
      end;
      if done then
        return;
      endif;
    endif;

    if recall_count < RECALL_ENTRIES then
      snoop_recall(l);
    else
      push_response(RspRetry, l);
    endif;
    return;
  endif;

  push_response(RspI, l);
end;

-- home: block requests and writebacks, each line on its own
ruleset l: Line do
  rule "home takes block request"
    home_req[l].valid & busy[l] = Idle & !home_reply[l].valid
  ==>
  begin
    if owner[l] = Other then
      busy[l] := SnoopOther;
    else
      home_serve(l);
    endif;
  end;

  rule "home takes writeback"
    home_wb[l].valid
  ==>
  begin
    assert owner[l] = Block "writeback of a line the block does not own";
    owner[l] := Nobody;
    if home_wb[l].op = WbMod then
      memory[l] := home_wb[l].data;
    endif;
    home_wb[l].valid := false;
    undefine home_wb[l].op;
    undefine home_wb[l].data;
    home_ack[l] := true;
  end;

  rule "other agent answers home"
    busy[l] = SnoopOther & !(SNOOP_DEFER & other_write[l]) & !(OTHER_WAITS & other_req.valid)
  ==>
  begin
    owner[l] := Nobody;
    memory[l] := true;
    other_write[l] := false;
    home_serve(l);
  end;

  rule "other agent requests"
    !other_req.valid & owner[l] != Other
  ==>
  begin
    other_req.valid := true;
    other_req.line := l;
  end;

  -- without deferral the write changes nothing that a check reads, so it is left out
  rule "other agent posts write behind its request"
    SNOOP_DEFER & owner[l] = Other & other_req.valid & !other_write[l]
  ==>
  begin
    other_write[l] := true;
  end;

  rule "other agent evicts"
    owner[l] = Other & !other_write[l] & busy[l] = Idle
  ==>
  begin
    owner[l] := Nobody;
    memory[l] := true;
  end;

  rule "home snoops block"
    other_req.valid & other_req.line = l & busy[l] = Idle & snoop_count < SNOOP_BUFFERS
  ==>
  begin
    assert owner[l] != Other "other agent requests a line it owns";
    send_snoop(l);
  end;

  rule "home grants other without snoop"
    other_req.valid & other_req.line = l & busy[l] = Idle & owner[l] = Nobody
  ==>
  begin
    grant_other(l);
  end;

  rule "home snoops block again"
    busy[l] = SnoopAgain & snoop_count < SNOOP_BUFFERS
  ==>
  begin
    send_snoop(l);
  end;

  rule "home writeback arrived"
    busy[l] = WaitWriteback & owner[l] != Block
  ==>
  begin
    owner[l] := Nobody;
    grant_other(l);
  end;
endruleset;

rule "home takes snoop response"
  rsp_count > 0
==>
var r: Response; l: Line;
begin
  r := rspq[0];
  for i := 0 to RSP_DEPTH - 1 do
    if i + 1 < RSP_DEPTH then
      rspq[i] := rspq[i + 1];
    endif;
  end;
  undefine rspq[RSP_DEPTH - 1];
  rsp_count := rsp_count - 1;
  l := r.line;
  assert busy[l] = SnoopBlock "snoop response with no snoop outstanding";

  switch r.kind
  case RspI:
    -- a grant given up before delivery leaves memory current
    owner[l] := Nobody;
    grant_other(l);
  case RspIWb, RspIRel, RspWbPend:
    busy[l] := WaitWriteback;
  case RspConflict:
    if owner[l] = Block then
      busy[l] := SnoopAgain;
    else
      grant_other(l);
    endif;
  case RspRetry:
    busy[l] := SnoopAgain;
  endswitch;
end;

-- ownership
function writeback_on_way(l: Line): boolean;
begin
  return (exists i: 0..IOS_WB_DEPTH-1 do i < ios_wb_count & ios_wb[i].line = l endexists)
    | (exists i: 0..WBQ_DEPTH-1 do i < wbq_count & wbq[i].line = l endexists);
end;

invariant "single owner"
  forall l: Line do !(ios_holds(l) & owner[l] = Other) endforall;

invariant "home sees the block as owner"
  forall l: Line do ios_holds(l) -> owner[l] = Block endforall;

invariant "one location per line"
  forall w: Way do forall x: Way do
    (w != x & held[w].valid & held[x].valid) -> held[w].line != held[x].line
  endforall endforall;

invariant "no way owned by nobody"
  forall w: Way do
    dir[w].valid ->
      ((held[w].valid & held[w].line = dir[w].line)
       | (exists i: MainIndex do
            i < main_count & !main[i].writeback & main[i].hold = HoldNew
            & main[i].way = w & main[i].line = dir[w].line
          endexists)
       | (exists i: 0..CMP_DEPTH-1 do
            i < cmp_count & (cmpq[i].kind = Grant | cmpq[i].kind = Commit | cmpq[i].kind = RetryGranted)
            & cmpq[i].way = w & cmpq[i].line = dir[w].line
          endexists)
       | writeback_on_way(dir[w].line))
  endforall;

invariant "every held line is tracked"
  forall w: Way do
    held[w].valid ->
      ((dir[w].valid & dir[w].line = held[w].line)
       | (exists i: RecallIndex do i < recall_count & recall[i].line = held[w].line & recall[i].way = w endexists))
  endforall;

-- progress

liveness "block drains" quiet();
