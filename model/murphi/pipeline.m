-- Danburite-SF slice pipeline, one rule per clock cycle

const
  -- Second-review fixes. Set either false to get back the plan as first
  -- written and its counterexample.
  FIX_CREDIT_AFTER_COMPARE : true;
  FIX_REPLAY_BY_AGE : true;

  -- Late change: a lookup from another source reports a core with an EVICT
  -- entry on its line as EVICTING (state 11) instead of waiting. The late
  -- model gives core 0 a second slot, so that its own lookup can wait on its
  -- own EVICT entry.
  LATE_CHANGE : false;
  FIRST_CORE_SLOTS : 1;

  -- Review fixes of the late change (R14, R15, R18)
  FIX_EVICTING_IN_STAGE_B : true;
  FIX_OWN_EVICT_NOT_OLDER : true;
  FIX_EXEMPTION_SEES_EVICT_DONE : true;

  CORES : 2;
  LINES : 2;
  PENDING_PER_CORE : 1;
  SYSTEM_SLOTS : 2;
  SYSTEM_CREDITS : 2;
  RESULT_DEPTH : 2;
  MAX_WAITS : 4;

type
  Core : 0..CORES-1;
  Line : 0..LINES-1;
  Slot : 0..FIRST_CORE_SLOTS-1;
  QueueIndex : 0..SYSTEM_SLOTS-1;
  QueueCount : 0..SYSTEM_SLOTS;
  Age : 0..CORES*FIRST_CORE_SLOTS;
  Offset : 0..SYSTEM_SLOTS+3;
  Credits : 0..SYSTEM_CREDITS;
  Waits : 0..MAX_WAITS;
  Source : 0..CORES;
  LookupKind : 0..CORES+1;

  TagState : enum { TAG_I, TAG_EM, TAG_EVICTING };
  SlotKind : enum { SLOT_FREE, SLOT_WAIT, SLOT_REPLAY, SLOT_FILL_COMPARE, SLOT_FILL, SLOT_EVICT };
  UpdateOp : enum { UP_FILL, UP_EVICT, UP_EVICT_DONE };

  -- One way per core. The line is undefined while the state is I.
  TagEntry : record
    state : TagState;
    line : Line;
  end;

  ReadEntry : record
    unknown : boolean;
    entry : TagEntry;
  end;

  Update : record
    valid : boolean;
    op : UpdateOp;
    core : Core;
    line : Line;
    state : TagState;
    dirty : boolean;
  end;

  Lookup : record
    valid : boolean;
    system : boolean;
    core : Core;
    line : Line;
    replay : boolean;
    slot : Slot;
    offset : Offset;
    waits : Waits;
    evicting : array [Core] of boolean;
  end;

  CoreSlot : record
    kind : SlotKind;
    line : Line;
    woken : boolean;
    age : Age;
    waits : Waits;
  end;

  SystemEntry : record
    line : Line;
    woken : boolean;
    offset : Offset;
    waits : Waits;
  end;

  SlotTable : array [Core] of array [Slot] of CoreSlot;
  SystemQueue : array [QueueIndex] of SystemEntry;

var
  -- Pipeline registers
  input : Lookup;
  stage_a : Lookup;
  stage_b : Lookup;
  stage_b_read : array [Core] of ReadEntry;
  stage_c : boolean;
  results : 0..RESULT_DEPTH;

  -- Updates and tags
  update : Update;
  previous : Update;
  macro : array [Core] of TagEntry;

  -- Pending table
  slots : SlotTable;
  queue : SystemQueue;
  queue_count : QueueCount;
  head_in_flight : boolean;
  head_age : Age;
  replay_pointer : Source;

  -- Top side
  credits : Credits;
  credit_returns : 0..2;

-- Tag functions
function hit(entry : TagEntry; line : Line) : TagState;
begin
  if entry.state = TAG_I then
    return TAG_I;
  endif;
  if entry.line = line then
    return entry.state;
  endif;
  return TAG_I;
end;

function writes_tag(u : Update) : boolean;
begin
  return u.valid & u.op != UP_EVICT_DONE;
end;

function written(u : Update) : TagEntry;
var
  entry : TagEntry;
begin
  if u.op = UP_EVICT | u.state = TAG_I then
    entry.state := TAG_I;
    undefine entry.line;
  else
    entry.state := u.state;
    entry.line := u.line;
  endif;
  return entry;
end;

-- The copy as every update accepted so far leaves it
function reference(c : Core; line : Line) : TagState;
begin
  if writes_tag(update) & update.core = c then
    return hit(written(update), line);
  endif;
  return hit(macro[c], line);
end;

-- The EVICT entry of core c on the line, after every update accepted so far
function evict_reference(c : Core; line : Line) : boolean;
begin
  if update.valid & update.core = c & update.line = line then
    if update.op = UP_EVICT & update.dirty then
      return true;
    elsif update.op = UP_EVICT_DONE then
      return false;
    endif;
  endif;
  return exists s : Slot do slots[c][s].kind = SLOT_EVICT & slots[c][s].line = line endexists;
end;

-- What a compare must give for core c: the copy, else EVICTING for an EVICT
-- entry of a core other than the requester, else I
function expected_state(c : Core; line : Line; requester : Source) : TagState;
begin
  if reference(c, line) != TAG_I then
    return reference(c, line);
  endif;
  if c != requester & evict_reference(c, line) then
    return TAG_EVICTING;
  endif;
  return TAG_I;
end;

function holds_any(c : Core) : boolean;
begin
  return exists line : Line do reference(c, line) != TAG_I endexists;
end;

-- Table queries on the state at the start of the cycle
function is_entry(kind : SlotKind) : boolean;
begin
  return kind = SLOT_FILL_COMPARE | kind = SLOT_FILL | kind = SLOT_EVICT;
end;

function is_waiting(kind : SlotKind) : boolean;
begin
  return kind = SLOT_WAIT | kind = SLOT_REPLAY;
end;

-- Only core 0 has more than PENDING_PER_CORE slots.
function usable(c : Core; s : Slot) : boolean;
begin
  return c = 0 | s < PENDING_PER_CORE;
end;

function retired_by_update(c : Core; s : Slot) : boolean;
begin
  return update.valid & update.core = c
    & ((update.op = UP_FILL & slots[c][s].kind = SLOT_FILL)
       | (update.op = UP_EVICT_DONE & slots[c][s].kind = SLOT_EVICT))
    & update.line = slots[c][s].line;
end;

-- The requester of a lookup, CORES for a system snoop
function requester_of(l : Lookup) : Source;
begin
  if l.system then
    return CORES;
  endif;
  return l.core;
end;

-- With the late change only FILL entries and the requester's own EVICT
-- entries make a lookup wait.
function blocks(kind : SlotKind; owner : Core; requester : Source) : boolean;
begin
  if LATE_CHANGE & kind = SLOT_EVICT then
    return owner = requester;
  endif;
  return is_entry(kind);
end;

-- In stage A an entry that the update register retires counts as gone, and
-- one that it creates counts as present.
function entry_present(line : Line; requester : Source) : boolean;
begin
  if update.valid & update.op = UP_EVICT & update.dirty & update.line = line
     & (!LATE_CHANGE | update.core = requester) then
    return true;
  endif;
  return exists c : Core do exists s : Slot do
    blocks(slots[c][s].kind, c, requester) & slots[c][s].line = line & !retired_by_update(c, s)
  endexists endexists;
end;

-- Core c has an EVICT entry on the line, as stage A sees the table
function evicting_at_a(c : Core; line : Line) : boolean;
begin
  if update.valid & update.op = UP_EVICT & update.dirty & update.line = line & update.core = c then
    return true;
  endif;
  return exists s : Slot do
    slots[c][s].kind = SLOT_EVICT & slots[c][s].line = line & !retired_by_update(c, s)
  endexists;
end;

-- A waiting slot that is neither woken nor being woken, while its core has an
-- EVICT entry on its line
function sleeps_on_own_evict(c : Core; s : Slot) : boolean;
begin
  return slots[c][s].kind = SLOT_WAIT & !slots[c][s].woken
    & !(update.valid & (update.op = UP_FILL | update.op = UP_EVICT_DONE) & update.line = slots[c][s].line)
    & evicting_at_a(c, slots[c][s].line);
end;

function evict_done_of(c : Core) : boolean;
begin
  return update.valid & update.op = UP_EVICT_DONE & update.core = c;
end;

-- With the late change a waiting slot is no older waiter while its core has
-- an EVICT entry on its line in the table and the update register holds no
-- EVICT_DONE of that core (R15, R18). Stage A reads this without the update's
-- line compare, so an EVICT_DONE of the core for another line makes the slot
-- count for that cycle.
function counts_as_older(c : Core; s : Slot) : boolean;
begin
  if !LATE_CHANGE | !FIX_OWN_EVICT_NOT_OLDER then
    return true;
  endif;
  return !((exists other : Slot do
              slots[c][other].kind = SLOT_EVICT & slots[c][other].line = slots[c][s].line
            endexists)
           & !(FIX_EXEMPTION_SEES_EVICT_DONE & evict_done_of(c)));
end;

function lookup_outstanding(c : Core) : boolean;
begin
  return (input.valid & !input.system & input.core = c)
    | (stage_a.valid & !stage_a.system & stage_a.core = c)
    | exists s : Slot do
        slots[c][s].kind != SLOT_FREE & slots[c][s].kind != SLOT_EVICT
      endexists;
end;

-- Slots a new request of core c can count on, as the top keeps its credits
function free_slots(c : Core) : -3..FIRST_CORE_SLOTS;
var
  count : -3..FIRST_CORE_SLOTS;
begin
  count := 0;
  for s : Slot do
    if usable(c, s) & (slots[c][s].kind = SLOT_FREE | retired_by_update(c, s)) then
      count := count + 1;
    endif;
  endfor;
  if input.valid & !input.system & input.core = c then
    count := count - 1;
  endif;
  if stage_a.valid & !stage_a.system & !stage_a.replay & stage_a.core = c then
    count := count - 1;
  endif;
  if update.valid & update.op = UP_EVICT & update.dirty & update.core = c then
    count := count - 1;
  endif;
  return count;
end;

function system_in_slice() : 0..SYSTEM_SLOTS+3;
var
  count : 0..SYSTEM_SLOTS+3;
begin
  count := queue_count;
  if input.valid & input.system then
    count := count + 1;
  endif;
  if stage_a.valid & stage_a.system & !(stage_a.replay & FIX_CREDIT_AFTER_COMPARE) then
    count := count + 1;
  endif;
  if stage_b.valid & stage_b.system & !(stage_b.replay & FIX_CREDIT_AFTER_COMPARE) then
    count := count + 1;
  endif;
  return count;
end;

-- Stage A entry, decided on registered state
function one(flag : boolean) : 0..1;
begin
  if flag then
    return 1;
  endif;
  return 0;
end;

function reserve_ok() : boolean;
begin
  return one(stage_a.valid) + one(stage_b.valid) + one(stage_c) + results < RESULT_DEPTH;
end;

function replay_pending() : boolean;
begin
  if queue_count > 0 & !head_in_flight then
    if queue[0].woken then
      return true;
    endif;
  endif;
  return exists c : Core do exists s : Slot do
    slots[c][s].kind = SLOT_WAIT & slots[c][s].woken
  endexists endexists;
end;

function input_moves() : boolean;
begin
  return input.valid & reserve_ok() & !replay_pending();
end;

-- Contracts of the cores, the controller and the top
function lookup_legal(kind : LookupKind; line : Line) : boolean;
begin
  if kind = 0 then
    return line = 0;
  endif;
  if input.valid & !input_moves() then
    return false;
  endif;
  if kind = CORES + 1 then
    return credits > 0;
  endif;
  return !lookup_outstanding(kind - 1) & free_slots(kind - 1) > 0 & !holds_any(kind - 1);
end;

function update_legal(kind : 1..3; c : Core; line : Line; flag : boolean) : boolean;
begin
  switch kind
    case 1:
      -- FILL after the lookup has passed its compare
      return !flag & exists s : Slot do
        slots[c][s].kind = SLOT_FILL & slots[c][s].line = line & !retired_by_update(c, s)
      endexists;
    case 2:
      -- EVICT, dirty when flag
      return reference(c, line) != TAG_I & !lookup_outstanding(c) & (!flag | free_slots(c) > 0);
    case 3:
      return !flag & exists s : Slot do
        slots[c][s].kind = SLOT_EVICT & slots[c][s].line = line & !retired_by_update(c, s)
      endexists;
  endswitch;
  return false;
end;

-- Age order of waiting slots and the system head
function aged_count() : Age;
var
  count : Age;
begin
  count := 0;
  for c : Core do
    for s : Slot do
      if slots[c][s].kind = SLOT_WAIT | slots[c][s].kind = SLOT_REPLAY | slots[c][s].kind = SLOT_FILL_COMPARE then
        count := count + 1;
      endif;
    endfor;
  endfor;
  if queue_count > 0 then
    count := count + 1;
  endif;
  return count;
end;

procedure drop_age(age : Age);
begin
  for c : Core do
    for s : Slot do
      if !isundefined(slots[c][s].age) then
        if slots[c][s].age > age then
          slots[c][s].age := slots[c][s].age - 1;
        endif;
      endif;
    endfor;
  endfor;
  if !isundefined(head_age) then
    if head_age > age then
      head_age := head_age - 1;
    endif;
  endif;
end;

procedure clear_slot(c : Core; s : Slot);
begin
  if FIX_REPLAY_BY_AGE & !isundefined(slots[c][s].age) then
    drop_age(slots[c][s].age);
  endif;
  undefine slots[c][s];
  slots[c][s].kind := SLOT_FREE;
end;

-- System queue
procedure set_head_age();
begin
  if FIX_REPLAY_BY_AGE then
    head_age := aged_count() - 1;
  endif;
end;

procedure join_queue(line : Line; offset : Offset; waits : Waits; woken : boolean);
begin
  if queue_count = SYSTEM_SLOTS then
    error "system snoop finds no free system slot";
  endif;
  queue[queue_count].line := line;
  queue[queue_count].offset := offset;
  queue[queue_count].waits := waits;
  queue[queue_count].woken := woken;
  queue_count := queue_count + 1;
  if queue_count = 1 then
    set_head_age();
  else
    queue[queue_count - 1].woken := false;
  endif;
end;

-- The next entry is replayed as soon as it becomes head.
procedure pop_queue();
begin
  if FIX_REPLAY_BY_AGE then
    drop_age(head_age);
    undefine head_age;
  endif;
  for i : 0..SYSTEM_SLOTS-2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[SYSTEM_SLOTS-1];
  queue_count := queue_count - 1;
  if queue_count > 0 then
    queue[0].woken := true;
    set_head_age();
  endif;
end;

procedure count_wait(var waits : Waits);
begin
  if waits = MAX_WAITS then
    error "waiter sent back to wait too often (starvation)";
  endif;
  waits := waits + 1;
end;

-- Offsets count the system snoops ahead, for the order check
procedure passed_compare(offset : Offset; var waiting_a : Lookup; var waiting_input : Lookup);
begin
  if offset != 0 then
    error "system snoops passed the compare out of order";
  endif;
  if waiting_input.valid & waiting_input.system then
    waiting_input.offset := waiting_input.offset - 1;
  endif;
  if waiting_a.valid & waiting_a.system then
    waiting_a.offset := waiting_a.offset - 1;
  endif;
  for i : QueueIndex do
    if i < queue_count then
      if !(i = 0 & head_in_flight) then
        queue[i].offset := queue[i].offset - 1;
      endif;
    endif;
  endfor;
end;

procedure return_credit(var returns : 0..2);
begin
  if returns = 1 then
    error "two system credits returned in one cycle";
  endif;
  returns := returns + 1;
end;

startstate "reset"
begin
  undefine input;
  input.valid := false;
  undefine stage_a;
  stage_a.valid := false;
  undefine stage_b;
  stage_b.valid := false;
  undefine stage_b_read;
  stage_c := false;
  results := 0;

  undefine update;
  update.valid := false;
  undefine previous;
  previous.valid := false;
  for c : Core do
    macro[c].state := TAG_I;
    undefine macro[c].line;
    for s : Slot do
      undefine slots[c][s];
      slots[c][s].kind := SLOT_FREE;
    endfor;
  endfor;
  undefine queue;
  queue_count := 0;
  head_in_flight := false;
  undefine head_age;
  replay_pointer := 0;

  credits := SYSTEM_CREDITS;
  credit_returns := 0;
end;

procedure clock(lookup_kind : LookupKind; lookup_line : Line;
                update_kind : 0..3; update_core : Core; update_line : Line; update_flag : boolean;
                result_ready : boolean);
var
  old_slots : SlotTable;
  old_queue : SystemQueue;
  old_queue_count : QueueCount;
  old_head_in_flight : boolean;
  old_update : Update;
  old_a : Lookup;
  old_b : Lookup;
  old_c : boolean;
  old_input : Lookup;
  old_results : 0..RESULT_DEPTH;
  present : boolean;
  older : boolean;
  older_awake : boolean;
  older_passed : boolean;
  aged : boolean;
  a_waits : boolean;
  b_waits : boolean;
  evict_takes : boolean;
  skipped : boolean;
  found : boolean;
  returns : 0..2;
  merged : array [Core] of TagEntry;
  next_a : Lookup;
  chosen : boolean;
  chosen_system : boolean;
  chosen_core : Core;
  chosen_slot : Slot;
  best : Age;
  source : Source;
  offset : Offset;
begin
  old_slots := slots;
  old_queue := queue;
  old_queue_count := queue_count;
  old_head_in_flight := head_in_flight;
  old_update := update;
  old_a := stage_a;
  old_b := stage_b;
  old_c := stage_c;
  old_input := input;
  old_results := results;
  returns := 0;

  -- Stage A match, on the table as registered. A waiter that holds the lookup
  -- only because of an EVICT_DONE of its core for another line is the cost
  -- that R18 accepts, so it counts as awake for the R15 check.
  present := false;
  older := false;
  older_awake := false;
  older_passed := false;
  if old_a.valid then
    present := entry_present(old_a.line, requester_of(old_a));
    if FIX_REPLAY_BY_AGE & !(old_a.system & old_a.replay & !FIX_CREDIT_AFTER_COMPARE) then
      for c : Core do
        for s : Slot do
          aged := false;
          if is_waiting(slots[c][s].kind) & slots[c][s].line = old_a.line then
            if !old_a.replay then
              aged := true;
            elsif old_a.system then
              aged := slots[c][s].age < head_age;
            elsif !(c = old_a.core & s = old_a.slot) then
              aged := slots[c][s].age < slots[old_a.core][old_a.slot].age;
            endif;
          endif;
          if aged then
            if counts_as_older(c, s) then
              older := true;
              older_awake := older_awake | !sleeps_on_own_evict(c, s) | evict_done_of(c);
            elsif !evicting_at_a(c, old_a.line) then
              older_passed := true;
            endif;
          endif;
        endfor;
      endfor;
      -- Only the system head counts, in flight or not. The snoops queued behind it can't be replayed, so
      -- a lookup that waited for them would spin and could keep the head itself from its replay.
      if !old_a.replay then
        if queue_count > 0 then
          if queue[0].line = old_a.line then
            older := true;
            older_awake := true;
          endif;
        endif;
      elsif !old_a.system & queue_count > 0 then
        if queue[0].line = old_a.line & head_age < slots[old_a.core][old_a.slot].age then
          older := true;
          older_awake := true;
        endif;
      endif;
    endif;
  endif;

  if LATE_CHANGE & older & !present & !older_awake then
    error "lookup held behind a waiter that sleeps on its own EVICT entry";
  endif;
  if LATE_CHANGE & !older & !present & older_passed then
    error "lookup passed an older waiter whose EVICT entry retires in this cycle";
  endif;

  -- Retirement wakes every slot that waits on the line
  if old_update.valid & (old_update.op = UP_FILL | old_update.op = UP_EVICT_DONE) then
    for c : Core do
      for s : Slot do
        if slots[c][s].kind = SLOT_WAIT & slots[c][s].line = old_update.line then
          slots[c][s].woken := true;
        endif;
      endfor;
    endfor;
    for i : QueueIndex do
      if i < queue_count then
        if queue[i].line = old_update.line & !(i = 0 & head_in_flight) then
          queue[i].woken := true;
        endif;
      endif;
    endfor;
  endif;

  -- Stage B
  b_waits := false;
  if old_b.valid then
    b_waits := old_update.valid & old_update.op = UP_EVICT & old_update.dirty & old_update.line = old_b.line
               & (!LATE_CHANGE | old_update.core = requester_of(old_b));
  endif;
  if b_waits then
    if old_b.system then
      if old_b.replay & FIX_CREDIT_AFTER_COMPARE then
        head_in_flight := false;
        queue[0].woken := false;
        count_wait(queue[0].waits);
      else
        count_wait(old_b.waits);
        join_queue(old_b.line, old_b.offset, old_b.waits, false);
      endif;
    else
      alias waiter : slots[old_b.core][old_b.slot] do
        waiter.kind := SLOT_WAIT;
        waiter.woken := false;
        count_wait(waiter.waits);
      endalias;
    endif;
  elsif old_b.valid then
    -- The previous update wrote on the edge that captured the read.
    for c : Core do
      if writes_tag(previous) & previous.core = c then
        merged[c] := written(previous);
      elsif stage_b_read[c].unknown then
        error "compare used macro bits written on the edge that read them";
      else
        merged[c] := stage_b_read[c].entry;
      endif;
      if writes_tag(old_update) & old_update.core = c then
        merged[c] := written(old_update);
      endif;
      if LATE_CHANGE then
        -- Stage B corrects the flag from stage A by the update register
        if FIX_EVICTING_IN_STAGE_B & old_update.valid & old_update.core = c & old_update.line = old_b.line then
          if old_update.op = UP_EVICT & old_update.dirty then
            old_b.evicting[c] := true;
          elsif old_update.op = UP_EVICT_DONE then
            old_b.evicting[c] := false;
          endif;
        endif;
        if hit(merged[c], old_b.line) = TAG_I & old_b.evicting[c] then
          merged[c].state := TAG_EVICTING;
          merged[c].line := old_b.line;
        endif;
        if hit(merged[c], old_b.line) != expected_state(c, old_b.line, requester_of(old_b)) then
          error "compare gave a state other than the copy and the EVICT entries give";
        endif;
      elsif hit(merged[c], old_b.line) != reference(c, old_b.line) then
        error "compare missed an update accepted in an earlier cycle";
      endif;
      for s : Slot do
        if blocks(old_slots[c][s].kind, c, requester_of(old_b)) & old_slots[c][s].line = old_b.line
           & !(!old_b.system & c = old_b.core & s = old_b.slot) then
          error "lookup compared while its line has a pending entry";
        endif;
      endfor;
    endfor;

    if old_b.system then
      passed_compare(old_b.offset, old_a, old_input);
      if FIX_CREDIT_AFTER_COMPARE then
        return_credit(returns);
        if old_b.replay then
          head_in_flight := false;
          pop_queue();
        endif;
      endif;
    else
      alias waiter : slots[old_b.core][old_b.slot] do
        if FIX_REPLAY_BY_AGE then
          drop_age(waiter.age);
        endif;
        undefine waiter.age;
        undefine waiter.woken;
        waiter.kind := SLOT_FILL;
      endalias;
    endif;
  endif;

  -- Stage A outcome
  a_waits := false;
  if old_a.valid & old_a.system then
    if old_a.replay & FIX_CREDIT_AFTER_COMPARE then
      if present | older then
        head_in_flight := false;
        queue[0].woken := older & !present;
        if present then
          count_wait(queue[0].waits);
        endif;
        a_waits := true;
      endif;
    elsif !old_a.replay & (old_queue_count > 0 | (FIX_CREDIT_AFTER_COMPARE & b_waits & old_b.system)) then
      join_queue(old_a.line, old_a.offset, old_a.waits, true);
      a_waits := true;
    elsif present | older then
      if present then
        count_wait(old_a.waits);
      endif;
      join_queue(old_a.line, old_a.offset, old_a.waits, older & !present);
      a_waits := true;
    elsif !old_a.replay & !FIX_CREDIT_AFTER_COMPARE then
      return_credit(returns);
    endif;
  elsif old_a.valid then
    if !old_a.replay then
      -- A dirty EVICT in the update register takes the lowest free slot.
      evict_takes := old_update.valid & old_update.op = UP_EVICT & old_update.dirty & old_update.core = old_a.core;
      skipped := false;
      found := false;
      for s : Slot do
        if !found & usable(old_a.core, s) & old_slots[old_a.core][s].kind = SLOT_FREE then
          if evict_takes & !skipped then
            skipped := true;
          else
            found := true;
            old_a.slot := s;
          endif;
        endif;
      endfor;
      if !found then
        error "core lookup finds no free slot";
      endif;
      slots[old_a.core][old_a.slot].line := old_a.line;
      slots[old_a.core][old_a.slot].waits := 0;
      if FIX_REPLAY_BY_AGE then
        slots[old_a.core][old_a.slot].age := aged_count();
      endif;
    endif;
    alias waiter : slots[old_a.core][old_a.slot] do
      if present | older then
        waiter.kind := SLOT_WAIT;
        waiter.woken := older & !present;
        -- Every retirement on the line wakes a lookup that waits on its own
        -- EVICT entry, and that wait ends with its own EVICT_DONE, so it is
        -- not counted.
        if present & !(LATE_CHANGE & evicting_at_a(old_a.core, old_a.line)) then
          count_wait(waiter.waits);
        endif;
        a_waits := true;
      else
        waiter.kind := SLOT_FILL_COMPARE;
        undefine waiter.woken;
      endif;
    endalias;
  endif;

  -- Macro read for the lookup that moves on to stage B
  undefine stage_b;
  undefine stage_b_read;
  stage_b.valid := false;
  if old_a.valid & !a_waits then
    stage_b := old_a;
    if LATE_CHANGE then
      for c : Core do
        stage_b.evicting[c] := evicting_at_a(c, old_a.line);
      endfor;
    endif;
    for c : Core do
      stage_b_read[c].unknown := writes_tag(old_update) & old_update.core = c;
      if !stage_b_read[c].unknown then
        stage_b_read[c].entry := macro[c];
      endif;
    endfor;
  endif;

  -- Stage C and the result queue
  if result_ready then
    results := results - 1;
  endif;
  if old_c then
    if results = RESULT_DEPTH then
      error "result queue overflow";
    endif;
    results := results + 1;
  endif;
  stage_c := old_b.valid & !b_waits;

  -- Update register write, retire and allocate
  if writes_tag(old_update) then
    macro[old_update.core] := written(old_update);
  endif;
  if old_update.valid & (old_update.op = UP_FILL | old_update.op = UP_EVICT_DONE) then
    found := false;
    for s : Slot do
      if retired_by_update(old_update.core, s) then
        found := true;
      endif;
    endfor;
    if !found then
      error "retiring update finds no entry";
    endif;
    for s : Slot do
      if ((old_update.op = UP_FILL & old_slots[old_update.core][s].kind = SLOT_FILL)
          | (old_update.op = UP_EVICT_DONE & old_slots[old_update.core][s].kind = SLOT_EVICT))
         & old_slots[old_update.core][s].line = old_update.line then
        clear_slot(old_update.core, s);
      endif;
    endfor;
  endif;
  if old_update.valid & old_update.op = UP_EVICT & old_update.dirty then
    found := false;
    for s : Slot do
      if !found & usable(old_update.core, s) & old_slots[old_update.core][s].kind = SLOT_FREE then
        found := true;
        slots[old_update.core][s].kind := SLOT_EVICT;
        slots[old_update.core][s].line := old_update.line;
      endif;
    endfor;
    if !found then
      error "dirty EVICT finds no free slot";
    endif;
  endif;
  undefine previous;
  previous.valid := false;
  if writes_tag(old_update) then
    previous.valid := true;
    previous.op := old_update.op;
    previous.core := old_update.core;
    previous.line := old_update.line;
    previous.state := old_update.state;
  endif;

  -- Update accepted at the pins
  undefine update;
  update.valid := update_kind != 0;
  if update.valid then
    update.core := update_core;
    update.line := update_line;
    switch update_kind
      case 1:
        update.op := UP_FILL;
        update.state := TAG_EM;
      case 2:
        update.op := UP_EVICT;
        update.dirty := update_flag;
        update.state := TAG_I;
      case 3:
        update.op := UP_EVICT_DONE;
    endswitch;
  endif;

  -- Replay choice, from the woken bits as registered
  chosen := false;
  chosen_system := false;
  undefine chosen_core;
  undefine chosen_slot;
  if FIX_REPLAY_BY_AGE then
    best := 0;
    for c : Core do
      for s : Slot do
        if old_slots[c][s].kind = SLOT_WAIT & old_slots[c][s].woken & slots[c][s].kind = SLOT_WAIT then
          if !chosen | slots[c][s].age < best then
            chosen := true;
            chosen_core := c;
            chosen_slot := s;
            best := slots[c][s].age;
          endif;
        endif;
      endfor;
    endfor;
    if old_queue_count > 0 & !old_head_in_flight then
      if old_queue[0].woken & (!chosen | head_age < best) then
        chosen := true;
        chosen_system := true;
      endif;
    endif;
  else
    for step : 0..CORES do
      if !chosen then
        source := (replay_pointer + step) % (CORES + 1);
        if source = CORES then
          if old_queue_count > 0 & !old_head_in_flight then
            if old_queue[0].woken then
              chosen := true;
              chosen_system := true;
            endif;
          endif;
        else
          for s : Slot do
            if !chosen & old_slots[source][s].kind = SLOT_WAIT & old_slots[source][s].woken
               & slots[source][s].kind = SLOT_WAIT then
              chosen := true;
              chosen_core := source;
              chosen_slot := s;
            endif;
          endfor;
        endif;
        if chosen then
          replay_pointer := (source + 1) % (CORES + 1);
        endif;
      endif;
    endfor;
  endif;

  -- Entry to stage A: a replay first, then the input register, each only
  -- with a result-queue entry reserved on the registered count
  undefine next_a;
  next_a.valid := false;
  if one(old_a.valid) + one(old_b.valid) + one(old_c) + old_results < RESULT_DEPTH then
    if chosen_system then
      next_a.valid := true;
      next_a.system := true;
      next_a.line := queue[0].line;
      next_a.replay := true;
      next_a.offset := queue[0].offset;
      if FIX_CREDIT_AFTER_COMPARE then
        head_in_flight := true;
        queue[0].woken := false;
      else
        next_a.waits := queue[0].waits;
        return_credit(returns);
        pop_queue();
      endif;
    elsif chosen then
      next_a.valid := true;
      next_a.system := false;
      next_a.core := chosen_core;
      next_a.slot := chosen_slot;
      next_a.line := slots[chosen_core][chosen_slot].line;
      next_a.replay := true;
      slots[chosen_core][chosen_slot].kind := SLOT_REPLAY;
      slots[chosen_core][chosen_slot].woken := false;
    elsif old_input.valid then
      next_a := old_input;
      old_input.valid := false;
    endif;
  endif;
  stage_a := next_a;
  if old_input.valid then
    input := old_input;
  else
    undefine input;
    input.valid := false;
  endif;

  -- Lookup accepted at the pins
  if lookup_kind != 0 then
    if old_input.valid then
      error "lookup accepted while the input register is full";
    endif;
    offset := system_in_slice();
    undefine input;
    input.valid := true;
    input.line := lookup_line;
    input.replay := false;
    if lookup_kind = CORES + 1 then
      input.system := true;
      input.offset := offset;
      input.waits := 0;
      credits := credits - 1;
    else
      input.system := false;
      input.core := lookup_kind - 1;
    endif;
  endif;

  -- The top counts a returned credit a cycle after credit_valid.
  if credits + credit_returns > SYSTEM_CREDITS then
    error "top holds more system credits than the slice has slots";
  endif;
  credits := credits + credit_returns;
  credit_returns := returns;
end;

-- One request from the top per cycle
ruleset result_ready : boolean do

  rule "idle cycle"
    !result_ready | results > 0
  ==>
  begin
    clock(0, 0, 0, 0, 0, false, result_ready);
  end;

  ruleset kind : 1..CORES+1; line : Line do
    rule "lookup cycle"
      lookup_legal(kind, line) & (!result_ready | results > 0)
    ==>
    begin
      clock(kind, line, 0, 0, 0, false, result_ready);
    end;
  endruleset;

  ruleset kind : 1..3; c : Core; line : Line; flag : boolean do
    rule "update cycle"
      update_legal(kind, c, line, flag) & (!result_ready | results > 0)
    ==>
    begin
      clock(0, 0, kind, c, line, flag, result_ready);
    end;
  endruleset;

endruleset;

-- Properties
invariant "system snoops fit their slots"
  system_in_slice() <= SYSTEM_SLOTS;

invariant "no system credit lost"
  (system_in_slice() = 0 & !(stage_a.valid & stage_a.system) & !(stage_b.valid & stage_b.system) & credit_returns = 0)
  -> credits = SYSTEM_CREDITS;

-- A waiter that is not woken must have an entry on its line whose
-- retirement will wake it.
function entry_on(line : Line) : boolean;
begin
  return exists c : Core do exists s : Slot do
    is_entry(slots[c][s].kind) & slots[c][s].line = line
  endexists endexists;
end;

invariant "every waiter has a wake-up coming"
  (forall c : Core do forall s : Slot do
     slots[c][s].kind = SLOT_WAIT -> (slots[c][s].woken | entry_on(slots[c][s].line))
   endforall endforall)
  & ((queue_count > 0 & !head_in_flight) -> (queue[0].woken | entry_on(queue[0].line)));

invariant "result reservations fit the queue"
  one(stage_a.valid) + one(stage_b.valid) + one(stage_c) + results <= RESULT_DEPTH;

liveness "slice drains"
  !input.valid & !stage_a.valid & !stage_b.valid & !stage_c & results = 0 & queue_count = 0
  & forall c : Core do forall s : Slot do slots[c][s].kind = SLOT_FREE endforall endforall;
