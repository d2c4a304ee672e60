=====================================
Re-key ECO on the routed top
=====================================

The re-key revision is meant to go into the top as a functional ECO on the
base's routed database. ``eco/rekey_eco.tcl`` is that stage: it finds its
objects by query, adds the REKEY register on spare flops, gates the lock
table's merge term, extends the register port's read-back to bits 3:0, puts
new flops on existing clock leaves and scan chains, routes the changed nets
and writes the result to ``build/rekey``. The runs below were made on
2026-12-27 on the fourth pass's routed top (``base``) and on the sixth
pass's tree database (``s6``, ``4_cts.odb``), the newest top database at the
time. The stage stops on both before any edit, for the reasons in section 3,
so no ECO layout exists and no figure of a finished ECO is given.

1. Stage
========

The stage is run by ``make rekey-eco`` (``eco/rekey_eco.mk``), and ``make
rekey-synth`` synthesizes the revised RTL for the comparison. The stage's
inputs and outputs are listed in the table below.

============================================  ==============================================================
File                                          Use
============================================  ==============================================================
base ``6_final.odb``, ``.sdc``, ``.spef``     routed database, constraints and parasitics before the ECO
base ``2_1_floorplan.odb``                    drivers and loads of the kept nets (``eco/rekey_names.tcl``)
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

The realization follows the brief's, with two changes that need fewer
cells. The picked request's re-key bit enters each entry's product through
``free[h] = ~R[h] & ~picked_rekey``, so that an entry takes two gates
(OA222 and OA211), and every ``merge_ok[s]`` is replaced by the OR of the
gated ``entry_merge``. Both are exact only in reachable states (3.3).

2. Runs
=======

Each run of the stage is listed in the table below.

================================  ==================  ========================================================
Run                               Database            Result
================================  ==================  ========================================================
``make rekey-eco-fails``          base ``6_final``    stopped before any edit: 27 objects missing; target passes
object check (scratch copy)       s6 ``4_cts``        stopped before any edit: 22 objects missing or unusable
register port half (scratch)      s6 ``4_cts``        decode, REKEY on spares, read-back copies, leaves and
                                                      chains built; 34 new cells legalized with
                                                      every base cell locked; stopped before the
                                                      detailed route (no wires)
route trials (scratch)            base ``6_final``    section 4
================================  ==================  ========================================================

The object check on s6 listed these lines among others:

::

  rekey_eco: u_lock_table/pick[0] lost its name, and its driver u_lock_table/_07584_/Y is gone
  rekey_eco: no net u_lock_table/entry_merge[3]
  rekey_eco: u_lock_table/entry_merge[6] feeds 8 of 32 registers it decides; not u_lock_table/entry_count[193] and 23 more
  rekey_eco: 64 of 64 u_lock_table/entry_holders flops are not in the layout (head_holders has no load at the top, and the floorplan removes dead logic)

The register port half put the three ``core_rdata`` flops into chain 16
after ``u_reg_port/ack_level`` and the three register-side flops into chain
19 after ``u_reg_port/reg_rdata[27]``.

3. Why the stage stops
======================

3.1 Holder flops
----------------

The merge condition reads ``entry_holders``, but the base reads the holders
only at ``head_holders``, which ``rtl/ite.sv`` leaves without a load. The
floorplan's ``eliminate_dead_logic`` therefore removes all 64 holder flops
and their logic (``Removed 406 unused instances`` in the fourth pass, 407 in
the sixth). Synthesis still has them: ``1_2_yosys.v`` of s6 holds 64
``entry_holders`` flops, ``2_1_floorplan.odb`` none. Building them again in
the ECO takes 64 flops, one OAI22 each for the next state, and an AND2 and an
AOI21 for each entry, about 160 cells, twice the bound of 80 on their own.

3.2 Kept nets
-------------

``SYNTH_KEEP_NETS`` keeps the named nets as wires, but the mapper is free to
build their function again for some loads. In s6's ``1_2_yosys.v``,
``entry_merge[3]``, ``[4]``, ``[7]``, ``[9]``, ``[13]``, ``[14]`` and
``merge_ok[3]`` have no load at all, so the floorplan removes them too. The
registers of each entry that read its ``entry_merge`` net, out of the 32
count and 4 holder flops that the merge term decides, were counted in that
netlist by a scratch script, as the table below shows.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Entry  0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Read   12    8     8     0     0     24    8     0     24    0     11    8     8     0     0     8
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

``grant[3]`` does not read ``merge_ok[3]``, and ``grant[1]`` does not read
``pick[1]``. Gating the kept nets would leave most merges ungated. The names
also do not last: by ``3_3_place_gp`` none of ``pick[3:0]`` keeps its name,
and by ``4_cts`` the floorplan's drivers of ``pick`` and of most
``entry_merge`` bits are gone. The stage therefore checks that each kept net
still feeds every register it decides, and stops where one does not.

3.3 Equivalence of the realization
----------------------------------

The brief's realization and the stage's equal the RTL only where ``pick``
is one-hot or zero, no two open entries share a node, and an open entry has
a holder. These hold in every reachable state (the first two are the lock
table's own assertions), but not for every register state. The sign-off's
``equiv`` reads as a combinational comparison with matched registers (the
last top run's ``equiv`` folder holds an ABC ``&fraig``/``&sat`` script), so
it can be expected to find counterexamples with ``pointer`` at zero or with
two open entries of one node, in ``entry_count``, ``entry_holders`` and
``grant``. An exact realization needs each slice's merge term of each entry,
which no kept net carries.

4. Routing on the routed top
============================

A trivial change (two spare gates, one new OA211 and the spare tie nets
they left, five to seven nets) was routed on the base's ``6_final.odb`` to
find a detailed route that fits in four threads and 12 GB. The trials are
listed in the table below.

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

The stage uses the fence, routes in rounds of five iterations, and takes up
a fenced net named by a marker in the next round with its own global
route. That has not been run to a clean result, and with the abort after
the router's last iteration it cannot yet finish. ``REKEY_ROUTE_FENCE=0``
routes without the fence in one round, as the slice's timing ECO did, which
takes the memory of a full route of the top (over 20 GB at twelve threads in
the fourth pass).

5. Cells the ECO needs
======================

The table below counts the cells of the stage's own netlist edits on a base
that keeps the holder flops and whose kept nets reach their registers; it
is counted from the script, not from a run. A column for the base as it is
adds the holder flops built again.

=======================================  ==============  ==============
Part                                     Holders kept    Holders built
=======================================  ==============  ==============
address decode and write enable          7               7
REKEY next state (spares reused)         1               1
picked re-key bit and ``free[3:0]``      2               2
entry gates (two an entry)               32              32
``merge_ok`` OR                          5               5
read-back bit 0                          2               2
read-back bits 1 to 3 (flops and gates)  24              24
holder flops and next state              0               164
**Added**                                **73**          **237**
Spares reused                            20              20
=======================================  ==============  ==============

6. What was not run
===================

- No ECO layout was made, so there is no final report, GDS, merge path
  timing or route marker count of the ECO, and no sign-off run of
  ``signoff/ite_eco.toml``.
- ``make rekey-synth`` was not run.
- The lock table half of the stage has run only as far as its object
  check, on s6's tree database. The sixth pass's routed database was not
  available.
- The equivalence of the realization with the RTL was reasoned, not run.
