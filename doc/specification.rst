==================================
Ventoux-ITE Design Specification
==================================

Ventoux-ITE is the integrity tree engine of a CXL memory expander controller,
built on ASAP7 at 850 MHz. It keeps a counter tree over 8 GiB of protected
device memory for four hosts and checks every protected line against it. The
partition ``ite_slice`` is placed four times, once per host, and keeps that
host's lower tree levels in a 4-way metadata cache with its own MAC unit. The
top level ``ite`` keeps the shared upper levels, the root, the lock table that
orders slice updates to shared nodes, the memory and crypto arbitration and
the register port. The ports, formats and registers are given in the Ventoux-ITE
Interface Specification, which this document does not repeat.

1. Integrity tree
=================

1.1 Levels
----------

A node is one 64-byte line of eight 56-bit counters and a 64-bit MAC. An L0
node (counter block) holds one counter for each of eight data lines, and every
other node holds one counter for each of its eight children. The tree has
nine levels, and the root is held in flops.

The following table gives the size of each level.

=====  =========  ===============  ============  ================
Level  Nodes      Nodes per host   Held in       Cached in
=====  =========  ===============  ============  ================
L0     2^24       2^22             DRAM          slice cache
L1     2^21       2^19             DRAM          slice cache
L2     2^18       2^16             DRAM          slice cache
L3     2^15       2^13             DRAM          slice cache
L4     2^12       2^10             DRAM          slice cache
L5     2^9        shared           DRAM          top node cache
L6     2^6        shared           DRAM          top node cache
L7     2^3        shared           DRAM          top node cache
L8     1          shared           top flops     none
=====  =========  ===============  ============  ================

Memory is interleaved in 2 MiB granules and granule ``g`` belongs to host
``g mod 4``, so one L4 node covers exactly one granule of one host, and every
L5 node has two children from each host.

1.2 MAC and trust
-----------------

The MAC of a line is a Horner sum over GF(2^64) with the field polynomial
``x^64 + x^4 + x^3 + x + 1``, keyed by a 64-bit hash key, and masked with a
64-bit pad from the inline encryption engine for the pair (counter, address).
Each slice has its own key for its data lines and nodes L0 to L4, and the top
has one for L5 to L7.

A cached node is trusted. A fetched node is checked against its parent's
counter before it is used, so a walk fetches upward until it finds a cached
ancestor and verifies downward. Updates are lazy. A counter is incremented in
the cache, and a dirty node's parent counter is incremented only when the node
is written back, which is when its new MAC is computed.

1.3 Empty tree
--------------

A counter of zero means that its child was never written. A node whose parent
counter is zero is taken as all zeros, with no DRAM read and no MAC check, and
a data line whose counter is zero is reported as UNWRITTEN. The root resets to
zero, so the tree is empty after every core reset and no initialization pass
over the 19 million nodes in DRAM is needed. Every counter is lost with a core
reset, so software must load new hash keys, and the encryption engine must
change its own keys, before protected traffic resumes. Otherwise a replay of
lines written before the reset would verify again under the same counters.

2. Host operations
==================

Each host channel carries VERIFY and UPDATE requests in order, and responses
return in request order. A VERIFY reads the line's L0 counter, requests the
pad for (counter, line address), computes the MAC over the eight words and
compares it with the stored MAC from the request. An UPDATE increments the
L0 counter in the cache, which marks the counter block dirty, and returns the
new counter with the MAC of the line under it. A VERIFY whose counter block
hits costs one MAC, which is 16 cycles at the 32-bit digit, so a slice
verifies one line every 16 cycles with several requests in flight.

A miss starts a walk. The walk fetches nodes upward to the first cached
ancestor, the first node whose parent counter is zero, or the L4 node, whose
parent counter is read from the top with a lock READ. It then verifies each
fetched node downward and installs it. A node that fails its MAC check ends
the walk with TREE_FAULT and is not installed.

3. Slice
========

3.1 Units
---------

The slice holds four units and its port registers.

==================  ==============================================  ==================================================
Unit                Function                                        Sizing
==================  ==============================================  ==================================================
``slice_cache``     4-way metadata cache, 64 sets, 256 lines,       4 x fakeram7_64x28 tags (one a way), 4 x
                    pseudo-LRU, child counts for inclusion          fakeram_256x128 data (128 bits of every line each)
``mac_unit``        Horner MAC, one multiply step a cycle           ``MAC_DIGIT`` = 32
``slice_merge``     counter increment, write-back merge, dirty      56-bit incrementer
                    eviction, parent increment
``slice_walker``    walks up the subtree, verifies down, lock       one walk at a time
                    READ and INCREMENT to the top
==================  ==============================================  ==================================================

The tag is read first, and the hit way then reads all four data macros at
once, so one access returns a 512-bit line. Every slice port is registered
next to its pin, with skid buffers so that ``ready`` is registered too.

3.2 Sets by level
-----------------

The 64 sets are divided between the levels, so that the nodes of one tree
path never share a set. With sets taken from the low bits of the node number,
the L0 to L4 nodes of line 0 all fall into set 0 and need five ways of a
4-way set, and the fill could then neither keep nor evict the L1 node.

The following table gives the set of each level, where ``n`` is the node
number of section 1.1 of the Interface Specification.

=====  =====  ===================  =================================
Level  Sets   Set index            Lines
=====  =====  ===================  =================================
L0     32     ``n[4:0]``           128
L1     16     ``32 + n[3:0]``      64
L2     8      ``48 + n[2:0]``      32
L3     4      ``56 + n[1:0]``      16
L4     4      ``60 + n[3:2]``      16
=====  =====  ===================  =================================

Bits [1:0] of an L4 node number are the host number, which is the same for
every L4 node of a slice, so the L4 set index skips them.

3.3 Inclusion and eviction
--------------------------

The cache is inclusive along the tree. Each tag word holds a count of the
node's cached children, and a node stays cached while the count is nonzero,
so every L0 to L3 write-back finds its parent cached and needs no walk. A
fill takes a victim whose count is zero, by pseudo-LRU among those. Where
every way of the set has cached children, the fill first evicts the cached
children of the LRU way, recursing down until that way's count is zero.

A dirty victim at L0 to L3 increments its parent's counter in the cache,
which makes the parent dirty, and is then written back with its MAC under
the new counter. A dirty L4 victim sends a lock INCREMENT and waits for the
completion that carries its new counter. Where the completion carries the
mark of a failed check at L5 or above, the request being served ends in
TREE_FAULT and the L4 node stays cached and dirty, so a later eviction
retries its write-back. Every dirty victim stays in the write-back buffer
until its memory write response returns, and a fetch of an address in the
buffer waits for that response, so the DRAM controller's same-address order
returns the new copy.

3.4 One walk at a time
----------------------

A slice runs one walk at a time, and the walk's nodes stay pinned until it
ends. Responses return in request order, so a second walk would only overlap
memory latency for requests that must wait for the first anyway. One walk at
a time also rules out two walks fetching the same node, where the older copy
could replace a newer one after a write-back.

3.5 Reserved responses
----------------------

A slice sends a memory read only with room reserved for both response beats,
and a pad request only with room reserved for the pad. Memory responses and
pads are therefore always accepted, whatever the host channel does, and one
slice whose host holds ``rsp_ready`` low never stops the shared return paths.

4. Top
======

4.1 Units
---------

The top holds the following units.

====================  ===========================================  ===============================================
Unit                  Function                                     Sizing
====================  ===========================================  ===============================================
``node_cache``        shared-level node cache, 2-way, 64 sets,     2 x fakeram7_64x28 tags, 4 x fakeram7_64x256
                      tags and data read in parallel               data (two a way)
``root_node``         L8 counters                                  8 x 56 flops
``mac_unit``          the slice's module                           ``MAC_DIGIT`` = 32
``lock_table``        orders and merges slice updates to L5 nodes  16 entries
``shared_walker``     retires lock entries, walks L5 to L7,        one walk at a time
                      updates the root
``mem_chain``         request chain under the slices, response     four slice stages, one port stage, one
                      register broadcast west                      response register
``crypto_arbiter``    pad requests of five requesters              round-robin, source FIFO
``reg_port``          clk_reg front end, handshake into clk_core,  32-bit data
                      keys and control
====================  ===========================================  ===============================================

The top's MAC unit uses the same 32-bit digit, since one walk at a time needs
far less than a line every 16 cycles.

4.2 Node cache sets
-------------------

The node cache divides its sets by level in the same way. L5 node ``n`` uses
set ``n[4:0]`` (sets 0 to 31), L6 node ``n`` uses set ``32 + n[4:0]`` (32 to
63), and L7 node ``n`` uses set ``56 + n[2:0]`` (56 to 63), so L7 shares the
upper eight L6 sets. A path's L6 and L7 nodes can then meet in one set, which
two ways hold.

Only the nodes of the walk in progress are pinned, and a node with a pending
lock entry may be evicted, since its counts stay in the table. A walker that
installed the uncached ancestors of a dirty victim could find both ways of a
shared set pinned and stop. The shared walker therefore never installs them:
it raises the counter of the lowest cached ancestor of a victim, or of the
root, then fetches each uncached ancestor below it, checks it, raises its
counter and writes it back from its own line register, and it starts every
retirement again from L5. A write-back therefore never needs a way of a set.
Where a fetched ancestor fails its check, the victim is dropped (Interface
Specification, section 6.4).

5. Lock table
=============

5.1 Loop
--------

A slice sends an INCREMENT when it writes back a dirty L4 node and a READ
when it must verify a fetched L4 node. Each child of an L5 node belongs to one
host, so increments to one counter come from one slice. A slice sends its
next request only after the completion of the previous one, which comes after
the entry is freed, so a child's pending count never exceeds one when the
slices drive the table. The limit of 15 is reached only where something else
drives the table, as the lock table's unit testbench and the proofs do. A
slice holds its
request in its output register until it is granted, and the table reads those
registers directly, with no register of its own in between. In one cycle the
table picks one request by round-robin, compares it with all 16 entries as
updated at the end of the previous cycle, and merges, allocates or leaves the
request waiting. The grant is registered. The outcomes are given in section
6.2 of the Interface Specification.

The walker closes and frees entries through ports of its own, in parallel with
the slice pick. A close in the same cycle as the pick would otherwise cost a
loop cycle, and the fourth of four simultaneous conflict-free requests would
be granted five cycles after it reached the top.

5.2 Re-request mask
-------------------

The grant reaches the slice's input register one cycle after the table's
output register, so the slice can change its request only at the end of the
second cycle after the cycle that took it. The table ignores a slice for those
two cycles. Without the mask, an INCREMENT taken in cycle 0 and closed by the
walker in cycle 1 would allocate a second entry in cycle 2, and the node's
counter would be raised twice for one write-back.

5.3 Retirement
--------------

The shared walker retires the oldest entry. After the close it reads the final
counts, brings the L5 node into the node cache (verifying upward as needed),
adds the counts, marks the node dirty, frees the entry and sends one completion
for each child with a nonzero count, with the child index, its new counter and
the number of increments merged. A READ entry gives one completion with the
child's counter.

The walker's states put at least four cycles between a close and the free of
the same entry: the counts are latched in the first cycle after the close, and
the node cache is looked up in the next two. A READ entry whose L5 node hits
is freed in the fourth cycle. An INCREMENT entry then adds its eight counters
in three cycles each, so one whose node hits is freed in the 29th. The re-key
revision's bound on overtaking rests on the lower bound, and the top unit
testbench of that revision checks it at every free.

5.4 Provision for the re-key change
-----------------------------------

The base keeps the register address 0x040 free, leaves slack in the loop for
one more term in the merge condition, and places spare cells beside the table
(eight scan flops and 44 gates). The change refuses a merge while the
requesting host or a holder of the open entry re-keys, and serializes that
update instead, as section 6.6 of the Interface Specification gives it.

The change adds two factors to the merge AND, ``~rekey[s]`` and
``~|(entry_holders[e] & rekey)``. Both come from flops alone, the REKEY
register and the holder masks, so together they are formed ahead of the
compare and reach the loop as one precomputed input for each entry. With the
pick folded in, that input blocks ``entry_merge[e]`` in one gate, and the
picked slice's ``merge_ok`` is taken from the blocked merges. The slack kept
for one term is meant to cover this single late input.

The cells that the change needs are estimated below by function, counted as
library cells with AND-OR cells of up to six inputs.

===============================================================  =========
Function                                                         Cells
===============================================================  =========
REKEY flops (spare scan flops)                                   4
Next state of the four flops: core reset, write, hold            8
Decode of 0x040 with the access and write strobes                5
Read-back into the read mux                                      4
Picked slice's bit and the four per-host terms                   7 to 11
Blocking gate of each of the 16 entries, with its holder term    32
``merge_ok`` from the blocked merges                             5
Total                                                            65 to 69
===============================================================  =========

The spare cells cover the flops and part of the gates, and only the cells
that they do not cover count as added against the limit of 80.

The ECO stage's trial (``make rekey-eco-trial``, stage of e92b9aa) edited the
unrouted tree of variant eco2_b, a top synthesized with the merge term cut
out for the change. It needed 93 cells against the estimate of 65 to 69, of
which 73 were added and 20 were spares reused. Most of the difference is in
the read-back, where bits 1 to 3 need new flops on both sides of the register
port with their gates (25 cells against 4). The trial's merge endpoints came
out at -236.1 ps by the placement's estimate, against -23.9 ps before the
edit, so in that trial the slack kept for one term did not cover the late
input. The stage repairs no timing, and the trial was not routed (Re-key ECO
on the routed top, sections 4 and 5).

The estimate assumes that the holder masks are in the layout. The RTL keeps
them, and synthesis maps all 64 holder flops, but the base reads them only
at ``head_holders``, which drives no load at the top, so the flow removed
every one of them as dead logic at the floorplan up to the sixth pass. Built
again with their next-state gates, they would add about 128 cells, more than
the limit of 80 allows for the whole change. From the seventh pass the top's
floorplan keeps them (``flow/ite/keep.tcl``), with their next-state logic,
and the scan stitch puts them in a chain.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The design has two clocks and two modes.

=============  ===================  =========  ================================
Clock          func                 shift      Source
=============  ===================  =========  ================================
``clk_core``   1.176 ns (850 MHz)   10 ns      top pin, south edge centre
``clk_reg``    10 ns, asynchronous  10 ns      top pin, south edge
=============  ===================  =========  ================================

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0, and mode ``shift``
holds both at 1 and shifts every chain at 100 MHz. Uncertainty is 35 ps for
setup and 8 ps for hold in both modes. Setup is closed at SS (0.63 V, 100 C),
and hold at SS and FF. Crossings between the clocks carry a ``set_max_delay``
of one clk_core period with ``-ignore_clock_latency`` and a
``set_false_path -hold``.

The slice's repairs after the clock tree and after global route close setup
with 15 ps of margin, because the routed extraction can read a slice path
about 19 ps worse than the global route's estimate. Ahead of global route the
slice splits every net of more than 64 loads and repairs slew with 40% of
margin, because the placement estimate reads the slew of such a net about
30% below the routed extraction. The routed extraction still read one path
33 ps worse than the global route, so the slice's final stage ends with a
timing ECO against the sign-off's own parasitics. It mends setup by sizing
alone, swapping cells for their twins of another threshold voltage in the
routed database, which keeps every wire, and repairs hold only below 0 ps.

The top's routed extraction reads its long band-crossing nets well above the
global route's estimate: on the eleventh pass the lock table's clock gate
enables stood at -142 ps setup at SS, the memory chain's scan inputs at
-59 ps hold at FF, and 519 pins over the slew limit, where the flow's own
repair had met them. The top's final stage therefore also ends with a timing
ECO against the sign-off's parasitics, which may size, buffer and reroute.
It repairs slew, then setup and hold with 10 ps of margin each, because its
new nets are timed on a placement estimate until the sign-off extracts them.
Only the nets that the ECO touches are routed again, and the clock nets keep
their wires.

6.2 Resets
----------

``rst_core_n`` and ``rst_reg_n`` are asynchronous active-low inputs. Each
level asserts them at once and releases them through a two-stage synchronizer
in its own domain, and all other flops take the result as a synchronous reset,
since the ASAP7 scan flops have none. The core side of the register
handshake takes ``rst_reg_n`` through a third synchronizer, in the
``clk_core`` domain, and ``rst_core_n`` does not reset it. The effect of each
reset and the minimum lengths are given in section 8 of the Interface
Specification, and the bound on the core reset's assertion in section 4.1 of
the Integration Notes. In the re-key revision REKEY takes the core reset, as
CONTROL does, and keeps its value through a register reset.

6.3 Clock tree budgets
----------------------

Insertion from the top's clock pin to any sink is at most 595 ps, and at most
350 ps inside a slice. The top's trunk from its pin to each slice's clock pin
takes what the slice's own tree leaves of the 595 ps, as derived below. Skew
is at most 80 ps inside a slice, which leaves 20 ps for the mismatch of the
trunk's arrivals at the four slice pins and the band's clusters within the
100 ps across the hierarchy.

On both levels the tree builder clusters the registers into leaves of at most
12 sinks within a 24 um diameter. A larger leaf puts too much wire behind its
buffer, and the clock slew at its far sinks exceeds the kit's limit.

A clock gate's own tree is built as a small H-tree whose branch buffers drive
up to 19 registers with no leaf buffer. In the slice, each buffer that drives
registers alone and lies more than 20 um from their mean location is moved
there once the tree is built, and registers more than 30 um from a branch
buffer of the register tree get a leaf buffer of their own. The tree's nets
and buffers are then renamed without a slash in their flat names, so that
sign-off's parasitics name them exactly.

The SRAM clock pins hang on the register tree of their level. The tree is
built without them, and each SRAM then gets a buffer at its clock pin, fed
from the nearest tree net without a clock gate above it that arrives 30 to
90 ps before the earliest register launching into the SRAM. Where no net
arrives inside that window, the latest net at least 30 ps early is taken. An
SRAM thus samples its inputs ahead of the next launch, which meets its 50 ps
hold time at FF with few hold buffers. The upper bound keeps the read data
from reaching their capturing registers so early that every read bit needs a
chain of hold buffers. The SRAMs are therefore useful skew and are held apart
from the registers' skew budget: each must arrive no earlier than one skew
budget before the earliest register of its level and no later than the latest
one.

The top's register tree is built by the tree builder from the clock pin at
the south edge centre, with the slices' clock pins taken off, from SLVT
buffers (BUFx8, BUFx12f, and BUFx16f at its root). Each slice is then fed by
a trunk of its own, a chain of SLVT BUFx16f buffers at most 60 um apart from
the clock pin along the south edge and up to the slice's pin. One SLVT BUFx16f
at the clock pin drives the trunks and the tree's roots, so the port drives a
single input. The inner slices get SLVT BUFx8 delay buffers at their pins
until they match the outer slices' pins at SS and FF. The band is then
balanced against the slices' registers, which arrive 247.1 to 314.0 ps after
the slice's pin at SS and 127.5 to 178.7 ps at FF. These are the late
arrivals at SS and the early ones at FF, as the flow's two corners give them,
measured by the flow on the routed slice alone with its parasitics and the
trunk's SLVT BUFx16f at its pin (Clock tree runs, section 11). The
measurement is written into the build folder after the slice's views, and
the top's clock step stops when that file is missing, names other views than
the step reads, or is older than the slice's files. The tenth pass ran with
the ninth pass's hierarchy reading instead (250 to 317 ps at SS, 129 to 181
ps at FF, an SLVT BUFx8 at each slice pin). The slice's timing views give
229.4 and 133.1 ps (max_clock_tree_path) and are not used for this. SLVT BUFx8 delay buffers ahead of the band's roots bring its median
register 45 ps above the earliest time that the 100 ps skew limit allows, and
each clock gate and then each leaf buffer of the band is brought to that
target at SS and FF together. A late one takes its clock from an earlier net
of its tree within 60 um, and an early one gets delay buffers at its input.
Each band register more than 35 ps from the band's median then moves to a
nearby leaf of the same clock gate's tree whose registers arrive nearer the
median. The node cache SRAMs hang on the register tree as in the slice.

The budget below is taken at SS from the trial ``clk4`` on the ninth pass's
placement (Clock tree runs, section 9). The slice pins and the band are the
flow's estimate after the tree, with clock wires at the resistance of M5,
which the tree routes on. The trunks and the latest register come from the
hierarchy check on the same estimate with the slice's routed parasitics.
Each trunk runs west or east from the clock pin above the tag SRAMs and the
data SRAMs' pin edges, and up through the band to its slice's pin. In the
sixth pass a stage, one BUFx16f and up to 60 um of wire, took 30 to 32 ps on
the outer trunks and 35 to 39 ps on the inner ones, whose last stages climb
the band to the slices' pins.

=========================================  ==========================================  ===================
Item                                       Basis                                       SS (ps)
=========================================  ==========================================  ===================
Outer slices' trunks (0 and 3)             7 stages over 365 um, hierarchy check       242 to 245
Slice pins, mean of four                   flow's estimate, inner slices delayed       255.6
Slice's registers after its pin            slice window, ninth pass's hierarchy        250 to 317
Band's registers                           flow's estimate, minimum, median, maximum   498.2, 524.1, 551.4
Latest register of the engine              hierarchy check                             577.6
Margin of the latest register to 595 ps                                                17.4
=========================================  ==========================================  ===================

With the platform's clock wires, the check's own estimate, the outer trunks
read 303 to 307 ps and the latest register 637.3 ps, 42.3 ps over the limit,
and only a routed extraction decides between the two estimates.

Sign-off's clock tree check reads the slice's insertion as 340.8 ps, since a
BUFx4 drives the slice's pin there. Inside the engine the trunk's last buffer
or a delay buffer drives it. The flat clock tree check
(scripts/check_clock_tree.tcl) measures the whole tree from the top's clock
pin at each corner, and only that figure is held against the 595 ps limit.

6.4 Scan enable
---------------

Each level stitches its scan chains by placed location after global placement,
ahead of the placement's repair. Both modes hold ``scan_en`` constant, so the
repair does not buffer it, and the stitch builds its tree instead. The loads
(every scan flop's SE pin and every clock gate's test enable) are split into
two halves along the longer side of their bounding box, and each half again,
until every group holds at most 16. Each group gets a buffer at its centre,
BUFx4 next to the loads and BUFx8 above. The buffers are grouped in the same
way until the port drives at most 16, and the repair sizes them afterwards.
The slice's 6,686 loads take 546 buffers in three levels (512, 32 and 2), and
the top's 7,903 loads the same, in the placements of 2026-12-26 (table of
runs).

A chain whose last stage would drive its ``scan_out`` port directly gets a
BUFx4 at the port, like every other output port.

7. Floorplan
============

7.1 Slice
---------

The slice is a 1.5:1 rectangle at 53% utilization, macros included. The
macro area is fixed by the kit's views.

==================  =====  ================  ============
Macro               Count  Size (um)         Area (um2)
==================  =====  ================  ============
fakeram_256x128     4      16.72 x 84.00     5,618
fakeram7_64x28      4      14.63 x 6.00      351
Total                                        5,969
==================  =====  ================  ============

The plan's first estimate, about 4,200 um2 of cells, gave a core of
(5,969 + 4,200) / 0.53 = 19,190 um2, or 169.6 um by 113.1 um at 1.5:1. The
floorplan script derives the outline from the synthesized netlist, scan flops
included, with a core margin of 1.08 um on every side, rows whole and the
width on the top's M5 track grid. At the 32-bit digit the cells take
4,264 um2 in the CI run of commit 151062c. The frozen netlist gives the
outline of 176.040 um by 117.450 um (1.499:1) with 52.95% utilization.

The four data macros stand upright in two facing pairs, one pair at each end.
Each pair's pins (M4, left edge, the west macro mirrored MY) face a 13 um
channel. The read data go straight into the line multiplexers, so the
channels hold little logic and serve the pins' routing. The centre holds the
MAC, the line buffers, the merge stage and the walker, with the four tag
macros near the north-side request pipeline. Routing over the data macros uses
M5 and M6.

7.2 Slice pins
--------------

The host channels use the north edge and every other port the south edge.
Pins go on the vertical layer M5 (0.048 um pitch), with at least two free
tracks between neighbours.

========  ======================================================  =====  ==============
Edge      Ports                                                   Pins   Pitch per pin
========  ======================================================  =====  ==============
north     ``host_req_*``, ``host_rsp_*``                          644    0.26 um
south     ``mem_*``, ``crypto_*``, ``lock_*``, ``cfg_*``,         965    0.18 um
          ``scan_*``, clock and reset
========  ======================================================  =====  ==============

M5 gives about 21 tracks per micron, so the south edge uses under a third
of them.

7.3 Top
-------

The top is a wide rectangle of about 722 um by 210 um in the plan, and
750.816 um by 213.570 um as derived by the floorplan script from the slice
outline of 176.040 um by 117.450 um at 53% (flow runs of bb36d06). The four
slices stand
in a row along the north edge, 10 um apart, with a 5 um strip above them for
the host port buffers. The south band, about 90 um high, holds the node cache
macros along its south edge, with the lock table above them between the two
middle slices. The ``mem_chain`` stages sit under the slices,
running west to east to the memory port on the east edge, and the response
broadcast runs back above them. The crypto chains meet at the arbiter at the
south edge centre, and the register port sits beside it. The band's upper
40 um above the macros carries the west to east buses on M2, M4 and M6.

The node cache is centred on the core, under the two middle slices. The two
tag SRAMs face each other across a 40 um gap, which holds the crypto arbiter,
the register port and the clock entry. Beyond each tag SRAM, its way's two
data SRAMs stand back to back, 4.32 um apart (two halos), so that every pin
edge faces open band, and the escape between a tag SRAM and the inner data
SRAM of its way is 20 um. The node cache thus spans
2 x (20 + 14.63 + 20 + 33.25 + 4.32 + 33.25) = 250.9 um. Trial global routes
of wider escapes, and of every SRAM facing the centre, overflowed more
(Routing of both levels, section 4).

The top's cells are placed at a target density of 0.55, since a lower target
spreads the memory chain's stages along the band and costs setup slack without
easing the band's routing.

The lock table has the band's densest pins: 20 to 30 a square micron in 5 um
bins over its 6,600 cells, against 6 to 16 in the band above it. The global
placer spreads every cluster to the same density, and in the third pass the
detailed router's last violations all stood between the lock table's cells
(Routing of both levels, section 6). From the fourth pass, every legalization
of the top (placement, the clock tree's and the global route's repairs) gives
each lock table cell one free site on either side (``flow/ite/padding.tcl``),
about a fifth more width for the table. The fourth pass's detailed route still
left its violations there, between the entry logic's gates of four to seven
pins (Routing of both levels, section 7), so the corner needs more than that
padding. The fifth and sixth passes also held a share of a box over the lock
table's area as taken in the global placement (a partial placement blockage),
which spread the table but moved it west, and the violations moved with it
(Routing of both levels, section 9).

Both passes' last violations followed the lock table's gates of four to seven
pins (OA33, AND4, OR4, OA211 and larger), while its two-input gates routed
clean at a higher density. From the sixth pass the lock table is mapped to
gates of at most three inputs and the 2x2 AND-OR gates
(``flow/ite/config.mk``), which adds about 2,200 cells to the top. With the
box, the table then settled at the band's top (x 353 to 456 um, y 64 to 96 um)
under the west-to-east buses, and the global route did not converge, with or
without 45% of M2 and 25% of M3 held back over it (Routing of both levels,
section 10). From the eighth pass the box is gone: the table stands above the
way-1 data SRAMs (x 427 to 543 um, y 51 to 82 um) at no more than 48% of any
10 um bin, and the global route converged with no overflow, with a quarter of
M2 held back across the band.

From the tenth pass the global placement holds the MAC unit and the lock
table in two placement regions (``flow/ite/unit_guides.tcl``), which come off
again before legalization, so that the legalizer, the clock tree and the
repairs see none. Both are anchored on the way-1 data SRAM at the west edge
of the SRAM column. Their x offsets count from that SRAM's keep-out edge, its
west side less its halo (x 427.8 um in the tenth pass), their bottom is the
SRAMs' top plus the halo (y 51.1 um), and each is 26 um high. The regions are
the following.

==============  ==================  ================  ==================  ==============
Region          Cells               From the edge     x (um)              y (um)
==============  ==================  ================  ==================  ==============
``mac_guide``   ``u_mac_unit/*``    -43 to +17 um     384.8 to 444.8      51.1 to 77.1
``lock_guide``  ``u_lock_table/*``  +19 to +112 um    446.8 to 539.8      51.1 to 77.1
==============  ==================  ================  ==================  ==============

They stand where the eighth pass placed the two units, whose global route
converged. Without them the same synthesis placed the MAC unit over the
way-1 data SRAMs and the lock table west of it, their nets crossed the SRAM
column, where only M6 runs west to east, and the global route overflowed
3,519 at its fifth iteration. With them it converged after four extra
iterations, and the tenth pass's after three (Routing of both levels,
section 12). A region is sized to hold its unit's cells at about 45% of its
area, below the placement density, and in the tenth pass the MAC unit's
cells fill 44% and the lock table's 43%. The global placer keeps every other
cell out of a region, and with them the buffers that the timing-driven
placement adds on the units' own nets, which costs the lock table setup
slack at placement (Placement of both levels, section 4).

The top's macros are the following.

==================  =====  ================  ============
Macro               Count  Size (um)         Area (um2)
==================  =====  ================  ============
fakeram7_64x256     4      33.25 x 46.80     6,224
fakeram7_64x28      2      14.63 x 6.00      176
ite_slice           4      176.04 x 117.45   82,704
==================  =====  ================  ============

7.4 Band wiring
---------------

The busiest cut through the band lies west of the lock table. It carries the
memory request chain (322 wires), the response broadcast (321), the western
crypto chain (155), the lock wires of slices 0 and 1 (2 x 88) and their keys
and control (130), about 1,100 wires. The upper 40 um of the band holds
1,111 tracks on M2, 833 on M4 and 625 on M6, 2,569 in all, so the buses need
about 43% of them and the rest is left to local routing.

7.5 Layers and grid
-------------------

Signals route M1 to M6 in the slices and M1 to M7 in the top. The slice grid
has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. Its M5
straps are twice as dense over the SRAMs (1.08 um), whose supply bars on M4
are reached only through M5. The top adds M7 straps and an M8 and M9 mesh,
fed from a bump array at a 50 um pitch for each rail. Each bump is given to
sign-off as a pad about 16 um wide with feed points on the M9 straps under
it.

The following table gives the straps of each grid. Every pair holds one VDD
and one VSS strap.

=====  ========  ================  ================  ==================
Layer  Width     Slice pair pitch  Band pair pitch   Connects
=====  ========  ================  ================  ==================
M5     0.120 um  2.16 um           6.48 um           rails, by via stacks
M6     0.288 um  4.32 um           8.256 um          M5
M7     0.544 um  none              10.8 um           M6, slice M6 pins
M8     1.600 um  none              8.0 um            M7
M9     1.600 um  none              8.0 um            M8, bumps
=====  ========  ================  ================  ==================

Each M5 strap drops a via stack onto every rail it crosses, and each stack
blocks M3 and M4 tracks. The band's buses need those tracks, and its cells
draw far less current per area than a slice, so the band's M5 and M6 straps
stand three and two times further apart than the slice's.

The band's M6 pairs are placed from the floorplan. One pair lies just below
the slices' keep-out, since the band's top row under the slices otherwise
reached its nearest pair 7.5 um away through M5 alone (VDD 3.0% in the fourth
pass), and one pair crosses the middle of the 6 um tall tag SRAMs, which no
pair crossed. The pitch is the largest on the M6 track grid, up to 8.64 um,
that puts both in place (8.256 um for this floorplan). The tag SRAMs get M5
straps of their own at the slice's 2.16 um pitch over their M4 supply bars,
where the band's 6.48 um pitch left two (VSS 3.66% at the fourth pass). They
also get two M6 pairs of their own in place of the band's one and M7 pairs
at a 5.4 um pitch, since with one pair of each they still stood at 3.04% of
VSS in the eleventh pass.

The top row of the band lies on the lower edge of the slices' keep-out, and
its VDD rail on that edge. The slice grid therefore takes the keep-out less
one row at the bottom, so that the band's M5 straps reach that rail. With the
full keep-out they stopped 0.5 um short, the rail was fed only from the gaps
between the slices, and the row stood at 6.29% of VDD in the eleventh pass.
With both changes the grid, rebuilt on the eleventh pass's layout, measured
1.81% of VDD and 2.29% of VSS, both worst at a tag SRAM.

8. Port budgets
===============

8.1 Top
-------

The top's port budgets are applied against the mean clock arrival at the
top's own registers, in both modes. They are given below.

=====================  ===========  =============================
Interface              Clock        Input and output delay
=====================  ===========  =============================
host                   clk_core     530 ps
memory                 clk_core     470 ps
crypto                 clk_core     590 ps
register               clk_reg      4 ns
scan, chains 0 to 18   clk_core     200 ps
scan, chain 19         clk_reg      200 ps
=====================  ===========  =============================

The host, memory, crypto and register budgets are the specification's. The
scan budget is the project's own. It assumes the tester's launch and capture
registers at the pads, 200 ps from the pins. The constraints apply it in func
mode as well as in shift mode, because the scan-in setup and hold checks stay
in place with ``scan_en`` held low. The flow runs in func mode and therefore
repairs the hold of the shift paths too. ``scan_en`` and ``scan_mode`` take
the budget of chains 0 to 18. The stitch gives each clock its own chains, the
largest domain first. The register port's clk_reg flops therefore take chain
19, whose ports ``scan_in[19]`` and ``scan_out[19]`` are timed on clk_reg.

8.2 Slice
---------

The slice's budgets follow from the top's floorplan. Each budget is the part
of the 1,176 ps cycle, less 35 ps of uncertainty, that lies outside the
partition, counted from the mean clock arrival at its registers. Every slice
port is registered next to its pin, and 400 ps covers a register, its port
buffer and up to 100 um of wire inside the partition. A host port passes
through the top's port buffer and the 5 um strip, about 40 ps. The other
ports cross the south band to a register of the top. The lock request feeds
the lock table, which compares it with all 16 entries in the cycle it
arrives, so the slice sends it straight from a register at its pin.

The following table gives the slice's budgets.

=========================================  ==========  ============================================
Ports                                      Delay       Derivation
=========================================  ==========  ============================================
``host_*``                                 570 ps      530 ps outside the chip, 40 ps in the top
``lock_req_*`` outputs                     891 ps      1,176 - 35 - 250 ps for the slice's register
every other port                           741 ps      1,176 - 35 - 400 ps
=========================================  ==========  ============================================

9. Power
========

Static IR drop is at most 3% per rail, split as 0.5% inside a slice and 2.5%
in the top, since the drops of the two levels add. For IR the macros count
5 mW for each fakeram_256x128, 4 mW for each fakeram7_64x256 and 1 mW for each
fakeram7_64x28, so a slice draws 24 mW in macros. Cells are LVT, with SLVT at
most 32% of cells, only where a path needs it, and RVT where slack allows.

10. Size
========

The cell estimates count logic cells. Port buffers, clock buffers, the scan
enable tree and the hold buffers at the SRAM inputs come on top and are
counted apart. The plan estimated 25,000 cells for each slice and 17,000 for
the top's own logic, about 117,000 in all, with ``MAC_DIGIT`` of 64 in the
slices.

The first synthesis of each level gave the counts below (logic cells, without
buffers and ties, from the flow's Yosys run with the slice's MAC at a 64-bit
digit).

==========================  ===========  ==========  ===================
Level                       Logic cells  Flip-flops  Plan
==========================  ===========  ==========  ===================
``ite_slice``               28,807       5,898       25,000
``ite`` (own logic)         46,814       9,105       17,000
Total (four slices, top)    162,042                  117,000
==========================  ===========  ==========  ===================

The MAC unit alone is 10,643 cells at a 64-bit digit and 6,127 at 32, so a
32-bit digit in the slices saves about 4,500 cells a slice and brings the
total to about 144,000, which is nearer 117,000 than the 162,000 at 64.
``MAC_DIGIT`` is therefore set to 32 in the slices, which verifies one line
every 16 cycles per slice, within the accepted range. The top's own logic is
larger than planned mainly in the memory request chain, whose five stages
each hold a registered request and a skid buffer of 322 bits (17,900 cells),
the shared walker's line registers (10,300) and the lock table (6,600).

With the 32-bit digit, the CI run of commit 151062c counted 24,832 logic
cells (5,932 flops) in the slice and 43,222 (8,220 flops) in the top, 142,550
in all. The corrected planned size is therefore about 25,000 cells for each
slice, as planned, and about 43,000 for the top, about 143,000 in all. The
sign-off limits of both levels hold these counts within their 1.5 times
margin.

Registering the slice's memory and pad request handshakes and its memory
responses at the pins (interface section 9) added two skid buffers of 320
and 88 bits and a 322-bit response register. The following table gives the
logic cells of the frozen RTL's synthesis, as laid out in the slice's
signed-off pass and the top's fourth pass (flow of 0f5bd3b), by two counts of
the same netlists. The flow's count (``flow/count_cells`` after synthesis)
also takes the ten module instances of each level's hierarchy as cells. The
sign-off's size check counts library cells alone.

==========================  ==============  ======================  ==========
Level                       Flow's count    Sign-off's size check   Flip-flops
==========================  ==============  ======================  ==========
``ite_slice``               26,962          26,952                  6,632
``ite`` (own logic)         43,766          43,756                  8,220
Total (four slices, top)    151,614         151,564
==========================  ==============  ======================  ==========

The sign-off figures are from the recorded sign-off runs of the slice's third
pass with its timing ECO and of the top's fourth pass. The corrected planned
size is about 27,000 cells for each slice and 44,000 for the top, about
152,000 in all. Mapping the lock table to gates of at most three inputs and
the 2x2 AND-OR gates, from the top's sixth pass (section 7.3), raised the top
to 45,985 logic cells by the flow's count (45,975 library cells) and the
engine to 153,833 (153,783), within the same margins. No sign-off run has
counted that netlist yet.

The RTL was frozen at commit bb36d06. A later RTL change needs a reason
from a report, a review or a failing test, and is listed here with it. The
changes since the freeze are listed below, each with the failing test that is
its reason.

=============================  ==============================================  ===========================
Files                          Change                                          Failing test
=============================  ==============================================  ===========================
``rtl/slice_walker.sv``,       A failed INCREMENT ends the request being       bench run ``faults``, its
``rtl/ite_slice.sv``           served in TREE_FAULT and keeps the dirty L4     write-back of an L4 node
                               node cached                                     under a failing L5 node
``rtl/reg_port.sv``,           The core side of the register handshake         the four-state check, from
``rtl/ite.sv``                 follows ``rst_reg_n`` through a synchronizer    both resets at their
                               of its own, and an access is taken only         minimum lengths, and the
                               outside the core reset                          bench runs ``resets`` and
                                                                               ``crossing``
=============================  ==============================================  ===========================

11. Verification
================

11.1 Reference models
---------------------

The package ``ite_model_pkg`` models the tree, the MAC and the counters and
gives the testbench its expected results. The module
``lock_table_reference`` is a plain single-cycle lock table, and the
production ``lock_table`` is proved cycle-equivalent to it at its ports.

11.2 Protocol models
--------------------

Two Murphi models, run by ``make model``, check the lock protocol's messages
and the lock pipeline cycle by cycle. Their contents and findings are given
in the Model Checking section.

11.3 Testbench
--------------

The top-level testbench is written from the Interface Specification. It has
models of the DRAM controller, the encryption engine, four hosts and the
register port, and tests every slice where it stands. One run is the
sustained workload, which prints ``FIGURE cycles_per_line`` and gives the
activity for power.
