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
