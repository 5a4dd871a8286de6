-- ----------------------------------------------------------------------------
-- messages.m : lookup, walkers, AXI read port, purge and resets
-- ----------------------------------------------------------------------------
-- Each rule is one message or one local step, so the lookup pipeline is
-- collapsed into a single atomic lookup. Two pages of one set stand for two
-- compare keys that differ only in the subchannel (page 0 is subchannel 0).
-- A walk is two single-beat reads on the engine's own AXI ID (table entry,
-- then key byte), and either read can end the walk with an exception. Every
-- read and beat carries the page and step it was issued for, plus a stale
-- mark set by a core reset, so the engine can check that a beat answers its
-- own read. Resets are limited to two per run so that progress is checked
-- after the last one. Left out: the response and replay slot counts, the
-- walk caches, the register that holds the next AR behind the AR output
-- register, and the contents of a purge sweep beyond its effect on the set.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  WAYS      : 2;
  WALKERS   : 2;
  PAGES     : 2;
  REQUESTS  : 3;
  STEPS     : 2;
  RESETS    : 2;
  MEM_DEPTH : 2;

type
  Way      : 0..WAYS-1;
  Walker   : 0..WALKERS-1;
  Page     : 0..PAGES-1;
  Request  : 0..REQUESTS-1;
  Step     : 0..STEPS-1;
  Depth    : 0..MEM_DEPTH;

  ReqState : enum { ReqIdle, ReqPending, ReqParkedOnWalker, ReqParkedAny, ReqPrimary, ReqAnswered };
  WalkState: enum { WalkIdle, WalkIssue, WalkRead, WalkDone };
  PurgeOp  : enum { PurgeSubchannel, PurgeAll };
  HubState : enum { HubIdle, HubWaitAck, HubPresent, HubWaitDone, HubDoneSeen };

  Read : record
    page  : Page;
    step  : Step;
    stale : boolean;
  end;

  Entry : record
    valid : boolean;
    page  : Page;
    frame : Page;
  end;

  RequestEntry : record
    state     : ReqState;
    page      : Page;
    walker    : Walker;
    exception : boolean;
    frame     : Page;
  end;

  WalkerEntry : record
    state     : WalkState;
    page      : Page;
    step      : Step;
    primary   : Request;
    fill_way  : Way;
    exception : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- resets and sweep
  resets_left : 0..RESETS;
  in_reset    : boolean;
  sweeping    : boolean;

  -- lookup side
  way         : array [Way] of Entry;
  round_robin : Way;
  request     : array [Request] of RequestEntry;
  walker      : array [Walker] of WalkerEntry;

  -- AXI master, kept through a core reset
  ar_valid    : boolean;
  ar_id       : Walker;
  ar_read     : Read;
  outstanding : array [Walker] of boolean;

  -- memory, one queue per ID
  mem_queue   : array [Walker] of array [0..MEM_DEPTH-1] of Read;
  mem_count   : array [Walker] of Depth;

  -- quiesce and purge
  qui_req     : boolean;
  qui_ack     : boolean;
  purge_busy  : boolean;
  purge_op    : PurgeOp;
  hub         : HubState;
  hub_op      : PurgeOp;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
procedure clear_request(r : Request);
begin
  undefine request[r];
  request[r].state := ReqIdle;
end;

procedure clear_walker(w : Walker);
begin
  undefine walker[w];
  walker[w].state := WalkIdle;
end;

procedure clear_set();
begin
  for v : Way do
    undefine way[v];
    way[v].valid := false;
  end;
  round_robin := 0;
end;

function core_idle() : boolean;
begin
  return (forall r : Request do request[r].state = ReqIdle end)
       & (forall w : Walker do walker[w].state = WalkIdle end);
end;

-- lowest free way as the lookup read the set, else the round-robin way
function victim_way() : Way;
begin
  for v : Way do
    if !way[v].valid then
      return v;
    end;
  end;
  return round_robin;
end;

function purge_matches(op : PurgeOp; p : Page) : boolean;
begin
  return op = PurgeAll | p = 0;
end;

procedure wake_any();
begin
  for r : Request do
    if request[r].state = ReqParkedAny then
      request[r].state := ReqPending;
    end;
  end;
end;

procedure done_pulse();
begin
  if hub = HubWaitDone then
    hub := HubDoneSeen;
  end;
end;

procedure power_on();
begin
  in_reset := false;
  sweeping := true;
  clear_set();
  for r : Request do clear_request(r); end;
  for w : Walker do clear_walker(w); end;
  ar_valid := false;
  undefine ar_id;
  undefine ar_read;
  for w : Walker do
    outstanding[w] := false;
    mem_count[w] := 0;
  end;
  undefine mem_queue;
  qui_req := false;
  qui_ack := false;
  purge_busy := false;
  undefine purge_op;
  hub := HubIdle;
  undefine hub_op;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------
startstate "power on"
begin
  resets_left := RESETS;
  power_on();
end;

-- The hub's power-on reset also clears the memory system, so no beat from
-- before it can arrive.
rule "por_n asserted"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  power_on();
end;

rule "rst_n asserted"
  resets_left > 0 & !in_reset
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  sweeping := false;
  for r : Request do clear_request(r); end;
  for w : Walker do clear_walker(w); end;
  qui_ack := false;
  purge_busy := false;
  undefine purge_op;

  -- reads already issued now answer nobody
  if ar_valid then
    ar_read.stale := true;
  end;
  for w : Walker do
    for i : 0..MEM_DEPTH-1 do
      if i < mem_count[w] then
        mem_queue[w][i].stale := true;
      end;
    end;
  end;
end;

rule "rst_n released"
  in_reset
==>
begin
  in_reset := false;
  sweeping := true;
end;

-- The sweep also stands in for a purge that a reset cut short, so the hub
-- gets its done even though the command was lost.
rule "initialization sweep ends"
  sweeping
==>
begin
  clear_set();
  sweeping := false;
  if qui_req then
    done_pulse();
  end;
end;

-- ----------------------------------------------------------------------------
-- Channel requests and lookup
-- ----------------------------------------------------------------------------
-- Requests resume only once qui_ack has fallen, because one taken while it is
-- still high would be in flight under the acknowledge.
ruleset r : Request; p : Page do
  rule "ch_req accepted"
    request[r].state = ReqIdle & !in_reset & !sweeping & !qui_req & !qui_ack
  ==>
  begin
    request[r].state := ReqPending;
    request[r].page := p;
  end;
end;

ruleset r : Request do
  rule "lookup"
    request[r].state = ReqPending & !in_reset
  ==>
  var
    target : 0..WALKERS;
    page   : Page;
  begin
    page := request[r].page;

    -- hit
    for v : Way do
      if request[r].state = ReqPending & way[v].valid & way[v].page = page then
        request[r].state := ReqAnswered;
        request[r].exception := false;
        request[r].frame := way[v].frame;
      end;
    end;

    -- match a busy walker
    if request[r].state = ReqPending then
      target := WALKERS;
      for w : Walker do
        if walker[w].state != WalkIdle & walker[w].page = page then
          assert target = WALKERS "two walkers on one page";
          target := w;
        end;
      end;
      if target != WALKERS then
        request[r].state := ReqParkedOnWalker;
        request[r].walker := target;
      end;
    end;

    -- allocate, skipping an engine whose ID still has a read out
    if request[r].state = ReqPending then
      for w : Walker do
        if request[r].state = ReqPending & walker[w].state = WalkIdle & !outstanding[w] then
          request[r].state := ReqPrimary;
          request[r].walker := w;
          walker[w].state := WalkIssue;
          walker[w].page := page;
          walker[w].step := 0;
          walker[w].primary := r;
          walker[w].exception := false;
          walker[w].fill_way := victim_way();
          round_robin := (round_robin + 1) % WAYS;
        end;
      end;
    end;

    if request[r].state = ReqPending then
      request[r].state := ReqParkedAny;
    end;
  end;

  rule "ch_rsp taken"
    request[r].state = ReqAnswered & !in_reset
  ==>
  begin
    if !request[r].exception then
      assert request[r].frame = request[r].page "response frame belongs to another page";
    end;
    clear_request(r);
  end;
end;

-- ----------------------------------------------------------------------------
-- Walk engines and the AXI read port
-- ----------------------------------------------------------------------------
ruleset w : Walker do
  rule "AR loaded"
    walker[w].state = WalkIssue & !ar_valid & !in_reset
  ==>
  begin
    assert !outstanding[w] "second read on one ID";
    ar_valid := true;
    ar_id := w;
    ar_read.page := walker[w].page;
    ar_read.step := walker[w].step;
    ar_read.stale := false;
    outstanding[w] := true;
    walker[w].state := WalkRead;
  end;

  -- mem_rready is low during a core reset
  ruleset axi_error : boolean do
    rule "R beat"
      mem_count[w] > 0 & !in_reset
    ==>
    var
      beat : Read;
    begin
      beat := mem_queue[w][0];
      for i : 0..MEM_DEPTH-2 do
        mem_queue[w][i] := mem_queue[w][i+1];
      end;
      undefine mem_queue[w][MEM_DEPTH-1];
      mem_count[w] := mem_count[w] - 1;

      assert outstanding[w] "beat on an ID with no read outstanding";
      outstanding[w] := false;

      -- A beat for an engine with no walk is dropped, because the walk that
      -- issued it was cleared by a core reset. The engine becomes free for
      -- allocation here, so parked requests must wake, or a request that
      -- parked while every ID was blocked waits forever.
      if walker[w].state = WalkIdle then
        wake_any();
      else
        assert walker[w].state = WalkRead "beat for an engine not waiting";
        assert !beat.stale & beat.page = walker[w].page & beat.step = walker[w].step
          "beat answers another read";
        if axi_error then
          walker[w].exception := true;
          walker[w].state := WalkDone;
        elsif walker[w].step = STEPS-1 then
          walker[w].state := WalkDone;
        else
          walker[w].step := walker[w].step + 1;
          walker[w].state := WalkIssue;
        end;
      end;
    end;
  end;

  -- completion through the lookup: fill, answer, wake
  rule "completion"
    walker[w].state = WalkDone & !in_reset
  ==>
  var
    primary : Request;
  begin
    if !walker[w].exception then
      for v : Way do
        assert !(way[v].valid & way[v].page = walker[w].page) "fill of a page already in the set";
      end;
      way[walker[w].fill_way].valid := true;
      way[walker[w].fill_way].page := walker[w].page;
      way[walker[w].fill_way].frame := walker[w].page;
    end;

    primary := walker[w].primary;
    assert request[primary].state = ReqPrimary & request[primary].walker = w
      "completion for a request that is not the walk's";
    request[primary].state := ReqAnswered;
    request[primary].exception := walker[w].exception;
    undefine request[primary].walker;
    if !walker[w].exception then
      request[primary].frame := walker[w].page;
    end;

    for r : Request do
      if request[r].state = ReqParkedOnWalker & request[r].walker = w then
        request[r].state := ReqPending;
        undefine request[r].walker;
      end;
    end;
    wake_any();
    clear_walker(w);
  end;
end;

-- memory, any arready and any order between IDs
rule "AR accepted"
  ar_valid
==>
begin
  assert mem_count[ar_id] < MEM_DEPTH "memory queue overflow";
  mem_queue[ar_id][mem_count[ar_id]] := ar_read;
  mem_count[ar_id] := mem_count[ar_id] + 1;
  ar_valid := false;
  undefine ar_id;
  undefine ar_read;
end;

-- ----------------------------------------------------------------------------
-- Quiesce and purge
-- ----------------------------------------------------------------------------
rule "hub raises qui_req"
  hub = HubIdle & !qui_ack
==>
begin
  qui_req := true;
  hub := HubWaitAck;
end;

ruleset op : PurgeOp do
  rule "hub presents a purge"
    (hub = HubWaitAck & qui_ack) | hub = HubDoneSeen
  ==>
  begin
    hub := HubPresent;
    hub_op := op;
  end;
end;

rule "hub lowers qui_req"
  (hub = HubWaitAck & qui_ack) | hub = HubDoneSeen
==>
begin
  qui_req := false;
  hub := HubIdle;
  undefine hub_op;
end;

rule "qui_ack rises"
  qui_req & !qui_ack & !in_reset & !sweeping & core_idle()
==>
begin
  qui_ack := true;
end;

rule "qui_ack falls"
  !qui_req & qui_ack
==>
begin
  qui_ack := false;
end;

rule "purge accepted"
  hub = HubPresent & qui_ack & !purge_busy & !in_reset
==>
begin
  purge_busy := true;
  purge_op := hub_op;
  hub := HubWaitDone;
end;

rule "purge sweep ends"
  purge_busy & !in_reset
==>
begin
  for v : Way do
    if way[v].valid & purge_matches(purge_op, way[v].page) then
      undefine way[v];
      way[v].valid := false;
    end;
  end;
  purge_busy := false;
  undefine purge_op;
  done_pulse();
end;

-- ----------------------------------------------------------------------------
-- Ownership, data and quiesce
-- ----------------------------------------------------------------------------
invariant "one entry per page"
  forall v : Way do forall u : Way do
    (v != u & way[v].valid & way[u].valid) -> way[v].page != way[u].page
  end end;

invariant "entry frame is the page's"
  forall v : Way do
    way[v].valid -> way[v].frame = way[v].page
  end;

invariant "nothing in flight under qui_ack"
  qui_ack -> core_idle();

invariant "purged pages stay out of the set"
  hub = HubDoneSeen ->
    forall v : Way do !(way[v].valid & purge_matches(hub_op, way[v].page)) end;

invariant "one read per ID"
  forall w : Walker do
    mem_count[w] + (ar_valid & ar_id = w ? 1 : 0) <= 1
  end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------
ruleset r : Request do
  liveness "request answered"
    request[r].state = ReqIdle;
end;

liveness "qui_ack answers qui_req"
  hub != HubWaitAck;

liveness "purge done"
  hub != HubWaitDone;
