===========================
Floorplan derivation record
===========================

The slice outline is computed by ``flow/ite_slice/floorplan.tcl`` from the
synthesized netlist, and the top outline by ``flow/ite/floorplan.tcl`` from
the slice's LEF. This record gives the numbers of the first synthesis of the
real slice RTL and the outlines that follow from them. The runs were made on
the synthesized netlist with the floorplan, macro, pin, tap and grid scripts,
in a scratch work area, through global and detailed placement.

1. Slice outline
================

The slice core holds the cells and macros at 53% utilization. The die is a
1.5:1 rectangle with a core margin of 1.08 um (20 sites, 4 rows) on every
side. For a target core area ``C`` the core height ``h`` solves
``(1.5 h + 1.08) h = C``. The die height is then rounded to whole rows and the
width to 0.216 um more than a multiple of 0.432 um, so that the M5 pins of a
mirrored slice still fall on the top's M5 tracks (0.048 um pitch). The height
grows by one row until the core holds ``C``, which leaves utilization just
under 53%.

The macro area is fixed by the kit's views.

==================  =====  ================  ============
Macro               Count  Size (um)         Area (um2)
==================  =====  ================  ============
fakeram_256x128     4      16.72 x 84.00     5,617.9
fakeram7_64x28      4      14.63 x 6.00      351.1
Total                                        5,969.0
==================  =====  ================  ============

The first synthesis of the slice gave 34,378 cells, 5,931 of them flops, with
4,376.3 um2 of cell area before the scan flops are swapped in. The swap takes
each DFFHQNx1 (1.080 um wide) to SDFHx1 (1.350 um wide) and adds 430 um2 for
5,894 flops. The cell areas below are those seen by ``floorplan.tcl``, tie
cells included. The outlines for the plan's estimate and for both states of
the netlist are compared below.

=============================  ==========  =========  ===================  ===========
Netlist                        Cells um2   Core um2   Die (um)             Utilization
=============================  ==========  =========  ===================  ===========
plan's estimate                4,200       19,234     172.584 x 115.020    52.87%
first synthesis                4,387.7     19,615     174.312 x 116.100    52.80%
first synthesis, scan flops    4,817.4     20,436     177.768 x 118.530    52.78%
=============================  ==========  =========  ===================  ===========

The plan's 169 um by 113 um divided the same area by 0.53 over the whole die,
without a core margin. The utilization check holds the floorplan database,
scan flops included, to 53% plus or minus one point. The scan flops must
therefore be in the netlist before ``floorplan.tcl`` runs, because swapping
them in afterwards raises utilization to 55.0% (section 5.1).

2. Slice macros and pins
========================

The four data SRAMs stand upright at the two ends of the core, flush with its
west and east edges and centred in height. Each pair's pins face a 13 um
channel, so the western SRAM of each pair is mirrored (MY). The four tag SRAMs
stand in two rows of two at 8.64 um below the core's north edge, pins facing a
6.48 um channel at the centre line. Every macro carries a 2.16 um halo, and
origins are snapped to 2.16 um in y (8 rows and 45 M4 tracks), so that every
M4 pin of the SRAMs lies on an M4 track.

The host channels take the north edge, requests on the west half and
responses on the east half. The clock pin stands at the centre of the south
edge, with the memory channel west of it and the scan, configuration, lock
and crypto pins east of it, crypto at the east end. All pins are on M5 with
at least two free tracks between neighbours.

The pin groups are listed below for the first synthesis outline.

========  ================================================  =====  ==============
Edge      Ports                                             Pins   Pitch per pin
========  ================================================  =====  ==============
north     ``host_req_*`` (west half), ``host_rsp_*``        644    0.26 um
          (east half)
south     ``mem_*`` (west half)                             643    0.13 um
south     ``clk_core``, ``rst_core_n`` (centre)             2
south     ``scan_*``, ``cfg_*``, ``lock_*``, ``crypto_*``   320    0.26 um
          (east half)
========  ================================================  =====  ==============

3. Top outline
==============

The top is sized from the slice's LEF. The four slices stand in a row under a
5 um host strip at a pitch of the slice width plus 10 um, rounded to 0.432 um,
with 8 um at each side. The south band below them is 90 um high, and the core
margin is 1.08 um. The two eastern slices are mirrored, so that every slice's
crypto and lock pins face the arbiter and the lock table at the centre.

The resulting top outlines are given below.

=============================  ===================  ===================  =======
Slice                          Slice (um)           Top (um)             Channel
=============================  ===================  ===================  =======
plan's estimate                172.584 x 115.020    736.992 x 211.140    10.15
first synthesis                174.312 x 116.100    743.904 x 212.220    10.15
first synthesis, scan flops    177.768 x 118.530    757.728 x 214.650    10.15
=============================  ===================  ===================  =======

The node cache stands along the south edge around a 40 um gap at the centre,
which holds the crypto arbiter, the register port and the clock entry. The
two tag SRAMs stand at the edges of that gap with their pins towards it. Each
way's two data SRAMs stand back to back, 20 um beyond the tags, so that every
data SRAM's pin edge faces open band and its M4 pins escape sideways. Memory
pins use the east edge and scan pins the west edge, both within the band.
Each host pin of the top stands straight above the slice pin on its net.

4. Power grid
=============

The slice grid has M1 and M2 rails, M5 straps (0.12 um at 2.16 um) and M6
straps (0.288 um at 4.32 um), and its supply pins are the M6 straps. The SRAM
grid adds no straps. It places the M4 to M5 vias where the core's M5 straps
cross the fakerams' full-width M4 supply bars, which lie under the M1 to M4
obstruction of the LEF.

The top adds M7 straps (0.544 um at 10.8 um) that drop onto the slices' M6
pins, and an M8 and M9 mesh (1.6 um at 8 um). The M6 to M7 vias use a cut
pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um. Each rail has its own
bump array at a 50 um pitch, the arrays offset by half a pitch, and every bump
is fed as a 16 um pad at four points on each of the two M9 straps of its rail
under it. ``flow/ite/bumps.tcl`` prints these points as the sign-off
``[power]`` sources.

5. Results
==========

5.1 Scan flops and the outline
------------------------------

The first synthesized slice netlist went through floorplan, macro placement,
pins, taps, grid, placement and scan stitching in two orders of the
post-floorplan steps. With the outline set first and the scan flops swapped
in afterwards, the floorplan database failed the utilization check. With the
swap first, the outline grew by about 4% and the check passed.

The two runs compare as follows.

==============================  ===================  ============  ======
Order after initial floorplan   Slice (um)           Utilization   Check
==============================  ===================  ============  ======
outline, then scan swap         174.312 x 116.100    54.99%        FAIL
scan swap, then outline         177.768 x 118.530    52.78%        PASS
==============================  ===================  ============  ======

``scripts/check_floorplan.tcl`` printed the following on the second run's
placed database.

.. code-block:: text

   PASS  utilization    52.78% (cells 4817.4 + macros 5969.0 um2 over core 20435.5 um2), target 53 +-1
   PASS  macro_count    8 macros, expected 8
   PASS  orientation    every macro R0 or MY
   PASS  macro_grid     origins on the grid and rows, 1328 signal pin shapes, 0 off track
   PASS  keep_out       8 halos, no instance inside one
   PASS  pin_sides      1609 pins on their interface's edge
   PASS  clock_pin      clk_core 0.024 um from the centre of the south edge, limit 1 um
   PASS  routing_layers signals up to M6, pins and wires within it
   PASS  scan_chains    4 chains of 1473 1474 1473 1474 flops, 5894 of 5894 scan flops on a chain
   10 passed, 0 failed

On a copy of a placed database with one data SRAM turned to R90, the
orientation, grid and keep-out checks failed and the script exited with 1.

5.2 Slice and top figures
-------------------------

The top RTL was synthesized in the scratch area with the slice as a black box
and the abstract of the slice with scan flops (177.768 um by 118.530 um), and
was placed without timing or routability driving the placer. The figures of
both levels are the following.

=======================================  =====================  =====================
Figure                                   Slice                  Top
=======================================  =====================  =====================
die (um)                                 177.768 x 118.530      757.728 x 214.650
core (um2)                               20,435.5               160,550.6
cells at floorplan (um2)                 4,817.4                7,673.4
tap cells, end caps                      554, 1,500             4,442, 2,458
worst cell to tap in its row (um)        24.9                   24.9
slice channels, host strip (um)                                 10.152, 5.13
M4 to M5 vias on a data SRAM (VDD)       763 to 872             915
M6 to M7 vias on a slice (each rail)                            432 to 459
bumps (VDD, VSS), feed points per rail                          60, 60, 480
=======================================  =====================  =====================

``check_power_grid`` found every shape of VDD and VSS connected at both
levels after placement. On the top, ``scripts/check_floorplan.tcl`` passed
every check but the scan chains. The 16 chains through the slices were traced
to their ports, and the top's own four chains were not stitched in the
scratch run.

5.3 Global routing
------------------

Global routing of the placed slice with scan chains, before the clock tree,
ended with no overflow on any layer. The usage by layer is given below.

======  ======  ======  ======  ======  ======
Layer   M2      M3      M4      M5      M6
======  ======  ======  ======  ======  ======
Usage   33.9%   40.0%   28.3%   21.1%   31.0%
======  ======  ======  ======  ======  ======

The 13 um channels between the slice's data SRAMs stayed almost empty. The
SRAMs' read data go straight into the line multiplexers (AO21 gates) and
their address and write data come from shared buffers, so the RTL has no
registers that belong in the channels. They serve as pin escape and routing
space.

The top first had each way's data SRAMs facing each other across a 10 um
channel, as in the slice. Global routing (two congestion iterations) then
overflowed around the node cache, where the 1,000 data pins of a way had to
leave the channel vertically. Placing the SRAMs back to back cut the overflow
by three quarters. A wider gap and a routability-driven placement did not cut
it further, as the runs below show.

=====================================  =============  =============  ==============
Node cache arrangement                 M2 overflow    M4 overflow    All layers
=====================================  =============  =============  ==============
facing pairs, 10 um channel            25,090         32,185         66,223
back to back, 20 um to the tags        5,389          8,006          15,885
back to back, 40 um to the tags        8,327          9,433          20,404
back to back, 20 um, routability       6,547          11,835         23,161
=====================================  =============  =============  ==============

In the kept arrangement (20 um), 80% of the remaining overflow lies in the
band between the two node cache groups, where the node cache datapath, the
MAC, the lock table and the crypto arbiter meet. It is horizontal (M2, M4 and
M6), which is the case of the design review's band finding, and is the first
work for the top's placement.

6. Not checked
==============

No run went beyond placement and a global route of the slice, so detailed
routing of the pin edges, the clock tree and timing repair are unchecked.
Static IR drop and the sign-off rule decks on the M6 to M7 and M8 to M9 via
arrays were not run. The top was a stand-in with the real slice's abstract,
not the real top RTL, so the south band's wiring (the case of the design
review's band finding) is unchecked. The outline of the slice moves with each
synthesis until it is frozen, and the top with it.
