-- ============================================================================
-- bru_messages.m  Recovery protocol of one bank, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  IDS        : 3;       -- order IDs, all in one set of one bank
  WAYS       : 2;
  SLOTS      : 2;       -- pending store slots
  MAXSEQ     : 4;       -- last sequence the exchange sends
  MAXSHARES  : 2;
  QDEPTH     : 2;       -- messages between exchange and spine
  FDEPTH     : 2;       -- request FIFO, spine to bank
  SNAPSHOTS  : 2;
  FAULTS     : 1;       -- lost or doubled messages, joins, stray records

  -- A join or a restart takes R from the expected sequence. False gives the
  -- first message accepted after CLEAR, which a START can overtake.
  R_AT_CLEAR : true;

type
  OrderId    : 0..IDS-1;
  WayIndex   : 0..WAYS;          -- WAYS means none
  Seq        : 0..MAXSEQ+1;
  Shares     : 0..MAXSHARES;
  QCount     : 0..QDEPTH;
  FCount     : 0..FDEPTH;
  SCount     : 0..SLOTS;

  MsgType    : enum { M_ADD, M_EXECUTE, M_CANCEL, M_DELETE, M_REPLACE };
  Message    : record
                 kind   : MsgType;
                 seq    : Seq;
                 id     : OrderId;
                 newid  : OrderId;
                 shares : Shares;
               end;

  RecType    : enum { R_START, R_ORDER, R_END };
  SnapRecord : record
                 valid  : boolean;
                 kind   : RecType;
                 seq    : Seq;
                 id     : OrderId;
                 shares : Shares;
               end;

  OpType     : enum { OP_CLEAR, OP_START, OP_ORDER, OP_END,
                      OP_ADD, OP_EXECUTE, OP_CANCEL, OP_DELETE };
  Request    : record
                 kind   : OpType;
                 seq    : Seq;
                 id     : OrderId;
                 shares : Shares;
               end;

  SpineState : enum { SP_NORMAL, SP_CLEARWAIT, SP_RECOVERING, SP_LOADING, SP_REPLAY };
  BankState  : enum { B_NORMAL, B_CLEARING, B_RECOVERING, B_LOADING, B_REPLAY };
  EntryState : enum { E_FREE, E_LIVE, E_SNAP, E_TOMB };

  Entry      : record
                 state   : EntryState;
                 tag     : OrderId;
                 shares  : Shares;
                 removed : Seq;
               end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- exchange and true book
  exSeq      : Seq;
  exBook     : array [OrderId] of Shares;
  exUsed     : array [OrderId] of boolean;
  queue      : array [0..QDEPTH-1] of Message;
  qLen       : QCount;
  truth      : array [OrderId] of Shares;
  truthSeq   : Seq;

  -- recovery engine
  rec        : SnapRecord;
  engActive  : boolean;
  engSeq     : Seq;
  engBook    : array [OrderId] of Shares;
  engNext    : 0..IDS;

  -- environment budgets
  snapLeft   : 0..SNAPSHOTS;
  faultLeft  : 0..FAULTS;

  -- spine framing
  spine      : SpineState;
  hasExp     : boolean;
  expected   : Seq;
  firstSeq   : Seq;                -- R
  skipping   : boolean;            -- stale snapshot dropped to its END

  -- request FIFO
  fifo       : array [0..FDEPTH-1] of Request;
  fLen       : FCount;

  -- bank
  bank       : BankState;
  table      : array [0..WAYS-1] of Entry;
  chain      : array [0..SLOTS-1] of Request;
  cLen       : SCount;
  sValid     : boolean;
  sSeq       : Seq;
  evictMax   : Seq;
  incomplete : boolean;
  lossy      : boolean;            -- an operation or insert was dropped with an error

  -- checker
  lastEvent  : array [OrderId] of Seq;

-- ----------------------------------------------------------------------------
-- Exchange queue and true book
-- ----------------------------------------------------------------------------

procedure ApplyTruth(m: Message);
begin
  switch m.kind
  case M_ADD:
    truth[m.id] := m.shares;
  case M_EXECUTE, M_CANCEL:
    truth[m.id] := truth[m.id] - m.shares;
  case M_DELETE:
    truth[m.id] := 0;
  case M_REPLACE:
    truth[m.id] := 0;
    truth[m.newid] := m.shares;
  endswitch;
  truthSeq := m.seq;
end;

procedure PopQueue();
begin
  if queue[0].seq > truthSeq then
    ApplyTruth(queue[0]);
  endif;
  for i := 0 to QDEPTH-2 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[QDEPTH-1];
  qLen := qLen - 1;
end;

procedure PushQueue(kind: MsgType; id: OrderId; newid: OrderId; shares: Shares);
begin
  exSeq := exSeq + 1;
  queue[qLen].kind := kind;
  queue[qLen].seq := exSeq;
  queue[qLen].id := id;
  if kind = M_REPLACE then
    queue[qLen].newid := newid;
  endif;
  if kind != M_DELETE then
    queue[qLen].shares := shares;
  endif;
  qLen := qLen + 1;
end;

-- ----------------------------------------------------------------------------
-- Request FIFO
-- ----------------------------------------------------------------------------

procedure Push(kind: OpType; seq: Seq; id: OrderId; shares: Shares; useSeq: boolean;
               useId: boolean; useShares: boolean);
begin
  assert fLen < FDEPTH "request FIFO overflow";
  fifo[fLen].kind := kind;
  if useSeq then
    fifo[fLen].seq := seq;
  endif;
  if useId then
    fifo[fLen].id := id;
  endif;
  if useShares then
    fifo[fLen].shares := shares;
  endif;
  fLen := fLen + 1;
end;

procedure PopFifo();
begin
  for i := 0 to FDEPTH-2 do
    fifo[i] := fifo[i+1];
  endfor;
  undefine fifo[FDEPTH-1];
  fLen := fLen - 1;
end;

-- ----------------------------------------------------------------------------
-- Snapshot stream
-- ----------------------------------------------------------------------------

procedure OfferNext();
var
  found : boolean;
begin
  found := false;
  while engNext < IDS & !found do
    if engBook[engNext] > 0 then
      found := true;
      rec.kind := R_ORDER;
      rec.id := engNext;
      rec.shares := engBook[engNext];
      undefine rec.seq;
    endif;
    engNext := engNext + 1;
  endwhile;
  if !found then
    rec.kind := R_END;
    rec.seq := engSeq;
    undefine rec.id;
    undefine rec.shares;
  endif;
end;

procedure ConsumeRecord();
begin
  if engActive & rec.kind != R_END then
    OfferNext();
  else
    undefine rec;
    rec.valid := false;
    if engActive then
      engActive := false;
      undefine engSeq;
      undefine engBook;
      undefine engNext;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Bank table
-- ----------------------------------------------------------------------------

function FindWay(id: OrderId): WayIndex;
begin
  for w := 0 to WAYS-1 do
    if table[w].state != E_FREE then
      if table[w].tag = id then
        return w;
      endif;
    endif;
  endfor;
  return WAYS;
end;

function BookShares(id: OrderId): Shares;
var
  w : WayIndex;
begin
  w := FindWay(id);
  if w = WAYS then
    return 0;
  endif;
  if table[w].state = E_LIVE | table[w].state = E_SNAP then
    return table[w].shares;
  endif;
  return 0;
end;

function BookMatches(): boolean;
begin
  for id: OrderId do
    if BookShares(id) != truth[id] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure Event(id: OrderId; seq: Seq);
begin
  if !isundefined(lastEvent[id]) then
    if seq <= lastEvent[id] then
      error "events of one order leave out of arrival order";
    endif;
  endif;
  lastEvent[id] := seq;
end;

-- The exchange in this model is correct, so orphan and duplicate errors can
-- only follow a book that was already known to be wrong.
procedure ErrorEvent(id: OrderId; seq: Seq);
begin
  if !incomplete & !lossy then
    error "orphan or duplicate error in an episode not flagged";
  endif;
  lossy := true;
  Event(id, seq);
end;

procedure FreeEntry(w: WayIndex);
begin
  undefine table[w];
  table[w].state := E_FREE;
end;

-- A TOMB is needed only while snapshot records may still arrive, so a LIVE
-- order removed in REPLAY leaves its way FREE.
procedure RemoveEntry(w: WayIndex; seq: Seq);
begin
  if table[w].state = E_LIVE & bank != B_NORMAL & bank != B_REPLAY then
    table[w].state := E_TOMB;
    table[w].removed := seq;
    undefine table[w].shares;
    cover "LIVE entry becomes TOMB" true;
  else
    cover "LIVE entry freed in REPLAY" table[w].state = E_LIVE & bank = B_REPLAY;
    FreeEntry(w);
  endif;
end;

procedure Insert(id: OrderId; shares: Shares; state: EntryState; seq: Seq);
var
  w    : WayIndex;
  low  : WayIndex;
begin
  w := WAYS;
  low := WAYS;
  for i := 0 to WAYS-1 do
    if w = WAYS & table[i].state = E_FREE then
      w := i;
    endif;
  endfor;

  -- no FREE way, lowest TOMB
  if w = WAYS then
    for i := 0 to WAYS-1 do
      if table[i].state = E_TOMB then
        if low = WAYS then
          low := i;
        elsif table[i].removed < table[low].removed then
          low := i;
        endif;
      endif;
    endfor;
    if low != WAYS then
      if bank = B_NORMAL then
        w := low;
        cover "TOMB reused in NORMAL" true;
      elsif bank = B_REPLAY then
        w := low;
        cover "TOMB above S reused in REPLAY" table[low].removed > sSeq;
      elsif sValid then
        if table[low].removed <= sSeq then
          w := low;
          cover "TOMB at or below S reused after START" true;
        endif;
      else
        if table[low].removed > evictMax then
          evictMax := table[low].removed;
        endif;
        w := low;
        cover "TOMB evicted before START" true;
      endif;
    endif;
  endif;

  if w = WAYS then
    cover "insert dropped, set full" true;
    lossy := true;
    if bank != B_NORMAL then
      incomplete := true;
    endif;
    return;
  endif;

  undefine table[w];
  table[w].state := state;
  table[w].tag := id;
  table[w].shares := shares;
  Event(id, seq);
end;

procedure Apply(w: WayIndex; op: Request);
var
  id : OrderId;
begin
  id := table[w].tag;
  if op.kind = OP_DELETE then
    RemoveEntry(w, op.seq);
  else
    if op.shares > table[w].shares then
      if !incomplete & !lossy then
        error "execute or cancel larger than the order in a sound book";
      endif;
      RemoveEntry(w, op.seq);
    elsif op.shares = table[w].shares then
      RemoveEntry(w, op.seq);
    else
      table[w].shares := table[w].shares - op.shares;
    endif;
  endif;
  Event(id, op.seq);
end;

procedure Park(op: Request);
begin
  if cLen = SLOTS then
    cover "pending store full" true;
    lossy := true;
    incomplete := true;
    return;
  endif;
  chain[cLen] := op;
  cLen := cLen + 1;
end;

-- ----------------------------------------------------------------------------
-- Bank rules
-- ----------------------------------------------------------------------------

procedure BankAdd(op: Request);
var
  w : WayIndex;
begin
  w := FindWay(op.id);
  if sValid & op.seq <= sSeq then
    if w = WAYS then
      cover "add covered by S, miss" true;
      return;
    endif;
    switch table[w].state
    case E_SNAP:
      cover "add covered by S, SNAP hit" true;
    case E_LIVE:
      ErrorEvent(op.id, op.seq);
    else
      error "add at or below S hits a TOMB";
    endswitch;
  else
    if w = WAYS then
      Insert(op.id, op.shares, E_LIVE, op.seq);
    else
      ErrorEvent(op.id, op.seq);
    endif;
  endif;
end;

procedure BankOther(op: Request);
var
  w : WayIndex;
begin
  w := FindWay(op.id);
  if sValid & op.seq <= sSeq then
    if w != WAYS then
      if table[w].state = E_LIVE then
        if cLen > 0 then
          Park(op);
        else
          Apply(w, op);
        endif;
        return;
      endif;
    endif;
    cover "operation covered by S" true;
    if bank = B_NORMAL then
      cover "late operation covered in NORMAL" true;
    endif;
  elsif bank = B_NORMAL then
    if w = WAYS then
      ErrorEvent(op.id, op.seq);
    elsif table[w].state = E_TOMB then
      error "operation above S on a TOMB in NORMAL";
    else
      Apply(w, op);
    endif;
  else
    if w != WAYS then
      if table[w].state = E_TOMB then
        error "operation outside NORMAL on a TOMB";
      endif;
    endif;
    if w = WAYS | cLen > 0 then
      Park(op);
    else
      Apply(w, op);
    endif;
  endif;
end;

procedure BankOrder(op: Request);
var
  w : WayIndex;
begin
  w := FindWay(op.id);
  if w = WAYS then
    Insert(op.id, op.shares, E_SNAP, sSeq);
  else
    switch table[w].state
    case E_LIVE:
      cover "snapshot ORDER dropped on LIVE" true;
    case E_TOMB:
      cover "snapshot ORDER dropped on TOMB" true;
    else
      error "snapshot ORDER hits a SNAP entry";
    endswitch;
  endif;
end;

procedure BankStep(op: Request);
begin
  switch op.kind
  case OP_CLEAR:
    for w := 0 to WAYS-1 do
      FreeEntry(w);
    endfor;
    undefine chain;
    cLen := 0;
    sValid := false;
    undefine sSeq;
    evictMax := 0;
    incomplete := false;
    lossy := false;
    undefine lastEvent;
    bank := B_CLEARING;

  case OP_START:
    if bank != B_RECOVERING then
      error "START outside RECOVERING";
    endif;
    sValid := true;
    sSeq := op.seq;
    if evictMax > sSeq then
      incomplete := true;
      cover "evicted TOMB above S flags the episode" true;
    endif;
    bank := B_LOADING;

  case OP_ORDER:
    if bank != B_LOADING then
      error "ORDER outside LOADING";
    endif;
    BankOrder(op);

  case OP_END:
    if bank != B_LOADING then
      error "END outside LOADING";
    endif;
    bank := B_REPLAY;

  case OP_ADD:
    BankAdd(op);

  case OP_EXECUTE, OP_CANCEL, OP_DELETE:
    BankOther(op);
  endswitch;
end;

procedure Walk();
var
  op : Request;
  w  : WayIndex;
begin
  op := chain[0];
  for i := 0 to SLOTS-2 do
    chain[i] := chain[i+1];
  endfor;
  undefine chain[SLOTS-1];
  cLen := cLen - 1;

  w := FindWay(op.id);
  if w = WAYS then
    if op.seq <= sSeq then
      cover "parked operation covered, miss" true;
    else
      ErrorEvent(op.id, op.seq);
    endif;
  else
    switch table[w].state
    case E_LIVE:
      Apply(w, op);
    case E_SNAP:
      if op.seq <= sSeq then
        cover "parked operation covered, SNAP hit" true;
      else
        Apply(w, op);
        cover "parked operation applied to SNAP" true;
      endif;
    case E_TOMB:
      if op.seq <= sSeq then
      else
        ErrorEvent(op.id, op.seq);
      endif;
    else
      error "FindWay returned a FREE way";
    endswitch;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Spine
-- ----------------------------------------------------------------------------

procedure BroadcastClear();
begin
  Push(OP_CLEAR, 0, 0, 0, false, false, false);
  spine := SP_CLEARWAIT;
end;

procedure Restart();
begin
  if hasExp & R_AT_CLEAR then
    firstSeq := expected;
  else
    undefine firstSeq;
  endif;
  BroadcastClear();
end;

procedure Accept(m: Message);
begin
  if isundefined(firstSeq) & spine = SP_RECOVERING then
    firstSeq := m.seq;
  endif;
  hasExp := true;
  expected := m.seq + 1;
  switch m.kind
  case M_ADD:
    Push(OP_ADD, m.seq, m.id, m.shares, true, true, true);
  case M_EXECUTE:
    Push(OP_EXECUTE, m.seq, m.id, m.shares, true, true, true);
  case M_CANCEL:
    Push(OP_CANCEL, m.seq, m.id, m.shares, true, true, true);
  case M_DELETE:
    Push(OP_DELETE, m.seq, m.id, 0, true, true, false);
  case M_REPLACE:
    Push(OP_DELETE, m.seq, m.id, 0, true, true, false);
    Push(OP_ADD, m.seq, m.newid, m.shares, true, true, true);
  endswitch;
  PopQueue();
end;

procedure SpineStart();
begin
  if spine = SP_LOADING | spine = SP_REPLAY then
    cover "START in LOADING or REPLAY restarts" true;
    skipping := false;
    Restart();
    return;
  endif;

  skipping := false;
  if spine = SP_RECOVERING & bank = B_RECOVERING then
    if !hasExp then
      hasExp := true;
      expected := rec.seq + 1;
      cover "START before any message" true;
    endif;
    if isundefined(firstSeq) then
      firstSeq := rec.seq + 1;
      cover "START before R is known" true;
    endif;
    if rec.seq + 1 >= firstSeq then
      Push(OP_START, rec.seq, 0, 0, true, false, false);
      spine := SP_LOADING;
      undefine firstSeq;
      if rec.seq >= expected then
        cover "snapshot ahead of the message stream" true;
      endif;
      ConsumeRecord();
      return;
    endif;
    cover "START with S below R minus 1 dropped" true;
  else
    assert spine != SP_CLEARWAIT "START taken during the CLEAR stall";
    if spine = SP_NORMAL then
      cover "snapshot in NORMAL dropped" true;
    endif;
  endif;
  skipping := true;
  ConsumeRecord();
end;

procedure SpineRecord();
begin
  switch rec.kind
  case R_START:
    SpineStart();

  case R_ORDER:
    if spine = SP_LOADING & !skipping then
      Push(OP_ORDER, 0, rec.id, rec.shares, false, true, true);
    elsif !skipping then
      if spine = SP_RECOVERING then
        cover "ORDER after CLEAR before START dropped" true;
      else
        cover "ORDER outside LOADING dropped" true;
      endif;
    endif;
    ConsumeRecord();

  case R_END:
    if spine = SP_LOADING & !skipping then
      Push(OP_END, 0, 0, 0, false, false, false);
      spine := SP_REPLAY;
    elsif skipping then
      skipping := false;
    else
      cover "END outside LOADING dropped" true;
    endif;
    ConsumeRecord();
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------------

procedure InitCommon();
begin
  undefine exBook;
  undefine queue;
  undefine rec;
  undefine fifo;
  undefine chain;
  undefine table;
  undefine lastEvent;
  undefine engSeq;
  undefine engBook;
  undefine engNext;
  undefine sSeq;
  undefine firstSeq;

  exSeq := 0;
  truthSeq := 0;
  for id: OrderId do
    exBook[id] := 0;
    exUsed[id] := false;
    truth[id] := 0;
  endfor;
  qLen := 0;

  rec.valid := false;
  engActive := false;
  snapLeft := SNAPSHOTS;
  faultLeft := FAULTS;

  skipping := false;
  fLen := 0;

  for w := 0 to WAYS-1 do
    table[w].state := E_FREE;
  endfor;
  cLen := 0;
  sValid := false;
  evictMax := 0;
  incomplete := false;
  lossy := false;
end;

-- reset followed by a join
startstate "after reset"
begin
  InitCommon();
  spine := SP_RECOVERING;
  bank := B_RECOVERING;
  hasExp := false;
  undefine expected;
end;

-- in step with the exchange from its first message
startstate "start of day"
begin
  InitCommon();
  spine := SP_NORMAL;
  bank := B_NORMAL;
  hasExp := true;
  expected := 1;
end;

-- ----------------------------------------------------------------------------
-- Exchange
-- ----------------------------------------------------------------------------

-- New orders rest with two shares, so that an execute can leave a part.
ruleset id: OrderId do
  rule "exchange add"
    exSeq < MAXSEQ & qLen < QDEPTH & !exUsed[id]
  ==>
  begin
    PushQueue(M_ADD, id, 0, MAXSHARES);
    exBook[id] := MAXSHARES;
    exUsed[id] := true;
  end;
end;

ruleset id: OrderId do
  rule "exchange execute"
    exSeq < MAXSEQ & qLen < QDEPTH & exBook[id] > 0
  ==>
  begin
    PushQueue(M_EXECUTE, id, 0, 1);
    exBook[id] := exBook[id] - 1;
  end;

  rule "exchange cancel"
    exSeq < MAXSEQ & qLen < QDEPTH & exBook[id] > 0
  ==>
  begin
    PushQueue(M_CANCEL, id, 0, exBook[id]);
    exBook[id] := 0;
  end;

  rule "exchange delete"
    exSeq < MAXSEQ & qLen < QDEPTH & exBook[id] > 0
  ==>
  begin
    PushQueue(M_DELETE, id, 0, 0);
    exBook[id] := 0;
  end;
end;

ruleset id: OrderId; newid: OrderId do
  rule "exchange replace"
    exSeq < MAXSEQ & qLen < QDEPTH & exBook[id] > 0 & !exUsed[newid]
  ==>
  begin
    PushQueue(M_REPLACE, id, newid, 1);
    exBook[id] := 0;
    exBook[newid] := 1;
    exUsed[newid] := true;
  end;
end;

rule "message sent twice"
  qLen > 0 & qLen < QDEPTH & faultLeft > 0
==>
begin
  faultLeft := faultLeft - 1;
  queue[qLen] := queue[qLen-1];
  qLen := qLen + 1;
end;

rule "message lost"
  qLen > 0 & faultLeft > 0
==>
begin
  faultLeft := faultLeft - 1;
  PopQueue();
end;

-- ----------------------------------------------------------------------------
-- Recovery engine
-- ----------------------------------------------------------------------------

-- A snapshot is taken at the exchange, ahead of every message still in
-- flight. A new one may start in the middle of another, which gives a second
-- START.
rule "snapshot taken"
  snapLeft > 0 & (!rec.valid | rec.kind != R_START)
==>
begin
  snapLeft := snapLeft - 1;
  engActive := true;
  engSeq := exSeq;
  for id: OrderId do
    engBook[id] := exBook[id];
  endfor;
  engNext := 0;
  undefine rec;
  rec.valid := true;
  rec.kind := R_START;
  rec.seq := engSeq;
end;

ruleset isEnd: boolean do
  rule "snapshot record outside a snapshot"
    faultLeft > 0 & !rec.valid & !engActive
  ==>
  begin
    faultLeft := faultLeft - 1;
    rec.valid := true;
    if isEnd then
      rec.kind := R_END;
      rec.seq := exSeq;
    else
      rec.kind := R_ORDER;
      rec.id := 0;
      rec.shares := 1;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Spine rules
-- ----------------------------------------------------------------------------

rule "spine takes a message"
  qLen > 0 & spine != SP_CLEARWAIT & fLen < FDEPTH
  & (queue[0].kind != M_REPLACE | fLen + 2 <= FDEPTH)
==>
begin
  if hasExp & queue[0].seq < expected then
    cover "message below expected dropped" true;
    PopQueue();
  elsif hasExp & queue[0].seq > expected then
    switch spine
    case SP_NORMAL:     cover "gap in NORMAL" true;
    case SP_RECOVERING: cover "gap in RECOVERING" true;
    case SP_LOADING:    cover "gap in LOADING" true;
    case SP_REPLAY:     cover "gap in REPLAY" true;
    endswitch;
    firstSeq := queue[0].seq;
    expected := queue[0].seq;
    BroadcastClear();
  else
    Accept(queue[0]);
  endif;
end;


rule "join command"
  faultLeft > 0 & spine != SP_CLEARWAIT & fLen < FDEPTH
==>
begin
  faultLeft := faultLeft - 1;
  Restart();
end;

rule "spine takes a snapshot record"
  rec.valid & spine != SP_CLEARWAIT & fLen < FDEPTH
==>
begin
  SpineRecord();
end;

rule "CLEAR stall ends"
  spine = SP_CLEARWAIT & fLen = 0 & bank = B_RECOVERING
==>
begin
  spine := SP_RECOVERING;
end;

rule "spine sees banks back in NORMAL"
  spine = SP_REPLAY & bank = B_NORMAL
==>
begin
  spine := SP_NORMAL;
end;

-- ----------------------------------------------------------------------------
-- Bank rules
-- ----------------------------------------------------------------------------

rule "bank takes a request"
  fLen > 0 & bank != B_CLEARING
==>
var
  op : Request;
begin
  op := fifo[0];
  PopFifo();
  BankStep(op);
end;

rule "CLEAR sweep ends"
  bank = B_CLEARING
==>
begin
  bank := B_RECOVERING;
end;

rule "walk replays a parked operation"
  bank = B_REPLAY & cLen > 0
==>
begin
  Walk();
end;

rule "all chains empty"
  bank = B_REPLAY & cLen = 0
==>
begin
  bank := B_NORMAL;
  cover "episode ends" true;
  if !incomplete & !lossy then
    cover "episode ends complete" true;
  endif;
end;

rule "quiescent"
  qLen = 0 & fLen = 0 & !rec.valid & bank != B_CLEARING & bank != B_REPLAY
  & spine != SP_CLEARWAIT & !(spine = SP_REPLAY & bank = B_NORMAL)
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "book equals the true book after a complete episode"
  (spine = SP_NORMAL & bank = B_NORMAL & fLen = 0 & !incomplete & !lossy
   & hasExp & truthSeq + 1 = expected & (!sValid | expected > sSeq))
  -> BookMatches();

invariant "chains are empty in NORMAL"
  bank = B_NORMAL -> cLen = 0;

cover "book compared after a recovered episode"
  spine = SP_NORMAL & bank = B_NORMAL & fLen = 0 & !incomplete & !lossy
  & hasExp & truthSeq + 1 = expected & sValid & expected > sSeq;

liveness "REPLAY ends"
  bank != B_REPLAY;

liveness "CLEAR stall ends"
  spine != SP_CLEARWAIT;
