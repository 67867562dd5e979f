-- ===========================================================================
-- link_protocol.m : log link messages, sender to dispatcher to retire
-- ===========================================================================

-- The Makefile rewrites the constants marked "option" for each run.

const
  CHECKERS         : 2;
  REGS             : 2;
  CHECKPOINT       : REGS + 1;
  LOG_RECORDS      : 2 * CHECKPOINT + 2;
  IDS              : 4;
  EVENT_DEPTH      : 2;
  EPOCHS           : 4;

  THRESHOLD        : 2;                 -- option
  SENDER_CKPT_MIN  : CHECKPOINT;        -- option, free records to start a checkpoint
  SENDER_BODY_MIN  : CHECKPOINT;        -- option, free records left after a body record
  SENDER_NO_PAUSE  : 0;                 -- option, register records ignore ready
  SENDER_FLUSH     : 0;                 -- option, rollback drops an open checkpoint
  HOLD_READY       : 1;                 -- option
  USE_TAG          : 1;                 -- option
  RESTART_IDS      : 1;                 -- option
  ABORT_HEAD       : 1;                 -- option

type
  checker_t : 0..CHECKERS-1;
  count_t   : 0..LOG_RECORDS;
  id_t      : 0..IDS-1;
  reg_t     : 0..REGS;
  slot_t    : 0..CHECKPOINT;
  kind_t    : enum { BODY, HEADER, REGISTER };

  -- Name of a segment in the sender's own count
  ghost_t : record
    epoch : 0..EPOCHS-1;
    id    : id_t;
  end;

  log_t : record
    owner  : ghost_t;
    heads  : slot_t;
    bodies : count_t;
    tails  : slot_t;
    bad    : boolean;
  end;

  status_t : record
    done  : boolean;
    fail  : boolean;
    tag   : boolean;
    owner : ghost_t;
  end;

  entry_t : record
    checker  : checker_t;
    segment  : id_t;
    tag      : boolean;
    overflow : boolean;
    owner    : ghost_t;
  end;

  event_t : record
    rollback : boolean;
    segment  : id_t;
  end;

var
  -- Sender
  s_need_start : boolean;
  s_open       : boolean;
  s_pos        : reg_t;
  s_free       : count_t;
  s_epoch      : 0..EPOCHS-1;
  s_segment    : id_t;
  s_bodies     : count_t;
  s_oldest     : id_t;
  s_live       : 0..CHECKERS + 2;
  s_late       : boolean;
  s_close      : ghost_t;
  s_close_ok   : boolean;
  s_next       : ghost_t;
  s_count      : count_t;

  -- Dispatcher
  d_discard    : boolean;
  d_pos        : reg_t;
  d_free       : count_t;
  d_current    : checker_t;
  d_segment    : id_t;
  d_closing    : checker_t;
  d_closing_ok : boolean;
  d_closing_id : id_t;
  d_room       : slot_t;
  d_opened     : boolean;
  d_count      : count_t;
  d_busy       : array [checker_t] of boolean;
  d_tag        : array [checker_t] of boolean;

  -- Checkers, their logs and the status seen by the retire unit
  running      : array [checker_t] of boolean;
  logs         : array [checker_t] of log_t;
  status       : array [checker_t] of status_t;
  view         : array [checker_t] of status_t;

  -- Segment close messages, retire queue and retire events
  pushes       : array [0..CHECKERS-1] of entry_t;
  push_count   : 0..CHECKERS;
  drop_count   : 0..CHECKERS;
  queue        : array [0..CHECKERS-1] of entry_t;
  queue_count  : 0..CHECKERS;
  events       : array [0..EVENT_DEPTH-1] of event_t;
  event_count  : 0..EVENT_DEPTH;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function any_free() : boolean;
begin
  for c : checker_t do
    if !d_busy[c] then
      return true;
    endif;
  endfor;
  return false;
end;

function lowest_free() : checker_t;
begin
  for c : checker_t do
    if !d_busy[c] then
      return c;
    endif;
  endfor;
  error "header accepted with no free checker";
  return 0;
end;

function ready() : boolean;
begin
  if HOLD_READY = 1 & d_pos > 0 then
    return true;
  endif;
  if d_discard then
    return any_free();
  endif;
  return d_free >= THRESHOLD & any_free();
end;

function same(a : ghost_t; b : ghost_t) : boolean;
begin
  return a.epoch = b.epoch & a.id = b.id;
end;

procedure clear_log(c : checker_t);
begin
  undefine logs[c];
end;

procedure clear_status(c : checker_t);
begin
  status[c].done := false;
  undefine status[c].fail;
  undefine status[c].tag;
  undefine status[c].owner;
end;

-- Abort stops the checker and clears its result level
procedure abort(c : checker_t);
begin
  running[c] := false;
  clear_status(c);
end;

procedure release(c : checker_t);
begin
  d_busy[c] := false;
end;

procedure write_log(c : checker_t);
begin
  if running[c] then
    error "log written while its checker runs";
  endif;
end;

procedure write_head(c : checker_t; index : reg_t; owner : ghost_t);
begin
  write_log(c);
  if index = 0 then
    logs[c].owner  := owner;
    logs[c].heads  := 0;
    logs[c].bodies := 0;
    logs[c].tails  := 0;
    logs[c].bad    := false;
  endif;
  if isundefined(logs[c].owner.id) then
    error "head record written to an unopened log";
  endif;
  if !same(logs[c].owner, owner) | logs[c].heads != index then
    logs[c].bad := true;
  else
    logs[c].heads := logs[c].heads + 1;
  endif;
end;

procedure write_body(c : checker_t; owner : ghost_t; index : count_t);
begin
  write_log(c);
  if !same(logs[c].owner, owner) | logs[c].bodies != index then
    logs[c].bad := true;
  else
    logs[c].bodies := logs[c].bodies + 1;
  endif;
end;

procedure write_tail(c : checker_t; index : reg_t; owner : ghost_t);
begin
  write_log(c);
  if !same(logs[c].owner, owner) | logs[c].tails != index then
    logs[c].bad := true;
  else
    logs[c].tails := logs[c].tails + 1;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Dispatcher: one accepted record
-- ---------------------------------------------------------------------------

procedure close_segment();
var c : checker_t;
var entry : entry_t;
begin
  c := d_closing;
  entry.checker  := c;
  entry.segment  := d_closing_id;
  entry.tag      := d_tag[c];
  entry.overflow := d_room < CHECKPOINT;
  entry.owner    := logs[c].owner;
  pushes[push_count] := entry;
  push_count := push_count + 1;
  if !entry.overflow then
    if logs[c].bad | logs[c].heads != CHECKPOINT | logs[c].tails != CHECKPOINT then
      error "segment started with records of another segment";
    endif;
    if logs[c].bodies != d_count then
      error "segment started with a body count that differs from its tail";
    endif;
    running[c] := true;
    clear_status(c);
  endif;
end;

procedure dispatch(kind : kind_t; start : boolean; close : ghost_t; next : ghost_t;
                   index : count_t; count : count_t);
var c : checker_t;
var r : reg_t;
begin
  if d_pos > 0 then
    -- Register record by position
    if kind != REGISTER then
      error "framing lost: a header or body record taken as a register record";
    endif;
    r := REGS - d_pos + 1;
    if d_closing_ok & r < d_room then
      write_tail(d_closing, r, close);
    endif;
    if d_opened then
      write_head(d_current, r, next);
    endif;
    d_pos := d_pos - 1;
    if d_pos = 0 then
      if d_closing_ok then
        close_segment();
      endif;
      d_closing_ok := false;
      undefine d_closing;
      undefine d_closing_id;
      undefine d_room;
      undefine d_count;
      d_opened := false;
    endif;
  elsif kind = REGISTER then
    error "framing lost: a register record taken as a header or body record";
  elsif kind = BODY then
    if !d_discard then
      if d_free = 0 then
        error "body record beyond the end of the log";
      endif;
      write_body(d_current, close, index);
      d_free := d_free - 1;
    endif;
  else
    -- Header
    d_pos := REGS;
    if d_discard & start then
      c := lowest_free();
      d_busy[c] := true;
      d_tag[c] := !d_tag[c];
      d_current := c;
      if RESTART_IDS = 1 then
        d_segment := 0;
      endif;
      d_discard := false;
      d_opened := true;
      d_free := LOG_RECORDS - CHECKPOINT;
      write_head(c, 0, next);
    elsif d_discard then
      if RESTART_IDS = 0 then
        d_segment := (d_segment + 1) % IDS;
      endif;
    else
      d_closing := d_current;
      d_closing_ok := true;
      d_closing_id := d_segment;
      d_count := count;
      if d_free < CHECKPOINT then
        d_room := d_free;
      else
        d_room := CHECKPOINT;
      endif;
      if d_room > 0 then
        write_tail(d_closing, 0, close);
      endif;
      c := lowest_free();
      d_busy[c] := true;
      d_tag[c] := !d_tag[c];
      d_current := c;
      d_segment := (d_segment + 1) % IDS;
      d_opened := true;
      d_free := LOG_RECORDS - CHECKPOINT;
      write_head(c, 0, next);
    endif;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Start state: after reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  s_need_start := true;
  s_open       := false;
  s_pos        := 0;
  undefine s_free;
  s_epoch      := 0;
  undefine s_segment;
  undefine s_bodies;
  undefine s_oldest;
  s_live       := 0;
  s_late       := false;
  undefine s_close;
  s_close_ok   := false;
  undefine s_next;
  undefine s_count;

  d_discard    := true;
  d_pos        := 0;
  undefine d_free;
  undefine d_current;
  d_segment    := 0;
  undefine d_closing;
  d_closing_ok := false;
  undefine d_closing_id;
  undefine d_room;
  d_opened     := false;
  undefine d_count;
  for c : checker_t do
    d_busy[c]  := false;
    d_tag[c]   := false;
    running[c] := false;
    clear_log(c);
    clear_status(c);
    view[c]    := status[c];
  endfor;

  undefine pushes;
  push_count  := 0;
  drop_count  := 0;
  undefine queue;
  queue_count := 0;
  undefine events;
  event_count := 0;
end;

-- A new allocation waits for the status path to settle, which takes a few
-- cycles against a checkpoint of nine (the pipeline model checks this cycle
-- by cycle).
-- The sender sees a rollback within a cycle or two, so it can start at most
-- one checkpoint after the dispatcher has begun to discard.
function rollback_pending() : boolean;
begin
  for i : 0..EVENT_DEPTH-1 do
    if i < event_count then
      if events[i].rollback then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function allocation_settled(start : boolean) : boolean;
var c : checker_t;
begin
  if d_pos > 0 | (d_discard & !start) | !any_free() then
    return true;
  endif;
  c := lowest_free();
  if view[c].done != status[c].done then
    return false;
  endif;
  if status[c].done then
    return view[c].tag = status[c].tag & view[c].fail = status[c].fail &
           same(view[c].owner, status[c].owner);
  endif;
  return true;
end;

-- ---------------------------------------------------------------------------
-- Sender
-- ---------------------------------------------------------------------------

rule "send body"
  s_open & s_pos = 0 & s_free >= SENDER_BODY_MIN + 1 & ready()
==>
var owner : ghost_t;
begin
  owner.epoch := s_epoch;
  owner.id    := s_segment;
  dispatch(BODY, false, owner, owner, s_bodies, 0);
  s_bodies := s_bodies + 1;
  s_free   := s_free - 1;
end;

rule "send header"
  s_pos = 0 & ready() &
  (s_need_start | (s_open & s_free >= SENDER_CKPT_MIN)) &
  allocation_settled(s_need_start) &
  !(rollback_pending() & s_late)
==>
var start : boolean;
begin
  start := s_need_start;
  if rollback_pending() then
    s_late := true;
  endif;
  s_close_ok := s_open & !start;
  if s_close_ok then
    s_close.epoch := s_epoch;
    s_close.id    := s_segment;
    s_count       := s_bodies;
  else
    undefine s_close;
    undefine s_count;
  endif;
  if start then
    s_epoch      := (s_epoch + 1) % EPOCHS;
    s_segment    := 0;
    s_oldest     := 0;
    s_live       := 0;
    s_open       := true;
    s_need_start := false;
  else
    s_segment := (s_segment + 1) % IDS;
    s_live    := s_live + 1;
  endif;
  s_next.epoch := s_epoch;
  s_next.id    := s_segment;
  dispatch(HEADER, start, s_close, s_next, 0, s_count);
  s_bodies := 0;
  s_free   := LOG_RECORDS - CHECKPOINT;
  s_pos    := REGS;
end;

rule "send register"
  s_pos > 0 & (SENDER_NO_PAUSE = 1 | ready())
==>
begin
  if !ready() then
    error "register record refused while the sender does not pause";
  endif;
  dispatch(REGISTER, false, s_close, s_next, 0, 0);
  s_pos := s_pos - 1;
  if s_pos = 0 then
    undefine s_close;
    undefine s_next;
    undefine s_count;
    s_close_ok := false;
  endif;
end;

rule "sender sees retire event"
  event_count > 0
==>
var event : event_t;
begin
  event := events[0];
  for i : 0..EVENT_DEPTH-2 do
    events[i] := events[i + 1];
  endfor;
  undefine events[EVENT_DEPTH - 1];
  event_count := event_count - 1;

  if !s_open | s_need_start then
    error "retire event while no segment is open";
  endif;
  if event.segment != s_oldest | s_live = 0 then
    error "retire event out of segment order";
  endif;
  if event.rollback then
    s_need_start := true;
    s_open       := false;
    undefine s_segment;
    undefine s_oldest;
    undefine s_bodies;
    undefine s_free;
    s_live := 0;
    s_late := false;
    if SENDER_FLUSH = 1 then
      s_pos := 0;
      undefine s_close;
      undefine s_next;
      undefine s_count;
      s_close_ok := false;
    endif;
  else
    s_oldest := (s_oldest + 1) % IDS;
    s_live   := s_live - 1;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Checkers and status path
-- ---------------------------------------------------------------------------

ruleset c : checker_t; fail : boolean do
  rule "checker finishes"
    running[c]
  ==>
  begin
    running[c]      := false;
    status[c].done  := true;
    status[c].fail  := fail;
    status[c].tag   := d_tag[c];
    status[c].owner := logs[c].owner;
  end;
endruleset;

ruleset c : checker_t do
  rule "status reaches the retire unit"
    view[c].done != status[c].done |
    (status[c].done & (view[c].tag != status[c].tag | view[c].fail != status[c].fail |
                       !same(view[c].owner, status[c].owner)))
  ==>
  begin
    view[c] := status[c];
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Retire unit
-- ---------------------------------------------------------------------------

rule "retire takes a push"
  push_count > 0
==>
var entry : entry_t;
begin
  entry := pushes[0];
  for i : 0..CHECKERS-2 do
    pushes[i] := pushes[i + 1];
  endfor;
  undefine pushes[CHECKERS - 1];
  push_count := push_count - 1;

  if drop_count > 0 then
    -- Closed before the rollback reached the dispatcher
    drop_count := drop_count - 1;
    release(entry.checker);
    abort(entry.checker);
  else
    queue[queue_count] := entry;
    queue_count := queue_count + 1;
  endif;
end;

procedure retire_event(rollback : boolean; segment : id_t);
begin
  events[event_count].rollback := rollback;
  events[event_count].segment  := segment;
  event_count := event_count + 1;
end;

procedure pop_queue();
begin
  for i : 0..CHECKERS-2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[CHECKERS - 1];
  queue_count := queue_count - 1;
end;

procedure rollback_all(head : checker_t);
begin
  release(head);
  for i : 0..CHECKERS-1 do
    if i > 0 & i < queue_count then
      release(queue[i].checker);
    endif;
  endfor;
  undefine queue;
  queue_count := 0;
  drop_count := push_count;

  -- Filling segment, and a closing one inside its checkpoint
  if !d_discard then
    release(d_current);
    if d_closing_ok then
      release(d_closing);
    endif;
  endif;
  d_discard := true;
  if RESTART_IDS = 0 then
    d_segment := 0;
  endif;
  d_closing_ok := false;
  d_opened := false;
  undefine d_current;
  undefine d_closing;
  undefine d_closing_id;
  undefine d_room;
  undefine d_count;
  undefine d_free;

  -- Every checker is aborted, the failing one too
  for c : checker_t do
    if ABORT_HEAD = 1 | c != head then
      abort(c);
    endif;
    if !d_busy[c] then
      clear_log(c);
    endif;
  endfor;
end;

rule "retire decides"
  queue_count > 0 & event_count < EVENT_DEPTH &
  (queue[0].overflow |
   (view[queue[0].checker].done &
    (USE_TAG = 0 | view[queue[0].checker].tag = queue[0].tag)))
==>
var entry : entry_t;
var fail : boolean;
begin
  entry := queue[0];
  if entry.overflow then
    fail := true;
  else
    if !same(view[entry.checker].owner, entry.owner) then
      error "result of another allocation retired";
    endif;
    fail := view[entry.checker].fail;
  endif;

  retire_event(fail, entry.segment);
  if fail then
    rollback_all(entry.checker);
  else
    release(entry.checker);
    pop_queue();
  endif;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

function holders(c : checker_t) : 0..2 * CHECKERS + 2;
var n : 0..2 * CHECKERS + 2;
begin
  n := 0;
  if !d_discard & d_current = c then
    n := n + 1;
  endif;
  if d_closing_ok & d_closing = c then
    n := n + 1;
  endif;
  for i : 0..CHECKERS-1 do
    if i < push_count & pushes[i].checker = c then
      n := n + 1;
    endif;
    if i < queue_count & queue[i].checker = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "a checker holds at most one segment, and is busy while it does"
  forall c : checker_t do
    holders(c) <= 1 & (d_busy[c] = (holders(c) = 1))
  endforall;

invariant "a running checker is busy"
  forall c : checker_t do
    running[c] -> d_busy[c]
  endforall;

invariant "queued checkers are busy and distinct"
  forall i : 0..CHECKERS-1 do
    i < queue_count ->
      (d_busy[queue[i].checker] &
       forall j : 0..CHECKERS-1 do
         (j < queue_count & j != i) -> queue[j].checker != queue[i].checker
       endforall)
  endforall;

liveness "the link accepts a record again" ready();
