=====================================
Clock tree runs
=====================================

The first clock trees of both levels were built on 2026-12-26 with the flow
of this record: the tree builder on M5 wires (``set_wire_rc -clock -layer
M5``) with BUFx8 and BUFx12f leaves under a BUFx16f root, the SRAMs taken
off the tree and hung on it afterwards, and the repair after the tree run on
the built tree with the constraints read again. Times are at SS for setup
and FF for hold unless stated, with placement parasitics.

1. SRAM clock pins
==================

The first slice tree hung each SRAM on the leaf net of the register tree
nearest to its clock pin. The line SRAMs' nearest free leaves were 37 to
65 um away, since the registers beside them are behind clock gates, and the
SRAMs were clocked 50 to 120 ps after the registers that write them. Hold at
the write data pins then failed by up to 102 ps at FF:

.. code-block:: text

   u_merge/line[33]$_DFF_P_/CLK          145.78   (gated leaf)
   u_cache/g_line[0].u_line/u_macro/clk  267.08   (free leaf 50 um away)
   library hold time                      50.00
   slack (VIOLATED)                     -102.07

The flow now gives each SRAM a buffer at its clock pin, fed from the nearest
tree net that arrives at least 30 ps before the earliest register launching
into the SRAM (``clock_tree_hang_srams`` in ``flow/clock_tree.tcl``). On the
same placement the write data hold became +22.0 ps and the worst hold of the
slice -78 ps (a scan input port), from -110 ps.

2. Hold margin
==============

With a hold margin of 15 ps the slice's repair after the tree found 6,129
endpoints under margin, all between -10 and +10 ps at FF (2,966 scan inputs
and 831 data inputs between 0 and +10 ps), and stopped on the resizer's
buffer limit after 6,977 buffers (RSZ-0060). The registers' clock arrivals
spread from 130 to 180 ps at FF, and every scan-in path between registers of
different branches needed a buffer. The margin is now 5 ps.

=======================  ==========  ===================  ==================
Slice repair after tree  Margin      Hold endpoints       Hold buffers
=======================  ==========  ===================  ==================
first run                15 ps       6,165                6,977, stopped
flow run of bb36d06      5 ps        3,624                4,868, met
=======================  ==========  ===================  ==================

After the global route the slice needed 539 more hold buffers and its setup
repair closed 70 endpoints. The hold buffers are 13% of the slice's cells.
Scan chains ordered by clock branch as well as by location would remove most
of them, and are the next change to the stitch.

3. The top's trunk
==================

The tree builder puts the partitions and the 87 clock gates of the top into
one macro tree and pads the register tree to match them. With the slices on
that tree it delayed the top's 914 free registers to about 690 ps at SS
(134 delay buffers) against the slice's own insertion of 305 ps, and the
clock gates' enables lost up to 555 ps of setup skew (worst slack -286 ps
before repair). The slices' clock pins are now taken off the tree as well
and fed by a trunk of buffers at most 60 um apart from the clock pin
(``clock_tree_build_trunk``), and the root of the register tree can be
delayed until the top's registers arrive with the slices' registers
(``clock_tree_balance_root``).

.. code-block:: text

   clock_tree: u_slice0 fed through 7 buffers over 365 um
   clock_tree: u_slice1 fed through 3 buffers over 179 um
   clock_tree: registers at 575.6 ps, partitions' registers at 547.7 ps (pins 282.4 ps)

The register tree alone reaches 575 ps at SS, mostly because the clock gates
are hung early at depth 5 and the free branches are padded to their gated
trees. Before repair the worst setup slack was -297 ps, on clock gate
enables. The repair after the tree brought setup to -3.8 ps (TNS -5.2 ps)
with 10,205 hold buffers. A trial that cloned every clock gate with more
than 32 registers (175 clones of 51 gates) left the registers at 575 ps and
the worst slack at -342 ps, since the clones lengthened the gates' own tree
to a depth of 7 to 8, and was not kept.

4. SRAM window and leaf size
============================

The top's tag SRAMs were hung on the nearest net at least 30 ps ahead of
their launching registers, which was a net of the root's delay chain, 240 ps
ahead. Their read data then reached the walker's registers so early that
each bit needed up to eleven hold buffers at FF:

::

  clock_tree: u_node_cache/g_way\[0\].u_tag/u_macro clk from delaynet_52_clk_core (54.7 ps, launch 293.657379 ps), 24.0 um away
     1    1.13    7.30  196.20  284.76 v u_node_cache/g_way[0].u_tag/u_macro/rd_out[1] (fakeram7_64x28)
     1    0.89    5.60   13.50  298.26 v u_shared_walker/hold38736/Y (BUFx2_ASAP7_75t_R)

An SRAM now takes the nearest net that arrives 30 to 90 ps ahead of its
launching registers, and the latest one early enough where none does. The
slice's routed clock slew at TT was 133 ps on 80 register pins behind one
BUFx16f leaf of 16 registers over 33 um, so leaves now hold at most 12
sinks within 24 um.

=============================  ===================  ===================
Figure                         before               after
=============================  ===================  ===================
Top tag SRAMs ahead (min)      239 ps               35 ps and 35 ps
Top registers, mean at SS      575.6 ps             546.8 ps
Top hold buffers after tree    10,205               9,096
Slice clock slew at TT         133.1 ps, 80 pins    102.3 ps, 60 pins
Slice register skew at SS      89.7 ps              94.8 ps
Slice insertion at SS          340.7 ps             345.0 ps
=============================  ===================  ===================

The slice's worst clock slew still sits in the merge stage, where a gated
leaf of 19 registers over 27 um is driven from its east end; the clock gate
subtrees do not follow the cluster size. The registers of ``u_requests``
at the host pins arrive first (250 ps at SS) and set the skew.

5. Each slice's own balance
===========================

The root's balance compares the top's registers with the mean of the four
slices, but the trunks differ: the outer slices are fed through seven
buffers over 365 um and the inner ones through three over 179 um. The top's
fourth pass (lock table padding, flow of 0f5bd3b) first built
its tree with the root's balance alone. The tree builder's own latency
balance across the band's clock gates then inserted 101 delay buffers on
``clk_core`` (55 in the third pass), 14 of them ahead of the register tree,
and the top's registers came out 83 ps after the slices' mean:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 101 delay buffers
   clock_tree: registers at 629.1 ps, partitions' registers at 545.9 ps (pins 285.2 ps)

Measured slice by slice (pin arrival plus the slice's own insertion of
260.7 ps from its slow view), the slices' registers stood at 602.8, 473.4,
491.3 and 616.2 ps, so the inner slices ran 138 and 120 ps ahead of the top's
registers. The repair after the tree left -41.6 ps at
``u_slice1/host_rsp_ready`` and needed 12,256 hold buffers (8,762 in the
third pass), and that run was stopped in its global route.

``clock_tree_balance_blocks`` (``flow/ite/clock.tcl``) now adds BUFx8 delay
buffers at the clock pin of each slice whose registers come more than 10 ps
before the top's registers, one at a time:

.. code-block:: text

   clock_tree: u_slice0 registers at 631.1 ps, top's registers at 629.1 ps, 1 delay buffers
   clock_tree: u_slice1 registers at 621.4 ps, top's registers at 629.1 ps, 6 delay buffers
   clock_tree: u_slice2 registers at 639.3 ps, top's registers at 629.1 ps, 6 delay buffers
   clock_tree: u_slice3 registers at 644.5 ps, top's registers at 629.1 ps, 1 delay buffers

With the slices within 16 ps of the top's registers, the repair after the
tree met setup (+0.3 ps at SS) with 8,232 hold buffers on 4,209 endpoints.
The top's registers' mean insertion at SS (629 ps, 561 ps in the third
pass; the latest at about 800 ps) stands over the specification's 595 ps
from the top's clock pin to every sink. The clock tree check on the routed
layout measures it.

6. The fifth pass's tree
========================

The flat clock tree check on the routed fourth pass (Sign-off runs,
section 8) put the engine's latest sink at u_lock_table/grant_qq[3], 801.3
ps at SS with 239 ps of clock slew: the tree builder had clustered that
register, at x 518 um, with the crypto arbiter's registers at x 412 to 447
um on one leaf buffer. On the fourth pass's tree, 20 sinks stood more than
40 um from their leaf buffer, against a cluster diameter of 24 um.
``clock_mend_far_registers`` (``flow/ite/clock.tcl``, 0111224) moves each
register over 40 um from its leaf buffer to the nearest leaf of the same
tree within 40 um; clock gates stay, since their nets carry the builder's
latency balance. The same step repairs the scan enable tree, which every
repair had skipped as a constant net (``scan_enable_repair``).

The fifth pass (lock table room, flow of 0111224) built its tree on the
slice's final views for the first time:

.. code-block:: text

   clock_tree: registers at 622.2 ps, partitions' registers at 464.7 ps (pins 275.2 ps)
   clock_tree: u_slice0 registers at 619.5 ps, top's registers at 622.2 ps, 4 delay buffers
   clock_tree: u_slice1 registers at 633.6 ps, top's registers at 622.2 ps, 10 delay buffers
   clock_tree: u_slice2 registers at 624.6 ps, top's registers at 622.2 ps, 9 delay buffers
   clock_tree: u_slice3 registers at 630.2 ps, top's registers at 622.2 ps, 4 delay buffers
   clock_mend: 5 registers moved to a nearer leaf, 2 left
   [INFO RSZ-0038] Inserted 23 buffers in 9 nets.

The balance reads the slice's insertion from the max_clock_tree_path of
its slow view less a 40 ps allowance: the signed-off slice's view gives
229.5 ps, where the second pass's tree view gave about 300.7 ps and the
slice's own clock tree check measures 340.8 ps at SS, so the slices' pins
were balanced on the lowest of the three; no flat measurement of the fifth
pass was made.

The two registers left (two memory chain flops 61 um from their leaf) have no
leaf of their tree within 40 um. The repair after the tree met setup (+1.2 ps
at SS) and hold (+5.0 ps) with 9,388 hold buffers; the global route's repair
left +1.0 ps and -3.0 ps (Routing of both levels, section 9). The top's
registers still stand at 622 ps by the flow's estimate, over the
specification's 595 ps; the slices' registers are balanced to them through the
trunk's delay buffers, so the insertion can fall only with a faster trunk to
the outer slices (seven buffers over 365 um) and a shallower register tree in
the band.

7. The sixth and seventh passes' trees
======================================

The fifth pass's tree was traced from the clock port to its latest, median
and 10th-percentile registers on its database after the tree (SS, clock
wires at the resistance of M5). Its clock port drove 44 fF, 30 fF of it
wire, to the trunks' first buffers and the tree's roots up to 75 um from the
pin, and sign-off drives every input with a BUFx4, so the first buffers saw
the clock 70 to 103 ps late with 185 to 206 ps of slew. Behind them the tree
builder had put chains of 7 to 13 delay buffers to balance the clock gates'
trees, whose deepest branch (the memory chain's first stage, 302 registers
over 120 um) set the band's insertion. The band's registers stood at 591,
622 and 658 ps (10th, 50th and 90th percentile) and up to 687 ps.

From the sixth pass (flow of d8abcc5) one SLVT BUFx16f at the clock pin
drives the trunks and the roots, and the tree and the trunks are built of
SLVT buffers. The seventh pass (ea4a9c1) also puts SLVT delay buffers at
the slice pins and moves band registers more than 35 ps from the median to
a nearby leaf of the same clock gate's tree. Figures are the flow's own
estimates at SS after the tree:

==================================  ===============  ===============  ===============
Figure                              Fifth pass       Sixth pass       Seventh pass
==================================  ===============  ===============  ===============
Clock pin to the first buffers      70 to 103 ps     32 ps            32 ps
Slice pins (after delay buffers)    not read         284 to 297 ps    not read
Band registers, mean                622.2 ps         473.2 ps         452.8 ps
Band registers, 1% to 99%           not read         430 to 515 ps    403 to 480 ps
Band registers, all                 up to 687 ps     382 to 563 ps    388 to 544 ps
Registers moved to a nearer leaf    5                7                4 and 91
Hold buffers after the tree         9,388            6,224            5,815
==================================  ===============  ===============  ===============

The band's outliers come from registers far from any leaf of their own
clock gate's tree (the latest, 87 um from its leaf in the sixth pass, has no
other leaf of the ungated trees within 60 um) and from the clock gates'
trees themselves. With the slices' own spread of about 67 ps, the whole
engine would span about 150 ps at SS, against the 100 ps limit.

The hold buffers after the sixth pass's tree were traced from each chain's
driver to its load and counted by the units at both ends (5,814 in the
database after the tree, against 8,713 in the fifth pass's):

===================================  ============  ============
Driver unit to load unit             Fifth pass    Sixth pass
===================================  ============  ============
memory chain to memory chain         1,863         1,245
top-level nets into memory chain     947           317
crypto arbiter internal              507           515
shared walker internal               387           313
root node internal                   348           235
MAC unit internal                    262           204
top-level nets into slices 0 to 3    664           285
lock table internal                  196           103
===================================  ============  ============

Most of them sit on paths between registers of one unit under different
clock gates, whose trees arrive up to 60 ps apart, and on the memory
chain's stages, which span the band under the slices. The faster and better
balanced tree of the sixth pass removed a third of them. The rest pays for
the spread of the clock gates' trees, which the tree builder balances only
on average.

8. The eighth pass's tree
=========================

The eighth pass (variant ``s8``: the sixth pass's synthesis and the flow of
af9a8e2, with the holder masks kept and no placement blockage over the lock
table) built its tree on 2026-12-27 with the clock steps of the seventh
pass. The tree step's log gives the band's mean ahead of the moves, the
last line of each slice's balance and the moves:

::

  clock_tree: BUFx16f_ASAP7_75t_SL at the clk_core pin drives its 6 loads
  clock_tree: registers at 426.9 ps, partitions' registers at 384.2 ps (pins 194.8 ps)
  clock_tree: u_slice0 registers at 440.9 ps, top's registers at 426.9 ps, 0 delay buffers
  clock_tree: u_slice1 registers at 432.3 ps, top's registers at 426.9 ps, 5 delay buffers
  clock_tree: u_slice2 registers at 431.8 ps, top's registers at 426.9 ps, 5 delay buffers
  clock_tree: u_slice3 registers at 438.5 ps, top's registers at 426.9 ps, 0 delay buffers
  clock_mend: 19 registers moved to a nearer leaf, 0 left
  clock_balance: median 427.7 ps, 94 registers moved, 491 outside 35 ps left

The slices' registers were balanced to 432 to 441 ps mean, 5 to 14 ps after
the band's mean. The band's spread was read afterwards from the database
after the tree, at SS with the same parasitics, by a query that the
repository does not keep: its 7,659 registers arrive from 380.8 to 470.2 ps,
with 384.2 ps at the 1st percentile, 427.3 ps at the median and 467.2 ps at
the 99th. The repair after the tree met setup (+1.0 ps at SS) and hold
(+5.0 ps) with 6,864 hold buffers.

The following table sets the eighth pass beside the seventh. Figures are the
flow's own estimates at SS after the tree.

==================================  ===============  ===============
Figure                              Seventh pass     Eighth pass
==================================  ===============  ===============
Slices' registers, mean             not read         431.8 to 440.9 ps
Delay buffers at the slice pins     not read         0, 5, 5 and 0
Band registers, mean                452.8 ps         426.9 ps
Band registers, 1% to 99%           403 to 480 ps    384 to 467 ps
Band registers, all                 388 to 544 ps    381 to 470 ps
Registers moved to a nearer leaf    4 and 91         19 and 94
Hold buffers after the tree         5,815            6,864
==================================  ===============  ===============

The band's latest register stands 125 ps inside the specification's 595 ps
by this estimate, and the band spans 89 ps. Both figures leave out the
slices' own registers and the clock wires' routed parasitics, so they do
not measure the skew across the hierarchy.

9. Band and slices balanced at SS and FF
========================================

The ninth pass's tree (variant ``s9``, flow of 741100e) was measured with
the clock tree check at SS and FF in func mode, the level alone from its
placement and the hierarchy with the slice's routed parasitics and netlist.
Each check was run twice: on the check's own placement estimate, whose
clock wires take the platform's 51 ohm/um, and on a placement estimate with
clock wires at M5 (19 ohm/um), as the flow's tree steps estimate them, given
to the check as its parasitics. On the fourth pass's routed layout (variant
``base``) the same three readings of the level alone put the band's median
register at 645.1 ps routed, 635.8 ps with M5 wires and 703.8 ps with the
platform's wires at SS. Register by register the routed arrival stood
9.0 ps (standard deviation 16.3 ps) after the M5 estimate and 59.1 ps
(25.7 ps) before the platform's, so the M5 figures are taken as the
prediction and the check's own as a bound.

The ninth pass's tree had three causes of excess:

- The band was balanced against the slice's slow view (max_clock_tree_path
  229.4 ps, less 40 ps), while the slice's registers arrive 250 to 317 ps
  after its pin at SS and 151 to 207 ps at FF in the hierarchy. The inner
  slices were then delayed by seven buffers each to the band's mean, so the
  slices' registers stood at 522 to 607 ps at SS and the band's median at
  473 ps.
- Leaf buffers that the tree builder hung far from their parent. The latest
  register (u_mem_chain/u_stage0/locked) sat on clkbuf_leaf_85, 279 um from
  clkbuf_3_0_1 behind wire29955 and wire29954. The stage from wire29955 to
  wire29954 alone took 111.6 ps at SS and 99.4 ps at FF by the check's
  estimate (67.3 ps at SS with M5 wires), since its wire barely scales.
- The clock gates' trees came out of the builder's latency balance with
  means from 410 to 515 ps at SS.

The root's chain of twelve SLVT BUFx16f delay buffers scaled from SS to FF
by 0.68, within the 0.65 to 0.68 of the band's gated and ungated trees, which
is at most 6 ps over its 192 ps, so chains of that kind were not replaced.

The top's steps after the tree (``flow/ite/clock.tcl``) now match the inner
slices' pins to the outer ones at SS and FF, place the band's median 45 ps
above the earliest time that the skew limit allows against the slices'
measured registers, and bring each clock gate (two rounds) and then each
leaf buffer (two rounds) to that target at both corners. A late unit takes
its clock from an earlier buffer net of its own tree within 60 um, which
also takes the far leaves off their long wires, and an early one gets BUFx8
SLVT delay buffers at its input, as many as leave the least error at SS and
FF together. The tree step's log of ``clk4``:

::

  clock_tree: slice pins at 255.6 ps SS and 155.5 ps FF, band target 517.6 ps SS (472.6 to 595.0) and 302.9 ps FF (281.8 to 339.2)
  clock_tree: band median 521.9 ps SS, 300.5 ps FF, 2 root delay buffers
  clock_tree: gates, 73 units off target, 23 moved to an earlier net (8 buffers left as dummy loads), 26 delayed by 36 buffers
  clock_tree: gates, 53 units off target, 15 moved to an earlier net (5 buffers left as dummy loads), 3 delayed by 3 buffers
  clock_tree: leaves, 442 units off target, 71 moved to an earlier net (1 buffers left as dummy loads), 48 delayed by 48 buffers
  clock_tree: leaves, 414 units off target, 47 moved to an earlier net (3 buffers left as dummy loads), 17 delayed by 18 buffers
  clock_tree: band SS 8145 registers, 498.2 / 506.6 / 524.1 / 548.4 / 551.4 ps (min, 1%, median, 99%, max), target 517.6
  clock_tree: band FF 8145 registers, 288.5 / 290.9 / 301.6 / 322.0 / 326.1 ps (min, 1%, median, 99%, max), target 302.9

The trials ran on the ninth pass's placement (``3_place.odb`` of ``s9``)
as variants ``clk1`` to ``clk4``:

- ``clk1`` put the band's median in the middle of the window (533.8 ps),
  with one round for the gates. Its band spread from 511 to 601 ps at SS
  (the lock table's gates at 600 ps had too few taps), and its repair after
  the tree stopped on the buffer limit (RSZ-0060) with 13,966 hold
  buffers and hold at -19.3 ps.
- ``clk2`` and ``clk3`` stopped after the first round for the gates: the
  parasitics estimate that followed insert_buffer at clock gate pins stopped
  with EST-0104. ``clk4`` makes those delay buffers in the database.

The following table gives the clock tree check's verdicts; the SS and FF
columns hold the insertion and the skew. The ``clk1`` row was measured on
the same steps run on the tree builder's database in a session of their own
(before repair), the others on the databases after repair.

=========  ========  ===============  ===============  ===============  ===============
Variant    Wires     Level SS         Level FF         Hierarchy SS     Hierarchy FF
=========  ========  ===============  ===============  ===============  ===============
s9         platform  687.3 / 232.8 F  514.6 / 198.0 F  687.3 / 232.8 F  514.6 / 198.0 F
s9         M5        593.9 / 179.3 F  413.6 / 139.9 F  607.0 / 192.4 F  413.6 / 139.9 F
clk1       platform  658.8 / 113.2 F  482.6 / 108.1 F  658.8 / 119.9 F  482.6 / 124.1 F
clk1       M5        601.2 / 89.9 F   392.2 / 54.0 P   601.2 / 111.1 F  392.2 / 69.4 P
clk4       platform  637.3 / 114.3 F  468.6 / 105.2 F  637.3 / 114.3 F  468.6 / 105.2 F
clk4       M5        550.8 / 53.8 P   371.4 / 45.1 P   577.6 / 88.0 P   383.2 / 60.7 P
=========  ========  ===============  ===============  ===============  ===============

At TT the hierarchy of ``clk4`` read 451.8 / 69.3 ps (pass) with M5 wires
and 525.6 / 108.4 ps (fail) with the platform's. Every slice copy kept its
own skew (66.9 ps at SS, 55.5 to 55.8 ps at FF, 58.2 ps at TT) and every
SRAM its offset. The platform's estimate puts the outer trunks at 303 to
307 ps (242 to 245 ps with M5 wires), so the outer slices' registers reach
619 to 623 ps at SS there whatever the band does.

The repair after the tree (hold endpoints under the 5 ps margin at FF as it
started, and the worst slack after its second hold pass) gave:

=========  =================  ===================  ==============  ==============
Variant    Hold endpoints     Hold buffers         Setup WNS       Hold WNS
=========  =================  ===================  ==============  ==============
s9         3,981              7,405                +2.7 ps         +5.0 ps
clk1       6,869              13,966, stopped      not reached     -19.3 ps
clk4       6,568              10,864               +1.1 ps         +5.0 ps
=========  =================  ===================  ==============  ==============

Hold buffers rose by a half. On ``clk4``'s tree before repair, 6,568
endpoints were under the 5 ps hold margin at FF, against 4,179 on the ninth
pass's steps run the same way. Of them, 2,461 start in the slices (1,963
into the memory chain, 371 into the crypto arbiter and 126 at output
ports), against 182, while the band's own paths fell from 2,671 to 2,513
and the input ports into the slices from 879 to none. The flow times the
slices through their views and counts the port budgets from the mean
arrival at the band's registers alone, while sign-off counts it over every
register of the engine, three quarters of which are the slices'. In the
ninth pass the band's median sat about 50 ps before the slices' earliest
registers, which gave those paths their hold margin and broke the skew
limit.

10. Not done
============

The trials ended with the tree step. No global route, routed extraction
or sign-off was run on them, and only a routed extraction decides between
the two estimates above. The check's own estimate still fails at SS and FF.
The hold buffers rose from 7,405 to 10,864, nearly all on the slices'
outputs into the band. Giving the memory chain's first stage and the crypto
arbiter's slice-facing registers the earliest clock that the skew limit
allows, and counting the flow's port budgets over the slices' registers as
sign-off does, are the next changes to try. Shift mode was not checked, and
nor was the kit's 60 ps clock slew at the register pins at TT: the check
reports the worst clock-network slew as 123.3 ps at TT at the input of a
leaf buffer of the memory chain's first stage (clkbuf_leaf_25), the same
branch as in the ninth pass. The flat checks of the sixth to eighth passes
remain open as before.

11. Slice register window from the routed slice
================================================

The top's clock step places the band against the slice's register window,
the time from a slice's clock pin to its registers. The window is no longer
typed into the clock script. The Makefile measures it on the routed slice
(its final database and parasitics) at SS, FF and TT once the slice and its
views are built, and writes it as Tcl into the top's build folder
(``build/ite/slice_window.tcl``). The top's final stage depends on that
file, so a clean ``make signoff`` measures the window on the slice that it
has just built. ``make slice-window`` measures the slice's files as they
stand and builds nothing, for a top run outside the Makefile. The file
records the paths of the slice's database, parasitics, abstract and slow and
fast timing views, with their SHA-256, as information. The slice is measured
alone with the sign-off constraints in func mode, derates included, and with
the trunk's SLVT BUFx16f driving its clock pin. The eight SRAMs are left
out, and 6,630 register clock pins were counted at each corner. The readings
in the table below were made with the flow of 52efa6e, and the generator in
its present form gave the same figures and checksums.

The clock step reads the file that ``SLICE_WINDOW`` names, which the
Makefile sets, or else ``slice_window.tcl`` in the top's build folder
(``WORK_HOME``), so a direct call of the installed flow finds the file once
``make slice-window`` has run. Before the tree is built, the step stops when
the file is missing, when it names another abstract or other timing views
than the run reads, or when one of the five slice files that it records is
newer than the file. In 52efa6e the file was committed to the repository
and the step stopped when a checksum differed. A clean build would have
stopped there, since a rebuilt slice's parasitics carry a new ``*DATE`` line
and nothing makes its database the same bytes, so the checksums are no
longer compared.

The following table gives the window by each reading of the slice database
of 2026-12-26 (SHA-256 44d6ec9d...). Late arrivals are given at SS and TT
and early ones at FF, as the flow reads them. The slice-alone rows count
from the pin, the hierarchy rows from the output of the buffer that drives
it, and each hierarchy row spans its slices' earliest and latest registers.
The hierarchy readings were made by queries that the repository does not
keep, on the inputs of the flat clock tree check: the ninth pass's tree
(``s9``) with the check's own placement estimate of the top (the platform's
clock wires), and the tenth pass's tree after repair (``s10``) with clock
wires at M5 as well.

==========================================  ============  ===============  ===============  ===============
Reading                                     Pin driver    SS late          FF early         TT late
==========================================  ============  ===============  ===============  ===============
Slice alone (``make slice-window``)         BUFx16f SLVT  247.1 to 314.0   127.5 to 178.7   185.9 to 243.8
Slice alone                                 BUFx8 SLVT    252.9 to 319.8   129.2 to 180.6   not run
Slice alone, sign-off's driver              BUFx4 RVT     273.9 to 340.8   135.0 to 186.7   not run
``s9`` hierarchy, platform wires, all four  BUFx8 SLVT    249.8 to 317.6   129.0 to 181.3   not run
``s10`` hierarchy, M5 wires, slices 0, 3    BUFx16f SLVT  247.2 to 314.1   128.1 to 179.6   186.4 to 244.7
``s10`` hierarchy, M5 wires, slices 1, 2    BUFx8 SLVT    249.4 to 316.3   128.7 to 180.3   187.6 to 246.1
``s10`` hierarchy, platform, slices 0, 3    BUFx16f SLVT  248.7 to 315.7   129.0 to 180.8   not run
``s10`` hierarchy, platform, slices 1, 2    BUFx8 SLVT    250.6 to 317.6   129.5 to 181.3   not run
Typed window of the tenth pass                            250 to 317       129 to 181
==========================================  ============  ===============  ===============  ===============

The slice alone with the trunk's buffer at its pin reads the outer slices of
the tenth pass's hierarchy within 0.1 ps at SS and 0.9 ps at FF and TT. The
pin driver moves the window. Behind a BUFx8 delay buffer the inner slices
read 2.2 ps later at SS and 0.6 to 0.7 ps later at FF than the outer ones.
With the sign-off's BUFx4 at the pin (54.4 ps of clock slew at SS against
14.6 ps) the slice's latest register stands at 340.8 ps, the slice insertion
that sign-off's clock tree check reports. The flow adds the window to the
arrival at the slice pin, which its estimate put 0.7 to 0.8 ps after the
driver's output on the tenth pass's tree at SS, so the hierarchy rows
overstate the window by that much.

The two FF windows of the records come from one run, the ``s9`` hierarchy
reading of the table, which was read again with the same figures. Its early
arrivals at FF give 129 to 181 ps and its late arrivals at FF 150.9 to 207.4
ps, the 151 to 207 ps of section 9. The flow's FF corner gives the earliest
arrival, so the clock step sets early arrivals at FF against early arrivals
at the slice pins, and 129 to 181 ps is the pair that belongs with 250 to
317 ps (late arrivals at SS). The late side at FF is not used.

The tenth pass (``s10``) ran with the typed window, 250 to 317 ps at SS and
129 to 181 ps at FF. The next pass uses the measured window, 247.1 to 314.0
ps at SS and 127.5 to 178.7 ps at FF, which lies 2.9 and 3.0 ps earlier at
SS and 1.5 and 2.3 ps earlier at FF. The difference is the pin driver: the
typed window was read with a BUFx8 at every pin, and the slice alone is
measured with the trunk's BUFx16f. In the tenth pass two slices stand behind
each kind of buffer, and the clock step adds one window to the mean of the
four pins, so neither window fits all four exactly. The measured one follows
the slice database whenever the slice is built again.

The first delay steps (20.5 and 12.0 ps at the slice pins, 22.9 and 12.5 ps
at the band's root) and the 90 ps band spread stay typed. A first step
decides only whether the first delay buffer goes in, and each later step is
measured. In the tenth pass the inner slice pins started 111 to 112 ps early
at SS and the band's median 96 ps, so any guess below 190 ps at SS and 110
ps at FF gives the same decisions, and the steps measured 20.5 to 21.3 and
12.0 to 12.3 ps at the pins and 22.0 and 12.1 ps on average at the root. The
root's guess reaches the alignment only when no root buffer goes in. The
spread places the band's median above the earliest time allowed, and the
band's own spread is known only after the alignment that the target steers
(91.0 ps at SS in the tenth pass), so it stays a setting.

Each stop was shown on the CTS stage of variant ``s10w`` at two threads,
called directly as in the trials. The stage stopped 29 to 33 s after it
started, ahead of the tree builder: with ``SLICE_WINDOW`` naming a missing
file, with a copy of the window file dated before the slice's files, and on
the views of the slice's tree (``SLICE_VIEW_STAGE=tree``) with the file in
the build folder. The lines that each log ends with follow, with the same
line for the other slice files left out.

::

  Error: cts.tcl, 6 slice window: .../window2/none/slice_window.tcl is missing; run make slice-window

  clock_tree: slice window: database: build/ite_slice/results/asap7/ite_slice/base/6_final.odb is newer than the window
  Error: cts.tcl, 6 slice window: .../window2/old/slice_window.tcl does not belong to the slice that this run reads; run make slice-window

  clock_tree: slice window: lef: this run reads build/ite_slice/views_tree/ite_slice.lef, the window was measured with build/ite_slice/views/ite_slice.lef
  Error: cts.tcl, 6 slice window: build/ite/slice_window.tcl does not belong to the slice that this run reads; run make slice-window

The generator stopped, and wrote no file, on a missing parasitics file and
on parasitics without the net of the slice's clock root buffer:

::

  slice_window: parasitics .../window2/no_such.spef is missing or empty
  slice_window: SS session ended with status 1: ['FAIL  1 clock drivers without parasitics: clkbuf_0_clk_core/Y'] (log ...)

A dry run of ``make signoff`` from the present build folders planned the
window's measurement after the slice's views and the top's placement and
ahead of the top's final stage. Make runs a recipe line that calls make even
in a dry run, so the dry run was given a shell that ran only the signoff
target's own recipe and the file lists that the Makefile reads, and no stamp
was written.

The CTS stage ran on a copy of the tenth pass's placement (``3_place.odb``
and ``3_place.sdc`` of ``s10`` in variant ``s10w``) at two threads, where
``s10`` ran at eight, first with the typed window (the flow of 52efa6e) and
then with the measured one from the build folder. The first run's log equals
``s10``'s line for line apart from the thread count, the run times and the
line of the window, and its database after the tree is the same file. The
second run's database now stands in ``s10w``. The measured window moves the
band's target 3.0 ps earlier at SS and 2.5 ps at FF, the band's root gets
four delay buffers where it got five, and the band's median at SS comes 7.5
ps earlier. The hold repair then inserted 5,495 buffers against 10,688. That
is one run on one placement, and the cause of the drop was not analysed.
The following table sets the runs side by side.

==================================  ===================  ===================  ===================
Figure                              ``s10``              ``s10w``, typed      ``s10w``, measured
==================================  ===================  ===================  ===================
Slice pins, mean, SS and FF         256.4 and 156.0 ps   256.4 and 156.0 ps   256.4 and 156.0 ps
Band target, SS and FF              518.4 and 303.6 ps   518.4 and 303.6 ps   515.4 and 301.1 ps
Root delay buffers                  5                    5                    4
Band at SS, min, median, max        490.9, 528.7, 581.9  490.9, 528.7, 581.9  489.4, 521.2, 570.6
Band at FF, min, median, max        281.8, 302.4, 344.2  281.8, 302.4, 344.2  286.5, 298.7, 335.7
Registers moved by the balance      31                   31                   5
Registers left beyond 35 ps         21                   21                   27
Hold endpoints before repair        6,150                6,150                5,575
Hold buffers                        10,688               10,688               5,495
Setup and hold worst slack          +0.40 and +5.00 ps   +0.40 and +5.00 ps   +0.48 and +5.00 ps
Stage time                          8 min 16 s           13 min 20 s          12 min 45 s
SHA-1 of ``4_1_cts.odb``            0efb8737...          0efb8737...          2d22cff1...
==================================  ===================  ===================  ===================

No route, routed extraction or sign-off ran on ``s10w``, and the window was
not read on a routed top. A trial of the top on the placed slice's views or
on the views of its tree (``SLICE_VIEW_STAGE`` of place or tree) stops at
the clock step, as shown above, unless ``SLICE_WINDOW`` names a window
measured on those views, for which the Makefile has no rule. The stop rests
on file dates: a slice file replaced by an older copy, or rewritten within
the same second as the window, is not caught, and the window's figures are
not compared with the slice. The window is measured again whenever the
slice's stamps are written again (1 min 35 s at two threads), and the top's
final stage reruns only when the file's content changes. The TT window is
written but not used by the flow, and the 0.7 to 0.8 ps from the driver's
output to the pin is not corrected.
