=====================================
Routing of both levels
=====================================

The first full pass took the frozen RTL (bb36d06) through the clock tree and
global route at both levels, and the slice through detailed route, on
2026-12-26. The slice runs on four threads and the top's tree and routes on
eight. The table of runs (``runs/runs.csv``) holds every figure of this
record.

1. Slice
========

The flow's placement of bb36d06 met the placed target with the pins
registered: setup WNS -6.2 ps and TNS -66.4 ps at SS, from -22.0 and -156.5
before the change. The clock tree and its repair then met setup (+0.1 ps) and
hold (+5.0 ps) with 4,868 hold buffers (runs/clock_tree.rst). The global
route left no overflow with the platform's settings, layer usage 32%, and its
repair fixed 70 setup endpoints and added 539 hold buffers.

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

3. Not done
===========

The top's detailed route, fill and GDS, and every sign-off check that needs
a routed layout at the top, were not run in this pass.
