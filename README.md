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

TABLE

## Test command

    make ci

`make ci` runs `signoff run --only lock,design,bench` for both levels, the
partition's flow through global placement with its placement and floorplan
checks, the partition's timing views, the top's synthesis, and
`signoff run --early` on both levels. `.ci/run` installs what it needs and
calls it.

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
