==================================
Lock Protocol Model Checking
==================================

The lock protocol of the interface specification (section 6) is checked with
two Murphi models before the lock table and shared walker RTL are written. The
protocol model follows the messages between slices, lock table and shared
walker. The pipeline model follows the lock table and shared walker cycle by
cycle. Both are explicit-state models, checked exhaustively with rumur at the
smallest sizes where requests collide.

1. Models
=========

1.1 Protocol model
------------------

``model/lock_protocol.m`` holds one L5 node with four children, two slices
that own two children each (child ``c`` belongs to slice ``c mod 2``), a
two-entry lock table and the shared walker. Every message is a separate
transition, so every order of delivery is explored. The messages are listed
below.

==========================  ==================  ==========================================
Message                     From, to            Content
==========================  ==================  ==========================================
INCREMENT, READ             slice to table      child, held in the slice's output register
grant                       table to slice      the register may be reloaded
close                       walker to table     oldest entry takes no further merge
read counts                 table to walker     the closed entry's kind and counts
free                        walker to table     oldest entry leaves the table
completion                  walker to slice     child, counter, count
write-back                  slice to DRAM       L4 node under the completed counter
fetch                       DRAM to slice       L4 node, verified with a READ completion
==========================  ==================  ==========================================

A slice evicts a clean L4 node at any time, and evicts a dirty one (a host
UPDATE below it) through INCREMENT, completion and write-back. The node stays
in the write-back buffer until the write response returns, and a fetch of it
waits for that. A fetch takes the L4 node from DRAM and a counter from a READ,
and the node must pass its check against that counter (a zero counter means an
all-zero node that was never written). A slice walks one node at a time. To
keep the counters finite, the first child of each slice is written and fetched
at most twice and the second one at most once. The L5 node's counters are
trusted, as if it were cached.

1.2 Pipeline model
------------------

``model/lock_pipeline.m`` makes one rule one ``clk_core`` cycle. It holds the
slices' output registers, the table's grant register, each slice's registered
view of its grant, the lock table with its round-robin pointer, the shared
walker and one 2-way node-cache set. The three L5 nodes of the model all map
to that set. A slice owns one child of each node (child index equal to the
slice number). In every cycle a slice with an empty register, or one that
sees its grant, loads any request or none, and the table, the walker's close
and free ports and both grant registers update together at the clock edge.

The walker's retirement of an entry takes the following cycles.

=====  ==============  ================================================================
Cycle  State           Action
=====  ==============  ================================================================
t      IDLE            ``close`` asserted for the head entry, merges of cycle t count
t+1    COUNTS          final counts read, node-cache lookup, victim way chosen on a miss
t+2    WRITE_BACK      dirty victim written back (only if the victim is dirty)
t+3    FETCH           L5 node installed and pinned (on a miss only)
t+4    APPLY           counts added, node marked dirty, ``free`` asserted, completions sent
=====  ==============  ================================================================

The model runs in two configurations of the same file. The second is written
by the Makefile into the build folder with four constants changed.

=============================  ======  =====  =======  =========  ====================================
Configuration                  Slices  Nodes  Entries  Count cap  Purpose
=============================  ======  =====  =======  =========  ====================================
``lock_pipeline``              2       3      3        2          retirement, node-cache set, full table
``lock_pipeline_contention``   4       1      2        1          round-robin and the grant bound
=============================  ======  =====  =======  =========  ====================================

In both configurations a slice may request INCREMENT for any node and READ
for the first node only.

2. Properties
=============

Each model stops at the first violated property. The properties are listed
below.

==================================================  ==========  ==========
Property                                            Protocol    Pipeline
==================================================  ==========  ==========
At most one open entry per node                     yes         yes
Every taken increment is counted exactly once       yes         yes
A request is taken at most once                     yes         yes
Completion counter equals the L5 counter            yes         no
READ returns the current counter, with every        yes         no
increment taken before it
Write-back counter never used before for the node   yes         no
Fetched node passes its check                       yes         no
When quiescent, L5 counter = increments taken =     yes         no
counter of the last write
Grant within 4 cycles for a conflict-free request   no          yes
Shared walker makes progress within 4 cycles        no          yes
No deadlock                                         yes         yes
A grant that the slice does not expect is an error  yes         yes
A completion that the slice does not expect is an   yes         no
error
==================================================  ==========  ==========

Increments are counted against a ghost record of the requests that the table
took. In the protocol model the L5 counter plus the pending counts of all
entries must equal the increments taken for each child, and in the pipeline
model the pending counts must equal the increments taken and not yet
completed. In the protocol model every step other than the quiescent idle step
consumes a finite budget, so a state without an enabled rule that is not
quiescent is a deadlock. The pipeline model always has a next cycle, so a
stalled walker is caught by its progress bound. Cover properties make sure
that the collisions arise: an entry held by both slices, both children of one
slice in one entry, two completions queued at one slice, a READ behind an
entry of its node, a merge in the closing cycle, a count at the cap, a full
table, three pending nodes with two of them cached, and a conflict-free
request in the last cycle of its bound. A cover that is never hit fails the
run.

3. Results
==========

``make -C model model`` builds and runs all three with rumur 2025.02.02 (four
threads, generated C compiled with ``-O2 -mcx16``) and fails on any error,
deadlock, cover not hit or a run over 300 s. The results below are from one
run on a shared machine.

============================  ==========  ===========  ==========  ======
Model                         States      Rules fired  Time (s)    Result
============================  ==========  ===========  ==========  ======
``lock_protocol``             2,401,362   9,608,280    15          pass
``lock_pipeline``             3,560,987   11,959,635   79          pass
``lock_pipeline_contention``  130,393     629,801      6           pass
============================  ==========  ===========  ==========  ======

No property fails in the design as specified, given the decisions of section
4. Two statements of the interface specification had to be settled first
(items 1 and 2 of section 4), and one hazard outside the models is noted in
section 5.

4. Decisions
============

The models settle the following points, which the interface specification
leaves open. The RTL must follow them.

1. The table picks one unmasked slice request by round-robin and compares it
   with the entries in the same cycle, and the pointer moves past the picked
   slice even when its request must wait. If the pointer moved only on a
   grant, a waiting request at the pointer would hold back every other slice,
   and the grant bound fails (section 6, item 6).
2. A request is conflict-free when, in every cycle from its reference point
   until it is taken, it could be taken against the table as of the end of the
   previous cycle. The parenthesis in the interface specification, section
   6.3, reads as if every request were conflict-free, since any request is
   taken by an empty table.
3. A merge needs the open entry only. An allocation needs a free entry as of
   the end of the previous cycle, so an entry freed in the current cycle is
   not reused before the next one.
4. A merge, allocation, close and free of one cycle all take effect at the same
   clock edge. The walker reads the counts in the cycle after the close, and a
   merge of the closing cycle is in them.
5. A READ entry is closed when it is allocated. The walker still asserts
   ``close`` for it, which has no effect.
6. The walker sends the completions of an entry lowest child first. A slice
   matches a completion to its L4 node by the child and by whether the count
   is zero, so it does not rely on that order, but only that order was
   checked.
7. The write-back buffer holds a dirty L4 node from the eviction until the
   write response, so its INCREMENT completion, its write and any fetch of
   the same node happen in that order.
8. On a miss the walker takes the least recently used way of the set that is
   not pinned, and only the node of the walk in progress is pinned.

5. Left out
===========

The models leave out the following.

- Counter and MAC values other than the counter under which a node was
  written. The MAC check is the comparison of that counter with the parent's.
- The eight children of an L5 node. The protocol model has four, and the
  pipeline model one per slice, so the holder mask equals the set of slices
  with a nonzero count and is not kept apart.
- A count cap of 15. The pipeline model uses 2 and 1, so the cap is reached.
  In the protocol model a child never has two increments pending, because its
  node stays in the write-back buffer until the first completes.
- Variable memory, crypto and node-cache latencies. The pipeline model fixes
  each at one cycle, so a retirement takes three to five cycles.
- L6, L7 and the root. A miss on an L5 node needs only its own fetch.
- In the protocol model, a full table for an INCREMENT. With one node only the
  oldest entry can be closed, so an INCREMENT always finds the open entry.
- Re-keying, which the re-key revision's variant adds (section 7).
- A second write and fetch of the second child of each slice. With the full
  budget for all four children the protocol model has 19.2 million states and
  took 138 to 220 s without error, too close to the five-minute limit.
- Four slices together with three nodes and three entries. That size did not
  finish in five minutes, so the pipeline model is run in two configurations.

A check by hand, outside the models, finds a hazard in the node-cache sets
shared by L6 and L7. A walk can pin both ways of such a set, for example L7
node 7 and L6 node 63, which both map to set 63 on the path of L5 nodes 504
to 511. If the walker then evicts a
dirty L5 victim whose parent is L6 node 31 (L5 nodes 248 to 255, in the same
L5 sets), the write-back needs L6 node 31 in set 63, and no way is free. The
walker must therefore write back the victim of a level before it pins the
ancestors that it fetches above that level.

6. Counterexamples and directed tests
=====================================

Each model was run once with a seeded error in a copy under the build folder,
and each was caught. The seeded errors, and one real ambiguity, are listed
below with the counterexample found.

===  =======================================  ==================  ===========================================================
No.  Change                                   Model, states       Counterexample
===  =======================================  ==================  ===========================================================
1    INCREMENT merges into a closed entry     protocol, 7,686     Slice 1's INCREMENT for child 3 joins slice 0's entry after
                                                                  the walker closed it and read its counts, and is lost.
2    One completion per holder, not per       protocol,           Slice 0 evicts children 0 and 2, both join one entry, only
     child                                    1,937,537           child 0 completes, and child 2 stays in the write-back
                                                                  buffer for ever (deadlock).
3    No two-cycle mask                        contention, 198     The table takes a request and takes it again in the next
                                                                  cycle, while the slice does not yet see its grant.
4    Counts read in the closing cycle         pipeline, 2,235     Slice 1's INCREMENT merges in the closing cycle, the
                                                                  walker's counts miss it, and it is lost.
5    Nodes with pending entries pinned        pipeline, 751,281   Entries for nodes A, B, C are pending with B and C cached,
                                                                  the walk for A finds no way, and the walker stalls.
6    Pointer moves only on a grant            contention, 18,079  Slice 1's READ waits behind slice 0's entry at the pointer,
                                                                  and slice 2's conflict-free INCREMENT waits 4 cycles.
===  =======================================  ==================  ===========================================================

The testbench should get the directed tests below, one for each
counterexample.

===  =================================================================================================
No.  Directed test
===  =================================================================================================
1    Retire an entry while another slice offers an INCREMENT for the same node in every cycle from the
     close to the free. Each increment must appear in exactly one completion, in a new entry once the
     old one is closed.
2    Let one host write back both of its children under one L5 node, and the same child twice, before
     the entry retires. The host must get one completion per child, each with its count.
3    Send a single INCREMENT with no other traffic and check a single grant pulse, a count of one in
     the completion, and no table activity for the slice in the two cycles after the grant.
4    Offer an INCREMENT in exactly the cycle in which the walker closes an entry of the same node. Its
     count must be in that entry's completion.
5    Make entries for three L5 nodes of one node-cache set pending, in that order, with the second and
     third cached. All three must retire and complete.
6    Hold a READ behind an entry of its node at the round-robin pointer while another slice sends a
     conflict-free INCREMENT for the same node. The INCREMENT must be granted within four cycles.
===  =================================================================================================

7. Re-key revision
==================

The re-key revision refuses a merge while the requesting slice or any holder
of the open entry re-keys (interface specification, section 6.6). Its model
patch adds a REKEY bit for each slice and that refusal to both models. The
patch applies to the revision's own copy of the sources, and
``make rekey-model`` runs the patched models there on three threads, with the
limits of section 3.

7.1 Model
---------

In the protocol model the environment sets and clears each bit between any
two messages, any number of times, until one rule holds every bit for good. A
deadlock that needs a bit to stay set is then a state with no enabled rule,
which the verifier reports. In the pipeline model a bit changes between two
cycles, as the register's flops do at the clock edge, so the table sees it
from the next cycle on. A ghost flag in each entry marks an entry allocated
by a re-keying slice whose bit has stayed set since.

Every property of section 2 is checked with the bits changing, and the grant
bound uses the definition of conflict-free that includes the refusal. The
properties added are listed below.

=========================================================  ==========  ==========
Property                                                   Protocol    Pipeline
=========================================================  ==========  ==========
A re-keying slice's INCREMENT never joins an entry         yes         yes
No INCREMENT merges into an entry with a re-keying holder  yes         yes
An entry allocated by a re-keying slice holds that one     yes         yes
increment only, while the slice's bit stays set
=========================================================  ==========  ==========

Cover properties make sure that an INCREMENT is refused for its own slice's
bit and for a holder's bit, that a bit is set over an entry held by both
slices, that the walker closes an entry allocated by a re-keying slice, and,
with four slices, that a conflict-free INCREMENT of a re-keying slice reaches
the last cycle of its bound.

7.2 Results
-----------

The configurations are listed below with the results of one run of
``make rekey-model``.

============================  ======  =====  =======  =========  =========  ===========  ========  ======
Model                         Slices  Nodes  Entries  Re-keying  States     Rules fired  Time (s)  Result
============================  ======  =====  =======  =========  =========  ===========  ========  ======
``lock_protocol``             2       1      2        0, 1       8,152,552  44,066,050   99        pass
``lock_pipeline``             2       3      3        none       3,560,987  11,959,635   81        pass
``lock_pipeline_rekey``       2       3      2        0, 1       1,830,290  9,198,262    41        pass
``lock_pipeline_contention``  4       1      2        0, 1       769,276    4,904,244    46        pass
============================  ======  =====  =======  =========  =========  ===========  ========  ======

``lock_pipeline`` holds every bit clear at the size of section 3 and reaches
the same states as the base model. To stay within five minutes the protocol
model gives two writes and two fetches to child 0 only, and one of each to
the other children. The re-keying pipeline has two entries, and in the
contention configuration only slices 0 and 1 re-key.

7.3 Findings and decisions
--------------------------

No property fails with the refusal as the interface specification states it.
One point of the model was settled on the way. A first version let each bit
be set once and cleared once, so that the verifier could still report stuck
states. It did not report the deadlock of seeded error 4 below (that run
failed on a cover only), since a clear was always enabled in the state where
the walker waited for one. The bits are therefore free until the hold rule,
which finds that deadlock in 1,097 states.

Each model was run once with a seeded error in a copy, and each was caught.
The counterexamples are listed below.

===  =======================================  ===================  ===========================================================
No.  Change                                   Model, states        Counterexample
===  =======================================  ===================  ===========================================================
1    No holder term in the refusal            protocol, 97,993     Slice 0 sets its bit and allocates an entry for child 0, and
                                                                   slice 1's INCREMENT for child 1 merges into it.
2    No requester term in the refusal         protocol, 98,006     Slice 0 sets its bit while slice 1 allocates an entry for
                                                                   child 1, and slice 0's INCREMENT for child 0 joins it.
3    A refused INCREMENT allocates            protocol, 97,993     Slice 1's INCREMENT is refused by slice 0's re-keyed entry
                                                                   and allocates a second open entry of the node.
4    The walker leaves the head open while a  protocol, 1,097      Slice 0's READ entry is at the head when slice 0's bit is
     holder re-keys                                                set and held, and nothing moves again (deadlock).
5    The table sees the bits a cycle late     pipeline with        Slice 0 allocates an entry, its bit is set, and in the next
                                              re-keying, 700       cycle slice 1's INCREMENT merges into that entry on the old
                                                                   bits.
6    Conflict-free without the refusal        contention, 96,744   Slice 0 allocates an entry and sets its bit. Slice 1's
                                                                   INCREMENT is refused in the next cycle, which the base
                                                                   definition counts as conflict-free, the round-robin then
                                                                   serves slices 2 and 0, and slice 1 misses the bound.
===  =======================================  ===================  ===========================================================

Trace 6 also shows the overtaking of interface specification, section 6.6.
After the close, slice 2 was picked first and allocated the next entry of the
node, and slice 0's INCREMENT, refused for its own bit, waited for that entry
as well.

A bench of its own in the re-key copy
(``tests/lock_table/lock_table_rekey_tb.sv``, run by
``make rekey-model-tests``) holds one directed case for each counterexample,
listed below. It compares the table with its reference in every cycle, as the
lock table unit bench does. Seeded error 4 lies in the walker, so case 4
checks the table's side of it, with the bench retiring every entry as the
walker would.

===  ==============================  ===========================================================================
No.  Case                            Check
===  ==============================  ===========================================================================
1    ``test_rekey_entry_alone``      Slice 0 re-keys and allocates an entry, and slice 1 offers an INCREMENT of
                                     the node in every cycle until the close. Slice 1 must not merge, the closed
                                     entry holds slice 0's count only, and slice 1 allocates after the close.
2    ``test_rekey_no_join``          Slice 1 holds an open entry, and slice 0 sets its bit and offers an
                                     INCREMENT of the node. It must wait for the close and then allocate an
                                     entry of its own.
3    ``test_rekey_no_second_entry``  While a refused INCREMENT waits, the table holds exactly one entry. After
                                     the close it holds the closed entry and one new open entry.
4    ``test_rekey_bit_held``         With slice 0's bit held set, three INCREMENTs of one node from slices 0 and
                                     1 are all granted, and every retired entry has one holder and one count.
5    ``test_rekey_first_cycle``      The bit is set in the first cycle of another slice's INCREMENT of the held
                                     node, which must be refused in that cycle. When the bit clears, the
                                     INCREMENT merges in the first cycle that the table sees the clear.
6    ``test_rekey_bound``            Slices 0 and 1 re-key and wait on slice 3's open entry. Slice 2's
                                     INCREMENT of another node is granted within four cycles, the refused ones
                                     wait longer without tripping the table's grant-bound assertion, and after
                                     the close only one of them allocates.
===  ==============================  ===========================================================================

Each case was seen to fail on a copy of the lock table with the matching
error, which for case 4 is a table that lets no re-keying slice allocate. On
errors 3 and 6 the table's own assertions (one open entry per node, and the
grant bound) stop the bench in case 1, before the later cases run.

7.4 Lock table proofs
---------------------

``make rekey-proofs`` runs three proofs with SBY on the re-key copy, each by
k-induction with z3. The results below are from one run on a shared machine.

====================  ============================================================  =====  ========  ======
Proof                 Statement                                                     Depth  Time (s)  Result
====================  ============================================================  =====  ========  ======
``bound``             The table's own assertions, the grant bound among them        7      186       pass
``equivalence``       Table and reference agree at every port and in every state    2      1122      pass
                      after reset, with the REKEY bits free
``base_equivalence``  Table with the bits tied to zero and the base table agree at  1      1176      pass
                      every port and in every state after reset
====================  ============================================================  =====  ========  ======

``bound`` is the base table's bound proof with the bits free, so the
four-cycle grant bound holds with the refusal in the definition of
conflict-free. The two equivalence proofs ran side by side, and the target
took 22 min 43 s in all.

The two equivalence proofs assert the state match itself, with every entry
field compared for valid entries only, since entry fields are not reset. The
table's own assertions are removed there, and an invariant on the open
entries is proved with the match instead. Against the reference an open entry
is a valid INCREMENT entry and the only open one of its node, and against the
base table an open entry is valid.

``make rekey-proofs-wrong`` runs the equivalence proofs on a table with the
re-key term inverted, and the bound proof on a table whose refused INCREMENT
allocates. Each failed with a trace from reset, in step 3 for both
equivalence proofs and in step 4 for the bound.

7.5 Left out
------------

The re-key variant leaves out the following.

- A second write and fetch of every child but child 0 in the protocol model.
- Re-keying with three entries in the pipeline model. That size had more than
  18.7 million states after 500 s with both bits free.
- Slices 2 and 3 re-keying in the contention configuration.
- Progress of a refused INCREMENT. The models find deadlocks, not
  starvation, and do not check the limit of six overtakes in the interface
  specification, section 6.6.
- The register port's handshake. A write is a change of the bits between two
  cycles.
