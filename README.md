# Ventoux-ITE

Ventoux-ITE is the integrity tree engine of a CXL memory expander controller,
built on ASAP7 at 850 MHz. It keeps a counter tree over 8 GiB of protected
device memory for four hosts. The partition `ite_slice` is placed four times,
once per host, and holds that host's 4-way metadata cache (four 64x28 tag and
four 256x128 data SRAMs), its MAC unit, its merge stage and its subtree
walker. The top level `ite` holds the shared node cache (four 64x256 and two
64x28 SRAMs), the root in flops, the lock table that orders and merges slice
updates to shared nodes, the memory and crypto arbitration, and the register
port.

![Routed top level of the RTL before the fixes, fifteenth pass before its timing ECO: the four slices above the band and the node cache SRAMs in it, with the worst setup path of the flow's final report (red) and its launch (cyan) and capture (green) clocks; its two route markers lie in the lock table's corner at x 494.8 um and are too small to show](runs/pictures/ite_fifteenth_pass.png)

## Status

The RTL was frozen at commit bb36d06 and changed after the layout at commit
8d19744 for two faults, each with a test that fails on the earlier RTL
(Design fixes after the layout):

- A failed INCREMENT, the write-back of a dirty L4 node whose L5 node fails
  its check, now ends the request in TREE_FAULT and keeps the L4 node cached
  and dirty. Before, the slice wrote the node under counter 0, and an older
  copy of its subtree could verify again once the L5 node was intact.
- The core side of the register handshake now follows `rst_reg_n` through a
  synchronizer of its own and takes an access only outside the core reset,
  so both resets at their minimum lengths from power-up leave every register
  at its reset value, and a core reset no longer cuts a read's acknowledge
  short.

The constraints now bound the core reset's assertion from the top's pin to
every register to one core period, split between the levels (Integration
Notes, section 4.1), and the project's checks time that path through the
synchronizers' clear arcs and report the clock skew over all sinks, SRAMs
included (commit 5bef994).

Both levels must be laid out again on this RTL. The partition was built
again on it from an empty build folder (flow of 3ca8fba) and routed with no
violations after seven detailed route passes (3 h 25 min on four threads).
Its timing ECO, which changes no wire, mended a hold miss of 2.7 ps at FF by
swapping 24 cells of the failing paths for their twins of a higher threshold
voltage (commit 122bad1), and the partition is signed off on the fixed RTL:
SIGNOFF PASS in a whole recorded run, setup +17.9 ps at SS and hold +1.5 ps
at FF (Design fixes after the layout, section 4). Its clock tree misses the
specification's insertion and skew at SS, and its skew over all sinks at SS
and TT (table below).

![Routed partition on the fixed RTL, signed off (its ECO swapped cells for twins of the same shape and changed no wire): the four data SRAMs in two columns on either side, the four tag SRAMs at the top centre](runs/pictures/ite_slice_routed.png)

The top is synthesized, placed and given its clock tree on the new RTL
(46,342 logic cells by the flow's count; synthesis and placement of the flow
of 79e0f07, tree of the committed flow; stamps recorded), but is not yet
routed (Design fixes after the layout, section 5). Its placement check reads
setup -260.4 ps at SS (TNS -85.4 ns) and hold -3.7 ps at FF on estimated
parasitics with ideal clocks, worst on the memory chain's third stage. Its
timing-driven global placement diverged and kept an overlapping snapshot; a
trial with that mode off read -371.7 ps, so the placement stands. The tree's
repair took it to setup +42.2 ps and hold +5.0 ps. A first global route
converged with no overflow and read setup +41.2 ps and hold -3.2 ps on its
own parasitics, but that database was lost when a stamp fault (mended at
d46fde9) made make rerun the tree, and the global route was started again
(`make do-grt-ite` on the same tree, flow of d46fde9; 2 h 51 min). The rerun
gave the same figures (no overflow, setup +41.2 ps, hold -3.2 ps), and its
database is the top's global route. Its detailed route (`make route-ite`,
fourteen threads) was stopped during its twelfth pass, after 5 h 22 min,
at 1,159 markers after the eleventh, all but one in a 75 um by 25 um box of the lock table's corner where the
fifteenth pass had 177 at that point, because it could not end within the
session (Routing of both levels, section 24); no detailed route, ECO or
sign-off of the top on the fixed RTL exists yet. Apart from the global route's overflow, every
top figure in the table below is of the fifteenth pass, on the RTL before
the fixes (flow of 1c8c8d6, run records of Routing of both levels, section
23, and Sign-off runs, section 19), and stands only until a pass on the new
RTL replaces it. That pass was routed to two M2 shorts in the lock table's
corner, and its timing ECO repaired setup and hold in its own estimate but
stalled at 462 markers in the route of its touched nets when the session
ended (table of runs). The route-fix stage (flow/route_fix.mk) was written
for those two shorts and runs at commit ef06c42. The passes of the top and
the cause found in each are recorded in runs/ (Routing of both levels,
Clock tree runs, Sign-off runs).

The re-key revision (the functional ECO) is specified (Interface
Specification, sections 6.5 and 6.6), modelled, proved against its
reference and tested on RTL (eco/, `make rekey-bench rekey-xcheck
rekey-unit rekey-model rekey-proofs`). Its patches were regenerated on the
new base, and its bench (12 of 12 runs) and four-state check pass. Its
physical ECO stage ran as a trial on the fixed RTL's tree database: 78
cells added (bound 80), 16 spares reused, none moved, and its logic check
found the gates equal to the revision, once it learned to take back a
repair's clone of a merge term's driver and to find `access` after the
placement had removed its named buffer (commit 6d7b0ae; Re-key ECO on the
routed top, section 11). It has not yet run on a routed top of the fixed
RTL. The table gives each target against its latest measured figure.

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Core clock at SS, slice | 1.176 ns, no negative slack at sign-off | setup +17.9 ps at SS on the fixed RTL (+32.0 ps in shift); the earlier RTL's third pass +14.9 ps after its ECO | `signoff run --record` of the slice on the fixed RTL (flow of 3ca8fba, ECO of 122bad1), Design fixes after the layout, section 4; Sign-off runs, sections 7 and 17 | met on the fixed RTL |
| Core clock at SS, top | 1.176 ns, WNS no worse than 0 at sign-off | fifteenth pass as routed, before its ECO: -70.2 ps at SS on 143 endpoints (TNS -2.44 ns; slice 0's lock_req_node to the lock table's counters); its ECO repaired it to +10.5 ps in its own estimate, route not finished. Earlier: fourth pass -99.3 ps at sign-off; thirteenth pass as routed -136.5 ps on 909 endpoints | partial `signoff run` of s15f (flow of 1c8c8d6), Sign-off runs, section 19; fourth pass (flow of 0f5bd3b), section 8; thirteenth pass (2fe29e5), sections 13 to 16 | open |
| Hold at FF | no negative slack | slice on the fixed RTL +1.5 ps at FF after its ECO swapped 24 cells of the failing paths for higher-threshold twins (it read -2.7 ps on 8 of 13,962 endpoints before); top, earlier RTL, fifteenth pass as routed -32.3 ps at FF on 53 endpoints (mem_rsp_valid to the memory chain), -15.7 ps SS, -21.5 ps TT, repaired to +10.0 ps in the ECO's estimate, route not finished; fourth pass -87.7 ps, flat -46.6 ps | `signoff run --record` of the slice on the fixed RTL (flow of 3ca8fba, ECO of 122bad1), Design fixes after the layout, section 4; Sign-off runs, sections 7, 8 and 19 | met for the slice; open at the top |
| Insertion and skew | 595 ps and 100 ps overall, 350 ps and 80 ps in a slice | slice on the fixed RTL: insertion 354.6 ps at SS, register skew 87.6 ps at SS, 63.0 TT, 56.0 FF; over all sinks with the SRAMs 114.1 ps SS, 85.3 TT, 75.1 FF, a miss at SS and TT since the tag SRAMs are clocked early for useful skew (earliest sink a tag SRAM at 240.5 ps SS); earlier RTL's third pass: 340.8 ps and 66.9 ps at SS; top, earlier RTL, fourth pass, flat: insertion 801.3 ps SS, 622.0 TT, 522.8 FF, skew 226.4, 196.2 and 179.5 ps. Eighth pass after the tree, flow's estimate at SS: band registers 381 to 470 ps, slices' registers balanced to 432 to 441 ps mean. Trial clk4 on the ninth pass's placement, hierarchy from placement with M5 clock wires: 577.6/88.0 ps SS, 383.2/60.7 FF, 451.8/69.3 TT; with the check's own wire estimate 637.3/114.3 SS | scripts/check_clock_tree.tcl on the signed-off slice of 3ca8fba (parasitics of its recorded run) and on the slice's third pass and on the top's fourth pass; flow run of af9a8e2 (Clock tree runs, section 8); trial of 9503f43 (section 9) | open: slice misses at SS on the fixed RTL, all-sink skew missed at SS and TT; top open |
| Reset assertion | the core reset reaches every register within one core period of the top's pin | slice, pin to registers through its synchronizer: 296.9 ps SS, 220.0 TT, 178.0 FF; top and flat not yet measured (no layout on the fixed RTL) | scripts/check_reset_path.tcl on the signed-off slice of 3ca8fba (parasitics of its recorded run) | slice within its share; top open |
| Clock slew | the kit's 60 ps at TT | slice on the fixed RTL 44.7 ps at its 6,630 register clock pins, clocks passes at sign-off (the project's clock tree check notes 77.9 ps at TT at a leaf buffer's input, clkbuf_leaf_41_clk_core_regs/A, which sign-off's slew item does not measure); top, earlier RTL, fifteenth pass 169.1 ps on 24 of 8,202 pins, all registers of the memory chain's first stage behind leaf nets of up to 183 um (split from 95cf025, not yet routed); fourth pass 228 ps on 28 pins | `signoff run --record` of the slice on the fixed RTL (flow of 3ca8fba, ECO of 122bad1); scripts/check_clock_tree.tcl on its parasitics; partial run of s15f, Sign-off runs, section 19 | slice met at its sinks; top open |
| Electrical | the kit's slew and capacitance limits, a buffer at each port | slice on the fixed RTL: electrical passes at sign-off; top, earlier RTL, fifteenth pass as routed 508 / 320 / 415 pins over at SS / TT / FF (worst 0.483 ns in the shared walker) and scan_in[17] unbuffered; the ECO buffers that port and left 269 slew pins in its estimate; capacitance passes | `signoff run --record` of the slice on the fixed RTL (flow of 3ca8fba, ECO of 122bad1), Design fixes after the layout, section 4; partial run of s15f, Sign-off runs, section 19 | slice met; top open |
| Global route | no overflow | slice 0 on the fixed RTL after 7 extra iterations; top on the fixed RTL 0 after 16 extra iterations (usage 21.20%, the same in both runs of its global route); top, earlier RTL: eighth pass 0 with 25% of M2 held back (the sixth pass, with the lock table under the band's buses, ended with 70); ninth pass, committed synthesis: not converged (overflow 3,519 at the fifth extra iteration, stopped at the 23rd); with the placement regions 0 in the tenth and eleventh passes | flow run of 3ca8fba (slice); flow run of c6336a5 (top, fixed RTL), Design fixes after the layout, section 5; flow runs of af9a8e2, e666b32, 741100e, 6491f36 and c1ab245, Routing of both levels, sections 10 to 13 | slice met; top met at global route |
| Detailed route | no violations | slice 0 on the fixed RTL after seven passes (3 h 25 min on four threads), routing passes at sign-off; top on the fixed RTL: stopped at 1,159 markers after eleven passes, all but one in the lock table's corner (no database); top, earlier RTL, fifteenth pass 743 after six passes and 2 after 24 (two M2 shorts in the lock table's corner), which routing and lvs at sign-off find alone; fourth pass 566 after twelve passes; thirteenth pass 1 after 24 | flow run of 3ca8fba (slice); flow run of cd13df6 (top, fixed RTL), Routing of both levels, section 24; flow run of 1c8c8d6, section 23; Sign-off runs, section 19 | slice met; top open |
| Port budgets, derates, crossings | the specification's | slice on the fixed RTL: sdc, constrained, exceptions and crossings pass at sign-off | `signoff run --record` of the slice on the fixed RTL (flow of 3ca8fba, ECO of 122bad1), Design fixes after the layout, section 4 | met for the slice |
| Slice outline | 1.5:1 at 53% | 176.040 x 117.450 um (1.499:1), 52.95% | scripts/check_targets.tcl on the second pass | met |
| Top outline | from the slices at 53% | 750.816 x 213.570 um | flow runs of bb36d06 and later | recorded |
| Channels between slices | at most 12 um | 10.15 um | scripts/check_targets.tcl | met |
| SLVT share | at most 32% of cells | slice 0.4%, top 0.8%, engine 0.5% (1,061 of 217,189 cells) in the routed layouts | scripts/check_targets.tcl on the slice's third pass and the top's fourth | met |
| Static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice on the fixed RTL 0.397% (VSS) at sign-off's ir; top fifteenth pass (grid of 5652ae8) 2.30% at sign-off's ir; fourth pass 3.66% (VSS) and 3.32% (VDD) | `signoff run --record` of the slice on the fixed RTL (flow of 3ca8fba, ECO of 122bad1), Design fixes after the layout, section 4; partial run of s15f, Sign-off runs, section 19 | met at both levels by sign-off's ir; the project's sum of slice and top drop not run on the fifteenth pass |
| SRAM macros | 38 | 38 (8 in each slice, 6 in the top) | synthesis of bb36d06 | met |
| Cells | about 117,000 | 154,206 logic cells by the flow's count on the fixed RTL (4 x 26,966 + 46,342), which takes each netlist's ten module instances as cells, at a 32-bit digit, the top's lock table in gates of at most three inputs | synthesis of the flow of 5bef994 | planned size corrected in the specification, section 10 |
| Throughput | at most 16 cycles per line (32-bit digit) | 16.0 cycles per line | bench workload, `signoff run` of the slice | met |
| Lock grant bound | 4 cycles | proved for conflict-free requests | `make proofs` | met |
| Bench | every run passes | 11 of 11 runs pass at both levels, the re-key revision 12 of 12; the four-state check passes on both revisions from an unknown start and from the failing power-up values | CI of bdb22fc; `make rekey-bench rekey-xcheck` | met |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 19 of 20, slice 29 of 30 and 19 of 20 | CI of bdb22fc | met |
| Coverage | 90% of lines and branches | top 99.45% and 97.46%, slice 99.46% and 98.04%; the shared walker's drop of a write-back victim (rtl/shared_walker.sv, lines 583 and 584) is not reached | CI of bdb22fc | met |
| Scan chains | every chain shifts on the final netlist | 4 of 4 slice chains; 20 of 20 through the top's final netlist and four slices; a copy with a stage bypassed fails | tests/scan/self_test.sh on the slice's second pass and the top's fourth | met |
| Sign-off | SIGNOFF PASS at every level | slice on the fixed RTL: SIGNOFF PASS in a whole recorded run (29 checks pass; frozen, antenna, rebuilt, levels and record not applicable), setup +17.9 ps at SS, hold +1.5 ps at FF, 54 min at -j 6; top: no run on the fixed RTL (earlier RTL, fifteenth pass before its ECO: 14 checks pass, routing, lvs, slack, clocks and electrical open) | `signoff run --record` of the slice on the fixed RTL (flow of 3ca8fba, ECO of 122bad1), Design fixes after the layout, section 4; Sign-off runs, section 19 | slice signed off; top open |

## Test command

    make ci

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` for
both levels, the four-state check of the RTL (`make xcheck`), the
partition's flow through global placement with its placement and floorplan
checks, the supply via fix stage on a malformed and a missing marker report
(it must stop on both), the placed partition's timing views, the top's
synthesis, and `signoff run --early` on both levels. `.ci/run` installs what
it needs and calls it, and CI also runs the re-key revision's bench and
four-state check on its patched copy. A CI run from a fresh clone of commit
6d7b0ae, with an empty HOME, passed in 73 min 31 s at the lowest priority
beside the top's fourteen-thread detailed route (0be80cd: 27 min 18 s
beside its global route).

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator,
Icarus Verilog, SymbiYosys with Z3, and (for `make model`, outside CI) rumur.

Other targets:

| Target | What it does |
|---|---|
| `make place` | both levels through placement, the partition first |
| `make final` | both levels through the clock tree, routing, fill, timing ECO and GDS, in stages that each keep their database and rerun only when their inputs' content changes: `cts-LEVEL` (tree), `grt-LEVEL` (global route), `route-LEVEL` (detailed route, fill and the flow's report, kept as 6_routed), `final-LEVEL` (timing ECO from 6_routed, and GDS) |
| `make signoff` | `make final`, then `signoff run` on both levels, the clock tree (registers and all sinks), flat timing, reset assertion path, figures and scan shift scripts, then `make handoff` |
| `make xcheck` | the four-state check of the RTL from both resets at their minimum lengths (`make rekey-xcheck` for the re-key revision) |
| `make handoff` | the hand-off views of the base and the re-key revision, written from their routed databases into build/handoff |
| `make do-eco-ite_slice` | the slice's timing ECO alone, on the database in 6_final (part of `make final-ite_slice`, which first copies 6_routed there): sign-off parasitics, setup by sizing to twins and hold by swapping path cells for their twins of a higher threshold voltage (`flow/eco_repair.tcl`), swaps applied in place with every wire kept (`flow/eco_swap.tcl`), final report |
| `make do-eco-ite` | the top's timing ECO alone, on the database in 6_final (part of `make final-ite`, which first copies 6_routed there; `ECO_VARIANT` names another flow variant than base): sign-off parasitics, slew and setup repair, hold by the same twin swaps first and buffers for what they leave, with 10 ps margins, legalization, global route and detailed route of the touched nets only (`flow/eco_repair.tcl`), final report |
| `make model` | the two Murphi models of the lock protocol and pipeline |
| `make proofs` | the lock table's equivalence and grant-bound proofs |
| `make unit` | the unit benches of the MAC, lock table, slice and top |

`make handoff` writes each revision's views into build/handoff/REVISION,
in an `ite` and an `ite_slice` folder: the GDS (the top's with the slices
merged), the LEF abstract, the netlist, the SDC of each mode, and the Liberty
model and SPEF of each corner (slow, typical and fast, the flow's names for
SS, TT and FF). The top is read from its final database in build/ite for the
base and in build/rekey for the re-key revision, and the slice, the same in
both, from its own. Each session runs alone on HANDOFF_THREADS (4) threads.
The models are made from the func SDC less its port drivers, port loads and
global derates, as the slice's flow views are. The kit's extraction rules
hold one process corner, so a level's three SPEF files carry the same
parasitics. Each revision's manifest.txt gives every file's size, SHA-256,
commit, database and date. The target stops on a missing input and on a
missing or empty view (`make handoff-fails`). At two threads, on the top's
fourth pass and the slice's third pass, the slice took 4 min and each
revision's top 8 min.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: tree, units, lock table, clocks, floorplan, budgets, sizes |
| `doc/interface.rst` | ports, formats, registers, lock protocol and resets, for verification |
| `doc/model_checking.rst` | the Murphi models, what they check and leave out, what they found |
| `doc/design_review.rst` | the review findings with their tests and results |
| `doc/integration.rst` | integration notes for the chip team: outline, pins, clocks and port budgets, supplies, programming, scan, revisions, open items |
| `runs/` | the table of runs and a record of each run that decided something |
