-- TDISP requests and checker errors at one interface, one step per core cycle

const
  COMMIT_CYCLES : 4;   -- snoop start to the earliest commit point
  COMMIT_SLACK : 2;    -- further cycles a commit point can be late
  OP_SLACK : 2;        -- cycles between a START or STOP check and its state write
  BUSY_LIMIT : 14;     -- no request may stay unanswered longer than this

  -- With true, a flag counts from its S3 compare rather than from its ERROR
  -- write, and a START that overtakes the flagged write fails the run check.
  FLAG_AT_COMPARE : false;

type
  tdisp_state : enum { CONFIG_UNLOCKED, CONFIG_LOCKED, RUN, ERROR_STATE };
  request : enum { NO_REQUEST, LOCK, START, STOP, GET_REPORT, GET_STATE };
  response : enum { NO_RESPONSE, LOCK_RESPONSE, START_RESPONSE, STOP_RESPONSE,
                    REPORT_RESPONSE, STATE_RESPONSE, TDISP_ERROR };
  phase : enum { IDLE, CHECK, COMMIT, APPLY, ANSWER };
  writer : enum { BY_CHECKER, BY_LOCK, BY_START, BY_STOP };
  counter : 0..BUSY_LIMIT;

  stage : record
    valid : boolean;
    seen : tdisp_state;      -- state read in S2
    flagged : boolean;
    before_stop : boolean;   -- in flight when a STOP was written
  end;

var
  state : tdisp_state;
  s2, s3, s4, s5 : stage;

  -- responder
  current : request;
  step : phase;
  timer : counter;
  answer : response;
  checked_state : tdisp_state;
  answers : 0..1;
  busy : counter;
  moved : boolean;           -- this request changed the state

  -- stream-order bookkeeping
  tampered : boolean;        -- a locked field was changed since the last STOP
  stopped : boolean;         -- STOP answered, no LOCK since

procedure empty(var slot : stage);
begin
  undefine slot;
  slot.valid := false;
end;

function locked(s : tdisp_state) : boolean;
begin
  return s = CONFIG_LOCKED | s = RUN;
end;

function expected(r : request; s : tdisp_state) : boolean;
begin
  switch r
  case LOCK:       return s = CONFIG_UNLOCKED;
  case START:      return s = CONFIG_LOCKED;
  case GET_REPORT: return locked(s);
  else             return true;
  end;
end;

-- TDISP state machine
procedure transition(var s : tdisp_state; target : tdisp_state; cause : writer);
begin
  switch cause
  case BY_CHECKER:
    assert locked(s) & target = ERROR_STATE "checker error from an unlocked state";
  case BY_LOCK:
    assert s = CONFIG_UNLOCKED & target = CONFIG_LOCKED "LOCK outside CONFIG_UNLOCKED";
  case BY_START:
    assert s = CONFIG_LOCKED & target = RUN "START outside CONFIG_LOCKED";
  case BY_STOP:
    assert target = CONFIG_UNLOCKED "STOP to a state other than CONFIG_UNLOCKED";
  end;
  s := target;
end;

startstate "reset"
begin
  state := CONFIG_UNLOCKED;
  empty(s2);
  empty(s3);
  empty(s4);
  empty(s5);
  current := NO_REQUEST;
  step := IDLE;
  timer := 0;
  answer := NO_RESPONSE;
  undefine checked_state;
  answers := 0;
  busy := 0;
  moved := false;
  tampered := false;
  stopped := false;
end;

ruleset arrive : boolean;
        change : boolean;
        incoming : request;
        refuse : boolean;
        go : boolean do
rule "cycle"
  (step = IDLE | incoming = NO_REQUEST)
  & (s3.valid | !change)
  & (step = CHECK | !refuse)
  & (step = COMMIT | step = APPLY | !go)
==>
var
  next : tdisp_state;
  checked : boolean;
  op : request;
  op_ok : boolean;
  next_s3, next_s4, next_s5 : stage;
begin
  -- S3 compare, with the ERROR bypass from S4 and S5
  if s3.valid then
    checked := locked(s3.seen)
               & !(s4.valid & s4.flagged)
               & !(s5.valid & s5.flagged);
    if checked & change then
      next_s4 := s3;
      next_s4.flagged := true;
      undefine next_s4.seen;
      if FLAG_AT_COMPARE & !s3.before_stop then
        tampered := true;
      end;
    else
      empty(next_s4);
    end;
  else
    empty(next_s4);
  end;

  next_s5 := s4;

  -- responder
  op := NO_REQUEST;
  if step != IDLE & busy < BUSY_LIMIT then
    busy := busy + 1;
  end;

  switch step
  case IDLE:
    if incoming != NO_REQUEST then
      current := incoming;
      step := CHECK;
      answers := 0;
      busy := 0;
      moved := false;
    end;

  case CHECK:
    checked_state := state;
    if !expected(current, state) then
      answer := TDISP_ERROR;
      step := ANSWER;
    elsif refuse & (current = LOCK | current = START | current = GET_REPORT) then
      -- no nonce, bad nonce or a report that timed out to BUSY
      answer := TDISP_ERROR;
      step := ANSWER;
    else
      switch current
      case LOCK:
        step := COMMIT;
        timer := 0;
      case START, STOP:
        step := APPLY;
        timer := 0;
      case GET_REPORT:
        answer := REPORT_RESPONSE;
        step := ANSWER;
      case GET_STATE:
        answer := STATE_RESPONSE;
        step := ANSWER;
      end;
    end;

  case COMMIT:
    if timer + 1 >= COMMIT_CYCLES & (go | timer + 1 >= COMMIT_CYCLES + COMMIT_SLACK) then
      op := LOCK;
    else
      timer := timer + 1;
    end;

  case APPLY:
    if go | timer >= OP_SLACK then
      op := current;
    else
      timer := timer + 1;
    end;

  case ANSWER:
    assert answers = 0 "second response to one request";
    answers := 1;
    if answer = TDISP_ERROR then
      assert !moved "TDISP_ERROR after a state change";
    else
      assert expected(current, checked_state) "success answer to an unexpected request";
    end;
    switch answer
    case LOCK_RESPONSE:
      assert moved & state != CONFIG_UNLOCKED "LOCK answered without locking";
    case START_RESPONSE:
      assert moved "START answered without a state change";
    case STOP_RESPONSE:
      assert moved "STOP answered without a state change";
      stopped := true;
    end;
    current := NO_REQUEST;
    answer := NO_RESPONSE;
    undefine checked_state;
    step := IDLE;
    timer := 0;
    busy := 0;
  end;

  -- state engine, checker ERROR first
  next := state;
  if s4.valid & s4.flagged then
    if locked(next) then
      transition(next, ERROR_STATE, BY_CHECKER);
    end;
    if !s4.before_stop then
      tampered := true;
    end;
  end;

  op_ok := false;
  switch op
  case LOCK:
    if next = CONFIG_UNLOCKED then
      transition(next, CONFIG_LOCKED, BY_LOCK);
      op_ok := true;
      stopped := false;
    end;
  case START:
    if next = CONFIG_LOCKED then
      transition(next, RUN, BY_START);
      op_ok := true;
    end;
  case STOP:
    transition(next, CONFIG_UNLOCKED, BY_STOP);
    op_ok := true;
    tampered := false;
  end;

  -- races the order must settle
  cover "ERROR and START in one cycle" s4.valid & op = START & locked(state);
  cover "ERROR and STOP in one cycle" s4.valid & op = STOP & locked(state);
  cover "ERROR dropped after STOP" s4.valid & state = CONFIG_UNLOCKED;
  cover "START refused" op = START & !op_ok;

  if op != NO_REQUEST then
    moved := op_ok;
    step := ANSWER;
    if !op_ok then
      answer := TDISP_ERROR;
    else
      switch op
      case LOCK:  answer := LOCK_RESPONSE;
      case START: answer := START_RESPONSE;
      case STOP:  answer := STOP_RESPONSE;
      end;
    end;
  end;

  -- writes in flight at a STOP belong before it in the stream
  if op = STOP & op_ok then
    if s2.valid then
      s2.before_stop := true;
    end;
    if next_s4.valid then
      next_s4.before_stop := true;
    end;
  end;

  -- pipeline shift, S2 reading the state register
  if s2.valid then
    next_s3 := s2;
    next_s3.seen := state;
  else
    empty(next_s3);
  end;

  state := next;
  s5 := next_s5;
  s4 := next_s4;
  s3 := next_s3;
  if arrive then
    s2.valid := true;
    s2.before_stop := false;
    undefine s2.seen;
    undefine s2.flagged;
  else
    empty(s2);
  end;
end;
end;

invariant "no run after a changed locked field"
  tampered -> state != RUN;

invariant "CONFIG_UNLOCKED after STOP until the next LOCK"
  stopped -> state = CONFIG_UNLOCKED;

invariant "every request answered in time"
  busy < BUSY_LIMIT;

liveness "responder returns to idle"
  step = IDLE;
