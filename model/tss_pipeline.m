-- Hazard table and bitmap pipeline, one rule firing per clock cycle

const
  TILES   : 3;     -- all tiles share one bitmap word
  ENTRIES : 3;
  RECORDS : 2;
  DEPTH   : TILES * RECORDS;   -- outstanding spill and fill records
  QUEUE   : 2;     -- bitmap updates waiting for the port
  NONE    : ENTRIES;

  -- Planted faults, 0 for the rules as specified:
  --   1 a command that waited on a spill resumes with its first bitmap read
  --   2 the launch check misses the decision written in the same cycle
  --   3 no forwarding of the write-back that follows a read
  --   4 a lookup may take the port ahead of a queued update
  FAULT : 0;

type
  tile_t   : 0..TILES-1;
  entry_t  : 0..ENTRIES-1;
  slot_t   : 0..ENTRIES;
  record_t : 0..RECORDS-1;
  count_t  : 0..RECORDS;
  word_t   : array [tile_t] of array [record_t] of boolean;
  mask_t   : array [record_t] of boolean;

  entry_state_t : enum { FREE, OPEN, CLOSED, SPILLING, FILLING };
  core_state_t  : enum { IDLE, PENDING, USING };
  access_kind_t : enum { NO_ACCESS, LOOKUP, UPDATE_READ, WRITE_BACK };
  front_state_t : enum { FRONT_IDLE, COMPARE, DECIDE, MUX, SELECT, ADDRESS, READ_ADDRESS, WAITING };
  op_t          : enum { OPEN_TILE, CLOSE_TILE };
  commit_t      : enum { NO_COMMIT, B_RESPONSE, FILL_DONE };

  entry_r : record
    state  : entry_state_t;
    tile   : tile_t;
    stop   : boolean;
    issued : count_t;
  end;

  update_r : record
    tile : tile_t;
    rec  : record_t;
    set  : boolean;
  end;

  access_r : record
    kind   : access_kind_t;
    update : update_r;
    data   : word_t;
  end;

  job_r : record
    entry : entry_t;
    tile  : tile_t;
    rec   : record_t;
  end;

var
  -- hazard table
  entry      : array [entry_t] of entry_r;
  pick_valid : boolean;
  pick       : entry_t;

  -- bitmap macro, its two access stages and the update queue
  macro       : word_t;
  access1     : access_r;   -- captured last cycle, performed at the end of this one
  access2     : access_r;   -- performed at the end of last cycle, read data valid now
  queue       : array [0..QUEUE-1] of update_r;
  queue_count : 0..QUEUE;

  -- outstanding jobs, in order
  spills      : array [0..DEPTH-1] of job_r;
  spill_count : 0..DEPTH;
  fills       : array [0..DEPTH-1] of job_r;
  fill_count  : 0..DEPTH;

  -- command front end
  front       : front_state_t;
  front_op    : op_t;
  front_tile  : tile_t;
  hit_entry   : slot_t;
  hit_state   : entry_state_t;
  front_entry : entry_t;
  front_bits  : mask_t;
  front_mask  : mask_t;
  kept_read   : boolean;

  -- events of the last cycle, for the cover counts
  forwarded_lookup : boolean;
  forwarded_update : boolean;
  launch_refused   : boolean;
  replayed         : boolean;

  -- core and ghost copy of the spill bits
  core  : array [tile_t] of core_state_t;
  ghost : word_t;

-- shared functions

function spill_pending(e : entry_t) : boolean;
begin
  for i : 0..DEPTH-1 do
    if i < spill_count then
      if spills[i].entry = e then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function record_spilling(t : tile_t; r : record_t) : boolean;
begin
  for i : 0..DEPTH-1 do
    if i < spill_count then
      if spills[i].tile = t & spills[i].rec = r then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function tile_away(t : tile_t) : boolean;
begin
  for i : 0..DEPTH-1 do
    if i < spill_count then
      if spills[i].tile = t then
        return true;
      endif;
    endif;
    if i < fill_count then
      if fills[i].tile = t then
        return true;
      endif;
    endif;
  endfor;
  for r : record_t do
    if ghost[t][r] then
      return true;
    endif;
  endfor;
  return false;
end;

function fill_pending(e : entry_t) : boolean;
begin
  for i : 0..DEPTH-1 do
    if i < fill_count then
      if fills[i].entry = e then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function spill_can_issue() : boolean;
begin
  return spill_count < DEPTH
         & exists e : entry_t do
             entry[e].state = SPILLING & !entry[e].stop & entry[e].issued < RECORDS
           endexists;
end;

procedure answer(t : tile_t);
begin
  assert !tile_away(t) "OPEN answered while a record of the tile is away";
  core[t] := USING;
end;

procedure free_entry(e : entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure clear_front();
begin
  front := FRONT_IDLE;
  undefine front_op;
  undefine front_tile;
  undefine hit_entry;
  undefine hit_state;
  undefine front_entry;
  undefine front_mask;
  kept_read := false;
end;

-- one clock cycle

procedure clock(command : 0..2 * TILES; commit : commit_t; spill_go : boolean; evict : slot_t);
  var touched    : array [entry_t] of boolean;
  var decided    : array [entry_t] of boolean;
  var update     : update_r;
  var has_update : boolean;
  var writeback  : boolean;
  var wb_data    : word_t;
  var value      : word_t;
  var port_free  : boolean;
  var present    : access_r;
  var seen       : entry_state_t;
  var job        : job_r;
  var found      : boolean;
  var e          : entry_t;
  var t          : tile_t;
  var stage      : front_state_t;
begin
  stage := front;
  forwarded_lookup := false;
  forwarded_update := false;
  launch_refused := false;
  replayed := false;
  for k : entry_t do
    touched[k] := false;
    decided[k] := false;
  endfor;
  has_update := false;
  writeback := false;
  undefine present;
  present.kind := NO_ACCESS;

  -- datapath commit: one B or one fill completion
  if commit = B_RESPONSE then
    job := spills[0];
    for i : 0..DEPTH-1 do
      if i + 1 < spill_count then
        spills[i] := spills[i + 1];
      endif;
    endfor;
    undefine spills[spill_count - 1];
    spill_count := spill_count - 1;
    ghost[job.tile][job.rec] := true;
    update.tile := job.tile;
    update.rec := job.rec;
    update.set := true;
    has_update := true;
  elsif commit = FILL_DONE then
    job := fills[0];
    for i : 0..DEPTH-1 do
      if i + 1 < fill_count then
        fills[i] := fills[i + 1];
      endif;
    endfor;
    undefine fills[fill_count - 1];
    fill_count := fill_count - 1;
    ghost[job.tile][job.rec] := false;
    update.tile := job.tile;
    update.rec := job.rec;
    update.set := false;
    has_update := true;
    if !fill_pending(job.entry) then
      entry[job.entry].state := OPEN;
      touched[job.entry] := true;
      answer(job.tile);
    endif;
  endif;

  -- spill issue, one record
  if spill_go then
    found := false;
    for k : entry_t do
      if !found & entry[k].state = SPILLING then
        if !entry[k].stop & entry[k].issued < RECORDS then
          assert core[entry[k].tile] != USING "spill of a tile in use";
          spills[spill_count].entry := k;
          spills[spill_count].tile := entry[k].tile;
          spills[spill_count].rec := entry[k].issued;
          spill_count := spill_count + 1;
          entry[k].issued := entry[k].issued + 1;
          found := true;
        endif;
      endif;
    endfor;
  endif;

  -- settle once the last B is in and its bit is queued
  for k : entry_t do
    if entry[k].state = SPILLING then
      if (entry[k].issued = RECORDS | entry[k].stop) & !spill_pending(k) then
        free_entry(k);
        touched[k] := true;
      endif;
    endif;
  endfor;

  -- read data stage, with the write-back of the cycle before forwarded
  if access2.kind = LOOKUP | access2.kind = UPDATE_READ then
    value := access2.data;
    if FAULT != 3 & access1.kind = WRITE_BACK then
      value := access1.data;
      forwarded_lookup := access2.kind = LOOKUP;
      forwarded_update := access2.kind = UPDATE_READ;
    endif;
    if access2.kind = LOOKUP then
      if stage = MUX | (stage = WAITING & kept_read) then
        for r : record_t do
          front_bits[r] := value[access2.update.tile][r];
        endfor;
      endif;
    else
      wb_data := value;
      wb_data[access2.update.tile][access2.update.rec] := access2.update.set;
      writeback := true;
    endif;
  endif;

  -- update queue
  if has_update then
    queue[queue_count] := update;
    queue_count := queue_count + 1;
  endif;
  port_free := !writeback & (queue_count = 0 | FAULT = 4);

  -- front end: decision of the command compared last cycle
  if stage = DECIDE then
    if hit_entry != NONE & touched[hit_entry] then
      -- a write landed on the hit entry after the compare, so compare again
      front := COMPARE;
    elsif front_op = CLOSE_TILE then
      assert hit_entry != NONE & hit_state = OPEN "CLOSE of a tile that is not open";
      entry[hit_entry].state := CLOSED;
      decided[hit_entry] := true;
      clear_front();
    elsif hit_entry = NONE then
      found := false;
      for k : entry_t do
        if !found & entry[k].state = FREE then
          entry[k].state := FILLING;
          entry[k].tile := front_tile;
          entry[k].stop := false;
          entry[k].issued := 0;
          decided[k] := true;
          front_entry := k;
          found := true;
        endif;
      endfor;
      assert found "no free entry";
      front := MUX;
    else
      switch hit_state
      case OPEN:
        answer(front_tile);
        clear_front();
      case CLOSED:
        entry[hit_entry].state := OPEN;
        decided[hit_entry] := true;
        answer(front_tile);
        clear_front();
      case SPILLING:
        entry[hit_entry].stop := true;
        decided[hit_entry] := true;
        front_entry := hit_entry;
        kept_read := FAULT = 1;
        front := WAITING;
      case FILLING:
        front_entry := hit_entry;
        front := WAITING;
      else
        error "compare found a free entry";
      endswitch;
    endif;
  endif;

  -- victim launch, with the decision of this cycle taken into account
  if pick_valid then
    if FAULT = 2 & decided[pick] then
      seen := CLOSED;
    else
      seen := entry[pick].state;
    endif;
    if seen = CLOSED then
      entry[pick].state := SPILLING;
      entry[pick].stop := false;
      entry[pick].issued := 0;
      touched[pick] := true;
    else
      launch_refused := decided[pick];
    endif;
    pick_valid := false;
    undefine pick;
  endif;

  -- front end: the other stages
  switch stage
  case READ_ADDRESS:
    t := front_tile;
    for r : record_t do
      if front_mask[r] then
        assert !record_spilling(t, r) "read overtakes the write it depends on";
        assert ghost[t][r] "read of a record that is not in DRAM";
        fills[fill_count].entry := front_entry;
        fills[fill_count].tile := t;
        fills[fill_count].rec := r;
        fill_count := fill_count + 1;
      endif;
    endfor;
    clear_front();
  case ADDRESS:
    front := READ_ADDRESS;
  case SELECT:
    t := front_tile;
    for r : record_t do
      assert front_bits[r] = ghost[t][r] "bitmap read misses a spill bit or sees a stale one";
      front_mask[r] := front_bits[r];
    endfor;
    undefine front_bits;
    if forall r : record_t do !front_mask[r] endforall then
      entry[front_entry].state := OPEN;
      answer(t);
      clear_front();
    else
      front := ADDRESS;
    endif;
  case MUX:
    front := SELECT;
  case WAITING:
    seen := entry[front_entry].state;
    if seen != SPILLING & seen != FILLING then
      if kept_read & seen = FREE then
        -- planted fault 1 resumes with the old read
        entry[front_entry].state := FILLING;
        entry[front_entry].tile := front_tile;
        entry[front_entry].stop := false;
        entry[front_entry].issued := 0;
        front := SELECT;
      else
        front := COMPARE;
        replayed := true;
        undefine hit_entry;
        undefine hit_state;
        undefine front_entry;
      endif;
    endif;
  case COMPARE:
    -- compare against the table as written this cycle, and start the bitmap read
    if port_free then
      hit_entry := NONE;
      undefine hit_state;
      for k : entry_t do
        if entry[k].state != FREE then
          if entry[k].tile = front_tile then
            hit_entry := k;
            hit_state := entry[k].state;
          endif;
        endif;
      endfor;
      present.kind := LOOKUP;
      undefine present.update.rec;
      undefine present.update.set;
      present.update.tile := front_tile;
      front := DECIDE;
    endif;
  else
  endswitch;

  -- new command, compared next cycle
  if command > 0 then
    front := COMPARE;
    if command <= TILES then
      front_op := OPEN_TILE;
      front_tile := command - 1;
      core[command - 1] := PENDING;
    else
      front_op := CLOSE_TILE;
      front_tile := command - TILES - 1;
      core[command - TILES - 1] := IDLE;
    endif;
  endif;

  -- victim pick from the registered table
  if evict != NONE then
    pick_valid := true;
    pick := evict;
  endif;

  -- port: write-back, then an update read, then a lookup
  if writeback then
    undefine present;
    present.kind := WRITE_BACK;
    present.data := wb_data;
  elsif queue_count > 0 & present.kind = NO_ACCESS then
    undefine present;
    present.kind := UPDATE_READ;
    present.update := queue[0];
    for i : 0..QUEUE-1 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  endif;

  -- macro edge
  if access1.kind = WRITE_BACK then
    macro := access1.data;
    undefine access2;
    access2.kind := NO_ACCESS;
  elsif access1.kind = NO_ACCESS then
    undefine access2;
    access2.kind := NO_ACCESS;
  else
    access2 := access1;
    access2.data := macro;
  endif;
  access1 := present;
end;

ruleset command : 0..2 * TILES; commit : commit_t; spill_go : boolean; evict : slot_t do
  rule "clock"
    (command = 0
     | (front = FRONT_IDLE
        & ((command <= TILES & core[command - 1] = IDLE)
           | (command > TILES & core[command - TILES - 1] = USING))))
    & (commit != B_RESPONSE | (spill_count > 0 & queue_count < QUEUE))
    & (commit != FILL_DONE | (fill_count > 0 & queue_count < QUEUE))
    & (!spill_go | spill_can_issue())
    & (evict = NONE | (!pick_valid & entry[evict].state = CLOSED))
  ==>
  begin
    clock(command, commit, spill_go, evict);
  endrule;
endruleset;

startstate "reset"
begin
  for k : entry_t do
    free_entry(k);
  endfor;
  pick_valid := false;
  undefine pick;
  for t : tile_t do
    core[t] := IDLE;
    for r : record_t do
      macro[t][r] := false;
      ghost[t][r] := false;
    endfor;
  endfor;
  undefine access1;
  access1.kind := NO_ACCESS;
  undefine access2;
  access2.kind := NO_ACCESS;
  undefine queue;
  queue_count := 0;
  undefine spills;
  spill_count := 0;
  undefine fills;
  fill_count := 0;
  undefine front_bits;
  clear_front();
  forwarded_lookup := false;
  forwarded_update := false;
  launch_refused := false;
  replayed := false;
endstartstate;

cover "an OPEN waits on a spill" front = WAITING & entry[front_entry].state = SPILLING;
cover "a replay starts" replayed;
cover "a lookup takes the forwarded write-back" forwarded_lookup;
cover "an update read takes the forwarded write-back" forwarded_update;
cover "a launch yields to a decision in its cycle" launch_refused;
cover "two fill records in flight" fill_count = 2;
cover "every entry spilling" forall k : entry_t do entry[k].state = SPILLING endforall;

invariant "bitmap equals the spill bits once quiet"
  (queue_count = 0 & access1.kind = NO_ACCESS & access2.kind = NO_ACCESS)
  -> forall t : tile_t do forall r : record_t do macro[t][r] = ghost[t][r] endforall endforall;

invariant "a tile in use is wholly in the tile buffer"
  forall t : tile_t do core[t] = USING -> !tile_away(t) endforall;

invariant "one entry per tile"
  forall k : entry_t do
    forall m : entry_t do
      (k != m & entry[k].state != FREE & entry[m].state != FREE) -> entry[k].tile != entry[m].tile
    endforall
  endforall;

liveness "every OPEN is answered"
  forall t : tile_t do core[t] != PENDING endforall;
