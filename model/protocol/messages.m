-- Slices, the top's merge table and memory as processes that exchange
-- requests, fills and invalidates. Every rule is one atomic step of one
-- process, and a message can wait in its channel for any number of steps, so
-- this model covers every latency of the miss port, the memory, the fill
-- broadcast and the dispatch of an invalidate. Every slice takes a broadcast
-- fill in the same step, as it does in the unit. A message that its receiver
-- does not expect is an error.
--
-- Every vertex index stands for a vertex of one set. The data of a vertex is
-- modelled as the pair (index, generation), where the generation stands for
-- the vertex-buffer base that the request was made under.

-- SIZES
const
  SLICES : 2;
  RAYS : 3;                       -- rays of slice 0, one vertex each
  OTHER_RAYS : 1;                 -- rays of every other slice
  ENTRIES : 2;                    -- miss queue entries per slice
  MERGE : 2;                      -- merge table entries
  FILL_DEPTH : 2;                 -- fills in the broadcast
  RESETS : 1;                     -- mid-traffic resets per run

-- RULE VARIANTS
-- The lookup that misses in the step of a fill for its index either records
-- its entry in the same step, so the fill reaches it (RECORD_SEES_FILL true),
-- or records it one step later, so the fill passes it by and the entry sends
-- its own request (false, as first planned).
  RECORD_SEES_FILL : true;

-- The merge entry is freed when its fill reaches the slices (true). As first
-- planned (false) it is freed as the fill leaves the top, so a request for
-- the index can be sent to memory again while the fill is still on its way,
-- and a configuration can be applied with that second fill still to come.
  MERGE_HELD_TO_SLICES : true;

-- The memory side is reset with the unit (true). Without that (false) memory
-- still answers requests made before a reset, and the top drops only the
-- fills whose index has no merge entry.
  MEMORY_RESET_WITH_UNIT : true;

-- CHECKS
-- Without CHECK_ONE_WAY an index may be valid in both ways, and a lookup
-- that hits both takes way 0. Data, delivery and deadlock are always checked.
  CHECK_ONE_WAY : true;

-- TYPES
type
  slice_t : 0 .. SLICES - 1;
  index_t : scalarset(3);
  ray_t : 0 .. RAYS - 1;
  entry_t : 0 .. ENTRIES - 1;
  merge_t : 0 .. MERGE - 1;
  memory_slot_t : 0 .. 2 * MERGE - 1;   -- room for requests from before a reset
  way_t : 0 .. 1;
  generation_t : 0 .. 1;
  fill_count_t : 0 .. FILL_DEPTH;

  vertex_t : record
    index : index_t;
    generation : generation_t;
  end;

  line_t : record
    valid : boolean;
    tag : index_t;
    data : vertex_t;
  end;

  entry_state_t : enum { FREE, UNSENT, SENT, FILLED };

  entry_record_t : record
    state : entry_state_t;
    index : index_t;
    ray : ray_t;
    data : vertex_t;
  end;

  ray_state_t : enum { IDLE, RECORDING, WAITING };

  ray_record_t : record
    state : ray_state_t;
    index : index_t;
  end;

  recording_t : record
    valid : boolean;
    ray : ray_t;
    index : index_t;
  end;

  slice_record_t : record
    way : array [way_t] of line_t;
    victim : way_t;
    entry : array [entry_t] of entry_record_t;
    ray : array [ray_t] of ray_record_t;
    recording : recording_t;
    invalidate : boolean;
  end;

  merge_record_t : record
    valid : boolean;
    index : index_t;
  end;

  memory_record_t : record
    valid : boolean;
    request : vertex_t;
  end;

-- STATE
var
  slice : array [slice_t] of slice_record_t;
  merge : array [merge_t] of merge_record_t;
  memory : array [memory_slot_t] of memory_record_t;
  broadcast : array [0 .. FILL_DEPTH - 1] of vertex_t;
  fills : fill_count_t;
  generation : generation_t;
  resets_left : 0 .. RESETS;

-- FUNCTIONS
function other(w : way_t) : way_t;
begin
  if w = 0 then return 1; else return 0; end;
end;

procedure clear_entry(var e : entry_record_t);
begin
  undefine e;
  e.state := FREE;
end;

procedure clear_slice(var s : slice_record_t);
begin
  undefine s;
  for w : way_t do
    s.way[w].valid := false;
  end;
  s.victim := 0;
  for e : entry_t do
    clear_entry(s.entry[e]);
  end;
  for r : ray_t do
    s.ray[r].state := IDLE;
  end;
  s.recording.valid := false;
  s.invalidate := false;
end;

procedure clear_memory();
begin
  for m : memory_slot_t do
    undefine memory[m];
    memory[m].valid := false;
  end;
end;

procedure clear_unit();
begin
  for s : slice_t do
    clear_slice(slice[s]);
  end;
  for m : merge_t do
    undefine merge[m];
    merge[m].valid := false;
  end;
  for k : 0 .. FILL_DEPTH - 1 do
    undefine broadcast[k];
  end;
  fills := 0;
  generation := 0;
end;

function last_ray(s : slice_t) : ray_t;
begin
  if s = 0 then return RAYS - 1; else return OTHER_RAYS - 1; end;
end;

function free_entries(s : slice_t) : 0 .. ENTRIES;
var n : 0 .. ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if slice[s].entry[e].state = FREE then n := n + 1; end;
  end;
  return n;
end;

function slice_idle(s : slice_t) : boolean;
begin
  return free_entries(s) = ENTRIES
       & !slice[s].recording.valid
       & !slice[s].invalidate
       & forall r : ray_t do slice[s].ray[r].state = IDLE end;
end;

-- A delivered vertex must be memory's value of the current generation.
procedure deliver(s : slice_t; r : ray_t; v : vertex_t);
begin
  assert slice[s].ray[r].state = WAITING "vertex delivered twice";
  assert v.index = slice[s].ray[r].index "vertex of another index delivered";
  assert v.generation = generation "vertex of another generation delivered";
  slice[s].ray[r].state := IDLE;
  undefine slice[s].ray[r].index;
end;

procedure record_miss(s : slice_t; r : ray_t; i : index_t);
var placed : boolean;
begin
  placed := false;
  for e : entry_t do
    if !placed & slice[s].entry[e].state = FREE then
      slice[s].entry[e].state := UNSENT;
      slice[s].entry[e].index := i;
      slice[s].entry[e].ray := r;
      placed := true;
    end;
  end;
  assert placed "miss with no free entry";
  slice[s].ray[r].state := WAITING;
end;

startstate "reset"
begin
  clear_unit();
  clear_memory();
  resets_left := RESETS;
end;

-- SLICE: LOOKUP
-- The sequencer issues only when a free entry is left for a miss. A lookup
-- being recorded holds its entry.
ruleset s : slice_t; r : ray_t; i : index_t do
rule "lookup"
  r <= last_ray(s)
  & slice[s].ray[r].state = IDLE
  & !slice[s].invalidate
  & !slice[s].recording.valid
  & free_entries(s) > 0
==>
var hit : boolean;
    hit_way : way_t;
begin
  hit := false;
  slice[s].ray[r].index := i;
  slice[s].ray[r].state := WAITING;
  for w : way_t do
    if slice[s].way[w].valid & slice[s].way[w].tag = i & !hit then
      hit := true;
      hit_way := w;
    elsif slice[s].way[w].valid & slice[s].way[w].tag = i then
      assert !CHECK_ONE_WAY "index valid in both ways";
    end;
  end;
  if hit then
    deliver(s, r, slice[s].way[hit_way].data);
    slice[s].victim := other(hit_way);
  elsif RECORD_SEES_FILL then
    record_miss(s, r, i);
  else
    slice[s].ray[r].state := RECORDING;
    slice[s].recording.valid := true;
    slice[s].recording.ray := r;
    slice[s].recording.index := i;
  end;
end;
end;

ruleset s : slice_t do
rule "record miss"
  slice[s].recording.valid
==>
begin
  record_miss(s, slice[s].recording.ray, slice[s].recording.index);
  undefine slice[s].recording;
  slice[s].recording.valid := false;
end;
end;

-- SLICE: FILL
-- Every waiting entry of the index takes the fill, an unsent request is
-- dropped with it, and the cache is written only when some entry matched.
procedure take_fill(s : slice_t; f : vertex_t);
var matched : boolean;
    v : way_t;
begin
  matched := false;
  for e : entry_t do
    if (slice[s].entry[e].state = UNSENT | slice[s].entry[e].state = SENT)
       & slice[s].entry[e].index = f.index then
      slice[s].entry[e].state := FILLED;
      slice[s].entry[e].data := f;
      matched := true;
    end;
  end;

  if matched then
    v := slice[s].victim;
    assert !CHECK_ONE_WAY | !(slice[s].way[other(v)].valid & slice[s].way[other(v)].tag = f.index)
      "fill written while its index is valid in the other way";
    slice[s].way[v].valid := true;
    slice[s].way[v].tag := f.index;
    slice[s].way[v].data := f;
    slice[s].victim := other(v);
  end;
end;

rule "take fill"
  fills > 0
==>
var f : vertex_t;
    found : boolean;
begin
  f := broadcast[0];
  for k := 1 to FILL_DEPTH - 1 do
    if k < fills then
      broadcast[k - 1] := broadcast[k];
    end;
  end;
  fills := fills - 1;
  undefine broadcast[fills];

  for s : slice_t do
    take_fill(s, f);
  end;

  if MERGE_HELD_TO_SLICES then
    found := false;
    for m : merge_t do
      if merge[m].valid & merge[m].index = f.index then
        found := true;
        undefine merge[m];
        merge[m].valid := false;
      end;
    end;
    assert found "fill reaches the slices with no merge-table entry";
  end;
end;

-- SLICE: TRANSFORM
ruleset s : slice_t; e : entry_t do
rule "deliver filled entry"
  slice[s].entry[e].state = FILLED
==>
begin
  deliver(s, slice[s].entry[e].ray, slice[s].entry[e].data);
  clear_entry(slice[s].entry[e]);
end;
end;

-- SLICE: INVALIDATE
-- Leaf tests behind the invalidate in the input queue wait for it.
ruleset s : slice_t do
rule "invalidate"
  slice[s].invalidate
==>
begin
  assert free_entries(s) = ENTRIES "invalidate with a miss waiting";
  for w : way_t do
    undefine slice[s].way[w];
    slice[s].way[w].valid := false;
  end;
  slice[s].invalidate := false;
end;
end;

-- TOP: MERGE
-- The miss port hands over one unsent request, in any order between slices
-- and entries. A request whose index is outstanding is dropped, and one that
-- finds the table full waits in its slice. A request may merge here even
-- when the table is full, which the unit's miss_ready (a flop that follows
-- the table's fill level) does not allow, so this covers both.
ruleset s : slice_t; e : entry_t do
rule "merge request"
  slice[s].entry[e].state = UNSENT
  & (exists m : merge_t do merge[m].valid & merge[m].index = slice[s].entry[e].index end
     | exists m : merge_t do !merge[m].valid end)
==>
var i : index_t;
    placed : boolean;
    sent : boolean;
begin
  i := slice[s].entry[e].index;
  slice[s].entry[e].state := SENT;
  if !exists m : merge_t do merge[m].valid & merge[m].index = i end then
    placed := false;
    for m : merge_t do
      if !placed & !merge[m].valid then
        merge[m].valid := true;
        merge[m].index := i;
        placed := true;
      end;
    end;
    sent := false;
    for m : memory_slot_t do
      if !sent & !memory[m].valid then
        memory[m].valid := true;
        memory[m].request.index := i;
        memory[m].request.generation := generation;
        sent := true;
      end;
    end;
    assert sent "memory full";
  end;
end;
end;

-- MEMORY AND FILL BROADCAST
-- Memory answers its requests in any order. A full broadcast holds the
-- memory back, which stands for the broadcast latency and never happens in
-- the unit.
ruleset m : memory_slot_t do
rule "fill"
  memory[m].valid & fills < FILL_DEPTH
==>
var found : boolean;
begin
  found := false;
  for k : merge_t do
    if merge[k].valid & merge[k].index = memory[m].request.index then
      found := true;
      if !MERGE_HELD_TO_SLICES then
        undefine merge[k];
        merge[k].valid := false;
      end;
    end;
  end;
  assert found | !MEMORY_RESET_WITH_UNIT "fill with no merge-table entry";

  if found then
    broadcast[fills] := memory[m].request;
    fills := fills + 1;
  end;
  undefine memory[m];
  memory[m].valid := false;
end;
end;

-- TOP: CONFIGURATION
rule "configure"
  (forall s : slice_t do slice_idle(s) end)
  & (forall m : merge_t do !merge[m].valid end)
==>
begin
  generation := 1 - generation;
  for s : slice_t do
    slice[s].invalidate := true;
  end;
end;

-- RESET
-- With the memory side reset too, nothing survives a reset. The states after
-- the last reset then repeat the whole behaviour with no reset left, which
-- is where deadlock and liveness are judged.
rule "reset"
  resets_left > 0
==>
begin
  clear_unit();
  if MEMORY_RESET_WITH_UNIT then
    clear_memory();
  end;
  resets_left := resets_left - 1;
end;

-- INVARIANTS
invariant "cache holds only the current generation"
  forall s : slice_t do
    slice[s].invalidate
    | forall w : way_t do
        slice[s].way[w].valid
        -> (slice[s].way[w].data.generation = generation
            & slice[s].way[w].data.index = slice[s].way[w].tag)
      end
  end;

invariant "every waiting vertex is held exactly once"
  forall s : slice_t do
    forall r : ray_t do
      (slice[s].ray[r].state = IDLE
       -> (!exists e : entry_t do slice[s].entry[e].state != FREE & slice[s].entry[e].ray = r end
           & !(slice[s].recording.valid & slice[s].recording.ray = r)))
      & (slice[s].ray[r].state = RECORDING
         -> (slice[s].recording.valid & slice[s].recording.ray = r
             & !exists e : entry_t do slice[s].entry[e].state != FREE & slice[s].entry[e].ray = r end))
      & (slice[s].ray[r].state = WAITING
         -> (!(slice[s].recording.valid & slice[s].recording.ray = r)
             & exists e : entry_t do
                 slice[s].entry[e].state != FREE & slice[s].entry[e].ray = r
                 & slice[s].entry[e].index = slice[s].ray[r].index
                 & forall f : entry_t do
                     (f != e & slice[s].entry[f].state != FREE) -> slice[s].entry[f].ray != r
                   end
               end))
    end
  end;

invariant "entry filled only with its own index"
  forall s : slice_t do
    forall e : entry_t do
      slice[s].entry[e].state = FILLED -> slice[s].entry[e].data.index = slice[s].entry[e].index
    end
  end;

invariant "at most one request in memory for an index"
  MEMORY_RESET_WITH_UNIT
  -> forall m : memory_slot_t do
       forall k : memory_slot_t do
         (m != k & memory[m].valid & memory[k].valid)
         -> memory[m].request.index != memory[k].request.index
       end
     end;

-- LIVENESS
liveness "every waiting vertex is delivered"
  resets_left = 0
  & forall s : slice_t do
      forall r : ray_t do slice[s].ray[r].state = IDLE end
    end;

-- NOT MODELLED
-- The lookup pipeline, the port arbitration, the stall of the transform and
-- every latency are left to the pipeline model. A hit is delivered in the
-- step of its lookup and a filled entry in any later step. The cache has one
-- set, so the LRU bit and the victim are those of that set. Slice 0 has
-- three rays and slice 1 one, each with one vertex in flight, and the ray
-- data copied into an entry is not modelled. A request is handed to the top
-- in one step, so the rule for a request that is offered and then filled is
-- left to the pipeline model. A reset is one step.
