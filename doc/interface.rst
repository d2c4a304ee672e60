=======================================
Ventoux-ITE Interface Specification
=======================================

Ventoux-ITE keeps a counter tree over 8 GiB of protected device memory for
four CXL hosts. The top level ``ite`` holds four copies of the partition
``ite_slice``, one for each host, and the shared upper levels of the tree.
This document gives what is seen at the ports of both levels and at the
register port, fully enough to build a testbench from. Every port of both
levels is synchronous to ``clk_core`` except the register port, which is
synchronous to ``clk_reg``.

1. Tree and addressing
======================

1.1 Lines and nodes
-------------------

Protected memory is addressed by a 27-bit line address ``A`` (byte address
bits [32:6]). Memory is interleaved in 2 MiB granules. Granule ``g = A[26:15]``
belongs to host ``g mod 4``, so host ``h`` owns exactly the lines with
``A[16:15] = h``.

A node is one 64-byte line holding eight 56-bit counters and a 64-bit MAC.
The node at level ``k`` (0 to 7) that covers line ``A`` has the number
``n = A >> (3k + 3)``, and its counter for child ``j`` is counter ``j``. The
child index of a line within its L0 node is ``A[2:0]``, and the child index
of a node ``n`` within its parent is ``n[2:0]``. The root (L8) is one node of
eight counters held in flops, with no MAC. Levels L0 to L4 of host ``h`` are
kept by slice ``h``, and L5 to L7 by the top.

The following table gives the node numbers of each level.

=====  ==============  ===========  ===========================
Level  Number          Bits         Kept by
=====  ==============  ===========  ===========================
L0     ``A[26:3]``     24           slice
L1     ``A[26:6]``     21           slice
L2     ``A[26:9]``     18           slice
L3     ``A[26:12]``    15           slice
L4     ``A[26:15]``    12           slice (the granule number)
L5     ``A[26:18]``    9            top
L6     ``A[26:21]``    6            top
L7     ``A[26:24]``    3            top
L8     (root)          0            top flops
=====  ==============  ===========  ===========================

Every L5 node has children ``c = 0`` to ``7``, and child ``c`` belongs to host
``c mod 4``. Each host therefore owns two children of every L5 node.

1.2 Node layout
---------------

A node occupies 512 bits. Bits ``[56j+55:56j]`` hold counter ``j`` for
``j = 0`` to ``7``, and bits ``[511:448]`` hold the MAC. A node travels on
the memory channel as two beats, bits [255:0] first.

A node is kept in DRAM at the 32-bit memory line address ``{1'b0, k[2:0],
n[27:0]}``, where ``k`` is its level and ``n`` its number zero-extended to 28
bits. Data lines never cross the memory channel of this engine.

1.3 MAC
-------

A line of eight 64-bit words ``w0`` to ``w7`` has the MAC

``acc = 0; for i in 0..7: acc = (acc xor wi) * H; MAC = acc xor pad``

with multiplication in GF(2^64) modulo ``x^64 + x^4 + x^3 + x + 1``. Bit i
of a word is the coefficient of ``x^i``. For a data line, word ``i`` is bits
``[64i+63:64i]`` of the line (words 0 to 3 arrive in the first beat), and the
pad is the encryption engine's pad for the line's own L0 counter and the
crypto address ``{4'hF, 1'b0, A[26:0]}``. For a node, word ``i`` is counter
``i`` zero-extended to 64 bits, and the pad is the engine's pad for the
parent's counter of that node and the node's memory line address. Data lines
and nodes L0 to L4 use the hash key ``H`` of their slice. Nodes L5 to L7 use
the top's key.

1.4 Unwritten nodes and lines
-----------------------------

A counter of zero means that its child was never written. A node whose parent
counter is zero is taken as all zeros, without a DRAM read or a MAC check, and
a data line whose counter is zero is reported as unwritten. After a reset of
``clk_core`` the root is zero, so the whole tree starts empty and no
initialization pass is needed. A core reset therefore discards every counter
that the engine held, and software must write new hash keys and have the
encryption engine change its keys before protected traffic resumes.

2. Top-level ports
==================

2.1 Port list
-------------

The top's ports are listed below by interface. ``h`` stands for 0 to 3.

==============================  =====  =====  ==========================================
Port                            Dir    Width  Description
==============================  =====  =====  ==========================================
``clk_core``                    in     1      core clock, 850 MHz
``rst_core_n``                  in     1      core reset, asynchronous, active low
``clk_reg``                     in     1      register port clock, 100 MHz
``rst_reg_n``                   in     1      register port reset, asynchronous, active low
``hosth_req_valid``             in     1      host request valid
``hosth_req_ready``             out    1      host request ready
``hosth_req_header``            in     64     host request header
``hosth_req_data``              in     256    host request data
``hosth_rsp_valid``             out    1      host response valid
``hosth_rsp_ready``             in     1      host response ready
``hosth_rsp_header``            out    64     host response header
``hosth_rsp_data``              out    256    host response data
``mem_req_valid``               out    1      memory request valid
``mem_req_ready``               in     1      memory request ready
``mem_req_header``              out    64     memory request header
``mem_req_data``                out    256    memory write data
``mem_rsp_valid``               in     1      memory response valid
``mem_rsp_ready``               out    1      memory response ready
``mem_rsp_header``              in     64     memory response header
``mem_rsp_data``                in     256    memory read data
``crypto_req_valid``            out    1      pad request valid
``crypto_req_ready``            in     1      pad request ready
``crypto_req_counter``          out    56     counter for the pad
``crypto_req_address``          out    32     crypto address for the pad
``crypto_rsp_valid``            in     1      pad valid
``crypto_rsp_ready``            out    1      pad ready
``crypto_rsp_pad``              in     64     pad
``reg_req``                     in     1      register request
``reg_write``                   in     1      1 for a write
``reg_addr``                    in     12     byte address
``reg_wdata``                   in     32     write data
``reg_ack``                     out    1      register acknowledge
``reg_rdata``                   out    32     read data, valid while ``reg_ack`` is high
``scan_en``                     in     1      scan shift enable
``scan_mode``                   in     1      scan test mode
``scan_in``                     in     20     scan chain inputs
``scan_out``                    out    20     scan chain outputs
==============================  =====  =====  ==========================================

2.2 Valid and ready channels
----------------------------

Every host, memory and crypto channel transfers one beat in each cycle in
which both ``valid`` and ``ready`` are high at the rising edge of
``clk_core``. A sender that raises ``valid`` holds it, and holds the payload
stable, until the beat is transferred. ``ready`` may be raised or lowered at
any time and may wait for ``valid``. The engine never makes ``valid`` wait
for ``ready``.

3. Host channels
================

3.1 Operations
--------------

Each host channel carries requests and responses in order. The engine returns
the responses of one host in the order of its requests. The channels of
different hosts are independent, and one host holding ``rsp_ready`` low never
stops the other hosts.

The two operations are given below.

=========  ==========================================  ==============================================
Operation  Request                                     Response
=========  ==========================================  ==============================================
VERIFY     two beats: header and words 0 to 3, then    two beats: header and words 0 to 3, then the
           the stored MAC as the header and words      same header and words 4 to 7 (the line as
           4 to 7                                      received)
UPDATE     two beats: header and words 0 to 3, then    one beat: header with the new counter, the new
           any header and words 4 to 7                 MAC in ``data[63:0]`` and zero above
=========  ==========================================  ==============================================

3.2 Request header
------------------

The first beat's header has the following fields. Other bits are ignored.

=========  ===================================================================
Bits       Field
=========  ===================================================================
[26:0]     line address ``A``; bits [16:15] are replaced by the host number
[33:32]    opcode: 0 VERIFY, 1 UPDATE, other values are taken as VERIFY
[39:34]    tag, returned in the response
=========  ===================================================================

3.3 Response header
-------------------

The response header has the following fields.

=========  ===================================================================
Bits       Field
=========  ===================================================================
[55:0]     the line's counter (for UPDATE the new one)
[57:56]    status
[63:58]    tag of the request
=========  ===================================================================

The status codes are given below.

=====  ============  ==================================================================
Code   Name          Meaning
=====  ============  ==================================================================
0      PASS          VERIFY: the stored MAC matches. UPDATE: the counter was incremented
1      MISMATCH      VERIFY: the stored MAC does not match the line
2      TREE_FAULT    a node on the line's path, or above a dirty L4 victim of its fill,
                     failed its MAC check, nothing was changed
3      UNWRITTEN     VERIFY: the line's counter is zero, its MAC was not checked
=====  ============  ==================================================================

A VERIFY returns the line's current counter, the number of UPDATEs of that
line since the last core reset. An UPDATE increments the counter first and
returns the new value and the MAC of the line under it. A TREE_FAULT response
carries a counter of zero, and for UPDATE a MAC of zero. A node that fails its
check is not cached, so a later access to it reads it again.

Every node counter is likewise the number of write-backs of that child since
the last core reset, since each write-back raises its parent's counter by
exactly one. A node that has been written back has left the cache, so the
next access below it fetches it again.

TREE_FAULT can also answer a request whose own path is sound, where its fill
needs room in a cache set and chooses as its victim a dirty L4 node whose L5
node, or an ancestor fetched with it, fails its check in the shared walker
(section 6.4).
The L4 node then stays cached and dirty, and a later eviction retries its
write-back.

3.4 Ordering between hosts
--------------------------

Hosts own disjoint lines and disjoint L0 to L4 nodes, so no two hosts'
requests meet on a line. They meet only in the shared levels, where the lock
table orders them (section 6), and in the memory and crypto arbiters, whose
order between slices is free.

3.5 Throughput
--------------

With the 32-bit MAC digit of the slices, a slice completes one VERIFY that
hits in its cache every 16 cycles when requests are sent back to back and
responses are taken at once. A 64-bit digit would give one every 8 cycles.
The rate holds while every pad reaches the slice within 21 cycles of its
request leaving the slice.

4. Memory channel
=================

4.1 Requests and responses
--------------------------

The memory channel carries only tree nodes. A read request is one beat. A
write request is two beats, which the engine sends back to back. Every request
gets one tagged response: two beats for a read, sent back to back by the DRAM
controller, and one beat for a write. Responses may return in any order, but
the DRAM controller keeps the order of requests to one address. The engine
holds ``mem_rsp_ready`` high whenever it is out of reset, because every
requester reserves room for its response before it sends a request.

4.2 Memory header
-----------------

The request and response headers have the same fields. A response repeats its
request's header, with the beat bit set for its own beat. A write's response
has beat 0.

=========  ===================================================================
Bits       Field
=========  ===================================================================
[0]        1 for a write, 0 for a read
[1]        beat: 0 for the first, 1 for the second
[9:2]      tag: [9:7] requester (0 to 3 slice, 4 shared walker), [6:2] its own
[41:10]    memory line address
[63:42]    zero
=========  ===================================================================

A requester never has two outstanding requests with one tag.

4.3 Write-back order
--------------------

A dirty node leaving a cache stays in its requester's write-back buffer until
its write response returns. A read of a node that is in the write-back buffer
waits for that response before it is sent, so the DRAM controller's
same-address order always returns the newest copy.

5. Crypto channel
=================

A pad request carries a 56-bit counter and a 32-bit crypto address, and the
encryption engine returns one 64-bit pad for each request, in request order.
The engine holds ``crypto_rsp_ready`` high whenever it is out of reset,
because each requester reserves room for its pad before the request. The
order in which the five requesters (four slices and the shared walker) reach
the crypto port is free. A round-robin arbiter at the top takes at most one
request per cycle.

6. Lock protocol
================

6.1 Requests
------------

A slice sends two kinds of request to the top's lock table for an L5 node and
a child: INCREMENT, when it writes back a dirty L4 node, and READ, when it
must verify a fetched L4 node against the L5 counter. A slice holds one
request at a time in its output register. The table reads the four slices'
registers directly.

The slice ports of the lock interface are listed below.

========================  =====  =====  =========================================
Port                      Dir    Width  Description
========================  =====  =====  =========================================
``lock_req_valid``        out    1      request valid
``lock_req_increment``    out    1      1 for INCREMENT, 0 for READ
``lock_req_node``         out    9      L5 node number
``lock_req_child``        out    3      child index (the L4 node number's [2:0])
``lock_grant``            in     1      one-cycle pulse: the request was taken
``lock_done_valid``       in     1      completion valid
``lock_done_node``        in     9      L5 node of the completion
``lock_done_child``       in     3      child index
``lock_done_counter``     in     56     the child's counter after the update
``lock_done_count``       in     4      increments merged (0 for a READ)
========================  =====  =====  =========================================

6.2 The table
-------------

The table has 16 entries, kept in allocation order. Each entry holds an L5
node, a kind, an open flag, a holder mask of the slices that have joined it,
and a 4-bit pending count for each of the eight children. In each cycle the
table picks one slice by round-robin among the slices with a valid request
that is not masked (see below), compares that request with every entry as
updated at the end of the previous cycle, and does one of the following for
it. The round-robin pointer moves past the picked slice whether or not its
request is taken, so a request that must wait never holds back another
slice's request for more than one cycle in four.

=======================================================  ================================================
Case                                                     Outcome
=======================================================  ================================================
INCREMENT, an open INCREMENT entry holds the node,       merge: the child's count rises by one and the
and the child's count is below 15                        slice joins the holder mask; granted
INCREMENT, no open entry holds the node, a free entry    allocate an open entry with a count of one;
                                                         granted
READ, no entry (open or closed) holds the node, a free   allocate a closed READ entry; granted
entry
anything else (table full, count at 15, READ behind an   not taken; the request waits and is not
entry of its node)                                       conflict-free
=======================================================  ================================================

Only one entry of a node is ever open, so a merge never has a choice. The
table is full when all 16 entries were valid at the end of the previous
cycle, so an entry freed in a cycle can be allocated again from the next
cycle on. A full table blocks allocation only, and merges still go in. An
INCREMENT whose child count is at 15 waits. It is taken at its first pick
after the walker has closed the full entry, by a merge where another slice
has allocated the node's next entry by then, and by an allocation otherwise.
A slice whose
request was taken is not considered for the two cycles after the cycle that
took it, because its input register shows the grant one cycle after the
table's output register does. The slice must replace or drop its request at
the end of the second of those cycles, and the table looks at it again in the
third.

A slice sends its next lock request only after the completion of the
previous one, and the walker sends the completions of an entry after it has
freed the entry (section 6.4). The INCREMENTs of one child all come from one
slice, so two of them never meet in one entry, and a child's count is at most
one wherever the table is driven from the slices. The count of 15 is reached
only where something else drives the table. The lock table's unit testbench
covers it, and so do the proofs of the lock table (equivalence with the
reference table and the grant bound), which hold for every input.

6.3 Grant bound
---------------

The reference point is the first cycle in which a request is visible at the
slice's ``lock_req_*`` ports. ``lock_grant`` rises at the slice's port in a
later cycle. A request is conflict-free if it would be taken if picked,
against the table as it stands at the end of the previous cycle, in every
cycle from its reference point until it is taken. An INCREMENT would be taken
if an open entry of its node has a count below 15 for its child, or if no
entry of its node is open and the table is not full. A READ would be taken if
no entry holds its node and the table is not full. Another slice's request
taken in the meantime can end a request's conflict-free run (it can fill the
table, or allocate the entry that a READ then waits for). A conflict-free request is granted no
later than four cycles after the reference point, whatever the other slices
request. A request that is not conflict-free has no bound.

6.4 Retirement
--------------

The shared walker retires the oldest entry. It closes the entry in the same
cycle as the slice pick, through a port of its own. A merge taken in that
cycle still counts, and the walker reads the entry's final counts in the next
cycle. The table's head outputs show the state at the end of the previous
cycle. The walker frees the entry no earlier than the fourth cycle after the
close, because it reads the final counts in the first cycle after the close
and looks the L5 node up in the node cache in the next two. That distance is
reached by a READ entry whose L5 node is cached. A merge decided in the cycle
of a free would be lost, and none can be, since the entry is closed by then.
A READ entry marks its child with a count of one, and the walker adds nothing
for it. After the close, the next INCREMENT that the table takes for the node
allocates a new entry.
The walker then brings the L5 node into the node cache, verifying upward as
needed, adds the pending counts, marks the node dirty and frees the entry.
For an INCREMENT entry it then sends one completion for each child with a
nonzero count, carrying the child's new counter and the count. For a READ
entry it sends one completion with the child's counter and a count of zero.
Completions go to slice ``c mod 4`` for child ``c``, at most one per cycle for
each slice, and a slice always accepts them.

Where the L5 node or a node above it fails its MAC check, the walker retries
nothing and leaves the L5 node unchanged. An INCREMENT entry then sends its
completions with a counter of zero and their counts. The request whose fill
chose the dirty L4 node as its victim ends in TREE_FAULT, and the slice keeps
that node cached and dirty, so a later eviction retries its write-back. A
READ entry sends a counter of zero with a count of 15, and the slice reports
TREE_FAULT for the request that needed the node. A normal completion never
carries a zero counter with a nonzero count.

A slice can receive two completions from one entry, one for each of its two
children. The shared walker is the only writer of L5 to L7, so its own
write-backs of those levels update the parent counter directly and do not use
the table. For a dirty victim of the node cache, the walker raises the counter
of the lowest cached ancestor, or of the root, first, and then fetches the
uncached ancestors below it. Where a node fetched for a write-back of the
shared walker fails its check, the victim is dropped, and every line under the
failing node answers TREE_FAULT until a core reset.

6.5 Re-key revision
-------------------

The re-key revision changes the top level alone. It adds the REKEY register,
which holds one bit for each host, and the lock table refuses a merge while
the requesting slice or any holder of the open entry of its node re-keys. A
refused update waits for a later entry, so the updates made while a bit is
set are serialized instead of sharing an entry with those of other slices.
The requirement refuses merges into entries held by a re-keying slice.
Refusing also the merges of a re-keying slice into entries that only other
slices hold is this specification's own reading of it.

The slices, the lock ports of section 6.1 and every other register are those
of the base revision. ID reads 0x1E7E0100 in both revisions. Firmware tells
them apart by writing a nonzero value to REKEY and reading it back, since the
base reads zero, and then writing the bits that it wants. While the probe
value is set, the updates of the hosts that it names are serialized, and
nothing else changes.

In functional mode (``scan_mode`` low), from a core reset and for as long as
every REKEY bit has stayed clear, the revision behaves exactly as the base
revision at every port other than the scan ports. A bit that has been set and
cleared again can leave entries that the base would have shaped differently,
so the outputs after such an episode can differ from the base's on the same
inputs. The REKEY flops sit in one of the top's own scan chains (16 to 19), so
the scan ports are left out of the claim. In shift mode that chain shifts the
REKEY bits, and it is longer by every flop that the change adds to it. A
shift also loads the REKEY bits, which are then no longer clear.

REKEY sits at offset 0x040 of the register port and holds one bit for each
host, as listed below.

=====  ========  ======  =====  ==================================================
Bits   Name      Access  Reset  Description
=====  ========  ======  =====  ==================================================
0      REKEY[0]  RW      0      host 0 (slice 0) re-keys
1      REKEY[1]  RW      0      host 1 (slice 1) re-keys
2      REKEY[2]  RW      0      host 2 (slice 2) re-keys
3      REKEY[3]  RW      0      host 3 (slice 3) re-keys
31:4   \-        RO      0      read as zero, writes ignored
=====  ========  ======  =====  ==================================================

REKEY is a ``clk_core`` register like CONTROL and the keys. ``rst_core_n``
clears it, and ``rst_reg_n`` does not (section 8.1). The register port has one
master, and a write loads all four bits, so the master sets or clears one
host's bit by reading REKEY, changing that bit and writing the result back.
The whole byte address is decoded, so 0x041 to 0x043 read as zero and ignore
writes, like every other address that section 7.2 does not list.

The engine captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` at the
rising edge R of ``clk_reg`` at which it samples ``reg_req`` high, and holds
them until the access ends. A write loads all four bits at the end of the
core-side access cycle of the handshake, which is the ``clk_core`` cycle in
which the synchronized request is first seen. The access cycle begins at the
second or third rising edge of ``clk_core`` after R, the third where the
request synchronizer takes an extra cycle. The lock table acts on the new bits
from the next ``clk_core`` cycle on. ``reg_ack`` rises at the third or fourth
rising edge of ``clk_reg`` after the end of the access cycle, so the table has
acted on the new bits for at least two ``clk_reg`` periods when ``reg_ack`` is
seen high. A read returns the bits as they stand in the access cycle. As for
any register (section 8.1), a write whose access cycle came before a core
reset is cleared by it, a write still waiting at the core reset loads the bits
after it, and a write cut by a register reset lands once or not at all.

The cycle from which a write acts cannot be told at the ports. The
testbench's reference model therefore takes the bits as either the old or the
new value from the start of a write until its ``reg_ack``. It checks which
updates share an entry only for traffic sent after that ``reg_ack``, and it
checks every counter and MAC throughout, because they do not depend on which
updates share an entry.

6.6 Re-key merge rule
---------------------

The merge case of section 6.2 gains one condition: neither the requesting
slice nor any slice in the holder mask of the open entry may be re-keying.
In terms of the table's own signals, for slice ``s`` and entry ``e``::

  merge_hit[s][e] = open_hit[s][e] & ~|(entry_saturated[e] & child_select[s])
                  & ~rekey[s] & ~|(entry_holders[e] & rekey)

Nothing else in the table changes. The table forms ``merge_hit`` for all four
slices and every entry in each cycle, and only the row of the picked slice
takes effect, for an INCREMENT. The signals are defined from the entry fields
of section 6.2 as listed below.

========================  =====  ============================================================
Signal                    Width  Definition
========================  =====  ============================================================
``open_hit[s][e]``        1      entry ``e`` is open and holds the L5 node of the request of
                                 slice ``s`` (an open entry is always a valid INCREMENT entry)
``entry_saturated[e]``    8      bit ``c`` is 1 where the count of child ``c`` in entry ``e``
                                 is 15
``child_select[s]``       8      one-hot, bit ``c`` is 1 for the child of the request of
                                 slice ``s``
``entry_holders[e]``      4      holder mask of entry ``e``, bit ``h`` is 1 where slice ``h``
                                 allocated the entry or merged into it
``rekey``                 4      REKEY as the table sees it in the cycle, which is the value
                                 loaded by the end of the previous cycle
``merge_hit[s][e]``       1      an INCREMENT of slice ``s``, if picked, merges into entry
                                 ``e``
========================  =====  ============================================================

The outcome for an INCREMENT in each case is given below, with the bits as
the table sees them in the cycle of the decision.

================================================  ====================================================
Case                                              Outcome
================================================  ====================================================
An open entry of the node exists, neither the     merge, as in section 6.2
slice nor any holder re-keys, child count below
15
An open entry of the node exists, and the slice   not taken: the merge is refused, and the open entry
or a holder re-keys                               blocks an allocation. The request waits and is not
                                                  conflict-free
An open entry of the node exists, neither the     not taken, as in section 6.2
slice nor any holder re-keys, child count at 15
No entry of the node is open, and the table is    allocate an open entry with the slice as its only
not full                                          holder, whatever the bits
No entry of the node is open, and the table is    not taken, as in section 6.2
full
================================================  ====================================================

READ requests are not affected by the bits. A full table blocks allocation
only, and merges still go in, but that never helps a refused INCREMENT, which
can neither merge nor allocate while the open entry exists.

A refused INCREMENT is taken at the first pick at which the table, with the
bits that it then sees, would take it. Where the bits do not change and no
other slice requests the node, that is the first pick after the walker has
closed the open entry, and the request allocates a new entry. Another slice
can allocate the node's next entry first, in the cycles between the close and
the refused slice's next pick. The refused request then merges into that entry
where neither it nor the new holder re-keys, and otherwise waits for the close
of that entry as well. Its completion comes from the retirement of the entry
that takes it.

This overtaking is bounded. The refused slice is picked again within four
cycles of the close by the round-robin of section 6.2, and the walker frees an
entry no earlier than the fourth cycle after its close (section 6.4), so an
entry that overtakes is allocated before the closed one is freed. Unless the
table is full at one of the refused slice's picks, an entry of the node is
therefore held throughout the wait. No READ of the node is taken while it is
held, so no slice fetches an L4 node under it again, and each of the six L4
nodes under it that the other three slices own is written back at most once
during the wait (section 3.3). A refused INCREMENT is overtaken at most six
times. A full table can open a gap in which the node has no entry, and the
count then has no bound, as for any request that is not conflict-free. The
wait has no bound in cycles, since each retirement waits on memory.

An entry allocated by a re-keying slice takes no merge while the bit of any
of its holders is set, not even from that slice. Each INCREMENT that a slice
makes while its bit is set is therefore taken by an allocation, into an entry
of its own, and that entry takes no merge for as long as the bit stays set.

A bit set or cleared while entries are open acts from the cycle in which the
table first sees it. Counts already merged stay in their entry and are
retired with it. Later merges follow the new bits, so setting a bit stops
merges into every open entry that the host holds. Clearing it lets other
slices merge into an open entry that the host allocated while re-keying, and
the entry then retires with their counts as well. Software cannot see when
the entries made under a bit have been retired. A host's L4 node collects
updates while it is cached in the slice and is written back only when the
slice evicts it, which can be long after the host's last request. The
serialization therefore follows the bit and not the lines. Every INCREMENT
that the host makes while its bit is set is serialized, and one made after
the bit is cleared can merge again, even where it carries lines written
while the bit was set.

REKEY changes only which updates share an entry. When a host's bit is set
and cleared belongs to the host's re-key procedure, which this specification
does not set. A hash key is changed only after a core reset (section 7.2).

The grant bound of section 6.3 holds with the refusal added to its
definition, applied with the bits that the table sees in each cycle, which
are those loaded by the end of the previous cycle. An INCREMENT would be
taken if an open entry of its node has a count below 15 for its child and
neither its slice nor any holder of that entry re-keys, or if no entry of its
node is open and the table is not full. A READ would be taken under the same
condition as in the base revision. A conflict-free request is granted no
later than four cycles after its reference point. A change of the bits can
end a request's conflict-free run, as another slice's request can.

The table cannot deadlock. The walker retires the oldest entry without
waiting on any slice, since a slice always accepts its completions, so every
entry reaches the head and is freed. While the table is not full at its
picks, a refused INCREMENT is taken at its next pick after at most seven
closes of entries of its node, the one that first refused it and at most six
that overtake it.

7. Register port
================

7.1 Handshake
-------------

The register port is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The
engine raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid for
a read. The host then drops ``reg_req``, and the engine drops ``reg_ack``. The
host may raise ``reg_req`` again once ``reg_ack`` is low. Each access crosses
into ``clk_core`` and back, and takes about four ``clk_reg`` cycles.

7.2 Registers
-------------

The registers are listed below. Addresses are byte addresses. Other addresses
read as zero and ignore writes, and are acknowledged.

=======  ================  ======  ===========  ==========================================
Offset   Name              Access  Reset        Description
=======  ================  ======  ===========  ==========================================
0x000    ID                RO      0x1E7E0100   block identifier
0x004    CONTROL           RW      0            bit 0 ENABLE: hosts' requests are taken
0x010    KEY_TOP_LO        WO      0            top key [31:0], to the shadow register
0x014    KEY_TOP_HI        WO      0            top key [63:32], commits the whole key
0x018    KEY_SLICE0_LO     WO      0            slice 0 key [31:0]
0x01C    KEY_SLICE0_HI     WO      0            slice 0 key [63:32], commits
0x020    KEY_SLICE1_LO     WO      0            slice 1 key [31:0]
0x024    KEY_SLICE1_HI     WO      0            slice 1 key [63:32], commits
0x028    KEY_SLICE2_LO     WO      0            slice 2 key [31:0]
0x02C    KEY_SLICE2_HI     WO      0            slice 2 key [63:32], commits
0x030    KEY_SLICE3_LO     WO      0            slice 3 key [31:0]
0x034    KEY_SLICE3_HI     WO      0            slice 3 key [63:32], commits
0x040    REKEY             RW      0            re-key revision: bits [3:0], one for each host (6.5)
=======  ================  ======  ===========  ==========================================

In the base revision REKEY reads as zero and ignores writes. Key registers
read as zero, and CONTROL bits above ENABLE read as zero. Each
key has a shadow register of its own. A write of a ``_LO`` register loads that
key's shadow register, and a write of the ``_HI`` register commits
``{wdata, shadow}`` as the active key in one ``clk_core`` cycle, before its
``reg_ack`` rises. A host request taken after that ``reg_ack`` uses the new
key. Each MAC unit samples its key with the
first word of a line and holds it for the line, so every MAC is computed under
exactly one key. A key change applies to MACs computed after the commit.
A hash key is changed only after a core reset, since it also checks the nodes
in DRAM. A change without one makes every access through a node written under
the old key answer TREE_FAULT until a core reset. Host requests are taken only
while ENABLE is set. A request is taken with its first beat, and its second
beat is taken whatever ENABLE then is. Clearing ENABLE stops new requests, and
requests already taken complete.

8. Resets
=========

8.1 Reset of one domain
-----------------------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low. Each level
asserts its reset at once and releases it through a two-stage synchronizer in
its own domain. Every register takes the core reset at the first or second
rising edge of ``clk_core`` after ``rst_core_n`` falls, so every ``ready`` and
``valid`` output of the host, memory and crypto channels is low after the
second. A neighbour that samples at the third rising edge after the fall sees
it low, and one that samples at the second may not. No port accepts a
transfer while the logic behind it is in reset. After ``rst_core_n`` rises, a
neighbour sees every ``ready`` output low at each rising edge up to and
including the third, and ``mem_rsp_ready`` and ``crypto_rsp_ready`` high at
every rising edge from the eighth on.

The effect of each reset alone is given below.

=================  =================================================================================
Reset              Effect
=================  =================================================================================
``rst_core_n``     Clears every request in flight, the caches, the lock table, the root, the keys and
                   their shadow registers, CONTROL and, in the re-key revision, REKEY. The DRAM
                   controller, the encryption engine and the CXL transaction layer are reset with it
                   and drop their own requests in flight. Neither side of the register handshake is
                   reset, and a register access is taken only outside the core reset. An access that
                   is waiting is held and taken after the reset ends. A write held through the whole
                   reset loads its register at the third rising edge of ``clk_core`` after
                   ``rst_core_n`` rises. An access whose access cycle came before the reset is not
                   taken again. A write whose access cycle came before the reset is cleared by it,
                   and its ``reg_ack`` can still rise after the reset. A read whose access cycle came
                   before the reset returns the value before it.
``rst_reg_n``      Returns both sides of the handshake to idle, the core side through a synchronizer
                   of its own in the ``clk_core`` domain, and drops ``reg_ack``. REKEY and every other
                   register keep their values. An access whose core-side access cycle came before the
                   reset still takes effect. The register side takes no new request until it has seen
                   the core side idle, and samples ``reg_req`` first at the third rising edge of
                   ``clk_reg`` after ``rst_reg_n`` rises.
=================  =================================================================================

8.2 Minimum lengths
-------------------

``rst_core_n`` must stay low for at least 4 cycles of ``clk_core``, and
``rst_reg_n`` for at least 4 cycles of ``clk_reg``, with both clocks running.
These lengths cover the two-stage synchronizers and one cycle of margin. The
two resets may be applied in any order and may overlap. At power-up,
``rst_reg_n`` must fall before ``rst_core_n`` rises. After both resets at
their minimum lengths, from any power-up state, every register then holds its
reset value until software writes it.

9. Slice ports
==============

The slice's ports are registered next to their pins. The memory and pad
requests each leave from a two-entry skid buffer, so that ``mem_req_ready``
and ``crypto_req_ready`` reach only flops, and memory responses and pads pass
one register before any logic. A write's second beat always follows its first
in the next cycle. The top feeds each host channel straight to its slice. The
slice's ports are listed below, apart from the lock ports of section 6.1.

========================  =====  =====  ====================================================
Port                      Dir    Width  Description
========================  =====  =====  ====================================================
``clk_core``              in     1      core clock
``rst_core_n``            in     1      core reset, asynchronous, active low
``host_req_*``            in     ...    host request channel, as the top's ``hosth_req_*``
``host_rsp_*``            out    ...    host response channel, as the top's ``hosth_rsp_*``
``mem_req_valid``         out    1      memory request valid
``mem_req_ready``         in     1      memory request ready
``mem_req_header``        out    64     header with tag bits [9:7] and [5:4] zero
``mem_req_data``          out    256    write data
``mem_rsp_valid``         in     1      response for this slice, always accepted
``mem_rsp_header``        in     64     response header
``mem_rsp_data``          in     256    response data
``crypto_req_valid``      out    1      pad request valid
``crypto_req_ready``      in     1      pad request ready
``crypto_req_counter``    out    56     counter
``crypto_req_address``    out    32     crypto address
``crypto_rsp_valid``      in     1      pad for this slice, always accepted
``crypto_rsp_pad``        in     64     pad
``cfg_host``              in     2      host number, tied at the top
``cfg_enable``            in     1      CONTROL.ENABLE
``cfg_key``               in     64     the slice's active hash key
``scan_en``               in     1      scan shift enable
``scan_mode``             in     1      scan test mode
``scan_in``               in     4      scan chain inputs
``scan_out``              out    4      scan chain outputs
========================  =====  =====  ====================================================

Slice ``h`` uses scan chains ``scan_in[4h+3:4h]`` of the top, and the top's
own chains are 16 to 19.
