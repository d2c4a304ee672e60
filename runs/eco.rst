=====================================
Re-key ECO on the routed top
=====================================

The re-key revision goes into the top as a functional ECO on the base's
routed database. ``eco/rekey_eco.tcl`` is that stage. It adds the REKEY
register on spare flops, gates the lock table's merge term, extends the
register port's read-back to bits 3:0, puts the new flops on existing clock
leaves and scan chains, routes the changed nets and writes the result to
``build/rekey``. A first version stopped on every top database before any
edit (section 6). This record covers the second, run on 2026-12-27, which
gives the stage real handles in the base's synthesis and writes the revised
lock table in the form that the stage builds.

1. Lock table in the ECO's form
===============================

The revised lock table (``eco/patches/10-rekey-rtl.patch``) no longer adds
the re-key terms inside ``merge_hit``. It gates the compare's result, as the
stage does on the base's nets, with the signals listed below. ``entry_join``
takes the place of ``entry_merge`` in the entry update.

====================  =====  ====================================================
Signal                Width  Definition
====================  =====  ====================================================
``picked_rekey``      1      ``|(pick & rekey)``
``rekey_free``        4      ``~rekey & ~{4{picked_rekey}}``
``entry_join``        16     ``entry_merge[e] & &(~entry_holders[e] | rekey_free)``
``merge_any``         1      ``|entry_join``
``take``              4      ``pick & ({4{merge_any}} | allocate_ok)``
====================  =====  ====================================================

This equals the merge rule of the Interface Specification (section 6.6)
where ``pick`` is one-hot or zero and every open entry has a holder. Both
hold in every reachable state, and the table now asserts the second as well.
Because the stage builds exactly these gates, the ECO netlist and the
revision's synthesized netlist compute the same next state from every
register state, which a comparison with matched registers needs. The first
form was equal only in reachable states: an exact gate-level copy of it needs
each slice's merge term for each entry, which no net of the base carries.
The bounded-grant assertion takes its conflict-free merge from the rule
itself (``bound_merge``), since ``merge_any`` is the picked slice's merge
only. The Interface Specification still states the rule inside
``merge_hit``, which is right as a rule. The base's comment on
``merge_hit`` in ``rtl/lock_table.sv``, which announces the extra input
there, describes the first form, and the patch removes it from the revision.

The proofs and benches that ran on the patched copy are listed below.

=====================  ====================================================  =========
Run                    Result                                                Time
=====================  ====================================================  =========
bound                  PASS, proof by k-induction (depth 7)                  153 s
equivalence            PASS against the reference, k-induction (depth 2)     1396 s
base equivalence       PASS with the bits at 0, k-induction (depth 1)        1048 s
wrong tables           5 of 5 FAIL from reset, as they must                  305 s
``rekey-unit``         1383 passed, 0 failed                                 --
``rekey-model-tests``  103 passed, 0 failed                                  --
``rekey-bench``        lock, design and bench PASS (bench 16 of 16 items)    78 s
=====================  ====================================================  =========

The first four rows are ``make rekey-proofs`` and ``make rekey-proofs-wrong``
(z3 through SymbiYosys), the others the make targets named.

The two miters gained one invariant each, both asserted and proved with the
rest. The reference miter asserts that every open entry has a holder, without
which the induction finds a state where a re-keying slice merges into an
open entry with an empty mask. The base miter asserts that the pointer is
one-hot. Its first run without it failed induction within 5 s: with two
slices picked at once, ``merge_any`` grants one of them on the other's merge.
``rekey-proofs-wrong`` has two new wrong tables, one without the picked
slice's bit in ``rekey_free`` (fails the reference) and one that grants from
``merge_ok`` (fails the reference). The inverted mask fails both
equivalences. The allocating table now lets a re-keying slice allocate
beside an open entry and fails the bound proof in 2 s; its old form, which
allocated on ``~|merge_hit``, differed only at a count of 15 and passed the
base case of depth 5 once the re-key terms had left ``merge_hit``.

2. Handles in the base's synthesis
==================================

2.1 Method
----------

A kept wire stays whole, but ABC rebuilt its function beside it for some of
its loads, and the register passes can fold it into an enable or a reset.
``flow/synth.tcl`` therefore moves the input cone of the nets in
``SYNTH_HANDLE_NETS`` (``lock_table*/pick,merge_ok,entry_merge``), back to
registers and ports, into a module of its own, ``lock_table_handles``,
right after elaboration and before any optimization. Each net then leaves
that module by an output port, and the table's registers can take it only
from there. The module's wires are split to bits first, since ``submod``
gives a wire driven on both sides of the cut one direction only. The
register port's ``access``, which the stage only reads, stays a kept wire
(``SYNTH_KEEP_NETS``). After mapping, the driver of every handle and kept net
is named after it (``u_lock_table/lock_table_handles/entry_merge[3]_driver``,
``u_reg_port/access_driver``), and the stage finds each net as its driver's
output, since placement renames the nets. The slice's synthesis sets neither
variable.

``read_value`` is no handle any more. A module of its own would hide from
the register port that 31 of its 32 bits are constant, and a trial that cut
it out after the coarse passes left ``read_value[17]`` without a driver,
since ``opt_dff`` had folded the read mux into the ``core_rdata`` flops'
reset. The stage gates bit 0 at ``core_rdata[0]``'s D pin instead (section
3).

The slice's netlist from ``flow/synth.tcl`` with this change is identical
to the one from the previous ``flow/synth.tcl`` (variants ``eco2_slice_new``
and ``eco2_slice_old``, ``cmp``). The slice's synthesis stamp hashes the
script, though, so ``make`` will take the slice's flow as changed.

2.2 Check
---------

``eco/rekey_handles.tcl`` (``make rekey-handles``, by default on the base's
``1_synth.odb``) checks every handle of a database. Each ``entry_merge[e]``
must reach exactly the 32 count and 4 holder flops of entry ``e``, and each
``merge_ok[s]`` exactly slice ``s``'s grant flop, through logic and clock
gates. No other cell may have a gated handle's driver's function on its
inputs, as a repair's clone would. Each ``pick[s]`` and ``access`` must
drive a load. The stage runs the same checks on its input. The runs of the
check are listed below.

===================  =========================================  ================================================
Database             Netlist                                    Result
===================  =========================================  ================================================
s7 ``1_synth``       kept nets (seventh pass)                   8 of 25 usable: ``entry_merge[3]``, ``[4]``,
                                                                ``[7]``, ``[9]``, ``[13]`` and ``[14]`` reach
                                                                none of their 36 registers, the other ten 8 to
                                                                24, and ``merge_ok[3]`` misses ``grant[3]``
eco2_a ``1_synth``   handles, drivers not yet named             25 of 25 usable
eco2_b ``1_synth``   handles and driver names                   25 of 25 usable
eco2_b ``1_synth``   the same, ``entry_merge[0]``'s driver      24 of 25: ``entry_merge[0] has a copy of its
                     copied for one load                        driver``
eco2_b ``4_cts``     after placement and the tree               25 of 25 usable
===================  =========================================  ================================================

The bad input is ``make rekey-handles-fails``. Its copy escaped the reach
check alone, since the other loads of ``entry_merge[0]`` still reach all 36
registers, and the check for copies of a driver was added for it.

2.3 Cost
--------

The variant ``eco2_b`` is the seventh pass's flow with the handles, set
from a scratch configuration. The committed ``flow/ite/config.mk`` gives the
same netlist byte for byte (variant ``eco2_c``, synthesis only). The
synthesis figures below come from ``synth_stat.txt``, with buffers, ties,
flops and clock gates left out of the logic.

=================================  ===========  ===========
Figure                             s7           eco2_b
=================================  ===========  ===========
lock table logic cells             6,255        7,156
lock table cell area               941.2 um2    1,058.7 um2
top logic cells (count_cells)      45,985       46,443
cells removed at the floorplan     252          215
=================================  ===========  ===========

The lock table grew by 901 cells (14%). The coarse passes and ABC no
longer share or restructure logic across the cut, which is the likely
cause; it was not traced. The top grew by 458 only, because ABC also mapped
the shared walker (8,193 to 7,807) and the node cache (1,709 to 1,651)
differently, although neither module's input changed in function. The
added module shifts the names that later modules' cells get, and with them
the order in which ABC reads their nets; this too is reasoned, not traced.

Setup slack at placement was measured on each variant's ``3_place.odb``
with ideal clocks, placement parasitics and the slow corner, by the same
scratch script, which reproduced the sixth pass's +130 ps. The lock loop
runs between the table's own registers, and the input paths from the slices'
lock ports into them.

=================================  ==========  ==========  ==========
Worst setup slack                  s6          s7          eco2_b
=================================  ==========  ==========  ==========
lock loop                          +129.9 ps   +30.2 ps    +216.3 ps
slice lock ports into the table    -111.0 ps   -90.3 ps    +56.1 ps
shared walker                      --          -37.9 ps    -228.6 ps
=================================  ==========  ==========  ==========

No loss of loop slack was seen with the handles. The seventh pass had lost
100 ps of it against the sixth, with the 64 holder flops and their logic kept, and in
eco2_b both the loop and the lock port paths had more slack than in s7.
With one placement of each, that gain is not claimed as the handles' own.
The shared walker's worst path (a tag SRAM to ``crypto_req_counter[13]``)
runs through 24 cells in eco2_b against 17 in s7, from ABC's different
mapping of the walker, and is 191 ps worse.

3. ECO stage
============

3.1 Changes
-----------

- The merge term's nets and ``access`` are found by their drivers' names
  (``rekey_handle``). The names file from the floorplan
  (``eco/rekey_names.tcl``) is gone.
- Each gated net must reach exactly its registers, and no copy of its driver
  may exist (section 2.2), where the stage checked before only that a kept
  net fed each register.
- The merge term's gates are those of section 1 (as before: two gates an
  entry, the picked slice's bit in ``rekey_free``, and an OR of the gated
  merges in place of every ``merge_ok[s]``).
- Read-back bit 0 is gated at ``core_rdata[0]``'s D pin,
  ``D | read_hit & R[0]`` with ``read_hit = access & (hold_addr == 0x040)``,
  which equals the revision's read mux since the old D holds the flop where
  ``access`` is low. Bits 1 to 3 get ``core_rdata`` flops with ``D = read_hit
  & R[h] | ~access & core_rdata[h]`` (two gates each), and register-side
  flops whose gates copy bit 0's, as before.
- The core reset is taken from the reset synchronizer's output flop.
- The detailed route is one plain incremental route. The router fence of the
  first version (section 6) is gone.
- An input without detailed routes is edited and legalized but not routed,
  with timing from the placement (``make rekey-eco-trial REKEY_TRIAL=...``).
- ``make rekey-eco-fails`` breaks ``entry_merge[0]`` as above and expects
  the stage to stop before any edit.
- ``make rekey-synth`` leaves ``merge_ok`` out of the revision's handles,
  since the revision reads it nowhere.

3.2 Inputs and outputs
----------------------

The stage's files are listed in the table below.

============================================  ==============================================================
File                                          Use
============================================  ==============================================================
base ``6_final.odb``, ``.sdc``, ``.spef``     routed database, constraints and parasitics before the ECO
base ``scan_chains.txt``                      chain order before the ECO
``build/rekey/.../6_1_fill.odb``              edited and routed database, input of the final report
``build/rekey/.../scan_chains.txt``           chain order with the new flops
``build/rekey/reports/.../rekey_eco.rpt``     cells added, reused and moved, route markers, flops' leaves
                                              and chains, timing before and after, or the list of
                                              missing objects
============================================  ==============================================================

Cells are counted as follows. A new instance is added. A spare cell
(``spare_*``) that is reconnected in place is reused and not added. A cell
of the base whose place or orientation changed is moved; the legalization
locks every cell of the base, so this count is expected to stay at zero.
Fill is removed and placed again and is not counted.

4. Runs of the stage
====================

Each run of the stage is listed in the table below.

================================  ==========================  ========================================================
Run                               Database                    Result
================================  ==========================  ========================================================
``make rekey-eco-trial``          s7 ``4_cts`` (seventh       stopped before any edit, 21 objects missing or
                                  pass, kept nets)            unusable: every ``pick``, ``merge_ok[3]`` and every
                                                              ``entry_merge``; holders, registers, spares, clocks
                                                              and chains were found
``make rekey-eco-trial``          eco2_b ``4_cts`` (handles)  edited and legalized: 73 cells added, 20 spares
                                                              reused, none moved, 216 nets touched; every new flop
                                                              on a leaf of its clock and in a chain; not routed
================================  ==========================  ========================================================

The s7 run listed these lines among others:

::

  rekey_eco: no driver u_lock_table/lock_table_handles/pick[0]_driver and no net u_lock_table/pick[0]
  rekey_eco: u_lock_table/entry_merge[5] reaches 24 of the 36 registers it decides, not u_lock_table/entry_count[160] and 11 more
  rekey_eco: u_lock_table/entry_merge[6] reaches 8 of the 36 registers it decides, not u_lock_table/entry_count[193] and 27 more

On eco2_b the REKEY flops took ``spare_flop_0`` to ``3`` (chain 18, leaf
``clknet_leaf_21_clk_core_regs``), the three ``core_rdata`` flops joined
chain 16 and the three ``reg_rdata`` flops chain 19. Its timing, estimated
from the placement with propagated clocks, is shown below.

::

  before setup WNS -33.6 ps, merge endpoints -23.9 ps; hold WNS -138.4 ps, merge endpoints 15.1 ps
  after  setup WNS -236.1 ps, merge endpoints -236.1 ps; hold WNS -138.4 ps, merge endpoints 15.1 ps
  merge_any      worst setup slack through it -199.6 ps
  entry_join     worst setup slack through it -236.1 ps

The ECO costs about 210 ps on the merge endpoints. The worst path through
``merge_any`` runs from slice 0's ``lock_req_valid`` (741.5 ps) through
``pick[1]_driver`` (1,158.8 ps), the picked slice's bit (two gates), a spare
``NOR2x1`` for ``rekey_free`` that drives 16 entry gates (119.0 ps, 260 ps
slew), the entry's OA222 and OA211 (180.8 ps, the OA211 driving 19 loads),
the two OR4 of ``merge_any`` (123.3 ps) and the grant's own gates to
``grant[0]``. The stage repairs no timing. Larger drivers for ``rekey_free``
and for the gated merges were not tried; each that replaces a spare adds a
cell against the bound.

5. Cells the ECO needs
======================

The cells of the eco2_b trial are counted by part in the table below. The
spares cover the REKEY flops and most of their next state, the four inverters
of ``R`` and most of ``rekey_free``.

=======================================  ========  ==============
Part                                     Added     Spares reused
=======================================  ========  ==============
address decode, read hit, write enable   8         0
REKEY flops and next state               1         11
picked slice's bit and ``rekey_free``    2         9
entry gates (OA222 and OA211 an entry)   32        0
``merge_any`` (OR4 tree)                 5         0
read-back bit 0 (AO21 at the D pin)      1         0
read-back bits 1 to 3 (8 cells a bit)    24        0
**Total**                                **73**    **20**
=======================================  ========  ==============

6. First version
================

The first version of the stage ran on the fourth pass's routed top and the
sixth pass's tree, and stopped on both before any edit. The floorplan removed
the 64 holder flops as dead logic (kept from the seventh pass on by
``flow/ite/keep.tcl``), and the kept merge nets reached only part of their
registers: in the sixth pass six ``entry_merge`` bits had no load at all,
the others fed 8 to 24 of their 36 registers, and ``grant[3]`` did not read
``merge_ok[3]``.

Its route trials on the fourth pass's ``6_final.odb`` looked for a detailed
route of a few changed nets within four threads and 12 GB. They are listed
below.

=====================================================  ==================  ==================================
Detailed route of the changed nets                     Memory              Result
=====================================================  ==================  ==================================
only the changed nets keep a global route              15.9 GB at 10% of   stopped; the first iteration works
                                                       the first pass      on every routed net
same, ``MALLOC_ARENA_MAX=2``                           12.6 GB at < 10%    stopped
same, two threads, stored pin access                   11.8 GB at < 10%    stopped
every other net fenced as special wiring               6.2 to 6.5 GB       2 to 3 markers: shorts with fenced
                                                                           nets, spacing to an SRAM; router
                                                                           aborts (double free) after its
                                                                           last iteration in 5 of 6 runs,
                                                                           all but the one on stored pin
                                                                           access
fence as routing obstructions                          7.1 GB              51 down to 7 markers; stopped
nets within 5 um of the changes left to the router     16 GB at 30%        1,268 markers; stopped
same, with their global routes                         12.3 GB at 10%      stopped
fence, stored pin access, one new cell                 --                  abort in ``coverPins``: the new
                                                                           cell has no access points
pin access in a session of its own, then the fence     4.7 GB              no abort, but 102 down to 68
and stored pin access                                                      markers against 40 fenced nets
=====================================================  ==================  ==================================

The ECO stage runs alone on the machine within ``make signoff``, so the
stage now takes the plain route (the first row) on twelve threads
(``REKEY_THREADS``), with the memory of a full route of the top.

7. What was not run
===================

- No routed top has the handles, so ``make rekey-eco`` and ``make
  rekey-eco-fails`` were not run, and there is no detailed route of the ECO,
  final report, GDS, route marker count or sign-off run of
  ``signoff/ite_eco.toml``. The plain route's memory in the new stage was
  not measured (no full-memory route was allowed beside the running route).
- The ECO's timing is a placement estimate on eco2_b's tree (section 4), and
  the stage repairs none of it. The merge endpoints end at -236.1 ps.
- The equivalence of an ECO netlist with the revision's synthesized netlist
  was reasoned from the gates (section 1), not run.
- ``make rekey-model`` was not run, since neither model changed.
- eco2_b was placed once, on three threads, so the slack figures of section
  2.3 carry no variance. Its tree ran on four threads.

8. ECO timing
=============

The stage of section 3 put the revision in with the fewest cells and
repaired no timing. On eco2_b's tree it moved the worst setup slack of the
merge registers from -23.9 to -236.1 ps (section 4). The stage now places,
sizes and checks its own gates. This section records that change and its
trial of 2026-12-27 on the same database, and replaces the timing of
section 4, the cell counts of section 5 and the second item of section 7.

8.1 Cause
---------

The first version's worst path ran from ``pick[1]`` through the picked
slice's bit (two gates), a spare NOR2x1 for ``rekey_free`` that drove all
16 entries (119.0 ps, 260 ps slew), the entry's OA222 and an OA211 with 19
loads (100.4 ps), and two OR4 levels of ``merge_any``. A spare was taken
wherever one of the gate's function was left within 40 um of the spare
cluster, whatever the gate's load, and most gates had the smallest size.

8.2 Changes
-----------

The gates are built as follows.

- ``rekey_free[h]`` is ``~R[h] & ~|(pick[1:0] & R[1:0]) &
  ~|(pick[3:2] & R[3:2])``, two AOI22 on the picks and one AND3 for each
  slice. It is two levels after ``pick`` where it was four.
- Each entry keeps two gates, an OA222 for slices 0 to 2 and an OA211 for
  slice 3, with ``entry_merge`` at the OA211's C pin.
- ``merge_any`` is a tree of four NOR3, two NOR2, two NAND3 and an OR2,
  three levels in place of two OR4 levels.
- The read-back of bits 1 to 3 is one OAI22 a bit (it was a NOR2 and an
  AO21), and the read gates take R from its flop's QN, so that no spare
  inverter drives a wire to the register port.
- The REKEY register's next state is an OAI22 and an AND2 a slice.

They are placed, sized and repaired in the steps below.

- Every gate goes to the centroid of its loads. A gate whose net has more
  than 18 loads is copied for each further 18. Only entry 4's OA211 is, since
  it takes the 18 loads of ``entry_merge[4]`` and the ``merge_any`` tree.
- Each gate takes the weakest master of its function whose drive resistance
  times its load is at most 40 ps. A gate with less than 100 ps of setup
  slack then moves to the centroid of its loads and drivers, since its
  inputs are as tight as its output, and is sized again.
- A spare stands in for a new gate only where it has the gate's function and
  at least its size, lies within 25 um of the gate's place, and the gate has
  100 ps of setup slack. The merge term's gates therefore stay new cells,
  which the repair can still change.
- The resizer's ``repair_timing -setup`` then runs with every other cell and
  net dont_touch, the slices, the clock tree, the reused spares and the new
  flops included. It may only resize and change threshold voltage. In the
  first trials a gate copy stopped it on a pin of ``entry_merge[15]``
  (ODB-0373) and a buffer on a load pin of entry 4's gate (RSZ-3006), so pin
  swaps, copies and buffers are off.
- A logic check writes the gates between the nets that the ECO reads and the
  pins that it drives as a netlist, and Yosys proves it equal to a model of
  the formulas of section 1, the REKEY register and the read-back by SAT.
  It runs on the gates as built and again after the repair, and a
  difference stops the stage before the database is written. ``make
  rekey-eco-logic-fails`` builds ``rekey_free[0]`` on slice 1's bit and
  expects that stop.
- ``make rekey-eco-trial`` runs on ``REKEY_TRIAL_THREADS`` threads (2).

8.3 Trial
---------

``make rekey-eco-trial`` ran on eco2_b's ``4_cts.odb`` in 10 min 30 s on two
threads, 447 s of it in the repair, which changed 48 gates to SLVT and
spent most of its passes on the base's own 456 failing endpoints. Setup is
taken at the slow corner and hold at the fast one, with propagated clocks and
the placement's parasitics. The worst slack of each group of the ECO's
endpoints is listed below.

====================================  =========  =========  ==========  ==========
Endpoints                             Setup      Setup      Hold        Hold
                                      before     after      before      after
====================================  =========  =========  ==========  ==========
lock table merge registers            -23.9 ps   -61.9 ps   15.1 ps     15.1 ps
REKEY flops                           none       627.6 ps   none        71.2 ps
``core_rdata[0]``                     901.5 ps   813.4 ps   38.4 ps     48.8 ps
read-back flops of bits 1 to 3        --         845.7 ps   --          28.9 ps
paths through the ECO's gates         --         -61.9 ps   --          28.9 ps
every endpoint                        -33.6 ps   -61.9 ps   -138.4 ps   -138.4 ps
====================================  =========  =========  ==========  ==========

The merge registers are the holder, count and grant flops. Before the edit
the REKEY flops are spares with D on a tie, so no path ends there. The
first version ended the merge registers at -236.1 ps. The worst hold of
every endpoint is the base's own and lies outside the ECO. The report gave
these lines for the paths through the merge term.

::

  merge_any      worst setup slack through it -49.3 ps
  entry_join     worst setup slack through it -61.9 ps
  rekey_free     worst setup slack through it -61.9 ps

The worst path runs from ``pick[1]`` to ``entry_count[487]``.

::

  18   20.2  100.2   62.1 1166.5 v u_lock_table/lock_table_handles/pick[1]_driver/Y (AND2x2_ASAP7_75t_L)
   4    5.7   95.2   53.4 1219.9 ^ rekey_picked_low_n/Y (AOI22x1_ASAP7_75t_SL)
  16   17.3   62.5   50.3 1270.3 ^ rekey_free_0/Y (AND3x4_ASAP7_75t_SL)
   1    1.6   21.4   47.9 1318.2 ^ rekey_clear_15/Y (OA222x2_ASAP7_75t_SL)
   6    7.3   46.7   42.6 1360.8 ^ rekey_join_15/Y (OA211x2_ASAP7_75t_SL)
  12   19.2  128.3   75.2 1436.0 ^ u_lock_table/_09754_/Y (AND2x2_ASAP7_75t_L)

The ECO's cells are compared with the first version's in the table below.

==============================  =============  ========
Figure                          First version  Now
==============================  =============  ========
cells added                     73             79
spares reused                   20             15
cells moved                     0              0
nets touched                    216            216
gates in the logic check        --             72
==============================  =============  ========

The added cells and reused spares are counted by part in the table below.

=========================================  ========  ==============
Part                                       Added     Spares reused
=========================================  ========  ==============
address decode, read hit, write enable     6         1
REKEY flops and next state                 1         11
R inverters, pick terms, ``rekey_free``    7         3
entry gates (OA222 and OA211 an entry)     33        0
``merge_any`` tree                         9         0
read-back bit 0 (NOR2 and OR2)             2         0
read-back bits 1 to 3 (7 cells a bit)      21        0
**Total**                                  **79**    **15**
=========================================  ========  ==============

``make rekey-eco-logic-fails`` ran on the same database and stopped at the
first logic check in 52 s, with the SAT proof failed and no database
written, as it must.

8.4 The bound and the trade
---------------------------

Within 80 cells the merge registers end at -61.9 ps, 38 ps below the base's
own -23.9 ps, so the stage does not close its timing. Each of an entry's
four holder clauses holds ``rekey_free``, and with two gates an entry both
stand on pick's path. ``rekey_free`` is ready at 1,270 ps, about when
``entry_merge`` arrives (1,259 to 1,323 ps), and the OA222 and OA211 then
add some 90 ps before the count logic.

A form with pick's term at the last gate alone was tried in a scratch copy
of the stage on the same database, with the same steps. It uses
``&(~H | ~R & ~P) = &(~H | ~R) & (~P | &~H)``, where H is the entry's
holders and P is ``picked_rekey``, and builds each entry as an AND4 (no
holder), an OA222 and an OA21 (no holder re-keying) and an OA211 that takes
``~P``, the other two and ``entry_merge``. Its figures are listed below.

==================================  =============  ===============
Figure                              Committed      Pick at the
                                    form           last gate
==================================  =============  ===============
cells added                         79             107
spares reused                       15             16
merge registers, setup              -61.9 ps       -37.8 ps
through ``merge_any``, setup        -49.3 ps       +1.8 ps
logic check                         equal          equal
==================================  =============  ===============

That form's worst path is ``entry_merge[8]`` through its OA211 (46.3 ps)
into the base's count logic. ``entry_merge[8]`` had +6.2 ps in the base and
``entry_merge[15]`` +14.2 ps, less than any gate's delay, so no gate at
``entry_merge`` keeps those entries' count registers at zero slack on this
placement. 28 more cells, 27 over the bound, buy 24 ps and still end 14 ps
below the base. The committed stage keeps the 79-cell form.

8.5 What was not run
--------------------

- The routed base (s9) was not there, so the stage's routed branch with the
  new steps, its detailed route, the extraction and the timing on routed
  parasitics did not run. The repair uses the placement's parasitics there
  too.
- Hold was not repaired. The ECO's endpoints keep at least 15.1 ps.
- The proofs of section 1 read the RTL, not a netlist of the stage, and
  were not rerun. The logic check compares the ECO's gates with the
  formulas, not with the revision's synthesized netlist, and leaves out the
  register-side read-back gates, which copy bit 0's.
- ``make rekey-eco`` and ``make rekey-eco-fails`` need the routed base.
  The handle break ran as a trial (``REKEY_BREAK=1``) and stopped before any
  edit with ``entry_merge[0] has a copy of its driver``. ``make
  rekey-eco-fails`` looks in the report for ``entry_merge[0] reaches``,
  which that line does not hold, so the target would fail on a correct stop.
- ``make rekey-handles`` and ``rekey-handles-fails`` write to
  ``build/rekey``, so their commands ran with reports in a scratch folder:
  25 of 25 handles usable on eco2_b's ``1_synth`` and ``4_cts``, and one
  FAIL on ``entry_merge[0]`` for the break.
- Each form was placed and repaired once, so the figures carry no variance.
- On the routed base the stage's cell count can differ, since the spares
  and copies follow the placement and the slack, and the bound leaves one
  cell of room.

9. Trial on the eleventh pass
=============================

The stage ran as a trial (``make rekey-eco-trial``, four threads, 6 min) on
the global route database of the eleventh pass (variant ``s11``, flow of
c1ab245), the first pass of the committed flow with the handle module,
the placement regions and the measured slice window. Its timing uses the
placement's parasitics estimate, as in section 8, since that database has
no extracted parasitics. The report's closing lines are given below.

.. code-block:: text

   rekey_eco: timing before lock table merge registers   setup  -46.9 ps  hold  -3.3 ps
   rekey_eco: timing after  lock table merge registers   setup  -91.6 ps  hold  -3.3 ps
   rekey_eco: timing after  every endpoint               setup  -91.6 ps  hold -43.4 ps
   rekey_eco: 77 cells added, 16 spares reused, 0 moved, 216 nets rerouted, not routed route violations

The counts hold (77 of 80 cells, none moved) and the logic check found the
gates equal to the revision before and after the resizer. The timing does
not: on this layout the base's merge registers already read -46.9 ps on the
placement estimate (the flow's own repair after the global route left the
whole design at or above 0 ps on the global route's parasitics), and the
ECO takes them to -91.6 ps, against -23.9 ps and -61.9 ps in section 8 on
eco2_b. The lock table's placed setup with the regions (Placement runs,
section 4) leaves the ECO's merge term no margin, so the stage's timing on
a routed and extracted base is the open question for the revision. The
base's -43.4 ps hold on this estimate was not looked into, and no routed
base of the committed flow exists yet.

10. The stage's route
=====================

The stage's detailed route (section 6's first row) was taken to work on
every routed net, as a full route of the top does. Read again with the
route-fix stage (Routing of both levels, section 15), the router reroutes
only the nets that keep a global route and keeps the wires of the others,
which the stage already cleared; what costs the memory and the time of a
full route is that each pass visits every region of the top. The markers
it could not clear come from the clock nets that carry the tree's
non-default rule: the router reads their tapered vias at the pins with the
rule's spacing, and writes those nets back without their taper. The stage
now keeps a copy of each rule net's wire and puts it back after the route
(flow/ite/keep_wires.tcl), and reports the markers that name a rerouted net
apart from those that name only kept nets. It stops on a missing router
report, where it counted none before.

The stage has not run with this change. The first routed top of the
committed flow, the eleventh pass (section 9's base, Routing of both
levels, section 16), was written at 04:33, too late in the session for the
stage and its sign-off; it keeps six route markers, and its lock table's
clock gates are built differently from the next pass on. On the
slice, the same route stopped on SRAM pins that had no access point left
among the kept wires (DRT-1231); the re-key change's nets reach no macro,
so that stop is not expected here, but it is not shown.

11. Trial on the fixed RTL
==========================

The stage ran as a trial (``make rekey-eco-trial``, two threads) on the
top's tree database of the fixed RTL (``4_cts.odb`` of the base, synthesis
and placement of the flow of 79e0f07, tree of c6336a5) on 2026-12-30. The
first run stopped before any edit on two objects:

.. code-block:: text

   rekey_eco: u_lock_table/entry_merge[10] has a copy of its driver u_lock_table/lock_table_handles/entry_merge\[10\]_driver: clone21739
   rekey_eco: no driver u_reg_port/access_driver and no net u_reg_port/access

- ``clone21739`` is a gate copy that the tree's timing repair made of
  ``entry_merge[10]``'s driver (it is not in ``3_place.odb``): the same
  AO21 on the same nets, driving some of the entry's registers.
- The fixed register port builds ``access`` as ``request_seen &
  ~ack_level & core_reset_n``. Synthesis mapped it to an AND3
  (``u_reg_port/_0913_``) and the named buffer ``access_driver`` behind
  it. The timing-driven global placement removes synthesis buffers
  (``remove_buffers`` in the flow's global placement step), which took
  ``access_driver`` out between ``3_2_place_iop.odb`` and
  ``3_3_place_gp.odb``, and the net kept the AND3's name ``_0740_``.

The stage now handles both (eco/rekey_query.tcl):

- ``rekey_merge_copies`` moves the loads of a clone back onto the handle: a
  cell of the driver's function with the same net on every input pin.
  The clone stays in its place with its output net removed, since the
  stage may not remove a cell of the base. Any other copy still stops the
  stage. The bad input of ``make rekey-eco-fails`` and ``make
  rekey-handles-fails`` now feeds its copy's first input through a buffer
  of its own, so that it is no clone; both stop on it (``entry_merge[0]
  reaches 35 of the 36 registers``, and 27 of 36 in ``1_synth.odb``).
- ``rekey_kept_net`` finds ``access`` as the output of the gate that fed
  ``access_driver`` in the base's synthesis netlist (``1_2_yosys.v`` beside
  the input database), and requires that gate to keep its function. Run on
  a copy of the netlist with that gate written as an OR3 (``make
  rekey-eco-fails`` with ``REKEY_BASE`` on a folder that links the tree
  database), the stage stopped before any edit with ``u_reg_port/_0913_ is
  AND3x1_ASAP7_75t_L, not the OR3x1_ASAP7_75t_L that fed access_driver``;
  with no netlist there, it stopped with ``no synthesis netlist``.

An intermediate run built ``access`` again from its three registers (two
new gates) instead of finding it; it added 87 cells and its REKEY flops
read -168.9 ps, and that way was dropped. The second run with
``rekey_kept_net`` (8 min 41 s) added 85 cells, over the bound of 80. Its
REKEY flops read +5.9 ps of setup: ``access`` now takes the core reset,
which comes through the reset tree, and the REKEY write strobe went through
five gates after it, so none of the REKEY gates was free for a spare (8
spares reused). The write strobe now reads ``access``'s other two terms
(``request_seen``, as the inverter of its synchronizer's QN, and
``ack_level``'s QN) in one NAND3 with the address decode; the REKEY flops'
next state is cleared by the core reset anyway, and the logic check's model
writes the strobe with all three terms. The read-back still reads
``access``.

The third run (9 min 14 s) gave:

.. code-block:: text

   rekey_eco: timing before lock table merge registers         setup    -14.4 ps  hold    -20.8 ps
   rekey_eco: timing after  lock table merge registers         setup    -44.3 ps  hold    -20.8 ps
   rekey_eco: timing after  REKEY flops                        setup    219.9 ps  hold     95.0 ps
   rekey_eco: timing after  core_rdata[0]                      setup    326.3 ps  hold     52.5 ps
   rekey_eco: timing after  read-back flops, bits 1 to 3       setup    681.2 ps  hold     31.0 ps
   rekey_eco: timing after  every endpoint                     setup    -44.3 ps  hold    -51.6 ps
   rekey_eco: 78 cells added, 16 spares reused, 0 moved, 218 nets rerouted, not routed route violations

The logic check found the gates equal to the revision before and after the
resizer (72 and 75 gates, 113 nets read, 183 pins driven). The register
side's read-back takes three cells a bit on this RTL (an inverter for the
port and copies of bit 0's AOI21 and AND3, which both read
``core_rdata``), against one before. Timing is the placement's estimate on
a tree database, as in sections 8 and 9; the merge registers' -44.3 ps and
the base's -51.6 ps hold are of that estimate. ``make
rekey-eco-logic-fails`` on the same database stopped the stage at its
logic check (2 min 8 s). The stage has not yet run on a routed top of the
fixed RTL.

The same stage ran as a trial on the top's global route database of the
fixed RTL (``5_1_grt.odb``, flow of d46fde9; 6 min 33 s on two threads,
beside the top's detailed route). It moved ``clone21739``'s loads back as
on the tree, and gave:

.. code-block:: text

   rekey_eco: timing before lock table merge registers         setup      2.8 ps  hold     -9.1 ps
   rekey_eco: timing after  lock table merge registers         setup    -36.7 ps  hold     -9.1 ps
   rekey_eco: timing after  REKEY flops                        setup    218.4 ps  hold     94.3 ps
   rekey_eco: timing after  every endpoint                     setup    -36.7 ps  hold    -44.8 ps
   rekey_eco: 78 cells added, 16 spares reused, 0 moved, 218 nets rerouted, not routed route violations

The logic check again found the gates equal (72 and 75 gates, 113 nets
read, 180 pins driven). On this estimate the merge term costs the lock
table's merge registers 39.5 ps, which the stage, sizing only, does not
win back; whether the routed and extracted top leaves that margin is not
known until the stage runs on it.
