=============================
Ventoux-ITE Design Review
=============================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below was worked through as a concrete case. The tables give the failing
case, its severity, the fix, the test or run that covers it, and the result of
its latest run. Bench results are from the eleven runs of the top-level bench
on the RTL and bench of commit 4c10514. Unit tests and proofs name their own runs in the
records under ``runs/``.

1. Findings of the first review
===============================

The first review found ten faults, all fixed in the plan.

====  ===================================================  ========  ===================================================  ================================  ===========================
ID    Failing case                                         Severity  Fix                                                  Test or run                       Result
====  ===================================================  ========  ===================================================  ================================  ===========================
R1    Two children of one host under one L5 node are       high      One completion for each child with a nonzero count,  lock_table unit test, top unit    pass (unit tests); bench
      merged, and one completion answers both write-backs            carrying the child, its counter and the count        test, bench ``review`` (R1),      passes but cannot reach
                                                                                                                          protocol model                    the case (note below)
R2    Three pending L5 nodes in one 2-way node-cache set   high      Only the walk in progress is pinned, a node with a   bench ``review`` (R2), top unit   pass; pending count per
      deadlock the retirement                                        pending entry may be evicted                         test, pipeline model              set not visible at ports
R3    A dirty node re-fetched while its write-back is in   high      Write-back buffer, a fetch waits for the write       bench ``review`` (R3 at L0 and    pass
      flight reads the old copy under a new counter                  response of its address                              L4), slice unit test
R4    A merge and a retire meet in one cycle and the       high      The walker closes the entry, a closed entry takes    pipeline model, equivalence       pass
      increment is lost or counted twice                             no merge                                             proof, lock_table unit test,
                                                                                                                          bench ``review`` (R4)
R5    A 64-bit key written through the 32-bit port tears   medium    Shadow register committed whole by the upper half,   bench ``review`` (R5), mac_unit   pass
                                                                     MAC samples the key per line                         unit test
R6    A write-heavy stream needs a walk for a write-back   medium    Inclusive slice cache with child counts              bench ``review`` (R6), slice      pass
      while every walk slot waits                                                                                         unit test
R7    Four conflict-free lock requests take five cycles    high      Slices hold requests in their output registers, the  grant-bound proof, lock_table     pass; the bound is asserted
                                                                     table reads them directly, only the grant is         unit test, assertion during       in the RTL, the bench makes
                                                                     registered                                           bench ``review`` (R7)             the traffic
R8    The south band runs out of horizontal tracks         high      90 um band, buses above the macros, crypto chained   global route of the first         fail at the platform's
                                                                     from both sides, one response broadcast, a sparser   placed top (runs/routing.rst),    margins (13,062 in a
                                                                     grid in the band than in a slice                     detailed route of the top's       trial); 0 with M4 and M6
                                                                                                                          second to fourth passes           given every track; detailed
                                                                                                                                                            route 19,515 violations
                                                                                                                                                            after four passes, and 930
                                                                                                                                                            after ten with the sparse
                                                                                                                                                            grid, in the lock table's
                                                                                                                                                            corner; with the lock table
                                                                                                                                                            padded, the fourth pass's
                                                                                                                                                            route stands in the same
                                                                                                                                                            corner (runs/routing.rst,
                                                                                                                                                            section 7); the fifth
                                                                                                                                                            pass's lock table, spread
                                                                                                                                                            at placement, left 1,353
                                                                                                                                                            after six passes where it
                                                                                                                                                            moved (section 9); open
R9    IR with one source point per bump exceeds the top's  medium    Pads of 16 um with feed points on the M9 straps,     static IR of the first routed     not run yet
      share                                                          3% split as 0.5% and 2.5%                            top
R10   The top's units exceed its 17,000-cell estimate      medium    32-bit digit in the top's MAC, one response          synthesis cell count of the       open: 43,766 logic cells;
                                                                     register, port and hold buffers counted apart        frozen RTL (bb36d06)              corrected size in the
                                                                                                                                                            specification, section 10
====  ===================================================  ========  ===================================================  ================================  ===========================

A slice sends one lock request at a time and waits for its completion before
the next, so two write-backs of one host never merge into one entry from the
ports. The merged case is covered by the unit tests of the lock table and of
the top, which drive the table directly.

2. Findings of the second review
================================

The second review worked six further cases through the plan. Each held for
the plan and was fixed as below.

====  ===================================================  ========  ===================================================  ================================  ===========================
ID    Failing case                                         Severity  Fix                                                  Test or run                       Result
====  ===================================================  ========  ===================================================  ================================  ===========================
C1    Nothing creates the first valid tree, so every       high      A zero parent counter means never written: the node  bench ``basic`` (C1 unwritten     pass
      access after power-up is a tree fault                          is all zeros with no read or check, a zero data      lines), bench ``resets``
                                                                     counter reports UNWRITTEN, keys are reloaded after
                                                                     a core reset
C2    Two walks fetch one node and the older copy          high      One walk at a time in each slice and in the top      slice unit test, bench            pass; two walks cannot
      replaces a newer one                                                                                                ``stress``                        start, so the case is not
                                                                                                                                                            reachable
C3    A slice that cannot take a response blocks the       high      Room for every response and pad is reserved before   bench ``basic`` (C3: host 0       pass
      shared memory and pad return paths                             the request, responses are always accepted           holds ``rsp_ready`` low while
                                                                                                                          hosts 1 to 3 finish)
C4    A granted lock request stays visible for two more    high      The table ignores the slice for two cycles after     lock_table unit test,             pass
      cycles and is counted again                                    the grant, the slice replaces its request then       equivalence proof, contention
                                                                                                                          model (seeded fault caught)
C5    A tree path needs five ways of a 4-way set           high      Sets divided by level in the slice cache and the     bench ``basic`` (C5: line 0 and   pass
                                                                     node cache                                           paths with repeating digits)
C6    Closing an entry takes a loop cycle, so the fourth   high      Close and free through separate ports in parallel    grant-bound proof, lock_table     pass
      request misses the four-cycle bound                            with the slice pick                                  unit test (four at once)
====  ===================================================  ========  ===================================================  ================================  ===========================

3. Faults found while specifying
================================

Writing the models and the RTL found the following faults in the plan's text.
Each is settled in the interface or the design specification.

====  ===================================================  ========  ===================================================  ================================  ===========================
ID    Failing case                                         Severity  Fix                                                  Test or run                       Result
====  ===================================================  ========  ===================================================  ================================  ===========================
S1    A round-robin pointer that moves only on a grant     high      The pointer moves past the picked slice even when    grant-bound proof, contention     pass; the seeded fault
      lets a waiting READ hold back every other slice,               its request waits                                    model                             fails the model
      so a conflict-free request misses the bound
S2    "Conflict-free" as first worded covered every        medium    Defined against the table state in every cycle from  grant-bound proof                 pass
      request, and the bound could not be met                        the reference point
S3    L7 nodes sharing the L6 sets let a walk pin both     high      The shared walker writes a victim's uncached         bench ``evictions``, top unit     pass
      ways of a set and stop an L5 write-back                        ancestors back from its line register and never      test
                                                                     installs them
S4    A failed check above L4 had no completion that the   medium    A zero counter with a nonzero count marks the fault  bench ``evictions`` (tampered     pass
      slice could tell from a genuine zero counter                                                                        L5 and L7 nodes)
====  ===================================================  ========  ===================================================  ================================  ===========================

4. Findings of the clock and floorplan review
=============================================

The sixth pass changed the top's clock structure (SLVT tree, a buffer at the
clock pin), its power grid (M6 pairs placed from the floorplan, M5 straps
over the tag SRAMs) and the lock table's mapping. A reader with only the
requirements and sections 6, 7 and 9 of the design specification worked the
changed plan through. The flow figures below are the flow's own estimates at
SS after the sixth pass's tree (flow of d8abcc5), with clock wires at the
resistance of M5.

====  ===================================================  ========  ===================================================  ================================  ===========================
ID    Failing case                                         Severity  Fix                                                  Test or run                       Result
====  ===================================================  ========  ===================================================  ================================  ===========================
K1    The band's registers spread from 474 ps (median)     high      After the tree, each register more than 35 ps from   flat clock tree check at SS, TT   open: the sixth pass was
      to 563 ps, so skew across the hierarchy reaches                the median moves to a nearby leaf of the same gate's  and FF (scripts/check_clock_     built before the fix; its
      129.5 ps against 100 ps                                        tree whose registers arrive nearer it                tree.tcl), which holds skew       band spans 382 to 563 ps
                                                                     (flow/ite/clock.tcl); the flat check holds skew      against 100 ps                    (1% to 99%: 430 to 515 ps)
                                                                     across the hierarchy against 100 ps
K2    The slice's insertion is read from a view without    medium    The view's figure is checked by the flat clock tree  flat clock tree check             open: not yet run on the
      a driving cell, while a BUFx8 drives its pin                   check on the routed top, which reads the slice's                                       sixth pass
                                                                     own parasitics behind the real driver
K3    The slices' LVT delay buffers and the SLVT trunk     medium    The delay buffers at the slice pins and the root are flat clock tree check at FF,     open: the sixth pass still
      balanced at SS drift apart at TT and FF                        SLVT, as the trunk (flow/ite/clock.tcl)              flat timing at FF                 has LVT delay buffers
K4    5% OCV on 440 to 530 ps of unshared clock path       medium    None in the plan: sign-off and the flat timing       ``signoff run`` slack,            open
      costs 44 to 49 ps between a slice and the band                 script apply the derate, and the flow repairs        flat timing script
                                                                     against it at each corner
K5    A clock gate's branch buffer drives up to 19         medium    The slew is measured at every clock pin at each      ``signoff run`` clocks, flat      open: not yet run on the
      registers with no leaf buffer, against the plan's              corner by sign-off and by the clock tree script      clock tree check                  sixth pass
      own slew reason for 12-sink leaves
K6    The top's IR figures of the fourth pass (3.0%,       medium    M6 pairs below the keep-out and across the tag       ``signoff run`` ir                open: not yet run on the
      3.66%) fail the 2.5% share, and no figure for the              SRAMs, M5 at 2.16 um over the tag SRAMs                                                sixth pass
      changed grid is given
K7    The band's track budget counts gross tracks and      medium    The global route of each pass gives the overflow     global route of the sixth pass    see runs/routing.rst
      misses the M2 and M3 held back over the lock                   over the lock table's area                           (runs/routing.rst)
      table, where the buses also cross
K8    The SRAMs' tap window (30 to 90 ps early) exceeds    low       None yet                                             flat clock tree check             open
      the plan's own bound of one skew budget early
K9    The stated 25 to 30 ps a stage does not give the     low       Stage delays stated from the table: 30 to 32 ps on   none (text)                       fixed in the text
      table's trunk arrivals                                         the outer trunks, 35 to 39 ps on the inner ones
K10   A trunk along the south edge cannot keep 60 um       low       The trunk's route stated                             none (text)                       fixed in the text
      steps past a pair of data SRAMs
K11   The slice outline in section 7.1 is stale            low       Updated to the frozen outline                        none (text)                       fixed in the text
====  ===================================================  ========  ===================================================  ================================  ===========================

The reader also asked which sinks the skew limits cover (the check holds the
registers, and the SRAMs are useful skew as section 6.3 states), how the
SLVT share is counted (all cells of a level, clock and hold buffers
included), and whether the flat insertion check applies the late derate (it
reads arrivals without derate, as the specification's limit is stated).
