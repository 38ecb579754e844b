.. ============================================================================
.. protocol_models.rst  Murphi models of the line ownership protocol
.. ============================================================================

====================================
Denebola-WCB Protocol Model Checking
====================================

1. Models
=========

The line ownership protocol of ``wcb_slice`` is checked by two Murphi models
before its RTL is written. The protocol is defined by rules 1 to 5 of the
specification and by sections 4 and 5 of the Denebola-WCB Interface
Definition. The first model works at message level. Each message is handled
in one atomic step, and a message that the receiving state does not expect is
an error. The second model follows one slice's pipeline
cycle by cycle, with the input queue, the directory work queue, the directory
read-modify-write with its same-set bypass, the group table, the put entries,
the snoop entries, the parking entries and the held responses.

Both models are checked with Rumur (Debian package ``rumur``, version
2025.02.02). ``make model`` runs the Makefile in ``model/`` (also run as
``make -C model``) outside CI. It writes the generated C, the verifiers and
their logs to ``build/model/``, compiles with ``cc -O2 -mcx16``, runs each
model on at most 4 threads and stops any run after 300 s. The files are listed
below.

==============================  ==================================================
File                            Content
==============================  ==================================================
``model/wcb_protocol.m``        Message-level model
``model/wcb_slice_pipeline.m``  Cycle model of one slice's ownership pipeline
``model/Makefile``              Builds and runs both models and the variants of
                                section 5
==============================  ==================================================

2. Size
=======

Both models run at the smallest size at which requests collide. Two lines
share one directory set of one way, so a ``REQ_OWN`` for one line recalls the
other. One snoop entry, one put entry and one combining group make every
second user of a pool wait. The request limit equals the number of parking
entries, as it does in the block. The sizes are compared with the block's
below.

========================  ===========  =================  =================
Item                      Slice        Message model      Pipeline model
========================  ===========  =================  =================
Lines                     any          2                  2
Directory sets x ways     256 x 4      1 x 1              1 x 1
Snoop entries             8            1                  1
Put entries               16           1                  1
Combining groups          32           1                  1
Parking entries           8            2                  2
Request limit             8            2                  2
Input queue               4            2 (ingress FIFO)   2
Directory work queue      16           none               2
Response path             FIFOs        FIFO of 4          same cycle
Data values               512 bits     2                  2
========================  ===========  =================  =================

The host chooses the value of a line when it sends the line's data, which
stands for any writes it made while it owned the line. Every field of an idle
entry is undefined, so idle entries add no states.

3. Contents
===========

3.1 Agents
----------

The host owns lines, sends ``REQ_OWN``, ``EVICT`` and ``SNP_RSP``, and takes
``GRANT``, ``SNOOP`` and ``CMP``. The link controller sends forwarded
``SNOOP`` recalls for the home and takes their ``CMP`` of kind 1. The fabric
writes a put's data to memory and returns its completion, in any order and
after any delay. Requests (``REQ_OWN`` and forwarded ``SNOOP``) are issued only
while fewer than the request limit are outstanding.

The host may at any time stop sending requests and evictions. In this quiet
mode it still answers every ``SNOOP`` and takes every response, and it resumes
once the block is idle. The liveness check of section 4 uses the quiet mode to
show that the block drains without further ingress.

3.2 Message-level model
-----------------------

The block takes the message at the head of the ingress FIFO in one step and
applies the outcome table of the interface definition (section 4.2). A
``REQ_OWN`` or ``SNOOP`` that must wait is parked. An ``EVICT`` or a
``SNP_RSP`` with data waits at the head of the FIFO until a combining group is
available. Other steps replay a parked request whose condition has cleared,
drain a group into a free put entry at any time (which covers the age limit, a
held response and a needed group), and complete a put. A completion writes
memory, sends ``CMP`` kind 0 when the put carried an ``EVICT``, and then
releases every held ``GRANT`` or recall ``CMP`` whose line no longer has data
in the block.

3.3 Pipeline model
------------------

One rule advances the slice by one cycle. Its parameters choose the host's
message for the cycle, whether the put in flight completes and whether an open
group reaches its age limit. The stages of a message are listed below. Every
stage reads the state at the start of the cycle unless the table names a
bypass.

=============  ================================================================
Stage          Action
=============  ================================================================
Input          A message enters the input queue when it has space
Decode         ``EVICT`` and ``SNP_RSP`` data joins or opens a group, and the
               directory work of every message enters the directory queue,
               both in one cycle. Decode waits while either is unavailable
Lookup         The oldest parked request that can now proceed, else the
               queue head, reads the directory in a cycle without a directory
               write. The race table and group table matches on its line are
               sampled in this cycle
Resolve        The next cycle. The directory row comes from the write
               register when it holds a write (same-set bypass). The stage
               decides from the row and the sampled matches, reads the free
               snoop and parking entries and the victim's transaction as they
               are now, writes the race table, sends its responses and loads
               the write register
Write          The write register writes the directory in the next cycle, and
               no lookup issues in that cycle
Drain          A group moves to a free put entry in one cycle when it is aged,
               a response is held on its line, or decode needs a group
Completion     Memory is written and ``CMP`` kind 0 is sent. Held responses
               are released in the next cycle
=============  ================================================================

Two lookups can therefore issue in consecutive cycles, and the second resolves
while the first one's directory write is pending. This is the case that the
same-set bypass covers.

4. Properties
=============

Each property below is checked in every reachable state, or when the named
message is received. A failed property stops the run with a trace.

====================================================  ==================
Property                                              Checks
====================================================  ==================
host owner is known to the directory                  ownership
one open transaction per line                         ownership (rule 1)
REQ_OWN for a line the host already owns              ownership
EVICT for a line neither owned nor recalled           ownership
SNP_RSP without a snoop entry                         ownership
GRANT without a request                               ownership
SNOOP for a line the host does not hold               ownership
second SNOOP before the SNP_RSP                       ownership, order
recall finished while the host holds the line         ownership (DR-2)
GRANT before the line's data was written              data (rule 2)
recall finished before the line's data was written    data (DR-2)
dirty data is never lost                              data
one put per line in flight (message model)            data, order
two evictions of a line in one group                  data
GRANT ahead of the CMP of the line's EVICT            order
CMP for an EVICT that was not sent                    order
recall CMP without a SNOOP                            order
parking entries overflow                              deadlock (DR-5)
parked requests are within the request limit          deadlock (DR-5)
Rumur's deadlock check                                deadlock
block drains to idle (slice drains to idle)           deadlock, liveness
====================================================  ==================

A host that has evicted a line answers a ``SNOOP`` for it without data. It
expects such a ``SNOOP`` only while its ``EVICT`` waits for ``CMP`` kind 0 and
has not yet crossed another ``SNOOP``. The deadlock check is Rumur's
stuttering check, which fails in a state whose every step leads back to
itself. The liveness property holds when the idle state can be
reached from every reachable state. Because every state has a quiet copy, it
also shows that the block reaches idle with no further ``REQ_OWN``, ``EVICT``
or forwarded ``SNOOP``, which is the DR-4 requirement that ``EVICT`` and
``SNP_RSP`` never wait on a later ingress message.

Each model also holds cover points, which must each be reached or the run
fails. They show that the checks are not vacuous. The message model covers a
``GRANT`` held behind an ``EVICT``, a recall held behind a crossing ``EVICT``,
a recall held behind ``SNP_RSP`` data, an ``EVICT`` crossing a victim recall,
a request parked for a snoop entry, a request parked behind a held victim and
every parking entry in use. The pipeline model covers a stale row corrected by
the same-set bypass, a recall held behind a crossing ``EVICT``, a ``GRANT``
held behind an ``EVICT``, a replayed request, every parking entry in use,
decode waiting for a group, a full directory queue and a full input queue
while a ``SNP_RSP`` is owed.

5. Results
==========

The table gives the results of one ``make model`` run. The two models pass
with both fixes of section 6. Each variant turns one fix back into the
protocol as first written, restores the shared pool of DR-4, or lets the link
controller wait for ingress room before it takes a response (DR-14), and must
fail with the named property. The variants run on one thread, so their traces
are shortest ones. The run was made with ``THREADS=3`` and took 1 min 44 s of
wall time, compilation included. Rumur reports whole seconds, and the times vary by a few seconds
between runs.

===============================  ===============================  ========  ===========  ======
Run                              Result                           States    Rules fired  Time
===============================  ===============================  ========  ===========  ======
``wcb_protocol``                 pass, 7 cover points hit         195,592   591,680      4 s
``wcb_slice_pipeline``           pass, 8 cover points hit         510,744   2,451,480    65 s
``protocol_no_victim_park``      fails, one open transaction      1,357     2,244        0 s
                                 per line
``protocol_hrsp_waits_ingress``  fails, deadlock                  28,594    61,459       0 s
``pipeline_no_bypass``           fails, EVICT for a line          2,198     2,881        0 s
                                 neither owned nor recalled
``pipeline_no_bypass_counted``   fails, recall finished while     2,355     3,229        0 s
                                 the host holds the line
``pipeline_shared_pool``         fails, deadlock                  16,766    38,744       1 s
===============================  ===============================  ========  ===========  ======

The pipeline model explores its states in about 11 s and spends the rest of
its time on the liveness property. Neither model comes near the 300 s limit,
so neither was cut down.

6. Findings
===========

The models found two faults in the protocol as first written. Each fix is a
switch in the models (``VICTIM_PARK`` and ``RESOLVE_BYPASS``), and both
models pass with both fixes. The specification and the interface definition
need the changes below.

6.1 PM-1 Victim recall overtakes a held GRANT
---------------------------------------------

Rule 4 lets a ``REQ_OWN`` recall any line of a full set. When the victim is a
line whose ``GRANT`` is still held (rule 2), the victim's ``SNOOP`` kind 1
reaches the host before that ``GRANT``. The host has an ``EVICT`` of the line
waiting for its ``CMP``, so it takes the ``SNOOP`` for a crossing one and
answers without data. The ``GRANT`` then arrives, and the host owns a line
that the directory no longer holds. The message model fails rule 1 at the
``SNOOP``. In separate runs outside ``make model``, the same model with that
invariant taken out failed on the owner check, and with both taken out it
failed when the host later evicted the line and the block found it neither
owned nor recalled. A forwarded ``SNOOP`` of the line would also complete at
once with ``CMP`` kind 1 while the host holds dirty data.

The smallest fix parks a ``REQ_OWN`` whose victim has an open transaction and
replays it when that transaction ends. This is rule 1 applied to the victim's
line. The victim check is made in the resolve cycle, because the victim is
known only after the tag compare. The outcome table row "``REQ_OWN``, set
full" gains "Parked while the victim's ``GRANT`` is held".

6.2 PM-2 Back-to-back messages miss the race table update
---------------------------------------------------------

The specification samples the race table and group table on the line in the
lookup cycle, while the message ahead writes its snoop entry, hold or parking
entry at the end of that same cycle. The directory row of the second message is
corrected by the same-set bypass, but its race table result is one cycle
stale. Two failures follow.

* An ``EVICT`` right behind a message that opened a snoop entry for its line
  finds the line neither owned (bypassed row) nor recalled (stale race table),
  so a protocol error is counted on a correct host.
* A forwarded ``SNOOP`` right behind a ``REQ_OWN`` that recalled its line as a
  victim finds the line not owned and no transaction open. The recall
  completes at once with ``CMP`` kind 1 while the host still holds the line
  and its dirty data, which is DR-2 at pipeline level.

The fix lets the resolve stage see the race table as written by the message
that resolved in the cycle before, as a same-line bypass beside the
directory's same-set bypass. It changes the slice pipeline of the
specification and no port behaviour. The model takes the sample after the previous resolve's
writes. Updates from completions, drains and hold releases in the lookup
cycle still arrive one cycle late, which is safe because held responses are
released and parked requests are replayed by state (section 7).

6.3 Rules confirmed
-------------------

With both fixes, the models confirm the following rules of the specification.

* A recall never completes while the line's data is in the block, including
  data from a crossing ``EVICT`` or a ``SNP_RSP`` with data (DR-2).
* With separate snoop and put pools, parking of requests that need a snoop
  entry, and ``EVICT`` and ``SNP_RSP`` waiting only on groups, put entries and
  queue slots, the slice drains without further ingress (DR-4). The shared
  pool variant deadlocks, as section 8 shows.
* Parking entries never overflow when they equal the request limit (DR-5).
* ``GRANT`` follows the ``CMP`` of the line's ``EVICT``, and a recall ``CMP``
  follows the completion of the put that carries the line.

7. Decisions
============

The specification leaves the points below open. The models decide them as the
table states, and the RTL and the testbench must do the same.

====  =========================================================================
No.   Decision
====  =========================================================================
D1    Responses of one line reach the host in the order the slice sends them.
      The host needs this order to tell a crossing ``SNOOP`` from a new one
D2    The host answers every ``SNOOP`` at once. A host that has evicted the
      line answers without data, also while its new ``REQ_OWN`` is
      outstanding. Deferring the answer until the ``GRANT`` would deadlock,
      because that ``REQ_OWN`` is parked behind the snoop entry
D3    The host gives up a line only with ``EVICT`` or ``SNP_RSP``, never
      silently. An ``EVICT`` may carry unchanged data
D4    The link controller has at most one forwarded ``SNOOP`` outstanding per
      line
D5    A request counts toward the limit from the moment it is issued. A
      request held back by the link controller for the limit holds back no
      ``EVICT`` or ``SNP_RSP`` behind it. The integration rules should state
      this, because a held ``SNP_RSP`` can be the one that the outstanding
      requests wait for
D6    The host sends its ``SNP_RSP`` for a line before any new ``REQ_OWN``
      for that line
D7    A request for a line that has a parked request parks behind it. A
      parked request that must park again on replay keeps its place
D8    A held response is released in the first cycle in which no group and no
      put entry holds its line. A parked request is replayed in the first
      cycle in which its condition is clear. Neither waits for an event, so a
      completion or transaction end between lookup and resolve is not missed
D9    ``CMP`` kind 0 is sent in the completion cycle and the responses that
      the completion releases follow one cycle later, so ``CMP`` kind 0
      precedes the ``GRANT`` or recall ``CMP`` of the same line
D10   A replay takes the lookup ahead of the directory queue head, and at most
      one replay is in flight
D11   Every message takes a directory queue slot, ``SNP_RSP`` included, to keep
      the order per line. Decode moves data and directory work in the same
      cycle
D12   A group drains into a put entry in one cycle. Data for a group that
      drains in the current cycle opens a new group
D13   A lookup issues only in a cycle without a directory write, and a write
      follows its resolve by one cycle
D14   Free snoop and parking entries and the victim's transaction are read in
      the resolve cycle, and matches on the message's own line in the lookup
      cycle
D15   Protocol errors of the outcome table are model errors, because the
      modelled host never causes them
====  =========================================================================

8. Counterexamples at the ports
===============================

Each counterexample is given as a sequence at the ports of ``wcb_top`` for the
testbench. Lines A and B1 to B4 are in slice 0 and in directory set 0, with
line addresses 0x0, 0x800, 0x1000, 0x1800 and 0x2000. Tags are free. A step
ends when its expected responses have been seen, unless it names cycles.

Under the victim policy of the Denebola-WCB Interface Definition, section
4.1, filling an empty set in the order A, B1, B2, B3 makes A the victim of
B4.

8.1 CX-1 Victim recall against a held GRANT (PM-1)
--------------------------------------------------

The fabric model withholds the completion of A's put until step 6. The steps
and the responses of the fixed protocol are listed below.

====  ================================  ==========================================
Step  Ingress or fabric                 Expected response
====  ================================  ==========================================
1     ``REQ_OWN`` A                     ``GRANT`` A
2     ``EVICT`` A, data D1              none, A's put is sent
3     ``REQ_OWN`` A                     none, ``GRANT`` A is held
4     ``REQ_OWN`` B1, B2, B3            ``GRANT`` for each
5     ``REQ_OWN`` B4                    none, B4 is parked behind victim A
6     completion of A's put             ``CMP`` kind 0 A, then ``GRANT`` A, then
                                        ``SNOOP`` kind 1 A and ``GRANT`` B4
7     ``SNP_RSP`` A, dirty, data D2     none, D2 is put
====  ================================  ==========================================

The protocol as first written sends ``SNOOP`` kind 1 A and ``GRANT`` B4 at
step 5. The host answers that ``SNOOP`` without data and owns A after step 6
while the directory does not hold A. A following ``EVICT`` A then increments
``PROTO_ERRORS``, and a forwarded ``SNOOP`` A completes with ``CMP`` kind 1 at
once. The model's trace is the same sequence with one way, so step 4 is
absent there.

8.2 CX-2 EVICT right behind a recall (PM-2)
-------------------------------------------

The two messages of step 2 are sent in consecutive cycles into an idle slice,
so their lookups issue in consecutive cycles. The fabric model withholds the
completion of A's put until step 4. The steps are listed below.

====  ================================  ==========================================
Step  Ingress or fabric                 Expected response
====  ================================  ==========================================
1     ``REQ_OWN`` A                     ``GRANT`` A
2     cycle c: ``SNOOP`` A (forwarded)  ``SNOOP`` kind 0 A
      cycle c+1: ``EVICT`` A, data D1
3     ``SNP_RSP`` A, no data            none
4     completion of A's put             ``CMP`` kind 0 A, then ``CMP`` kind 1 A
====  ================================  ==========================================

The slice's ``PROTO_ERRORS`` must read 0 at the end. As first written, it
reads 1. The ``make model`` trace has a victim recall in place of the
forwarded ``SNOOP`` (``REQ_OWN`` B in cycle c with one way). The form above
was reproduced by a separate run of the same variant with ``REQ_OWN`` limited
to an empty set, which is not part of ``make model``.

8.3 CX-3 Forwarded SNOOP right behind a victim recall (PM-2)
------------------------------------------------------------

The two messages of step 2 are sent in consecutive cycles into an idle slice.
The steps are listed below.

====  ================================  ==========================================
Step  Ingress or fabric                 Expected response
====  ================================  ==========================================
1     ``REQ_OWN`` A, B1, B2, B3         ``GRANT`` for each
2     cycle c: ``REQ_OWN`` B4           ``SNOOP`` kind 1 A, ``GRANT`` B4.
      cycle c+1: ``SNOOP`` A            The forwarded ``SNOOP`` A is parked
      (forwarded)
3     ``SNP_RSP`` A, dirty, data D2     none, D2 is put
4     completion of A's put             ``CMP`` kind 1 A, with D2 in memory
====  ================================  ==========================================

As first written, ``CMP`` kind 1 A follows within a few cycles of step 2,
before the host's ``SNP_RSP`` carries D2 out, so the home reads stale memory.
The ``make model`` trace is this sequence with one way, so B1 to B3 are absent
and ``REQ_OWN`` B takes the place of B4.

8.4 CX-4 Shared pool deadlock (DR-4)
------------------------------------

This variant restores one pool of entries shared by snoops and puts, and the
deadlock check fires. At model size the sequence is ``REQ_OWN`` A and
``REQ_OWN`` B, which recalls A with ``SNOOP`` kind 1 and takes the only entry.
The host's ``EVICT`` A crosses that ``SNOOP`` and fills the group. ``EVICT`` B
and ``REQ_OWN`` B then fill the input queue. ``EVICT`` B waits for the group,
the group waits for the entry, and the entry waits for ``SNP_RSP`` A, which
cannot enter. The separate pools of the block avoid this. The full-size case
of DR-4 in the design review is the testbench's sequence for it.

8.5 CX-5 Link controller waiting for ingress (DR-14)
----------------------------------------------------

This variant lets the link controller take a response only while its ingress
FIFO has room. Lines A and B share the model's one directory way. The host
owns A, evicts it, and the put of A completes while ``REQ_OWN`` B is granted.
``REQ_OWN`` A then recalls B, so ``CMP`` kind 0 A, ``SNOOP`` kind 1 B and
``GRANT`` A wait for the host after it has taken ``GRANT`` B. The link
controller forwards a ``SNOOP`` of A, and the host evicts B, which fills the
FIFO. The block takes a message only with room for two responses, and the
controller takes a response only with room in the FIFO, so neither moves. At
the ports this is a link controller that holds ``hrsp_ready`` low while
``ing_valid`` waits. The testbench checks in every run that its host takes
each response within 4,096 cycles. A backpressure run with such a host
(``+host_waits_ingress``) stops in the same way and is not part of the bench.

9. Limits
=========

The models leave out the items below, for the reasons given.

================================  ===========================================
Left out                          Reason
================================  ===========================================
Four ways and the pseudo-LRU      One way is the smallest set with a victim.
                                  The policy only picks which line is
                                  recalled
Groups of several lines           Lines of one 256-byte block never share a
                                  directory set, so model lines are in
                                  different blocks. Grouping, contiguous runs
                                  and put lengths only move the drain time
Bank pending writes               These stalls clear without ingress
Put handshake and egress          A put is in flight from drain to
                                  completion, which may come in any later
                                  cycle. Put request, grant, beats, fabric
                                  credits and arbitration are not modelled
Top-level ingress and responses   The input queue takes a message when it has
                                  space, and the pipeline model delivers each
                                  response in its cycle. Port registers, the
                                  spine, credits and the response merge are
                                  not modelled
Link controller buffering         The message model's link controller has one
                                  ingress FIFO of two messages. Its room for
                                  64 ``SNP_RSP`` answers is not modelled, and
                                  the variant of section 8.5 only shows that
                                  waiting on ingress deadlocks
Other slices                      Slices share no protocol state
Resets and registers              No effect on ownership. Counters,
                                  ``COMBINE_EN`` and ``AGE_LIMIT`` are left
                                  out too
Tags                              No effect on ownership
================================  ===========================================

The following were not checked. Response latency longer than zero is checked
only at message level. D5 (a request held back by the limit) is reasoned, not
run. Two forwarded ``SNOOP`` messages for one line, pools of more than one
entry and the order in which parked requests win a freed entry were not
modelled. The liveness property shows that idle can be reached, not that
every request completes under every schedule, so starvation of one request is
not excluded. The snoop latency bound and the timing cost of both fixes are
left to the RTL and its testbench.
