-- Slot manager pipeline, cycle by cycle

const
  -- tunnel 0 is video on link 0 and vid0, tunnel 1 is Ethernet on link 1 and eth_out
  TUNNELS : 2;
  VIDEO : 0;
  SLOTS : 3;
  CHAIN_MAX : 2;
  EXPECT_MAX : 6;
  DRAIN_CYCLES : 40;

  -- design choices that the specification had left open, each set to show what it breaks
  NO_COMPLETION_FORWARD : false;
  NO_ABORT_HOLD : false;
  NO_READ_STALL : false;
  NO_BYPASS : false;

  -- the drain check looks ahead, so a run that wants the shortest plain trace turns it off
  CHECK_DRAIN : true;

type
  tunnel_t : 0 .. TUNNELS - 1;
  slot_t : 0 .. SLOTS - 1;
  count_t : 0 .. CHAIN_MAX;
  choice_t : 0 .. 3;

  phase_t : enum { IDLE, ALLOC, DECIDE, COMMAND, RELEASE };
  op_t : enum { CMD_LINK, CMD_APPEND, CMD_ABORT_VIDEO, CMD_ABORT_CHAIN };
  step_t : enum { STEP_NONE, STEP_LINK, STEP_QUEUE };
  field_t : enum { META, NEXT };
  owner_t : enum { G_FREE, G_PORT, G_CHAIN, G_QUEUED, G_POPPED, G_ADAPTER, G_RELEASING, G_WALK };

  command_t : record
    op : op_t;
    slot : slot_t;
    first : boolean;
    last : boolean;
    prev_valid : boolean;
    prev : slot_t;
    head : slot_t;
  end;

  port_t : record
    phase : phase_t;
    slot : slot_t;
    first : boolean;
    last : boolean;
    open : boolean;
    head : slot_t;
    prev : slot_t;
    count : count_t;
    command : command_t;
  end;

  word_t : record
    next : slot_t;
    first : boolean;
    last : boolean;
  end;

  write_t : record
    valid : boolean;
    address : slot_t;
    field : field_t;
    data : word_t;
  end;

  read_t : record
    valid : boolean;
    address : slot_t;
    walker : boolean;
  end;

  queue_t : record
    valid : boolean;
    head : slot_t;
    tail : slot_t;
    token : boolean;
  end;

  -- stage 1 holds the presented read, stage 2 the data at the SRAM output
  pop_t : record
    stage : 0 .. 2;
    token : boolean;
    slot : slot_t;
    data : word_t;
    bypass_valid : boolean;
    bypass : slot_t;
  end;

  -- the walker frees a list of aborted chains from slot to last; a chain that joins the list while the
  -- walker holds the last slot gives the walker its head in next
  walker_t : record
    active : boolean;
    tunnel : tunnel_t;
    slot : slot_t;
    last : slot_t;
    next_known : boolean;
    next : slot_t;
    stage : 0 .. 2;
    data : word_t;
  end;

  descriptor_t : record
    valid : boolean;
    token : boolean;
    slot : slot_t;
    first : boolean;
    last : boolean;
    abort : boolean;
  end;

  adapter_t : record
    descriptor : descriptor_t;
    release_valid : boolean;
    release_slot : slot_t;
  end;

  item_t : record
    abort : boolean;
    slot : slot_t;
  end;

  state_t : record
    ports : array [tunnel_t] of port_t;
    busy : boolean;
    command : command_t;
    tunnel : tunnel_t;
    step : step_t;
    write : write_t;
    read : read_t;
    words : array [slot_t] of word_t;
    free : array [slot_t] of boolean;
    flags : array [slot_t] of boolean;
    queues : array [tunnel_t] of queue_t;
    pops : array [tunnel_t] of pop_t;
    walker : walker_t;
    adapters : array [tunnel_t] of adapter_t;

    -- checks only
    owner : array [slot_t] of owner_t;
    meta : array [slot_t] of word_t;
    queued : array [tunnel_t] of array [slot_t] of slot_t;
    queued_count : array [tunnel_t] of 0 .. SLOTS;
    expect : array [tunnel_t] of array [0 .. EXPECT_MAX - 1] of item_t;
    expect_count : array [tunnel_t] of 0 .. EXPECT_MAX;
  end;

var
  s : state_t;

-- Functions

function IsVideo(t : tunnel_t) : boolean;
begin
  return t = VIDEO;
end;

procedure CopySlot(var target : slot_t; source : slot_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure CopyWord(var target : word_t; source : word_t);
begin
  CopySlot(target.next, source.next);
  if isundefined(source.first) then
    undefine target.first;
    undefine target.last;
  else
    target.first := source.first;
    target.last := source.last;
  end;
end;

function LowestFree(var o : state_t) : slot_t;
begin
  for i : slot_t do
    if o.free[i] then
      return i;
    end;
  end;
  error "no free slot";
end;

function AnyFree(var o : state_t) : boolean;
begin
  return exists i : slot_t do o.free[i] end;
end;

procedure ClearPort(var p : port_t);
begin
  p.phase := IDLE;
  undefine p.slot;
  undefine p.first;
  undefine p.last;
  undefine p.command;
end;

procedure ClearWrite(var n : state_t);
begin
  n.write.valid := false;
  undefine n.write.address;
  undefine n.write.field;
  undefine n.write.data;
end;

-- Checks on queues and deliveries

procedure GhostAppend(var n : state_t; t : tunnel_t; slot : slot_t);
begin
  assert n.queued_count[t] < SLOTS "ghost queue overflow";
  n.queued[t][n.queued_count[t]] := slot;
  n.queued_count[t] := n.queued_count[t] + 1;
  assert n.expect_count[t] < EXPECT_MAX "expect list overflow";
  n.expect[t][n.expect_count[t]].abort := false;
  n.expect[t][n.expect_count[t]].slot := slot;
  n.expect_count[t] := n.expect_count[t] + 1;
  n.owner[slot] := G_QUEUED;
end;

procedure GhostAbort(var n : state_t; t : tunnel_t);
begin
  assert n.expect_count[t] < EXPECT_MAX "expect list overflow";
  n.expect[t][n.expect_count[t]].abort := true;
  undefine n.expect[t][n.expect_count[t]].slot;
  n.expect_count[t] := n.expect_count[t] + 1;
end;

procedure GhostPop(var n : state_t; t : tunnel_t; slot : slot_t);
begin
  assert n.queued_count[t] > 0 & n.queued[t][0] = slot "pop of a slot that is not the queue's head";
  for i : slot_t do
    if i + 1 < n.queued_count[t] then
      n.queued[t][i] := n.queued[t][i + 1];
    else
      undefine n.queued[t][i];
    end;
  end;
  n.queued_count[t] := n.queued_count[t] - 1;
  n.owner[slot] := G_POPPED;
end;

procedure ExpectTake(var n : state_t; t : tunnel_t);
begin
  for i : 0 .. EXPECT_MAX - 1 do
    if i + 1 < n.expect_count[t] then
      n.expect[t][i] := n.expect[t][i + 1];
    else
      undefine n.expect[t][i];
    end;
  end;
  n.expect_count[t] := n.expect_count[t] - 1;
end;

procedure Deliver(var n : state_t; t : tunnel_t; d : descriptor_t);
begin
  assert n.expect_count[t] > 0 "delivery with nothing expected";
  if d.token then
    assert n.expect[t][0].abort "abort token where a container was due";
    ExpectTake(n, t);
  else
    assert !n.expect[t][0].abort "container delivered where an abort was due";
    assert n.expect[t][0].slot = d.slot "container delivered out of order";
    assert d.first = n.meta[d.slot].first & d.last = n.meta[d.slot].last "stale slot-link word";
    assert n.owner[d.slot] = G_POPPED "delivered slot not popped";
    n.owner[d.slot] := G_ADAPTER;
    ExpectTake(n, t);
    if d.abort then
      assert n.expect_count[t] > 0 & n.expect[t][0].abort "abort flag without an abort due";
      ExpectTake(n, t);
    end;
  end;
end;

procedure Free(var n : state_t; slot : slot_t);
begin
  assert n.owner[slot] = G_RELEASING | n.owner[slot] = G_WALK "slot freed twice";
  n.free[slot] := true;
  n.owner[slot] := G_FREE;
  undefine n.meta[slot];
  undefine n.words[slot];
  undefine n.flags[slot];
end;

-- Choices for one cycle

function PortChoiceValid(var o : state_t; t : tunnel_t; c : choice_t) : boolean;
begin
  switch o.ports[t].phase
  case IDLE:
    return c <= 2 & !(c = 1 & !IsVideo(t) & o.ports[t].count = CHAIN_MAX - 1)
         | c = 3 & o.ports[t].open;
  case DECIDE:
    return c <= 1;
  else
    return c = 0;
  end;
end;

-- A video abort waits while the answer of its tunnel's tail leaves, since that answer can no longer take the flag.
function AnswerDrains(var o : state_t; t : tunnel_t) : boolean;
begin
  return o.pops[t].stage = 2 & !o.pops[t].token & o.pops[t].slot = o.queues[t].tail;
end;

function CommandWaiting(var o : state_t; t : tunnel_t) : boolean;
begin
  return o.ports[t].phase = COMMAND
       & !(o.ports[t].command.op = CMD_ABORT_CHAIN & o.walker.active & o.walker.stage = 2
           & o.walker.slot = o.walker.last)
       & !(!NO_ABORT_HOLD & o.ports[t].command.op = CMD_ABORT_VIDEO & AnswerDrains(o, t));
end;

function ReleaseWaiting(var o : state_t; r : 0 .. 3) : boolean;
begin
  if r < TUNNELS then
    return o.ports[r].phase = RELEASE;
  end;
  return o.adapters[r - TUNNELS].release_valid;
end;

-- The pop needs the read port, a free adapter and no write of the head's word in the same cycle.
function PopEligible(var o : state_t; t : tunnel_t; walker_reads : boolean; write : write_t) : boolean;
begin
  if o.pops[t].stage != 0 | o.adapters[t].descriptor.valid then
    return false;
  end;
  if o.queues[t].token then
    return true;
  end;
  if !o.queues[t].valid | walker_reads then
    return false;
  end;
  return NO_READ_STALL | !(write.valid & write.address = o.queues[t].head);
end;

-- One core clock cycle. Every next value is computed from o, the state at the start of the cycle.
procedure Cycle(var n : state_t; c0 : choice_t; c1 : choice_t; go0 : boolean; go1 : boolean;
                pick_command : tunnel_t; pick_alloc : tunnel_t; pick_pop : tunnel_t; pick_release : 0 .. 3);
var
  o : state_t;
  walker_reads : boolean;
  eligible : array [tunnel_t] of boolean;
  popped : boolean;
  p : slot_t;
  append_tunnel : tunnel_t;
  appending : boolean;
  append_head : slot_t;
  append_tail : slot_t;
  aborting : boolean;
  abort_tunnel : tunnel_t;
  d : descriptor_t;
  granted : boolean;
  choice : choice_t;
  go : boolean;
begin
  o := n;
  appending := false;
  aborting := false;

  -- take one release
  if ReleaseWaiting(o, pick_release) then
    if pick_release < TUNNELS then
      Free(n, o.ports[pick_release].slot);
      ClearPort(n.ports[pick_release]);
    else
      Free(n, o.adapters[pick_release - TUNNELS].release_slot);
      n.adapters[pick_release - TUNNELS].release_valid := false;
      undefine n.adapters[pick_release - TUNNELS].release_slot;
    end;
  end;

  -- walk the list of aborted chains; a read waits while the link write of a join to its slot is presented
  walker_reads := false;
  if o.walker.active then
    if o.walker.stage = 0 then
      if !(o.busy & o.step = STEP_LINK & o.command.prev = o.walker.slot) then
        walker_reads := true;
        n.walker.stage := 1;
      end;
    elsif o.walker.stage = 2 then
      Free(n, o.walker.slot);
      if o.walker.slot = o.walker.last then
        n.walker.active := false;
        undefine n.walker.tunnel;
        undefine n.walker.slot;
        undefine n.walker.last;
        n.walker.next_known := false;
        undefine n.walker.next;
        undefine n.walker.stage;
        undefine n.walker.data;
      else
        if o.walker.next_known then
          assert o.walker.next = o.meta[o.walker.slot].next
                 | (o.busy & o.step = STEP_LINK & o.command.prev = o.walker.slot & o.command.slot = o.walker.next)
                 "walker took a head that was not linked";
          n.walker.slot := o.walker.next;
        else
          assert !isundefined(o.walker.data.next) "walker read a link before it was written";
          assert o.walker.data.next = o.meta[o.walker.slot].next "walker read a stale link";
          n.walker.slot := o.walker.data.next;
        end;
        n.walker.next_known := false;
        undefine n.walker.next;
        n.walker.stage := 0;
        undefine n.walker.data;
      end;
    end;
  end;

  -- run the command sequencer ahead of the pop grant, which must see its write
  ClearWrite(n);
  if o.busy then
    if o.step = STEP_LINK then
      n.write.valid := true;
      n.write.address := o.command.prev;
      n.write.field := NEXT;
      n.write.data.next := o.command.slot;
      undefine n.write.data.first;
      undefine n.write.data.last;
      n.meta[o.command.prev].next := o.command.slot;
      if o.command.op = CMD_APPEND then
        n.step := STEP_QUEUE;
      else
        n.busy := false;
        n.step := STEP_NONE;
        undefine n.command;
        undefine n.tunnel;
      end;
    elsif o.step = STEP_QUEUE then
      appending := true;
      append_tunnel := o.tunnel;
      append_head := o.command.head;
      append_tail := o.command.slot;
      if o.queues[o.tunnel].valid then
        n.write.valid := true;
        n.write.address := o.queues[o.tunnel].tail;
        n.write.field := NEXT;
        n.write.data.next := append_head;
        undefine n.write.data.first;
        undefine n.write.data.last;
      end;
      n.busy := false;
      n.step := STEP_NONE;
      undefine n.command;
      undefine n.tunnel;
    end;
  else
    for t : tunnel_t do
      if CommandWaiting(o, t)
         & (pick_command = t | !CommandWaiting(o, (t + 1) % TUNNELS)) then
        switch o.ports[t].command.op
        case CMD_LINK, CMD_APPEND:
          n.write.valid := true;
          n.write.address := o.ports[t].command.slot;
          n.write.field := META;
          undefine n.write.data.next;
          n.write.data.first := o.ports[t].command.first;
          n.write.data.last := o.ports[t].command.last;
          n.meta[o.ports[t].command.slot].first := o.ports[t].command.first;
          n.meta[o.ports[t].command.slot].last := o.ports[t].command.last;
          undefine n.meta[o.ports[t].command.slot].next;
          n.busy := true;
          n.command := o.ports[t].command;
          n.tunnel := t;
          if o.ports[t].command.prev_valid then
            n.step := STEP_LINK;
          elsif o.ports[t].command.op = CMD_APPEND then
            n.step := STEP_QUEUE;
          else
            n.busy := false;
            n.step := STEP_NONE;
            undefine n.command;
            undefine n.tunnel;
          end;
          n.owner[o.ports[t].command.slot] := G_CHAIN;
        case CMD_ABORT_VIDEO:
          aborting := true;
          abort_tunnel := t;
        case CMD_ABORT_CHAIN:
          if o.walker.active then
            -- link the chain behind the list's last slot in the next cycle
            n.walker.last := o.ports[t].command.slot;
            if o.walker.slot = o.walker.last then
              n.walker.next_known := true;
              n.walker.next := o.ports[t].command.head;
            end;
            n.busy := true;
            n.step := STEP_LINK;
            n.command := o.ports[t].command;
            n.command.prev := o.walker.last;
            n.command.slot := o.ports[t].command.head;
            n.tunnel := t;
          else
            n.walker.active := true;
            n.walker.tunnel := t;
            n.walker.slot := o.ports[t].command.head;
            n.walker.last := o.ports[t].command.slot;
            n.walker.next_known := false;
            undefine n.walker.next;
            n.walker.stage := 0;
            undefine n.walker.data;
          end;
          for i : slot_t do
            if o.owner[i] = G_CHAIN then
              n.owner[i] := G_WALK;
            end;
          end;
        end;
        ClearPort(n.ports[t]);
      end;
    end;
  end;

  -- close a video packet: flag the queued tail or leave a token
  if aborting then
    if !o.queues[abort_tunnel].valid then
      n.queues[abort_tunnel].token := true;
    else
      n.flags[o.queues[abort_tunnel].tail] := true;
    end;
    GhostAbort(n, abort_tunnel);
  end;

  -- grant one pop
  popped := false;
  n.read.valid := false;
  undefine n.read.address;
  undefine n.read.walker;
  for t : tunnel_t do
    eligible[t] := PopEligible(o, t, walker_reads, n.write);
  end;
  for t : tunnel_t do
    if eligible[t] & (pick_pop = t | !eligible[(t + 1) % TUNNELS]) & !popped then
      popped := true;
      n.pops[t].stage := 1;
      n.pops[t].bypass_valid := false;
      undefine n.pops[t].bypass;
      undefine n.pops[t].data;
      if o.queues[t].token then
        n.pops[t].token := true;
        undefine n.pops[t].slot;
        n.queues[t].token := false;
      else
        n.pops[t].token := false;
        n.pops[t].slot := o.queues[t].head;
        GhostPop(n, t, o.queues[t].head);
        n.read.valid := true;
        n.read.address := o.queues[t].head;
        n.read.walker := false;
      end;
    end;
  end;
  if walker_reads then
    n.read.valid := true;
    n.read.address := o.walker.slot;
    n.read.walker := true;
  end;

  -- advance pops in flight and complete them
  for t : tunnel_t do
    if o.pops[t].stage = 1 then
      n.pops[t].stage := 2;
    elsif o.pops[t].stage = 2 then
      d.valid := true;
      d.token := o.pops[t].token;
      if o.pops[t].token then
        undefine d.slot;
        undefine d.first;
        undefine d.last;
        undefine d.abort;
      else
        p := o.pops[t].slot;
        d.slot := p;
        assert !isundefined(o.pops[t].data.first) "slot-link word read before it was written";
        d.first := o.pops[t].data.first;
        d.last := o.pops[t].data.last;
        d.abort := o.flags[p];

        -- move the head on
        if o.pops[t].bypass_valid & !NO_BYPASS then
          n.queues[t].head := o.pops[t].bypass;
        elsif !NO_COMPLETION_FORWARD & appending & append_tunnel = t & o.queues[t].tail = p then
          -- Take the head from an append to this slot in the same cycle, which the bypass register misses.
          n.queues[t].head := append_head;
        elsif o.queues[t].tail = p then
          n.queues[t].valid := false;
          undefine n.queues[t].head;
          undefine n.queues[t].tail;
        else
          assert !isundefined(o.pops[t].data.next) "successor read before it was linked";
          n.queues[t].head := o.pops[t].data.next;
        end;
      end;
      n.adapters[t].descriptor := d;
      Deliver(n, t, d);
      n.pops[t].stage := 0;
      undefine n.pops[t].token;
      undefine n.pops[t].slot;
      undefine n.pops[t].data;
      n.pops[t].bypass_valid := false;
      undefine n.pops[t].bypass;
    end;
  end;

  -- append a committed chain to its queue
  if appending then
    if o.queues[append_tunnel].valid & n.queues[append_tunnel].valid then
      n.queues[append_tunnel].tail := append_tail;

      -- Keep the successor for a pop of the old tail whose read has missed this link.
      if o.pops[append_tunnel].stage != 0 & !o.pops[append_tunnel].token
         & o.pops[append_tunnel].slot = o.queues[append_tunnel].tail
         & n.pops[append_tunnel].stage != 0 then
        n.pops[append_tunnel].bypass_valid := true;
        n.pops[append_tunnel].bypass := append_head;
      end;
    elsif o.queues[append_tunnel].valid then
      -- Reached only without the completion forward. The chain is linked to the departing slot and lost.
      n.queues[append_tunnel].tail := append_tail;
    else
      n.queues[append_tunnel].valid := true;
      n.queues[append_tunnel].head := append_head;
      n.queues[append_tunnel].tail := append_tail;
    end;
    p := append_head;
    GhostAppend(n, append_tunnel, p);
    while p != append_tail do
      p := n.meta[p].next;
      GhostAppend(n, append_tunnel, p);
    end;
  end;

  -- run the link ports
  granted := false;
  for t : tunnel_t do
    choice := (t = 0 ? c0 : c1);
    switch o.ports[t].phase
    case IDLE:
      if choice = 1 | choice = 2 then
        n.ports[t].phase := ALLOC;
        n.ports[t].first := !o.ports[t].open;
        n.ports[t].last := choice = 2;
      elsif choice = 3 then
        n.ports[t].open := false;
        n.ports[t].count := 0;
        undefine n.ports[t].head;
        undefine n.ports[t].prev;
        if IsVideo(t) then
          n.ports[t].phase := COMMAND;
          n.ports[t].command.op := CMD_ABORT_VIDEO;
        elsif o.ports[t].count > 0 then
          n.ports[t].phase := COMMAND;
          n.ports[t].command.op := CMD_ABORT_CHAIN;
          n.ports[t].command.head := o.ports[t].head;
          n.ports[t].command.slot := o.ports[t].prev;
        end;
      end;
    case ALLOC:
      if !granted & (pick_alloc = t | o.ports[(t + 1) % TUNNELS].phase != ALLOC) then
        granted := true;
        if AnyFree(o) then
          p := LowestFree(o);
          n.free[p] := false;
          n.flags[p] := false;
          assert o.owner[p] = G_FREE "allocated slot not free";
          n.owner[p] := G_PORT;
          n.ports[t].slot := p;
          n.ports[t].phase := DECIDE;
        else
          -- drop the container and abort its packet, which now misses a fragment
          ClearPort(n.ports[t]);
          if o.ports[t].open then
            n.ports[t].open := false;
            n.ports[t].count := 0;
            undefine n.ports[t].head;
            undefine n.ports[t].prev;
            if IsVideo(t) then
              n.ports[t].phase := COMMAND;
              n.ports[t].command.op := CMD_ABORT_VIDEO;
            elsif o.ports[t].count > 0 then
              n.ports[t].phase := COMMAND;
              n.ports[t].command.op := CMD_ABORT_CHAIN;
              n.ports[t].command.head := o.ports[t].head;
              n.ports[t].command.slot := o.ports[t].prev;
            end;
          end;
        end;
      end;
    case DECIDE:
      assert o.owner[o.ports[t].slot] = G_PORT "buffer write to a slot the port does not own";
      if choice = 1 then
        n.ports[t].phase := RELEASE;
        n.owner[o.ports[t].slot] := G_RELEASING;
      else
        n.ports[t].phase := COMMAND;
        n.ports[t].command.slot := o.ports[t].slot;
        n.ports[t].command.first := o.ports[t].first;
        n.ports[t].command.last := o.ports[t].last;
        if IsVideo(t) then
          n.ports[t].command.op := CMD_APPEND;
          n.ports[t].command.prev_valid := false;
          undefine n.ports[t].command.prev;
          n.ports[t].command.head := o.ports[t].slot;
          n.ports[t].open := !o.ports[t].last;
        else
          n.ports[t].command.op := (o.ports[t].last ? CMD_APPEND : CMD_LINK);
          n.ports[t].command.prev_valid := o.ports[t].count > 0;
          CopySlot(n.ports[t].command.prev, o.ports[t].prev);
          if o.ports[t].count = 0 then
            n.ports[t].command.head := o.ports[t].slot;
          else
            n.ports[t].command.head := o.ports[t].head;
          end;
          if o.ports[t].last then
            n.ports[t].open := false;
            n.ports[t].count := 0;
            undefine n.ports[t].head;
            undefine n.ports[t].prev;
          else
            n.ports[t].open := true;
            n.ports[t].count := o.ports[t].count + 1;
            n.ports[t].head := n.ports[t].command.head;
            n.ports[t].prev := o.ports[t].slot;
          end;
        end;
      end;
    else
    end;
  end;

  -- run the adapters
  for t : tunnel_t do
    go := (t = 0 ? go0 : go1);
    if go & o.adapters[t].descriptor.valid & !n.adapters[t].release_valid then
      if !o.adapters[t].descriptor.token then
        assert n.owner[o.adapters[t].descriptor.slot] = G_ADAPTER "buffer read of a slot the adapter does not hold";
        n.owner[o.adapters[t].descriptor.slot] := G_RELEASING;
        n.adapters[t].release_valid := true;
        n.adapters[t].release_slot := o.adapters[t].descriptor.slot;
      end;
      n.adapters[t].descriptor.valid := false;
      undefine n.adapters[t].descriptor.token;
      undefine n.adapters[t].descriptor.slot;
      undefine n.adapters[t].descriptor.first;
      undefine n.adapters[t].descriptor.last;
      undefine n.adapters[t].descriptor.abort;
    end;
  end;

  -- clock the slot-link SRAM: read and write presented last cycle
  if o.read.valid & o.write.valid then
    assert o.read.address != o.write.address "slot-link word read and written in one cycle";
  end;
  if o.read.valid then
    if o.read.walker then
      CopyWord(n.walker.data, o.words[o.read.address]);
      n.walker.stage := 2;
    else
      for t : tunnel_t do
        if o.pops[t].stage = 1 & !o.pops[t].token then
          CopyWord(n.pops[t].data, o.words[o.read.address]);
        end;
      end;
    end;
  end;
  if o.write.valid then
    if o.write.field = META then
      n.words[o.write.address].first := o.write.data.first;
      n.words[o.write.address].last := o.write.data.last;
    else
      n.words[o.write.address].next := o.write.data.next;
    end;
  end;
end;


function Drained(var n : state_t) : boolean;
begin
  return !n.busy & !n.walker.active
    & forall i : slot_t do n.owner[i] = G_FREE end
    & forall t : tunnel_t do
        n.ports[t].phase = IDLE & !n.ports[t].open & !n.queues[t].valid & !n.queues[t].token
        & n.pops[t].stage = 0 & !n.adapters[t].descriptor.valid & !n.adapters[t].release_valid
        & n.expect_count[t] = 0
      end;
end;

-- Run the cycle from this state with ports that close their packets and take nothing new.
function Drains() : boolean;
var
  n : state_t;
  choices : array [tunnel_t] of choice_t;
  release : 0 .. 3;
begin
  n := s;
  for k : 1 .. DRAIN_CYCLES do
    if Drained(n) then
      return true;
    end;
    for t : tunnel_t do
      choices[t] := (n.ports[t].phase = IDLE & n.ports[t].open) ? 3 : 0;
    end;
    release := 0;
    for r : 0 .. 3 do
      if ReleaseWaiting(n, 3 - r) then
        release := 3 - r;
      end;
    end;
    Cycle(n, choices[0], choices[1], n.adapters[0].descriptor.valid, n.adapters[1].descriptor.valid,
          0, 0, 0, release);
  end;
  return Drained(n);
end;

startstate "reset"
begin
  for t : tunnel_t do
    ClearPort(s.ports[t]);
    s.ports[t].open := false;
    s.ports[t].count := 0;
    undefine s.ports[t].head;
    undefine s.ports[t].prev;
    s.queues[t].valid := false;
    s.queues[t].token := false;
    undefine s.queues[t].head;
    undefine s.queues[t].tail;
    s.pops[t].stage := 0;
    undefine s.pops[t].token;
    undefine s.pops[t].slot;
    undefine s.pops[t].data;
    s.pops[t].bypass_valid := false;
    undefine s.pops[t].bypass;
    s.adapters[t].descriptor.valid := false;
    undefine s.adapters[t].descriptor.token;
    undefine s.adapters[t].descriptor.slot;
    undefine s.adapters[t].descriptor.first;
    undefine s.adapters[t].descriptor.last;
    undefine s.adapters[t].descriptor.abort;
    s.adapters[t].release_valid := false;
    undefine s.adapters[t].release_slot;
    undefine s.queued[t];
    s.queued_count[t] := 0;
    undefine s.expect[t];
    s.expect_count[t] := 0;
  end;
  s.busy := false;
  undefine s.command;
  undefine s.tunnel;
  s.step := STEP_NONE;
  ClearWrite(s);
  s.read.valid := false;
  undefine s.read.address;
  undefine s.read.walker;
  undefine s.words;
  for i : slot_t do
    s.free[i] := true;
    s.owner[i] := G_FREE;
  end;
  undefine s.flags;
  undefine s.meta;
  s.walker.active := false;
  undefine s.walker.tunnel;
  undefine s.walker.slot;
  undefine s.walker.last;
  s.walker.next_known := false;
  undefine s.walker.next;
  undefine s.walker.stage;
  undefine s.walker.data;
end;

ruleset c0 : choice_t; c1 : choice_t; go0 : boolean; go1 : boolean;
        pick_command : tunnel_t; pick_alloc : tunnel_t; pick_pop : tunnel_t; pick_release : 0 .. 3 do
rule "cycle"
  (!go0 | s.adapters[0].descriptor.valid) & (!go1 | s.adapters[1].descriptor.valid)
  & (pick_alloc = 0 | (s.ports[0].phase = ALLOC & s.ports[1].phase = ALLOC))
  & (pick_command = 0 | (!s.busy & s.ports[0].phase = COMMAND & s.ports[1].phase = COMMAND))
  & (pick_pop = 0 | (s.queues[0].valid | s.queues[0].token) & (s.queues[1].valid | s.queues[1].token))
  & (c0 = 0 | s.ports[0].phase = IDLE | (c0 = 1 & s.ports[0].phase = DECIDE))
  & (c1 = 0 | s.ports[1].phase = IDLE | (c1 = 1 & s.ports[1].phase = DECIDE))
  & PortChoiceValid(s, 0, c0) & PortChoiceValid(s, 1, c1)
  & (ReleaseWaiting(s, pick_release)
     | (pick_release = 0 & !exists r : 0 .. 3 do ReleaseWaiting(s, r) end))
==>
begin
  Cycle(s, c0, c1, go0, go1, pick_command, pick_alloc, pick_pop, pick_release);
end;
endruleset;

-- Checks

invariant "free map agrees with slot ownership"
  forall i : slot_t do
    s.free[i] = (s.owner[i] = G_FREE)
  end;

invariant "queue flops agree with the queued slots"
  forall t : tunnel_t do
    (s.pops[t].stage = 0 | s.pops[t].token)
      -> (s.queues[t].valid = (s.queued_count[t] > 0)
          & (s.queues[t].valid
             -> (s.queues[t].head = s.queued[t][0]
                 & s.queues[t].tail = s.queued[t][s.queued_count[t] - 1])))
  end;

invariant "every queued slot is owned by the queue"
  forall t : tunnel_t do
    forall i : slot_t do
      i < s.queued_count[t] -> s.owner[s.queued[t][i]] = G_QUEUED
    end
  end;

invariant "with no new containers and every sink ready, everything drains"
  !CHECK_DRAIN | Drains();
