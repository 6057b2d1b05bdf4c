-- ============================================================================
-- bru_messages.m  Recovery protocol of one bank, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  IDS             : 3;      -- order IDs, all in one set of one bank
  WAYS            : 2;
  SLOTS           : 3;      -- pending store slots
  MAXSEQ          : 4;      -- last sequence the exchange sends
  MAXSHARES       : 2;
  QDEPTH          : 2;      -- messages between exchange and spine
  FDEPTH          : 2;      -- request FIFO, spine to bank
  SNAPSHOTS       : 2;
  FAULTS          : 1;      -- lost or doubled messages, joins, stray records

  -- A join or a restart takes R from the expected sequence. False gives the
  -- first message accepted after CLEAR, which a START can overtake.
  R_AT_CLEAR      : true;

  -- The exchange adds an order ID again after its removal, and a replace may
  -- keep its ID.
  REUSE           : true;

  -- An ADD outside NORMAL parks behind a chain that holds an operation.
  PARK_ADD        : true;

  -- An ADD that hits its own TOMB is inserted into that way, whatever its
  -- seq. False makes the hit a DUPLICATE error.
  ADD_TAKES_TOMB  : true;

  -- An ADD at or below S that misses is covered, because its snapshot record
  -- inserts the order or S shows it removed. One switch for a live ADD while
  -- records may arrive, one for a replayed ADD and one for a live ADD after
  -- END. False inserts it, into a way that a record or another add needs.
  COVER_ADD_LOADING : true;
  COVER_ADD_WALK    : true;
  COVER_ADD_LATE    : true;

  -- A LIVE order removed at or below S leaves a TOMB in REPLAY and NORMAL
  -- too, where its record may have been dropped on it, so that a later ADD
  -- of the order at or below S finds its way. False frees the way.
  TOMB_BELOW_S    : true;

  -- A snapshot ORDER in LOADING takes no marked TOMB of another order, whose
  -- own record was dropped on its LIVE entry. False lets it take any TOMB
  -- removed at or below S.
  ORDER_SKIPS_TOMB : true;

  -- A mark is left only by a record dropped on a LIVE entry, so a record may
  -- take an unmarked TOMB removed after START. False marks every TOMB
  -- removed after START.
  RECORD_TAKES_UNMARKED_TOMB : true;

  -- A snapshot ORDER that hits its order's TOMB removed at or below S takes
  -- that way. False drops it.
  ORDER_TAKES_TOMB : true;

  -- An ADD that takes its own order's marked TOMB keeps the mark, so the
  -- entry is SEEN (acts as LIVE) and its next removal leaves a marked TOMB.
  -- False writes an unmarked LIVE entry.
  ADD_KEEPS_MARK  : true;

  -- An execute, cancel or delete at or below S parks behind a chain that
  -- holds an operation whatever it hits. False parks it only on a LIVE hit.
  PARK_COVERED    : true;

type
  OrderId    : 0..IDS-1;
  WayIndex   : 0..WAYS;          -- WAYS means none
  Seq        : 0..MAXSEQ+1;
  Rank       : 0..2*MAXSEQ+3;    -- twice the seq, plus one for an add half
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
                 price  : Seq;
               end;

  OpType     : enum { OP_CLEAR, OP_START, OP_ORDER, OP_END,
                      OP_ADD, OP_EXECUTE, OP_CANCEL, OP_DELETE };
  Request    : record
                 kind   : OpType;
                 seq    : Seq;
                 half   : boolean;       -- add half of a replace
                 id     : OrderId;
                 shares : Shares;
                 price  : Seq;
               end;

  SpineState : enum { SP_NORMAL, SP_CLEARWAIT, SP_RECOVERING, SP_LOADING, SP_REPLAY };
  BankState  : enum { B_NORMAL, B_CLEARING, B_RECOVERING, B_LOADING, B_REPLAY };
  EntryState : enum { E_FREE, E_LIVE, E_SNAP, E_TOMB };

  Entry      : record
                 state   : EntryState;
                 tag     : OrderId;
                 shares  : Shares;
                 price   : Seq;
                 removed : Seq;
                 late    : boolean;      -- TOMB removed after START
                 marked  : boolean;      -- order's record dropped on this way
                 retaken : boolean;      -- SEEN entry over its own marked TOMB
                 covered : boolean;      -- LIVE put in by an ADD at or below S
               end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- exchange and true book
  exSeq      : Seq;
  exBook     : array [OrderId] of Shares;
  exPrice    : array [OrderId] of Seq;
  exUsed     : array [OrderId] of boolean;
  queue      : array [0..QDEPTH-1] of Message;
  qLen       : QCount;
  truth      : array [OrderId] of Shares;
  truthPrice : array [OrderId] of Seq;
  truthSeq   : Seq;

  -- recovery engine
  rec        : SnapRecord;
  engActive  : boolean;
  engSeq     : Seq;
  engBook    : array [OrderId] of Shares;
  engPrice   : array [OrderId] of Seq;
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
  snapHeld   : array [OrderId] of boolean;   -- orders in the book at S
  incomplete : boolean;
  lossy      : boolean;            -- an operation or insert was dropped with an error

  -- checker
  lastEvent  : array [OrderId] of Rank;

-- ----------------------------------------------------------------------------
-- Exchange queue and true book
-- ----------------------------------------------------------------------------

-- An order's price is the sequence of the message that added it, so each use
-- of a reused ID has its own price.
procedure ApplyTruth(m: Message);
begin
  switch m.kind
  case M_ADD:
    truth[m.id] := m.shares;
    truthPrice[m.id] := m.seq;
  case M_EXECUTE, M_CANCEL:
    truth[m.id] := truth[m.id] - m.shares;
  case M_DELETE:
    truth[m.id] := 0;
  case M_REPLACE:
    truth[m.id] := 0;
    truth[m.newid] := m.shares;
    truthPrice[m.newid] := m.seq;
  endswitch;
  if truth[m.id] = 0 then
    undefine truthPrice[m.id];
  endif;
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

procedure Push(op: Request);
begin
  assert fLen < FDEPTH "request FIFO overflow";
  fifo[fLen] := op;
  fLen := fLen + 1;
end;

procedure PushMarker(kind: OpType; seq: Seq; useSeq: boolean);
var
  op : Request;
begin
  undefine op;
  op.kind := kind;
  if useSeq then
    op.seq := seq;
  endif;
  Push(op);
end;

procedure PushOperation(kind: OpType; seq: Seq; half: boolean; id: OrderId;
                        shares: Shares; useShares: boolean);
var
  op : Request;
begin
  undefine op;
  op.kind := kind;
  op.seq := seq;
  op.id := id;
  if useShares then
    op.shares := shares;
  endif;
  if kind = OP_ADD then
    op.half := half;
    op.price := seq;
  endif;
  Push(op);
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
      rec.price := engPrice[engNext];
      undefine rec.seq;
    endif;
    engNext := engNext + 1;
  endwhile;
  if !found then
    rec.kind := R_END;
    rec.seq := engSeq;
    undefine rec.id;
    undefine rec.shares;
    undefine rec.price;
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
      undefine engPrice;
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

function BookMatches(): boolean;
var
  w : WayIndex;
begin
  for id: OrderId do
    w := FindWay(id);
    if w = WAYS then
      if truth[id] != 0 then
        return false;
      endif;
    elsif table[w].state = E_TOMB then
      if truth[id] != 0 then
        return false;
      endif;
    elsif table[w].shares != truth[id] then
      return false;
    elsif table[w].price != truthPrice[id] then
      return false;
    endif;
  endfor;
  return true;
end;

function OneWayPerOrder(): boolean;
begin
  for v := 0 to WAYS-2 do
    for w := v+1 to WAYS-1 do
      if table[v].state != E_FREE & table[w].state != E_FREE then
        if table[v].tag = table[w].tag then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

-- The add half of a replace follows its delete half, which has the same seq.
function OpRank(op: Request): Rank;
begin
  if op.kind = OP_ADD then
    if op.half then
      return 2 * op.seq + 1;
    endif;
  endif;
  return 2 * op.seq;
end;

procedure Event(id: OrderId; rank: Rank);
begin
  if !isundefined(lastEvent[id]) then
    if rank <= lastEvent[id] then
      error "events of one order leave out of arrival order";
    endif;
  endif;
  lastEvent[id] := rank;
end;

-- The exchange in this model is correct, so orphan and duplicate errors can
-- only follow a book that was already known to be wrong.
procedure ErrorEvent(id: OrderId; rank: Rank);
begin
  if !incomplete & !lossy then
    error "orphan or duplicate error in an episode not flagged";
  endif;
  lossy := true;
  Event(id, rank);
end;

procedure FreeEntry(w: WayIndex);
begin
  undefine table[w];
  table[w].state := E_FREE;
end;

procedure WriteEntry(w: WayIndex; state: EntryState; id: OrderId; shares: Shares;
                     price: Seq);
begin
  undefine table[w];
  table[w].state := state;
  table[w].tag := id;
  table[w].shares := shares;
  table[w].price := price;
end;

-- An insert refused for a full set should never be due to an ADD that S
-- covers, either refused itself or holding a way, when the snapshot does not
-- hold its order.
procedure CheckRefusal(id: OrderId; below: boolean);
begin
  if below & !snapHeld[id] then
    error "ADD that S covers refused for a full set";
  endif;
  for v := 0 to WAYS-1 do
    if table[v].state = E_LIVE then
      if !isundefined(table[v].covered) then
        if !snapHeld[table[v].tag] then
          error "insert refused while an ADD that S covers holds a way";
        endif;
      endif;
    endif;
  endfor;
end;

-- A record is refused for a full set only when the ways run short. With
-- every message up to S applied and none above, the set holds orders of the
-- book at S and TOMBs, so a book at S that fits the set leaves a way for each
-- record. A gap moves E past a lost message and starts a CLEAR, so the check
-- is made only while the spine is in LOADING or REPLAY.
procedure CheckRecordRefusal();
var
  held : 0..IDS;
begin
  if (spine != SP_LOADING & spine != SP_REPLAY) | expected != sSeq + 1 | cLen > 0 then
    return;
  endif;
  for i := 0 to FDEPTH-1 do
    if i < fLen then
      switch fifo[i].kind
      case OP_ADD, OP_EXECUTE, OP_CANCEL, OP_DELETE:
        return;
      endswitch;
    endif;
  endfor;
  held := 0;
  for id: OrderId do
    if snapHeld[id] then
      held := held + 1;
    endif;
  endfor;
  if held <= WAYS then
    error "snapshot ORDER refused for a set that the book at S fits";
  endif;
  cover "snapshot ORDER refused with every message up to S applied" true;
end;

function Marked(w: WayIndex): boolean;
begin
  return !isundefined(table[w].marked);
end;

-- A TOMB keeps out a record that may still arrive, and after a removal at
-- or below S it also holds the way for a later ADD of the order at or below
-- S, whose record may have been dropped on the LIVE entry. Any other LIVE
-- order removed in REPLAY or NORMAL leaves its way FREE. The TOMB keeps the
-- mark of its LIVE entry.
procedure RemoveEntry(w: WayIndex; seq: Seq);
begin
  if table[w].state = E_LIVE
     & ((bank != B_NORMAL & bank != B_REPLAY) | (TOMB_BELOW_S & sValid & seq <= sSeq)) then
    cover "LIVE entry removed at or below S leaves a TOMB after END"
      bank = B_NORMAL | bank = B_REPLAY;
    cover "marked LIVE entry leaves a marked TOMB" Marked(w);
    cover "SEEN entry that took its own marked TOMB leaves a marked TOMB at or below S"
      Marked(w) & !isundefined(table[w].retaken) & sValid & seq <= sSeq;
    table[w].state := E_TOMB;
    table[w].removed := seq;
    table[w].late := sValid;
    if !RECORD_TAKES_UNMARKED_TOMB & sValid then
      table[w].marked := true;
    endif;
    undefine table[w].shares;
    undefine table[w].price;
    undefine table[w].covered;
    cover "LIVE entry becomes TOMB" true;
  else
    cover "LIVE entry freed in REPLAY" table[w].state = E_LIVE & bank = B_REPLAY;
    FreeEntry(w);
  endif;
end;

-- An insert behind a parked operation of its set has overtaken it, so a
-- refusal there could have been avoided by the removal parked ahead.
procedure Insert(id: OrderId; shares: Shares; price: Seq; state: EntryState;
                 rank: Rank; behind: boolean; below: boolean);
var
  w       : WayIndex;
  low     : WayIndex;
  skipped : boolean;
  again   : boolean;
begin
  w := WAYS;
  low := WAYS;
  skipped := false;
  again := false;
  for i := 0 to WAYS-1 do
    if w = WAYS & table[i].state = E_FREE then
      w := i;
    endif;
  endfor;

  -- no FREE way, lowest TOMB that the insert may take. In LOADING a record
  -- passes over a marked TOMB.
  if w = WAYS then
    for i := 0 to WAYS-1 do
      if table[i].state = E_TOMB then
        if bank = B_LOADING & state = E_SNAP & ORDER_SKIPS_TOMB & Marked(i) then
          skipped := true;
          if !isundefined(table[i].retaken) then
            again := true;
          endif;
        elsif low = WAYS then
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
          cover "snapshot ORDER takes an unmarked TOMB removed after START"
            state = E_SNAP & table[low].late;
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
    cover "snapshot ORDER refused beside a marked TOMB" skipped;
    cover "snapshot ORDER refused beside a TOMB that kept its mark through a reuse" again;
    if behind then
      error "ADD refused for a full set while an earlier operation of its set is parked";
    endif;
    if sValid then
      CheckRefusal(id, below);
    endif;
    if state = E_SNAP then
      CheckRecordRefusal();
    endif;
    lossy := true;
    if bank != B_NORMAL then
      incomplete := true;
    endif;
    return;
  endif;

  WriteEntry(w, state, id, shares, price);
  if below then
    table[w].covered := true;
  endif;
  Event(id, rank);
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
      cover "marked LIVE entry keeps its mark through an execute or cancel" Marked(w);
      table[w].shares := table[w].shares - op.shares;
    endif;
  endif;
  Event(id, OpRank(op));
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

-- ADD rules after parking, for a live ADD and a replayed one alike
procedure AddRules(op: Request; behind: boolean; walked: boolean);
var
  w      : WayIndex;
  below  : boolean;
  covers : boolean;
  seen   : boolean;
begin
  w := FindWay(op.id);
  below := sValid & op.seq <= sSeq;
  if walked then
    covers := COVER_ADD_WALK;
  elsif bank = B_LOADING then
    covers := COVER_ADD_LOADING;
  else
    covers := COVER_ADD_LATE;
  endif;
  if w = WAYS then
    if below & covers then
      cover "add at or below S covered on a miss in LOADING" bank = B_LOADING;
      cover "replayed add at or below S covered on a miss" walked;
      cover "add at or below S covered on a miss after END" !walked & bank != B_LOADING;
      return;
    endif;
    Insert(op.id, op.shares, op.price, E_LIVE, OpRank(op), behind, below);
    return;
  endif;

  switch table[w].state
  case E_SNAP:
    if below then
      cover "add covered by S, SNAP hit" true;
    else
      ErrorEvent(op.id, OpRank(op));
    endif;
  case E_TOMB:
    if ADD_TAKES_TOMB then
      cover "ADD takes its own TOMB" true;
      cover "ADD takes its own TOMB in LOADING" bank = B_LOADING;
      cover "ADD at or below S takes its own TOMB" below;
      cover "ADD at or below S takes its own TOMB removed after START" below & table[w].late;
      cover "ADD at or below S takes its own marked TOMB" below & Marked(w);
      seen := Marked(w) & ADD_KEEPS_MARK;
      WriteEntry(w, E_LIVE, op.id, op.shares, op.price);
      if seen then
        table[w].marked := true;
        table[w].retaken := true;
      endif;
      Event(op.id, OpRank(op));
    else
      ErrorEvent(op.id, OpRank(op));
    endif;
  else
    ErrorEvent(op.id, OpRank(op));
  endswitch;
end;

procedure BankAdd(op: Request);
begin
  if bank != B_NORMAL & cLen > 0 then
    if PARK_ADD then
      cover "ADD parks behind its chain" true;
      cover "ADD at or below S parks behind its chain" sValid & op.seq <= sSeq;
      Park(op);
      return;
    endif;
    AddRules(op, true, false);
  else
    AddRules(op, false, false);
  endif;
end;

procedure BankOther(op: Request);
var
  w    : WayIndex;
  live : boolean;
begin
  w := FindWay(op.id);
  live := false;
  if w != WAYS then
    live := table[w].state = E_LIVE;
  endif;
  if sValid & op.seq <= sSeq then
    if cLen > 0 & (live | PARK_COVERED) then
      cover "operation at or below S parks behind its chain on a miss" w = WAYS;
      Park(op);
      return;
    endif;
    if live then
      Apply(w, op);
      return;
    endif;
    cover "operation covered by S" true;
    if bank = B_NORMAL then
      cover "late operation covered in NORMAL" true;
    endif;
  elsif bank = B_NORMAL then
    if w = WAYS then
      ErrorEvent(op.id, OpRank(op));
    elsif table[w].state = E_TOMB then
      ErrorEvent(op.id, OpRank(op));
    else
      Apply(w, op);
    endif;
  else
    if w = WAYS then
      Park(op);
    elsif table[w].state = E_TOMB | cLen > 0 then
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
    Insert(op.id, op.shares, op.price, E_SNAP, 2 * sSeq + 1, false, false);
  else
    -- A snapshot holds one record per order and CLEAR frees every way, so a
    -- record never meets a way that its own order's record marked. With
    -- RECORD_TAKES_UNMARKED_TOMB false a removal marks its TOMB as well.
    if Marked(w) & RECORD_TAKES_UNMARKED_TOMB then
      error "snapshot ORDER hits a way that its order's record marked";
    endif;
    switch table[w].state
    case E_LIVE:
      cover "snapshot ORDER dropped on LIVE" true;
      table[w].marked := true;
    case E_TOMB:
      -- The snapshot already holds a removal at or below S, so the record is
      -- a later use of the ID.
      if ORDER_TAKES_TOMB & table[w].removed <= sSeq then
        cover "snapshot ORDER takes its order's TOMB" true;
        WriteEntry(w, E_SNAP, op.id, op.shares, op.price);
        Event(op.id, 2 * sSeq + 1);
      else
        cover "snapshot ORDER dropped on TOMB" true;
      endif;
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
    undefine snapHeld;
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

function SetHasFreeWay(): boolean;
begin
  for w := 0 to WAYS-1 do
    if table[w].state = E_FREE then
      return true;
    endif;
  endfor;
  return false;
end;

function ChainHoldsAdd(): boolean;
begin
  for i := 1 to SLOTS-1 do
    if i < cLen then
      if chain[i].kind = OP_ADD then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure Walk();
var
  op : Request;
  w  : WayIndex;
begin
  cover "removal replayed in a full set with an ADD parked behind it"
    (chain[0].kind = OP_DELETE | chain[0].kind = OP_CANCEL)
    & !SetHasFreeWay() & ChainHoldsAdd();

  op := chain[0];
  for i := 0 to SLOTS-2 do
    chain[i] := chain[i+1];
  endfor;
  undefine chain[SLOTS-1];
  cLen := cLen - 1;

  if op.kind = OP_ADD then
    cover "parked ADD replayed" true;
    AddRules(op, false, true);
    return;
  endif;

  w := FindWay(op.id);
  if w = WAYS then
    if op.seq <= sSeq then
      cover "parked operation covered, miss" true;
    else
      ErrorEvent(op.id, OpRank(op));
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
        ErrorEvent(op.id, OpRank(op));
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
  PushMarker(OP_CLEAR, 0, false);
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
    PushOperation(OP_ADD, m.seq, false, m.id, m.shares, true);
  case M_EXECUTE:
    PushOperation(OP_EXECUTE, m.seq, false, m.id, m.shares, true);
  case M_CANCEL:
    PushOperation(OP_CANCEL, m.seq, false, m.id, m.shares, true);
  case M_DELETE:
    PushOperation(OP_DELETE, m.seq, false, m.id, 0, false);
  case M_REPLACE:
    PushOperation(OP_DELETE, m.seq, false, m.id, 0, false);
    PushOperation(OP_ADD, m.seq, true, m.newid, m.shares, true);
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
      for id: OrderId do
        snapHeld[id] := engBook[id] > 0;
      endfor;
      PushMarker(OP_START, rec.seq, true);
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
var
  op : Request;
begin
  switch rec.kind
  case R_START:
    SpineStart();

  case R_ORDER:
    if spine = SP_LOADING & !skipping then
      undefine op;
      op.kind := OP_ORDER;
      op.id := rec.id;
      op.shares := rec.shares;
      op.price := rec.price;
      Push(op);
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
      PushMarker(OP_END, 0, false);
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
  undefine exPrice;
  undefine truthPrice;
  undefine queue;
  undefine rec;
  undefine fifo;
  undefine chain;
  undefine table;
  undefine lastEvent;
  undefine engSeq;
  undefine engBook;
  undefine engPrice;
  undefine engNext;
  undefine sSeq;
  undefine snapHeld;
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
    exSeq < MAXSEQ & qLen < QDEPTH & exBook[id] = 0 & (REUSE | !exUsed[id])
  ==>
  begin
    PushQueue(M_ADD, id, 0, MAXSHARES);
    exBook[id] := MAXSHARES;
    exPrice[id] := exSeq;
    if !REUSE then
      exUsed[id] := true;
    endif;
  end;
end;

ruleset id: OrderId do
  rule "exchange execute"
    exSeq < MAXSEQ & qLen < QDEPTH & exBook[id] > 0
  ==>
  begin
    PushQueue(M_EXECUTE, id, 0, 1);
    exBook[id] := exBook[id] - 1;
    if exBook[id] = 0 then
      undefine exPrice[id];
    endif;
  end;

  rule "exchange cancel"
    exSeq < MAXSEQ & qLen < QDEPTH & exBook[id] > 0
  ==>
  begin
    PushQueue(M_CANCEL, id, 0, exBook[id]);
    exBook[id] := 0;
    undefine exPrice[id];
  end;

  rule "exchange delete"
    exSeq < MAXSEQ & qLen < QDEPTH & exBook[id] > 0
  ==>
  begin
    PushQueue(M_DELETE, id, 0, 0);
    exBook[id] := 0;
    undefine exPrice[id];
  end;
end;

-- The new order of a replace rests with one share.
ruleset id: OrderId; newid: OrderId do
  rule "exchange replace"
    exSeq < MAXSEQ & qLen < QDEPTH & exBook[id] > 0
    & ((newid = id & REUSE)
       | (newid != id & exBook[newid] = 0 & (REUSE | !exUsed[newid])))
  ==>
  begin
    PushQueue(M_REPLACE, id, newid, 1);
    exBook[id] := 0;
    undefine exPrice[id];
    exBook[newid] := 1;
    exPrice[newid] := exSeq;
    if !REUSE then
      exUsed[newid] := true;
    endif;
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
    if exBook[id] > 0 then
      engPrice[id] := exPrice[id];
    endif;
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

invariant "no order holds two ways"
  OneWayPerOrder();

cover "book compared after a recovered episode"
  spine = SP_NORMAL & bank = B_NORMAL & fLen = 0 & !incomplete & !lossy
  & hasExp & truthSeq + 1 = expected & sValid & expected > sSeq;

liveness "REPLAY ends"
  bank != B_REPLAY;

liveness "CLEAR stall ends"
  spine != SP_CLEARWAIT;
