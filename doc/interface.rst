..
   ---------------------------------------------------------------------------
   interface.rst
   Intrados-LPM ports, registers and transactions
   ---------------------------------------------------------------------------

######################
Intrados-LPM Interface
######################

1 Ports
=======

1.1 Top level
-------------

The ports of ``intrados_lpm`` are listed in the following table, in the order of
the module header. ``N`` is the channel number, 0 to 3.

======================  ===  =====  ============  ==============================
Port                    Dir  Width  Clock         Function
======================  ===  =====  ============  ==============================
``clk_core``            in   1                    core clock, 140 MHz
``clk_ring``            in   1                    register-ring clock, 25 MHz
``clk_scan``            in   1                    scan shift clock, 20 MHz
``mclk0`` to ``mclk3``  in   1                    clock of controller N, 140 MHz
``rst_n``               in   1      asynchronous  chip reset, active low
``test_mode``           in   1      static        1 in shift mode
``scan_en``             in   1      ``clk_scan``  1 in shift mode
``scan_in``             in   20     ``clk_scan``  scan chain inputs
``scan_out``            out  20     ``clk_scan``  scan chain outputs
``req_valid``           in   1      ``clk_core``  request valid
``req_ready``           out  1      ``clk_core``  request ready
``req_data``            in   96     ``clk_core``  request word (section 2)
``rsp_valid``           out  1      ``clk_core``  response valid
``rsp_ready``           in   1      ``clk_core``  response ready
``rsp_data``            out  32     ``clk_core``  response word (section 3)
``mcN_cmd_valid``       out  1      ``mclkN``     controller command valid
``mcN_cmd_ready``       in   1      ``mclkN``     controller command ready
``mcN_cmd_write``       out  1      ``mclkN``     1 for a write, 0 for a read
``mcN_cmd_addr``        out  20     ``mclkN``     RLDRAM address
``mcN_cmd_tag``         out  8      ``mclkN``     thread number of a read
``mcN_cmd_wdata``       out  72     ``mclkN``     encoded word of a write
``mcN_rd_valid``        in   1      ``mclkN``     read data valid, no ready
``mcN_rd_tag``          in   8      ``mclkN``     tag of the read
``mcN_rd_data``         in   72     ``mclkN``     read word, node and check bits
``ring_in_valid``       in   1      ``clk_ring``  ring packet valid, no ready
``ring_in_data``        in   48     ``clk_ring``  ring packet in (section 5)
``ring_out_valid``      out  1      ``clk_ring``  ring packet valid
``ring_out_data``       out  48     ``clk_ring``  ring packet out
======================  ===  =====  ============  ==============================

The port timing budgets are given in the Intrados-LPM Specification, section 12.

1.2 Handshakes
--------------

The request, response and controller command ports use valid and ready. A
transfer takes place at a clock edge where both are 1. The sender holds valid
and data stable from the cycle it raises valid until the transfer. The host must
raise ``req_valid`` without waiting for ``req_ready``, because the top wakes its
gated clock on ``req_valid`` and keeps ``req_ready`` low while the gate is
closed. The block raises ``rsp_valid`` without waiting for ``rsp_ready`` and may
hold ``req_ready`` low for any number of cycles.

The controller read port and the ring have no ready. A word on them is taken at
every edge where its valid is 1.


2 Requests
==========

A request is a lookup or a node write. Its fields are given in the following
table.

=======  ==========================  ==========================================
Bits     Lookup                      Node write
=======  ==========================  ==========================================
95:92    opcode 0                    opcode 1, 2 or 3
91:72    ignored                     address
71:64    tag                         tag
63:32    ignored                     word[63:32]
31:0     key                         word[31:0]
=======  ==========================  ==========================================

The opcodes are listed in the following table.

=======  ===================  =============================================================
Opcode   Request              Address and word
=======  ===================  =============================================================
0        lookup               key[31:0] is an IPv4 address
1        direct-table write   entry in [79:72], [91:80] ignored, word in the entry format
2        TBM-table write      entry in [79:72], [91:80] ignored, word in the node format
3        RLDRAM node write    20-bit address in [91:72], word in the node format
4 to 15  bad command          accepted, not performed, answered with status 6
=======  ===================  =============================================================

The entry and node formats are given in the Intrados-LPM Specification,
sections 2.2 and 2.3. The top adds the check bits to each RLDRAM word, and the
same word is written in all channels.


3 Responses
===========

3.1 Response word
-----------------

A response is one word on ``rsp_data``, whose fields are given in the
following table.

=======  ========  ===================================================================
Bits     Field     Content
=======  ========  ===================================================================
31:29    status    0 hit, 1 miss, 2 ECC error, 4 write done, 5 write retry,
                   6 bad command
28:27    channel   channel that walked the lookup
26:24    depth     RLDRAM levels read, 0 to 5
23:16    tag       the request's tag
15:0     result    route index on a hit, else 0
=======  ========  ===================================================================

The field values of each kind of response are given in the following table.
Status codes 3 and 7 are not used.

==========================  ======  =======  ========  ============
Response                    Status  Channel  Depth     Result
==========================  ======  =======  ========  ============
hit, ended at the top       0       0        0         route index
miss, ended at the top      1       0        0         0
hit in channel N            0       N        1 to 5    route index
miss in channel N           1       N        1 to 5    0
ECC error in channel N      2       N        1 to 5    0
write done                  4       0        0         0
write retry                 5       0        0         0
bad command                 6       0        0         0
==========================  ======  =======  ========  ============

The depth of a channel walk counts all RLDRAM reads, including an
uncorrectable one. A channel walk is a hit when any of its steps found a result,
the direct table and the TBM level included, even if its RLDRAM levels found
none.

3.2 Answers and order
---------------------

Every accepted request gets one response. The only exception is a lookup that a
forced channel reset counts in LOST0 to LOST3 (section 5.4), which gets none.
Responses come in any order, between lookups, between writes and between the
two. A write done means that the write is in all tables and that each lookup
accepted before it took effect in all channels has been answered
(Intrados-LPM Specification, section 3.2).

A lookup is answered within 136,000 ``clk_core`` cycles in which ``rsp_ready``
is high, counted from the cycle in which it is accepted. The bound holds while
every ``mclkN`` runs and every controller holds ``mcN_cmd_ready`` high, and
cycles in which a controller holds it low, or in which no channel is running
(STATUS[15:12] all 0), add to it. A host can use it as the time-out for lookups
counted in LOST0 to LOST3 (section 5.4), and can reuse a timed-out tag without
risk of a late answer. The Intrados-LPM Specification, section 5.2, derives the
bound for the channel's 128 threads.


4 Controller ports
==================

4.1 Commands and read data
--------------------------

Each channel drives its own controller on that controller's ``mclkN``. A command
with ``mcN_cmd_write`` at 1 writes ``mcN_cmd_wdata`` to ``mcN_cmd_addr`` and
gets no response. A command with ``mcN_cmd_write`` at 0 reads ``mcN_cmd_addr``,
and ``mcN_cmd_tag`` carries the reading thread's number. The read word returns
on ``mcN_rd_data`` with ``mcN_rd_valid`` high for one cycle and the command's
tag on ``mcN_rd_tag``.

4.2 Rules
---------

The controller must keep the rules in the following table, and the block keeps
the others.

========================================================================  ==========
Rule                                                                      Kept by
========================================================================  ==========
Reads are returned in command order, within 32 ``mclkN`` cycles after     controller
the command is accepted.
Commands to one address are executed in the order they are accepted.      controller
``mcN_cmd_ready`` may be low for any number of cycles.                    controller
The controller is reset with ``rst_n``, and after a forced channel reset  controller
before RELEASE is written.
Reads accepted in successive ``mclkN`` cycles never address one group.    block
Lookups read bank groups 0 to 4 only.                                     block
A write is accepted before any read of a lookup dispatched after it.      block
Read data whose tag names a thread that is not waiting is dropped.        block
========================================================================  ==========

Write done is reported when the controller accepts a write (section 8.3). A
controller reset that drops write commands already accepted therefore cannot be
seen by the block, and after such a reset the host must write that channel's
nodes again once RELEASE has been written.


5 Register ring
===============

5.1 Packets
-----------

The ring carries 48-bit packets on ``clk_ring``, with the fields in the
following table.

=======  ==============  =========================================================
Bits     Field           Content
=======  ==============  =========================================================
47:46    type            0 read request, 1 write request, 2 read response,
                         3 write response
45:40    hop count       number of nodes still to pass
39:32    address         register word address
31:0     data            write data, or read data in a read response
=======  ==============  =========================================================

5.2 Forwarding and responses
----------------------------

A request with hop count 0 is for this node and is not forwarded. Any other
request is forwarded with its hop count less one, and responses are forwarded
unchanged. A forwarded packet leaves on ``ring_out`` one ``clk_ring`` cycle after
it arrives.

The node turns a request for itself into a response with type 2 or 3, hop count
0, the same address, and the read data or the data written. The response leaves
in a cycle with nothing to forward, within 16 ``clk_ring`` cycles of the
request's arrival while the top's ``clk_core`` logic is out of reset. The ring
master keeps one request outstanding at a time.

The registers live on ``clk_core``. The node reaches them through a toggle
handshake that holds the address and data stable. A read returns the value at
the ``clk_core`` edge where the request is seen, and a write takes effect at that
edge.

5.3 Registers
-------------

The registers are listed in the following table. A read of any other address, or
of RELEASE, returns 0, and a write to a read-only register or to another address
is ignored.

=============  =============  ====================  ============================================
Address        Name           Access                Content
=============  =============  ====================  ============================================
0x00           ID             read                  32'h4C50_4D01
0x01           CONTROL        read, write           stop, reset and idle-gating control
0x02           STATUS         read                  channel states, stop requests and
                                                    ``write_buf`` occupancy
0x03           RELEASE        write                 returns channels to service
0x04 to 0x07   LOST0..3       read, write clears    lookups lost by a forced reset of channel N
0x08 to 0x0B   CORRECTED0..3  read, write clears    results of channel N whose walk corrected a
                                                    single-bit error
0x0C to 0x0F   ECCERR0..3     read, write clears    results of channel N with status ECC error
=============  =============  ====================  ============================================

The counters are 16 bits wide, read in data[15:0] with data[31:16] reading 0,
and stop at 65,535. ``rst_n`` clears them to 0, and a write of any value clears
a counter. A result with both a correction and an ECC error
counts in both counters. When a clear and an event meet in one cycle, the event
may or may not be counted.

The fields of CONTROL are given in the following table. Bits 31:9 read 0.

=======  ===============  =====  ==================================================================
Bits     Field            Reset  Function
=======  ===============  =====  ==================================================================
3:0      stop N           0      1 stops channel N, 0 lets it run
7:4      reset N          0      a write of 1 starts a reset of channel N and reads 1 until the
                                 sequence has finished, and a write of 0 has no effect
8        idle gating      1      1 lets the top's root gate close when idle
=======  ===============  =====  ==================================================================

The fields of STATUS are given in the following table. Bits 31:24 read 0. The
states are defined in the Intrados-LPM Specification, section 9.1. All fields
of one read are taken at the same ``clk_core`` edge.

=======  ================  ===========================================================
Bits     Field             Content
=======  ================  ===========================================================
3:0      stopped N         channel N is stopped, or out of service and stopped
7:4      in reset N        the top holds channel N's reset
11:8     out of service N  channel N waits for RELEASE after a forced reset
15:12    running N         ``dispatch`` may send channel N lookups and writes
19:16    occupancy         number of writes in ``write_buf``, 0 to 8
23:20    stop request N    the top holds channel N's ``stop_req`` high
=======  ================  ===========================================================

Accepted writes still in ``req_in``, at most two, are not counted in the
occupancy.

Stop request N reads 1 for a draining channel whose ``stop_req`` has risen, a
channel in reset and one waiting for ``stop_ack``, and 0 for a restarting one,
which release 1.1 shows alike. A reset request that waits in a drain or behind
a restart shows in CONTROL's reset bit alone. The field is read-only, and no
other register, port, timing or protocol changes with it.

Release 1.1 reads 0 in bits 23:20, because its layout has no such field.
Release 1.2 shows stop request N by ECO 1 on release 1.1's layout, and release
1.3 and later have it in the RTL.

A write of 1 to RELEASE bit N (data[3:0]) returns an out-of-service channel N to
service. It is ignored for a channel in service.

5.4 Lost lookups
----------------

A forced channel reset (Intrados-LPM Specification, section 9.5) adds the number
of lookups then outstanding in the channel to its LOST counter. These lookups get
no response, and the host must time them out after the bound of section 3.2.


6 Collisions and order
======================

6.1 Requests on one address or resource
---------------------------------------

The outcome of each case where requests can meet on one address or resource is
given in the following table.

=============================================  ==================================================
Case                                           Outcome
=============================================  ==================================================
Lookup and top-table write on one entry        A lookup accepted after the write reads the new
                                               entry. One accepted before reads the old or the
                                               new entry, and the order is free.
Lookup and RLDRAM write on one node            As above, in each channel.
Two writes to one address                      Performed in request order in the top and in every
                                               channel, replays included. The later word stays.
                                               After a forced reset the newest writes may be
                                               performed again, in the same order.
Write to bank group 5 to 7                     Performed, and not read by lookups.
Write with ``write_buf`` full                  Answered write retry and not performed.
Write while a channel is not running           Performed at once in the running channels, held
                                               and replayed to the others before their first
                                               lookup. Its write done waits for the replay.
Write and its write done against later         The order of responses is free.
answers
Two outstanding lookups with one tag           Not checked. Both are answered, in either order.
                                               The host must not reuse an outstanding tag.
Read and write of one RLDRAM address           Executed by the controller in acceptance order.
Two channels with equal outstanding counts     The choice of channel is free.
Counter clear and counted event in one cycle   The event may or may not be counted.
=============================================  ==================================================

6.2 Ring writes during a channel sequence
-----------------------------------------

A ring write takes effect at the ``clk_core`` edge where its request is seen.
Its outcome for each state of the channel is given in the following table.

=================================  ===============================  ==============================================
Write                              Channel state                    Outcome
=================================  ===============================  ==============================================
stop bit 1                         running                          The stop starts at that edge.
stop bit 1                         any other                        Stored. The channel stays stopped when its
                                                                    current sequence ends.
stop bit 0                         draining, ``stop_req`` low       The channel returns to running at that edge
                                                                    and gets the writes it has not been sent.
stop bit 0                         draining, ``stop_req`` high      The drain runs to its end, and the restart
                                                                    starts once the channel is stopped.
stop bit 0                         stopped                          The restart starts at that edge.
stop bit 0                         in a reset sequence              The channel restarts when the sequence ends,
                                                                    unless it is out of service.
reset bit 1                        running or draining              Drain with the time-out, then the reset.
reset bit 1                        stopped or out of service        The reset starts at that edge.
reset bit 1 and stop bit 0 in one  stopped                          The reset starts at that edge, and the channel
write                                                               restarts when the sequence ends.
reset bit 1                        in a reset sequence              No effect.
reset bit 1                        restarting                       The restart finishes, then the channel is
                                                                    drained and reset.
RELEASE 1                          out of service                   Back in service at that edge. The channel
                                                                    restarts after any running sequence if its
                                                                    stop bit is 0.
RELEASE 1                          in service                       No effect.
=================================  ===============================  ==============================================

The channel sequencer acts on the stored bits one ``clk_core`` edge after the
write takes effect, so "at that edge" in the table means that next edge. The
ports can't show the difference, because ``dispatch`` chooses a channel freely
and ``stop_req`` waits for the channel's output register to empty.

A read of STATUS shows the state at the edge where the request is seen.


7 Reset at the ports
====================

7.1 During reset
----------------

No port accepts a transfer while the logic behind it is in reset. Each port's
behaviour during a reset is given in the following table.

==============================  ==========================================  ================================
Ports                           During ``rst_n``                            During channel N's reset
==============================  ==========================================  ================================
``req_ready``                   low                                         unchanged
``rsp_valid``                   low                                         unchanged
``mcN_cmd_valid``               low                                         low, a pending command is
                                                                            withdrawn
``mcN_rd_*``                    ignored                                     ignored
``ring_in_*``                   ignored, nothing is forwarded               unchanged
``ring_out_valid``              low                                         unchanged
==============================  ==========================================  ================================

A channel reset affects only that channel's controller ports. The top and the
other channels keep serving requests and the ring. There is no reset of the
top's ``clk_core`` or ``clk_ring`` domain alone.

7.2 First access after a reset
------------------------------

Each domain leaves ``rst_n`` on the second or third edge of its own clock after
``rst_n`` rises. The first access after each reset has the outcome given in the
following table.

===============================  ===================================================================
Access                           Outcome
===============================  ===================================================================
request after ``rst_n``          Accepted at the first edge where ``req_ready`` is high, and
                                 answered once. A lookup's result is defined only when every
                                 table entry it reads has been written since power-up.
ring packet after ``rst_n``      Taken when its valid is sampled at the fourth ``clk_ring`` edge
                                 after ``rst_n`` rises or later. An earlier packet may be dropped.
controller read data after       Dropped, because no thread is waiting.
``rst_n``
lookup after a channel reset     Reaches the channel only after the replay, and reads every write
                                 accepted before it.
controller read data after a     Dropped when its tag names a thread that is not waiting. After a
channel reset                    forced reset the channel stays out of service until RELEASE.
===============================  ===================================================================


8 Channel partition ports
=========================

8.1 Ports
---------

The ports of ``lpm_channel`` are listed in the following table, in the order of
the module header. The controller ports are those of section 4 without the
channel number.

=================  ===  =====  ============================  ==================================================
Port               Dir  Width  Clock                         Function
=================  ===  =====  ============================  ==================================================
``clk_core``       in   1      top's gated ``clk_core``      the channel's ``clk_core`` side, ``clk_scan`` in
                                                             shift
``mclk``           in   1                                    controller clock
``clk_scan``       in   1                                    scan shift clock
``rst_n``          in   1      asynchronous                  ``rst_n`` AND NOT the channel's reset bit
``test_mode``      in   1      static                        1 in shift mode
``scan_en``        in   1      ``clk_scan``                  1 in shift mode
``scan_in``        in   4      ``clk_scan``                  chain inputs
``scan_out``       out  4      ``clk_scan``                  chain outputs, low in the RTL
``dsp_valid``      in   1      ``clk_core``                  dispatch valid
``dsp_ready``      out  1      ``clk_core``                  dispatch ready, low while either side is in reset
``dsp_data``       in   96     ``clk_core``                  dispatch word (section 8.2)
``res_valid``      out  1      ``clk_core``                  result valid, low while either side is in reset
``res_ready``      in   1      ``clk_core``                  result ready
``res_data``       out  32     ``clk_core``                  result word (section 8.3)
``stop_req``       in   1      ``clk_core``                  a register in the top
``stop_ack``       out  1      ``clk_core``                  output of the ``clk_core`` synchronizer of the
                                                             acknowledge
``mc_cmd_*``                   ``mclk``                      as ``mcN_cmd_*``
``mc_rd_*``                    ``mclk``                      as ``mcN_rd_*``
=================  ===  =====  ============================  ==================================================

``stop_req`` and ``stop_ack`` form a four-phase handshake. ``stop_req`` stays
high until ``stop_ack`` has been seen high and the channel is stopped, and low
until ``stop_ack`` has been seen low. The channel raises ``stop_ack`` only when
it holds no work and ``res_fifo`` is empty at its ``mclk`` end, and lowers it
when ``stop_req`` falls or its reset asserts (Intrados-LPM Specification,
section 9.2).

8.2 Dispatch word
-----------------

A dispatch word carries a lookup or a node write, as the following table shows.
Unused bits are driven 0 and ignored.

=======  ===================================  ===================================
Bits     Lookup                               Node write
=======  ===================================  ===================================
95       0                                    1
94:92    unused                               ``write_buf`` slot, 0 to 7
91:72    unused                               RLDRAM address
71:63    unused                               encoded word[71:63]
62       best result valid                    encoded word[62]
61:46    best result so far                   encoded word[61:46]
45:29    L0 node index                        encoded word[45:29]
28       epoch                                encoded word[28]
27:20    tag                                  encoded word[27:20]
19:0     key[19:0]                            encoded word[19:0]
=======  ===================================  ===================================

8.3 Result word
---------------

A result word carries a lookup's result or a write's completion, as the
following table shows.

=======  ==========  ==============================================  ================================
Bits     Field       Lookup                                          Write done
=======  ==========  ==============================================  ================================
31:29    status      0 hit, 1 miss, 2 ECC error                      4
28       epoch       the lookup's epoch                              0
27       corrected   the walk corrected at least one word            0
26:24    depth       RLDRAM levels read, 1 to 5                      0
23:16    tag         the lookup's tag                                [18:16] slot, [23:19] 0
15:0     result      route index on a hit, else 0                    0
=======  ==========  ==============================================  ================================

A channel reports write done when its controller accepts the write command.


9 Test ports
============

In func mode ``test_mode`` and ``scan_en`` are 0, and ``scan_out`` must be
ignored. In shift mode both are 1, only ``clk_scan`` runs and ``rst_n`` is held
high. ``test_mode`` is static within a mode. The chains are allotted in the Intrados-LPM Specification,
section 7.4.
