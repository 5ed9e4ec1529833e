-- Checker pipeline, payload ring and lock commit, one step per core cycle

const
  DWORDS : 1;          -- dwords per row, one byte each (1 or 2)
  MASKS : 1;           -- nonzero strobe patterns, 2^DWORDS - 1
  WB_DEPTH : 5;        -- ring entries
  COMMIT_DELAY : 0;    -- cycles from the last read data to the commit point

type
  iface_t : scalarset(2);
  value_t : scalarset(2);
  block_t : 0..1;
  dword_t : 0..DWORDS-1;
  mask_t : 1..MASKS;
  flip_t : 0..DWORDS-1;
  verdict_t : 0..2;
  delay_t : 0..COMMIT_DELAY;

  tdisp_state : enum { CONFIG_UNLOCKED, CONFIG_LOCKED, RUN, ERROR_STATE };
  request : enum { NO_REQUEST, LOCK, STOP };
  phase : enum { IDLE, READ0, READ1, LAST_DATA, COPY0, COPY1 };

  row_image : array [dword_t] of value_t;
  byte_mask : array [dword_t] of boolean;
  interface_image : array [block_t] of row_image;

  stage : record
    valid : boolean;
    iface : iface_t;
    block : block_t;
    strobe : byte_mask;
    data : row_image;
    seen : tdisp_state;    -- state read in S2
    bypass : boolean;      -- S3 compares against the snapshot
    expect : verdict_t;    -- stream-order verdict
    flagged : boolean;
    held : boolean;        -- live write moved to S5 for a commit read
  end;

var
  -- interface state and images
  state : array [iface_t] of tdisp_state;
  live : array [iface_t] of interface_image;
  shadow : array [iface_t] of interface_image;

  -- stages holding a ring entry
  s2, s3, s4, s5 : stage;

  -- commit engine
  step : phase;
  committing : iface_t;
  delay : delay_t;
  stalled : boolean;     -- this step has already waited one cycle
  snapshot : interface_image;
  own : array [block_t] of byte_mask;

  -- stream-order reference
  ref_state : array [iface_t] of tdisp_state;
  ref_image : array [iface_t] of interface_image;
  ref_locked : array [iface_t] of interface_image;

function locked(s : tdisp_state) : boolean;
begin
  return s = CONFIG_LOCKED | s = RUN;
end;

function strobed(mask : mask_t; d : dword_t) : boolean;
begin
  return (mask / (d = 0 ? 1 : 2)) % 2 = 1;
end;

function names_row(var a : stage; i : iface_t; b : block_t) : boolean;
begin
  return a.valid & a.iface = i & a.block = b;
end;

function earlier_to(var a : stage; i : iface_t) : boolean;
begin
  return a.valid & a.iface = i & a.seen = CONFIG_UNLOCKED;
end;

function in_flight(i : iface_t) : boolean;
begin
  return (s3.valid & s3.iface = i) | (s4.valid & s4.iface = i);
end;

function row_pending(i : iface_t; b : block_t) : boolean;
begin
  return names_row(s3, i, b) | names_row(s4, i, b)
         | (s5.valid & s5.held & names_row(s5, i, b));
end;

function occupied(a : stage) : 0..1;
begin
  return a.valid ? 1 : 0;
end;

procedure empty(var slot : stage);
begin
  undefine slot;
  slot.valid := false;
end;

procedure merge(var row : row_image; var a : stage);
begin
  for d : dword_t do
    if a.strobe[d] then
      row[d] := a.data[d];
    end;
  end;
end;

ruleset zero : value_t do
startstate "after live init"
begin
  for i : iface_t do
    state[i] := CONFIG_UNLOCKED;
    ref_state[i] := CONFIG_UNLOCKED;
    for b : block_t do
      for d : dword_t do
        live[i][b][d] := zero;
      end;
    end;
    ref_image[i] := live[i];
    undefine shadow[i];
    undefine ref_locked[i];
  end;
  empty(s2);
  empty(s3);
  empty(s4);
  empty(s5);
  step := IDLE;
  undefine committing;
  undefine delay;
  stalled := false;
  undefine snapshot;
  undefine own;
end;
end;

ruleset arrive : boolean;
        iface : iface_t;
        block : block_t;
        mask : mask_t;
        first : value_t;
        flip : flip_t;
        incoming : request;
        target : iface_t do
rule "cycle"
  (arrive | block = 0)
  & (incoming = NO_REQUEST -> target = iface)
  & (flip = 0 | mask = 3)
  & (s2.valid | (mask = 1 & flip = 0 & first = live[iface][0][0]))
  & (incoming = LOCK -> (step = IDLE & state[target] = CONFIG_UNLOCKED))
  & (incoming = STOP -> (step = IDLE & state[target] != CONFIG_UNLOCKED))
==>
var
  starting : boolean;
  snooping : boolean;
  checked : boolean;
  flagged : boolean;
  verdict : verdict_t;
  reading : boolean;
  read_block : block_t;
  hold : boolean;
  writing : boolean;
  write_iface : iface_t;
  write_block : block_t;
  merged : row_image;
  copying : boolean;
  copy_block : block_t;
  commit_point : boolean;
  next_step : phase;
  seen : tdisp_state;
  expect : verdict_t;
begin
  assert occupied(s2) + occupied(s3) + occupied(s4) + occupied(s5)
         + (arrive ? 1 : 0) <= WB_DEPTH "payload ring overflow";

  -- snoop window
  starting := step = IDLE & incoming = LOCK;
  if starting then
    committing := target;
  end;
  snooping := starting | (step != IDLE & step != COPY1);

  -- S3 compare, ERROR bypass from S4 and S5
  flagged := false;
  if s3.valid then
    checked := locked(s3.seen)
               & !(s4.valid & s4.flagged & s4.iface = s3.iface)
               & !(s5.valid & s5.flagged & s5.iface = s3.iface);
    if checked then
      for d : dword_t do
        if s3.strobe[d] then
          if s3.bypass then
            merged[d] := snapshot[s3.block][d];
          else
            merged[d] := shadow[s3.iface][s3.block][d];
          end;
          assert !isundefined(merged[d]) "compare reads a stale image";
          assert merged[d] = ref_locked[s3.iface][s3.block][d]
            "compare image differs from the locked stream image";
          if merged[d] != s3.data[d] then
            flagged := true;
          end;
        end;
      end;
    end;
    if !checked then
      verdict := 0;
    elsif flagged then
      verdict := 2;
    else
      verdict := 1;
    end;
    assert verdict = s3.expect "verdict differs from the stream-order verdict";
    assert !(step = COPY1 & earlier_to(s3, committing))
      "earlier write in S3 during the copy";
  end;

  -- live write port, S4 or the held S5 merged with S4
  writing := false;
  if s5.valid & s5.held then
    assert names_row(s4, s5.iface, s5.block) "held write without a partner";
    writing := true;
    write_iface := s5.iface;
    write_block := s5.block;
  elsif s4.valid then
    writing := true;
    write_iface := s4.iface;
    write_block := s4.block;
  end;

  -- commit reads, row 0 then row 1
  reading := false;
  hold := false;
  if step = READ0 | step = READ1 then
    read_block := (step = READ0) ? 0 : 1;
    if s5.valid & s5.held then
      reading := !(write_iface = committing & write_block = read_block);
    elsif names_row(s4, committing, read_block) then
      if names_row(s3, committing, read_block) then
        reading := true;
        hold := true;
        writing := false;
      end;
    else
      reading := true;
    end;
  end;

  if reading & writing then
    assert !(write_iface = committing & write_block = read_block)
      "live row read and written in one cycle";
  end;

  -- commit steps
  next_step := step;
  commit_point := false;
  copying := false;
  switch step
  case IDLE:
    if starting then
      next_step := READ0;
    end;
  case READ0:
    if reading then
      next_step := READ1;
    end;
  case READ1:
    if reading then
      next_step := LAST_DATA;
      delay := 0;
    end;
  case LAST_DATA:
    if delay = COMMIT_DELAY then
      commit_point := true;
      next_step := COPY0;
      undefine delay;
    else
      delay := delay + 1;
    end;
  case COPY0:
    -- wait while the last earlier write is still in S3
    if !earlier_to(s3, committing) then
      copying := true;
      copy_block := 0;
      next_step := COPY1;
    end;
  case COPY1:
    copying := true;
    copy_block := 1;
    next_step := IDLE;
  end;

  if copying then
    assert snapshot[copy_block] = ref_locked[committing][copy_block]
      "snapshot differs from the stream image at the copy";
    shadow[committing][copy_block] := snapshot[copy_block];
  end;

  -- snoop merge from S3, then read data into bytes not own
  if starting then
    for b : block_t do
      for d : dword_t do
        own[b][d] := false;
      end;
    end;
  end;
  if s3.valid & snooping then
    if earlier_to(s3, committing) then
      merge(snapshot[s3.block], s3);
      for d : dword_t do
        if s3.strobe[d] then
          own[s3.block][d] := true;
        end;
      end;
    end;
  end;
  if reading then
    for d : dword_t do
      if !own[read_block][d] then
        snapshot[read_block][d] := live[committing][read_block][d];
      end;
    end;
  end;

  if writing then
    if s5.valid & s5.held then
      merge(live[write_iface][write_block], s5);
    end;
    merge(live[write_iface][write_block], s4);
  end;

  -- state engine: checker ERROR first, then the commit point or STOP
  if s2.valid then
    seen := state[s2.iface];
  end;
  if s4.valid & s4.flagged & locked(state[s4.iface]) then
    state[s4.iface] := ERROR_STATE;
  end;
  if commit_point then
    assert state[committing] = CONFIG_UNLOCKED "commit point refused";
    state[committing] := CONFIG_LOCKED;
  end;
  if incoming = STOP then
    state[target] := CONFIG_UNLOCKED;
  end;

  -- stage shift, S5 entry to the east registers
  if s4.valid then
    s5 := s4;
    s5.held := hold;
    if !hold then
      undefine s5.block;
      undefine s5.strobe;
      undefine s5.data;
      if !s4.flagged then
        undefine s5.iface;
      end;
    end;
  else
    empty(s5);
  end;

  if s3.valid then
    s4 := s3;
    undefine s4.seen;
    undefine s4.bypass;
    undefine s4.expect;
    s4.flagged := flagged;
    s4.held := false;
  else
    empty(s4);
  end;

  -- S2 state read, tag, bypass and shadow read, and the data choice
  s3 := s2;
  if s2.valid then
    for d : dword_t do
      s3.strobe[d] := strobed(mask, d);
      if !strobed(mask, d) then
        undefine s3.data[d];
      elsif d = 0 | flip = 0 then
        s3.data[d] := first;
      else
        for v : value_t do
          if v != first then
            s3.data[d] := v;
          end;
        end;
      end;
    end;
    s3.seen := seen;
    s3.bypass := locked(seen) & step != IDLE & committing = s3.iface;
    if locked(seen) & !s3.bypass & copying then
      assert !(s3.iface = committing & s3.block = copy_block)
        "shadow row read and written in one cycle";
    end;

    -- reference, in stream order
    expect := 0;
    if locked(ref_state[s3.iface]) then
      expect := 1;
      for d : dword_t do
        if s3.strobe[d]
           & s3.data[d] != ref_locked[s3.iface][s3.block][d] then
          expect := 2;
        end;
      end;
    end;
    if expect = 2 then
      ref_state[s3.iface] := ERROR_STATE;
    end;
    merge(ref_image[s3.iface][s3.block], s3);
    s3.expect := expect;
  end;

  if commit_point then
    ref_state[committing] := CONFIG_LOCKED;
    ref_locked[committing] := ref_image[committing];
    -- the write now entering S3 is earlier and merges next cycle
    for b : block_t do
      merged := snapshot[b];
      if names_row(s3, committing, b) then
        merge(merged, s3);
      end;
      assert merged = ref_image[committing][b]
        "snapshot misses an earlier write at the commit point";
    end;
  end;
  if incoming = STOP then
    ref_state[target] := CONFIG_UNLOCKED;
  end;

  -- a row with no younger write in flight holds the stream image
  if writing & !row_pending(write_iface, write_block) then
    assert live[write_iface][write_block] = ref_image[write_iface][write_block]
      "live image differs from the stream image";
  end;

  if arrive then
    undefine s2;
    s2.valid := true;
    s2.iface := iface;
    s2.block := block;
  else
    empty(s2);
  end;

  -- every commit step waits one cycle at most, so a commit always ends
  if next_step = step & step != IDLE & step != LAST_DATA then
    assert !stalled "commit step waits a second cycle";
    stalled := true;
  else
    stalled := false;
  end;
  step := next_step;
  if step = IDLE then
    undefine committing;
    undefine own;
    -- the last bypass compare uses the snapshot one cycle after the copy
    if !(s3.valid & s3.bypass) then
      undefine snapshot;
    end;
  end;

  -- images nobody can read any more are dropped
  for i : iface_t do
    if !locked(state[i]) & !(step != IDLE & committing = i)
       & !(s3.valid & s3.iface = i & locked(s3.seen)) then
      undefine shadow[i];
      undefine ref_locked[i];
    end;
  end;
end;
end;

invariant "state follows the stream order"
  forall i : iface_t do
    in_flight(i) | state[i] = ref_state[i]
  end;

invariant "shadow holds the locked image"
  forall i : iface_t do
    (step != IDLE & committing = i)
    | (isundefined(shadow[i][0][0]) & isundefined(ref_locked[i][0][0]))
    | shadow[i] = ref_locked[i]
  end;
