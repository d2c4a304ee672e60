=============================
Ventoux-ITE Design Review
=============================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below was worked through as a concrete case. The tables give the failing
case, its severity, the fix, the test or run that covers it, and the result of
its latest run. Bench results are from the eleven runs of the top-level bench
on the RTL and bench of commit 4c10514. Unit tests and proofs name their own
runs in the run records.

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
R8    The south band runs out of horizontal tracks         high      90 um band, buses above the macros, crypto chained   global route of the first placed  fail at the platform's
                                                                     from both sides, one response broadcast, a sparser   top (Routing of both levels,      margins (13,062 in a
                                                                     grid in the band than in a slice                     section 2), detailed route of     trial); 0 with M4 and M6
                                                                                                                          the top's second to fourth        given every track; detailed
                                                                                                                          passes                            route 19,515 violations
                                                                                                                                                            after four passes, and 930
                                                                                                                                                            after ten with the sparse
                                                                                                                                                            grid, in the lock table's
                                                                                                                                                            corner; with the lock table
                                                                                                                                                            padded, the fourth pass's
                                                                                                                                                            route stands in the same
                                                                                                                                                            corner (Routing of both
                                                                                                                                                            levels, section 7); the
                                                                                                                                                            fifth pass's lock table,
                                                                                                                                                            spread at placement, left
                                                                                                                                                            1,353 after six passes
                                                                                                                                                            where it moved (section 9);
                                                                                                                                                            the fifteenth pass (lock
                                                                                                                                                            table in gates of at most
                                                                                                                                                            three inputs, held in a
                                                                                                                                                            region) routed to 743 after
                                                                                                                                                            six passes and 2 M2 shorts
                                                                                                                                                            after 24 (section 23); open
R9    IR with one source point per bump exceeds the top's  medium    Pads of 16 um with feed points on the M9 straps, 3%  static IR of the first routed     the fourth pass at
      share                                                          split as 0.5% and 2.5%                               top                               sign-off, VSS 3.66% and
                                                                                                                                                            VDD 3.32% against 2.5%,
                                                                                                                                                            worst at the two tag SRAMs
                                                                                                                                                            (Sign-off runs, section 8);
                                                                                                                                                            with the changed grid (K6,
                                                                                                                                                            5652ae8) sign-off's ir
                                                                                                                                                            passes at 2.30% on the
                                                                                                                                                            routed fifteenth pass
                                                                                                                                                            (Sign-off runs, section 19)

R10   The top's units exceed its 17,000-cell estimate      medium    32-bit digit in the top's MAC, one response          synthesis cell count of the       open: 43,766 logic cells by
                                                                     register, port and hold buffers counted apart        frozen RTL (bb36d06)              the flow's count, 43,756 by
                                                                                                                                                            the fourth pass's sign-off
                                                                                                                                                            (library cells alone);
                                                                                                                                                            corrected size in the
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
K1    The band's registers spread from 474 ps (median) to  high      After the tree, each register more than 35 ps from   flat clock tree check at SS, TT   open: the eighth pass's
      563 ps, so skew across the hierarchy reaches 129.5             the median moves to a nearby leaf of the same        and FF                            band spans 381 to 470 ps by
      ps against 100 ps                                              gate's tree whose registers arrive nearer it         (scripts/check_clock_tree.tcl)    the flow's estimate (Clock
                                                                     (flow/ite/clock.tcl); the flat check holds skew                                        tree runs, section 8), not
                                                                     across the hierarchy against 100 ps                                                    yet measured flat
K2    The slice's insertion is read from a view without    medium    The view's figure is checked by the flat clock tree  flat clock tree check             open: not yet run on the
      a driving cell, while a BUFx8 drives its pin                   check on the routed top, which reads the slice's                                       sixth pass
                                                                     own parasitics behind the real driver
K3    The slices' LVT delay buffers and the SLVT trunk     medium    The delay buffers at the slice pins and the root     flat clock tree check at FF,      open: the sixth pass still
      balanced at SS drift apart at TT and FF                        are SLVT, as the trunk (flow/ite/clock.tcl)          flat timing at FF                 has LVT delay buffers
K4    5% OCV on 440 to 530 ps of unshared clock path       medium    None in the plan: sign-off and the flat timing       ``signoff run`` slack,            open
      costs 44 to 49 ps between a slice and the band                 script apply the derate, and the flow repairs        flat timing script
                                                                     against it at each corner
K5    A clock gate's branch buffer drives up to 19         medium    The slew is measured at every clock pin at each      ``signoff run`` clocks, flat      open: not yet run on the
      registers with no leaf buffer, against the plan's              corner by sign-off and by the clock tree script      clock tree check                  sixth pass
      own slew reason for 12-sink leaves
K6    The top's IR figures of the fourth pass (3.0%,       medium    M6 pairs below the keep-out and across the tag       ``signoff run`` ir                open: not yet run on the
      3.66%) fail the 2.5% share, and no figure for the              SRAMs, M5 at 2.16 um over the tag SRAMs                                                sixth pass
      changed grid is given
K7    The band's track budget counts gross tracks and      medium    The global route of each pass gives the overflow     global route of the sixth and     sixth pass: overflow 70,
      misses the M2 and M3 held back over the lock table,            over the lock table's area                           eighth passes (Routing of both    with the lock table under
      where the buses also cross                                                                                          levels, section 10)               the band's buses; eighth
                                                                                                                                                            pass, without the placement
                                                                                                                                                            blockage: 0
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

5. Findings of the re-key review
================================

The specification of the re-key revision (the whole interface specification
and sections 5 and 6.2 of the design specification) was read by a reader
with only the requirements and the specification. The reader found
five faults and thirteen smaller gaps, worked each fault as a concrete case,
and read no RTL or testbench. Each fault is fixed in the text as below. The
unit test and bench results are from runs on the revision built from commit
acd6c49, and the proofs name their own runs.

====  ===================================================  ========  ===================================================  ================================  ===========================
ID    Failing case                                         Severity  Fix                                                  Test or run                       Result
====  ===================================================  ========  ===================================================  ================================  ===========================
F1    A refused INCREMENT was said to allocate an entry    medium    The exact rule: the request is taken at the first    lock_table unit test (overtaken   pass; least close to free 4
      of its own after the close. Another slice can                  pick at which the table would take it. The walker    twice, overtaken and merged),     cycles (READ) and 29
      allocate the node's next entry first, a re-keying              frees an entry no earlier than the fourth cycle      against the reference table in    (INCREMENT) over seeds 1
      request is then refused again and a waiter that                after its close, so while the table is not full a    every cycle; top unit test of     and 2; the bound of six is
      does not re-key merges, and no bound was given                 refused INCREMENT is overtaken at most six times     the revision (close to free at    argued, not tested
                                                                     (Interface Specification, 6.4 and 6.6)               every free)
F2    "Exactly as the base at every port" while every bit  medium    Claimed in functional mode, from a core reset and    revision-to-base proof of the     bench: pass; proof: pass
      is clear fails at the scan ports, whose chain holds            while every bit has stayed clear, at every port but  lock table with rekey tied to 0   with the bits at 0 (base
      the REKEY flops, and after a bit has been set and              the scan ports, which are left out because the       (make rekey-proofs); the eleven   equivalence, k-induction,
      cleared again                                                  REKEY flops sit in one of the top's chains           base runs of the bench on the     1,048 s) on the revision of
                                                                     (Interface Specification, 6.5)                       revision                          394739a (Re-key ECO on the
                                                                                                                                                            routed top, section 1)
F3    "Each of its INCREMENTs is retired in an entry of    low       The entry stays alone only while the bits of all     lock_table unit test (bit         pass
      its own" fails when the bit is cleared while such              its holders stay set. The serialization follows the  cleared under an entry of a
      an entry is open and another slice merges into it              bit and not the lines, and software cannot see when  re-keying slice)
                                                                     the entries have retired
F4    The reset table leaves REKEY out, so reset checks    low       REKEY in the row of rst_core_n, every register kept  bench rekey: "core reset alone    pass
      built from it miss the register                                in the row of rst_reg_n, and the first edges after   with bits set", "register reset
                                                                     each reset stated (Interface Specification, 8.1)     alone with bits set"
F5    A count of 15 cannot be reached from the top's       low       Stated: a slice waits for its completion before its  lock_table unit test (count       pass (unit test and the
      ports, so the saturation term and its rows in the              next request, so from the slices a child's count is  limit, count limit with a re-key  base's proofs); the re-key
      outcome tables are not covered there                           at most one. Saturation is covered where the         bit); lock table proofs (make     form's bound and
                                                                     table's own ports are driven                         proofs) and their re-key form     equivalence proofs pass by
                                                                                                                          (make rekey-proofs)               k-induction on the revision
                                                                                                                                                            of 394739a (Re-key ECO on
                                                                                                                                                            the routed top, section 1)
====  ===================================================  ========  ===================================================  ================================  ===========================

The reader also found the following gaps, each settled in the interface
specification (sections 6.5, 6.6 and 8.1) unless stated otherwise.

1. The signals of the merge formula had no definition. They are now defined
   from the entry fields in a table, which also says that ``merge_hit`` is
   formed for every slice and only the picked slice's row takes effect.
2. The conflict-free test did not say which cycle's bits it uses. It uses
   the bits loaded by the end of the previous cycle.
3. The cycle from which a write acts is uncertain by one. The reference
   model takes either value from the start of the write until its
   ``reg_ack``, checks which updates share an entry only after it, and checks
   counters and MACs throughout.
4. The capture of ``reg_write``, ``reg_addr`` and ``reg_wdata`` at the
   sampling edge was not stated. It is now, as the register port does it.
5. The decode of 0x041 to 0x043 was open. The whole byte address is decoded,
   so they read as zero and ignore writes. The bench's read-back scenario and
   the top unit test of the revision check it, and both fail on a copy whose
   decode ignores ``reg_addr[1:0]``.
6. The revisions could not be told apart. ID is the same in both, and
   firmware probes REKEY, which reads zero in the base.
7. The first edges after each reset were not given. The register side
   samples ``reg_req`` first at the third rising edge of ``clk_reg`` after
   ``rst_reg_n`` rises, and a write held through a core reset loads at the
   third rising edge of ``clk_core`` after ``rst_core_n`` rises, since the
   register port takes an access only outside the core reset. Both were
   read from the RTL and seen in a simulation of the register port alone,
   which the repository does not keep.
8. The outcome table left out the count of 15 and the full table. Both rows
   are added, and a full table is stated never to help a refused request.
9. The opening understated the rule. It now gives both refusals, and states
   that refusing a re-keying slice's merges into entries that only other
   slices hold is the specification's own reading of the requirement's
   wording ("refuses merges into entries held by a re-keying slice").
10. "A host sets its bit" ignored the single master. Setting one bit is a
    read, a change and a write of REKEY.
11. The order of REKEY, the key commit and the rewriting of lines was not
    given. REKEY changes only which updates share an entry, and a hash key
    is changed only after a core reset, since it also checks the nodes in
    DRAM (interface specification, sections 6.5 and 7.2).
12. Liveness was not stated. The table cannot deadlock, and a refused
    INCREMENT is taken after at most seven closes of entries of its node
    while the table is not full. No bound in cycles is given.
13. The fit within 80 cells was not shown. Section 5.4 of the design
    specification now gives an estimate of 65 to 69 cells, with the re-key
    term reaching the loop as one precomputed input for each entry. The
    estimate assumes the holder masks are in the layout. Up to the sixth
    pass the flow removed all 64 holder flops as dead logic, and building
    them again would have taken about 128 cells more. From the seventh pass
    the top's floorplan keeps them with their next-state logic (design
    specification, section 5.4, and Re-key ECO on the routed top, section
    6), so the holder masks are settled. The ECO stage's trial on such a tree
    added 73 cells against the limit of 80 and reused 20 spares (Re-key ECO
    on the routed top, section 5).

6. Findings of the clock balance and placement region review
============================================================

The top's clock steps now balance the band against the slices' measured
registers at SS and FF, and the global placement holds the MAC unit and the
lock table in regions that come off before legalization. A reader with only
the requirements read the changed plan (design specification, section 6.3),
the top's clock script, the region scripts and their hooks in the top's
flow settings, and the records of the trials (Clock tree runs, section 9, and
Routing of both levels, section 12). No flow or check was run. Every figure
below is taken from those records, from trials ``clk4`` and ``s9h`` unless
stated.

Two points held. Neither change touches the slice's RTL, flow settings or
database, and the procedures removed from the shared clock script have no
other callers. The installed flow sources the region removal after global
placement and before it writes the placed database, so the legalizer and
the repairs do not see the regions. The findings are listed below.

====  ===================================================  ========  ===================================================  ================================  ===========================
ID    Failing case                                         Severity  Fix                                                  Test or run                       Result
====  ===================================================  ========  ===================================================  ================================  ===========================
B1    The slices' register window (250 to 317 ps at SS,    high      Derive the window in the flow from the slice's       clock step run against a slice    fixed: the Makefile
      129 to 181 ps at FF after the pin) is typed into               routed database by the flat clock tree check, or     netlist other than the recorded   measures the window on the
      the clock script from one check of the ninth pass,             keep it in a generated file that records the slice   one must stop                     routed slice into the top's
      as are the first delay steps (20.5/12.0 and                    netlist it came from and stop the clock step when                                      build folder, and the top's
      22.9/12.5 ps) and the 90 ps band spread. A                     the netlist differs                                                                    final stage depends on it.
      re-hardened slice moves its registers and the band                                                                                                    The clock step stops when
      is still placed against the old window, with no                                                                                                       the file is missing, names
      error, where the replaced steps read the slice's                                                                                                      other views than the run
      view on every run                                                                                                                                     reads or is older than the
                                                                                                                                                            slice files it records
                                                                                                                                                            (shown on s10w), and no
                                                                                                                                                            longer compares checksums,
                                                                                                                                                            which a rebuilt slice
                                                                                                                                                            changes. The tenth pass ran
                                                                                                                                                            with the typed 250 to 317
                                                                                                                                                            ps SS and 129 to 181 ps FF,
                                                                                                                                                            and the next pass uses the
                                                                                                                                                            measured 247.1 to 314.0 and
                                                                                                                                                            127.5 to 178.7 ps (Clock
                                                                                                                                                            tree runs, section 11).
                                                                                                                                                            First steps and spread stay
                                                                                                                                                            typed, with reasons
B2    The FF window disagrees between the records of one   medium    Name the check, corner and pin driver of each pair,  flat clock tree check of the      fixed in the text: both
      run. The specification and the script give 129 to              and use the hierarchy's figures at both corners      slice in the hierarchy at FF,     pairs come from one
      181 ps, the clock tree record 151 to 207 ps in the                                                                  its window in the record          hierarchy run of the ninth
      hierarchy. The FF target (302.9 ps) and the FF skew                                                                                                   pass (BUFx8 at each pin),
      limit that the script scales to 54.7 ps follow from                                                                                                   129 to 181 ps early and
      the first pair                                                                                                                                        150.9 to 207.4 ps late at
                                                                                                                                                            FF, and the flow reads
                                                                                                                                                            early arrivals at FF. The
                                                                                                                                                            slice alone with a trunk
                                                                                                                                                            buffer at its pin reads
                                                                                                                                                            the tenth pass's trunk-fed
                                                                                                                                                            slices within 0.9 ps
                                                                                                                                                            (Clock tree runs, section
                                                                                                                                                            11)
B3    The pass at SS (577.6 ps, 88.0 ps skew) rests on     high      None in the flow until a routed extraction. The      flat clock tree check at SS and   open
      the M5 wire estimate, while the check's own                    record should claim the M5 figures as a prediction   FF on the routed parasitics of
      estimate fails (637.3 ps, 114.3 ps). The M5                    of the median only                                   the committed flow
      estimate was set against a different tree (the
      fourth pass's), at +9.0 ps mean and 16.3 ps
      standard deviation per register. That leaves 8.4 ps
      of insertion margin, and a per-register error of
      that size can take the 12 ps of skew margin at the
      extremes. The outer trunks, which set the latest
      register, read 242 to 245 ps with M5 wires and 303
      to 307 ps with the platform's, and were not set
      against a routed trunk
B4    The inner slices' pins are matched in BUFx8 steps    medium    A finer last step at the inner slices' pins (a       clock step log of the committed   open
      of about 20.5 ps at SS. From the record, the                   smaller SLVT buffer), and each slice pin's SS and    flow, flat clock tree check
      earliest register across the hierarchy (577.6 -                FF arrival from the clock step's log in the record
      88.0 = 489.6 ps) is earlier than the band's
      earliest (497.0 ps), so it is a slice register
      whose pin stands about 21 ps before the latest
      slice pin (489.6 - 250 against 577.6 - 317). That
      mismatch takes all 20 ps that the specification
      leaves for slice pins and band clusters
B5    Hold buffers rose from 7,405 to 10,864 on the ninth  medium    Earliest clock allowed for the memory chain's first  tree, repair and global route of  open: on the tenth pass's
      pass's placement, and 2,461 of the 6,568 endpoints             stage and the crypto arbiter's slice-facing          the committed flow; hold buffer   tree 55% of the 10,688 are
      under margin start in the slices. The cause is                 registers, and the flow's port budgets counted over  count and overflow                on the slices' outputs and
      named (the flow counts port budgets from the band's            the slices' registers                                                                  61% in the memory chain;
      mean, sign-off over every register) but the two                                                                                                       the first stage or the
      changes that the record proposes were not tried.                                                                                                      slice-facing registers
      The 3,459 extra cells stand in the band, whose cell                                                                                                   earlier by the alignment
      count already exceeds its estimate (R10) and whose                                                                                                    gave 10,107 and 9,626
      routing is the known limit (R8, K7), and no global                                                                                                    against 9,945, the band one
      route was run with them. With the band centred                                                                                                        root delay step earlier
      (clk1) the repair stopped on its buffer limit at                                                                                                      7,199 with setup met but
      -19.3 ps                                                                                                                                              its earliest registers 3.9
                                                                                                                                                            ps below the FF window
                                                                                                                                                            (Clock tree runs, section
                                                                                                                                                            10); port budgets not tried
B6    No corner of shift mode was checked, and the clock   medium    Report the worst slew of every net that the          flat clock tree check in func     open
      slew after the alignment is given only at TT (123.3            alignment loaded, and hold the tree to the kit's     and shift at SS and FF on clk4
      ps at a leaf buffer's input in the memory chain's              limit at SS                                          or the committed flow
      first stage). The alignment hangs up to three units
      on a tap in each round, two rounds at each level,
      from up to 60 um away, and adds delay buffers, with
      no slew check after it. SS, where the slew is
      worst, has no figure
B7    The trunk table of section 6.3 still gives the       low       Table rebuilt from clk4, with the slice window in    none (text)                       fixed in the text: table
      slice's own tree from the slow view (229.5 ps), the            place of the view                                                                      rebuilt from clk4 with the
      band at 474 and 563 ps and 32 ps of margin, which                                                                                                     slice window
      the changed text says are no longer used. The text
      gives 229.4 ps for the same view
B8    No run has the committed flow. The regions' trial    high      State in each record which clock steps and           placement, tree, repair and       partly: the tenth pass
      (s9h) ran the flow of 7cf1574 with the former clock            placement the figures come from                      global route of the committed     (s10, flow of 6491f36) ran
      steps, and the clock trial (clk4) ran on the ninth                                                                  flow                              both changes through
      pass's placement without regions. The +0.6 ps after                                                                                                   placement, tree, global
      the tree in the regions' commit and the README, and                                                                                                   route and detailed route (1
      the 7,655 and 10,864 hold buffers, come from                                                                                                          violation from the 32nd
      different flows                                                                                                                                       pass, Routing record 13);
                                                                                                                                                            not signed off
G1    With the regions the placed setup fell to -44.2 ps   high      Find the path's cause from the placed reports of     placed timing of the lock         open: cause found on the
      (TNS -456 ps) at the lock table's entry_count                  s9h and the ninth pass before the regions stay,      table's worst paths in both       tenth pass (same as s9h):
      registers, against +14.6 ps for the same synthesis             then run the re-key ECO stage on the result          runs; re-key ECO stage on the     the table's 534
      without them and +30.3 ps in the eighth pass, whose                                                                 committed flow's routed top       timing-driven placement
      layout the regions copy. No cause is given. The                                                                                                       buffers are kept out of its
      repair closed it to +0.6 ps, so the lock table,                                                                                                       region, 159 stand at its
      where the re-key ECO's merge term lands and must                                                                                                      edge, and the path's wire
      meet the same targets, keeps no setup margin by the                                                                                                   inside the table is 280
      flow's estimate                                                                                                                                       against 102 um (Placement
                                                                                                                                                            of both levels, section 4);
                                                                                                                                                            virtual timing-driven
                                                                                                                                                            rounds not run, ECO stage
                                                                                                                                                            not run
G2    The regions' offsets and sizes are typed in um from  medium    Size each region from its unit's cell area at a      the region script run on a        open
      the eighth pass (-43 to 17 um and 19 to 112 um from            stated fill, stop above a stated fill, and require   netlist whose unit overfills its
      the SRAM column, 26 um high). Only the way-1 data              one SRAM match                                       region must stop
      SRAM is found by query. Each region was sized for
      its unit at about 45%, but the script counts the
      cells and never their area, so a larger MAC unit or
      lock table (a new digit width or mapping) overfills
      its region without an error, and a moved walker is
      not followed. The SRAM query keeps its last match
      without checking that exactly one matched
G3    The regions give back the eighth pass's lock table   medium    Report the lock table's densest 10 um bins (area     detailed route of the committed   partly: the tenth pass's
      (x 454 to 525 um, y 53 to 75 um at 10% and 90%),               and pins) as section 9 of the routing record does,   flow; re-key ECO stage on it      detailed route fell to 523
      whose detailed route left 535 of its 835 markers in            then detail-route the committed flow                                                   after five passes and to 1
      the lock table's densest part (x 480 to 500 um, y                                                                                                     by the 32nd (Routing record
      50 to 70 um). The ECO adds up to 80 cells and moves                                                                                                   13); the bins were not
      up to 400 there, and neither the lock table's bin                                                                                                     reported and the ECO stage
      density after repair nor a detailed route was                                                                                                         has not run on it
      reported for s9h
G4    The repair after s9h's global route added 1,641      low       Compare the scan inputs' hold paths of s9h with the  repair after the global route of  open: counted from the
      hold buffers, mostly on the memory chain's scan                eighth pass                                          the committed flow                databases the repair added
      inputs, against 57 in the eighth pass, and took 24                                                                                                    2,724 (s9h), 4,190 (s8) and
      of the stage's 31 minutes. The record says that the                                                                                                   3,680 (s10); 1,641 and 57
      cause was not looked into                                                                                                                             were a partial name count
                                                                                                                                                            and a last-pass message.
                                                                                                                                                            The band's clock moves
                                                                                                                                                            later on the global route's
                                                                                                                                                            parasitics than on the M5
                                                                                                                                                            estimate, the first stage
                                                                                                                                                            most (Clock tree runs,
                                                                                                                                                            section 10)
G5    The regions decide where two units stand, but the    low       A paragraph in section 7.3 with the regions, their   none (text)                       fixed in the text: section
      design specification's floorplan (section 7.3) does            anchor and their fill                                                                  7.3 gives both regions,
      not mention them or their basis                                                                                                                       their anchor, extent, fill
                                                                                                                                                            and basis
====  ===================================================  ========  ===================================================  ================================  ===========================

The flat clock tree figures of ``clk4`` also bear on K1 to K3 of section 4,
whose results are left as that table gives them. The reader did not read the
flat clock tree check beyond its clock slew handling, the top's repair
script, the slice's clock steps or any run log, and did not verify the
record's figures against a database.
