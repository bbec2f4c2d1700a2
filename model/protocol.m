-- Command handshake, misses, fills and refetch between the APB side, the core and the banks

const
  -- Design switches. The design is 1 everywhere. model.mk flips one at a
  -- time to show that the checks catch the fault.
  CORE_BUSY_IN_RESET: 1;     -- 0 is the handshake as first decided
  APB_BUSY_RESET: 1;
  REFETCH_BEATS_ERROR: 1;
  SLAVE_RESET_WITH_CORE: 1;
  FLAG_ISSUED: 1;
  ALL_BANKS_DONE: 1;
  DONE_FROM_EVERY_BANK: 1;
  CORE_FASTER_THAN_APB: 1;

  -- turns off the core's check on its request, so that the APB side's
  -- check can be seen to catch the same fault
  CORE_REQUEST_CHECK: 1;

  -- budget of one round, refilled once the system is quiescent
  REQUESTS_PER_ROUND: 3;
  COMMANDS_PER_ROUND: 2;
  CORE_RESETS_PER_ROUND: 1;
  APB_RESETS_PER_ROUND: 1;

type
  -- bank 0 holds the slice under test (group 0); bank 1 only carries out commands
  bank_t: 0..1;
  bit_t: 0..1;

  kind_t: enum { INV_GROUP, INV_ALL, SET_BASE };
  command_t: record
    kind: kind_t;
    group: bit_t;
    base: bit_t;
    id: bit_t;
  end;

  data_t: record
    base: bit_t;
    version: bit_t;
  end;

  entry_state_t: enum { FREE, ALLOCATED, ISSUED };
  core_state_t: enum { IDLE, RESUME, RUNNING, ACKNOWLEDGE };
  software_state_t: enum { SETTLED, PENDING, WAITING };

var
  -- APB side
  apb_in_reset: boolean;
  apb_request: boolean;
  apb_command: command_t;
  apb_done: boolean;
  apb_id: bit_t;
  ack_first: boolean;
  ack_second: boolean;
  ack_late: boolean;
  ack_first_id: bit_t;
  ack_second_id: bit_t;
  busy_first: boolean;
  busy_second: boolean;
  busy_late: boolean;

  -- core
  core_in_reset: boolean;
  core_released: boolean;
  request_first: boolean;
  request_second: boolean;
  core_settle: 0..2;
  core_state: core_state_t;
  core_busy: boolean;
  core_ack: boolean;
  core_command: command_t;
  core_base: bit_t;
  bank_active: array [bank_t] of boolean;
  bank_match: array [bank_t] of boolean;
  bank_done: array [bank_t] of boolean;

  -- bank 0
  cache_valid: boolean;
  cache_data: data_t;
  entry: entry_state_t;
  refetch: boolean;
  waiting_free: boolean;
  waiting_strict: boolean;
  fill_valid: boolean;
  fill_failed: boolean;
  fill_data: data_t;
  fill_credit: 0..1;

  -- read path and AXI slave
  read_valid: boolean;
  read_base: bit_t;
  slave_valid: boolean;
  slave_data: data_t;
  beat_valid: boolean;
  beat_failed: boolean;
  beat_data: data_t;

  -- table in memory (one slice per base) and the software that changes it
  table: array [bit_t] of bit_t;
  software: software_state_t;
  software_command: command_t;
  software_base: bit_t;
  software_busy: boolean;

  requests_left: 0..REQUESTS_PER_ROUND;
  commands_left: 0..COMMANDS_PER_ROUND;
  core_resets_left: 0..CORE_RESETS_PER_ROUND;
  apb_resets_left: 0..APB_RESETS_PER_ROUND;


-- A request looked up while the software is settled (it has read DONE = 1
-- for its last change) must get the table as the software wrote it. Once
-- the software changes the table again, waiting requests may get either
-- copy, so they are no longer checked.
procedure check_member(data: data_t);
begin
  if data.base != software_base | data.version != table[software_base] then
    error "request after the acknowledge got a stale member";
  endif;
end;

procedure relax_waiters();
begin
  waiting_free := waiting_free | waiting_strict;
  waiting_strict := false;
end;

procedure base_command(var command: command_t);
begin
  command.kind := SET_BASE;
  command.group := 0;
  command.base := software_base;
  undefine command.id;
end;

-- The core runs at 1.111 GHz against 200 MHz on the APB side, so its
-- request synchronizer and its reaction to the request settle well within
-- one pclk period. A pclk edge waits for that, except for the first edge
-- after rst_n is released, which may come at once.
function core_caught_up(): boolean;
begin
  if CORE_FASTER_THAN_APB = 0 | core_in_reset | core_released then
    return true;
  endif;
  return request_first = apb_request & request_second = apb_request
       & core_settle = 0 & core_state != RESUME
       & !(core_state = IDLE & request_second)
       & !(core_state = ACKNOWLEDGE & !request_second);
end;

function quiescent(): boolean;
begin
  return !core_in_reset & !core_released & !apb_in_reset & software = SETTLED & !apb_request
       & !ack_first & !ack_second & !busy_first & !busy_second
       & !request_first & !request_second & core_state = IDLE
       & !bank_active[0] & !bank_active[1] & !bank_done[0] & !bank_done[1]
       & entry = FREE & !fill_valid & !read_valid & !slave_valid & !beat_valid;
end;

procedure clear_fill();
begin
  fill_valid := false;
  undefine fill_failed;
  undefine fill_data;
end;

procedure clear_beat();
begin
  beat_valid := false;
  undefine beat_failed;
  undefine beat_data;
end;

procedure free_entry();
begin
  entry := FREE;
  undefine refetch;
  waiting_free := false;
  waiting_strict := false;
end;

procedure reset_core();
begin
  request_first := false;
  request_second := false;
  core_ack := false;
  undefine core_command;
  core_base := 0;
  if CORE_BUSY_IN_RESET = 1 then
    core_state := RESUME;
    core_busy := true;
    core_settle := 2;
  else
    core_state := IDLE;
    core_busy := false;
    core_settle := 0;
  endif;

  for b: bank_t do
    bank_active[b] := false;
    undefine bank_match[b];
    bank_done[b] := false;
  endfor;

  cache_valid := false;
  undefine cache_data;
  free_entry();
  clear_fill();
  fill_credit := 1;
  read_valid := false;
  undefine read_base;
  if SLAVE_RESET_WITH_CORE = 1 then
    slave_valid := false;
    undefine slave_data;
  endif;
  clear_beat();
end;

procedure reset_apb();
begin
  apb_request := false;
  apb_command.kind := INV_ALL;
  apb_command.group := 0;
  apb_command.base := 0;
  apb_command.id := apb_id;
  apb_done := false;
  ack_first := false;
  ack_second := false;
  ack_late := false;
  undefine ack_first_id;
  undefine ack_second_id;
  busy_first := APB_BUSY_RESET = 1;
  busy_second := APB_BUSY_RESET = 1;
  busy_late := false;
end;

procedure copy_command();
begin
  core_command := apb_command;
  if apb_command.kind = SET_BASE then
    core_base := apb_command.base;
  endif;
  core_busy := true;
  core_state := RUNNING;
  for b: bank_t do
    bank_active[b] := true;
    bank_match[b] := apb_command.kind != INV_GROUP | apb_command.group = b;
  endfor;
end;


startstate "both resets released"
begin
  apb_id := 0;
  apb_in_reset := false;
  reset_apb();
  busy_first := false;
  busy_second := false;

  core_in_reset := false;
  core_released := false;
  reset_core();
  core_state := IDLE;
  core_busy := false;
  core_settle := 0;
  slave_valid := false;
  undefine slave_data;

  table[0] := 0;
  table[1] := 0;
  software := SETTLED;
  undefine software_command;
  software_base := 0;
  software_busy := false;

  requests_left := REQUESTS_PER_ROUND;
  commands_left := COMMANDS_PER_ROUND;
  core_resets_left := CORE_RESETS_PER_ROUND;
  apb_resets_left := APB_RESETS_PER_ROUND;
end;


-- Software

ruleset kind: kind_t do
  rule "software changes the table"
    software = SETTLED & commands_left > 0
  ==>
  begin
    commands_left := commands_left - 1;
    if kind = SET_BASE then
      software_base := 1 - software_base;
      base_command(software_command);
    else
      table[software_base] := 1 - table[software_base];
      software_command.kind := kind;
      software_command.group := 0;
      software_command.base := software_base;
      undefine software_command.id;
    endif;
    relax_waiters();
    software := PENDING;
  end;
end;

rule "new round"
  quiescent()
  & (requests_left < REQUESTS_PER_ROUND | commands_left < COMMANDS_PER_ROUND
     | core_resets_left < CORE_RESETS_PER_ROUND | apb_resets_left < APB_RESETS_PER_ROUND)
==>
begin
  requests_left := REQUESTS_PER_ROUND;
  commands_left := COMMANDS_PER_ROUND;
  core_resets_left := CORE_RESETS_PER_ROUND;
  apb_resets_left := APB_RESETS_PER_ROUND;
end;


-- APB side, one rule per pclk edge

ruleset act: boolean; ack_meta: boolean; busy_meta: boolean do
  rule "pclk edge"
    !apb_in_reset & core_caught_up() & !(act & (software = SETTLED | software_busy))
  ==>
  var
    request_before: boolean;
    saw_ack: boolean;
    saw_busy: boolean;
  begin
    request_before := apb_request;
    saw_ack := ack_second;
    saw_busy := busy_second;

    -- Software reads STATUS or writes a command register. A transfer takes
    -- a setup and an access phase, so one that has an effect holds off the
    -- next for an edge. A refused write or a read of DONE = 0 changes
    -- nothing and is not counted.
    software_busy := false;
    core_released := false;
    if act & software = WAITING & apb_done then
      undefine software_command;
      software := SETTLED;
      software_busy := true;
    elsif act & software = PENDING & !request_before & !saw_ack & !saw_busy then
      software_busy := true;
      apb_id := 1 - apb_id;
      apb_command := software_command;
      apb_command.id := apb_id;
      apb_request := true;
      apb_done := false;
      software := WAITING;
    endif;

    -- four-phase handshake
    if request_before & saw_ack then
      if isundefined(ack_second_id) then
        error "acknowledge taken for a command that the core did not carry out";
      elsif ack_second_id != apb_command.id then
        error "acknowledge taken for a command that the core did not carry out";
      endif;
      apb_request := false;
      apb_done := true;
    endif;

    -- synchronizers, with at most one edge of metastability per change
    ack_second := ack_first;
    if ack_first then
      ack_second_id := ack_first_id;
    else
      undefine ack_second_id;
    endif;
    if ack_first != core_ack & ack_meta & !ack_late then
      ack_late := true;
    else
      ack_late := false;
      ack_first := core_ack;
      if core_ack then
        ack_first_id := core_command.id;
      else
        undefine ack_first_id;
      endif;
    endif;

    busy_second := busy_first;
    if busy_first != core_busy & busy_meta & !busy_late then
      busy_late := true;
    else
      busy_late := false;
      busy_first := core_busy;
    endif;
  end;
end;

rule "presetn asserted"
  !apb_in_reset & apb_resets_left > 0 & core_caught_up()
==>
begin
  apb_resets_left := apb_resets_left - 1;
  apb_in_reset := true;
  reset_apb();
  software_busy := false;
  if software = WAITING then
    software := PENDING;
  endif;
end;

rule "presetn released"
  apb_in_reset & core_caught_up()
==>
begin
  apb_in_reset := false;
  core_released := false;
end;


-- Core command logic

rule "core request synchronizer"
  !core_in_reset
  & (core_settle > 0 | request_first != apb_request | request_second != request_first)
==>
begin
  if CORE_REQUEST_CHECK = 1 & core_state = RUNNING & !request_second & request_first then
    error "request rose again while the core was carrying out a command";
  endif;
  request_second := request_first;
  request_first := apb_request;
  if core_settle > 0 then
    core_settle := core_settle - 1;
  endif;
end;

rule "core copies the command"
  !core_in_reset & request_second
  & (core_state = IDLE | (core_state = RESUME & core_settle = 0))
==>
begin
  copy_command();
end;

rule "core leaves reset with no request"
  !core_in_reset & core_state = RESUME & core_settle = 0 & !request_second
==>
begin
  core_busy := false;
  core_state := IDLE;
end;

rule "core raises acknowledge"
  !core_in_reset & core_state = RUNNING & bank_done[0] & (bank_done[1] | ALL_BANKS_DONE = 0)
==>
begin
  bank_done[0] := false;
  bank_done[1] := false;
  core_ack := true;
  core_state := ACKNOWLEDGE;
end;

rule "core ends the handshake"
  !core_in_reset & core_state = ACKNOWLEDGE & !request_second
==>
begin
  core_ack := false;
  core_busy := false;
  core_state := IDLE;
  undefine core_command;
end;

rule "rst_n asserted"
  !core_in_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_in_reset := true;
  reset_core();

  -- Software writes TABLE_BASE again after a core reset, at once and
  -- again after every PSLVERR.
  relax_waiters();
  base_command(software_command);
  software := PENDING;
end;

rule "rst_n released"
  core_in_reset
==>
begin
  core_in_reset := false;
  core_released := true;
end;


-- Banks

ruleset b: bank_t do
  rule "bank carries out the command"
    !core_in_reset & bank_active[b]
  ==>
  begin
    if b = 0 & bank_match[b] then
      if entry = ISSUED & FLAG_ISSUED = 1 then
        refetch := true;
      endif;
      cache_valid := false;
      undefine cache_data;
    endif;
    bank_active[b] := false;
    if core_state != RUNNING then
      error "inv_done while the core is not waiting for it";
    endif;
    if bank_match[b] | DONE_FROM_EVERY_BANK = 1 then
      bank_done[b] := true;
    endif;
    undefine bank_match[b];
  end;
end;

rule "request looked up"
  !core_in_reset & !bank_active[0] & requests_left > 0
==>
begin
  requests_left := requests_left - 1;
  if cache_valid then
    if software = SETTLED then
      check_member(cache_data);
    endif;
  else
    if entry = FREE then
      entry := ALLOCATED;
      refetch := false;
    endif;
    if software = SETTLED then
      waiting_strict := true;
    else
      waiting_free := true;
    endif;
  endif;
end;

rule "miss issued"
  !core_in_reset & entry = ALLOCATED & !read_valid
==>
begin
  entry := ISSUED;
  refetch := false;
  read_valid := true;
  read_base := core_base;
end;

rule "bank takes the fill"
  !core_in_reset & fill_valid & !bank_active[0]
==>
begin
  if entry != ISSUED then
    -- response for an entry that is not waiting: dropped
  elsif refetch & (REFETCH_BEATS_ERROR = 1 | !fill_failed) then
    entry := ALLOCATED;
  else
    if !fill_failed then
      cache_valid := true;
      cache_data := fill_data;
    endif;
    -- an error result names the read that failed, so it is checked too
    if waiting_strict then
      check_member(fill_data);
    endif;
    free_entry();
  endif;
  clear_fill();
  fill_credit := 1;
end;

rule "AXI slave accepts the read"
  !core_in_reset & read_valid
==>
begin
  if slave_valid then
    error "two reads outstanding with one ARID";
  endif;
  slave_valid := true;
  slave_data.base := read_base;
  slave_data.version := table[read_base];
  read_valid := false;
  undefine read_base;
end;

ruleset failed: boolean do
  rule "AXI slave answers"
    !core_in_reset & slave_valid & !beat_valid
  ==>
  begin
    beat_valid := true;
    beat_failed := failed;
    beat_data := slave_data;
    slave_valid := false;
    undefine slave_data;
  end;
end;

rule "fill routed to its bank"
  !core_in_reset & beat_valid & fill_credit = 1
==>
begin
  fill_valid := true;
  fill_failed := beat_failed;
  fill_data := beat_data;
  fill_credit := 0;
  clear_beat();
end;
