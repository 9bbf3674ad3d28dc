-- Hauerite-RRC directory pipeline
--
-- Rules chosen where the specification is silent:
-- Stage 2 reads and writes the reference counts in one cycle, so a request
-- right behind sees the count left by the one ahead of it.
-- A request leaves stage 2 only when stage 3 takes it. A read that needs the
-- header macro also needs the macro in that cycle, else it waits.
-- An acquire that hits in stage 2 clears its port's header buffer at the
-- same edge, when the buffer holds that slot.
-- The port's header buffer is looked up in stage 2 and loaded from the macro
-- data in stage 3. A read that took the macro registers its entry in its
-- first cycle in stage 3 and issues no segment in that cycle.
-- Tail examination runs in the cycle of the stage 2 decisions. An acquire in
-- stage 2 tests the eviction mark that the cycle starts with, so an acquire
-- in the cycle that sets the mark can still hit.
-- A header macro write takes the macro before any read in that cycle, and
-- port 0 reads before port 1.
-- Stage 3 issues one segment or one answer a cycle for each port, and only
-- with a response credit. Two ports on one bank are taken in port order.
-- Stage 3 issues no read to a bank whose write_due it sees in that cycle.
-- write_due is the bank's registered flag that a write lost the last
-- arbitration to a read.

const
  PORTS     : 2;
  SLOTS     : 2;
  PAGES     : 2;
  BANKS     : 2;
  TAGS      : 2;
  SEGMENTS  : 3;
  LATENCY   : 2;
  RSP_DEPTH : 2;
  WQ_DEPTH  : 1;
  OUTSTANDING : 2;
  IDLE_WAIT : 2;
  NO_TAG    : TAGS;
  NO_PAGE   : PAGES;
  NO_SLOT   : SLOTS;

type
  PortId   : 0..PORTS-1;
  SlotId   : 0..SLOTS-1;
  SlotRef  : 0..SLOTS;
  PageId   : 0..PAGES-1;
  PageRef  : 0..PAGES;
  BankId   : 0..BANKS-1;
  TagId    : 0..TAGS-1;
  TagRef   : 0..TAGS;
  SegId    : 0..SEGMENTS-1;
  Half     : 0..1;
  Seq      : 0..3;
  Credit   : 0..RSP_DEPTH;

  Op : enum { NONE, ACQUIRE, READ, RELEASE };
  Request : record
    op   : Op;
    tag  : TagId;
    slot : SlotId;
    tile : Half;
    seq  : Seq;
  end;

  -- stage 3 holds the outcome decided in stage 2
  Outcome : enum { HIT, MISS, MISS_FULL, SEGMENTS_DUE, RELEASED, RELEASE_ERROR };
  Stage3 : record
    valid   : boolean;
    outcome : Outcome;
    slot    : SlotId;
    tag     : TagId;
    page    : PageId;
    tile    : Half;
    next    : SegId;
    seq     : Seq;
    macro   : boolean;
  end;

  Kind : enum { SEGMENT, HIT_ANSWER, MISS_ANSWER, RELEASE_ANSWER };
  Descriptor : record
    valid : boolean;
    kind  : Kind;
    slot  : SlotId;
    failed : boolean;
    last  : boolean;
    seq   : Seq;
    tag   : TagId;
  end;

  BankRead : record
    valid : boolean;
    port  : PortId;
    seq   : Seq;
    page  : PageId;
    seg   : SegId;
    tag   : TagRef;
  end;

  Buffer : record
    valid : boolean;
    slot  : SlotId;
    half  : Half;
    page  : PageId;
  end;

  PortState : record
    queue    : Request;
    stage2   : Request;
    stage3   : Stage3;
    buffer   : Buffer;
    credits  : Credit;
    line     : array [0..LATENCY] of Descriptor;
    answers  : 0..RSP_DEPTH;
    answer   : array [0..RSP_DEPTH-1] of Descriptor;
    data     : array [0..RSP_DEPTH-1] of TagRef;
    returned : boolean;
    expect   : Seq;
    issue    : Seq;
    segment  : SegId;
    held     : array [SlotId] of 0..1;
    heldTag  : array [SlotId] of TagRef;
  end;

  SlotStatus : enum { FREE, OPEN, SEALED };
  SlotState : record
    status  : SlotStatus;
    tag     : TagId;
    page    : PageId;
    count   : array [PortId] of 0..1;
    header  : array [Half] of boolean;
    stored  : boolean;
  end;

  Write : record
    valid : boolean;
    page  : PageId;
    seg   : SegId;
    tag   : TagId;
  end;

  BankState : record
    queue    : Write;
    command  : BankRead;
    pipe     : array [0..LATENCY-1] of BankRead;
    due      : boolean;
    dueAge   : 0..3;
  end;

  WriterPhase : enum { IDLE, WRITING, WAIT_STORED };
  WriterState : record
    phase    : WriterPhase;
    slot     : SlotId;
    page     : PageId;
    tag      : TagId;
    beats    : 0..SEGMENTS;
    credits  : array [BankId] of 0..WQ_DEPTH;
    copy     : array [BankId] of 0..WQ_DEPTH;
    headerDue: array [Half] of boolean;
    stored   : boolean;
    waiting  : boolean;
  end;

var
  port     : array [PortId] of PortState;
  slots    : array [SlotId] of SlotState;
  pageRow  : array [PageId] of SlotRef;
  head     : PageId;
  tail     : PageId;
  freePages: 0..PAGES;
  hdrPage  : array [SlotId] of array [Half] of PageId;
  memory   : array [PageId] of array [SegId] of TagRef;
  bank     : array [BankId] of BankState;
  writer   : WriterState;
  paired   : boolean;
  marked   : boolean;
  markSlot : SlotId;
  quiet    : boolean;
  idleWait : 0..IDLE_WAIT;

-- Row layout: tile 0 is segments 0 and 1 (half 0), tile 1 is segment 2
-- (half 1). Segment i of a page is in bank i mod 2.

function TileStart(t : Half) : SegId;
begin
  if t = 0 then return 0; else return 2; end;
end;

function TileLast(t : Half) : SegId;
begin
  if t = 0 then return 1; else return 2; end;
end;

function BankOf(s : SegId) : BankId;
begin
  return s % BANKS;
end;

function Marked(s : SlotId) : boolean;
begin
  return marked & markSlot = s;
end;

function Unreferenced(s : SlotId) : boolean;
begin
  return forall p : PortId do slots[s].count[p] = 0 end;
end;

function Match(t : TagId) : SlotRef;
begin
  for s : SlotId do
    if slots[s].status = SEALED & slots[s].tag = t then
      return s;
    end;
  end;
  return NO_SLOT;
end;

function TagLive(t : TagId) : boolean;
begin
  return exists s : SlotId do slots[s].status != FREE & slots[s].tag = t end;
end;

procedure ClearRequest(var r : Request);
begin
  undefine r;
  r.op := NONE;
end;

procedure ClearStage3(var r : Stage3);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearDescriptor(var d : Descriptor);
begin
  undefine d;
  d.valid := false;
end;

procedure ClearRead(var r : BankRead);
begin
  undefine r;
  r.valid := false;
end;

-- Port 0 alone may have two requests outstanding. With both ports active
-- each has one, and port 1 only acquires and releases.
function Limit(p : PortId) : 0..OUTSTANDING;
begin
  if paired then
    return 1;
  elsif p = 0 then
    return OUTSTANDING;
  else
    return 0;
  end;
end;

-- Offer a request only below the outstanding limit. Request numbers count
-- from the oldest answer due, so issue is the number outstanding. A port
-- whose queue, stage 2 and stage 3 are full and that has no credit takes no
-- request, so offering one there is the same as offering none.
function Open(p : PortId) : boolean;
begin
  return port[p].issue < Limit(p)
         & (port[p].queue.op = NONE | port[p].stage2.op = NONE
            | !port[p].stage3.valid | port[p].credits > 0);
end;

function Back(n : Seq; d : Seq) : Seq;
begin
  return (n + 4 - d) % 4;
end;

procedure Renumber(p : PortId; d : Seq);
begin
  if d != 0 then
    alias w : port[p] do
      if w.queue.op != NONE then w.queue.seq := Back(w.queue.seq, d); end;
      if w.stage2.op != NONE then w.stage2.seq := Back(w.stage2.seq, d); end;
      if w.stage3.valid then w.stage3.seq := Back(w.stage3.seq, d); end;
      for i : 0..LATENCY do
        if w.line[i].valid then w.line[i].seq := Back(w.line[i].seq, d); end;
      end;
      for i : 0..RSP_DEPTH-1 do
        if w.answer[i].valid then w.answer[i].seq := Back(w.answer[i].seq, d); end;
      end;
      w.issue := Back(w.issue, d);
      w.expect := 0;
    end;
    for b : BankId do
      if bank[b].command.valid & bank[b].command.port = p then
        bank[b].command.seq := Back(bank[b].command.seq, d);
      end;
      for i : 0..LATENCY-1 do
        if bank[b].pipe[i].valid & bank[b].pipe[i].port = p then
          bank[b].pipe[i].seq := Back(bank[b].pipe[i].seq, d);
        end;
      end;
    end;
  end;
end;

ruleset pairing : boolean do
startstate
begin
  paired := pairing;
  for p : PortId do
    undefine port[p];
    ClearRequest(port[p].queue);
    ClearRequest(port[p].stage2);
    ClearStage3(port[p].stage3);
    undefine port[p].buffer;
    port[p].buffer.valid := false;
    port[p].credits := RSP_DEPTH;
    for i : 0..LATENCY do
      ClearDescriptor(port[p].line[i]);
    end;
    port[p].answers := 0;
    for i : 0..RSP_DEPTH-1 do
      ClearDescriptor(port[p].answer[i]);
    end;
    port[p].returned := false;
    port[p].expect := 0;
    port[p].issue := 0;
    port[p].segment := 0;
    for s : SlotId do
      port[p].held[s] := 0;
      port[p].heldTag[s] := NO_TAG;
    end;
  end;
  for s : SlotId do
    undefine slots[s];
    slots[s].status := FREE;
    for p : PortId do
      slots[s].count[p] := 0;
    end;
  end;
  for g : PageId do
    pageRow[g] := NO_SLOT;
    for i : SegId do
      memory[g][i] := NO_TAG;
    end;
  end;
  undefine hdrPage;
  head := 0;
  tail := 0;
  freePages := PAGES;
  for b : BankId do
    undefine bank[b];
    bank[b].queue.valid := false;
    ClearRead(bank[b].command);
    for i : 0..LATENCY-1 do
      ClearRead(bank[b].pipe[i]);
    end;
    bank[b].due := false;
    bank[b].dueAge := 0;
  end;
  undefine writer;
  writer.phase := IDLE;
  for b : BankId do
    writer.credits[b] := WQ_DEPTH;
    writer.copy[b] := 0;
  end;
  writer.stored := false;
  writer.waiting := false;
  marked := false;
  undefine markSlot;
  undefine quiet;
  idleWait := 0;
end;
end;

-- One clock cycle. The ruleset parameters are the inputs of the cycle.
-- The producer offers a beat in every cycle that it can, and port 1 takes
-- every answer at once. Both keep the state space within the run limit.

ruleset in0 : 0..8; in1 : 0..8; ready0 : boolean; ready1 : boolean;
        beat : boolean do
rule "clock"
  (!ready0 | port[0].answers > 0) & (ready1 = (port[1].answers > 0))
  & (beat = (writer.phase = WRITING))
  & (in0 = 0 | Open(0)) & (in1 = 0 | Open(1)) & (in1 < 3 | in1 > 6)
==>
var
  code      : 0..8;
  input     : array [PortId] of Request;
  ready     : array [PortId] of boolean;
  next      : array [PortId] of PortState;
  nextSlots : array [SlotId] of SlotState;
  nextBank  : array [BankId] of BankState;
  move2     : array [PortId] of boolean;
  move3     : array [PortId] of boolean;
  macroUsed : array [Half] of boolean;
  fromMacro : array [PortId] of boolean;
  bankUsed  : array [BankId] of boolean;
  issued    : array [PortId] of Descriptor;
  out       : array [PortId] of Descriptor;
  outData   : array [PortId] of TagRef;
  r         : Request;
  s         : SlotRef;
  seg       : SegId;
  b         : BankId;
  evict     : SlotRef;
  candidate : SlotRef;
  was       : SlotRef;
  hit       : array [SlotId] of boolean;
  wrote     : array [BankId] of boolean;
  headerWrite : array [Half] of boolean;
begin
  -- decode inputs
  ready[0] := ready0;
  ready[1] := ready1;
  for p : PortId do
    ClearRequest(input[p]);
    if p = 0 then code := in0; else code := in1; end;
    if code = 1 | code = 2 then
      input[p].op := ACQUIRE;
      input[p].tag := code - 1;
    elsif code >= 3 & code <= 6 then
      input[p].op := READ;
      input[p].slot := (code - 3) / 2;
      input[p].tile := (code - 3) % 2;
    elsif code = 7 | code = 8 then
      input[p].op := RELEASE;
      input[p].slot := code - 7;
    end;
  end;

  for p : PortId do
    next[p] := port[p];
  end;
  nextSlots := slots;
  nextBank := bank;
  for hh : Half do
    macroUsed[hh] := false;
    headerWrite[hh] := false;
  end;
  for bb : BankId do
    bankUsed[bb] := false;
    wrote[bb] := false;
    ClearRead(nextBank[bb].command);
  end;

  -- claim header macros for pending half-header writes
  for hh : Half do
    if writer.phase != IDLE & writer.headerDue[hh] then
      headerWrite[hh] := true;
      macroUsed[hh] := true;
    end;
  end;

  -- hand out one answer at each response port
  for p : PortId do
    next[p].returned := false;
    if port[p].returned then
      next[p].credits := next[p].credits + 1;
    end;
    if port[p].answers > 0 & ready[p] then
      alias a : port[p].answer[0] do
        assert a.seq = port[p].expect "answer out of request order";
        if a.kind = SEGMENT then
          assert port[p].held[a.slot] > 0 "segment for a slot not held";
          assert port[p].data[0] = port[p].heldTag[a.slot] "segment of another row";
          if a.last then
            next[p].expect := (port[p].expect + 1) % 4;
            next[p].segment := 0;
          else
            next[p].segment := port[p].segment + 1;
          end;
        else
          assert port[p].segment = 0 "answer inside the segments of a read";
          next[p].expect := (port[p].expect + 1) % 4;
          switch a.kind
          case HIT_ANSWER:
            assert port[p].held[a.slot] = 0 "hit past the reference limit";
            next[p].held[a.slot] := 1;
            next[p].heldTag[a.slot] := a.tag;
          case MISS_ANSWER:
          case RELEASE_ANSWER:
            if a.failed then
              assert port[p].held[a.slot] = 0 "release error on a held slot";
            else
              assert port[p].held[a.slot] > 0 "release of a slot not held";
              next[p].held[a.slot] := 0;
              next[p].heldTag[a.slot] := NO_TAG;
            end;
          end;
        end;
      end;
      for i : 0..RSP_DEPTH-2 do
        next[p].answer[i] := port[p].answer[i + 1];
        if i + 1 < port[p].answers then
          next[p].data[i] := port[p].data[i + 1];
        else
          undefine next[p].data[i];
        end;
      end;
      ClearDescriptor(next[p].answer[RSP_DEPTH - 1]);
      undefine next[p].data[RSP_DEPTH - 1];
      next[p].answers := port[p].answers - 1;
      next[p].returned := true;
    end;
  end;

  -- stage 3: one segment or answer for each port, with a credit
  for p : PortId do
    ClearDescriptor(issued[p]);
    move3[p] := false;
    alias t3 : port[p].stage3 do
      if t3.valid & t3.macro then
        next[p].stage3.macro := false;
      elsif t3.valid & port[p].credits > 0 then
        if t3.outcome = SEGMENTS_DUE then
          seg := t3.next;
          b := BankOf(seg);
          if !bankUsed[b] & !bank[b].due then
            bankUsed[b] := true;
            issued[p].valid := true;
            issued[p].kind := SEGMENT;
            issued[p].slot := t3.slot;
            issued[p].failed := false;
            issued[p].last := seg = TileLast(t3.tile);
            issued[p].seq := t3.seq;
            nextBank[b].command.valid := true;
            nextBank[b].command.port := p;
            nextBank[b].command.seq := t3.seq;
            nextBank[b].command.page := t3.page;
            nextBank[b].command.seg := seg;
            if issued[p].last then
              move3[p] := true;
            else
              next[p].stage3.next := seg + 1;
            end;
          end;
        else
          issued[p].valid := true;
          issued[p].slot := t3.slot;
          issued[p].last := true;
          issued[p].seq := t3.seq;
          issued[p].failed := t3.outcome = MISS_FULL | t3.outcome = RELEASE_ERROR;
          switch t3.outcome
          case HIT:
            issued[p].kind := HIT_ANSWER;
            issued[p].tag := t3.tag;
          case MISS, MISS_FULL:
            issued[p].kind := MISS_ANSWER;
            issued[p].slot := 0;
          case RELEASED, RELEASE_ERROR:
            issued[p].kind := RELEASE_ANSWER;
          end;
          move3[p] := true;
        end;
      end;
      if issued[p].valid then
        next[p].credits := next[p].credits - 1;
      end;
      if move3[p] then
        ClearStage3(next[p].stage3);
      end;
    end;
  end;

  -- stage 2: move on when stage 3 is free, reads also need the buffer or macro
  for p : PortId do
    r := port[p].stage2;
    fromMacro[p] := false;
    move2[p] := r.op != NONE & (!port[p].stage3.valid | move3[p]);
    if move2[p] & r.op = READ & slots[r.slot].count[p] > 0 then
      if port[p].buffer.valid & port[p].buffer.slot = r.slot
         & port[p].buffer.half = r.tile then
        assert port[p].buffer.page = hdrPage[r.slot][r.tile] "stale header buffer";
      elsif macroUsed[r.tile] then
        move2[p] := false;
      else
        macroUsed[r.tile] := true;
        fromMacro[p] := true;
      end;
    end;
  end;

  -- tail examination for a writer that waits for a page
  candidate := NO_SLOT;
  evict := NO_SLOT;
  if writer.phase = IDLE & writer.waiting & freePages = 0 then
    s := pageRow[tail];
    if s != NO_SLOT & slots[s].status = SEALED then
      candidate := s;
      if Marked(s) & quiet then
        evict := s;
      end;
    end;
  end;
  for ss : SlotId do
    hit[ss] := false;
  end;

  -- stage 2 decisions
  for p : PortId do
    if move2[p] then
      r := port[p].stage2;
      alias t3 : next[p].stage3 do
        undefine t3;
        t3.valid := true;
        t3.seq := r.seq;
        t3.macro := fromMacro[p];
        switch r.op
        case ACQUIRE:
          s := Match(r.tag);
          t3.slot := 0;
          if s = NO_SLOT then
            t3.outcome := MISS;
          elsif Marked(s) then
            t3.outcome := MISS;
          elsif slots[s].count[p] = 1 then
            t3.outcome := MISS_FULL;
          else
            assert !Marked(s) "acquire hit a marked slot";
            assert s != evict "hit on a slot evicted in the same cycle";
            t3.outcome := HIT;
            t3.slot := s;
            t3.tag := r.tag;
            nextSlots[s].count[p] := 1;
            hit[s] := true;
            if port[p].buffer.valid & port[p].buffer.slot = s then
              undefine next[p].buffer;
              next[p].buffer.valid := false;
            end;
          end;
        case READ:
          t3.slot := r.slot;
          if slots[r.slot].count[p] > 0 then
            assert slots[r.slot].status = SEALED "read of a row that is not sealed";
            t3.outcome := SEGMENTS_DUE;
            t3.tile := r.tile;
            t3.page := hdrPage[r.slot][r.tile];
            t3.next := TileStart(r.tile);
            next[p].buffer.valid := true;
            next[p].buffer.slot := r.slot;
            next[p].buffer.half := r.tile;
            next[p].buffer.page := hdrPage[r.slot][r.tile];
          else
            t3.outcome := MISS;
          end;
        case RELEASE:
          t3.slot := r.slot;
          if slots[r.slot].count[p] > 0 then
            t3.outcome := RELEASED;
            nextSlots[r.slot].count[p] := 0;
          else
            t3.outcome := RELEASE_ERROR;
          end;
        end;
      end;
      ClearRequest(next[p].stage2);
    end;
  end;

  if evict != NO_SLOT then
    assert forall p : PortId do nextSlots[evict].count[p] = 0 end
      "evicted a slot with a count";
    undefine nextSlots[evict];
    undefine hdrPage[evict];
    nextSlots[evict].status := FREE;
    for p : PortId do
      nextSlots[evict].count[p] := 0;
    end;
  end;

  -- descriptor delay lines, matched to the bank read path
  for p : PortId do
    out[p] := port[p].line[LATENCY];
    for i : 1..LATENCY do
      next[p].line[i] := port[p].line[i - 1];
    end;
    next[p].line[0] := issued[p];
    outData[p] := NO_TAG;
  end;

  -- bank read pipes
  for bb : BankId do
    alias last : bank[bb].pipe[LATENCY - 1] do
      if last.valid then
        assert out[last.port].valid & out[last.port].kind = SEGMENT
               & out[last.port].seq = last.seq "segment without its descriptor";
        outData[last.port] := last.tag;
      end;
    end;
    for i : 0..LATENCY-1 do
      if i > 0 then
        nextBank[bb].pipe[i] := bank[bb].pipe[i - 1];
      end;
    end;
  end;

  -- bank arbiter: the read command first, else the queued write
  for bb : BankId do
    if bank[bb].command.valid then
      nextBank[bb].pipe[0] := bank[bb].command;
      nextBank[bb].pipe[0].tag := memory[bank[bb].command.page][bank[bb].command.seg];
      if bank[bb].queue.valid then
        nextBank[bb].due := true;
        if bank[bb].due then
          nextBank[bb].dueAge := bank[bb].dueAge + 1;
        end;
      end;
    else
      ClearRead(nextBank[bb].pipe[0]);
      if bank[bb].queue.valid then
        alias w : bank[bb].queue do
          memory[w.page][w.seg] := w.tag;
        end;
        undefine nextBank[bb].queue;
        nextBank[bb].queue.valid := false;
        nextBank[bb].due := false;
        nextBank[bb].dueAge := 0;
        wrote[bb] := true;
      end;
    end;
    assert nextBank[bb].dueAge <= 1 "write_due not honoured";
  end;

  -- response buffers take the delayed answers
  for p : PortId do
    if out[p].valid then
      assert next[p].answers < RSP_DEPTH "response buffer overflow";
      if out[p].kind = SEGMENT then
        assert outData[p] != NO_TAG "descriptor without its segment";
      end;
      next[p].answer[next[p].answers] := out[p];
      next[p].data[next[p].answers] := outData[p];
      next[p].answers := next[p].answers + 1;
    end;
  end;

  -- request queue into stage 2, new request into the queue
  for p : PortId do
    if next[p].stage2.op = NONE & port[p].queue.op != NONE then
      next[p].stage2 := port[p].queue;
      ClearRequest(next[p].queue);
    end;
    if input[p].op != NONE & next[p].queue.op = NONE then
      next[p].queue := input[p];
      next[p].queue.seq := port[p].issue;
      next[p].issue := (port[p].issue + 1) % 4;
    end;
  end;

  -- writer: one beat a cycle into the addressed bank queue
  if writer.phase = WRITING & beat then
    seg := writer.beats;
    b := BankOf(seg);
    if writer.credits[b] > 0 then
      assert !nextBank[b].queue.valid "bank queue overflow";
      nextBank[b].queue.valid := true;
      nextBank[b].queue.page := writer.page;
      nextBank[b].queue.seg := seg;
      nextBank[b].queue.tag := writer.tag;
      writer.credits[b] := writer.credits[b] - 1;
      writer.beats := writer.beats + 1;
      if seg = TileLast(0) then
        writer.headerDue[0] := true;
      end;
      if seg = TileLast(1) then
        writer.headerDue[1] := true;
        for bb : BankId do
          writer.copy[bb] := WQ_DEPTH - writer.credits[bb];
        end;
        writer.phase := WAIT_STORED;
      end;
    end;
  end;

  -- half headers written this cycle
  for hh : Half do
    if headerWrite[hh] then
      writer.headerDue[hh] := false;
      hdrPage[writer.slot][hh] := writer.page;
      nextSlots[writer.slot].header[hh] := true;
    end;
  end;

  -- credits back from the banks, row stored when the copies reach zero
  for bb : BankId do
    if wrote[bb] then
      writer.credits[bb] := writer.credits[bb] + 1;
      if writer.phase = WAIT_STORED & writer.copy[bb] > 0 then
        writer.copy[bb] := writer.copy[bb] - 1;
      end;
    end;
  end;
  if writer.phase = WAIT_STORED & writer.stored then
    nextSlots[writer.slot].stored := true;
  end;
  writer.stored := writer.phase = WAIT_STORED
                   & forall bb : BankId do writer.copy[bb] = 0 end;

  -- seal
  if writer.phase = WAIT_STORED & nextSlots[writer.slot].stored
     & nextSlots[writer.slot].header[0] & nextSlots[writer.slot].header[1] then
    assert forall bb : BankId do
             !(nextBank[bb].queue.valid & nextBank[bb].queue.tag = writer.tag)
           end "sealed with a write still queued";
    nextSlots[writer.slot].status := SEALED;
    writer.phase := IDLE;
    undefine writer.slot;
    undefine writer.page;
    undefine writer.tag;
    undefine writer.headerDue;
    writer.beats := 0;
    writer.stored := false;
  end;

  -- ring: free the evicted page at the tail, open a new row at the head
  if evict != NO_SLOT then
    pageRow[tail] := NO_SLOT;
    for i : SegId do
      memory[tail][i] := NO_TAG;
    end;
    tail := (tail + 1) % PAGES;
    freePages := freePages + 1;
  end;
  if writer.phase = IDLE & freePages = 0 then
    writer.waiting := true;
  elsif writer.phase = IDLE then
    s := NO_SLOT;
    for ss : SlotId do
      if s = NO_SLOT & nextSlots[ss].status = FREE then
        s := ss;
      end;
    end;
    assert s != NO_SLOT "no free slot for a new row";
    for t : TagId do
      if writer.phase = IDLE
         & !exists ss : SlotId do nextSlots[ss].status != FREE & nextSlots[ss].tag = t end then
        writer.phase := WRITING;
        writer.slot := s;
        writer.page := head;
        writer.tag := t;
        writer.beats := 0;
        writer.headerDue[0] := false;
        writer.headerDue[1] := false;
        writer.waiting := false;
        nextSlots[s].status := OPEN;
        nextSlots[s].tag := t;
        nextSlots[s].page := head;
        nextSlots[s].header[0] := false;
        nextSlots[s].header[1] := false;
        nextSlots[s].stored := false;
        pageRow[head] := s;
        head := (head + 1) % PAGES;
        freePages := freePages - 1;
      end;
    end;
  end;

  -- Count the cycles in which the waiting writer finds the tail row without
  -- a reference and still does not get it. Fetch units that release and
  -- acquire again in turn could keep such cycles coming without the mark.
  if candidate != NO_SLOT & Unreferenced(candidate) & evict = NO_SLOT then
    assert idleWait < IDLE_WAIT "writer starved with the tail row unreferenced";
    idleWait := idleWait + 1;
  end;

  -- eviction mark
  was := NO_SLOT;
  if marked then
    was := markSlot;
  end;
  if evict != NO_SLOT then
    marked := false;
    undefine markSlot;
  elsif candidate != NO_SLOT & !marked then
    marked := true;
    markSlot := candidate;
  end;
  if was != NO_SLOT & !Marked(was) then
    assert evict = was "mark cleared without its eviction";
  end;

  -- tail row's counts and hits of this cycle, for the next examination
  if writer.waiting then
    quiet := Unreferenced(pageRow[tail]) & !hit[pageRow[tail]];
  else
    undefine quiet;
    idleWait := 0;
  end;

  for p : PortId do
    port[p] := next[p];
  end;
  slots := nextSlots;
  bank := nextBank;

  -- count request numbers from the oldest answer due, so that states that
  -- differ only in the numbering are one state
  for p : PortId do
    Renumber(p, port[p].expect);
  end;
end;
end;

liveness "the writer is served"
  !writer.waiting;

ruleset p : PortId do
  liveness "requests drain"
    port[p].queue.op = NONE & port[p].stage2.op = NONE & !port[p].stage3.valid
    & port[p].answers = 0;
end;
