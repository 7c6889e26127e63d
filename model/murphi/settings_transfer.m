-- Settings transfer between the fabric and core domains, message by message

const
  GROUPS : 3;
  WORDS : 2;
  RESET_GROUP : 0;

type
  group_t : 0..GROUPS - 1;
  word_index_t : 0..WORDS - 1;
  apply_t : 0..WORDS;

  fabric_state_t : enum { RESETTING, RECOVER, IDLE, WAIT_ACK, WAIT_RELEASE };
  core_state_t : enum { LISTEN, ACKED };

var
  -- register file, hclk
  fabric_state : fabric_state_t;
  group : group_t;
  dirty : boolean;
  holding : group_t;
  req : boolean;
  ack_seen : boolean;
  need_seen : boolean;

  -- core, clk
  core_state : core_state_t;
  settling : boolean;
  req_seen : boolean;
  ack : boolean;
  need : boolean;
  received : group_t;
  received_valid : boolean;
  applying : apply_t;
  lane_word : array [word_index_t] of group_t;
  core_ready : boolean;

  -- holding register stable since the request edge that the core acts on
  holding_stable : boolean;
  req_seen_current : boolean;

  -- request up when the core reset ended, until the core captures
  request_at_reset : boolean;

  -- holding register loaded since the last core reset
  holding_fresh : boolean;

procedure load_holding(value : group_t);
begin
  if isundefined(holding) then
    holding_stable := false;
  elsif holding != value then
    holding_stable := false;
  end;
  holding := value;
  holding_fresh := true;
end;

procedure fabric_reset();
begin
  fabric_state := RESETTING;
  group := RESET_GROUP;
  dirty := true;
  req := false;
  ack_seen := false;
  need_seen := false;
end;

procedure core_reset();
begin
  core_state := LISTEN;
  settling := true;
  request_at_reset := req;
  holding_fresh := false;
  req_seen := false;
  req_seen_current := false;
  ack := false;
  need := true;
  received := RESET_GROUP;
  received_valid := false;
  applying := WORDS;
  for i : word_index_t do
    lane_word[i] := RESET_GROUP;
  end;
  core_ready := false;
end;

startstate "power on"
begin
  undefine holding;
  holding_stable := false;
  fabric_reset();
  core_reset();
end;

-- resets, each at any time

rule "fabric reset"
  true
==>
begin
  fabric_reset();
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

-- The guard after a fabric reset outlasts the core's request synchroniser,
-- so the core has seen the request fall before the register file may send.
rule "fabric reset ends"
  fabric_state = RESETTING & !req_seen
==>
begin
  fabric_state := RECOVER;
end;

-- register file

ruleset value : group_t do
  rule "commit"
    fabric_state != RESETTING & value != group
  ==>
  begin
    group := value;
    dirty := true;
  end;
end;

rule "send"
  fabric_state = IDLE & (dirty | need_seen)
==>
begin
  load_holding(group);
  dirty := false;
  req := true;
  holding_stable := true;
  req_seen_current := false;
  fabric_state := WAIT_ACK;
end;

-- acknowledge reaches the register file
rule "acknowledge seen"
  fabric_state != RESETTING & (ack != ack_seen | fabric_state = RECOVER)
==>
begin
  ack_seen := ack;
  switch fabric_state
  case RECOVER:
    if ack_seen then
      fabric_state := WAIT_RELEASE;
    else
      fabric_state := IDLE;
    end;
  case WAIT_ACK:
    assert ack_seen "acknowledge falls while waiting for it";
    req := false;
    fabric_state := WAIT_RELEASE;
  case WAIT_RELEASE:
    assert !ack_seen "acknowledge rises after release";
    fabric_state := IDLE;
  else
    error "acknowledge while idle";
  end;
end;

rule "resend request seen"
  fabric_state != RESETTING & need != need_seen
==>
begin
  need_seen := need;
end;

-- core

rule "request seen"
  req != req_seen
==>
begin
  req_seen := req;
  if req_seen then
    req_seen_current := true;
  end;
  if core_state = ACKED then
    assert !req_seen "request rises while acknowledged";
  end;
end;

rule "capture"
  core_state = LISTEN & req_seen & applying = WORDS
==>
begin
  assert holding_stable & req_seen_current "core captures a holding register in change";
  if !settling then
    assert holding_fresh "core accepts a group loaded before its reset";
    received := holding;
    received_valid := true;
    need := false;
  end;
  request_at_reset := false;
  ack := true;
  core_state := ACKED;
end;

-- The settling window outlasts the request synchroniser and the capture that
-- follows it, so settling ends only once a request that was up when the core
-- reset ended has been captured, or has fallen with the core's copy low.
rule "settling ends"
  settling & (!request_at_reset | !req & !req_seen)
==>
begin
  settling := false;
  request_at_reset := false;
end;

rule "release"
  core_state = ACKED & !req_seen
==>
begin
  ack := false;
  core_state := LISTEN;
end;

-- tile start: the lanes take the group word by word over the settings bus
rule "tile start"
  received_valid & applying = WORDS
==>
begin
  applying := 0;
end;

rule "settings word"
  applying < WORDS
==>
begin
  lane_word[applying] := received;
  applying := applying + 1;
  if applying = WORDS then
    core_ready := true;
  end;
end;

function quiet() : boolean;
begin
  return fabric_state = IDLE
    & !dirty
    & core_state = LISTEN
    & !need
    & req = req_seen
    & ack = ack_seen
    & need = need_seen
    & applying = WORDS;
end;

invariant "both sides agree once quiet"
  !quiet() | (received_valid & received = group);

invariant "lanes hold one group between tiles"
  applying < WORDS
  | forall i : word_index_t do lane_word[i] = lane_word[0] end;

liveness "settles with the core ready"
  quiet() & core_ready;
