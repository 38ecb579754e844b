-- ============================================================================
-- wcb_slice_pipeline.m  Cycle model of one slice's ownership pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  LINE_COUNT      : 2;
  INPUT_DEPTH     : 2;
  DIR_QUEUE_DEPTH : 2;
  SNOOP_ENTRIES   : 1;
  PUT_ENTRIES     : 1;
  GROUP_COUNT     : 1;
  PARK_ENTRIES    : 2;
  REQUEST_LIMIT   : 2;

  -- A REQ_OWN whose victim still has its GRANT held is parked until that
  -- GRANT has been sent.
  VICTIM_PARK     : true;

  -- The resolve stage sees the race table as written by the message that
  -- resolved one cycle earlier. Without this bypass a back-to-back message
  -- for the same line misses the snoop entry, hold or parking entry that its
  -- predecessor has just made.
  RESOLVE_BYPASS  : true;

  -- One pool for snoop entries and put entries, the arrangement that the
  -- separate pools replaced. Kept to show that the deadlock check fires.
  SHARED_POOL     : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line         : 0..LINE_COUNT-1;
  Value        : 0..1;
  Kind         : 0..1;
  InputSlot    : 0..INPUT_DEPTH-1;
  DirSlot      : 0..DIR_QUEUE_DEPTH-1;
  SnoopIndex   : 0..SNOOP_ENTRIES-1;
  PutIndex     : 0..PUT_ENTRIES-1;
  GroupIndex   : 0..GROUP_COUNT-1;
  ParkIndex    : 0..PARK_ENTRIES-1;

  HostState    : enum { HOST_I, HOST_IM, HOST_M };
  Op           : enum { REQ_OWN, EVICT, SNP_RSP, SNOOP };
  ResponseType : enum { GRANT, SNOOP_TO_HOST, CMP };
  HeldType     : enum { HELD_NONE, HELD_GRANT, HELD_CMP };
  HostAction   : enum { ACT_NONE, ACT_REQ_OWN, ACT_EVICT, ACT_FORWARD_SNOOP,
                        ACT_SNP_RSP_DATA, ACT_SNP_RSP_CLEAN };

  Message : record
    op    : Op;
    line  : Line;
    dirty : boolean;
    data  : Value;
  end;

  DirWork : record
    op   : Op;
    line : Line;
  end;

  -- one directory set with one way
  Row : record
    valid : boolean;
    line  : Line;
  end;

  Snapshot : record
    older_parked : boolean;
    open_tx      : boolean;
    snoop_open   : boolean;
    data         : boolean;
  end;

  ResolveStage : record
    valid  : boolean;
    op     : Op;
    line   : Line;
    replay : boolean;
    row    : Row;
    snap   : Snapshot;
  end;

  WriteRegister : record
    valid : boolean;
    row   : Row;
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
    valid     : boolean;
    op        : Op;
    line      : Line;
    replaying : boolean;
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
  input_queue   : array [InputSlot] of Message;
  input_count   : 0..INPUT_DEPTH;
  dir_queue     : array [DirSlot] of DirWork;
  dir_count     : 0..DIR_QUEUE_DEPTH;
  resolve       : ResolveStage;
  write_reg     : WriteRegister;
  sram          : Row;

  snoop_entries : array [SnoopIndex] of SnoopEntry;
  groups        : array [GroupIndex] of DataEntry;
  puts          : array [PutIndex] of DataEntry;
  parking       : array [ParkIndex] of ParkEntry;
  held          : array [Line] of HeldType;

  host          : array [Line] of HostLine;
  memory        : array [Line] of Value;
  latest        : array [Line] of Value;
  quiet         : boolean;

-- ----------------------------------------------------------------------------
-- Lookups
-- ----------------------------------------------------------------------------

-- Directory as the next lookup would see it, pending write included
function directory_row() : Row;
begin
  if write_reg.valid then return write_reg.row; endif;
  return sram;
end;

function row_has(r : Row; l : Line) : boolean;
begin
  return r.valid & r.line = l;
end;

function owned(l : Line) : boolean;
begin
  return row_has(directory_row(), l);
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

function put_busy() : boolean;
begin
  return exists p : PutIndex do puts[p].valid endexists;
end;

function snoop_free() : boolean;
begin
  if SHARED_POOL & put_busy() then return false; endif;
  for s : SnoopIndex do
    if !snoop_entries[s].valid then return true; endif;
  endfor;
  return false;
end;

function open_transaction(l : Line) : boolean;
begin
  return snoop_open(l) | held[l] != HELD_NONE;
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

function replay_index() : 0..PARK_ENTRIES;
begin
  for p : ParkIndex do
    if parking[p].valid & parking[p].replaying then return p; endif;
  endfor;
  return PARK_ENTRIES;
end;

function parked_before(l : Line; limit : 0..PARK_ENTRIES) : boolean;
begin
  for p : ParkIndex do
    if p < limit & parking[p].valid & parking[p].line = l then return true; endif;
  endfor;
  return false;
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

-- Park test on the current state, used to pick a parked request to replay
function must_park_now(op : Op; l : Line; older : 0..PARK_ENTRIES) : boolean;
var r : Row;
begin
  r := directory_row();
  if parked_before(l, older) | open_transaction(l) then return true; endif;
  if op = SNOOP & row_has(r, l) & !snoop_free() then return true; endif;
  if op = REQ_OWN & r.valid & r.line != l then
    if !snoop_free() then return true; endif;
    if VICTIM_PARK & open_transaction(r.line) then return true; endif;
  endif;
  return false;
end;

function take_snapshot(l : Line; older : 0..PARK_ENTRIES) : Snapshot;
var s : Snapshot;
begin
  s.older_parked := parked_before(l, older);
  s.open_tx := open_transaction(l);
  s.snoop_open := snoop_open(l);
  s.data := data_in_block(l);
  return s;
end;

function group_match(l : Line) : 0..GROUP_COUNT;
begin
  for g : GroupIndex do
    if groups[g].valid & groups[g].line = l then return g; endif;
  endfor;
  return GROUP_COUNT;
end;

function group_free() : 0..GROUP_COUNT;
begin
  for g : GroupIndex do
    if !groups[g].valid then return g; endif;
  endfor;
  return GROUP_COUNT;
end;

function put_free() : 0..PUT_ENTRIES;
begin
  if SHARED_POOL & exists s : SnoopIndex do snoop_entries[s].valid endexists then
    return PUT_ENTRIES;
  endif;
  for p : PutIndex do
    if !puts[p].valid then return p; endif;
  endfor;
  return PUT_ENTRIES;
end;

function group_busy() : boolean;
begin
  return exists g : GroupIndex do groups[g].valid endexists;
end;

function decode_needs_group() : boolean;
begin
  return input_count > 0 &
         (input_queue[0].op = EVICT | (input_queue[0].op = SNP_RSP & input_queue[0].dirty)) &
         group_match(input_queue[0].line) = GROUP_COUNT & group_free() = GROUP_COUNT;
end;

function drain_forced(g : GroupIndex) : boolean;
begin
  return held[groups[g].line] != HELD_NONE | decode_needs_group();
end;

function block_idle() : boolean;
begin
  if input_count != 0 | dir_count != 0 | resolve.valid | write_reg.valid then return false; endif;
  if park_count() != 0 then return false; endif;
  for l : Line do
    if held[l] != HELD_NONE | snoop_open(l) | data_in_block(l) then return false; endif;
    if host[l].state = HOST_IM | host[l].evict_pending | host[l].recall_pending then return false; endif;
    if host[l].snoop_owed then return false; endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Host and link controller
-- ----------------------------------------------------------------------------

function host_can(a : HostAction; l : Line; v : Value) : boolean;
begin
  if a != ACT_EVICT & a != ACT_SNP_RSP_DATA & v != 0 then return false; endif;
  switch a
  case ACT_NONE:
    return l = 0;
  case ACT_REQ_OWN:
    return !quiet & input_count < INPUT_DEPTH & host[l].state = HOST_I &
           !host[l].snoop_owed & requests_outstanding() < REQUEST_LIMIT;
  case ACT_EVICT:
    return !quiet & input_count < INPUT_DEPTH & host[l].state = HOST_M;
  case ACT_FORWARD_SNOOP:
    return !quiet & input_count < INPUT_DEPTH & !host[l].recall_pending &
           requests_outstanding() < REQUEST_LIMIT;
  case ACT_SNP_RSP_DATA:
    return input_count < INPUT_DEPTH & host[l].snoop_owed & host[l].owed_with_line;
  case ACT_SNP_RSP_CLEAN:
    return input_count < INPUT_DEPTH & host[l].snoop_owed;
  endswitch;
end;

-- The host's writes are folded into the value it sends.
procedure host_send(a : HostAction; l : Line; v : Value; var m : Message; var valid : boolean);
begin
  valid := a != ACT_NONE;
  if !valid then return; endif;
  m.line := l;
  m.dirty := false;
  undefine m.data;
  switch a
  case ACT_REQ_OWN:
    m.op := REQ_OWN;
    host[l].state := HOST_IM;
  case ACT_EVICT:
    m.op := EVICT;
    m.dirty := true;
    m.data := v;
    latest[l] := v;
    host[l].state := HOST_I;
    host[l].evict_pending := true;
    host[l].evict_crossed := false;
  case ACT_FORWARD_SNOOP:
    m.op := SNOOP;
    host[l].recall_pending := true;
  case ACT_SNP_RSP_DATA:
    m.op := SNP_RSP;
    m.dirty := true;
    m.data := v;
    latest[l] := v;
    host[l].snoop_owed := false;
    host[l].owed_with_line := false;
  case ACT_SNP_RSP_CLEAN:
    m.op := SNP_RSP;
    host[l].snoop_owed := false;
    host[l].owed_with_line := false;
  endswitch;
end;

-- Responses reach the host in the order the slice sends them.
procedure deliver(t : ResponseType; l : Line; k : Kind);
begin
  alias h : host[l] do
    switch t
    case GRANT:
      if h.state != HOST_IM then error "GRANT without a request"; endif;
      if h.evict_pending then error "GRANT ahead of the CMP of the line's EVICT"; endif;
      if memory[l] != latest[l] then error "GRANT before the line's data was written"; endif;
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
      if k = 0 then
        if !h.evict_pending then error "CMP for an EVICT that was not sent"; endif;
        h.evict_pending := false;
        h.evict_crossed := false;
      else
        if !h.recall_pending then error "recall CMP without a SNOOP"; endif;
        if h.state = HOST_M | (h.snoop_owed & h.owed_with_line) then
          error "recall finished while the host holds the line";
        endif;
        if memory[l] != latest[l] then
          error "recall finished before the line's data was written";
        endif;
        h.recall_pending := false;
      endif;
    endswitch;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Race table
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

procedure close_snoop(l : Line; var forwarded : boolean);
var done : boolean;
begin
  done := false;
  for s : SnoopIndex do
    if !done & snoop_entries[s].valid & snoop_entries[s].line = l then
      forwarded := snoop_entries[s].forwarded;
      snoop_entries[s].valid := false;
      undefine snoop_entries[s].line;
      undefine snoop_entries[s].forwarded;
      done := true;
    endif;
  endfor;
  if !done then error "SNP_RSP without a snoop entry"; endif;
end;

procedure park(op : Op; l : Line);
var n : 0..PARK_ENTRIES;
begin
  n := park_count();
  if n = PARK_ENTRIES then error "parking entries overflow"; endif;
  parking[n].valid := true;
  parking[n].op := op;
  parking[n].line := l;
  parking[n].replaying := false;
end;

procedure unpark(p : ParkIndex);
begin
  for i : ParkIndex do
    if i >= p & i < PARK_ENTRIES - 1 then parking[i] := parking[i + 1]; endif;
  endfor;
  parking[PARK_ENTRIES - 1].valid := false;
  undefine parking[PARK_ENTRIES - 1].op;
  undefine parking[PARK_ENTRIES - 1].line;
  undefine parking[PARK_ENTRIES - 1].replaying;
end;

procedure complete_recall(l : Line; data : boolean);
begin
  if data then
    held[l] := HELD_CMP;
  else
    deliver(CMP, l, 1);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Resolve stage
-- ----------------------------------------------------------------------------

procedure resolve_message(row : Row; var next_write : WriteRegister);
var parks    : boolean;
var forwarded: boolean;
var p        : 0..PARK_ENTRIES;
begin
  alias m : resolve do
    next_write.valid := false;
    undefine next_write.row;

    switch m.op
    case REQ_OWN, SNOOP:
      parks := m.snap.older_parked | m.snap.open_tx;
      if m.op = SNOOP & row_has(row, m.line) & !snoop_free() then parks := true; endif;
      if m.op = REQ_OWN & row.valid & row.line != m.line then
        if !snoop_free() then parks := true; endif;
        if VICTIM_PARK & open_transaction(row.line) then parks := true; endif;
      endif;

      p := replay_index();
      if parks then
        if m.replay then
          parking[p].replaying := false;
        else
          park(m.op, m.line);
        endif;
      else
        if m.replay then unpark(p); endif;

        if m.op = REQ_OWN then
          if row_has(row, m.line) then error "REQ_OWN for a line the host already owns"; endif;
          if row.valid then
            open_snoop(row.line, false);
            deliver(SNOOP_TO_HOST, row.line, 1);
          endif;
          next_write.valid := true;
          next_write.row.valid := true;
          next_write.row.line := m.line;
          if m.snap.data then
            held[m.line] := HELD_GRANT;
          else
            deliver(GRANT, m.line, 0);
          endif;
        else
          if row_has(row, m.line) then
            next_write.valid := true;
            next_write.row.valid := false;
            undefine next_write.row.line;
            open_snoop(m.line, true);
            deliver(SNOOP_TO_HOST, m.line, 0);
          else
            complete_recall(m.line, m.snap.data);
          endif;
        endif;
      endif;

    case EVICT:
      if row_has(row, m.line) then
        next_write.valid := true;
        next_write.row.valid := false;
        undefine next_write.row.line;
      elsif !m.snap.snoop_open then
        error "EVICT for a line neither owned nor recalled";
      endif;

    case SNP_RSP:
      close_snoop(m.line, forwarded);
      if forwarded then complete_recall(m.line, m.snap.data); endif;
    endswitch;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine input_queue;
  input_count := 0;
  undefine dir_queue;
  dir_count := 0;
  undefine resolve;
  resolve.valid := false;
  undefine write_reg;
  write_reg.valid := false;
  undefine sram;
  sram.valid := false;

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
    undefine parking[p].replaying;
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
  quiet := false;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

-- Every decision below reads the state at the start of the cycle, except
-- where a bypass is named.
ruleset action : HostAction; l : Line; v : Value; complete : boolean; age : boolean do
  rule "clock cycle"
    host_can(action, l, v) &
    (!complete | put_busy()) &
    (!age | group_busy())
  ==>
  var incoming       : Message;
  var incoming_valid : boolean;
  var old_write      : WriteRegister;
  var next_write     : WriteRegister;
  var row            : Row;
  var drain_group    : 0..GROUP_COUNT;
  var drain_put      : 0..PUT_ENTRIES;
  var decode         : boolean;
  var decode_group   : 0..GROUP_COUNT;
  var issue          : boolean;
  var issue_replay   : boolean;
  var issue_park     : 0..PARK_ENTRIES;
  var issue_work     : DirWork;
  var issue_row      : Row;
  var issue_snap     : Snapshot;
  var released       : array [Line] of HeldType;
  var done           : boolean;
  begin
    -- host message, queued at the end of the cycle
    host_send(action, l, v, incoming, incoming_valid);

    -- group drain
    drain_group := GROUP_COUNT;
    drain_put := put_free();
    if drain_put != PUT_ENTRIES then
      for g : GroupIndex do
        if drain_group = GROUP_COUNT & groups[g].valid & (age | drain_forced(g)) then
          drain_group := g;
        endif;
      endfor;
    endif;

    -- decode, sending data to combining and work to the directory queue
    decode := false;
    decode_group := GROUP_COUNT;
    if input_count > 0 & dir_count < DIR_QUEUE_DEPTH then
      if input_queue[0].op = EVICT | (input_queue[0].op = SNP_RSP & input_queue[0].dirty) then
        decode_group := group_match(input_queue[0].line);
        if decode_group = drain_group then decode_group := GROUP_COUNT; endif;
        if decode_group = GROUP_COUNT then decode_group := group_free(); endif;
        decode := decode_group != GROUP_COUNT;
      else
        decode := true;
      endif;
    endif;

    -- lookup issue, replays first, only while the port has no write
    old_write := write_reg;
    issue := false;
    issue_replay := false;
    issue_park := PARK_ENTRIES;
    if !old_write.valid then
      if !(resolve.valid & resolve.replay) then
        for p : ParkIndex do
          if issue_park = PARK_ENTRIES & parking[p].valid &
             !must_park_now(parking[p].op, parking[p].line, p) then
            issue_park := p;
          endif;
        endfor;
      endif;
      if issue_park != PARK_ENTRIES then
        issue := true;
        issue_replay := true;
        issue_work.op := parking[issue_park].op;
        issue_work.line := parking[issue_park].line;
        parking[issue_park].replaying := true;
      elsif dir_count > 0 then
        issue := true;
        issue_work := dir_queue[0];
      endif;
    endif;
    if issue then
      issue_row := sram;
      if !RESOLVE_BYPASS then
        issue_snap := take_snapshot(issue_work.line, issue_park);
      endif;
    endif;

    -- held responses whose data has left the block
    for h : Line do
      released[h] := HELD_NONE;
      if held[h] != HELD_NONE & !data_in_block(h) then released[h] := held[h]; endif;
    endfor;

    -- resolve, with the same-set bypass from the write register
    next_write.valid := false;
    undefine next_write.row;
    if resolve.valid then
      if old_write.valid then
        row := old_write.row;
      else
        row := resolve.row;
      endif;
      resolve_message(row, next_write);
    endif;

    if issue & RESOLVE_BYPASS then
      if issue_replay then issue_park := replay_index(); endif;
      issue_snap := take_snapshot(issue_work.line, issue_park);
    endif;

    -- send released responses
    for h : Line do
      if released[h] != HELD_NONE then
        held[h] := HELD_NONE;
        if released[h] = HELD_GRANT then deliver(GRANT, h, 0); else deliver(CMP, h, 1); endif;
      endif;
    endfor;

    -- directory port
    if old_write.valid then sram := old_write.row; endif;
    write_reg := next_write;

    -- lookup result into the resolve stage
    undefine resolve;
    resolve.valid := false;
    if issue then
      resolve.valid := true;
      resolve.op := issue_work.op;
      resolve.line := issue_work.line;
      resolve.replay := issue_replay;
      resolve.row := issue_row;
      resolve.snap := issue_snap;
      if !issue_replay then
        for i : DirSlot do
          if i < dir_count - 1 then dir_queue[i] := dir_queue[i + 1]; endif;
        endfor;
        dir_count := dir_count - 1;
        undefine dir_queue[dir_count];
      endif;
    endif;

    -- apply drain and decode
    if drain_group != GROUP_COUNT then
      puts[drain_put] := groups[drain_group];
      groups[drain_group].valid := false;
      undefine groups[drain_group].line;
      undefine groups[drain_group].data;
      undefine groups[drain_group].evict;
    endif;

    if decode then
      alias m : input_queue[0] do
        if decode_group != GROUP_COUNT then
          alias g : groups[decode_group] do
            if g.valid then
              assert !(m.op = EVICT & g.evict) "two evictions of a line in one group";
              g.evict := g.evict | m.op = EVICT;
            else
              g.valid := true;
              g.line := m.line;
              g.evict := m.op = EVICT;
            endif;
            g.data := m.data;
          endalias;
        endif;
        dir_queue[dir_count].op := m.op;
        dir_queue[dir_count].line := m.line;
        dir_count := dir_count + 1;
      endalias;
      for i : InputSlot do
        if i < input_count - 1 then input_queue[i] := input_queue[i + 1]; endif;
      endfor;
      input_count := input_count - 1;
      undefine input_queue[input_count];
    endif;

    -- fabric completion
    if complete then
      done := false;
      for p : PutIndex do
        if !done & puts[p].valid then
          memory[puts[p].line] := puts[p].data;
          if puts[p].evict then deliver(CMP, puts[p].line, 0); endif;
          puts[p].valid := false;
          undefine puts[p].line;
          undefine puts[p].data;
          undefine puts[p].evict;
          done := true;
        endif;
      endfor;
    endif;

    -- host message into the input queue
    if incoming_valid then
      input_queue[input_count] := incoming;
      input_count := input_count + 1;
    endif;
  end;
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
    host[l].state = HOST_M -> owned(l)
  endforall;

invariant "one open transaction per line"
  forall l : Line do
    !(held[l] != HELD_NONE & snoop_open(l))
  endforall;

invariant "dirty data is never lost"
  forall l : Line do
    memory[l] != latest[l] ->
      (host[l].state = HOST_M | (host[l].snoop_owed & host[l].owed_with_line) |
       data_in_block(l) |
       exists i : InputSlot do
         i < input_count & input_queue[i].line = l & input_queue[i].dirty
       endexists)
  endforall;

invariant "parked requests are within the request limit"
  park_count() <= requests_outstanding();

-- Checked as: from every reachable state the idle state can be reached. In
-- quiet cycles the host sends only SNP_RSP, so this also shows that the
-- slice drains without any further request or eviction.
liveness "slice drains to idle"
  block_idle();

-- ----------------------------------------------------------------------------
-- Cover points
-- ----------------------------------------------------------------------------

-- Each situation must be reached, or the run fails.

cover "same-set bypass corrects a stale row"
  resolve.valid & write_reg.valid &
  (resolve.row.valid != write_reg.row.valid |
   (resolve.row.valid & write_reg.row.valid & resolve.row.line != write_reg.row.line));

cover "recall held behind a crossing EVICT"
  exists l : Line do held[l] = HELD_CMP & host[l].evict_pending endexists;

cover "GRANT held behind an EVICT"
  exists l : Line do held[l] = HELD_GRANT endexists;

cover "parked request replayed"
  resolve.valid & resolve.replay;

cover "every parking entry in use"
  park_count() = PARK_ENTRIES;

cover "decode waits for a combining group"
  decode_needs_group();

cover "directory queue full"
  dir_count = DIR_QUEUE_DEPTH;

cover "input queue full while a SNP_RSP is owed"
  input_count = INPUT_DEPTH & exists l : Line do host[l].snoop_owed endexists;
