-- ============================================================================
-- wcb_protocol.m  Message-level model of line ownership
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  LINE_COUNT     : 2;
  SNOOP_ENTRIES  : 1;
  PUT_ENTRIES    : 1;
  GROUP_COUNT    : 1;
  PARK_ENTRIES   : 2;
  REQUEST_LIMIT  : 2;
  INGRESS_DEPTH  : 2;
  RESPONSE_DEPTH : 4;

  -- A REQ_OWN whose victim still has its GRANT held is parked until that
  -- GRANT has been sent. Otherwise the victim's recall reaches the host
  -- ahead of the GRANT, and the host keeps a line that the directory dropped.
  VICTIM_PARK    : true;

  -- The link controller takes every host response whatever the ingress
  -- does. A controller that takes a response only while its ingress FIFO
  -- has room closes a loop with the slice, whose input waits for response
  -- space.
  HRSP_WAITS_INGRESS : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line         : 0..LINE_COUNT-1;
  Value        : 0..1;
  Kind         : 0..1;
  SnoopIndex   : 0..SNOOP_ENTRIES-1;
  PutIndex     : 0..PUT_ENTRIES-1;
  GroupIndex   : 0..GROUP_COUNT-1;
  ParkIndex    : 0..PARK_ENTRIES-1;
  IngressSlot  : 0..INGRESS_DEPTH-1;
  ResponseSlot : 0..RESPONSE_DEPTH-1;

  HostState    : enum { HOST_I, HOST_IM, HOST_M };
  Op           : enum { REQ_OWN, EVICT, SNP_RSP, SNOOP };
  ResponseType : enum { GRANT, SNOOP_TO_HOST, CMP };
  HeldType     : enum { HELD_NONE, HELD_GRANT, HELD_CMP };

  IngressMessage : record
    op    : Op;
    line  : Line;
    dirty : boolean;
    data  : Value;
  end;

  Response : record
    response_type : ResponseType;
    line      : Line;
    kind      : Kind;
  end;

  SnoopEntry : record
    valid     : boolean;
    line      : Line;
    forwarded : boolean;
  end;

  DataEntry : record
    valid : boolean;
    line  : Line;
    data  : Value;
    evict : boolean;
  end;

  ParkEntry : record
    valid : boolean;
    op    : Op;
    line  : Line;
  end;

  HostLine : record
    state          : HostState;
    evict_pending  : boolean;
    evict_crossed  : boolean;
    recall_pending : boolean;
    snoop_owed     : boolean;
    owed_with_line : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- one directory set with one way
  directory_valid : boolean;
  directory_line  : Line;

  snoop_entries  : array [SnoopIndex] of SnoopEntry;
  groups         : array [GroupIndex] of DataEntry;
  puts           : array [PutIndex] of DataEntry;
  parking        : array [ParkIndex] of ParkEntry;
  held           : array [Line] of HeldType;

  ingress        : array [IngressSlot] of IngressMessage;
  ingress_count  : 0..INGRESS_DEPTH;
  responses      : array [ResponseSlot] of Response;
  response_count : 0..RESPONSE_DEPTH;

  host           : array [Line] of HostLine;
  memory         : array [Line] of Value;
  latest         : array [Line] of Value;
  quiet          : boolean;

-- ----------------------------------------------------------------------------
-- Lookups
-- ----------------------------------------------------------------------------

function owned(l : Line) : boolean;
begin
  return directory_valid & directory_line = l;
end;

function data_in_block(l : Line) : boolean;
begin
  for g : GroupIndex do
    if groups[g].valid & groups[g].line = l then return true; endif;
  endfor;
  for p : PutIndex do
    if puts[p].valid & puts[p].line = l then return true; endif;
  endfor;
  return false;
end;

function snoop_open(l : Line) : boolean;
begin
  for s : SnoopIndex do
    if snoop_entries[s].valid & snoop_entries[s].line = l then return true; endif;
  endfor;
  return false;
end;

function snoop_free() : boolean;
begin
  for s : SnoopIndex do
    if !snoop_entries[s].valid then return true; endif;
  endfor;
  return false;
end;

function open_transaction(l : Line) : boolean;
begin
  return snoop_open(l) | held[l] != HELD_NONE;
end;

function parked_before(l : Line; limit : 0..PARK_ENTRIES) : boolean;
begin
  for p : ParkIndex do
    if p < limit & parking[p].valid & parking[p].line = l then return true; endif;
  endfor;
  return false;
end;

function park_count() : 0..PARK_ENTRIES;
var n : 0..PARK_ENTRIES;
begin
  n := 0;
  for p : ParkIndex do
    if parking[p].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- Arrival order is kept by filling the parking entries from index 0.
function must_park(op : Op; l : Line; older : 0..PARK_ENTRIES) : boolean;
begin
  if parked_before(l, older) | open_transaction(l) then return true; endif;
  if op = SNOOP & owned(l) & !snoop_free() then return true; endif;
  if op = REQ_OWN & directory_valid & directory_line != l then
    if !snoop_free() then return true; endif;
    if VICTIM_PARK & open_transaction(directory_line) then return true; endif;
  endif;
  return false;
end;

function response_space() : 0..RESPONSE_DEPTH;
begin
  return RESPONSE_DEPTH - response_count;
end;

function requests_outstanding() : 0..2*LINE_COUNT;
var n : 0..2*LINE_COUNT;
begin
  n := 0;
  for l : Line do
    if host[l].state = HOST_IM then n := n + 1; endif;
    if host[l].recall_pending then n := n + 1; endif;
  endfor;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Channels
-- ----------------------------------------------------------------------------

procedure send_response(t : ResponseType; l : Line; k : Kind);
begin
  assert response_count < RESPONSE_DEPTH "response queue overflow";
  responses[response_count].response_type := t;
  responses[response_count].line := l;
  responses[response_count].kind := k;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i : ResponseSlot do
    if i < response_count - 1 then responses[i] := responses[i + 1]; endif;
  endfor;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

procedure send_ingress(op : Op; l : Line; dirty : boolean; v : Value);
begin
  ingress[ingress_count].op := op;
  ingress[ingress_count].line := l;
  ingress[ingress_count].dirty := dirty;
  if dirty then
    ingress[ingress_count].data := v;
  else
    undefine ingress[ingress_count].data;
  endif;
  ingress_count := ingress_count + 1;
end;

procedure pop_ingress();
begin
  for i : IngressSlot do
    if i < ingress_count - 1 then ingress[i] := ingress[i + 1]; endif;
  endfor;
  ingress_count := ingress_count - 1;
  undefine ingress[ingress_count];
end;

-- ----------------------------------------------------------------------------
-- Block actions
-- ----------------------------------------------------------------------------

procedure open_snoop(l : Line; forwarded : boolean);
var done : boolean;
begin
  done := false;
  for s : SnoopIndex do
    if !done & !snoop_entries[s].valid then
      snoop_entries[s].valid := true;
      snoop_entries[s].line := l;
      snoop_entries[s].forwarded := forwarded;
      done := true;
    endif;
  endfor;
  assert done "no free snoop entry";
end;

procedure complete_recall(l : Line);
begin
  if data_in_block(l) then
    held[l] := HELD_CMP;
  else
    send_response(CMP, l, 1);
  endif;
end;

procedure handle_request(op : Op; l : Line);
var victim : Line;
begin
  if op = REQ_OWN then
    if owned(l) then error "REQ_OWN for a line the host already owns"; endif;
    if directory_valid then
      victim := directory_line;
      open_snoop(victim, false);
      send_response(SNOOP_TO_HOST, victim, 1);
    endif;
    directory_valid := true;
    directory_line := l;
    if data_in_block(l) then
      held[l] := HELD_GRANT;
    else
      send_response(GRANT, l, 0);
    endif;
  else
    if owned(l) then
      directory_valid := false;
      undefine directory_line;
      open_snoop(l, true);
      send_response(SNOOP_TO_HOST, l, 0);
    else
      complete_recall(l);
    endif;
  endif;
end;

procedure park(op : Op; l : Line);
var n : 0..PARK_ENTRIES;
begin
  n := park_count();
  if n = PARK_ENTRIES then error "parking entries overflow"; endif;
  parking[n].valid := true;
  parking[n].op := op;
  parking[n].line := l;
end;

procedure unpark(p : ParkIndex);
begin
  for i : ParkIndex do
    if i >= p & i < PARK_ENTRIES - 1 then parking[i] := parking[i + 1]; endif;
  endfor;
  parking[PARK_ENTRIES - 1].valid := false;
  undefine parking[PARK_ENTRIES - 1].op;
  undefine parking[PARK_ENTRIES - 1].line;
end;

-- Combining is per line here, because the two lines are in different blocks.
function group_available(l : Line) : boolean;
begin
  for g : GroupIndex do
    if !groups[g].valid | groups[g].line = l then return true; endif;
  endfor;
  return false;
end;

procedure combine(l : Line; v : Value; evict : boolean);
var done : boolean;
begin
  done := false;
  for g : GroupIndex do
    if !done & groups[g].valid & groups[g].line = l then
      assert !(evict & groups[g].evict) "two evictions of a line in one group";
      groups[g].data := v;
      groups[g].evict := groups[g].evict | evict;
      done := true;
    endif;
  endfor;
  for g : GroupIndex do
    if !done & !groups[g].valid then
      groups[g].valid := true;
      groups[g].line := l;
      groups[g].data := v;
      groups[g].evict := evict;
      done := true;
    endif;
  endfor;
  assert done "no combining group";
end;

function snoop_index(l : Line) : SnoopIndex;
begin
  for s : SnoopIndex do
    if snoop_entries[s].valid & snoop_entries[s].line = l then return s; endif;
  endfor;
  error "no snoop entry for the line";
end;

function ingress_ready() : boolean;
begin
  if ingress_count = 0 | response_space() < 2 then return false; endif;
  switch ingress[0].op
  case EVICT:
    return group_available(ingress[0].line);
  case SNP_RSP:
    return !ingress[0].dirty | group_available(ingress[0].line);
  else
    return true;
  endswitch;
end;

function block_idle() : boolean;
begin
  if ingress_count != 0 | response_count != 0 | park_count() != 0 then return false; endif;
  for l : Line do
    if held[l] != HELD_NONE | snoop_open(l) | data_in_block(l) then return false; endif;
    if host[l].state = HOST_IM | host[l].evict_pending | host[l].recall_pending then return false; endif;
    if host[l].snoop_owed then return false; endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  directory_valid := false;
  undefine directory_line;
  for s : SnoopIndex do
    snoop_entries[s].valid := false;
    undefine snoop_entries[s].line;
    undefine snoop_entries[s].forwarded;
  endfor;
  for g : GroupIndex do
    groups[g].valid := false;
    undefine groups[g].line;
    undefine groups[g].data;
    undefine groups[g].evict;
  endfor;
  for p : PutIndex do
    puts[p].valid := false;
    undefine puts[p].line;
    undefine puts[p].data;
    undefine puts[p].evict;
  endfor;
  for p : ParkIndex do
    parking[p].valid := false;
    undefine parking[p].op;
    undefine parking[p].line;
  endfor;
  for l : Line do
    held[l] := HELD_NONE;
    host[l].state := HOST_I;
    host[l].evict_pending := false;
    host[l].evict_crossed := false;
    host[l].recall_pending := false;
    host[l].snoop_owed := false;
    host[l].owed_with_line := false;
    memory[l] := 0;
    latest[l] := 0;
  endfor;
  undefine ingress;
  ingress_count := 0;
  undefine responses;
  response_count := 0;
  quiet := false;
end;

-- ----------------------------------------------------------------------------
-- Block rules
-- ----------------------------------------------------------------------------

rule "block takes ingress message"
  ingress_ready()
==>
var m : IngressMessage;
begin
  m := ingress[0];
  switch m.op
  case REQ_OWN, SNOOP:
    pop_ingress();
    if must_park(m.op, m.line, PARK_ENTRIES) then
      park(m.op, m.line);
    else
      handle_request(m.op, m.line);
    endif;

  case EVICT:
    pop_ingress();
    if owned(m.line) then
      directory_valid := false;
      undefine directory_line;
    elsif !snoop_open(m.line) then
      error "EVICT for a line neither owned nor recalled";
    endif;
    combine(m.line, m.data, true);

  case SNP_RSP:
    if !snoop_open(m.line) then error "SNP_RSP without a snoop entry"; endif;
    pop_ingress();
    if m.dirty then combine(m.line, m.data, false); endif;
    alias s : snoop_entries[snoop_index(m.line)] do
      if s.forwarded then complete_recall(m.line); endif;
      s.valid := false;
      undefine s.line;
      undefine s.forwarded;
    endalias;
  endswitch;
end;

ruleset p : ParkIndex do
  rule "block replays parked request"
    parking[p].valid & response_space() >= 2 &
    !must_park(parking[p].op, parking[p].line, p)
  ==>
  var op : Op;
  var l : Line;
  begin
    op := parking[p].op;
    l := parking[p].line;
    unpark(p);
    handle_request(op, l);
  end;
end;

-- Covers the age limit, a full group, a held response and a needed group.
ruleset g : GroupIndex; p : PutIndex do
  rule "group drains into put"
    groups[g].valid & !puts[p].valid
  ==>
  begin
    puts[p] := groups[g];
    groups[g].valid := false;
    undefine groups[g].line;
    undefine groups[g].data;
    undefine groups[g].evict;
  end;
end;

-- Fabric completions return in any order.
ruleset p : PutIndex do
  rule "fabric completes put"
    puts[p].valid & response_space() >= 1 + LINE_COUNT
  ==>
  var l : Line;
  begin
    l := puts[p].line;
    memory[l] := puts[p].data;
    if puts[p].evict then send_response(CMP, l, 0); endif;
    puts[p].valid := false;
    undefine puts[p].line;
    undefine puts[p].data;
    undefine puts[p].evict;

    for h : Line do
      if held[h] != HELD_NONE & !data_in_block(h) then
        if held[h] = HELD_GRANT then
          send_response(GRANT, h, 0);
        else
          send_response(CMP, h, 1);
        endif;
        held[h] := HELD_NONE;
      endif;
    endfor;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host and link controller rules
-- ----------------------------------------------------------------------------

ruleset l : Line do
  rule "host sends REQ_OWN"
    !quiet & host[l].state = HOST_I & !host[l].snoop_owed &
    requests_outstanding() < REQUEST_LIMIT & ingress_count < INGRESS_DEPTH
  ==>
  begin
    send_ingress(REQ_OWN, l, false, 0);
    host[l].state := HOST_IM;
  end;

  rule "link controller forwards SNOOP"
    !quiet & !host[l].recall_pending &
    requests_outstanding() < REQUEST_LIMIT & ingress_count < INGRESS_DEPTH
  ==>
  begin
    send_ingress(SNOOP, l, false, 0);
    host[l].recall_pending := true;
  end;

  -- The host's writes are folded into the value it sends.
  ruleset v : Value do
    rule "host sends EVICT"
      !quiet & host[l].state = HOST_M & ingress_count < INGRESS_DEPTH
    ==>
    begin
      send_ingress(EVICT, l, true, v);
      latest[l] := v;
      host[l].state := HOST_I;
      host[l].evict_pending := true;
      host[l].evict_crossed := false;
    end;

    rule "host sends SNP_RSP with data"
      host[l].snoop_owed & host[l].owed_with_line & ingress_count < INGRESS_DEPTH
    ==>
    begin
      send_ingress(SNP_RSP, l, true, v);
      latest[l] := v;
      host[l].snoop_owed := false;
      host[l].owed_with_line := false;
    end;
  end;

  rule "host sends SNP_RSP without data"
    host[l].snoop_owed & ingress_count < INGRESS_DEPTH
  ==>
  begin
    send_ingress(SNP_RSP, l, false, 0);
    host[l].snoop_owed := false;
    host[l].owed_with_line := false;
  end;
end;

rule "host takes response"
  response_count > 0 & (!HRSP_WAITS_INGRESS | ingress_count < INGRESS_DEPTH)
==>
var r : Response;
begin
  r := responses[0];
  pop_response();
  alias h : host[r.line] do
    switch r.response_type
    case GRANT:
      if h.state != HOST_IM then error "GRANT without a request"; endif;
      if h.evict_pending then error "GRANT ahead of the CMP of the line's EVICT"; endif;
      if memory[r.line] != latest[r.line] then error "GRANT before the line's data was written"; endif;
      h.state := HOST_M;

    case SNOOP_TO_HOST:
      if h.snoop_owed then error "second SNOOP before the SNP_RSP"; endif;
      if h.state = HOST_M then
        h.state := HOST_I;
        h.owed_with_line := true;
      else
        if !h.evict_pending | h.evict_crossed then
          error "SNOOP for a line the host does not hold";
        endif;
        h.evict_crossed := true;
        h.owed_with_line := false;
      endif;
      h.snoop_owed := true;

    case CMP:
      if r.kind = 0 then
        if !h.evict_pending then error "CMP for an EVICT that was not sent"; endif;
        h.evict_pending := false;
        h.evict_crossed := false;
      else
        if !h.recall_pending then error "recall CMP without a SNOOP"; endif;
        if h.state = HOST_M | (h.snoop_owed & h.owed_with_line) then
          error "recall finished while the host holds the line";
        endif;
        if memory[r.line] != latest[r.line] then
          error "recall finished before the line's data was written";
        endif;
        h.recall_pending := false;
      endif;
    endswitch;
  endalias;
end;

rule "link goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "link resumes"
  quiet & block_idle()
==>
begin
  quiet := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "host owner is known to the directory"
  forall l : Line do
    host[l].state = HOST_M ->
      (owned(l) | (snoop_open(l) &
        exists i : ResponseSlot do
          i < response_count & responses[i].response_type = SNOOP_TO_HOST & responses[i].line = l
        endexists))
  endforall;

invariant "one open transaction per line"
  forall l : Line do
    !(held[l] != HELD_NONE & snoop_open(l)) &
    forall s : SnoopIndex do
      forall t : SnoopIndex do
        (s < t & snoop_entries[s].valid & snoop_entries[t].valid) ->
          snoop_entries[s].line != snoop_entries[t].line
      endforall
    endforall
  endforall;

invariant "one put per line in flight"
  forall p : PutIndex do
    forall q : PutIndex do
      (p < q & puts[p].valid & puts[q].valid) -> puts[p].line != puts[q].line
    endforall
  endforall;

invariant "dirty data is never lost"
  forall l : Line do
    memory[l] != latest[l] ->
      (host[l].state = HOST_M | (host[l].snoop_owed & host[l].owed_with_line) |
       data_in_block(l) |
       exists i : IngressSlot do
         i < ingress_count & ingress[i].line = l &
         (ingress[i].op = EVICT | (ingress[i].op = SNP_RSP & ingress[i].dirty))
       endexists)
  endforall;

invariant "parked requests are within the request limit"
  park_count() <= requests_outstanding();

-- Checked as: from every reachable state the idle state can be reached. In
-- quiet states the host sends only SNP_RSP, so this also shows that the
-- block drains without any further request or eviction.
liveness "block drains to idle"
  block_idle();

-- ----------------------------------------------------------------------------
-- Cover points
-- ----------------------------------------------------------------------------

-- Each situation must be reached, or the run fails.

cover "GRANT held behind an EVICT"
  exists l : Line do held[l] = HELD_GRANT endexists;

cover "recall held behind a crossing EVICT"
  exists l : Line do held[l] = HELD_CMP & host[l].evict_pending endexists;

cover "recall held behind SNP_RSP data"
  exists l : Line do held[l] = HELD_CMP & !host[l].evict_pending endexists;

cover "EVICT crossed a victim recall"
  exists l : Line do
    host[l].evict_crossed & exists s : SnoopIndex do
      snoop_entries[s].valid & snoop_entries[s].line = l & !snoop_entries[s].forwarded
    endexists
  endexists;

cover "request parked for a snoop entry"
  exists p : ParkIndex do
    parking[p].valid & !open_transaction(parking[p].line) & !snoop_free()
  endexists;

cover "request parked behind a held victim"
  exists p : ParkIndex do
    parking[p].valid & parking[p].op = REQ_OWN & directory_valid &
    directory_line != parking[p].line & held[directory_line] = HELD_GRANT
  endexists;

cover "every parking entry in use"
  park_count() = PARK_ENTRIES;
