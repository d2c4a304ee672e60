============================
Measurement scripts record
============================

The sign-off command does not measure the clock tree budgets of the
specification's clock tree section, flat timing across the hierarchy, the
SLVT share, the slice outline or the channels between slices. Three scripts
measure them, and ``flow/signoff.mk`` runs them as ``make check-targets`` on
the routed layouts. Each prints a ``PASS``, ``FAIL`` or ``NOTE`` line for
each figure and exits non-zero on a miss, on a file it cannot read and on a
crash.

No level is routed yet, so the scripts were developed on a stock clock tree.
The placed database of each level was copied to ``build/scripts``, and the
flow's clock tree step ran on the copy without timing repair. Parasitics were
estimated from placement, written to SPEF by ``check_clock_tree.tcl`` and
read back, so the SPEF path of every script ran. The figures below describe
that stock tree, not the design.

1. Scripts
==========

The scripts and their sessions are the following.

===========================  =========  ==================================================
Script                       Tool       Session
===========================  =========  ==================================================
``check_clock_tree.tcl``     openroad   a level alone, from its database and SPEF (or an
                                        estimate), one corner and one mode
``check_clock_tree.tcl``     sta        the hierarchy flat, both netlists and all five
                                        SPEF files, one corner and one mode
``flat_timing.tcl``          sta        the hierarchy flat, one corner and one mode
``check_targets.tcl``        openroad   the slice's and the top's databases, the slice's
                                        floorplan
===========================  =========  ==================================================

Two behaviours of OpenSTA shape the scripts. A second ``read_spef`` for a
corner replaces the first, so the top's file and the four slice copies are
read under one name (``read_spef -name hierarchy``, with ``-path`` for each
copy) and attached by ``define_scene``. Read the plain way, 771 clock buffers
of the top lost their parasitics once the first slice copy was read. In shift
mode the case analysis holds each ICG's test enable at 1, and OpenSTA then
passes no rising edge through the gate, which left 5,475 of 5,904 slice sinks
without a clock. The clock tree script therefore frees ``scan_en`` in shift
mode and says so in a ``NOTE`` line.

Insertion is the latest late arrival at a register or SRAM clock pin on
``clk_core``, counted from the arrival at the ``clk_core`` port. Skew is the
spread of the late arrivals, or of the early ones if wider, so that the 5%
derates do not add to it. The slice's 350 ps is judged on the slice alone.
In the hierarchy each copy's skew is judged, and the arrival at the trunk
buffer that drives its clock pin is shown. A clock-path slew limit is read
from the SDC's ``set_max_transition`` as it is executed. Neither SDC sets one
today, so the worst clock slew is shown as a ``NOTE``.

2. Clock tree of the stock tree
===============================

The clock tree check gave the following figures in both modes (func and
shift were equal to within 0.1 ps once ``scan_en`` was freed).

======  ================  ==============  ==================  ==================  ==============
Corner  Slice insertion   Slice skew      Top insertion       Top skew            Slice skew
        (limit 350 ps)    (limit 80 ps)   (flat, limit 595)   (flat, limit 100)   in the top
======  ================  ==============  ==================  ==================  ==============
SS      437.0             107.9           1,820.0             1,153.1             107.9
FF      285.9             79.1            1,173.1             710.9               79.1
TT      335.2             85.0            1,405.4             869.0               85.0
======  ================  ==============  ==================  ==================  ==============

The slice's skew is the same alone and as each of its four copies in the
top, which checks the SPEF stitching. The top's latest sinks lie behind the
gated clock of a ``mem_chain`` stage, and the trunk buffers that drive the
slice pins switched 344 ps to 549 ps after the port at SS, against the
245 ps budget of the trunk. These are the stock tree's figures and are for
the flow's clock tree scripts to act on.

3. Flat timing of the stock tree
================================

Flat timing read 188,371 leaf cells and left no driver with a load
unannotated. With the stock tree and no repair it gave the following.

======  =====  ========  ===========  ======  ===========
Corner  Mode   Setup     Setup TNS    Hold    Hold TNS
               WNS (ps)  (ps)         WNS     (ps)
======  =====  ========  ===========  ======  ===========
SS      func   -1,225.7  -1,862,879   -990.0  -4,219,783
SS      shift  -307.7    -308         -861.6  -404,943
FF      func   -271.1    -143,707     -620.1  -2,835,274
FF      shift  92.0      0            -556.4  -271,569
======  =====  ========  ===========  ======  ===========

Each session took about 75 s on four threads.

4. Targets
==========

``check_targets.tcl`` gave the following on the same databases.

==============  ============================================  ======
Figure          Value                                         Result
==============  ============================================  ======
SLVT, slice     0.4% (135 of 33,274 cells)                    PASS
SLVT, top       0.3% (189 of 55,237 cells)                    PASS
SLVT, engine    0.4% (729 of 188,333 cells)                   PASS
Utilization     55.10% at floorplan, target 53 +-1            FAIL
Aspect          1.501:1 (174.31 x 116.10 um)                  PASS
Channels        10.15 um each, limit 12 um                    PASS
==============  ============================================  ======

The final netlists written from the same databases gave the same cell counts.
The utilization miss is that of the current slice floorplan database. The
Floorplan derivation record (section 1) gives 55.0% for an outline set before
the scan flops are swapped in.

5. Failures on bad inputs
=========================

Each script was run once on a bad input from ``tests/scripts`` or on a
missing file, and failed as follows.

========================  ===============================================  ==========================================
Script                    Input                                            Result
========================  ===============================================  ==========================================
``check_clock_tree.tcl``  ``clock_slew_limit.sdc`` (20 ps clock limit)     ``FAIL clock_slew`` 4,374 of 8,067 pins
                                                                           over, exit 1
``check_clock_tree.tcl``  ``broken.spef`` (cut off in a net)               ``FAIL read`` STA-1670 syntax error, exit 1
``check_clock_tree.tcl``  a SPEF that does not exist                       ``FAIL read`` missing or empty, exit 1
``flat_timing.tcl``       ``three_slices.v`` (a slice missing)             ``FAIL read`` 3 ite_slice instances, exit 1
``flat_timing.tcl``       ``broken.spef`` as the top's SPEF                ``FAIL read`` STA-1670 syntax error, exit 1
``check_targets.tcl``     ``slvt_heavy.v`` (3 of 4 cells SLVT)             ``FAIL slvt`` 75.0%, exit 1
``check_targets.tcl``     an empty netlist                                 ``FAIL slvt`` could not run, exit 1
``check_targets.tcl``     top moved by ``widen_channel.tcl``               ``FAIL channels`` 15.15 um, exit 1
``make check-figures``    no signoff run yet (default inputs)              four ``could not run``, make error
========================  ===============================================  ==========================================

``make check-targets-fail`` repeats the first and the sixth of these and
fails itself if either passes. The slew check also passed with the same SDC
at a 200 ps limit (worst 154.2 ps), and the stock tree's own misses above
show the budget checks failing on real figures.

6. Static IR drop
=================

No script measures IR drop. The sign-off command's ``ir`` check judges each
level against its own share, 0.5% for ``ite_slice`` fed at its M6 supply
pins and 2.5% for ``ite`` fed at its bumps with each slice counted as a
macro's current. The drop at any slice cell is the top's drop at that slice's
supply pins plus the slice's own drop, so the sum of the two ``ir_drop_pct``
figures bounds it and must stay within 3%. The sum is pessimistic, because
the top's worst point need not lie under a slice.

7. Not checked
==============

The scripts have not yet run on routed layouts or on the sign-off command's
extracted SPEF, and no run has passed flat timing or the top's clock budgets.
Corner names of the SPEF files are taken as SS, FF and TT, as in the sign-off
command's timing folders. The hierarchy's netlists are read with the slice
first, and a top netlist that defines its own ``ite_slice`` module has not
been tried.
