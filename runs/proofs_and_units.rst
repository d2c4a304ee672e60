=============================
Proofs, models and unit tests
=============================

The lock table's proofs, the two Murphi models and the unit benches run
outside CI, through ``make proofs``, ``make model`` and ``make unit``. The
figures below are from runs on commit a45eaf1, except the models, which ran on
commit 6e2fad3 (their sources have not changed since).

1. Lock table proofs
====================

``make proofs`` runs the equivalence of ``lock_table`` with
``lock_table_reference`` in eight parts, the grant bound and the table's
other assertions by k-induction, and the equivalence proof again on two wrong
copies, each of which must fail. All use smtbmc with Z3.

::

  equivalence              PASS   125 s  8 of 8 tasks passed
  bound                    PASS    41 s  1 of 1 tasks passed
  wrong_copy               FAIL    95 s  as expected, 2 of 8 tasks failed
  wrong_pointer            FAIL     7 s  as expected, 1 of 1 tasks failed

The wrong copies let an INCREMENT merge into a closed entry, and move the
round-robin pointer only on a grant. The whole run took 4 min 28 s on four
threads. Run as one piece, the equivalence proof had not ended after more
than three minutes with Z3 or PDR, so it is split into a short bounded check
from reset and one-step inductive parts that use the proved invariants.

2. Murphi models
================

``make model`` gave the following on commit 6e2fad3.

============================  ==========  ===========  ==========  ======
Model                         States      Rules fired  Time (s)    Result
============================  ==========  ===========  ==========  ======
``lock_protocol``             2,401,362   9,608,280    15          pass
``lock_pipeline``             3,560,987   11,959,635   79          pass
``lock_pipeline_contention``  130,393     629,801      6           pass
============================  ==========  ===========  ==========  ======

3. Unit benches
===============

``make unit`` builds each bench with Verilator and holds its last lines to
``N passed, 0 failed``.

==============================  =================================  =========================
Bench                           Covers                             Result
==============================  =================================  =========================
``tests/mac_unit/run.sh``       random and fixed lines, stalls,    958 passed at each digit
                                key held per line, both digits
``tests/lock_table/run.sh``     merge, allocate, full table,       437 passed
                                count cap, READ, retire
                                overlap, four at once, mask
``tests/slice/run.sh``          hits, walks, evictions with        19,361 passed
                                re-fetch, write-heavy stream,
                                faults, backpressure, reset
``tests/top/run_top_tb.sh``     memory chain, crypto arbiter,      806,252 passed, and
                                register port and resets,          100,000 for the counter
                                shared walker with stand-in        adder
                                slices
==============================  =================================  =========================

The slice bench measures 16.00 cycles per hit VERIFY at the 32-bit digit.
Its check was first written for the 64-bit digit and failed once the digit
changed (19,360 passed, 1 failed), and the top's slice stand-in used tag bits
that a slice must leave at zero (676,270 passed, 402 failed). Both benches
were brought to the specification before these runs.

4. Reset check and scan shift
=============================

The four-state reset check (``tests/xcheck/run.sh``, Icarus) passed on commit
a45eaf1 with every valid, ready and acknowledge output of ``ite`` known for
3,166 core cycles after reset. The scan shift simulation (``tests/scan/run.sh``)
passed on the placed slice of the working tree at 20:37, four chains of 1,473
and 1,474 flops, and failed on a copy with one stage bypassed. Neither is part
of ``make unit`` yet, and the scan shift has not run on a routed netlist.
