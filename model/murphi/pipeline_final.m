-- ----------------------------------------------------------------------------
-- pipeline_final.m : lookup pipeline with the large-frame array
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
-- Pages 0 and 1 lie in segment 0, page 2 in segment 1 and page 3 in segment
-- 2, so two walks can fill one segment and three large segments compete for
-- two entries. Segment 0 can be changed between large and 4 KB pages. Three
-- requests took the state count past ten million, so there are two, and no
-- request waits for any walker.
const
  WAYS           : 2;
  WALKERS        : 2;
  ENTRIES        : 2;
  PAGES          : 4;
  SEGMENTS       : 3;
  REQUESTS       : 2;
  REPLAY_SLOTS   : 2;
  RESPONSE_SLOTS : 2;

type
  Way      : 0..WAYS-1;
  Walker   : 0..WALKERS-1;
  Index    : 0..ENTRIES-1;
  Page     : 0..PAGES-1;
  Segment  : 0..SEGMENTS-1;
  Request  : 0..REQUESTS-1;
  Slot     : 0..REPLAY_SLOTS-1;
  Count    : 0..RESPONSE_SLOTS;
  Choice   : 0..WALKERS;           -- WALKERS means none
  WayChoice: 0..WAYS;              -- WAYS means none

  OpKind   : enum { Lookup, Replay, Completion, SweepRead };
  WalkState: enum { WalkIdle, Walking, WalkDone, Completing };
  SlotState: enum { SlotFree, ParkedOnWalker, ParkedAny, SlotReady, SlotIssued };
  ReqState : enum { ReqIdle, ReqActive, ReqAnswered };
  HubState : enum { HubIdle, HubWaitAck, HubWaitDone };

  -- stale: made from a table entry that the hub has since changed
  WayEntry : record
    valid : boolean;
    page  : Page;
    stale : boolean;
  end;

  LargeEntry : record
    valid   : boolean;
    segment : Segment;
    stale   : boolean;
  end;

  Op : record
    valid      : boolean;
    kind       : OpKind;
    request    : Request;
    page       : Page;
    walker     : Walker;
    slot       : Slot;
    hit        : boolean;
    free_way   : WayChoice;
    fill       : boolean;
    large      : boolean;
    fill_way   : Way;
    parked     : boolean;
    expect_hit : boolean;
  end;

  WalkerEntry : record
    state    : WalkState;
    matching : boolean;
    page     : Page;
    primary  : Request;
    fill_way : Way;
    fill     : boolean;
    large    : boolean;
  end;

  ReplayEntry : record
    state   : SlotState;
    walker  : Walker;
    request : Request;
    page    : Page;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- caches
  way            : array [Way] of WayEntry;
  round_robin    : Way;
  entry          : array [Index] of LargeEntry;
  replacement    : Index;

  -- pipeline and walker table
  stage_sram     : Op;
  stage_r        : Op;
  stage_s        : Op;
  stage_p        : Op;
  walker         : array [Walker] of WalkerEntry;
  replay         : array [Slot] of ReplayEntry;
  response       : array [0..RESPONSE_SLOTS-1] of Request;
  response_count : Count;
  request        : array [Request] of ReqState;
  request_page   : array [Request] of Page;

  -- tables, quiesce and purge
  large          : array [Segment] of boolean;
  qui_req        : boolean;
  qui_ack        : boolean;
  hub            : HubState;
  purge_pending  : boolean;
  purge_all      : boolean;
  purge_page     : Page;

  -- A large fill issued at stage A promises a hit to every later lookup of
  -- its segment, until its entry is replaced or purged.
  promised       : array [Segment] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function segment_of(p : Page) : Segment;
begin
  if p < 2 then
    return 0;
  end;
  return p - 1;
end;

procedure clear_op(var op : Op);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_walker(w : Walker);
begin
  undefine walker[w];
  walker[w].state := WalkIdle;
  walker[w].matching := false;
end;

procedure clear_slot(s : Slot);
begin
  undefine replay[s];
  replay[s].state := SlotFree;
end;

procedure clear_way(v : Way);
begin
  undefine way[v];
  way[v].valid := false;
end;

procedure clear_entry(e : Index);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

function is_request_op(op : Op) : boolean;
begin
  return op.valid & (op.kind = Lookup | op.kind = Replay | op.kind = Completion);
end;

function in_flight() : 0..4;
var n : 0..4;
begin
  n := 0;
  if is_request_op(stage_sram) then n := n + 1; end;
  if is_request_op(stage_r) then n := n + 1; end;
  if is_request_op(stage_s) then n := n + 1; end;
  if is_request_op(stage_p) then n := n + 1; end;
  return n;
end;

function new_in_flight() : 0..3;
var n : 0..3;
begin
  n := 0;
  if stage_sram.valid & stage_sram.kind = Lookup then n := n + 1; end;
  if stage_r.valid & stage_r.kind = Lookup then n := n + 1; end;
  if stage_s.valid & stage_s.kind = Lookup then n := n + 1; end;
  return n;
end;

function slots_used() : 0..REPLAY_SLOTS;
var n : 0..REPLAY_SLOTS;
begin
  n := 0;
  for s : Slot do
    if replay[s].state != SlotFree then n := n + 1; end;
  end;
  return n;
end;

function completion_in_flight() : boolean;
begin
  return (stage_sram.valid & stage_sram.kind = Completion)
       | (stage_r.valid & stage_r.kind = Completion)
       | (stage_s.valid & stage_s.kind = Completion)
       | (stage_p.valid & stage_p.kind = Completion);
end;

function core_idle() : boolean;
begin
  return in_flight() = 0
       & response_count = 0
       & (forall w : Walker do walker[w].state = WalkIdle end)
       & (forall s : Slot do replay[s].state = SlotFree end);
end;

-- A stored entry leaves: lookups of its segment that have not probed yet
-- lose their promise
procedure forget_op(g : Segment; var op : Op);
begin
  if op.valid & (op.kind = Lookup | op.kind = Replay) then
    if segment_of(op.page) = g then
      op.expect_hit := false;
    end;
  end;
end;

procedure forget(g : Segment; var next_sram : Op);
begin
  promised[g] := false;
  forget_op(g, next_sram);
  forget_op(g, stage_sram);
  forget_op(g, stage_r);
end;

procedure push_response(r : Request; exception : boolean; page : Page);
begin
  assert response_count < RESPONSE_SLOTS "response with no free slot at stage P";
  assert request[r] = ReqActive "response for a request not outstanding";
  if !exception then
    assert page = request_page[r] "response frame belongs to another page";
  end;
  response[response_count] := r;
  response_count := response_count + 1;
  request[r] := ReqAnswered;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------
-- The inputs of the cycle are the offered request (valid and page), the
-- channel's ch_rsp_ready, and the walk that ends in this cycle with its
-- outcome. Inputs that cannot matter are held at one value to avoid
-- duplicate firings.
ruleset offer : boolean; offer_page : Page; rsp_ready : boolean;
        finish : Choice; finish_fill : boolean do
rule "cycle"
  (offer | offer_page = 0) &
  (!offer | (!qui_req & !qui_ack)) &
  (response_count > 0 | !rsp_ready) &
  ((finish = WALKERS & !finish_fill) | (finish != WALKERS & walker[finish].state = Walking))
==>
var
  freed      : Choice;
  unmatched  : Choice;
  next_sram  : Op;
  next_r     : Op;
  next_s     : Op;
  next_p     : Op;
  target     : Choice;
  slot       : Slot;
  found      : boolean;
  issued     : boolean;
  way_hit    : boolean;
  entry_hit  : boolean;
  released   : Slot;
  releasing  : boolean;
  chosen     : Index;
  g          : Segment;
begin
  clear_op(next_sram);
  clear_op(next_r);
  clear_op(next_s);
  clear_op(next_p);
  freed := WALKERS;
  unmatched := WALKERS;
  releasing := false;

  -- issue arbiter at stage A, on the registered state
  issued := false;
  if purge_pending then
    issued := true;
    purge_pending := false;
    next_sram.valid := true;
    next_sram.kind := SweepRead;
  end;

  if !issued & response_count + in_flight() < RESPONSE_SLOTS then
    for w : Walker do
      if !issued & walker[w].state = WalkDone then
        issued := true;
        walker[w].state := Completing;
        next_sram.valid := true;
        next_sram.kind := Completion;
        next_sram.walker := w;
        next_sram.page := walker[w].page;
        next_sram.fill := walker[w].fill;
        if walker[w].fill then
          next_sram.large := walker[w].large;
          if walker[w].large then
            promised[segment_of(walker[w].page)] := true;
          else
            next_sram.fill_way := walker[w].fill_way;
          end;
        end;
      end;
    end;

    for s : Slot do
      if !issued & replay[s].state = SlotReady then
        issued := true;
        replay[s].state := SlotIssued;
        next_sram.valid := true;
        next_sram.kind := Replay;
        next_sram.slot := s;
        next_sram.request := replay[s].request;
        next_sram.page := replay[s].page;
        next_sram.parked := false;
        next_sram.expect_hit := promised[segment_of(replay[s].page)];
      end;
    end;

    if !issued & offer & !qui_req & !qui_ack & slots_used() + new_in_flight() < REPLAY_SLOTS then
      found := false;
      for r : Request do
        if !found & request[r] = ReqIdle then
          found := true;
          issued := true;
          request[r] := ReqActive;
          request_page[r] := offer_page;
          next_sram.valid := true;
          next_sram.kind := Lookup;
          next_sram.request := r;
          next_sram.page := offer_page;
          next_sram.parked := false;
          next_sram.expect_hit := promised[segment_of(offer_page)];
        end;
      end;
    end;
  end;

  -- response port
  if rsp_ready & response_count > 0 then
    assert request[response[0]] = ReqAnswered "second response for one request";
    request[response[0]] := ReqIdle;
    undefine request_page[response[0]];
    for i : 0..RESPONSE_SLOTS-2 do
      if i + 1 < response_count then
        response[i] := response[i+1];
      else
        undefine response[i];
      end;
    end;
    undefine response[RESPONSE_SLOTS-1];
    response_count := response_count - 1;
  end;

  -- walk end, large or not as the segment entry now reads
  if finish != WALKERS then
    walker[finish].state := WalkDone;
    walker[finish].fill := finish_fill;
    if finish_fill then
      walker[finish].large := large[segment_of(walker[finish].page)];
    end;
  end;

  -- stage P
  if stage_p.valid then
    switch stage_p.kind
    case Completion:
      push_response(walker[stage_p.walker].primary, !stage_p.fill, stage_p.page);
      freed := stage_p.walker;
    case Lookup:
      if stage_p.hit then
        push_response(stage_p.request, false, stage_p.page);
      end;
    case Replay:
      if stage_p.hit then
        push_response(stage_p.request, false, stage_p.page);
      end;
      if !stage_p.parked then
        released := stage_p.slot;
        releasing := true;
      end;
    case SweepRead:
      -- done pulse, and the hub lowers qui_req at once
      hub := HubIdle;
      qui_req := false;
      undefine purge_all;
      undefine purge_page;
    end;
  end;

  -- stage S: walker match and allocation, or the sweep's way write
  next_p := stage_s;
  undefine next_p.free_way;
  if stage_s.valid & stage_s.kind = SweepRead then
    for v : Way do
      if way[v].valid & (purge_all | way[v].page = purge_page) then
        clear_way(v);
      end;
    end;
  end;

  if stage_s.valid & (stage_s.kind = Lookup | stage_s.kind = Replay) & !stage_s.hit then
    target := WALKERS;
    for w : Walker do
      if walker[w].state != WalkIdle & walker[w].matching & walker[w].page = stage_s.page then
        assert target = WALKERS "two walkers match one page";
        target := w;
      end;
    end;

    if target != WALKERS then
      -- park on the matching walker
      next_p.parked := true;
      if stage_s.kind = Replay then
        slot := stage_s.slot;
      else
        found := false;
        for s : Slot do
          if !found & replay[s].state = SlotFree then
            slot := s;
            found := true;
          end;
        end;
        assert found "no replay slot for a parking request";
        replay[slot].request := stage_s.request;
        replay[slot].page := stage_s.page;
      end;
      replay[slot].walker := target;
      replay[slot].state := ParkedOnWalker;

    else
      -- allocate the lowest free walker
      found := false;
      for w : Walker do
        if !found & walker[w].state = WalkIdle then
          target := w;
          found := true;
        end;
      end;
      if found then
        walker[target].state := Walking;
        walker[target].matching := true;
        walker[target].page := stage_s.page;
        walker[target].primary := stage_s.request;
        if stage_s.free_way != WAYS then
          walker[target].fill_way := stage_s.free_way;
        else
          walker[target].fill_way := round_robin;
        end;
        round_robin := (round_robin + 1) % WAYS;
        undefine walker[target].fill;
        undefine walker[target].large;
        next_p.parked := false;
      else
        next_p.parked := true;
        if stage_s.kind = Replay then
          slot := stage_s.slot;
        else
          found := false;
          for s : Slot do
            if !found & replay[s].state = SlotFree then
              slot := s;
              found := true;
            end;
          end;
          assert found "no replay slot for a parking request";
          replay[slot].request := stage_s.request;
          replay[slot].page := stage_s.page;
        end;
        undefine replay[slot].walker;
        replay[slot].state := ParkedAny;
      end;
    end;
  end;

  if releasing then
    clear_slot(released);
  end;

  -- Wake after parking, so a request that parks in the cycle a walker is
  -- freed is ready at once.
  if freed != WALKERS then
    clear_walker(freed);
    for s : Slot do
      if replay[s].state = ParkedOnWalker & replay[s].walker = freed then
        replay[s].state := SlotReady;
        undefine replay[s].walker;
      end;
      if replay[s].state = ParkedAny then
        replay[s].state := SlotReady;
      end;
    end;
  end;

  -- stage R: probe, fill compare or purge compare; the array is written at
  -- this edge
  next_s := stage_r;
  undefine next_s.large;
  undefine next_s.fill_way;
  undefine next_s.expect_hit;
  if stage_r.valid then
    switch stage_r.kind
    case Lookup, Replay:
      entry_hit := false;
      for e : Index do
        if entry[e].valid & entry[e].segment = segment_of(stage_r.page) then
          assert !entry_hit "two large-frame entries hit";
          assert !stage_r.hit "a way and a large-frame entry both hit";
          assert !entry[e].stale "hit on a large-frame entry of a changed table";
          entry_hit := true;
        end;
      end;
      assert entry_hit | !stage_r.expect_hit "lookup after a large fill misses it";
      next_s.hit := stage_r.hit | entry_hit;

    case Completion:
      unmatched := stage_r.walker;
      if stage_r.fill & stage_r.large then
        g := segment_of(stage_r.page);
        found := false;
        for e : Index do
          if !found & entry[e].valid & entry[e].segment = g then
            chosen := e;
            found := true;
          end;
        end;
        for e : Index do
          if !found & !entry[e].valid then
            chosen := e;
            found := true;
          end;
        end;
        if !found then
          chosen := replacement;
          replacement := (replacement + 1) % ENTRIES;
        end;
        if entry[chosen].valid & entry[chosen].segment != g then
          forget(entry[chosen].segment, next_sram);
        end;
        entry[chosen].valid := true;
        entry[chosen].segment := g;
        entry[chosen].stale := false;
      end;

    case SweepRead:
      assert forall w : Walker do walker[w].state = WalkIdle end
        "purge sweep meets a walk";
      assert !completion_in_flight() "purge sweep meets a completion";
      for e : Index do
        if entry[e].valid then
          if purge_all | entry[e].segment = segment_of(purge_page) then
            forget(entry[e].segment, next_sram);
            clear_entry(e);
          end;
        end;
      end;
    end;
  end;

  -- SRAM edge: way write of a 4 KB fill, or way read of a lookup
  next_r := stage_sram;
  if stage_sram.valid then
    switch stage_sram.kind
    case Completion:
      if stage_sram.fill & !stage_sram.large then
        way[stage_sram.fill_way].valid := true;
        way[stage_sram.fill_way].page := stage_sram.page;
        way[stage_sram.fill_way].stale := false;
      end;
    case Lookup, Replay:
      way_hit := false;
      next_r.free_way := WAYS;
      for v : Way do
        if way[v].valid & way[v].page = stage_sram.page then
          assert !way[v].stale "hit on a way of a changed table";
          way_hit := true;
        end;
        if !way[v].valid & next_r.free_way = WAYS then
          next_r.free_way := v;
        end;
      end;
      next_r.hit := way_hit;
    end;
  end;

  if unmatched != WALKERS then
    walker[unmatched].matching := false;
  end;

  stage_sram := next_sram;
  stage_r := next_r;
  stage_s := next_s;
  stage_p := next_p;

  qui_ack := qui_req & core_idle();
end;
end;

-- ----------------------------------------------------------------------------
-- Hub: quiesce, table change and purge
-- ----------------------------------------------------------------------------
rule "hub raises qui_req"
  hub = HubIdle & !qui_req & !qui_ack
==>
begin
  qui_req := true;
  hub := HubWaitAck;
end;

-- A change of a large frame's ACC, F or protection bit, followed by a purge
-- by real frame of one 4 KB frame inside it
ruleset p : Page do
  rule "hub changes a large frame and purges one of its frames"
    hub = HubWaitAck & qui_ack & large[segment_of(p)]
  ==>
  begin
    for e : Index do
      if entry[e].valid & entry[e].segment = segment_of(p) then
        entry[e].stale := true;
      end;
    end;
    purge_pending := true;
    purge_all := false;
    purge_page := p;
    hub := HubWaitDone;
  end;
end;

-- A change of segment 0 between a large frame and a page table, followed by
-- a purge of all
rule "hub changes segment 0 and purges all"
  hub = HubWaitAck & qui_ack
==>
begin
  large[0] := !large[0];
  for v : Way do
    if way[v].valid & segment_of(way[v].page) = 0 then
      way[v].stale := true;
    end;
  end;
  for e : Index do
    if entry[e].valid & entry[e].segment = 0 then
      entry[e].stale := true;
    end;
  end;
  purge_pending := true;
  purge_all := true;
  undefine purge_page;
  hub := HubWaitDone;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for v : Way do
    clear_way(v);
  end;
  round_robin := 0;
  for e : Index do
    clear_entry(e);
  end;
  replacement := 0;
  clear_op(stage_sram);
  clear_op(stage_r);
  clear_op(stage_s);
  clear_op(stage_p);
  for w : Walker do
    clear_walker(w);
  end;
  for s : Slot do
    clear_slot(s);
  end;
  undefine response;
  response_count := 0;
  for r : Request do
    request[r] := ReqIdle;
  end;
  undefine request_page;
  for g : Segment do
    large[g] := true;
    promised[g] := false;
  end;
  qui_req := false;
  qui_ack := false;
  hub := HubIdle;
  purge_pending := false;
  undefine purge_all;
  undefine purge_page;
end;

-- ----------------------------------------------------------------------------
-- Ownership, data and quiesce
-- ----------------------------------------------------------------------------
invariant "one way per page"
  forall v : Way do forall u : Way do
    (v != u & way[v].valid & way[u].valid) -> way[v].page != way[u].page
  end end;

invariant "one large-frame entry per segment"
  forall e : Index do forall f : Index do
    (e != f & entry[e].valid & entry[f].valid) -> entry[e].segment != entry[f].segment
  end end;

invariant "no page in a way while its segment is in the array"
  forall v : Way do forall e : Index do
    !(way[v].valid & entry[e].valid & segment_of(way[v].page) = entry[e].segment)
  end end;

invariant "ways hold only pages of 4 KB segments"
  forall v : Way do
    (way[v].valid & !way[v].stale) -> !large[segment_of(way[v].page)]
  end;

invariant "array holds only large segments"
  forall e : Index do
    (entry[e].valid & !entry[e].stale) -> large[entry[e].segment]
  end;

invariant "no entry of a changed table once qui_req falls"
  !qui_req ->
    (forall v : Way do !(way[v].valid & way[v].stale) end) &
    (forall e : Index do !(entry[e].valid & entry[e].stale) end);

invariant "one walker per page"
  forall v : Walker do forall u : Walker do
    (v != u & walker[v].state != WalkIdle & walker[u].state != WalkIdle)
      -> walker[v].page != walker[u].page
  end end;

invariant "response slots cover the pipeline"
  response_count + in_flight() <= RESPONSE_SLOTS;

invariant "nothing in flight under qui_ack"
  qui_ack -> core_idle();

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------
-- Every reachable state must be able to reach one in which the request is
-- answered and taken, and one in which the hub is done with its purge.
ruleset r : Request do
  liveness "request answered"
    request[r] = ReqIdle;
end;

liveness "quiesce and purge end"
  hub = HubIdle;
