=====================================
Coverage and mutant record
=====================================

The top-level testbench (``ite_tb``) is the only bench of both levels. The
partition is tested where it stands, as the four slices of the top, and both
sign-off configurations run the same eleven runs. This record gives the line
and branch coverage and the mutant results of those runs before and after the
tests of section 4 were added, the survivors that remain and why, and the
coverage exclusions that are proposed.

1. Runs
=======

Every run is one ``+test`` and one ``+seed`` of ``ite_tb``, with
``+period_ns=1.176`` added by the sign-off. The run list and the bench time of
the final runs (Verilator, measured by the sign-off bench check) are given
below.

=====================================  =======  ========  ================================
Plusargs                               Cycles   Time (s)  Scenarios
=====================================  =======  ========  ================================
``+test=workload +seed=1``             21,505   0.4       warm-up, verified hits
``+test=basic +seed=2``                157,396  1.8       register map to ENABLE cleared
``+test=basic +seed=11``               157,357  1.8       as above, other seed
``+test=review +seed=3``               318,856  3.6       R1 to R7
``+test=faults +seed=5``               102,929  1.2       tampered lines, L0 to L4 nodes
``+test=stress +seed=6``               140,771  1.6       random traffic, backpressure
``+test=stress +seed=9 +requests=80``  112,368  1.3       as above, shorter
``+test=resets +seed=7``               64,945   0.8       resets alone and together
``+test=resets +seed=10``              67,975   0.8       as above, other seed
``+test=crossing +seed=8``             43,282   0.5       reset in every transfer cycle
``+test=evictions +seed=12``           76,896   0.8       shared-level evictions, faults
=====================================  =======  ========  ================================

The sign-off's figure ``rtl_simulation_s`` for all eleven runs together is
14.4 s in the top's run and 19.1 s in the partition's, on a shared machine,
within the 40 s budget. No run takes more than 4 s. A local build with the
default optimization took 22 s for the same runs.

2. Coverage
===========

Coverage is the sign-off's, over all runs, with each module's instances
counted once. The figures before and after are given below.

=========  ===========  ========================  ========================
Level      Run          Lines                     Branches
=========  ===========  ========================  ========================
ite        before       95.49% (1376 of 1441)     92.32% (541 of 586)
ite        after        99.45% (1440 of 1448)     97.47% (579 of 594)
ite_slice  before       99.46% (731 of 735)       97.08% (299 of 308)
ite_slice  after        99.46% (732 of 736)       98.06% (304 of 310)
=========  ===========  ========================  ========================

Before, the top missed nearly all of the shared walker's eviction paths. An
L5 node left the node cache only while its L6 parent was cached, so the
descent through uncached ancestors, the root update and the L6 and L7
evictions never ran. The evictions run now reaches all of them.

The points still missed at the top are listed below with their cause.

=================================  ==========  =============================================================
Place                              Arm         Cause
=================================  ==========  =============================================================
shared_walker.sv, six wait states  else        the node cache answers every lookup in the next cycle
shared_walker.sv:832,              case        state codes outside the enumeration
slice_walker.sv:755                default
slice_walker.sv:622                if          a victim with a nonzero child count always has a cached child
shared_walker.sv:583               if          a failed check during an eviction needs a tampered shared node
                                               met by an eviction, whose outcome the interface leaves open
shared_walker.sv:597               else        needs all eight write slots in flight
slice_walker.sv:529, 536, 686      else        the walker's last memory or pad request has always left its
                                               output register when the next one is due, even with the
                                               ports stalled
slice_request_buffer.sv:435        else        not reached with gaps between the two request beats
=================================  ==========  =============================================================

3. Mutants
==========

Each result counts the 30 mutants drawn over all modules and the 20 drawn in
control logic, with the default seed. The bars are 26 of 30 and 14 of 20.

=========  ===========================  ===============  ==============  ===============
Level      Run                          All              Control         Verdict
=========  ===========================  ===============  ==============  ===============
ite        before, as committed         not run          not run         error (note 1)
ite        before, note 1 applied       25 of 30         18 of 20        fail
ite        after, note 1 applied        27 of 30         18 of 20        pass
ite_slice  before                       28 of 30         18 of 20        pass
ite_slice  after                        29 of 30         18 of 20        pass
ite        skid buffers, bench before   25 of 30         17 of 20        fail
ite        skid buffers, bench after    26 of 30         19 of 20        pass
ite_slice  skid buffers, bench before   29 of 30         17 of 20        pass
ite_slice  skid buffers, bench after    29 of 30         19 of 20        pass
=========  ===========================  ===============  ==============  ===============

Note 1. The mutant check simulates the RTL as Yosys reads it, written back as
Verilog. Yosys reads the three counter writes ``line[56*index+:56] <=
new_counter`` of ``shared_walker`` as a shift whose Verilog form selects 512
bits of a 56-bit value from a negative offset, which Verilator evaluates as
zero. The counter update is lost in that model, so every run with an L4
write-back fails with no mutant on, and the check stops. The same happens
with a four-line module and is not a fault of the design's logic. The "note 1
applied" runs were made on a copy of the project in which each of the three
writes is a loop over the eight counters with a constant index, which reads
the same in both tools. The statement must be rewritten that way in
``rtl/shared_walker.sv`` before the check can pass on the repository.

The "skid buffers" rows are signoff mutants on the working tree of the slice
skid-buffer change, which places a two-entry skid buffer on each of the
slice's memory and pad request outputs and a pin register on its memory
responses. The change redraws the mutants, so the numbers of those rows differ
from the earlier ones. The "bench before" runs use the eleven runs of
section 1 as they were, and the "bench after" runs add the two scenarios of
section 3.2.

The run folders are listed below (``build/`` is the build folder).

================================  ============================================
Run                               Folder
================================  ============================================
ite, before, as committed         ``build/verif/ite``
ite_slice, before                 ``build/verif/ite_slice``
ite, before, note 1 applied       ``build/verif/scratch/build/verif_ite``
ite, after                        ``build/verif/scratch/build/verif_ite5``
ite_slice, after                  ``build/verif/scratch/build/verif_slice5``
ite, skid buffers, before         ``build/tb_fix/mut_top``
ite, skid buffers, after          ``build/tb_fix/mut_top_after``
ite_slice, skid buffers, before   ``build/tb_fix/mut_slice``
ite_slice, skid buffers, after    ``build/tb_fix/mut_slice_after``
================================  ============================================

The "before" runs of the committed bench used its seven runs without seeds,
and the later ones the eleven runs of section 1.

3.1 Survivors
-------------

The survivors of the "bench after" runs of the skid-buffer change and the
reason each is left are given below.

======  =======  ===========================================  ================================================
Level   Number   Change                                       Reason
======  =======  ===========================================  ================================================
ite     0        ``node_pad_valid`` also falls outside the    equivalent: ``hash_valid`` rises only after the
                 MAC states (slice_walker.sv:1010)            request made on entry to S_FILL_MAC or
                                                              S_EVICT_MAC and falls on leaving it, so the
                                                              dropped state term is always true
ite     10       way 0 tag macro of the node cache sees set   not reached: sets s and s+4 share way 0's tag,
                 address bit 2 stuck at 1                     which shows only when a dirty node loses its tag
                                                              this way and a child of it is fetched again
ite     14       register hold fields loaded in every         not observable: they differ only if
                 ``clk_reg`` cycle (reg_port.sv:90)           ``reg_write``, ``reg_addr`` or ``reg_wdata``
                                                              change during a request, which the handshake
                                                              forbids, and the core side samples them within
                                                              three core cycles of the request
ite     29       ``host_req_ready`` of slice 2 rises one      not observable: the interface lets ``ready``
                 cycle later after the MAC frees the high     rise at any time, and the MAC sets the pace of
                 half of the line register                    a hit stream. The workload keeps 16.0 cycles a
                 (slice_request_buffer.sv:351)                line with this change, and did so in a scratch
                                                              run with every pad held until 30 cycles after
                                                              its request left the slice, beyond the 21 of
                                                              interface section 3.5
ite     97 (c)   write slot 3 of the shared walker never      not reached: needs a fetch of a node whose write
                 matches a fetch (shared_walker.sv:254)       sits in slot 3, with four shared writes in
                                                              flight; the evictions run meets slots 0 to 2
slice   24       PLRU touched on a miss as well as a hit      replacement order only: the fill that follows
                 (slice_walker.sv:816)                        touches its own way, and every response and
                                                              node write stays correct
slice   104 (c)  PLRU bits lose their reset                   equivalent in use: fills take invalid ways first,
                 (slice_cache.sv:105)                         and the four touches that fill a set write every
                                                              PLRU bit of it
======  =======  ===========================================  ================================================

Mutants marked (c) are of the control draw. Slice survivors are numbered as
in the partition's own run. Two survivors of the earlier record are caught
now, both by the pad backpressure of section 3.2. These are the slot 1
source bit of the slice 0 pad stage (ite 102), given before as not reached,
and the walker entry index loaded while idle (slice 91), given before as
equivalent in use. The second reason does not hold once the pad buffer
fills.

3.2 Tests for the skid-buffer change
------------------------------------

The change left three new survivors at the top: the pad buffer's
``in_ready`` stuck at 1 (ite 4, slice 90), the merge count's bit 0 stuck at
0 in one lock entry (ite 108) and the late ``host_req_ready`` of ite 29. No
run ever filled the pad buffer, and no run merged an INCREMENT into that
entry for that child. Two scenarios were added to existing runs, so the
bench keeps its eleven runs. They are listed below.

==========================================  ==========  =======================================================
Scenario                                    Run         Catches
==========================================  ==========  =======================================================
pad and memory requests held back           stress      pad buffer overrun (ite 4, slice 90), pad stage slot 1
                                                        source (ite 102), walker entry index (slice 91)
INCREMENTs of four slices merged in one     evictions   lost merge count (ite 108)
lock entry
==========================================  ==========  =======================================================

In the first, each host sends VERIFYs of 16 written lines, with one UPDATE of
those lines in twenty and one UPDATE of a new granule in twenty, while the
DRAM and encryption engine models take a memory beat or a pad request in 5% of
the cycles. The pad requests of the hits then fill the slice's pad buffer and
the crypto chain, and the misses and write-backs fill the memory path. Every
response is checked as in the other scenarios. With the pad buffer's
``in_ready`` stuck at 1, a pad request is overwritten and the pads after it go
to the wrong lines:

.. code-block:: text

   ERROR 129705.2 ns cycle 110294: host1 VERIFY line 0x184800b tag 27: MISMATCH for the correct stored MAC under counter 1 (interface 1.3, 3.3)

In the second, all four hosts update one line each under one even L5 node, a
cycle apart and in an order that turns every round. Child h (h + 4 in odd
passes) falls into one L4 set of slice h, so from the fifth round of a pass on
the four slices write back sibling L4 nodes and send their INCREMENTs within a
few cycles. The memory and pad latencies are fixed to keep the slices in step.
The verify of an unwritten line under an odd L5 node adds one READ a round, so
that the entry merged into moves around the table. Over 64 rounds the table
merges 128 INCREMENTs, into 116 of its 128 pairs of entry and child (counted
with a probe in a scratch build of the bench). A lost merge leaves a slice
waiting for its completion:

.. code-block:: text

   ERROR 263752.7 ns cycle 224279: updates below L5 node 352: 1 requests unanswered after 100000 cycles

With both scenarios the top's eleven runs take 36.2 s (``rtl_simulation_s``,
the top's run alone), of which the scenarios take about 1.6 s. The unchanged
runs take longer than section 1 gives (the review run takes 8.6 s for 313,129
cycles). Line and branch coverage are 99.45% and 97.46% at the top, and 99.46%
and 98.04% in the partition, with ``FIGURE cycles_per_line`` at 16.0.

4. Tests added
==============

The following scenarios were added to the bench. Each prints its own PASS or
FAIL line, and all checks are made at the ports against the reference model.

==========================================  =========  =========================================================
Scenario                                    Run        Catches or reaches
==========================================  =========  =========================================================
dirty L5 node evicted below an uncached     evictions  descent through an uncached L6 node, fetch of a
L6 node                                                never-written node as zeros
dirty L7 node evicted into the root         evictions  root read, add and write
dirty L5 node evicted below uncached L6     evictions  root update, fetch and check of written ancestors
and L7 nodes                                           on the way down
dirty L6 node evicted below an uncached     evictions  L6 eviction, L7 miss during an eviction
L7 node
TREE_FAULT for a tampered L7 node, L5 node  evictions  failed checks of shared nodes met by a READ
path fetched again while its write-back is  evictions  interface 4.3 on every slice, with the write held
unanswered                                             in the second entry of the write-back buffer
shared evictions, verify                    evictions  every line written in the run
memory and crypto ports stalled             basic      full request queues in the memory and pad chains
workload warm-up over all four ways         workload   pseudo-LRU choice of the fill (section 4.1)
register access held after ``reg_ack``      basic      the port waiting for ``reg_req`` to fall
gaps between the two request beats          basic      a host dropping ``valid`` between beats
==========================================  =========  =========================================================

The evictions run lets host 0 update one line under each of a list of L5
nodes, one request at a time. Even L5 nodes under child 0 share one L4 set of
slice 0, so from the fifth granule on every fill writes back a dirty L4 node
and retires an INCREMENT. L6 nodes 24 and 56 share a node-cache set with L7
node 0, and L6 nodes 27 and 59 with L7 node 3, so the order of the list
decides which ancestors have left the cache when a dirty node is evicted. The
DRAM model holds write responses of L0 for 3000 cycles, of L4 for 1000 and of
L5 to L7 for 4000, so that fetches meet their own write-backs in flight.
Only host 0 runs while a shared node is tampered with, so the tampered node is
fetched for a READ and never met by an INCREMENT.

4.1 Workload
------------

The workload's 64 lines fill all four ways of two L0 sets of each slice. The
warm-up uses L0 node 0 again before a fifth node of the set, so pseudo-LRU
must replace node 64 and keep the four nodes of the verify phase. A cache
that always replaces one way then misses in the verify phase, and the run
fails the throughput bar of interface section 3.5 (22.7 cycles a line
against 16). The figure of the correct design is unchanged at 16.0 cycles a
line, with no memory read in the verify phase.

5. Proposed exclusions
======================

The following ``[[coverage.exclude]]`` entries are proposed for both
configurations. Each names code that no input reaches.

.. code-block:: toml

   [[coverage.exclude]]
   module = "shared_walker"
   text   = ["if (result_valid) begin"]
   reason = "the node cache answers every lookup in the next cycle, and the walker never writes while it looks up"

   [[coverage.exclude]]
   module = "*walker"
   text   = ["default: begin"]
   reason = "state codes outside the enumeration are never loaded"

   [[coverage.exclude]]
   module = "slice_walker"
   text   = ["else if (scan_child == 3'd7) begin"]
   reason = "a victim with a nonzero child count always has a cached child, so the scan hits first"

Both bars are met without them.
