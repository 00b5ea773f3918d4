..
   ---------------------------------------------------------------------------
   spec.rst
   Intrados-LPM specification and implementation plan
   ---------------------------------------------------------------------------

##########################
Intrados-LPM Specification
##########################

1 Design
========

Intrados-LPM resolves IPv4 longest-prefix matches for a router search
coprocessor. It is built in IHP SG13G2 for 140 MHz and has two levels. The top,
``intrados_lpm``, takes requests from the host, resolves the first 12 key bits
from two on-chip SRAMs and hands the rest of each walk to one of four channels.
The channel partition, ``lpm_channel``, is hardened once and placed four times
(``u_channel0`` to ``u_channel3``). Each channel serves one RLDRAM controller,
runs on that controller's clock and resolves the last 20 key bits in five
RLDRAM levels. All channels hold identical tables, so any lookup can go to any
channel.

A channel can be stopped, reset and restarted over the register ring while the
other three keep serving lookups. With nothing pending, the root clock gates
stop the channel and top clocks.

The planned sizes and the counts of the first synthesis are given in the
following table.

==========================  ==========  ==================  ==========
Item                        Top         Channel, each       Block
==========================  ==========  ==================  ==========
Placed cells, planned       13,000      17,500              83,000
Cells at first synthesis    11,553      17,506              81,579
SRAM macros                 2           3                   14
Threads (``THREADS``)       none        128 (64 to 192)     512
==========================  ==========  ==================  ==========

``THREADS`` is a parameter of ``lpm_channel``. Its value is set once, after the
first synthesis, to bring the partition nearest its planned size, and it is not
overridden at instantiation. Any value from 64 to 192 holds the rate of
section 5. Thread numbers are 8 bits wide.

The first synthesis (run record "Run 1: first synthesis and the thread count")
tried 122, 124, 126 and 128 threads. The channel grows by about 70 cells a
thread, and 128 came nearest 17,500, so ``THREADS`` stays at 128. Nothing was
added to or removed from either level to move its count. The channel count
includes its three SRAM macros, and the top count is standard cells only. The
block count is four channels, the top's standard cells and its two SRAM macros
(4 x 17,506 + 11,553 + 2).


2 Lookup function
=================

2.1 Trie
--------

The 32-bit key is resolved in seven steps of a tree-bitmap trie with a 4-bit
stride, as listed in the following table.

==============  ============  ==========================  ==============
Step            Key bits      Storage                     Prefixes
==============  ============  ==========================  ==============
Direct table    31:24         ``u_dir_table``, 256x64     /0 to /8
TBM level       23:20         ``u_tbm_table``, 256x64     /8 to /11
L0              19:16         RLDRAM bank group 0         /12 to /15
L1              15:12         RLDRAM bank group 1         /16 to /19
L2              11:8          RLDRAM bank group 2         /20 to /23
L3              7:4           RLDRAM bank group 3         /24 to /27
L4              3:0           RLDRAM bank group 4         /28 to /32
==============  ============  ==========================  ==============

The direct table is indexed by key[31:24]. Each entry holds the route of the
longest prefix of length 0 to 8 that covers its /8, because the host expands
shorter prefixes into all the /8s they cover. An entry may name a TBM node, which
resolves key[23:20] and may point to an L0 node. A /8 prefix can be held either
in the direct entry or in bit 0 of the TBM node's internal bitmap. Each RLDRAM
level is one bank group, so each read of a walk goes to a new bank group.

2.2 Direct-table entry
----------------------

A direct-table entry is 64 bits wide. Its fields are listed in the following
table.

=======  =============  ==========================================================
Bits     Field          Content
=======  =============  ==========================================================
15:0     result         route index of the longest prefix /0 to /8 covering the /8
16       result valid   the result field holds a route
24:17    TBM index      address of the TBM node in ``u_tbm_table``
25       TBM valid      the /8 has a TBM node
63:26    unused         ignored by the hardware and written as zero
=======  =============  ==========================================================

2.3 Tree-bitmap node
--------------------

The TBM level and L0 to L4 share one 64-bit node format, given in the following
table.

=======  ================  =====  ==========================================
Bits     Field             Width  Content
=======  ================  =====  ==========================================
14:0     internal bitmap   15     prefixes of length 0 to 3 within the stride
30:15    external bitmap   16     children, or /32 prefixes in an L4 node
47:31    child pointer     17     index of the first child
63:48    result pointer    16     route index of the first result
=======  ================  =====  ==========================================

A node resolves one nibble n of the key. Internal bit 2^l - 1 + v marks the
prefix of length l (0 to 3) within the stride whose value is v, the top l bits
of the nibble. External bit n marks a child for nibble n. An L4 node has no
children, and its external bit n marks instead the /32 prefix whose last
nibble is n.

A node is evaluated for nibble n by the following rules. Result sums are taken
modulo 2^16 and child sums modulo 2^17.

1. The internal match is the longest l, tried from 3 down to 0, whose bit
   idx = 2^l - 1 + (n >> (4 - l)) is set. Its result is the result pointer plus
   the number of internal bits set below idx. A match replaces the best result
   so far.
2. In an L4 node with external bit n set, the result is the result pointer plus
   the number of internal bits set plus the number of external bits set below n.
   This /32 match takes precedence over any internal match of the node.
3. In the TBM node and in L0 to L3, an external bit n that is set gives the
   child index, the child pointer plus the number of external bits set below n.
   The next read is RLDRAM address {level + 1, child index}. The TBM node's
   child is L0 node {0, child index}.
4. The walk ends after L4, or at a node with no child for its nibble. The lookup
   returns the best result found (hit), or no result (miss).

For example, nibble 0xA tests internal bits 12 (l = 3, v = 5), 5 (l = 2, v = 2),
2 (l = 1, v = 1) and 0, in that order.

2.4 Route indices
-----------------

Results are route indices, not next hops. The results of a node are consecutive,
first in internal-bitmap order and then, in an L4 node, in order of the /32
nibble. The host keeps a table from route index to next hop, so two prefixes in
one node that share a next hop simply get two route indices. There are at most
65,536 route indices.

2.5 RLDRAM word and SEC-DED code
--------------------------------

An RLDRAM address has 20 bits. Bits 19:17 give the bank group, which equals the
level (0 to 4 for L0 to L4), and bits 16:0 the node index. Each level thus holds
up to 131,072 nodes in each channel. Lookups never read bank groups 5 to 7.
Node writes may address them and are not checked.

An RLDRAM word has 72 bits. Bits 63:0 hold the node and bits 71:64 the check
bits c[7:0] of an extended Hamming (72,64) code. The top computes the check bits
for each RLDRAM node write. Top-table words carry no code.

The code places the word on positions 1 to 71 of a Hamming code. Data bit i sits
on the (i+1)-th position, counting up from 3, that is not a power of two, as the
following table shows.

=========================  =================
Positions                  Bits
=========================  =================
1, 2, 4, 8, 16, 32, 64     c0 to c6
3, 5, 6, 7                 d0 to d3
9 to 15                    d4 to d10
17 to 31                   d11 to d25
33 to 63                   d26 to d56
65 to 71                   d57 to d63
=========================  =================

Check bit c[j] (j = 0 to 6) is the XOR of the data bits whose position has bit j
set. Check bit c[7] is the XOR of word bits 70:0, which gives the whole word even
parity.

A channel decodes each word it reads. The syndrome s[6:0] is the stored c[6:0]
XOR the recomputed c[6:0], and p is the XOR of all 72 bits received. The
outcomes are listed in the following table.

=========================  =====  ==============================================
Syndrome s                 p      Outcome
=========================  =====  ==============================================
0                          0      no error
0                          1      c7 flipped, the node is used as read
2^j                        1      cj flipped, the node is used as read
a data position, up to 71  1      that data bit is flipped back
above 71                   1      uncorrectable
not 0                      0      two bits flipped, uncorrectable
=========================  =====  ==============================================

A word with p = 1 and s up to 71 counts as corrected, whether the flipped
bit is a data bit or a check bit. A walk that corrects at least one word sets the
corrected flag of its result. An uncorrectable word ends the walk with status
ECC error. Corrected words are not written back. The host removes a stored error
by writing the node again.


3 Node writes
=============

3.1 Write path
--------------

A node write replaces one 64-bit word of the direct table, the TBM table or the
RLDRAM, and each write is atomic, so a walk reads either the old or the new word.
All node writes pass through ``write_buf``, which holds eight. A write takes an
entry when it leaves ``req_in`` for ``top_walk``, in request order, and frees it
when it completes. A write that finds ``write_buf`` full there is answered write
retry and is not performed. The request port therefore never stalls on writes.

A top-table write is performed by ``top_walk`` in request order and takes one
cycle of its SRAM from the lookup stream. An RLDRAM write is encoded and sent to
each running channel in request order, ahead of any later lookup to that
channel. A channel that is not running gets the write later, by replay, before
its first lookup after restart (section 9.3). Within a channel, the controller
accepts a write command before any read of a lookup that followed the write in
``dsp_fifo``, because the channel starts no lookup behind a write until that
write's command has been accepted.

A lookup accepted after a write sees the write in all channels. A lookup
accepted before a write reads each node either before or after it.

3.2 Completion
--------------

A write completes, and status write done is returned, when both of these hold:

a. the controllers of all channels have accepted the write command (a top-table write
   has been performed), and
b. all lookups accepted before the moment of (a) have been answered.

Rule (b) lets the host reuse the memory of nodes that a write has unlinked. A
walk that started before the write could otherwise still read a node that the
host has rewritten for another purpose, and return a wrong route with good
status.

Rule (b) is built with two epochs. Each lookup carries the epoch bit that is
current when it is accepted, and the top counts outstanding lookups for each
epoch, per channel and in its own pipeline. When a write reaches (a), the top
flips the current epoch as soon as the count of the other epoch is zero. The
write completes when the count of the epoch it closed reaches zero. Lookups lost
in a forced channel reset are removed from the counts when the reset asserts, so
for rule (b) they count as answered.

Writes complete one at a time, in request order, and only the oldest write in
``write_buf`` flips the epoch. A later write therefore cannot make current
again the epoch that an earlier write waits for, and under sustained lookups
each write still completes once the lookups of one epoch have drained.

A write that a channel has not yet received cannot complete while that channel
is stopped, in reset or out of service. While that lasts, at most eight writes
are held, and later writes are answered write retry.


4 Units and pipeline
====================

4.1 Top
-------

The top holds the units in the following table. All run on the gated
``clk_core`` except ``ring_node`` and the ungated branch of
``clock_reset_ctrl``.

======================  ==========================================================
Unit                    Function
======================  ==========================================================
``req_in``              request register and skid buffer, opcode decode
``top_walk``            direct-table and TBM reads, node evaluation, top-table
                        writes, lookups that end at the top
``dispatch``            least-loaded channel choice, per-channel and per-epoch
                        outstanding counts
``write_buf``           eight node writes, SEC-DED encoding, per-channel done
                        mask and send pointer, replay, completion
``rsp_merge``           round-robin merge of channel results, top results and
                        write answers, ring counters
``clock_reset_ctrl``    reset synchronizers, test multiplexers, root gate, stop
                        and reset sequencers for each channel
``ring_node``           register-ring node on ``clk_ring``, crossing to the
                        register file on ``clk_core``
======================  ==========================================================

A lookup is registered by ``req_in`` and reads the direct table and then the TBM
table in ``top_walk``. A lookup with no TBM node, or with no child for key[23:20],
ends at the top and goes to ``rsp_merge``. The others go to ``dispatch`` with
their key[19:0], tag, epoch, L0 node index and best result so far.
``dispatch`` sends each to the running channel with the fewest outstanding lookups
among those whose output register is empty. No choice waits on ``dsp_ready``, which
the channel drives late in the cycle, so a channel takes at most one word in two
cycles. A result leaves the counts one cycle
after ``rsp_merge`` takes it from its channel, from a register, so that a count
is one high for that cycle and never low. ``rsp_merge`` holds its answers while
``rsp_ready`` is low, so back-pressure reaches the channels through ``res_fifo``.

4.2 Channel
-----------

Each channel holds the units in the following table.

======================  ==========================================================
Unit                    Function
======================  ==========================================================
``dsp_fifo``            asynchronous FIFO from ``clk_core`` to ``mclk``, 8 entries
``res_fifo``            asynchronous FIFO from ``mclk`` to ``clk_core``, 8 entries,
                        whose read word leaves from a ``clk_core`` register
``thread_alloc``        free-thread list, context set-up from ``dsp_fifo``
``u_ctx_key``           context SRAM, key remainder and tag
``u_ctx_walk``          context SRAM, best result, level and status
``u_ctx_next``          context SRAM, next node address
``issue``               a ready vector of ``THREADS`` bits per bank group and one of
                        finished threads, a round-robin picker per vector, the
                        bank-group selector
``mc_if``               command register with a two-entry skid buffer, read-data
                        port register, node-write commands
``ecc_check``           syndrome, single-bit correction, double-bit detection
``child_index``         masked popcount and pointer add for child and result
``chan_ctrl``           test multiplexer, root gate, idle detection, stop
                        handshake with its ``clk_core`` synchronizer, reset
                        synchronizers
======================  ==========================================================

4.3 Thread loop
---------------

A thread waits for one RLDRAM read per level. The loop from node data at the
channel's read port to the same thread's next command takes 8 ``mclk`` cycles
without contention, as the following table shows. It has no spare cycle, so any
added stage must be paid for by merging two others.

====  ============================================  ===================================
Edge  Register loaded                               Work in the cycle before
====  ============================================  ===================================
1     read port register (data, tag)                input delay, 2.9 ns
2     syndrome, ``u_ctx_key`` and ``u_ctx_walk``    syndrome trees
      read address
3     corrected node, context read data             correction, SRAM access
4     next address, result, level, done             masked popcount and pointer add
5     ``u_ctx_walk`` and ``u_ctx_next`` written,    write-back
      ready bit set
6     picker candidate for each bank group          round-robin pick
7     ``u_ctx_next`` read address                   bank-group selection
8     command register                              SRAM access
====  ============================================  ===================================

The command register and the two skid entries behind it take the read data
of ``u_ctx_next`` through one multiplexer, whose select is formed from
registers before the read data arrives, because the SRAM leaves about 1.3 ns of
the cycle. The upper parts of the child and result pointers are incremented in
the correction cycle, so that the node evaluation at edge 4 adds only the low
bits and selects the upper part by their carry.

The bank-group selector never picks one group in two successive cycles. This
also gives each picker the cycle it needs to see the ready bit that the last
issue cleared. ``mc_if`` keeps the group of the last accepted read and never
presents a read to that group in the next cycle, so that its skid buffer cannot
undo the spacing. Two reads accepted in successive ``mclk`` cycles therefore
never address one bank group. The rule is about adjacent cycles, not about
adjacent reads. A rule that forbade any two reads in a row to one group would
stall for good whenever only one group has work, for example after a burst of
new lookups that all wait for L0.

The read port has no ready, so the loop never stalls. A thread that finishes
pushes its result into ``res_fifo`` when there is space and no other result is
parked. Otherwise it parks the result in ``u_ctx_walk`` and sets its bit in the
finished vector, so that space in ``res_fifo`` goes to parked results first. The
finished vector's picker registers its candidate, so a result that finishes
within two cycles after another parks may still pass it. A thread returns to
the free list only after its result is in ``res_fifo``.

A drain reads a parked result back through the context read port, which read
returns take in every cycle at the read peak. While a result is parked and
``res_fifo`` has space, ``issue`` therefore grants no read. With ``cmd_ready``
high the returns stop at most 35 cycles later (32 cycles of read latency, the
command register and two skid entries), and a drain needs only one cycle
without a return. Issue resumes once the last parked result has launched, or
while ``res_fifo`` is full. One drain is in flight at a time, picked
round-robin over the finished vector. A drained result that finds ``res_fifo``
full again, because a write done or a new result took the space, parks again
and is launched next, ahead of the picker, which has already passed it.
Otherwise a steady trickle of space could park the same results again on every
sweep. Read data whose tag names a thread that is not waiting for a read is
dropped.


5 Rate
======

5.1 Sustained rate
------------------

The sustained rate is 0.6 lookups per ``clk_core`` cycle (three per five
cycles). It is shown at the worst case, with all reads returned after 32
cycles, all walks five levels deep and ``cmd_ready`` high. The following table
derives the load on each channel with all four running.

====================================  ============  ===========================
Quantity                              Value         Derivation
====================================  ============  ===========================
Lookups per channel per cycle         0.15          0.6 / 4
Reads per channel per ``mclk`` cycle  0.75          0.15 x 5 levels
Cycles per level                      40 at most    32 read latency + 8 loop
Cycles per lookup                     about 220     5 x 40, entry and exit
Busy threads per channel              about 33      0.15 x 220
====================================  ============  ===========================

A channel can issue at most one read per cycle. Even the smallest allowed
``THREADS`` (64) is nearly twice the busy threads, so the rate is held over the
whole range. The figures assume that ``mclk`` is no slower than ``clk_core``,
since the clocks are asynchronous at one nominal frequency.

The workload run of the testbench (``+test=workload`` in the bench run
``signoff run signoff/intrados_lpm.toml --only design,bench``) measured 0.80
lookups per ``clk_core`` cycle over its sustained window, against the goal of
0.6, with every lookup walking five levels. This is the read peak of four
channels (4 x 1 read per cycle / 5 levels), so each channel issued a read in
nearly every ``mclk`` cycle of the window. The figure is a cycle count of the
RTL and does not rest on an SRAM timing model.

With one channel stopped, the other three serve 0.45 lookups per ``clk_core``
cycle. Each is held to the same 0.75 reads per cycle, which gives 0.15 lookups
per cycle per channel with five-level walks. Holding 0.6 would take 1.0 read per
cycle in each running channel, the bare peak, which leaves no cycle for node
writes and no slack for the bank-group spacing. The request port applies the
back-pressure through ``req_ready``.

5.2 Answer time
---------------

A lookup is answered within a bounded time of its acceptance under any load,
read latency and clock ratio that the Intrados-LPM Interface allows, so that a
host can time out the lookups that a forced reset loses (Interface, section
5.4). The bound is derived below for a lookup X, in cycles in which
``rsp_ready`` is high. It holds while every ``mclkN`` runs, no slower than
``clk_core`` (Intrados-LPM Clocking and Reset Note, section 5.1), and every
controller holds ``mcN_cmd_ready`` high. Cycles in which a controller holds it
low, or in which no channel is running (STATUS[15:12] all 0), add to the bound.

A step of X that goes on whatever ``rsp_ready`` does is bounded in all cycles,
and a step that waits for ``rsp_merge`` to take a result is bounded in cycles
with ``rsp_ready`` high. Their sum therefore bounds the count of cycles with
``rsp_ready`` high, because no step is counted in fewer cycles than it takes.
``mclkN`` is no slower than ``clk_core``, so a count of ``mclk`` cycles also
bounds the ``clk_core`` cycles. The terms use T for ``THREADS``, R = 35 for the
longest time from a grant to its read return (command register, two skid
entries and 32 cycles of latency), and M = 6 for the longest wait of a source
for ``rsp_merge``, which grants its six sources round-robin.

The number of grants that X's channel issues from X's allocation to X's last
read return is at most G = 5 (5T + R + 8). At each level X's bank group takes at
least one grant in five while X's ready bit is set, since the selector searches
from the group after the last one issued, and at most T - 1 threads are ahead
of X in its picker. At most R + 8 more grants follow while X's read and its loop
run.

In that time each ``mclk`` cycle is one of the following: a grant (at most G),
a cycle after a grant in which only the granted group had work (at most G), a
cycle with nothing to issue while X's read is in flight (at most 5 (R + 8)), a
cycle in which a node write holds the command port (about 6 cycles for each of
at most 16 writes, the 8 held in ``write_buf`` when X is accepted and 8 that
cannot complete before X), or a cycle in which ``issue`` holds for a parked
result. A hold cycle carries a read return (at most G + R), a drain launch or
one of the three cycles while that drain is in flight. A launch either frees a
parked result, at most T + G of them, or parks it again because a push from
elsewhere filled ``res_fifo``, a new result (at most G) or a write done (at most
16). The walk therefore takes at most W = 11 G + 4 T + 6 R + 200 cycles.

The terms of the bound are given in the following table, with the values for
T = 128 (cycles marked h are cycles with ``rsp_ready`` high).

=====================================  ===================================  ==================
Step of X                              Bound                                T = 128
=====================================  ===================================  ==================
Walk, allocation to last read return   W = 279 T + 2,775                    38,487
Parked, until in ``res_fifo``          P = (T + 18) (M h + R + 5)           876 h + 5,840
Requests ahead in the top and words    2 (W + P) + 20                       1,752 h + 88,674
ahead in the channel, until allocated
``res_fifo`` and ``rsp_merge`` to the   10 M h + 6                           60 h + 6
response port
Total                                  975 T + 10,895                       135,695
=====================================  ===================================  ==================

The third row rests on the first two. Every thread that is busy at a given
moment is free within W + P of it. At most 11 requests are ahead of X in
``req_in``, ``top_walk`` and ``dispatch``, and at most 10 words ahead of it in
its channel (the output register, ``dsp_fifo`` and the entry register), against
at least 64 threads in each channel. X is therefore dispatched within W + P and
allocated within another W + P. A parked X has ahead of it at most the retried
result and T - 1 results in the round-robin drain. Each space in ``res_fifo``
that ``rsp_merge`` frees by a pop, at most M cycles with ``rsp_ready`` high
apart, lets one of them leave, unless a write done (at most 16) or a new result
that finished within two cycles of X's park (at most 2) takes it. Each drain
waits at most R cycles for the returns in flight and 5 for its launch and push.

With T = 128 a lookup is thus answered within 136,000 ``clk_core`` cycles in
which ``rsp_ready`` is high. The bound is 73,295 cycles for T = 64 and
198,095 for T = 192. It is far above the times seen in the testbench (section
13), because it takes every wait at its worst at once. A write has a
``write_buf`` entry ahead of it for each earlier write that has not completed,
and each of those completes once the lookups of one epoch have been answered,
so a write with n writes ahead of it completes within (n + 2) times the bound.


6 Memories
==========

The design uses 14 SRAM macros of the PDK, listed in the following table. Each
sits behind a wrapper that ties the BIST inputs off, sets the bit mask to all
ones and ties ``A_DLY`` and ``B_DLY`` to 1.

================================================  =================  =======  ================
Instances                                         Wrapper            Per      Size (um)
================================================  =================  =======  ================
``u_top_walk.u_dir_table``, ``u_tbm_table``       lpm_sram_sp256x64  top      784.48 x 118.78
``u_ctx_key``, ``u_ctx_walk``, ``u_ctx_next``     lpm_sram_dp256x32  channel  702.83 x 136.97
================================================  =================  =======  ================

The single-port wrapper serves ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and the
two-port wrapper ``RM_IHPSG13_2P_256x32_c2_bm_bist``. In the two-port macro,
port A writes and port B reads, both on the gated ``mclk``. Loop writes take
priority over writes from ``thread_alloc``.

Read data appears 5.3 ns after the clock at the slow corner. Each SRAM output
therefore goes straight into a register placed at the macro's pins, with no
logic between. The two-port macro has no conflict handling, so a read and a
write of one address in one cycle return undefined data. The loop does not read
and write one thread's context in the same cycle.

Reset does not clear any SRAM, and the contents of the direct and TBM tables are
undefined after power-up.


7 Clocks and modes
==================

7.1 Clocks
----------

The block has the clocks in the following table. The ``mclk`` clocks are
asynchronous to ``clk_core`` and to each other, and ``clk_ring`` is
asynchronous to all of them.

================  ==========  =========  =========  =========================  ==============================
Clock             Pin side    Frequency  Period     Source                     Domain
================  ==========  =========  =========  =========================  ==============================
``clk_core``      north       140 MHz    7.143 ns   chip PLL                   top logic, each channel's
                                                                               ``clk_core`` side
``mclk0..3``      south       140 MHz    7.143 ns   controller N               channel N's thread engine
``clk_ring``      west        25 MHz     40 ns      register ring              ring node
``clk_scan``      north       20 MHz     50 ns      test pin                   every root, in shift only
================  ==========  =========  =========  =========================  ==============================

7.2 Roots, gates and the ungated branch
---------------------------------------

Each root starts with a test multiplexer (``lpm_clock_mux``), which selects
``clk_scan`` when ``test_mode`` is 1. The roots are built as follows.

* ``clk_core`` in the top passes the multiplexer and then splits. The ungated
  branch clocks the wake, stop and gate-enable logic and their synchronizers.
  The root gate (``lpm_clock_gate``, an ``sg13g2_slgcp_1`` with its test enable
  on ``test_mode``) feeds the gated tree, which clocks the rest of the top's
  ``clk_core`` logic and the channels' ``clk_core`` pins.
* ``clk_ring`` passes its multiplexer into the ring tree with no gate, because
  the ring node must forward every packet.
* ``mclk`` in each channel passes the multiplexer and splits into an ungated
  branch for ``chan_ctrl`` and a root gate for the gated ``mclk`` tree. The
  ungated branch's registers get a buffer tree of their own, and delay cells
  ahead of it bring it to within 0.25 ns of the gated tree's insertion, since
  the block's skew limit is 0.6 ns.
* A channel's ``clk_core`` pin feeds its ``clk_core`` side directly. It already
  comes from the top's gated tree and carries ``clk_scan`` in shift mode.

In shift mode ``clk_scan`` reaches the channel's ``mclk`` root across the
channel, through a run of size-16 buffers from its pin among the pins to the
top, and the channel's ``clk_core`` side through the top's gated ``clk_core``
tree. The two sides therefore see clk_scan at different times, and each
side's ports face registers of the top on the same tree as their own. The
channel's shift SDC times the ``clk_core`` pin as a clock of its own,
``clk_scan_core``, with clk_scan's waveform, and the ports of each side count
from the mean arrival of that side's registers. No delay cell serves shift
hold in a func path across a channel pin.

A register on the ungated branch that meets a port, such as the one that samples
``req_valid``, is balanced to the gated tree's insertion. Port registers must sit
near the mean clock arrival.

Every channel output that the top samples on ``clk_core`` leaves from a
``clk_core`` register in the channel: ``dsp_ready``, ``res_valid``, the read word
of ``res_fifo`` and ``stop_ack``, which passes a two-stage synchronizer after the
ungated ``mclk`` branch. Each crossing between ``mclk`` and ``clk_core`` so lies
inside one level, and the channel's timing view carries no ``mclk`` latency into
the top's ``clk_core`` paths.

The multiplexer and the root gate of each root stand on the rows next to the
clock's pin, because the tree builder leaves the net from the pin unbuffered.
The root gate has only a size-1 cell in the kit, so a size-16 buffer next to it
drives the first wire of the tree.

The tree builder runs with its insertion delay off in the channel, since with
it on it padded every ``mclk`` register to the latest one behind an inferred
gate. Registers behind the inferred gates so arrive up to 0.8 ns after the
others. The controller command registers, which meet ports, take no inferred
gate and sit near the mean arrival. Registers that hang straight on a root's
net, ahead of its gate or on the ``clk_core`` pin, are taken off it while the
tree builder runs and get a buffer tree of their own, padded to within
0.25 ns of the rest of their clock.

The top's ``clk_core`` tree is built by the flow's own step. Every clock gate that
synthesis infers stands at the root beside the root gate, each with a size-16
buffer. The dispatch head and the channels' ``dsp_data`` registers take no
inferred gate, because their enables come through the channel choice, late in
the cycle, and a gate at the root sees the clock about 1.3 ns before its
registers do. The registers of each gate, those of the root gate and the ungated branch
each get a binary tree of ``sg13g2_inv_16`` over the eight core columns that they
fill, with nodes at most 430 um apart and no leaf of more than 64 registers. The
channels' ``clk_core`` pins hang on two trunks along their north edges. The tree
builder then builds only the leaves, from buffers no stronger than ``sg13g2_buf_8``,
since each drives at most eight registers within 60 um. With ``sg13g2_buf_16`` its
833 buffers took 4.8 points of the top's utilization (run 20, run 21 record). Delay
cells bring every leaf to within 0.25 ns of the latest, counting each channel's own latency from its timing view
(1.06 to 1.13 ns at the slow corner). At the clock-tree stage this gives 2.52 ns of
insertion and 0.21 ns of skew (run 9). A tree-builder net that drives more than
eight clock pins gets a level of size-16 buffers in groups of eight, for the
kit's fanout limit, ahead of the balancing. The tree builder alone gave 4.13 ns and
1.26 ns, because it reached every gate through one tree across the band and its
registers through another.

7.3 Gate enables
----------------

A gate closes only at the end of an idle count, and the latch of
``sg13g2_slgcp_1`` makes the change free of glitches. Each enable register
resets to 1, which holds the gate open while its domain is in reset. The opening
and closing conditions are given in the following table.

==================  ================================  ==========================================
Gate                Opens on                          Closes after
==================  ================================  ==========================================
top ``clk_core``    ``req_valid`` (sampled on the     16 ``clk_core`` cycles with nothing
                    ungated branch), a ring access    pending anywhere, if CONTROL[8] is 1
channel ``mclk``    the synchronized "``dsp_fifo``    16 ``mclk`` cycles idle (no thread busy,
                    holds an entry" level, a change   FIFOs empty, ``mc_if`` empty, no parked
                    of the synchronized               result)
                    ``stop_req``
==================  ================================  ==========================================

Nothing is pending in the top when no lookup or write is outstanding, no answer
waits in ``rsp_merge``, no ring access is in progress and no channel sequence of
section 9 is running. ``req_ready`` is low while the top's gate is closed. The
"``dsp_fifo`` holds an entry" level is a ``clk_core`` register in the channel
that shows the FIFO's write side. CONTROL[8] reaches only the top's gate, since
the channel has no port for it. A channel's gate therefore closes when the
channel is idle, whatever the value of CONTROL[8].

At the top every inferred gate stands in the rows below the root of the
``clk_core`` column tree, far from the logic that computes its enable. Each
enable whose driver lies more than 60 um away is therefore driven from
beside the gate: by the driver itself where it loads nothing else and is not
a register, and otherwise through a ``sg13g2_buf_4`` placed there.

7.4 Modes and scan
------------------

The block has two modes, each with its own SDC at each level, as the following
table shows.

========  =============  ===========  ======================================  ===============================
Mode      ``test_mode``  ``scan_en``  Clocks                                  Resets
========  =============  ===========  ======================================  ===============================
func      0              0            ``clk_core``, ``mclk0..3``,             as section 8
                                      ``clk_ring``
shift     1              1            ``clk_scan`` alone, through every root  ``rst_n`` held high
========  =============  ===========  ======================================  ===============================

In shift mode the root gates are held open by their test enable. The channel's
shift SDC names the clock on its ``clk_core`` pin ``clk_scan``. ``test_mode``
holds the outputs of the reset synchronizers inactive, but their own stages are
reset by ``rst_n`` and sit on the chains, so ``rst_n`` must be held high while
the chains shift. For the same reason ``test_mode`` holds each channel's reset
input high at the top: the channel reset is ``rst_n`` and not the sequencer's
reset register, which shifts with its chain.

The block has 20 scan chains, allotted as the following table shows. No chain
crosses a root.

==============  ==============  ==============================================
Chains          Level           Clocks in func
==============  ==============  ==============================================
0 to 3          top             three on ``clk_core``, one on ``clk_ring``
4N+4 to 4N+7    channel N       three on ``mclk``, one on the ``clk_core`` side
==============  ==============  ==============================================

In shift every root carries ``clk_scan``. At the top a port budget counts
from the mean arrival over all of the level's registers, so a port that func
times from an earlier clock's registers misses hold in shift by the
difference of the two means. Such top ports (host, ring and scan) get delay
cells next to their port buffer, by their func hold slack less that
difference at each corner, with a margin of 0.25 ns, because flat timing
counts the channels' registers into the mean and the top's views do not.
In the channel each side's ports count from their own side's mean (section
7.2), and a port that still misses shift hold after the tree gets cells
behind its port buffer, counted in a shift-mode session at each corner.

The chains are stitched after synthesis. In the RTL the top ties its own
``scan_out[3:0]`` low and connects ``scan_in[4N+7:4N+4]`` and
``scan_out[4N+7:4N+4]`` to ``u_channelN``, and each channel ties its
``scan_out[3:0]`` low.


8 Resets
========

8.1 Structure
-------------

The chip reset ``rst_n`` asserts asynchronously everywhere and releases through
each domain's own two-stage synchronizer (``lpm_reset_sync``). Each synchronizer
asserts its output as soon as its input falls, releases it on the second clock
edge after its input rises (the third if the first stage resolves late), and is
held inactive by ``test_mode``. The
synchronizers are listed in the following table.

=========  ================================  ================================================
Level      Synchronizer clock                Releases
=========  ================================  ================================================
top        a leaf of the gated ``clk_core``  the top's logic on the gated tree
top        ungated ``clk_core`` branch       wake, stop and gate-enable logic
top        ``clk_ring``                      the ring node
channel    ``clk_core`` pin                  the channel's ``clk_core`` side, FIFO ends there
channel    a leaf of the gated ``mclk``      the thread engine, FIFO ends there
channel    ungated ``mclk`` branch           ``chan_ctrl``, the stop acknowledge
=========  ================================  ================================================

Each synchronizer is clocked from a leaf of the tree that clocks the flops it
releases. Release is then timed against the clock that those flops see, which
meets recovery at the slow corner and removal at the fast one. Only the stop,
wake and gate-enable logic uses the ungated branches.

The top drives each channel's ``rst_n`` pin with ``rst_n`` AND NOT that
channel's reset bit, a ``clk_core`` register in ``clock_reset_ctrl``. A channel
reset therefore asserts and releases in the same way as the chip reset, for that
channel alone.

8.2 Minimum lengths
-------------------

The minimum length of each reset is given in the following table. The testbench
applies each reset at exactly this length.

==================  ===================================================================
Reset               Minimum length
==================  ===================================================================
``rst_n``           low for 100 ns
channel reset       16 ``clk_core`` cycles (114.3 ns), and until the top has seen
                    ``stop_ack`` low
==================  ===================================================================

Assertion needs no clock. A flop that must hold a value after reset has an
asynchronous reset from its domain's synchronizer. Both ends of ``dsp_fifo`` and
``res_fifo``, all ``lpm_sync`` cells and both registers of each toggle handshake
are cleared by the same reset, so each crossing starts empty and balanced on
both sides without a clock edge. Wide data registers without a reset are
qualified by flags that have one.

Two things in the chip reset need time. The reset must first reach all reset
pins through its buffer tree at the slow corner. Each root gate must then open.
Its enable register is set at once, but the gate's latch takes the enable only
while its clock is low, so the gated tree runs again within one period of its
root clock (7.143 ns). The synchronizers on gated leaves thus have a running
clock when the reset is released. Together these need about 10 ns, and 100 ns
leaves a wide margin. Note that ``rst_n`` does not clear the controllers. A read
accepted just before ``rst_n`` can return up to 32 ``mclk`` cycles (229 ns)
later, after its thread number has been given to a new lookup. The controllers
must therefore be reset with ``rst_n``.

The channel reset clears the channel's three domains, which are a subset of
those that ``rst_n`` clears, and 16 ``clk_core`` cycles exceed the 100 ns that
suffice there. A drained channel has closed its gate, and the reset reopens it
within one ``mclk`` period. The handshake adds one condition. ``stop_ack`` is the
output of the channel's ``clk_core`` synchronizer of the acknowledge, which the
channel's ``clk_core`` reset synchronizer clears, so it falls as soon as the
channel reset asserts. The top's synchronizer of ``stop_ack`` is cleared only by
``rst_n``, so it can show the old acknowledgement for up to three ``clk_core``
cycles. The top holds the reset until that synchronizer shows 0, so that the
acknowledgement it waits for after the release is a new one. This takes three
cycles at most and lies inside the 16.

8.3 Reset of one domain
-----------------------

A channel reset is the only reset of part of the block. The top's ``clk_core``
and ``clk_ring`` domains are reset only by ``rst_n``. A channel reset clears, in
that channel, all threads, both ends of both FIFOs, ``mc_if``, ``chan_ctrl``
and the channel's synchronizers. It leaves the RLDRAM, the controller, the top's
tables, ``write_buf``, the ring counters and the other channels as they are.
While it lasts, the channel takes no dispatch transfer, offers no result,
presents no controller command and drops any read data. The top and the other
channels keep serving lookups.

The domains of the block leave a reset at different clock edges. A crossing
stays closed until both of its sides are out of reset. ``dsp_ready`` and
``res_valid`` stay low until both sides of the channel are out of reset, and a
ring request waits in its handshake until the top's ``clk_core`` logic is out
of reset.


9 Stop, restart, reset and idle
===============================

9.1 Channel states
------------------

Each channel is in one of the states in the following table, which STATUS shows
on the ring. A channel is running when ``dispatch`` may send it lookups and
writes.

=========================  ========  ========  ==============  =======  ============
State                      stopped   in reset  out of service  running  stop request
=========================  ========  ========  ==============  =======  ============
running                    0         0         0               1        0
draining (steps 1 to 3)    0         0         0               0        0, then 1
stopped                    1         0         0               0        1
in reset                   0         1         0 or 1          0        1
waiting for ``stop_ack``   0         0         0 or 1          0        1
out of service             1         0         1               0        1
restarting (step 5)        0         0         0               0        0
=========================  ========  ========  ==============  =======  ============

The stop request column is STATUS[23:20], one bit for each channel. The bit is 1
while the top holds the channel's ``stop_req`` high: from step 2 of section 9.2,
when ``stop_req`` rises, to step 5 of section 9.3, when it falls, and through a
channel reset (section 9.4) and a forced reset after the drain time-out (section
9.5). A draining channel reads 0 until ``stop_req`` rises and 1 after. A stop
bit cleared before then returns the channel to running with the bit still 0.
Once the bit reads 1, clearing the stop bit no longer cancels the stop, and the
channel is stopped before it restarts (section 9.3). The chip reset clears the
bit.

Every STATUS field is taken at the ``clk_core`` edge at which the read is
taken, from the value held in the cycle that ends there, so one read gives a
consistent state. A read taken at the edge where ``stop_req`` rises returns 0,
and one taken at the next edge returns 1.

With the field, a draining channel whose ``stop_req`` has risen, a channel in
reset and one waiting for ``stop_ack`` read 1, and a restarting channel reads 0.
A reset request that waits in the drain or behind a restart does not show in
STATUS, and CONTROL's reset bit tells that it is pending.

The releases that show the field are given in the following table.

=============  ===========================================================
Release        STATUS[23:20]
=============  ===========================================================
1.1            reads 0, because the layout has no such field
1.2            stop request, added by ECO 1 to release 1.1's layout
1.3 and later  stop request, built from the RTL
=============  ===========================================================

On release 1.1 a stopped channel reads stopped 1 with stop request 0, which no
later release shows, so software can tell release 1.1 from the later ones by
one STATUS read while any channel is stopped.

9.2 Stop
--------

A ring write that sets a channel's stop bit (CONTROL[3:0]) starts a four-phase
handshake between ``clock_reset_ctrl`` and the channel's ``chan_ctrl``. The
steps are the following.

1. From the next ``clk_core`` edge ``dispatch`` sends the channel no new lookup
   or write, since the sequencer acts on the stored bit one edge later. Writes
   for it are held in ``write_buf`` and still go to the running channels. The
   stopped channel gets them later by replay.
2. The top raises ``stop_req`` once no transfer to the channel is pending, and
   at least two ``clk_core`` cycles after the last one.
3. The channel finishes all threads, pushes all results into ``res_fifo`` and
   has all write commands accepted by its controller. It waits until
   ``dsp_fifo`` is empty at both ends and ``res_fifo`` is empty at its ``mclk``
   end. It then raises ``stop_ack`` and closes its root gate.
4. The channel is stopped when the top sees ``stop_ack``, its outstanding count
   for the channel is zero and ``res_fifo`` is empty, and all three have held
   for four ``clk_core`` cycles.

Step 3 tests the write end of ``dsp_fifo`` through the synchronized
"``dsp_fifo`` holds an entry" level, which is the only view of it that reaches
``mclk``. The level changes one cycle after a transfer, and step 2 keeps
``stop_req`` at least a cycle behind it. The two synchronizers then cannot
reorder them, and the channel cannot acknowledge a stop with an entry still
crossing.

``res_fifo`` is empty at its ``mclk`` end once the top has read every entry and
the read pointer has crossed back. Without this condition a write done could
still be crossing when the top declared the channel stopped. A reset after the
stop would then discard it, and the replay would perform the write a second
time. The four-cycle hold of step 4 covers the separate crossings of
``stop_ack`` and of the FIFO's write pointer.

``chan_ctrl`` runs on the ungated branch, opens the gate on any change of the
synchronized ``stop_req`` and raises ``stop_ack`` there, so a channel that has
gated itself still answers a stop.

9.3 Restart and write replay
----------------------------

Clearing the stop bit of a stopped channel that is in service restarts it, as
follows.

5. The top drops ``stop_req``. The channel opens its gate and drops ``stop_ack``.
   When the top sees ``stop_ack`` low, ``write_buf`` sends the channel, in
   request order, every write held back for it. ``dispatch`` then uses the
   channel again.

``write_buf`` keeps one send pointer per channel, and every entry behind it has
been sent to that channel. A stop never moves the pointer back. Only a channel
reset does, to the oldest entry, and the entries that the channel has completed
are skipped on the way. A write that was already in ``dsp_fifo`` when a stop
began is therefore never sent twice. ``dispatch`` sends a channel no lookup
while a write waits for it, so the first lookup after a restart sees every
write accepted before it. An entry is freed only after its write done, which
needs every channel to have completed the write and so to have been sent it.
No send pointer can therefore rest on a freed entry.

A stop bit cleared before ``stop_req`` has risen returns the channel to running
at the next ``clk_core`` edge, and sending continues from the channel's pointer. Once
``stop_req`` has risen, the top keeps it high until the channel is stopped as in
step 4, and only then restarts it by step 5. A withdrawn stop thus completes
the whole handshake, and a ``stop_ack`` that is still on its way cannot close a
later stop early. If the drain never finishes, for example because the
controller has stopped answering, only a channel reset ends the stop.

9.4 Channel reset
-----------------

A ring write of 1 to a channel's reset bit (CONTROL[7:4]) runs the following
sequence. The bit reads 1 until the sequence has finished.

1. A running or draining channel is first stopped as in section 9.2. The drain
   time-out of section 9.5 runs meanwhile.
2. The top asserts the channel reset for 16 ``clk_core`` cycles and until its
   synchronizer shows ``stop_ack`` low. The channel's send pointer moves back to
   the oldest entry of ``write_buf``.
3. The top releases the reset, keeps ``stop_req`` high and waits for
   ``stop_ack`` to rise again. The sequence has then finished.
4. A channel that is out of service stays stopped. Otherwise it stays stopped if
   its stop bit is set, and restarts as in section 9.3 if it is clear.

The channel reset is asserted only from the stopped state or by the drain
time-out. A reset requested while a restart waits for ``stop_ack`` low waits
for the restart to finish. The channel then returns to running, and a new stop
begins at once.

A drained channel holds no lookup and no unanswered write, so its reset loses
nothing. The replay after its restart repeats no write that the channel had
completed.

9.5 Drain time-out and out of service
-------------------------------------

A controller that no longer answers would keep a reset waiting forever in the
drain. After a reset request, a timer of 4,096 ``clk_core`` cycles therefore runs
while the drain has not finished. It counts only while that channel's
``res_fifo`` is empty at the ``clk_core`` end, and restarts from zero whenever a
result is taken from it. A host that holds ``rsp_ready`` low thus keeps
``res_fifo`` full and cannot cause a time-out.

On expiry the reset asserts at once (step 2 of section 9.4). ``stop_req`` is
raised as well if it was still low, so that ``stop_ack`` rises after the reset
however far the drain had got. The lookups outstanding in the channel are added
to its LOST counter, removed from the epoch counts, and get no response. The
host must time them out. The channel is then out of service. ``dispatch`` does
not use it, and replay does not start, until the host writes 1 to its RELEASE
bit. A command that ``mc_if`` is presenting when the reset asserts is withdrawn,
and a read accepted before it can still return data. The host must therefore
reset the controller, or see it idle, before it writes RELEASE, to keep late
read data away from new threads.

Writes that the controller had accepted but whose write done the reset
discarded are replayed after RELEASE, so the channel performs them twice. Each
channel has one node write in flight at a time and reports write done in the
order in which its controller accepted the writes. The write dones that a forced
reset discards are therefore always the newest ones, and their replay in request
order leaves each node with its last value. A write is never performed again
once its write done has been returned to the host.

9.6 Idle
--------

The gates of section 7.3 close by themselves when nothing is pending, and the
channel's stop handshake works on its ungated branch, so stops, resets and
restarts behave the same whether a channel is gated or not.

9.7 Model check
---------------

The protocol of this section is checked with a Murphi model (``make model``).
It follows lookups and node writes from the request port to their responses
through stops, drains, resets and restarts of channel 0, while channel 1 always
runs. The model holds the following:

* in channel 0, ``dsp_fifo`` and ``res_fifo`` with pointer crossings that lag
  their writers, one thread, ``mc_if`` with its two-entry skid buffer, a
  controller that can stop answering, and ``chan_ctrl`` on the ungated branch
  with idle gating and the synchronizers of ``stop_req``, ``stop_ack`` and the
  "``dsp_fifo`` holds an entry" level
* channel 1, which serves each entry in one step, so that a write must complete
  in two channels and a lookup can go to either
* in the top, the request pipeline, ``dispatch``, ``write_buf``, the epoch
  counts, ``rsp_merge`` and the sequencer of channel 0
* a ring that sets and clears the stop bit, requests resets and writes RELEASE.

Every crossing stays in flight until a separate step delivers it, so every
order of the two sides is explored. A message that the receiving state does not
expect fails an assertion. The properties checked are listed in the following
table.

========================  ============================================================================
Kind                      Property
========================  ============================================================================
invariant and assertion   Each outstanding lookup is held in exactly one place, and no result comes
                          for a lookup that is not outstanding.
invariant                 The outstanding counts per channel and epoch equal the lookups held.
invariant and assertion   A lookup lost in a forced reset is counted in LOST once and never answered.
assertion                 A write is performed at most once in each channel, apart from the repeat
                          after a forced reset (section 9.5).
assertion                 No write is performed after its write done.
assertion                 A write completes only under rules (a) and (b) of section 3.2.
assertion                 A lookup accepted after a write reads the node as that write left it.
invariant                 A completed write stays in every channel.
invariant                 A stopped channel holds no lookup, thread, command, result or unfinished
                          write.
assertion                 The top never returns a channel to service while its ``stop_ack`` is high.
assertion                 Read data never arrives for a thread that is not waiting, or at a closed
                          gate.
liveness                  From every state, a state can be reached in which every request is answered
                          or lost, every write is complete and channel 0 is in service.
========================  ============================================================================

The model runs at the two sizes in the following table. Both have one thread
per channel, one-entry FIFOs, top pipeline and controller read queue, and a
two-entry skid buffer. A ring event is a stop-bit set, a reset request or a
controller that stops answering. Clearing the stop bit and writing RELEASE are
not limited. Two lookups with two writes also pass (11,794,132 states), but take
about eleven minutes, which is past the five-minute limit of each run.

=================  =======  ======  ===========  ==========  ===========  ========
Run                Lookups  Writes  Ring events  States      Rules fired  Result
=================  =======  ======  ===========  ==========  ===========  ========
lpm_stop_writes    1        2       3            3,274,080   18,816,366   no error
lpm_stop_lookups   2        1       3            1,788,572   9,581,216    no error
=================  =======  ======  ===========  ==========  ===========  ========

The deadlock check of rumur is switched off, because the final state has no
move left once the ring events are spent, and the liveness property takes its
place. ``make model`` also runs seven mutants. Each undoes one fix with a
one-line edit and must fail with its own message. The Intrados-LPM Design
Review lists them against the findings they cover.

The model found the five cases in the following table on the protocol as it
was first written. Each fix is now a rule of this specification, and the design
review gives each failing case in full (R27 to R31).

=======  ===========================================  ====================================  =========
Finding  Case                                         Rule                                  Section
=======  ===========================================  ====================================  =========
1        A stop cleared after ``stop_req`` had risen  ``stop_req`` stays high until the     9.3
         left a ``stop_ack`` on its way, which a      channel is stopped
         second stop took as its own
2        A withdrawn stop replayed a write that was   send pointers move back only on a     9.3
         still in ``dsp_fifo``                        channel reset
3        The top declared a channel stopped with a    ``stop_ack`` waits for ``res_fifo``   9.2
         write done still in ``res_fifo``             at its ``mclk`` end, and the top
                                                      holds its condition for four cycles
4        Write dones reported out of order lost a     write dones in acceptance order,      9.5, 3.2
         newer write after a forced reset             completions in request order
5        A completed write's entry was freed while    an entry is freed only after its      9.3
         ``dispatch`` still held the write            write done
=======  ===========================================  ====================================  =========

The model also settled the points in the following table, which the protocol
had left open.

==============================  =============================================================  =========
Point                           Decision                                                       Section
==============================  =============================================================  =========
Writes during a stop            the channel gets neither lookups nor writes from the edge      9.2
                                where its stop begins
Assertion of a channel reset    only from the stopped state or by the drain time-out,          9.4, 9.5
                                which also raises ``stop_req``
Reset during a restart          waits for the restart, then a new stop begins                  9.4
Drain time-out                  the model lets it expire wherever its condition holds,         9.5
                                which covers every timer length
Repeat after a forced reset     only the newest writes, replayed in request order              9.5
Lost lookups and rule (b)       a lost lookup counts as answered                               3.2
Late read data                  dropped, and the host resets the controller before RELEASE     9.5
Epoch of a waiting write        the model latches "drained" for each write, and the RTL        3.2
                                completes writes one at a time
==============================  =============================================================  =========

The model holds ``write_buf`` as a sent mask and a done mask per channel and
lets several writes wait on their epochs at once. The RTL keeps a send pointer
per channel and completes one write at a time. Writes are sent in order, so the
sent entries are always those behind the pointer, and the RTL's order of
completion is one of those that the model allows.

The model leaves out the following, which the testbench or the review must
cover instead:

* a second stopped channel, and the crossings, gate, threads and controller of
  channel 1
* the top's root gate
* the read-pointer return of both FIFOs, which can only delay a ``stop_req`` or
  a push
* a separate release of the channel's ``clk_core`` side and gated ``mclk`` side
* all timing, so the 16-cycle reset and idle windows, the 4,096-cycle timer
  and the 32-cycle read latency are untimed
* walks of more than one level, ECC, bank groups, the pickers, the parked-result
  drain, top-table writes, lookups that end at the top, write retry, the chip
  reset and the ring's register crossing
* liveness under fairness, since rumur checks that a state can be reached, not
  that it will be.

Three limits follow from the model and from reasoning about it.

* A controller reset may drop write commands that the controller had already
  accepted. The channel reported write done at acceptance, so the block cannot
  tell. The host must then write that channel's nodes again after RELEASE.
* A controller that stops its ``mclk`` freezes ``stop_ack``. A stop or reset of
  that channel then does not finish, and its reset bit in CONTROL reads 1 until
  the clock returns.
* The model's traffic is bounded, so it cannot show a write that waits forever
  under sustained lookups. The serial completion of section 3.2 avoids this,
  and the testbench bounds it only through the response time-out of its
  stop-storm run (20,000 ``clk_core`` cycles).


10 Floorplan
============

10.1 Outline
------------

The outline is 3,426.24 x 1,617.84 um (2.1:1, 5,543,000 um2), within the
specification's 5,545,000 um2. Its regions are listed in the following table,
from south to north.

===============  ==========================  ============================================
Region           Size (um)                   Contents
===============  ==========================  ============================================
south strip      3,426 x 25                  the top's buffers for the controller ports
channels         four of 830 x 1,345         ``u_channel0`` (west) to ``u_channel3``,
                                             ``u_channel1`` and ``u_channel3`` mirrored
top band         3,426 x 244                 the top's logic and its two SRAMs
===============  ==========================  ============================================

The width is four channels of 830 um, three gaps of about 29.7 um and 10 um at
each end. The gaps between channels hold no cells, and 30 um is the most that
the requirements allow. A mirrored channel's origin is moved by up to 0.24 um so
that its pins stay on the 0.48 um tracks, which sets the gaps to 29.60, 29.76 and
29.60 um. With ``u_channel0`` 2.4 um from the core's edge the power grid check
found the band's VSS rails unconnected, so the channels start at 10.08 um. The
height is the strip, a channel and the band (25 + 1,345 + 244 = 1,614, and the
core margin). At 296 um the band had routed with the SRAMs over two channels'
pin fields, and at 235 um it overflowed (run 3). With the SRAMs between the pin
fields, as section 10.2 describes, 244 um routes with no overflow.

The pins of each edge are counted in the following table against the routing
pitch of the layer that carries them.

=======  =========================================  =====  ==========================
Edge     Pins                                       Count  Length at the pitch
=======  =========================================  =====  ==========================
north    host ports, test ports, clocks, ``rst_n``  177    85 um at 0.48 um
south    controller N ports and ``mclkN``, each     185    89 um of 830 um at 0.48 um
west     ring ports and ``clk_ring``                99     42 um of 296 um at 0.42 um
=======  =========================================  =====  ==========================

Each controller pin stands exactly below the pin of its channel, so that its
net crosses the south strip straight through its buffer. Spread over the
channel's width, these nets ran sideways in the strip, spilled over the
channels and overflowed the global route (run 9).

10.2 Top band
-------------

Each channel's pins to the top lie in a field of 280 um at the west end of its
logic column (section 10.3). ``u_channel0`` and ``u_channel2`` stand in R0 and
``u_channel1`` and ``u_channel3`` mirrored, so the fields of ``u_channel1`` and
``u_channel2`` lie together near the centre, and those of ``u_channel0`` and
``u_channel3`` near the ends. Both top SRAMs stand against the north edge with
their pins facing south, ``u_dir_table`` in the 827 um between the fields of
``u_channel0`` and ``u_channel1`` and ``u_tbm_table`` in the same room between
those of ``u_channel2`` and ``u_channel3``. The nets from every field so run
north past no SRAM. The host ports and ``clk_core`` enter through a window of
480 um at the centre of the north edge, above ``req_in``, ``dispatch`` and
``rsp_merge``. Each SRAM is 118.78 um tall, which leaves about 113 um of logic
below it. The ring node lies at the west end. The controllers of channels 1 and 3
meet their pins in mirrored order along the south edge.

10.3 Channel
------------

In each channel the controller pins lie along the south edge and the pins to the
top along the north edge. An SRAM blocks Metal1 to Metal4, and Metal5 runs east
to west, so north-south nets pass an SRAM that stands in R0 only through the gap
beside it. ``u_ctx_next`` is 702.83 um wide and leaves 117 um of the 820 um
core, or about 244 tracks on each of Metal2 and Metal4 at 0.48 um. With cells
kept out of the gaps, about 400 of these 488 tracks carry wires at the global
router's reserves. With three SRAMs in R0 about 320 nets would have to cross, so
the floorplan keeps one such row.

``u_ctx_next`` stands in R0 just north of a strip along the south edge, 90.72 um
tall, that holds the port and command registers, with its pins facing that
strip, because its read data goes straight into the command register. The
command queue's logic and the read data multiplexers are held in the strip with
their registers, and so is every cell that the flow later adds there, such as
the hold cells of the read data inputs. Each command address pin lies under the
read data pin that feeds its register. ``u_ctx_next`` stands 40 um from the
west edge, which leaves a corridor on each side: the west one for the command
side, the east one for the read data, which enter at the strip's east end.
About 280 nets cross the row of ``u_ctx_next`` through the two corridors, which
hold no cells so that all their tracks carry wires. ``u_ctx_key`` and
``u_ctx_walk`` are turned 90 degrees, which the macros allow, and stand against
the north edge, ``u_ctx_key`` (R90) against the west edge and ``u_ctx_walk``
(R270) against the east edge, 136.97 um wide and 702.83 um tall each. They face
each other across the logic column between them, which holds their read
registers, ``ecc_check``, ``child_index`` and the issue logic, with the FIFOs,
``thread_alloc`` and the ``clk_core`` side of ``chan_ctrl`` at its north end,
where the pins to the top enter. The band between the turned SRAMs and
``u_ctx_next`` spans the full width, so the nets from the corridor spread west
into the logic. No net has to cross an SRAM. Each clock's test multiplexer
and root gate stand on the rows next to the clock's pin.

The 147 pins to the top take the west 280 um of the column's north end, at a
spacing of 1.44 um (every third track), so that the top can pair the channels'
fields (section 10.2). The controller pins keep a spacing of 2.0 um: at 1.44 um
they crowded the strip's east end and overflowed the global route there. An
output of ``u_ctx_key`` or ``u_ctx_walk`` whose furthest load lies more than
120 um away gets a buffer at the pin, because an SRAM output can't be sized and
one such wire reached 82 fF against the pin's 64 fF (run 10).

The registers behind the pins to the top stand near those pins, because the
wire to them counts against the 1.5 ns boundary budgets and flat timing asks
+0.15 ns on every path between the top and a channel. After global placement
every register within three cells of logic of one of these pins, and the
cells on the way, move straight towards the pin until they lie within 40 um
of it, and legalization then finds them sites. The input FIFO's 736 storage
registers stay in their bank about 200 um from the pin field, and the result
FIFO's read register stays with its read multiplexer beside the storage. The
two stages of a synchronizer move together, because the wire between them takes
time from settling: a stage that is drawn to a pin takes its partner along by
the same displacement. The flow finds the synchronizers in the netlist, as a
register fed straight from a register on its own clock whose input comes
straight from a register on another clock or from a tie cell.

Spare cells stand at both levels for later metal-only changes. Their gates make
about 0.5% of the placed cells, in groups of five (21 groups in the channel and
18 in the top). After global placement, and before the scan chains are
stitched, each group is placed next to a logic cell taken at an even step
through the cells sorted by column, so that the groups follow the logic's
spread. A group holds the cells in the following table.

===========================  =========  ====================================================
Cells                        Per group  Connections
===========================  =========  ====================================================
tie-low (``tielo``)          1          every gate input and every register's D
gates                        5          ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_1`` and
                                        ``mux2_1``, inputs tied low, outputs open
registers (``sdfrbpq_1``)    4          clock, reset and scan as below, D tied low
tie-high (``tiehi``)         0 or 1     RESET_B of the registers, where they take no reset
===========================  =========  ====================================================

The registers of a group take their clock and reset from the functional
register nearest to the group, leaving out the stages of reset synchronizers.
CLK is on that register's clock net ahead of any inferred clock gate but behind
the root gate, so a spare register is a sink of its domain's tree, runs in both
modes and stops with its domain. RESET_B is on that register's reset, which is
the domain's synchronized reset, or on the group's tie-high cell where that
register has no reset. SCE is on ``scan_en``. The scan stitcher takes the spare
registers into the chains of their clock like every other register, and Q
drives only the next register of its chain.

The gates are named ``spare_G_KIND`` and the registers ``spare_G_sdfrbpq_1_I``
(I from 0 to 3). Each level lists them in its ``spares.txt``, and they are
counted apart from the design's cells.

An ECO that uses a spare register connects only its D and Q, in metal. Clock,
reset and scan enable stay as they are, so the clock tree and the chains are
unchanged, because the register already is a sink and a chain member. A
register that must load only on an enable takes a spare ``mux2_1`` ahead of D
that holds Q, since the spare's clock runs ahead of the inferred gates. The
register's place in the chain then captures the ECO's logic instead of 0, so
test patterns made before the ECO must be made again or must mask that place.

10.4 Utilization
----------------

Utilization is the standard-cell area, without fill, decap and tap cells, over
the core area less all macros and partitions with its halo. The targets and the
room they give are derived in the following table, before halos.

============================  ==================  ==================
Quantity                      Channel             Top
============================  ==================  ==================
Core area (um2)               1,116,350           756,800 (band and strip)
Macros (um2)                  288,800             186,360
Area for cells (um2)          827,550             570,440
Target utilization            52%                 54%
Standard-cell area (um2)      430,300             308,000
Planned cells                 17,500              13,000
Mean area per cell (um2)      24.6                23.7
============================  ==================  ==================

The outline thus holds a mean cell of about 24 um2 at both levels, between a
NAND2 (7.3 um2) and a scan flip-flop (63.5 um2). The first synthesis gives the
real mean, from which the outline is corrected. The south strip holds little
more than the port buffers, so the top band runs denser than the top's mean.


11 Power grid
=============

The channel has Metal1 rails and TopMetal1 straps, which are its supply pins,
and Metal5 straps over ``u_ctx_next`` alone, across its vertical Metal4 supply
pins. The turned SRAMs and the logic are fed from the TopMetal1 straps through
stacked vias to the SRAMs' Metal4 pins and to the Metal1 rails, because Metal5
runs parallel to those pins and rails, with no strap layer between to join the
two.

The top routes up to TopMetal1. Its grid has Metal1 rails, Metal5 straps across
the vertical Metal4 supply pins of its SRAMs, TopMetal1 straps, and TopMetal2
straps on the chip's pitch. The TopMetal2 straps are the top's supply pins and
reach the channels' TopMetal1 pins where they cross them. TopMetal2 is left
otherwise to the chip. Each SRAM's ``VDDARRAY`` pins join the ``VDD`` grid.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The channel has 2.0% (21.6 mV at 1.08 V), measured from the
points where the top's TopMetal2 straps cross its pins, and the top 1.0%
(10.8 mV).


12 Budgets
==========

The budgets are listed in the following table. Timing budgets hold at the slow
corner (1.08 V, 125 C) with 5% OCV, and hold is also checked at the fast corner.

=================================  ==========================================================
Item                               Budget
=================================  ==========================================================
Cells                              channel 17,500, top 13,000 (locked ceilings twice these)
Utilization                        channel 52%, top 54%, gaps between channels 30 um at most
Clock uncertainty                  setup 0.2 ns, hold 0.05 ns
Skew within a domain               0.6 ns
Insertion, ``clk_core``            2.7 ns
Insertion, ``mclk``                4.6 ns from block pin to channel flops, root gate
                                   included, planned at about 3.0 ns
Host ports                         3.6 ns input and output, from the mean clock arrival
Controller ports                   output 2.5 ns, input 2.9 ns, from the ``mclkN`` pin
Ring ports                         16 ns input and output, from the mean clock arrival
Scan ports                         30% of the ``clk_scan`` period in shift
Recovery and removal               met on every reset pin
Static IR drop                     channel 2.0%, top 1.0%
Idle power                         standard cells at most 15% of full load
=================================  ==========================================================

Each controller sends its own ``mclk``, and the registers behind its ports sit
inside a channel, out of sight of the top's budgets. The controller budgets
therefore count from the ``mclkN`` pin at both levels. A command output leaves
7.143 - 2.5 - 0.2 = 4.44 ns after the pin's edge. The command register's
clock-to-output and its route to the south edge take about 1.0 ns, which leaves
about 3.4 ns of insertion. The channel's ``mclk`` insertion is planned at about
3.0 ns for that reason. Hold on the read inputs is repaired inside the channel,
next to the port registers.

The channel's ``clk_core`` ports to the top count from the mean arrival at the
channel's registers: 1.5 ns on ``dsp_valid``, ``dsp_data``, ``stop_req`` and on
every output, and 2.4 ns on ``res_ready``. The top forms ``res_ready`` in the
response merge from its count and the reset controller's channel state, and
carries it up to 2,560 um along the band. In the top's sign-off of run 17 it
reached ``u_channel3``'s pin 2.11 ns after that mean, and missed setup by
0.069 ns, while the channel's own path from the pin kept 0.58 ns of a 1.5 ns
budget. The channel's constraints state these budgets, and so do the boundary
constraints that its timing views are checked against.

Idle power and full-load power are both taken from the testbench's workload run,
which marks a sustained window and an idle window.


13 Verification
===============

The block is verified by a self-checking testbench of the top, written from this
specification, in which the channel is tested where it stands. A reference
model walks the same tables, and each result is also checked against a linear
longest-prefix search of the prefix list that built them.

In the workload run the controller models answer each read after 32 cycles
with ``cmd_ready`` high, and the prefix list forces five-level walks. It prints
the lookup rate in ``clk_core`` cycles over its sustained window and marks the
sustained and idle windows for power. In most other runs the controller models
answer after 8 to 32 cycles and hold ``cmd_ready`` low at random, and the
``ecc`` run stores single- and double-bit errors in the RLDRAM models.

The bench is run by
``signoff run signoff/intrados_lpm.toml --only design,bench``, and each of its
runs is selected with ``+test=NAME``. The runs are listed in the following
table.

================  ==========================================================================
Run               Content
================  ==========================================================================
``workload``      sustained five-level walks at a 32-cycle read latency, then an idle
                  window, with the lookup rate and both power windows printed
``stop_storm``    at least 400 stop, restart and reset events within 40,000 cycles under
                  lookups, node writes and bad commands, then identical RLDRAM contents
``resets``        chip resets at the minimum length in mid-traffic, in each cycle of a ring
                  transfer and during channel resets, channel resets alone and together,
                  and read data that no thread waits for
``findings``      prefixes at every stride boundary and /32, shared next hops, responses
                  held for 450 cycles, stops of idle-gated channels, writes with a channel
                  stopped, bursts on one channel, ring events at the shortest spacing
``mute``          two controllers at a time stop answering, forced resets, LOST counts,
                  late read data while out of service, controller reset and RELEASE
``write_order``   nine writes with a channel stopped, overlapping stops, a channel reset
                  with responses held for 5,000 cycles, writes behind slow lookups and
                  behind the request skid buffer
``ecc``           stored single- and double-bit errors, their removal by a rewrite, and the
                  CORRECTED and ECCERR counters
``backpressure``  random stalls on the request, response and controller ports, and bad
                  commands
``ring_idle``     register values and access rules, ring forwarding, the top's idle gate
                  with CONTROL[8] at 1 and at 0, and each channel's own gate, seen as a
                  longer first read after idle
``threads``       one channel at a time with more five-level walks than it has threads, all
                  ``THREADS`` numbers in use, its rate with ``cmd_ready`` high, and nearly
                  all threads parked and drained in round-robin order
``model_cases``   each counterexample of the stop-protocol model, and a node write held in
                  ``mc_if`` by ``cmd_ready`` across a stop
================  ==========================================================================

Two benches of the project stand beside it. The parked-result bench
(``make park-drain``) holds ``req_valid`` high with new five-level lookups, holds
``rsp_ready`` low for 1,000 to 3,000 cycles and then high, or high one cycle in
eight, in four clock and latency settings with ``mclkN`` up to 4% fast, and checks
every answer and its time in cycles with ``rsp_ready`` high, and that a write
sent after the rise completes. Its worst answers lie near 500 such cycles, far
under section 5.2's bound, so it checks them against 4,000. The drain-order bench
(``make drain-order``) drives ``issue`` alone and checks the drain order of
section 4.3 cycle by cycle.

Outputs are judged from 83 ns after power-up, so that the bench also passes
from a random start, before the first reset edge. Four of the model's findings
and a stop taken without ``stop_ack`` are planted in copies of the RTL by
``make faults``, and each must fail a run of the bench.

In every run the controller models check the bank-group rule of section 4.3 on
each accepted read. Each write done is checked against the time at which the
last controller took the write command and against the lookups still
unanswered then.

The stop, drain, reset and restart handshake of section 9 is model-checked in
Murphi (section 9.7), because losing or repeating no lookup across it is a main
requirement. The first figures are given in sections 1 and 5 with the runs that
measured them, and later figures are kept with the run records.
