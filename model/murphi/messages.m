-- Danburite-SF messages: two cores, one line, the system snoop source and the coherence controller

const
  -- Contract of the write-back buffer. Set false to see a snoop miss the data
  -- of a dirty line that is still on its way to memory.
  WRITE_BACK_ANSWERS_SNOOPS : true;

  -- Set false to let the buffer keep supplying its data after an invalidating
  -- snoop has taken the line, and its write-back still reach memory.
  WRITE_BACK_YIELDS_TO_INVALIDATE : true;

  -- Late change: a lookup from another source does not wait on a core's
  -- EVICT entry, and reports that core as EVICTING (state 11).
  LATE_CHANGE : false;

  -- Set false to let the controller grant E to a READ that found only an
  -- EVICTING core, whose write-back is still on its way.
  EVICTING_COUNTS_AS_HOLDER : true;

  REQUEST_DEPTH : 3;
  SNOOP_DEPTH : 3;
  SYSTEM_SNOOPS : 2;

type
  Core : scalarset(2);
  SystemSlot : 0..SYSTEM_SNOOPS-1;
  SystemCount : 0..SYSTEM_SNOOPS;
  Sequence : 0..3;

  CacheState : enum { CACHE_I, CACHE_S, CACHE_E, CACHE_M };
  CopyState : enum { COPY_I, COPY_S, COPY_EM, COPY_EVICTING };
  LookupOp : enum { OP_READ, OP_READ_UNIQUE, OP_SNOOP_SHARED, OP_SNOOP_INVALIDATE };
  RequestOp : enum { REQ_READ, REQ_READ_UNIQUE, REQ_FILL, REQ_EVICT, REQ_EVICT_DONE, REQ_SNOOP_ACK };

  Request : record
    op : RequestOp;
    state : CopyState;
    dirty : boolean;
  end;

  Snoop : record
    invalidate : boolean;
    system : boolean;
    slot : SystemSlot;
    requester : Core;
  end;

  CoreView : record
    cache : CacheState;
    latest : boolean;
    want : enum { WANT_NONE, WANT_READ, WANT_UNIQUE };
    write_back : boolean;
    write_back_latest : boolean;
    write_back_owner : boolean;
    write_back_done : boolean;
    grant : boolean;
    grant_state : CacheState;
    grant_latest : boolean;
    requests : array [0..REQUEST_DEPTH-1] of Request;
    request_count : 0..REQUEST_DEPTH;
    snoops : array [0..SNOOP_DEPTH-1] of Snoop;
    snoop_count : 0..SNOOP_DEPTH;
  end;

  Transaction : record
    active : boolean;
    op : LookupOp;
    responses : array [Core] of boolean;
    others_hold : boolean;
  end;

  SystemWait : record
    op : LookupOp;
    sequence : Sequence;
  end;

var
  cores : array [Core] of CoreView;
  memory_latest : boolean;

  copy : array [Core] of CopyState;
  fill_entry : array [Core] of boolean;
  evict_entry : array [Core] of boolean;
  core_waiting : array [Core] of boolean;
  core_waiting_op : array [Core] of LookupOp;
  system_queue : array [SystemSlot] of SystemWait;
  system_queue_count : SystemCount;

  core_transaction : array [Core] of Transaction;
  system_transaction : array [SystemSlot] of Transaction;
  system_outstanding : SystemCount;
  next_sequence : Sequence;
  next_compare : Sequence;

-- State order
function copy_rank(state : CopyState) : 0..2;
begin
  switch state
    case COPY_I: return 0;
    case COPY_S: return 1;
    else return 2;
  endswitch;
end;

function cache_rank(state : CacheState) : 0..2;
begin
  switch state
    case CACHE_I: return 0;
    case CACHE_S: return 1;
    else return 2;
  endswitch;
end;

function to_copy(state : CacheState) : CopyState;
begin
  switch state
    case CACHE_I: return COPY_I;
    case CACHE_S: return COPY_S;
    else return COPY_EM;
  endswitch;
end;

-- Core request channel
function has_room(c : Core) : boolean;
begin
  return cores[c].request_count < REQUEST_DEPTH;
end;

procedure send(c : Core; op : RequestOp; state : CopyState; dirty : boolean);
begin
  alias view : cores[c] do
    if view.request_count = REQUEST_DEPTH then
      error "request channel overflow";
    endif;
    view.requests[view.request_count].op := op;
    if op = REQ_FILL | op = REQ_SNOOP_ACK then
      view.requests[view.request_count].state := state;
    endif;
    if op = REQ_EVICT then
      view.requests[view.request_count].dirty := dirty;
    endif;
    view.request_count := view.request_count + 1;
  endalias;
end;

procedure take_request(c : Core; index : 0..REQUEST_DEPTH-1);
begin
  alias view : cores[c] do
    for i : 0..REQUEST_DEPTH-2 do
      if i >= index & i + 1 < view.request_count then
        view.requests[i] := view.requests[i + 1];
      endif;
    endfor;
    undefine view.requests[view.request_count - 1];
    view.request_count := view.request_count - 1;
  endalias;
end;

-- A write leaves every other copy of the data stale
procedure stale_others(c : Core);
begin
  for d : Core do
    if d != c then
      if cores[d].cache != CACHE_I then
        cores[d].latest := false;
      endif;
      if cores[d].write_back then
        cores[d].write_back_latest := false;
      endif;
      if cores[d].grant then
        cores[d].grant_latest := false;
      endif;
    endif;
  endfor;
  memory_latest := false;
end;

-- Tag compare
procedure check_copies();
begin
  for c : Core do
    if copy_rank(copy[c]) < cache_rank(cores[c].cache) then
      error "lookup compared against a copy that shows less than the cache holds";
    endif;
  endfor;
end;

-- The state that a compare reports for core c
function reported(c : Core) : CopyState;
begin
  if LATE_CHANGE & copy[c] = COPY_I & evict_entry[c] then
    return COPY_EVICTING;
  endif;
  return copy[c];
end;

function must_snoop(c : Core; op : LookupOp) : boolean;
begin
  return reported(c) != COPY_I & (op = OP_READ_UNIQUE | op = OP_SNOOP_INVALIDATE | reported(c) != COPY_S);
end;

procedure deliver(c : Core; snoop : Snoop);
begin
  alias view : cores[c] do
    if view.snoop_count = SNOOP_DEPTH then
      error "snoop channel overflow";
    endif;
    view.snoops[view.snoop_count] := snoop;
    view.snoop_count := view.snoop_count + 1;
  endalias;
end;

procedure open_transaction(var txn : Transaction; op : LookupOp);
begin
  txn.active := true;
  txn.op := op;
  txn.others_hold := false;
  for c : Core do
    txn.responses[c] := false;
  endfor;
end;

procedure compare_core(requester : Core; op : LookupOp);
var
  snoop : Snoop;
begin
  check_copies();
  open_transaction(core_transaction[requester], op);
  snoop.invalidate := op = OP_READ_UNIQUE;
  snoop.system := false;
  undefine snoop.slot;
  snoop.requester := requester;
  for c : Core do
    if c != requester then
      if copy[c] != COPY_I | (reported(c) = COPY_EVICTING & EVICTING_COUNTS_AS_HOLDER) then
        core_transaction[requester].others_hold := true;
      endif;
      if must_snoop(c, op) then
        deliver(c, snoop);
        core_transaction[requester].responses[c] := true;
      endif;
    endif;
  endfor;
  fill_entry[requester] := true;
end;

procedure compare_system(op : LookupOp; sequence : Sequence);
var
  snoop : Snoop;
  slot : SystemSlot;
begin
  if sequence != next_compare then
    error "system snoops compared out of order";
  endif;
  next_compare := (next_compare + 1) % 4;

  check_copies();
  slot := 0;
  while system_transaction[slot].active do
    slot := slot + 1;
  endwhile;
  open_transaction(system_transaction[slot], op);
  snoop.invalidate := op = OP_SNOOP_INVALIDATE;
  snoop.system := true;
  snoop.slot := slot;
  undefine snoop.requester;
  for c : Core do
    if must_snoop(c, op) then
      deliver(c, snoop);
      system_transaction[slot].responses[c] := true;
    endif;
  endfor;
end;

function line_blocked() : boolean;
begin
  return exists c : Core do fill_entry[c] | evict_entry[c] endexists;
end;

-- What holds a lookup of core c; with the late change only FILL entries and
-- its own EVICT entry
function blocked_for_core(c : Core) : boolean;
begin
  if LATE_CHANGE then
    return evict_entry[c] | exists d : Core do fill_entry[d] endexists;
  endif;
  return line_blocked();
end;

function blocked_for_system() : boolean;
begin
  if LATE_CHANGE then
    return exists d : Core do fill_entry[d] endexists;
  endif;
  return line_blocked();
end;

-- With the late change a core that waits on its own EVICT entry holds no
-- other source (R15).
function anyone_waiting() : boolean;
begin
  return system_queue_count > 0
    | exists c : Core do core_waiting[c] & !(LATE_CHANGE & evict_entry[c]) endexists;
end;

-- Start state
startstate "reset"
begin
  for c : Core do
    alias view : cores[c] do
      view.cache := CACHE_I;
      undefine view.latest;
      view.want := WANT_NONE;
      view.write_back := false;
      undefine view.write_back_latest;
      undefine view.write_back_owner;
      view.write_back_done := false;
      view.grant := false;
      undefine view.grant_state;
      undefine view.grant_latest;
      undefine view.requests;
      view.request_count := 0;
      undefine view.snoops;
      view.snoop_count := 0;
    endalias;
    copy[c] := COPY_I;
    fill_entry[c] := false;
    evict_entry[c] := false;
    core_waiting[c] := false;
    undefine core_waiting_op[c];
    undefine core_transaction[c];
    core_transaction[c].active := false;
  endfor;
  memory_latest := true;
  undefine system_queue;
  system_queue_count := 0;
  undefine system_transaction;
  for s : SystemSlot do
    system_transaction[s].active := false;
  endfor;
  system_outstanding := 0;
  next_sequence := 0;
  next_compare := 0;
end;

-- Cores
ruleset c : Core do

  rule "core sends READ"
    cores[c].want = WANT_NONE & cores[c].cache = CACHE_I
    & has_room(c)
  ==>
  begin
    cores[c].want := WANT_READ;
    send(c, REQ_READ, COPY_I, false);
  end;

  rule "core sends READ_UNIQUE"
    cores[c].want = WANT_NONE & (cores[c].cache = CACHE_I | cores[c].cache = CACHE_S)
    & has_room(c)
  ==>
  begin
    cores[c].want := WANT_UNIQUE;
    send(c, REQ_READ_UNIQUE, COPY_I, false);
  end;

  rule "core writes its line"
    cores[c].cache = CACHE_E | cores[c].cache = CACHE_M
  ==>
  begin
    stale_others(c);
    cores[c].cache := CACHE_M;
    cores[c].latest := true;
  end;

  rule "core evicts a clean line"
    (cores[c].cache = CACHE_S | cores[c].cache = CACHE_E) & cores[c].want = WANT_NONE
    & has_room(c)
  ==>
  begin
    cores[c].cache := CACHE_I;
    undefine cores[c].latest;
    send(c, REQ_EVICT, COPY_I, false);
  end;

  rule "core evicts a dirty line"
    cores[c].cache = CACHE_M & cores[c].want = WANT_NONE
    & has_room(c)
  ==>
  begin
    if cores[c].write_back then
      error "second write-back of one line";
    endif;
    cores[c].write_back := true;
    cores[c].write_back_latest := cores[c].latest;
    cores[c].write_back_owner := true;
    cores[c].cache := CACHE_I;
    undefine cores[c].latest;
    send(c, REQ_EVICT, COPY_I, true);
  end;

  rule "core takes its fill"
    cores[c].grant
    & has_room(c)
  ==>
  begin
    alias view : cores[c] do
      if view.want = WANT_NONE then
        error "fill data without a request";
      endif;
      view.cache := view.grant_state;
      view.latest := view.grant_latest;
      view.want := WANT_NONE;
      view.grant := false;
      undefine view.grant_state;
      undefine view.grant_latest;
      send(c, REQ_FILL, to_copy(view.cache), false);
    endalias;
  end;

  rule "core ends its write-back"
    cores[c].write_back_done
    & has_room(c)
  ==>
  begin
    alias view : cores[c] do
      if !view.write_back then
        error "write-back completion without a write-back";
      endif;
      view.write_back := false;
      undefine view.write_back_latest;
      undefine view.write_back_owner;
      view.write_back_done := false;
      send(c, REQ_EVICT_DONE, COPY_I, false);
    endalias;
  end;

  -- A core answers snoops whatever its own requests are doing, but it stalls
  -- them while its request channel is full of its own updates.
  rule "core answers a snoop"
    cores[c].snoop_count > 0
    & has_room(c)
  ==>
  var
    snoop : Snoop;
    before : CacheState;
    supplied : boolean;
    latest : boolean;
  begin
    alias view : cores[c] do
      snoop := view.snoops[0];
      for i : 0..SNOOP_DEPTH-2 do
        view.snoops[i] := view.snoops[i + 1];
      endfor;
      undefine view.snoops[SNOOP_DEPTH-1];
      view.snoop_count := view.snoop_count - 1;

      before := view.cache;
      supplied := false;
      latest := false;
      if view.cache = CACHE_M then
        supplied := true;
        latest := view.latest;
      elsif view.cache = CACHE_I & view.write_back & view.write_back_owner & WRITE_BACK_ANSWERS_SNOOPS then
        supplied := true;
        latest := view.write_back_latest;
        if snoop.invalidate & WRITE_BACK_YIELDS_TO_INVALIDATE then
          view.write_back_owner := false;
        endif;
      endif;

      if snoop.invalidate then
        view.cache := CACHE_I;
        undefine view.latest;
      elsif view.cache != CACHE_I then
        view.cache := CACHE_S;
      endif;

      if view.cache != before then
        send(c, REQ_SNOOP_ACK, to_copy(view.cache), false);
      endif;
    endalias;

    -- The controller writes snoop data back to memory as it arrives.
    if supplied then
      memory_latest := latest;
    endif;

    if snoop.system then
      alias txn : system_transaction[snoop.slot] do
        if !txn.active | !txn.responses[c] then
          error "snoop answer for a finished system snoop";
        endif;
        txn.responses[c] := false;
      endalias;
    else
      alias txn : core_transaction[snoop.requester] do
        if !txn.active | !txn.responses[c] then
          error "snoop answer for a finished request";
        endif;
        txn.responses[c] := false;
      endalias;
    endif;
  end;

endruleset;

-- System snoop source
ruleset invalidate : boolean do
  rule "system sends a snoop"
    system_outstanding < SYSTEM_SNOOPS
  ==>
  var
    op : LookupOp;
  begin
    if invalidate then
      op := OP_SNOOP_INVALIDATE;
    else
      op := OP_SNOOP_SHARED;
    endif;
    system_outstanding := system_outstanding + 1;
    if anyone_waiting() | blocked_for_system() then
      system_queue[system_queue_count].op := op;
      system_queue[system_queue_count].sequence := next_sequence;
      system_queue_count := system_queue_count + 1;
    else
      compare_system(op, next_sequence);
    endif;
    next_sequence := (next_sequence + 1) % 4;
  end;
endruleset;

-- Filter: lookups, replays and updates
ruleset c : Core do

  rule "filter takes a lookup"
    cores[c].request_count > 0 & (cores[c].requests[0].op = REQ_READ | cores[c].requests[0].op = REQ_READ_UNIQUE)
  ==>
  var
    op : LookupOp;
  begin
    if cores[c].requests[0].op = REQ_READ then
      op := OP_READ;
    else
      op := OP_READ_UNIQUE;
    endif;
    take_request(c, 0);
    if fill_entry[c] | core_waiting[c] then
      error "second lookup from one core on one line";
    endif;
    if blocked_for_core(c) | anyone_waiting() then
      core_waiting[c] := true;
      core_waiting_op[c] := op;
    else
      compare_core(c, op);
    endif;
  end;

  rule "filter replays a core lookup"
    core_waiting[c] & !blocked_for_core(c)
  ==>
  begin
    core_waiting[c] := false;
    compare_core(c, core_waiting_op[c]);
    undefine core_waiting_op[c];
  end;

  -- Updates pass the lookups queued ahead of them, never other updates.
  ruleset index : 0..REQUEST_DEPTH-1 do
    rule "filter takes an update"
      index < cores[c].request_count
      & cores[c].requests[index].op != REQ_READ & cores[c].requests[index].op != REQ_READ_UNIQUE
      & forall i : 0..REQUEST_DEPTH-1 do
          i >= index | cores[c].requests[i].op = REQ_READ | cores[c].requests[i].op = REQ_READ_UNIQUE
        endforall
    ==>
    var
      request : Request;
    begin
      request := cores[c].requests[index];
      take_request(c, index);
      switch request.op
        case REQ_FILL:
          if !fill_entry[c] then
            error "FILL without a FILL entry";
          endif;
          fill_entry[c] := false;
          copy[c] := request.state;
        case REQ_EVICT:
          if copy[c] = COPY_I then
            error "EVICT of a line that the copy does not hold";
          endif;
          copy[c] := COPY_I;
          if request.dirty then
            if evict_entry[c] then
              error "dirty EVICT over an EVICT entry";
            endif;
            evict_entry[c] := true;
          endif;
        case REQ_EVICT_DONE:
          if !evict_entry[c] then
            error "EVICT_DONE without an EVICT entry";
          endif;
          evict_entry[c] := false;
        case REQ_SNOOP_ACK:
          if copy_rank(request.state) > copy_rank(copy[c]) then
            error "SNOOP_ACK raises the copy";
          endif;
          copy[c] := request.state;
      else
        error "unknown update";
      endswitch;
    end;
  endruleset;

endruleset;

rule "filter replays the system head"
  system_queue_count > 0 & !blocked_for_system()
==>
begin
  compare_system(system_queue[0].op, system_queue[0].sequence);
  for i : 0..SYSTEM_SNOOPS-2 do
    system_queue[i] := system_queue[i + 1];
  endfor;
  undefine system_queue[SYSTEM_SNOOPS-1];
  system_queue_count := system_queue_count - 1;
end;

-- Coherence controller
ruleset c : Core do

  rule "controller grants a fill"
    core_transaction[c].active & !exists d : Core do core_transaction[c].responses[d] endexists
  ==>
  begin
    alias txn : core_transaction[c] do
      if txn.op = OP_READ & txn.others_hold then
        cores[c].grant_state := CACHE_S;
      else
        cores[c].grant_state := CACHE_E;
      endif;
      cores[c].grant_latest := memory_latest;
      cores[c].grant := true;
      undefine txn;
      txn.active := false;
    endalias;
  end;

  rule "controller completes a write-back"
    cores[c].write_back & !cores[c].write_back_done
  ==>
  begin
    if cores[c].write_back_owner then
      memory_latest := cores[c].write_back_latest;
    endif;
    cores[c].write_back_done := true;
  end;

endruleset;

ruleset s : SystemSlot do
  rule "controller completes a system snoop"
    system_transaction[s].active & !exists d : Core do system_transaction[s].responses[d] endexists
  ==>
  begin
    undefine system_transaction[s];
    system_transaction[s].active := false;
    system_outstanding := system_outstanding - 1;
  end;
endruleset;

-- Properties
invariant "single writer"
  forall c : Core do
    (cores[c].cache = CACHE_E | cores[c].cache = CACHE_M)
    -> forall d : Core do d = c | cores[d].cache = CACHE_I endforall
  endforall;

invariant "copy never shows less than the cache"
  forall c : Core do
    fill_entry[c] | copy_rank(copy[c]) >= cache_rank(cores[c].cache)
  endforall;

invariant "valid copies hold the latest data"
  forall c : Core do
    cores[c].cache = CACHE_I | cores[c].latest
  endforall;

liveness "everything drains"
  system_outstanding = 0 & system_queue_count = 0
  & forall c : Core do
      cores[c].want = WANT_NONE & !cores[c].write_back & cores[c].request_count = 0
      & cores[c].snoop_count = 0 & !fill_entry[c] & !evict_entry[c] & !core_waiting[c]
      & !core_transaction[c].active
    endforall;
