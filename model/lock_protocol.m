-- ----------------------------------------------------------------------------
-- lock_protocol.m : lock protocol messages between slices and the top
-- ----------------------------------------------------------------------------

-- One L5 node with four children. Child c belongs to slice c mod SLICES, so
-- every slice owns two children of the node, as on the chip.

const
  SLICES    : 2;
  CHILDREN  : 4;
  ENTRIES   : 2;
  COUNT_CAP : 15;
  MAX_WRITE : 2;
  MAX_FETCH : 2;

type
  Slice      : 0..SLICES-1;
  Child      : 0..CHILDREN-1;
  Slot       : 0..ENTRIES-1;
  Fill       : 0..ENTRIES;
  Counter    : 0..MAX_WRITE;
  Fetches    : 0..MAX_FETCH;
  Count      : 0..COUNT_CAP;
  DoneSlot   : 0..1;
  DoneFill   : 0..2;

  Kind       : enum { INCREMENT, READ };
  RegState   : enum { EMPTY, WAITING, TAKEN };
  NodeState  : enum { INVALID, CLEAN, EVICT_LOCK, EVICT_WRITE, FETCH };
  WalkState  : enum { IDLE, CLOSED, LATCHED, SENDING };

  Entry : record
    valid   : boolean;
    kind    : Kind;
    open    : boolean;
    holders : array [Slice] of boolean;
    count   : array [Child] of Count;
    reader  : Child;
  end;

  Done : record
    child   : Child;
    counter : Counter;
    count   : Count;
  end;

  Node : record
    state      : NodeState;
    queued     : boolean;
    counter    : Counter;
    have_read  : boolean;
    read_value : Counter;
    data       : Counter;
  end;

  SliceState : record
    reg_state : RegState;
    reg_kind  : Kind;
    reg_child : Child;
    grant     : boolean;
    done      : array [DoneSlot] of Done;
    done_fill : DoneFill;
  end;

var
  -- lock table, entry 0 is the oldest
  table       : array [Slot] of Entry;
  table_fill  : Fill;

  -- shared walker and the L5 node's counters
  walk        : WalkState;
  latch_kind  : Kind;
  latch_count : array [Child] of Count;
  latch_child : Child;
  to_send     : array [Child] of boolean;
  l5_counter  : array [Child] of Counter;

  -- slices, their L4 nodes, and DRAM (counter each L4 node was last written under)
  slices      : array [Slice] of SliceState;
  nodes       : array [Child] of Node;
  dram        : array [Child] of Counter;

  -- increments taken by the table, and fetches started, per child
  granted     : array [Child] of Counter;
  writes      : array [Child] of Counter;
  fetches     : array [Child] of Fetches;

-- ============================================================================
-- Helpers
-- ============================================================================

function owner(c : Child) : Slice;
begin
  return c % SLICES;
end;

-- the first child of each slice gets the full budget, the second one of each
function write_limit(c : Child) : Counter;
begin
  return (c < SLICES ? MAX_WRITE : 1);
end;

function fetch_limit(c : Child) : Fetches;
begin
  return (c < SLICES ? MAX_FETCH : 1);
end;

function open_slot_exists() : boolean;
begin
  return exists i : Slot do table[i].valid & table[i].open endexists;
end;

function open_slot() : Slot;
begin
  for i : Slot do
    if table[i].valid & table[i].open then
      return i;
    endif;
  endfor;
  error "no open entry";
end;

function walking(s : Slice) : boolean;
begin
  return exists c : Child do owner(c) = s & nodes[c].state = FETCH endexists;
end;

procedure clear_entry(i : Slot);
begin
  table[i].valid := false;
  undefine table[i].kind;
  undefine table[i].open;
  undefine table[i].holders;
  undefine table[i].count;
  undefine table[i].reader;
end;

procedure clear_node(c : Child);
begin
  nodes[c].state := INVALID;
  nodes[c].queued := false;
  undefine nodes[c].counter;
  nodes[c].have_read := false;
  undefine nodes[c].read_value;
  undefine nodes[c].data;
end;

procedure send_done(s : Slice; c : Child; counter : Counter; count : Count);
begin
  assert slices[s].done_fill < 2 "completion queue overflow";
  slices[s].done[slices[s].done_fill].child := c;
  slices[s].done[slices[s].done_fill].counter := counter;
  slices[s].done[slices[s].done_fill].count := count;
  slices[s].done_fill := slices[s].done_fill + 1;
end;

procedure pop_done(s : Slice);
begin
  if slices[s].done_fill = 2 then
    slices[s].done[0] := slices[s].done[1];
  endif;
  undefine slices[s].done[slices[s].done_fill - 1];
  slices[s].done_fill := slices[s].done_fill - 1;
end;

function pending(c : Child) : 0..ENTRIES*COUNT_CAP;
var sum : 0..ENTRIES*COUNT_CAP;
begin
  sum := 0;
  for i : Slot do
    if table[i].valid & table[i].kind = INCREMENT then
      sum := sum + table[i].count[c];
    endif;
  endfor;
  return sum;
end;

function quiescent() : boolean;
begin
  return table_fill = 0
       & walk = IDLE
       & (forall s : Slice do
            slices[s].reg_state = EMPTY & !slices[s].grant & slices[s].done_fill = 0
          endforall)
       & (forall c : Child do
            (nodes[c].state = INVALID | nodes[c].state = CLEAN)
            & !nodes[c].queued
          endforall);
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for i : Slot do
    clear_entry(i);
  endfor;
  table_fill := 0;

  walk := IDLE;
  undefine latch_kind;
  undefine latch_count;
  undefine latch_child;
  for c : Child do
    to_send[c] := false;
    l5_counter[c] := 0;
    clear_node(c);
    dram[c] := 0;
    granted[c] := 0;
    writes[c] := 0;
    fetches[c] := 0;
  endfor;

  for s : Slice do
    slices[s].reg_state := EMPTY;
    undefine slices[s].reg_kind;
    undefine slices[s].reg_child;
    slices[s].grant := false;
    undefine slices[s].done;
    slices[s].done_fill := 0;
  endfor;
end;

-- ============================================================================
-- Slice: its L4 nodes
-- ============================================================================

ruleset c : Child do

  -- a host UPDATE below the node followed by its eviction, bounded to keep
  -- counters finite; the victim waits in the write-back buffer for its
  -- INCREMENT completion
  rule "evict dirty"
    nodes[c].state = CLEAN & writes[c] < write_limit(c)
  ==>
  begin
    writes[c] := writes[c] + 1;
    nodes[c].state := EVICT_LOCK;
    undefine nodes[c].counter;
    nodes[c].queued := true;
  end;

  rule "evict clean"
    nodes[c].state = CLEAN
  ==>
  begin
    clear_node(c);
  end;

  -- one walk at a time, and never while the node is in the write-back
  -- buffer; DRAM keeps the order of one address, so the read is taken at once
  rule "fetch"
    nodes[c].state = INVALID & !walking(owner(c)) & fetches[c] < fetch_limit(c)
  ==>
  begin
    fetches[c] := fetches[c] + 1;
    nodes[c].state := FETCH;
    nodes[c].queued := true;
    nodes[c].data := dram[c];
  end;

  rule "verify"
    nodes[c].state = FETCH & nodes[c].have_read
  ==>
  var value : Counter;
  begin
    value := nodes[c].read_value;
    if value = 0 then
      assert dram[c] = 0 "zero parent counter over a written node";
    else
      assert nodes[c].data = value "fetched node fails its MAC check";
    endif;
    clear_node(c);
    nodes[c].state := CLEAN;
    nodes[c].counter := value;
  end;

  -- write the node under the completed counter, then drop it from the buffer
  rule "write response"
    nodes[c].state = EVICT_WRITE
  ==>
  var value : Counter;
  begin
    value := nodes[c].counter;
    assert value > dram[c] "write-back under a used counter";
    dram[c] := value;
    clear_node(c);
  end;

endruleset;

-- ============================================================================
-- Slice: lock request register, grant and completions
-- ============================================================================

ruleset s : Slice; c : Child do

  rule "load request"
    owner(c) = s & slices[s].reg_state = EMPTY & nodes[c].queued
  ==>
  begin
    nodes[c].queued := false;
    slices[s].reg_state := WAITING;
    slices[s].reg_child := c;
    if nodes[c].state = EVICT_LOCK then
      slices[s].reg_kind := INCREMENT;
    else
      slices[s].reg_kind := READ;
    endif;
  end;

endruleset;

ruleset s : Slice do

  rule "grant"
    slices[s].grant
  ==>
  begin
    assert slices[s].reg_state = TAKEN "grant without a taken request";
    slices[s].grant := false;
    slices[s].reg_state := EMPTY;
    undefine slices[s].reg_kind;
    undefine slices[s].reg_child;
  end;

  rule "completion"
    slices[s].done_fill > 0
  ==>
  var d : Done;
  begin
    d := slices[s].done[0];
    pop_done(s);
    assert owner(d.child) = s "completion for another slice's child";

    if nodes[d.child].state = EVICT_LOCK & d.count > 0 then
      assert d.count = 1 "completion counts an increment twice";
      assert d.counter = l5_counter[d.child] "completion counter is stale";
      nodes[d.child].state := EVICT_WRITE;
      nodes[d.child].counter := d.counter;
    elsif nodes[d.child].state = FETCH & d.count = 0 & !nodes[d.child].have_read then
      assert d.counter = l5_counter[d.child] "READ returned a stale counter";
      assert d.counter = granted[d.child] "READ passed a taken increment";
      nodes[d.child].have_read := true;
      nodes[d.child].read_value := d.counter;
    else
      error "unexpected completion";
    endif;
  end;

endruleset;

-- ============================================================================
-- Lock table: take one request
-- ============================================================================

ruleset s : Slice do

  rule "table takes INCREMENT"
    slices[s].reg_state = WAITING & slices[s].reg_kind = INCREMENT
    & ( (open_slot_exists() & table[open_slot()].kind = INCREMENT
         & table[open_slot()].count[slices[s].reg_child] < COUNT_CAP)
      | (!open_slot_exists() & table_fill < ENTRIES) )
  ==>
  var c : Child;
  var i : Slot;
  begin
    c := slices[s].reg_child;
    if open_slot_exists() then
      i := open_slot();
      table[i].count[c] := table[i].count[c] + 1;
      table[i].holders[s] := true;
    else
      i := table_fill;
      table[i].valid := true;
      table[i].kind := INCREMENT;
      table[i].open := true;
      for h : Slice do
        table[i].holders[h] := (h = s);
      endfor;
      for k : Child do
        table[i].count[k] := 0;
      endfor;
      table[i].count[c] := 1;
      table_fill := table_fill + 1;
    endif;
    granted[c] := granted[c] + 1;
    slices[s].reg_state := TAKEN;
    slices[s].grant := true;
  end;

  rule "table takes READ"
    slices[s].reg_state = WAITING & slices[s].reg_kind = READ & table_fill = 0
  ==>
  begin
    table[0].valid := true;
    table[0].kind := READ;
    table[0].open := false;
    for h : Slice do
      table[0].holders[h] := (h = s);
    endfor;
    for k : Child do
      table[0].count[k] := 0;
    endfor;
    table[0].reader := slices[s].reg_child;
    table_fill := 1;
    slices[s].reg_state := TAKEN;
    slices[s].grant := true;
  end;

endruleset;

-- ============================================================================
-- Shared walker: close, read counts, add and free, completions
-- ============================================================================

rule "close"
  walk = IDLE & table_fill > 0
==>
begin
  table[0].open := false;
  walk := CLOSED;
end;

rule "read counts"
  walk = CLOSED
==>
begin
  latch_kind := table[0].kind;
  latch_count := table[0].count;
  if table[0].kind = READ then
    latch_child := table[0].reader;
  endif;
  walk := LATCHED;
end;

-- fetch and verify of the L5 node are not modelled, its counters are trusted
rule "add and free"
  walk = LATCHED
==>
begin
  for c : Child do
    l5_counter[c] := l5_counter[c] + latch_count[c];
    to_send[c] := latch_count[c] > 0;
  endfor;
  if latch_kind = READ then
    to_send[latch_child] := true;
  endif;

  for i : Slot do
    if i + 1 < table_fill then
      table[i] := table[i + 1];
    endif;
  endfor;
  clear_entry(table_fill - 1);
  table_fill := table_fill - 1;
  walk := SENDING;
end;

-- one completion at a time, lowest child first
rule "send completion"
  walk = SENDING
==>
var c : Child;
begin
  c := 0;
  while !to_send[c] do
    c := c + 1;
  endwhile;
  send_done(owner(c), c, l5_counter[c], latch_count[c]);
  to_send[c] := false;
  if forall k : Child do !to_send[k] endforall then
    walk := IDLE;
    undefine latch_kind;
    undefine latch_count;
    undefine latch_child;
  endif;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one open entry per node"
  (exists i : Slot do table[i].valid & table[i].open endexists)
  -> (forall i : Slot do
        forall j : Slot do
          (table[i].valid & table[i].open & table[j].valid & table[j].open) -> i = j
        endforall
      endforall);

invariant "table fill matches valid entries"
  forall i : Slot do table[i].valid = (i < table_fill) endforall;

invariant "no lost or double-counted increment"
  forall c : Child do granted[c] = l5_counter[c] + pending(c) endforall;

invariant "quiescent counters agree"
  quiescent()
  -> forall c : Child do
       l5_counter[c] = granted[c] & dram[c] = l5_counter[c]
     endforall;

invariant "clean node matches DRAM and L5"
  forall c : Child do
    nodes[c].state = CLEAN -> (nodes[c].counter = dram[c] & dram[c] = l5_counter[c])
  endforall;

-- Every other rule makes progress against a finite budget, so a state with no
-- enabled rule that is not quiescent is a deadlock.
rule "quiescent"
  quiescent()
==>
begin
end;

cover "entry held by both slices"
  exists i : Slot do table[i].valid & table[i].holders[0] & table[i].holders[1] endexists;

cover "entry holds both children of one slice"
  exists i : Slot do table[i].valid & table[i].count[0] > 0 & table[i].count[2] > 0 endexists;

cover "READ waits behind an entry of its node"
  exists s : Slice do
    slices[s].reg_state = WAITING & slices[s].reg_kind = READ & table_fill > 0
  endexists;

cover "two completions queued at one slice"
  exists s : Slice do slices[s].done_fill = 2 endexists;
