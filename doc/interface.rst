.. ============================================================================
.. interface.rst  Ports, messages, registers and ordering rules
.. ============================================================================

=================================
Denebola-WCB Interface Definition
=================================

1. Overview
===========

Denebola-WCB (``wcb_top``) is the home agent for a window of remote memory
that the host caches over the coherent host link. It grants the host ownership
of 64-byte lines, collects dirty evictions and snoop data, combines them into
puts of up to 256 bytes toward the fabric, and settles races per line. This
document defines everything that can be seen at the ports and registers of
``wcb_top``, and the port contract of the hardened partition ``wcb_slice``. It
is the reference for the testbench and its scoreboard.

Every interface except the register port runs on ``core_clk`` (1.0 ns). The
register port runs on ``reg_clk`` (10 ns), which is asynchronous to
``core_clk``. All signals are sampled on the rising edge.

2. Top-level ports
==================

2.1 Port list
-------------

The ports of ``wcb_top`` are listed below by interface. Direction is seen from
the block.

====================  =====  ======  ==================================================
Port                  Dir    Width   Function
====================  =====  ======  ==================================================
``core_clk``          in     1       Core clock, 1.0 GHz
``reg_clk``           in     1       Register port clock, 100 MHz, asynchronous
``core_rst_n``        in     1       Core domain reset, active low, asynchronous input
``reg_rst_n``         in     1       Register domain reset, active low, asynchronous input
``ing_valid``         in     1       Host ingress message valid
``ing_ready``         out    1       Host ingress message accepted
``ing_hdr``           in     64      Host ingress header (section 3.1)
``ing_data``          in     512     Host ingress line data
``hrsp_valid``        out    1       Host response valid
``hrsp_ready``        in     1       Host response accepted
``hrsp_data``         out    96      Host response (section 3.2)
``fput_credit``       in     1       One fabric beat credit per cycle high
``fput_valid``        out    1       Put beat valid
``fput_last``         out    1       Last beat of a put
``fput_hdr``          out    64      Put header, valid on every beat (section 3.3)
``fput_data``         out    512     Put beat data, one line
``fcmp_valid``        in     1       Fabric completion valid
``fcmp_data``         in     32      Fabric completion (section 3.4)
``reg_req``           in     1       Register request, four-phase
``reg_we``            in     1       Register write (1) or read (0)
``reg_addr``          in     16      Register byte address
``reg_wdata``         in     32      Register write data
``reg_ack``           out    1       Register acknowledge, four-phase
``reg_rdata``         out    32      Register read data, valid while ``reg_ack`` is high
``scan_en``           in     1       Scan shift enable, 0 in functional mode
``scan_in``           in     16      Scan chain inputs
``scan_out``          out    16      Scan chain outputs
====================  =====  ======  ==================================================

2.2 Handshakes
--------------

The host ingress and host response ports are valid/ready streams. A transfer
takes place in each cycle in which valid and ready are both high. Once valid
is high it stays high, with its payload unchanged, until the transfer. Ready
may rise and fall in any cycle.

The fabric put port is credit based. Each cycle in which ``fput_credit`` is
high gives the block one beat credit. The block starts with no credits after a
core reset and holds at most 255. A put of N beats is started only when the
block holds at least N credits, and its beats are then sent on N consecutive
cycles, with ``fput_last`` on the last one. Puts never interleave.

The fabric completion port has no ready. The block accepts one completion in
every cycle in which ``fcmp_valid`` is high.

The register port is a four-phase level handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The
block performs the access once and raises ``reg_ack``, with ``reg_rdata`` valid
for a read. The requester then lowers ``reg_req``, and the block lowers
``reg_ack``. A new request may be raised once ``reg_ack`` is low. ``reg_rdata``
is zero while ``reg_ack`` is low.

3. Message formats
==================

3.1 Host ingress header
-----------------------

The ingress header carries an opcode, a 40-bit line address and a 16-bit host
tag. Bits that are not listed are ignored, as are ``dirty`` for opcodes other
than ``SNP_RSP`` and ``ing_data`` for every message that carries no line.

===========  ==========  =========================================================
Bits         Field       Meaning
===========  ==========  =========================================================
[39:0]       ``addr``    Line address (byte address bits [45:6])
[55:40]      ``tag``     Host tag, returned in the response to this message
[57:56]      ``op``      0 ``REQ_OWN``, 1 ``EVICT``, 2 ``SNP_RSP``, 3 ``SNOOP``
[58]         ``dirty``   ``SNP_RSP`` only: 1 when ``ing_data`` carries the line
===========  ==========  =========================================================

The opcodes are used as follows.

=============  ======  ================================================================
Opcode         Data    Meaning
=============  ======  ================================================================
``REQ_OWN``    no      The host asks for ownership of the line
``EVICT``      yes     The host returns a dirty line and gives up ownership
``SNP_RSP``    if set  The host answers a ``SNOOP`` sent to it, with data when dirty
``SNOOP``      no      A recall of the line, forwarded by the link controller for the home
=============  ======  ================================================================

The slice that owns a line is ``addr[4:2]``, so the four lines of an aligned
256-byte block (``addr[39:2]`` equal) always land in one slice.

3.2 Host response
-----------------

The host response carries one of three types. Bits [95:62] are zero.

===========  ==========  =========================================================
Bits         Field       Meaning
===========  ==========  =========================================================
[39:0]       ``addr``    Line address
[55:40]      ``tag``     Tag of the message that this response answers
[57:56]      ``type``    0 ``GRANT``, 1 ``SNOOP``, 2 ``CMP``
[58]         ``kind``    ``SNOOP``: 1 directory victim recall, 0 forwarded recall.
                         ``CMP``: 1 recall finished, 0 eviction written
[61:59]      ``slice``   Slice that sent the response (``addr[4:2]``)
===========  ==========  =========================================================

The response types are used as follows.

==============  ====  ===============================================================
Response        kind  Sent for
==============  ====  ===============================================================
``GRANT``       0     A ``REQ_OWN``, with that request's tag
``SNOOP``       0     A forwarded ``SNOOP`` that found the line owned, with its tag
``SNOOP``       1     A line chosen as directory victim, with the tag of the
                      ``REQ_OWN`` that displaced it
``CMP``         0     An ``EVICT`` whose put has completed at the fabric, with its tag
``CMP``         1     A forwarded ``SNOOP`` whose recall has finished, with its tag
==============  ====  ===============================================================

3.3 Put header
--------------

A put carries one to four consecutive lines of one aligned 256-byte block, in
address order, one line per beat. The header is the same on every beat of a
put. Other bits are zero.

===========  ==========  =========================================================
Bits         Field       Meaning
===========  ==========  =========================================================
[39:0]       ``addr``    Line address of the first beat
[41:40]      ``len``     Number of beats minus one
[50:48]      ``slice``   Slice that sent the put
[54:51]      ``entry``   Put entry in that slice
===========  ==========  =========================================================

Bits [54:48] form the put tag. At most one put with a given tag is in flight.

3.4 Fabric completion
---------------------

A completion returns the put tag in ``fcmp_data[6:0]`` (``fput_hdr[54:48]`` of
the put). Bits [31:7] are ignored. Each put gets exactly one completion, in any
order relative to other puts. A completion comes no earlier than the cycle
after the put's last beat.

4. Behaviour
============

4.1 Ownership directory
-----------------------

Each slice keeps a 4-way directory of 256 sets, which records the lines that
the host owns. The set index of a line is ``{addr[10:5], addr[1:0]}`` and its
tag is ``addr[39:11]``. A line that enters the directory takes the lowest
invalid way of its set. A set that is full chooses its victim by tree
pseudo-LRU. The pseudo-LRU bits change only when a line enters the directory,
and then point away from its way. A line that leaves, and a ``REQ_OWN`` of an
owned line, leave them unchanged. A directory victim leaves the directory at
once. Its recall is sent to the host as a ``SNOOP`` of kind 1 and is tracked
in one of the slice's 8 snoop entries until the host's ``SNP_RSP`` for it
arrives. A slice sustains 0.5 directory changes per cycle.

4.2 Transactions
----------------

Each line has at most one open transaction in its slice. A transaction is open
while a snoop entry waits for the line's ``SNP_RSP``, and while a ``GRANT`` or
a recall's ``CMP`` for the line is held (see below). A ``REQ_OWN`` or
``SNOOP`` for a line with an open transaction is parked in one of the slice's
8 parking entries and is replayed, in arrival order, when the transaction
ends. A request that needs a snoop entry while all 8 are in use is also
parked. Such requests are replayed when an entry frees, in any order. A
``REQ_OWN`` whose victim has an open transaction is parked as well. It is
replayed when that transaction ends, or earlier when a snoop or parking entry
frees, and its outcome is that of the table below at the replay. ``EVICT`` and
``SNP_RSP`` are never parked.

Data of a line is in the block from the ingress handshake of its ``EVICT`` or
``SNP_RSP`` with data until the completion of the put that carries it. A
``GRANT`` or a recall's ``CMP`` for a line whose data is in the block is held
until that put's completion has been received. The combining group that holds
the line drains at once.

The outcome of each message is listed below.

==================================  ==========================================================
Message and state                   Outcome
==================================  ==========================================================
``REQ_OWN``, line not owned         Line enters the directory. ``GRANT`` is sent, or held
                                    while the line's data is in the block
``REQ_OWN``, set full               Victim leaves the directory with ``SNOOP`` kind 1, then
                                    as above. Parked while no snoop entry is free, and
                                    while the victim has an open transaction
``REQ_OWN``, line owned             Protocol error counted, ``GRANT`` sent
``EVICT``, line owned               Line leaves the directory. Data is combined and put.
                                    ``CMP`` kind 0 follows the put's completion
``EVICT``, snoop entry open         As above, with no error. The data answers the snoop
``EVICT``, neither                  Protocol error counted, otherwise as above
``SNP_RSP``, snoop entry open       Entry closes. Data, if any, is combined and put.
                                    A forwarded recall then completes as ``SNOOP`` below
``SNP_RSP``, no snoop entry         Protocol error counted. Data, if any, is put with
                                    no ``CMP``
``SNOOP``, line owned               Line leaves the directory, ``SNOOP`` kind 0 is sent and a
                                    snoop entry opens. Parked while no snoop entry is free
``SNOOP``, line not owned           ``CMP`` kind 1 is sent, or held while the line's data is
                                    in the block
==================================  ==========================================================

4.3 Combining and puts
----------------------

Each slice has ``COMBINE_GROUPS`` combining groups (24 in this build), each
holding up to four lines of one aligned 256-byte block. With ``COMBINE_EN``
high, a line that arrives for a block with an open group joins it, and
otherwise opens a new group. A line joins at most one group. The age of a
group is the number of cycles since a line last joined it. An open group
drains when all four lines are present, when its age reaches ``AGE_LIMIT``,
when a ``GRANT`` or ``CMP`` waits on one of its lines, or when an ``EVICT``
joins a line that already holds the data of an earlier ``EVICT`` of it. That
later ``EVICT``'s tag waits in one of the slice's two extra tag entries of the
race table, so that each ``EVICT`` gets its own ``CMP``, and while both are in
use such a line waits at the combining stage. When a new group is
needed and none is free, the oldest open group (the one that no line has
joined for the longest time) drains, exactly one for each new group needed.

With ``COMBINE_EN`` low, every line opens a group of its own, which takes no
further line and drains as soon as the line is written, even if
``COMBINE_EN`` rises in the meantime. A ``CONTROL`` write applies at once.
Clearing ``COMBINE_EN`` drains every open group, and an open group drains
once its age reaches a new ``AGE_LIMIT``.

A draining group is sent as one put for each contiguous run of its lines, so
lines 0, 1 and 3 give a put of two beats and a put of one. A line that
arrives for a block whose group is draining opens a new group. Two writes of
the same line into one open group keep the later data.

Each slice has 16 put entries, each held from the put request until the
put's completion has been answered. With interleaved addresses the block
sends one put beat per cycle while every completion returns within the
latency below, counted from the put's first beat at ``fput_*`` to its
``fcmp_valid``. Longer latency lowers the put rate and loses no data.

==================================  ===============
Put length                          Latency limit
==================================  ===============
Four lines                          480 cycles
Two lines                           224 cycles
One line (``COMBINE_EN`` low)       96 cycles
==================================  ===============

4.4 Ordering
------------

Where requests meet on one line or resource, the order is as follows.

==============================================  ============================================
Case                                            Order or outcome
==============================================  ============================================
Messages for one line, same slice               Handled in ingress order, except that a
                                                parked request is replayed after the
                                                message that ends the transaction
``EVICT`` crossing a ``SNOOP`` sent to the      The ``EVICT`` supplies the data. The later
host                                            ``SNP_RSP`` without data closes the snoop
``GRANT`` after an ``EVICT`` of the line        Sent after the ``CMP`` of that ``EVICT``
Recall ``CMP`` after data of the line           Sent after the ``CMP`` of any ``EVICT``
                                                carrying that data
``SNOOP`` to the host and ``GRANT`` of a new    Order free between the two lines
line into the victim's way
Responses of one line                           Reach ``hrsp`` in the order the slice
                                                sends them
Responses of different lines                    Order free
Responses of one slice for different lines      Order free
Puts of different blocks                        Order free
Two puts of one block                           Sent in the order their groups drained
Completions                                     Accepted in any order
Two writes of one line in one open group        The later data is put
==============================================  ============================================

4.5 Rates and latency
---------------------

The block takes one line per cycle and sends one put beat per cycle when
addresses are interleaved over the slices (consecutive 256-byte blocks on
consecutive slices). A slice takes a line every cycle in bursts of up to
four.

Lines sent to one slice at more than 0.5 directory changes per cycle are
held by its 16-entry directory queue, and the input stalls once that fills.
A slice requests no put until its previous request has been granted
(section 8.2), so slices 2k and 2k+1, which form column k, send at most one
put in 5 + k cycles. Lines that give one slice puts faster than that stall
the input once its combining groups are used up, even below 0.5 directory
changes per cycle, and the block then takes less than one line per cycle.
Random lines do so, because they give mostly one-line puts. A slice fed only
lines of one data bank (``addr[0]`` equal) while it drains that bank can
stall its input, because each bank has one port, put reads come first and
each bank holds two pending writes.

A ``SNOOP`` that is forwarded to the host, and one that finds the line neither
owned nor in the block, gives its response on ``hrsp_valid`` at most 9 cycles
after its ingress handshake, when nothing else is queued ahead of it. Cycle 0
is the cycle of the handshake.

5. Integration rules
====================

The block relies on the following rules, which the link controller and the
fabric port must keep.

==============================================  ============================================
Rule                                            Effect when broken
==============================================  ============================================
At most 8 requests (``REQ_OWN``, ``SNOOP``)     Counted in ``REQ_LIMIT_ERRORS``. A slice
outstanding at the block, counted from the      whose 8 parking entries fill stalls its
ingress handshake until the ``hrsp``            input, and can deadlock
handshake of their ``GRANT`` or ``CMP``
Each put gets exactly one completion            A missing one holds its entry for ever
Completion within the latency limit of          Put rate falls below one beat per cycle
section 4.3 for the put's length, for full
rate
``core_rst_n`` also resets the link             Credits and transfers of both sides start
controller and the fabric port                  afresh together
Fabric credits outstanding at most 255          Credits beyond 255 are lost
The host answers every ``SNOOP`` without        Deadlock, because its own request is parked
waiting for its own outstanding requests        behind the snoop entry
The host sends its ``SNP_RSP`` for a line       The request parks until the ``SNP_RSP``
before a new ``REQ_OWN`` for that line          arrives
At most one forwarded ``SNOOP`` per line is     Not defined
outstanding
A request held back for the limit holds back    Deadlock, when the held message is the
no ``EVICT`` or ``SNP_RSP`` behind it           one that the parked requests wait for
At power-up, ``reg_rst_n`` is low for at least  The register crossing can perform one
4 ``reg_clk`` edges before ``core_rst_n``       phantom access
rises
``fput_credit`` stays low until cycle 16 after  A credit before cycle 6 is lost for good,
``core_rst_n`` rises, where cycle 0 is the      and one before cycle 7 when the synchronizer
first cycle with ``core_rst_n`` high            misses the rise
The link controller takes every host response   Deadlock. A slice takes its next ingress
within a bounded time, whatever ``ing_ready``   message only while its response queue has
does, and has room for the ``SNP_RSP`` of 64    room, so a controller that waits for
outstanding ``SNOOP`` messages (8 snoop         ``ing_ready`` before it takes a response
entries in each of the 8 slices)                stops both streams
==============================================  ============================================

6. Resets
=========

6.1 Core reset alone
--------------------

``core_rst_n`` is the NIC core reset. It is synchronized to ``core_clk`` in
the block and must stay low for at least 8 ``core_clk`` edges. From the eighth
edge after it falls until the core domain leaves reset, ``ing_ready``,
``hrsp_valid`` and ``fput_valid`` are low, and fabric credits and completions
that arrive are discarded. The fabric port sends no credit before cycle 16
after ``core_rst_n`` rises (section 5). Every directory entry, combining
group, put entry, snoop entry, parking entry, queue, credit and counter of the
core domain is cleared. After the reset each slice writes its 256 directory
rows invalid. ``ing_ready`` and the ``READY`` bit of ``STATUS`` rise together
when every slice has finished, in cycle 269 counted as in section 5, or in
cycle 270 when the synchronizer misses the rise of ``core_rst_n``.

A register access made while the core domain is in reset is held without
``reg_ack`` until the core domain leaves reset, and is then performed. An
access already acknowledged completes with its read data.

6.2 Register reset alone
------------------------

``reg_rst_n`` is synchronized to ``reg_clk`` and must stay low for at least
3 ``reg_clk`` edges. The requester is reset with ``reg_rst_n`` and keeps
``reg_req`` low while ``reg_rst_n`` is low. A reset of the register domain
alone leaves traffic running. ``reg_ack`` is low from the third ``reg_clk``
edge after ``reg_rst_n`` falls until the reset ends, and never rises while
``reg_req`` is low. A request in progress is dropped without a late or
phantom acknowledge. A write that the core domain had already performed stays
performed. A request raised in the first cycle after the reset ends is
performed normally.

7. Registers
============

7.1 Register map
----------------

Registers are 32 bits wide at byte addresses that are multiples of 4. Reads
of unmapped addresses return zero, and writes to them are ignored. Every
register is in the core domain and is cleared by the core reset.

==========  ====================  ======  ===========  ===================================
Address     Name                  Access  Reset        Contents
==========  ====================  ======  ===========  ===================================
0x0000      ``ID``                RO      0x57430100   Block identifier and version
0x0004      ``CONTROL``           RW      0x00002001   [0] ``COMBINE_EN``,
                                                       [15:8] ``AGE_LIMIT`` in cycles
0x0008      ``STATUS``            RO      0x00000000   [0] ``READY``, [11:4] fabric
                                                       credits held, [19:16] requests
                                                       outstanding (saturates at 15)
0x000C      ``REQ_LIMIT_ERRORS``  RO      0            Requests accepted while 8 or more
                                                       were outstanding
0x0010      ``COUNTER_CLEAR``     WO      n/a          Writing bit 0 as 1 clears every
                                                       counter. Reads as zero
0x0100      slice counters        RO      0            See 7.2
to 0x01FC
==========  ====================  ======  ===========  ===================================

Bits of ``CONTROL`` that are not listed read as zero. An ``AGE_LIMIT`` of 0
behaves as 1. For ``REQ_LIMIT_ERRORS``, a request whose ``hrsp`` handshake
falls in the cycle in which another request is accepted still counts as
outstanding.

7.2 Slice counters
------------------

Each slice ``s`` has six 32-bit counters at ``0x0100 + 0x20*s + 4*k``, which
wrap. Offsets 0x18 and 0x1C read as zero. Counts read during traffic may lag
the ports, and those of an idle block are exact.

===  ================  ==============================================================
k    Name              Counts
===  ================  ==============================================================
0    ``LINES``         Lines of data received (``EVICT``, ``SNP_RSP`` with data)
1    ``REQUESTS``      ``REQ_OWN`` messages received
2    ``SNOOPS``        ``SNOOP`` messages received
3    ``RECALLS``       Directory victim recalls sent
4    ``PUTS``          Puts sent
5    ``PROTO_ERRORS``  Protocol errors of section 4.2
===  ================  ==============================================================

8. Slice port contract
======================

8.1 Slice ports
---------------

``wcb_slice`` is placed eight times. Every slice port is registered inside
the slice next to its pin.

====================  =====  ======  ==================================================
Port                  Dir    Width   Function
====================  =====  ======  ==================================================
``core_clk``          in     1       Core clock
``rst_n``             in     1       Synchronous reset, active low, from the top
``slice_id``          in     3       Slice index, tied at the top
``in_valid``          in     1       Ingress message for this slice
``in_hdr``            in     64      Ingress header, as ``ing_hdr``
``in_data``           in     512     Ingress data
``in_credit``         out    1       One input queue credit returned per cycle high
``put_req``           out    1       Put request, one cycle per request
``put_len``           out    2       Beats minus one of the requested put
``put_grant``         in     1       Put grant, one cycle
``put_valid``         out    1       Put beat valid
``put_last``          out    1       Last beat
``put_hdr``           out    64      Put header
``put_data``          out    512     Put beat data
``cmp_valid``         in     1       Fabric completion for this slice
``cmp_data``          in     32      As ``fcmp_data``
``rsp_valid``         out    1       Response valid
``rsp_data``          out    96      Response, as ``hrsp_data``
``rsp_credit``        in     1       Response slot offer
``cfg_combine_en``    in     1       ``CONTROL.COMBINE_EN``
``cfg_age_limit``     in     8       ``CONTROL.AGE_LIMIT``
``evt_line``          out    1       Counter events, one cycle each
``evt_request``       out    1
``evt_snoop``         out    1
``evt_recall``        out    1
``evt_put``           out    1
``evt_proto_error``   out    1
``scan_en``           in     1       Scan shift enable
``scan_in``           in     4       Scan chain inputs
``scan_out``          out    4       Scan chain outputs
====================  =====  ======  ==================================================

8.2 Slice timing contract
-------------------------

Cycle numbers below count at the slice's pins, where cycle c is the cycle in
which a signal is high at the pin.

* Ingress. The top holds a credit counter for each slice, which starts at 0.
  After each reset the slice clears its directory and then raises
  ``in_credit`` for 4 cycles. It raises it once more for each input queue
  entry that it frees. The top sends ``in_valid`` only against a credit.
* Puts. The slice raises ``put_req`` for one cycle, with ``put_len``, and
  raises no other request until it has received ``put_grant``. When
  ``put_grant`` is high in cycle c, the put's beats are at the slice's pins in
  cycles c+3 to c+3+len, with ``put_last`` on the last. The top grants a
  slice only while the fabric credits cover the put, and spaces grants so that
  beats of different slices never meet.
* Completions. ``cmp_valid`` may be high in any cycle, and is always taken.
* Responses. When ``rsp_credit`` is high in cycle c, the slice may send one
  response with ``rsp_valid`` high in cycle c+2, and otherwise leaves that
  slot empty. The top offers a slot to the two slices of a column on
  alternate cycles, so their responses never meet at the column's merge
  register.
