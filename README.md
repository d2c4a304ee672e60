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

The RTL, the testbench, the reference and protocol models, the constraints
and the flow through global placement are in place for both levels. Nothing
is routed yet, so nothing is signed off. The table gives each target against
its latest measured figure.

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Core clock at SS, slice | 1.176 ns, placed WNS no worse than -59 ps | WNS -22.0 ps, TNS -156.5 ps (placed, estimated parasitics) | CI placement, 151062c | met for placement; not routed |
| Core clock at SS, top | 1.176 ns, placed WNS no worse than -59 ps | WNS +47.8 ps, TNS 0 (placed on the slice's views) | placement of 151062c, runs/placement.rst | met for placement; not routed |
| Hold at FF | no negative slack | -9.7 ps before the clock tree (slice) | CI placement, 151062c | open: no clock tree yet |
| Insertion and skew | 595 ps and 100 ps overall, 350 ps and 80 ps in a slice | not measured; the flow has no clock tree stage yet | none | open |
| Port budgets, derates, crossings | the specification's | `signoff run --early`: sdc, constrained and exceptions pass at both levels | CI, 151062c | met before routing |
| Slice outline | 1.5:1 at 53% | 173.016 x 115.290 um (1.501:1), 52.94% | CI placement, 151062c | met |
| Channels between slices | at most 12 um | 10.152 um | top placement of 151062c | met |
| SLVT share | at most 32% of cells | 0% in the placed slice | CI placement, 151062c | met so far |
| Static IR drop | 3% per rail (0.5% slice, 2.5% top) | not run | none | open |
| SRAM macros | 38 | 38 (8 in each slice, 6 in the top) | synthesis, 151062c | met |
| Cells | about 117,000 | 142,550 logic cells (4 x 24,832 + 43,222) at a 32-bit digit | CI synthesis, 151062c | planned size corrected in the specification, section 10 |
| Throughput | at most 16 cycles per line (32-bit digit) | 16.0 cycles per line | bench workload, e4d8a7b | met |
| Lock grant bound | 4 cycles | proved for conflict-free requests | `make proofs` | met |
| Bench | every run passes | 11 of 11 runs pass | `signoff run --only bench`, e4d8a7b | met |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 18 of 20 | `signoff run --only mutants`, e4d8a7b | met at both levels; slice 29 of 30 and 18 of 20 |
| Coverage | 90% of lines and branches | top 99.45% and 97.47% (on a copy before the walker fix) | runs/verification.rst | not yet in CI |
| Sign-off | SIGNOFF PASS at every level | not run past placement | none | open |

## Test command

    make ci

`make ci` runs `signoff run --only lock,design,bench,mutants` for both levels, the
partition's flow through global placement with its placement and floorplan
checks, the partition's timing views, the top's synthesis, and
`signoff run --early` on both levels. `.ci/run` installs what it needs and calls it. A CI
run from a fresh clone of commit 59d13bf took 14 min 21 s.

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator,
Icarus Verilog, SymbiYosys with Z3, and (for `make model`, outside CI) rumur.

Other targets:

| Target | What it does |
|---|---|
| `make place` | both levels through placement, the partition first |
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
