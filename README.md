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

![Routed top level, fifteenth pass before its timing ECO: the four slices above the band and the node cache SRAMs in it, with the worst setup path of the flow's final report (red) and its launch (cyan) and capture (green) clocks; its two route markers lie in the lock table's corner at x 494.8 um and are too small to show](runs/pictures/ite_fifteenth_pass.png)

## Status

The RTL is frozen at commit bb36d06. The partition `ite_slice` is signed
off: its third pass, with a timing ECO at the end of its final stage that
swapped eight cells for their SLVT twins in the routed database, passed
`signoff run --record` with every check (SIGNOFF PASS, 28 checks passed,
setup +14.9 ps at SS, hold +1.5 ps at FF). Rebuilt by `make` from a clean
checkout into an empty build folder (flow of 1c8c8d6), it gave the same
database figures and passed again with 29 checks (Sign-off runs, section
17).

The top is not signed off. Its fifteenth pass (flow of 1c8c8d6) is the
first routed to the end on the committed flow: 24 detailed route passes in
2 h 54 min on fourteen threads left two M2 shorts in the lock table's
corner (Routing of both levels, section 23). Before its timing ECO it was
signed off without the bench checks (variant s15f, Sign-off runs, section
19): drc, ir (2.30%), rtl, macros, grid, power, sdc, constrained,
exceptions and the rest pass, and it misses on the two shorts (routing,
lvs), setup -70.2 ps at SS on 143 endpoints and hold -32.3 ps at FF on 53
(slack), 508 slew pins at SS and one unbuffered port, scan_in[17]
(electrical), and 24 clock pins of the memory chain's first stage at up to
169.1 ps of slew at TT (clocks). Its ECO read the same figures and repaired
them in its own estimate (setup +10.5 ps, hold +10.0 ps, 269 slew pins
left, 1,667 cells added); its route of the touched nets did not end before
this work landed. The flow now buffers the top's own scan_in ports at the
stitch (bf18140) and splits clock wires over 100 um in the top's tree
(95cf025), neither yet through a routed pass. Its fourth pass, taken to GDS
with 566 route violations in the lock table's corner, had failed 11
checks at sign-off (Sign-off runs, section 8). The passes between them
changed the flow at each cause:

- Lock table: mapped to gates of at most three inputs and the 2x2 AND-OR
  gates, whose pins the router reaches where the OA33, AND4, OR4 and OA211
  gates of the earlier passes left every last violation. Placed without the
  earlier placement blockage, the eighth pass's global route converged with
  no overflow (Routing of both levels, section 10).
- Clock: an SLVT tree and trunks with one buffer at the clock pin brought
  the band's registers from 622 ps (mean, fifth pass) to 427 ps at SS by
  the flow's estimate, all of them within 381 to 470 ps in the eighth pass
  (Clock tree runs, section 8).
- Power grid: M6 pairs across the tag SRAMs and below the slices' keep-out,
  M5 straps at 2.16 um and M6 and M7 pairs of their own over the tag SRAMs,
  and M5 straps that reach the band's top row rail on the keep-out's edge
  (5652ae8). Rebuilt on the eleventh pass's layout, this grid passed
  sign-off's ir at 1.81% of VDD and 2.29% of VSS (Sign-off runs, section
  11).
- Logic and views: registers keep their own names through synthesis (rtl),
  every stage reads the routed slice's views (macros), and the lock table's
  holder masks stay in the layout for the re-key change.
- Ninth pass, the first from the committed synthesis (flow of 741100e): the
  tree's hold repair now closes (+5.0 ps at FF, setup +2.7 ps at SS), but the
  global route did not converge, since the MAC unit and the lock table were
  placed on either side of the east SRAM column (Routing of both levels,
  section 11). With the two units held in regions during global placement
  (70b1ea2), a trial on the same synthesis converged after four extra
  iterations with no overflow (section 12).
- Clock across the hierarchy: the band is balanced against the slices'
  registers at SS and FF, clock gate by clock gate and leaf by leaf
  (9503f43), and from c1ab245 the slices' register window is measured by the
  flow on the routed slice (247.1 to 314.0 ps at SS, 127.5 to 178.7 ps at
  FF) instead of being typed in. On the ninth pass's placement the
  hierarchy check with M5 clock wires passes at SS, FF and TT (skew 88.0,
  60.7 and 69.3 ps), while on the check's own wire estimate it still fails
  (114.3 ps at SS), so a routed extraction must settle it (Clock tree runs,
  sections 9 and 11). A fresh reader's review of this change and of the
  placement regions left thirteen findings (Design review, section 6).
- Hold buffers: the tenth pass's tree needs 10,688 and its global route
  3,680 more. 61% protect the memory chain, 55% sit on paths from the
  slices' outputs, and about 30 ps of each gap is the 5% derate over clock
  paths that share only the clock port's buffer (Clock tree runs, section
  10). Moving the band one delay step earlier cut them to 7,199 in a trial,
  but it leaves the band's earliest register 3.9 ps below the FF skew
  window, so it is not in the flow.
- Tenth pass (flow of 6491f36, variant s10): placed, tree, global route with
  no overflow, and a detailed route on fourteen threads that fell to 523
  violations after five passes (2,327 in the fourth pass) and to one M4
  spacing marker by the 32nd, by a strap's via stack in the lock table's
  corner. The router then ran on towards its 64-pass limit and was stopped
  in its 41st pass before the session's work landed, so the pass has no
  routed database (Routing of both levels, section 13). It carries the synthesis whose shared walker
  fails the rtl check.
- Eleventh pass (flow of c1ab245, variant s11): synthesis that keeps the
  walker's unreset level flop and its state codes, so rtl passes 7 of 7 on
  its netlist; tree with the measured slice window (setup +0.55 ps, hold
  +5.0 ps, 10,549 hold buffers) and global route with no overflow. Its
  detailed route, capped at 24 passes (fe858ea), fell to 480 markers after
  five passes, 35 after fifteen and 7 after its 24th (5 h 10 min on
  fourteen threads), all in one 9 by 8 um spot of the lock table's region,
  four of them on two clock gates' root nets; the supply via fix took the
  one against VDD, so six are left (Routing of both levels, section 16).
- That spot held the trees of the lock table's 18 clock gates, about 54
  BUFx16f buffers that the tree builder put at the same few centres. The
  flow now gives each clock gate one BUFx8 and keeps the tree builder off
  those nets (808b76a). On the eleventh pass's placement (variant s13) the
  tree closes with setup +0.48 ps and hold +5.0 ps with 9,560 hold buffers,
  the gated clocks at 14 to 40 ps of slew (Clock tree runs, section 12).
- Markers that a capped route leaves between a signal wire and a supply
  via stack are cleared before fill by removing that stack, where its rail
  and strap keep two more feeds, with the router's checker run over the
  spot (flow/ite/supply_via_fix.tcl, d4e0637). On the tenth pass's
  progress report it took 8 of 9 markers, and on the eleventh pass's routed
  database the one VDD stack at a marker.
- An incremental detailed route (the route-fix stage and the re-key ECO)
  keeps the untouched nets' wires: the router reroutes only nets with
  guides, and the clock nets under the tree's non-default rule get their
  own wires back after it (flow/ite/keep_wires.tcl). Shown on the kit's
  small example design; on the slice it stopped on SRAM pins without
  access points (Routing of both levels, section 15).

The re-key revision (the functional ECO) is specified (interface
specification, sections 6.5 and 6.6), reviewed, modelled, proved against
its reference and tested on RTL (eco/, `make rekey-bench rekey-unit
rekey-model rekey-proofs`). Its physical ECO stage finds the merge term
through a module that the top's synthesis now cuts out for it. On a trial
top's tree it now adds 79 cells (80 allowed), reuses 15 spares and moves
none, and its merge registers stand at -61.9 ps by the placement's estimate
against the base's -23.9 ps (the first version's -236.1 ps). It has not yet
run on a routed layout (Re-key ECO on the routed top, sections 4, 7 and 8). The table gives each target against its latest measured figure.

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Core clock at SS, slice | 1.176 ns, no negative slack at sign-off | setup +14.9 ps at SS after the timing ECO (-17.3 ps on 23 endpoints before it), the same after a rebuild from clean | `signoff run --record` of the third pass with the ECO (flow of b63cd62), Sign-off runs, section 7; rebuild of 1c8c8d6, section 17 | met |
| Core clock at SS, top | 1.176 ns, WNS no worse than 0 at sign-off | fifteenth pass as routed, before its ECO: -70.2 ps at SS on 143 endpoints (TNS -2.44 ns; slice 0's lock_req_node to the lock table's counters); its ECO repaired it to +10.5 ps in its own estimate, route not finished. Earlier: fourth pass -99.3 ps at sign-off; thirteenth pass as routed -136.5 ps on 909 endpoints | partial `signoff run` of s15f (flow of 1c8c8d6), Sign-off runs, section 19; fourth pass (flow of 0f5bd3b), section 8; thirteenth pass (2fe29e5), sections 13 to 16 | open |
| Hold at FF | no negative slack | slice +1.5 ps at sign-off; top fifteenth pass as routed -32.3 ps at FF on 53 endpoints (mem_rsp_valid to the memory chain), -15.7 ps SS, -21.5 ps TT, repaired to +10.0 ps in the ECO's estimate, route not finished; fourth pass -87.7 ps, flat -46.6 ps | Sign-off runs, sections 7, 8 and 19 | slice met, top open |
| Insertion and skew | 595 ps and 100 ps overall, 350 ps and 80 ps in a slice | slice: insertion 340.8 ps, register skew 66.9 ps at SS (58.6 TT, 55.6 FF); top fourth pass, flat: insertion 801.3 ps SS, 622.0 TT, 522.8 FF, skew 226.4, 196.2 and 179.5 ps. Eighth pass after the tree, flow's estimate at SS: band registers 381 to 470 ps, slices' registers balanced to 432 to 441 ps mean. Trial clk4 on the ninth pass's placement, hierarchy from placement with M5 clock wires: 577.6/88.0 ps SS, 383.2/60.7 FF, 451.8/69.3 TT; with the check's own wire estimate 637.3/114.3 SS | scripts/check_clock_tree.tcl on the slice's third pass and on the top's fourth pass; flow run of af9a8e2 (Clock tree runs, section 8); trial of 9503f43 (section 9) | slice met; top open |
| Clock slew | the kit's 60 ps at TT | slice 48.2 ps, no pin over; top fifteenth pass 169.1 ps on 24 of 8,202 pins, all registers of the memory chain's first stage behind leaf nets of up to 183 um (split from 95cf025, not yet routed); fourth pass 228 ps on 28 pins | `signoff run` of the slice's third pass; partial run of s15f, Sign-off runs, section 19 | slice met; top open |
| Electrical | the kit's slew and capacitance limits, a buffer at each port | slice: worst slew 0.286 ns at SS (limit 0.32); top fifteenth pass as routed 508 / 320 / 415 pins over at SS / TT / FF (worst 0.483 ns in the shared walker) and scan_in[17] unbuffered; the ECO buffers that port and left 269 slew pins in its estimate; capacitance passes | `signoff run` of the slice; partial run of s15f, Sign-off runs, section 19 | slice met; top open |
| Global route | no overflow | slice 0; top eighth pass 0 with 25% of M2 held back (the sixth pass, with the lock table under the band's buses, ended with 70); ninth pass, committed synthesis: not converged (overflow 3,519 at the fifth extra iteration, stopped at the 23rd); with the placement regions 0 in the tenth and eleventh passes | flow runs of af9a8e2, e666b32, 741100e, 6491f36 and c1ab245, Routing of both levels, sections 10 to 13 | slice met; top met at global route |
| Detailed route | no violations | slice 0; top fifteenth pass 743 after six passes and 2 after 24 (two M2 shorts in the lock table's corner), which routing and lvs at sign-off find alone; fourth pass 566 after twelve passes; thirteenth pass 1 after 24 | flow run of 1c8c8d6, Routing of both levels, section 23; Sign-off runs, section 19 | slice met; top open |
| Port budgets, derates, crossings | the specification's | slice: sdc, constrained, exceptions and crossings pass at sign-off | `signoff run` of the slice | met for the slice |
| Slice outline | 1.5:1 at 53% | 176.040 x 117.450 um (1.499:1), 52.95% | scripts/check_targets.tcl on the second pass | met |
| Top outline | from the slices at 53% | 750.816 x 213.570 um | flow runs of bb36d06 and later | recorded |
| Channels between slices | at most 12 um | 10.15 um | scripts/check_targets.tcl | met |
| SLVT share | at most 32% of cells | slice 0.4%, top 0.8%, engine 0.5% (1,061 of 217,189 cells) in the routed layouts | scripts/check_targets.tcl on the slice's third pass and the top's fourth | met |
| Static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.366% (VDD) and 0.397% (VSS); top fifteenth pass (grid of 5652ae8) 2.30% at sign-off's ir; fourth pass 3.66% (VSS) and 3.32% (VDD) | `signoff run` of the slice; partial run of s15f, Sign-off runs, section 19 | met at both levels by sign-off's ir; the project's sum of slice and top drop not run on the fifteenth pass |
| SRAM macros | 38 | 38 (8 in each slice, 6 in the top) | synthesis of bb36d06 | met |
| Cells | about 117,000 | 153,833 logic cells by the flow's count (4 x 26,962 + 45,985), which takes each netlist's ten module instances as cells (153,783 without them), at a 32-bit digit, the top's lock table in gates of at most three inputs | synthesis of the flow of d8abcc5 on bb36d06 | planned size corrected in the specification, section 10 |
| Throughput | at most 16 cycles per line (32-bit digit) | 16.0 cycles per line | bench workload, `signoff run` of the slice | met |
| Lock grant bound | 4 cycles | proved for conflict-free requests | `make proofs` | met |
| Bench | every run passes | 11 of 11 runs pass at both levels; the re-key revision 12 of 12 | CI of a62e69; `make rekey-bench` on the revision's patches (eco/) | met |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 19 of 20, slice 29 of 30 and 19 of 20 | CI of a62e696 | met |
| Coverage | 90% of lines and branches | top 99.45% and 97.46%, slice 99.46% and 98.04% | CI of a62e696 | met |
| Scan chains | every chain shifts on the final netlist | 4 of 4 slice chains; 20 of 20 through the top's final netlist and four slices; a copy with a stage bypassed fails | tests/scan/self_test.sh on the slice's second pass and the top's fourth | met |
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 28 checks passed, and 29 on the rebuild from clean; top fifteenth pass before its ECO (partial, without bench, gatesim, faults and record): 14 checks pass, ir, rtl, macros and drc pass every item but their removed pending rows, routing, lvs, slack, clocks and electrical open | `signoff run --record` of the slice's third pass (flow of b63cd62) and its rebuild (1c8c8d6); partial run of s15f, Sign-off runs, section 19 | slice met, top open |

## Test command

    make ci

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` for
both levels, the partition's flow through global placement with its
placement and floorplan checks, the supply via fix stage on a malformed and a
missing marker report (it must stop on both), the placed partition's timing views, the
top's synthesis, and `signoff run --early` on both levels. `.ci/run`
installs what it needs and calls it, and CI also runs the re-key revision's
bench on its patched copy. A CI run from a fresh clone of commit a8cd2ea,
with an empty HOME, took 15 min 39 s on an otherwise idle machine (b59959b:
18 min 6 s at the lowest priority beside a detailed route of the top).

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator,
Icarus Verilog, SymbiYosys with Z3, and (for `make model`, outside CI) rumur.

Other targets:

| Target | What it does |
|---|---|
| `make place` | both levels through placement, the partition first |
| `make final` | both levels through the clock tree, routing, fill and GDS |
| `make signoff` | `make final`, then `signoff run` on both levels, the clock tree, flat timing, figures and scan shift scripts, then `make handoff` |
| `make handoff` | the hand-off views of the base and the re-key revision, written from their routed databases into build/handoff |
| `make do-eco-ite_slice` | the slice's timing ECO alone, on its routed database (part of `make final`): sign-off parasitics, sizing to twins (`flow/eco_repair.tcl`), swaps applied in place (`flow/eco_swap.tcl`), final report |
| `make do-eco-ite` | the top's timing ECO alone, on its routed database (part of `make final`; `ECO_VARIANT` names another flow variant than base): sign-off parasitics, slew, setup and hold repair with 10 ps margins, legalization, global route and detailed route of the touched nets only (`flow/eco_repair.tcl`), final report |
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
