==========================
Placement of both levels
==========================

Both levels were placed at full size with the scan flops in, clock gates
inferred onto ICGx1, 5% derates, 10% on the SRAM views and the clock
uncertainty in. The figures in the table of runs come from the flow's
placement check, which times the placed database with estimated parasitics and
ideal clocks at the slow and fast corners. The target for this stage is a
setup WNS at SS no worse than -59 ps (5% of the period) at each level.

1. Slice
========

The CI run of commit 151062c synthesized the slice with the 32-bit MAC digit
(24,832 logic cells, 5,932 flops), sized the outline at 52.94% and placed it.

::

  Placed timing of build/ite_slice/results/asap7/ite_slice/base/3_place.odb, estimated parasitics, ps
  slow   setup WNS     -22.0  TNS       -156.5  hold WNS      -8.5
  fast   setup WNS     139.0  TNS          0.0  hold WNS      -9.7
  Placement check: passed

The worst paths (``scripts/report_paths.tcl``) all start at input ports that
the slice does not register at its pin.

::

  u_walker/state[5]$_SDFFCE_PN0P_/D (SDFHx2_ASAP7_75t_R) 1101.34 1123.30  -21.95 (VIOLATED)
  u_walker/state[4]$_SDFFCE_PN0P_/D (SDFHx2_ASAP7_75t_R) 1101.38 1122.37  -20.99 (VIOLATED)
  u_merge/line[335]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1117.78 1130.97  -13.19 (VIOLATED)

  Startpoint: crypto_req_ready (input port clocked by clk_core)
       741.00  741.00 ^ input external delay
  ...  OR2x2, AOI211x1, OR5x1, OR4x1 (8 loads), BUFx2, NAND2x1, AND3x2
              1123.30   data arrival time
               -21.95   slack (VIOLATED)

``crypto_req_ready`` and ``mem_req_ready`` enter the walker's next-state
logic directly, and ``mem_rsp_data`` enters the node line register through
one AND-OR level. The band budget of 741 ps leaves 365 ps inside the slice,
which these paths exceed by up to 22 ps. The slice meets the stage's target
(-22 ps against -59 ps). The fix is the one the specification asks for: a
register at each of these pins, with a skid buffer on the request side so
that the walker sees a registered ``ready``. It is left for the next RTL
change, since it moves the walker's request handshake by one cycle.

An earlier placement of the working tree at 20:37, with the 64-bit digit,
gave -19.9 ps and -77.7 ps, on the same input paths.

The layout picture is ``runs/pictures/ite_slice_placed.png``. The data SRAMs
stand in facing pairs at both ends with their pins in the 13 um channels, the
tag SRAMs under the north edge, the host request and response logic along the
north edge and the memory logic along the south edge.

2. Top
======

The top was placed from the same checkout (commit 151062c) on the timing
views written from that slice placement, one corner to a session. The top's
own logic is 43,222 logic cells (8,220 flops) and 6,932 um2 of cells, and the
die derived from the slice outline is 738.720 um by 211.410 um.

::

  Placed timing of build/ite/results/asap7/ite/base/3_place.odb, estimated parasitics, ps
  slow   setup WNS      47.8  TNS          0.0  hold WNS      12.0
  fast   setup WNS     353.9  TNS          0.0  hold WNS      -7.9
  Placement check: passed

The worst paths run inside the memory chain, from a stage's output valid
through the load enable of its 322-bit output register.

::

  u_mem_chain/g_stage[1].u_stage/out_data[75]$_DFF_P_/D (SDFHx3_ASAP7_75t_R) 1100.79 1053.00   47.79 (MET)
  u_mem_chain/g_stage[1].u_stage/out_data[80]$_DFF_P_/D (SDFHx3_ASAP7_75t_R) 1101.64 1053.40   48.24 (MET)

The first check of this placement failed on four unconstrained endpoints, the
``rst_core_n`` pins of the slices.

::

  FAIL  timing: Warning: There are 4 unconstrained endpoints. (4, first u_slice0/rst_core_n u_slice1/rst_core_n u_slice2/rst_core_n)

The slice's timing view gives its reset pin no check, because the slice bounds
the raw reset to its synchronizer with a ``set_max_delay``. The top's
constraints now bound the path from ``rst_core_n`` to each slice pin in the
same way, and the placement check counts a pin at the end of such a bounded
path as constrained. After that the check passed, and ``signoff run --early``
on the placed top passed its sdc, constrained and exceptions checks (19 of 19
items in constrained). The floorplan checker passed on the top as well:
channels of 10.152 um, the host strip of 5.13 um, every pin on its edge, and
20 chains holding all 7,803 scan flops of the top and its slices' chains
through their ports.

The layout picture is ``runs/pictures/ite_placed.png``. The memory chain
stages now spread along the band under their slices, and the lock table, walker
and crypto arbiter gather above the node cache at the centre.

3. Later placements
===================

The placements of the frozen RTL, with the scan enable tree and the node cache
trials, are recorded with their routes in the routing record (Routing of both
levels) and in the table of runs. When this record was written no clock tree,
routing or extraction had been run, and the south band's congestion (finding
R8) was known only from a trial global route of the floorplan work, which
overflowed by 15,885 around the node cache.

4. Lock table in the placement regions
======================================

The tenth pass (variant ``s10``) placed the top with the MAC unit's and the
lock table's regions of ``flow/ite/unit_guides.tcl``. Its placed database is
byte for byte that of the regions trial ``s9h``, which ran the same synthesis
and placement steps, so the trial's -44.2 ps is the committed flow's own
figure. The placed timing below was read from each run's ``3_place.odb`` with
its ``3_place.sdc``, placement parasitics and ideal clocks, worst of SS and
FF, by ``report_worst_slack``, ``report_tns`` and ``report_checks
-path_delay max`` to the lock table's input pins. The ninth pass (``s9``)
has the same synthesis without regions, and the eighth (``s8``) the sixth
pass's synthesis without regions.

The three placements compare as follows.

================  ==============  ===========  ======================  ===============
Run               Setup WNS       TNS          Lock table's worst      Its slack
================  ==============  ===========  ======================  ===============
s8                +30.3 ps        0            ``entry_count[247]``    +77.8 ps
s9                +14.6 ps        0            ``entry_count[510]``    +100.1 ps
s10 (and s9h)     -44.2 ps        -456.1 ps    ``entry_count[310]``    -44.2 ps
================  ==============  ===========  ======================  ===============

All 27 failing endpoints of ``s10`` are in the lock table (26 register inputs
and one clock gate's enable), and all 27 paths start at
``u_slice0/lock_req_node[2]`` or ``[5]``. The worst path at SS, with the
stages that carry long wires:

::

  Fanout     Cap    Slew   Delay    Time   Description
       1    6.61   35.21   98.44   98.44 v u_slice0/lock_req_node[2] (ite_slice)
       8   15.16   58.46  136.27  437.03 v u_lock_table/place28709/Y (BUFx3_ASAP7_75t_L)
       4   11.02   58.41   50.99  835.47 v u_lock_table/_08882_/Y (OA21x2_ASAP7_75t_L)
       8   29.10   53.54   45.82  881.29 v u_lock_table/place22313/Y (BUFx6f_ASAP7_75t_L)
       3    5.94   26.52   81.11  962.39 v u_lock_table/place22310/Y (BUFx3_ASAP7_75t_L)
      11   20.91   41.63   35.31 1051.01 v u_lock_table/place22205/Y (BUFx6f_ASAP7_75t_L)
       4    6.19   36.71   77.13 1128.15 v u_lock_table/_09221_/Y (OR2x2_ASAP7_75t_L)
                                  -44.22   slack (VIOLATED)

The same endpoint and start exist in ``s9``. The table below splits the
path at the last of the four buffers that bring the slice's output to the
table. Wire is the sum of the distances from each driver to the next pin.

============================  ======================  ======================
Part of the path              s9                      s10
============================  ======================  ======================
Slack                         +116.5 ps               -44.2 ps
Slice output to the table     284.4 ps, 290 um        334.4 ps, 347 um
Inside the table              583.2 ps, 102 um        712.0 ps, 280 um
Buffers inside the table      3                       3
============================  ======================  ======================

The cells, their fanout and the buffer count are the same, so the loss is
wire: 57 um more on the way in, since the region holds the table about 50 um
east of where the ninth pass put it (x 455 to 524 um against 395 to 479 um,
10% to 90% of its cells), and 178 um more inside the table. The wire inside
comes from the table's buffers at the region's edge.

The timing-driven global placement inserted 8,873 and then 3,253 buffers in
its two repair rounds (at overflows 0.63 and 0.19, log ``3_3_place_gp.log``)
and kept them. Of these, 534 sit on the lock table's nets, all named
``u_lock_table/place<n>``, and none exists in ``3_2_place_iop.odb``. The
regions are made before the global placement, so these buffers are not
members of the lock table's group, and the global placer keeps them out of
the region as it keeps every other cell. The following table counts the
table's cells against the region (x 446.8 to 539.8 um, y 51.1 to 77.1 um).

=======================================  ==================  ==================
Lock table against its region's box      s10, global place   s10, placed
=======================================  ==================  ==================
Own cells inside                         7,938 of 7,938      7,897 of 7,920
Placement buffers outside                305 of 534          269 of 534
Placement buffers within 5 um outside    190                 159
Other cells inside                       35                  200
=======================================  ==================  ==================

In the eighth pass, placed without regions, 121 of the table's 517 placement
buffers stood outside the same box and 24 within 5 um of it. On the worst
path ``place22313`` stands at x 558.5 um, 18.7 um east of the region, and the
path runs 34.8 um out to it and 55.2 um back. ``place22205`` at the region's
south edge drives 11 loads across the table, 66.3 um to the path's OR2.

The fix to try is to keep both timing-driven rounds virtual while the regions
are held (``GPL_KEEP_OVERFLOW`` at 0, which the log then reports as
``virtual: true``), so that the placement's own repair buffers the table's
nets after the regions come off. It was not run. The tree's repair closed
the table's paths in the tenth pass (setup +0.4 ps after the tree), which
leaves the table no setup margin by the flow's estimate where the re-key
ECO's merge term lands.
