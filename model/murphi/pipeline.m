-- ----------------------------------------------------------------------------
-- pipeline.m : lookup pipeline, walker table and replay buffer
-- ----------------------------------------------------------------------------
-- One set of the TLB with two ways, two walkers, a two-slot replay buffer and
-- two response slots, stepped one core cycle per rule. A page stands for the
-- whole compare key (subchannel, token and virtual page), and the frame of a
-- page is its own number, so a response or an entry carrying another page's
-- frame is a data error. Walks take any number of cycles and end with a fill
-- or an exception. Left out: the request queue (a new request is offered
-- straight to the issue arbiter), the initialization sweep and purges (the
-- set starts empty), parity, the key check and the walk caches.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  WAYS           : 2;
  WALKERS        : 2;
  PAGES          : 3;
  REQUESTS       : 3;
  REPLAY_SLOTS   : 2;
  RESPONSE_SLOTS : 2;

type
  Way      : 0..WAYS-1;
  Walker   : 0..WALKERS-1;
  Page     : 0..PAGES-1;
  Request  : 0..REQUESTS-1;
  Slot     : 0..REPLAY_SLOTS-1;
  Count    : 0..RESPONSE_SLOTS;
  Choice   : 0..WALKERS;           -- WALKERS means none
  WayChoice: 0..WAYS;              -- WAYS means none

  OpKind   : enum { Lookup, Replay, Completion };
  WalkState: enum { WalkIdle, Walking, WalkDone, Completing };
  SlotState: enum { SlotFree, ParkedOnWalker, ParkedAny, SlotReady, SlotIssued };
  ReqState : enum { ReqIdle, ReqActive, ReqAnswered };

  Entry : record
    valid : boolean;
    page  : Page;
    frame : Page;
  end;

  -- one pipeline register
  Op : record
    valid     : boolean;
    kind      : OpKind;
    request   : Request;
    page      : Page;
    walker    : Walker;
    slot      : Slot;
    hit       : boolean;
    free_way  : WayChoice;
    frame     : Page;
    fill      : boolean;
    fill_way  : Way;
    parked    : boolean;
  end;

  WalkerEntry : record
    state    : WalkState;
    matching : boolean;
    page     : Page;
    primary  : Request;
    fill_way : Way;
    fill     : boolean;
    frame    : Page;
  end;

  ReplayEntry : record
    state   : SlotState;
    walker  : Walker;
    request : Request;
    page    : Page;
  end;

  Response : record
    request   : Request;
    exception : boolean;
    frame     : Page;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  way          : array [Way] of Entry;
  round_robin  : Way;
  stage_sram   : Op;
  stage_r      : Op;
  stage_s      : Op;
  stage_p      : Op;
  walker       : array [Walker] of WalkerEntry;
  replay       : array [Slot] of ReplayEntry;
  response     : array [0..RESPONSE_SLOTS-1] of Response;
  response_count : Count;
  request      : array [Request] of ReqState;
  request_page : array [Request] of Page;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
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

function in_flight() : 0..4;
var n : 0..4;
begin
  n := 0;
  if stage_sram.valid then n := n + 1; end;
  if stage_r.valid then n := n + 1; end;
  if stage_s.valid then n := n + 1; end;
  if stage_p.valid then n := n + 1; end;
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

procedure push_response(r : Request; exception : boolean; frame : Page);
begin
  assert response_count < RESPONSE_SLOTS "response with no free slot at stage P";
  assert request[r] = ReqActive "response for a request not outstanding";
  if !exception then
    assert frame = request_page[r] "response frame belongs to another page";
  end;
  response[response_count].request := r;
  response[response_count].exception := exception;
  if exception then
    undefine response[response_count].frame;
  else
    response[response_count].frame := frame;
  end;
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
  (response_count > 0 | !rsp_ready) &
  ((finish = WALKERS & !finish_fill) | (finish != WALKERS & walker[finish].state = Walking))
==>
var
  freed        : Choice;
  unmatched    : Choice;
  next_sram    : Op;
  next_r       : Op;
  next_s       : Op;
  next_p       : Op;
  target       : Choice;
  slot         : Slot;
  found        : boolean;
  head         : Request;
  issued       : boolean;
  w_hit        : boolean;
  released     : Slot;
  releasing    : boolean;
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
  if response_count + in_flight() < RESPONSE_SLOTS then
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
          next_sram.frame := walker[w].frame;
          next_sram.fill_way := walker[w].fill_way;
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
      end;
    end;

    if !issued & offer & slots_used() + new_in_flight() < REPLAY_SLOTS then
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
        end;
      end;
    end;
  end;

  -- response port
  if rsp_ready & response_count > 0 then
    head := response[0].request;
    assert request[head] = ReqAnswered "second response for one request";
    request[head] := ReqIdle;
    undefine request_page[head];
    for i : 0..RESPONSE_SLOTS-2 do
      response[i] := response[i+1];
    end;
    undefine response[RESPONSE_SLOTS-1];
    response_count := response_count - 1;
  end;

  -- walk end
  if finish != WALKERS then
    walker[finish].state := WalkDone;
    walker[finish].fill := finish_fill;
    if finish_fill then
      walker[finish].frame := walker[finish].page;
    end;
  end;

  -- stage P
  if stage_p.valid then
    switch stage_p.kind
    case Completion:
      if stage_p.fill then
        push_response(walker[stage_p.walker].primary, false, stage_p.frame);
      else
        push_response(walker[stage_p.walker].primary, true, stage_p.page);
      end;
      freed := stage_p.walker;
    case Lookup:
      if stage_p.hit then
        push_response(stage_p.request, false, stage_p.frame);
      end;
    case Replay:
      if stage_p.hit then
        push_response(stage_p.request, false, stage_p.frame);
      end;
      if !stage_p.parked then
        released := stage_p.slot;
        releasing := true;
      end;
    end;
  end;

  -- stage S: walker match and allocation against the table as it stood
  next_p := stage_s;
  if stage_s.valid & stage_s.kind != Completion & !stage_s.hit then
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
        undefine walker[target].frame;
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

  -- stage R
  next_s := stage_r;
  if stage_r.valid & stage_r.kind = Completion then
    unmatched := stage_r.walker;
  end;

  -- SRAM edge, fill write or lookup read
  next_r := stage_sram;
  if stage_sram.valid then
    if stage_sram.kind = Completion then
      if stage_sram.fill then
        way[stage_sram.fill_way].valid := true;
        way[stage_sram.fill_way].page := stage_sram.page;
        way[stage_sram.fill_way].frame := stage_sram.frame;
      end;
    else
      w_hit := false;
      next_r.free_way := WAYS;
      for v : Way do
        if way[v].valid & way[v].page = stage_sram.page then
          w_hit := true;
          next_r.frame := way[v].frame;
        end;
        if !way[v].valid & next_r.free_way = WAYS then
          next_r.free_way := v;
        end;
      end;
      next_r.hit := w_hit;
    end;
  end;

  if unmatched != WALKERS then
    walker[unmatched].matching := false;
  end;

  stage_sram := next_sram;
  stage_r := next_r;
  stage_s := next_s;
  stage_p := next_p;
end;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for v : Way do
    undefine way[v];
    way[v].valid := false;
  end;
  round_robin := 0;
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
end;

-- ----------------------------------------------------------------------------
-- Ownership and data
-- ----------------------------------------------------------------------------
invariant "one entry per page"
  forall v : Way do forall u : Way do
    (v != u & way[v].valid & way[u].valid) -> way[v].page != way[u].page
  end end;

invariant "entry frame is the page's"
  forall v : Way do
    way[v].valid -> way[v].frame = way[v].page
  end;

invariant "one walker per page"
  forall v : Walker do forall u : Walker do
    (v != u & walker[v].state != WalkIdle & walker[u].state != WalkIdle)
      -> walker[v].page != walker[u].page
  end end;

invariant "response slots cover the pipeline"
  response_count + in_flight() <= RESPONSE_SLOTS;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------
-- Every reachable state must be able to reach one in which the request is
-- answered and taken, given a channel that takes responses.
ruleset r : Request do
  liveness "request answered"
    request[r] = ReqIdle;
end;
