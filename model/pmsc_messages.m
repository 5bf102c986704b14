-- Pandeiro-MSC remap messages

const
  GROUPS: 2;
  MEMBERS: 3;
  REQUESTERS: 2;
  TICKETS: 2;
  QUEUE_DEPTH: 2;
  CREDITS: 1;
  OUTSTANDING: 2;
  REQUESTS: 3;
  SLOTS: 2;
  VERSIONS: 2;

type
  GroupId: 0..GROUPS-1;
  MemberId: 0..MEMBERS-1;
  Place: 0..MEMBERS-1;
  RequesterId: scalarset(REQUESTERS);
  TicketId: scalarset(TICKETS);
  SlotId: 0..SLOTS-1;
  Version: 0..VERSIONS-1;
  Port: enum { FAST, SLOW };

  -- 0 is data nobody can rely on, otherwise 1 + member * VERSIONS + version
  Datum: 0..MEMBERS*VERSIONS;

  Entry: record
    cache: boolean;
    dirty: boolean;
    slot: MemberId;
  end;

  Expect: enum { EXPECT_DATA, EXPECT_ANY, EXPECT_ERROR, EXPECT_DONE };

  Ticket: record
    valid: boolean;
    group: GroupId;
    member: MemberId;
    expect: Expect;
    value: Datum;
    younger: boolean;
    port: Port;
  end;

  ItemKind: enum { REQUEST, SWEEP };

  Item: record
    kind: ItemKind;
    group: GroupId;
    member: MemberId;
    write: boolean;
    data: Datum;
    requester: RequesterId;
    ticket: TicketId;
    region_cache: boolean;
    region_sweep: boolean;
    target_cache: boolean;
  end;

  Opcode: enum { RD, WR, SEG_RD, SEG_WR, META_RD, META_WR, ERR };

  Command: record
    op: Opcode;
    group: GroupId;
    place: Place;
    slot: SlotId;
    requester: RequesterId;
    ticket: TicketId;
    data: Datum;
    entry: Entry;
  end;

  Channel: record
    count: 0..CREDITS;
    fifo: array [0..CREDITS-1] of Command;
  end;

  Way: record
    valid: boolean;
    pending: boolean;
    group: GroupId;
    entry: Entry;
  end;

  Leg: enum { LEG_WAIT, LEG_READ, LEG_FULL, LEG_WRITTEN };

  Transfer: record
    used: boolean;
    leg: Leg;
    slot: SlotId;
    source: Place;
    target: Place;
  end;

  MoveState: enum { MOVE_IDLE, MOVE_SLOTS, MOVE_COPY };

  Move: record
    state: MoveState;
    sweep: boolean;
    last: boolean;
    member: MemberId;
    first: Transfer;
    second: Transfer;
    step_entry: Entry;
    final_entry: Entry;
  end;

  SlotState: enum { SLOT_FREE, SLOT_HELD, SLOT_FILLING, SLOT_FULL, SLOT_DRAINING };

  Slot: record
    state: SlotState;
    data: Datum;
    port: Port;
  end;

  Beats: record
    valid: boolean;
    data: Datum;
  end;

  MetaBeats: record
    valid: boolean;
    group: GroupId;
    entry: Entry;
  end;

  SweepState: enum { SWEEP_IDLE, SWEEP_SENDING, SWEEP_WAITING };

var
  memory: array [GroupId] of array [Place] of Datum;
  table: array [GroupId] of Entry;

  reference: array [GroupId] of array [MemberId] of Datum;
  reference_cache: array [GroupId] of boolean;
  next_version: array [GroupId] of array [MemberId] of Version;
  tickets: array [RequesterId] of array [TicketId] of Ticket;

  queue: array [0..QUEUE_DEPTH-1] of Item;
  queue_count: 0..QUEUE_DEPTH;
  way: Way;
  moves: array [GroupId] of Move;

  channel: array [Port] of Channel;
  slots: array [SlotId] of Slot;
  read_beats: array [SlotId] of Beats;
  write_beats: array [Port] of array [SlotId] of Beats;
  meta_beats: MetaBeats;

  region_cache: boolean;
  region_sweep: boolean;
  sweep_state: SweepState;
  sweep_target: boolean;
  sweep_next: GroupId;
  sweep_done: 0..GROUPS;
  requests_left: 0..REQUESTS;
  sweep_left: boolean;

-- data encoding

function datum(member: MemberId; version: Version): Datum;
begin
  return 1 + member * VERSIONS + version;
end;

-- where a member lives

function illegal(entry: Entry; member: MemberId): boolean;
begin
  return entry.cache & member = 0;
end;

function location(entry: Entry; member: MemberId): Place;
begin
  if entry.slot != 0 & member = entry.slot then
    return 0;
  elsif !entry.cache & entry.slot != 0 & member = 0 then
    return entry.slot;
  else
    return member;
  endif;
end;

function in_fast(entry: Entry; member: MemberId): boolean;
begin
  if entry.cache then
    return entry.slot != 0 & member = entry.slot;
  else
    return member = entry.slot;
  endif;
end;

function port_of(place: Place): Port;
begin
  if place = 0 then
    return FAST;
  else
    return SLOW;
  endif;
end;

function make_entry(cache: boolean; dirty: boolean; slot: MemberId): Entry;
var result: Entry;
begin
  result.cache := cache;
  result.dirty := dirty;
  result.slot := slot;
  return result;
end;

-- command channels

function room(port: Port): 0..CREDITS;
begin
  return CREDITS - channel[port].count;
end;

procedure send(port: Port; command: Command);
begin
  assert channel[port].count < CREDITS "command sent without a credit";
  channel[port].fifo[channel[port].count] := command;
  channel[port].count := channel[port].count + 1;
end;

procedure pop(port: Port);
begin
  for i := 0 to CREDITS-1 do
    if i + 1 < channel[port].count then
      channel[port].fifo[i] := channel[port].fifo[i+1];
    endif;
  endfor;
  channel[port].count := channel[port].count - 1;
  undefine channel[port].fifo[channel[port].count];
end;

procedure send_demand(op: Opcode; group: GroupId; place: Place; item: Item);
var command: Command;
begin
  undefine command;
  command.op := op;
  command.group := group;
  command.place := place;
  command.requester := item.requester;
  command.ticket := item.ticket;
  if op = WR then
    command.data := item.data;
  endif;
  tickets[item.requester][item.ticket].port := port_of(place);
  send(port_of(place), command);
end;

procedure send_segment(op: Opcode; group: GroupId; place: Place; slot: SlotId);
var command: Command;
begin
  undefine command;
  command.op := op;
  command.group := group;
  command.place := place;
  command.slot := slot;
  send(port_of(place), command);
end;

procedure send_meta(op: Opcode; group: GroupId; entry: Entry);
var command: Command;
begin
  undefine command;
  command.op := op;
  command.group := group;
  command.place := 0;
  if op = META_WR then
    command.entry := entry;
  endif;
  send(FAST, command);
end;

-- request queue

function older_in_group(index: 0..QUEUE_DEPTH-1): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < index & queue[i].group = queue[index].group then
      return true;
    endif;
  endfor;
  return false;
end;

procedure retire(index: 0..QUEUE_DEPTH-1);
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i >= index & i + 1 < queue_count then
      queue[i] := queue[i+1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure enqueue(item: Item);
begin
  queue[queue_count] := item;
  queue_count := queue_count + 1;
end;

-- requester side

procedure complete(requester: RequesterId; ticket: TicketId; op: Opcode; data: Datum);
begin
  assert tickets[requester][ticket].valid "completion for a request that is not outstanding";
  -- two requests to one member complete in order only where both went to one port
  assert !(tickets[requester][ticket].younger
           & exists other: TicketId do
               other != ticket
               & tickets[requester][other].valid
               & tickets[requester][other].group = tickets[requester][ticket].group
               & tickets[requester][other].member = tickets[requester][ticket].member
               & tickets[requester][other].port = tickets[requester][ticket].port
             endexists)
    "requests of one requester to one member completed out of order";
  if tickets[requester][ticket].expect = EXPECT_ERROR then
    assert op = ERR "request answered with data instead of an error";
  else
    assert op != ERR "request answered with an error";
  endif;
  if tickets[requester][ticket].expect = EXPECT_DATA then
    assert data = tickets[requester][ticket].value "read returned data other than the last write";
  endif;
  undefine tickets[requester][ticket];
  tickets[requester][ticket].valid := false;
  for other: TicketId do
    if tickets[requester][other].valid then
      tickets[requester][other].younger := false;
    endif;
  endfor;
end;

-- move setup

procedure set_transfer(var transfer: Transfer; source: Place; target: Place);
begin
  transfer.used := true;
  transfer.leg := LEG_WAIT;
  undefine transfer.slot;
  transfer.source := source;
  transfer.target := target;
end;

procedure clear_transfer(var transfer: Transfer);
begin
  undefine transfer;
  transfer.used := false;
end;

procedure start_move(var move: Move; from: Entry; member: MemberId);
var entry: Entry;
begin
  entry := from;
  undefine move;
  move.state := MOVE_SLOTS;
  move.sweep := false;
  move.member := member;
  clear_transfer(move.second);
  if !entry.cache & entry.slot = 0 then
    -- swap
    set_transfer(move.first, 0, member);
    set_transfer(move.second, member, 0);
    move.last := true;
    move.final_entry := make_entry(false, false, member);
  elsif !entry.cache then
    -- swap back, then swap unless member 0 was the one asked for
    set_transfer(move.first, 0, entry.slot);
    set_transfer(move.second, entry.slot, 0);
    move.step_entry := make_entry(false, false, 0);
    move.last := member = 0;
    move.final_entry := make_entry(false, false, member);
  elsif entry.dirty then
    -- flush and fill
    set_transfer(move.first, 0, entry.slot);
    set_transfer(move.second, member, 0);
    move.last := true;
    move.final_entry := make_entry(true, false, member);
  else
    -- fill
    set_transfer(move.first, member, 0);
    move.last := true;
    move.final_entry := make_entry(true, false, member);
  endif;
end;

procedure start_sweep_move(var move: Move; entry: Entry; target_cache: boolean);
begin
  undefine move;
  move.state := MOVE_SLOTS;
  move.sweep := true;
  move.last := true;
  clear_transfer(move.second);
  set_transfer(move.first, 0, entry.slot);
  if target_cache then
    move.final_entry := make_entry(true, false, entry.slot);
  else
    move.final_entry := make_entry(false, false, 0);
  endif;
end;

function slots_needed(move: Move): 1..2;
begin
  if move.second.used then
    return 2;
  else
    return 1;
  endif;
end;

function free_slots(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: SlotId do
    if slots[s].state = SLOT_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure grant(var transfer: Transfer);
var chosen: boolean;
begin
  chosen := false;
  for s: SlotId do
    if !chosen & slots[s].state = SLOT_FREE then
      slots[s].state := SLOT_HELD;
      transfer.slot := s;
      chosen := true;
    endif;
  endfor;
end;

function phase_read_issued(move: Move): boolean;
begin
  return move.first.leg != LEG_WAIT & (!move.second.used | move.second.leg != LEG_WAIT);
end;

function phase_written(move: Move): boolean;
begin
  return move.first.leg = LEG_WRITTEN & (!move.second.used | move.second.leg = LEG_WRITTEN);
end;

-- start state

procedure load_group(g: GroupId; entry: Entry);
begin
  table[g] := entry;
  reference_cache[g] := entry.cache;
  for p: Place do
    memory[g][p] := 0;
  endfor;
  for m: MemberId do
    next_version[g][m] := 1 % VERSIONS;
    if illegal(entry, m) then
      reference[g][m] := 0;
    else
      reference[g][m] := datum(m, 0);
      memory[g][location(entry, m)] := datum(m, 0);
    endif;
  endfor;
  if entry.cache & entry.slot != 0 then
    memory[g][entry.slot] := datum(entry.slot, 0);
    if entry.dirty then
      memory[g][0] := datum(entry.slot, 1 % VERSIONS);
      reference[g][entry.slot] := memory[g][0];
      next_version[g][entry.slot] := 2 % VERSIONS;
    endif;
  endif;
  undefine moves[g];
  moves[g].state := MOVE_IDLE;
end;

-- group 0 starts with any entry, group 1 with identity, both in the region's mode
-- a run either has three requests, or two requests and one mode change
ruleset cache: boolean; slot: MemberId; dirty: boolean; sweep: boolean do
startstate "reset"
begin
  load_group(0, make_entry(cache, dirty & cache & slot != 0, slot));
  load_group(1, make_entry(cache, false, 0));
  sweep_left := sweep;
  if sweep then
    requests_left := REQUESTS - 1;
  else
    requests_left := REQUESTS;
  endif;

  for r: RequesterId do
    for t: TicketId do
      undefine tickets[r][t];
      tickets[r][t].valid := false;
    endfor;
  endfor;

  undefine queue;
  queue_count := 0;
  undefine way;
  way.valid := false;
  way.pending := false;

  for p: Port do
    undefine channel[p].fifo;
    channel[p].count := 0;
    for s: SlotId do
      undefine write_beats[p][s];
      write_beats[p][s].valid := false;
    endfor;
  endfor;
  for s: SlotId do
    undefine slots[s];
    slots[s].state := SLOT_FREE;
    undefine read_beats[s];
    read_beats[s].valid := false;
  endfor;
  undefine meta_beats;
  meta_beats.valid := false;

  region_cache := cache;
  region_sweep := false;
  sweep_state := SWEEP_IDLE;
  undefine sweep_target;
  undefine sweep_next;
  sweep_done := 0;
end;
end;

-- requesters

function outstanding(): 0..REQUESTERS*TICKETS;
var count: 0..REQUESTERS*TICKETS;
begin
  count := 0;
  for r: RequesterId do
    for t: TicketId do
      if tickets[r][t].valid then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

ruleset r: RequesterId; t: TicketId; g: GroupId; m: MemberId; w: boolean do
  rule "request"
    !tickets[r][t].valid & queue_count < QUEUE_DEPTH & outstanding() < OUTSTANDING
    & requests_left > 0
  ==>
  var item: Item;
  begin
    undefine item;
    item.kind := REQUEST;
    item.group := g;
    item.member := m;
    item.write := w;
    item.requester := r;
    item.ticket := t;
    item.region_cache := region_cache;
    item.region_sweep := region_sweep;

    requests_left := requests_left - 1;
    tickets[r][t].valid := true;
    tickets[r][t].group := g;
    tickets[r][t].member := m;
    tickets[r][t].younger := exists other: TicketId do other != t & tickets[r][other].valid endexists;
    if m = 0 & reference_cache[g] then
      tickets[r][t].expect := EXPECT_ERROR;
    elsif w then
      item.data := datum(m, next_version[g][m]);
      reference[g][m] := item.data;
      next_version[g][m] := (next_version[g][m] + 1) % VERSIONS;
      tickets[r][t].expect := EXPECT_DONE;
    elsif reference[g][m] = 0 then
      tickets[r][t].expect := EXPECT_ANY;
    else
      tickets[r][t].expect := EXPECT_DATA;
      tickets[r][t].value := reference[g][m];
    endif;

    enqueue(item);
  end;
end;

-- sweep engine

rule "mode command"
  sweep_state = SWEEP_IDLE & sweep_left
==>
begin
  sweep_left := false;
  sweep_state := SWEEP_SENDING;
  sweep_target := !region_cache;
  sweep_next := 0;
  sweep_done := 0;
  region_sweep := true;
end;

rule "sweep item"
  sweep_state = SWEEP_SENDING & queue_count < QUEUE_DEPTH
==>
var item: Item;
begin
  undefine item;
  item.kind := SWEEP;
  item.group := sweep_next;
  item.target_cache := sweep_target;
  enqueue(item);

  -- member 0 of a group has no storage once it leaves flat mode, and comes back unknown
  if sweep_target & !reference_cache[sweep_next] then
    reference[sweep_next][0] := 0;
  endif;
  reference_cache[sweep_next] := sweep_target;

  if sweep_next = GROUPS-1 then
    sweep_state := SWEEP_WAITING;
    undefine sweep_next;
  else
    sweep_next := sweep_next + 1;
  endif;
end;

rule "mode table write"
  sweep_state = SWEEP_WAITING & sweep_done = GROUPS
==>
begin
  region_cache := sweep_target;
  region_sweep := false;
  sweep_state := SWEEP_IDLE;
  undefine sweep_target;
  sweep_done := 0;
end;

-- slice lookup and miss

ruleset i: 0..QUEUE_DEPTH-1 do
  rule "miss"
    i < queue_count & !older_in_group(i)
    & moves[queue[i].group].state = MOVE_IDLE
    & !way.pending
    & !(way.valid & way.group = queue[i].group)
    & room(FAST) >= 1
  ==>
  var unused: Entry;
  begin
    undefine unused;
    undefine way;
    way.valid := false;
    way.pending := true;
    way.group := queue[i].group;
    send_meta(META_RD, queue[i].group, unused);
  end;
end;

rule "metadata beats"
  meta_beats.valid
==>
begin
  if way.pending & way.group = meta_beats.group then
    way.pending := false;
    way.valid := true;
    way.entry := meta_beats.entry;
  elsif way.valid & way.group = meta_beats.group then
    -- discarded, the group is already present
  else
    error "metadata beats that no fetch expects";
  endif;
  undefine meta_beats;
  meta_beats.valid := false;
end;

-- one move sequencer per slice

function sequencer_idle(): boolean;
begin
  return forall g: GroupId do moves[g].state = MOVE_IDLE endforall;
end;

function sweep_moves(entry: Entry; target_cache: boolean): boolean;
begin
  return (target_cache & !entry.cache & entry.slot != 0)
       | (!target_cache & entry.cache & entry.dirty);
end;

-- demand hit

function place_of(entry: Entry; item: Item): Place;
begin
  if illegal(entry, item.member) then
    return 1;
  else
    return location(entry, item.member);
  endif;
end;

ruleset i: 0..QUEUE_DEPTH-1; decide: boolean do
  rule "demand hit"
    i < queue_count & queue[i].kind = REQUEST & !older_in_group(i)
    & moves[queue[i].group].state = MOVE_IDLE
    & way.valid & way.group = queue[i].group
    & room(port_of(place_of(way.entry, queue[i]))) >= 1
    & (decide ->
         sequencer_idle()
         & !queue[i].region_sweep
         & queue[i].region_cache = way.entry.cache
         & !illegal(way.entry, queue[i].member)
         & !in_fast(way.entry, queue[i].member))
  ==>
  var item: Item;
      place: Place;
      through: boolean;
  begin
    item := queue[i];
    place := location(way.entry, item.member);
    through := item.write & !illegal(way.entry, item.member) & place = 0
               & way.entry.cache & !way.entry.dirty;

    -- a write to a clean copy only writes dirty through, and stays queued for its own command
    if illegal(way.entry, item.member) then
      send_demand(ERR, item.group, 1, item);
    elsif through then
      way.entry.dirty := true;
      send_meta(META_WR, item.group, way.entry);
    elsif item.write then
      send_demand(WR, item.group, place, item);
    else
      send_demand(RD, item.group, place, item);
    endif;

    if decide then
      start_move(moves[item.group], way.entry, item.member);
    endif;

    if !through then
      retire(i);
    endif;
  end;
end;

-- sweep item

ruleset i: 0..QUEUE_DEPTH-1 do
  rule "sweep hit"
    i < queue_count & queue[i].kind = SWEEP & !older_in_group(i)
    & moves[queue[i].group].state = MOVE_IDLE
    & way.valid & way.group = queue[i].group
    & room(FAST) >= 1
    & (sweep_moves(way.entry, queue[i].target_cache) -> sequencer_idle())
  ==>
  var item: Item;
  begin
    item := queue[i];
    if way.entry.cache = item.target_cache then
      sweep_done := sweep_done + 1;
    elsif sweep_moves(way.entry, item.target_cache) then
      start_sweep_move(moves[item.group], way.entry, item.target_cache);
    else
      way.entry := make_entry(item.target_cache, false, way.entry.slot);
      if !item.target_cache then
        way.entry.slot := 0;
      endif;
      send_meta(META_WR, item.group, way.entry);
      sweep_done := sweep_done + 1;
    endif;
    retire(i);
  end;
end;

-- moves

ruleset g: GroupId do
  rule "staging grant"
    moves[g].state = MOVE_SLOTS & free_slots() >= slots_needed(moves[g])
  ==>
  begin
    grant(moves[g].first);
    if moves[g].second.used then
      grant(moves[g].second);
    endif;
    moves[g].state := MOVE_COPY;
  end;

  rule "first segment read"
    moves[g].state = MOVE_COPY & moves[g].first.leg = LEG_WAIT
    & room(port_of(moves[g].first.source)) >= 1
  ==>
  begin
    send_segment(SEG_RD, g, moves[g].first.source, moves[g].first.slot);
    slots[moves[g].first.slot].state := SLOT_FILLING;
    moves[g].first.leg := LEG_READ;
  end;

  rule "second segment read"
    moves[g].state = MOVE_COPY & moves[g].second.used & moves[g].second.leg = LEG_WAIT
    & room(port_of(moves[g].second.source)) >= 1
  ==>
  begin
    send_segment(SEG_RD, g, moves[g].second.source, moves[g].second.slot);
    slots[moves[g].second.slot].state := SLOT_FILLING;
    moves[g].second.leg := LEG_READ;
  end;

  rule "first segment write"
    moves[g].state = MOVE_COPY & moves[g].first.leg = LEG_FULL
    & phase_read_issued(moves[g])
    & room(port_of(moves[g].first.target)) >= 1
  ==>
  begin
    send_segment(SEG_WR, g, moves[g].first.target, moves[g].first.slot);
    slots[moves[g].first.slot].state := SLOT_DRAINING;
    slots[moves[g].first.slot].port := port_of(moves[g].first.target);
    moves[g].first.leg := LEG_WRITTEN;
  end;

  rule "second segment write"
    moves[g].state = MOVE_COPY & moves[g].second.used & moves[g].second.leg = LEG_FULL
    & phase_read_issued(moves[g])
    & room(port_of(moves[g].second.target)) >= 1
  ==>
  begin
    send_segment(SEG_WR, g, moves[g].second.target, moves[g].second.slot);
    slots[moves[g].second.slot].state := SLOT_DRAINING;
    slots[moves[g].second.slot].port := port_of(moves[g].second.target);
    moves[g].second.leg := LEG_WRITTEN;
  end;

  rule "move step written through"
    moves[g].state = MOVE_COPY & phase_written(moves[g]) & room(FAST) >= 1
  ==>
  var member: MemberId;
  begin
    if moves[g].last then
      send_meta(META_WR, g, moves[g].final_entry);
      if way.valid & way.group = g then
        way.entry := moves[g].final_entry;
      endif;
      if moves[g].sweep then
        sweep_done := sweep_done + 1;
      endif;
      undefine moves[g];
      moves[g].state := MOVE_IDLE;
    else
      -- the swap back is written through on its own, then the swap starts with fresh slots
      send_meta(META_WR, g, moves[g].step_entry);
      member := moves[g].member;
      start_move(moves[g], moves[g].step_entry, member);
    endif;
  end;
end;

-- staging

ruleset s: SlotId do
  rule "read beats in"
    read_beats[s].valid
  ==>
  var found: boolean;
  begin
    if slots[s].state != SLOT_FILLING then
      error "read beats for a slot that is not filling";
    endif;
    slots[s].state := SLOT_FULL;
    slots[s].data := read_beats[s].data;
    undefine read_beats[s];
    read_beats[s].valid := false;

    found := false;
    for g: GroupId do
      if moves[g].state = MOVE_COPY then
        if moves[g].first.leg = LEG_READ & moves[g].first.slot = s then
          moves[g].first.leg := LEG_FULL;
          found := true;
        endif;
        if moves[g].second.used & moves[g].second.leg = LEG_READ & moves[g].second.slot = s then
          moves[g].second.leg := LEG_FULL;
          found := true;
        endif;
      endif;
    endfor;
    assert found "segment read done that no move expects";
  end;

  rule "write beats out"
    slots[s].state = SLOT_DRAINING & !write_beats[slots[s].port][s].valid
  ==>
  begin
    write_beats[slots[s].port][s].valid := true;
    write_beats[slots[s].port][s].data := slots[s].data;
    undefine slots[s];
    slots[s].state := SLOT_FREE;
  end;
end;

-- controllers

ruleset p: Port do
  rule "controller"
    channel[p].count > 0
    & (channel[p].fifo[0].op = SEG_WR -> write_beats[p][channel[p].fifo[0].slot].valid)
  ==>
  var command: Command;
  begin
    command := channel[p].fifo[0];
    if command.op = RD then
      complete(command.requester, command.ticket, RD, memory[command.group][command.place]);
    elsif command.op = WR then
      memory[command.group][command.place] := command.data;
      complete(command.requester, command.ticket, WR, 0);
    elsif command.op = ERR then
      assert p = SLOW "error command on the fast port";
      complete(command.requester, command.ticket, ERR, 0);
    elsif command.op = SEG_RD then
      assert !read_beats[command.slot].valid "two segment reads into one slot";
      read_beats[command.slot].valid := true;
      read_beats[command.slot].data := memory[command.group][command.place];
    elsif command.op = SEG_WR then
      memory[command.group][command.place] := write_beats[p][command.slot].data;
      undefine write_beats[p][command.slot];
      write_beats[p][command.slot].valid := false;
    elsif command.op = META_RD then
      assert p = FAST & !meta_beats.valid "metadata read not expected";
      meta_beats.valid := true;
      meta_beats.group := command.group;
      meta_beats.entry := table[command.group];
    else
      assert p = FAST "metadata write on the slow port";
      table[command.group] := command.entry;
    endif;
    pop(p);
  end;
end;

-- checks

function group_quiet(g: GroupId): boolean;
begin
  return moves[g].state = MOVE_IDLE
       & !(exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].group = g endexists)
       & !(exists p: Port do
             exists i: 0..CREDITS-1 do i < channel[p].count & channel[p].fifo[i].group = g endexists
           endexists)
       & !(way.pending & way.group = g)
       & !(meta_beats.valid & meta_beats.group = g);
end;

invariant "every member lives where its entry says"
  forall g: GroupId do
    group_quiet(g) ->
      forall m: MemberId do
        (reference[g][m] != 0 & !illegal(table[g], m))
          -> memory[g][location(table[g], m)] = reference[g][m]
      endforall
  endforall;

invariant "no two members share a place"
  forall g: GroupId do
    forall a: MemberId do
      forall b: MemberId do
        (a != b & !illegal(table[g], a) & !illegal(table[g], b))
          -> location(table[g], a) != location(table[g], b)
      endforall
    endforall
  endforall;

invariant "a clean copy matches its slow home"
  forall g: GroupId do
    (group_quiet(g) & table[g].cache & !table[g].dirty & table[g].slot != 0)
      -> memory[g][0] = memory[g][table[g].slot]
  endforall;

invariant "the cached entry matches the table"
  (way.valid & group_quiet(way.group)) -> way.entry = table[way.group];

invariant "the table mode follows the sweeps"
  forall g: GroupId do
    group_quiet(g) -> table[g].cache = reference_cache[g]
  endforall;

function drained(): boolean;
begin
  return queue_count = 0
       & channel[FAST].count = 0 & channel[SLOW].count = 0
       & forall g: GroupId do moves[g].state = MOVE_IDLE endforall
       & sweep_state = SWEEP_IDLE;
end;

-- a finished run is not a deadlock
rule "drained"
  drained()
==>
begin
end;

