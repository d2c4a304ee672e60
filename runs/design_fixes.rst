=====================================
Design fixes after the layout
=====================================

Two faults of the RTL and two of the constraints and clock checks were found
after both levels had been laid out. This record gives each test run on the
RTL before the fix (commit ef06c42) and after it (commit 8d19744), with the
lines that the runs printed. Each test was first run on the old RTL and seen
to fail there.

1. A failed INCREMENT
=====================

A slice that evicts a dirty L4 node sends an INCREMENT of its L5 node. When
the shared walker fetches that L5 node and its check fails, the completion
carries counter 0 and a count. The slice walker took that mark only for a
READ. For an INCREMENT it went on to write the L4 node under counter 0 and
invalidate it, so the node's counters left the trusted cache. Once the L5
node was intact in DRAM again, the unchanged counter for that child accepted
the L4 node's previous copy, and a child that had never been written was read
as zeros.

The slice now ends the request in TREE_FAULT for both kinds, and the dirty L4
node stays cached, so a later eviction retries its write-back. The shared
walker needed no change: a failed retirement changes nothing, and its own
write-back of a dirty victim raises the lowest cached ancestor before it
fetches the nodes below it, so a failed fetch leaves a node that no copy
verifies again.

The faults run of the bench now ends with the case of the worked example
(host 1, lines 0x16CCA2C and 0x16E9C34, L5 node 0x5B) and the same case on
host 0, the slice that the partition's sign-off watches. It copies the path
of line A from the DRAM model, flips one bit of the L5 node, evicts both L4
nodes, restores the L5 node, and replays the old copies.

=================================  =====================================================  ==========================
Run                                Lines printed                                          Result
=================================  =====================================================  ==========================
old RTL, host 1                    ``VERIFY of line B after N was put back answered       BENCH FAIL, 19 errors
                                   UNWRITTEN with counter 0``; ``replay of line A after
                                   N was put back: its MAC under counter 1 answered
                                   PASS with counter 1``
new RTL, host 1                    ``L4 node 0x2d9 after 5 fills of its set: 2            BENCH PASS
                                   write-backs failed, node still cached``; ``VERIFY of
                                   line B ... answered PASS with counter 1``; ``replay
                                   of line A ... answered TREE_FAULT``; after the
                                   retries PASS 2, PASS 1 and MISMATCH 2
=================================  =====================================================  ==========================

The case was also run on hosts 0, 2 and 3 and with seeds 1 to 8, 21 and 99
on the new RTL, and passed each time.

2. The register port at power-up and across a core reset
========================================================

The core side of the register handshake was reset by the core reset alone,
while the register side clears its request only at an edge of ``clk_reg``.
With both resets at their minimum lengths from power-up, the core side left
reset before any ``clk_reg`` edge and took the power-up request with the
power-up address and data. A core reset also cut the acknowledge short, and
the access that was taken again after it rewrote the read data while the
register side could still capture it. The core side of the handshake now
follows ``rst_reg_n`` through a synchronizer of its own in the ``clk_core``
domain, and an access is taken only outside the core reset.

==========================================  ========================================================  ==================
Check                                       Old RTL                                                   New RTL
==========================================  ========================================================  ==================
four-state check, unknown start             5,259 failures in 7,313 checks (``ENABLE x host           pass, 6,769 core
                                            req_ready 0000 with no register write``, ``core_rdata     cycles
                                            0x00000000 changed from 0x00000001 before its capture``)
four-state check, power-up values           1,793 failures (``ENABLE changed to 1 without a           pass, 6,769 core
                                            register write``)                                         cycles
bench, resets runs (seeds 7 and 10)         BENCH FAIL, 6 errors each (``request taken while          BENCH PASS
                                            CONTROL.ENABLE is clear``)
bench, crossing run                         BENCH FAIL, 8 errors (``a write of ENABLE seen before a   BENCH PASS
                                            core reset took effect again after it``)
==========================================  ========================================================  ==================

The four-state check (``make xcheck``, now part of ``make ci``) runs on the
RTL as Yosys lowers it and may reach inside the design. In a simulation
without delays a torn read cannot show, so a change of the read data between
the access and its capture stands in for it. The bench cannot set the
register side's power-up state, so its power-up scenario recreates it with a
write that the port has taken just before both resets fall.

3. Bench after the fixes
========================

``signoff run --only design,bench`` on commit 8d19744 with the regenerated
re-key patches: the base 11 of 11 runs (52 s), the partition's bench, and the
re-key revision's 12 of 12 pass. The four-state check passes on the re-key
revision's sources too, and it fails there on the earlier RTL with the
earlier patches (``core_rdata 0x00000000 changed from 0x0000000f before its
capture``, and REKEY set by a write cut by a core reset). The re-key run's
new scenario with a REKEY write behind both resets fails there too (BENCH
FAIL, 3 errors: ``REKEY reads 0x0000000f, expected 0x00000000``). CI of
commit bdb22fc ran coverage and mutants on both levels: top 99.45% of lines
and 97.46% of branches, 26 of 30 and 19 of 20 mutants; slice 99.46% and
98.04%, 29 of 30 and 19 of 20. The shared walker's drop of a write-back
victim is the only new branch that no run reaches. Gate-level simulation was
not run.

4. Slice layout on the fixed RTL
================================

The machine had been replaced, so the slice was built again from the
committed flow into an empty build folder (flow of 3ca8fba). The table gives
its figures.

=====================================  =======================================================
Stage                                  Figure
=====================================  =======================================================
synthesis                              26,966 logic cells by the flow's count
placement                              setup +14.6 ps at SS by the placement check
tree                                   5,760 hold buffers, setup +15.4 ps
global route                           no overflow after 7 extra iterations
detailed route                         14,380, 2,522, 1,992, 61, 6, 5 and 0 markers after
                                       passes 0 to 6, 3 h 25 min on four threads
timing ECO, sign-off parasitics        read setup +13.57 ps at SS, hold -2.68 ps at FF on 8
                                       endpoints; after 2 setup and 24 hold swaps, setup
                                       +17.84 ps, hold +2.10 ps (commit 122bad1)
sign-off (whole run, recorded)         SIGNOFF PASS: setup +17.9 ps at SS, hold +1.5 ps at
                                       FF in func and shift
=====================================  =======================================================

The slice's ECO changes no wire, since every incremental detailed route
tried on the routed slice had stopped on SRAM pins without access. Its first
run mended setup by sizing and stopped on hold, which the resizer mends only
with buffers (``size-only ECO added 6 and removed 0 cells``). The ECO now
mends hold first by swapping cells of each failing path, the launching
register included, for their twin of the next higher threshold voltage, which
has the same pins, and keeps a swap only if the endpoint's hold slack rises
and no setup slack, slew or capacitance suffers (``flow/eco_repair.tcl``).
On the slice of the fixed RTL, 24 endpoints lay under its 2 ps hold margin
(a probe of the same database and parasitics). The ECO swapped 24 cells from
L to R for them (15 launching registers and 9 buffers and gates, among them
the input buffers of ``host_req_data[215]``, ``[228]``, ``[230]`` and
``[156]``), after the setup repair had swapped two cells the other way, and
the 26 swaps were applied to the routed database with every wire kept. The flow's stages after placement were
split at the same commit, so that the ECO reran alone on the routed
database of the flow of 3ca8fba (``make final-ite_slice views``, 12 minutes
with the views), whose route stage's inputs are unchanged since then.

The whole sign-off then ran with ``--record`` (``signoff run
signoff/ite_slice.toml --record -j 6``, 54 minutes) and ended in SIGNOFF
PASS: 29 checks pass, and frozen, antenna (the kit has no antenna rules),
rebuilt, levels and record (its figures are written to runs/signoff.csv and
not compared) are not applicable. Its slack is +17.9 ps setup at
SS and +1.5 ps hold at FF in func and shift (+32.0 ps setup in shift at SS); its static IR drop is 0.397% on VSS and 0.366% on VDD (limit 0.5%).
An earlier run of the same command was stopped once its slack check had
failed on the pending row that listed the hold miss ("nothing fails under
the pending row"); the row was removed and the run started again.

The project's checks on the signed-off run's parasitics give the core reset's
assertion path from the slice's pin to its registers at 296.9 ps at SS, 220.0
ps at TT and 178.0 ps at FF, within the 1,176 ps period (pin to clear 28.7
ps, clear to output 99.4 ps, output to register 168.8 ps at SS). The clock
tree check finds the latest sink at 354.6 ps at SS (limit 350), the register
skew at 87.6 ps at SS, 63.0 ps at TT and 56.0 ps at FF (limit 80), and the
skew over all sinks, the eight SRAMs included, at 114.1, 85.3 and 75.1 ps.
The earliest sink is a tag SRAM at every corner (240.5 ps at SS), clocked
early on purpose so that it samples its inputs before its launching
registers change them. The all-sink skew misses the 80 ps limit at SS and
TT, and the register skew and insertion miss at SS on this layout.


5. Top layout on the fixed RTL
==============================

The top was synthesized and placed on the fixed RTL with the corrected
constraints (flow of 79e0f07; 46,342 logic cells by the flow's count). The
placement check read setup -260.4 ps at SS (TNS -85.4 ns) and hold -3.7 ps
at FF, worst from the memory chain's second stage into its third.

Its global placement log shows why that placement reads worse than the
earlier one of the same netlist: the timing-driven, routability-driven
Nesterov placement ran 4,100 iterations in 2,928 s, inflated cells by 52.3%
for routability, then stopped on a divergence (``GPL-0324``, ``Revert to
iter: 4083 overflow: 0.248``) and kept a snapshot that still overlapped.
A trial with the timing-driven mode off (variant gtd0, not committed)
converged in 825 s with 14.4% inflation, but its placement check read setup
-371.7 ps at SS (TNS -153.0 ns), so the timing-driven placement was kept.

The tree (``do-cts`` of the committed flow on ten threads in a variant,
copied to the base folder and its stamp recorded; the flow runs it on
fourteen) read setup -347.6 ps and hold -76.6 ps before its repair and
+42.2 ps and +5.0 ps after it, with 13,359 hold buffers in 24 min 28 s. The
band's registers arrive at 510.2 / 543.9 / 639.4 ps at SS (min / median /
max, target 539.8 ps), the latest in the memory chain's first and second
stages, whose leaf nets span the spread cells.

The first global route converged with no overflow after 16 extra
iterations (usage 21.20%). Its repair mended setup to +41.2 ps (the flow
keeps 50 ps of margin; worst ``u_slice0/mem_rsp_header[1]``) and hold from
-78.4 ps on 4,324 endpoints to -3.2 ps on one (``u_lock_table/tail[11]``,
SI) on the global route's parasitics, in 2 h 40 min, of which 7,265 s went
to the first repair's hold passes, one fix per endpoint and pass, each with
an incremental global route. That database was lost: the partition's final
stage had been rerun for a change to the shared ECO script (same 26 swaps,
byte-identical database and views), its report wrote the partition's
parasitics again with a new date line, the measured register window
recorded their checksum, and ``make route-ite`` saw a changed tree input,
reran the tree and deleted the global route before it was stopped. Since
commit d46fde9 the window's checksum leaves out that date line, and since
6c96515 the top's stages hash the partition's views rather than its
stamps. The tree was restored from the variant's copy (the same database,
checksum 25287875c1f4962a2be0) and the global route started again
(``make do-grt-ite``, fourteen threads, flow of d46fde9). It ran the same
sequence of repairs and ended with the same figures in 2 h 51 min: no
overflow after 16 extra iterations (usage 21.20%), setup +41.2 ps and hold
-3.2 ps on one endpoint. Its stamp was recorded by hand after the run, since
it ran through the stage's own target.

Its detailed route (``make route-ite``, fourteen threads) was started on
2026-12-30 at 22:35 and stopped during its twelfth pass (5 h 22 min) at
1,159 markers after the eleventh, all but one in the lock table's corner (Routing of both levels, section
24), since it could not end in that session. The re-key ECO stage ran as a
trial on this tree and global route (Re-key ECO on the routed top, section
11): 78 cells added, 16 spares, none moved, and its logic check equal,
after the changes of commit 6d7b0ae. The top's detailed route, its ECO and
the sign-off of both revisions on the fixed RTL have not been run.
