-- The lookup pipeline of one slice and the top's merge table, clock cycle by
-- clock cycle. The rule "cycle" is one rising edge of clk: it reads the
-- registers as they are and writes their next values. The rule "dispatch"
-- puts a leaf vertex into the slice's input queue between two edges.
--
-- Every vertex index stands for a vertex of one set, and the data of a vertex
-- is the pair (index, generation), where the generation stands for the
-- vertex-buffer base that the request was made under.
--
-- In the address stage the sequencer presents the index to both way macros,
-- which are read at the edge. In the access stage the tags on the macro
-- outputs are compared under the valid flops and the way is selected. A hit
-- goes to the transform, a miss takes a miss-queue entry. A miss that finds
-- every entry taken is replayed: the sequencer returns to it, and the lookup
-- issued behind it in that cycle is cancelled and stays where it was.
--
-- The neighbour stands for the other slices. It has one vertex that always
-- misses, so it only records the miss, presents the request on its own miss
-- port and waits for the broadcast fill.

-- SIZES
const
  VERTICES : 3;                   -- vertices in flight in the slice
  ENTRIES : 2;                    -- miss queue entries
  MERGE : 2;                      -- merge table entries
  TRANSFORM_DEPTH : 1;            -- transform and result buffer, as one queue

-- RULE VARIANTS
-- A miss whose access stage falls in the cycle of a fill for its index takes
-- that fill into its new entry (MISS_SEES_FILL true). As first planned
-- (false) the entry misses the fill and sends its own request, and the fill
-- of that second request is written into the victim way although the same
-- index is already valid in the other way. The cache write is still decided
-- by the registered entries alone, so it never waits for the tag compare.
  MISS_SEES_FILL : true;

-- A hit that waits in the access stage for a stalled transform keeps its
-- way-selected vertex in a register (ACCESS_HOLDS_VERTEX true). Without that
-- register (false) the stage compares the macro outputs again in every cycle
-- that it waits, and a fill write in that time changes the output of the way
-- it writes and sets that way's valid flop.
  ACCESS_HOLDS_VERTEX : true;

-- The merge entry is freed in the cycle that the slices take its fill
-- (true). As first planned (false) it is freed as the fill leaves the top, so
-- a request presented in the cycle that the fill reaches its slice is sent
-- to memory again.
  MERGE_HELD_TO_SLICES : true;

-- An offered request whose entry is filled leaves the miss port (true), which
-- costs the top at most one wasted grant, because miss_ready does not depend
-- on the index. Kept on the port until taken (false), it is sent to memory
-- after its fill.
  PORT_DROPS_FILLED : true;

-- A lookup issues without asking for room in the miss queue, and a miss that
-- finds no free entry is replayed (REPLAY_WHEN_FULL true). The replayed vertex
-- issues again only once an entry is free, ahead of the cancelled lookup. As
-- first planned (false) a lookup issues only while an entry is free for every
-- lookup in flight, so a lookup that would hit waits for memory to free one.
  REPLAY_WHEN_FULL : true;

-- CHECKS
-- Without CHECK_ONE_WAY an index may be valid in both ways, and a lookup
-- that hits both takes way 0. Without CHECK_ONE_REQUEST memory may be asked
-- for an index that no entry waits for any more, and its fill is then
-- dropped by every slice. Data, order, delivery and deadlock are always
-- checked. So is issue, because a lookup that would hit must never wait for
-- room in the miss queue.
  CHECK_ONE_WAY : true;
  CHECK_ONE_REQUEST : true;

-- TYPES
type
  index_t : scalarset(3);
  vertex_id_t : 0 .. VERTICES - 1;
  entry_t : 0 .. ENTRIES - 1;
  merge_t : 0 .. MERGE - 1;
  port_id_t : 0 .. 1;             -- 0 the slice, 1 the neighbour
  way_t : 0 .. 1;
  generation_t : 0 .. 1;
  depth_t : 0 .. TRANSFORM_DEPTH;

  vertex_t : record
    index : index_t;
    generation : generation_t;
  end;

  word_t : record                 -- tag and vertex of one way
    tag : index_t;
    data : vertex_t;
  end;

  input_kind_t : enum { NONE, LEAF, INVALIDATE };

  input_t : record
    kind : input_kind_t;
    vertex : vertex_id_t;
    index : index_t;
  end;

  access_t : record
    valid : boolean;
    vertex : vertex_id_t;
    index : index_t;
    held : boolean;               -- outcome registered, stage waiting
    hit_way : way_t;
    data : vertex_t;
  end;

  entry_state_t : enum { FREE, UNSENT, OFFERED, SENT, FILLED };

  entry_record_t : record
    state : entry_state_t;
    index : index_t;
    vertex : vertex_id_t;
    data : vertex_t;
  end;

  replayed_t : record
    valid : boolean;
    vertex : vertex_id_t;
    index : index_t;
  end;

  port_t : record
    valid : boolean;
    index : index_t;
    linked : boolean;             -- its entry still waits
    entry : entry_t;
  end;

  result_t : record
    vertex : vertex_id_t;
    hit : boolean;
    data : vertex_t;
  end;

  waiter_state_t : enum { IDLE, BUSY };

  waiter_t : record               -- checker only
    state : waiter_state_t;
    index : index_t;
    ahead : array [vertex_id_t] of boolean;   -- issued before this one
  end;

  slice_record_t : record
    input : input_t;
    replayed : replayed_t;          -- sequencer set back to a missed vertex
    replay_wait : boolean;
    access : access_t;
    valid : array [way_t] of boolean;
    word : array [way_t] of word_t;
    read : array [way_t] of word_t;   -- macro outputs
    victim : way_t;
    entry : array [entry_t] of entry_record_t;
    port : port_t;
    result : array [0 .. TRANSFORM_DEPTH - 1] of result_t;
    results : depth_t;
    waiter : array [vertex_id_t] of waiter_t;
  end;

  neighbour_state_t : enum { QUIET, UNSENT_MISS, SENT_MISS };

  neighbour_t : record
    state : neighbour_state_t;
    index : index_t;
  end;

  fill_t : record
    valid : boolean;
    data : vertex_t;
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
  slice : slice_record_t;
  neighbour : neighbour_t;
  miss_ready : array [port_id_t] of boolean;
  granted : port_id_t;
  merge : array [merge_t] of merge_record_t;
  memory : array [merge_t] of memory_record_t;
  top_fill : fill_t;                -- fill register at the north edge
  broadcast : fill_t;               -- fill seen by every slice
  generation : generation_t;

-- FUNCTIONS
function other(w : way_t) : way_t;
begin
  if w = 0 then return 1; else return 0; end;
end;

function waiting(e : entry_record_t) : boolean;
begin
  return e.state = UNSENT | e.state = OFFERED | e.state = SENT;
end;

procedure clear_entry(var e : entry_record_t);
begin
  undefine e;
  e.state := FREE;
end;

procedure clear_waiter(var w : waiter_t);
begin
  undefine w;
  w.state := IDLE;
end;

procedure clear_unit();
begin
  undefine slice;
  slice.input.kind := NONE;
  slice.replayed.valid := false;
  slice.replay_wait := false;
  slice.access.valid := false;
  for w : way_t do
    slice.valid[w] := false;
  end;
  slice.victim := 0;
  for e : entry_t do
    clear_entry(slice.entry[e]);
  end;
  slice.port.valid := false;
  slice.results := 0;
  for r : vertex_id_t do
    clear_waiter(slice.waiter[r]);
  end;

  undefine neighbour;
  neighbour.state := QUIET;

  for p : port_id_t do
    miss_ready[p] := false;
  end;
  granted := 0;
  for m : merge_t do
    undefine merge[m];
    merge[m].valid := false;
    undefine memory[m];
    memory[m].valid := false;
  end;
  undefine top_fill;
  top_fill.valid := false;
  undefine broadcast;
  broadcast.valid := false;
  generation := 0;
end;

function unit_idle() : boolean;
begin
  return slice.input.kind = NONE
       & !slice.replayed.valid
       & !slice.replay_wait
       & !slice.access.valid
       & (forall e : entry_t do slice.entry[e].state = FREE end)
       & !slice.port.valid
       & slice.results = 0
       & (forall r : vertex_id_t do slice.waiter[r].state = IDLE end)
       & neighbour.state = QUIET
       & (forall m : merge_t do !merge[m].valid end);
end;

-- Places that can hold a waiting vertex: input queue, sequencer, access
-- stage, miss queue and transform.
function copies(r : vertex_id_t) : 0 .. 3 + ENTRIES + TRANSFORM_DEPTH;
var n : 0 .. 3 + ENTRIES + TRANSFORM_DEPTH;
begin
  n := 0;
  if slice.input.kind = LEAF & slice.input.vertex = r then n := n + 1; end;
  if slice.replayed.valid & slice.replayed.vertex = r then n := n + 1; end;
  if slice.access.valid & slice.access.vertex = r then n := n + 1; end;
  for e : entry_t do
    if slice.entry[e].state != FREE & slice.entry[e].vertex = r then n := n + 1; end;
  end;
  for k := 0 to TRANSFORM_DEPTH - 1 do
    if k < slice.results then
      if slice.result[k].vertex = r then n := n + 1; end;
    end;
  end;
  return n;
end;

-- The result port checks data, order and that each vertex leaves once. Hits
-- leave in the order of their lookups. A hit may pass a miss, but never a
-- lookup that is still in the input queue, the sequencer or the access stage,
-- nor an older hit behind it in the transform.
procedure deliver(v : result_t);
var r : vertex_id_t;
begin
  r := v.vertex;
  assert slice.waiter[r].state = BUSY "vertex delivered twice";
  assert v.data.index = slice.waiter[r].index "vertex of another index delivered";
  assert v.data.generation = generation "vertex of another generation delivered";
  if v.hit then
    for j : vertex_id_t do
      if slice.waiter[r].ahead[j] then
        assert !(slice.input.kind = LEAF & slice.input.vertex = j)
             & !(slice.replayed.valid & slice.replayed.vertex = j)
             & !(slice.access.valid & slice.access.vertex = j)
          "hit delivered ahead of an older lookup";
        for k := 0 to TRANSFORM_DEPTH - 1 do
          if k > 0 & k < slice.results then
            assert !(slice.result[k].vertex = j & slice.result[k].hit)
              "hit delivered ahead of an older hit";
          end;
        end;
      end;
    end;
  end;
  clear_waiter(slice.waiter[r]);
  for j : vertex_id_t do
    if slice.waiter[j].state = BUSY then
      slice.waiter[j].ahead[r] := false;
    end;
  end;
end;

procedure push_result(r : vertex_id_t; hit : boolean; d : vertex_t);
begin
  assert slice.results < TRANSFORM_DEPTH "transform overrun";
  slice.result[slice.results].vertex := r;
  slice.result[slice.results].hit := hit;
  slice.result[slice.results].data := d;
  slice.results := slice.results + 1;
end;

-- ONE CYCLE OF THE SLICE
procedure slice_cycle(result_ready : boolean; handshake : boolean; fill : fill_t);
var
  now : slice_record_t;
  matched : boolean;
  write : boolean;
  v : way_t;
  hit : boolean;
  hit_way : way_t;
  data : vertex_t;
  leaves : boolean;
  hit_leaves : boolean;
  filled_pushed : boolean;
  placed : boolean;
  free_now : 0 .. ENTRIES;
  filled_now : boolean;
  replay : boolean;
  source : replayed_t;
  would_hit : boolean;
  ready : boolean;
  issue : boolean;
  next_port : boolean;
begin
  now := slice;

  -- fill match on the registered fill
  matched := false;
  if fill.valid then
    for e : entry_t do
      if waiting(now.entry[e]) & now.entry[e].index = fill.data.index then
        matched := true;
      end;
      if now.entry[e].state = FILLED & now.entry[e].index = fill.data.index then
        assert now.entry[e].data = fill.data "filled entry sees a fill with other data";
      end;
    end;
  end;
  write := fill.valid & matched;
  v := now.victim;

  -- result port
  if result_ready & now.results > 0 then
    deliver(now.result[0]);
    for k := 0 to TRANSFORM_DEPTH - 1 do
      if k > 0 & k < now.results then
        slice.result[k - 1] := now.result[k];
      end;
    end;
    slice.results := now.results - 1;
    undefine slice.result[slice.results];
  end;

  -- access stage
  leaves := false;
  hit_leaves := false;
  hit := false;
  replay := false;
  if now.access.valid then
    if ACCESS_HOLDS_VERTEX & now.access.held then
      hit := true;
      hit_way := now.access.hit_way;
      data := now.access.data;
    else
      for w : way_t do
        if now.valid[w] then
          assert !isundefined(now.read[w].tag)
            "access stage compares a tag that the macro no longer outputs";
          if now.read[w].tag = now.access.index & !hit then
            hit := true;
            hit_way := w;
            data := now.read[w].data;
          elsif now.read[w].tag = now.access.index then
            assert !CHECK_ONE_WAY "index valid in both ways";
          end;
        end;
      end;
    end;

    if hit then
      if now.results < TRANSFORM_DEPTH then
        push_result(now.access.vertex, true, data);
        leaves := true;
        hit_leaves := true;
      elsif ACCESS_HOLDS_VERTEX then
        slice.access.held := true;
        slice.access.hit_way := hit_way;
        slice.access.data := data;
      end;
    else
      placed := false;
      for e : entry_t do
        if !placed & now.entry[e].state = FREE then
          slice.entry[e].index := now.access.index;
          slice.entry[e].vertex := now.access.vertex;
          if MISS_SEES_FILL & fill.valid & fill.data.index = now.access.index then
            slice.entry[e].state := FILLED;
            slice.entry[e].data := fill.data;
          else
            slice.entry[e].state := UNSENT;
          end;
          placed := true;
        end;
      end;
      if !placed then
        assert REPLAY_WHEN_FULL "miss with no free entry";
        replay := true;
      end;
      leaves := true;
    end;
  end;

  -- filled entries enter the transform when the access stage does not
  filled_pushed := false;
  if !hit_leaves & now.results < TRANSFORM_DEPTH then
    for e : entry_t do
      if !filled_pushed & now.entry[e].state = FILLED then
        push_result(now.entry[e].vertex, false, now.entry[e].data);
        clear_entry(slice.entry[e]);
        filled_pushed := true;
      end;
    end;
  end;

  -- fill into waiting entries, dropping unsent requests
  if fill.valid then
    for e : entry_t do
      if waiting(now.entry[e]) & now.entry[e].index = fill.data.index then
        slice.entry[e].state := FILLED;
        slice.entry[e].data := fill.data;
      end;
    end;
  end;

  -- miss port handshake
  if handshake & now.port.linked then
    if slice.entry[now.port.entry].state = OFFERED then
      slice.entry[now.port.entry].state := SENT;
    end;
  end;

  -- sequencer and address stage
  -- A filled entry waiting for the transform goes ahead of every lookup.
  free_now := 0;
  filled_now := false;
  for e : entry_t do
    if now.entry[e].state = FREE then free_now := free_now + 1; end;
    if now.entry[e].state = FILLED then filled_now := true; end;
  end;

  undefine source;
  source.valid := false;
  if now.replayed.valid then
    source := now.replayed;
  elsif now.input.kind = LEAF then
    source.valid := true;
    source.vertex := now.input.vertex;
    source.index := now.input.index;
  end;

  ready := source.valid & !write & !filled_now & (!now.access.valid | leaves);
  if REPLAY_WHEN_FULL then
    issue := ready & (now.replay_wait -> free_now >= 1);
  else
    issue := ready & (now.access.valid -> free_now >= 2) & free_now >= 1;
  end;

  -- issue held back by the miss queue
  -- A replay cancels the lookup issued in its cycle, and a replayed vertex
  -- that waits for an entry holds back the lookups behind it, to keep order.
  -- The check is made on the issue decision for the vertex at the head, so
  -- neither of these counts. A replayed vertex never hits while it waits,
  -- since its index is written only with a filled entry, which goes first.
  would_hit := false;
  if source.valid then
    would_hit := exists w : way_t do now.valid[w] & now.word[w].tag = source.index end;
  end;
  assert !(ready & would_hit & !issue)
    "lookup that would hit held back for room in the miss queue";

  if issue & !replay then
    slice.access.valid := true;
    slice.access.vertex := source.vertex;
    slice.access.index := source.index;
    slice.access.held := false;
    undefine slice.access.hit_way;
    undefine slice.access.data;
    slice.read := now.word;
    if now.replayed.valid then
      undefine slice.replayed;
      slice.replayed.valid := false;
    else
      undefine slice.input;
      slice.input.kind := NONE;
    end;
  elsif leaves then
    undefine slice.access;
    slice.access.valid := false;
    undefine slice.read;
  end;

  -- replay, which wins over issue for the wait flag
  if replay then
    assert !now.replayed.valid "replay while a replayed vertex waits";
    slice.replayed.valid := true;
    slice.replayed.vertex := now.access.vertex;
    slice.replayed.index := now.access.index;
    slice.replay_wait := true;
  elsif issue then
    slice.replay_wait := false;
  end;

  -- fill write, which has the macro port this cycle
  if write then
    assert !CHECK_ONE_WAY | !(now.valid[other(v)] & now.word[other(v)].tag = fill.data.index)
      "fill written while its index is valid in the other way";
    slice.valid[v] := true;
    slice.word[v].tag := fill.data.index;
    slice.word[v].data := fill.data;
    undefine slice.read[v];
    slice.victim := other(v);
  elsif hit_leaves then
    slice.victim := other(hit_way);
  end;

  -- invalidate at the head of the input queue
  if now.input.kind = INVALIDATE then
    for w : way_t do
      slice.valid[w] := false;
      undefine slice.word[w];
      undefine slice.read[w];
    end;
    undefine slice.input;
    slice.input.kind := NONE;
  end;

  -- miss port register holds its request until the handshake or a fill
  next_port := now.port.valid & !handshake;
  if next_port & now.port.linked & slice.entry[now.port.entry].state = FILLED then
    if PORT_DROPS_FILLED then
      next_port := false;
    else
      slice.port.linked := false;
      undefine slice.port.entry;
    end;
  end;
  if !next_port then
    undefine slice.port;
    slice.port.valid := false;
    for e : entry_t do
      if !slice.port.valid & slice.entry[e].state = UNSENT then
        slice.port.valid := true;
        slice.port.index := slice.entry[e].index;
        slice.port.linked := true;
        slice.port.entry := e;
        slice.entry[e].state := OFFERED;
      end;
    end;
  end;
end;

-- ONE CYCLE OF THE NEIGHBOUR
procedure neighbour_cycle(handshake : boolean; fill : fill_t);
begin
  if handshake then
    neighbour.state := SENT_MISS;
  end;
  if neighbour.state != QUIET & fill.valid & fill.data.index = neighbour.index then
    assert fill.data.generation = generation "neighbour takes a vertex of another generation";
    undefine neighbour;
    neighbour.state := QUIET;
  end;
end;

startstate "reset"
begin
  clear_unit();
end;

-- INPUT QUEUES
ruleset r : vertex_id_t; i : index_t do
rule "dispatch"
  slice.input.kind = NONE & slice.waiter[r].state = IDLE
==>
begin
  slice.input.kind := LEAF;
  slice.input.vertex := r;
  slice.input.index := i;
  slice.waiter[r].state := BUSY;
  slice.waiter[r].index := i;
  for j : vertex_id_t do
    slice.waiter[r].ahead[j] := slice.waiter[j].state = BUSY & j != r;
  end;
end;
end;

ruleset i : index_t do
rule "neighbour miss"
  neighbour.state = QUIET
==>
begin
  neighbour.state := UNSENT_MISS;
  neighbour.index := i;
end;
end;

-- CLOCK
ruleset result_ready : boolean; memory_return : 0 .. MERGE; configure : boolean do
rule "cycle"
  (result_ready -> slice.results > 0)
  & (memory_return < MERGE -> memory[memory_return].valid)
  & (configure -> unit_idle())
==>
var
  handshake : array [port_id_t] of boolean;
  request : array [port_id_t] of index_t;
  presented : array [port_id_t] of boolean;
  fill : fill_t;
  leaving : fill_t;
  found : boolean;
  outstanding : boolean;
  placed : boolean;
  grant : 0 .. 2;
  free_next : 0 .. MERGE;
begin
  fill := broadcast;
  leaving := top_fill;

  -- requests seen by the top this cycle
  presented[0] := slice.port.valid;
  presented[1] := neighbour.state = UNSENT_MISS;
  for p : port_id_t do
    handshake[p] := presented[p] & miss_ready[p];
  end;
  if handshake[0] then request[0] := slice.port.index; end;
  if handshake[1] then request[1] := neighbour.index; end;

  slice_cycle(result_ready, handshake[0], fill);
  neighbour_cycle(handshake[1], fill);

  -- merge table
  for p : port_id_t do
    if handshake[p] then
      outstanding := exists m : merge_t do merge[m].valid & merge[m].index = request[p] end;
      if !outstanding then
        assert !CHECK_ONE_REQUEST
             | (exists e : entry_t do
                  waiting(slice.entry[e]) & slice.entry[e].index = request[p]
                end
                | (neighbour.state != QUIET & neighbour.index = request[p]))
          "memory asked for a vertex that no entry waits for";
        placed := false;
        for m : merge_t do
          if !placed & !merge[m].valid then
            merge[m].valid := true;
            merge[m].index := request[p];
            assert !memory[m].valid "memory slot busy";
            memory[m].valid := true;
            memory[m].request.index := request[p];
            memory[m].request.generation := generation;
            placed := true;
          end;
        end;
        assert placed "request accepted with a full merge table";
      end;
    end;
  end;

  -- fill leaves the top, then reaches the slices
  if MERGE_HELD_TO_SLICES & fill.valid then
    found := false;
    for m : merge_t do
      if merge[m].valid & merge[m].index = fill.data.index then
        found := true;
        undefine merge[m];
        merge[m].valid := false;
      end;
    end;
    assert found "fill reaches the slices with no merge-table entry";
  end;
  undefine broadcast;
  broadcast.valid := false;
  if leaving.valid then
    found := false;
    for m : merge_t do
      if merge[m].valid & merge[m].index = leaving.data.index then
        found := true;
        if !MERGE_HELD_TO_SLICES then
          undefine merge[m];
          merge[m].valid := false;
        end;
      end;
    end;
    assert found "fill with no merge-table entry";
    broadcast := leaving;
  end;

  -- memory returns at most one fill per request, in any order
  undefine top_fill;
  top_fill.valid := false;
  if memory_return < MERGE then
    top_fill.valid := true;
    top_fill.data := memory[memory_return].request;
    undefine memory[memory_return];
    memory[memory_return].valid := false;
  end;

  -- round-robin grant for the next cycle, from the top's own flops
  -- miss_ready follows the fill level of the table alone. A ready that also
  -- looked at the presented index would be stale after a handshake, when the
  -- port moves on to its next entry.
  grant := 2;
  for p : port_id_t do
    if grant = 2 & p != granted & presented[p] then grant := p; end;
  end;
  if grant = 2 & presented[granted] then grant := granted; end;
  free_next := 0;
  for m : merge_t do
    if !merge[m].valid then free_next := free_next + 1; end;
  end;
  for p : port_id_t do
    miss_ready[p] := grant = p & free_next > 0;
  end;
  if grant < 2 & free_next > 0 then granted := grant; end;

  -- configuration
  if configure then
    generation := 1 - generation;
    slice.input.kind := INVALIDATE;
  end;
end;
end;

-- INVARIANTS
invariant "cache holds only the current generation"
  slice.input.kind = INVALIDATE
  | forall w : way_t do
      slice.valid[w]
      -> (slice.word[w].data.generation = generation
          & slice.word[w].data.index = slice.word[w].tag)
    end;

invariant "every vertex in flight is held exactly once"
  forall r : vertex_id_t do
    (slice.waiter[r].state = BUSY -> copies(r) = 1)
    & (slice.waiter[r].state = IDLE -> copies(r) = 0)
  end;

invariant "wait flag set exactly while a replayed vertex waits"
  slice.replay_wait = slice.replayed.valid;

invariant "offered request matches its entry"
  (slice.port.valid & slice.port.linked)
  -> (slice.entry[slice.port.entry].state = OFFERED
      & slice.entry[slice.port.entry].index = slice.port.index);

invariant "fill in the top has its merge entry"
  top_fill.valid
  -> exists m : merge_t do merge[m].valid & merge[m].index = top_fill.data.index end;

invariant "merge entries hold distinct indices"
  forall m : merge_t do
    forall k : merge_t do
      (m != k & merge[m].valid & merge[k].valid) -> merge[m].index != merge[k].index
    end
  end;

-- LIVENESS
liveness "every waiting vertex is delivered"
  neighbour.state = QUIET
  & forall r : vertex_id_t do slice.waiter[r].state = IDLE end;

-- NOT MODELLED
-- The other slices are one neighbour with one vertex that always misses, so
-- their caches, hits and result ports are left to the message model. The
-- slice has three vertices in flight, and the ray data copied into an entry
-- is not modelled. Each leaf is one vertex, so a replay sets the sequencer
-- back to the vertex itself rather than to its place in a leaf, and the ray
-- write that waits for a lookup of its slot is left out with the ray table.
-- The transform and the result buffer are one queue of TRANSFORM_DEPTH
-- vertices with a ready that can stay low for any time. A fill reaches the
-- slices one cycle after it leaves the top (two in the unit), and an
-- invalidate one cycle after the configuration is applied. The ingress,
-- setup, parking buffer, ray table and credits are left out, and memory takes
-- every request at once. Reset is left to the message model, because it
-- returns every register here to its start state.
