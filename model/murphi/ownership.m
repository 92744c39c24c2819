-- ----------------------------------------------------------------------------
-- ownership.m : page-half ownership message model
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and fixes
-- ============================================================================

const
  HALVES    : 2;
  ENGINES   : 2;
  PAGES     : 2;

  -- Set to false to replay the counterexamples listed in README.rst.
  FIX_ANSWER_ON_RESET : true;
  FIX_HOLD_FOR_READ   : true;

type
  half_t   : 0..HALVES-1;
  engine_t : 0..ENGINES-1;
  page_t   : 0..PAGES-1;
  bit_t    : 0..1;

  -- line of the active page in the array: not yet written, two data values,
  -- a codeword still queued, a hard failure
  value_t  : enum { VAL_OLD, VAL0, VAL1, VAL_PARTIAL, VAL_FAILED };

  write_phase_t  : enum { WR_IDLE, WR_BEATS, WR_B };
  read_phase_t   : enum { RD_IDLE, RD_HALF };
  lite_state_t   : enum { RF_IDLE, RF_WAIT };
  core_reset_t   : enum { CORE_RUN, CORE_CLEARED, CORE_VISIBLE };
  engine_state_t : enum { ENG_IDLE, ENG_LINE, ENG_DRAIN };

  write_t : record
    phase   : write_phase_t;
    half    : half_t;
    value   : bit_t;
    refused : boolean;
    early   : boolean;       -- accepted before a PROGRAM of its half
  end;

  request_t : record
    valid : boolean;
    half  : half_t;
    page  : page_t;
  end;

  answer_t : record
    valid : boolean;
    ok    : boolean;
  end;

  read_t : record
    phase : read_phase_t;
    half  : half_t;
    page  : page_t;
  end;

  engine_t_rec : record
    state : engine_state_t;
    half  : half_t;
    page  : page_t;
    entry : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  buffer      : array [half_t] of bit_t;
  owned       : array [half_t] of boolean;
  invalid     : array [half_t] of boolean;
  page_of     : array [half_t] of page_t;
  started     : array [half_t] of boolean;
  order       : array [0..1] of half_t;
  order_count : 0..2;
  active      : boolean;
  active_half : half_t;

  flash       : array [engine_t] of value_t;

  write       : write_t;
  read        : read_t;

  lite        : lite_state_t;
  lite_reset  : boolean;
  request     : request_t;
  answer      : answer_t;

  core_reset  : core_reset_t;
  seen_reset  : boolean;

  start_msg   : array [engine_t] of boolean;
  done_msg    : array [engine_t] of boolean;
  engine      : array [engine_t] of engine_t_rec;

  test_request : boolean;
  test_active  : boolean;
  test_bist    : boolean;

  quiet       : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function inflight_half(p : page_t; var h : half_t) : boolean;
begin
  for i : half_t do
    if owned[i] & page_of[i] = p then
      h := i;
      return true;
    endif;
  endfor;
  return false;
end;

function burst_open(h : half_t) : boolean;
begin
  return (write.phase = WR_BEATS | write.phase = WR_B) & write.half = h;
end;

function value_of(b : bit_t) : value_t;
begin
  if b = 0 then return VAL0; else return VAL1; endif;
end;

function read_pending(h : half_t) : boolean;
begin
  return read.phase = RD_HALF & read.half = h;
end;

procedure clear_engine(e : engine_t);
begin
  engine[e].state := ENG_IDLE;
  undefine engine[e].half;
  undefine engine[e].page;
  engine[e].entry := false;
end;

procedure clear_write();
begin
  write.phase := WR_IDLE;
  undefine write.half;
  undefine write.value;
  undefine write.refused;
  undefine write.early;
end;

procedure clear_read();
begin
  read.phase := RD_IDLE;
  undefine read.half;
  undefine read.page;
end;

procedure clear_request();
begin
  request.valid := false;
  undefine request.half;
  undefine request.page;
end;

procedure clear_answer();
begin
  answer.valid := false;
  undefine answer.ok;
end;

-- start the oldest page once its half has no earlier burst open
procedure start_next();
var h : half_t;
begin
  if !active & order_count > 0 then
    h := order[0];
    if !(burst_open(h) & write.early) then
      active := true;
      active_half := h;
      started[h] := true;
      for e : engine_t do
        assert !start_msg[e] "start message already pending";
        start_msg[e] := true;
      endfor;
    endif;
  endif;
end;

procedure release_half();
var h : half_t;
begin
  h := active_half;
  for e : engine_t do
    assert flash[e] = value_of(buffer[h]) | flash[e] = VAL_FAILED
      "array does not hold the page at release";
    flash[e] := VAL_OLD;
  endfor;
  owned[h] := false;
  started[h] := false;
  undefine page_of[h];
  active := false;
  undefine active_half;
  if order_count = 2 then
    order[0] := order[1];
  else
    undefine order[0];
  endif;
  undefine order[1];
  order_count := order_count - 1;
  start_next();
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "power up"
begin
  for h : half_t do
    buffer[h] := 0;
    owned[h] := false;
    invalid[h] := false;
    undefine page_of[h];
    started[h] := false;
  endfor;
  undefine order;
  order_count := 0;
  active := false;
  undefine active_half;
  for e : engine_t do flash[e] := VAL_OLD; endfor;
  clear_write();
  clear_read();
  lite := RF_IDLE;
  lite_reset := false;
  clear_request();
  clear_answer();
  core_reset := CORE_RUN;
  seen_reset := false;
  for e : engine_t do
    start_msg[e] := false;
    done_msg[e] := false;
    clear_engine(e);
  endfor;
  test_request := false;
  test_active := false;
  test_bist := false;
  quiet := false;
end;

-- ============================================================================
-- Host write bursts (AXI4)
-- ============================================================================

-- ownership is judged once per burst, at AW acceptance
ruleset h : half_t; v : bit_t do
  rule "host AW accepted"
    !quiet & write.phase = WR_IDLE & core_reset = CORE_RUN
  ==>
  begin
    write.half := h;
    write.value := v;
    write.refused := test_active | owned[h];
    write.early := false;
    write.phase := WR_BEATS;
  end;
endruleset;

-- the beats of a burst are taken as one step
rule "core takes beats"
  write.phase = WR_BEATS & core_reset = CORE_RUN
==>
begin
  if !write.refused then
    assert !started[write.half] "beat written into a half that engines read";
    assert !owned[write.half] | write.early "beat written into an owned half";
    buffer[write.half] := write.value;
  endif;
  write.phase := WR_B;
end;

rule "core sends B"
  write.phase = WR_B & core_reset = CORE_RUN
==>
var h : half_t;
begin
  h := write.half;
  if !write.refused & !test_active then
    invalid[h] := false;
  endif;
  clear_write();
  start_next();
end;

-- ============================================================================
-- Host reads (AXI4)
-- ============================================================================

ruleset p : page_t do
  rule "host AR"
    !quiet & read.phase = RD_IDLE & core_reset = CORE_RUN
  ==>
  var h : half_t;
  begin
    if test_active then
      -- SLVERR, no effect
    elsif inflight_half(p, h) then
      read.phase := RD_HALF;
      read.half := h;
      read.page := p;
    endif;
  end;
endruleset;

rule "read answered from half"
  read.phase = RD_HALF & core_reset = CORE_RUN
==>
begin
  assert owned[read.half] & page_of[read.half] = read.page
    "in-flight read answered from a half that no longer holds its page";
  clear_read();
end;

-- ============================================================================
-- PROGRAM crossing
-- ============================================================================

ruleset h : half_t; p : page_t do
  rule "host writes PROGRAM"
    !quiet & lite = RF_IDLE & !lite_reset
  ==>
  begin
    if core_reset != CORE_VISIBLE then
      assert !request.valid "request register busy";
      request.valid := true;
      request.half := h;
      request.page := p;
      lite := RF_WAIT;
    endif;
  end;
endruleset;

rule "core judges PROGRAM"
  request.valid & core_reset = CORE_RUN
==>
var h : half_t; p : page_t; other : half_t; ok : boolean;
begin
  h := request.half;
  p := request.page;
  other := 1 - h;
  ok := !owned[h] & !test_active & !invalid[h] & !(owned[other] & page_of[other] = p);
  if ok then
    owned[h] := true;
    page_of[h] := p;
    order[order_count] := h;
    order_count := order_count + 1;
    if burst_open(h) & !write.refused then
      write.early := true;
    endif;
  endif;
  clear_request();
  assert !answer.valid "answer register busy";
  answer.valid := true;
  answer.ok := ok;
  start_next();
end;

rule "core in reset drops request"
  request.valid & core_reset != CORE_RUN
==>
begin
  clear_request();
end;

rule "register file takes answer"
  answer.valid & !lite_reset
==>
begin
  assert lite = RF_WAIT "answer with no PROGRAM outstanding";
  lite := RF_IDLE;
  clear_answer();
end;

rule "register file sees core in reset"
  core_reset = CORE_VISIBLE & !lite_reset & !seen_reset
==>
begin
  seen_reset := true;
  if FIX_ANSWER_ON_RESET & lite = RF_WAIT then
    lite := RF_IDLE;
  endif;
end;

-- ============================================================================
-- Page start, engines and retry queues
-- ============================================================================

ruleset e : engine_t do
  rule "engine takes page start"
    start_msg[e] & core_reset = CORE_RUN
  ==>
  begin
    assert engine[e].state = ENG_IDLE & !engine[e].entry "page start while engine busy";
    assert active "page start with no active page";
    start_msg[e] := false;
    engine[e].state := ENG_LINE;
    engine[e].half := active_half;
    engine[e].page := page_of[active_half];
  end;

  -- fetch, RBW, pulses and verify of the engine's line in one step
  ruleset pass : boolean do
    rule "engine programs line"
      engine[e].state = ENG_LINE & core_reset = CORE_RUN
    ==>
    var h : half_t; p : page_t;
    begin
      h := engine[e].half;
      p := engine[e].page;
      assert owned[h] & started[h] "line fetched from a half not held";
      if pass then
        flash[e] := value_of(buffer[h]);
        assert !done_msg[e] "done message already pending";
        done_msg[e] := true;
        clear_engine(e);
      else
        assert !engine[e].entry "retry queue overflow";
        flash[e] := VAL_PARTIAL;
        engine[e].entry := true;
        engine[e].state := ENG_DRAIN;
      endif;
    end;

    rule "engine replays queue entry"
      engine[e].state = ENG_DRAIN & core_reset = CORE_RUN
    ==>
    var h : half_t; p : page_t;
    begin
      h := engine[e].half;
      p := engine[e].page;
      assert engine[e].entry "drain with an empty queue";
      assert owned[h] & page_of[h] = p "replay target fetched from a half not held";
      if pass then
        flash[e] := value_of(buffer[h]);
      else
        flash[e] := VAL_FAILED;
      endif;
      assert !done_msg[e] "done message already pending";
      done_msg[e] := true;
      clear_engine(e);
    end;
  endruleset;
endruleset;

rule "page buffer frees half"
  active & core_reset = CORE_RUN
  & forall e : engine_t do done_msg[e] endforall
  & (!FIX_HOLD_FOR_READ | !read_pending(active_half))
==>
begin
  for e : engine_t do done_msg[e] := false; endfor;
  release_half();
end;

-- ============================================================================
-- Tests
-- ============================================================================

ruleset bist : boolean do
  rule "TAP requests test"
    !quiet & !test_request & !test_active
  ==>
  begin
    test_request := true;
    test_bist := bist;
  end;
endruleset;

rule "page buffer grants test"
  test_request & !test_active & core_reset = CORE_RUN
  & write.phase = WR_IDLE & read.phase = RD_IDLE
  & !owned[0] & !owned[1] & !request.valid
  & forall e : engine_t do !engine[e].entry & engine[e].state = ENG_IDLE endforall
==>
begin
  test_active := true;
  if test_bist then
    invalid[0] := true;
    invalid[1] := true;
  endif;
end;

rule "test ends"
  test_active
==>
begin
  test_active := false;
  test_request := false;
  undefine test_bist;
end;

rule "trst_n aborts test"
  !quiet & test_request
==>
begin
  test_active := false;
  test_request := false;
  undefine test_bist;
end;

-- ============================================================================
-- Resets of one domain
-- ============================================================================

rule "rst_n asserted"
  !quiet & core_reset = CORE_RUN
==>
begin
  for e : engine_t do flash[e] := VAL_OLD; endfor;
  for h : half_t do
    owned[h] := false;
    invalid[h] := false;
    started[h] := false;
    undefine page_of[h];
  endfor;
  undefine order;
  order_count := 0;
  active := false;
  undefine active_half;
  for e : engine_t do
    start_msg[e] := false;
    done_msg[e] := false;
    clear_engine(e);
  endfor;
  clear_write();
  clear_read();
  clear_answer();
  test_active := false;
  test_request := false;
  undefine test_bist;
  seen_reset := false;
  core_reset := CORE_CLEARED;
end;

-- core_in_reset reaches the register file two clk edges after the clear
rule "rst_s_n asserted"
  core_reset = CORE_CLEARED
==>
begin
  core_reset := CORE_VISIBLE;
end;

-- rst_n is held long enough for one lite_clk edge to see core_in_reset
rule "rst_n released"
  core_reset = CORE_VISIBLE & (seen_reset | lite_reset) & !request.valid
==>
begin
  core_reset := CORE_RUN;
  seen_reset := false;
end;

rule "lite_rst_n asserted"
  !quiet & !lite_reset
==>
begin
  lite_reset := true;
  lite := RF_IDLE;
  clear_request();
end;

-- the two-cycle answer pulse ends inside the lite reset
rule "lite_rst_n released"
  lite_reset & !answer.valid
==>
begin
  lite_reset := false;
end;

rule "answer lost in lite reset"
  lite_reset & answer.valid
==>
begin
  clear_answer();
end;

-- ============================================================================
-- Progress
-- ============================================================================

rule "environment falls quiet"
  !quiet
==>
begin
  quiet := true;
end;

liveness "every request settles"
  quiet & write.phase = WR_IDLE & read.phase = RD_IDLE & lite = RF_IDLE
  & !request.valid & !answer.valid & core_reset = CORE_RUN & !lite_reset
  & !active & order_count = 0 & !test_active
  & forall e : engine_t do engine[e].state = ENG_IDLE & !start_msg[e] & !done_msg[e] endforall;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "one page per half and one half per page"
  !(owned[0] & owned[1] & page_of[0] = page_of[1]);

invariant "queued halves are owned"
  forall i : 0..1 do i < order_count -> owned[order[i]] endforall
  & (order_count = 2 -> order[0] != order[1])
  & (order_count = (owned[0] ? 1 : 0) + (owned[1] ? 1 : 0));

invariant "no PROGRAM during a test"
  test_active -> (!owned[0] & !owned[1]);

invariant "active page is the oldest"
  active -> (order_count > 0 & order[0] = active_half & started[active_half]);

invariant "engines work on the active page"
  forall e : engine_t do
    engine[e].state != ENG_IDLE ->
      (active & engine[e].half = active_half & engine[e].page = page_of[active_half])
  endforall;

invariant "no page started over an open earlier burst"
  forall h : half_t do
    started[h] -> !(burst_open(h) & !write.refused)
  endforall;

invariant "invalid half never owned by a new PROGRAM"
  forall h : half_t do
    (invalid[h] & owned[h]) -> false
  endforall;
