-- ===========================================================================
-- tag_cache.m : tag-cache lookup and fill pipeline, cycle by cycle
-- ===========================================================================

-- VARIANT 0 is the design. Each other value breaks one rule on purpose.
-- SERIAL takes one lookup at a time, and every lookup in the set of a fill
-- in flight reads again, instead of the pipelined lookup with replay.
const
  VARIANT : 0;
  SERIAL  : false;
  WAYS    : 2;
  GROUPS  : 3;
  CLIENTS : 3;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

-- Every modelled group maps to one set. Lines 0 and 1 are tags 0 and 1 of
-- group 0, line k+1 is tag 0 of group k. Only macros 0 and 1 hold tags that
-- a modelled line reads, so only they keep their contents.
type
  way_t     : 0..WAYS-1;
  group_t   : 0..GROUPS-1;
  line_t    : 0..GROUPS;
  index_t   : 0..1;
  written_t : 0..4;
  epoch_t   : 0..1;
  client_t  : 0..CLIENTS-1;
  pick_t    : 0..CLIENTS;

  tag_rec : record
    group : group_t;
    epoch : epoch_t;
  end;

  entry_rec : record
    valid : boolean;
    rank  : way_t;
    group : group_t;
  end;

  set_rec : array [way_t] of entry_rec;

  client_k : enum { IDLE, ASK, PIPE, WAIT };
  fill_k   : enum { NO_FILL, FILLING, DIR_WRITE };
  event_k  : enum { NO_EVENT, COMMIT, KEY_FALL };

  stage_rec : record
    valid  : boolean;
    client : client_t;
    dir    : set_rec;
    tags   : array [way_t] of tag_rec;
    stale  : boolean;
  end;

  fill_rec : record
    state   : fill_k;
    group   : group_t;
    way     : way_t;
    written : written_t;
    epoch   : epoch_t;
    entry   : set_rec;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  directory    : set_rec;
  tags         : array [way_t] of array [index_t] of tag_rec;

  client       : array [client_t] of client_k;
  client_line  : array [client_t] of line_t;

  stage2       : stage_rec;
  stage3       : stage_rec;
  fill         : fill_rec;

  image_epoch  : epoch_t;
  clearing     : boolean;
  sweep_due    : boolean;
  commits_left : 0..1;
  falls_left   : 0..1;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function group_of(l : line_t) : group_t;
begin
  if l = 0 then
    return 0;
  end;
  return l - 1;
end;

function index_of(l : line_t) : index_t;
begin
  if l = 1 then
    return 1;
  end;
  return 0;
end;

-- Ways that are not valid go first, then the least recently used.
function victim(d : set_rec) : way_t;
var
  best : way_t;
begin
  for w : way_t do
    if !d[w].valid then
      return w;
    end;
  end;
  best := 0;
  for w : way_t do
    if d[w].rank > d[best].rank then
      best := w;
    end;
  end;
  return best;
end;

procedure touch(var d : set_rec; u : way_t);
begin
  for w : way_t do
    if w != u & d[w].rank < d[u].rank then
      d[w].rank := d[w].rank + 1;
    end;
  end;
  d[u].rank := 0;
end;

procedure empty_stage(var s : stage_rec);
begin
  undefine s;
  s.valid := false;
end;

procedure drop_fill();
begin
  undefine fill;
  fill.state := NO_FILL;
end;

procedure kill_lookups();
begin
  for c : client_t do
    client[c] := IDLE;
    undefine client_line[c];
  end;
  empty_stage(stage2);
  empty_stage(stage3);
end;

function same_set(a : set_rec; b : set_rec) : boolean;
begin
  for w : way_t do
    if isundefined(a[w].valid) != isundefined(b[w].valid) then
      return false;
    end;
    if !isundefined(a[w].valid) then
      if a[w].valid != b[w].valid | a[w].rank != b[w].rank then
        return false;
      end;
      if a[w].valid then
        if a[w].group != b[w].group then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- ---------------------------------------------------------------------------
-- One core clock cycle
-- ---------------------------------------------------------------------------

-- Inputs of the cycle: a new lookup from the sequencer (asker = CLIENTS for
-- none), which waiting lookup wins the read port, a tag word pair from flash,
-- and a commit or key fall.
ruleset asker : pick_t; line : line_t; winner : client_t; word : boolean;
        event : event_k do
  rule "clock"
    (asker = CLIENTS & line = 0
     | asker < CLIENTS & !clearing & client[asker] = IDLE)
    & (!word | fill.state = FILLING)
    & (event = NO_EVENT
       & (client[winner] = ASK
          | winner = 0 & forall c : client_t do client[c] != ASK end)
       | event = COMMIT & commits_left > 0 & asker = CLIENTS & winner = 0 & !word
       | event = KEY_FALL & falls_left > 0 & asker = CLIENTS & winner = 0 & !word)
  ==>
  var
    port_busy : boolean;
    fill_done : boolean;
    start_dir : set_rec;
    next2     : stage_rec;
    next_dir  : set_rec;
    g         : group_t;
    m         : index_t;
    hit       : boolean;
    hit_way   : way_t;
    v         : way_t;
    c         : client_t;
  begin
    -- Commit and key fall
    if event = COMMIT then
      commits_left := 0;
      image_epoch  := 1;
      kill_lookups();
      if VARIANT != 2 then
        drop_fill();
      end;
      clearing  := true;
      sweep_due := true;
      return;
    end;

    if event = KEY_FALL then
      falls_left := 0;
      kill_lookups();
      drop_fill();
      return;
    end;

    start_dir := directory;
    port_busy := false;
    fill_done := false;
    empty_stage(next2);

    -- Directory clear
    if clearing then
      if sweep_due then
        for w : way_t do
          directory[w].valid := false;
          directory[w].rank  := 0;
          undefine directory[w].group;
        end;
        sweep_due := false;
        port_busy := true;
      else
        clearing := false;
      end;
    end;

    -- Fill directory write
    if !port_busy & fill.state = DIR_WRITE then
      directory := fill.entry;
      port_busy := true;
      fill_done := true;
      for k : client_t do
        if client[k] = WAIT & group_of(client_line[k]) = fill.group then
          client[k] := ASK;
        end;
      end;
    end;

    -- Compare stage
    if stage3.valid then
      c := stage3.client;
      g := group_of(client_line[c]);

      if !stage3.stale then
        assert same_set(stage3.dir, start_dir) "compare uses a directory copy that is not current";
      end;
      assert !(SERIAL & stage3.stale) "directory written between read and compare of a serial lookup";

      hit := false;
      for w : way_t do
        if stage3.dir[w].valid then
          if stage3.dir[w].group = g then
            hit     := true;
            hit_way := w;
          end;
        end;
      end;

      if stage3.stale & VARIANT != 3 then
        -- The directory changed after this read, so the lookup reads again.
        client[c] := ASK;

      elsif hit then
        assert !isundefined(stage3.tags[hit_way].group) "hit reads an unwritten tag macro";
        assert stage3.tags[hit_way].group = g
          "hit reads the tag of another group";
        assert stage3.tags[hit_way].epoch = image_epoch
          "hit reads the tag of an old image";
        client[c] := IDLE;
        undefine client_line[c];
        if stage3.dir[hit_way].rank != 0 & !port_busy then
          next_dir := stage3.dir;
          touch(next_dir, hit_way);
          directory := next_dir;
          port_busy := true;
        end;

      elsif SERIAL & fill.state != NO_FILL then
        client[c] := ASK;

      elsif fill.state != NO_FILL & fill.group = g & VARIANT != 1 then
        assert fill.epoch = image_epoch "lookup waits on a fill that a commit removed";
        if fill_done then
          client[c] := ASK;
        else
          client[c] := WAIT;
        end;

      elsif fill.state = NO_FILL | VARIANT = 1 & fill.group = g then
        assert !(fill.state != NO_FILL & fill.group = g)
          "tag group read twice while its fill is in flight";
        assert !port_busy "victim write meets another directory write";
        v := victim(stage3.dir);
        undefine fill;
        fill.state   := FILLING;
        fill.group   := g;
        fill.way     := v;
        fill.written := 0;
        fill.epoch   := image_epoch;
        fill.entry   := stage3.dir;
        if !fill.entry[v].valid then
          fill.entry[v].rank := WAYS - 1;
        end;
        fill.entry[v].valid := true;
        fill.entry[v].group := g;
        touch(fill.entry, v);
        if VARIANT != 4 then
          -- The victim is marked not valid before its macros are overwritten.
          next_dir := stage3.dir;
          next_dir[v].valid := false;
          undefine next_dir[v].group;
          directory := next_dir;
          port_busy := true;
        end;
        client[c] := WAIT;

      else
        client[c] := ASK;
      end;
    end;

    -- Read stage
    if !port_busy & client[winner] = ASK
       & (!SERIAL | !stage2.valid & !stage3.valid & !word & fill.state != DIR_WRITE) then
      assert !isundefined(directory[0].valid) "lookup reads a directory that was never cleared";
      m := index_of(client_line[winner]);
      next2.valid  := true;
      next2.client := winner;
      next2.dir    := directory;
      for w : way_t do
        next2.tags[w] := tags[w][m];
      end;
      if word & fill.written = m then
        undefine next2.tags[fill.way];
      end;
      client[winner] := PIPE;
    end;

    -- Tag macro write
    if word then
      if fill.written < 2 then
        tags[fill.way][fill.written].group := fill.group;
        tags[fill.way][fill.written].epoch := fill.epoch;
      end;
      fill.written := fill.written + 1;
      if fill.written = 4 then
        fill.state := DIR_WRITE;
      end;
    elsif fill_done then
      drop_fill();
    end;

    -- Pipeline registers
    stage3 := stage2;
    if stage3.valid then
      stage3.stale := port_busy;
    end;
    stage2 := next2;

    -- New lookup
    if asker < CLIENTS then
      client[asker]      := ASK;
      client_line[asker] := line;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Power-up state
-- ---------------------------------------------------------------------------

startstate "power-up"
begin
  undefine directory;
  undefine tags;
  for c : client_t do
    client[c] := IDLE;
  end;
  undefine client_line;
  empty_stage(stage2);
  empty_stage(stage3);
  drop_fill();
  image_epoch  := 0;
  clearing     := true;
  sweep_due    := true;
  commits_left := 1;
  falls_left   := 1;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "a group is held in one way"
  forall a : way_t do forall b : way_t do
    a != b & !isundefined(directory[a].valid) & !isundefined(directory[b].valid)
    -> !(directory[a].valid & directory[b].valid
         & directory[a].group = directory[b].group)
  end end;

invariant "a valid entry holds its own group's tags"
  clearing
  | forall w : way_t do
      directory[w].valid & !(fill.state != NO_FILL & fill.way = w)
      -> forall i : index_t do
           !isundefined(tags[w][i].group)
           & tags[w][i].group = directory[w].group
           & tags[w][i].epoch = image_epoch
         end
    end;

invariant "valid ways have distinct ranks"
  clearing
  | forall a : way_t do forall b : way_t do
      a != b & directory[a].valid & directory[b].valid
      -> directory[a].rank != directory[b].rank
    end end;

invariant "a filling group is not valid elsewhere"
  fill.state = FILLING
  -> forall w : way_t do
       !isundefined(directory[w].valid)
       -> !(directory[w].valid & directory[w].group = fill.group)
     end;

invariant "a waiting lookup has a fill"
  forall c : client_t do
    client[c] = WAIT
    -> fill.state != NO_FILL & fill.group = group_of(client_line[c])
  end;

liveness "every lookup completes"
  forall c : client_t do client[c] = IDLE end;
