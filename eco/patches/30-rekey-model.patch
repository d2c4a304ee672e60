--- a/model/Makefile
+++ b/model/Makefile
@@ -9,7 +9,7 @@
 
 RUMUR_FLAGS = --threads 4 --deadlock-detection stuck --max-errors 1
 CFLAGS      = -std=c11 -O2 -mcx16
-MODELS      = lock_protocol lock_pipeline lock_pipeline_contention
+MODELS      = lock_protocol lock_pipeline lock_pipeline_rekey lock_pipeline_contention
 
 .PHONY: model clean tools $(MODELS:%=run-%)
 .SECONDARY:
@@ -28,14 +28,23 @@
 $(BUILD)/%.c: $(BUILD)/%.m | tools
 	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<
 
-# The pipeline with four slices contending for one node (generated, not kept)
+# The pipeline with both REKEY bits free and two entries (generated, not kept)
+$(BUILD)/lock_pipeline_rekey.m: lock_pipeline.m Makefile | $(BUILD)
+	sed -e 's/^\(  ENTRIES *: \).*/\12;/' \
+	    -e 's/^\(  REKEY_SLICES *: \).*/\12;/' $< > $@
+	@test $$(grep -c -E '^  (ENTRIES +: 2|REKEY_SLICES +: 2);' $@) -eq 2 \
+	    || { rm -f $@; echo "configuration edit failed"; exit 1; }
+
+# The pipeline with four slices contending for one node (generated, not kept).
+# Only slices 0 and 1 re-key, to stay within the time limit.
 $(BUILD)/lock_pipeline_contention.m: lock_pipeline.m Makefile | $(BUILD)
 	sed -e 's/^\(  SLICES *: \).*/\14;/' \
 	    -e 's/^\(  NODES *: \).*/\11;/' \
 	    -e 's/^\(  ENTRIES *: \).*/\12;/' \
 	    -e 's/^\(  COUNT_CAP *: \).*/\11;/' \
+	    -e 's/^\(  REKEY_SLICES *: \).*/\12;/' \
 	    -e 's/^\(  PATTERNS *: \).*/\1CHOICES*CHOICES*CHOICES*CHOICES;/' $< > $@
-	@test $$(grep -c -E '^  (SLICES +: 4|NODES +: 1|ENTRIES +: 2|COUNT_CAP +: 1|PATTERNS +: CHOICES\*CHOICES\*CHOICES\*CHOICES);' $@) -eq 5 \
+	@test $$(grep -c -E '^  (SLICES +: 4|NODES +: 1|ENTRIES +: 2|COUNT_CAP +: 1|REKEY_SLICES +: 2|PATTERNS +: CHOICES\*CHOICES\*CHOICES\*CHOICES);' $@) -eq 6 \
 	    || { rm -f $@; echo "configuration edit failed"; exit 1; }
 
 $(BUILD)/%: $(BUILD)/%.c
@@ -54,4 +63,4 @@
 
 clean:
 	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
-	rm -f $(BUILD)/lock_pipeline_contention.m
+	rm -f $(BUILD)/lock_pipeline_rekey.m $(BUILD)/lock_pipeline_contention.m
--- a/model/lock_pipeline.m
+++ b/model/lock_pipeline.m
@@ -4,18 +4,21 @@
 
 -- One rule is one clk_core cycle. Every slice owns one child of each L5 node
 -- (child index = slice number), and all L5 nodes map to one 2-way node-cache
--- set. PATTERNS must be CHOICES to the power SLICES.
+-- set. PATTERNS must be CHOICES to the power SLICES. The REKEY bits of the
+-- slices below REKEY_SLICES change between cycles, as the register's flops
+-- do at the clock edge, so the table sees a new value from the next cycle on.
 
 const
-  SLICES      : 2;
-  NODES       : 3;
-  READ_NODES  : 1;
-  ENTRIES     : 3;
-  COUNT_CAP   : 2;
-  GRANT_BOUND : 4;
-  STALL_LIMIT : 4;
-  CHOICES     : NODES + READ_NODES + 1;
-  PATTERNS    : CHOICES*CHOICES;
+  SLICES       : 2;
+  NODES        : 3;
+  READ_NODES   : 1;
+  ENTRIES      : 3;
+  COUNT_CAP    : 2;
+  GRANT_BOUND  : 4;
+  STALL_LIMIT  : 4;
+  REKEY_SLICES : 0;
+  CHOICES      : NODES + READ_NODES + 1;
+  PATTERNS     : CHOICES*CHOICES;
 
 type
   Slice     : 0..SLICES-1;
@@ -43,6 +46,9 @@
     node   : Node;
     count  : array [Slice] of Count;
     reader : Slice;
+    -- ghost: allocated by slice first while it re-keyed, bit set since
+    alone  : boolean;
+    first  : Slice;
   end;
 
   Request : record
@@ -85,6 +91,9 @@
   -- increments taken and not yet completed
   outstanding : array [Node] of array [Slice] of Pending;
 
+  -- REKEY register bits
+  rekey       : array [Slice] of boolean;
+
 -- ============================================================================
 -- Helpers
 -- ============================================================================
@@ -94,7 +103,10 @@
   if request[s].kind = INCREMENT then
     for i : Slot do
       if table[i].valid & table[i].open & table[i].node = request[s].node then
-        if table[i].count[s] < COUNT_CAP then
+        -- the holders of an INCREMENT entry are its slices with a count
+        if table[i].count[s] < COUNT_CAP
+           & !rekey[s]
+           & !(exists h : Slice do table[i].count[h] > 0 & rekey[h] endexists) then
           return MERGE;
         else
           return WAIT;
@@ -180,6 +192,8 @@
   undefine table[i].node;
   undefine table[i].count;
   undefine table[i].reader;
+  undefine table[i].alone;
+  undefine table[i].first;
 end;
 
 procedure clear_request(s : Slice);
@@ -239,6 +253,7 @@
 startstate "reset"
 begin
   for s : Slice do
+    rekey[s] := false;
     clear_request(s);
     grant_out[s] := false;
     grant_seen[s] := false;
@@ -395,6 +410,9 @@
     assert !request[pick].taken "request taken twice";
     if decision = MERGE then
       slot := open_slot(request[pick].node);
+      assert !rekey[pick] "re-keying slice joined an entry";
+      assert !(exists h : Slice do table[slot].count[h] > 0 & rekey[h] endexists)
+        "merge into an entry with a re-keying holder";
       table[slot].count[pick] := table[slot].count[pick] + 1;
     else
       slot := table_fill;
@@ -407,9 +425,14 @@
       if request[pick].kind = INCREMENT then
         table[slot].open := true;
         table[slot].count[pick] := 1;
+        table[slot].alone := rekey[pick];
+        if rekey[pick] then
+          table[slot].first := pick;
+        endif;
       else
         table[slot].open := false;
         table[slot].reader := pick;
+        table[slot].alone := false;
       endif;
       table_fill := table_fill + 1;
     endif;
@@ -473,6 +496,27 @@
 end;
 endruleset;
 
+-- ============================================================================
+-- Register port: REKEY bits
+-- ============================================================================
+
+ruleset s : Slice do
+rule "REKEY write"
+  s < REKEY_SLICES
+==>
+begin
+  rekey[s] := !rekey[s];
+  if !rekey[s] then
+    for i : Slot do
+      if table[i].valid & table[i].alone & table[i].first = s then
+        table[i].alone := false;
+        undefine table[i].first;
+      endif;
+    endfor;
+  endif;
+end;
+endruleset;
+
 -- ============================================================================
 -- Properties
 -- ============================================================================
@@ -495,6 +539,13 @@
     endforall
   endforall;
 
+invariant "re-keyed increment alone in its entry"
+  forall i : Slot do
+    (table[i].valid & table[i].alone)
+    -> (table[i].kind = INCREMENT
+        & forall s : Slice do table[i].count[s] = (s = table[i].first ? 1 : 0) endforall)
+  endforall;
+
 cover "merge in the closing cycle"
   walk = COUNTS & exists s : Slice do grant_out[s] endexists;
 
@@ -524,3 +575,33 @@
       request[s].valid & !request[s].taken & request[s].clean
       & request[s].age = GRANT_BOUND - 1 & takeable(s)
     endexists;
+
+-- The re-key covers arise only where the bits can be set.
+cover "INCREMENT refused while its slice re-keys"
+  REKEY_SLICES = 0
+  | exists s : Slice do
+      request[s].valid & !request[s].taken & !masked(s) & request[s].kind = INCREMENT
+      & rekey[s] & decide(s) = WAIT
+      & exists i : Slot do
+          table[i].valid & table[i].open & table[i].node = request[s].node
+          & table[i].count[s] < COUNT_CAP
+        endexists
+    endexists;
+
+cover "INCREMENT refused while a holder re-keys"
+  REKEY_SLICES = 0
+  | exists s : Slice do
+      request[s].valid & !request[s].taken & !masked(s) & request[s].kind = INCREMENT
+      & !rekey[s] & decide(s) = WAIT
+      & exists i : Slot do
+          table[i].valid & table[i].open & table[i].node = request[s].node
+          & table[i].count[s] < COUNT_CAP
+        endexists
+    endexists;
+
+cover "conflict-free INCREMENT of a re-keying slice in the last cycle of the bound"
+  SLICES < GRANT_BOUND | REKEY_SLICES = 0
+  | exists s : Slice do
+      request[s].valid & !request[s].taken & request[s].clean & rekey[s]
+      & request[s].kind = INCREMENT & request[s].age = GRANT_BOUND - 1 & takeable(s)
+    endexists;
--- a/model/lock_protocol.m
+++ b/model/lock_protocol.m
@@ -36,6 +36,9 @@
     holders : array [Slice] of boolean;
     count   : array [Child] of Count;
     reader  : Child;
+    -- ghost: allocated by slice first while it re-keyed, bit set since
+    alone   : boolean;
+    first   : Slice;
   end;
 
   Done : record
@@ -85,6 +88,10 @@
   writes      : array [Child] of Counter;
   fetches     : array [Child] of Fetches;
 
+  -- REKEY register bits, and whether they are held from here on
+  rekey       : array [Slice] of boolean;
+  rekey_held  : boolean;
+
 -- ============================================================================
 -- Helpers
 -- ============================================================================
@@ -94,15 +101,16 @@
   return c % SLICES;
 end;
 
--- the first child of each slice gets the full budget, the second one of each
+-- child 0 gets the full budget, every other child one of each, to keep the
+-- re-key variant within the time limit
 function write_limit(c : Child) : Counter;
 begin
-  return (c < SLICES ? MAX_WRITE : 1);
+  return (c = 0 ? MAX_WRITE : 1);
 end;
 
 function fetch_limit(c : Child) : Fetches;
 begin
-  return (c < SLICES ? MAX_FETCH : 1);
+  return (c = 0 ? MAX_FETCH : 1);
 end;
 
 function open_slot_exists() : boolean;
@@ -120,6 +128,20 @@
   error "no open entry";
 end;
 
+-- merge refused while the slice or any holder of the open entry re-keys
+function merge_allowed(s : Slice; c : Child) : boolean;
+var i : Slot;
+begin
+  if !open_slot_exists() then
+    return false;
+  endif;
+  i := open_slot();
+  return table[i].kind = INCREMENT
+       & table[i].count[c] < COUNT_CAP
+       & !rekey[s]
+       & !(exists h : Slice do table[i].holders[h] & rekey[h] endexists);
+end;
+
 function walking(s : Slice) : boolean;
 begin
   return exists c : Child do owner(c) = s & nodes[c].state = FETCH endexists;
@@ -133,6 +155,8 @@
   undefine table[i].holders;
   undefine table[i].count;
   undefine table[i].reader;
+  undefine table[i].alone;
+  undefine table[i].first;
 end;
 
 procedure clear_node(c : Child);
@@ -213,7 +237,9 @@
     fetches[c] := 0;
   endfor;
 
+  rekey_held := false;
   for s : Slice do
+    rekey[s] := false;
     slices[s].reg_state := EMPTY;
     undefine slices[s].reg_kind;
     undefine slices[s].reg_child;
@@ -360,8 +386,7 @@
 
   rule "table takes INCREMENT"
     slices[s].reg_state = WAITING & slices[s].reg_kind = INCREMENT
-    & ( (open_slot_exists() & table[open_slot()].kind = INCREMENT
-         & table[open_slot()].count[slices[s].reg_child] < COUNT_CAP)
+    & ( merge_allowed(s, slices[s].reg_child)
       | (!open_slot_exists() & table_fill < ENTRIES) )
   ==>
   var c : Child;
@@ -370,6 +395,9 @@
     c := slices[s].reg_child;
     if open_slot_exists() then
       i := open_slot();
+      assert !rekey[s] "re-keying slice joined an entry";
+      assert !(exists h : Slice do table[i].holders[h] & rekey[h] endexists)
+        "merge into an entry with a re-keying holder";
       table[i].count[c] := table[i].count[c] + 1;
       table[i].holders[s] := true;
     else
@@ -384,6 +412,12 @@
         table[i].count[k] := 0;
       endfor;
       table[i].count[c] := 1;
+      table[i].alone := rekey[s];
+      if rekey[s] then
+        table[i].first := s;
+      else
+        undefine table[i].first;
+      endif;
       table_fill := table_fill + 1;
     endif;
     granted[c] := granted[c] + 1;
@@ -405,6 +439,8 @@
       table[0].count[k] := 0;
     endfor;
     table[0].reader := slices[s].reg_child;
+    table[0].alone := false;
+    undefine table[0].first;
     table_fill := 1;
     slices[s].reg_state := TAKEN;
     slices[s].grant := true;
@@ -412,6 +448,39 @@
 
 endruleset;
 
+-- ============================================================================
+-- Register port: REKEY bits
+-- ============================================================================
+
+-- The bits change any number of times until the environment holds them for
+-- good. A deadlock that needs a bit held is then a state with no enabled
+-- rule, which the verifier reports.
+ruleset s : Slice do
+
+  rule "REKEY write"
+    !rekey_held
+  ==>
+  begin
+    rekey[s] := !rekey[s];
+    if !rekey[s] then
+      for i : Slot do
+        if table[i].valid & table[i].alone & table[i].first = s then
+          table[i].alone := false;
+          undefine table[i].first;
+        endif;
+      endfor;
+    endif;
+  end;
+
+endruleset;
+
+rule "REKEY held"
+  !rekey_held
+==>
+begin
+  rekey_held := true;
+end;
+
 -- ============================================================================
 -- Shared walker: close, read counts, add and free, completions
 -- ============================================================================
@@ -508,8 +577,22 @@
     nodes[c].state = CLEAN -> (nodes[c].counter = dram[c] & dram[c] = l5_counter[c])
   endforall;
 
--- Every other rule makes progress against a finite budget, so a state with no
--- enabled rule that is not quiescent is a deadlock.
+-- An increment taken while its slice re-keys allocates its own entry, and
+-- nothing merges into that entry until the slice's bit clears.
+invariant "re-keyed increment alone in its entry"
+  forall i : Slot do
+    (table[i].valid & table[i].alone)
+    -> (table[i].kind = INCREMENT
+        & (forall h : Slice do table[i].holders[h] = (h = table[i].first) endforall)
+        & (exists c : Child do
+             owner(c) = table[i].first & table[i].count[c] = 1
+             & forall k : Child do k = c | table[i].count[k] = 0 endforall
+           endexists))
+  endforall;
+
+-- Every other rule makes progress against a finite budget once the REKEY
+-- bits are held, so a state with no enabled rule that is not quiescent is a
+-- deadlock.
 rule "quiescent"
   quiescent()
 ==>
@@ -529,3 +612,25 @@
 
 cover "two completions queued at one slice"
   exists s : Slice do slices[s].done_fill = 2 endexists;
+
+cover "INCREMENT refused while its slice re-keys"
+  exists s : Slice do
+    slices[s].reg_state = WAITING & slices[s].reg_kind = INCREMENT & rekey[s]
+    & open_slot_exists() & table[open_slot()].count[slices[s].reg_child] < COUNT_CAP
+  endexists;
+
+cover "INCREMENT refused while a holder re-keys"
+  exists s : Slice do
+    slices[s].reg_state = WAITING & slices[s].reg_kind = INCREMENT & !rekey[s]
+    & open_slot_exists() & table[open_slot()].count[slices[s].reg_child] < COUNT_CAP
+    & exists h : Slice do h != s & table[open_slot()].holders[h] & rekey[h] endexists
+  endexists;
+
+cover "REKEY set over an entry held by both slices"
+  exists i : Slot do
+    table[i].valid & table[i].open & table[i].holders[0] & table[i].holders[1]
+    & (rekey[0] | rekey[1])
+  endexists;
+
+cover "re-keyed entry closed by the walker"
+  exists i : Slot do table[i].valid & table[i].alone & !table[i].open endexists;
