-- ===========================================================================
-- dispatch_pipeline.m : dispatcher and retire unit, cycle by cycle
-- ===========================================================================

-- The Makefile rewrites the constants marked "option".

const
  CHECKERS         : 3;
  REGS             : 2;
  CHECKPOINT       : REGS + 1;
  LOG_RECORDS      : 2 * CHECKPOINT + 1;
  IDS              : 4;
  EPOCHS           : 2;
  STATUS_DELAY     : 2;                 -- 5 in the block, scaled with the checkpoint
  OUTCOMES         : 27;                -- 3 ^ CHECKERS

  THRESHOLD        : 2;                 -- option
  SENDER_CKPT_MIN  : CHECKPOINT;        -- option, free records to start a checkpoint
  SENDER_BODY_MIN  : CHECKPOINT;        -- option, free records left after a body record
  SENDER_NO_PAUSE  : 0;                 -- option, register records ignore ready
  HOLD_READY       : 1;                 -- option
  USE_TAG          : 1;                 -- option
  COUNT_OFFERED    : 0;                 -- option, ready counts the record at the pins
  DROP_LATE_PUSH   : 1;                 -- option
  COVERS           : 1;                 -- option, 0 where a broken rule cuts them off

type
  checker_t : 0..CHECKERS-1;
  count_t   : 0..LOG_RECORDS;
  id_t      : 0..IDS-1;
  reg_t     : 0..REGS;
  slot_t    : 0..CHECKPOINT;
  kind_t    : enum { NONE, BODY, HEADER, REGISTER };

  ghost_t : record
    epoch : 0..EPOCHS-1;
    id    : id_t;
  end;

  -- A record on the link, with the sender's names for checking only
  record_t : record
    kind  : kind_t;
    start : boolean;
    close : ghost_t;
    next  : ghost_t;
    index : count_t;
    count : count_t;
  end;

  log_t : record
    owner  : ghost_t;
    heads  : slot_t;
    bodies : count_t;
    tails  : slot_t;
    bad    : boolean;
  end;

  -- old marks a result of an earlier allocation, for checking only
  status_t : record
    done  : boolean;
    fail  : boolean;
    tag   : boolean;
    old   : boolean;
  end;

  entry_t : record
    checker  : checker_t;
    segment  : id_t;
    tag      : boolean;
    overflow : boolean;
  end;

var
  -- Sender
  s_need_start  : boolean;
  s_open        : boolean;
  s_pos         : reg_t;
  s_free        : count_t;
  s_epoch       : 0..EPOCHS-1;
  s_segment     : id_t;
  s_bodies      : count_t;
  s_oldest      : id_t;
  s_live        : 0..CHECKERS + 2;
  s_close       : ghost_t;
  s_close_ok    : boolean;
  s_next        : ghost_t;
  s_count       : count_t;

  -- Dispatcher flops
  ready_q       : boolean;
  capture       : record_t;
  discard       : boolean;
  pos           : reg_t;
  free          : count_t;
  current       : checker_t;
  segment       : id_t;
  closing       : checker_t;
  closing_ok    : boolean;
  closing_id    : id_t;
  room          : slot_t;
  opened        : boolean;
  closing_count : count_t;
  busy          : array [checker_t] of boolean;
  tag           : array [checker_t] of boolean;
  choice        : checker_t;
  choice_ok     : boolean;
  push_valid    : boolean;
  push          : entry_t;

  -- Checkers as seen at the top's outputs. Writes, starts and aborts cross
  -- the same stages to a checker, so they are compared in the cycle in
  -- which they leave the top.
  running       : array [checker_t] of boolean;
  logs          : array [checker_t] of log_t;
  status        : array [checker_t] of status_t;
  pipe          : array [checker_t] of array [1..STATUS_DELAY] of status_t;

  -- Retire unit flops
  queue         : array [0..CHECKERS-1] of entry_t;
  queue_count   : 0..CHECKERS;
  commit_q      : boolean;
  rollback_q    : boolean;
  decided_id    : checker_t;
  event_id_q    : id_t;
  release_q     : array [checker_t] of boolean;
  pin_commit    : boolean;
  pin_rollback  : boolean;
  pin_segment   : id_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function same(a : ghost_t; b : ghost_t) : boolean;
begin
  return a.epoch = b.epoch & a.id = b.id;
end;

function outcome(o : 0..OUTCOMES-1; c : checker_t) : 0..2;
var v : 0..OUTCOMES-1;
begin
  v := o;
  for i : checker_t do
    if i = c then
      return v % 3;
    endif;
    v := v / 3;
  endfor;
  return 0;
end;

procedure clear_status(var s : status_t);
begin
  s.done := false;
  undefine s.fail;
  undefine s.tag;
  undefine s.old;
end;

function any_free() : boolean;
begin
  for c : checker_t do
    if !busy[c] then
      return true;
    endif;
  endfor;
  return false;
end;

function lowest_free() : checker_t;
begin
  for c : checker_t do
    if !busy[c] then
      return c;
    endif;
  endfor;
  return 0;
end;

-- ---------------------------------------------------------------------------
-- Start state: the cycle after the port reset is released
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  s_need_start  := true;
  s_open        := false;
  s_pos         := 0;
  undefine s_free;
  s_epoch       := 0;
  undefine s_segment;
  undefine s_bodies;
  undefine s_oldest;
  s_live        := 0;
  undefine s_close;
  s_close_ok    := false;
  undefine s_next;
  undefine s_count;

  ready_q       := false;
  undefine capture;
  capture.kind  := NONE;
  discard       := true;
  pos           := 0;
  undefine free;
  undefine current;
  segment       := 0;
  undefine closing;
  closing_ok    := false;
  undefine closing_id;
  undefine room;
  opened        := false;
  undefine closing_count;
  for c : checker_t do
    busy[c]      := false;
    tag[c]       := false;
    running[c]   := false;
    undefine logs[c];
    clear_status(status[c]);
    for k : 1..STATUS_DELAY do
      clear_status(pipe[c][k]);
    endfor;
    release_q[c] := false;
  endfor;
  choice        := 0;
  choice_ok     := false;
  push_valid    := false;
  undefine push;

  undefine queue;
  queue_count   := 0;
  commit_q      := false;
  rollback_q    := false;
  undefine decided_id;
  event_id_q    := 0;
  pin_commit    := false;
  pin_rollback  := false;
  pin_segment   := 0;
end;

-- ---------------------------------------------------------------------------
-- One clock edge: every flop takes its next value from the current state
-- ---------------------------------------------------------------------------

-- action: 0 idle, 1 body, 2 header, 3 register
ruleset action : 0..3; o : 0..OUTCOMES-1 do
rule "clock"
  (action != 1 | (s_open & s_pos = 0 & s_free >= SENDER_BODY_MIN + 1)) &
  (action != 2 | (s_pos = 0 & (s_need_start | (s_open & s_free >= SENDER_CKPT_MIN)))) &
  (action != 3 | s_pos > 0) &
  (action != 0 | SENDER_NO_PAUSE = 0 | s_pos = 0) &
  forall c : checker_t do running[c] | outcome(o, c) = 0 endforall
==>
var offered      : record_t;
var taken        : boolean;
var start        : boolean;
var r            : reg_t;
var c            : checker_t;
var next_pos     : reg_t;
var free_ok      : boolean;
var hold         : boolean;
var ready_d      : boolean;
var alloc        : boolean;
var alloc_id     : checker_t;
var write_head   : boolean;
var write_tail   : boolean;
var write_body   : boolean;
var write_id     : checker_t;
var tail_id      : checker_t;
var head_index   : reg_t;
var push_d       : boolean;
var push_entry   : entry_t;
var start_d      : boolean;
var head         : entry_t;
var view         : status_t;
var decided      : boolean;
var fail         : boolean;
var commit_d     : boolean;
var rollback_d   : boolean;
var release_d    : array [checker_t] of boolean;
var busy_d       : array [checker_t] of boolean;
var choice_d     : checker_t;
var choice_ok_d  : boolean;
var keep         : boolean;
var tail_index   : reg_t;
var free_next    : 0..LOG_RECORDS;
var saw_commit   : boolean;
var saw_rollback : boolean;
begin
  undefine offered;
  offered.kind := NONE;
  undefine push_entry;

  -- Sender: the record offered at the pins in this cycle
  if action = 1 then
    offered.kind        := BODY;
    offered.start       := false;
    offered.close.epoch := s_epoch;
    offered.close.id    := s_segment;
    offered.next        := offered.close;
    offered.index       := s_bodies;
    offered.count       := 0;
  elsif action = 2 then
    offered.kind  := HEADER;
    offered.start := s_need_start;
    if s_open & !s_need_start then
      offered.close.epoch := s_epoch;
      offered.close.id    := s_segment;
      offered.count       := s_bodies;
      offered.next.epoch  := s_epoch;
      offered.next.id     := (s_segment + 1) % IDS;
    else
      offered.next.epoch  := (s_epoch + 1) % EPOCHS;
      offered.next.id     := 0;
    endif;
    offered.index := 0;
  elsif action = 3 then
    offered.kind  := REGISTER;
    offered.start := false;
    offered.close := s_close;
    offered.next  := s_next;
    offered.index := 0;
    offered.count := 0;
  endif;
  taken := offered.kind != NONE & ready_q;
  if SENDER_NO_PAUSE = 1 & action = 3 & !ready_q then
    error "register record refused while the sender does not pause";
  endif;

  -- -------------------------------------------------------------------------
  -- Dispatcher: the record in the capture flops
  -- -------------------------------------------------------------------------
  alloc      := false;
  write_head := false;
  write_tail := false;
  write_body := false;
  push_d     := false;
  start_d    := false;
  undefine alloc_id;
  undefine write_id;
  undefine tail_id;
  undefine head_index;
  undefine tail_index;
  next_pos   := pos;

  if capture.kind != NONE then
    if pos > 0 then
      if capture.kind != REGISTER then
        error "framing lost: a header or body record taken as a register record";
      endif;
      r := REGS - pos + 1;
      next_pos := pos - 1;
      if !rollback_q then
        if closing_ok & r < room then
          write_tail := true;
          tail_id    := closing;
          tail_index := r;
        endif;
        if opened then
          write_head := true;
          write_id   := current;
          head_index := r;
        endif;
        if next_pos = 0 & closing_ok then
          push_d              := true;
          push_entry.checker  := closing;
          push_entry.segment  := closing_id;
          push_entry.tag      := tag[closing];
          push_entry.overflow := room < CHECKPOINT;
          start_d             := room = CHECKPOINT;
        endif;
      endif;
    elsif capture.kind = REGISTER then
      error "framing lost: a register record taken as a header or body record";
    elsif capture.kind = BODY then
      if !discard & !rollback_q then
        if free = 0 then
          error "body record beyond the end of the log";
        endif;
        write_body := true;
        write_id   := current;
      endif;
    else
      next_pos := REGS;
      if !rollback_q & (capture.start | !discard) then
        if !choice_ok then
          error "header opens a segment with no valid choice";
        endif;
        if busy[choice] then
          error "header allocates a busy checker";
        endif;
        alloc      := true;
        alloc_id   := choice;
        write_head := true;
        write_id   := choice;
        head_index := 0;
        if !discard & free > 0 then
          write_tail := true;
          tail_id    := current;
          tail_index := 0;
        endif;
      endif;
    endif;
  endif;

  -- A record leaves the top while its checker runs
  if write_head & running[write_id] then
    error "head written while its checker runs";
  endif;
  if write_body & running[write_id] then
    error "body written while its checker runs";
  endif;
  if write_tail & running[tail_id] then
    error "tail written while its checker runs";
  endif;

  -- ready: next state from flops only
  if alloc then
    free_next := LOG_RECORDS - CHECKPOINT;
  elsif write_body then
    free_next := free - 1;
  elsif !discard & !rollback_q then
    free_next := free;
  else
    undefine free_next;
  endif;
  if rollback_q | (discard & !alloc) then
    free_ok := true;
  elsif COUNT_OFFERED = 1 & ready_q & next_pos = 0 then
    -- Variant: the record at the pins is counted as well
    free_ok := free_next >= THRESHOLD + 1;
  else
    free_ok := free_next >= THRESHOLD;
  endif;
  hold := HOLD_READY = 1 & (next_pos >= 2 | (next_pos = 1 & !ready_q));
  ready_d := hold | (free_ok & any_free() & choice_ok);

  -- -------------------------------------------------------------------------
  -- Retire unit: decision stage
  -- -------------------------------------------------------------------------
  commit_d   := false;
  rollback_d := false;
  for k : checker_t do
    release_d[k] := false;
  endfor;
  decided := false;
  undefine head;
  if queue_count > 0 & !commit_q & !rollback_q then
    head := queue[0];
    view := pipe[head.checker][STATUS_DELAY];
    if head.overflow then
      decided := true;
      fail    := true;
    elsif view.done & (USE_TAG = 0 | view.tag = head.tag) then
      decided := true;
      fail    := view.fail;
      if view.old then
        error "result of another allocation retired";
      endif;
    endif;
  endif;
  if decided then
    commit_d   := !fail;
    rollback_d := fail;
  endif;

  -- Releases follow the decision flops by one edge
  if commit_q | rollback_q then
    release_d[decided_id] := true;
  endif;
  if rollback_q then
    for i : 0..CHECKERS-1 do
      if i < queue_count then
        release_d[queue[i].checker] := true;
      endif;
    endfor;
    if push_valid & DROP_LATE_PUSH = 1 then
      release_d[push.checker] := true;
    endif;
  endif;

  -- Sender samples the retire pins
  saw_commit   := pin_commit;
  saw_rollback := pin_rollback;
  if pin_commit | pin_rollback then
    if !s_open | s_need_start then
      error "retire event while no segment is open";
    endif;
    if pin_segment != s_oldest | s_live = 0 then
      error "retire event out of segment order";
    endif;
  endif;

  -- -------------------------------------------------------------------------
  -- Clock edge: every flop takes its next value
  -- -------------------------------------------------------------------------

  -- Checkers (at the dispatcher's outputs) and the status pipe
  for k : checker_t do
    for j : 1..STATUS_DELAY-1 do
      pipe[k][STATUS_DELAY - j + 1] := pipe[k][STATUS_DELAY - j];
    endfor;
    pipe[k][1] := status[k];
  endfor;
  for k : checker_t do
    if running[k] & outcome(o, k) != 0 then
      running[k]      := false;
      status[k].done  := true;
      status[k].fail  := outcome(o, k) = 2;
      status[k].tag   := tag[k];
      status[k].old   := false;
    endif;
  endfor;
  if rollback_q then
    -- seg_abort to every checker, one cycle after rollback
    for k : checker_t do
      running[k] := false;
      clear_status(status[k]);
    endfor;
  endif;

  -- Log writes
  if write_tail then
    if !same(logs[tail_id].owner, capture.close) | logs[tail_id].tails != tail_index then
      logs[tail_id].bad := true;
    else
      logs[tail_id].tails := logs[tail_id].tails + 1;
    endif;
  endif;
  if write_head then
    if head_index = 0 then
      logs[write_id].owner  := capture.next;
      logs[write_id].heads  := 0;
      logs[write_id].bodies := 0;
      logs[write_id].tails  := 0;
      logs[write_id].bad    := false;
    endif;
    if !same(logs[write_id].owner, capture.next) | logs[write_id].heads != head_index then
      logs[write_id].bad := true;
    else
      logs[write_id].heads := logs[write_id].heads + 1;
    endif;
  endif;
  if write_body then
    if !same(logs[write_id].owner, capture.close) | logs[write_id].bodies != capture.index then
      logs[write_id].bad := true;
    else
      logs[write_id].bodies := logs[write_id].bodies + 1;
    endif;
  endif;
  if start_d then
    c := closing;
    if logs[c].bad | logs[c].heads != CHECKPOINT | logs[c].tails != CHECKPOINT then
      error "segment started with records of another segment";
    endif;
    if logs[c].bodies != closing_count then
      error "segment started with a body count that differs from its tail";
    endif;
    running[c] := true;
    clear_status(status[c]);
  endif;

  -- Dispatcher state
  for k : checker_t do
    busy_d[k] := busy[k] & !release_q[k];
  endfor;
  if rollback_q then
    if !discard then
      busy_d[current] := false;
    endif;
    if closing_ok then
      busy_d[closing] := false;
    endif;
  endif;
  if alloc then
    busy_d[alloc_id] := true;
    tag[alloc_id] := !tag[alloc_id];
    if status[alloc_id].done then
      status[alloc_id].old := true;
    endif;
    for j : 1..STATUS_DELAY do
      if pipe[alloc_id][j].done then
        pipe[alloc_id][j].old := true;
      endif;
    endfor;
  endif;

  choice_ok_d := false;
  choice_d := 0;
  for k : checker_t do
    if !busy[k] & !choice_ok_d then
      choice_ok_d := true;
      choice_d := k;
    endif;
  endfor;

  if rollback_q then
    discard    := true;
    closing_ok := false;
    opened     := false;
    undefine current;
    undefine closing;
    undefine closing_id;
    undefine room;
    undefine closing_count;
    undefine free;
  elsif alloc then
    if !discard then
      closing       := current;
      closing_ok    := true;
      closing_id    := segment;
      closing_count := capture.count;
      if free < CHECKPOINT then
        room := free;
      else
        room := CHECKPOINT;
      endif;
      segment := (segment + 1) % IDS;
    else
      closing_ok := false;
      segment    := 0;
    endif;
    current := alloc_id;
    discard := false;
    opened  := true;
    free    := LOG_RECORDS - CHECKPOINT;
  elsif write_body then
    free := free - 1;
  endif;
  if next_pos = 0 & pos > 0 & !rollback_q then
    closing_ok := false;
    opened     := false;
    undefine closing;
    undefine closing_id;
    undefine room;
    undefine closing_count;
  endif;
  pos := next_pos;

  for k : checker_t do
    busy[k] := busy_d[k];
    if !busy[k] then
      undefine logs[k];
    endif;
  endfor;
  choice    := choice_d;
  choice_ok := choice_ok_d;
  if !choice_ok then
    choice := 0;
  endif;

  -- Retire queue, decision flops and pins
  pin_commit   := commit_q;
  pin_rollback := rollback_q;
  if commit_q | rollback_q then
    pin_segment := event_id_q;
  else
    pin_segment := 0;
  endif;

  keep := push_valid & !(rollback_q & DROP_LATE_PUSH = 1);
  if rollback_q then
    undefine queue;
    queue_count := 0;
  elsif commit_q then
    for i : 0..CHECKERS-2 do
      queue[i] := queue[i + 1];
    endfor;
    undefine queue[CHECKERS - 1];
    queue_count := queue_count - 1;
  endif;
  if keep then
    queue[queue_count] := push;
    queue_count := queue_count + 1;
  endif;
  commit_q   := commit_d;
  rollback_q := rollback_d;
  if decided then
    event_id_q := head.segment;
    decided_id := head.checker;
  else
    event_id_q := 0;
    undefine decided_id;
  endif;
  for k : checker_t do
    release_q[k] := release_d[k];
  endfor;

  push_valid := push_d;
  if push_d then
    push := push_entry;
  else
    undefine push;
  endif;

  -- Capture flops and ready
  if taken then
    capture := offered;
  else
    undefine capture;
    capture.kind := NONE;
  endif;
  ready_q := ready_d;

  -- Sender state after the edge
  if taken then
    if action = 1 then
      s_bodies := s_bodies + 1;
      s_free   := s_free - 1;
    elsif action = 2 then
      s_close_ok := s_open & !s_need_start;
      if s_close_ok then
        s_close := offered.close;
        s_count := s_bodies;
        s_live  := s_live + 1;
      else
        undefine s_close;
        undefine s_count;
      endif;
      s_next := offered.next;
      if s_need_start then
        s_epoch      := offered.next.epoch;
        s_oldest     := 0;
        s_live       := 0;
        s_open       := true;
        s_need_start := false;
      endif;
      s_segment := offered.next.id;
      s_bodies  := 0;
      s_free    := LOG_RECORDS - CHECKPOINT;
      s_pos     := REGS;
    elsif action = 3 then
      s_pos := s_pos - 1;
      if s_pos = 0 then
        undefine s_close;
        undefine s_next;
        undefine s_count;
        s_close_ok := false;
      endif;
    endif;
  endif;
  if saw_rollback then
    s_need_start := true;
    s_open       := false;
    s_live       := 0;
    undefine s_segment;
    undefine s_oldest;
    undefine s_bodies;
    undefine s_free;
  elsif saw_commit then
    s_oldest := (s_oldest + 1) % IDS;
    s_live   := s_live - 1;
  endif;
end;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

function holders(c : checker_t) : 0..CHECKERS + 3;
var n : 0..CHECKERS + 3;
begin
  n := 0;
  if !discard & current = c then
    n := n + 1;
  endif;
  if closing_ok & closing = c then
    n := n + 1;
  endif;
  if push_valid & push.checker = c then
    n := n + 1;
  endif;
  for i : 0..CHECKERS-1 do
    if i < queue_count & queue[i].checker = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "a checker holds at most one segment, and is busy while it does"
  forall c : checker_t do
    holders(c) <= 1 & (holders(c) = 1 -> busy[c])
  endforall;

invariant "a running checker is busy"
  forall c : checker_t do
    running[c] -> busy[c]
  endforall;

invariant "commit and rollback never together"
  !(pin_commit & pin_rollback);

liveness "ready rises again" ready_q;

cover "rollback at the pins" COVERS = 0 | pin_rollback;
-- Both need a third checker: with two, the next header waits for the
-- oldest segment to retire.
cover "rollback inside a checkpoint" COVERS = 0 | CHECKERS < 3 | (rollback_q & pos > 0);
cover "segment closed in the cycle of a rollback" COVERS = 0 | CHECKERS < 3 | (rollback_q & push_valid);
cover "overflow segment at the head"
  COVERS = 0 | SENDER_CKPT_MIN >= CHECKPOINT | (queue_count > 0 & queue[0].overflow);
cover "stale result with another tag at the head"
  COVERS = 0 | queue_count > 0 & !queue[0].overflow &
  pipe[queue[0].checker][STATUS_DELAY].done &
  pipe[queue[0].checker][STATUS_DELAY].tag != queue[0].tag;
cover "header takes the last free checker" COVERS = 0 | capture.kind = HEADER & !discard &
  forall c : checker_t do busy[c] | c = choice endforall;
