=======================================
Quirpon-RTS interface
=======================================

Quirpon-RTS takes TX, ACK and refetch-done events on three valid/ready
streams at its west edge and returns retransmit requests and page
releases on two streams at its east edge, all on ``clk``. An APB3 slave on
``pclk`` holds its configuration and counters. This document gives what
can be seen and checked at these ports. The field layouts, the timer and
chain rules and the register map are those of the Quirpon-RTS block
specification, which is cited below by section.

Four revisions are delivered. The ECO revision grants an ACK ahead of
an expiry check of its connection (section 7.2). The metal revision is
the ECO revision with a larger least tick period (section 6). The second
ECO revision is the metal revision with every queued ACK of a connection
ahead of its expiry check (section 7.2). Everything else in this
document holds for every revision.

The 1 GHz speed grade runs ``clk`` at 1.000 ns in place of 1.111 ns and
behaves as the metal revision. ``pclk`` stays at 5.0 ns, and every other
figure at its ports, the port budgets and every count of cycles included,
is that of the 900 MHz part (block specification, section 14), with two
exceptions. The clock insertion delay is measured on the grade and is
given with its hand-off views. ``TICK`` counts core cycles, so the same
value gives ticks and timers 10% shorter in real time. Software keeps
their real time by writing 1.111 times its 900 MHz value, and the
longest tick falls from 72.8 us to 65.5 us (block specification, section
14.1).

1. Streams
==========

The five streams are listed below. Each payload is laid out as in the
block specification, section 2.1 (Field layouts).

.. list-table:: Streams
   :header-rows: 1

   * - Stream
     - Ports
     - Data
     - Payload
   * - TX events
     - ``tx_valid``, ``tx_ready``, ``tx_data[73:0]``
     - in
     - ``tx_data`` table
   * - ACK events
     - ``ack_valid``, ``ack_ready``, ``ack_data[44:0]``
     - in
     - ``ack_data`` table
   * - Refetch-done
     - ``rfd_valid``, ``rfd_ready``, ``rfd_page[11:0]``
     - in
     - page number
   * - Retransmit requests
     - ``rtx_valid``, ``rtx_ready``, ``rtx_data[27:0]``
     - out
     - ``rtx_data`` table
   * - Page releases
     - ``rel_valid``, ``rel_ready``, ``rel_page[11:0]``
     - out
     - page number

1.1 Transfer rules
------------------

* A transfer takes place on a rising edge of ``clk`` at which valid and
  ready are both high. The payload on that edge is the one transferred.
  Each stream carries at most one transfer per cycle.
* Every ready and every output valid and payload comes straight from a
  flop, so none of them depends on the other side's signals in the same
  cycle.
* An output holds its valid and payload until the transfer.
* A sender on an input stream may raise or drop valid and change the
  payload in any cycle. Only the edges with both signals high count.
* ``tx_ready`` and ``ack_ready`` can fall when the event in the pin
  register cannot move to its bank queue, which holds four events.
  ``rfd_ready`` can fall while the page-chain unit cannot take a
  refetch-done. All three readies are low while ``CTRL.enable`` is clear,
  and during core reset and initialization. The testbench does not check
  the cycle at which a ready changes.

2. Events
=========

Every rule below uses the tick ``now`` at the edge that grants the event
to its engine.

2.1 TX events
-------------

A TX event acts on the record of ``conn`` as the block specification,
section 3.3 (Timer rules), states. Its effects are summarized below. All
rows but the first apply when ``cancel`` is clear.

.. list-table:: TX event
   :header-rows: 1

   * - Case
     - Effect
   * - ``cancel`` set
     - ``armed`` is cleared, and nothing else changes.
   * - ``rto_ticks`` not 0
     - The stored RTO becomes ``rto_ticks`` rounded up to units of 16 ticks
       and clamped to 64 to 255 units, whether or not the timer restarts.
   * - Timer disarmed, or ``restart`` set
     - The timer restarts at ``now + 16 * rto``, and ``retry`` is cleared.
   * - ``append`` set
     - ``page`` joins the chain behind the tail with ending sequence
       ``end_seq`` (APPEND). On a connection with a chain, a ``tail``
       field that differs from the block's tail is counted in ``ERRORS``
       and the append still takes place. Without a chain the field is
       ignored.
   * - ``append`` clear, ``page`` is the tail of the chain
     - The tail page's ending sequence becomes ``end_seq`` (EXTEND).
   * - ``append`` clear, otherwise
     - Counted in ``ERRORS``, and the chain does not change.

2.2 ACK events
--------------

An ACK event acts on the record of ``conn`` as summarized below.

.. list-table:: ACK event
   :header-rows: 1

   * - Case
     - Effect
   * - ``rto`` not 0
     - The stored RTO becomes ``rto``, clamped to 64 to 255 units, whether
       or not the timer restarts.
   * - Timer armed and ``new_data`` set
     - The timer restarts at ``now + 16 * rto``, and ``retry`` is cleared.
       An ACK without ``new_data`` leaves the timer as it is.
   * - Connection has a chain
     - The chain is walked from its head, and each page whose ``end_seq``
       is covered by ``seq`` leaves the chain. The walk stops at the first
       page that is not covered, or at the tail. A covered tail stays in
       the chain, because a later TX may still extend it, and the timer
       is then disarmed, because every byte sent has been acknowledged. A
       page without a refetch in flight is released at once, and a page
       with one is released on its refetch-done.
   * - ``close`` set
     - The walk is a flush, so every page of the chain leaves it, the
       timer is disarmed and ``retry`` is cleared. ``close`` wins over
       ``new_data``.

2.3 Refetch-done
----------------

A refetch-done names a page whose refetch has ended. If the page has a
refetch in flight, the refetch ends, and the page is released at once if
a walk has already taken it out of its chain. If the page has no refetch
in flight, ``ERRORS`` counts the event and nothing else changes.

3. Results
==========

3.1 Retransmit requests
-----------------------

A retransmit request is sent for a real expiry of a connection with a
chain. Its ``page`` is the head of the chain at the time the page-chain
unit serves the request.

* An expiry below the retry limit sends a request with ``abort`` clear
  and ``retry`` set to the count after the expiry. No request is sent
  while the head page still has a refetch in flight from an earlier
  expiry, or when a flush has just emptied the chain.
* An expiry with ``retry`` at or above the retry limit sends a request
  with ``abort`` set, carrying the retry count at the expiry, and
  flushes the chain. The timer is disarmed, and ``retry`` is cleared.
  When a flush has just emptied the chain, the request carries the head
  page that the record held at the expiry.
* A real expiry of a connection without a chain sends nothing.

An expiry check reaches its engine at most 8 ticks after its deadline
under the conditions of the block specification, section 10.4, and
without a bound otherwise. The retransmit request follows after the
pipeline's own latency (section 4). A restart that moves a pending
deadline earlier keeps its later wheel entry while 2,040 or more stale
wheel entries are counted. Outside the wheel-rate budget (block
specification, section 10.3) it also keeps it while 1,024 or more are
counted, the restart credit is spent and an insert of its engine waits
for the wheel's sequencer; the credit is spent only after the block has
taken at least W + 7 arms and restarts that move a deadline earlier in
W ticks (block specification, section 13.1). Its expiry then comes
within 8 ticks of the later entry's deadline, late by as much as the
restart moved the deadline, at most 4,080 - 1,024 + 8 = 3,064 ticks.

3.2 Page releases
-----------------

Pages leave on ``rel_page`` in the order below.

* A walk releases covered pages in chain order, from the head. A covered
  tail stays until a later page has been appended behind it or a flush
  takes it.
* A page held for its refetch is released when its refetch-done is
  served.
* A close or an abort releases the whole chain in the same way.

The testbench checks the following at the release port.

* Every page that was appended is released exactly once, unless a core
  reset comes first.
* A page is released by a walk only when an ACK's ``seq`` covers its
  ``end_seq``, or when a close or an abort flushes its chain.
* A page named by a retransmit request with ``abort`` clear is not
  released before its refetch-done.

3.3 Counters
------------

Each counter counts the events listed below. The counters are 32 bits
wide and wrap.

.. list-table:: Counted events
   :header-rows: 1

   * - Counter
     - Counted event
   * - ``EVENTS``
     - a transfer on ``tx_*`` or ``ack_*``, counted at the pins, so up to
       two per cycle
   * - ``EXPIRIES``
     - a real expiry, aborts and expiries without a chain included
   * - ``STALE``
     - an expiry check dropped as stale or by lazy cancel
   * - ``SPILLS``
     - a wheel insert placed outside its first bucket
   * - ``ERRORS``
     - a tail mismatch on an append, a TX without ``append`` that does not
       continue the tail, an EXTEND of a page that a flush has taken, or
       a refetch-done for a page without a refetch in flight
   * - ``RELEASES``
     - a page released

4. Latency and throughput
=========================

The figures that the testbench can measure are listed below.

.. list-table:: Latency and throughput
   :header-rows: 1

   * - Item
     - Figure
   * - ACK acceptance to the commit of its record, without contention
     - 6 cycles (pin register, bank queue, grant and read, read register,
       compare, write)
   * - Events served by one engine
     - one every 2 cycles
   * - Sustained workload of the block specification, section 10.1
     - at least 1.0 TX and ACK events accepted per cycle
   * - Deadline to expiry check at the engine
     - at most 8 ticks, while the outputs keep up
   * - Expiry check granted at its engine to its retransmit request on
       ``rtx_valid``, without contention
     - 10 cycles (a check granted on edge ``t`` raises ``rtx_valid`` on
       edge ``t + 10``)
   * - Wheel insert of a restart or an expiry, once the wheel starts it
     - 4 cycles in the common case, at most 28 whatever the wheel holds
   * - Delay that the wheel's own inserts add to an expiry check
     - at most 2 ticks at a tick of 16 cycles, 1 tick at 32 cycles or
       more, besides waits behind other checks
   * - TX and ACK events, whatever the wheel holds
     - at least (P - 4) / 560 per tick in each bank with events waiting,
       at a tick of P cycles, because a bank grants at least one event in
       every five grants. For this reason an input is not ready for at
       most 880 cycles, and for at most 747 cycles at 16 cycles a tick and
       640 at 32 while the scanner keeps up (block specification, section
       13.2)
   * - Transfers on each stream
     - at most one per cycle
   * - Initialization after the core reset releases
     - 2 cycles of synchronizer, then 2,048 cycles or until the
       configuration has arrived, whichever is later
   * - Configuration write to the core
     - until ``STATUS`` bit 1 clears
   * - Counter read
     - five or six wait states

5. Reset and initialization
===========================

The two clock domains reset on their own. Each reset asserts
asynchronously and releases through a two-stage synchronizer in its
domain.

5.1 Core reset
--------------

A core reset (``rst_n`` low) acts as follows.

* ``tx_ready``, ``ack_ready`` and ``rfd_ready`` fall as ``rst_n``
  asserts, so no input transfer takes place from then on.
* ``rtx_valid`` and ``rel_valid`` fall on the first rising edge of
  ``clk`` after the assertion. A transfer on that edge still completes.
* While ``rst_n`` is low, and then during initialization, every ready
  and every output valid stays low. The scanner stays stopped.
* Every record, wheel entry, page link, walk and counter of the core is
  lost. No request from before the reset appears after it, so pages that
  were in chains are not released by the block.
* The configuration held in the core returns to the reset values of
  ``CTRL``, ``TICK`` and ``RETRY_LIMIT``.
* The APB side keeps running. ``STATUS`` bit 0 (``core_ready``) is low,
  and counter reads complete with ``pslverr`` until initialization ends.
  A counter read that is waiting when the core reset asserts completes
  with ``pslverr``, or with the count that it took from the core before
  the reset. Configuration registers keep their values, and writes to
  them complete as usual.
* While ``STATUS`` bit 0 reads 0, the APB side sends the configuration
  again after every transfer. Initialization ends only after a transfer
  has arrived, so events are accepted only under the programmed
  configuration.

5.2 APB reset
-------------

An APB reset (``presetn`` low) returns ``CTRL``, ``TICK``,
``RETRY_LIMIT`` and ``SCRATCH`` to their reset values and sends the
configuration to the core. ``pready`` is low while ``presetn`` is
asserted. A counter read in progress is abandoned, and a value that
returns after the reset is dropped. The core keeps running, and its
streams go on with the reset configuration once it arrives. A
configuration transfer that reaches the core while ``presetn`` is
asserted counts as arrived, and the core runs under it until the reset
values arrive. The counters sit in the core, so they keep their counts.

5.3 First cycles
----------------

The cycles around each reset are listed below.

.. list-table:: First cycles
   :header-rows: 1

   * - Moment
     - What is seen
   * - ``rst_n`` asserts
     - Input readies fall at once. Output valids fall on the next rising
       edge of ``clk``.
   * - First ``clk`` cycle after ``rst_n`` releases
     - Readies and output valids low. Initialization starts after the two
       synchronizer stages.
   * - First cycle after initialization
     - ``tx_ready`` and ``ack_ready`` rise if ``CTRL.enable`` is set, and
       so does ``rfd_ready``. A valid held high from before is accepted on
       the first edge at which its ready is high. The counters start from
       0, and the scanner starts. ``STATUS`` bit 0 reads 1 once the state
       has passed its synchronizer.
   * - ``presetn`` asserts
     - The access in progress is abandoned, and ``pready`` is low. The
       core goes on.
   * - ``presetn`` releases
     - After the two synchronizer stages, the configuration at its reset
       values is sent to the core. An access may start in the first
       ``pclk`` cycle after ``presetn`` rises. It is held with ``pready``
       low until the release has passed the synchronizer, and then
       completes.

5.4 Scan
--------

A core reset and an APB reset are both required after scan mode,
because shifting overwrites the state of both domains.

6. Registers
============

The register map is that of the block specification, section 8
(Registers). Every access is an APB3 transfer of a setup phase and an
access phase that ends on the ``pclk`` edge at which ``pready`` is high.
The outcomes are listed below.

.. list-table:: Register accesses
   :header-rows: 1

   * - Access
     - Wait states
     - Response
   * - Read or write of ``CTRL``, ``TICK``, ``RETRY_LIMIT`` or ``SCRATCH``,
       read of ``STATUS``
     - none
     - ``pslverr`` low
   * - Write of a read-only register
     - none
     - ``pslverr`` low, the write is ignored
   * - Read of a counter (``0x010`` to ``0x024``)
     - five or six wait states, until the value returns from the core
     - ``pslverr`` low
   * - Read of a counter during core reset or initialization
     - not fixed
     - ``pslverr``
   * - Read of a counter at a core reset
     - not fixed
     - A counter read that is waiting when the core reset asserts
       completes with ``pslverr``, or with the count that it took from
       the core before the reset.
   * - Access with ``paddr[1:0]`` not 0, or to an unmapped address
     - not fixed
     - ``pslverr``, and a write changes no register

Writes to reserved bits are ignored, and reserved bits read 0.
``CTRL``, ``TICK`` and ``RETRY_LIMIT`` are sent to the core together as
one word, by a request and acknowledge handshake with held data.
``STATUS`` bit 1 is set while a write is unsent or a transfer is in
flight. A write during a transfer is sent when that transfer completes,
with the latest values. A new ``TICK`` value takes effect when it reaches
the core, so a tick period that has already run for the new period or
longer ends at once. The new period is the value raised to the least
period below.

The least tick period depends on the revision, as listed below. A
smaller ``TICK`` value acts as the least period and reads back as
written.

.. list-table:: ``TICK`` by revision
   :header-rows: 1

   * - Revision
     - Reset value
     - Least period (cycles)
     - Values that act as the least period
   * - Base
     - 0x80
     - 16
     - 0 to 15
   * - ECO
     - 0x80
     - 16
     - 0 to 15
   * - Metal
     - 0x80
     - 32
     - 0 to 31
   * - Second ECO
     - 0x80
     - 32
     - 0 to 31

The 1 GHz grade takes the metal revision's row, with ``TICK`` in cycles
of 1.000 ns, so its ticks run from 32 ns to 65.5 us.

7. Requests on one resource
===========================

All events of one connection pass through one bank queue pair, one
arbiter and one engine, and an engine's page-chain requests pass through
one in-order queue. The tables below give, for each resource that
several requests can reach together, the outcome or a statement that
the order is free.

7.1 One connection at the bank arbiter
--------------------------------------

The arbiter serves requests of one connection as listed below. Once a
request is granted, every later request of the same connection, or of
the other connection in the same flow-table word, sees the record it
wrote, through the write-back bypass.

.. list-table:: Requests of one connection at the arbiter
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two TX events, or two ACK events
     - Served in stream order.
   * - A TX and an ACK, both waiting
     - Served in pin order. An ACK accepted after the TX, or on the same
       edge, is granted after it, and the ACKs behind it in the bank
       queue wait with it. A TX accepted after the ACK is granted after
       it, and the TX events behind it in the bank queue wait with it. A
       TX and an ACK of different connections are served in turn. A TX
       behind an ACK that walks waits until the walk's slot is freed.
       A TX behind an earlier ACK of its connection waits for at most
       six ACK grants of its bank (four queue entries, the pin register
       and the skid entry). Each ACK needs a free walk slot, and the
       engine has three, so the last of them is granted once at most
       six walks have ended. With that ACK's own walk, the TX waits for
       at most seven walks, 7 x 17 = 119 cycles and 4 more for each page
       that these walks release, under the conditions of the next row.
       Expiry checks granted ahead of these ACKs add their grants.
   * - A TX while the connection holds a walk slot
     - Held back until the engine frees the slot. The TX events behind
       it in the bank queue wait too, and so do the ACKs of the
       connection accepted after it. Other ACKs, expiry checks and chain
       results of the bank go on. Later ACKs therefore cannot renew the
       walk, and the TX waits only for the walk in progress and the walks
       of the connection's ACKs accepted before it. The wait is at most
       17 cycles and 4 more for each page that these walks release: 21
       cycles behind one ACK that releases one page, 1,617 behind one
       that releases 400. This rests on the outputs keeping up, on walk
       credit for those ACKs and on the link bank serving each walk step
       at once. A step that waits for a release register or for the link
       bank adds its wait.
   * - An expiry check while the connection holds a walk slot
     - Held back until the engine frees the slot, so the check reads the
       record that the walk's last chain result left, and a refetch or an
       abort names the record's head. In the second ECO revision a check
       that waits for counted ACKs of its connection is not held back
       once they are granted (section 7.2). The later checks of the bank wait
       behind it, and the scanner does not scan while it waits. ACKs, TX
       events and chain results of the bank go on.
   * - A chain result with ``covered`` set, after an ACK that restarted
       the timer
     - The timer is disarmed. No TX of the connection was served during
       the walk, and no ACK was served ahead of an earlier TX of its
       connection, so every byte sent has been acknowledged.
   * - A TX with ``append`` and a walk of the same connection
     - The TX is served before the ACK that starts the walk or after the
       walk's slot is freed, so every chain result carries the record's
       current tail.
   * - An ACK or an expiry check while the engine has no free walk slot
     - Waits for a free slot. A TX event of another connection, or one
       of the same connection accepted before the ACK, may go ahead of
       it.
   * - An expiry check and an ACK, both waiting
     - The check is served first in the base revision and the ACK in the
       ECO, metal and second ECO revisions (section 7.2). If that ACK
       waits for an earlier TX of its connection, the check waits with
       it, and the order is TX, ACK, check. In every revision, after
       four check grants of the bank in a row, a waiting ACK or TX event
       is served before the next check.
   * - An expiry check and a TX, both waiting
     - The check is served first, unless it waits for an ACK of its
       connection that waits for an earlier TX, in the ECO and metal
       revisions, or in the second ECO revision for counted ACKs of its
       connection, which take their turns with TX events first. In every
       revision, after four check grants of the bank in a row, chain
       results not counted, the TX is served before the next check.
   * - A chain result and any other request, both waiting
     - The chain result is served first.
   * - Two expiry checks of one connection
     - Served in scan order. The second sees the ``gen`` and ``pending``
       left by the first.

7.2 An ACK and an expiry check of one connection
------------------------------------------------

The revisions differ only in the order of an ACK and an expiry check
of one connection at the bank arbiter (block specification, sections 6.2
and 6.4). The metal revision orders them as the ECO revision does, and
every outcome given below for the ECO revision holds for it too. The
second ECO revision takes, when the check arrives at its bank and on
every edge while it waits with nothing counted, the queue position of
the last ``new_data`` or ``close`` ACK of the check's connection in the
bank's ACK queue, and grants the check only after that many ACKs of the
bank. With an ACK of Y at the head and an ACK of X second, the check of
X waits for two ACK grants. After four check grants of a bank in a row,
every revision serves a waiting ACK or TX event before the next check
(section 7.1). An ACK of the check's connection served so comes before
the check, as in the ECO revision, and the table below assumes a check
that is not held back in this way. An ACK accepted at the pins on edge ``t`` can be granted
from edge ``t + 2`` on. A check comes from the wheel and is not seen at
the ports, so the outcome is given by the order at the arbiter. A slot is one grant of the bank's engine, every 2 cycles at
most.

The cases below assume an armed timer with a due deadline, RTO ``r``
units below 128, retry count ``n`` below the retry limit, and a head page
without a refetch in flight that the ACK does not cover. The ACK comes at
tick ``now`` with ``new_data`` set, ``close`` clear and ``rto`` 0. The
outcomes are listed below.

.. list-table:: ACK and expiry check of one connection
   :header-rows: 1
   :widths: 19 27 27 27

   * - Order at the arbiter
     - Base revision
     - ECO and metal revisions
     - Second ECO revision
   * - ACK granted one slot or more before the check reaches the arbiter
     - No retransmit request. The check finds the deadline not due and
       re-inserts its entry. The record ends with
       ``deadline = now + 16 * r``, ``retry`` 0, ``rto`` ``r`` and ``gen``
       unchanged.
     - As in the base revision.
     - As in the base revision.
   * - ACK at the head of the bank's ACK queue on an edge on which the
       check could be granted
     - The check is granted first. A retransmit request carries the head
       page, ``retry`` ``n + 1`` and ``abort`` clear, and ``EXPIRIES``
       counts it. The ACK then restarts the timer, so the record ends with
       ``rto`` ``2r``, ``deadline = now + 32 * r``, ``retry`` 0,
       ``head_refetch`` set and ``gen`` incremented once.
     - The ACK is granted first. The check is granted 2 cycles after it
       at the earliest, reads the ACK's record and does not wait for the
       ACK's walk. No retransmit request is sent, and ``EXPIRIES`` does
       not count. The record ends as in the first row.
     - As the ECO revision.
   * - ACK second, third or fourth in the bank's ACK queue when the check
       arrives at its bank
     - As the base revision at the queue head.
     - As the base revision at the queue head.
     - The ACKs ahead of it and the ACK are granted first, in queue
       order and in their turns with TX events, and the check after
       them. No retransmit request is sent, and the record ends as in
       the first row.
   * - ACK in the pin register when the check arrives at its bank, or
       later
     - As the base revision at the queue head.
     - As the base revision at the queue head, unless the ACK reaches the
       queue head while the check could be granted.
     - As the base revision at the queue head if the check is granted
       before the ACK reaches the queue. If the check still waits with
       nothing counted when the ACK is queued, for walk credit, an engine
       slot, a check of its bank ahead of it or its count's first load,
       the ACK is counted and no retransmit request is sent.
   * - Check granted one slot or more before the ACK reaches the arbiter
     - As the base revision at the queue head.
     - As the base revision at the queue head.
     - As the base revision at the queue head.

The variants below change these outcomes.

* With ``n`` at the retry limit, the base revision's check sends a
  retransmit request with ``abort`` set and flushes the chain, and the
  timer ends disarmed. The ECO revision sends nothing and ends as in the
  first row, with ``retry`` cleared by the ACK.
* With ``close`` set, the ECO revision sends nothing, the chain is
  flushed and ``STALE`` counts the check. The base revision sends the
  expiry's retransmit request first and then flushes.
* A duplicate ACK, with neither ``new_data`` nor ``close``, does not
  restart the timer and does not take the check's place. Every revision
  grants the check first and sends the expiry's retransmit request, and the
  ACK's ``rto`` field and the pages that it covers are applied after the
  expiry. A ``new_data`` ACK right behind the duplicate is second in the
  queue, so every revision retransmits in that case too.
* An ACK whose walk covers every byte sent disarms the timer with its
  chain result. In the ECO revision a check granted before that result
  re-inserts its entry, which ``STALE`` counts when it comes due, and a
  check granted after it is dropped and counted at once. No retransmit
  request is sent. The base revision sends the expiry's retransmit
  request first.

In the ECO and metal revisions a check yields to one ACK at most. After
the yield it is granted ahead of every ACK of its bank, so a further ACK
of the connection always comes after the check, and the check reads the
record of the first ACK only.

In the second ECO revision the check waits for the last counted ACK of
its connection, so it reads the record that this ACK left, and the
variants above read as follows.

* With several ``new_data`` or ``close`` ACKs of the connection queued,
  the check comes after the last of them. Duplicate ACKs and ACKs of
  other connections between them are granted before the check too. An
  ACK of the connection that reaches the queue after the check arrived
  is granted after the check, if the check is granted first.
* A duplicate ACK followed by a ``new_data`` ACK of the same connection
  sends no retransmit request, because the ``new_data`` ACK is counted.
  A duplicate ACK alone still lets the check expire first.
* With ``n`` at the retry limit, or with ``close`` set, the outcome is
  that of the ECO revision.
* Every check leaves the wheel for a holding register beside its
  arbiter, so a check that waits for its ACKs or for walk credit does
  not hold back the checks of the other banks. A second check of the
  same bank that arrives meanwhile waits in the wheel until the first is
  granted, then moves and takes its own count. Its outcome is given by
  the rows above, taken from that edge on.
* A core reset drops a waiting check with the rest of the core's state
  (section 5.1).

7.3 One connection at the page-chain unit
-----------------------------------------

Requests of one connection reach the page-chain unit in the engine's
order, and they act on each other only through the connection's
walk-table entry. WALK and ABORT name the entry by the engine's walk
slot. The outcome for each request and each state of the entry is
listed below.

.. list-table:: Requests against a walk-table entry
   :header-rows: 1

   * - Request
     - Entry walking
     - Entry stopped
     - No entry
   * - WALK
     - Merges. ``seq`` becomes the later one, ``flush`` is ORed, and
       ``tail`` is taken from the request. If the merge lands while a
       step is in flight and that step stops the walk, the entry resumes
       unless it is empty, which can send one extra chain result.
     - Merges. An entry that is not empty then resumes from its head at
       once if no result is open, or sets the resume flag. An empty
       entry does not resume.
     - Allocates the entry of the named slot and walks.
   * - ABORT
     - Waits until the entry stops.
     - Sends the retransmit request with the entry's head, or with its own
       page if the entry is empty, and merges as a flush.
     - Sends the retransmit request with its own page and walks as a
       flush.
   * - APPEND
     - Waits until the entry stops.
     - With an empty entry, writes only its own link, becomes the entry's
       head and tail, clears ``flush``, and sends a chain result with the
       new head at once or after the CLOSE. Otherwise links behind
       ``prev`` and sets the entry's tail.
     - Writes its link and, with ``prev_valid``, links behind ``prev``.
   * - EXTEND
     - Waits until the entry stops.
     - With an empty entry, the page has been taken by a flush, so the
       EXTEND is counted in ``ERRORS`` and ignored. An EXTEND of the
       entry's head reads and writes back the link. Otherwise it writes
       the tail's ``end_seq``.
     - Writes the tail's ``end_seq``.
   * - REFETCH
     - Waits until the entry stops.
     - Uses the entry's head. With an empty entry nothing is sent.
     - Reads the head link and sends a retransmit request unless a
       refetch is in flight.
   * - CLOSE
     - Does not occur, because a walking entry has no open result.
     - Clears the open result. The walk then resumes if the resume flag
       is set, or the entry is freed and the unit pulses ``slot_free``
       for its slot one cycle later.
     - Does not occur.

The engine frees its slot on the ``slot_free`` pulse, unless it has sent
a WALK or ABORT to the slot since its last CLOSE to it. Such a request
takes the entry again, so the slot stays in use until the next result
is closed.

7.4 One page
------------

Two accesses to one link never overlap, because a page with a
read-modify-write in flight is locked until its write. Requests of the
connection that owns a page reach it in the engine's order, so only a
refetch-done, which carries no connection, reaches it in a free order.
The outcomes are listed below.

.. list-table:: Requests on one page
   :header-rows: 1

   * - Requests
     - Outcome
   * - APPEND, EXTEND, REFETCH or ABORT and a walk of the same chain
     - Ordered. The request waits while the walk runs (section 7.3).
   * - A walk that covers the tail and a TX that extends it
     - Ordered. The TX waits at the arbiter while the walk holds its
       slot. The covered tail stays in the chain, so the EXTEND finds it,
       and the page leaves with a later walk.
   * - Refetch-done and REFETCH
     - Order free. With the refetch-done first, the refetch ends and the
       REFETCH starts a new one and sends a request. With the REFETCH
       first, it finds the refetch in flight and sends nothing, and the
       refetch-done then ends it.
   * - Refetch-done and a walk that covers the page
     - Order free. With the walk first, the page is held and the
       refetch-done releases it. With the refetch-done first, the walk
       releases it. The page is released once in both orders.
   * - Refetch-done and a walk that stops on the page
     - Order free. The walk stops, and the refetch ends.
   * - Refetch-done and an EXTEND of the entry's head, or of a tail that
       is the head while a refetch of it may be in flight
     - Order free. The EXTEND reads and writes back the link, so both
       changes are kept. Every other EXTEND is a blind write, because its
       page has no refetch in flight.
   * - Refetch-done and an APPEND that links behind the page
     - Order free. The APPEND reads and writes back the link, so both
       changes are kept.
   * - Refetch-done for a page without a refetch in flight
     - Counted in ``ERRORS``, with no other effect.
   * - APPEND of a page that is still in a chain or still held
     - Not allowed. The buffer manager appends a page only after its
       release, and the block does not check this.

7.5 One wheel word
------------------

Inserts, their searches and the scan run on one sequencer, so they never
work on one wheel word at once. The sequencer takes inserts from the
engines in round robin, and a scan goes first. Which insert takes the
last free entry of a bucket depends on when each reaches the sequencer,
so ``SPILLS`` depends on it and the order is free. An insert never uses
a bucket at or before ``scan``. An insert near the scanner searches past
``T + 4`` and waits only while every entry of the wheel is in use.

7.6 One flow-table word
-----------------------

Two connections that differ only in ``conn[2]`` share a flow-table word.
The write-back bypass takes the whole word, so events of the two in
consecutive slots keep both updates.

7.7 Outputs, counters and configuration
---------------------------------------

The remaining cases are listed below.

.. list-table:: Other requests on one resource
   :header-rows: 1

   * - Requests
     - Outcome
   * - Retransmit requests of one connection
     - In the order of the engine's requests.
   * - Retransmit requests of different connections
     - Order free.
   * - Releases of one walk
     - In chain order.
   * - Releases of different walks and of refetch-done
     - Order free.
   * - A counter read and an event that the counter counts
     - Order free. The value is taken when the request reaches the core.
   * - A configuration write and events in flight
     - Order free as to the first event that sees the new value. A new
       ``TICK`` value takes effect when it reaches the core, and a tick
       period that has already run for the new period (the value raised
       to the least period) or longer ends at once.
   * - A configuration write during a transfer
     - Sent when the transfer completes, with the latest values.
   * - A counter read and a core reset
     - A read that starts during reset or initialization completes with
       ``pslverr``. A counter read that is waiting when the core reset
       asserts completes with ``pslverr``, or with the count that it took
       from the core before the reset.
   * - A counter read and an APB reset
     - The access is abandoned, and a value that returns after the reset
       is dropped.
