==============================
Ventoux-ITE Integration Notes
==============================

The block ``ite`` is the integrity tree engine of the CXL memory expander
controller, a hard macro on ASAP7 at 850 MHz. It holds four copies of the
hardened partition ``ite_slice``, one for each host, and the six node cache
SRAMs of the shared tree levels. Its ports, formats and registers are defined
in the Ventoux-ITE Interface Specification, and this note gives what the chip
team needs to place the block, clock and supply it, meet its port budgets,
program it and test it.

The RTL was changed after the layout at commit 8d19744 (Design
Specification, section 10), so both levels are laid out again on it. The top
level is not signed off, and its figures below are of passes on the RTL
before that change. Each figure below names the run that made it, and
section 7.3 lists the figures that will change with the signed-off pass.

1. Outline
==========

1.1 Die
-------

The die is a rectangle with its origin at the lower left corner. The
floorplan script derives it from the partition's outline, and every pass of
the frozen RTL has had the same die (table of runs, flow runs of bb36d06 and
later). Its main figures are the following.

==================  ============================================================
Item                Value
==================  ============================================================
Die                 (0, 0) to (750.816, 213.570) um, 160,352 um2
Core                1.08 um inside the die on every side, 748.656 x 211.410 um
Partitions          four ``ite_slice`` of 176.040 x 117.450 um in a row under a
                    5 um host strip, 10.15 um apart, slices 2 and 3 mirrored
South band          about 90 um high, with the node cache SRAMs along the south
                    edge and the clock entry at its centre
Signal layers       up to M7
Supply layers       M8 and M9 mesh over the whole core, supply pins on M9
==================  ============================================================

1.2 Signal pins
---------------

The pin placement script puts each interface on one edge, on M5 along the
north and south edges and on M4 along the east and west edges. Each pin is one
track wide (0.024 x 0.096 um on M5, 0.096 x 0.024 um on M4) and touches the
die edge. The counts below follow from the port list and the script, and the
fourth pass's final database holds exactly these 3,501 signal pins. The spans
are read from that database, and the script has not changed since.

=====  =====  =====  ====================================================  ==========================
Edge   Layer  Pins   Ports                                                 Span
=====  =====  =====  ====================================================  ==========================
north  M5     2,576  ``hosth_req_*`` and ``hosth_rsp_*``, 644 a host       x 10.332 to 740.700 um
east   M4     644    ``mem_*``                                             y 2.076 to 88.908 um
south  M5     239    ``crypto_*`` (156), ``clk_core``, ``rst_core_n``,     x 357.468 to 393.324 um
                     ``clk_reg``, ``rst_reg_n``, ``reg_*`` (79)
west   M4     42     ``scan_en``, ``scan_mode``, ``scan_in[19:0]``,        y 3.036 to 87.948 um
                     ``scan_out[19:0]``
=====  =====  =====  ====================================================  ==========================

Each host pin stands straight above the slice pin on its net, so a host's
channel occupies the width of its slice. The mirrored slices 2 and 3 have
their response pins to the west of their request pins. The columns of each
host channel in the fourth pass's final database are listed below.

====  ===========================  ===========================
Host  ``hosth_req_*`` x (um)       ``hosth_rsp_*`` x (um)
====  ===========================  ===========================
0     10.332 to 95.580             96.876 to 182.124
1     196.524 to 281.772           283.068 to 368.316
2     469.260 to 554.508           382.716 to 467.964
3     655.452 to 740.700           568.908 to 654.156
====  ===========================  ===========================

On the south edge the crypto pins lie west of ``clk_core`` and the register
port east of it, all within the gap between the two node cache tag SRAMs.

2. Clocks and port budgets
==========================

2.1 Clock pins
--------------

The block has two clocks, which are asynchronous to each other. Only the
register port's four-phase handshake crosses between them, through two-stage
synchronizers. The clock pins, as placed in the fourth pass's final database,
and their periods are given below.

============  ===============================  ====================  ===========
Pin           Place                            func                  shift
============  ===============================  ====================  ===========
``clk_core``  south edge, M5, x 375.420 um     1.176 ns (850 MHz)    10 ns
``clk_reg``   south edge, M5, x 376.716 um     10 ns (100 MHz)       10 ns
============  ===============================  ====================  ===========

From the sixth pass on, ``clk_core`` drives a single SLVT BUFx16f at the pin,
which feeds the trunks to the four slices and the band's register tree.
Sign-off drives each clock pin, like every input, with a BUFx4_ASAP7_75t_R.

2.2 Insertion delay
-------------------

The port budgets count from the mean arrival of the clock at the block's
registers, measured from the clock pin. The chip's registers on the host,
memory and crypto ports must therefore see ``clk_core`` at that mean
arrival, and those on the register port must see ``clk_reg`` at its own.
The figures of the last sign-off run are given below.

====================================================  ==========  ==========  ==========
Figure (sign-off run of the fourth pass)              SS          TT          FF
====================================================  ==========  ==========  ==========
Mean ``clk_core`` arrival at the registers            596.2 ps    445.9 ps    363.3 ps
Mean ``clk_reg`` arrival at the registers             155.8 ps    112.1 ps    88.7 ps
Widest port register from the ``clk_core`` mean       82.8 ps     67.8 ps     58.9 ps
Latest ``clk_core`` sink, flat clock tree check       801.3 ps    622.0 ps    522.8 ps
====================================================  ==========  ==========  ==========

Sign-off holds each port register within 58.8 ps (5% of the period) of the
mean, and the specification holds every sink within 595 ps of the clock pin.
The fourth pass misses both. Its tree has since been replaced. The eighth
pass's tree (flow of af9a8e2), by the flow's own estimate at SS after the
tree, puts the band's registers at 426.9 ps mean (381 to 470 ps) and balances
the slices' registers to 431.8 to 440.9 ps. That tree has not been measured
flat or at sign-off, and the chip team should take the mean arrival from the
signed-off pass.

The skew limits (80 ps within a partition, 100 ps across the hierarchy) are
missed when every sink is counted, the SRAMs included. The tag SRAMs are
clocked early on purpose, so that they sample their inputs before their
launching registers change them (useful skew). On the partition laid out on
the fixed RTL (flow of 3ca8fba, parasitics of its recorded sign-off run), the
project's clock tree check gives the figures below. The hierarchy's skew over
all sinks has not been measured on a layout of the fixed RTL.

====================================================  ==========  ==========  ==========
Partition figure                                      SS          TT          FF
====================================================  ==========  ==========  ==========
Latest sink (limit 350 ps)                            354.6 ps    256.1 ps    208.1 ps
Register skew (limit 80 ps)                           87.6 ps     63.0 ps     56.0 ps
Skew over all sinks, SRAMs included (limit 80 ps)     114.1 ps    85.3 ps     75.1 ps
Earliest sink, a tag SRAM                             240.5 ps    170.8 ps    132.9 ps
====================================================  ==========  ==========  ==========

2.3 Port budgets
----------------

Each budget is the part of the cycle that lies outside the block. An input
delay is the time from the clock edge, taken at the mean arrival, until the
data reach the pin. An output delay is the time that the outside needs from
the pin to its capturing register, ahead of the next edge at the mean
arrival. The block takes the rest of the period, less 35 ps of setup
uncertainty. The minimum delays are zero. An input must therefore not change
before the mean arrival of the edge that launches it, and an output can
change as soon as that arrival, so any hold time of a capturing register
outside comes from the chip's own wiring. Sign-off drives every input with a
BUFx4_ASAP7_75t_R, loads every output with 8 fF and derates cells and nets by
5% early and late, so the budgets hold for drivers at least as strong and
loads no larger.

The budgets of the top's constraints, which sign-off reads in both modes,
are listed below.

=======================================  ============  ==========================
Ports                                    Clock         Input and output delay
=======================================  ============  ==========================
``hosth_*``                              ``clk_core``  530 ps
``mem_*``                                ``clk_core``  470 ps
``crypto_*``                             ``clk_core``  590 ps
``reg_*``                                ``clk_reg``   4 ns
``scan_en``, ``scan_mode``,              ``clk_core``  200 ps
``scan_in[18:0]``, ``scan_out[18:0]``
``scan_in[19]``, ``scan_out[19]``        ``clk_reg``   200 ps
``rst_core_n``, ``rst_reg_n``            none          asynchronous
=======================================  ============  ==========================

The scan budget assumes the tester's launch and capture registers at the
pads, 200 ps away, and holds in both modes, since the scan-in checks stay in
place with ``scan_en`` low (Design Specification, section 8.1). The resets reach only reset synchronizers, so they need
no timing relation to either clock.

2.4 Neighbours
--------------

The block relies on its neighbours for the following (Interface
Specification, sections 3.5, 4 and 5).

===================  ==========================================================
Neighbour            Requirement
===================  ==========================================================
DRAM controller      Keeps the order of requests to one address. Answers each
                     request once, a read with two beats back to back. Other
                     responses may return in any order.
Encryption engine    Returns one pad for each request, in request order. For
                     one verify hit every 16 cycles in each slice, each pad
                     must reach its slice within 21 cycles of the request.
Both, and the CXL    Are reset with ``rst_core_n`` and drop their own requests
transaction layer    in flight.
===================  ==========================================================

The block holds ``mem_rsp_ready`` and ``crypto_rsp_ready`` high whenever it
is out of reset, so responses and pads are never held back.

3. Supplies
===========

3.1 Rails and supply pins
-------------------------

The block has one supply domain, VDD and VSS. The supply pins are the M9
straps of the top's mesh, 1.6 um wide and 8 um apart on each rail, running
from y 1.071 to 212.499 um. VDD has 93 straps at x = 7.080 + 8k um and VSS
94 at x = 3.080 + 8k um (centres, fourth pass's final database). The M9
straps are placed by the grid script and have not changed since.

3.2 Bumps
---------

Each rail is fed from a bump array of its own at a 50 um pitch, the two
arrays offset by half a pitch in both directions and centred on the die.
Sign-off models each bump as a 16 um pad fed at four points on each of the
two M9 straps of its rail under it, 480 points a rail. The bump centres are
given below.

=====  =====  ========================================  ==================================
Rail   Bumps  Columns x (um)                            Rows y (um)
=====  =====  ========================================  ==================================
VDD    60     37.908 + 50k, k = 0 to 14                 19.285, 69.285, 119.285, 169.285
VSS    60     12.908 + 50k, k = 0 to 14                 44.285, 94.285, 144.285, 194.285
=====  =====  ========================================  ==================================

The bump script wrote the feed points from the fourth pass's layout.
Sign-off takes the supply as ideal at those points, so the drop in the
package and in the chip's bump network is not part of the shares below.

3.3 IR drop
-----------

Static IR drop is at most 3% of the supply on each rail. The partition takes
0.5% and the top 2.5%, since the two drops add at a slice's cells. The
measured drops are listed below.

=============  =====  ======================  ======================  ============================================
Level          Share  VDD                     VSS                     Run
=============  =====  ======================  ======================  ============================================
``ite_slice``  0.5%   0.366%                  0.397%                  slice sign-off, third pass with its timing
                                                                      ECO (flow of b63cd62), met
``ite``        2.5%   3.32% (23.2 mV)         3.66% (25.6 mV)         sign-off run of the fourth pass, missed
=============  =====  ======================  ======================  ============================================

Both top figures are worst at the way-0 tag SRAM, at (348.1, 4.9) um. On VDD
the band's top row under slices 1 and 2 also exceeds 2.5%. From the sixth
pass the grid adds M6 pairs across the tag SRAMs and below the slices'
keep-out, and M5 straps at 2.16 um over the tag SRAMs. The drop of that grid
has not been measured.

3.4 Power at the workload
-------------------------

Sign-off's power of the fourth pass is taken in mode func at TT over the
steady verify hits of the bench's workload run (``+test=workload +seed=1``,
3,679.1 to 25,054.1 ns). Its parts are listed below.

=================================================================  ==========
Part                                                               Power
=================================================================  ==========
Four slices, 50.38 mW each from the slice's own sign-off run       201.5 mW
Node cache SRAMs (the run's macro power less the slices)           32.5 mW
Top's own cells (clock 3.3, sequential 1.7, combinational 0.8)     5.8 mW
Total                                                              239.8 mW
=================================================================  ==========

The activity comes from a simulation without cell delays, so glitch power is
left out. The SRAMs count only what their views and the specification's
macro figures state. The SLVT tree and the smaller hold repair of the later
passes are not in this figure.

4. Resets and programming
=========================

4.1 Resets
----------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low. The block
asserts each at once and releases it through a two-stage synchronizer in its
own domain. The two may be applied in any order and may overlap, and at
power-up ``rst_reg_n`` must fall before ``rst_core_n`` rises. Their lengths
and effects are given below (Interface Specification, section 8).

================  =====================================  ==========================================================
Reset             Minimum low time                       Effect
================  =====================================  ==========================================================
``rst_core_n``    4 ``clk_core`` cycles, clocks running  Clears every request in flight, the caches, the lock
                                                         table, the root, the keys and their shadow registers,
                                                         CONTROL and, in the re-key revision, REKEY. A register
                                                         access that waits is taken after the reset, and one
                                                         whose access cycle came before it is not taken again.
``rst_reg_n``     4 ``clk_reg`` cycles, clocks running   Returns both sides of the register handshake to idle.
                                                         Every register keeps its value.
================  =====================================  ==========================================================

The constraints bound the path from the ``rst_core_n`` pin to the reset input
of every register to one ``clk_core`` period, split as below.

=================================================  ==========  ==========
Part of the path                                   Top         Slice
=================================================  ==========  ==========
Pin to the top's synchronizer or to a slice's pin  300 ps      300 ps
Slice's pin to its synchronizer                    none        200 ps
Clear to output, beyond clock to output            76 ps       76 ps
Synchronizer's clock pin to the registers          800 ps      600 ps
Total                                              1,176 ps    1,176 ps
=================================================  ==========  ==========

The last row is timed as a path from the synchronizer's clock edge, with its
clock to output, the registers' setup and both clock arrivals. The
synchronizer's clear to output exceeds its clock to output by less than its
own clock arrival, so the 76 ps row holds with margin. The project's reset
path check (``make check-reset-path``) times the whole path through the
clear arc at each corner. At the top the 800 ps row ends at the registers,
and the ready and valid outputs that the synchronizer gates keep their port
budgets like any other output. In the slice the 600 ps row covers those
outputs as well as the registers.

Every register therefore takes the reset at the first or second rising edge
of ``clk_core`` after ``rst_core_n`` falls, and every ready and valid output
of the host, memory and crypto channels is low after the second. A neighbour
that samples at the third rising edge after the fall sees it low, and one
that samples at the second may not. After ``rst_core_n`` rises, a neighbour
sees every ready output low at each rising edge up to and including the
third, and ``mem_rsp_ready`` and ``crypto_rsp_ready`` high at every rising
edge from the eighth on. A core reset empties the tree, so every counter that
the block held is lost with it.

4.2 Registers
-------------

The register port is a four-phase handshake on ``clk_reg``, and an access
takes about four ``clk_reg`` cycles. Addresses not listed read as zero and
ignore writes. The registers are listed below (Interface Specification,
section 7.2).

==============  ===============  ======  ==========================================================
Offset          Name             Access  Use
==============  ===============  ======  ==========================================================
0x000           ID               RO      0x1E7E0100 in both revisions
0x004           CONTROL          RW      bit 0 ENABLE, host requests are taken only while it is set
0x010, 0x014    KEY_TOP_LO, _HI  WO      top key for L5 to L7, ``_HI`` commits the whole key
0x018 + 8h,     KEY_SLICEh_LO,   WO      key of slice h, ``_HI`` commits the whole key
0x01C + 8h      _HI
0x040           REKEY            RW      re-key revision, bit h set while host h re-keys. The base
                                         reads zero and ignores writes.
==============  ===============  ======  ==========================================================

Keys read as zero. A ``_LO`` write loads the key's shadow register, and the
``_HI`` write commits both halves in one ``clk_core`` cycle before its
``reg_ack`` rises. A host request taken after that ``reg_ack`` uses the new
key.

4.3 Start-up and re-keying
--------------------------

After every core reset, software programs the block in this order:

1. Write KEY_TOP_LO, then KEY_TOP_HI.
2. For each host h, write KEY_SLICEh_LO, then KEY_SLICEh_HI.
3. Have the encryption engine change its own keys.
4. Set CONTROL.ENABLE.

Without new keys, a replay of lines written before the reset would verify
again under the same counters. A hash key is changed only after a core reset,
since it also checks the nodes in DRAM. A change without one makes every
access through a node written under the old key answer TREE_FAULT until a
core reset.

In the re-key revision, firmware tells the revisions apart by writing a
nonzero value to REKEY and reading it back, since the base reads zero, and
then writes the bits that it wants. The register port has one master, so a
host's bit is set or cleared by reading REKEY, changing that bit and writing
the result back. While a host's bit is set, its updates of shared nodes are
serialized instead of merged. When a host's bit is set and cleared belongs to
the host's re-key procedure (Interface Specification, section 6.5).

5. Scan
=======

5.1 Modes
---------

The block is constrained and signed off in two modes. The values that
sign-off holds in each are given below.

=======  ===========  =============  ============  ===========
Mode     ``scan_en``  ``scan_mode``  ``clk_core``  ``clk_reg``
=======  ===========  =============  ============  ===========
func     0            0              1.176 ns      10 ns
shift    1            1              10 ns         10 ns
=======  ===========  =============  ============  ===========

No capture mode (``scan_mode`` high with ``scan_en`` low) is constrained.
In shift mode every chain shifts at 100 MHz and the clock gates are open.

5.2 Chains
----------

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and each ``scan_out``
port is driven by a BUFx4. The lengths below are those of the fourth pass's
stitch, beside the eighth pass's and the partition's signed-off pass. The
scan shift test passed all 20 chains through the fourth pass's final netlist
and its four slices (Sign-off runs, section 8).

==========  ===========================  ============  ================  ================
Chains      Through                      Clock         Fourth pass       Eighth pass
==========  ===========================  ============  ================  ================
0 to 15     slice h, chains 4h to 4h+3   ``clk_core``  1,657 each        1,657 each
16, 17, 18  top                          ``clk_core``  2,586 each        2,607, 2,607,
                                                                         2,608
19          register port                ``clk_reg``   53                53
==========  ===========================  ============  ================  ================

The longest chain takes about 26 us to load at 100 MHz. Chain 19 shifts on
``clk_reg``, so both clocks must run in shift mode. The top's chain lengths
follow each pass's stitch and are final only with the signed-off pass.

6. Revisions
============

6.1 Base and re-key revision
----------------------------

The block has two revisions. The base is the frozen RTL. The re-key revision
adds the REKEY register and the re-key merge rule (Interface Specification,
sections 6.5 and 6.6) as a functional ECO on the base's routed database. Its
sign-off configuration keeps the base's ports, pins, pin order, outline,
placement and clock tree, and allows at most 80 cells added and 400 moved.
The state of each revision is given below.

===========  ===================================  ===================================================
Item         Base                                 Re-key revision
===========  ===================================  ===================================================
RTL          8d19744                              the base with the revision's patches
Bench        11 of 11 runs pass (CI of bdb22fc)   12 of 12 runs pass (``make rekey-bench``)
Proofs       lock table equivalence and grant     grant bound, equivalence with the reference and
             bound pass                           with the base (REKEY clear) pass
Layout       fourth pass, routed with 566         ECO trial on an unrouted tree with the handles
             violations                           (variant eco2_b), 73 cells added, 20 spares
                                                  reused, none moved, not routed
Sign-off     SIGNOFF FAIL (fourth pass)           not run
===========  ===================================  ===================================================

6.2 Differences at the ports
----------------------------

The port list is the same in both revisions. How each group of ports differs
is given below.

==============================  ================================================================================
Ports                           Re-key revision against the base
==============================  ================================================================================
``clk_*``, ``rst_*``            No difference.
``hosth_*``, ``mem_*``,         No difference in mode func from a core reset while every REKEY bit has stayed
``crypto_*``                    clear. While a bit is set, the updates of the hosts that it names are
                                serialized, so response latency and the order and timing of memory and pad
                                requests can differ. Counters, MACs and status codes are the same. After a bit
                                has been set and cleared, the outputs can differ from the base's on the same
                                inputs.
``reg_*``                       REKEY at 0x040 takes writes and reads back bits 3:0, so ``reg_rdata[3:1]`` are
                                no longer constant. Every other address, and ID, read as in the base.
``scan_*``                      In the ECO trial the REKEY flops took four spare scan flops of chain 18, and three
                                read-back flops joined chain 16 and three chain 19 (56 stages). A shift also
                                loads the REKEY bits, so the scan ports are outside the equivalence above.
==============================  ================================================================================

7. Open items
=============

7.1 Top level
-------------

The partition ``ite_slice`` is signed off (SIGNOFF PASS, 28 checks passed,
third pass with its timing ECO, flow of b63cd62). The top ``ite`` is not
signed off. Its misses at the sign-off run of the fourth pass are listed
below, with the state of the current flow. The flow's changes have not yet
been measured on a routed pass.

====================  ================================================  ================================================
Check                 Fourth pass                                       Current flow
====================  ================================================  ================================================
routing, lvs, drc     566 route violations, 70 shorts and 7 of 10 DRC   Lock table in gates of at most three inputs and
                      items, all in the lock table's corner             2x2 AND-OR gates. The eighth pass's global route
                                                                        converged with no overflow. No detailed route
                                                                        since the fourth pass has ended.
slack                 Setup -99.3 ps at SS (428 endpoints), hold        Eighth pass after global route: setup +0.9 ps,
                      -87.7 ps at FF (2,487), output hold -13.2 ps at   hold -75.3 ps at FF on a holder mask's scan
                      FF on 1,094 of 1,710 outputs                      input, not repaired.
clocks                Port skew 82.8 ps at SS (limit 58.8), clock slew  SLVT tree and far registers moved, not measured
                      228 ps at TT on 28 pins (limit 60)
flat clock tree       Insertion 801.3 ps at SS (limit 595), skew        Not measured. By the flow's estimate of the
                      226.4 ps (limit 100)                              sixth pass's tree, the engine would span about
                                                                        150 ps at SS.
flat timing           Setup -162.0 ps at SS, hold -46.6 ps at FF in     Not measured
                      func and -61.2 ps in shift
electrical            347 pins over the slew limit at SS, worst         Repaired after the tree, not measured
                      1.648 ns on the scan enable tree
ir                    VSS 3.66%, VDD 3.32% (limit 2.5%)                 Grid changed, not measured
rtl                   2 of 8,348 registers unmatched                    Registers named before the purge, not measured
macros                Made with the partition's tree views              Every stage reads the final views, not measured
faults                The one-bump fault cannot turn ir from pass to    Follows ir
                      fail while ir fails
crossings             Chain 19's ports timed on ``clk_core``            Fixed, and passed on the same layout
====================  ================================================  ================================================

7.2 Re-key revision
-------------------

No routed top carries the merge term's handles, so the ECO has not been
routed, and it has no final report, GDS or sign-off run. On the trial, the
placement's estimate put the merge endpoints at -236.1 ps, about 210 ps
worse than before the ECO, and the ECO stage repairs no timing. The
equivalence of an ECO netlist with the revision's synthesized netlist was
reasoned from the gates and not run.

7.3 Figures to replace
----------------------

The following figures of this note come from the fourth pass and must be
taken again from the signed-off pass.

=========================================================  ========  =========================================
Figure                                                     Section   Source
=========================================================  ========  =========================================
Pin spans and host pin columns                             1.2       fourth pass's final database
Mean clock arrivals and port register spread               2.2       sign-off run of the fourth pass
Latest sink                                                2.2       flat clock tree check, fourth pass
Supply strap positions                                     3.1       fourth pass's final database
Bump feed points                                           3.2       bump script on the fourth pass's layout
Top's IR drop                                              3.3       sign-off run of the fourth pass
Power at the workload                                      3.4       sign-off run of the fourth pass
Chain lengths of chains 16 to 19                           5.2       fourth and eighth passes' stitch
Misses                                                     7.1       sign-off run of the fourth pass
=========================================================  ========  =========================================
