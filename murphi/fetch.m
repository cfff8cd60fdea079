-- ===========================================================================
-- fetch.m : fetch sequencer, flash and refill messages
-- ===========================================================================

-- VARIANT 0 is the design. Each other value breaks one rule on purpose.
const
  VARIANT     : 0;
  OUTSTANDING : 2;
  ECO         : true;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

-- Lines 0 and 1 are 4g+2 and 4g+3 of group 0, line 2 is 4g+4 of group 1.
type
  line_t    : 0..2;
  group_t   : 0..1;
  epoch_t   : 0..1;
  count_t   : 0..2;
  slot_t    : scalarset(3);

  role_t    : enum { REQUEST, PREFETCH };
  tag_t     : enum { TAG_LOOKUP, TAG_WAIT, TAG_READY };
  data_t    : enum { DATA_NONE, DATA_ISSUED, DATA_HALF, DATA_FULL };
  verdict_t : enum { PENDING, PASS, FAIL };
  k1_t      : enum { K1_NONE, K1_DERIVING, K1_READY };
  route_k   : enum { ROUTE_TAG, ROUTE_DATA, ROUTE_DROP };
  burst_k   : enum { BURST_TAG, BURST_DATA };

  slot_rec : record
    busy       : boolean;
    role       : role_t;
    line       : line_t;
    failed     : boolean;
    prefetched : boolean;
    tag        : tag_t;
    tag_epoch  : epoch_t;
    data       : data_t;
    data_line  : line_t;
    data_epoch : epoch_t;
    ks_epoch   : epoch_t;
    verdict    : verdict_t;
    mac_epoch  : epoch_t;
    mac_cut    : boolean;
    sent       : boolean;
  end;

  route_rec : record
    kind  : route_k;
    group : group_t;
    slot  : slot_t;
  end;

  burst_rec : record
    kind   : burst_k;
    target : line_t;
    epoch  : epoch_t;
    half   : boolean;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  slot          : array [slot_t] of slot_rec;
  queue         : array [0..1] of slot_t;
  queue_count   : count_t;
  expected      : array [0..1] of line_t;

  route         : array [0..1] of route_rec;
  burst         : array [0..1] of burst_rec;
  burst_count   : count_t;

  cmd_valid     : boolean;
  cmd           : burst_rec;
  cmd_route     : route_rec;

  fill_active   : boolean;
  fill_group    : group_t;
  present       : array [group_t] of boolean;
  present_epoch : array [group_t] of epoch_t;

  port_valid    : boolean;
  port_last     : boolean;
  port_error    : boolean;

  image_epoch   : epoch_t;
  key_epoch     : epoch_t;
  key_held      : boolean;
  k1            : k1_t;
  clearing      : boolean;
  draining      : boolean;
  commits_left  : 0..1;
  falls_left    : 0..1;
  alarms_left   : 0..1;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function group_of(l : line_t) : group_t;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
end;

function has_next(l : line_t) : boolean;
begin
  return l < 2;
end;

procedure free_slot(s : slot_t);
begin
  undefine slot[s];
  slot[s].busy := false;
end;

-- Idle fields stay undefined so that equal states compare equal.
procedure open_slot(s : slot_t; l : line_t; r : role_t);
begin
  undefine slot[s];
  slot[s].busy       := true;
  slot[s].role       := r;
  slot[s].line       := l;
  slot[s].failed     := false;
  slot[s].prefetched := false;
  slot[s].tag        := TAG_LOOKUP;
  slot[s].data       := DATA_NONE;
  slot[s].verdict    := PENDING;
  slot[s].mac_cut    := false;
  slot[s].sent       := false;
end;

procedure drop_routes_of(s : slot_t);
begin
  if cmd_valid then
    if cmd_route.kind = ROUTE_DATA then
      if cmd_route.slot = s then
        cmd_route.kind := ROUTE_DROP;
        undefine cmd_route.slot;
      end;
    end;
  end;
  for i : 0..1 do
    if i < burst_count then
      if route[i].kind = ROUTE_DATA then
        if route[i].slot = s then
          route[i].kind := ROUTE_DROP;
          undefine route[i].slot;
        end;
      end;
    end;
  end;
end;

procedure drop_all_routes();
begin
  if cmd_valid then
    cmd_route.kind := ROUTE_DROP;
    undefine cmd_route.group;
    undefine cmd_route.slot;
  end;
  for i : 0..1 do
    if i < burst_count then
      route[i].kind := ROUTE_DROP;
      undefine route[i].group;
      undefine route[i].slot;
    end;
  end;
end;

procedure discard_prefetch();
begin
  for s : slot_t do
    if slot[s].busy then
      if slot[s].role = PREFETCH then
        drop_routes_of(s);
        free_slot(s);
      end;
    end;
  end;
end;

-- Aborted lines keep only what the error beat needs.
procedure abort_lines();
var
  keep_line : line_t;
  keep_sent : boolean;
begin
  for s : slot_t do
    if slot[s].busy then
      if slot[s].role = REQUEST then
        if VARIANT != 5 then
          drop_routes_of(s);
        end;
        keep_line := slot[s].line;
        keep_sent := slot[s].sent;
        undefine slot[s];
        slot[s].busy   := true;
        slot[s].role   := REQUEST;
        slot[s].line   := keep_line;
        slot[s].sent   := keep_sent;
        slot[s].failed := true;
      end;
    end;
  end;
end;

procedure drop_keystream();
begin
  for s : slot_t do
    if slot[s].busy then
      undefine slot[s].ks_epoch;
    end;
  end;
end;

procedure raise_command(k : burst_k; t : line_t; r : route_k; g : group_t; s : slot_t);
begin
  cmd_valid      := true;
  cmd.kind       := k;
  cmd.target     := t;
  cmd.epoch      := image_epoch;
  cmd.half       := false;
  undefine cmd_route;
  cmd_route.kind := r;
  if r = ROUTE_TAG then
    cmd_route.group := g;
  else
    cmd_route.slot  := s;
  end;
end;

procedure pop_burst();
begin
  if burst_count = 2 then
    burst[0] := burst[1];
    route[0] := route[1];
  end;
  undefine burst[burst_count - 1];
  undefine route[burst_count - 1];
  burst_count := burst_count - 1;
end;

function tag_in_flight(g : group_t) : boolean;
begin
  if cmd_valid then
    if cmd_route.kind = ROUTE_TAG then
      if cmd_route.group = g then
        return true;
      end;
    end;
  end;
  for i : 0..1 do
    if i < burst_count then
      if route[i].kind = ROUTE_TAG then
        if route[i].group = g then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function accepting() : boolean;
begin
  return !clearing & !draining & queue_count < OUTSTANDING;
end;

procedure check_verified(s : slot_t);
begin
  assert !slot[s].failed                     "verified beat of an aborted line";
  assert slot[s].data_line  = slot[s].line   "verified beat carries another line";
  assert slot[s].data_epoch = image_epoch    "verified beat carries old-image data";
  assert slot[s].tag_epoch  = image_epoch    "verified beat checked against an old-image tag";
  assert key_held                            "verified beat with no key held";
  assert slot[s].ks_epoch   = key_epoch      "verified beat decrypted with an old key";
  assert slot[s].mac_epoch  = key_epoch      "verified beat checked with an old key";
end;

-- ---------------------------------------------------------------------------
-- Refill request
-- ---------------------------------------------------------------------------

ruleset l : line_t do
  rule "request"
    accepting()
  ==>
  var
    taken : boolean;
    done  : boolean;
  begin
    taken := false;
    for s : slot_t do
      if !taken & slot[s].busy then
        if slot[s].role = PREFETCH & slot[s].line = l then
          slot[s].role       := REQUEST;
          slot[s].prefetched := false;
          queue[queue_count] := s;
          taken := true;
        end;
      end;
    end;

    if !taken then
      discard_prefetch();
      done := false;
      for s : slot_t do
        if !done & !slot[s].busy then
          open_slot(s, l, REQUEST);
          queue[queue_count] := s;
          done := true;
        end;
      end;
      assert done "no free line slot for an accepted request";
    end;

    expected[queue_count] := l;
    queue_count := queue_count + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Prefetch of the next line
-- ---------------------------------------------------------------------------

rule "prefetch"
  queue_count > 0 & !clearing & !draining
  & slot[queue[queue_count - 1]].busy
  & !slot[queue[queue_count - 1]].failed
  & !slot[queue[queue_count - 1]].prefetched
  & slot[queue[queue_count - 1]].data != DATA_NONE
  & has_next(slot[queue[queue_count - 1]].line)
==>
var
  done : boolean;
begin
  done := false;
  for s : slot_t do
    if !done & !slot[s].busy then
      open_slot(s, slot[queue[queue_count - 1]].line + 1, PREFETCH);
      done := true;
    end;
  end;
  assert done "no free line slot for the prefetch";
  slot[queue[queue_count - 1]].prefetched := true;
end;

-- ---------------------------------------------------------------------------
-- Tag lookup and commands
-- ---------------------------------------------------------------------------

-- A miss while another group fills waits, because one fill is in flight at a
-- time. A miss allocates the fill and raises its tag command together, so that
-- an abort can never leave a fill with no command.
ruleset s : slot_t do
  rule "lookup"
    slot[s].busy & !slot[s].failed & slot[s].tag = TAG_LOOKUP
    & (present[group_of(slot[s].line)]
       | fill_active & fill_group = group_of(slot[s].line) & VARIANT != 1
       | (!fill_active | VARIANT = 1 & fill_group = group_of(slot[s].line))
         & !cmd_valid)
  ==>
  var
    g : group_t;
  begin
    g := group_of(slot[s].line);
    if present[g] then
      slot[s].tag       := TAG_READY;
      slot[s].tag_epoch := present_epoch[g];
    elsif fill_active & fill_group = g & VARIANT != 1 then
      slot[s].tag := TAG_WAIT;
    else
      assert !tag_in_flight(g) "tag group read twice while its fill is in flight";
      fill_active := true;
      fill_group  := g;
      raise_command(BURST_TAG, g, ROUTE_TAG, g, s);
      slot[s].tag := TAG_WAIT;
    end;
  end;

  rule "data command"
    slot[s].busy & !slot[s].failed & slot[s].data = DATA_NONE
    & (slot[s].tag = TAG_READY | slot[s].tag = TAG_WAIT)
    & !cmd_valid
  ==>
  begin
    raise_command(BURST_DATA, slot[s].line, ROUTE_DATA, 0, s);
    slot[s].data := DATA_ISSUED;
  end;
end;

-- A raised command stays until the flash controller takes it, even when the
-- line behind it has been aborted.
rule "flash command"
  cmd_valid & burst_count < 2
==>
begin
  burst[burst_count] := cmd;
  route[burst_count] := cmd_route;
  burst_count := burst_count + 1;
  cmd_valid := false;
  undefine cmd;
  undefine cmd_route;
end;

-- ---------------------------------------------------------------------------
-- Flash read data
-- ---------------------------------------------------------------------------

-- Each burst returns in two halves so that events can fall inside a burst.
rule "flash words"
  burst_count > 0
==>
var
  last : boolean;
  g    : group_t;
begin
  last := burst[0].half;
  switch route[0].kind
  case ROUTE_DROP:

  case ROUTE_TAG:
    g := route[0].group;
    assert burst[0].kind = BURST_TAG & burst[0].target = g
      "tag words routed to the wrong group";
    assert fill_active & fill_group = g
      "tag words for a fill that is not in flight";
    if last then
      present[g]       := true;
      present_epoch[g] := burst[0].epoch;
      fill_active := false;
      undefine fill_group;
      for s : slot_t do
        if slot[s].busy then
          if !slot[s].failed & slot[s].tag = TAG_WAIT
             & group_of(slot[s].line) = g then
            slot[s].tag       := TAG_READY;
            slot[s].tag_epoch := burst[0].epoch;
          end;
        end;
      end;
    end;

  case ROUTE_DATA:
    alias t : slot[route[0].slot] do
      if !t.busy then
        error "data words for a free slot";
      end;
      if t.failed then
        error "data words for an aborted line";
      end;
      if t.data != DATA_ISSUED & t.data != DATA_HALF then
        error "data words for a line that expects none";
      end;
      assert burst[0].kind = BURST_DATA & burst[0].target = t.line
        "data words routed to the wrong line";
      t.data_line  := burst[0].target;
      t.data_epoch := burst[0].epoch;
      if last then
        t.data := DATA_FULL;
        assert t.tag = TAG_READY "last data word before the line's tag";
      else
        t.data := DATA_HALF;
      end;
    end;
  end;

  if last then
    pop_burst();
  else
    burst[0].half := true;
  end;
end;

-- ---------------------------------------------------------------------------
-- Keystream and verdict
-- ---------------------------------------------------------------------------

ruleset s : slot_t do
  rule "keystream"
    slot[s].busy & !slot[s].failed & key_held & isundefined(slot[s].ks_epoch)
  ==>
  begin
    slot[s].ks_epoch := key_epoch;
  end;
end;

-- The tag compare of a stale line may still match, so it is left free.
ruleset s : slot_t; match : boolean do
  rule "verdict"
    slot[s].busy & !slot[s].failed & slot[s].verdict = PENDING
    & slot[s].data = DATA_FULL & slot[s].tag = TAG_READY
    & (!key_held & !match
       | key_held & k1 = K1_READY & !isundefined(slot[s].ks_epoch))
  ==>
  begin
    if !key_held then
      slot[s].verdict := FAIL;
    elsif slot[s].mac_cut then
      error "line not aborted fails on a MAC run that an alarm cut";
    elsif match then
      slot[s].verdict   := PASS;
      slot[s].mac_epoch := key_epoch;
    else
      slot[s].verdict := FAIL;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Refill response
-- ---------------------------------------------------------------------------

rule "present beat"
  queue_count > 0 & !port_valid
  & (slot[queue[0]].failed | slot[queue[0]].verdict != PENDING)
==>
begin
  alias t : slot[queue[0]] do
    assert t.busy & t.role = REQUEST "response from a slot that holds no request";
    assert t.line = expected[0]      "response out of request order";
    port_valid := true;
    if t.failed | t.verdict = FAIL then
      port_error := true;
      port_last  := true;
    else
      check_verified(queue[0]);
      port_error := false;
      port_last  := t.sent;
    end;
  end;
end;

rule "take beat"
  port_valid
==>
begin
  if port_last then
    free_slot(queue[0]);
    if queue_count = 2 then
      queue[0]    := queue[1];
      expected[0] := expected[1];
      undefine queue[1];
      undefine expected[1];
    else
      undefine queue[0];
      undefine expected[0];
    end;
    queue_count := queue_count - 1;
  else
    slot[queue[0]].sent := true;
  end;
  port_valid := false;
  undefine port_last;
  undefine port_error;
end;

-- ---------------------------------------------------------------------------
-- Key sideband
-- ---------------------------------------------------------------------------

rule "key load"
  !key_held & !clearing
==>
begin
  key_held := true;
  k1       := K1_DERIVING;
end;

rule "K1 derived"
  k1 = K1_DERIVING
==>
begin
  k1 := K1_READY;
end;

rule "key fall"
  key_held & falls_left > 0
==>
begin
  falls_left := 0;
  key_held   := false;
  k1         := K1_NONE;
  key_epoch  := 1;
  abort_lines();
  if VARIANT != 3 then
    discard_prefetch();
    drop_keystream();
    drop_all_routes();
    fill_active := false;
    undefine fill_group;
  end;
end;

-- ---------------------------------------------------------------------------
-- Commit and directory clear
-- ---------------------------------------------------------------------------

rule "commit"
  commits_left > 0
==>
begin
  commits_left := 0;
  image_epoch  := 1;
  abort_lines();
  discard_prefetch();
  drop_keystream();
  drop_all_routes();
  if VARIANT != 2 then
    fill_active := false;
    undefine fill_group;
  end;
  for g : group_t do
    present[g] := false;
    undefine present_epoch[g];
  end;
  clearing := true;
  draining := true;
end;

rule "clear done"
  clearing
==>
begin
  clearing := false;
end;

rule "drain done"
  draining & burst_count = 0 & !cmd_valid
==>
begin
  draining := false;
end;

-- ---------------------------------------------------------------------------
-- Alarm, ECO revision
-- ---------------------------------------------------------------------------

-- The MAC chain clear cuts the prefetched line's CMAC run as well, so the
-- prefetch is discarded with the lines in flight. The keys are kept.
rule "alarm"
  ECO & alarms_left > 0
==>
begin
  alarms_left := 0;
  abort_lines();
  if VARIANT != 4 then
    discard_prefetch();
  end;
  for s : slot_t do
    if slot[s].busy then
      if !slot[s].failed & slot[s].verdict = PENDING then
        slot[s].mac_cut := true;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Reset state
-- ---------------------------------------------------------------------------

startstate "core reset"
begin
  undefine slot;
  for s : slot_t do
    slot[s].busy := false;
  end;
  undefine queue;
  undefine expected;
  queue_count := 0;
  undefine route;
  undefine burst;
  burst_count := 0;
  cmd_valid := false;
  undefine cmd;
  undefine cmd_route;
  fill_active := false;
  undefine fill_group;
  for g : group_t do
    present[g] := false;
  end;
  undefine present_epoch;
  port_valid := false;
  undefine port_last;
  undefine port_error;
  image_epoch  := 0;
  key_epoch    := 0;
  key_held     := false;
  k1           := K1_NONE;
  clearing     := true;
  draining     := false;
  commits_left := 1;
  falls_left   := 1;
  alarms_left  := 1;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "route table matches the flash queue"
  forall i : 0..1 do
    i < burst_count -> !isundefined(route[i].kind)
  end;

invariant "one group in one fill"
  fill_active -> !present[fill_group];

liveness "every accepted request completes"
  queue_count = 0;
