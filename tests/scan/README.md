# Scan shift simulation

The scan chains are stitched after global placement by `flow/scan_stitch.tcl`,
which writes `scan_chains.txt` to the run's results folder. This test flushes
every chain of a final netlist in shift mode (`scan_en` and `scan_mode` high,
both clocks at 10 ns) and compares what leaves `scan_out` with what entered
`scan_in` one chain length earlier.

    tests/scan/run.sh ite_slice build/ite_slice/results/asap7/ite_slice/base/6_final.v \
        build/ite_slice/results/asap7/ite_slice/base/scan_chains.txt

At the top level, `SLICE_NETLIST` names the partition's netlist (by default
its `6_final.v`), and `SLICE_CHAINS` may name the partition's chain file, so
that chains 0 to 15 are flushed through the four slices as well.

`self_test.sh` takes the same arguments. It runs the test on the netlist,
then on a copy in which one stage of the first chain is bypassed
(`break_chain.py`), and passes only if that chain alone fails.

## 1. Chain file

One line for each chain, followed by one line for each stage in shift order.

| Line                                  | Fields                                                |
|---------------------------------------|-------------------------------------------------------|
| `chain INDEX CLOCK LENGTH`            | scan port bit, clock port, number of stages           |
| `INDEX POSITION INVERSION INSTANCE`   | stage from 0 at `scan_in`, 1 where QN holds the complement of the bit shifted in |

SDFH scan flops have QN only, so the inversion alternates along a chain, and
`scan_out` shows the complement of the input bit when the length is odd.

## 2. Models

The cells are built from the typical Liberty of each Vt by Yosys
`read_liberty`, into `build/scan/models`. That leaves out the ICG cells, whose
models are in `clock_gate_cells.v`. The SRAMs are empty shells, and taps,
fillers and decaps are empty modules. The simulation has no delays, so it
checks the connections of the chains and the clock gates, not shift timing,
which sign-off's shift mode covers.
