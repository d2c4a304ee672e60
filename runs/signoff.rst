=====================================
Sign-off runs
=====================================

The routed slice of the first full pass (bb36d06 with the flow of a62e696)
went through ``signoff run signoff/ite_slice.toml`` on 2026-12-26, once with
the layout, logic and timing checks alone (``--only``, 3 minutes) and once
with every check. The top was not routed in this pass and has had no
sign-off run beyond CI's. Open items are listed in ``signoff/pending``.

1. Slice
========

The full run passed lock, placement, size, grid, macros, crossings, design,
equiv, bench, parasitics, corners, coverage, lvs, exceptions, constrained,
sdc, rtl, power, drc, routing, gatesim and mutants. Antenna is not
applicable (the kit has no antenna rules), frozen and rebuilt name nothing,
levels has no hardened block below the slice, and no goal has a bound at
this level. The planted fault (views written from the view constraints) was
caught. Structure, electrical, slack, clocks and ir failed, and record could
not run, since the run was not made with ``--record``:

::

  SIGNOFF FAIL ite_slice (not signed off): 23 passed; failed: structure, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals


::

  FAIL  electrical   6 of 13 items passed, 189 s
        fail slew/func/SS: 6754 pins over; worst u_requests/host_rsp_data[162]$_DFF_P_/SE 202.1 ns (at most 0.32)
        fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], scan_out[3]
  FAIL  slack        37 of 42 items passed, 191 s
        fail setup/func/SS: -0.019159 ns (at least 0), u_walker/state[0]$_SDFFCE_PN0P_/QN to u_walker/u_crypto_buffer/out_valid$_SDFF_PN0_/D; 6 of 13962 endpoints miss
        fail hold/func/FF: -0.001456 ns (at least 0), crypto_rsp_pad[59] to crypto_rsp_pad_q[59]$_DFF_P_/D; 5 of 13962 endpoints miss
  FAIL  structure    6 of 7 items passed, 49 s
        fail listed: 33 [[allow]] names that match no finding
  FAIL  clocks       8 of 10 items passed, 776 s
        fail slew/func/TT: 133.05 ps (at most 60), u_merge/line[119]$_DFF_P_/CLK; 80 of 6630 pins over
  FAIL  ir           0 of 2 items passed, 980 s
        fail drop/VDD: 0.57186 % (at most 0.5), 4 mV at u_cache/g_tag[3].u_tag/u_macro (98.575, 96)
        fail drop/VSS: 0.56457 % (at most 0.5), 3.95 mV at u_cache/g_tag[3].u_tag/u_macro (98.575, 95.616)

The failures by class:

=============  ===============================================================
Check          Cause and figure
=============  ===============================================================
electrical     ``scan_en`` reaches 6,754 scan-enable and clock-gate test pins
               with no buffer tree (slew 202 ns at SS). Both modes hold it
               constant, so the flow's repair leaves it alone. The three
               chains that end inside the slice leave through ``scan_out``
               with no port buffer.
slack          Setup -19.2 ps at SS on 6 endpoints (the walker's state into
               the pad skid buffer's valid), hold -1.5 ps at FF on 5 pin
               registers with 0 ps minimum input delay.
clocks         Clock slew 133.1 ps at TT on 80 of 6,630 register clock pins
               (the merge stage's line registers), against the kit's 60 ps.
               The tree was built with no slew target for its leaves.
ir             Static drop 0.572% on VDD and 0.565% on VSS at the tag SRAMs
               near the north edge, against 0.5%, fed over the 81 M6 pin
               shapes of each rail.
structure      The allowances for constant ``mem_req_header`` and
               ``crypto_req_address`` bits matched nothing, since those bits
               now leave from the skid buffers' flops. They were removed from
               the configuration after this run.
=============  ===============================================================

2. Own measurements on the routed slice
=======================================

The project's scripts ran on the routed slice with the sign-off's database
and its parasitics of each corner, in mode func.

==================  ==========  ==========  ==========  ===================
Figure              SS          TT          FF          Limit
==================  ==========  ==========  ==========  ===================
Insertion           340.7 ps    259.8 ps    214.0 ps    350 ps
Register skew       89.7 ps     78.2 ps     70.5 ps     80 ps
SRAMs from          207.3 ps    150.2 ps    118.5 ps    within the window
Worst clock slew    86.6 ps     81.6 ps     80.6 ps     none in the SDC
==================  ==========  ==========  ==========  ===================

The skew at SS is 9.7 ps over its budget. The clock tree script also reports
381 clock drivers without parasitics in the sign-off's SPEF (for example
``clkbuf_0_u_mac/_462_/Y``), which fails its own parasitics item; whether the
names differ between the database and the SPEF or the nets are missing was
not looked into. The figures script measured 0.4% SLVT cells (167 of
37,120, limit 32%), 52.95% utilization and a 1.499:1 outline. The scan shift
test passed on the final netlist's four chains, and failed chain 0 alone on
a copy with one stage bypassed. The flow's own final report gave a static
drop of 0.67% on the slice's grid, with its own feed points.

In mode shift the clock tree script gave the same figures at SS and FF as in
func (skew 89.7 ps at SS, 70.5 ps at FF). Not run on the slice: the clock
tree script at TT in mode shift, and the flat timing, which needs the routed
top.

3. Slice, second pass
=====================

The slice was built again from the same RTL with the flow of 48adcf6 (scan
enable tree, scan_out port buffers, SRAM window, leaves of 12 sinks, 15 ps
of setup margin) and went through ``signoff run signoff/ite_slice.toml
--record`` with every check (22 minutes on six cores).

::

  SIGNOFF FAIL ite_slice (not signed off): 24 passed; failed: slack, electrical, record; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, goals

Setup (+9.0 ps at SS) and hold (+0.3 ps at FF) now pass, and so do the port
buffers, so the slack check failed only on its stale pending rows, and the
record check on the row that asked for the first recorded run. Those rows
are removed. The run wrote its figures to ``runs/signoff.csv``.

=============  ==================================  ==================================
Check          First pass                          Second pass
=============  ==================================  ==================================
slack          setup -19.2 ps SS, hold -1.5 ps FF  setup +9.0 ps SS, hold +0.3 ps FF
electrical     scan_en unbuffered, 6,754 pins,     one u_merge net of 127 loads,
               202 ns; 3 ports without buffers     0.384 ns at SS (limit 0.32)
clocks         133.1 ps at TT on 80 pins           102.3 ps at TT on 60 pins
ir             0.572% VDD, 0.565% VSS              0.572% VDD, 0.565% VSS
=============  ==================================  ==================================

The electrical miss is one BUFx10 in the merge stage that drives 127 loads
within 10 by 16 um. The repair at global route read it under the limit; the
routed extraction reads it 20% over. The ECO stage (``make eco-ite_slice``)
was started on the routed slice with the sign-off's parasitics. It read the
same slack as sign-off, and its repair found the two slew violations and 121
hold endpoints under the 5 ps margin (2 buffers and 100 hold buffers), but
its detailed route began to route every net of the slice again instead of
the 248 touched ones, and it was stopped. The fresh global route that the
stage runs before the repair had given every net a guide, and the detailed
router routes every net that has one. The stage now clears the guides of
the untouched nets, and its second run routed only the touched ones (1,121
vertical wires in track assignment instead of 160,256). It then stopped on a
pin without access, an SE pin of the scan enable tree beside a new hold
buffer:

::

  [ERROR DRT-1231] Pin u_requests/g_entry\[0\].check_q\[32\]$_DFF_P_/SE does not have access point

The stage's retry could not name the net, since the error it catches holds
only the message code, and a third run that rerouted the nets of every cell
within 2 um and two rows of a new cell (4,656 nets) stopped on the same pin.
The ECO of the slice is therefore open, and the electrical miss stays in
``signoff/pending``.

The own scripts on the second pass, mode func and shift alike:

==================  ==========  ==========  ==========  ===================
Figure              SS          TT          FF          Limit
==================  ==========  ==========  ==========  ===================
Insertion           345.0 ps    262.2 ps    215.8 ps    350 ps
Register skew       94.8 ps     81.0 ps     72.4 ps     80 ps
SRAMs from          205.7 ps    149.0 ps    117.6 ps    within the window
Worst clock slew    104.9 ps    97.3 ps     94.3 ps     none in the SDC
==================  ==========  ==========  ==========  ===================

The registers of ``u_requests`` at the host pins arrive first and set the
skew. The clock script's parasitics item fails again: 319 clock drivers
have no parasitics, because their nets carry a slash in a flat name
(``clknet_0_u_mac/_464_``) that the SPEF does not escape, so those nets are
read without their wires. The figures script measured 0.3% SLVT cells (130
of 37,668) in the slice, 52.95% utilization, a 1.499:1 outline and 10.15 um
channels.
The scan shift test passed the four chains of the final netlist (1,657
stages each, with the scan_out port buffers), and failed chain 0 alone on a
copy with one stage bypassed.

4. Slice grid trial for the IR miss
===================================

The slice's static drop sits at the tag SRAMs, whose M4 supply bars reach
the M6 pins only through the core's M5 straps at a 2.16 um pitch. A trial
placement of the second pass's netlist added M5 straps at a 1.08 um pitch
over every SRAM (in the SRAM grid, otherwise the same grid), and the flow's
own static analysis at SS, on the placed database with default activity,
compared the two:

===========================  ==============  ==============
Slice grid                   Worst VDD drop  Percentage
===========================  ==============  ==============
M5 at 2.16 um (as built)     2.85 mV         0.41%
M5 at 1.08 um over SRAMs     1.82 mV         0.26%
===========================  ==============  ==============

The flow's analysis reads lower than sign-off's (0.572% on the routed
slice). The denser straps were not routed, so their cost in M5 tracks over
the SRAMs is not known, and the grid is unchanged in this pass.

5. Slice, third pass
====================

The slice was placed and routed again from the same RTL and netlist (29,275
cells after synthesis) with four changes in its own flow files, and went
through ``signoff run signoff/ite_slice.toml --record`` with every check
(25 minutes).

- Grid: the SRAM macro grid carries its own M5 straps at 1.08 um, half the
  core pitch, so the tag SRAMs' M4 supply bars get twice the vias to M5.
- Tree: after the tree, each buffer that drives registers alone and lies
  more than 20 um from their mean location is moved there with its dummy
  loads (nine buffers of the merge stage's and the walker's gated trees,
  23.7 to 43.9 um), and one register 66 um from a branch buffer of the
  register tree gets a BUFx8 of its own. The gated leaf of 19 registers
  over 27 um had been driven 30 um from its registers.
- Names: the tree builder names the nets and buffers of a gate's tree after
  the gated net, with an escaped slash (``clknet_0_u_mac\/_464_``). The
  sign-off SPEF writes the slash bare, so the reader looked for a module
  ``clknet_0_u_mac`` and those nets lost their wires, which made the gated
  registers of ``u_requests`` look early. The 630 nets and 630 buffers are
  renamed with an underscore after the tree.
- Fanout: the repair at global route bounds fanout at 64 loads.

::

  SIGNOFF FAIL ite_slice (not signed off): 25 passed; failed: ir, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, record

Clocks and ir failed only on their pending rows, which nothing fails under
any more. The routed slice had 0 violations after the seventh pass of the
detailed router (1 h 30 min on four threads).

::

  PASS  ite_slice/skew         62.7 ps, 273.0 to 335.7 ps (earliest u_walker/wb_index_q[0]$_DFFE_PP_/CLK), limit 80
  PASS  parasitics             8831 clock network pins, 0 drivers among them without parasitics
  ir    drop/VDD: 0.36614 % (at most 0.5), 2.56 mV at u_cache/g_tag[1].u_tag/u_macro (98.575, 104.64)
  fail  slew/func/SS: 504 pins over; worst u_merge/_3960_/A1 0.3882 ns (at most 0.32)

The sign-off and the clock tree script (mode func; shift gave the same
figures) compare with the second pass as follows:

==============================  ======================  ======================
Figure                          Second pass             Third pass
==============================  ======================  ======================
Setup slack, SS                 +9.0 ps                 +3.9 ps
Hold slack, FF                  +0.3 ps                 +1.0 ps
Clock slew, TT                  102.3 ps, 60 pins over  51.1 ps, none over
Static drop VDD / VSS           0.572% / 0.565%         0.366% / 0.397%
Slew at SS                      0.384 ns, 125 pins      0.388 ns, 504 pins
Register skew SS / TT / FF      94.8 / 81.0 / 72.4 ps   62.7 / 54.0 / 51.0 ps
Insertion SS                    345.0 ps                335.7 ps
Clock drivers without wires     319                     0
Cell area                       5,430 um2               5,451 um2
==============================  ======================  ======================

The fanout bound made the electrical miss worse. The resizer's fanout
repair splits each net with BUFx2 drivers and does not size them again: a
BUFx2 with 64 loads read 265 ps at placement and 388 ps once routed, in the
flow's own extraction as in sign-off's. The slice's route script now runs
the fanout repair itself before global route and then a slew repair with
40% of margin, which sized or split 32 nets at placement (23 cells resized,
47 buffers).

The latest registers (``u_walker/u_mem_buffer`` out and skid valid) hang on
a BUFx8 leaf 90 um from its branch buffer, and the leaf's input reads 88 ps
of slew at SS. A repeater on that wire made them 14 ps later in a trial on
placement parasitics, so it was left as built. Register skew has 17 ps of
margin at SS.

6. Slice, third pass, second route
==================================

The slice was routed again from the same placement and tree with the route
script that sizes the fanout splits. The detailed router reached 0
violations after its seventh pass (1 h 30 min on four threads). Its make
session was ended from outside during the third pass, and the router went on
and wrote its database, so fill, the final report and the GDS were run with
the flow's own ``do-5_3_fillcell``, ``do-5_route``, ``do-finish`` and
``do-gds`` targets, and the stage's stamp was recorded afterwards with
``flow/unchanged``. The sign-off run with ``--record`` took 23 minutes:

::

  SIGNOFF FAIL ite_slice (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, record
  PASS  electrical   13 of 13 items passed, 125 s
  FAIL  slack        41 of 42 items passed, 127 s
        fail setup/func/SS: -0.017252 ns (at least 0), u_requests/feed_active$_SDFFCE_PN0P_/QN to u_walker/u_pad_owner/storage[6][1]$_DFFE_PP_/D; 23 of 13962 endpoints miss, by 0.1918 ns in all

Slew now passes at every corner, but setup at SS misses by 17.3 ps on 23
endpoints of the walker's pad owner (storage and write pointer) and its
crypto buffer's valid flag. The same endpoint had +3.9 ps in the first
route and +15.8 ps at global route in both, so the routed extraction reads
this path up to 33 ps worse than the global route's estimate, more than the
15 ps setup margin.

The two routes of this pass compare as follows (clock tree script in mode
func):

==============================  ======================  ======================
Figure                          First route             Second route
==============================  ======================  ======================
Setup slack, SS                 +3.9 ps                 -17.3 ps, 23 endpoints
Hold slack, FF                  +1.0 ps                 +1.5 ps
Slew at SS                      0.388 ns, 504 pins      0.286 ns, none over
Clock slew, TT                  51.1 ps                 48.2 ps
Static drop VDD / VSS           0.366% / 0.397%         0.366% / 0.397%
Register skew SS / TT / FF      62.7 / 54.0 / 51.0 ps   66.9 / 58.6 / 55.6 ps
Insertion SS                    335.7 ps                340.8 ps
==============================  ======================  ======================

The setup miss stays in ``signoff/pending``. The slice's views were written
from the second route, and their pins and outline are those of the second
pass (1,609 pins, 176.04 by 117.45 um). The flat hierarchy checks were not
run, since the top is not routed.

7. Slice, timing ECO
====================

The final stage of the slice now ends with a timing ECO (``flow/eco.mk``,
``flow/eco_repair.tcl``, ``flow/eco_swap.tcl``). A run of the sign-off's
parasitics check on the routed slice, in an output folder of its own, gives
the ECO the sign-off's SS and FF parasitics, and the ECO read the same
setup slack as sign-off (-17.25 ps, TNS -191.75 ps).

Its first four runs rerouted the nets that they touched, and each stopped
in the detailed router's second pass on input pins of one data SRAM without
an access point:

::

  [ERROR DRT-1231] Pin u_cache/g_line\[1\].u_line/u_macro/wd_in[35] does not have access point

The first run had added 155 hold buffers for the 5 ps hold margin. The
router's retry now reads the pins from the run's own log (the error that
Tcl catches holds only its code) and routes their nets again, and it then
stopped on other pins of the same SRAM (wd_in[78] and wd_in[110]). Runs
without new cells stopped on the same pins: the repair had swapped eight
cells for their SLVT twins, and the incremental global route that the
repair runs in had taken the wires off their 23 nets, so the router had
work to do beside that SRAM again. A swap in the database itself keeps the
wires (checked on one scan flop of the walker).

The slice passes hold at sign-off (+1.5 ps at FF), so the ECO now repairs
hold only below 0 ps, and mends setup by sizing alone (ECO_SIZE_ONLY): no
buffers, clones or pin swaps, and no incremental global route. It writes
its swaps out when every one is a twin of the same size and pin shapes,
and ``flow/eco_swap.tcl`` applies them to the routed database in a session
of its own and checks that every net is still routed:

::

  ECO repaired slow  setup WNS     21.20 TNS        0.00   hold WNS      9.86 TNS        0.00
  ECO repaired fast  setup WNS    126.39 TNS        0.00   hold WNS      1.46 TNS        0.00
  ECO result: 8 cells swapped for a twin, written to build/ite_slice/eco_swaps.txt
  eco_swap: 8 cells swapped, every net still routed

The eight swaps are five gates and a BUFx10 of the merge stage, the
request buffer and the walker, and two of the walker's state flops, each
to SLVT. The final
report, GDS and views were written again from the result, and
``signoff run signoff/ite_slice.toml --record`` passed slack on every
corner and mode (setup +14.9 ps at SS, hold +1.5 ps at FF), against the
ECO's own estimate of +21.2 ps. The run's only failure was the pending row
of the setup miss, which had nothing left under it, and the row was taken
out of ``signoff/pending``.


8. Top, fourth pass as routed
=============================

The top's fourth pass (flow of 0f5bd3b) was taken to GDS as its detailed route
left it, with 566 violations in the lock table's corner (Routing of both
levels, section 7), so that every check of the top has a figure to close
against. Its final report first stopped on the drop analysis, since the
platform gives the top's M8 and M9 no resistance (PSM-0021);
``flow/ite/final_report.tcl`` sets them (c5fec26). The layout was made on the
slice's tree views of the second pass, and the run reads the signed-off
slice's final views. ``signoff/ite_bumps.toml`` was written again from this
layout by ``flow/ite/bumps.tcl``; the committed file had come from an early
placement with a smaller die.

``signoff run signoff/ite.toml --record -j 3`` ran every check but drc
(2026-12-26 23:50 to 2026-12-27 01:37; SIGNOFF FAIL, 19 passed), and drc
ran on its own (``--only drc --out build/signoff_drc -j 4``, 02:44 to
04:07; a first run on one job was stopped at 144 windows to give it four):

==========================  ========  ================================================================
Check                       Verdict   Figure or first failure
==========================  ========  ================================================================
lock design size structure  pass      size: cells inside ite_slice are not counted
placement equiv grid        pass
parasitics corners          pass
bench coverage mutants      pass      15 of 15 bench items; coverage 3 of 3; mutants 2 of 2
gatesim                     pass      22 of 22 on the synthesised and final netlists
power                       pass      4 of 4 (activity of the workload; each slice with the
                                      50.38 mW of its own run)
exceptions constrained sdc  pass      3 of 3, 19 of 19, 21 of 21
levels goals                pass
crossings                   fail      u_reg_port.port_state[1] (clk_reg) to scan_out[19] (clk_core):
                                      the SDC timed the clk_reg chain's ports on clk_core. Fixed in
                                      0111224; crossings then passed on this layout (--only crossings)
electrical                  fail      347 pins over the slew limit at SS, worst scan_en_tree_2_1/A
                                      1.648 ns (at most 0.32): the scan enable tree's upper levels,
                                      which every repair skipped since scan_en is constant in both
                                      modes. Fixed in 0111224 (repaired after the tree)
slack                       fail      setup -99.3 ps at SS (u_mem_chain/rsp_data[6] to
                                      u_slice0/mem_rsp_data[6], 428 endpoints); hold -67.6 ps SS,
                                      -78.4 ps TT, -87.7 ps FF (u_slice0/mem_req_* into
                                      u_mem_chain/u_stage0, 1,306 to 2,487 endpoints); output hold
                                      -13.2 ps at FF on host1_rsp_data[109] (1,094 of 1,710). The top
                                      was balanced and repaired on the slice's second-pass tree views
lvs                         fail      70 shorts; the five that it names join nets of the route's
                                      violations in the lock table's corner, two of them to VSS and VDD
macros                      fail      lef/ite_slice: the layout was made with the tree views' LEF,
                                      whose SLVT obstructions differ
routing                     fail      23 of 27 items: the route's violations (end-of-line keep-out 126
                                      on M2 and 72 on M4, and the rest); the router's own report put
                                      483 of its 484 markers in the corner
ir                          fail      VSS 3.66%, VDD 3.32% (at most 2.5%), worst at the way-0 tag
                                      SRAM (348.1, 4.9 um), fed from the bumps. On VSS the rest
                                      is within 12.1 mV (1.7%); on VDD 128 cells of the band's top
                                      row under slices 1 and 2 (y 88.8 um) exceed 2.5%, up to
                                      21.2 mV at slice 2's clock pin delay buffers
rtl                         fail      2 of 8,348 registers: u_shared_walker.state[0] differs and
                                      u_shared_walker.crypto_req_address[30] is unmatched (see below)
drc                         fail      7 of 10 items (its own run, 4,984 s on four jobs): M4.S.2 30,
                                      M4.S.1 22, M4.AUX.3 18, V4.S.1-2-3 7, M5.S.2 4, V3.S.2 2,
                                      V3.S.1 1, every marker within x 494 to 508 um and y 54 to
                                      73 um, the lock table's corner. The deck ran on 335 of the
                                      die's 1,672 windows
clocks                      fail      port skew 82.8 ps at SS (at most 58.8) at
                                      u_core_reset/reset_out_n, and clock slew 228 ps at TT (at most
                                      60) at u_lock_table/grant_qq[3], 28 pins: the register that the
                                      tree builder hung on a leaf 86 um away (fixed in 0111224)
==========================  ========  ================================================================

The rtl failure: in the shared walker's netlist the flop of the line's
level bit 2 drives the module's output crypto_req_address[30] directly
(the address is {0, level, 19 zeros, number}), and synthesis named the flop
after that port. The check then pairs no RTL register with it, and the
state register whose next state reads it differs. The bench and gate-level
simulation pass on the same netlist. The miss is left open: an RTL or
synthesis change would need another synthesis of the top.

Own measurements on the same layout (``make check-figures check-clock-tree
check-flat-timing check-scan CHECK_LOGS=build/scripts/checks_pass4``):

======================  ==========================================================
Measurement             Result
======================  ==========================================================
SLVT share              pass: top 0.8%, engine 0.5% (1,061 of 217,189 cells)
Utilization, aspect,    pass: 52.95%, 1.499:1, 10.15 um
channels
Clock tree, flat, SS    fail: insertion 801.3 ps at u_lock_table/grant_qq[3]
func                    (limit 595), skew 226.4 ps (574.9 to 801.3, limit 100);
                        each slice's own skew 66.9 ps (pass); clock slew 239.4 ps
                        at the same register (no clock slew limit in the SDC)
Clock tree, flat, TT    fail: insertion 622.0 ps, skew 196.2 ps (425.8 to 622.0)
func
Clock tree, flat, FF    insertion 522.8 ps (pass), skew 179.5 ps (343.3 to 522.8,
                        fail); measured again after the first sessions had read
                        the SDC while its scan port lines were being changed
Flat timing, SS         setup -162.0 ps (TNS -33.7 ns) and hold -24.4 ps in func;
                        hold -52.7 ps in shift
Flat timing, FF         hold -46.6 ps func (TNS -20.1 ns), -61.2 ps shift
Scan shift              pass: 20 of 20 chains (16 through the slices, 4 of the
                        top); a copy with a stage of chain 16 bypassed fails
======================  ==========================================================

9. Top, rtl check of the tenth pass's synthesis
===============================================

On the tenth pass's tree (variant ``s10``, ``4_cts.odb``) the rtl check
failed two registers of the shared walker and found no partner for a third.
The two registers differ for separate reasons, and each is fixed in the
top's synthesis. The check was run again on the ``1_synth.odb`` of variant
``k11`` (first fix) and ``k11b`` (both fixes). The lines below are from the
``s10`` run of 17:47 (``--out build/signoff_s10rtl``), the ``k11`` run of
17:59 (``--only rtl,equiv,size,structure --out build/signoff_k11``) and the
``k11b`` run of 18:38 (``--only rtl,equiv,size --out build/signoff_k11b``),
all on 2026-12-27. The ``k11b`` registers line is the item's text in its
``report.json``, since the log prints only failed items.

::

  s10   fail registers: 2 of 8350 registers' next states differ from the RTL: u_shared_walker.state[0], u_shared_walker.line_level[2]
        note: 1 registers of the RTL have no partner: u_shared_walker.target_level[2]
  k11   fail registers: 1 of 8347 registers' next states differ from the RTL: u_shared_walker.state[0]
  k11b  PASS  rtl          7 of 7 items passed, 384 s
        registers: 8203 of 8347 registers' next states proved equal to the RTL
        note: not a full proof: 144 of 30970 compare points rest on 20000 random cycles (u_mac_unit.accumulator[0], u_mac_unit.accumulator[10], u_mac_unit.accumulator[11] and 141 more)

``target_level`` has no reset and is only ever loaded with 5, 6 or 7, so its
bit 2 is always written 1, and Yosys's opt_dff replaced that flop by a
constant. A keep attribute on the flop does not stop it. Left without a
partner, the RTL's flop is free in the check, and ``line_level[2]``, which is
loaded from it, differed. From cf92287 the flow gives every bit of the
registers in ``SYNTH_KEEP_REGISTERS`` (``shared_walker*/target_level`` at the
top) an initial value of zero until mapping, and the flop stays. Without the
initial value, synthesis stops at the assertion that every bit of a kept
register still has its flop.

``state[0]`` did not follow from the unpaired flop, as the pending list had
it. It still differed on ``k11``, where every RTL register has a partner.
Yosys extracts the walker's ``state`` as a state machine. It finds the 47
codes of ``state_t`` (0 to 46), keeps their binary encoding and rebuilds the
next state from the transitions between them, so each of the 17 unused codes
of the six bits goes to ``S_CLEAR`` (0). The RTL's default branch takes them
to ``S_IDLE`` (1), and only bit 0 differs. On the walker alone, Yosys's
``sat`` proved that each of the 17 codes, with the reset released, is
followed by 0 with the extraction and by 1 without it. From 4d8d0f6 the flow
sets ``fsm_encoding`` to none on the registers in ``SYNTH_KEEP_STATE_CODES``
(``shared_walker*/state`` at the top) ahead of the first fsm pass, and the
walker keeps the RTL's next-state logic. A name that matches nothing stops
synthesis, which was shown with ``shared_walker*/states``.

On ``k11b`` 144 of the 30,970 compare points were not decided by the proof
and rest on 64 random runs of 20,000 cycles, which found no difference: 71
in the MAC unit (63 accumulator bits and 8 of its word), 60 in the memory
chain's stages and 13 in the crypto arbiter's stages
(``build/signoff_k11b/rtl/points.txt``). In the same run equiv (6 of 6) and
size passed. Structure was not run on ``k11b``. On ``k11`` it failed the
same three items as on ``s10``'s ``1_synth.odb`` (scan ports 16 to 19 and
the slices' supply pins, which are connected only after synthesis).

The three synthesis runs compare as follows (``flow/count_cells`` on each
``synth_stat.json``). The walker's cells leave out its counter adder (160
cells in each run), and its area takes it in. The walker's gates before
mapping (generic gates and 23 clock gates, without flops) were counted in
scratch syntheses that stopped for a ``stat`` ahead of the last ``abc`` and
otherwise gave the ``s10``, ``k11`` and ``k11b`` netlists byte for byte.

============================  ================  ================  ================
Figure                        s10               k11               k11b
============================  ================  ================  ================
Registers that differ         2                 1                 0
RTL registers, no partner     1                 0                 0
Cells of the top              54,339            55,037            54,216
Flops                         8,220             8,221             8,221
Shared walker cells           10,184            10,882            10,097
Shared walker area            1,233.1 um2       1,362.6 um2       1,231.9 um2
Walker gates before mapping   14,296            14,299            14,173
============================  ================  ================  ================

The kept flop added one flop, an AND, an OR and an inverter to the walker's
gates before mapping, and ABC's timing-driven mapping then covered the
walker with 698 more cells. Counted by fan-in cone in the mapped netlists,
the growth lies in the counter selects that load ``sum_value``,
``old_counter`` and ``evict_old`` (178 to 241 cells more each) and in
``write_line`` (162 more). The kept flop reaches only ``line_level[2]``,
through three cells, so the growth is a different cover of logic that does
not read it. The cones overlap, so these figures do not add up to 698.
``k11b`` is back below ``s10``, with 123 fewer cells at the top and 87 fewer
in the walker, whose counter select cones are 271 to 329 cells smaller than
``s10``'s.

The two register counts of the check come from different stages (``s10``
after its tree, ``k11`` and ``k11b`` from synthesis), and their difference
was not traced. The slice sets neither variable. Its synthesis in a scratch
variant with the flow of 4d8d0f6 gave the signed-off slice's netlist byte
for byte, as it did before and after cf92287. The routed top has not been
checked with either change.

10. Top, eleventh pass as routed (partial)
==========================================

On the eleventh pass's final database (variant ``s11``, flow of c1ab245 with
the route cap of fe858ea and the supply via fix of af16cad; 6 route markers
left, Routing of both levels, section 16) the sign-off command ran the
checks that fit before the session's work had to land:
``signoff run signoff/ite.toml -D variant=s11 -j 9 --out build/signoff_s11q
--only lock,placement,grid,antenna,parasitics,corners,slack,electrical,lvs``,
13 min 33 s, verdict SIGNOFF PARTIAL (5 passed; open: lvs, slack,
electrical). No other check ran on it, so routing, drc, clocks, ir, power,
rtl and the rest are not known for this pass, and it was not recorded.

==========  ======  ===============================================================
Check       Result  Figures
==========  ======  ===============================================================
placement   pass    4 of 4 items
grid        pass    7 of 7 items (the repair's late cells are tied at the final
                    stage)
parasitics  pass    3 of 3 items
corners     pass    11 of 11 items
slack       fail    setup -141.7 ps at SS, u_slice0/lock_req_node[0] to the ENA pin
                    of a lock table clock gate (843 of 20,403 endpoints); hold -58.8
                    ps at FF, memory chain scan inputs (845 endpoints), -21.4 ps at
                    SS on u_slice0/mem_req_data[69] (5); output hold -13.3 ps at FF
                    on host0_rsp_data[53] (959 of 1,711)
electrical  fail    slew: 504 pins over at SS, worst u_shared_walker/_08899_/Y
                    0.491 ns (0.32 allowed); 139 at TT and 160 at FF, worst in
                    u_lock_table/lock_table_handles (0.46 and 0.48 ns)
lvs         fail    2 shorts, the route's two signal shorts (net25943 to
                    u_mem_chain/g_stage[2].u_stage/net22577, u_lock_table/_02528_
                    to u_lock_table/net28463)
antenna     n/a     the kit has no antenna rules
==========  ======  ===============================================================

The worst setup path ends at a clock gate's enable, which the flow's
repairs after the tree and the global route read as met (+0.55 ps on the
global route's parasitics); the routed extraction and the slices' final
views move it by 142 ps. Neither the setup, the hold nor the slew misses
were analysed further in this session. The eleventh pass is not the pass
to repair: the next one (``s13``) changes the lock table's clock gates.


11. Top, static IR on the eleventh pass and a rebuilt grid
==========================================================

The ir check ran alone on the eleventh pass's final database
(``signoff run signoff/ite.toml -D variant=s11 -j 1 --out
build/signoff_s11_ir --only ir``, 43 min) and failed both rails:

::

  fail drop/VDD: 6.2857 % (at most 2.5), 44 mV at clock_tree_block_delay_u_slice1_029101 (282.744, 88.83)
  fail drop/VSS: 3.0373 % (at most 2.5), 21.3 mV at u_node_cache/g_way[1].u_tag/u_macro (402.703, 4.896)

All 490 instances over 2.5% of VDD stood in the band's top row (y 88.83 um)
under slices 1 and 2, the drop rising towards the middle of each slice's
span. That row's VDD rail lies on the lower edge of the slices' keep-out, and
the band's M5 straps stopped at y 88.313 um, 0.5 um short of it, because the
grid generator cuts the core straps at the keep-out. The rail was therefore
fed along M1 and M2 from the gaps between the slices, up to 88 um away. The
grid of the fourth pass had the same cut, with lighter cells in that row.
The VSS miss is the way-1 tag SRAM, which one band M6 pair and one M7 pair
crossed.

The slice grid now takes the keep-out less one row at the bottom, so the
straps end at y 88.853 um with a via stack on the rail (ef4d767), and the
tag SRAMs get two M6 pairs of their own and M7 pairs at a 5.4 um pitch
(5652ae8). To measure the change before a pass is built on it, the
eleventh pass's supply wires were removed and the committed grid was
generated again on its final database (variant ``s11g``, a trial only: its
new straps were not checked against the signal wires). The same check on
it (44 min, ``--out build/signoff_s11g_ir``) passed both rails and failed
only on the pending row that now has nothing under it.

The following table compares the two runs.

=========  =====================  =====================
Rail       Eleventh pass          Grid of 5652ae8
=========  =====================  =====================
VDD        6.29% (44.0 mV)        1.81% (12.7 mV)
VSS        3.04% (21.3 mV)        2.29% (16.0 mV)
Worst at   band top row, tag SRAM way-1 tag SRAM
=========  =====================  =====================

The pending row stays until a pass is placed and routed on this grid, and
the planted one-bump fault has not yet been run against a passing ir.

12. Top, timing ECO trial on the eleventh pass
==============================================

The top's final stage now ends with the timing ECO too (``flow/eco.mk``,
``flow/eco_repair.tcl``), with its own settings: it may buffer, size and
reroute, and it repairs slew, setup and hold with 10 ps margins. It ran on
the eleventh pass's final database on one thread beside the thirteenth
pass's detailed route, with the parasitics of the partial sign-off run
(section 10). Its timing before the repair matched sign-off:

::

  ECO before slow  setup WNS   -141.99 TNS   -46744.05   hold WNS    -21.37 TNS      -49.98
  ECO before fast  setup WNS    222.07 TNS        0.00   hold WNS    -58.77 TNS   -17384.90
  ECO before slew 519  capacitance 0 violations

The first run estimated the changed nets from an incremental global route,
which stopped in the setup repair's 250th move:

::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (303, 131) usage=65535 limit=3300

Until then the setup repair swung between -64 ps and -326 ps as its moves
in the lock table were timed on new routes. The top's ECO now estimates
changed nets from placement (ECO_ESTIMATE) and routes them globally once
after the repair. The second run then repaired 323 slew violations (50
buffers, 133 resized), closed setup on 756 endpoints in 2 min (6 buffers,
65 resized, 48 of them to a faster threshold voltage, 13 buffers removed)
and hold on 1,647 endpoints (2,416 BUFx2 added), and legalized 2,661 cells
with at most 19.1 um of movement. The global route of its 5,205 touched
nets ended in congestion (GRT-0116) after 30 minutes, where the kept wires
fill the lock table's region, and now keeps its guides despite the overflow
(217 edges over, 2 min 24 s on one thread). The router kept the wires of
206 clock rule nets through copies and started its first pass. At 10% of
that pass, 17 minutes in, the ECO's router held 17.9 GB beside the
thirteenth pass's route and was stopped to protect it, so the route, the
extraction after it and the sign-off of the result were not run.

The hold repair's 2,416 buffers pay for the capture clock's skew in the
memory chain: on the worst path the capture leaf's wire adds about 90 ps at
FF after a long clock net (``wire29075`` to ``clkbuf_leaf_24``), and the
launch register's leaf sits 180 ps earlier. That skew was not analysed
further in this session.

13. Top, thirteenth pass as routed (partial run)
================================================

The thirteenth pass (s11's placement, flow of 2fe29e5: one BUFx8 for each
lock table clock gate; routed in Routing of both levels, section 18) went
through the checks that need no long runs:
``signoff run signoff/ite.toml -D variant=s13 --only
lock,placement,grid,parasitics,corners,slack,electrical,lvs,routing -j3
--out build/signoff_s13q`` (32.5 min, PARTIAL). Not run on it: drc,
antenna, clocks, ir, power, rtl, macros, scan and the rest.

==========  ======  =====================================================================
Check       Result  Figure
==========  ======  =====================================================================
lock        pass
placement   pass    die 160,351.8 um2 (750.816 x 213.570 um)
grid        pass
parasitics  pass    0 of 76,901 nets without parasitics
corners     pass
routing     fail    1 M2 short, u_mem_chain/g_stage[2] net22577 and net23031 at (494.7, 79.3)
lvs         fail    the same short; 0 opens of 77,072 nets
slack       fail    setup -136.5 ps SS (909 endpoints); hold -25.3 ps SS, -31.5 TT, -54.9 FF
                    (1,040); output hold -3.7 ps FF (320 endpoints)
electrical  fail    slew: 510 pins SS, 155 TT, 157 FF; capacitance passes
==========  ======  =====================================================================

The worst setup path starts at the memory chain stage 1's ``out_valid``,
runs through stage 2's merge logic and back to stage 1's enable fanout
(``place22625`` and ``place22623``, fanout 40 and 37) and ends at
``out_data[59]`` (data path 1.24 ns). The worst hold path at FF is a scan
input of the memory chain's first stage (``u_stage0/entry_data[594]``):
its capture clock passes two long clock nets, into ``clkbuf_leaf_3`` (107
ps at FF, wire included) and into ``clkbuf_leaf_24`` (99 ps), which the
launch register's leaf does not.

14. Top, estimate against extraction
====================================

The flow's repair after global route met the same paths: on the
thirteenth pass's global route database (``5_1_grt.odb``) the flow's own
estimate gave setup +0.56 ps at SS, hold -9.7 ps at FF and 83 slew pins,
against -136.5 ps, -54.9 ps and 510 pins at sign-off. On the worst setup
path the data path's stages after long nets took 10 to 55 ps more in the
extraction (``place22623``, fanout 37: 113 ps estimated, 168 ps extracted).

``flow/rc_fit.py`` measured each layer's wire on the routed top: the
thirteenth pass's DEF (length per layer and net) against sign-off's SPEF
(the sum of a net's resistors and its total capacitance), the median over
default-rule nets of at least 60 um with at least 85% of their wire on one
layer (8,601 nets):

=====  ===============  ===============  ===============  ===============
Layer  R platform       R measured       C platform       C measured
       (ohm/um)         (ohm/um)         (fF/um)          (fF/um)
=====  ===============  ===============  ===============  ===============
M2     46.2             31.6 (427 nets)  0.185            0.167
M3     36.3             33.2 (69)        0.154            0.122
M4     20.3             23.0 (828)       0.189            0.226
M5     19.3             21.7 (67)        0.172            0.188
M6     11.9             13.8 (1,071)     0.176            0.249
M7     12.5             14.6 (as M6)     0.147            0.208 (as M6)
=====  ===============  ===============  ===============  ===============

With that model (``flow/ite/rc.tcl``, generated) the same global route
database read setup -78.6 ps at SS, hold -26.4 ps at FF and 292 slew pins
(``lead_corr_s13`` in s13's logs; the platform's model in the same script
gave the figures above). The model closes about half of the gap; the rest
(58 ps of setup and 28 ps of hold on the worst paths) comes from wires that
the detailed router lays longer than their global routes, and the top's
repairs keep margins of that size (50 ps setup, 20 ps hold). Every top
stage that estimates parasitics reads the model from d6b361b; the slice's
flow is unchanged. The first pass on it is the fourteenth (s14).

15. Top, timing ECO on the thirteenth pass
==========================================

The ECO stage (``flow/eco_repair.tcl``, settings of ``flow/eco.mk``) ran on
the thirteenth pass's final database with the parasitics of section 13.

First run (flow of f730847, twelve threads). Before the repair it read
setup -136.48 ps at SS, hold -54.89 ps at FF and 521 slew pins, as sign-off
did. The repair ended at setup +0.46 ps and hold +0.20 ps (SS) and +0.03 ps
(FF) in its own estimate, with 140 slew pins left: 1,780 cells added (1,726
BUFx2 hold buffers, 45 BUFx16f), 177 resized, 3,833 nets touched. The
global route of those nets took 65 s with 120 edges over. The detailed
router stopped twice on a pin without access (DRT-1231: a scan enable pin
of ``g_stage[3]`` beside new cells, then a scan input of ``u_stage0``); the
stage took those nets' wires off and routed again. Its third route's first
pass ended at 39,348 markers and its second at 9,854, and the third pass
stood at 9,342 when the run was stopped (23 min a pass, 29.8 GB peak).

Second run, for diagnosis (ECO of de9f131, eight
threads, two passes): the repair gave the same result (setup +0.10 ps, hold
+0.20 and +0.03 ps; 1,717 cells added). This run also rerouted every net
with a wire on M1 or M2, or a via to them, over a new, moved or resized
cell: 3,145 nets more (6,850 touched, 5,133 wires taken off, 2 clock rule
nets there kept). Its first pass ended at 64,832 markers and its second at
4,007 (3,586 of them naming a rerouted net): end-of-line keep-outs and
spacing on M2 to M5, cut spacing on V3 and V5, and shorts on M2 to M5,
spread over the band at y 40 to 100 um. The extraction after it read hold
-23.2 ps at FF and 441 slew pins on those unfinished routes.

A third run with 24 route passes follows (section 16).

16. Top, timing ECO on the thirteenth pass with 24 route passes
===============================================================

Third run (ECO of de9f131, eight threads, ECO_ROUTE_PASSES 24, six retries
allowed), from 16:42: the repair and the near nets as in the second run
(1,717 cells added, 6,850 nets touched). The route's first two passes ended
at 64,832 and 4,007 markers, as in the second run. In its third pass the
router stopped on a pin without access:

::

  [ERROR DRT-1231] Pin u_shared_walker/sum_value\[16\]$_DFFE_PP_/SI does not have access point

The stage took that net's wires off and started the route again, and the
router then routed every guided net afresh: its first pass ended at 68,141
markers. The run was stopped at 19:12 in that route's second pass (50,464
markers at 30%, 28.4 GB peak), so no database, extraction or sign-off of the
ECO exists.

What this shows: the pin access that the router computes at the start
reports no pin without access (``#stdCellPinNoAp = 0``), yet a later pass
finds one, each time on a pin of an untouched register beside the ECO's
cells; and a retry throws away the passes already made. Not done: keeping
the routed wires across a retry (the guides of the nets already routed
cleared before it), and a placement of the hold buffers that keeps a free
site beside every existing scan and enable pin rather than one beside each
new cell.
