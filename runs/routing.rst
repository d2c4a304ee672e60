=====================================
Routing of both levels
=====================================

The first full pass took the frozen RTL (bb36d06) through the clock tree and
global route at both levels, and the slice through detailed route, on
2026-12-26. The slice runs on four threads. The top's tree and routes ran
on eight in the first pass, and in the second its tree and global route on
six and its detailed route on twelve. The table of runs holds every figure
of this record.

1. Slice
========

The flow's placement of bb36d06 met the placed target with the pins
registered: setup WNS -6.2 ps and TNS -66.4 ps at SS, from -22.0 and -156.5
before the change. The clock tree and its repair then met setup (+0.1 ps) and
hold (+5.0 ps) with 4,868 hold buffers (Clock tree runs, section 2). The
global route left no overflow with the platform's settings, layer usage 32%,
and its repair fixed 70 setup endpoints and added 539 hold buffers.

The detailed router needed six passes to come from 15,346 violations to 8,
at 35 minutes a pass for the first three:

::

  [INFO DRT-0199]   Number of violations = 15346.
  [INFO DRT-0199]   Number of violations = 2413.
  [INFO DRT-0199]   Number of violations = 1734.
  [INFO DRT-0199]   Number of violations = 71.
  [INFO DRT-0199]   Number of violations = 14.
  [INFO DRT-0199]   Number of violations = 8.

The first pass's violations were end-of-line keep-outs and shorts on M2 and
spacing on M3.

.. image:: pictures/ite_slice_tree.png

The picture of the slice after its tree and global route shows the two
channels between the facing line SRAMs nearly empty: the placer put the
pairs' read and write registers in the centre, 40 to 70 um from the SRAM
pins, instead of in the channels that the floorplan made for them. The
line SRAMs' nearest free clock leaves were as far away, and every line
SRAM pin is reached over that distance. A fence or region for the pairs'
registers is the next change to the slice floorplan.

2. Top
======

.. image:: pictures/ite_congestion_trial.png

The picture shows the placed top with the overflow of the first trial
global route in red.

The top was placed on the placed slice's views with WNS +43.5 ps at SS. A
trial global route of the placed top with two congestion iterations
overflowed 13,062 with the platform's 25% layer adjustment, almost all on the
horizontal layers (M2 3,008, M4 6,632, M6 3,280) over and around the east
node cache pair, where the node cache datapath, the shared walker's memory
requests, the memory chain's port stage and the lock table meet. M5 and M7
were 12% and 1% used. With 10% held back on M2, M4 and M6 the same trial
overflowed 615.

The flow's global route after the tree, with 10% held back, still overflowed
272 gcells after 15 of its 30 congestion iterations, all between x = 430 and
503 um over the east pair, and was stopped:

=========================  ==========  ==========  ==========
Congestion iteration       5           10          15
=========================  ==========  ==========  ==========
Overflowing gcells         360         210         239
Overflow                   442         290         272
=========================  ==========  ==========  ==========

With 5% held back on M2 and none on M4 and M6 (``flow/ite/route.tcl``) the
overflow was 1 after five iterations and 0 at the end. The repair after it
found 601 setup and 1,799 hold endpoints. The detailed route of the top had
not ended when this record was written.

The congestion is a placement cause, and taking the detailed router's margin
away only moves it on. The next placement of the top should spread the cells
over the east pair, for example with a soft blockage over the pair and a
lower placement density in the band, since the band is about 15% used in all.

3. Scan enable tree
===================

Both modes hold ``scan_en`` constant, so the placement's repair left its net
alone, and in both levels it reached every SE and clock gate test pin from
the port: 6,754 pins and 202 ns of slew in the slice, 7,905 pins at the top.
The detailed router warned about it at the top:

::

  [WARNING DRT-0120] Large net scan_en has 7905 pins which may impact routing performance. Consider optimization.

The stitch now builds a tree for it by location (``flow/scan_stitch.tcl``,
546 buffers in three levels at each level), and buffers every ``scan_out``
port. Letting the placement's repair buffer it instead, with ``scan_en``
free in the flow's constraints, gave a chain of 15 BUFx24 in series and a
placed setup WNS of -1,259 ps at SS on the SE pins, and was dropped.

The slice's second route, on the same RTL, then ran as follows.

=========================  ======================  ======================
Slice                      first pass              second pass
=========================  ======================  ======================
Placed setup WNS, SS       -6.2 ps                 -14.2 ps
Global route               100 s                   33 s
First detailed pass        35 min, 15,346          24 min, 14,059
Detailed route             2 h 42 min, 9 passes    1 h 38 min, 8 passes
Violations at the end      0                       0
=========================  ======================  ======================

The peak memory of the detailed router stayed near 14 GB on four threads,
so the large net was not its only cost.

4. The top's node cache layout
==============================

With the scan enable tree in, three layouts of the node cache were placed
and routed globally on the placed slice's views. Each trial ran five
congestion iterations on the placed top, before the clock tree and its hold
buffers.

================================  ==========  ==============  ===============
Layout                            Placed WNS  Trial, 10% M2,  Trial, M2 5%,
                                  at SS       M4, M6 held     M4 and M6 none
================================  ==========  ==============  ===============
density 0.45, 20 um escapes       -467.6 ps   2,446           not run
back to back, 40 um escapes       +18.1 ps    2,598           not run
every SRAM facing the centre      +57.4 ps    1,091           629
back to back, 20 um escapes       +52.7 ps    not run         0
================================  ==========  ==============  ===============

The layout with 40 um escapes also went through the tree (setup -6.8 ps,
hold +5.0 ps, 8,514 hold buffers) and a full global route, which ended with
800 overflow after 30 iterations and stopped the flow:

::

  M4             2472051        736141           29.78%             5 /  0 / 221
  M6             1811689        561669           31.00%             1 /  0 / 576
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Of the 373 nets in the hot gcells over the east inner SRAM, 156 carried the
shared walker's write data and 138 the outer SRAM's read data, all on M6,
the only horizontal layer above an SRAM. Turning every SRAM towards the
centre removed that crossing but overflowed more in the channels between
the data SRAMs. The back-to-back layout with 20 um escapes, which the
first pass used, stays. A lower placement density spread the memory chain's
stages along the band and cost 490 ps of setup at placement.

5. The top's detailed route
===========================

The top of 36469cd (back-to-back ways, 20 um escapes) went through the tree
(setup -12.6 ps, hold +5.0 ps, 9,096 hold buffers) and a global route that
converged to no overflow with M2 at 5% and M4 and M6 at 0%, after which the
repair left -26.0 ps at a clock gate enable of the lock table and added 718
hold buffers. Its detailed route ran on twelve threads with a peak of 28 GB:

::

  [INFO DRT-0199]   Number of violations = 82932.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0   9874    375   1686     82   7813     95    335     84   1786     26     33
  eolKeepOut           0  14568      0   3788      0  11192      0    750      0    513      0     39
  [INFO DRT-0199]   Number of violations = 39065.
  [INFO DRT-0199]   Number of violations = 35685.
  [INFO DRT-0199]   Number of violations = 19515.

The first pass took 30 minutes and each later one 27 to 35. The run was
stopped in its fifth pass, with no routed database written. The violations sit on the
horizontal layers M2 and M4 and on M3, while M5 and M7 carry 103 mm and
4 mm of the 1,406 mm of wire: with no tracks held back on M4 and M6 the
global route left the detailed router no room on the horizontal layers.
The requirements keep signals to M7, so the remedy lies in the floorplan,
the grid (the M2 to M5 via stacks every 2.16 um block M3 and M4 tracks) or
the spreading of the band's cells. The top has no GDS.

6. The band's grid
==================

The band's grid was the slice's: M5 straps at a 2.16 um pair pitch and M6
straps at 4.32 um. Each M5 strap drops a V2, V3 and V4 stack onto every rail
that it crosses, so that an M4 track that meets a stack every 2.16 um serves
no west to east wire, and the M3 tracks under each strap are lost. The
global router does not count those stacks (M4 showed -0.09% reduction).

A trial took the second pass's globally routed top, replaced its grid with
M5 straps at 6.48 um and M6 straps at 8.64 um, kept the placement, tree and
guides, and ran one detailed route pass on twelve threads.

==========================  =============  ==============
First detailed route pass   Built grid     Sparse grid
==========================  =============  ==============
Violations                  82,932         48,647
M4 shorts                   7,813          2,796
M4 end-of-line keep-outs    11,192         3,214
M2 shorts and keep-outs     24,442         20,020
Time                        30 min         22 min
Peak memory                 28 GB          25 GB
==========================  =============  ==============

M2 then held 56% of the violations (27,315 of every kind). The global router
had kept only 5% of M2, the layer of every pin access, against the
platform's 25% with which the slice routes clean. The third pass of the top
therefore placed the top with the sparse grid (``flow/ite/pdn.tcl``) and
kept 25% of M2 at global route (``flow/ite/route.tcl``). Trial global routes
of the new placement converged with 25% and with 15% of M2 held back. The
placed setup WNS was +43.0 ps at SS, the tree and its repair left +2.2 ps
and +5.0 ps of hold with 8,762 hold buffers, and the global route converged
with no overflow:

::

  M2             1943703        500781           25.76%             0 /  0 /  0
  M3             2472041        379803           15.36%             0 /  0 /  0
  M4             2547140        753829           29.60%             0 /  0 /  0
  M5             1903382        166049            8.72%             0 /  0 /  0
  M6             1957329        582208           29.75%             0 /  0 /  0
  M7             1262800          3370            0.27%             0 /  0 /  0

Its repair left -12.9 ps at the host ready pin of slice 1 and added 1,174
hold buffers. The detailed route on twelve threads then ran as follows.

=========  =================  =================
Pass       Second pass        Third pass
=========  =================  =================
1          82,932             39,840
2          39,065             13,165
3          35,685             11,652
4          19,515             3,144
5                             2,087
6                             1,497
7                             1,295
8                             1,193
9                             1,069
10                            930
=========  =================  =================

The first four passes took 23, 28, 25 and 21 minutes, and the later ones 8
to 14 minutes each. From the fifth pass on the count fell by only 8 to 28% a
pass, and the fifth pass's report put every violation but three in the
lock table's corner of the band (x from 475 to 525 um, y from 50 to 80 um),
on M2, M3 and M4 between the lock table's own nets, its clock leaves and
scan wires:

::

  [INFO DRT-0199]   Number of violations = 1193.
  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
  Short              291     16     59      1     70      0      3      0      0
  eolKeepOut         234      0     78      0    130      0      6      0      6

At that rate the route would have taken many more hours, and the router
writes no database before it ends, so the run was stopped in its eleventh
pass. The same route was then repeated on twelve threads with
``DETAILED_ROUTE_END_ITERATION=3``, which ends it after its fourth pass (the
router counts passes from zero). It repeated the first run pass for pass
(39,840, 13,165 and 11,652) and wrote a routed database with 3,144
violations, from which the violating nets can be routed again on their own.
The lock table's corner needs more room before the top routes clean: there
the cells fill 35 to 56% of each 10 um bin, above the east way's data SRAMs
and under slice 2, where the band's buses pass on M2 and M4.


7. The lock table's padding
===========================

The third pass left every violation of its last passes between the lock
table's cells. The fourth pass (flow of 0f5bd3b, on the third pass's slice
views for placement) gave each lock table cell one free site on either side
at every legalization (``flow/ite/padding.tcl``; 6,571 cells, largest move
25.6 um). Placement and the tree came out as well as before (placed +52.3
ps at SS; +0.3 ps after the tree with each slice balanced, see Clock
tree runs, section 5), and the global route converged with no overflow:

::

  M2             1944006        492404           25.33%             0 /  0 /  0
  M3             2472041        377369           15.27%             0 /  0 /  0
  M4             2547140        759898           29.83%             0 /  0 /  0
  M6             1957329        586430           29.96%             0 /  0 /  0

Its repair left -21.3 ps on four scan inputs of the register port
(``u_reg_port/hold_addr[0]/SI``, TNS -42.1 ps) and hold at -0.3 ps, with
9,820 hold buffers in all (1,588 of them added at global route). The
detailed route, on twelve threads and capped at twelve passes, ran as
follows:

=========  =================  =================
Pass       Third pass         Fourth pass
=========  =================  =================
1          39,840             39,581
2          13,165             13,320
3          11,652             11,354
4          3,144              3,333
5          2,087              2,327
6          1,497              2,003
7          1,295              1,769
8          1,193              1,545
9          1,069              1,333
10         930                1,132
11                            896
12                            566
=========  =================  =================

The route took 3 h 42 min (a CI run and the slice's ECO and sign-off ran
beside it for part of the time) and ended after its twelfth pass with 566
violations, 483 of the 484 markers of its report in the corner below.
The padding did not help. The report written after the sixth pass (1,778
markers) put every one of them in the same place as before, within x 480
to 520 um and y 50 to 80 um, and 92% of them touch the lock table's own
nets. A count of the cells in a 30 um
square there against the comparator region just west of it (x 420 to
450 um), which routes clean, reads:

======================  ====================  ====================
30 um square            x 485-515, y 50-80    x 420-450, y 50-80
======================  ====================  ====================
Cells, area             3,289, 50%            3,309, 46%
Pins per square micron  21.6                  17.8
Most used cells         SDFHx1 319, OA33x2    XNOR2x2 1,157,
                        265, XOR2x2 225,      AND2x2 969,
                        AND4x1 184, AND3x1    BUFx2 244,
                        164, OR4x1 118        NAND2x1 233
======================  ====================  ====================

Both squares have the same power grid. The corner is the lock table's
entry logic, whose gates of four to seven pins (OA33x2, AND4x1, OR4x1,
OA211x2) the router cannot reach at this density, while the comparators'
two-input gates at a similar density route clean. The next fix acts on those
gates: keeping them apart or out of the mapping of the lock table, or giving
the entry logic more room than one site.


8. More passes on the routed database
=====================================

The fourth pass's routed database (566 violations) was given four more
passes of the detailed router on eight threads, from the database itself
(a script of the session's, not kept in the flow). The router took every
net with a global route guide as its work again: it assigned tracks to all
of the top's wires, and six minutes into its first pass it stopped on two
pins without an access point, one of them in the lock table's corner:

::

  [ERROR DRT-1231] Pin u_shared_walker/new_counter\[19\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_lock_table/entry_node\[39\]$_DFF_P_/D does not have access point

Carrying the route on would have cost a full route again, and the corner's
cause was left in place, so the fourth pass was taken to GDS as it stood
for its sign-off figures (Sign-off runs, section 8), and the fifth pass
moves the lock table's cells apart at placement instead.


9. The lock table's room
========================

The placer packs every cluster to its target density (0.56 here), and the
lock table's entry logic routes worse than other logic at that density.
``flow/ite/lock_room.tcl`` puts a partial placement blockage over the lock
table's area for the global placement only, which holds 35% of the box as
taken (``setMaxDensity 65``); ``flow/ite/lock_room_end.tcl`` takes it off
before legalization. A trial on a small block showed that the global placer
honours the maximum density of such a blockage (its utilization grew from
84% to 112% with half the core at 50%, and to 155% at 10%).

Two boxes were placed (flow of 30947a2, placement views of the slice's third
pass, four threads), one reaching 46 um west of the way-1 data SRAM's pin
edge (variant ``room``) and one reaching 86 um west (``room2``), both 44 um
east of it and from 11 um below the SRAM's top to the slices' edge. Counts
in 10 um bins of cells' area and signal pins, and the lock table's own
cells:

================================================  ===============  ===============  ===============
Placement                                         Fourth pass      46 um box        86 um box
================================================  ===============  ===============  ===============
Lock table x, 5/50/95% of cells (um)              469, 504, 537    433, 468, 515    411, 455, 499
Lock table cells, densest 20x10 um bin            755              696              500
Densest lock table 10 um bins, area and pins/um2  44 to 57%,       30 to 34% in     29 to 37% in
                                                  13 to 17 pins    the box; 48 to   the box, 8 to
                                                                   54%, 15 to 17    11 pins
                                                                   pins just west
Placed setup and hold (ps), SS and FF             +52.3, -13.0     +40.8, -10.7     +40.8, -10.7
================================================  ===============  ===============  ===============

The 46 um box moved the lock table 30 um west, and its western part stood
as dense as before just outside the box. The 86 um box spread it (no bin
over 37%), but it moved west again, and the band's west-to-east buses
(walker_mem_req_data and others) now cross it: the global route of the
86 um box (flow of 0111224, tree on the slice's final views) ended its 30
congestion iterations with an overflow of 33, 30 of it on M4, between x 440
and 470 um, and stopped (GRT-0116). The 46 um box's global route (same
flow) converged after 10 iterations with no overflow, and its repair left
setup at +1.0 ps and hold at -3.0 ps on one scan input of the lock table
(against -21.3 and -0.3 ps in the fourth pass), with 9,388 hold buffers
after the tree and 72 more after the global route. That pass (the fifth)
went on to the detailed route.

The fifth pass's detailed route (twelve threads, capped at 16 passes, from
01:33) followed the fourth pass's counts for its first passes and fell
faster from the fifth on. It was stopped in its twelfth pass at 04:48, so
that the session's work could land, and wrote no database:

=========  =================  =================
Pass       Fourth pass        Fifth pass
=========  =================  =================
1          39,581             41,865
2          13,320             13,546
3          11,354             12,552
4          3,333              3,228
5          2,327              2,024
6          2,003              1,353
7          1,769              962
8          1,545              802
9          1,333              687
10         1,132              626
11         896                381
12         566
=========  =================  =================

.. image:: pictures/ite_fifth_pass.png

The picture shows the fifth pass after its global route, with the markers
of the detailed router's sixth pass in red. The band's logic stands in its
middle third, around the node cache and under the two inner slices, while
its west and east thirds hold little beside the memory chain's stages along
the top of the band.

The report written after the sixth pass puts every one of its 1,353
markers within x 440 to 500 um and y 50 to 90 um, where the lock table now
stands: 705 of them at x 440 to 460 um, across the box's west edge (454.8
um), where its cells fill 48 to 54% of a bin just outside the box, and 582
at x 460 to 480 um, inside the box, at 29 to 31% and 10.5 pins a square
micron. 1,853 of the markers'
net names are the lock table's, 730 markers lie on M2, 253 on M3 and 262 on
M4. Spreading the lock table's cells moved the violations with them and
lowered their count, but did not clear them even at a third of the bin's
area. The global route sees no overflow there, with a quarter of M2 held
back across the whole band. The candidates for the next pass are a larger
reserve of M2 and M3 over the lock table alone (a region adjustment of the
global route), so that its longer nets leave those layers to pin access,
and mapping the entry logic without the gates of five to seven pins; neither
was tried. The band's west and east thirds also leave room to spread the
band's whole middle, not only the lock table.

10. Sixth pass: the lock table in gates of few pins
===================================================

The sixth pass (flow of d8abcc5 and later, variant ``s6``) maps the lock
table without gates of four or more inputs other than the 2x2 AND-OR gates
(``SYNTH_SPARSE_MODULES`` in ``flow/ite/config.mk``). Synthesis gave 45,985
logic cells for the top (43,766 before); the lock table's OA33 (378), OR4
(353), AND4 (352), OA211 (260), OR5 (197) and AND5 (94) gave way to AND3
(653), AO21 (622), NAND2 (471), OR3 (450), OAI21 (430), OA22 (390) and AO22
(360). The same synthesis names registers before the purge, so the shared
walker's line level flops now carry their own names, and keeps the re-key
change's nets whole.

The router's pin access step alone is no judge of a mapping: on the fifth
pass's placement it reported no pin without an access point (185,792 pins,
``pin_access`` on three threads, 5 min 49 s), although the detailed route
left 381 violations there.

Placement (four threads, 06:19): the lock table's 7,147 cells settled at x
353 to 456 um and y 64 to 96 um (2 to 98%), west of the 46 um box and under
the two inner slices, at 44 to 59% of each 10 um bin. With ideal clocks the
lock loop kept 130 ps of setup slack at SS (entry_node to entry_open through
the comparators), and the worst setup path of the band was -30.2 ps on the
memory chain. The tree and its repair (twelve threads, 11 min) left +1.7 ps
of setup and +5.0 ps of hold with 6,224 hold buffers (9,388 in the fifth
pass).

The first global route held back 45% of M2 and 25% of M3 over the lock
table's box by a region adjustment. Its box reached into the slices, and
every edge there without capacity underflowed the router's reduction
(``GRT-0114 Underflow in reduce: cap, reducedCap: 0, 65533``), so M2 and M3
showed 409% and 334% more resources than they had. With the box stopped at
the slices' keep-out the resources were right (M2 29.4% and M3 26.4% held
back in all), but the route had not converged after its 30 extra iterations
and started another 30 after dropping a clock net's rule (``GRT-0273``); it
was stopped after 55 minutes. The lock table now lies at the top of the band,
where the west-to-east buses run, and holding back M2 there takes their
tracks. The region adjustment was taken out (e666b32), and the global route
was run again with a quarter of M2 held back across the band, as in the
fifth pass. That route did not converge either: after its 30 extra
iterations and 30 more without the clock nets' rules it stopped with an
overflow of 70 (65 on M4), and 11 of the last report's congested edges name
the lock table's nets, at x 430 to 440 um and y 60 to 75 um.

=========  ========  ========  ========  ======================
Layer      Resource  Demand    Usage     Overflow
=========  ========  ========  ========  ======================
M2         1943943   529954    27.26%    1
M3         2472041   420448    17.01%    0
M4         2547140   791413    31.07%    65
M5         1903210   195576    10.28%    1
M6         1943064   591785    30.46%    3
M7         1263844   7509      0.59%     0
=========  ========  ========  ========  ======================

The fifth pass's lock table stood east of this one, above the way-1 data
SRAMs, and its global route converged after 10 iterations with the same
settings. The box that moved the table west (``flow/ite/lock_room.tcl``)
was made for the gates of many pins; with the table in gates of few pins, a
placement without the box was started (variant ``s8``), and the sixth pass's
global route was run once more with ``-allow_congestion``, so that its
detailed route can show how the lock table's small gates route.

The eighth pass (variant ``s8``: the sixth pass's synthesis, from the flow of
d8abcc5, and the later stages of the flow of af9a8e2) was placed without the
box. The committed synthesis has since also cut the lock table's merge term
out as a module of its own for the re-key change (91305de, Re-key ECO on the
routed top, section 2), so the next pass starts again from synthesis. The lock
table settled above the way-1 data SRAMs, at x 427 to 543 um and y 51 to 82 um
(2 to 98% of its 7,529 cells, the holder masks now included), with no 10 um
bin over 48%. Its tree (three threads) left +1.0 ps of setup and +5.0 ps of
hold with 6,864 hold buffers, and its global route (three threads, 82 min with
the repairs) converged after 10 extra iterations with no overflow:

=========  ========  ========  ========  ======================
Layer      Resource  Demand    Usage     Overflow
=========  ========  ========  ========  ======================
Total      12072621  2473400   20.49%    0
=========  ========  ========  ========  ======================

The repair after it met setup (+0.9 ps at SS) and left one hold miss it
could not mend, -75.3 ps at FF on the scan input of a holder mask register
(``RSZ-0064``; TNS -656 ps over the few endpoints left), a register that
the earlier passes did not have.

.. image:: pictures/ite_eighth_pass.png

The picture shows the eighth pass after its global route, with flops in
green and other cells in grey. The lock table's logic is the grey cluster
east of the clock pin, above the way-1 data SRAMs.

The sixth pass's failed global route (overflow 70) was given to the detailed
router as it stood (twelve threads, from 09:20, variant ``s6r``), to see how
the lock table's small gates route. Its first two passes ended with 45,736
and 15,323 violations (the fifth pass's: 41,865 and 13,546), on a global
route that still had 70 overflows near the lock table; the run was still
going when the session's work landed, so its later counts are not recorded
here, and the mapping is judged by the eighth pass's route, whose global
route is clean.

11. Ninth pass: the committed synthesis
=======================================

The ninth pass (variant ``s9``) is the first from the committed synthesis,
with the lock table's merge term in a module of its own for the re-key
change (91305de). Its netlist is identical to the handle variant's of the
re-key ECO trials. Placement took 31 minutes on four threads (global
placement 28 min; it reverted to its snapshot at an overflow of 0.194 after
a divergence, as the eighth pass did at 0.195). The lock table (8,544 cells
with the handle module, 7,529 in the eighth pass) settled further west,
and the MAC unit moved to the other side of the east data SRAMs. The table
below gives each unit's 10%, 50% and 90% cell positions in um.

==================  =====================  =====================
Unit                Eighth pass, x / y     Ninth pass, x / y
==================  =====================  =====================
u_lock_table        449-488-533 / 53-76    394-437-479 / 62-83
u_mac_unit          389-413-442 / 56-71    412-478-517 / 52-60
u_shared_walker     349-383-422 / 18-57    353-383-424 / 18-58
u_crypto_arbiter    317-358-557 / 64-86    316-358-577 / 66-85
==================  =====================  =====================

The tree's first repair stopped with hold unmet, although the same netlist
had closed on the handle variant's tree:

::

   final |  0 |  798 |  0 | +0.5% | -90.037 | -2594.627 | u_mem_chain/u_stage0/locked$_SDFFCE_PN0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Its three passes inserted 6,924 hold buffers, but the resizer fixes one
violation per endpoint and pass and stops once a pass leaves the worst
slack where it was. The worst endpoint is a scan input whose register sits
on the band's register tree behind its twelve root delay buffers (413.6 ps
at FF), launched from a gated leaf at 269.2 ps. Its setup slack is 1,023 ps,
so hold buffers fit. A second hold repair with twenty fixes per endpoint and
pass (``flow/ite/repair.tcl``, 741100e) closed it in 15 s with 462 more
buffers: setup +2.7 ps at SS and hold +5.0 ps at FF after the tree, 7,386
hold buffers in all. The setup repair aborts on an assertion in
``repairEndpoint`` when given the same option, so only the second, hold-only
repair takes it. The register tree's spread across corners is taken up in
the clock tree record.

The global route (six threads) did not converge. The congestion report at
its fifth extra iteration had 2,759 overflowing gcells (overflow 3,519) where
the eighth pass's had 30, all horizontal and all at x 420 to 480 um over the
band's full height, over and above the west SRAM of the east pair, where
only M6 runs horizontally over the macro. The nets there are the MAC unit's
and the lock table's to the shared walker and the node cache. By the
twentieth iteration the overflow had grown to 11,091, 7,566 of it on one
clock net with the tree's non-default rule
(``clknet_0_u_crypto_arbiter/u_east2/_0898_``, pins at y 74 to 77 um), which
the router had detoured along y 90.6 um through gcells of capacity 6 at a
usage of 200 each. The route was stopped at its 23rd iteration after 47
minutes.

.. image:: pictures/ite_ninth_pass.png

The picture shows the ninth pass's tree with the overflow of the twentieth
iteration as red boxes.

A placement of the committed synthesis that keeps the MAC unit beside the
shared walker and the lock table over the east SRAMs, as in the eighth pass,
is the next step, together with the tree's non-default rules near the
slices' keep-out.

The eighth pass's clean global route was meanwhile given to the detailed
router on eight threads (``DETAILED_ROUTE_END_ITERATION=5``, 2 h 56 min,
25.9 GB), to judge the lock table's small gates. Its violation counts after
each pass are given below, beside the sixth pass's (on a global route with
70 overflows) and the fourth pass's, whose count after five passes was the
mark for a full route.

=========  ============  ============  ============
Pass       Fourth pass   Sixth pass    Eighth pass
=========  ============  ============  ============
0                        45,736        45,058
1                        15,323        13,806
2                                      12,600
3                                      2,251
4          2,327                       1,036
5                                      835
=========  ============  ============  ============

After its sixth pass the eighth pass's markers (Lef58EolKeepOut 297, Short
250, Metal Spacing 135, end-of-line spacing 72, cut spacing 40; M2 375, M3
209, M4 192) sit in the lock table again, 535 of the 835 within x 480 to
500 um and y 50 to 70 um, the densest part of its entry logic, and 141 of
them involve VDD or VSS. Those 141 lie along the M5 supply straps, at x
494.8 um for instance, where the M2-to-M5 via stacks of every row take the
M3 and M4 tracks beside the strap (Short on M4 44, Metal Spacing on M3 45
and on M4 26).

The route was then continued on its own database, with the router's
detailed route started again on the routed eighth pass (variant ``s8r``,
eight threads). Its first pass took up the dirty regions again and ended
with more violations (1,374, among them 164 M1 and 440 M2 spacing), its
second changed nothing, and its third stopped on a pin without an access
point:

::

   [ERROR DRT-1231] Pin u_mem_chain/u_port_stage/entry_data\[431\]$_DFFE_PP_/D does not have access point

A route is therefore carried to its end in one run of the router.

12. Routability of the committed synthesis
==========================================

The ninth pass's global route failed on where two units were placed, not on
the route's settings. The MAC unit has 222 nets to the shared walker, 110 to
the register port, 34 to the lock table and 3 to other units, and the walker
stands at the band's centre. The eighth pass placed it beside the walker. The
ninth pass placed 400 of its 718 um2 of cells in the strip over the top edge
of the way-1 data SRAMs (x 420 to 505 um, y 50 to 62 um), and the lock table
took the room that it left. The MAC unit's nets then crossed the SRAM column,
where only M6 runs west to east, which is where the overflow stood. The gcells
that the clock net with the non-default rule crosses held 25 of the overflow
at the fifth iteration and 7,771 at the twentieth, so the net followed the
congestion rather than caused it, and the tree's rules were left as they are.

The global placer now holds each of the two units in a placement region
where the eighth pass placed it (``flow/ite/unit_guides.tcl``), and the
regions are removed before legalization (``flow/ite/unit_guides_end.tcl``),
so that the tree's and the repairs' buffers may stand anywhere. The regions
are measured from the keep-out edge of the way-1 data SRAM at x 427.8 um and
from the SRAMs' top keep-out at y 51.1 um, and each holds its unit at about
45% of its area, as follows.

==========  ====================  ================  ================
Region      Cells                 x (um)            y (um)
==========  ====================  ================  ================
mac_guide   u_mac_unit, 5,566     384.8 to 444.8    51.1 to 77.1
lock_guide  u_lock_table, 8,654   446.8 to 539.8    51.1 to 77.1
==========  ====================  ================  ================

The global placer keeps every other cell out of a region. A first trial
(variant ``s9g``) held the MAC unit alone, in x 375.0 to 427.8 um and y 51.1
to 88.8 um. It placed the MAC unit as intended, but the shared walker spread
east into the pin channel of the way-1 data SRAM and the lock table went west
above the way-0 SRAMs. Its overflow fell to a quarter of the ninth pass's and
then stalled in that channel (x 420 to 440 um, y 10 to 50 um, on the walker's
and the node cache's nets). The second trial (variant ``s9h``) held both
units and gave back the eighth pass's layout.

.. image:: pictures/ite_mac_region_trial.png

The picture shows the first trial after its tree, with flops in green, other
cells in grey and the overflow of its tenth congestion iteration as red boxes
in the channel west of the way-1 data SRAM. The lock table is the grey
cluster above the way-0 SRAMs.

The table below gives the 10%, 50% and 90% positions of each unit's cells in
um.

================  ===============  ===============  ===============  ===============
Unit, x / y       Eighth pass      Ninth pass       s9g              s9h
================  ===============  ===============  ===============  ===============
u_mac_unit        389-413-442 /    412-478-517 /    386-405-423 /    395-414-434 /
                  56-63-71         52-55-60         55-66-77         53-63-74
u_lock_table      449-488-533 /    394-437-479 /    270-307-338 /    454-489-525 /
                  53-62-76         62-71-83         54-65-78         53-63-75
u_shared_walker   349-383-422 /    353-383-424 /    371-407-492 /    345-380-416 /
                  18-38-57         18-37-58         19-38-59         19-34-54
================  ===============  ===============  ===============  ===============

Both trials took the ninth pass's synthesis and ran the flow of 7cf1574 (the
flow files of 741100e) with the change, placement and global route on four
threads and the tree on three. The placed setup slack was measured on each
run's placed database with placement parasitics and ideal clocks, worst of SS
and FF. The results are compared below.

===========================  ============  ============  ============  ============
Run                          Eighth pass   Ninth pass    s9g           s9h
===========================  ============  ============  ============  ============
Placed setup WNS             +30.3 ps      +14.6 ps      +24.1 ps      -44.2 ps
Setup and hold after tree    +1.0, +5.0    +2.7, +5.0    +0.1, +5.0    +0.6, +5.0
Overflow, iteration 5        30            3,519         846           converged
Overflow, iteration 10       2             2,632         569           converged
Global route                 converged,    stopped at    stopped at    converged,
                             10 extra      23            15 (585)      4 extra
                             iterations                                iterations
Placement, tree (min)        34, 8         32, 10        18, 9         18, 13
===========================  ============  ============  ============  ============

The second trial's global route (1 min 43 s after 3 min of pin access)
ended with no overflow:

::

  M2             1943022        519173           26.72%             0 /  0 /  0
  M3             2472041        375322           15.18%             0 /  0 /  0
  M4             2547140        723144           28.39%             0 /  0 /  0
  M5             1903210        172841            9.08%             0 /  0 /  0
  M6             1943064        602838           31.03%             0 /  0 /  0
  M7             1263844          2874            0.23%             0 /  0 /  0
  Total         12072321       2396192           19.85%             0 /  0 /  0

The regions cost setup slack at placement. With ideal clocks the lock
table's ``entry_count`` registers were 44.2 ps short (TNS -456 ps), where the
same synthesis had +14.6 ps in the ninth pass. The tree's repair closed it
(+0.6 ps of setup and +5.0 ps of hold, 6,222 hold buffers), and the repair
after the global route found 661 setup endpoints and met setup at +0.6 ps.
It then found 1,835 hold endpoints, most of them scan inputs of the memory
chain, and closed hold at +5.0 ps with 2,724 more hold buffers, where the
eighth pass's repair added 4,190. (These counts are read from the
databases, Clock tree runs, section 10. This record first gave 1,641 and 57:
the first counted only the buffers named without a module path, and the
second is the repair's closing message, which counts its last pass
alone.) The stage took 31 minutes,
24 of them in that repair. Timed again on the written database with the
global route's parasitics, setup was +0.9 ps and hold +2.9 ps.

The detailed route of the second trial was not run, so the lock table's
corner is not yet judged on this layout, and why the memory chain's scan
inputs needed so many more hold buffers after the global route than in the
eighth pass was not looked into. The regions' sizes were not varied,
and neither the tree's non-default rules nor the timing-driven net weights
were tried, since the placement alone brought the route to convergence.

13. The tenth pass through detailed route
=========================================

The tenth pass (variant ``s10``, flow of 6491f36) is the first with both the
placement regions and the clock balance of the Clock tree runs, section 9.
It was placed in 22 minutes (MAC unit at x 395 to 434 um, lock table at x 454
to 525 um, 10% to 90%) and its tree left +0.4 ps of setup and +5.0 ps of hold
with 10,688 hold buffers. Its global route, run again from the tree's
database on twelve threads, converged after three extra iterations with no
overflow (usage 20.05%: M2 27.15%, M4 28.49%, M6 31.20%). Its repair found
429 setup and 2,911 hold endpoints and added 3,680 hold buffers (Clock tree
runs, section 10), and the stage took 39 min 9 s, 34 of them in the first
repair.

The detailed route ran on fourteen threads, alone apart from analyses on one
or two threads, from 18:11. The violations after each pass are given below
against the eighth and fourth passes.

===========  ========  ========  ========  ========  ========  ========  ========
Pass         0         1         2         3         4         5         10
===========  ========  ========  ========  ========  ========  ========  ========
Tenth        41,819    12,864    11,154    1,313     523       352       71
Eighth       45,058    13,806    12,600    2,251     1,036     835       not run
Fourth       not kept  not kept  not kept  not kept  2,327     not kept  not kept
===========  ========  ========  ========  ========  ========  ========  ========

The count then fell to 2 at the 22nd pass and to 1 at the 32nd, and stayed
there. The first five passes took 1 h 55 min, and the passes with fewer than
15 violations took from 21:00 to the end of the route, mostly in the router's
passes that rip up a whole region again. DETAILED_ROUTE_END_ITERATION is not
set by the flow, so the router runs to its limit of 64 passes while a single
violation remains. Passes 33 to 41 took 55 minutes for that one marker, one
of them over 20 minutes, so the route could not end before the session's
work had to land, and it was stopped at 22:17 during its 41st pass. The
router writes no database before its last pass, so the tenth pass keeps its
global route database and these counts only. The last marker, from the 35th pass's progress report,
is one M4 spacing error between a lock table net and VSS at x 501.07, y
72.37 um, by an M5 strap's via stack in the lock table's corner.

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net24026 net:VSS
           bbox = (501.0680, 72.3720) - (501.1720, 72.3840) on Layer M4

The eleventh pass (variant ``s11``, flow of c1ab245) is the committed synthesis
(the shared walker's level flop kept and its state codes left as written,
Sign-off runs, section 9) with the slice window measured by the flow (Clock
tree runs, section 11). It was synthesized and placed in 26 minutes at a
lowered priority beside the tenth pass's route, and its tree took 8 minutes:
band target 515.2 ps at SS and 301.0 ps at FF, three root delay buffers
(five in the tenth pass), setup +0.55 ps and hold +5.0 ps with 10,549 hold
buffers. Its global route converged with no overflow (usage 20.20%: M2
27.41%, M4 28.62%, M6 31.24%), and its repair found 394 setup and 2,210 hold
endpoints, in 29 min 30 s. On its global route's database the sign-off
command's logic and layout checks that need no route (``--only
design,size,equiv,rtl,structure,crossings,placement,macros,grid``) passed
but for grid, whose 26,770 supply pins of the repair's late cells are tied
only at the final stage: rtl passed 7 of 7 items (144 of 30,974 compare
points on random runs), where the tenth pass's netlist failed on the shared
walker's registers. Its detailed route has not been run.

14. Rerouting the last markers
==============================

The tenth pass's router spent its passes from the 23rd onwards on one or
two markers, so the plan is to stop it early with DETAILED_ROUTE_END_ITERATION
and to clear what is left with a stage of its own on the routed database
(flow/ite/route_fix.tcl, run by ``make route-fix``). The stage reads the
router's final report first and stops on any line that is not part of a
marker. With no marker it reads and writes no database. Otherwise it takes
every signal net that a marker names, and every signal net whose wires come
within 0.5 um of a marker's box on its layer (a via on any of its three
layers). A marker that names only supply nets or instances takes the signal
nets whose wires cross its own box, and the stage stops if there is none, or
if a named net or instance is missing from the database. The wires of these
nets are removed, the global router reroutes them incrementally, the guides
of every other net are cleared, and the detailed router runs a few passes
(ROUTE_FIX_ITERATIONS, 10 by default). The database is written only if the
new report has no marker and every net is routed.

A cap of 24 passes is proposed from the tenth pass's counts: 9 markers after
the 21st pass, 2 after the 22nd, and the following ten passes removed only
one. Neither the cap nor the stage has been put into ``make final``,
because the stage does not yet work on a real database.

It was tried on the slice's own routed database (5_2_route.odb, no marker),
with the 12 markers of the slice route's fifth-pass progress report as
input, on four threads and without the slice's global route script, which
repairs the design. The stage parsed the 12 markers and selected 3 named
nets and 64 more within the halo, and the global router took them without
error. The detailed router then took up every net again, as a full route
does: its pin access took 6 min 31 s and its first pass had reached 894
markers and 14.8 GB resident at 80% after 20 minutes, when it was stopped.
The slice's own full route took 1 h 29 min with a peak of 15.7 GB. The
nets without guides were therefore routed again rather than kept, and the
stage needs another way to hold their wires before it can run on the top.

The stage has not been run on the eighth pass's database (835 markers) or on
the tenth pass's. The tenth pass's route was stopped in its 41st pass with
one marker and wrote no database, and a run of the eighth pass would have
been a full route of the top on four threads. 835 markers is in any case a
harder case than the one or two that the stage is meant for.
``make route-fix-fails ROUTE_FIX_VARIANT=s8`` gives the stage a report with
a malformed box line and one with a marker on a missing net. Run on the
eighth pass's database, the first stopped before reading it and the second
after, each with its own message and without writing a database, so the
target passed.

15. Not done
============

The tenth pass has no routed database (its route was stopped at one
violation), so it was not taken through fill, the final report or GDS, nor
signed off. A cap on the router's passes, with a scripted stage that
reroutes the nets of the last markers, would end such a route in about
three hours instead of over four. The eleventh pass's
detailed route, the re-key ECO stage on a routed pass of the committed flow,
and sign-off of the top are still to run.
