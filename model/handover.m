-- ============================================================================
-- handover.m    Bank hand-over messages, two chips and the reader
-- ============================================================================

-- Window numbers are held modulo WINDOWS and relative to the window that the
-- front ends send now, so the front-end window is always 0 and is not a
-- state variable. A front-end restart is a move by any step other than 1,
-- and the normal step of 1 returns to a number after three windows.
-- Ages count front-end windows. They are read only by the checks, which must
-- tell apart two windows of one number.

const
  CHIPS          : 2;
  SIDES          : 2;
  BANKS          : CHIPS * SIDES;
  GROUPS         : 2;
  WINDOWS        : 3;
  AGE_OLD        : 3;
  AGE_HELD       : 1;

  -- Rules of the specification. Each can be set false to replay its
  -- counterexample. ADOPT_CLOSES true restores the earlier rule, in which
  -- adoption closed a written window, and replays its double emission.
  -- DROP_WAITING_WINDOW false restores the earlier reader, which let the
  -- rest of a waiting window stay queued after one of its banks was taken
  -- back.
  TIMEOUT             : true;
  TWO_GROUP_RULE      : true;
  LATE_RELEASE        : true;
  ADOPT_CLOSES        : false;
  DROP_WAITING_WINDOW : true;

  -- Front-end restarts are left out. With three window numbers every
  -- restart resends a number that the front end sent within the last two
  -- windows, and the specification takes a second emission after such a
  -- resend as a property of the front end's numbering. RESTARTS true puts
  -- them back. The model then fails on "bank of a dropped window held",
  -- where a chip closes the resent number after a take-back dropped the
  -- earlier window of that number, and without that check on "window
  -- emitted twice".
  RESTARTS            : false;

type
  chip_t    : 0 .. CHIPS - 1;
  side_t    : 0 .. SIDES - 1;
  bank_t    : 0 .. BANKS - 1;
  group_t   : 0 .. GROUPS - 1;
  window_t  : 0 .. WINDOWS - 1;
  step_t    : 0 .. WINDOWS - 1;
  age_t     : 0 .. AGE_OLD;
  owner_t   : enum { PACKER, READER };
  hold_t    : enum { NONE, QUEUED, READING };

  packer_t  : record
    live       : boolean;
    silent     : boolean;
    side       : side_t;
    next_group : 0 .. GROUPS;
    has_window : boolean;
    window     : window_t;
    open       : boolean;
    writing    : boolean;
    candidate  : window_t;
    -- checking only
    age        : age_t;
    repeated   : boolean;
  end;

  message_t : record
    pending    : boolean;
    side       : side_t;
    window     : window_t;
    age        : age_t;
  end;
  closes_t  : array [chip_t] of message_t;

  held_t    : record
    hold       : hold_t;
    side       : side_t;
    window     : window_t;
    age        : age_t;
  end;

  emit_t    : record
    active     : boolean;
    group      : group_t;
    member     : array [chip_t] of boolean;
    lost       : array [chip_t] of boolean;
  end;

var
  owner           : array [bank_t] of owner_t;
  packer          : array [chip_t] of packer_t;
  message         : closes_t;
  held            : array [chip_t] of held_t;
  order           : array [0 .. CHIPS - 1] of chip_t;
  queued          : 0 .. CHIPS;
  collect         : window_t;
  timed_out       : array [chip_t] of boolean;
  last_window     : window_t;
  emit            : emit_t;

  -- checking only
  may_fall_silent : array [chip_t] of boolean;
  fill            : array [bank_t] of window_t;
  started         : array [0 .. AGE_OLD - 1] of boolean;
  dropped         : array [0 .. AGE_HELD] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank(c: chip_t; p: side_t): bank_t;
begin
  return c * SIDES + p;
end;

function chip_of(b: bank_t): chip_t;
begin
  return b / SIDES;
end;

function side_of(b: bank_t): side_t;
begin
  return b % SIDES;
end;

-- The reader takes a close in the cycle after it is sent, and that close
-- wins over a start or a timeout in the same cycle.
function quiet(): boolean;
begin
  return forall c: chip_t do !message[c].pending end;
end;

-- Two chips can close in one cycle when both write the last samples of the
-- window. The second chip then writes while the close of the first is still
-- on its way, and the reader takes both closes in one step. A close on a
-- header of the next window comes a packet earlier and is never joined.
function joins_close(c: chip_t): boolean;
begin
  return packer[c].next_group = GROUPS & !message[c].pending &
    exists x: chip_t do
      message[x].pending & packer[x].next_group = GROUPS & !packer[x].writing
    end;
end;

function shifted(w: window_t; d: step_t): window_t;
begin
  return (w + WINDOWS - d) % WINDOWS;
end;

function following(w: window_t): window_t;
begin
  return (w + 1) % WINDOWS;
end;

function aged(a: age_t): age_t;
begin
  if a < AGE_OLD then
    return a + 1;
  else
    return AGE_OLD;
  end;
end;

-- The links of two chips arrive at most 14 cycles apart, which is short
-- against a packet. No chip therefore takes a group header before every
-- other chip has passed the header before it, and no chip writes the
-- samples of a group before every other chip has passed its header.
function header_due(c: chip_t): boolean;
begin
  return !packer[c].silent & !packer[c].writing &
    packer[c].next_group < GROUPS &
    forall x: chip_t do
      packer[x].silent | packer[x].next_group >= packer[c].next_group
    end;
end;

function samples_due(c: chip_t): boolean;
begin
  return packer[c].writing &
    forall x: chip_t do
      packer[x].silent | packer[x].next_group >= packer[c].next_group
    end;
end;

function in_wait_set(c: chip_t): boolean;
begin
  return packer[c].live & !timed_out[c];
end;

-- ----------------------------------------------------------------------------
-- Packer
-- ----------------------------------------------------------------------------

-- Closing hands the write bank to the reader and takes the other bank, back
-- from the reader on an overrun.
procedure close_window(c: chip_t);
var
  b: bank_t;
  other: bank_t;
begin
  b := bank(c, packer[c].side);
  other := bank(c, 1 - packer[c].side);
  assert owner[b] = PACKER "packer closes a bank it does not own";
  assert !message[c].pending "two closes of a chip in flight";

  owner[b] := READER;
  message[c].pending := true;
  message[c].side := packer[c].side;
  message[c].window := packer[c].window;
  message[c].age := packer[c].age;

  if owner[other] = READER then
    owner[other] := PACKER;
  end;
  packer[c].side := 1 - packer[c].side;
  fill[other] := packer[c].window;
  packer[c].open := false;
end;

procedure open_window(c: chip_t);
var
  b: bank_t;
begin
  b := bank(c, packer[c].side);
  packer[c].has_window := true;
  packer[c].window := 0;
  packer[c].age := 0;
  packer[c].open := false;
  fill[b] := 0;
end;

procedure write_group(c: chip_t; g: group_t);
var
  b: bank_t;
begin
  b := bank(c, packer[c].side);
  assert owner[b] = PACKER "packer writes a bank it does not own";
  packer[c].writing := false;
  packer[c].open := true;
  if g = GROUPS - 1 then
    close_window(c);
  end;
end;

procedure disable(c: chip_t);
begin
  packer[c].has_window := false;
  packer[c].open := false;
  packer[c].writing := false;
  packer[c].repeated := false;
  undefine packer[c].window;
  undefine packer[c].candidate;
  undefine packer[c].age;
  undefine fill[bank(c, packer[c].side)];
end;

ruleset c: chip_t do

  -- Enable and lock change between front-end windows. A change within a
  -- window is the same as one there after groups without a valid header.
  rule "enable or lock changes"
    !packer[c].silent & packer[c].next_group = GROUPS & quiet()
  ==>
  begin
    packer[c].live := !packer[c].live;
    if !packer[c].live then
      disable(c);
    end;
  end;

  -- A silent chip stays enabled and locked but sends no packet again, so
  -- progress must not depend on it.
  rule "chip falls silent for good"
    may_fall_silent[c] & !packer[c].silent & packer[c].live &
    packer[c].next_group = GROUPS & quiet()
  ==>
  begin
    disable(c);
    packer[c].silent := true;
    undefine packer[c].next_group;
    undefine packer[c].open;
    undefine packer[c].writing;
    undefine packer[c].repeated;
    undefine packer[c].has_window;
  end;

  -- The header is the first valid header of the group. It always carries the
  -- front-end window, 0.
  rule "packet group with a valid header"
    packer[c].live & header_due(c) & quiet()
  ==>
  var
    g: group_t;
    accept: boolean;
    closed: boolean;
  begin
    g := packer[c].next_group;
    packer[c].next_group := g + 1;
    accept := true;
    closed := false;

    -- window check
    if !packer[c].has_window then
      open_window(c);
    elsif packer[c].window = 0 then
      -- after a close the same number starts another front-end window
      if !packer[c].open then
        packer[c].age := 0;
      end;
    elsif following(packer[c].window) = 0 then
      if packer[c].open then
        close_window(c);
        closed := true;
      end;
      open_window(c);
    elsif TWO_GROUP_RULE & !isundefined(packer[c].candidate) &
          packer[c].candidate = 0 then
      -- Adoption abandons the window in progress and rewrites the same bank.
      -- The other chips have closed or timed out that window already.
      if ADOPT_CLOSES & packer[c].open then
        close_window(c);
        closed := true;
      end;
      open_window(c);
    else
      accept := false;
      packer[c].candidate := 0;
    end;

    if packer[c].repeated then
      assert packer[c].has_window & packer[c].window = 0
        "chip not on the window of two successive valid headers";
    end;
    packer[c].repeated := true;

    -- samples, at once unless a close is in flight or a chip lags
    if accept then
      undefine packer[c].candidate;
      packer[c].writing := true;
      if !closed & samples_due(c) then
        write_group(c, g);
      end;
    end;
  end;

  rule "samples of an accepted header"
    packer[c].live & !packer[c].silent & samples_due(c) &
    (quiet() | joins_close(c))
  ==>
  begin
    write_group(c, packer[c].next_group - 1);
  end;

  -- A disabled chip lets its groups pass in the same way.
  rule "packet group without a valid header"
    header_due(c) & quiet()
  ==>
  begin
    packer[c].next_group := packer[c].next_group + 1;
    packer[c].repeated := false;
  end;

end;

-- ----------------------------------------------------------------------------
-- Front end
-- ----------------------------------------------------------------------------

-- Step 1 is the next window. Any other step is a restart, step 0 included,
-- which sends a new window under the number of the last one. A group that a
-- restart cuts off is a group without a valid header.
--
-- The front end moves on only while every bank that the reader holds was
-- closed in the window now ending. The reader needs 512 of the 896 cycles of
-- a window, so this leaves out only back-pressure of more than one window.
-- The overrun, a close that finds the chip's other bank still held, stays.
ruleset d: step_t do
  rule "front end moves to another window"
    quiet() &
    (d = 1 | RESTARTS) &
    (forall c: chip_t do
       (packer[c].silent | (packer[c].next_group = GROUPS & !packer[c].writing)) &
       (held[c].hold = NONE | held[c].age = 0)
     end)
  ==>
  begin
    for c: chip_t do
      if !packer[c].silent then
        packer[c].next_group := 0;
        packer[c].repeated := packer[c].repeated & d = 0;
        if packer[c].has_window then
          packer[c].window := shifted(packer[c].window, d);
          packer[c].age := aged(packer[c].age);
        end;
        if !isundefined(packer[c].candidate) then
          packer[c].candidate := shifted(packer[c].candidate, d);
        end;
      end;
      if held[c].hold != NONE then
        held[c].window := shifted(held[c].window, d);
        held[c].age := aged(held[c].age);
      end;
    end;
    for b: bank_t do
      if !isundefined(fill[b]) then
        fill[b] := shifted(fill[b], d);
      end;
    end;
    if !isundefined(collect) then
      collect := shifted(collect, d);
    end;
    if !isundefined(last_window) then
      last_window := shifted(last_window, d);
    end;
    for a := AGE_OLD - 1 to 1 by -1 do
      started[a] := started[a - 1];
    end;
    started[0] := false;
    for a := AGE_HELD to 1 by -1 do
      dropped[a] := dropped[a - 1];
    end;
    dropped[0] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reader
-- ----------------------------------------------------------------------------

-- The collect window is the window of the oldest queued bank. It is kept
-- until that window starts or has no queued bank left.
procedure update_collect();
begin
  if isundefined(collect) |
     !(exists c: chip_t do held[c].hold = QUEUED & held[c].window = collect end) then
    if queued > 0 then
      collect := held[order[0]].window;
    else
      undefine collect;
    end;
  end;
end;

procedure dequeue(c: chip_t);
var
  j: 0 .. CHIPS;
begin
  j := 0;
  for i: 0 .. CHIPS - 1 do
    if i < queued & order[i] != c then
      order[j] := order[i];
      j := j + 1;
    end;
  end;
  assert j = queued - 1 "queued bank missing from the close order";
  queued := j;
  for i: 0 .. CHIPS - 1 do
    if i >= queued then
      undefine order[i];
    end;
  end;
end;

-- A bank that its packer has already taken back stays with the packer.
procedure release(c: chip_t);
var
  b: bank_t;
begin
  b := bank(c, held[c].side);
  if owner[b] = READER then
    owner[b] := PACKER;
    undefine fill[b];
  end;
  undefine held[c];
  held[c].hold := NONE;
end;

procedure end_window();
begin
  for c: chip_t do
    if emit.member[c] & held[c].hold = READING then
      release(c);
    end;
  end;
  undefine emit;
  emit.active := false;
end;

procedure receive(m: closes_t);
var
  b: bank_t;
  taken: array [window_t] of boolean;
  cut: boolean;
begin
  for w: window_t do
    taken[w] := false;
  end;
  cut := false;

  -- take-backs of the closing chips' other banks
  for c: chip_t do
    if m[c].pending then
      b := bank(c, m[c].side);
      assert owner[b] = READER "close without hand-over";

      if held[c].hold = QUEUED then
        assert held[c].side != m[c].side "close of a bank the reader still holds";
        taken[held[c].window] := true;
        if held[c].age <= AGE_HELD then
          dropped[held[c].age] := true;
        end;
        dequeue(c);
        undefine held[c];
        held[c].hold := NONE;
      elsif held[c].hold = READING then
        assert held[c].side != m[c].side "close of a bank the reader still holds";
        undefine held[c];
        held[c].hold := NONE;
        emit.lost[c] := true;
        cut := true;
      end;
    end;
  end;

  -- rest of a waiting window
  if DROP_WAITING_WINDOW then
    for x: chip_t do
      if held[x].hold = QUEUED & taken[held[x].window] then
        dequeue(x);
        release(x);
      end;
    end;
  end;

  -- no vector in progress, so the window ends here
  if cut & emit.group = 0 then
    end_window();
  end;

  update_collect();

  -- closed banks, in chip order
  for c: chip_t do
    if m[c].pending then
      b := bank(c, m[c].side);
      timed_out[c] := false;
      if LATE_RELEASE & !isundefined(last_window) & m[c].window = last_window then
        owner[b] := PACKER;
        undefine fill[b];
      else
        held[c].hold := QUEUED;
        held[c].side := m[c].side;
        held[c].window := m[c].window;
        held[c].age := m[c].age;
        order[queued] := c;
        queued := queued + 1;
        update_collect();
      end;
    end;
  end;
end;

procedure start_window();
var
  w: window_t;
begin
  w := collect;
  assert held[order[0]].window = w "window started out of the order of first close";

  undefine emit;
  emit.active := true;
  emit.group := 0;
  for c: chip_t do
    emit.member[c] := false;
    emit.lost[c] := false;
    if held[c].hold = QUEUED & held[c].window = w then
      emit.member[c] := true;
      held[c].hold := READING;
      dequeue(c);
      if held[c].age < AGE_OLD then
        assert !started[held[c].age] "window emitted twice";
      end;
    elsif in_wait_set(c) then
      timed_out[c] := true;
    end;
  end;
  for c: chip_t do
    if emit.member[c] & held[c].age < AGE_OLD then
      started[held[c].age] := true;
    end;
  end;

  last_window := w;
  undefine collect;
  update_collect();
end;

function all_closed(): boolean;
begin
  return forall c: chip_t do
    !in_wait_set(c) | (held[c].hold = QUEUED & held[c].window = collect)
  end;
end;

rule "reader takes the closes"
  !quiet()
==>
var
  m: closes_t;
begin
  m := message;
  undefine message;
  for c: chip_t do
    message[c].pending := false;
  end;
  receive(m);
end;

rule "start, wait set complete"
  !emit.active & !isundefined(collect) & quiet() & all_closed()
==>
begin
  start_window();
end;

rule "start on timeout"
  TIMEOUT & !emit.active & !isundefined(collect) & quiet() & !all_closed()
==>
begin
  start_window();
end;

rule "beat"
  emit.active
==>
var
  b: bank_t;
  g: group_t;
begin
  g := emit.group;

  -- read the member banks
  for c: chip_t do
    if emit.member[c] & !emit.lost[c] then
      b := bank(c, held[c].side);
      if owner[b] = READER then
        assert !isundefined(fill[b]) & fill[b] = last_window
          "bank emitted for a window it was not written for";
      else
        emit.lost[c] := true;
      end;
    end;
  end;

  -- one vector a window, so a lost chip ends it only at the last beat
  if g < GROUPS - 1 then
    emit.group := g + 1;
  else
    end_window();
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- At most one chip may fall silent, chosen at reset, so that the liveness
-- properties cannot be met by silencing every chip.
ruleset silent_chip: 0 .. CHIPS do
startstate "reset"
begin
  undefine packer;
  undefine message;
  undefine held;
  undefine order;
  undefine collect;
  undefine last_window;
  undefine emit;
  undefine fill;
  for c: chip_t do
    packer[c].live := true;
    packer[c].silent := false;
    packer[c].side := 0;
    packer[c].next_group := 0;
    packer[c].has_window := false;
    packer[c].open := false;
    packer[c].writing := false;
    packer[c].repeated := false;
    message[c].pending := false;
    held[c].hold := NONE;
    timed_out[c] := false;
    may_fall_silent[c] := c = silent_chip;
  end;
  for b: bank_t do
    owner[b] := PACKER;
  end;
  for a: 0 .. AGE_OLD - 1 do
    started[a] := false;
  end;
  for a: 0 .. AGE_HELD do
    dropped[a] := false;
  end;
  queued := 0;
  emit.active := false;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "write bank owned by its packer"
  forall c: chip_t do owner[bank(c, packer[c].side)] = PACKER end;

invariant "reader-owned bank is held or its close is on its way"
  forall b: bank_t do
    owner[b] = READER ->
      ((held[chip_of(b)].hold != NONE & held[chip_of(b)].side = side_of(b)) |
       (message[chip_of(b)].pending & message[chip_of(b)].side = side_of(b)))
  end;

invariant "held bank taken back only by a close on its way"
  forall c: chip_t do
    (held[c].hold != NONE & owner[bank(c, held[c].side)] = PACKER) ->
      message[c].pending
  end;

-- A queued bank of a dropped window could still be emitted, or be taken back
-- again and count OVERRUN twice. A window that has started is cut and not
-- dropped, so banks being read are left out. A drop is kept until it is
-- AGE_HELD windows old. A queued bank is two windows old only after a close
-- by adoption (ADOPT_CLOSES), which fails on "window emitted twice", and from
-- AGE_OLD on its window is not told apart, as for that property.
invariant "bank of a dropped window held"
  forall c: chip_t do
    (held[c].hold = QUEUED & held[c].age <= AGE_HELD) -> !dropped[held[c].age]
  end;

-- Emitting means a beat is enabled, and a close leaves a message pending,
-- so these stand for a beat and a close to come.
liveness "reader can emit" emit.active;
liveness "chip 0 can close" message[0].pending | may_fall_silent[0];
liveness "chip 1 can close" message[1].pending | may_fall_silent[1];
