-- One bank, cycle by cycle: input queue, stages 1 to 3, cache, PMT, fill, drain, reorder queue and command walk

const
  SLICES: 3;               -- slices 0 and 1 in group 0, slice 2 in group 1, all in set 0
  ENTRIES: 2;
  SLOTS: 3;
  QUEUE: 1;
  READ_CREDITS: 1;

  -- budget of one round, refilled once the bank is quiescent
  REQUESTS_PER_ROUND: 4;
  COMMANDS_PER_ROUND: 1;

  -- Design switches. model.mk changes one at a time to show that the
  -- checks catch the fault.
  DRAIN_GAP: 2;                  -- cycles from the fill cycle to the first drain write
  REQUEST_IN_FILL_CYCLE: 0;
  ADMIT_DURING_DRAIN: 0;
  SEARCH_IN_FILL_CYCLE: 1;
  PMT_GUARD_COUNTS_STAGE_1: 1;
  REFETCH_BEATS_ERROR: 1;
  FLAG_ISSUED: 1;
  FILL_CREDIT: 1;
  HOLD_FILL_IN_COMMAND: 1;
  INSTALL_DURING_DRAIN: 0;
  CREDIT_AFTER_DISCARD: 1;
  HIT_IN_BOTH_WAYS: 1;
  LEAVE_FROM_HEAD: 1;
  BAD_SKIPS_LOOKUP: 1;
  KEY_COMPARE_FULL: 1;

type
  slice_t: 0..SLICES-1;
  group_t: 0..1;
  way_t: 0..1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  version_t: 0..1;
  seq_t: 0..REQUESTS_PER_ROUND;
  status_t: 0..2;

  request_t: record
    bad: boolean;
    slice: slice_t;
    seq: seq_t;
    strict: boolean;
    expected: version_t;
  end;

  slot_state_t: record
    used: boolean;
    request: request_t;
    done: boolean;
    status: status_t;
    slice: slice_t;         -- slice the result was taken from
    version: version_t;
    next: slot_t;           -- waiter list
  end;

  way_state_t: record
    valid: boolean;
    slice: slice_t;
    version: version_t;
  end;

  entry_phase_t: enum { FREE, ALLOCATED, ISSUED, FILLED };
  entry_state_t: record
    phase: entry_phase_t;
    slice: slice_t;
    refetch: boolean;
    failed: boolean;
    head: slot_t;
    tail: slot_t;
  end;

  read_phase_t: enum { NO_READ, SAMPLED, RETURNED };
  read_state_t: record
    phase: read_phase_t;
    slice: slice_t;
    version: version_t;
  end;

  stage_1_t: record
    valid: boolean;
    slot: slot_t;
  end;

  stage_2_t: record
    valid: boolean;
    slot: slot_t;
    match: array [way_t] of boolean;
    version: array [way_t] of version_t;
  end;

  stage_3_t: record
    valid: boolean;
    slot: slot_t;
    status: status_t;
    version: version_t;
  end;

  beat_t: record
    valid: boolean;
    entry: entry_t;
    failed: boolean;
    version: version_t;
  end;

  drain_t: record
    active: boolean;
    delay: 0..1;
    entry: entry_t;
    failed: boolean;
    version: version_t;
  end;

  command_phase_t: enum { IDLE, WAIT, FLAG, WALK, DONE };
  fill_action_t: enum { NO_FILL, DROP, DISCARD, INSTALL };

var
  queue: array [0..QUEUE-1] of request_t;
  queue_count: 0..QUEUE;

  stage_1: stage_1_t;
  stage_2: stage_2_t;
  stage_3: stage_3_t;

  cache: array [way_t] of way_state_t;
  recent: way_t;

  pmt: array [entry_t] of entry_state_t;
  slots: array [slot_t] of slot_state_t;
  reorder_head: slot_t;
  reorder_count: slot_count_t;
  miss_credit: 0..READ_CREDITS;

  fill: beat_t;
  fill_credit: 0..1;
  drain: drain_t;

  command_phase: command_phase_t;
  command_all: boolean;
  command_group: group_t;

  -- around the bank: read path, memory and request source
  reads: array [entry_t] of read_state_t;
  r_beat: beat_t;
  table: array [slice_t] of version_t;
  requests_left: 0..REQUESTS_PER_ROUND;
  commands_left: 0..COMMANDS_PER_ROUND;
  arrival_seq: seq_t;
  leave_seq: seq_t;


function group_of(slice: slice_t): group_t;
begin
  if slice = 2 then
    return 1;
  endif;
  return 0;
end;

-- Slice 2 has the same slice number as slice 0, in another group.
function same_key(a: slice_t; b: slice_t): boolean;
begin
  if KEY_COMPARE_FULL = 0 then
    return a % 2 = b % 2;
  endif;
  return a = b;
end;

function command_hits(slice: slice_t): boolean;
begin
  return command_all | group_of(slice) = command_group;
end;

function live(e: entry_t): boolean;
begin
  return pmt[e].phase != FREE;
end;

function free_entries(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if !live(e) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- A bad-size request is sent to its bank as if its slice were 0.
function key_of(w: slot_t): slice_t;
begin
  if slots[w].request.bad then
    return 0;
  endif;
  return slots[w].request.slice;
end;

procedure clear_request(var request: request_t);
begin
  undefine request;
end;

procedure free_slot(w: slot_t);
begin
  undefine slots[w];
  slots[w].used := false;
end;

procedure free_pmt_entry(e: entry_t);
begin
  undefine pmt[e];
  pmt[e].phase := FREE;
end;

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure relax(slice: slice_t);
begin
  for i: 0..QUEUE-1 do
    if i < queue_count then
      if !queue[i].bad & queue[i].slice = slice & queue[i].strict then
        queue[i].strict := false;
        undefine queue[i].expected;
      endif;
    endif;
  endfor;
  for w: slot_t do
    if slots[w].used then
      if !slots[w].request.bad & slots[w].request.slice = slice & slots[w].request.strict then
        slots[w].request.strict := false;
        undefine slots[w].request.expected;
      endif;
    endif;
  endfor;
end;

procedure check_leaving(w: slot_t);
begin
  alias slot: slots[w] do
    if slot.request.seq != leave_seq then
      error "result left the bank out of arrival order";
    endif;
    if slot.request.bad then
      if slot.status != 1 then
        error "bad-size request without status 1";
      endif;
    else
      if slot.slice != slot.request.slice then
        error "result taken from another slice";
      endif;
      if slot.request.strict then
        if slot.version != slot.request.expected then
          error "request after the command's acknowledge got a stale member";
        endif;
      endif;
    endif;
  end;
end;

function delivers(): boolean;
begin
  return r_beat.valid & (fill_credit = 1 | FILL_CREDIT = 0);
end;

-- The queue head enters stage 1. A fill installs as soon as it is in the
-- buffer, so a request that would be in stage 1 then is held back.
function admits(): boolean;
var
  in_stages: 0..2;
begin
  in_stages := 0;
  if stage_1.valid & PMT_GUARD_COUNTS_STAGE_1 = 1 then
    in_stages := in_stages + 1;
  endif;
  if stage_2.valid then
    in_stages := in_stages + 1;
  endif;
  return queue_count > 0 & !fill.valid & (!delivers() | REQUEST_IN_FILL_CYCLE = 1)
       & (!drain.active | ADMIT_DURING_DRAIN = 1)
       & command_phase = IDLE & reorder_count < SLOTS & free_entries() > in_stages;
end;

function quiescent(): boolean;
begin
  if queue_count > 0 | stage_1.valid | stage_2.valid | stage_3.valid | reorder_count > 0
     | fill.valid | r_beat.valid | drain.active | command_phase != IDLE then
    return false;
  endif;
  for e: entry_t do
    if live(e) | reads[e].phase != NO_READ then
      return false;
    endif;
  endfor;
  return true;
end;


startstate "after reset"
begin
  for i: 0..QUEUE-1 do
    clear_request(queue[i]);
  endfor;
  queue_count := 0;

  undefine stage_1;
  stage_1.valid := false;
  undefine stage_2;
  stage_2.valid := false;
  undefine stage_3;
  stage_3.valid := false;

  for w: way_t do
    undefine cache[w];
    cache[w].valid := false;
  endfor;
  undefine recent;

  for e: entry_t do
    free_pmt_entry(e);
    undefine reads[e];
    reads[e].phase := NO_READ;
  endfor;
  for w: slot_t do
    free_slot(w);
  endfor;
  reorder_head := 0;
  reorder_count := 0;
  miss_credit := READ_CREDITS;

  clear_beat(fill);
  fill_credit := 1;
  undefine drain;
  drain.active := false;

  command_phase := IDLE;
  undefine command_all;
  undefine command_group;

  clear_beat(r_beat);
  for s: slice_t do
    table[s] := 0;
  endfor;
  requests_left := REQUESTS_PER_ROUND;
  commands_left := COMMANDS_PER_ROUND;
  arrival_seq := 0;
  leave_seq := 0;
end;


-- One clock cycle of the bank and what arrives in it.
--   incoming: 0 none, 1 to SLICES a request for slice incoming-1,
--     SLICES+1 a bad-size request
--   command: 0 none, 1 group 0, 2 all (the software has written the
--     table just before)
--   answer: 0 none, else the memory answers entry (answer-1)/2, with an
--     error when answer is even
--   miss_return: the top returns a miss credit

ruleset incoming: 0..SLICES+1; command: 0..2; answer: 0..2*ENTRIES;
        miss_return: boolean do
  rule "clock"
    (incoming = 0 | (requests_left > 0 & (queue_count < QUEUE | admits())))
    & (command = 0 | (commands_left > 0 & command_phase = IDLE))
    & (answer = 0 | (!r_beat.valid & reads[(answer - 1) / 2].phase = SAMPLED))
    & (!miss_return | miss_credit < READ_CREDITS)
  ==>
  var
    leave: boolean;
    leaving: slot_t;
    drain_write: boolean;
    fill_action: fill_action_t;
    admit: boolean;
    issue: boolean;
    issue_entry: entry_t;
    deliver: boolean;
    pipeline_empty: boolean;
    next_2: stage_2_t;
    next_3: stage_3_t;
    w: slot_t;
    e: entry_t;
    found: boolean;
    hit: boolean;
    hit_way: way_t;
    victim: way_t;
    request: request_t;
    phase_before: command_phase_t;
    pmt_before: array [entry_t] of entry_state_t;
    drain_before: drain_t;
  begin
    -- decisions on this cycle's state
    phase_before := command_phase;
    pmt_before := pmt;
    drain_before := drain;
    leave := false;
    leaving := reorder_head;
    for k: 0..SLOTS-1 do
      if !leave & k < reorder_count & (k = 0 | LEAVE_FROM_HEAD = 0) then
        if slots[(reorder_head + k) % SLOTS].done then
          leave := true;
          leaving := (reorder_head + k) % SLOTS;
        endif;
      endif;
    endfor;
    drain_write := drain.active & drain.delay = 0;
    pipeline_empty := !stage_1.valid & !stage_2.valid & !stage_3.valid & !drain.active;

    fill_action := NO_FILL;
    if fill.valid & (command_phase = IDLE | HOLD_FILL_IN_COMMAND = 0) then
      e := fill.entry;
      if pmt[e].phase != ISSUED then
        fill_action := DROP;
      elsif pmt[e].refetch & (REFETCH_BEATS_ERROR = 1 | !fill.failed) then
        fill_action := DISCARD;
      elsif !drain.active | INSTALL_DURING_DRAIN = 1 then
        fill_action := INSTALL;
      endif;
    endif;

    deliver := delivers();
    admit := admits();

    issue := false;
    if miss_credit > 0 then
      for i: entry_t do
        if !issue & pmt[i].phase = ALLOCATED then
          issue := true;
          issue_entry := i;
        endif;
      endfor;
    endif;

    -- reorder head leaves
    if leave then
      check_leaving(leaving);
      free_slot(reorder_head);
      reorder_head := (reorder_head + 1) % SLOTS;
      reorder_count := reorder_count - 1;
      leave_seq := leave_seq + 1;
    endif;

    -- drain: one waiter per cycle
    if drain_write then
      e := drain.entry;
      w := pmt[e].head;
      slots[w].done := true;
      if drain.failed then
        slots[w].status := 2;
      else
        slots[w].status := 0;
      endif;
      slots[w].slice := pmt[e].slice;
      slots[w].version := drain.version;
      if w = pmt[e].tail then
        free_pmt_entry(e);
        undefine drain;
        drain.active := false;
      else
        pmt[e].head := slots[w].next;
      endif;
      undefine slots[w].next;
    elsif drain.active then
      drain.delay := drain.delay - 1;
    endif;

    -- stage 3: hit or bad-size result
    if stage_3.valid then
      if drain_write then
        error "stage 3 and the drain write the result memory in one cycle";
      endif;
      w := stage_3.slot;
      slots[w].done := true;
      slots[w].status := stage_3.status;
      if stage_3.status = 0 then
        slots[w].slice := key_of(w);
        slots[w].version := stage_3.version;
      endif;
    endif;

    -- stage 2: compare, then match or allocate a PMT entry
    undefine next_3;
    next_3.valid := false;
    if stage_2.valid then
      w := stage_2.slot;
      if slots[w].request.bad & BAD_SKIPS_LOOKUP = 1 then
        next_3.valid := true;
        next_3.slot := w;
        next_3.status := 1;
      else
        hit := false;
        for way: way_t do
          if !hit & stage_2.match[way] & cache[way].valid & (way = 0 | HIT_IN_BOTH_WAYS = 1) then
            hit := true;
            hit_way := way;
          endif;
        endfor;
        if hit then
          next_3.valid := true;
          next_3.slot := w;
          next_3.status := 0;
          next_3.version := stage_2.version[hit_way];
          if fill_action != INSTALL | fill.failed then
            recent := hit_way;
          endif;
        else
          -- the PMT as it was at the start of the cycle
          found := false;
          for i: entry_t do
            if !found & pmt_before[i].phase != FREE then
              if same_key(pmt_before[i].slice, key_of(w))
                 & !(SEARCH_IN_FILL_CYCLE = 0 & fill_action = INSTALL & fill.entry = i) then
                found := true;
                e := i;
              endif;
            endif;
          endfor;
          if found then
            if drain_before.active then
              if drain_before.entry = e then
                error "request joined an entry that is draining";
              endif;
            endif;
            slots[pmt[e].tail].next := w;
            pmt[e].tail := w;
          else
            for i: entry_t do
              if !found & pmt_before[i].phase = FREE then
                found := true;
                e := i;
              endif;
            endfor;
            if !found then
              error "stage 2 found no free PMT entry";
            endif;
            pmt[e].phase := ALLOCATED;
            pmt[e].slice := key_of(w);
            pmt[e].refetch := false;
            pmt[e].failed := false;
            pmt[e].head := w;
            pmt[e].tail := w;
          endif;
        endif;
      endif;
    endif;

    -- stage 1: tag and slice memories are read
    undefine next_2;
    next_2.valid := false;
    if stage_1.valid then
      if fill_action = INSTALL then
        error "fill and stage 1 share the memory port";
      endif;
      w := stage_1.slot;
      next_2.valid := true;
      next_2.slot := w;
      if !slots[w].request.bad | BAD_SKIPS_LOOKUP = 0 then
        for way: way_t do
          next_2.match[way] := false;
          if cache[way].valid then
            if cache[way].slice = key_of(w) then
              next_2.match[way] := true;
              next_2.version[way] := cache[way].version;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- fill buffer
    if fill_action != NO_FILL then
      e := fill.entry;
      if fill_action = DISCARD then
        pmt[e].phase := ALLOCATED;
      elsif fill_action = INSTALL then
        if !fill.failed then
          if !cache[0].valid then
            victim := 0;
          elsif !cache[1].valid then
            victim := 1;
          else
            victim := 1 - recent;
          endif;
          cache[victim].valid := true;
          cache[victim].slice := pmt[e].slice;
          cache[victim].version := fill.version;
          recent := victim;
        endif;
        pmt[e].phase := FILLED;
        pmt[e].failed := fill.failed;
        if drain.active then
          error "second drain while one is running";
        endif;
        drain.active := true;
        drain.delay := DRAIN_GAP - 1;
        drain.entry := e;
        drain.failed := fill.failed;
        drain.version := fill.version;
      endif;
      if reads[e].phase = RETURNED then
        undefine reads[e];
        reads[e].phase := NO_READ;
      endif;
      clear_beat(fill);
      if fill_action != DISCARD | CREDIT_AFTER_DISCARD = 1 then
        fill_credit := 1;
      endif;
    endif;

    -- command: wait for the pipeline, flag, walk, done
    switch command_phase
    case WAIT:
      if pipeline_empty then
        command_phase := FLAG;
      endif;
    case FLAG:
      for i: entry_t do
        if pmt_before[i].phase = ISSUED & FLAG_ISSUED = 1 then
          if command_hits(pmt_before[i].slice) then
            pmt[i].refetch := true;
          endif;
        endif;
      endfor;
      command_phase := WALK;
    case WALK:
      -- a fill that is not held takes the tag memory port from the walk
      if fill_action != INSTALL then
        for way: way_t do
          if cache[way].valid then
            if command_hits(cache[way].slice) then
              undefine cache[way];
              cache[way].valid := false;
            endif;
          endif;
        endfor;
        command_phase := DONE;
      endif;
    case DONE:
      command_phase := IDLE;
      undefine command_all;
      undefine command_group;
    else
    endswitch;

    -- miss request
    if issue then
      pmt[issue_entry].phase := ISSUED;
      pmt[issue_entry].refetch := false;
      miss_credit := miss_credit - 1;
      reads[issue_entry].phase := SAMPLED;
      reads[issue_entry].slice := pmt[issue_entry].slice;
      reads[issue_entry].version := table[pmt[issue_entry].slice];
    endif;

    -- pipeline registers
    stage_3 := next_3;
    stage_2 := next_2;
    undefine stage_1;
    stage_1.valid := false;
    if admit then
      w := (reorder_head + reorder_count) % SLOTS;
      slots[w].used := true;
      slots[w].request := queue[0];
      slots[w].done := false;
      reorder_count := reorder_count + 1;
      stage_1.valid := true;
      stage_1.slot := w;
      for i: 0..QUEUE-1 do
        if i < QUEUE - 1 then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      clear_request(queue[QUEUE - 1]);
      queue_count := queue_count - 1;
    endif;

    -- Request from the top. One sent while no command is under way must get
    -- the table as it is now, and is checked when it leaves.
    if incoming > 0 then
      undefine request;
      request.bad := incoming = SLICES + 1;
      if !request.bad then
        request.slice := incoming - 1;
      endif;
      request.seq := arrival_seq;
      request.strict := phase_before = IDLE & command = 0 & !request.bad;
      if request.strict then
        request.expected := table[request.slice];
      endif;
      queue[queue_count] := request;
      queue_count := queue_count + 1;
      arrival_seq := arrival_seq + 1;
      requests_left := requests_left - 1;
    endif;

    -- command from the top, after the software has changed the table
    if command > 0 then
      commands_left := commands_left - 1;
      command_all := command = 2;
      if command_all then
        undefine command_group;
      else
        command_group := 0;
      endif;
      for s: slice_t do
        if command_hits(s) then
          table[s] := 1 - table[s];
          relax(s);
        endif;
      endfor;
      command_phase := WAIT;
    endif;

    -- read response from the top
    if deliver then
      if fill.valid then
        error "fill sent while the fill buffer is full";
      endif;
      fill := r_beat;
      fill_credit := 0;
      clear_beat(r_beat);
    endif;

    -- The LRU bit only counts while both ways are valid: the fill that
    -- makes the second way valid always writes it.
    if !(cache[0].valid & cache[1].valid) then
      undefine recent;
    endif;

    -- memory answers in any order, and the top returns credits
    if answer > 0 then
      e := (answer - 1) / 2;
      r_beat.valid := true;
      r_beat.entry := e;
      r_beat.failed := answer % 2 = 0;
      r_beat.version := reads[e].version;
      reads[e].phase := RETURNED;
    endif;
    if miss_return then
      miss_credit := miss_credit + 1;
    endif;
  end;
end;

rule "new round"
  quiescent() & (requests_left < REQUESTS_PER_ROUND | commands_left < COMMANDS_PER_ROUND)
==>
begin
  requests_left := REQUESTS_PER_ROUND;
  commands_left := COMMANDS_PER_ROUND;
  arrival_seq := 0;
  leave_seq := 0;

  -- Versions are names: rename them so that the table holds 0 everywhere.
  -- Only whether a cached copy matches the table is kept.
  for s: slice_t do
    if table[s] = 1 then
      table[s] := 0;
      for way: way_t do
        if cache[way].valid then
          if cache[way].slice = s then
            cache[way].version := 1 - cache[way].version;
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;


-- Invariants

invariant "a slice is valid in at most one way"
  !(cache[0].valid & cache[1].valid & cache[0].slice = cache[1].slice);

invariant "at most one live PMT entry per slice"
  forall i: entry_t do forall j: entry_t do
    (i < j & live(i) & live(j)) -> pmt[i].slice != pmt[j].slice
  end end;
