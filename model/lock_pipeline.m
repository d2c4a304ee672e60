-- ----------------------------------------------------------------------------
-- lock_pipeline.m : lock table and shared walker, cycle by cycle
-- ----------------------------------------------------------------------------

-- One rule is one clk_core cycle. Every slice owns one child of each L5 node
-- (child index = slice number), and all L5 nodes map to one 2-way node-cache
-- set. PATTERNS must be CHOICES to the power SLICES.

const
  SLICES      : 2;
  NODES       : 3;
  READ_NODES  : 1;
  ENTRIES     : 3;
  COUNT_CAP   : 2;
  GRANT_BOUND : 4;
  STALL_LIMIT : 4;
  CHOICES     : NODES + READ_NODES + 1;
  PATTERNS    : CHOICES*CHOICES;

type
  Slice     : 0..SLICES-1;
  Node      : 0..NODES-1;
  Slot      : 0..ENTRIES-1;
  Fill      : 0..ENTRIES;
  Count     : 0..COUNT_CAP;
  Pending   : 0..ENTRIES*COUNT_CAP;
  Way       : 0..1;
  Age       : 0..GRANT_BOUND;
  Stall     : 0..STALL_LIMIT;

  -- 0 none, 1..NODES INCREMENT of node c-1, then READ of node c-1-NODES
  Choice    : 0..CHOICES-1;
  Pattern   : 0..PATTERNS-1;

  Kind      : enum { INCREMENT, READ };
  Decision  : enum { WAIT, MERGE, ALLOCATE };
  WalkState : enum { IDLE, COUNTS, WRITE_BACK, FETCH, APPLY };

  Entry : record
    valid  : boolean;
    kind   : Kind;
    open   : boolean;
    node   : Node;
    count  : array [Slice] of Count;
    reader : Slice;
  end;

  Request : record
    valid : boolean;
    kind  : Kind;
    node  : Node;
    taken : boolean;
    age   : Age;
    clean : boolean;
  end;

  CacheWay : record
    valid : boolean;
    node  : Node;
    dirty : boolean;
  end;

var
  -- slice output registers and the two grant registers
  request     : array [Slice] of Request;
  grant_out   : array [Slice] of boolean;
  grant_seen  : array [Slice] of boolean;

  -- lock table, entry 0 is the head
  table       : array [Slot] of Entry;
  table_fill  : Fill;
  last_grant  : Slice;

  -- shared walker and the node-cache set
  walk        : WalkState;
  walk_node   : Node;
  walk_kind   : Kind;
  walk_count  : array [Slice] of Count;
  walk_reader : Slice;
  walk_way    : Way;
  cache       : array [Way] of CacheWay;
  lru         : Way;
  stall       : Stall;

  -- increments taken and not yet completed
  outstanding : array [Node] of array [Slice] of Pending;

-- ============================================================================
-- Helpers
-- ============================================================================

function decide(s : Slice) : Decision;
begin
  if request[s].kind = INCREMENT then
    for i : Slot do
      if table[i].valid & table[i].open & table[i].node = request[s].node then
        if table[i].count[s] < COUNT_CAP then
          return MERGE;
        else
          return WAIT;
        endif;
      endif;
    endfor;
    if table_fill < ENTRIES then
      return ALLOCATE;
    endif;
    return WAIT;
  else
    for i : Slot do
      if table[i].valid & table[i].node = request[s].node then
        return WAIT;
      endif;
    endfor;
    if table_fill < ENTRIES then
      return ALLOCATE;
    endif;
    return WAIT;
  endif;
end;

function masked(s : Slice) : boolean;
begin
  return grant_out[s] | grant_seen[s];
end;

function takeable(s : Slice) : boolean;
begin
  return request[s].valid & !masked(s) & decide(s) != WAIT;
end;

function open_slot(n : Node) : Slot;
begin
  for i : Slot do
    if table[i].valid & table[i].open & table[i].node = n then
      return i;
    endif;
  endfor;
  error "no open entry";
end;

function cached(n : Node) : boolean;
begin
  return exists w : Way do cache[w].valid & cache[w].node = n endexists;
end;

function cache_way(n : Node) : Way;
begin
  for w : Way do
    if cache[w].valid & cache[w].node = n then
      return w;
    endif;
  endfor;
  error "node not cached";
end;

-- only the node of the walk in progress is pinned
function pinned(w : Way) : boolean;
begin
  return cache[w].valid & walk != IDLE & cache[w].node = walk_node;
end;

-- the choices of all slices in one cycle, one base-CHOICES digit each
function choice_of(pattern : Pattern; s : Slice) : Choice;
var rest : Pattern;
begin
  rest := pattern;
  for k : Slice do
    if k < s then
      rest := rest / CHOICES;
    endif;
  endfor;
  return rest % CHOICES;
end;

procedure clear_entry(i : Slot);
begin
  table[i].valid := false;
  undefine table[i].kind;
  undefine table[i].open;
  undefine table[i].node;
  undefine table[i].count;
  undefine table[i].reader;
end;

procedure clear_request(s : Slice);
begin
  request[s].valid := false;
  undefine request[s].kind;
  undefine request[s].node;
  undefine request[s].taken;
  undefine request[s].age;
  undefine request[s].clean;
end;

procedure load_request(s : Slice; c : Choice);
begin
  clear_request(s);
  if c != 0 then
    request[s].valid := true;
    if c <= NODES then
      request[s].kind := INCREMENT;
      request[s].node := c - 1;
    else
      request[s].kind := READ;
      request[s].node := c - 1 - NODES;
    endif;
    request[s].taken := false;
    request[s].age := 0;
    request[s].clean := true;
  endif;
end;

procedure clear_walk();
begin
  walk := IDLE;
  undefine walk_node;
  undefine walk_kind;
  undefine walk_count;
  undefine walk_reader;
  undefine walk_way;
end;

function pending(n : Node; s : Slice) : Pending;
var sum : Pending;
begin
  sum := 0;
  for i : Slot do
    if table[i].valid & table[i].kind = INCREMENT & table[i].node = n then
      sum := sum + table[i].count[s];
    endif;
  endfor;
  return sum;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for s : Slice do
    clear_request(s);
    grant_out[s] := false;
    grant_seen[s] := false;
  endfor;
  for i : Slot do
    clear_entry(i);
  endfor;
  table_fill := 0;
  last_grant := SLICES - 1;

  clear_walk();
  for w : Way do
    cache[w].valid := false;
    undefine cache[w].node;
    undefine cache[w].dirty;
  endfor;
  lru := 0;
  stall := 0;

  for n : Node do
    for s : Slice do
      outstanding[n][s] := 0;
    endfor;
  endfor;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- A slice loads a new request when its register is empty or at the end of
-- the cycle in which it sees its grant, and holds it otherwise.
ruleset pattern : Pattern do
rule "cycle"
  forall s : Slice do choice_of(pattern, s) = 0 | !request[s].valid | grant_seen[s] endforall
==>
var
  choice      : array [Slice] of Choice;
  can_take    : array [Slice] of boolean;
  eligible    : array [Slice] of boolean;
  chosen      : boolean;
  picked      : boolean;
  pick        : Slice;
  candidate   : Slice;
  decision    : Decision;
  slot        : Slot;
  close       : boolean;
  free        : boolean;
  head        : Entry;
  next_walk   : WalkState;
begin
  for s : Slice do
    choice[s] := choice_of(pattern, s);
  endfor;

  -- compare every slice against the table as of the end of the last cycle
  for s : Slice do
    can_take[s] := takeable(s);
    eligible[s] := request[s].valid & !masked(s);
  endfor;

  -- round-robin among unmasked requests, in parallel with the compare; the
  -- pointer moves past the chosen slice even when its request must wait
  chosen := false;
  undefine pick;
  for k : 1..SLICES do
    candidate := (last_grant + k) % SLICES;
    if !chosen & eligible[candidate] then
      chosen := true;
      pick := candidate;
    endif;
  endfor;
  picked := chosen & can_take[pick];
  if chosen then
    last_grant := pick;
  endif;
  if picked then
    decision := decide(pick);
  else
    undefine decision;
  endif;

  -- walker: close and free go through their own ports in this cycle
  close := false;
  free := false;
  head := table[0];
  next_walk := walk;
  switch walk
  case IDLE:
    if table_fill > 0 then
      close := true;
      next_walk := COUNTS;
    endif;
  case COUNTS:
    -- final counts, one cycle after the close
    walk_node := head.node;
    walk_kind := head.kind;
    walk_count := head.count;
    if head.kind = READ then
      walk_reader := head.reader;
    endif;
    if cached(head.node) then
      walk_way := cache_way(head.node);
      next_walk := APPLY;
    elsif !pinned(lru) then
      walk_way := lru;
      if cache[lru].valid & cache[lru].dirty then
        next_walk := WRITE_BACK;
      else
        next_walk := FETCH;
      endif;
    elsif !pinned(1 - lru) then
      walk_way := 1 - lru;
      if cache[1 - lru].valid & cache[1 - lru].dirty then
        next_walk := WRITE_BACK;
      else
        next_walk := FETCH;
      endif;
    endif;
  case WRITE_BACK:
    cache[walk_way].valid := false;
    undefine cache[walk_way].node;
    undefine cache[walk_way].dirty;
    next_walk := FETCH;
  case FETCH:
    cache[walk_way].valid := true;
    cache[walk_way].node := walk_node;
    cache[walk_way].dirty := false;
    next_walk := APPLY;
  case APPLY:
    -- add the counts, free the head and send the completions
    assert head.valid & head.node = walk_node "walker lost its entry";
    if walk_kind = INCREMENT then
      cache[walk_way].dirty := true;
      for s : Slice do
        assert walk_count[s] <= outstanding[walk_node][s] "completion counts an increment twice";
        outstanding[walk_node][s] := outstanding[walk_node][s] - walk_count[s];
      endfor;
    endif;
    lru := 1 - walk_way;
    free := true;
    next_walk := IDLE;
  endswitch;

  if walk != IDLE & next_walk = walk then
    assert stall < STALL_LIMIT "walker makes no progress";
    stall := stall + 1;
  else
    stall := 0;
  endif;

  -- table update: merge or allocate, then close and free
  if picked then
    assert !request[pick].taken "request taken twice";
    if decision = MERGE then
      slot := open_slot(request[pick].node);
      table[slot].count[pick] := table[slot].count[pick] + 1;
    else
      slot := table_fill;
      table[slot].valid := true;
      table[slot].kind := request[pick].kind;
      table[slot].node := request[pick].node;
      for s : Slice do
        table[slot].count[s] := 0;
      endfor;
      if request[pick].kind = INCREMENT then
        table[slot].open := true;
        table[slot].count[pick] := 1;
      else
        table[slot].open := false;
        table[slot].reader := pick;
      endif;
      table_fill := table_fill + 1;
    endif;
    if request[pick].kind = INCREMENT then
      outstanding[request[pick].node][pick] := outstanding[request[pick].node][pick] + 1;
    endif;
  endif;

  if close then
    table[0].open := false;
  endif;

  if free then
    for i : Slot do
      if i + 1 < table_fill then
        table[i] := table[i + 1];
      endif;
    endfor;
    clear_entry(table_fill - 1);
    table_fill := table_fill - 1;
  endif;

  if next_walk = IDLE then
    clear_walk();
  else
    walk := next_walk;
  endif;

  -- grant bound: a request takeable in every cycle so far is taken within
  -- GRANT_BOUND cycles of its first visibility, so its grant is at the port
  -- no later than GRANT_BOUND cycles after it
  for s : Slice do
    if request[s].valid & !request[s].taken then
      request[s].clean := request[s].clean & can_take[s];
      if picked & pick = s then
        request[s].taken := true;
        undefine request[s].age;
        undefine request[s].clean;
      else
        assert !(request[s].clean & request[s].age = GRANT_BOUND - 1) "grant bound exceeded";
        if request[s].clean then
          request[s].age := request[s].age + 1;
        else
          undefine request[s].age;
        endif;
      endif;
    endif;
  endfor;

  -- grant registers, and the slice's update of its output register
  for s : Slice do
    if grant_seen[s] then
      assert request[s].valid & request[s].taken "grant without a taken request";
      load_request(s, choice[s]);
    elsif !request[s].valid then
      load_request(s, choice[s]);
    endif;
    grant_seen[s] := grant_out[s];
    grant_out[s] := picked & pick = s;
  endfor;
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one open entry per node"
  forall i : Slot do
    forall j : Slot do
      (table[i].valid & table[i].open & table[j].valid & table[j].open
       & table[i].node = table[j].node) -> i = j
    endforall
  endforall;

invariant "table fill matches valid entries"
  forall i : Slot do table[i].valid = (i < table_fill) endforall;

invariant "no lost or double-counted increment"
  forall n : Node do
    forall s : Slice do
      outstanding[n][s] = pending(n, s)
    endforall
  endforall;

cover "merge in the closing cycle"
  walk = COUNTS & exists s : Slice do grant_out[s] endexists;

cover "INCREMENT waits at the count cap"
  exists s : Slice do
    request[s].valid & !request[s].taken & !masked(s) & request[s].kind = INCREMENT
    & decide(s) = WAIT & table_fill < ENTRIES
  endexists;

cover "request waits on a full table"
  exists s : Slice do
    request[s].valid & !request[s].taken & !masked(s) & table_fill = ENTRIES
  endexists;

cover "every slice requests"
  forall s : Slice do request[s].valid & !request[s].taken endforall;

-- The next two arise only in the configuration with enough nodes or slices.
cover "three pending nodes, two cached"
  ENTRIES < 3
  | (table_fill = 3 & table[0].node != table[1].node & table[1].node != table[2].node
     & table[0].node != table[2].node & cache[0].valid & cache[1].valid);

cover "conflict-free request in the last cycle of the bound"
  SLICES < GRANT_BOUND
  | exists s : Slice do
      request[s].valid & !request[s].taken & request[s].clean
      & request[s].age = GRANT_BOUND - 1 & takeable(s)
    endexists;
