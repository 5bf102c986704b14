-- Pandeiro-MSC slice pipeline

const
  GROUPS: 3;
  MEMBERS: 3;
  WAYS: 2;
  QUEUE_DEPTH: 2;

type
  GroupId: 0..GROUPS-1;
  MemberId: 0..MEMBERS-1;
  Place: 0..MEMBERS-1;
  WayId: 0..WAYS-1;
  Index: 0..QUEUE_DEPTH-1;
  Rank: 0..QUEUE_DEPTH-1;

  Entry: record
    cache: boolean;
    dirty: boolean;
    slot: MemberId;
  end;

  Request: record
    group: GroupId;
    member: MemberId;
    write: boolean;
  end;

  QueueState: enum { EMPTY, WAITING, BUSY };

  QueueEntry: record
    state: QueueState;
    rank: Rank;
    request: Request;
  end;

  WayState: enum { INVALID, PENDING, VALID };

  Way: record
    state: WayState;
    group: GroupId;
    fetched: boolean;
    entry: Entry;
  end;

  Stage: record
    valid: boolean;
    index: Index;
  end;

  -- cycle 6 result held for cycle 7
  Lookup: record
    valid: boolean;
    index: Index;
    hit: boolean;
    way: WayId;
    entry: Entry;
  end;

  Op: enum { RD, WR, ERR, META_RD };

  -- cycle 8 command register
  Command: record
    valid: boolean;
    index: Index;
    op: Op;
    place: Place;
    write_through: boolean;
    trigger: boolean;
    fresh: boolean;
  end;

  -- cycle 7 update, forwarded to the next cycle 7
  Update: record
    valid: boolean;
    way: WayId;
  end;

  MoveState: enum { MOVE_NONE, MOVE_WAITING, MOVE_READING };

  Move: record
    state: MoveState;
    group: GroupId;
    entry: Entry;
    flush: boolean;
    trigger_left: boolean;
    older: array [Index] of boolean;
  end;

  Ecc: enum { ECC_NONE, ECC_DOUBLE };

var
  input: record
    valid: boolean;
    request: Request;
  end;
  queue: array [Index] of QueueEntry;
  s5: Stage;
  s6: Stage;
  s7: Lookup;
  s8: Command;
  forward: Update;
  ways: array [WayId] of Way;
  move: Move;

  table: array [GroupId] of Entry;
  copy_dirty: array [GroupId] of boolean;
  ecc_left: boolean;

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

function make_entry(cache: boolean; dirty: boolean; slot: MemberId): Entry;
var result: Entry;
begin
  result.cache := cache;
  result.dirty := dirty;
  result.slot := slot;
  return result;
end;

-- queue

function used(): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for i: Index do
    if queue[i].state != EMPTY then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function group_of(i: Index): GroupId;
begin
  return queue[i].request.group;
end;

function move_pending(g: GroupId): boolean;
begin
  return move.state != MOVE_NONE & move.group = g;
end;

function fill_pending(g: GroupId): boolean;
begin
  return exists w: WayId do ways[w].state = PENDING & ways[w].group = g endexists;
end;

function eligible(i: Index): boolean;
begin
  return queue[i].state = WAITING
       & !move_pending(group_of(i))
       & !fill_pending(group_of(i))
       & !(exists j: Index do
             queue[j].state = WAITING & group_of(j) = group_of(i) & queue[j].rank < queue[i].rank
           endexists);
end;

procedure retire(i: Index);
begin
  for j: Index do
    if queue[j].state != EMPTY & queue[j].rank > queue[i].rank then
      queue[j].rank := queue[j].rank - 1;
    endif;
  endfor;
  undefine queue[i];
  queue[i].state := EMPTY;
  if move.state != MOVE_NONE then
    move.older[i] := false;
  endif;
end;

procedure replay(var stage: Stage);
begin
  queue[stage.index].state := WAITING;
  undefine stage;
  stage.valid := false;
end;

-- start state

startstate "reset"
begin
  undefine input;
  input.valid := false;
  for i: Index do
    undefine queue[i];
    queue[i].state := EMPTY;
  endfor;
  undefine s5;
  s5.valid := false;
  undefine s6;
  s6.valid := false;
  undefine s7;
  s7.valid := false;
  undefine s8;
  s8.valid := false;
  undefine forward;
  forward.valid := false;
  for w: WayId do
    undefine ways[w];
    ways[w].state := INVALID;
  endfor;
  undefine move;
  move.state := MOVE_NONE;

  -- group 2 starts in cache mode, the others flat
  for g: GroupId do
    table[g] := make_entry(g = GROUPS-1, false, 0);
    copy_dirty[g] := false;
  endfor;
  ecc_left := true;
end;

-- dispatch into the slice input register

-- group 1 only ever sees members 0 and 1, which keeps the run short
ruleset g: GroupId; m: MemberId; w: boolean do
  rule "dispatch"
    !input.valid & used() < QUEUE_DEPTH & (w -> table[g].cache) & (g = 1 -> m < 2)
  ==>
  begin
    input.valid := true;
    input.request.group := g;
    input.request.member := m;
    input.request.write := w;
  end;
end;

-- metadata return

ruleset w: WayId do
  rule "metadata return"
    ways[w].state = PENDING & ways[w].fetched
  ==>
  begin
    if exists other: WayId do
         other != w & ways[other].state = VALID & ways[other].group = ways[w].group
       endexists then
      undefine ways[w];
      ways[w].state := INVALID;
    else
      ways[w].state := VALID;
      ways[w].fetched := false;
    endif;
  end;
end;

-- move engine

rule "move first read"
  move.state = MOVE_WAITING & move.trigger_left
  & !(exists i: Index do move.older[i] endexists)
==>
begin
  move.state := MOVE_READING;
end;

rule "move writes and write-through"
  move.state = MOVE_READING
==>
begin
  assert !(table[move.group].cache & copy_dirty[move.group] & !move.flush)
    "a move dropped a dirty copy";
  if table[move.group].cache then
    copy_dirty[move.group] := false;
  endif;
  table[move.group] := move.entry;
  undefine move;
  move.state := MOVE_NONE;
end;

-- move decision

procedure decide(request: Request; entry: Entry; way: WayId; index: Index);
var next: Entry;
begin
  undefine move;
  move.state := MOVE_WAITING;
  move.group := request.group;
  move.flush := false;
  move.trigger_left := false;
  if !entry.cache then
    if entry.slot != 0 & request.member = 0 then
      next := make_entry(false, false, 0);
    else
      next := make_entry(false, false, request.member);
    endif;
  else
    move.flush := entry.dirty;
    next := make_entry(true, false, request.member);
  endif;
  move.entry := next;
  ways[way].entry := next;
  for i: Index do
    move.older[i] := queue[i].state != EMPTY & group_of(i) = request.group
                     & queue[i].rank < queue[index].rank;
  endfor;
end;

-- one core clock

ruleset credit: boolean; ecc: Ecc; ecc_way: WayId; hot: boolean do
  rule "clock"
    (!credit -> s8.valid)
    & (ecc = ECC_NONE -> ecc_way = 0)
    & (ecc != ECC_NONE -> (ecc_left & s7.valid & ways[ecc_way].state = VALID))
    & (hot -> s7.valid)
  ==>
  var read: Lookup;
      previous: Update;
      stall: boolean;
      entry: Entry;
      request: Request;
      place: Place;
      chosen: boolean;
      pick: Index;
      victim: WayId;
      squash_group: boolean;
      squash_age: boolean;
      squash_rank: Rank;
      target: GroupId;
  begin
    undefine read;
    previous := forward;
    undefine squash_rank;
    undefine target;
    squash_group := false;
    squash_age := false;

    -- read the ways for cycle 6 before this cycle's update lands
    read.valid := s6.valid;
    if s6.valid then
      read.index := s6.index;
      read.hit := false;
      for w: WayId do
        if ways[w].state = VALID & ways[w].group = group_of(s6.index) then
          read.hit := true;
          read.way := w;
          read.entry := ways[w].entry;
        endif;
      endfor;
    endif;

    -- cycle 8: hazard re-check, credit check, command
    stall := false;
    if s8.valid then
      request := queue[s8.index].request;
      if s8.fresh & s8.trigger then
        squash_group := true;
        target := request.group;
      endif;
      s8.fresh := false;

      if move_pending(request.group) & !s8.trigger then
        queue[s8.index].state := WAITING;
        undefine s8;
        s8.valid := false;
      elsif s8.write_through then
        if credit then
          table[request.group].dirty := true;
          s8.write_through := false;
        endif;
        stall := true;
      else
        if !credit then
          stall := true;
        elsif s8.op = META_RD then
          for w: WayId do
            if ways[w].state = PENDING & ways[w].group = request.group & !ways[w].fetched then
              ways[w].fetched := true;
              ways[w].entry := table[request.group];
            endif;
          endfor;
          queue[s8.index].state := WAITING;
          undefine s8;
          s8.valid := false;
        else
          assert !(move.state = MOVE_READING & move.group = request.group)
            "a request left between a move's reads and writes";
          assert !(exists i: Index do
                     queue[i].state != EMPTY & group_of(i) = request.group
                     & queue[i].rank < queue[s8.index].rank
                   endexists)
            "requests to one group left out of ingress order";
          if s8.op = ERR then
            assert illegal(table[request.group], request.member) "error command for a legal member";
          else
            assert !illegal(table[request.group], request.member) "illegal member sent to memory";
            assert s8.place = location(table[request.group], request.member)
              "request sent to a place its member does not live in";
            if s8.op = WR & s8.place = 0 & table[request.group].cache then
              assert table[request.group].dirty "copy written before dirty was written through";
              copy_dirty[request.group] := true;
            endif;
          endif;
          if s8.trigger then
            move.trigger_left := true;
          endif;
          retire(s8.index);
          undefine s8;
          s8.valid := false;
        endif;
      endif;
    endif;

    -- squash younger requests of a group whose move was just decided
    if squash_group then
      if s7.valid & group_of(s7.index) = target then
        queue[s7.index].state := WAITING;
        undefine s7;
        s7.valid := false;
      endif;
      if s6.valid & group_of(s6.index) = target then
        replay(s6);
        read.valid := false;
      endif;
      if s5.valid & group_of(s5.index) = target then
        replay(s5);
      endif;
    endif;

    if !stall then
      -- cycle 7: SEC-DED, location, move decision, command build
      undefine forward;
      forward.valid := false;
      if s7.valid then
        request := queue[s7.index].request;
        entry := s7.entry;
        if s7.hit & previous.valid & previous.way = s7.way then
          if ways[s7.way].state = VALID & ways[s7.way].group = request.group then
            entry := ways[s7.way].entry;
          else
            s7.hit := false;
          endif;
        endif;

        if ecc != ECC_NONE then
          -- a bad way of the set is dropped, and the request replays with every younger one
          ecc_left := false;
          undefine ways[ecc_way];
          ways[ecc_way].state := INVALID;
          forward.valid := true;
          forward.way := ecc_way;
          squash_age := true;
          squash_rank := queue[s7.index].rank;
          queue[s7.index].state := WAITING;
        elsif move_pending(request.group) then
          queue[s7.index].state := WAITING;
        elsif !s7.hit then
          if fill_pending(request.group) then
            queue[s7.index].state := WAITING;
          else
            -- pick an invalid way, else the way the group would map to, else the other one
            if ways[0].state = INVALID then
              victim := 0;
            elsif ways[1].state = INVALID then
              victim := 1;
            elsif ways[request.group % WAYS].state = VALID then
              victim := request.group % WAYS;
            else
              victim := (request.group + 1) % WAYS;
            endif;
            if ways[victim].state != PENDING then
              undefine ways[victim];
              ways[victim].state := PENDING;
              ways[victim].group := request.group;
              ways[victim].fetched := false;
              forward.valid := true;
              forward.way := victim;
              s8.valid := true;
              s8.index := s7.index;
              s8.op := META_RD;
              s8.write_through := false;
              s8.trigger := false;
              s8.fresh := true;
            else
              queue[s7.index].state := WAITING;
            endif;
          endif;
        else
          s8.valid := true;
          s8.index := s7.index;
          s8.write_through := false;
          s8.trigger := false;
          s8.fresh := true;
          if illegal(entry, request.member) then
            s8.op := ERR;
          else
            place := location(entry, request.member);
            s8.place := place;
            if request.write then
              s8.op := WR;
            else
              s8.op := RD;
            endif;
            if request.write & place = 0 & entry.cache & !entry.dirty then
              ways[s7.way].entry.dirty := true;
              s8.write_through := true;
              forward.valid := true;
              forward.way := s7.way;
            endif;
            if hot & !in_fast(entry, request.member) & move.state = MOVE_NONE then
              decide(request, entry, s7.way, s7.index);
              forward.valid := true;
              forward.way := s7.way;
              s8.trigger := true;
            endif;
          endif;
        endif;
        undefine s7;
        s7.valid := false;
      endif;

      -- squash everything younger than a request that hit a bad way
      if squash_age then
        if read.valid & queue[read.index].rank > squash_rank then
          queue[read.index].state := WAITING;
          read.valid := false;
        endif;
        if s5.valid & queue[s5.index].rank > squash_rank then
          replay(s5);
        endif;
      endif;

      -- cycle 6 result moves to cycle 7
      if read.valid then
        s7.valid := true;
        s7.index := read.index;
        s7.hit := read.hit;
        if read.hit then
          s7.way := read.way;
          s7.entry := read.entry;
        endif;
      endif;
      s6 := s5;
      undefine s5;
      s5.valid := false;
    endif;

    -- cycle 4: queue write, hazard compare, lookup issue
    if input.valid then
      chosen := false;
      for i: Index do
        if !chosen & queue[i].state = EMPTY then
          queue[i].state := WAITING;
          queue[i].rank := used() - 1;
          queue[i].request := input.request;
          chosen := true;
        endif;
      endfor;
      undefine input;
      input.valid := false;
    endif;

    if !stall & !squash_age then
      chosen := false;
      for i: Index do
        if eligible(i) & (!chosen | queue[i].rank < queue[pick].rank) then
          pick := i;
          chosen := true;
        endif;
      endfor;
      if chosen then
        queue[pick].state := BUSY;
        s5.valid := true;
        s5.index := pick;
      endif;
    endif;
  end;
end;

-- checks

function write_through_pending(g: GroupId): boolean;
begin
  return s8.valid & s8.write_through & group_of(s8.index) = g;
end;

invariant "a cached entry matches the table"
  forall w: WayId do
    (ways[w].state = VALID & !move_pending(ways[w].group) & !write_through_pending(ways[w].group))
      -> ways[w].entry = table[ways[w].group]
  endforall;

invariant "one way per group"
  forall a: WayId do
    forall b: WayId do
      (a != b & ways[a].state = VALID & ways[b].state = VALID) -> ways[a].group != ways[b].group
    endforall
  endforall;

invariant "a dirty copy is marked dirty in the table"
  forall g: GroupId do
    copy_dirty[g] -> table[g].dirty
  endforall;

