-- ----------------------------------------------------------------------------
-- engine_pipeline.m : write engine and bank port, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  RESET_WIDTH  : 15;
  SET_WIDTH    : 15;
  RETRY_COUNT  : 1;
  MAX_LEVEL    : 2;
  QUEUE_DEPTH  : 5;
  DRAIN_FREE   : 4;
  SHARE_LINES  : 2;
  LOSS_LIMIT   : 2;

  READ_WAIT_BOUND   : 17;
  ENGINE_WAIT_BOUND : 8;
  FETCH_WAIT_BOUND  : 2;
  PR_WAIT_BOUND     : 1;

type
  step_t   : enum { STEP_RBW, STEP_RESET, STEP_SET, STEP_VERIFY };
  phase_t  : enum { ENG_START, ENG_POP, ENG_REQUEST, ENG_READ, ENG_CAPTURE, ENG_PULSE, ENG_DONE };
  fetch_t  : enum { FETCH_NONE, FETCH_REQUEST, FETCH_FLIGHT };
  level_t  : 1..MAX_LEVEL;
  count_t  : 0..QUEUE_DEPTH;

-- ============================================================================
-- State
-- ============================================================================

var
  -- bank port
  port_busy    : 0..15;
  bank_busy    : 0..3;

  -- read path request to this bank
  read_pending : boolean;
  read_wait    : 0..READ_WAIT_BOUND;

  -- page-buffer engine port
  pr_pending   : boolean;
  pr_wait      : 0..PR_WAIT_BOUND;
  fetch        : fetch_t;
  fetch_count  : 0..3;
  fetch_lost   : 0..LOSS_LIMIT;
  fetch_wait   : 0..FETCH_WAIT_BOUND;
  target       : boolean;
  target_next  : boolean;

  -- engine
  phase        : phase_t;
  step         : step_t;
  count        : 0..15;
  lost         : 0..LOSS_LIMIT;
  engine_wait  : 0..ENGINE_WAIT_BOUND;
  retries      : 0..RETRY_COUNT;
  lines_left   : 0..SHARE_LINES;
  draining     : boolean;
  level        : 0..MAX_LEVEL;

  -- retry queue
  queue        : array [0..QUEUE_DEPTH-1] of level_t;
  queued       : count_t;
  push_count   : 0..4;
  push_level   : level_t;
  pop_count    : 0..2;

  -- codewords pushed and not yet settled or reported
  open_words   : 0..QUEUE_DEPTH+1;

-- ============================================================================
-- Helpers
-- ============================================================================

function free_entries() : count_t;
begin
  return QUEUE_DEPTH - queued - push_count;
end;

function width_of(s : step_t) : 0..15;
begin
  if s = STEP_RESET then return RESET_WIDTH; endif;
  if s = STEP_SET then return SET_WIDTH; endif;
  return 0;
end;

function next_step(s : step_t) : step_t;
begin
  switch s
  case STEP_RBW:   return STEP_RESET;
  case STEP_RESET: return STEP_SET;
  else             return STEP_VERIFY;
  endswitch;
end;

procedure enter_request(s : step_t);
begin
  phase := ENG_REQUEST;
  step := s;
  undefine count;
  engine_wait := 0;
end;

procedure need_target();
begin
  if target_next then
    target := true;
    target_next := false;
  else
    target := false;
    if fetch = FETCH_NONE then
      fetch := FETCH_REQUEST;
      fetch_wait := 0;
    endif;
  endif;
end;

procedure end_operation();
begin
  phase := ENG_START;
  undefine step;
  undefine count;
  retries := 0;
  draining := false;
  level := 0;
end;

procedure push_words(n : 1..4; l : level_t);
begin
  assert push_count = 0 "push while earlier pushes are pending";
  assert n <= free_entries() "retry queue overflow";
  push_count := n;
  push_level := l;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "share start"
begin
  port_busy := 0;
  bank_busy := 0;
  read_pending := false;
  read_wait := 0;
  pr_pending := false;
  pr_wait := 0;
  fetch := FETCH_REQUEST;
  undefine fetch_count;
  fetch_lost := 0;
  fetch_wait := 0;
  target := false;
  target_next := false;
  phase := ENG_START;
  undefine step;
  undefine count;
  lost := 0;
  engine_wait := 0;
  retries := 0;
  lines_left := SHARE_LINES;
  draining := false;
  level := 0;
  undefine queue;
  queued := 0;
  push_count := 0;
  undefine push_level;
  pop_count := 0;
  open_words := 0;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

ruleset new_read : boolean; new_pr : boolean; fail : boolean; words : 1..4; empty : boolean do
rule "clk"
  true
==>
var
  port_free   : boolean;
  read_grant  : boolean;
  step_grant  : boolean;
  fetch_grant : boolean;
  pr_grant    : boolean;
begin

  -- requests of this cycle
  if new_read & !read_pending then
    read_pending := true;
    read_wait := 0;
  endif;
  if new_pr & !pr_pending then
    pr_pending := true;
    pr_wait := 0;
  endif;

  -- retry queue writes, one entry per cycle
  if push_count > 0 then
    queue[queued] := push_level;
    queued := queued + 1;
    push_count := push_count - 1;
    if push_count = 0 then undefine push_level; endif;
  endif;

  -- bank port arbitration at a step boundary
  port_free := port_busy = 0;
  read_grant := false;
  step_grant := false;
  if port_free then
    if read_pending & phase = ENG_REQUEST then
      if lost = LOSS_LIMIT then
        step_grant := true;
      else
        read_grant := true;
        lost := lost + 1;
      endif;
    elsif read_pending then
      read_grant := true;
    elsif phase = ENG_REQUEST then
      step_grant := true;
    endif;
  endif;

  -- a pulse is never cut and READ keeps the bank idle two cycles
  if read_grant | step_grant then
    assert bank_busy <= 1 "command while the bank is busy with a read";
  endif;

  if read_grant then
    read_pending := false;
    read_wait := 0;
    port_busy := 2;
    bank_busy := 3;
  elsif port_busy > 0 then
    port_busy := port_busy - 1;
  endif;
  if !read_grant & bank_busy > 0 then
    bank_busy := bank_busy - 1;
  endif;
  if read_pending then
    assert read_wait < READ_WAIT_BOUND "read starved at the bank port";
    read_wait := read_wait + 1;
  endif;

  -- page-buffer engine port: in-flight read first, fetch after two losses
  fetch_grant := false;
  pr_grant := false;
  if fetch = FETCH_REQUEST & pr_pending then
    if fetch_lost = LOSS_LIMIT then
      fetch_grant := true;
    else
      pr_grant := true;
      fetch_lost := fetch_lost + 1;
    endif;
  elsif pr_pending then
    pr_grant := true;
  elsif fetch = FETCH_REQUEST then
    fetch_grant := true;
  endif;
  if pr_grant then
    pr_pending := false;
    pr_wait := 0;
  elsif pr_pending then
    assert pr_wait < PR_WAIT_BOUND "in-flight read starved at the page buffer";
    pr_wait := pr_wait + 1;
  endif;
  if fetch = FETCH_FLIGHT then
    fetch_count := fetch_count - 1;
    if fetch_count = 0 then
      fetch := FETCH_NONE;
      undefine fetch_count;
      if !target then target := true; else target_next := true; endif;
    endif;
  endif;
  if fetch_grant then
    fetch := FETCH_FLIGHT;
    fetch_count := 3;
    fetch_lost := 0;
    fetch_wait := 0;
  elsif fetch = FETCH_REQUEST then
    assert fetch_wait < FETCH_WAIT_BOUND "target fetch starved";
    fetch_wait := fetch_wait + 1;
  endif;

  -- next line's target is fetched during the current line
  if fetch = FETCH_NONE & target & !target_next & lines_left > 0 & !draining
     & phase != ENG_START & phase != ENG_POP & phase != ENG_DONE then
    fetch := FETCH_REQUEST;
    fetch_wait := 0;
  endif;

  -- engine
  switch phase
  case ENG_START:
    if free_entries() < DRAIN_FREE | (lines_left = 0 & (queued > 0 | push_count > 0)) then
      -- drain: the next line's target is dropped and fetched again later
      if push_count = 0 & fetch = FETCH_NONE then
        phase := ENG_POP;
        pop_count := 2;
        target := false;
        target_next := false;
      endif;
    elsif lines_left > 0 then
      lines_left := lines_left - 1;
      need_target();
      enter_request(STEP_RBW);
    else
      phase := ENG_DONE;
    endif;

  case ENG_POP:
    pop_count := pop_count - 1;
    if pop_count = 0 then
      level := queue[0];
      for i : 0..QUEUE_DEPTH-2 do
        if i + 1 < queued then queue[i] := queue[i + 1]; else undefine queue[i]; endif;
      endfor;
      undefine queue[QUEUE_DEPTH-1];
      queued := queued - 1;
      draining := true;
      fetch := FETCH_REQUEST;
      fetch_wait := 0;
      enter_request(STEP_RBW);
    endif;

  case ENG_REQUEST:
    if step_grant then
      lost := 0;
      if step = STEP_RBW | step = STEP_VERIFY then
        phase := ENG_READ;
        count := 3;
        port_busy := 2;
        bank_busy := 3;
      elsif width_of(step) > 1 then
        phase := ENG_PULSE;
        count := width_of(step) - 1;
        port_busy := width_of(step) - 1;
      else
        enter_request(next_step(step));
      endif;
    else
      assert engine_wait < ENGINE_WAIT_BOUND "engine step starved at the bank port";
      engine_wait := engine_wait + 1;
    endif;

  case ENG_PULSE:
    count := count - 1;
    if count = 0 then enter_request(next_step(step)); endif;

  case ENG_READ:
    count := count - 1;
    if count = 0 then
      phase := ENG_CAPTURE;
      undefine count;
    endif;

  case ENG_CAPTURE:
    -- the mask and compare need the target, so the engine waits for tgt_valid
    if target then
      if step = STEP_RBW then
        if empty & !draining then
          end_operation();
        else
          enter_request(STEP_RESET);
        endif;
      elsif !fail then
        if draining then open_words := open_words - 1; endif;
        end_operation();
      elsif retries < RETRY_COUNT then
        retries := retries + 1;
        enter_request(STEP_RESET);
      elsif !draining then
        push_words(words, 1);
        open_words := open_words + words;
        end_operation();
      elsif level = MAX_LEVEL then
        open_words := open_words - 1;
        end_operation();
      else
        push_words(1, level + 1);
        end_operation();
      endif;
    endif;

  case ENG_DONE:
    -- the next share starts with an empty queue
    assert queued = 0 & push_count = 0 & open_words = 0 "share done with entries open";
    lines_left := SHARE_LINES;
    phase := ENG_START;
  endswitch;
end;
endruleset;

-- ============================================================================
-- Invariants and progress
-- ============================================================================

invariant "no queue entry lost"
  open_words = queued + push_count + (draining ? 1 : 0);

invariant "queue within depth"
  queued + push_count <= QUEUE_DEPTH;

invariant "pulse never shares the port"
  phase = ENG_PULSE -> port_busy = count;

liveness "share completes"
  phase = ENG_DONE;
