=============================
Ventoux-ITE Design Review
=============================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below was worked through as a concrete case. The table gives the failing case,
its severity, the fix, and the test or run that covers it. The last column
gives the result of the latest run of that test, and says so where it has not
run yet.

1. Findings of the first review
===============================

The first review found ten faults, all fixed in the plan.

====  ===================================================  ========  ===================================================  ==============================  ================
ID    Failing case                                         Severity  Fix                                                  Test or run                     Result
====  ===================================================  ========  ===================================================  ==============================  ================
R1    Two children of one host under one L5 node are       high      One completion for each child with a nonzero count,  bench ``review`` (R1),          not run yet
      merged, and one completion answers both write-backs            carrying the child, its counter and the count        lock_table unit test
R2    Three pending L5 nodes in one 2-way node-cache set   high      Only the walk in progress is pinned, a node with a   bench ``review`` (R2),          not run yet
      deadlock the retirement                                        pending entry may be evicted                         lock pipeline model
R3    A dirty node re-fetched while its write-back is in   high      Write-back buffer, a fetch waits for the write       bench ``review`` (R3 at L0      not run yet
      flight reads the old copy under a new counter                  response of its address                              and L4)
R4    A merge and a retire meet in one cycle and the       high      The walker closes the entry, a closed entry takes    lock pipeline model, bench      not run yet
      increment is lost or counted twice                             no merge                                             ``review`` (R4), proof
R5    A 64-bit key written through the 32-bit port tears   medium    Shadow register committed whole by the upper half,   bench ``review`` (R5)           not run yet
                                                                     MAC samples the key per line
R6    A write-heavy stream needs a walk for a write-back   medium    Inclusive slice cache with child counts              bench ``review`` (R6), slice    not run yet
      while every walk slot waits                                                                                         unit test
R7    Four conflict-free lock requests take five cycles    high      Slices hold requests in their output registers, the  lock_table assertion and        not run yet
                                                                     table reads them directly, only the grant is         proof, bench ``review`` (R7)
                                                                     registered
R8    The south band runs out of horizontal tracks         high      90 um band, buses above the macros, crypto chained   global route of the first       not run yet
                                                                     from both sides, one response broadcast              placed top
R9    IR with one source point per bump exceeds the top's  medium    Pads of 16 um with feed points on the M9 straps,     static IR of the first routed   not run yet
      share                                                          3% split as 0.5% and 2.5%                            top
R10   The top's units exceed its 17,000-cell estimate      medium    32-bit digit in the top's MAC, one response          first synthesis cell count      not run yet
                                                                     register, port and hold buffers counted apart
====  ===================================================  ========  ===================================================  ==============================  ================

2. Findings of the second review
================================

The second review worked six further cases through the plan.

====  ===================================================  ========  ===================================================  ==============================  ================
ID    Failing case                                         Severity  Fix                                                  Test or run                     Result
====  ===================================================  ========  ===================================================  ==============================  ================
C1    Nothing creates the first valid tree, so every       high      A zero parent counter means never written: the node  bench ``basic`` (first access   not run yet
      access after power-up is a tree fault                          is all zeros with no read or check, and a zero       after reset), bench
                                                                     data counter reports UNWRITTEN                       ``reset``
C2    Two walks fetch one node and the older copy          high      One walk at a time in each slice and in the top      slice unit test, bench          not run yet
      replaces a newer one                                                                                                ``review`` (R3)
C3    A slice that cannot take a response blocks the       high      Room for every response and pad is reserved before   bench ``stall`` (one host holds not run yet
      shared memory and pad return paths                             the request, responses are always accepted           ``rsp_ready`` low)
C4    A granted lock request stays visible for two more    high      The table ignores the slice for two cycles after     lock_table unit test, proof,    not run yet
      cycles and is counted again                                    the grant, the slice replaces its request then       lock pipeline model
C5    A tree path needs five ways of a 4-way set           high      Sets divided by level in the slice cache and the     bench ``basic`` (line 0 and     not run yet
                                                                     node cache                                           other repeating paths)
C6    Closing an entry takes a loop cycle, so the fourth   high      Close and free through separate ports in parallel    lock_table assertion and        not run yet
      request misses the four-cycle bound                            with the slice pick                                  proof
====  ===================================================  ========  ===================================================  ==============================  ================
