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

![Placed top level](runs/pictures/ite_placed.png)

## Status

The RTL is frozen at commit bb36d06. The partition `ite_slice` is signed
off: its third pass, with a timing ECO at the end of its final stage that
swapped eight cells for their SLVT twins in the routed database, passed
`signoff run --record` with every check (SIGNOFF PASS, 28 checks passed,
setup +14.9 ps at SS, hold +1.5 ps at FF). The top's fourth pass gave the
lock table's cells a site of padding and balanced each slice's clock pin to
the top's registers (the inner slices' registers had run up to 138 ps
ahead). It was placed, given its tree and routed globally without overflow,
but its detailed route still leaves its violations in the lock table's
corner of the band, where gates of four to seven pins stand densest, so the
top has no clean route, GDS or sign-off run yet. The runs are recorded in
runs/routing.rst, runs/clock_tree.rst and runs/signoff.rst, and the table
gives each target against its latest measured figure.

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Core clock at SS, slice | 1.176 ns, no negative slack at sign-off | setup +14.9 ps at SS after the timing ECO (-17.3 ps on 23 endpoints before it) | `signoff run --record` of the third pass with the ECO (flow of b63cd62), runs/signoff.rst | met |
| Core clock at SS, top | 1.176 ns, WNS no worse than 0 at sign-off | fourth pass: placed +52.3 ps; +0.3 ps after the tree and its repair; -21.3 ps after the global route and its repair (four scan inputs of the register port) | flow runs of 0f5bd3b, runs/runs.csv | open |
| Hold at FF | no negative slack | slice +1.5 ps at sign-off; top -0.3 ps after the global route, with 9,820 hold buffers (9,936 in the third pass) | runs/signoff.rst, runs/clock_tree.rst | slice met, top open |
| Insertion and skew | 595 ps and 100 ps overall, 350 ps and 80 ps in a slice | slice: insertion 340.8 ps, register skew 66.9 ps at SS (58.6 TT, 55.6 FF); top (flow estimate after the tree): the top's registers at 629 ps mean at SS, over 595 ps, and the four slices' registers within 16 ps of them | scripts/check_clock_tree.tcl on the slice's third pass (mode func), runs/signoff.rst; runs/clock_tree.rst section 5 | slice met; top open |
| Clock slew | the kit's 60 ps at TT | slice 48.2 ps, no pin over (102.3 ps on 60 pins in the second pass) | `signoff run` of the third pass | slice met; top open |
| Electrical | the kit's slew and capacitance limits | slice: worst slew 0.286 ns at SS (limit 0.32), every item passes | `signoff run` of the third pass's second route | slice met; top open |
| Global route | no overflow | slice 0; top 0 with 25% of M2 held back and M4 and M6 given every track | flow runs of 65f6ef1, runs/routing.rst | met |
| Detailed route | no violations | slice 0; top fourth pass 39,581 after the first pass and 566 after the twelfth, where the route was capped (12 threads, 3 h 42 min), 483 of 484 markers in the lock table's corner (third pass 930 after ten passes) | flow runs of 0f5bd3b, runs/routing.rst section 7 | slice met, top open |
| Port budgets, derates, crossings | the specification's | slice: sdc, constrained, exceptions and crossings pass at sign-off | `signoff run` of the slice | met for the slice |
| Slice outline | 1.5:1 at 53% | 176.040 x 117.450 um (1.499:1), 52.95% | scripts/check_targets.tcl on the second pass | met |
| Top outline | from the slices at 53% | 750.816 x 213.570 um | flow runs of bb36d06 and later | recorded |
| Channels between slices | at most 12 um | 10.15 um | scripts/check_targets.tcl | met |
| SLVT share | at most 32% of cells | 0.3% in the routed slice (second pass), 0.0% in the placed top | scripts/check_targets.tcl | met |
| Static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.366% (VDD) and 0.397% (VSS) with M5 at 1.08 um over the SRAMs; top not run | `signoff run` of the third pass | slice met; top open |
| SRAM macros | 38 | 38 (8 in each slice, 6 in the top) | synthesis of bb36d06 | met |
| Cells | about 117,000 | 151,614 logic cells (4 x 26,962 + 43,766) at a 32-bit digit | synthesis of bb36d06 | planned size corrected in the specification, section 10 |
| Throughput | at most 16 cycles per line (32-bit digit) | 16.0 cycles per line | bench workload, `signoff run` of the slice | met |
| Lock grant bound | 4 cycles | proved for conflict-free requests | `make proofs` | met |
| Bench | every run passes | 11 of 11 runs pass at both levels | CI of a62e696 | met |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 19 of 20, slice 29 of 30 and 19 of 20 | CI of a62e696 | met |
| Coverage | 90% of lines and branches | top 99.45% and 97.46%, slice 99.46% and 98.04% | CI of a62e696 | met |
| Scan chains | every chain shifts on the final netlist | 4 of 4 slice chains pass; a copy with a stage bypassed fails | tests/scan/self_test.sh on the second pass | met for the slice |
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 28 checks passed; top: not routed clean, not run | `signoff run --record` of the slice's third pass with its ECO (flow of b63cd62) | slice met, top open |

## Test command

    make ci

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` for
both levels, the partition's flow through global placement with its
placement and floorplan checks, the placed partition's timing views, the
top's synthesis, and `signoff run --early` on both levels. `.ci/run`
installs what it needs and calls it. A CI run from a fresh clone of commit
1c73028, with an empty HOME, took 18 min 57 s while the top's detailed route
ran beside it on twelve threads.

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator,
Icarus Verilog, SymbiYosys with Z3, and (for `make model`, outside CI) rumur.

Other targets:

| Target | What it does |
|---|---|
| `make place` | both levels through placement, the partition first |
| `make final` | both levels through the clock tree, routing, fill and GDS |
| `make signoff` | `make final`, then `signoff run` on both levels, the clock tree, flat timing, figures and scan shift scripts |
| `make do-eco-ite_slice` | the slice's timing ECO alone, on its routed database (part of `make final`): sign-off parasitics, sizing to twins (`flow/eco_repair.tcl`), swaps applied in place (`flow/eco_swap.tcl`), final report |
| `make model` | the two Murphi models of the lock protocol and pipeline |
| `make proofs` | the lock table's equivalence and grant-bound proofs |
| `make unit` | the unit benches of the MAC, lock table, slice and top |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: tree, units, lock table, clocks, floorplan, budgets, sizes |
| `doc/interface.rst` | ports, formats, registers, lock protocol and resets, for verification |
| `doc/model_checking.rst` | the Murphi models, what they check and leave out, what they found |
| `doc/design_review.rst` | the review findings with their tests and results |
| `runs/` | the table of runs and a record of each run that decided something |
