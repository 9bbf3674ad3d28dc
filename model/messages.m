-- Hauerite-RRC message model
--
-- Rules chosen where the specification is silent:
-- The directory takes a rise of page_req as one request and ignores the
-- level until it has granted, because the level still looks high for a
-- round trip after a grant.
-- A page_link that arrives for a cancelled row puts the page into that row
-- as dead, to be freed only after cancel_drained.
-- The directory drops hdr and row_stored messages of a cancelled row. The
-- unit can report a row stored before the cancel reaches it.
-- cancel_drained carries no parity, so the unit reports drained rows in row
-- order and the directory frees cancelled rows of a producer oldest first.
-- A producer's last beat of a row waits until every beat of its previous row
-- has drained, whether that row is cancelled or not.
-- A message sent before a producer starts a row, or sent by the directory
-- before it has taken those, reaches its receiver before the last beat of
-- that row. Rows take at least 32 cycles and a round trip a few.

const
  PRODUCERS   : 2;
  CORES       : 2;
  PAGES       : 3;
  SLOTS       : 3;
  TAGS        : 2;
  UP_DEPTH    : 3;
  DOWN_DEPTH  : 2;
  QUEUE_DEPTH : 2;
  MAX_REFS    : 1;
  IN_FLIGHT   : 2;
  LONG_ROWS   : 1;
  NO_PAGE     : PAGES;
  NO_SLOT     : SLOTS;
  ROW_NUMBERS : 2;
  NO_DATA     : PRODUCERS * ROW_NUMBERS;

type
  ProducerId : 0..PRODUCERS-1;
  CoreId     : scalarset(CORES);
  PageId     : 0..PAGES-1;
  PageRef    : 0..PAGES;
  SlotId     : 0..SLOTS-1;
  SlotRef    : 0..SLOTS;
  TagId      : scalarset(TAGS);
  Seq        : 0..ROW_NUMBERS-1;
  Bit        : 0..1;
  RowId      : 0..PRODUCERS*ROW_NUMBERS-1;
  Data       : 0..PRODUCERS*ROW_NUMBERS;
  RefCount   : 0..MAX_REFS;

  UpKind : enum { PAGE_REQ, ROW_OPEN, PAGE_LINK, HDR, ROW_STORED,
                  CANCEL_DRAINED, REVOKE_ACK };
  UpMessage : record
    kind    : UpKind;
    tag     : TagId;
    half    : Bit;
    page    : PageId;
    kept    : boolean;
  end;
  UpChannel : record
    count : 0..UP_DEPTH;
    old   : 0..UP_DEPTH;
    entry : array [0..UP_DEPTH-1] of UpMessage;
  end;

  DownKind : enum { GRANT, CANCEL, REVOKE };
  DownMessage : record
    kind   : DownKind;
    page   : PageId;
    parity : Bit;
  end;
  DownChannel : record
    count : 0..DOWN_DEPTH;
    old   : 0..DOWN_DEPTH;
    entry : array [0..DOWN_DEPTH-1] of DownMessage;
  end;

  Beat : record
    page    : PageId;
    segment : Bit;
    row     : RowId;
  end;

  RowStatus : enum { NO_ROW, WRITING, DROPPING, DROPPED,
                     CLOSING, CANCELLED, STORED, DRAINED };
  ProducerState : record
    spare      : PageRef;
    requesting : boolean;
    seq        : Seq;
    current    : RowStatus;
    pages      : 1..2;
    beats      : 0..2;
    page       : PageId;
    linked     : boolean;
    previous   : RowStatus;
    prevSeq    : Seq;
    queued     : 0..QUEUE_DEPTH;
    queue      : array [0..QUEUE_DEPTH-1] of Beat;
    up         : UpChannel;
    down       : DownChannel;
  end;

  SlotStatus : enum { FREE, OPEN, CLOSING_ROW, SEALED, CANCELLED_ROW };
  SlotState : record
    status   : SlotStatus;
    producer : ProducerId;
    tag      : TagId;
    row      : RowId;
    parity   : Bit;
    header   : array [Bit] of boolean;
    entry    : array [Bit] of PageId;
    stored   : boolean;
    count    : array [CoreId] of RefCount;
  end;

  PageStatus : enum { PAGE_FREE, PAGE_SPARE, PAGE_ROW, PAGE_DEAD_WAIT, PAGE_DEAD };
  PageState : record
    status : PageStatus;
    owner  : ProducerId;
    slot   : SlotId;
  end;

  TailCase : enum { WAIT, EVICT, CANCEL_ROW };

var
  producer     : array [ProducerId] of ProducerState;
  slots        : array [SlotId] of SlotState;
  pages        : array [PageId] of PageState;
  head         : PageId;
  tail         : PageId;
  freeCount    : 0..PAGES;
  pageReq      : array [ProducerId] of boolean;
  openSlot     : array [ProducerId] of SlotRef;
  openedSeq    : array [ProducerId] of Seq;
  cancelled    : array [ProducerId] of array [0..1] of SlotRef;
  revokePage   : PageRef;
  memory       : array [PageId] of array [Bit] of Data;
  tagLive      : array [TagId] of boolean;
  tagRow       : array [TagId] of RowId;

-- Helpers

function RowOf(k : ProducerId; s : Seq) : RowId;
begin
  return k * ROW_NUMBERS + s;
end;

function Parity(s : Seq) : Bit;
begin
  return s % 2;
end;

function UpRoom(k : ProducerId) : 0..UP_DEPTH;
begin
  return UP_DEPTH - producer[k].up.count;
end;

function DownRoom(k : ProducerId) : 0..DOWN_DEPTH;
begin
  return DOWN_DEPTH - producer[k].down.count;
end;

function Queued(k : ProducerId; r : RowId) : boolean;
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < producer[k].queued & producer[k].queue[i].row = r then
      return true;
    end;
  end;
  return false;
end;

function Budget(n : 0..2) : boolean;
var total : 0..PRODUCERS*(UP_DEPTH+DOWN_DEPTH);
begin
  total := 0;
  for k : ProducerId do
    total := total + producer[k].up.count + producer[k].down.count;
  end;
  return total + n <= IN_FLIGHT;
end;

function HoldsSpare(k : ProducerId) : boolean;
begin
  return exists p : PageId do
    pages[p].status = PAGE_SPARE & pages[p].owner = k
  end;
end;

-- A beat needs a page when it starts a row or fills the first page of a
-- two-page row.
function Needs(k : ProducerId) : boolean;
begin
  return producer[k].current = NO_ROW
         | (producer[k].current = WRITING & producer[k].pages = 2
            & producer[k].beats = 1 & !producer[k].linked);
end;

function RowPages(k : ProducerId) : 1..2;
begin
  if k < LONG_ROWS then return 2; else return 1; end;
end;

function Next(p : PageId) : PageId;
begin
  return (p + 1) % PAGES;
end;

procedure SendUp(k : ProducerId; m : UpMessage);
begin
  assert producer[k].up.count < UP_DEPTH "up channel overflow";
  producer[k].up.entry[producer[k].up.count] := m;
  producer[k].up.count := producer[k].up.count + 1;
end;

procedure PopUp(k : ProducerId);
begin
  for i : 0..UP_DEPTH-2 do
    producer[k].up.entry[i] := producer[k].up.entry[i + 1];
  end;
  undefine producer[k].up.entry[UP_DEPTH - 1];
  producer[k].up.count := producer[k].up.count - 1;
  if producer[k].up.old > 0 then
    producer[k].up.old := producer[k].up.old - 1;
  end;
end;

procedure SendDown(k : ProducerId; m : DownMessage);
begin
  assert producer[k].down.count < DOWN_DEPTH "down channel overflow";
  producer[k].down.entry[producer[k].down.count] := m;
  producer[k].down.count := producer[k].down.count + 1;

  -- The directory has not yet seen everything sent before the current row,
  -- so this message is also due before the row's last beat.
  if producer[k].up.old > 0 then
    producer[k].down.old := producer[k].down.count;
  end;
end;

procedure PopDown(k : ProducerId);
begin
  for i : 0..DOWN_DEPTH-2 do
    producer[k].down.entry[i] := producer[k].down.entry[i + 1];
  end;
  undefine producer[k].down.entry[DOWN_DEPTH - 1];
  producer[k].down.count := producer[k].down.count - 1;
  if producer[k].down.old > 0 then
    producer[k].down.old := producer[k].down.old - 1;
  end;
end;

procedure SendSimple(k : ProducerId; kind : UpKind);
var m : UpMessage;
begin
  undefine m;
  m.kind := kind;
  SendUp(k, m);
end;

procedure SendDownKind(k : ProducerId; kind : DownKind; page : PageId; parity : Bit);
var m : DownMessage;
begin
  undefine m;
  m.kind := kind;
  if kind = GRANT then
    m.page := page;
  end;
  if kind = CANCEL then
    m.parity := parity;
  end;
  SendDown(k, m);
end;

procedure SendHeader(k : ProducerId; half : Bit; page : PageId);
var m : UpMessage;
begin
  undefine m;
  m.kind := HDR;
  m.half := half;
  m.page := page;
  SendUp(k, m);
end;

procedure SendAck(k : ProducerId; kept : boolean);
var m : UpMessage;
begin
  undefine m;
  m.kind := REVOKE_ACK;
  m.kept := kept;
  SendUp(k, m);
end;

procedure Request(k : ProducerId);
begin
  if !producer[k].requesting then
    producer[k].requesting := true;
    SendSimple(k, PAGE_REQ);
  end;
end;

-- Directory actions

-- Free dead pages as soon as the tail reaches them, since a step of its own
-- would only add states in which a dead page waits. A stale beat that lands
-- on a freed page is caught by the owner check.
procedure Sweep();
begin
  while pages[tail].status = PAGE_DEAD & freeCount < PAGES do
    memory[tail][0] := NO_DATA;
    memory[tail][1] := NO_DATA;
    undefine pages[tail];
    pages[tail].status := PAGE_FREE;
    tail := Next(tail);
    freeCount := freeCount + 1;
  end;
end;

procedure KillRow(s : SlotId; status : PageStatus);
begin
  for p : PageId do
    if pages[p].status = PAGE_ROW & pages[p].slot = s then
      pages[p].status := status;
    end;
  end;
end;

procedure FreeSlot(s : SlotId);
begin
  undefine slots[s];
  slots[s].status := FREE;
  for c : CoreId do
    slots[s].count[c] := 0;
  end;
end;

procedure TrySeal(s : SlotId);
var k : ProducerId;
begin
  if slots[s].status = CLOSING_ROW & slots[s].stored
     & slots[s].header[0] & slots[s].header[1] then
    k := slots[s].producer;
    assert !Queued(k, slots[s].row) "sealed with a beat still queued";
    assert !(producer[k].current != NO_ROW
             & RowOf(k, producer[k].seq) = slots[s].row)
      "sealed before its last beat";
    slots[s].status := SEALED;
  end;
end;

procedure ReceiveUp(k : ProducerId; m : UpMessage);
var s : SlotRef;
    p : PageId;
    found : boolean;
begin
  switch m.kind

  case PAGE_REQ:
    assert !pageReq[k] "page_req rose twice";
    assert !HoldsSpare(k) "page_req with a spare held";
    pageReq[k] := true;

  case ROW_OPEN:
    found := false;
    for p2 : PageId do
      if !found & pages[p2].status = PAGE_SPARE & pages[p2].owner = k then
        p := p2;
        found := true;
      end;
    end;
    assert found "row_open without a spare page";
    s := NO_SLOT;
    for s2 : SlotId do
      if s = NO_SLOT & slots[s2].status = FREE then
        s := s2;
      end;
    end;
    assert s != NO_SLOT "row_open with no free slot";
    slots[s].status := OPEN;
    slots[s].producer := k;
    slots[s].tag := m.tag;
    openedSeq[k] := (openedSeq[k] + 1) % ROW_NUMBERS;
    slots[s].row := RowOf(k, openedSeq[k]);
    slots[s].parity := Parity(openedSeq[k]);
    slots[s].header[0] := false;
    slots[s].header[1] := false;
    slots[s].stored := false;
    pages[p].status := PAGE_ROW;
    pages[p].slot := s;
    undefine pages[p].owner;
    openSlot[k] := s;

  case PAGE_LINK:
    s := openSlot[k];
    assert s != NO_SLOT "page_link without an open row";
    found := false;
    for p2 : PageId do
      if !found & pages[p2].status = PAGE_SPARE & pages[p2].owner = k then
        p := p2;
        found := true;
      end;
    end;
    assert found "page_link without a spare page";
    undefine pages[p].owner;
    pages[p].slot := s;
    if slots[s].status = OPEN then
      pages[p].status := PAGE_ROW;
    elsif slots[s].status = CANCELLED_ROW then
      pages[p].status := PAGE_DEAD_WAIT;
    else
      error "page_link to a closed row";
    end;

  case HDR:
    s := openSlot[k];
    assert s != NO_SLOT "header without an open row";
    if slots[s].status = OPEN then
      assert !slots[s].header[m.half] "header half written twice";
      assert m.half = 0 | slots[s].header[0] "header halves out of order";
      slots[s].header[m.half] := true;
      slots[s].entry[m.half] := m.page;
      if m.half = 1 then
        slots[s].status := CLOSING_ROW;
        openSlot[k] := NO_SLOT;
        TrySeal(s);
      end;
    elsif slots[s].status = CANCELLED_ROW then
      if m.half = 1 then
        openSlot[k] := NO_SLOT;
      end;
    else
      error "header for a row that is not open";
    end;

  case ROW_STORED:
    s := NO_SLOT;
    for s2 : SlotId do
      if slots[s2].status = CLOSING_ROW & slots[s2].producer = k then
        s := s2;
      end;
    end;
    if s != NO_SLOT then
      assert !slots[s].stored "row_stored twice";
      slots[s].stored := true;
      TrySeal(s);
    else
      assert cancelled[k][0] != NO_SLOT "unexpected row_stored";
    end;

  case CANCEL_DRAINED:
    s := cancelled[k][0];
    assert s != NO_SLOT "unexpected cancel_drained";
    assert slots[s].status = CANCELLED_ROW "cancel_drained for a live row";
    assert !Queued(k, slots[s].row) "cancel_drained with a beat queued";
    for p2 : PageId do
      if pages[p2].status = PAGE_DEAD_WAIT & pages[p2].slot = s then
        pages[p2].status := PAGE_DEAD;
        undefine pages[p2].slot;
      end;
    end;
    if openSlot[k] = s then
      openSlot[k] := NO_SLOT;
    end;
    FreeSlot(s);
    cancelled[k][0] := cancelled[k][1];
    cancelled[k][1] := NO_SLOT;
    Sweep();

  case REVOKE_ACK:
    assert revokePage != NO_PAGE "unexpected revoke_ack";
    p := revokePage;
    if m.kept then
      assert !(pages[p].status = PAGE_SPARE & pages[p].owner = k)
        "revoke_kept with the spare still unused";
    else
      assert pages[p].status = PAGE_SPARE & pages[p].owner = k
        "revoke_ack for a page that is not a spare";
      undefine pages[p];
      pages[p].status := PAGE_DEAD;
      Sweep();
    end;
    revokePage := NO_PAGE;

  end;
end;

function TailAction() : TailCase;
var s : SlotId;
begin
  switch pages[tail].status
  case PAGE_ROW:
    s := pages[tail].slot;
    if slots[s].status = SEALED
       & forall c : CoreId do slots[s].count[c] = 0 end then
      return EVICT;
    elsif slots[s].status = OPEN & DownRoom(slots[s].producer) >= 1 then
      return CANCEL_ROW;
    end;
  else
  end;
  return WAIT;
end;

procedure Evict(s : SlotId);
begin
  KillRow(s, PAGE_DEAD);
  for p : PageId do
    if pages[p].status = PAGE_DEAD then
      undefine pages[p].slot;
    end;
  end;
  tagLive[slots[s].tag] := false;
  undefine tagRow[slots[s].tag];
  FreeSlot(s);
  Sweep();
end;

procedure Cancel(s : SlotId);
var k : ProducerId;
begin
  k := slots[s].producer;
  KillRow(s, PAGE_DEAD_WAIT);
  slots[s].status := CANCELLED_ROW;
  tagLive[slots[s].tag] := false;
  undefine tagRow[slots[s].tag];
  if cancelled[k][0] = NO_SLOT then
    cancelled[k][0] := s;
  else
    assert cancelled[k][1] = NO_SLOT "three cancelled rows";
    cancelled[k][1] := s;
  end;
  SendDownKind(k, CANCEL, 0, slots[s].parity);
end;

-- Producer actions

procedure ProducerCancel(k : ProducerId; parity : Bit);
begin
  alias w : producer[k] do
    if w.current != NO_ROW & Parity(w.seq) = parity then
      assert w.current = WRITING "current row cancelled twice";
      w.current := DROPPING;
    elsif w.previous != NO_ROW & Parity(w.prevSeq) = parity then
      switch w.previous
      case CLOSING:
        w.previous := CANCELLED;
      case STORED:
        -- The row was reported stored before the cancel arrived.
        SendSimple(k, CANCEL_DRAINED);
        w.previous := DRAINED;
      else
        error "previous row cancelled twice";
      end;
    else
      error "cancel for no row of this producer";
    end;
  end;
end;

startstate
begin
  for k : ProducerId do
    undefine producer[k];
    producer[k].spare := NO_PAGE;
    producer[k].requesting := false;
    producer[k].seq := ROW_NUMBERS - 1;
    producer[k].current := NO_ROW;
    producer[k].pages := 1;
    producer[k].beats := 0;
    producer[k].linked := false;
    producer[k].previous := NO_ROW;
    producer[k].prevSeq := ROW_NUMBERS - 1;
    producer[k].queued := 0;
    producer[k].up.count := 0;
    producer[k].up.old := 0;
    producer[k].down.count := 0;
    producer[k].down.old := 0;
    pageReq[k] := false;
    openSlot[k] := NO_SLOT;
    openedSeq[k] := ROW_NUMBERS - 1;
    cancelled[k][0] := NO_SLOT;
    cancelled[k][1] := NO_SLOT;
  end;
  for s : SlotId do
    FreeSlot(s);
  end;
  for p : PageId do
    undefine pages[p];
    pages[p].status := PAGE_FREE;
    memory[p][0] := NO_DATA;
    memory[p][1] := NO_DATA;
  end;
  head := 0;
  tail := 0;
  freeCount := PAGES;
  revokePage := NO_PAGE;
  for t : TagId do
    tagLive[t] := false;
    undefine tagRow[t];
  end;
end;

-- Producer rules

ruleset k : ProducerId do

  rule "raise page_req"
    producer[k].spare = NO_PAGE & !producer[k].requesting & Needs(k)
    & UpRoom(k) >= 1 & Budget(1)
  ==>
  begin
    Request(k);
  end;

  ruleset t : TagId do
    rule "open row"
      producer[k].current = NO_ROW & producer[k].spare != NO_PAGE
      & !tagLive[t] & UpRoom(k) >= 2 & Budget(2)
    ==>
    var m : UpMessage;
    begin
      alias w : producer[k] do
        w.seq := (w.seq + 1) % ROW_NUMBERS;
        w.up.old := w.up.count;
        w.down.old := w.down.count;
        w.current := WRITING;
        w.pages := RowPages(k);
        w.beats := 0;
        w.page := w.spare;
        w.linked := false;
        w.spare := NO_PAGE;
        tagLive[t] := true;
        tagRow[t] := RowOf(k, w.seq);
        undefine m;
        m.kind := ROW_OPEN;
        m.tag := t;
        SendUp(k, m);
        Request(k);
      end;
    end;
  end;

  rule "link page"
    producer[k].current = WRITING & producer[k].pages = 2
    & producer[k].beats = 1 & !producer[k].linked
    & producer[k].spare != NO_PAGE & UpRoom(k) >= 2 & Budget(2)
  ==>
  begin
    alias w : producer[k] do
      w.page := w.spare;
      w.spare := NO_PAGE;
      w.linked := true;
      SendSimple(k, PAGE_LINK);
      Request(k);
    end;
  end;

  rule "send beat"
    producer[k].current = WRITING & producer[k].beats < 2
    & producer[k].queued < QUEUE_DEPTH & UpRoom(k) >= 1 & Budget(1)
    & (producer[k].beats = 0
       | ((producer[k].pages = 1 | producer[k].linked)
          & (producer[k].previous = NO_ROW | producer[k].previous = STORED
             | producer[k].previous = DRAINED)
          & producer[k].up.old = 0 & producer[k].down.old = 0))
  ==>
  begin
    alias w : producer[k] do
      w.queue[w.queued].page := w.page;
      w.queue[w.queued].segment := w.beats;
      w.queue[w.queued].row := RowOf(k, w.seq);
      w.queued := w.queued + 1;
      SendHeader(k, w.beats, w.page);
      w.beats := w.beats + 1;
      if w.beats = 2 then
        w.previous := CLOSING;
        w.prevSeq := w.seq;
        w.current := NO_ROW;
        w.pages := 1;
        w.beats := 0;
        w.linked := false;
        undefine w.page;
      end;
    end;
  end;

  rule "drop rest of row"
    (producer[k].current = DROPPING | producer[k].current = DROPPED)
    & (producer[k].previous = NO_ROW | producer[k].previous = STORED
       | producer[k].previous = DRAINED)
    & producer[k].up.old = 0 & producer[k].down.old = 0
  ==>
  begin
    alias w : producer[k] do
      if w.current = DROPPING then
        w.previous := CANCELLED;
      else
        w.previous := DRAINED;
      end;
      w.prevSeq := w.seq;
      w.current := NO_ROW;
      w.pages := 1;
      w.beats := 0;
      w.linked := false;
      undefine w.page;
    end;
  end;

  rule "report row stored"
    producer[k].previous = CLOSING
    & !Queued(k, RowOf(k, producer[k].prevSeq)) & UpRoom(k) >= 1 & Budget(1)
  ==>
  begin
    SendSimple(k, ROW_STORED);
    producer[k].previous := STORED;
  end;

  rule "report previous drained"
    producer[k].previous = CANCELLED
    & !Queued(k, RowOf(k, producer[k].prevSeq)) & UpRoom(k) >= 1 & Budget(1)
  ==>
  begin
    SendSimple(k, CANCEL_DRAINED);
    producer[k].previous := DRAINED;
  end;

  rule "report current drained"
    producer[k].current = DROPPING & producer[k].previous != CANCELLED
    & !Queued(k, RowOf(k, producer[k].seq)) & UpRoom(k) >= 1 & Budget(1)
  ==>
  begin
    SendSimple(k, CANCEL_DRAINED);
    producer[k].current := DROPPED;
  end;

  rule "drain beat"
    producer[k].queued > 0
  ==>
  var b : Beat;
      ok : boolean;
  begin
    b := producer[k].queue[0];
    alias p : pages[b.page] do
      switch p.status
      case PAGE_SPARE:
        ok := p.owner = k;
      case PAGE_ROW:
        ok := slots[p.slot].row = b.row
              & (slots[p.slot].status = OPEN | slots[p.slot].status = CLOSING_ROW);
      case PAGE_DEAD_WAIT:
        ok := slots[p.slot].row = b.row & slots[p.slot].status = CANCELLED_ROW;
      else
        ok := false;
      end;
    end;
    assert ok "beat written to a page that its row does not own";
    memory[b.page][b.segment] := b.row;
    for i : 0..QUEUE_DEPTH-1 do
      if i < QUEUE_DEPTH - 1 then
        producer[k].queue[i] := producer[k].queue[i + 1];
      end;
    end;
    undefine producer[k].queue[QUEUE_DEPTH - 1];
    producer[k].queued := producer[k].queued - 1;
  end;

  rule "producer takes message"
    producer[k].down.count > 0 & UpRoom(k) >= 2
  ==>
  var m : DownMessage;
  begin
    m := producer[k].down.entry[0];
    PopDown(k);
    switch m.kind
    case GRANT:
      assert producer[k].spare = NO_PAGE "grant with a spare held";
      producer[k].spare := m.page;
      producer[k].requesting := false;
    case CANCEL:
      ProducerCancel(k, m.parity);
    case REVOKE:
      if producer[k].spare != NO_PAGE then
        producer[k].spare := NO_PAGE;
        SendAck(k, false);
      else
        SendAck(k, true);
      end;
    end;
  end;

  -- Directory side of the partition channel

  rule "directory takes message"
    producer[k].up.count > 0
  ==>
  var m : UpMessage;
  begin
    m := producer[k].up.entry[0];
    PopUp(k);
    ReceiveUp(k, m);
  end;

  rule "grant page"
    pageReq[k] & freeCount > 0 & DownRoom(k) >= 1 & Budget(1)
  ==>
  begin
    assert pages[head].status = PAGE_FREE "head page is not free";
    pages[head].status := PAGE_SPARE;
    pages[head].owner := k;
    pageReq[k] := false;
    SendDownKind(k, GRANT, head, 0);
    head := Next(head);
    freeCount := freeCount - 1;
  end;

  rule "examine tail"
    pageReq[k] & freeCount = 0 & revokePage = NO_PAGE
    & TailAction() != WAIT & Budget(1)
  ==>
  begin
    switch TailAction()
    case EVICT:
      Evict(pages[tail].slot);
    case CANCEL_ROW:
      Cancel(pages[tail].slot);
    end;
  end;

end;

-- The directory may take back any unused spare, not only one more than
-- 8 pages behind the head, which a ring of 3 pages cannot show. This also
-- covers the spare at the tail.
ruleset p : PageId do
  rule "revoke spare"
    pages[p].status = PAGE_SPARE & revokePage = NO_PAGE
    & DownRoom(pages[p].owner) >= 1 & Budget(1)
  ==>
  begin
    revokePage := p;
    SendDownKind(pages[p].owner, REVOKE, 0, 0);
  end;
end;

-- Fetch units

-- A request and its answer are one step here. The directory answers a port
-- in order and the unit knows nothing that the counts do not, so holding rsp
-- ready low is the same as not stepping.
ruleset c : CoreId do

  ruleset t : TagId do
    rule "acquire hit"
      exists s : SlotId do slots[s].status = SEALED & slots[s].tag = t end
    ==>
    var s : SlotRef;
    begin
      s := NO_SLOT;
      for s2 : SlotId do
        if s = NO_SLOT & slots[s2].status = SEALED & slots[s2].tag = t then
          s := s2;
        end;
      end;
      if slots[s].count[c] < MAX_REFS then
        assert tagLive[t] & tagRow[t] = slots[s].row "hit on a row of another tag";
        slots[s].count[c] := slots[s].count[c] + 1;
      end;
    end;
  end;

  ruleset s : SlotId do
    rule "read"
      slots[s].count[c] > 0
    ==>
    begin
      for h : Bit do
        assert memory[slots[s].entry[h]][h] = slots[s].row
          "read returned data of another row";
      end;
    end;

    rule "release"
      slots[s].count[c] > 0
    ==>
    begin
      slots[s].count[c] := slots[s].count[c] - 1;
    end;
  end;

end;

-- Safety

invariant "free pages are the ring gap"
  forall i : PageId do
    (i < freeCount) = (pages[(head + i) % PAGES].status = PAGE_FREE)
  end;

invariant "counts only on sealed rows"
  forall s : SlotId do
    forall c : CoreId do
      slots[s].count[c] > 0 -> slots[s].status = SEALED
    end
  end;

invariant "page of a live row belongs to its slot"
  forall p : PageId do
    pages[p].status = PAGE_ROW ->
      (slots[pages[p].slot].status = OPEN
       | slots[pages[p].slot].status = CLOSING_ROW
       | slots[pages[p].slot].status = SEALED)
  end;

-- Progress

ruleset k : ProducerId do
  liveness "producer is given a page"
    producer[k].spare != NO_PAGE;
end;

liveness "every row is sealed or freed"
  forall s : SlotId do
    slots[s].status = FREE | slots[s].status = SEALED
  end;
