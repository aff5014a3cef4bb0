-- Tile lifecycle between the core, the tile buffer, the block and DRAM

const
  TILES     : 2;
  ENTRIES   : 2;
  RECORDS   : 2;
  ROOM      : 2;   -- tile-buffer record slots
  MAX_OPEN  : 2;
  REQ_DEPTH : 2;
  AXI_DEPTH : 4;
  PF_DEPTH  : 1;

  -- Planted faults, 0 for the rules as specified:
  --   1 victim launched without the CLOSED check
  --   2 a spilling entry stays a victim candidate
  --   3 an OPEN that hits a prefetch fill is answered at once
  --   4 fill credits taken one record at a time
  --   5 fill reads issued without credits
  --   6 the command stream waits while a demand fill waits for credits
  --   7 RELEASE retires before the tile buffer has its DROP
  --   8 open limit checked for equality, and not on an OPEN that hits CLOSED
  --   9 a CONFIG also waits for an OPEN parked for credits
  --  10 the tile buffer asks for a victim only to place a record of the core
  FAULT : 0;

type
  tile_t   : scalarset(TILES);
  entry_t  : scalarset(ENTRIES);
  record_t : 0..RECORDS-1;
  count_t  : 0..RECORDS;
  room_t   : 0..ROOM;
  held_t   : 0..TILES*RECORDS;

  entry_state_t : enum { FREE, OPEN, CLOSED, SPILLING, FILLING };
  fill_kind_t   : enum { DEMAND, PREFETCH };
  core_state_t  : enum { IDLE, PENDING, USING };
  data_t        : enum { NONE, OLD, NEW };
  place_t       : enum { NOWHERE, IN_TB, TO_DRAM, IN_DRAM, TO_TB };
  command_op_t  : enum { OPEN_TILE, CLOSE_TILE, RELEASE_TILE, PREFETCH_TILE, CONFIG_PACKET };
  request_op_t  : enum { SPILL, DROP };

  entry_r : record
    state     : entry_state_t;
    tile      : tile_t;
    kind      : fill_kind_t;
    stop      : boolean;
    requested : count_t;
    written   : count_t;
    fetch     : array [record_t] of boolean;
    issued    : array [record_t] of boolean;
    reserved  : boolean;
  end;

  command_r : record
    valid : boolean;
    op    : command_op_t;
    tile  : tile_t;
  end;

  request_r : record
    op   : request_op_t;
    tile : tile_t;
    rec  : record_t;
  end;

  burst_r : record
    tile : tile_t;
    rec  : record_t;
    data : data_t;
    done : boolean;
  end;

var
  -- core
  core           : array [tile_t] of core_state_t;
  command        : command_r;
  release_wait   : boolean;
  config_pending : boolean;
  quiet          : boolean;   -- the core sends nothing until its OPENs are answered

  -- block
  entry          : array [entry_t] of entry_r;
  spilled        : array [tile_t] of array [record_t] of boolean;
  credits        : room_t;
  pick_valid     : boolean;
  pick           : entry_t;
  prefetch_queue : array [0..PF_DEPTH-1] of tile_t;
  prefetch_count : 0..PF_DEPTH;

  -- tile buffer
  slot          : array [tile_t] of array [record_t] of data_t;
  granted       : room_t;
  evict         : boolean;
  request       : array [0..REQ_DEPTH-1] of request_r;
  request_count : 0..REQ_DEPTH;

  -- AXI and DRAM
  write_queue : array [0..AXI_DEPTH-1] of burst_r;
  write_count : 0..AXI_DEPTH;
  read_queue  : array [0..AXI_DEPTH-1] of burst_r;
  read_count  : 0..AXI_DEPTH;
  dram        : array [tile_t] of array [record_t] of data_t;

  -- where each record's current copy lives
  place    : array [tile_t] of array [record_t] of place_t;
  dropping : array [tile_t] of array [record_t] of boolean;

-- lookups

function held() : held_t;
  var n : held_t;
begin
  n := 0;
  for t : tile_t do
    for r : record_t do
      if slot[t][r] != NONE then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function tile_state(t : tile_t) : entry_state_t;
begin
  for e : entry_t do
    if entry[e].state != FREE then
      if entry[e].tile = t then
        return entry[e].state;
      endif;
    endif;
  endfor;
  return FREE;
end;

function tile_kind(t : tile_t) : fill_kind_t;
begin
  for e : entry_t do
    if entry[e].state = FILLING then
      if entry[e].tile = t then
        return entry[e].kind;
      endif;
    endif;
  endfor;
  error "no fill for the tile";
end;

function spilled_count(t : tile_t) : count_t;
  var n : count_t;
begin
  n := 0;
  for r : record_t do
    if spilled[t][r] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function fetch_count(e : entry_t) : count_t;
  var n : count_t;
begin
  n := 0;
  for r : record_t do
    if entry[e].fetch[r] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function open_count() : 0..ENTRIES;
  var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state = OPEN | (entry[e].state = FILLING & entry[e].kind = DEMAND) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function wanted_count() : 0..TILES;
  var n : 0..TILES;
begin
  n := 0;
  for t : tile_t do
    if core[t] != IDLE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A record of a tile in use that the core has yet to write, with no room for it.
function core_must_place() : boolean;
begin
  return held() + granted = ROOM
         & exists t : tile_t do
             core[t] = USING & exists r : record_t do slot[t][r] = NONE endexists
           endexists;
end;

-- Spill and fill work and AXI traffic, which a CONFIG waits for. An OPEN parked
-- for credits has issued nothing and holds no credits.
function jobs_in_flight() : boolean;
begin
  return write_count > 0 | read_count > 0 | request_count > 0 | pick_valid
         | exists e : entry_t do
             entry[e].state = SPILLING | (entry[e].state = FILLING & entry[e].reserved)
           endexists;
end;

function closed_exists() : boolean;
begin
  return exists e : entry_t do entry[e].state = CLOSED endexists;
end;

function free_entry_exists() : boolean;
begin
  return exists e : entry_t do entry[e].state = FREE endexists;
end;

function demand_waiting() : boolean;
begin
  return exists e : entry_t do
    entry[e].state = FILLING & entry[e].kind = DEMAND & !entry[e].reserved
  endexists;
end;

function credits_needed() : boolean;
begin
  return FAULT != 4 & FAULT != 5;
end;

function write_outstanding(t : tile_t; r : record_t) : boolean;
begin
  for i : 0..AXI_DEPTH-1 do
    if i < write_count & write_queue[i].tile = t & write_queue[i].rec = r then
      return true;
    endif;
  endfor;
  return false;
end;

-- block actions

procedure free_entry(e : entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure wake_core();
begin
  if forall t : tile_t do core[t] != PENDING endforall then
    quiet := false;
  endif;
end;

procedure answer(t : tile_t);
begin
  for r : record_t do
    if place[t][r] != NOWHERE & !dropping[t][r] then
      assert place[t][r] = IN_TB & slot[t][r] = NEW "OPEN answered without the latest data in the tile buffer";
    endif;
  endfor;
  core[t] := USING;
  wake_core();
end;

procedure settle_spill(e : entry_t);
begin
  if entry[e].written = entry[e].requested & (entry[e].requested = RECORDS | entry[e].stop) then
    free_entry(e);
  endif;
end;

procedure start_fill(e : entry_t; t : tile_t; kind : fill_kind_t);
begin
  undefine entry[e];
  entry[e].state := FILLING;
  entry[e].tile := t;
  entry[e].kind := kind;
  entry[e].reserved := !credits_needed();
  for r : record_t do
    entry[e].fetch[r] := spilled[t][r];
    entry[e].issued[r] := false;
  endfor;
end;

procedure make_stale(t : tile_t; r : record_t);
begin
  if dram[t][r] = NEW then
    dram[t][r] := OLD;
  endif;
  for i : 0..AXI_DEPTH-1 do
    if i < write_count & write_queue[i].tile = t & write_queue[i].rec = r then
      write_queue[i].data := OLD;
    endif;
  endfor;
  for i : 0..AXI_DEPTH-1 do
    if i < read_count & read_queue[i].tile = t & read_queue[i].rec = r & read_queue[i].done then
      read_queue[i].data := OLD;
    endif;
  endfor;
end;

function command_blocked() : boolean;
  var t : tile_t;
  var s : entry_state_t;
begin
  -- A later OPEN queues behind a demand fill that waits for credits. Other
  -- commands pass it, so the core can still close the tiles that hold room.
  if demand_waiting() & (FAULT = 6 | command.op = OPEN_TILE) then
    return true;
  endif;
  if release_wait then
    return true;
  endif;
  if command.op = CONFIG_PACKET then
    return jobs_in_flight() | (FAULT = 9 & demand_waiting());
  endif;
  t := command.tile;
  s := tile_state(t);
  switch command.op
  case OPEN_TILE:
    if s = FILLING then
      return !(FAULT = 3 & tile_kind(t) = PREFETCH);
    endif;
    if s = SPILLING then
      for e : entry_t do
        if entry[e].state = SPILLING & entry[e].tile = t then
          return entry[e].stop;
        endif;
      endfor;
    endif;
    return s = FREE & !free_entry_exists()
           & (open_count() < MAX_OPEN | (FAULT = 8 & open_count() > MAX_OPEN));
  case CLOSE_TILE:
    return s = SPILLING | s = FILLING;
  case RELEASE_TILE:
    return s = SPILLING | s = FILLING | request_count = REQ_DEPTH;
  else
    return false;
  endswitch;
end;

-- core

ruleset t : tile_t do

  rule "core sends OPEN"
    !command.valid & !quiet & core[t] = IDLE
  ==>
  begin
    command.valid := true;
    command.op := OPEN_TILE;
    command.tile := t;
    core[t] := PENDING;
  endrule;

  -- A tile is closed only when the tile buffer holds all its records, so a
  -- victim spill always finds every record it asks for.
  rule "core sends CLOSE"
    !command.valid & !quiet & core[t] = USING
    & forall r : record_t do place[t][r] = IN_TB & !dropping[t][r] endforall
  ==>
  begin
    command.valid := true;
    command.op := CLOSE_TILE;
    command.tile := t;
    core[t] := IDLE;
  endrule;

  rule "core sends RELEASE"
    !command.valid & !quiet & core[t] != PENDING
  ==>
  begin
    command.valid := true;
    command.op := RELEASE_TILE;
    command.tile := t;
    core[t] := IDLE;
  endrule;

  rule "core sends PREFETCH"
    !command.valid & !quiet & core[t] = IDLE
  ==>
  begin
    command.valid := true;
    command.op := PREFETCH_TILE;
    command.tile := t;
  endrule;

  ruleset r : record_t do
    rule "core writes a record"
      core[t] = USING
      & (slot[t][r] != NEW | dropping[t][r] | dram[t][r] = NEW)
      & (slot[t][r] != NONE | held() + granted < ROOM)
    ==>
    begin
      make_stale(t, r);
      slot[t][r] := NEW;
      dropping[t][r] := false;
      place[t][r] := IN_TB;
    endrule;
  endruleset;

endruleset;

rule "core sends CONFIG"
  !command.valid & !quiet & !config_pending
==>
begin
  command.valid := true;
  command.op := CONFIG_PACKET;
  config_pending := true;
endrule;

-- The core may stop sending and wait for its OPENs only while the tiles it uses
-- and opens fit into the tile buffer together. Otherwise it owes the CLOSE or
-- RELEASE that frees room, since the tile buffer can evict only closed tiles.
rule "core waits for its answers"
  !quiet & (exists t : tile_t do core[t] = PENDING endexists)
  & wanted_count() * RECORDS <= ROOM
==>
begin
  quiet := true;
endrule;

-- command decoder and hazard table

rule "decode a command"
  command.valid & !command_blocked()
==>
  var t : tile_t;
  var done : boolean;
  var placed : boolean;
begin
  if command.op != CONFIG_PACKET then
    t := command.tile;
  endif;
  done := true;
  switch command.op

  case OPEN_TILE:
    switch tile_state(t)
    case OPEN:
      answer(t);
    case CLOSED:
      if open_count() >= MAX_OPEN & FAULT != 8 then
        core[t] := IDLE;
        wake_core();
      else
        for e : entry_t do
          if entry[e].state = CLOSED & entry[e].tile = t then
            entry[e].state := OPEN;
          endif;
        endfor;
        answer(t);
      endif;
    case SPILLING:
      for e : entry_t do
        if entry[e].state = SPILLING & entry[e].tile = t then
          entry[e].stop := true;
          settle_spill(e);
        endif;
      endfor;
      done := false;
    case FILLING:
      -- only with the planted fault 3
      for e : entry_t do
        if entry[e].state = FILLING & entry[e].tile = t then
          entry[e].kind := DEMAND;
        endif;
      endfor;
      answer(t);
    case FREE:
      if open_count() = MAX_OPEN | (FAULT != 8 & open_count() > MAX_OPEN) then
        core[t] := IDLE;
        wake_core();
      endif;
      placed := open_count() = MAX_OPEN | (FAULT != 8 & open_count() > MAX_OPEN);
      for e : entry_t do
        if !placed & entry[e].state = FREE then
          placed := true;
          if spilled_count(t) = 0 then
            entry[e].state := OPEN;
            entry[e].tile := t;
            answer(t);
          else
            start_fill(e, t, DEMAND);
            done := FAULT != 6;
          endif;
        endif;
      endfor;
    endswitch;

  case CLOSE_TILE:
    assert tile_state(t) = OPEN "CLOSE of a tile that is not open";
    for e : entry_t do
      if entry[e].state = OPEN & entry[e].tile = t then
        entry[e].state := CLOSED;
      endif;
    endfor;

  case RELEASE_TILE:
    for e : entry_t do
      if entry[e].state != FREE & entry[e].tile = t then
        free_entry(e);
      endif;
    endfor;
    for r : record_t do
      spilled[t][r] := false;
      if place[t][r] = IN_DRAM then
        place[t][r] := NOWHERE;
      elsif place[t][r] = IN_TB then
        dropping[t][r] := true;
      endif;
    endfor;
    request[request_count].op := DROP;
    request[request_count].tile := t;
    request[request_count].rec := 0;
    request_count := request_count + 1;
    if FAULT != 7 then
      release_wait := true;
      done := false;
    endif;

  case PREFETCH_TILE:
    if prefetch_count < PF_DEPTH then
      prefetch_queue[prefetch_count] := t;
      prefetch_count := prefetch_count + 1;
    endif;

  case CONFIG_PACKET:
    config_pending := false;

  endswitch;

  if done then
    undefine command;
    command.valid := false;
  endif;
endrule;

-- victim pick and spill

ruleset e : entry_t do
  rule "tile buffer eviction picks a victim"
    evict & !pick_valid
    & (entry[e].state = CLOSED | (FAULT = 2 & entry[e].state = SPILLING))
  ==>
  begin
    evict := false;
    pick_valid := true;
    pick := e;
  endrule;
endruleset;

ruleset e : entry_t do
  rule "OPEN with no free entry picks a victim"
    command.valid & command.op = OPEN_TILE & !release_wait & !pick_valid
    & tile_state(command.tile) = FREE
    & (open_count() < MAX_OPEN | (FAULT = 8 & open_count() > MAX_OPEN))
    & !free_entry_exists() & entry[e].state = CLOSED
    & !demand_waiting()
  ==>
  begin
    pick_valid := true;
    pick := e;
  endrule;
endruleset;

rule "victim launch"
  pick_valid
==>
  var launch : boolean;
begin
  switch entry[pick].state
  case CLOSED:
    launch := true;
  case OPEN:
    launch := FAULT = 1;
  case SPILLING:
    launch := FAULT = 2;
  else
    launch := false;
  endswitch;
  if launch then
    alias v : entry[pick] do
      undefine v.kind;
      undefine v.fetch;
      undefine v.issued;
      undefine v.reserved;
      v.state := SPILLING;
      v.stop := false;
      v.requested := 0;
      v.written := 0;
    endalias;
  else
    -- the tile buffer's request stands, so another victim is picked
    evict := true;
  endif;
  pick_valid := false;
  undefine pick;
endrule;

ruleset e : entry_t do
  rule "spill requests a record"
    entry[e].state = SPILLING & !entry[e].stop
    & entry[e].requested < RECORDS & request_count < REQ_DEPTH
  ==>
  begin
    request[request_count].op := SPILL;
    request[request_count].tile := entry[e].tile;
    request[request_count].rec := entry[e].requested;
    request_count := request_count + 1;
    entry[e].requested := entry[e].requested + 1;
  endrule;
endruleset;

-- tile buffer

-- The tile buffer keeps the duties of the interface and no more: it grants while
-- it has free room and less than a whole tile is granted and unused, and asks for
-- a victim when it has no free room.
rule "tile buffer grants a credit"
  held() + granted < ROOM & granted < RECORDS & FAULT != 5
==>
begin
  granted := granted + 1;
  credits := credits + 1;
endrule;

rule "tile buffer asks for a victim"
  !evict & held() + granted = ROOM & (FAULT != 10 | core_must_place())
==>
begin
  evict := true;
endrule;

rule "tile buffer takes a request"
  request_count > 0 & (request[0].op = DROP | write_count < AXI_DEPTH)
==>
  var t : tile_t;
  var r : record_t;
begin
  t := request[0].tile;
  r := request[0].rec;
  if request[0].op = SPILL then
    assert core[t] != USING "spill of a tile in use";
    assert place[t][r] = IN_TB & slot[t][r] != NONE "spill of a record the tile buffer does not hold";
    write_queue[write_count].tile := t;
    write_queue[write_count].rec := r;
    write_queue[write_count].data := slot[t][r];
    write_queue[write_count].done := false;
    write_count := write_count + 1;
    slot[t][r] := NONE;
    place[t][r] := TO_DRAM;
  else
    for q : record_t do
      if slot[t][q] != NONE then
        assert dropping[t][q] "DROP discards a record in use";
        slot[t][q] := NONE;
        place[t][q] := NOWHERE;
        dropping[t][q] := false;
      endif;
    endfor;
    if release_wait then
      release_wait := false;
      undefine command;
      command.valid := false;
    endif;
  endif;
  for i : 0..REQ_DEPTH-1 do
    if i + 1 < request_count then
      request[i] := request[i + 1];
    endif;
  endfor;
  undefine request[request_count - 1];
  request_count := request_count - 1;
endrule;

rule "tile buffer takes a fill record"
  read_count > 0 & read_queue[0].done
  & (FAULT != 5 | held() + granted < ROOM)
==>
  var t : tile_t;
  var r : record_t;
begin
  t := read_queue[0].tile;
  r := read_queue[0].rec;
  assert slot[t][r] = NONE "fill overwrites a tile-buffer slot in use";
  assert read_queue[0].data = NEW "fill returns stale data";
  if FAULT != 5 then
    assert granted > 0 "fill without room";
    granted := granted - 1;
  endif;
  slot[t][r] := read_queue[0].data;
  place[t][r] := IN_TB;
  spilled[t][r] := false;
  for e : entry_t do
    if entry[e].state = FILLING & entry[e].tile = t then
      entry[e].fetch[r] := false;
      if fetch_count(e) = 0 then
        if entry[e].kind = DEMAND then
          undefine entry[e].kind;
          undefine entry[e].fetch;
          undefine entry[e].issued;
          undefine entry[e].reserved;
          entry[e].state := OPEN;
          answer(t);
        else
          undefine entry[e].kind;
          undefine entry[e].fetch;
          undefine entry[e].issued;
          undefine entry[e].reserved;
          entry[e].state := CLOSED;
        endif;
      endif;
    endif;
  endfor;
  for i : 0..AXI_DEPTH-1 do
    if i + 1 < read_count then
      read_queue[i] := read_queue[i + 1];
    endif;
  endfor;
  undefine read_queue[read_count - 1];
  read_count := read_count - 1;
endrule;

-- fills and prefetch

ruleset e : entry_t do
  rule "demand fill reserves credits"
    entry[e].state = FILLING & entry[e].kind = DEMAND & !entry[e].reserved
    & credits >= fetch_count(e)
  ==>
  begin
    credits := credits - fetch_count(e);
    entry[e].reserved := true;
    if FAULT = 6 & command.valid then
      if command.op = OPEN_TILE & command.tile = entry[e].tile then
        undefine command;
        command.valid := false;
      endif;
    endif;
  endrule;
endruleset;

rule "prefetch queue head"
  prefetch_count > 0 & !demand_waiting() & !(command.valid & command.op = CONFIG_PACKET)
  & (tile_state(prefetch_queue[0]) != FREE
     | spilled_count(prefetch_queue[0]) = 0
     | (free_entry_exists()
        & (!credits_needed() | credits >= spilled_count(prefetch_queue[0]))))
==>
  var t : tile_t;
  var placed : boolean;
begin
  t := prefetch_queue[0];
  if tile_state(t) = FREE & spilled_count(t) > 0 then
    placed := false;
    for e : entry_t do
      if !placed & entry[e].state = FREE then
        if credits_needed() then
          credits := credits - spilled_count(t);
        endif;
        start_fill(e, t, PREFETCH);
        entry[e].reserved := true;
        placed := true;
      endif;
    endfor;
  endif;
  for i : 0..PF_DEPTH-1 do
    if i + 1 < prefetch_count then
      prefetch_queue[i] := prefetch_queue[i + 1];
    endif;
  endfor;
  undefine prefetch_queue[prefetch_count - 1];
  prefetch_count := prefetch_count - 1;
endrule;

ruleset e : entry_t do
  rule "fill issues a read"
    entry[e].state = FILLING & entry[e].reserved & read_count < AXI_DEPTH
    & (exists r : record_t do entry[e].fetch[r] & !entry[e].issued[r] endexists)
    & (FAULT != 4 | credits > 0)
  ==>
    var t : tile_t;
    var r : record_t;
    var found : boolean;
  begin
    t := entry[e].tile;
    found := false;
    for q : record_t do
      if !found & entry[e].fetch[q] & !entry[e].issued[q] then
        r := q;
        found := true;
      endif;
    endfor;
    assert !write_outstanding(t, r) "read overtakes the write it depends on";
    assert place[t][r] = IN_DRAM "read of a record that is not in DRAM";
    if FAULT = 4 then
      credits := credits - 1;
    endif;
    read_queue[read_count].tile := t;
    read_queue[read_count].rec := r;
    read_queue[read_count].done := false;
    read_count := read_count + 1;
    place[t][r] := TO_TB;
    entry[e].issued[r] := true;
  endrule;
endruleset;

-- AXI and DRAM

ruleset i : 0..AXI_DEPTH-1 do

  rule "DRAM performs a write"
    i < write_count & !write_queue[i].done
  ==>
  begin
    dram[write_queue[i].tile][write_queue[i].rec] := write_queue[i].data;
    write_queue[i].done := true;
  endrule;

  rule "DRAM performs a read"
    i < read_count & !read_queue[i].done
  ==>
  begin
    read_queue[i].data := dram[read_queue[i].tile][read_queue[i].rec];
    read_queue[i].done := true;
  endrule;

endruleset;

rule "write response"
  write_count > 0 & write_queue[0].done
==>
  var t : tile_t;
  var r : record_t;
begin
  t := write_queue[0].tile;
  r := write_queue[0].rec;
  assert tile_state(t) = SPILLING "B for a tile that is not spilling";
  assert place[t][r] = TO_DRAM "B for a record that is not being written";
  spilled[t][r] := true;
  place[t][r] := IN_DRAM;
  for e : entry_t do
    if entry[e].state = SPILLING & entry[e].tile = t then
      entry[e].written := entry[e].written + 1;
      settle_spill(e);
    endif;
  endfor;
  for i : 0..AXI_DEPTH-1 do
    if i + 1 < write_count then
      write_queue[i] := write_queue[i + 1];
    endif;
  endfor;
  undefine write_queue[write_count - 1];
  write_count := write_count - 1;
endrule;

-- start

startstate "reset"
begin
  for t : tile_t do
    core[t] := IDLE;
    for r : record_t do
      spilled[t][r] := false;
      slot[t][r] := NONE;
      dram[t][r] := NONE;
      place[t][r] := NOWHERE;
      dropping[t][r] := false;
    endfor;
  endfor;
  undefine command;
  command.valid := false;
  release_wait := false;
  config_pending := false;
  quiet := false;
  for e : entry_t do
    free_entry(e);
  endfor;
  credits := 0;
  pick_valid := false;
  undefine pick;
  undefine prefetch_queue;
  prefetch_count := 0;
  granted := 0;
  evict := false;
  undefine request;
  request_count := 0;
  undefine write_queue;
  write_count := 0;
  undefine read_queue;
  read_count := 0;
endstartstate;

-- properties

invariant "a tile in use is wholly in the tile buffer"
  forall t : tile_t do
    core[t] = USING ->
      forall r : record_t do place[t][r] = NOWHERE | place[t][r] = IN_TB endforall
  endforall;

invariant "tile-buffer copy, spill bit and place agree"
  forall t : tile_t do
    forall r : record_t do
      (slot[t][r] != NONE) = (place[t][r] = IN_TB)
      & spilled[t][r] = (place[t][r] = IN_DRAM | place[t][r] = TO_TB)
    endforall
  endforall;

invariant "one entry per tile"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & entry[e].state != FREE & entry[f].state != FREE) -> entry[e].tile != entry[f].tile
    endforall
  endforall;

invariant "credits held are granted room"
  credits <= granted & held() + granted <= ROOM;

liveness "every OPEN and CONFIG is answered"
  !config_pending & forall t : tile_t do core[t] != PENDING endforall;

cover "an OPEN waits on a prefetch fill"
  command.valid & command.op = OPEN_TILE & tile_state(command.tile) = FILLING;

cover "an OPEN stops a spill"
  exists e : entry_t do entry[e].state = SPILLING & entry[e].stop endexists;

cover "a demand fill waits for credits beside a prefetch fill"
  demand_waiting()
  & exists e : entry_t do entry[e].state = FILLING & entry[e].kind = PREFETCH endexists;

cover "a picked victim has been opened again"
  pick_valid & entry[pick].state = OPEN;

cover "a RELEASE waits for its DROP"
  release_wait;

cover "a read is issued while the tile buffer is full"
  read_count > 0 & held() + granted = ROOM;

cover "a CONFIG can pass an OPEN parked for credits"
  command.valid & command.op = CONFIG_PACKET & demand_waiting() & !jobs_in_flight();

cover "the core waits on a parked OPEN with the tile buffer full"
  quiet & demand_waiting() & held() + granted = ROOM;
