-- ============================================================================
-- reader_pipeline.m    Bank reader pipeline, cycle by cycle
-- ============================================================================

-- One rule is one core clock edge. Every register takes its next value from
-- the values before the edge, so each step copies the old state first.

const
  CHIPS                 : 2;
  SIDES                 : 2;
  BANKS                 : CHIPS * SIDES;
  GROUPS                : 2;
  BINS                  : 2;
  SKID_DEPTH            : 2;

  -- Chosen rules. Each can be set false to replay its counterexample.
  -- HANDBACK_WITHOUT_COUNT false restores the OVERRUN rule of release 1.0,
  -- which counted every take-back of a bank outside the members of the
  -- running window. COUNT_EACH_WINDOW false counts at most one overrun a
  -- cycle, as the single overrun_event bit of the RTL does.
  KILL_ON_TAKE_BACK     : true;
  RELEASE_AFTER_CAPTURE : true;
  HANDBACK_WITHOUT_COUNT: true;
  COUNT_EACH_WINDOW     : true;

type
  chip_t    : 0 .. CHIPS - 1;
  side_t    : 0 .. SIDES - 1;
  bank_t    : 0 .. BANKS - 1;
  group_t   : 0 .. GROUPS - 1;
  bin_t     : 0 .. BINS - 1;
  owner_t   : enum { PACKER, READER };
  status_t  : enum { VALID, EMPTY, LOST };
  action_t  : enum { IDLE, CLOSE };
  take_t    : enum { NO_TAKE_BACK, WAITING, RUNNING, HANDBACK };

  -- address register and SRAM output stage
  read_t    : record
    valid   : boolean;
    window  : boolean;
    bin     : bin_t;
    group   : group_t;
    status  : array [chip_t] of status_t;
    side    : array [chip_t] of side_t;
    expect  : array [chip_t] of boolean;
  end;

  -- Capture, select and skid buffer. Once the data is checked at capture,
  -- only a lost lane matters to the port.
  beat_t    : record
    valid   : boolean;
    window  : boolean;
    bin     : bin_t;
    group   : group_t;
    lost    : boolean;
  end;

  issue_t   : record
    active  : boolean;
    window  : boolean;
    bin     : bin_t;
    group   : group_t;
    member  : array [chip_t] of boolean;
    side    : array [chip_t] of side_t;
    lost    : array [chip_t] of boolean;
    expect  : array [chip_t] of boolean;
  end;

  check_t   : record
    open    : boolean;
    window  : boolean;
    bin     : bin_t;
    group   : group_t;
    lost    : boolean;
  end;

var
  owner     : array [bank_t] of owner_t;
  ready     : array [bank_t] of boolean;
  write_side: array [chip_t] of side_t;
  issue     : issue_t;
  address   : read_t;
  sram_out  : read_t;
  capture   : beat_t;
  select    : beat_t;
  skid      : array [0 .. SKID_DEPTH - 1] of beat_t;
  skid_count: 0 .. SKID_DEPTH;
  stop      : boolean;

  -- checking only
  epoch     : array [bank_t] of boolean;
  dout      : array [bank_t] of boolean;
  port      : check_t;
  cut       : array [chip_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank(c: chip_t; p: side_t): bank_t;
begin
  return c * SIDES + p;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_beat(var r: beat_t);
begin
  undefine r;
  r.valid := false;
end;

function reads_bank(r: read_t; b: bank_t): boolean;
begin
  return r.valid &
    exists c: chip_t do
      r.status[c] = VALID & bank(c, r.side[c]) = b
    end;
end;

procedure kill(var r: read_t; c: chip_t; p: side_t);
begin
  if r.valid then
    if r.status[c] = VALID & r.side[c] = p then
      r.status[c] := LOST;
      undefine r.side[c];
      undefine r.expect[c];
    end;
  end;
end;

-- A bank has a read left until its last read has passed the address
-- register. Taking it back before then loses data.
function read_left(c: chip_t; b: bank_t): boolean;
begin
  return reads_bank(address, b) |
    (issue.active & issue.member[c] & !issue.lost[c] &
     bank(c, issue.side[c]) = b);
end;

function to_beat(r: read_t): beat_t;
var
  x: beat_t;
begin
  undefine x;
  x.valid := r.valid;
  if r.valid then
    x.window := r.window;
    x.bin := r.bin;
    x.group := r.group;
    x.lost := exists c: chip_t do r.status[c] = LOST end;
  end;
  return x;
end;

-- ----------------------------------------------------------------------------
-- Port checker
-- ----------------------------------------------------------------------------

-- A window may end early only at a vector boundary after a vector that
-- carried a lost status.
procedure check_beat(x: beat_t);
begin
  if x.bin = 0 & x.group = 0 & (!port.open | port.window != x.window) then
    assert !port.open | (port.group = 0 & port.lost)
      "window cut short without a lost status";
    port.open := true;
    port.window := x.window;
    port.lost := false;
  else
    assert port.open & port.window = x.window &
           port.bin = x.bin & port.group = x.group
      "beat lost or duplicated";
  end;

  if x.group = 0 then
    port.lost := false;
  end;
  port.lost := port.lost | x.lost;

  if x.group < GROUPS - 1 then
    port.group := x.group + 1;
    port.bin := x.bin;
  elsif x.bin < BINS - 1 then
    port.group := 0;
    port.bin := x.bin + 1;
  else
    undefine port;
    port.open := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure clock(out_ready: boolean; timeout: boolean;
                action0: action_t; action1: action_t);
var
  action     : array [chip_t] of action_t;
  old_owner  : array [bank_t] of owner_t;
  old_issue  : issue_t;
  old_address: read_t;
  old_sram   : read_t;
  old_dout   : array [bank_t] of boolean;
  old_ready  : array [bank_t] of boolean;
  advance    : boolean;
  next       : read_t;
  b          : bank_t;
  other      : bank_t;
  any_lost   : boolean;
  in_use     : boolean;
  take       : array [chip_t] of take_t;
  dropped    : boolean;
  cut_before : boolean;
  cut_now    : boolean;
  count_wait : boolean;
  count_run  : boolean;
  count_hand : array [chip_t] of boolean;
begin
  action[0] := action0;
  action[1] := action1;
  old_owner := owner;
  old_issue := issue;
  old_address := address;
  old_sram := sram_out;
  old_dout := dout;
  old_ready := ready;

  -- The pipeline holds on a full skid buffer, registered, so out_ready
  -- has no path to the SRAM reads.
  advance := skid_count < SKID_DEPTH;

  -- ------------------------------------------------------------------------
  -- Output port and skid buffer
  -- ------------------------------------------------------------------------

  if out_ready & skid_count > 0 then
    check_beat(skid[0]);
    for i: 0 .. SKID_DEPTH - 2 do
      skid[i] := skid[i + 1];
    end;
    clear_beat(skid[SKID_DEPTH - 1]);
    skid_count := skid_count - 1;
  end;

  -- ------------------------------------------------------------------------
  -- Pipeline
  -- ------------------------------------------------------------------------

  if advance then

    -- select register into the skid buffer
    if select.valid then
      skid[skid_count] := select;
      skid_count := skid_count + 1;
    end;
    select := capture;

    -- capture register, at the macro pins
    capture := to_beat(old_sram);
    if old_sram.valid then
      for c: chip_t do
        if old_sram.status[c] = VALID then
          b := bank(c, old_sram.side[c]);
          assert !isundefined(old_dout[b]) & old_dout[b] = old_sram.expect[c]
            "data of a taken-back bank captured as valid";
        end;
      end;
    end;

    -- SRAM read, port selected by the ownership table
    sram_out := old_address;
    if old_address.valid then
      for c: chip_t do
        if old_address.status[c] = VALID then
          b := bank(c, old_address.side[c]);
          if old_owner[b] = READER then
            dout[b] := epoch[b];
          else
            undefine dout[b];
          end;
        end;
      end;
    end;

    -- issue: ownership table read, address register
    clear_read(next);
    if old_issue.active then
      any_lost := exists c: chip_t do old_issue.lost[c] end;
      if any_lost & old_issue.group = 0 then
        -- no vector in progress
        undefine issue;
        issue.active := false;
        issue.window := old_issue.window;
      else
        -- the window parity turns with its first beat, so a window dropped
        -- before any beat leaves no trace at the port
        if old_issue.bin = 0 & old_issue.group = 0 then
          issue.window := !old_issue.window;
        end;
        next.valid := true;
        next.window := issue.window;
        next.bin := old_issue.bin;
        next.group := old_issue.group;
        for c: chip_t do
          if !old_issue.member[c] then
            next.status[c] := EMPTY;
          elsif old_issue.lost[c] |
                old_owner[bank(c, old_issue.side[c])] != READER then
            next.status[c] := LOST;
          else
            next.status[c] := VALID;
            next.side[c] := old_issue.side[c];
            next.expect[c] := old_issue.expect[c];
          end;
        end;

        if old_issue.group < GROUPS - 1 then
          issue.group := old_issue.group + 1;
        elsif any_lost | old_issue.bin = BINS - 1 then
          undefine issue;
          issue.active := false;
          issue.window := next.window;
        else
          issue.group := 0;
          issue.bin := old_issue.bin + 1;
        end;
      end;
    end;
    address := next;
  end;

  -- stop clears once the window's last read has left the address register
  if !issue.active & !address.valid then
    stop := false;
  end;

  -- ------------------------------------------------------------------------
  -- Window start
  -- ------------------------------------------------------------------------

  -- A window starts only when the last read of the window before it leaves
  -- the address register, so that register never holds two windows.
  if !old_issue.active & (!old_address.valid | advance) &
     (exists x: bank_t do old_ready[x] end) &
     (timeout |
      forall c: chip_t do
        exists p: side_t do old_ready[bank(c, p)] end
      end) then
    undefine issue;
    issue.active := true;
    issue.window := old_issue.window;
    issue.bin := 0;
    issue.group := 0;
    for c: chip_t do
      issue.member[c] := false;
      issue.lost[c] := false;
      for p: side_t do
        if old_ready[bank(c, p)] then
          ready[bank(c, p)] := false;
          issue.member[c] := true;
          issue.side[c] := p;
          issue.expect[c] := epoch[bank(c, p)];
          cut[c] := false;
        end;
      end;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Release, from the registers before this edge
  -- ------------------------------------------------------------------------

  for x: bank_t do
    if RELEASE_AFTER_CAPTURE then
      in_use := old_ready[x] |
        reads_bank(old_address, x) | reads_bank(old_sram, x) |
        (old_issue.active &
         exists c: chip_t do
           old_issue.member[c] & !old_issue.lost[c] &
           bank(c, old_issue.side[c]) = x
         end);
    else
      in_use := ready[x] |
        (issue.active &
         exists c: chip_t do
           issue.member[c] & !issue.lost[c] & bank(c, issue.side[c]) = x
         end);
    end;
    if old_owner[x] = READER & !in_use then
      owner[x] := PACKER;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Take-backs and OVERRUN
  -- ------------------------------------------------------------------------

  -- kind of take-back
  for c: chip_t do
    other := bank(c, 1 - write_side[c]);
    take[c] := NO_TAKE_BACK;
    if action[c] = CLOSE & old_owner[other] = READER then
      if ready[other] then
        take[c] := WAITING;
      elsif read_left(c, other) then
        take[c] := RUNNING;
      else
        take[c] := HANDBACK;
      end;
    end;
  end;

  -- The reader's rule. A hand-back loses nothing, because the read in
  -- flight keeps its data. The cut of a running window counts unless stop
  -- shows that it was counted already.
  count_wait := exists c: chip_t do take[c] = WAITING end;
  count_run := !stop & exists c: chip_t do take[c] = RUNNING end;
  for c: chip_t do
    count_hand[c] := !HANDBACK_WITHOUT_COUNT & take[c] = HANDBACK;
  end;
  if !COUNT_EACH_WINDOW then
    if count_run then
      count_wait := false;
    end;
    for c: chip_t do
      if count_run | count_wait then
        count_hand[c] := false;
      end;
    end;
  end;

  -- Checks, window by window. A waiting window is dropped whole at its
  -- first take-back, so it is never cut before. A running window was cut
  -- before if any chip that still reads it has a cut mark.
  dropped := exists c: chip_t do take[c] = WAITING end;
  assert !dropped | count_wait "cut or dropped window not counted";

  cut_now := exists c: chip_t do take[c] = RUNNING end;
  cut_before := exists c: chip_t do take[c] = RUNNING & cut[c] end;
  assert !(count_run & cut_before) "window counted twice";
  assert !cut_now | cut_before | count_run "cut or dropped window not counted";

  for c: chip_t do
    if count_hand[c] then
      assert !cut[c] "window counted twice";
      assert false "window counted without a cut or drop";
    end;
  end;

  -- marks and stop
  if cut_now then
    stop := true;
    for c: chip_t do
      if take[c] = NO_TAKE_BACK & read_left(c, bank(c, 1 - write_side[c])) then
        cut[c] := true;
      end;
    end;
  end;

  -- drop of the waiting window, before the closes add banks of their own
  if dropped then
    for x: bank_t do
      if ready[x] then
        owner[x] := PACKER;
        ready[x] := false;
      end;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Packers
  -- ------------------------------------------------------------------------

  for c: chip_t do
    b := bank(c, write_side[c]);
    other := bank(c, 1 - write_side[c]);
    assert old_owner[b] = PACKER "packer bank owned by the reader";

    switch action[c]
      case CLOSE:
        owner[b] := READER;
        ready[b] := true;
        epoch[other] := !epoch[other];
        if take[c] != NO_TAKE_BACK then
          -- take-back on an overrun
          owner[other] := PACKER;
          ready[other] := false;
          if issue.active & issue.member[c] &
             issue.side[c] = 1 - write_side[c] then
            issue.lost[c] := true;
          end;
          -- A read still in the address register would reach the macro after
          -- its port has passed to the packer. A read already done stays
          -- valid, because a write with A_REN low leaves A_DOUT unchanged.
          if KILL_ON_TAKE_BACK then
            kill(address, c, 1 - write_side[c]);
          end;
        end;
        write_side[c] := 1 - write_side[c];

      else
    end;
  end;

  -- SRAM output matters only while a read of its bank is in flight, and a
  -- cut mark only while the reader holds a started bank
  for x: bank_t do
    if !reads_bank(sram_out, x) then
      undefine dout[x];
    end;
  end;
  for c: chip_t do
    b := bank(c, 1 - write_side[c]);
    if owner[b] = PACKER | ready[b] then
      undefine cut[c];
    end;
  end;
end;

function waiting(): boolean;
begin
  return !issue.active &
    (exists x: bank_t do ready[x] end) &
    !(forall c: chip_t do
        exists p: side_t do ready[bank(c, p)] end
      end);
end;

ruleset out_ready: boolean; action0: action_t; action1: action_t do
  rule "clock"
    true
  ==>
  begin
    clock(out_ready, false, action0, action1);
  end;

  -- The timeout only matters while some chips of the pair have closed.
  rule "clock, timeout expires"
    waiting()
  ==>
  begin
    clock(out_ready, true, action0, action1);
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine issue;
  undefine dout;
  undefine port;
  for b: bank_t do
    owner[b] := PACKER;
    ready[b] := false;
    epoch[b] := false;
  end;
  for c: chip_t do
    write_side[c] := 0;
  end;
  issue.active := false;
  issue.window := false;
  clear_read(address);
  clear_read(sram_out);
  clear_beat(capture);
  clear_beat(select);
  for i: 0 .. SKID_DEPTH - 1 do
    clear_beat(skid[i]);
  end;
  skid_count := 0;
  stop := false;
  port.open := false;
  undefine cut;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "write bank owned by its packer"
  forall c: chip_t do owner[bank(c, write_side[c])] = PACKER end;

invariant "reader holds one bank a chip"
  forall c: chip_t do
    !(owner[bank(c, 0)] = READER & owner[bank(c, 1)] = READER)
  end;

-- A beat in the skid buffer can leave on the next edge, and a close with
-- the other bank free takes it without a take-back.
liveness "a beat can reach the port" skid_count > 0;
liveness "chip 0 can get a released bank"
  owner[bank(0, 1 - write_side[0])] = PACKER;
liveness "chip 1 can get a released bank"
  owner[bank(1, 1 - write_side[1])] = PACKER;
